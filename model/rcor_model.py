# Cavite-RCOR reference model

import math
from dataclasses import dataclass, field

BINS = 64
SEGMENTS = 16
TILE_SIZE = BINS * SEGMENTS
PART_MIN = -32768
PART_MAX = 32767
PASS_LATENCY = 11
LOAD_LATENCY = 3
COUNTER_MAX = 0xFFFF

TWIDDLE_MODE = "twiddle"
CONJUGATE_MODE = "conjugate"
PRODUCT_MODE = "product"

FORWARD_PASSES = [(tile, p) for p in (5, 4, 3, 2, 1, 0, 9, 8, 7, 6) for tile in ("M", "R")]
INVERSE_PASSES = [("M", p) for p in range(10)]


# sample packing

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack(word):
    return signed16(word >> 16), signed16(word)


def pack(sample):
    real, imag = sample
    if not (PART_MIN <= real <= PART_MAX and PART_MIN <= imag <= PART_MAX):
        raise ValueError(f"sample {sample} does not fit 16-bit parts")
    return (real & 0xFFFF) << 16 | (imag & 0xFFFF)


def uses_top_bit(part):
    return part < -16384 or part > 16383


def sample_uses_top_bit(sample):
    return uses_top_bit(sample[0]) or uses_top_bit(sample[1])


def saturate(value):
    if value > PART_MAX:
        return PART_MAX, 1
    if value < PART_MIN:
        return PART_MIN, 1
    return value, 0


def round_half_up(value, bits):
    return (value + (1 << (bits - 1))) >> bits


# twiddle table

def twiddle_entry(k):
    angle = 2 * math.pi * k / BINS
    real = saturate(math.floor(32768 * math.cos(angle) + 0.5))[0]
    imag = saturate(math.floor(-32768 * math.sin(angle) + 0.5))[0]
    return real, imag


TWIDDLES = [twiddle_entry(k) for k in range(32)]


# complex multiply

def multiply(d, w, mode):
    dr, di = d
    wr, wi = w
    if mode == TWIDDLE_MODE:
        real_sum = dr * wr - di * wi
        imag_sum = dr * wi + di * wr
    else:
        real_sum = dr * wr + di * wi
        imag_sum = di * wr - dr * wi
    shift = 16 if mode == PRODUCT_MODE else 15
    real, real_clamped = saturate(round_half_up(real_sum, shift))
    imag, imag_clamped = saturate(round_half_up(imag_sum, shift))
    return (real, imag), real_clamped + imag_clamped


# butterfly

def butterfly(u, v, w, halve, mode):
    # A halved difference of 32767 and -32768 is +32768, which needs a 17th bit.
    # The exact value goes to the multiplier and is counted as a wide difference.
    if halve:
        s = ((u[0] + v[0] + 1) >> 1, (u[1] + v[1] + 1) >> 1)
        e = ((u[0] - v[0] + 1) >> 1, (u[1] - v[1] + 1) >> 1)
    else:
        s = (u[0] + v[0], u[1] + v[1])
        e = (u[0] - v[0], u[1] - v[1])
        if not all(PART_MIN <= x <= PART_MAX for x in s + e):
            raise ArithmeticError(f"unhalved butterfly left 16 bits: u={u} v={v}")
    t, saturations = multiply(e, w, mode)
    return s, t, saturations, e


# twiddle index

def bit_field(value, high, low):
    if high < low:
        return 0
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = result << 1 | (value & 1)
        value >>= 1
    return result


def twiddle_index(p, a, inverse):
    if not inverse and p < 6:
        index = bit_field(a, p - 1, 0) << (5 - p)
    elif not inverse:
        index = bit_field(a, p - 1, 6) << (11 - p)
    elif p < 6:
        index = reverse_bits(bit_field(a, 5, p + 1), 5 - p) << p
    else:
        index = reverse_bits(bit_field(a, 9, p + 1), 9 - p) << (p - 4)
    if index >= 32:
        raise ArithmeticError(f"twiddle index {index} for p={p} a={a}")
    return index


# tiles, passes and exponents

class Tile:
    def __init__(self, words):
        if len(words) != TILE_SIZE:
            raise ValueError("a tile has 1,024 samples")
        self.samples = [unpack(word) for word in words]
        self.exponent = 0
        self.record = any(sample_uses_top_bit(sample) for sample in self.samples)

    def words(self):
        return [pack(sample) for sample in self.samples]


