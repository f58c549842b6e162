#!/usr/bin/env python3
# Cavite-RCOR reference model tests

import filecmp
import math
import os
import random
import sys
import tempfile
import time
import traceback
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
import rcor_model as model  # noqa: E402

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"  FAIL {message}")
    return condition


def section(function):
    def run():
        print(f"{function.__name__.replace('_', ' ')}")
        started = time.time()
        count = len(failures)
        try:
            function()
        except Exception:
            failures.append(f"{function.__name__} raised")
            traceback.print_exc()
        verdict = "ok" if len(failures) == count else "FAILED"
        print(f"  {verdict} ({time.time() - started:.1f} s)")
    return run


# helpers

def words_from_complex(values):
    return [model.pack((gen_cases.clip(z.real), gen_cases.clip(z.imag))) for z in values]


def complex_array(samples):
    return np.array([complex(*sample) for sample in samples])


def integer_parts(words):
    return complex_array([model.unpack(word) for word in words])


def grid(values):
    return np.asarray(values).reshape(model.SEGMENTS, model.BINS)


def bit_reversal_permutation():
    # position a holds frequency (rev4(a[9:6]), rev6(a[5:0]))
    order = []
    for a in range(model.TILE_SIZE):
        segment = model.reverse_bits(a >> 6, 4)
        bin_ = model.reverse_bits(a & 0x3F, 6)
        order.append(segment * model.BINS + bin_)
    return np.array(order)


def shifted_noise_pair(seed, amplitude, shift, noise=0.05):
    rng = random.Random(seed)
    reference = gen_cases.noise_tile(rng, amplitude)
    measurement = gen_cases.add_noise(rng, gen_cases.shifted(reference, *shift), amplitude * noise)
    return words_from_complex(measurement), words_from_complex(reference)


def wrong_map_low_bits(a):
    return a & 3, a >> 2


def wrong_map_short_parity(a):
    # b1 leaves out a[8], so a[8] and a[9] both move b0 alone
    b0 = model.parity(a & 0x3FF)
    b1 = model.parity(a & 0x055)
    return b1 << 1 | b0, a >> 2


def wrong_map_not_bijective(a):
    b0 = model.parity(a & 0x3FF)
    return b0 << 1 | b0, a >> 2


# bank map and access schedule

