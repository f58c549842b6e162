#!/usr/bin/env python3
# Scan chain list after the ECO

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="drop the ECO's removed registers from the frozen chain list")
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--cones", type=pathlib.Path, required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    # Registers that the patch removes, as cone_patch.py listed them
    removed = set()
    for line in args.cones.read_text().splitlines():
        if line.startswith("set eco_removed "):
            removed = set(re.findall(r"\{\{([^{}]+)\}\}", line))

    # Renumber each chain without them
    header = []
    chains = {}
    for line in args.chains.read_text().splitlines():
        if line.startswith("#"):
            header.append(line)
        elif line.startswith("chain "):
            chains.setdefault(int(line.split()[1]), [line, []])
        else:
            chain, position, kind, clock, instance = line.split()
            chains[int(chain)][1].append((kind, clock, instance))
    found = set()
    lines = [f"# Written by scripts/eco/scan_chains.py from {args.chains}, without the registers that the ECO removed"]
    lines += [line for line in header if not line.startswith("# Written")]
    for chain in sorted(chains):
        title, members = chains[chain]
        kept = [member for member in members if member[2].replace("\\", "") not in removed]
        found |= {member[2].replace("\\", "") for member in members} & removed
        words = title.split()
        flops = sum(1 for member in members if member[0] == "flop")
        if int(words[3]) != flops:
            sys.exit(f"scan_chains: chain {chain} lists {flops} flops for length {words[3]}")
        words[3] = str(sum(1 for member in kept if member[0] == "flop"))
        lines.append(" ".join(words))
        lines += [f"{chain} {index + 1} {kind} {clock} {instance}" for index, (kind, clock, instance) in enumerate(kept)]
    if found != removed:
        sys.exit(f"scan_chains: removed registers not in any chain: {sorted(removed - found)}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"scan_chains: {len(removed)} registers dropped, wrote {args.output}")


if __name__ == "__main__":
    main()
