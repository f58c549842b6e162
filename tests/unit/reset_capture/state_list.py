#!/usr/bin/env python3
"""Reset capture point list"""

import argparse
import re
import sys

COPIES = ("copy_a", "copy_b", "copy_c")
ROOTS = {"clk_cfg": 0, "clk_core": 1}
FLOP_TYPES = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
              "$dffsr", "$dffsre"}
LATCH_TYPES = {"$dlatch", "$adlatch", "$dlatchsr"}
PLAIN = re.compile(r"^[\\$][^\s\[\]{}']+$")


class Netlist:
    def __init__(self):
        self.widths = {}
        self.cells = []
        self.connects = []


def parse(path, top):
    netlist = None
    cell = None
    with open(path) as handle:
        for raw in handle:
            line = raw.rstrip("\n")
            words = line.split()
            if not words:
                continue
            if line.startswith("module "):
                netlist = Netlist() if words[1] == "\\" + top else None
                continue
            if netlist is None:
                continue
            if line == "end":
                return netlist
            if line.startswith("  wire "):
                width = int(words[words.index("width") + 1]) if "width" in words else 1
                netlist.widths[words[-1]] = width
            elif line.startswith("  cell "):
                cell = {"type": words[1], "name": words[2], "connections": {}, "parameters": {}}
                netlist.cells.append(cell)
            elif line.startswith("    connect ") and cell is not None:
                port, signal = line[len("    connect "):].split(" ", 1)
                cell["connections"][port] = signal.strip()
            elif line.startswith("    parameter ") and cell is not None:
                cell["parameters"][words[1]] = words[2]
            elif line.startswith("  end"):
                cell = None
            elif line.startswith("  connect ") and len(words) == 3:
                netlist.connects.append((words[1], words[2]))
    sys.exit(f"state_list: module {top} not found in {path}")


class Classes:
    def __init__(self):
        self.parent = {}

    def find(self, name):
        self.parent.setdefault(name, name)
        while self.parent[name] != name:
            self.parent[name] = self.parent[self.parent[name]]
            name = self.parent[name]
        return name

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtlil")
    parser.add_argument("output")
    parser.add_argument("--top", default="capture_rtl")
    args = parser.parse_args()

    netlist = parse(args.rtlil, args.top)

    # Join the names of one net
    classes = Classes()
    for left, right in netlist.connects:
        if PLAIN.match(left) and PLAIN.match(right):
            classes.join(left, right)

    # Find the state cells and refuse any storage this list cannot describe
    flops = []
    latches = []
    for cell in netlist.cells:
        kind = cell["type"]
        if kind in FLOP_TYPES:
            flops.append(cell)
        elif kind in LATCH_TYPES:
            latches.append(cell)
        elif kind.startswith("$") and ("ff" in kind or "latch" in kind or "mem" in kind):
            sys.exit(f"state_list: storage cell {cell['name']} of type {kind} is not handled")
        elif not kind.startswith("$"):
            sys.exit(f"state_list: instance {cell['name']} of {kind} was not flattened")

    def whole(signal, cell):
        if not PLAIN.match(signal) or signal.startswith("$"):
            sys.exit(f"state_list: {cell['name']} drives {signal}, not a whole named variable")
        width = cell["parameters"].get("\\WIDTH")
        if width is not None and int(width) != netlist.widths.get(signal):
            sys.exit(f"state_list: {cell['name']} drives {width} bits of {signal}, not all of it")
        return signal

    latch_names = {}
    for cell in latches:
        name = whole(cell["connections"]["\\Q"], cell)
        latch_names[classes.find(name)] = name

    def root_domain(signal):
        group = classes.find(signal)
        for root, domain in ROOTS.items():
            if classes.find("\\" + root) == group:
                return domain
        return None

    # A gated clock is the AND of a root clock and an enable latch
    def clock_of(signal, cell):
        domain = root_domain(signal)
        if domain is not None:
            return domain, None
        group = classes.find(signal)
        for gate in netlist.cells:
            if gate["type"] != "$and":
                continue
            output = gate["connections"].get("\\Y", "")
            if not PLAIN.match(output) or classes.find(output) != group:
                continue
            inputs = [gate["connections"]["\\A"], gate["connections"]["\\B"]]
            for first, second in (inputs, inputs[::-1]):
                if not (PLAIN.match(first) and PLAIN.match(second)):
                    continue
                base = root_domain(first)
                latch = latch_names.get(classes.find(second))
                if base is not None and latch is not None:
                    return base, latch
        sys.exit(f"state_list: clock {signal} of {cell['name']} is neither clk_cfg, clk_core nor a gated one")

    # Collect the elements, latches first so that gated flops can name them
    elements = []
    for cell in latches:
        name = whole(cell["connections"]["\\Q"], cell)
        domain, _ = clock_of(cell["connections"]["\\EN"], cell)
        elements.append({"name": name, "domain": domain, "gate": None, "latch": True})
    for cell in flops:
        name = whole(cell["connections"]["\\Q"], cell)
        domain, gate = clock_of(cell["connections"]["\\CLK"], cell)
        elements.append({"name": name, "domain": domain, "gate": gate, "latch": False})

    index_of = {element["name"]: number for number, element in enumerate(elements)}
    for element in elements:
        element["width"] = netlist.widths[element["name"]]
        if element["width"] > 64:
            sys.exit(f"state_list: {element['name']} is wider than 64 bits")
        element["group"] = index_of[element["gate"]] if element["gate"] else index_of[element["name"]]
        element["path"] = element["name"][1:]
        if not re.match(r"^[A-Za-z_][A-Za-z0-9_.]*$", element["path"]):
            sys.exit(f"state_list: {element['path']} is not a plain hierarchical name")

    write(args.output, elements)
    counts = [sum(1 for element in elements if element["domain"] == domain) for domain in (0, 1)]
    gated = sum(1 for element in elements if element["gate"])
    print(f"state_list: {len(elements)} elements, {counts[0]} of clk_cfg and {counts[1]} of clk_core, "
          f"{len(latches)} gate latches, {gated} flops behind them")


