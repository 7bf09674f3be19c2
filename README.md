# Quimper-TCE

Quimper-TCE is the panel thermal compensation engine of an 8K OLED TV display
processor. It takes four 10-bit RGB pixels per clock, estimates the drive
power of every 128x128-pixel block, runs a three-pole thermal model with
lateral diffusion and sensor correction over the 60x34 block grid once per
frame, converts block temperatures to per-color gains through a curve table,
and multiplies every subpixel by a bilinearly interpolated gain. It is one
flat block, `tce`, with 12 SRAM macros, closed on ASAP7 with the metal stack
cut to M1 through M7.

**The layout is that of commit `291fae3`, run `signoff_14`**
(`runs/signoff_14.rst`). A clean clone with an empty `build/` went through
`make signoff` to a routed GDS and the hand-off views. Sign-off gave
**SIGNOFF PASS** (27 checks passed), and every own check passed but one:
the utilization at the floorplan is 57.34%, 0.34 point over the 56% +- 1
that the floorplan check holds, and `signoff/pending` lists it. Under the
project's rule the block is therefore not signed off until that check
passes. The hold cells also miss their target (below). The commits after
`291fae3` change documents, run records and tests, not the RTL or a flow
script. `signoff run signoff/tce.toml` on the same build from commit
`7df0035` gave SIGNOFF PASS with 28 checks, its figures within 2% of those
recorded in `runs/signoff.csv`. Commit `7c39f66` added the bench run
`temperature_clamp` and a step that runs the bench at four solver lanes;
on it the lock, design, bench, coverage and mutant checks of `signoff run`
passed in `make test`, and the later checks were not run again. The
figures below come from `signoff_14`, with `signoff_12` (commit `83aa85f`)
beside those that changed.

This layout carries one RTL repair made after `signoff_12`, with two bench
runs that fail on the RTL of `83aa85f` and pass now: a row of four columns
or fewer that waits for the solver keeps its power sums, because every
block row that starts within 128 cycles of its completion takes the other
set of entries, and a wider row then moves columns 0 to 3 out of its way.
The first layout of that RTL, `signoff_13` (`runs/signoff_13.rst`), failed
sign-off on two flow faults, which `291fae3` mends: a scan chain ended on a
reset synchronizer behind its port buffer, and the ECO could not see a
long scan-enable net over the slew limit, which it now gives a repeater.

![Routed layout of commit 291fae3](runs/signoff_14.png)

South to north: the eight state banks in face-to-face pairs, the solver band
with the row buffer and curve table, and the pixel band from the west input
pins to the east output pins. The AXI slave and the settings copy sit in the
east of the solver band, next to the state-bank read path.

| target | specification | measured | how |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 952 ps (1.05 GHz) | setup +33.7 ps, hold +28.9 ps (func); extracted, 5% derates, 30 ps uncertainty | sign-off `slack` |
| setup margin at SS, `func` | at least +20 ps | +33.7 ps (`signoff_12`: +28.3 ps) | sign-off `slack` |
| hold at FF, `func` and `shift` | at least +10 ps | +11.2 ps | sign-off `slack` |
| AXI clock | 1,904 ps, synchronous | timed in the same run | sign-off `slack` |
| scan shift at 100 MHz, `scan_en` timed | no violation | setup +634.8 ps at SS | sign-off `slack` |
| slew, capacitance | Liberty's limits | 284.6 ps worst against 320 ps; 15.3 fF against 23.0 fF (at SS) | sign-off `electrical` |
| clock-pin slew | 60 ps at TT | 43.0 ps at TT (`signoff_12`: 40.3 ps); 62.8 ps worst at SS on `clk_core`, 52.9 ps on `clk_axi` (`signoff_12`: 55.0 and 55.2 ps) | sign-off `clocks`; `make check-port-skew` |
| pixels per clock | 4 | 4.0 (`bench_pixels_per_cycle`) | bench `workload` |
| pixel rate | 4.14 Gpixel/s | 4.20 Gpixel/s (4 / 0.952 ns) | bench `workload` |
| pixel latency | at most 7 cycles | 5 cycles | bench `workload` |
| cells | about 60,500 (planned 50,000, corrected) | 63,487 after synthesis, 64,753 after routing (`signoff_12`: 63,310 and 64,448) | sign-off `size`, `placement` |
| hold delay cells | at most 1,000, at most 100 on scan links | **1,144 and 232, both missed** (`signoff_12`: 1,018 and 164) | `scripts/hold_buffers.tcl` |
| SRAM macros | 12 | 12, each clocked through its own clock gate | sign-off `macros` |
| utilization | 56% at the floorplan | **57.34% at the floorplan, missed by 0.34 point** (`signoff_12`: 57.32%), 59.00% after routing | `make check-utilization`, `check-floorplan` |
| outline | 1.4:1, fixed at RTL freeze | die 198.396 x 141.750 um, core 195.372 x 139.590 um | sign-off `lock`, `goals` |
| static IR drop | 3% a rail | VDD 2.48% (17.4 mV), VSS 1.80% (12.6 mV) | sign-off `ir` |
| clock network power at TT | at most 4.0 mW | 3.34 mW (`signoff_12`: 3.33 mW) | sign-off `power` (`clock_power_mw`) |
| power at TT | at most 40.0 mW | 38.73 mW (`signoff_12`: 38.71 mW), 22.96 mW of it in the macros (typical-only SRAM views) | sign-off `power` |
| DRC, LVS | clean | 0 judged DRC markers; LVS pass, SRAMs as their LEF pins | sign-off `drc`, `lvs` |
| SLVT share | at most 28% | 0% (LVT and RVT only) | `make check-slvt` |
| grid tracks on M6 and M7 | at most 30% each | 26.8% and 26.5% (0.544 um straps, 5.4 um a pair) | `make check-grid-tracks` |
| metal layers | M1 to M7 | no shape on M8, M9 or V7 to V9 in the GDS | `make check-gds-layers` |
| scan chains | 8, one clock each; a clock's chains within 10% | 6 x 1,053 and 1 x 1,054 on `clk_core`, 1 x 853 on `clk_axi`; all shift through in 10,395 cycles | `make check-floorplan`, `check-scan-shift` |
| clock insertion, mean at SS | at most 300 ps each, within 30 ps | `clk_core` 262.4 ps, `clk_axi` 272.7 ps, 10.3 ps apart; 9.1 ps apart at FF (`signoff_12`: 252.3 and 275.7 ps, 23.4 ps apart) | `make check-port-skew` |
| reset | no unknown control output after reset | 0 of 6,942 samples | `make check-reset-x` |
| mutants | at least 85% (70% in control) | 29 of 30, 18 of 20 in control | sign-off `mutants` |