@dataclass
class Step:
    name: str
    halved: bool
    saturations: int
    record: bool
    wide_differences: int = 0
    snapshot: list = None


def run_pass(tile, p, inverse, coverage=None):
    halve = tile.record
    mode = CONJUGATE_MODE if inverse else TWIDDLE_MODE
    samples = tile.samples
    saturations = 0
    wide_differences = 0
    record = False
    for a in range(TILE_SIZE):
        if a >> p & 1:
            continue
        b = a | 1 << p
        index = twiddle_index(p, a, inverse)
        s, t, count, e = butterfly(samples[a], samples[b], TWIDDLES[index], halve, mode)
        samples[a] = s
        samples[b] = t
        saturations += count
        record = record or sample_uses_top_bit(s) or sample_uses_top_bit(t)
        wide_differences += (e[0] > PART_MAX) + (e[1] > PART_MAX)
        if coverage is not None and e != (0, 0):
            key = (mode, index)
            coverage[key] = coverage.get(key, 0) + 1
    if halve:
        tile.exponent += 1
    tile.record = record
    return Step(f"{'inverse ' if inverse else ''}{p}", halve, saturations, record, wide_differences)


def run_product(measurement, reference):
    saturations = 0
    record = False
    for k in range(TILE_SIZE):
        product, count = multiply(measurement.samples[k], reference.samples[k], PRODUCT_MODE)
        measurement.samples[k] = product
        saturations += count
        record = record or sample_uses_top_bit(product)
    measurement.exponent = measurement.exponent + reference.exponent + 1
    measurement.record = record
    return Step("product", True, saturations, record)


@dataclass
class Correlation:
    surface: list
    spectrum: list
    measurement_exponent: int
    reference_exponent: int
    inverse_exponent: int
    exponent: int
    steps: list
    coverage: dict

    @property
    def saturations(self):
        return sum(step.saturations for step in self.steps)

    @property
    def wide_differences(self):
        return sum(step.wide_differences for step in self.steps)

    @property
    def exponents_word(self):
        return exponents_word(self.measurement_exponent, self.reference_exponent, self.inverse_exponent)


def correlate(measurement_words, reference_words, keep_snapshots=False):
    tiles = {"M": Tile(measurement_words), "R": Tile(reference_words)}
    coverage = {}
    steps = []

    def log(step, tile):
        if keep_snapshots:
            step.snapshot = list(tile.samples)
        steps.append(step)

    # load
    for name, tile in tiles.items():
        log(Step(f"load {name}", False, 0, tile.record), tile)

    # forward transform
    for name, p in FORWARD_PASSES:
        step = run_pass(tiles[name], p, False, coverage)
        step.name = f"{name}{p}"
        log(step, tiles[name])
    measurement_exponent = tiles["M"].exponent
    reference_exponent = tiles["R"].exponent

    # product
    log(run_product(tiles["M"], tiles["R"]), tiles["M"])

    # inverse transform
    inverse_exponent = 0
    for name, p in INVERSE_PASSES:
        step = run_pass(tiles[name], p, True, coverage)
        step.name = f"inverse {name}{p}"
        inverse_exponent += step.halved
        log(step, tiles[name])

    return Correlation(tiles["M"].samples, tiles["R"].samples, measurement_exponent,
                       reference_exponent, inverse_exponent, tiles["M"].exponent, steps, coverage)


# bank map

def parity(value):
    return bin(value).count("1") & 1


def bank_of(a):
    b0 = parity(a & 0x3FF)
    b1 = parity(a & 0x155)
    return b1 << 1 | b0


def word_of(a):
    return a >> 2


def bank_map(a):
    return bank_of(a), word_of(a)


def address_of(bank, word):
    a0 = (bank >> 1 ^ parity(word & 0x55)) & 1
    a1 = (bank ^ a0 ^ parity(word)) & 1
    return word << 2 | a1 << 1 | a0


# peak tracker

def address(segment, bin_):
    return (segment % SEGMENTS) * BINS + bin_ % BINS


def magnitude_squared(sample):
    return sample[0] * sample[0] + sample[1] * sample[1]


def window(centre):
    segment, bin_ = centre
    return [((segment + segment_offset) % SEGMENTS, (bin_ + bin_offset) % BINS)
            for segment_offset in range(-2, 2) for bin_offset in range(-8, 8)]


