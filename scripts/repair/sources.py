#!/usr/bin/env python3
# Sources of the port repairs: a released build's sources with the repair patches on top

import argparse
import json
import pathlib
import subprocess
import sys

# The released sources that each repaired release starts from, the script that builds them, and the
# patches on top. Release 1.4 also resets its lanes' output flags (rtl_1.4.patch), since its
# netlist sums unknown flags of idle lanes into the counters in a four-state simulation.
BASES = {
    "1.4": ("release 1.1", ["scripts/eco/sources.py"], ["rtl.patch", "rtl_1.4.patch", "bench.patch"]),
    "1.5": ("release 1.3", ["scripts/lp/sources.py", "--period", "{period}"], ["rtl.patch", "bench.patch"]),
}


def main():
    parser = argparse.ArgumentParser(description="build a released build's sources and apply the port repairs")
    parser.add_argument("--release", choices=sorted(BASES), required=True, help="the repaired release")
    parser.add_argument("--repair", type=pathlib.Path, default=pathlib.Path("repair"))
    parser.add_argument("--period", type=float, help="clk_core period in ns, for release 1.5")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()
    output = args.output.absolute()
    base_name, command, patches = BASES[args.release]
    if "{period}" in command and args.period is None:
        sys.exit(f"repair sources: release {args.release} needs --period")

    # Build the released sources
    command = [part.format(period=args.period) for part in command]
    subprocess.run([sys.executable, *command, "--output", str(output)], check=True)

    # Apply the repair patches on top, stopping on any hunk that does not apply exactly
    for name in patches:
        patch = (args.repair / name).absolute()
        if not patch.is_file() or patch.stat().st_size == 0:
            sys.exit(f"repair sources: no {name}")
        result = subprocess.run(["patch", "-p0", "--forward", "--batch", "--no-backup-if-mismatch", "--fuzz=0",
                                 "-d", str(output), "-i", str(patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"repair sources: {name} does not apply to {base_name}'s sources")
        print(f"repair sources: applied {name} to {base_name}'s sources")

    # Add the repairs' bench runs after the released ones
    design_file = output / "design.json"
    design = json.loads(design_file.read_text())
    runs = args.repair / "bench_runs.txt"
    if not runs.is_file():
        sys.exit("repair sources: no bench_runs.txt")
    for line in runs.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            design["bench"]["plusargs"].append(line.strip())
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    print(f"repair sources: wrote {design_file} for release {args.release} with "
          f"{len(design['bench']['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
