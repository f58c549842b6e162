#!/usr/bin/env python3
# Release 1.1 sources

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "model", "tests/cases", "design.json"]
PATCHES = ["rtl.patch", "model.patch", "bench.patch"]
MOVED = ("rtl/", "tb/", "model/", "tests/")


def main():
    parser = argparse.ArgumentParser(description="copy the frozen sources and apply the ECO's patches")
    parser.add_argument("--eco", type=pathlib.Path, default=pathlib.Path("eco"))
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()
    root = pathlib.Path.cwd()
    output = args.output.absolute()

    # Copy the frozen sources
    if output.exists():
        shutil.rmtree(output)
    for name in COPIED:
        source = root / name
        target = output / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_dir():
            shutil.copytree(source, target)
        else:
            shutil.copy2(source, target)
    print(f"eco sources: copied {', '.join(COPIED)} to {output}")

    # Apply the patches in order, stopping on any hunk that does not apply exactly
    for name in PATCHES:
        patch = (args.eco / name).absolute()
        if not patch.is_file():
            print(f"eco sources: no {name}")
            continue
        result = subprocess.run(["patch", "-p0", "--forward", "--batch", "--no-backup-if-mismatch", "--fuzz=0",
                                 "-d", str(output), "-i", str(patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"eco sources: {name} does not apply")
        print(f"eco sources: applied {name}")

    # Generate what the patched model writes
    generate = args.eco / "generate.sh"
    if generate.is_file():
        subprocess.run(["bash", str(generate.absolute())], cwd=output, check=True)
        print(f"eco sources: ran {generate}")

    # Point the design description at the copies and add the release's bench runs
    design_file = output / "design.json"
    design = json.loads(design_file.read_text())
    relative = output.relative_to(root) if output.is_relative_to(root) else output

    def moved(path):
        return f"{relative.as_posix()}/{path}" if path.startswith(MOVED) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    runs = args.eco / "bench_runs.txt"
    if runs.is_file():
        for line in runs.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                bench["plusargs"].append(line.strip())
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco sources: wrote {design_file} with {len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main()
