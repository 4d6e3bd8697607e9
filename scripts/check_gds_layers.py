# GDS layer check

import argparse
import os
import re
import sys

REMOVED = ("V7", "M8", "V8", "M9")


def fail(message):
    print(f"gds_layers: FAIL {message}")
    return 1


# Read the LEF/DEF layer map of a KLayout technology file
def read_layer_map(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if match is None:
        return {}
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", match.group(1)):
        layers.setdefault(name.split(".")[0], []).append((int(layer), int(datatype)))
    return layers


# Read the layer names of a KLayout layer properties file
def read_layer_names(path):
    with open(path) as handle:
        text = handle.read()
    names = {}
    for layer, datatype, words in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*)</name>", text):
        names[(int(layer), int(datatype))] = words.strip()
    return names


# Count the placements of every cell in the flattened top cell
def placements(layout, top):
    counts = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = counts.get(cell_index, 0)
        if count == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + count * instance.cell_inst.size()
    return counts


def main():
    kit_map = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyt")
    parser = argparse.ArgumentParser(description="Fail on any shape on the layers that the seven-layer stack removes.")
    parser.add_argument("--gds", required=True, help="GDS to check")
    parser.add_argument("--layer-map", default=kit_map, help="KLayout technology file with the kit's layer map")
    parser.add_argument("--layer-properties", help="KLayout layer properties, by default the .lyp beside the map")
    parser.add_argument("--top", help="top cell, when the GDS has more than one")
    parser.add_argument("--report", required=True, help="text report to write")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError as error:
        return fail(f"cannot load the klayout module: {error}")

    # Take the removed layers' numbers from the kit
    if not os.path.isfile(args.layer_map):
        return fail(f"cannot read {args.layer_map}")
    print(f"gds_layers: reading the layer map in {args.layer_map}")
    layer_map = read_layer_map(args.layer_map)
    missing = [name for name in REMOVED if name not in layer_map]
    if missing:
        return fail(f"{args.layer_map} has no GDS numbers for {', '.join(missing)}")

    # Check the numbers against the layer properties beside the map
    properties = args.layer_properties or os.path.splitext(args.layer_map)[0] + ".lyp"
    if not os.path.isfile(properties):
        return fail(f"cannot read {properties}")
    names = read_layer_names(properties)
    for name in REMOVED:
        mapped = {layer for layer, _ in layer_map[name]}
        listed = {layer for (layer, _), words in names.items() if words.split()[0] == name}
        if mapped != listed:
            return fail(f"{name} is layer {sorted(mapped)} in the map but {sorted(listed)} in {properties}")

    # Every datatype of a removed layer counts, so pins, labels and blockages on M8 fail too.
    forbidden = {layer: name for name in REMOVED for layer, _ in layer_map[name]}
    for name in REMOVED:
        pairs = ", ".join(f"{layer}/{datatype}" for layer, datatype in layer_map[name])
        print(f"gds_layers: {name} is {pairs}")

    # Read the GDS and find its top cell
    if not os.path.isfile(args.gds):
        return fail(f"cannot read {args.gds}")
    print(f"gds_layers: reading {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        return fail(f"cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            return fail(f"{args.gds} has no cell {args.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            return fail(f"{args.gds} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    print(f"gds_layers: top cell {top.name}, {layout.cells()} cells")

    # Count the shapes of every layer in the flattened top cell
    cells = placements(layout, top)
    lines = [f"gds {args.gds}", f"top {top.name}"]
    found = {}
    total = 0
    for layer_index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                                        layout.get_info(index).datatype)):
        info = layout.get_info(layer_index)
        count = sum(times * layout.cell(cell_index).shapes(layer_index).size() for cell_index, times in cells.items())
        if count == 0:
            continue
        total += count
        label = names.get((info.layer, info.datatype), "unnamed")
        lines.append(f"layer {info.layer}/{info.datatype} ({label}): {count} shapes")
        if info.layer in forbidden:
            found[f"{info.layer}/{info.datatype} {forbidden[info.layer]}"] = count
    if total == 0:
        return fail(f"{top.name} holds no shapes")

    # Judge the removed layers
    if found:
        verdict = "FAIL"
        detail = ", ".join(f"{count} on {layer}" for layer, count in found.items())
    else:
        verdict = "PASS"
        detail = "none"
    lines.append(f"removed layers {' '.join(REMOVED)}: shapes {detail} {verdict}")

    # Write the report
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        for line in lines:
            print(f"gds_layers: {line}")
            handle.write(line + "\n")
    print(f"gds_layers: wrote {args.report}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
