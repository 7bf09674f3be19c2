# Quimper-TCE

Quimper-TCE is the panel thermal compensation engine of an 8K OLED TV display
processor. It takes four 10-bit RGB pixels per clock, estimates the drive
power of every 128x128-pixel block, runs a three-pole thermal model with
lateral diffusion and sensor correction over the 60x34 block grid once per
frame, converts block temperatures to per-color gains through a curve table,
and multiplies every subpixel by a bilinearly interpolated gain. It is one
flat block, `tce`, with 12 SRAM macros, closed on ASAP7 with the metal stack
cut to M1 through M7.

**Release 1.2 is commit `8f68fef`.** Its run, `signoff_08`
(`runs/signoff_08.rst`), took a clean clone with an empty `build/` through
`make signoff` to a routed GDS and the hand-off views. Sign-off gave
**SIGNOFF PASS** (28 checks passed, `signoff/pending` empty), every own
check passed, and `signoff run signoff/tce.toml --release` on the same
build passed too, with the run's figures compared to `runs/signoff.csv`.
The figures below come from that run. Release 1.2 builds the clock tree
from the floorplan, clocks the settings copy once per register write and
runs the ECO in two rounds. It misses one target of the release, the
hold cells on scan links (below). Where it changed a figure of release 1.1
(`4dea02f`, run `signoff_06`), that figure stands beside it. The tree
trials are in `runs/cts_05.rst`, and the first full run of the new tree,
`signoff_07`, in `runs/signoff_07.rst`.

![Routed layout of release 1.2](runs/signoff_08.png)

South to north: the eight state banks in face-to-face pairs, the solver band
with the row buffer and curve table, and the pixel band from the west input
pins to the east output pins. The AXI slave and the settings copy sit in the
east of the solver band, next to the state-bank read path.

