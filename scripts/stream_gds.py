"""GDS streaming"""

import argparse
import os
import re
import sys

import klayout.db as db


def lef_vias(paths):
    """Names of the vias that the LEF files define."""
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*VIA\s+(\S+)", line, re.IGNORECASE)
                if match:
                    names.add(match.group(1))
    return names


def via_instances(layout, top, via_layers, names):
    """Placements of the LEF's vias in the top cell, by cut layer name."""
    layer_names = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in via_layers:
            layer_names[index] = via_layers[(info.layer, info.datatype)]
    counts = {}
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.name.startswith("VIA_") or cell.name[4:] not in names:
            continue
        placements = instance.na * instance.nb if instance.is_regular_array() else 1
        for index, name in layer_names.items():
            if not cell.shapes(index).is_empty():
                counts[name] = counts.get(name, 0) + placements
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--map", required=True, help="the platform's LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--min-vias", type=int, default=1000, help="fewest placements of each lower cut layer")
    args = parser.parse_args()

    # Read the DEF with absolute LEF paths
    # The technology file names its LEFs relative to the DEF's folder, and a DEF read from
    # anywhere else then loses its vias with only a warning.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.map_file = os.path.abspath(args.map)
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"stream_gds: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream_gds: the DEF has no cell {args.top}")

    # Replace the LEF abstracts with the cell layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        print(f"stream_gds: merging {path}")
        layout.read(path)

    # Keep the design's tree only
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(layout.cell(args.top))
    result_top = result.cell(args.top)
    # Check that every cell has a layout
    # The kit's memory GDS holds a few bit-cell edge and tap cells empty, as its own flow allows.
    errors = 0
    empty_allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
    for cell in result.each_cell():
        if cell.is_empty() and not cell.name.startswith("VIA"):
            if empty_allowed.match(cell.name):
                print(f"stream_gds: cell {cell.name} is empty in the kit's memory GDS")
            else:
                print(f"stream_gds: ERROR cell {cell.name} has no layout")
                errors += 1

    # Check that the router's vias arrived
    via_layers = {(19, 0): "Via1", (29, 0): "Via2", (49, 0): "Via3", (66, 0): "Via4", (125, 0): "TopVia1"}
    counts = via_instances(result, result_top, via_layers, lef_vias(args.lef))
    for name in sorted(set(via_layers.values())):
        print(f"stream_gds: {counts.get(name, 0)} {name} placements of LEF vias in {args.top}")
    for name in ("Via1", "Via2", "Via3"):
        if counts.get(name, 0) < args.min_vias:
            print(f"stream_gds: ERROR only {counts.get(name, 0)} {name} placements; the LEF vias were not found")
            errors += 1

    if errors:
        sys.exit(f"stream_gds: {errors} errors, no GDS written")
    # Write no time stamps, so that the same layout always gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(args.output, options)
    print(f"stream_gds: wrote {args.output} without time stamps")


if __name__ == "__main__":
    main()
