# Congestion boxes for the layout picture

import argparse
import re
import sys

BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)")


def main():
    parser = argparse.ArgumentParser(description="Turn the global router's congestion report into 'congestion' "
                                                 "lines for scripts/layout_picture.py.")
    parser.add_argument("--report", required=True, help="congestion report of global_route")
    parser.add_argument("--boxes", required=True, help="box list to append to")
    args = parser.parse_args()

    # Read every marker's box
    boxes = []
    with open(args.report) as handle:
        for line in handle:
            match = BOX.search(line)
            if match:
                boxes.append(tuple(float(value) for value in match.groups()))
    if not boxes:
        print(f"congestion_boxes: no marker in {args.report}")
        return 1

    # Append them as their own kind
    with open(args.boxes, "a") as handle:
        for x0, y0, x1, y1 in boxes:
            handle.write(f"congestion {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}\n")
    print(f"congestion_boxes: appended {len(boxes)} overflowed tiles to {args.boxes}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
