import argparse
import os
import sys

import odb
from openroad import Design, Tech

KEY = "own-slvt"
CAP_PCT = 28.0

# Fill and decap are CORE SPACER in the kit, taps CORE WELLTAP. Neither does
# logic, so neither counts towards the share.
SKIPPED_TYPES = {"CORE_SPACER", "CORE_WELLTAP"}


def miss(text):
    print(f"SLVT share {text}, miss {KEY}")
    sys.exit(1)


# The caller keeps the database objects, because the block goes with them.
def load(path, lefs, top):
    if path.endswith(".odb"):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        return db, db.getChip().getBlock()
    tech = Tech()
    for lef in lefs:
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(path)
    design.link(top)
    return (tech, design), design.getBlock()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="database (.odb) or netlist (.v)")
    parser.add_argument("--lef", action="append", default=[], help="technology first, for a netlist")
    parser.add_argument("--top", default="tce")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        miss(f"not measured, {args.design} is missing")

    owners, block = load(args.design, args.lef, args.top)

    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if not kind.startswith("CORE") or kind in SKIPPED_TYPES:
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1

    if cells == 0:
        miss(f"not measured, {args.design} holds no standard cell")

    share = 100.0 * slvt / cells
    line = f"{share:.1f}% ({slvt} of {cells} cells in {args.design}), cap {CAP_PCT:.0f}%"
    if share > CAP_PCT:
        miss(line)
    print(f"SLVT share {line}")


if __name__ == "__main__":
    main()