@section
def bank_map_and_schedule():
    check(model.is_bijection(), "bank map is not a bijection")
    check(all(model.address_of(*model.bank_map(a)) == a for a in range(model.TILE_SIZE)),
          "address_of does not invert the bank map")

    for lanes in (2, 1):
        schedule = model.build_schedule((5, 60), (6, 62), lanes)
        accesses = schedule.accesses()
        conflicts = model.find_conflicts(accesses)
        check(not conflicts, f"LANES={lanes}: {len(conflicts)} bank conflicts, first {next(iter(conflicts), None)}")

        # every pass reads and writes every address once
        by_step = {}
        for access in accesses:
            by_step.setdefault((access.step, access.tile, access.port), []).append(access.address)
        for tile, p in model.FORWARD_PASSES + model.INVERSE_PASSES:
            for name in (f"{tile}{p}", f"inverse {tile}{p}"):
                if (name, tile, "A") in by_step:
                    for port in "AB":
                        addresses = sorted(by_step[(name, tile, port)])
                        check(addresses == list(range(model.TILE_SIZE)),
                              f"LANES={lanes}: {name} port {port} does not cover the tile once")
        for tile, port in (("M", "A"), ("R", "A"), ("M", "B")):
            check(sorted(by_step[("product", tile, port)]) == list(range(model.TILE_SIZE)),
                  f"LANES={lanes}: product {tile} port {port} does not cover the tile once")
        for tile in "MR":
            check(sorted(by_step[("load", tile, "B")]) == list(range(model.TILE_SIZE)),
                  f"LANES={lanes}: load of {tile} does not cover the tile once")

        # accesses a cycle in each pass and product cycle
        per_cycle = {}
        for access in accesses:
            if access.step not in ("load", "peak"):
                key = (access.edge, access.port, access.step)
                per_cycle[key] = per_cycle.get(key, 0) + 1
        for (edge, port, step), count in per_cycle.items():
            wanted = 2 * lanes if step != "product" or port == "A" else lanes
            if not check(count == wanted, f"LANES={lanes}: {step} port {port} edge {edge} has {count} accesses"):
                break

        lengths = {name: end - start for name, (start, end) in schedule.phases.items()}
        print(f"  LANES={lanes}: {len(accesses)} accesses, no conflicts, phases {lengths}")

    # cycle budget
    schedule = model.build_schedule()
    lengths = {name: end - start for name, (start, end) in schedule.phases.items()}
    check(lengths["load"] == 1027 and lengths["forward"] == 5131 and lengths["product"] == 523
          and lengths["inverse"] == 2670, f"phase lengths {lengths} differ from the cycle budget")
    check(schedule.phases["inverse"][1] + 100 <= 9451, "schedule exceeds 9,451 cycles")
    single = model.build_schedule(lanes=1)
    check(17000 <= single.phases["inverse"][1] + 100 <= 18000, "LANES=1 is not about 17,700 cycles")

    # peak reads for several centres, window and neighbours across the wraps
    for centre, peak in (((0, 0), (14, 56)), ((15, 60), (0, 3)), ((7, 33), (8, 40)), ((1, 2), (15, 58))):
        groups = model.peak_groups(centre, peak)
        reads = [model.Access(cycle, "M", "A", group << 2 | j, "peak")
                 for cycle, group in enumerate(groups) for j in range(4)]
        check(not model.find_conflicts(reads), f"peak reads for centre {centre} conflict")
        check(len(groups) <= 24, f"peak search reads {len(groups)} groups")

    # formatter writes one beat a tile a cycle
    writes = [a for a in schedule.accesses() if a.step == "load"]
    check(not model.find_conflicts(writes), "formatter writes conflict")

    # schedule-driven run equals the pass-by-pass model
    cases = [shifted_noise_pair(11, 0.2, (3, 9)), (gen_cases.square_tile(), gen_cases.shifted(gen_cases.square_tile(), 1, 5))]
    for measurement, reference in cases:
        for lanes, centre in ((2, (2, 6)), (1, (0, 0))):
            expected = model.run_pair(measurement, reference, centre)
            peak = (expected.peak.segment, expected.peak.bin)
            executed = model.execute_schedule(measurement, reference, centre, model.build_schedule(centre, peak, lanes))
            correlation = expected.correlation
            check(executed["surface"] == correlation.surface, f"LANES={lanes}: scheduled surface differs")
            check(executed["spectrum"] == correlation.spectrum, f"LANES={lanes}: scheduled spectrum differs")
            check(executed["exponents"] == (correlation.measurement_exponent, correlation.reference_exponent,
                                            correlation.inverse_exponent), f"LANES={lanes}: scheduled exponents differ")
            check(executed["saturations"] == correlation.saturations, f"LANES={lanes}: scheduled saturations differ")
            check(model.peak_from_reads(executed["peak_samples"], centre) == expected.peak,
                  f"LANES={lanes}: peak from the group reads differs")
    print("  schedule-driven runs match the pass-by-pass model")

    # wrong maps are caught
    conflicts = model.find_conflicts(schedule.accesses(), wrong_map_low_bits)
    check(len(conflicts) > 0, "conflict check missed the low-bits map")
    check(model.is_bijection(wrong_map_low_bits), "low-bits map should be a bijection")
    conflicts = model.find_conflicts(schedule.accesses(), wrong_map_short_parity)
    steps = sorted({access.step for group in conflicts.values() for access in group})
    check(steps and all(step[-1] in "89" for step in steps),
          f"short-parity map should conflict only in passes on bits 8 and 9, got {steps}")
    check(not model.is_bijection(wrong_map_not_bijective), "bijection check missed a folded map")
    measurement, reference = cases[0]
    executed = model.execute_schedule(measurement, reference, (0, 0), schedule, wrong_map_not_bijective)
    check(executed["surface"] != model.run_pair(measurement, reference, (0, 0)).correlation.surface,
          "a folded map did not corrupt the scheduled run")
    print(f"  wrong maps caught: low bits {len(model.find_conflicts(schedule.accesses(), wrong_map_low_bits))}"
          f" conflicts, short parity in {steps}, folded map not a bijection")


# fixed point against floating point

def ideal_pass(values, bound, p, inverse, halve):
    low = np.array([a for a in range(model.TILE_SIZE) if not a >> p & 1])
    high = low | 1 << p
    index = np.array([model.twiddle_index(p, int(a), inverse) for a in low])
    exact = np.exp(-2j * np.pi * index / model.BINS)
    stored = np.array([complex(*model.TWIDDLES[k]) for k in index]) / 32768
    if inverse:
        exact = np.conj(exact)
        stored = np.conj(stored)
    scale = 0.5 if halve else 1.0
    u = values[low]
    v = values[high]
    difference = scale * (u - v)
    result = values.copy()
    result[low] = scale * (u + v)
    result[high] = difference * exact

    # A pass scales an incoming error by at most h * sqrt(2) * |w| and adds at most half an LSB
    # for each rounded part plus |e| times the stored twiddle's error, so the bound is an L2 norm in LSB.
    rounding = 0.5 * math.sqrt(2)
    gain = scale * math.sqrt(2) * max(1.0, float(np.max(np.abs(stored))))
    sum_noise = rounding if halve else 0.0
    difference_noise = (rounding * np.abs(stored) if halve else 0.0) + np.abs(difference) * np.abs(stored - exact) + rounding
    noise = math.sqrt(float(np.sum(sum_noise ** 2 + difference_noise ** 2)))
    return result, gain * bound + noise