| target | specification | measured | how |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 952 ps (1.05 GHz) | setup +26.5 ps, hold +26.9 ps (func); extracted, 5% derates, 30 ps uncertainty | sign-off `slack` |
| setup margin at SS, `func` | at least +20 ps | +26.5 ps (release 1.1: +26.3 ps) | sign-off `slack` |
| hold at FF, `func` and `shift` | at least +10 ps | +10.1 ps (release 1.1: +3.6 ps) | sign-off `slack` |
| AXI clock | 1,904 ps, synchronous | timed in the same run | sign-off `slack` |
| scan shift at 100 MHz | no violation | setup +621.1 ps at SS | sign-off `slack` |
| slew, capacitance | Liberty's limits | 287.4 ps worst against 320 ps; 10.7 fF against 23.0 fF | sign-off `electrical` |
| clock-pin slew | 60 ps at TT | 41.0 ps at TT (release 1.1: 34.4 ps); 55.3 ps worst at SS | sign-off `clocks`; `make check-port-skew` |
| pixels per clock | 4 | 4.0 (`bench_pixels_per_cycle`) | bench `workload` |
| pixel rate | 4.14 Gpixel/s | 4.20 Gpixel/s (4 / 0.952 ns) | bench `workload` |
| pixel latency | at most 7 cycles | 5 cycles | bench `workload` |
| cells | about 60,500 (planned 50,000, corrected) | 62,532 after synthesis, 63,649 after routing | sign-off `size`, `placement` |
| hold delay cells | at most 1,000, at most 100 on scan links | 905; **202 on scan links, missed** (release 1.1: 1,938 and 715; 53 in `signoff_07`) | `scripts/hold_buffers.tcl` |
| SRAM macros | 12 | 12, each clocked through its own clock gate | sign-off `macros` |
| utilization | 56% at the floorplan | 56.93% at the floorplan, 58.06% after routing (58.54% in sign-off's count with taps) | `make check-utilization` |
| outline | 1.4:1, fixed at RTL freeze | die 198.396 x 141.750 um, core 195.372 x 139.590 um | sign-off `lock`, `goals` |
| static IR drop | 3% a rail | VDD 2.50% (17.5 mV), VSS 1.77% (12.4 mV) | sign-off `ir` |
| clock network power at TT | at most 4.0 mW | 3.27 mW (release 1.1: 5.33 mW) | sign-off `power` (`clock_power_mw`) |
| power at TT | at most 40.0 mW | 38.64 mW (release 1.1: 41.62 mW), 22.96 mW of it in the macros (typical-only SRAM views) | sign-off `power` |
| DRC, LVS | clean | 0 judged DRC markers; LVS pass, SRAMs as their LEF pins | sign-off `drc`, `lvs` |
| SLVT share | at most 28% | 0% (LVT and RVT only) | `make check-slvt` |
| grid tracks on M6 and M7 | at most 30% each | 26.8% and 26.5% (0.544 um straps, 5.4 um a pair) | `make check-grid-tracks` |
| metal layers | M1 to M7 | no shape on M8, M9 or V7 to V9 in the GDS | `make check-gds-layers` |
| scan chains | 8, one clock each; a clock's chains within 10% | 4 x 1,040 and 3 x 1,041 on `clk_core`, 1 x 853 on `clk_axi`; all shift through in 10,395 cycles | `make check-floorplan`, `check-scan-shift` |
| clock insertion, mean at SS | at most 300 ps each, within 30 ps | `clk_core` 254.6 ps, `clk_axi` 280.9 ps, 26.4 ps apart; 3.4 ps apart at FF (release 1.1: 418.0 and 443.3 ps, 25.3 ps apart) | `make check-port-skew` |
| reset | no unknown control output after reset | 0 of 6,942 samples | `make check-reset-x` |
| mutants | at least 85% (70% in control) | 29 of 30, 19 of 20 in control | sign-off `mutants` |

Closed: every sign-off check and every own check in this run, and every
target of release 1.2 but one.

Missed: at most 100 hold cells on scan links. The release has 202. Three
full attempts at the hold targets each missed one of them: `signoff_07`
had 53 scan-link cells but +6.5 ps of hold at FF, the ECO trial `eco_02`
reached +8.9 ps with 1,130 hold cells, and this run meets hold and the
total count with 202 on scan links. The route stage left 74 of them and
the two ECO rounds added 128, because the ECO now repairs every endpoint
under 12 ps at FF and scan links are the shortest paths. 114 of the 202
sit on the 589 links that join two leaves of the tree. The tree stage
joins the leaves of a chain in falling order of their mean clock arrival,
but such a link shares less of the tree than a link within a leaf, so
less pessimism is removed and the derated skew across it is larger. The
88 others lie within a leaf, whose flops follow each other by location
(`runs/signoff_08.rst`).

Open and thin:

- The `clk_core` and `clk_axi` means lie 26.4 ps apart at SS, against the
  check's 30 ps (release 1.1: 25.3 ps). The tree stage balances the roots
  at FF, where they lie 3.4 ps apart.
- Hold at FF is 0.1 ps over its target, on a path from the `scan_in[4]`
  input. The ECO's second round repaired to 12 ps above zero on its own
  estimate before routing.
- Each pixel input still carries about one hold cell (`runs/signoff_08.rst`).
- The SRAMs are the kit's fakeram views, typical only. Their timing,
  power and drop are estimates.
- Two mutants survive. One holds the core reset at 0 in a state bank's
  clock gate, which its access enable already holds open in reset. The
  other, in the control draw, holds `init_busy | line_event` at 1 in the
  interpolator's vertical enable (`rtl/tce_interp.sv` line 199), which
  clocks the vertical stage on every cycle. Neither has a better test
  yet (`doc/verification.rst`).
- Detailed routing repeats at a fixed thread count: the route stage and
  both ECO rounds of this run repeated the trials on the same inputs to
  the last digit (`runs/route_repeat.rst`, `runs/eco_03.rst`). A
  different result from the same commit, seen once for release 1.1, has
  not been reproduced here.

The RTL changed four times after the freeze at `eced038`, each with its
reason in the specification (RTL freeze and outline). The outline stayed
fixed. Utilization at the floorplan moved from 55.98% to 56.93%, mostly
because the interpolator's column-0 copy added 2,117 cells.

Release 1.1 (`4dea02f`, `signoff_06`) and release 1.0 (`2f2a40e`,
`signoff_04`) also passed sign-off. Their records are in `runs/`.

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
the placed database, holds the placed design to the floorplan and scan
targets with `scripts/check_floorplan.py`, which is first seen to fail on a
bad input, and proves the settings copy's gate against release 1.1
(`make formal-settings-gate`, after its bad enable fails). A clean clone of
`1be0ff7` with an empty HOME passed it (7 passed, 0 failed) in 19 min 16 s
while a full run shared the machine, and one of `8f68fef`, the release 1.2
commit, in 31 min 35 s while the release run built its first stages beside
it. One of `e2e2d0e` took 37 min 15 s on an otherwise idle machine. The
settings gate proof runs beside the other tests and took 2,221 s of that,
so it sets CI's time, well over the 20 minutes that CI aims at.

`make signoff` took 2 h 15 min alone for release 1.0 (`signoff_04`), with
the stages after placement on eight threads. For release 1.1
(`signoff_06`) it took 3 h 4 min on seven cores while another full run
shared the machine, of which the ECO took 50 min, and for release 1.2
(`signoff_08`) 3 h 13 min, of which the two ECO rounds took 74 min.
Routing takes 46 min and sign-off half an hour. It runs outside CI.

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
