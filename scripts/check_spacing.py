# Metal spacing over the whole die
#
# Measures every gap between metal shapes on each routing layer against the layer's minimum spacing, taken from
# the technology LEF's plain SPACING statement (M2 and M3 18 nm, M4 and M5 24 nm, M6 and M7 32 nm on the
# seven-layer stack). The whole GDS is read, not sampled windows, and the metric is Euclidean with no bound on
# edge length or projection: a gap between two line ends, a line end and a jog, two corners or the two sides of a
# notch counts as much as one between long parallel runs. Each place is counted once. Drawn and pin shapes of a layer are merged into one
# metal, so shapes of one net that touch form one polygon and only gaps are measured.
#
#   $PYTHON_EXE scripts/check_spacing.py --gds build/flow/final.gds --lef TECH.lef --report REPORT
#   $PYTHON_EXE scripts/check_spacing.py --self-test DIR     (writes a layout with known gaps and checks it)
#
# The check passes only if every layer has shapes and no gap is under its limit. A layer without shapes, a path of
# zero width (a wire streamed without its LEF width, whose gaps cannot be measured), a missing LEF value or a layer
# missing from the layer map fails it.

import argparse
import multiprocessing
import os
import re
import sys

import klayout.db as db

DEFAULT_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")


def read_layer_map(path):
    # Layer and datatype of each layer's drawn and pin shapes, from a KLayout technology file
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S)
    if match is None:
        return {}
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", match.group(1)):
        base, _, purpose = name.partition(".")
        if purpose in ("", "PIN"):
            layers.setdefault(base, []).append((int(layer), int(datatype)))
    return layers


def read_lef_spacing(path, names):
    # The first plain 'SPACING value ;' of each routing layer, in um
    spacing = {}
    layer = None
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            start = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
            if start:
                layer = start.group(1)
                continue
            if layer and re.match(rf"\s*END\s+{re.escape(layer)}\s*$", line):
                layer = None
                continue
            value = re.match(r"\s*SPACING\s+([0-9.]+)\s*;", line)
            if layer in names and value and layer not in spacing:
                spacing[layer] = float(value.group(1))
    return spacing


