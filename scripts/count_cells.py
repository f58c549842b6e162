#!/usr/bin/env python3
"""Logic cell count by unit from a hierarchical gate-level netlist."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

EXCLUDED = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+|tiehi|tielo|fill_\d+|decap_\d+|antennanp)$")
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr\w*|sdfbbp\w*|dl[hl]\w*)$")
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        cell = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            found = MODULE.match(line)
            if found:
                current = found.group(1).lstrip("\\")
                modules[current] = []
                continue
            if current is None or line.lstrip().startswith(("(*", "//")):
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                modules[current].append((found.group(1).lstrip("\\"), found.group(2).lstrip("\\")))
    return modules


def leaf_cells(modules, module, cache):
    if module in cache:
        return cache[module]
    total = Counter()
    for master, _ in modules[module]:
        if master in modules:
            total.update(leaf_cells(modules, master, cache))
        else:
            total[master] += 1
    cache[module] = total
    return total


def summarize(cells, areas, macros):
    logic = sequential = excluded = macro_count = 0
    area = 0.0
    for master, count in cells.items():
        if master in macros:
            macro_count += count
        elif EXCLUDED.match(master):
            excluded += count
        else:
            logic += count
            area += count * areas.get(master, 0.0)
            if SEQUENTIAL.match(master):
                sequential += count
    return logic, sequential, area, excluded, macro_count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="rcor")
    parser.add_argument("--liberty", nargs="*", default=[])
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--json", help="write the totals to this file")
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"count_cells: top module {args.top} not found in {args.netlist}")
    areas = read_areas(args.liberty)
    missing = set()
    cache = {}

    rows = []
    glue = Counter()
    for master, name in modules[args.top]:
        if master in modules:
            cells = leaf_cells(modules, master, cache)
            rows.append((name, master.split("$")[0], cells))
        else:
            glue[master] += 1
    rows.append(("(top level)", args.top, glue))

    print(f"{'unit':28} {'module':18} {'logic':>8} {'flops':>7} {'area_um2':>12} {'buf+tie':>8} {'macros':>6}")
    totals = [0, 0, 0.0, 0, 0]
    for name, module, cells in rows:
        missing.update(m for m in cells if m not in areas and m not in args.macro and not EXCLUDED.match(m))
        figures = summarize(cells, areas, set(args.macro))
        totals = [a + b for a, b in zip(totals, figures)]
        logic, sequential, area, excluded, macro_count = figures
        print(f"{name:28} {module:18} {logic:8d} {sequential:7d} {area:12.1f} {excluded:8d} {macro_count:6d}")
    logic, sequential, area, excluded, macro_count = totals
    print(f"{'total':28} {'':18} {logic:8d} {sequential:7d} {area:12.1f} {excluded:8d} {macro_count:6d}")
    if args.liberty and missing:
        sys.exit(f"count_cells: no area for {sorted(missing)}")
    if args.json:
        units = {name: summarize(cells, areas, set(args.macro))[0] for name, _, cells in rows}
        with open(args.json, "w") as handle:
            json.dump({"logic_cells": logic, "flops": sequential, "logic_area_um2": round(area, 3),
                       "buffers_and_ties": excluded, "macros": macro_count, "units": units}, handle, indent=2)


if __name__ == "__main__":
    main()