def write(path, elements):
    lines = ["// Capture points of one copy", ""]
    lines.append(f"localparam int StateCount = {len(elements)};")
    lines.append("")

    def table(function, kind, values):
        fallback = '"?"' if kind == "string" else "-1"
        lines.append(f"function automatic {kind} {function}(input int index);")
        lines.append("  case (index)")
        for number, value in enumerate(values):
            lines.append(f"    {number}: return {value};")
        lines.append(f"    default: return {fallback};")
        lines.append("  endcase")
        lines.append("endfunction")
        lines.append("")

    table("state_name", "string", [f"\"{element['path']}\"" for element in elements])
    table("state_width", "int", [element["width"] for element in elements])
    table("state_domain", "int", [element["domain"] for element in elements])
    table("state_group", "int", [element["group"] for element in elements])
    table("state_is_latch", "int", [1 if element["latch"] else 0 for element in elements])

    lines.append("task automatic state_get(input int copy, input int index, output logic [63:0] value);")
    lines.append("  value = '0;")
    lines.append("  case (copy)")
    for copy_number, copy in enumerate(COPIES):
        lines.append(f"    {copy_number}: case (index)")
        for number, element in enumerate(elements):
            lines.append(f"      {number}: value[{element['width'] - 1}:0] = {copy}.u_rtl.{element['path']};")
        lines.append("      default: value = '0;")
        lines.append("    endcase")
    lines.append("    default: value = '0;")
    lines.append("  endcase")
    lines.append("endtask")
    lines.append("")

    lines.append("task automatic state_set(input int copy, input int index, input logic [63:0] value);")
    lines.append("  case (copy)")
    for copy_number, copy in enumerate(COPIES):
        lines.append(f"    {copy_number}: case (index)")
        for number, element in enumerate(elements):
            lines.append(f"      {number}: {copy}.u_rtl.{element['path']} = value[{element['width'] - 1}:0];")
        lines.append("      default: ;")
        lines.append("    endcase")
    lines.append("    default: ;")
    lines.append("  endcase")
    lines.append("endtask")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
