#!/usr/bin/env python3
# Reset-value checks on a flattened netlist

import argparse
import json
import sys


def constant_bits(value, width):
    return [str((value >> i) & 1) for i in range(width)]


def parameter_int(text):
    return int(text, 2) if set(text) <= {"0", "1"} else int(text)


class Netlist:
    def __init__(self, module):
        self.module = module
        self.next_bit = 1 + max(
            (b for w in module["netnames"].values() for b in w["bits"] if isinstance(b, int)), default=1)
        self.count = 0

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def add_input(self, name):
        bit = self.new_bit()
        self.module["ports"][name] = {"direction": "input", "bits": [bit]}
        self.module["netnames"][name] = {"hide_name": 0, "bits": [bit], "attributes": {}}
        return bit

    def add_check(self, flavor, signal, value, enable="1"):
        width = len(signal)
        equal = self.new_bit()
        self.count += 1
        self.module["cells"][f"$reset_checks$eq${self.count}"] = {
            "hide_name": 1, "type": "$eq", "attributes": {},
            "parameters": {"A_SIGNED": "0", "A_WIDTH": f"{width:032b}", "B_SIGNED": "0",
                           "B_WIDTH": f"{width:032b}", "Y_WIDTH": f"{1:032b}"},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": signal, "B": value, "Y": [equal]},
        }
        self.module["cells"][f"$reset_checks${flavor}${self.count}"] = {
            "hide_name": 1, "type": "$check", "attributes": {},
            "parameters": {"ARGS_WIDTH": f"{0:032b}", "FLAVOR": flavor, "FORMAT": " ",
                           "PRIORITY": f"{(1 << 32) - 1:032b}", "TRG_ENABLE": f"{0:032b}",
                           "TRG_POLARITY": "", "TRG_WIDTH": f"{0:032b}"},
            "port_directions": {"A": "input", "ARGS": "input", "EN": "input", "TRG": "input"},
            "connections": {"A": [equal], "ARGS": [], "EN": [enable], "TRG": []},
        }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", required=True, help="net whose low level resets the checked flip-flops")
    parser.add_argument("--zero", action="append", default=[], help="register held at 0 by assumption")
    parser.add_argument("--zero-enable", required=True, help="new input that enables the assumptions")
    parser.add_argument("--check-enable", help="new input that enables the reset-value checks")
    parser.add_argument("--late", action="append", default=[],
                        help="register checked while the second new input is high instead")
    parser.add_argument("--late-enable", help="new input that enables the checks of the --late registers")
    parser.add_argument("--skip", action="append", default=[], help="register left out of the checks")
    args = parser.parse_args()
    if args.late and not (args.check_enable and args.late_enable):
        sys.exit("reset_checks: --late needs --check-enable and --late-enable")

    design = json.load(open(args.netlist))
    module = design["modules"][args.top]
    netlist = Netlist(module)
    reset_bit = module["netnames"][args.reset]["bits"]
    if len(reset_bit) != 1:
        sys.exit(f"reset_checks: {args.reset} is not one bit")
    reset_bit = reset_bit[0]

    # Name the registers to leave out or to check longer by their bits, and stop on a name that
    # matches no flip-flop below
    def register_bits(name):
        if name not in module["netnames"]:
            sys.exit(f"reset_checks: no register {name}")
        return module["netnames"][name]["bits"]

    skip_bits = {name: register_bits(name) for name in args.skip}
    late_bits = {name: register_bits(name) for name in args.late}
    found = set()
    enable_all = netlist.add_input(args.check_enable) if args.check_enable else "1"
    enable_late = netlist.add_input(args.late_enable) if args.late_enable else "1"

    # Assert the reset value of every flip-flop that the reset clears
    checked = 0
    checked_bits = 0
    skipped_bits = 0
    for name, cell in list(module["cells"].items()):
        kind = cell["type"]
        connections = cell["connections"]
        if kind in ("$aldff", "$aldffe"):
            if connections["ALOAD"] != [reset_bit]:
                continue
            if parameter_int(cell["parameters"]["ALOAD_POLARITY"]) != 0:
                sys.exit(f"reset_checks: {name} loads on a high {args.reset}")
            value = connections["AD"]
        elif kind in ("$adff", "$adffe"):
            if connections["ARST"] != [reset_bit]:
                continue
            if parameter_int(cell["parameters"]["ARST_POLARITY"]) != 0:
                sys.exit(f"reset_checks: {name} resets on a high {args.reset}")
            width = len(connections["Q"])
            value = constant_bits(parameter_int(cell["parameters"]["ARST_VALUE"]), width)
        elif kind in ("$dffsr", "$dffsre", "$sr", "$adlatch", "$dlatchsr"):
            sys.exit(f"reset_checks: {name} is a {kind}, which this script does not read")
        else:
            continue
        if any(not isinstance(b, str) for b in value):
            sys.exit(f"reset_checks: {name} has a reset value that is not constant")
        enable = enable_all
        skip = [register for register, bits in skip_bits.items() if connections["Q"] == bits]
        late = [register for register, bits in late_bits.items() if connections["Q"] == bits]
        found.update(skip + late)
        if skip:
            skipped_bits += len(connections["Q"])
            continue
        if late:
            enable = enable_late
        netlist.add_check("assert", connections["Q"], value, enable)
        checked += 1
        checked_bits += len(connections["Q"])
    missing = set(args.skip + args.late) - found
    if missing:
        sys.exit(f"reset_checks: {', '.join(sorted(missing))} not a flip-flop on {args.reset}")

    # Hold the named registers at 0 while the new input is high
    enable = netlist.add_input(args.zero_enable)
    for register in args.zero:
        bits = module["netnames"][register]["bits"]
        netlist.add_check("assume", bits, ["0"] * len(bits), enable)

    json.dump(design, open(args.output, "w"))
    print(f"reset_checks: {checked} flip-flops ({checked_bits} bits) on {args.reset}, "
          f"{len(args.late)} of them checked longer, {skipped_bits} bits left out, "
          f"{len(args.zero)} registers held at 0")


if __name__ == "__main__":
    main()
