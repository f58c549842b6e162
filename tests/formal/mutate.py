#!/usr/bin/env python3
# Mutant copies of the RTL for the equivalence proofs

import argparse
import pathlib
import re
import shutil
import sys

# Each change reproduces one mutant of the sign-off draw (mutants/mutants.csv) as RTL text, and is
# named by its number in release 1.0's draw.
# The text to replace must occur exactly once, so an edit of the RTL stops the run here.
MUTANTS = {
    "3": ("rcor_sequencer.sv", [(
        "        lane_valid_q[k] <= lane_valid_q[k - 1];\n      end\n",
        "        lane_valid_q[k] <= lane_valid_q[k - 1];\n      end\n"
        "      lane_valid_q[1][1] <= 1'b1;\n",
    )]),
    "23": ("rcor_peak.sv", [(
        "      capture_data_q <= read_data;\n    end\n",
        "      capture_data_q <= read_data;\n    end else begin\n"
        "      capture_data_q[42] <= 1'b1;\n    end\n",
    )]),
    "30": ("rcor_sequencer.sv", [(
        "    mode_q[2] <= mode_q[1];\n",
        "    mode_q[2] <= mode_q[0];\n",
    )]),
    "97": ("rcor.sv", [(
        "    .rst_n      (rst_core_n),\n    .scan_mode  (scan_mode),\n",
        "    .rst_n      (rst_core_n),\n    .scan_mode  (1'b1),\n",
    )]),
    "99": ("rcor_cdc.sv", [(
        "      command_tiles_q <= request_tiles_q;\n    end\n",
        "      command_tiles_q <= request_tiles_q;\n    end\n"
        "    core_addr_q <= request_addr_q;\n",
    )]),
    "107": ("rcor_peak.sv", [
        ("      fraction_negative_q <= neighbour_power_q[0] > neighbour_power_q[1];\n", ""),
        (
            "    if (state_q == STATE_COLLECT || state_q == STATE_SETUP) begin\n"
            "      curvature_q <=",
            "    fraction_negative_q <= neighbour_power_q[0] > neighbour_power_q[1];\n"
            "    if (state_q == STATE_COLLECT || state_q == STATE_SETUP) begin\n"
            "      curvature_q <=",
        ),
    ]),
    "110": ("rcor_peak.sv", [
        (
            "      read_valid_q <= 1'b0;\n      result_valid_q <= 1'b0;\n      case (state_q)\n",
            "      read_valid_q <= 1'b0;\n      result_valid_q <= 1'b0;\n"
            "      divide_step_q <= divide_step_q ^ 3'b100;\n      case (state_q)\n",
        ),
        (
            "            state_q <= STATE_DIVIDE;\n            divide_step_q <= '0;\n",
            "            state_q <= STATE_DIVIDE;\n            divide_step_q <= 3'b100;\n",
        ),
        (
            "          state_q <= STATE_DIVIDE;\n          divide_step_q <= '0;\n",
            "          state_q <= STATE_DIVIDE;\n          divide_step_q <= 3'b100;\n",
        ),
        (
            "          divide_step_q <= divide_step_q + 3'd1;\n",
            "          divide_step_q <= (divide_step_q + 3'd1) ^ 3'b100;\n",
        ),
    ]),
    # Not equivalent: bit 74 lies in bin 2, which the second cycle after a capture reads from the held word
    "fault": ("rcor_peak.sv", [(
        "      capture_data_q <= read_data;\n    end\n",
        "      capture_data_q <= read_data;\n    end else begin\n"
        "      capture_data_q[74] <= 1'b1;\n    end\n",
    )]),
}


def mutate(rtl, out, name):
    file_name, edits = MUTANTS[name]
    text = (rtl / file_name).read_text()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate: mutant {name}: expected one match in {file_name}, found {count}:\n{old}")
        text = text.replace(old, new)

    # Rename the module, so both copies can be read together
    module = file_name[:-3]
    text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
    if count != 1:
        sys.exit(f"mutate: mutant {name}: no module {module} in {file_name}")
    target = out / f"{module}_m{name}.sv"
    target.write_text(text)
    print(f"mutate: mutant {name} in {target}")


# The changes that each release's draw leaves alive. Release 1.2's draw numbers its mutants of the
# same RTL lines differently (its mutants/mutants.csv): its 106 and 109 are changes 107 and 110, and
# changes 23 and 30 are caught there. Release 1.4's draw keeps release 1.1's seven under their
# numbers. Release 1.5's keeps 3 and 97, numbers changes 107 and 110 as its 105 and 109, and
# does not draw changes 23, 30 and 99. The fault is a change that the ports can see.
RELEASES = {
    "1.0": ["3", "23", "30", "97", "99", "107", "110", "fault"],
    "1.1": ["3", "23", "30", "97", "99", "107", "110", "fault"],
    "1.2": ["3", "97", "99", "107", "110"],
    "1.4": ["3", "23", "30", "97", "99", "107", "110", "fault"],
    "1.5": ["3", "97", "107", "110"],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--release", choices=sorted(RELEASES), default="1.0")
    parser.add_argument("mutants", nargs="*")
    args = parser.parse_args()
    if not args.mutants:
        args.mutants = RELEASES[args.release]

    # Copy the original RTL beside the mutants
    args.out.mkdir(parents=True, exist_ok=True)
    for source in sorted(args.rtl.glob("*.sv")):
        shutil.copy(source, args.out / source.name)
    for name in args.mutants:
        if name not in MUTANTS:
            sys.exit(f"mutate: unknown mutant {name}")
        if name not in RELEASES[args.release]:
            sys.exit(f"mutate: change {name} is not made for release {args.release}")
        mutate(args.rtl, args.out, name)


if __name__ == "__main__":
    main()
