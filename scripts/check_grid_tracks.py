import argparse
import os
import sys

import odb

KEY = "own-grid-tracks"
CAP_PCT = 30.0
LAYERS = ("M6", "M7")


def miss(text):
    print(f"grid tracks {text}, miss {KEY}")
    sys.exit(1)


def load(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    return db


def merged_length(spans):
    total = 0
    end = None
    for low, high in sorted(spans):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


# A track counts as taken wherever a minimum-width signal wire on it would
# break the spacing to a supply wire. That spacing is read from the layer's
# spacing table for the supply wire's own width and run length, and the share
# is the taken length across the core over the core span, in track pitches.
def track_share(block, layer):
    core = block.getCoreArea()
    horizontal = layer.getDirection() == "HORIZONTAL"
    if horizontal:
        low, high = core.yMin(), core.yMax()
        along_low, along_high = core.xMin(), core.xMax()
    else:
        low, high = core.xMin(), core.xMax()
        along_low, along_high = core.yMin(), core.yMax()
    half_width = layer.getWidth() / 2

    spans = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() != layer:
                    continue
                if horizontal:
                    cross = (box.yMin(), box.yMax())
                    along = (box.xMin(), box.xMax())
                else:
                    cross = (box.xMin(), box.xMax())
                    along = (box.yMin(), box.yMax())
                if along[1] <= along_low or along[0] >= along_high:
                    continue
                width = cross[1] - cross[0]
                reach = layer.getSpacing(width, along[1] - along[0]) + half_width
                spans.append((max(low, cross[0] - reach), min(high, cross[1] + reach)))

    spans = [span for span in spans if span[1] > span[0]]
    pitch = layer.getPitch()
    return len(spans), merged_length(spans) / pitch, (high - low) / pitch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="database (.odb) or DEF with the power grid")
    parser.add_argument("--lef", action="append", default=[], help="technology first, for a DEF")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        miss(f"not measured, {args.design} is missing")

    db = load(args.design, args.lef)
    block = db.getChip().getBlock()
    tech = db.getTech()

    figures = []
    over = False
    for name in LAYERS:
        layer = tech.findLayer(name)
        if layer is None or layer.getPitch() <= 0:
            miss(f"not measured, the technology has no routing layer {name} with a pitch")
        straps, taken, tracks = track_share(block, layer)
        if straps == 0:
            miss(f"not measured, no supply wire on {name} in {args.design}")
        share = 100.0 * taken / tracks
        over = over or share > CAP_PCT
        figures.append(f"{name} {share:.1f}% ({taken:.1f} of {tracks:.1f} tracks, {straps} straps)")

    line = f"{', '.join(figures)} in {args.design}, cap {CAP_PCT:.0f}%"
    if over:
        miss(line)
    print(f"grid tracks {line}")


if __name__ == "__main__":
    main()
