import argparse
import re
import sys

import odb

UTILIZATION = 56.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
MACRO_ORIENTATIONS = ("R0", "MY")
CHAINS = 8
CHAIN_SPREAD = 0.10
ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CLOCK_PORTS = ("clk_core", "clk_axi")
PENDING_UNSTITCHED = "floorplan-chains"
PENDING_LENGTHS = "floorplan-chain-lengths"
PENDING_UTILIZATION = "floorplan-utilization"

# Port name patterns by die edge, and the layers each edge may use.
SIDES = [
    (re.compile(r"^pi_"), "west", ("M4", "M6")),
    (re.compile(r"^po_"), "east", ("M4", "M6")),
    (re.compile(r".*"), "north", ("M5", "M7")),
]


class Result:
    def __init__(self):
        self.failed = 0
        self.opened = 0

    def check(self, name, faults, info=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} fault(s)")
            for fault in faults[:20]:
                print(f"     {fault}")
            if len(faults) > 20:
                print(f"     ... {len(faults) - 20} more")
        else:
            print(f"PASS {name}{': ' + info if info else ''}")

    def open_item(self, name, reason, key, pending):
        if key in pending:
            self.opened += 1
            print(f"OPEN {name}: {reason} (listed as {key} in signoff/pending)")
        else:
            self.failed += 1
            print(f"FAIL {name}: {reason}, and {key} is not in signoff/pending")


def load(path, lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"check_floorplan: cannot read {path}")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


def is_tap(master):
    return master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL")


# UTILIZATION AND OUTLINE

def check_outline(block, result, pending):
    core = block.getCoreArea()
    die = block.getDieArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        elif not is_tap(master):
            cells += area
    utilization = 100.0 * (cells + macros) / core_area
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        reason = (f"utilization {utilization:.2f}% (cells {cells:.1f} um2, macros {macros:.1f} um2, "
                  f"core {core_area:.1f} um2), target {UTILIZATION}% +- {UTILIZATION_TOLERANCE}")
        result.open_item("utilization", reason, PENDING_UTILIZATION, pending)
    faults = []
    aspect = die.dx() / die.dy()
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        faults.append(f"die aspect {aspect:.3f}, target {ASPECT}")
    result.check("outline", faults,
                 f"utilization {utilization:.2f}%, core {microns(block, core.dx()):.3f} x "
                 f"{microns(block, core.dy()):.3f} um")


# MACROS

def on_track(block, layer, value):
    grid = block.findTrackGrid(layer)
    if grid is None:
        return False
    tracks = grid.getGridY() if layer.getDirection() == "HORIZONTAL" else grid.getGridX()
    return value in set(tracks)


def off_track_pin(block, inst, box):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        for mpin in iterm.getMTerm().getMPins():
            for geometry in mpin.getGeometry():
                layer = geometry.getTechLayer()
                if layer is None or layer.getDirection() != "HORIZONTAL":
                    continue
                # R0 and MY keep y, the only orientations allowed here.
                center = box.yMin() + (geometry.yMin() + geometry.yMax()) // 2
                if not on_track(block, layer, center):
                    return (f"{iterm.getMTerm().getName()} off the {layer.getName()} tracks "
                            f"at y {microns(block, center):.3f}")
    return None


