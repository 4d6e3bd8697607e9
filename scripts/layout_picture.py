# Layout picture from instance boxes

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

KINDS = {
    "die": (0, 0xffffff, 0x404040),
    "cell": (1, 0xb8b8b8, 0xb8b8b8),
    "tap": (2, 0xe0e0e0, 0xe0e0e0),
    "macro": (3, 0x3b6aa0, 0x1d3550),
    "congestion": (4, 0xd03030, 0xd03030),
}


def main():
    parser = argparse.ArgumentParser(description="Render the boxes written by scripts/export_boxes.tcl to a PNG: "
                                                 "standard cells grey, SRAM macros blue.")
    parser.add_argument("--boxes", required=True, help="box list from scripts/export_boxes.tcl")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    args = parser.parse_args()

    # Build a layout of plain boxes, one layer per kind
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in KINDS.items()}
    counts = dict.fromkeys(KINDS, 0)
    die = None
    with open(args.boxes) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or fields[0] not in KINDS:
                print(f"layout_picture: cannot read line: {line.strip()}")
                return 1
            kind = fields[0]
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
            top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
            counts[kind] += 1
            if kind == "die":
                die = (x1 - x0, y1 - y0)
    if die is None or counts["macro"] == 0:
        print("layout_picture: no die or no macros in the box list")
        return 1
    print("layout_picture: " + ", ".join(f"{counts[kind]} {kind}" for kind in KINDS))

    # Draw the kinds, overflowed tiles and macros on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for kind in ("congestion", "macro", "cell", "tap", "die"):
        number, fill, frame = KINDS[kind]
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = int(args.width * die[1] / die[0])
    view.save_image(args.out, args.width, height)
    print(f"layout_picture: wrote {args.out} ({args.width} x {height} pixels)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