def find_peak(powers, centre):
    # keep the first of equal values
    best = None
    for position in window(centre):
        if best is None or powers[address(*position)] > powers[address(*best)]:
            best = position
    return best


def fit_fraction(lower, peak, upper):
    numerator = lower - upper
    denominator = 2 * peak - lower - upper
    if denominator <= 0:
        return 0
    if abs(numerator) >= denominator:
        quotient = 128
    else:
        quotient = 128 * abs(numerator) // denominator
    return -quotient if numerator > 0 else quotient


def neighbours(peak):
    segment, bin_ = peak
    return {
        "bin_lower": (segment, (bin_ - 1) % BINS),
        "bin_upper": (segment, (bin_ + 1) % BINS),
        "segment_lower": ((segment - 1) % SEGMENTS, bin_),
        "segment_upper": ((segment + 1) % SEGMENTS, bin_),
    }


@dataclass
class Peak:
    segment: int
    bin: int
    power: int
    segment_fraction: int
    bin_fraction: int

    @property
    def bin_coordinate(self):
        return (self.bin * 256 + self.bin_fraction) % (1 << 14)

    @property
    def segment_coordinate(self):
        return (self.segment * 256 + self.segment_fraction) % (1 << 12)


def track_peak(surface, centre):
    powers = [magnitude_squared(sample) for sample in surface]
    segment, bin_ = find_peak(powers, centre)
    around = {name: powers[address(*position)] for name, position in neighbours((segment, bin_)).items()}
    peak_power = powers[address(segment, bin_)]
    bin_fraction = fit_fraction(around["bin_lower"], peak_power, around["bin_upper"])
    segment_fraction = fit_fraction(around["segment_lower"], peak_power, around["segment_upper"])
    return Peak(segment, bin_, peak_power, segment_fraction, bin_fraction)


# result and EXPONENTS words

def result_word(peak, saturated, exponent):
    if not 1 <= exponent <= 31:
        raise ArithmeticError(f"exponent {exponent} outside 1 to 31")
    return (peak.power << 32 | int(saturated) << 31 | exponent << 26
            | peak.bin_coordinate << 12 | peak.segment_coordinate)


def exponents_word(measurement_exponent, reference_exponent, inverse_exponent):
    return inverse_exponent << 16 | reference_exponent << 8 | measurement_exponent


# pair sequence

def centre_from_address(value):
    return (value >> 6) & 0xF, value & 0x3F


@dataclass
class PairResult:
    centre: tuple
    correlation: Correlation
    peak: Peak

    @property
    def word(self):
        return result_word(self.peak, self.correlation.saturations > 0, self.correlation.exponent)

    @property
    def surface_words(self):
        return [pack(sample) for sample in self.correlation.surface]

    @property
    def spectrum_words(self):
        return [pack(sample) for sample in self.correlation.spectrum]


def run_pair(measurement_words, reference_words, centre, keep_snapshots=False):
    correlation = correlate(measurement_words, reference_words, keep_snapshots)
    return PairResult(centre, correlation, track_peak(correlation.surface, centre))


def run_pairs(pairs, centre=(0, 0)):
    results = []
    for measurement_words, reference_words in pairs:
        result = run_pair(measurement_words, reference_words, centre)
        results.append(result)
        centre = (result.peak.segment, result.peak.bin)
    return results


# access schedule

@dataclass
class Operation:
    start: int
    step: str
    kind: str
    reads: list
    writes: list
    read_edge: int = 0
    write_edge: int = 0


@dataclass(frozen=True)
class Access:
    edge: int
    tile: str
    port: str
    address: int
    step: str


def pass_cycles(p, lanes=2):
    q = p ^ 1
    if lanes == 2:
        for x in range(TILE_SIZE):
            if x >> p & 1 or x >> q & 1:
                continue
            partner = x | 1 << q
            yield [(x, x | 1 << p), (partner, partner | 1 << p)]
    else:
        for x in range(TILE_SIZE):
            if not x >> p & 1:
                yield [(x, x | 1 << p)]


def product_cycles(lanes=2):
    step = 2 if lanes == 2 else 1
    for k in range(0, TILE_SIZE, step):
        yield [k, k ^ 1] if lanes == 2 else [k]


def peak_groups(centre, peak):
    groups = []
    for position in window(centre):
        group = address(*position) >> 2
        if group not in groups:
            groups.append(group)
    for position in neighbours(peak).values():
        group = address(*position) >> 2
        if group not in groups:
            groups.append(group)
    return groups