def ideal_pipeline(measurement, reference, correlation):
    halved = {step.name: step.halved for step in correlation.steps}
    values = {"M": integer_parts(measurement), "R": integer_parts(reference)}
    bounds = {"M": 0.0, "R": 0.0}
    for tile, p in model.FORWARD_PASSES:
        values[tile], bounds[tile] = ideal_pass(values[tile], bounds[tile], p, False, halved[f"{tile}{p}"])
    spectrum = values["R"].copy()

    # product rounds by 16 bits
    fixed_reference = complex_array(correlation.spectrum)
    product = values["M"] * np.conj(values["R"]) / 65536
    bound = ((bounds["M"] * np.max(np.abs(fixed_reference)) + np.max(np.abs(values["M"])) * bounds["R"]) / 65536
             + math.sqrt(model.TILE_SIZE) * 0.5 * math.sqrt(2))
    values = product
    for _, p in model.INVERSE_PASSES:
        values, bound = ideal_pass(values, bound, p, True, halved[f"inverse M{p}"])
    return values, spectrum, bound


@section
def correlation_against_floating_point():
    permutation = bit_reversal_permutation()
    cases = [(21, 0.01, (0, 0)), (22, 0.05, (1, 5)), (23, 0.2, (15, 60)), (24, 0.3, (8, 32)), (25, 0.1, (2, 7))]
    for seed, amplitude, shift in cases:
        measurement, reference = shifted_noise_pair(seed, amplitude, shift)
        correlation = model.correlate(measurement, reference)
        check(correlation.saturations == 0, f"seed {seed}: the linear bound needs a pair with no saturation")

        m = grid(integer_parts(measurement))
        r = grid(integer_parts(reference))
        exact = np.fft.ifft2(np.fft.fft2(m) * np.conj(np.fft.fft2(r))).ravel()
        direct = sum(m[(s + shift[0]) % 16, (b + shift[1]) % 64] * np.conj(r[s, b]) for s in range(16) for b in range(64))
        check(abs(exact[model.address(*shift)] - direct) <= 1e-6 * abs(direct), "numpy correlation is not sum m[n+t] conj r[n]")

        # the same passes without rounding give the scaled correlation
        ideal, spectrum, bound = ideal_pipeline(measurement, reference, correlation)
        scale = 2.0 ** -correlation.exponent / 32
        target = exact * scale
        check(np.max(np.abs(ideal - target)) <= 1e-9 * np.max(np.abs(target)),
              f"seed {seed}: unrounded passes are not c * 2^-E / 32")
        reference_spectrum = np.fft.fft2(r).ravel()[permutation] * 2.0 ** -correlation.reference_exponent
        check(np.max(np.abs(spectrum - reference_spectrum)) <= 1e-9 * np.max(np.abs(reference_spectrum)),
              f"seed {seed}: forward passes are not the bit-reversed 2D DFT")

        # rounded surface within the bound
        surface = complex_array(correlation.surface)
        error = surface - target
        l2 = float(np.sqrt(np.sum(np.abs(error) ** 2)))
        peak = abs(target[model.address(*shift)])
        check(l2 <= bound, f"seed {seed}: L2 error {l2:.1f} above bound {bound:.1f}")
        check(bound <= 0.05 * peak, f"seed {seed}: bound {bound:.1f} is too loose against peak {peak:.0f}")

        # peak at the shift, globally and by the tracker
        powers = np.abs(surface) ** 2
        check(int(np.argmax(powers)) == model.address(*shift), f"seed {seed}: surface maximum not at {shift}")
        tracked = model.track_peak(correlation.surface, shift)
        check((tracked.segment, tracked.bin) == shift, f"seed {seed}: tracker peak not at {shift}")
        print(f"  shift {shift} amplitude {amplitude}: E {correlation.exponent}, peak {peak:.0f},"
              f" L2 error {l2:.1f} (max {np.max(np.abs(error)):.2f}) against bound {bound:.1f} LSB")

    # the spec's scale 2^-E/32768 misses the 1,024 gain of the inverse
    measurement, reference = shifted_noise_pair(22, 0.05, (1, 5))
    correlation = model.correlate(measurement, reference)
    m = grid(integer_parts(measurement))
    r = grid(integer_parts(reference))
    exact = np.fft.ifft2(np.fft.fft2(m) * np.conj(np.fft.fft2(r))).ravel()
    ratio = complex(correlation.surface[model.address(1, 5)][0]) / (exact[model.address(1, 5)].real * 2.0 ** -correlation.exponent)
    print(f"  surface / (c * 2^-E) at the peak = 1/{1 / ratio.real:.2f}")
    check(abs(ratio.real * 32 - 1) < 1e-3, "surface scale is not 2^-E/32")


