#!/usr/bin/env python3
# Workload power with the banks' enables joined

import argparse
import itertools
import json
import os
import pathlib
import re
import subprocess
import sys

BANK_CELL = "RM_IHPSG13_2P_256x32_c2_bm_bist"
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
READ_WHEN = "A_MEN & !A_WEN & A_REN"
WRITE_WHEN = "B_MEN & B_WEN & !B_REN"
PORTS = {"A": ("A_CLK", ("A_MEN", "A_REN"), "A_WEN"), "B": ("B_CLK", ("B_MEN", "B_WEN"), "B_REN")}
REPRODUCED_PCT = 0.5
CHANGE_PCT = 1.0
TCL = pathlib.Path(__file__).with_suffix(".tcl")


class Failure(Exception):
    pass


def say(text):
    print(f"bank power: {text}", flush=True)


def need(path, what):
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"no {what}: {path}")
    return path


def mw(watts):
    return f"{watts * 1e3:.3f}"


def read_report(run):
    report = json.loads(need(run / "report.json", "sign-off report").read_text())
    power = report.get("checks", {}).get("power")
    if power is None:
        raise Failure(f"{run / 'report.json'} holds no power check")
    if power.get("status") != "pass":
        raise Failure(f"the run's power check did not pass (status {power.get('status')})")
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"report.json has no {key}")
    return figures


def tcl_words(text):
    # Values are written as one quoted word or a [list "..." "..."] of them
    words = re.findall(r'"((?:[^"\\]|\\.)*)"', text)
    return [re.sub(r"\\(.)", lambda m: "\n" if m[1] == "n" else m[1], word) for word in words]


def read_power_script(run):
    path = need(run / "power" / "power.tcl", "power check script")
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"set ::so::(\w+) (.*)$", line)
        if match:
            values[match[1]] = tcl_words(match[2])
    for key in ("libs", "odb", "spef", "annotate"):
        if not values.get(key):
            raise Failure(f"{path} does not set ::so::{key}")
    root = run.absolute()
    paths = {
        "libs": [need(pathlib.Path(lib), "Liberty file") for lib in values["libs"]],
        "odb": need(pathlib.Path(values["odb"][0]), "database"),
        "spef": need(pathlib.Path(values["spef"][0]), "typical parasitics"),
        "activity": need(pathlib.Path(values["annotate"][0]), "workload activity"),
        "ports": need(root / "power" / "ports.sdc", "port loads and drivers"),
    }
    return paths


def read_instances(path):
    lines = need(path, "instance power table").read_text().splitlines()
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise Failure(f"{path} has no instance table header")
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"unparsed instance line: {line[:80]}")
        rows[fields[0]] = (fields[1], float(fields[5]))
    return rows