@dataclass
class Schedule:
    operations: list
    phases: dict
    lanes: int

    def accesses(self):
        result = []
        for operation in self.operations:
            for tile, a in operation.reads:
                result.append(Access(operation.read_edge, tile, "A", a, operation.step))
            for tile, a in operation.writes:
                result.append(Access(operation.write_edge, tile, "B", a, operation.step))
        return result


def build_schedule(centre=(0, 0), peak=(0, 0), lanes=2):
    operations = []
    phases = {}
    pass_length = TILE_SIZE // 2 // lanes

    def add(start, step, kind, reads, writes, write_delay=PASS_LATENCY):
        operations.append(Operation(start, step, kind, reads, writes, start + 2, start + write_delay))

    # load
    for n in range(TILE_SIZE):
        add(n, "load", "load", [], [("M", n), ("R", n)], LOAD_LATENCY)
    start = TILE_SIZE + LOAD_LATENCY
    phases["load"] = (0, start)

    # forward passes
    phase_start = start
    for index, (tile, p) in enumerate(FORWARD_PASSES):
        for cycle, lanes_pairs in enumerate(pass_cycles(p, lanes)):
            for a, b in lanes_pairs:
                add(phase_start + index * pass_length + cycle, f"{tile}{p}", "forward",
                    [(tile, a), (tile, b)], [(tile, a), (tile, b)])
    start = phase_start + len(FORWARD_PASSES) * pass_length + PASS_LATENCY
    phases["forward"] = (phase_start, start)

    # product pass
    phase_start = start
    for cycle, lane_addresses in enumerate(product_cycles(lanes)):
        for k in lane_addresses:
            add(phase_start + cycle, "product", "product", [("M", k), ("R", k)], [("M", k)])
    start = phase_start + TILE_SIZE // lanes + PASS_LATENCY
    phases["product"] = (phase_start, start)

    # inverse passes
    phase_start = start
    for tile, p in INVERSE_PASSES:
        for cycle, lanes_pairs in enumerate(pass_cycles(p, lanes)):
            for a, b in lanes_pairs:
                add(start + cycle, f"inverse {tile}{p}", "inverse", [(tile, a), (tile, b)], [(tile, a), (tile, b)])
        start += pass_length + PASS_LATENCY
    phases["inverse"] = (phase_start, start)

    # peak group reads
    phase_start = start
    for cycle, group in enumerate(peak_groups(centre, peak)):
        add(start + cycle, "peak", "peak", [("M", group << 2 | j) for j in range(4)], [])
    start += len(peak_groups(centre, peak))
    phases["peak"] = (phase_start, start)

    return Schedule(operations, phases, lanes)


def find_conflicts(accesses, mapping=bank_map):
    seen = {}
    for access in accesses:
        key = (access.edge, access.tile, access.port, mapping(access.address)[0])
        seen.setdefault(key, []).append(access)
    return {key: group for key, group in seen.items() if len(group) > 1}


def is_bijection(mapping=bank_map):
    places = {mapping(a) for a in range(TILE_SIZE)}
    in_range = all(0 <= bank < 4 and 0 <= word < 256 for bank, word in places)
    return len(places) == TILE_SIZE and in_range


class HazardError(Exception):
    pass