Closed: every sign-off check, and every own check but the utilization.

Missed:

- Utilization at the floorplan, 57.34% against 56% +- 1. The outline was
  sized for 56% from the netlist at the RTL freeze (55.98%) and stays
  fixed. The changes after the freeze raised it to 57.32% in `signoff_12`,
  and the power-sum window adds 2.5 um2 of cells after synthesis. No cell
  can be removed without removing a function, so the miss stands in
  `signoff/pending`.
- Hold cells: 1,144 against 1,000, and 232 on scan links against 100
  (`signoff_12`: 1,018 and 164). The tree stage left `clk_core` 9.1 ps
  later than `clk_axi` at FF, where `signoff_12` had 0.9 ps, because a
  fourth root buffer on `clk_axi` would have put that clock 32.4 ps behind
  at SS. The crossings into `clk_core` therefore took 284 cells (191) and
  the `clk_core` registers 419 (274), while the pixel inputs took 126 (239)
  and the SRAM inputs 37 (105). The scan-link count has the causes given
  for release 1.2 (`runs/signoff_08.rst`). The miss stands in
  `signoff/pending` (`runs/signoff_14.rst`).

Open and thin:

- Every node row of a frame is in place before its first use when the
  frame lasts at least 2CR + 256 cycles (4,336 at `WIDTH` 7680 and
  `HEIGHT` 4352). A frame of mostly one-beat lines can be shorter, and the
  curve table's single port then cannot keep up: a fetch can still wait
  when its row is first used, and the oldest of three waiting fetches is
  dropped. The specification states it. The bound rests on a cycle model of
  the queue and the bench runs, not on a proof.
- The drop of a waiting fetch without `CURVE_LOCK`, and the frame-start
  drops, are checked by the unit bench of the gain path, not by a top-level
  run (`doc/verification.rst`).
- The SRAMs are the kit's fakeram views, typical only. Their timing,
  power and drop are estimates.
- Three mutants survive: the core reset held at 0 in a state bank's clock
  gate, which its access enable already holds open in reset, a term of the
  converter's `keep_running` held at 1, which is equivalent because fetches
  start in the order in which they fall due, and the interpolator's
  vertical enable held at 1 (`rtl/tce_interp.sv` line 199), which the
  control draw takes again on this RTL and which has no better test
  (`doc/verification.rst`).
- The worst clock-pin slew at SS is 62.8 ps on `clk_core`. Sign-off holds
  clock-pin slew to 60 ps at TT only, where the worst pin reads 43.0 ps,
  and no constraint limits the slew on clock paths.

The RTL changed eleven times after the freeze at `eced038`, each with its
reason in the specification (RTL freeze and outline). The outline stayed
fixed.

Release 1.2 (`8f68fef`, `signoff_08`), release 1.1 (`4dea02f`,
`signoff_06`) and release 1.0 (`2f2a40e`, `signoff_04`) passed sign-off.
Their records are in `runs/`.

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
generator's output, runs every bench entry at four solver lanes (sign-off
runs the default of two), runs `signoff run signoff/tce.toml --only
lock,design,bench,coverage,mutants`, builds the flow through placement (kit,
synthesis, floorplan, power grid, placement), runs `signoff run --early` on
the placed database, holds the placed design to the floorplan and scan
targets with `scripts/check_floorplan.py`, which is first seen to fail on a
bad input, and proves the settings copy's gate against release 1.1
(`make formal-settings-gate`, after its bad enable fails). A clean clone of
`ad058db` with an empty HOME passed it (8 passed, 0 failed) in 8 min 41 s,
with the four-lane bench step in 24 s and the floorplan check in 10 s. The settings gate proof and the bench,
coverage and mutant checks run beside the flow and set the time.

`make signoff` runs the stages after placement on eight threads. It took
1 h 29 min for `signoff_14`, of which routing took 17 min, the three ECO
rounds 32 min and sign-off 21 min. It runs outside CI.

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
