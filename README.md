# Quimper-TCE

Quimper-TCE is the panel thermal compensation engine of an 8K OLED TV display
processor. It takes four 10-bit RGB pixels per clock, estimates the drive
power of every 128x128-pixel block, runs a three-pole thermal model with
lateral diffusion and sensor correction over the 60x34 block grid once per
frame, converts block temperatures to per-color gains through a curve table,
and multiplies every subpixel by a bilinearly interpolated gain. It is one
flat block, `tce`, with 12 SRAM macros, closed on ASAP7 with the metal stack
cut to M1 through M7.

![Routed layout](runs/signoff_03.png)

South to north: the eight state banks in face-to-face pairs, the solver band
with the row buffer and curve table, and the pixel band from the west input
pins to the east output pins. The AXI slave and the settings copy sit in the
east of the solver band, next to the state-bank read path.

## Status

The design is **not signed off**. The latest full run, `signoff_03`
(commit `13e9b53`, `runs/signoff_03.rst`), took a clean clone to a routed
GDS with `make signoff` and gave SIGNOFF FAIL on two small misses, each
listed in `signoff/pending`:

- `slack`: setup at SS in the function mode is -0.15 ps at one of 17,094
  endpoints (a squarer fed from a pixel input register)
- `electrical`: 37 pins of one buffered net reach 333 ps of slew at SS
  against 320 ps

Both come from the ECO's routing, which repairs timing but not slew and
left the squarer path at -0.2 ps. A second ECO round is the next step.
Since `signoff_01` the static drop passes (VDD 2.72%, VSS 1.83% against 3%),
after the SRAM clocks were gated by their access enables and the M5 straps
widened (`runs/ir_01.rst`, `runs/grid_01.rst`), and the RTL comparison
pairs every register. The interpolator now keeps exact gains for lines of
any length, the scan rule lets the `clk_axi` chain be the shorter one, and
hold buffers fell from 5,823 to 1,776 cells (`runs/hold_01.rst`). Every own
check passed on the final layout.

The RTL changed three times after the freeze at `eced038`, each with its
reason in the specification (RTL freeze and outline). The outline stayed
fixed: utilization moved from 55.98% to 56.94% at the floorplan, because
the interpolator's column-0 copy added 2,117 cells, and is 58.79% after
routing.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 952 ps (1.05 GHz) | setup -0.15 ps (func, one endpoint, open), hold +21.0 ps; extracted, 5% derates, 30 ps uncertainty | `signoff_03`, 13e9b53 |
| hold at FF | no violation | +2.1 ps (func and shift) | `signoff_03`, 13e9b53 |
| AXI clock | 1,904 ps, synchronous | timed in the same run | `signoff_03`, 13e9b53 |
| scan shift at 100 MHz | no violation | setup +514.0 ps at SS, hold as above | `signoff_03`, 13e9b53 |
| pixels per clock | 4 | 4.0 (`bench_pixels_per_cycle`) | bench `workload` |
| pixel rate | 4.14 Gpixel/s | 4.20 Gpixel/s (4 / 0.952 ns) | bench `workload` |
| pixel latency | at most 7 cycles | 5 cycles (`bench_latency_cycles`) | bench `workload` |
| cells | about 60,500 (planned 50,000, corrected) | 62,521 after synthesis, 65,212 placed after the ECO | `signoff_03` |
| SRAM macros | 12 | 12, each clocked through its own clock gate | `signoff_03` |
| utilization | 56% at the floorplan | 56.94% at the floorplan, 58.79% after routing (`make check-utilization`; 59.28% in sign-off's count with taps) | `signoff_03` |
| outline | 1.4:1, fixed at RTL freeze | core 195.372 x 139.590 um, die 198.396 x 141.750 um | `signoff_03` |
| SLVT share | at most 28% | 0% (LVT and RVT only) | `make check-slvt` on `signoff_03` |
| grid tracks on M6 and M7 | at most 30% each | 26.8% and 26.5% | `make check-grid-tracks` on `signoff_03` |
| metal layers | M1 to M7 | no shape on M8, M9 or V7 to V9 in the GDS | `make check-gds-layers` on `signoff_03` |
| scan chains | 8, one clock each; a clock's chains within 10% | 6 x 1,040 and 1 x 1,041 on `clk_core`, 1 x 852 on `clk_axi`; all eight shift through in 10,383 cycles (`make check-scan-shift`) | `signoff_03` |
| clock trees | port registers within 30 ps of each other | 16.6 ps apart at SS, 14.2 ps at FF | `signoff_03` |
| static IR drop | 3% per rail | VDD 2.72% (19.1 mV), VSS 1.83% (12.8 mV) | `signoff_03` |
| DRC, LVS | clean | DRC 0 judged markers, LVS pass (SRAMs as their LEF pins) | `signoff_03` |
| power at TT | | 41.5 mW, 23.0 mW of it in the macros (estimate on typical-only SRAM views) | `signoff_03` |
| slew | at most 320 ps at SS | 333.1 ps on 37 pins of one net (open) | `signoff_03` |

Mutants: 29 of 30 caught over all modules and 20 of 20 in control logic.
The survivor holds the core reset at 0 in a state bank's clock gate, which
its access enable already holds open in reset (`doc/verification.rst`).

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off: only SIGNOFF PASS from `signoff run signoff/tce.toml` signs the
block off. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the ASAP7 kit in
`$FLOW_HOME/platforms/asap7`.

## Test command

    make test

This is what CI runs (`.ci/run` installs the Python packages and calls it).
It runs the model tests, checks that the committed bench cases equal the
generator's output, runs `signoff run signoff/tce.toml --only
lock,design,bench,coverage,mutants`, builds the flow through placement (kit,
synthesis, floorplan, power grid, placement), runs `signoff run --early` on
the placed database, and holds the placed design to the floorplan and scan
targets with `scripts/check_floorplan.py`, which is first seen to fail on a
bad input. A clean clone of `e2488c4` with an empty HOME passed it in
18 minutes (6 passed, 0 failed).

`make signoff` takes about two and a half hours on eight threads
(detailed routing and the ECO take most of it) and runs outside CI.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `tce` |
| `tb/` | top-level bench `tce_tb`, unit benches, our own SRAM models |
| `model/` | Python reference model and the bench case generator |
| `tests/` | model tests and generated bench cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | kit set-up, Yosys synthesis and OpenROAD stage scripts |
| `signoff/` | signoff configuration and the locked limits |
| `doc/` | specification, interface, microarchitecture, implementation, integration notes, verification plan, design review |
| `runs/` | run table, run records and layout pictures |

`make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`,
`make route`, `make eco`, `make final` and `make views` build the stages into
`build/`, and `make signoff` builds everything to GDS and the hand-off views,
runs `signoff run signoff/tce.toml` and then the project's own checks
(`make own-checks`, `check-floorplan`, `check-utilization`), and fails if
either failed. A stage is rebuilt when the content of its inputs changes.
The design is one flat level, so flat timing is signoff's own and needs no
script of ours.