def execute_schedule(measurement_words, reference_words, centre, schedule, mapping=bank_map):
    # banked memories
    banks = {}

    def read(tile, a):
        return banks.get((tile, *mapping(a)))

    def write(tile, a, sample):
        banks[(tile, *mapping(a))] = sample

    # operations and pending writes by edge
    by_read_edge = {}
    for operation in schedule.operations:
        by_read_edge.setdefault(operation.read_edge, []).append(operation)
    writes_by_edge = {}
    records = {"M": False, "R": False}
    next_records = {}
    outstanding = {"M": 0, "R": 0}
    halving = {}
    exponents = {"M": 0, "R": 0, "I": 0}
    saturations = 0
    peak_samples = {}
    measurement = [unpack(word) for word in measurement_words]
    reference = [unpack(word) for word in reference_words]
    last_edge = max(operation.write_edge for operation in schedule.operations)

    for edge in range(last_edge + 1):
        for operation in by_read_edge.get(edge, []):
            results = []
            if operation.kind == "load":
                n = operation.writes[0][1]
                results = [measurement[n], reference[n]]
            elif operation.kind in ("forward", "inverse"):
                tile = operation.reads[0][0]
                if operation.step not in halving:
                    if outstanding[tile]:
                        raise HazardError(f"{operation.step} starts with writes outstanding on tile {tile}")
                    halving[operation.step] = records[tile]
                    next_records[tile] = False
                    if records[tile]:
                        exponents["I" if operation.kind == "inverse" else tile] += 1
                (_, a), (_, b) = operation.reads
                p = (a ^ b).bit_length() - 1
                w = TWIDDLES[twiddle_index(p, a, operation.kind == "inverse")]
                mode = CONJUGATE_MODE if operation.kind == "inverse" else TWIDDLE_MODE
                s, t, count, _ = butterfly(read(tile, a), read(tile, b), w, halving[operation.step], mode)
                saturations += count
                results = [s, t]
            elif operation.kind == "product":
                if operation.step not in halving:
                    if outstanding["M"] or outstanding["R"]:
                        raise HazardError("product starts with writes outstanding")
                    halving[operation.step] = True
                    next_records["M"] = False
                k = operation.reads[0][1]
                product, count = multiply(read("M", k), read("R", k), PRODUCT_MODE)
                saturations += count
                results = [product]
            elif operation.kind == "peak":
                if outstanding["M"]:
                    raise HazardError("peak search starts with writes outstanding")
                for tile, a in operation.reads:
                    peak_samples[a] = read(tile, a)
            for (tile, a), sample in zip(operation.writes, results):
                writes_by_edge.setdefault(operation.write_edge, []).append((tile, a, sample, operation))
                outstanding[tile] += 1

        # writes land after the reads of the same edge
        for tile, a, sample, operation in writes_by_edge.pop(edge, []):
            write(tile, a, sample)
            outstanding[tile] -= 1
            if operation.kind == "load":
                records[tile] = records[tile] or sample_uses_top_bit(sample)
            else:
                next_records[tile] = next_records[tile] or sample_uses_top_bit(sample)
                if outstanding[tile] == 0:
                    records[tile] = next_records[tile]

    surface = [read("M", a) for a in range(TILE_SIZE)]
    spectrum = [read("R", a) for a in range(TILE_SIZE)]
    return {
        "surface": surface,
        "spectrum": spectrum,
        "exponents": (exponents["M"], exponents["R"], exponents["I"]),
        "saturations": saturations,
        "peak_samples": peak_samples,
        "last_edge": last_edge,
    }


def peak_from_reads(peak_samples, centre):
    # search only what the group reads delivered
    powers = [0] * TILE_SIZE
    seen = set(peak_samples)
    for position in window(centre):
        if address(*position) not in seen:
            raise HazardError(f"window sample {position} was not read")
    for a, sample in peak_samples.items():
        powers[a] = magnitude_squared(sample)
    segment, bin_ = find_peak(powers, centre)
    for position in neighbours((segment, bin_)).values():
        if address(*position) not in seen:
            raise HazardError(f"neighbour {position} was not read")
    surface = [peak_samples.get(a, (0, 0)) for a in range(TILE_SIZE)]
    return track_peak(surface, centre)


# framing, commands and counters

@dataclass
class Command:
    start: bool = False
    stop: bool = False
    load_centre: bool = False
    clear: bool = False
    centre: int = 0
    tiles: int = 0