def check_macros(block, result):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    core = block.getCoreArea()
    faults = []
    halo_faults = []
    for inst in macros:
        name = plain(inst.getName())
        box = inst.getBBox()
        if inst.getOrient() not in MACRO_ORIENTATIONS:
            faults.append(f"{name} is {inst.getOrient()}, only R0 and MY are allowed")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
        if (box.xMin() < core.xMin() or box.yMin() < core.yMin()
                or box.xMax() > core.xMax() or box.yMax() > core.yMax()):
            faults.append(f"{name} leaves the core")
        off_track = off_track_pin(block, inst, box)
        if off_track:
            faults.append(f"{name} pin {off_track}")

        halo = inst.getHalo()
        if halo is None:
            halo_faults.append(f"{name} has no halo")
            continue
        keepout = (box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                   box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
        for side, value, at_edge in (("west", halo.xMin(), box.xMin() <= core.xMin()),
                                     ("south", halo.yMin(), box.yMin() <= core.yMin()),
                                     ("east", halo.xMax(), box.xMax() >= core.xMax()),
                                     ("north", halo.yMax(), box.yMax() >= core.yMax())):
            if value <= 0 and not at_edge:
                halo_faults.append(f"{name} has no halo on its {side} side")
        for row in block.getRows():
            if overlap(edges(row.getBBox()), keepout):
                halo_faults.append(f"{name}: row {row.getName()} runs into its keep-out")
                break
        for other in block.getInsts():
            if other.getMaster().isBlock() or not other.isPlaced():
                continue
            if overlap(edges(other.getBBox()), keepout):
                halo_faults.append(f"{name}: cell {plain(other.getName())} inside its keep-out")
                break

    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            if overlap(edges(macros[first].getBBox()), edges(macros[second].getBBox())):
                faults.append(f"{plain(macros[first].getName())} overlaps {plain(macros[second].getName())}")

    result.check("macro orientation, grid and overlap", faults, f"{len(macros)} macros")
    result.check("macro keep-outs", halo_faults)


def edges(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(first, second):
    return (min(first[2], second[2]) > max(first[0], second[0])
            and min(first[3], second[3]) > max(first[1], second[1]))


# PINS

def check_pins(block, result):
    die = block.getDieArea()
    faults = []
    count = 0
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side, layers = next((side, layers) for pattern, side, layers in SIDES if pattern.match(name))
        pins = bterm.getBPins()
        if not pins:
            faults.append(f"{name} is not placed")
            continue
        for bpin in pins:
            for box in bpin.getBoxes():
                count += 1
                layer = box.getTechLayer().getName()
                edges = {
                    "west": box.xMin() == die.xMin(),
                    "east": box.xMax() == die.xMax(),
                    "north": box.yMax() == die.yMax(),
                    "south": box.yMin() == die.yMin(),
                }
                if not edges[side] or sum(edges.values()) != 1:
                    where = ", ".join(edge for edge, touching in edges.items() if touching) or "no edge"
                    faults.append(f"{name} on {where}, belongs on the {side} edge")
                if layer not in layers:
                    faults.append(f"{name} on {layer}, {side} edge uses {' and '.join(layers)}")
    result.check("pin sides and layers", faults, f"{count} pins")


# SETTINGS

def check_settings(settings, block, result):
    faults = []
    try:
        text = open(settings).read()
    except OSError as error:
        result.check("routing layers", [f"cannot read {settings}: {error}"])
        return
    for kind in ("signal", "clock"):
        match = re.search(r"set\s+(?:::)?tce_" + kind + r"_layers\s+\{?\s*(M\d+)-(M\d+)", text)
        if not match:
            faults.append(f"no {kind} routing layers in {settings}")
            continue
        low, high = match.group(1), match.group(2)
        if low not in ROUTING_LAYERS or high not in ROUTING_LAYERS:
            faults.append(f"{kind} layers {low}-{high} leave M2 to M7")
        if kind == "signal" and (low, high) != ("M2", "M7"):
            faults.append(f"signal layers {low}-{high}, expected M2-M7")
    for layer in block.getTech().getLayers():
        if layer.getType() == "ROUTING" and layer.getName() not in ["M1"] + ROUTING_LAYERS:
            faults.append(f"technology has routing layer {layer.getName()}")
    result.check("routing layers", faults, "M2 to M7")


# SCAN CHAINS

def clock_root(iterm):
    for _ in range(32):
        net = iterm.getNet()
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return plain(bterm.getName())
        driver = next((pin for pin in net.getITerms() if pin.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            iterm = inst.findITerm("CLK")
        elif re.match(r"^(BUF|INV|CKINV|HB)", master):
            iterm = inst.findITerm("A")
        else:
            return None
    return None


def check_chains(block, result, pending):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain_flops = [plain(inst.getName()) for inst in block.getInsts()
                   if inst.getMaster().getName().startswith("DFFHQN")]
    faults = []
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops without scan, e.g. {plain_flops[0]}")
    if not flops:
        faults.append("no scan flops")
        result.check("scan chains", faults)
        return
    enable = [plain(inst.getName()) for inst in flops if not scan_enable_ok(inst.findITerm("SE"))]
    if enable:
        faults.append(f"{len(enable)} scan flops with SE not on scan_en, e.g. {enable[0]}")

    ports = {plain(bterm.getName()): bterm for bterm in block.getBTerms()}
    chains = []
    seen = set()
    for index in range(CHAINS):
        start = ports.get(f"scan_in[{index}]")
        if start is None or start.getNet() is None:
            faults.append(f"no scan_in[{index}]")
            continue
        chain = []
        net = start.getNet()
        end = None
        while net is not None:
            following, outputs = chain_sinks(net)
            if outputs:
                end = outputs[0]
            if end or not following:
                break
            if len(following) > 1:
                faults.append(f"chain {index} forks at net {plain(net.getName())}")
                break
            flop = following[0]
            if flop.getId() in seen:
                faults.append(f"chain {index} loops at {plain(flop.getName())}")
                break
            seen.add(flop.getId())
            chain.append(flop)
            net = flop.findITerm("QN").getNet()
        chains.append((index, chain, end))

    stitched = [entry for entry in chains if entry[1]]
    if not stitched:
        if faults:
            result.check("scan chains", faults)
        result.open_item("scan chains", "chains are not stitched yet", PENDING_UNSTITCHED, pending)
        return

    lengths = []
    clocks = []
    for index, chain, end in chains:
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} ends at {end or 'nothing'}, not scan_out[{index}]")
        domains = {clock_root(flop.findITerm("CLK")) for flop in chain}
        if len(domains) != 1 or None in domains or not domains <= set(CLOCK_PORTS):
            faults.append(f"chain {index} is clocked by {sorted(str(d) for d in domains)}")
        lengths.append(len(chain))
        clocks.append(next(iter(domains)) if len(domains) == 1 else None)
    missing = len(flops) - len(seen)
    if missing:
        faults.append(f"{missing} scan flops are in no chain")
    if len(chains) != CHAINS:
        faults.append(f"{len(chains)} chains, expected {CHAINS}")
    result.check("scan chains", faults, "lengths " + " ".join(str(length) for length in lengths))

    # The chains of one clock are balanced among themselves. The clock with
    # fewer chains may have shorter ones, because only the longest chain sets
    # the shift time, but none longer than the main clock's chains allow.
    by_clock = {}
    for index, (length, clock) in enumerate(zip(lengths, clocks)):
        by_clock.setdefault(clock, []).append((index, length))
    means = {clock: sum(length for _, length in members) / len(members) for clock, members in by_clock.items()}
    main_mean = means[max(by_clock, key=lambda clock: len(by_clock[clock]))] if by_clock else 0
    uneven = []
    for clock, members in sorted(by_clock.items(), key=lambda item: str(item[0])):
        mean = means[clock]
        for index, length in members:
            if abs(length - mean) > CHAIN_SPREAD * mean:
                uneven.append(f"chain {index} ({clock}) has {length} flops, "
                              f"{100.0 * (length - mean) / mean:+.1f}% off its clock's mean of {mean:.0f}")
            elif length > (1 + CHAIN_SPREAD) * main_mean:
                uneven.append(f"chain {index} ({clock}) has {length} flops, "
                              f"more than 10% above the main clock's mean of {main_mean:.0f}")
    summary = ", ".join(f"{clock} {len(members)} x {means[clock]:.0f}"
                        for clock, members in sorted(by_clock.items(), key=lambda item: str(item[0])))
    if uneven:
        result.open_item("scan chain lengths", "; ".join(uneven), PENDING_LENGTHS, pending)
    else:
        result.check("scan chain lengths", [], f"each clock within 10% of its mean ({summary})")


# Repair may put buffers on a chain link or on the scan enable, so both are
# followed through buffers.
BUFFER = re.compile(r"^(BUF|HB)")


def chain_sinks(net, depth=0):
    flops = []
    outputs = [plain(bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for pin in net.getITerms():
        inst = pin.getInst()
        master = inst.getMaster().getName()
        if pin.getMTerm().getName() == "SI" and master.startswith("SDFH"):
            flops.append(inst)
        elif BUFFER.match(master) and pin.getMTerm().getName() == "A" and depth < 64:
            following = inst.findITerm("Y").getNet()
            if following is not None:
                more_flops, more_outputs = chain_sinks(following, depth + 1)
                flops += more_flops
                outputs += more_outputs
    return flops, outputs


def scan_enable_ok(iterm):
    net = iterm.getNet() if iterm else None
    for _ in range(64):
        if net is None:
            return False
        if any(plain(bterm.getName()) == "scan_en" for bterm in net.getBTerms()):
            return True
        driver = next((pin for pin in net.getITerms() if pin.isOutputSignal()), None)
        if driver is None or not BUFFER.match(driver.getInst().getMaster().getName()):
            return False
        net = driver.getInst().findITerm("A").getNet()
    return False


def read_pending(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    except OSError:
        pass
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="database or DEF at the floorplan")
    parser.add_argument("--placed", help="database or DEF after placement")
    parser.add_argument("--settings", default="flow/common.tcl")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    result = Result()
    pending = read_pending(args.pending)

    floorplan = load(args.floorplan, args.lef)
    check_outline(floorplan, result, pending)
    placed = load(args.placed, args.lef) if args.placed else floorplan
    check_macros(placed, result)
    check_pins(placed, result)
    check_settings(args.settings, placed, result)
    check_chains(placed, result, pending)

    print(f"check_floorplan: {result.failed} failed, {result.opened} open")
    sys.exit(1 if result.failed else 0)


if __name__ == "__main__":
    main()