# twiddle table

@section
def twiddle_table():
    check(len(model.TWIDDLES) == 32, "table does not hold 32 entries")
    for k, (real, imag) in enumerate(model.TWIDDLES):
        ideal_real = 32768 * math.cos(2 * math.pi * k / 64)
        ideal_imag = -32768 * math.sin(2 * math.pi * k / 64)
        for ideal, stored in ((ideal_real, real), (ideal_imag, imag)):
            check(abs(abs(ideal - math.floor(ideal)) - 0.5) > 1e-3, f"entry {k} lies near a rounding tie")
            check(stored == max(-32768, min(32767, round(ideal))), f"entry {k} differs from the rule")
    check(model.TWIDDLES[0] == (32767, 0), "entry 0 is not (32767, 0)")
    check(model.TWIDDLES[16] == (0, -32768), "entry 16 is not (0, -32768)")
    check(model.TWIDDLES[8] == (23170, -23170), "entry 8 is not (23170, -23170)")
    print(f"  entries 0, 8, 16: {model.TWIDDLES[0]}, {model.TWIDDLES[8]}, {model.TWIDDLES[16]}")


# multiplier modes

@section
def multiplier_modes():
    rng = random.Random(31)
    for _ in range(2000):
        d = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        w = model.TWIDDLES[rng.randrange(32)] if rng.random() < 0.5 else (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        dc = complex(*d)
        wc = complex(*w)
        for mode, value, shift in ((model.TWIDDLE_MODE, dc * wc, 15), (model.CONJUGATE_MODE, dc * wc.conjugate(), 15),
                                   (model.PRODUCT_MODE, dc * wc.conjugate(), 16)):
            (real, imag), saturations = model.multiply(d, w, mode)
            expected = []
            for exact in (int(value.real), int(value.imag)):
                rounded = math.floor(Fraction(exact, 1 << shift) + Fraction(1, 2))
                expected.append(rounded)
            clamped = [max(-32768, min(32767, x)) for x in expected]
            check((real, imag) == tuple(clamped), f"{mode} {d} {w}: {(real, imag)} against {clamped}")
            check(saturations == sum(x != y for x, y in zip(expected, clamped)), f"{mode} {d} {w}: saturation count")

    # corners that clamp
    check(model.multiply((-32768, 0), model.TWIDDLES[16], model.TWIDDLE_MODE) == ((0, 32767), 1),
          "twiddle mode with entry 16 does not clamp 32768")
    check(model.multiply((0, -32768), model.TWIDDLES[16], model.CONJUGATE_MODE) == ((32767, 0), 1),
          "conjugate mode with entry 16 does not clamp 32768")
    check(model.multiply((-32768, -32768), (-32768, -32768), model.PRODUCT_MODE) == ((32767, 0), 1),
          "product of two (-32768, -32768) does not clamp")
    check(model.multiply((32767, 32767), model.TWIDDLES[8], model.TWIDDLE_MODE) == ((32767, 0), 1),
          "rotation by entry 8 does not clamp the real part")
    check(model.multiply((-32768, -32768), model.TWIDDLES[0], model.TWIDDLE_MODE) == ((-32767, -32767), 0),
          "entry 0 rounding")

    # butterfly halving rounds half up
    s, t, _, e = model.butterfly((3, -3), (0, 0), model.TWIDDLES[0], True, model.TWIDDLE_MODE)
    check(s == (2, -1) and e == (2, -1), f"halving of (3, -3): s {s} e {e}")
    s, t, _, e = model.butterfly((32767, -32768), (-32768, 32767), (32767, 0), True, model.TWIDDLE_MODE)
    check(e == (32768, -32767), f"halved difference of the extremes is {e}")
    print("  2,000 random products in each mode match exact rounding, corners clamp")


# saturation and exponents

def check_record_rule(correlation, label):
    last = {}
    for step in correlation.steps:
        tile = "R" if step.name.endswith("R") or step.name.startswith("R") else "M"
        used = any(model.sample_uses_top_bit(sample) for sample in step.snapshot)
        check(step.record == used, f"{label} {step.name}: record {step.record} but top bit used {used}")
        if step.name == "product":
            check(step.halved, f"{label}: product pass did not halve")
        elif not step.name.startswith("load"):
            check(step.halved == last[tile], f"{label} {step.name}: halved {step.halved}, record before {last[tile]}")
        last[tile] = step.record
    forward = [step for step in correlation.steps if step.name[0] in "MR"]
    check(correlation.measurement_exponent == sum(s.halved for s in forward if s.name[0] == "M"), f"{label}: eM")
    check(correlation.reference_exponent == sum(s.halved for s in forward if s.name[0] == "R"), f"{label}: eR")
    inverse = [step for step in correlation.steps if step.name.startswith("inverse")]
    check(correlation.inverse_exponent == sum(s.halved for s in inverse), f"{label}: eI")
    check(correlation.exponent == correlation.measurement_exponent + correlation.reference_exponent + 1
          + correlation.inverse_exponent, f"{label}: E")


@section
def saturation_and_exponents():
    tile = gen_cases.square_tile()
    check(all(word in (0x3FFF3FFF, 0xC000C000) for word in tile), "square tile words")
    result = model.run_pair(tile, tile, (0, 0), keep_snapshots=True)
    correlation = result.correlation
    check_record_rule(correlation, "square")
    steps = {step.name: step for step in correlation.steps}
    check(not steps["load M"].record and not steps["M5"].halved, "square tile: first pass should not halve")
    check(steps["M5"].saturations > 0 and correlation.saturations > 0, "square tile does not saturate")
    check(result.word >> 31 & 1 == 1, "saturated bit clear in the result word")
    check(result.word >> 26 & 0x1F == correlation.exponent, "E field of the result word")

    # first pass count in closed form: e = (32767, 32767) against W64^bin, in 16 segments
    expected = 0
    for k in range(32):
        wr, wi = model.TWIDDLES[k]
        for exact in (32767 * wr - 32767 * wi, 32767 * wi + 32767 * wr):
            rounded = math.floor(Fraction(exact, 32768) + Fraction(1, 2))
            expected += not -32768 <= rounded <= 32767
    expected *= model.SEGMENTS
    check(steps["M5"].saturations == expected, f"M5 saturations {steps['M5'].saturations}, closed form {expected}")
    print(f"  square tile: M5 clamps {steps['M5'].saturations} parts (closed form {expected}),"
          f" pair total {correlation.saturations}, eM {correlation.measurement_exponent}"
          f" eR {correlation.reference_exponent} eI {correlation.inverse_exponent}, E {correlation.exponent}")

    # small tiles where no forward pass halves
    rng = random.Random(41)
    for rms in (8, 32):
        reference = gen_cases.noise_tile(rng, rms / 32768)
        measurement = gen_cases.shifted(reference, 1, 3)
        result = model.run_pair(words_from_complex(measurement), words_from_complex(reference), (0, 0), keep_snapshots=True)
        correlation = result.correlation
        check_record_rule(correlation, f"rms {rms}")
        halved = [step.name for step in correlation.steps if step.halved]
        first_halving = next((i for i, step in enumerate(correlation.steps) if step.halved), None)
        check(correlation.measurement_exponent == 0 and correlation.reference_exponent == 0,
              f"rms {rms}: a forward pass halved")
        check((result.peak.segment, result.peak.bin) == (1, 3), f"rms {rms}: peak not at (1, 3)")
        print(f"  rms {rms} LSB: halving passes {halved}, first at step {first_halving}, E {correlation.exponent}")

    # record after a full-scale load
    rng = random.Random(42)
    full = [model.pack((rng.randint(-32768, 32767), rng.randint(-32768, 32767))) for _ in range(model.TILE_SIZE)]
    correlation = model.correlate(full, full, keep_snapshots=True)
    check_record_rule(correlation, "full scale")
    check(correlation.steps[2].halved, "full-scale tile: first pass did not halve")


# parabola fit and coordinates

@section
def parabola_fit():
    cases = [
        ((10, 10, 10), 0, "D = 0"),
        ((10, 5, 10), 0, "D < 0"),
        ((100, 60, 10), -128, "|N| > D, N > 0"),
        ((10, 60, 100), 128, "|N| > D, N < 0"),
        ((50, 50, 20), -128, "|N| = D"),
        ((20, 50, 50), 128, "|N| = D, N < 0"),
        ((80, 100, 40), -64, "negative offset"),
        ((40, 100, 80), 64, "positive offset"),
        ((10, 100, 0), -6, "truncation toward zero, negative"),
        ((0, 100, 10), 6, "truncation toward zero, positive"),
        ((7, 100, 7), 0, "N = 0"),
    ]
    for (lower, peak, upper), expected, label in cases:
        got = model.fit_fraction(lower, peak, upper)
        check(got == expected, f"{label}: F {got}, expected {expected}")

    # integer rule against the fitted offset, truncated and held to half a bin
    rng = random.Random(51)
    for _ in range(5000):
        peak = rng.randint(0, 1 << 31)
        lower = rng.randint(0, peak)
        upper = rng.randint(0, peak)
        curvature = lower - 2 * peak + upper
        if curvature == 0:
            continue
        offset = Fraction(lower - upper, 2 * curvature) * 256
        expected = max(-128, min(128, math.trunc(offset)))
        check(model.fit_fraction(lower, peak, upper) == expected, f"fit of {(lower, peak, upper)}")

    # coordinates wrap
    check(model.Peak(0, 0, 1, -6, -6).bin_coordinate == 16378, "bin coordinate below 0 does not wrap")
    check(model.Peak(0, 0, 1, -6, -6).segment_coordinate == 4090, "segment coordinate below 0 does not wrap")
    check(model.Peak(15, 63, 1, 128, 128).bin_coordinate == 63 * 256 + 128, "bin coordinate at the top")
    check(model.Peak(15, 63, 1, 128, 128).segment_coordinate == 15 * 256 + 128, "segment coordinate at the top")
    word = model.result_word(model.Peak(3, 17, 0xDEADBEEF, -5, 40), True, 31)
    check(word == (0xDEADBEEF << 32 | 1 << 31 | 31 << 26 | (17 * 256 + 40) << 12 | (3 * 256 - 5)), "result word fields")
    check(model.exponents_word(10, 9, 8) == 0x08090A, "EXPONENTS fields")
    print(f"  {len(cases)} special cases, 5,000 random fits, coordinate wraps and word fields")


@section
def window_and_ties():
    def surface_with(values):
        surface = [(0, 0)] * model.TILE_SIZE
        for (segment, bin_), part in values.items():
            surface[model.address(segment, bin_)] = (part, 0)
        return surface

    # ties go to the lower segment offset, then the lower bin offset
    surface = surface_with({(15, 60): 900, (14, 5): 900, (14, 58): 900, (0, 2): 800})
    peak = model.track_peak(surface, (0, 2))
    check((peak.segment, peak.bin) == (14, 58), f"tie order picked {(peak.segment, peak.bin)}")

    # larger values outside the window are ignored
    surface = surface_with({(2, 2): 30000, (13, 2): 30000, (0, 10): 30000, (0, 57): 30000, (1, 9): 500})
    peak = model.track_peak(surface, (0, 2))
    check((peak.segment, peak.bin) == (1, 9), f"window edge picked {(peak.segment, peak.bin)}")

    # neighbours outside the window still count
    surface = surface_with({(1, 9): 1000, (1, 10): 999, (2, 9): 998, (1, 8): 100, (0, 9): 100})
    peak = model.track_peak(surface, (0, 2))
    check((peak.segment, peak.bin) == (1, 9), "window edge peak")
    check(peak.bin_fraction > 0 and peak.segment_fraction > 0, f"outside neighbours ignored: {peak}")

    # neighbours wrap
    surface = surface_with({(0, 0): 1000, (0, 63): 700, (15, 0): 700, (0, 1): 100, (1, 0): 100})
    peak = model.track_peak(surface, (0, 0))
    check(peak.bin_fraction < 0 and peak.segment_fraction < 0, f"wrapped neighbours: {peak}")
    check(peak.bin_coordinate > 16000 and peak.segment_coordinate > 4000, f"coordinates do not wrap: {peak}")
    print("  tie order, window edges, outside and wrapped neighbours")


# framing, commands and counters

def beats(words, first_beat=0):
    return [(1 if n == first_beat else 0, word) for n, word in enumerate(words)]


def feed(core, measurement, reference, command_at=None, command=None):
    taken = 0
    for n in range(max(len(measurement), len(reference))):
        m = measurement[n] if n < len(measurement) else None
        r = reference[n] if n < len(reference) else None
        core.cycle(m, r, command if n == command_at else None)
        taken += 1
    return taken


@section
def framing_and_counters():
    measurement, reference = shifted_noise_pair(61, 0.1, (1, 2))
    square = gen_cases.square_tile()
    core = model.Core()
    registers = model.Registers(core)

    # two pairs back to back
    registers.write(0x003, 2)
    registers.write(0x000, 1)
    check(registers.read(0x001) & 3 == 3, "START does not arm and load")
    feed(core, beats(measurement), beats(reference))
    check(core.result_valid and registers.read(0x001) & 3 == 2, "after the first of two pairs: ARMED clear, LOADING set")
    first = core.take_result()
    feed(core, beats(square), beats(square))
    check(core.result_valid and not core.loading, "second pair did not finish")
    second = core.take_result()
    check(registers.read(0x001) >> 16 == 2, "PAIRS is not 2")
    check(first == core.results[0].word and second == core.results[1].word, "results differ from the model")
    check(core.results[1].centre == (core.results[0].peak.segment, core.results[0].peak.bin), "centre not carried")
    check(registers.read(0x007) == core.results[1].correlation.saturations, "SAT_COUNT")
    check(registers.read(0x001) >> 5 & 1 == 1, "SATURATED flag")
    check(registers.read(0x006) == core.results[1].correlation.exponents_word, "EXPONENTS")
    check(registers.read(0x005) == 0, "RESULT_HI before any RESULT_LO read")
    check(registers.read(0x004) == second & 0xFFFFFFFF and registers.read(0x005) == second >> 32, "RESULT_LO and HI")
    check(registers.read(0x800 + 5) == core.results[1].surface_words[5], "WINDOW of tile M")
    check(registers.read(0xC00 + 7) == core.results[1].spectrum_words[7], "WINDOW of tile R")

    # a new result between the halves
    registers.write(0x003, 1)
    registers.write(0x000, 1)
    registers.read(0x004)
    feed(core, beats(measurement), beats(reference))
    check(registers.read(0x005) == second >> 32, "RESULT_HI does not hold the half of the word read")
    core.take_result()

    # framing: first clear at the start, on both streams
    registers.write(0x000, 8)
    registers.write(0x003, 0)
    registers.write(0x000, 1)
    core.cycle((0, 1), (0, 2))
    check(registers.read(0x008) == 2 and registers.read(0x001) & 0x13 == 0x10,
          f"two framing events: FRAME_COUNT {registers.read(0x008)} STATUS {registers.read(0x001):x}")

    # framing: first set in the middle of a tile
    registers.write(0x000, 1)
    stream = beats(reference)
    stream[100] = (1, stream[100][1])
    feed(core, beats(measurement), stream)
    check(registers.read(0x008) == 3 and not core.result_valid and not core.armed, "mid-tile first is not a framing event")
    check(not core.ready("M") and not core.ready("R"), "ready outputs stay high after framing")

    # CLEAR in the cycle of a framing event loses the event
    registers.write(0x000, 1)
    core.cycle((0, 1), None, model.Command(clear=True))
    check(registers.read(0x008) == 0 and registers.read(0x001) >> 4 & 1 == 0, "CLEAR with framing")

    # START and STOP in one write: STOP wins
    registers.write(0x000, 3)
    check(not core.armed and not core.loading, "START with STOP armed the core")

    # STOP before any beat abandons the load
    registers.write(0x000, 1)
    registers.write(0x000, 2)
    check(not core.loading and not core.armed, "STOP did not abandon an empty load")

    # STOP on the edge of the first beat lets the pair finish
    pairs_before = len(core.results)
    registers.write(0x000, 1)
    feed(core, beats(measurement), beats(reference), 0, model.Command(stop=True))
    check(len(core.results) == pairs_before + 1 and not core.loading, "STOP with a beat did not finish the pair alone")
    core.take_result()

    # LOAD_CENTRE sets the next window
    registers.write(0x002, model.address(15, 60))
    registers.write(0x003, 1)
    registers.write(0x000, 5)
    feed(core, beats(measurement), beats(reference))
    check(core.results[-1].centre == (15, 60), "LOAD_CENTRE not applied")
    core.take_result()

    # a full result register holds the next pair back
    registers.write(0x003, 2)
    registers.write(0x000, 1)
    feed(core, beats(measurement), beats(reference))
    feed(core, beats(measurement), beats(reference))
    check(core.result_valid and not core.loading, "first pair did not finish")
    registers.write(0x000, 1)
    check(not core.loading, "a pair started while the result register was full")
    core.take_result()
    feed(core, beats(measurement), beats(reference))
    check(core.waiting_word is not None and registers.read(0x001) >> 2 & 1, "finished pair does not wait")
    core.take_result()
    check(core.result_valid and core.waiting_word is None, "waiting word not loaded")
    core.take_result()

    # counters hold at 0xFFFF
    core.saturation_count = 0xFFF0
    registers.write(0x003, 1)
    registers.write(0x000, 1)
    feed(core, beats(square), beats(square))
    check(registers.read(0x007) == 0xFFFF, "SAT_COUNT does not hold at 0xFFFF")
    core.take_result()

    # core reset keeps the banks
    surface_word = registers.read(0x800)
    core.reset()
    check(registers.read(0x001) == 0 and registers.read(0x007) == 0 and registers.read(0x004) == 0, "core reset")
    check(registers.read(0x800) == surface_word, "core reset lost the banks")
    check(registers.read(0x002) == model.address(15, 60), "core reset cleared the register file")
    print("  runs, framing, CLEAR, STOP, LOAD_CENTRE, result hold, counter limit, resets")


# vector files

@section
def vector_files():
    with tempfile.TemporaryDirectory() as directory:
        started = time.time()
        gen_cases.main([directory])
        print(f"  regenerated in {time.time() - started:.1f} s")
        for name in gen_cases.SETS:
            fresh = os.path.join(directory, f"{name}.hex")
            stored = os.path.join(gen_cases.CASES, f"{name}.hex")
            with open(fresh) as handle:
                lines = handle.read().splitlines()
            check(lines[0].startswith("// generated by model/gen_cases.py"), f"{name}: header")
            words = [int(line, 16) for line in lines[1:]]
            pairs = words[0]
            check(2 <= pairs <= 8, f"{name}: {pairs} pairs")
            check(len(words) == 3 + pairs * gen_cases.PAIR_WORDS, f"{name}: {len(words)} words")
            check(words[2] == 1, f"{name}: back-to-back flag")
            centre = model.centre_from_address(words[1] & 0x3FF) if words[1] >> 31 else (0, 0)
            for index in range(pairs):
                base = 3 + index * gen_cases.PAIR_WORDS
                measurement = words[base:base + 1024]
                reference = words[base + 1024:base + 2048]
                lo, hi, exponents, saturations = words[base + 2048:base + 2052]
                result = model.run_pair(measurement, reference, centre)
                check((hi << 32 | lo) == result.word, f"{name}[{index}]: result word")
                check(exponents == result.correlation.exponents_word, f"{name}[{index}]: EXPONENTS")
                check(saturations == result.correlation.saturations, f"{name}[{index}]: saturations")
                check(words[base + 2052:base + 3076] == result.surface_words, f"{name}[{index}]: surface")
                check(words[base + 3076:base + 4100] == result.spectrum_words, f"{name}[{index}]: spectrum")
                centre = (result.peak.segment, result.peak.bin)
            core, _ = gen_cases.run_on_core(words)
            check([result.word for result in core.results] == [
                words[3 + i * gen_cases.PAIR_WORDS + 2049] << 32 | words[3 + i * gen_cases.PAIR_WORDS + 2048]
                for i in range(pairs)], f"{name}: a back-to-back run on the core gives other results")
            check(core.frame_count == 0 and not core.armed and core.pairs == pairs, f"{name}: end state of the run")
            check(os.path.exists(stored) and filecmp.cmp(fresh, stored, shallow=False),
                  f"tests/cases/{name}.hex is not what the generator writes")

    # expectations of the sets
    sets = {name: gen_cases.case_words(*gen_cases.SETS[name]())[1]
            for name in ("saturate", "small", "random", "impulse", "fits")}
    check(all(result.correlation.saturations > 0 for result, _ in sets["saturate"]), "saturate set does not saturate")
    check(sets["small"][0][0].correlation.exponent == 1, "small set: first pair halves")
    check([(r.peak.segment, r.peak.bin) for r, _ in sets["random"]] == [(1, 5), (2, 12), (0, 4), (15, 63)],
          "random set peaks are not at the shifts")
    check(all(r.correlation.coverage.get((model.CONJUGATE_MODE, 16), 0) > 0 for r, _ in sets["impulse"][1:]),
          "impulse set does not use inverse twiddle 16")
    check_fits(sets["fits"])


def fit_terms(result):
    # N, D and F of both axes, from the surface
    powers = [model.magnitude_squared(sample) for sample in result.correlation.surface]
    peak = result.peak
    around = {name: powers[model.address(*position)]
              for name, position in model.neighbours((peak.segment, peak.bin)).items()}
    centre = powers[model.address(peak.segment, peak.bin)]
    terms = []
    for lower, upper, fraction in ((around["bin_lower"], around["bin_upper"], peak.bin_fraction),
                                   (around["segment_lower"], around["segment_upper"], peak.segment_fraction)):
        terms.append((lower - upper, 2 * centre - lower - upper, fraction))
    return terms


def check_fits(results):
    peaks = [(result.peak.segment, result.peak.bin) for result, _ in results]
    check(peaks == [peak for peak, _, _, _ in gen_cases.FIT_DESIGNS], f"fits set: peaks at {peaks}")
    check({bin_ % 4 for _, bin_ in peaks} == {0, 1, 2, 3}, "fits set: peaks miss a bin position modulo 4")
    powers = [result.peak.power for result, _ in results]
    check(min(powers) < 1 << 17 and max(powers) >= 1 << 29, "fits set: no small or no full-scale peak power")
    for axis, name in enumerate(("bin", "segment")):
        terms = [fit_terms(result)[axis] for result, _ in results]
        fractions = [fraction for _, _, fraction in terms]
        check(min(fractions) < 0 < max(fractions), f"fits set: {name} fractions of one sign only")
        check(128 in fractions or -128 in fractions, f"fits set: no {name} fraction clamped")
        check(any(0 < abs(numerator) < 1 << 14 and fraction != 0 for numerator, _, fraction in terms),
              f"fits set: no nearly equal {name} neighbours")
        check(any(0 < denominator < 1 << 13 and fraction != 0 for _, denominator, fraction in terms),
              f"fits set: no small {name} curvature")
    terms = [term for result, _ in results for term in fit_terms(result)]
    check(any(denominator <= 0 for _, denominator, _ in terms), "fits set: no fit with D <= 0")
    check(any(numerator == 0 and denominator > 0 for numerator, denominator, _ in terms), "fits set: no fit with N = 0")


def main():
    started = time.time()
    for run in (bank_map_and_schedule, correlation_against_floating_point, twiddle_table, multiplier_modes,
                saturation_and_exponents, parabola_fit, window_and_ties, framing_and_counters, vector_files):
        run()
    print(f"{len(failures)} failures in {time.time() - started:.1f} s")
    for failure in failures:
        print(f"  {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
