# Quimper-TCE

Quimper-TCE is the panel thermal compensation engine of an 8K OLED TV display
processor. It takes four 10-bit RGB pixels per clock, estimates the drive
power of every 128x128-pixel block, runs a three-pole thermal model with
lateral diffusion and sensor correction over the 60x34 block grid once per
frame, converts block temperatures to per-color gains through a curve table,
and multiplies every subpixel by a bilinearly interpolated gain. It is one
flat block, `tce`, with 12 SRAM macros, closed on ASAP7 with the metal stack
cut to M1 through M7.

![Routed layout](runs/signoff_01.png)

South to north: the eight state banks in face-to-face pairs, the solver band
with the row buffer and curve table, and the pixel band from the west input
pins to the east output pins. The AXI slave and the settings copy sit in the
east of the solver band, next to the state-bank read path.

## Status

The design is **not signed off**. The first full pass (`runs/signoff_01.rst`)
reached a routed GDS with no router violation and met setup and hold in both
modes at SS, TT and FF. `make signoff` gave SIGNOFF FAIL on two checks,
each now listed in `signoff/pending`:

- `ir`: static drop 5.76% on VDD and 6.55% on VSS against 3%
- `rtl`: the synthesized netlist names and encodes some registers so that
  the comparison with the RTL cannot pair them. The synthesis fix is in
  commit `34701f4`, and the layout of `signoff_01` predates it. A layout
  rebuilt from the fixed netlist pairs every register
  (`runs/signoff_02.rst`), but its ECO left one setup endpoint at -18.6 ps
  at SS, and it has had no full run.

The own checks passed on the final layout, apart from the AXI scan chain,
which stays 14% short of the mean (open). Also open: the gains after a line
shorter than 17 cycles (run `short_lines`, a listed miss). The RTL is frozen
at commit `eced038`, and the outline with it (see the specification, RTL
freeze and outline).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 952 ps (1.05 GHz) | setup slack +20.2 ps (func), hold +14.9 ps; extracted, 5% derates, 30 ps uncertainty | `signoff_01`, b2477f1 |
| hold at FF | no violation | +4.5 ps (func and shift) | `signoff_01`, b2477f1 |
| AXI clock | 1,904 ps, synchronous | timed in the same run | `signoff_01`, b2477f1 |
| scan shift at 100 MHz | no violation | setup +495.4 ps at SS, hold as above | `signoff_01`, b2477f1 |
| pixels per clock | 4 | 4.0 (`bench_pixels_per_cycle`) | bench `workload` |
| pixel rate | 4.14 Gpixel/s | 4.20 Gpixel/s (4 / 0.952 ns) | bench `workload` |
| pixel latency | at most 7 cycles | 5 cycles (`bench_latency_cycles`) | bench `workload` |
| cells | about 50,000 | 60,628 after synthesis, 67,415 placed after the ECO | `signoff_01` |
| SRAM macros | 12 | 12 | `signoff_01` |
| utilization | 56% at the floorplan | 55.98% at the floorplan, 58.88% after routing (`make check-utilization`) | `signoff_01` |
| outline | 1.4:1 | core 195.372 x 139.590 um, die 198.396 x 141.750 um | `signoff_01` |
| SLVT share | at most 28% | 0% (LVT and RVT only) | `make check-slvt` on `signoff_01` |
| grid tracks on M6 and M7 | at most 30% each | 26.8% and 26.5% | `make check-grid-tracks` on `signoff_01` |
| metal layers | M1 to M7 | no shape on M8, M9 or V7 to V9 in the GDS | `make check-gds-layers` on `signoff_01` |
| scan chains | 8, one clock each, within 10% | 6 x 1,012 and 1 x 1,013 on `clk_core`, 1 x 853 on `clk_axi` (14% short, open); all eight shift through in `make check-scan-shift` | `signoff_01` |
| static IR drop | 3% per rail | VDD 5.76%, VSS 6.55% (open) | `signoff_01` |
| DRC, LVS | clean | DRC 0 judged markers, LVS pass (SRAMs as their LEF pins) | `signoff_01` |
| power at TT | | 75.3 mW, 56.5 mW of it in the macros (estimate) | `signoff_01` |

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
bad input. A clean clone of `34701f4` with an empty HOME passed it in
24 minutes (6 passed, 0 failed).

`make signoff` takes about three hours on eight threads (routing and the
ECO's second routing take most of it) and runs outside CI.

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
