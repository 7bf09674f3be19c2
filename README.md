# Quimper-TCE

Quimper-TCE is the panel thermal compensation engine of an 8K OLED TV display
processor. It takes four 10-bit RGB pixels per clock, estimates the drive
power of every 128x128-pixel block, runs a three-pole thermal model with
lateral diffusion and sensor correction over the 60x34 block grid once per
frame, converts block temperatures to per-color gains through a curve table,
and multiplies every subpixel by a bilinearly interpolated gain. It is one
flat block, `tce`, with 12 SRAM macros, closed on ASAP7 with the metal stack
cut to M1 through M7.

![Placed layout](runs/place_03.png)

South to north: the eight state banks in face-to-face pairs, the solver band
with the row buffer and curve table, and the pixel band from the west input
pins to the east output pins. Placement put the AXI slave and the settings
copy in the east of the solver band, next to the state-bank read path, and
left the north strip under the AXI pins nearly empty.

## Status

The design is **not signed off**. Closed so far:

- specification, interface and review table, reference model, RTL at full
  size and the self-checking bench, whose twelve runs pass under signoff
  (`lock`, `design`, `bench`, `mutants`)
- two full 7680 x 4320 frames against the model (`make full8k`, 16,588,800
  output beats, no error)
- coverage of the RTL by the bench: 100% of lines and 99.79% of branches
  (signoff's coverage check)
- the flow through placement, which meets the clock at SS with ideal clocks
- own checks: SLVT share, grid tracks, four-state reset simulation and the
  scan shift through all eight chains pass on the placed design

Open: routing, GDS and the full signoff run (the clock-tree stage exists,
and its first run is in `runs/cts_01.rst`), gate-level simulation of the
final netlist, the balance of the AXI scan chain, gains after a line shorter
than 17 cycles (run `short_lines`, a listed miss), static IR drop and RTL
freeze, which has not been declared. Open items stand in `signoff/pending`.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 952 ps (1.05 GHz) | placed setup WNS +10.1 ps, TNS 0 (ideal clocks, estimated wires, 5% derates, 30 ps uncertainty) | `place_03`, 5016e85 |
| AXI clock | 1,904 ps, synchronous | timed in the same run | `place_03`, 5016e85 |
| pixels per clock | 4 | 4.0 (`bench_pixels_per_cycle`) | bench `workload`, 5016e85 |
| pixel rate | 4.14 Gpixel/s | 4.20 Gpixel/s (4 / 0.952 ns) | bench `workload`, 5016e85 |
| pixel latency | at most 7 cycles | 5 cycles (`bench_latency_cycles`) | bench `workload`, 5016e85 |
| cells | about 50,000 | 60,527 after synthesis, two solver lanes (64,098 at four) | `place_03`, `synth_lanes4`, 0c604cd |
| SRAM macros | 12 | 12 | `place_03` |
| utilization at floorplan | 56% | 55.99% | `place_03`, 5016e85 |
| outline | 1.4:1 | core 195.372 x 139.590 um, die 198.396 x 141.750 um | `place_03`, 5016e85 |
| SLVT share | at most 28% | 0% (LVT and RVT only) | `make check-slvt` on `place_03` |
| grid tracks on M6 and M7 | at most 30% each | 26.8% and 26.5% | `make check-grid-tracks` on `place_03` |
| metal layers | M1 to M7 | kit set-up removes M8, M9, V7 to V9; routing layers M2 to M7 | `make kit`, `check_floorplan` |
| scan chains | 8, one clock each, within 10% | 7 x 1,012 on `clk_core`, 1 x 853 on `clk_axi` (14% short, open) | `place_03` |
| static IR drop | 3% per rail | not measured yet (the flow's estimate of 1.4% and 1.6% uses its own bump model) | |
| setup and hold in both modes, all corners | no violation | not measured yet (needs the routed layout) | |
| DRC, LVS | clean | not run yet | |

Mutants: 29 of 30 caught over all modules and 20 of 20 in control logic
(the one survivor changes no output: it lets the interpolator redo a
frame-start job after the sweep).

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
bad input.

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

`make synth`, `make floorplan`, `make pdn` and `make place` build the stages
into `build/`. A stage is rebuilt when the content of its inputs changes.
