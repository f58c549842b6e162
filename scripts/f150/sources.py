#!/usr/bin/env python3
# 150 MHz grade sources

import argparse
import json
import pathlib
import subprocess
import sys

PATCHES = ["rtl.patch", "bench.patch"]


def main():
    parser = argparse.ArgumentParser(description="build release 1.1's sources and apply the grade's patches")
    parser.add_argument("--grade", type=pathlib.Path, default=pathlib.Path("f150"))
    parser.add_argument("--period", type=float, required=True, help="clk_core period of the grade in ns")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()
    output = args.output.absolute()

    # Build release 1.1's sources
    subprocess.run([sys.executable, "scripts/eco/sources.py", "--output", str(output)], check=True)

    # Apply the grade's patches on top, stopping on any hunk that does not apply exactly
    for name in PATCHES:
        patch = (args.grade / name).absolute()
        if not patch.is_file() or patch.stat().st_size == 0:
            print(f"grade sources: no {name}")
            continue
        result = subprocess.run(["patch", "-p0", "--forward", "--batch", "--no-backup-if-mismatch", "--fuzz=0",
                                 "-d", str(output), "-i", str(patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"grade sources: {name} does not apply")
        print(f"grade sources: applied {name}")

    # Give the design description the grade's clk_core period
    design_file = output / "design.json"
    design = json.loads(design_file.read_text())
    for clock in design["clocks"]:
        if clock["port"] == "clk_core":
            clock["period_ns"] = args.period
            clock["target_ns"] = args.period
            break
    else:
        sys.exit("grade sources: design.json has no clk_core")
    design["flow"]["config"] = "flow/f150/config.mk"
    design["flow"]["sdc"] = ["constraints/f150/rcor_func.sdc"]

    # Add the grade's bench runs after release 1.1's
    runs = args.grade / "bench_runs.txt"
    if runs.is_file():
        for line in runs.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                design["bench"]["plusargs"].append(line.strip())
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade sources: wrote {design_file} with clk_core at {args.period} ns and "
          f"{len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