class Core:
    """Transaction-level model of the clk_core control: one call of cycle() is one edge.

    The passes and the peak search take no time here, so RUNNING is only seen
    while a finished pair waits for the result register.
    """

    def __init__(self):
        self.memory = {"M": [0] * TILE_SIZE, "R": [0] * TILE_SIZE}
        self.reset()

    def reset(self):
        # core reset keeps the SRAM contents
        self.armed = False
        self.pair_count = 0
        self.loading = False
        self.beats = {"M": 0, "R": 0}
        self.centre = (0, 0)
        self.pending_centre = None
        self.waiting_word = None
        self.result_valid = False
        self.result = 0
        self.last_result = 0
        self.last_exponents = 0
        self.held_high = 0
        self.saturation_count = 0
        self.frame_count = 0
        self.pairs = 0
        self.framing_flag = False
        self.saturated_flag = False
        self.results = []

    def ready(self, stream):
        return self.loading and self.beats[stream] < TILE_SIZE

    def cycle(self, measurement=None, reference=None, command=None):
        taken = {"M": False, "R": False}
        framing_events = 0

        # take beats
        for stream, beat in (("M", measurement), ("R", reference)):
            if beat is None or not self.ready(stream):
                continue
            first, word = beat
            taken[stream] = True
            started = self.beats[stream] > 0
            if (not first and not started) or (first and started):
                framing_events += 1
                continue
            self.memory[stream][self.beats[stream]] = word
            self.beats[stream] += 1

        # abandon on framing
        if framing_events:
            self.frame_count = min(COUNTER_MAX, self.frame_count + framing_events)
            self.framing_flag = True
            self.loading = False
            self.armed = False

        # apply the command
        if command is not None:
            self.apply(command)

        # process a loaded pair
        if self.loading and self.beats["M"] == TILE_SIZE and self.beats["R"] == TILE_SIZE:
            self.loading = False
            self.process_pair()

        self.start_pair()
        return taken["M"], taken["R"]

    def apply(self, command):
        if command.clear:
            self.saturation_count = 0
            self.frame_count = 0
            self.pairs = 0
            self.framing_flag = False
            self.saturated_flag = False
        if command.load_centre:
            self.pending_centre = centre_from_address(command.centre)
        if command.stop:
            self.armed = False
            if self.loading and self.beats["M"] == 0 and self.beats["R"] == 0:
                self.loading = False
        elif command.start:
            self.armed = True
            self.pair_count = command.tiles

    def start_pair(self):
        if not self.armed or self.loading or self.waiting_word is not None:
            return
        self.loading = True
        self.beats = {"M": 0, "R": 0}
        if self.pending_centre is not None:
            self.centre = self.pending_centre
            self.pending_centre = None
        if self.pair_count:
            self.pair_count -= 1
            if self.pair_count == 0:
                self.armed = False

    def process_pair(self):
        result = run_pair(self.memory["M"], self.memory["R"], self.centre)
        self.results.append(result)
        self.memory["M"] = result.surface_words
        self.memory["R"] = result.spectrum_words
        self.centre = (result.peak.segment, result.peak.bin)
        saturations = result.correlation.saturations
        self.saturation_count = min(COUNTER_MAX, self.saturation_count + saturations)
        self.saturated_flag = self.saturated_flag or saturations > 0
        self.waiting_word = (result.word, result.correlation.exponents_word)
        self.load_result()

    def load_result(self):
        if self.result_valid or self.waiting_word is None:
            return
        self.result, self.last_exponents = self.waiting_word
        self.last_result = self.result
        self.waiting_word = None
        self.result_valid = True
        self.pairs = (self.pairs + 1) % (1 << 16)

    def take_result(self):
        if not self.result_valid:
            return None
        word = self.result
        self.result_valid = False
        self.load_result()
        self.start_pair()
        return word

    def status(self):
        return (self.pairs << 16 | int(self.saturated_flag) << 5 | int(self.framing_flag) << 4
                | int(self.result_valid) << 3 | int(self.waiting_word is not None) << 2
                | int(self.loading) << 1 | int(self.armed))

    def read(self, register):
        if register == 0x001:
            return self.status()
        if register == 0x004:
            self.held_high = self.last_result >> 32
            return self.last_result & 0xFFFFFFFF
        if register == 0x005:
            return self.held_high
        if register == 0x006:
            return self.last_exponents
        if register == 0x007:
            return self.saturation_count
        if register == 0x008:
            return self.frame_count
        if 0x800 <= register <= 0xFFF:
            return self.memory["R" if register & 0x400 else "M"][register & 0x3FF]
        return 0


class Registers:
    """The clk_cfg register file in front of a Core."""

    def __init__(self, core):
        self.core = core
        self.reset()

    def reset(self):
        self.centre = 0
        self.tiles = 0

    def write(self, register, value):
        if register == 0x000:
            self.core.cycle(command=Command(bool(value & 1), bool(value & 2), bool(value & 4),
                                            bool(value & 8), self.centre, self.tiles))
        elif register == 0x002:
            self.centre = value & 0x3FF
        elif register == 0x003:
            self.tiles = value & 0xFFFF

    def read(self, register):
        if register == 0x000:
            return 0
        if register == 0x002:
            return self.centre
        if register == 0x003:
            return self.tiles
        return self.core.read(register)
