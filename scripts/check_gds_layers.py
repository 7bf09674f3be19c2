import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

KEY = "own-gds-layers"

# V9 joins M9 to the pad layer, so it goes with the cut layers.
BARRED = ("M8", "M9", "V7", "V8", "V9")


def miss(text):
    print(f"GDS layers {text}, miss {KEY}")
    sys.exit(1)


# Every datatype of a barred layer counts (drawing, pin, label, net and
# blockage), so the numbers come from the kit's layer properties.
def barred_layers(properties_path):
    if not os.path.isfile(properties_path):
        miss(f"not checked, {properties_path} is missing")
    found = {}
    for entry in ElementTree.parse(properties_path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        words = name.split()
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", source.strip())
        if len(words) < 4 or not match:
            continue
        if words[3] in BARRED:
            found.setdefault(words[3], []).append((int(match.group(1)), int(match.group(2))))
    absent = [name for name in BARRED if name not in found]
    if absent:
        miss(f"not checked, {properties_path} names no {' or '.join(absent)}")
    return found


def write_sample(path):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("gds_layers_bad")
    strap = layout.create_cell("strap")
    strap.shapes(layout.layer(80, 0)).insert(kdb.Box(0, 0, 544, 10000))
    top.shapes(layout.layer(70, 0)).insert(kdb.Box(0, 0, 544, 10000))
    top.insert(kdb.CellInstArray(strap.cell_index(), kdb.Trans(kdb.Point(2700, 0))))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="routed GDS")
    parser.add_argument("--properties", default=os.path.join(
        os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyp"))
    parser.add_argument("--write-sample", action="store_true",
                        help="first write a GDS with one M8 shape in a child cell to the given path")
    args = parser.parse_args()

    if args.write_sample:
        os.makedirs(os.path.dirname(os.path.abspath(args.gds)), exist_ok=True)
        write_sample(args.gds)
    if not os.path.isfile(args.gds):
        miss(f"not checked, {args.gds} is missing")

    layers = barred_layers(args.properties)
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        miss(f"not checked, {args.gds} has {len(tops)} top cells")
    top = tops[0]

    counts = {}
    for name, numbers in layers.items():
        for number, datatype in numbers:
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                counts[name] = counts.get(name, 0) + 1
                shapes.next()

    if counts:
        found = ", ".join(f"{counts[name]} on {name}" for name in BARRED if name in counts)
        miss(f"{found} in {args.gds} (top cell {top.name})")
    print(f"GDS layers 0 shapes on {', '.join(BARRED)} in {args.gds} "
          f"(top cell {top.name}, {layout.cells()} cells)")


if __name__ == "__main__":
    main()
