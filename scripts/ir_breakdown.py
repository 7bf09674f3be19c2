#!/usr/bin/env python3
import argparse
import csv
import re

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.linalg as linalg

GROUPS = {
    "M7+V6+M6": ("M7", "V6", "M6"),
    "V5+M5": ("V5", "M5"),
    "V4..V2": ("V4", "M4", "V3", "M3", "V2"),
    "M2+V1+M1": ("M2", "V1", "M1"),
}
BAND_NAMES = ("south", "solver", "pixel", "north")


def read_cells(path):
    with open(path) as table:
        rows = csv.DictReader(table, delimiter="\t")
        return {row["instance"]: (row["cell"], float(row["total_w"])) for row in rows}


def read_watts(path):
    with open(path) as script:
        text = script.read()
    items = re.findall(r'"([^"]*)"', re.search(r"set ::so::watts \[list (.*?)\]\n", text).group(1))
    return {name.replace("\\", ""): float(watts) for name, watts in zip(items[::2], items[1::2])}


def read_pins(path):
    with open(path) as table:
        rows = csv.reader(table)
        next(rows)
        return [(name.replace("\\", ""), layer, float(x), float(y), float(volts))
                for name, _, layer, x, y, volts in rows]


def read_deck(path):
    index = {}
    ends = []
    conductance = []
    with open(path) as deck:
        for line in deck:
            if not line.startswith("R"):
                continue
            _, first, second, value = line.split()
            for node in (first, second):
                index.setdefault(node, len(index))
            ends.append((index[first], index[second]))
            conductance.append(1.0 / float(value[2:]))
    return index, np.array(ends), np.array(conductance)


def layer_of(node):
    match = re.match(r"(ITerm|BPin)?Node_(M\d)_", node)
    return "pin" if match.group(1) else match.group(2)


def resistor_layers(index, ends):
    layers = [layer_of(node) for node in index]
    labels = []
    for first, second in ends:
        top, bottom = layers[first], layers[second]
        if "pin" in (top, bottom):
            labels.append("pin")
        elif top == bottom:
            labels.append(top)
        else:
            labels.append("V" + str(min(int(top[1]), int(bottom[1]))))
    return np.array(labels)


def solve_rail(args, rail, watts):
    index, ends, conductance = read_deck(f"{args.work}/{rail}.sp")
    pins = read_pins(f"{args.work}/{rail}.voltage.csv")
    size = len(index)

    # NODAL SYSTEM
    rows = np.concatenate([ends[:, 0], ends[:, 1], ends[:, 0], ends[:, 1]])
    columns = np.concatenate([ends[:, 0], ends[:, 1], ends[:, 1], ends[:, 0]])
    values = np.concatenate([conductance, conductance, -conductance, -conductance])
    matrix = sparse.coo_matrix((values, (rows, columns)), shape=(size, size)).tocsc()
    free = np.array([not node.startswith("BPin") for node in index])
    factor = linalg.splu(matrix[free][:, free].tocsc(), permc_spec="MMD_AT_PLUS_A")

    # PIN CURRENTS
    # write_pg_spice stops at the first instance without power and leaves a
    # deck without sinks, so the currents come from the watts of the IR script.
    sink = np.zeros(size)
    pin_node = []
    for name, layer, x, y, _ in pins:
        node = index[f"ITermNode_{layer}_{round(x * 1000)}_{round(y * 1000)}"]
        pin_node.append(node)
        sink[node] += watts.get(name, 0.0) / args.volts
    pin_node = np.array(pin_node)

    # DROP AT EVERY NODE
    drop = np.zeros(size)
    drop[free] = factor.solve(sink[free])
    reported = np.array([args.volts - volts if rail == "VDD" else volts for *_, volts in pins])
    error = np.abs(drop[pin_node] - reported).max()
    print(f"{rail}: {size} nodes, {len(conductance)} resistors, largest difference to analyze_power_grid {error * 1e6:.1f} uV")
    print(f"{rail}: worst {reported.max() * 1e3:.2f} mV, mean over {len(pins)} pins {reported.mean() * 1e3:.2f} mV, "
          f"mean over pins drawing current {reported[sink[pin_node] > 0].mean() * 1e3:.2f} mV")

    # LAYER SHARES
    # A unit current drawn at the pin alone gives the share of each resistor
    # in that pin's path; drop times share, summed over the network, is the
    # pin's drop, so every layer gets its exact part of it.
    labels = resistor_layers(index, ends)
    step = drop[ends[:, 0]] - drop[ends[:, 1]]
    drawing = [i for i in np.argsort(-reported) if sink[pin_node[i]] > 0]
    seen = set()
    header = f"{'pin':52s} {'x':>7s} {'y':>7s} {'mV':>6s}" + "".join(f" {group:>9s}" for group in GROUPS)
    print(header)
    for i in drawing:
        name, _, x, y, _ = pins[i]
        if name in seen:
            continue
        seen.add(name)
        unit = np.zeros(size)
        unit[pin_node[i]] = 1.0
        test = np.zeros(size)
        test[free] = factor.solve(unit[free])
        share = conductance * step * (test[ends[:, 0]] - test[ends[:, 1]])
        parts = {layer: share[labels == layer].sum() for layer in np.unique(labels)}
        cells = "".join(f" {1e3 * sum(parts.get(layer, 0.0) for layer in layers):9.2f}"
                        for layers in GROUPS.values())
        print(f"{name[-52:]:52s} {x:7.2f} {y:7.2f} {1e3 * share.sum():6.2f}{cells}")
        if len(seen) == 1:
            print("  by layer (mV): " + " ".join(f"{layer} {1e3 * value:.2f}"
                                                 for layer, value in sorted(parts.items()) if abs(value) > 5e-6))
        if len(seen) == args.worst:
            break
    return pins


def consumers(args, watts, cells, vdd_pins, vss_pins):
    ground_y = {name: y for name, _, _, y, _ in vss_pins}
    edges = [float(edge) for edge in args.bands.split(",")]
    table = {}
    for name, _, _, y, _ in vdd_pins:
        cell, view_watts = cells.get(name, ("", 0.0))
        if name.endswith("u_macro"):
            key = f"{name} {cell} (view {view_watts / args.volts * 1e3:.2f} mA)"
        else:
            # The rails of one cell bound its row, so their mean is its centre.
            centre = (y + ground_y.get(name, y)) / 2
            band = min(int(np.searchsorted(edges, centre)) - 1, len(BAND_NAMES) - 1)
            key = f"cells, {BAND_NAMES[max(band, 0)]} band"
        table[key] = table.get(key, 0.0) + watts.get(name, 0.0) / args.volts
    for key, amps in sorted(table.items()):
        print(f"{key:72s} {amps * 1e3:7.3f} mA")
    print(f"{'total':72s} {sum(table.values()) * 1e3:7.3f} mA")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", help="folder with VDD.tcl, VDD.sp, VSS.sp and their voltage files")
    parser.add_argument("cells", help="instances.tsv of the power run")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--bands", default="1.08,44.01,88.02,130.14,140.67")
    args = parser.parse_args()

    watts = read_watts(f"{args.work}/VDD.tcl")
    vdd_pins = solve_rail(args, "VDD", watts)
    vss_pins = solve_rail(args, "VSS", watts)
    consumers(args, watts, read_cells(args.cells), vdd_pins, vss_pins)


if __name__ == "__main__":
    main()