def check_layer(job):
    # Merge one layer's shapes and measure its gaps; returns (name, shapes, markers)
    gds, top_name, name, sources, limit_um, keep = job
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for index, (layer, datatype) in enumerate(sources):
        options.layer_map.map(db.LayerInfo(layer, datatype), index)
    options.create_other_layers = False
    layout.read(gds, options)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        return name, -1, [], 0, 0
    region = db.Region()
    zero_width = 0
    for layer_index in layout.layer_indexes():
        region.insert(top.begin_shapes_rec(layer_index))
        # A path of zero width is a wire streamed without its LEF width: it has no area, so it would hide its gaps
        paths = top.begin_shapes_rec(layer_index)
        paths.shape_flags = db.Shapes.SPaths
        while not paths.at_end():
            if paths.shape().path_width == 0:
                zero_width += 1
            paths.next()
    shapes = region.count()
    region.merge()
    limit = int(round(limit_um / layout.dbu))
    pairs = region.space_check(limit, False, db.Metrics.Euclidian)
    # A gap between two corners gives one pair of facing edges along each axis: pairs whose boxes touch are one
    # place, counted once, at the smallest gap among them
    found = []
    for pair in pairs.each():
        found.append((pair.bbox(), pair.distance(), pair.first.length(), pair.second.length()))
    parent = list(range(len(found)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    cell = 200
    grid = {}
    for index, (box, _, _, _) in enumerate(found):
        for gx in range(box.left // cell, box.right // cell + 1):
            for gy in range(box.bottom // cell, box.top // cell + 1):
                for other in grid.get((gx, gy), []):
                    if found[other][0].touches(box):
                        parent[root(other)] = root(index)
                grid.setdefault((gx, gy), []).append(index)
    places = {}
    for index, (box, gap, first, second) in enumerate(found):
        key = root(index)
        if key not in places:
            places[key] = [box, gap, first, second]
        else:
            place = places[key]
            place[0] = place[0] + box
            if gap < place[1]:
                place[1:] = [gap, first, second]
    markers = []
    for box, gap, first, second in places.values():
        markers.append((box.center().x * layout.dbu, box.center().y * layout.dbu, gap * layout.dbu,
                        first * layout.dbu, second * layout.dbu))
    markers.sort(key=lambda marker: (marker[2], marker[0], marker[1]))
    return name, shapes, markers[:keep] if keep >= 0 else markers, len(markers), zero_width


def run_check(gds, top, layer_map, spacing, names, report, threads, listed):
    jobs = []
    problems = []
    for name in names:
        if name not in layer_map:
            problems.append(f"{name} is not in the layer map")
            continue
        if name not in spacing:
            problems.append(f"{name} has no SPACING value in the LEF")
            continue
        jobs.append((gds, top, name, layer_map[name], spacing[name], listed))
    with multiprocessing.Pool(max(1, min(threads, len(jobs)))) as pool:
        results = pool.map(check_layer, jobs)
    lines = [f"spacing check of {gds}", "layer  limit_nm  shapes  markers"]
    total = 0
    for name, shapes, markers, count, zero_width in results:
        limit_nm = spacing[name] * 1000
        lines.append(f"{name:5}  {limit_nm:8.0f}  {shapes:6}  {count}")
        if shapes <= 0:
            problems.append(f"{name} has no shapes in the top cell")
        if zero_width:
            problems.append(f"{name} has {zero_width} paths of zero width (streamed without the LEF's wire widths)")
        total += count
    for name, shapes, markers, count, zero_width in results:
        if not markers:
            continue
        lines.append("")
        lines.append(f"{name}: {count} gaps under {spacing[name] * 1000:.0f} nm, closest first"
                     f"{'' if count <= len(markers) else f' ({len(markers)} listed)'}")
        lines.append("  x_um      y_um      gap_nm  edge_lengths_nm")
        for x, y, gap, first, second in markers:
            lines.append(f"  {x:8.3f}  {y:8.3f}  {gap * 1000:6.1f}  {first * 1000:.0f} {second * 1000:.0f}")
    for problem in problems:
        lines.append(f"cannot judge: {problem}")
    verdict = "PASS" if total == 0 and not problems else "FAIL"
    lines.append(f"check_spacing: {verdict}, {total} gaps under the limit"
                 + (f", {len(problems)} layers not judged" if problems else ""))
    text = "\n".join(lines) + "\n"
    if report:
        os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
        with open(report, "w") as handle:
            handle.write(text)
    summary = [line for line in lines if not line.startswith("  ")]
    print("\n".join(summary[:40]))
    return 0 if verdict == "PASS" else 1


# Self-test: a layout with gaps of known size on M2 and M3
# Bad cases, each one marker: two M3 line ends 16 nm apart (edges of 18 nm), a line end 10 nm from the side of a
# wire, two corners 12 nm apart on the diagonal, a notch of 14 nm inside one M2 shape, and two M2 pin shapes 17 nm
# apart. Good cases, no marker: two line ends exactly 18 nm apart, corners 18 nm apart on the diagonal, and two
# overlapping shapes of one net. A third layout, the good one with one M3 path of zero width, must fail as not judged.
def write_test_layout(path, bad, zero_width=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spacing_test")
    m2 = layout.layer(20, 0)
    m2_pin = layout.layer(20, 251)
    m3 = layout.layer(30, 0)
    shapes = []
    # Line ends, vertical M3 wires 18 nm wide
    gap = 16 if bad else 18
    shapes += [(m3, 0, 0, 18, 500), (m3, 0, 500 + gap, 18, 1000)]
    # Corners on the diagonal: a 12 nm diagonal gap, or 18 nm on both axes
    d = 8 if bad else 18
    shapes += [(m3, 1000, 0, 1018, 200), (m3, 1018 + d, 200 + d, 1036 + d, 400)]
    # A line end facing the side of a wire
    side = 10 if bad else 18
    shapes += [(m2, 2000, 0, 2500, 18), (m2, 2200, 18 + side, 2218, 300)]
    # A notch: a U of M2 whose opening is 14 nm wide (18 nm when good)
    notch = 14 if bad else 18
    shapes += [(m2, 3000, 0, 3100, 18), (m2, 3000, 0, 3018, 200), (m2, 3018 + notch, 0, 3036 + notch, 200)]
    # Pin shapes
    pin_gap = 17 if bad else 18
    shapes += [(m2_pin, 4000, 0, 4300, 18), (m2_pin, 4300 + pin_gap, 0, 4600, 18)]
    # Two overlapping shapes of one net
    shapes += [(m3, 5000, 0, 5018, 300), (m3, 5000, 250, 5018, 600)]
    # One shape on each other routing layer, so that every layer is judged
    for layer in (40, 50, 60, 70):
        shapes.append((layout.layer(layer, 0), 6000, 0, 6100, 100))
    for layer, x1, y1, x2, y2 in shapes:
        top.shapes(layer).insert(db.Box(x1, y1, x2, y2))
    # A wire streamed without its width
    if zero_width:
        top.shapes(m3).insert(db.Path([db.Point(7000, 0), db.Point(7000, 500)], 0))
    layout.write(path)


def self_test(folder, layer_map, spacing, threads):
    os.makedirs(folder, exist_ok=True)
    failures = []
    for bad, expected in ((True, {"M2": 3, "M3": 2}), (False, {})):
        path = os.path.join(folder, "spacing_bad.gds" if bad else "spacing_good.gds")
        write_test_layout(path, bad)
        report = os.path.join(folder, "spacing_bad.txt" if bad else "spacing_good.txt")
        status = run_check(path, None, layer_map, spacing, DEFAULT_LAYERS, report, threads, 100)
        with open(report) as handle:
            counts = {match.group(1): int(match.group(2))
                      for match in re.finditer(r"^(M\d)\s+\d+\s+\d+\s+(\d+)$", handle.read(), re.M)}
        found = {name: count for name, count in counts.items() if count}
        if bad and status == 0:
            failures.append("the bad layout passed")
        if not bad and status != 0:
            failures.append("the good layout failed")
        if found != expected:
            failures.append(f"{'bad' if bad else 'good'} layout: markers {found}, expected {expected}")
    # The good layout with one M3 path of zero width must fail as not judged
    path = os.path.join(folder, "spacing_zero_width.gds")
    write_test_layout(path, False, zero_width=True)
    report = os.path.join(folder, "spacing_zero_width.txt")
    status = run_check(path, None, layer_map, spacing, DEFAULT_LAYERS, report, threads, 100)
    with open(report) as handle:
        if status == 0 or "M3 has 1 paths of zero width" not in handle.read():
            failures.append("the layout with a zero-width path was not failed for it")
    for failure in failures:
        print(f"check_spacing self-test: {failure}")
    print(f"check_spacing self-test: {'PASS' if not failures else 'FAIL'}")
    return 0 if not failures else 1


def main():
    kit_map = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyt")
    parser = argparse.ArgumentParser(description="Measure every metal gap of a GDS against the minimum spacing.")
    parser.add_argument("--gds", help="GDS to check")
    parser.add_argument("--top", help="top cell, when the GDS has more than one")
    parser.add_argument("--lef", required=True, help="technology LEF that gives each layer's minimum spacing")
    parser.add_argument("--layer-map", default=kit_map, help="KLayout technology file with the kit's layer map")
    parser.add_argument("--layers", default=",".join(DEFAULT_LAYERS), help="routing layers to check")
    parser.add_argument("--report", help="text report to write")
    parser.add_argument("--listed", type=int, default=2000, help="markers listed per layer, closest first")
    parser.add_argument("--threads", type=int, default=6, help="layers checked side by side")
    parser.add_argument("--self-test", metavar="DIR", help="check layouts with known gaps, written to DIR")
    args = parser.parse_args()

    names = [name for name in args.layers.split(",") if name]
    layer_map = read_layer_map(args.layer_map)
    if not layer_map:
        print(f"check_spacing: FAIL, no layer map in {args.layer_map}")
        return 1
    spacing = read_lef_spacing(args.lef, names)
    if args.self_test:
        return self_test(args.self_test, layer_map, spacing, args.threads)
    if not args.gds or not os.path.exists(args.gds):
        print(f"check_spacing: FAIL, no GDS at {args.gds}")
        return 1
    return run_check(args.gds, args.top, layer_map, spacing, names, args.report, args.threads, args.listed)


if __name__ == "__main__":
    sys.exit(main())
