#!/usr/bin/env python3
# ECO fan-in cones from the resynthesized netlist

import argparse
import json
import pathlib
import re
import subprocess
import sys
import tempfile

SEQUENTIAL = re.compile(r"^(sg13g2_(s?df|dlh|dll|s?lgcp)|RM_IHPSG13_)")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")


def read_netlist(netlist, liberty_files):
    with tempfile.TemporaryDirectory() as folder:
        output = pathlib.Path(folder) / "netlist.json"
        reads = "; ".join(f"read_liberty -lib {path}" for path in liberty_files)
        script = f"{reads}; read_verilog {netlist}; hierarchy -top rcor; write_json {output}"
        subprocess.run(["yosys", "-q", "-p", script], check=True, stdout=subprocess.DEVNULL)
        return json.loads(output.read_text())


def flatten(design, top):
    """Cells of the flat design, named as the database names them (instances joined by '/')."""
    modules = design["modules"]
    cells = {}
    top_ports = {}
    for name, port in modules[top]["ports"].items():
        for index, bit in enumerate(port["bits"]):
            label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            top_ports[("", bit)] = (label, port["direction"])

    def net_of(path, bit, mapping):
        if isinstance(bit, str):
            return ("const", bit)
        return mapping.get(bit, (path, bit))

    def expand(module_name, path, mapping):
        module = modules[module_name]
        for cell_name, cell in module["cells"].items():
            full = f"{path}/{cell_name}" if path else cell_name
            child = modules.get(cell["type"])
            if child is not None and not child["attributes"].get("blackbox"):
                child_mapping = {}
                for port, bits in cell["connections"].items():
                    for index, bit in enumerate(bits):
                        child_bit = child["ports"][port]["bits"][index]
                        child_mapping[child_bit] = net_of(path, bit, mapping)
                expand(cell["type"], full, child_mapping)
                continue
            pins = {}
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    label = port if len(bits) == 1 else f"{port}[{index}]"
                    pins[label] = (cell["port_directions"][port], net_of(path, bit, mapping))
            cells[full] = (cell["type"], pins)

    expand(top, "", {})
    return cells, top_ports


def main():
    parser = argparse.ArgumentParser(description="write the fan-in cones of the changed registers as ECO data")
    parser.add_argument("--netlist", required=True, help="resynthesized netlist (hierarchical, as Yosys wrote it)")
    parser.add_argument("--frozen-netlist", required=True, help="netlist of the frozen synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--targets", type=pathlib.Path, required=True, help="instance and pin of each changed register")
    parser.add_argument("--renamed", type=pathlib.Path, help="registers that synthesis renamed: new name, frozen name")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    new_cells, top_ports = flatten(read_netlist(args.netlist, args.liberty), "rcor")
    old_cells, _ = flatten(read_netlist(args.frozen_netlist, args.liberty), "rcor")
    print(f"cone_patch: {len(new_cells)} cells in the new netlist, {len(old_cells)} in the frozen one")

    # Registers that the new netlist names differently
    renamed = {}
    if args.renamed:
        for line in args.renamed.read_text().splitlines():
            line = line.split("#")[0].strip()
            if line:
                new_name, old_name = line.split()
                if new_name not in new_cells or old_name not in old_cells or old_name in new_cells:
                    sys.exit(f"cone_patch: renamed register {new_name} from {old_name} does not match the netlists")
                renamed[new_name] = old_name

    # Drivers of each net
    drivers = {}
    for name, (kind, pins) in new_cells.items():
        for pin, (direction, net) in pins.items():
            if direction == "output":
                drivers[net] = (name, pin)

    # Resolve a net to a leaf or to the combinational cell that drives it
    def resolve(net):
        while True:
            if net[0] == "const":
                return ("tie", net[1]), None
            if net in top_ports:
                label, direction = top_ports[net]
                if direction != "input":
                    sys.exit(f"cone_patch: cone reaches output port {label}")
                return ("port", label), None
            if net not in drivers:
                sys.exit(f"cone_patch: net {net} has no driver")
            cell, pin = drivers[net]
            kind, pins = new_cells[cell]
            if SEQUENTIAL.match(kind):
                return ("pin", renamed.get(cell, cell), pin), None
            if BUFFER.match(kind):
                net = pins["A"][1]
                continue
            return None, cell

    # Targets: register data pins and clock-gate enables whose logic changed
    targets = []
    for line in args.targets.read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        pattern, pin = line.split()
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        matches = sorted(name for name in new_cells if expression.match(name))
        if not matches:
            sys.exit(f"cone_patch: {pattern} matches no cell of the new netlist")
        for name in matches:
            if name not in old_cells:
                sys.exit(f"cone_patch: target {name} is not in the frozen netlist")
            targets.append((name, pin))

    # Copy each target's cone, one copy of each cell however many targets share it
    copied = {}
    order = []

    def copy(cell):
        if cell in copied:
            return copied[cell]
        kind, pins = new_cells[cell]
        copy_name = f"eco_cell_{len(copied)}"
        copied[cell] = copy_name
        for pin, (direction, net) in sorted(pins.items()):
            if direction == "input":
                leaf, driver = resolve(net)
                if driver is not None:
                    copy(driver)
        order.append(cell)
        return copy_name

    def reference(net):
        leaf, driver = resolve(net)
        if driver is None:
            return list(leaf)
        kind, pins = new_cells[driver]
        outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
        if len(outputs) != 1:
            sys.exit(f"cone_patch: {driver} has {len(outputs)} outputs")
        return ["new", f"{copy(driver)}_{outputs[0]}"]

    target_refs = []
    for name, pin in targets:
        direction, net = new_cells[name][1][pin]
        target_refs.append((name, pin, reference(net)))

    connections = []
    for cell in order:
        kind, pins = new_cells[cell]
        for pin, (direction, net) in sorted(pins.items()):
            if direction == "output":
                connections.append((copied[cell], pin, ["new", f"{copied[cell]}_{pin}"]))
            else:
                connections.append((copied[cell], pin, reference(net)))

    # Registers of the frozen netlist that the new one no longer has
    removed = sorted(name for name, (kind, _) in old_cells.items()
                     if SEQUENTIAL.match(kind) and name not in new_cells and name not in renamed.values())

    def tcl_list(items):
        return "{" + " ".join("{" + " ".join("{" + str(item) + "}" for item in entry) + "}" for entry in items) + "}"

    lines = [f"# generated by scripts/eco/cone_patch.py from {args.netlist}, do not edit",
             f"set eco_cells {tcl_list([(copied[cell], new_cells[cell][0], cell) for cell in order])}",
             "set eco_connections " + tcl_list([(cell, pin, *ref) for cell, pin, ref in connections]),
             "set eco_targets " + tcl_list([(name, pin, *ref) for name, pin, ref in target_refs]),
             "set eco_removed " + tcl_list([(name,) for name in removed])]
    args.output.write_text("\n".join(lines) + "\n")

    kinds = {}
    for cell in order:
        kinds[new_cells[cell][0]] = kinds.get(new_cells[cell][0], 0) + 1
    print(f"cone_patch: {len(targets)} targets, {len(order)} cells copied, {len(removed)} registers removed")
    for kind in sorted(kinds):
        print(f"cone_patch:   {kinds[kind]:4d} {kind}")
    for new_name, old_name in sorted(renamed.items()):
        print(f"cone_patch: register {old_name} is {new_name} in the new netlist")
    for name in removed:
        print(f"cone_patch: removed register {name}")
    print(f"cone_patch: wrote {args.output}")


if __name__ == "__main__":
    main()
