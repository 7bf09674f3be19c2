import argparse
import os
import sys

import odb

KEY = "own-utilization"
TARGET_PCT = 56.0
TOLERANCE_PCT = 1.0

# Fill, decap and taps do no logic, so neither figure counts them.
SKIPPED_TYPES = {"CORE_SPACER", "CORE_WELLTAP"}


def miss(text):
    print(f"utilization {text}, miss {KEY}")
    sys.exit(1)


def load(path, lefs):
    if not os.path.isfile(path):
        miss(f"not measured, {path} is missing")
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        miss(f"not measured, {path} holds no design")
    return db, chip.getBlock()


def measure(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu**2
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu**2
        if master.isBlock():
            macros += area
        elif master.getType() not in SKIPPED_TYPES:
            cells += area
    if core_area == 0.0:
        miss("not measured, the core has no area")
    outline = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    return 100.0 * (cells + macros) / core_area, cells, macros, core_area, outline


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", default="build/pnr/1_floorplan.odb")
    parser.add_argument("--routed", default="build/final/tce.odb")
    parser.add_argument("--lef", action="append", default=[], help="technology first, for a DEF")
    args = parser.parse_args()

    floorplan_owner, floorplan = load(args.floorplan, args.lef)
    routed_owner, routed = load(args.routed, args.lef)
    start, start_cells, macros, core_area, start_outline = measure(floorplan)
    end, end_cells, _, _, end_outline = measure(routed)

    print(f"floorplan: {start:.2f}% (cells {start_cells:.1f} um2, macros {macros:.1f} um2, core {core_area:.1f} um2)")
    growth = f", cell area {100.0 * (end_cells / start_cells - 1.0):+.1f}%" if start_cells else ""
    print(f"routed: {end:.2f}% (cells {end_cells:.1f} um2){growth}")

    faults = []
    if abs(start - TARGET_PCT) > TOLERANCE_PCT:
        faults.append(f"floorplan {start:.2f}% off the target of {TARGET_PCT:.0f}% +- {TOLERANCE_PCT:.0f}")
    if end_outline != start_outline:
        faults.append(f"core outline {end_outline} after routing differs from {start_outline} at the floorplan")
    if faults:
        miss("; ".join(faults))
    print(f"utilization {start:.2f}% at the floorplan, {end:.2f}% after routing, same core outline")


if __name__ == "__main__":
    main()
