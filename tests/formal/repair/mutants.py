#!/usr/bin/env python3
# Mutant copies of release 1.5's RTL for the survivor proofs

import argparse
import pathlib
import sys

RESET_BLOCK = (
    "  always_ff @(posedge clk or negedge rst_n) begin\n"
    "    if (!rst_n) begin\n"
    "      stage1_q <= 1'b0;\n"
    "      stage2_q <= 1'b0;\n"
    "    end else begin\n"
    "      stage1_q <= 1'b1;\n"
    "      stage2_q <= stage1_q;\n"
    "    end\n"
    "  end\n"
)

# Mutant 110 turns stage1_q's flip-flop into one without reset that loads its data (1) on every
# clk_core edge, as the netlist mutant does
STAGE1_FREE = (
    "  always_ff @(posedge clk) begin\n"
    "    stage1_q <= 1'b1;\n"
    "  end\n"
    "\n"
    "  always_ff @(posedge clk or negedge rst_n) begin\n"
    "    if (!rst_n) begin\n"
    "      stage2_q <= 1'b0;\n"
    "    end else begin\n"
    "      stage2_q <= stage1_q;\n"
    "    end\n"
    "  end\n"
)

# The other reading of "never reset": the flip-flop keeps its value while rst_cfg_n is low
STAGE1_HELD = (
    "  always_ff @(posedge clk or negedge rst_n) begin\n"
    "    if (!rst_n) begin\n"
    "      stage2_q <= 1'b0;\n"
    "    end else begin\n"
    "      stage1_q <= 1'b1;\n"
    "      stage2_q <= stage1_q;\n"
    "    end\n"
    "  end\n"
)

BOTH_FREE = (
    "  always_ff @(posedge clk) begin\n"
    "    stage1_q <= 1'b1;\n"
    "    stage2_q <= stage1_q;\n"
    "  end\n"
)

# Each form is a list of (source, target, [(old, new), ...]). Every old text must occur exactly
# once in its source, so an edit of the RTL stops the run rather than proving a stale mutant.
CDC_MUTANT = ("rcor_cdc.sv", "rcor_cdc_mutant.sv", [
    ("module rcor_cdc (", "module rcor_cdc_mutant ("),
    ("  rcor_reset_sync u_cfg_alive (", "  rcor_reset_sync_mutant u_cfg_alive ("),
])

FORMS = {
    "m110": [
        ("rcor_reset_sync.sv", "rcor_reset_sync_mutant.sv", [
            ("module rcor_reset_sync (", "module rcor_reset_sync_mutant ("),
            (RESET_BLOCK, STAGE1_FREE),
        ]),
        ("rcor_reset_sync.sv", "rcor_reset_sync_mutant_held.sv", [
            ("module rcor_reset_sync (", "module rcor_reset_sync_mutant ("),
            (RESET_BLOCK, STAGE1_HELD),
        ]),
        CDC_MUTANT,
    ],
    "stage2": [
        ("rcor_reset_sync.sv", "rcor_reset_sync_mutant.sv", [
            ("module rcor_reset_sync (", "module rcor_reset_sync_mutant ("),
            (RESET_BLOCK, BOTH_FREE),
        ]),
        CDC_MUTANT,
    ],
    "lane_enable": [
        ("rcor_sequencer.sv", "rcor_sequencer.sv", [
            ("    for (int k = 3; k <= LaneOutput; k++) begin\n      lane_clock_enable",
             "    for (int k = 4; k <= LaneOutput; k++) begin\n      lane_clock_enable"),
        ]),
    ],
}


# The miters rebuild the top level's wiring of lane 1 and of the register side, so the run stops
# unless rcor.sv still has it as they assume
TOP_WIRING = [
    "    rcor_clock_gate u_gate_lane (\n"
    "      .clk         (clk_core),\n"
    "      .enable      (lane_clock_enable[i]),\n"
    "      .scan_enable (scan_enable),\n"
    "      .gated_clk   (lane_clk)\n"
    "    );\n",
    "      .clk             (lane_clk),\n"
    "      .rst_n           (core_rst_n),\n"
    "      .scan_enable     (scan_enable),\n"
    "      .in_valid        (lane_valid[i]),\n"
    "      .in_mode         (lane_mode),\n"
    "      .in_halve        (lane_halve),\n"
    "      .in_a            (read_data[2 * i]),\n"
    "      .in_b            (read_data[2 * i + 1]),\n"
    "      .in_twiddle      (lane_twiddle[i]),\n",
    "      pass_write_data[2 * i] = lane_out_a[i];\n"
    "      pass_write_data[2 * i + 1] = lane_out_b[i];\n",
    "  rcor_reset_sync u_reset_core (\n"
    "    .clk        (clk_core),\n"
    "    .rst_n      (rst_core_n),\n",
    "  rcor_reset_sync u_reset_cfg (\n"
    "    .clk        (clk_cfg),\n"
    "    .rst_n      (rst_cfg_n),\n",
    "    .rst_n           (cfg_rst_n),\n",
    "    .cfg_rst_n           (cfg_rst_n),\n"
    "    .rst_cfg_n           (rst_cfg_n),\n"
    "    .clk_core            (clk_core),\n"
    "    .core_rst_n          (core_rst_n),\n"
    "    .rst_core_n          (rst_core_n),\n",
]


def check_top(rtl):
    text = (rtl / "rcor.sv").read_text(encoding="utf-8")
    for snippet in TOP_WIRING:
        count = text.count(snippet)
        if count != 1:
            first = snippet.strip().splitlines()[0]
            print(f"mutants: '{first}' found {count} times in rcor.sv, not once", file=sys.stderr)
            return False
    print(f"mutants: rcor.sv has the wiring that the miters rebuild ({len(TOP_WIRING)} parts)")
    return True


def main():
    parser = argparse.ArgumentParser(description="Write the mutant or fault copies of one form.")
    parser.add_argument("form", choices=sorted(FORMS))
    parser.add_argument("--rtl", required=True, help="release 1.5's RTL folder")
    parser.add_argument("--out", required=True, help="folder to write the copies into")
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    if not check_top(rtl):
        return 1
    for source, target, changes in FORMS[args.form]:
        text = (rtl / source).read_text(encoding="utf-8")
        for old, new in changes:
            count = text.count(old)
            if count != 1:
                first = old.strip().splitlines()[0]
                print(f"mutants: '{first}' found {count} times in {source}, not once", file=sys.stderr)
                return 1
            text = text.replace(old, new)
        (out / target).write_text(text, encoding="utf-8")
        print(f"mutants: {args.form}: {target} from {source}, {len(changes)} changes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
