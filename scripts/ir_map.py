#!/usr/bin/env python3
# Draws the static drop of one rail over the core, as in runs/ir_01_vdd.png and runs/ir_01_vss.png.
import argparse
import csv
import tomllib

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.patches import Rectangle


def read_macros(def_path, lef_dir):
    macros = []
    with open(def_path) as deck:
        for line in deck:
            if line.startswith("DIEAREA"):
                die = [float(word) / 1000 for word in line.split() if word.lstrip("-").isdigit()]
            elif "fakeram" in line and ("FIXED" in line or "PLACED" in line):
                words = line.split()
                master = words[2]
                x, y = float(words[words.index("(") + 1]) / 1000, float(words[words.index("(") + 2]) / 1000
                with open(f"{lef_dir}/{master}.lef") as lef:
                    size = next(row.split() for row in lef if row.strip().startswith("SIZE"))
                macros.append((x, y, float(size[1]), float(size[3])))
    return die, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage", help="voltage file of analyze_power_grid")
    parser.add_argument("def_file", help="routed DEF, for the die and the macro outlines")
    parser.add_argument("sources", help="signoff/tce.sources.toml")
    parser.add_argument("output")
    parser.add_argument("--rail", default="VDD")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--lef", default="/opt/orfs/flow/platforms/asap7/lef")
    args = parser.parse_args()

    with open(args.voltage) as table:
        rows = list(csv.reader(table))[1:]
    names = [row[0] for row in rows]
    x = np.array([float(row[3]) for row in rows])
    y = np.array([float(row[4]) for row in rows])
    volts = np.array([float(row[5]) for row in rows])
    drop = 1e3 * (args.volts - volts if args.rail == "VDD" else volts)

    # WORST DROP PER 1 UM BIN
    die, macros = read_macros(args.def_file, args.lef)
    width, height = int(np.ceil(die[2])), int(np.ceil(die[3]))
    image = np.full((height, width), np.nan)
    columns = np.clip(x.astype(int), 0, width - 1)
    rows = np.clip(y.astype(int), 0, height - 1)
    order = np.argsort(drop)
    image[rows[order], columns[order]] = drop[order]

    figure, axes = plt.subplots(figsize=(8, 5.3), dpi=100)
    shown = axes.imshow(image, origin="lower", extent=(0, width, 0, height), cmap="inferno_r",
                        vmin=0, vmax=drop.max(), interpolation="nearest")
    figure.colorbar(shown, ax=axes, shrink=0.9, label="drop (mV)")

    # A macro has one supply node in the analysis, so its box takes that drop.
    macro_rows = [i for i, name in enumerate(names) if name.endswith("u_macro")]
    for macro_x, macro_y, macro_width, macro_height in macros:
        inside = [drop[i] for i in macro_rows if macro_x <= x[i] <= macro_x + macro_width
                  and macro_y <= y[i] <= macro_y + macro_height]
        colour = shown.cmap(shown.norm(inside[0])) if inside else "none"
        axes.add_patch(Rectangle((macro_x, macro_y), macro_width, macro_height, facecolor=colour,
                                 edgecolor="cyan", lw=0.8))
    with open(args.sources, "rb") as toml:
        points = np.array([point[1:] for point in tomllib.load(toml)["power"]["sources"][args.rail]])
    axes.plot(points[:, 0], points[:, 1], "o", mfc="none", mec="lime", ms=9, mew=1.5, label="feed point")
    worst = np.argmax(drop)
    axes.plot(x[worst], y[worst], "x", color="blue", ms=9, mew=2, label="worst pin")
    axes.legend(loc="upper right", fontsize=8, framealpha=0.8)
    axes.set_xlim(0, die[2])
    axes.set_ylim(0, die[3])
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{args.rail} static drop, worst {drop[worst]:.1f} mV "
                   f"({100 * drop[worst] / (1e3 * args.volts):.2f}% of {args.volts} V)")
    figure.tight_layout()
    figure.savefig(args.output)


if __name__ == "__main__":
    main()
