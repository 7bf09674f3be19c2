# Quimper-TCE

Quimper-TCE is the panel thermal compensation engine of an 8K OLED TV display
processor. It takes four 10-bit RGB pixels per clock, estimates the drive
power of every 128x128-pixel block, runs a three-pole thermal model with
lateral diffusion and sensor correction over the 60x34 block grid once per
frame, converts block temperatures to per-color gains through a curve table,
and multiplies every subpixel by a bilinearly interpolated gain. It is one
flat block, `tce`, with 12 SRAM macros, closed on ASAP7 with the metal stack
cut to M1 through M7.

![Placed layout](runs/place.png)

South to north: the eight state banks in face-to-face pairs, the solver band
with the row buffer and curve table, the pixel band from the west input pins
to the east output pins, and the AXI slave under the north pins.

## Status

The design is **not signed off**. The RTL, the reference model and the bench
are complete at full size, and the flow reaches a placed database. Clock
tree, routing, GDS and the full signoff run are the next work. RTL freeze has
not been declared.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 952 ps (1.05 GHz) | placed setup WNS TBD, ideal clocks | TBD |
| AXI clock | 1,904 ps, synchronous | in the same run | TBD |
| pixels per clock | 4 | 4.0 (`bench_pixels_per_cycle`) | bench `workload`, TBD |
| pixel rate | 4.14 Gpixel/s | 4.20 Gpixel/s (4 / 0.952 ns) | bench `workload`, TBD |
| pixel latency | at most 7 cycles | 5 cycles (`bench_latency_cycles`) | bench `workload`, TBD |
| cells | about 50,000 | TBD | `make synth`, TBD |
| SRAM macros | 12 | 12 | `make floorplan` |
| utilization at floorplan | 56% | TBD | `make floorplan`, TBD |
| aspect ratio | 1.4:1 | TBD | `make floorplan`, TBD |
| SLVT share | at most 28% | 0% after synthesis (LVT and RVT only) | `make synth`, TBD |
| grid tracks on M6 and M7 | at most 30% each | TBD | `make pdn`, TBD |
| metal layers | M1 to M7 | kit set-up removes M8, M9, V7, V8 | `make kit` |
| static IR drop | 3% per rail | not measured yet | |
| setup and hold in both modes, all corners | no violation | not measured yet (needs the routed layout) | |
| DRC, LVS | clean | not run yet | |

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
lock,design,bench,mutants`, builds the flow through placement (kit,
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