def block_of(text, head):
    # Return the braced group that follows head
    start = text.find(head)
    if start < 0:
        raise Failure(f"the Liberty has no {head}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start:index + 1]
    raise Failure(f"unbalanced braces after {head}")


def read_clock_energies(liberty):
    text = need(liberty, "macro Liberty").read_text()
    cell = block_of(text, f"cell ({BANK_CELL})") if f"cell ({BANK_CELL})" in text else block_of(text, f"cell({BANK_CELL})")
    energies = {}
    for clock in ("A_CLK", "B_CLK"):
        pin = block_of(cell, re.search(rf"pin\s*\(\s*{clock}\s*\)", cell)[0])
        groups = []
        for group in re.findall(r"internal_power\s*\(\s*\)\s*\{(.*?rise_power.*?\}.*?fall_power.*?\}\s*)\}", pin, re.S):
            when = re.search(r'when\s*:\s*"([^"]*)"', group)
            rise = re.search(r"rise_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-\d.eE+]+)", group)
            fall = re.search(r"fall_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-\d.eE+]+)", group)
            if not (when and rise and fall):
                raise Failure(f"unparsed internal power group of {clock}: {' '.join(group.split())[:100]}")
            groups.append((" ".join(when[1].split()), float(rise[1]) * 1e-12, float(fall[1]) * 1e-12))
        if len(groups) != 8:
            raise Failure(f"{clock} has {len(groups)} internal power groups in the Liberty, not the 8 of each state")
        energies[clock] = groups
    energy_of(energies, "A_CLK", READ_WHEN)
    energy_of(energies, "B_CLK", WRITE_WHEN)
    return energies


def energy_of(energies, clock, when):
    found = [rise for condition, rise, _ in energies[clock] if condition == when]
    if len(found) != 1:
        raise Failure(f"the Liberty has no single group '{when}' on {clock}")
    return found[0]


def parse_when(text):
    # Liberty Boolean: names, !, &, | and parentheses; returns a function of a {pin: value} map
    tokens = re.findall(r"\w+|[!&|()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take() if peek() else None
        if token == "!":
            inner = atom()
            return lambda pins: not inner(pins)
        if token == "(":
            inner = either()
            if take() != ")":
                raise Failure(f"unparsed when condition: {text}")
            return inner
        if token and re.fullmatch(r"[A-Z]\w*", token):
            return lambda pins: pins[token]
        raise Failure(f"unparsed when condition: {text}")

    def both():
        terms = [atom()]
        while peek() == "&":
            take()
            terms.append(atom())
        return lambda pins: all(term(pins) for term in terms)

    def either():
        terms = [both()]
        while peek() == "|":
            take()
            terms.append(both())
        return lambda pins: any(term(pins) for term in terms)

    function = either()
    if peek() is not None:
        raise Failure(f"unparsed when condition: {text}")
    return function, sorted(set(re.findall(r"[A-Z]\w*", text)))


def probability(when, signal_of, duty_of):
    # Sum the condition over the states of the signals that its pins sit on
    function, pins = parse_when(when)
    signals = sorted({signal_of[pin] for pin in pins})
    total = 0.0
    for values in itertools.product((False, True), repeat=len(signals)):
        state = dict(zip(signals, values))
        if function({pin: state[signal_of[pin]] for pin in pins}):
            weight = 1.0
            for signal, value in state.items():
                weight *= duty_of[signal] if value else 1 - duty_of[signal]
            total += weight
    return total


def clock_pin_power(energies, pins, joined):
    # Internal power of A_CLK and B_CLK as OpenSTA weighs it: the mean of rise and fall energy, a toggle
    watts = 0.0
    for clock, groups in energies.items():
        if joined:
            signal_of = {pin: pins[pin]["net"] for pin in pins}
            duty_of = {pins[pin]["net"]: pins[pin]["duty"] for pin in pins}
        else:
            signal_of = {pin: pin for pin in pins}
            duty_of = {pin: pins[pin]["duty"] for pin in pins}
        for when, rise, fall in groups:
            watts += (rise + fall) / 2 * pins[clock]["density"] * probability(when, signal_of, duty_of)
    return watts


def run_timer(paths, work, threads):
    work.mkdir(parents=True, exist_ok=True)
    log = work / "bank_power.log"
    environment = os.environ | {
        "BANK_LIBS": " ".join("{" + str(lib) + "}" for lib in paths["libs"]),
        "BANK_ODB": str(paths["odb"]), "BANK_SPEF": str(paths["spef"]), "BANK_PORTS": str(paths["ports"]),
        "BANK_ACTIVITY": str(paths["activity"]), "BANK_CELL": BANK_CELL,
    }
    command = ["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(TCL.absolute())]
    say(f"running OpenSTA's power on {paths['odb']}, log in {log}")
    try:
        with log.open("w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=work, env=environment,
                                    timeout=3600)
    except FileNotFoundError:
        raise Failure("openroad is not on the path")
    except subprocess.TimeoutExpired:
        raise Failure(f"the power session ran out of time; see {log}")
    text = log.read_text()
    if result.returncode != 0 or "BANKS " not in text:
        raise Failure(f"the power session stopped (exit {result.returncode}); see {log}")
    problems = re.findall(r"^(?:Error.*|\[ERROR.*|NO LIBERTY .*|.*\.spef line \d+, .* not found.*)$", text, re.M)
    if problems:
        raise Failure(f"the power session reports: {problems[0]}; see {log}")
    return text


def read_timer(text):
    total = re.search(r"^TOTAL (\d+) (\S+)$", text, re.M)
    if not total:
        raise Failure("the power session printed no total")
    banks = {}
    for line in text.splitlines():
        if line.startswith("PIN "):
            fields = line.split()
            if len(fields) != 7:
                raise Failure(f"unparsed pin line: {line}")
            _, name, port, net, density, duty, origin = fields
            banks.setdefault(name, {"pins": {}, "states": {}})["pins"][port] = {
                "net": net, "density": float(density), "duty": float(duty), "origin": origin}
        elif line.startswith("BANK "):
            fields = line.split()
            if len(fields) != 7:
                raise Failure(f"unparsed bank line: {line}")
            banks.setdefault(fields[1], {"pins": {}, "states": {}})["states"][fields[2]] = float(fields[6])
    count = re.search(r"^BANKS (\d+)$", text, re.M)
    if not banks or int(count[1]) != len(banks):
        raise Failure(f"the power session found {count[1]} banks and reported {len(banks)}")
    return int(total[1]), float(total[2]), banks


def check_wiring(name, pins):
    # The correction holds only where each port's enables are one signal (one net, or one net behind
    # buffers that the repairs added) and the other enable is tied low
    for port, (clock, joined, tied) in PORTS.items():
        missing = [pin for pin in (clock, *joined, tied) if pin not in pins]
        if missing:
            raise Failure(f"{name}: no activity line for {', '.join(missing)}")
        nets = {pins[pin]["net"] for pin in joined}
        if len(nets) != 1:
            raise Failure(f"{name}: {' and '.join(joined)} are on different nets ({', '.join(sorted(nets))})")
        duties = [pins[pin]["duty"] for pin in joined]
        if max(duties) - min(duties) > 1e-6:
            raise Failure(f"{name}: {' and '.join(joined)} have different duties ({', '.join(map(str, duties))})")
        if pins[tied]["density"] != 0 or pins[tied]["duty"] != 0:
            raise Failure(f"{name}: {tied} is not held low in the workload ({pins[tied]['density']:g}/s, "
                          f"duty {pins[tied]['duty']:g})")
        for pin in (clock, *joined, tied):
            if pins[pin]["origin"] != "user":
                raise Failure(f"{name}: {pin} has no activity from the workload (origin {pins[pin]['origin']})")
    if pins["A_CLK"]["net"] != pins["B_CLK"]["net"]:
        raise Failure(f"{name}: the two ports have different clocks")


def main():
    parser = argparse.ArgumentParser(description="corrected workload power of a sign-off run, with each bank port's "
                                                 "enables taken as the one net they are")
    parser.add_argument("run", type=pathlib.Path, help="sign-off run folder that holds the power check")
    parser.add_argument("--ceiling-mw", type=float, required=True, help="ceiling of the corrected total (mW)")
    parser.add_argument("--work", type=pathlib.Path, default=pathlib.Path("build/powerwork/bank_power"))
    parser.add_argument("--liberty", type=pathlib.Path, help="the macro's typical Liberty, for the analytic figure")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    # Read the run's figures and inputs
    try:
        figures = read_report(args.run)
        paths = read_power_script(args.run)
        signed = read_instances(args.run / "power" / "instances.tsv")
        liberty = args.liberty or pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / LIBERTY
        energies = read_clock_energies(liberty)
    except Failure as failure:
        say(f"FAIL: {failure}")
        return 1
    say(f"sign-off run {args.run}: power_mw {figures['power_mw']:.3f}, macro_power_mw {figures['macro_power_mw']:.3f}")
    say(f"database {paths['odb']}, parasitics {paths['spef']}, activity {paths['activity']}")

    # Rerun the power and the bank states
    try:
        count, total, banks = read_timer(run_timer(paths, args.work, args.threads))
        if count != len(signed):
            raise Failure(f"the power session counts {count} instances and the run's table {len(signed)}")
        for name, bank in banks.items():
            check_wiring(name, bank["pins"])
            if name not in signed:
                raise Failure(f"{name} is not in the run's instance table")
            for state in ("signed", "held", "restored", "read0/write0", "read0/write1", "read1/write0", "read1/write1"):
                if state not in bank["states"]:
                    raise Failure(f"{name}: no power for the state {state}")
        if set(banks) != {name for name, (cell, _) in signed.items() if cell == BANK_CELL}:
            raise Failure("the power session and the run's instance table list different banks")
    except Failure as failure:
        say(f"FAIL: {failure}")
        return 1

    # Weigh each port's off and on states by its enable's duty.
    # Holding only A_REN and B_WEN high also turns on the Liberty's off-cycle conditions
    # "!A_MEN & !A_WEN & A_REN" and "!B_MEN & B_WEN & !B_REN" on every cycle that a port is off, so
    # that figure is printed for comparison and not used.
    failures = []
    rows = []
    for name in sorted(banks):
        bank = banks[name]
        pins, states = bank["pins"], bank["states"]
        read_duty, write_duty = pins["A_MEN"]["duty"], pins["B_MEN"]["duty"]
        corrected = sum((read_duty if read else 1 - read_duty) * (write_duty if write else 1 - write_duty)
                        * states[f"read{read}/write{write}"] for read in (0, 1) for write in (0, 1))
        hertz = pins["A_CLK"]["density"] / 2
        access = hertz * (read_duty * energy_of(energies, "A_CLK", READ_WHEN)
                          + write_duty * energy_of(energies, "B_CLK", WRITE_WHEN))
        change = clock_pin_power(energies, pins, True) - clock_pin_power(energies, pins, False)
        rows.append({"name": name, "read": read_duty, "write": write_duty, "hertz": hertz, "signed": signed[name][1],
                     "reproduced": states["signed"], "restored": states["restored"], "held": states["held"],
                     "corrected": corrected, "access": access, "change": change})

    # Compare the reproduction with the run
    reproduced_pct = 100 * (total * 1e3 - figures["power_mw"]) / figures["power_mw"]
    if abs(reproduced_pct) > REPRODUCED_PCT:
        failures.append(f"the reproduced total is {reproduced_pct:+.3f}% off the run's power_mw")
    macro_pct = 100 * (sum(row["signed"] for row in rows) * 1e3 - figures["macro_power_mw"]) / figures["macro_power_mw"]
    if abs(macro_pct) > REPRODUCED_PCT:
        failures.append(f"the banks add up to {macro_pct:+.3f}% off the run's macro_power_mw")
    for row in rows:
        off = 100 * (row["reproduced"] - row["signed"]) / row["signed"]
        if abs(off) > REPRODUCED_PCT:
            failures.append(f"{row['name']} reproduces {off:+.3f}% off the run's instance table")
        if abs(row["restored"] - row["reproduced"]) > 1e-9:
            failures.append(f"{row['name']} does not return to its signed-off power once its activity is restored")

    # Print the banks
    header = ["bank", "read duty", "write duty", "sign-off", "reproduced", "enables held", "corrected",
              "access", "corrected - access"]
    table = [header]
    for row in rows:
        table.append([row["name"], f"{row['read']:.4f}", f"{row['write']:.4f}", mw(row["signed"]),
                      mw(row["reproduced"]), mw(row["held"]), mw(row["corrected"]), mw(row["access"]),
                      mw(row["corrected"] - row["access"])])
    sums = {key: sum(row[key] for row in rows) for key in ("signed", "reproduced", "held", "corrected", "access")}
    table.append(["eight banks", "", "", mw(sums["signed"]), mw(sums["reproduced"]), mw(sums["held"]),
                  mw(sums["corrected"]), mw(sums["access"]), mw(sums["corrected"] - sums["access"])])
    widths = [max(len(line[i]) for line in table) for i in range(len(header))]
    print()
    print("Bank power at the typical corner (mW); duties are fractions of time, access is the Liberty's")
    print(f"energy per read ({energy_of(energies, 'A_CLK', READ_WHEN) * 1e12:.4f} pJ) and per write "
          f"({energy_of(energies, 'B_CLK', WRITE_WHEN) * 1e12:.4f} pJ) times duty times clock rate")
    for line in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)))
    print()

    # Check the change against the Liberty's own sum
    change_timer = sums["corrected"] - sums["reproduced"]
    change_liberty = sum(row["change"] for row in rows)
    change_pct = 100 * (change_timer - change_liberty) / change_liberty if change_liberty else float("nan")
    say(f"change of the eight banks: OpenSTA {change_timer * 1e3:+.3f} mW, Liberty clock pin energies "
        f"{change_liberty * 1e3:+.3f} mW ({change_pct:+.2f}%)")
    if not abs(change_pct) <= CHANGE_PCT:
        failures.append(f"OpenSTA's change and the Liberty's differ by {change_pct:+.2f}%")
    say(f"corrected banks against access energy alone: {sums['corrected'] * 1e3:.3f} - {sums['access'] * 1e3:.3f} = "
        f"{(sums['corrected'] - sums['access']) * 1e3:.3f} mW of pin, idle and leakage power")

    # Print the totals
    corrected_total = figures["power_mw"] - sums["signed"] * 1e3 + sums["corrected"] * 1e3
    say(f"sign-off total {figures['power_mw']:.3f} mW, reproduced {total * 1e3:.3f} mW ({reproduced_pct:+.3f}%)")
    say(f"banks {sums['signed'] * 1e3:.3f} mW signed off ({macro_pct:+.3f}% off macro_power_mw), {sums['corrected'] * 1e3:.3f} mW corrected "
        f"({(sums['corrected'] - sums['signed']) * 1e3:+.3f} mW)")
    say(f"corrected total {corrected_total:.3f} mW, ceiling {args.ceiling_mw:.3f} mW")
    if corrected_total > args.ceiling_mw:
        failures.append(f"the corrected total {corrected_total:.3f} mW is over the ceiling of {args.ceiling_mw:.3f} mW")

    for failure in failures:
        say(f"FAIL: {failure}")
    say("FAIL" if failures else "pass")
    return 1 if failures else 0



if __name__ == "__main__":
    sys.exit(main())
