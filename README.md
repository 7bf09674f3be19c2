# Quimper-TCE

Quimper-TCE is the panel thermal compensation engine of an 8K OLED TV display
processor. It takes four 10-bit RGB pixels per clock, estimates the drive
power of every 128x128-pixel block, runs a three-pole thermal model with
lateral diffusion and sensor correction over the 60x34 block grid once per
frame, converts block temperatures to per-color gains through a curve table,
and multiplies every subpixel by a bilinearly interpolated gain. It is one
flat block, `tce`, with 12 SRAM macros, closed on ASAP7 with the metal stack
cut to M1 through M7.

**The layout is that of commit `5e3dadb`, run `signoff_10`**
(`runs/signoff_10.rst`). A clean clone with an empty `build/` went through
`make signoff` to a routed GDS and the hand-off views. Sign-off gave
**SIGNOFF PASS** (28 checks passed), and every own check passed but one:
the utilization at the floorplan is 57.10%, 0.1 point over the 56% +- 1
that the floorplan check holds, and `signoff/pending` lists it. Under the
project's rule the block is therefore not signed off until that check
passes. `signoff run signoff/tce.toml` on the same build from commit
`56e1424`, whose later commits change only documents, gave SIGNOFF PASS
with 29 checks, its figures within 2% of those recorded in
`runs/signoff.csv`. The figures below come from `signoff_10`, with release
1.2 (`8f68fef`, run `signoff_08`) beside those that changed.

This layout carries four RTL repairs made after release 1.2, each with a
bench run that failed on release 1.2 and passes now: power sums that
saturate instead of wrapping, converter reads that wait for the solver's
pending update of their block, a row-0 fetch that counts for a frame only
once it has ended (with fetches of an ended frame stopped at the next frame
start), and a north-neighbour copy used only within a frame. The shift
mode now times `scan_en` as a data input, and the ECO runs in three
rounds. The first layout of the repairs, `signoff_09`
(`runs/signoff_09.rst`), failed the crossings and slew checks, which led
to the last two changes.

![Routed layout of commit 5e3dadb](runs/signoff_10.png)

South to north: the eight state banks in face-to-face pairs, the solver band
with the row buffer and curve table, and the pixel band from the west input
pins to the east output pins. The AXI slave and the settings copy sit in the
east of the solver band, next to the state-bank read path.

| target | specification | measured | how |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 952 ps (1.05 GHz) | setup +23.5 ps, hold +30.1 ps (func); extracted, 5% derates, 30 ps uncertainty | sign-off `slack` |
| setup margin at SS, `func` | at least +20 ps | +23.5 ps (release 1.2: +26.5 ps) | sign-off `slack` |
| hold at FF, `func` and `shift` | at least +10 ps | +11.3 ps (release 1.2: +10.1 ps) | sign-off `slack` |
| AXI clock | 1,904 ps, synchronous | timed in the same run | sign-off `slack` |
| scan shift at 100 MHz, `scan_en` timed | no violation | setup +635.0 ps at SS; `scan_en` setup +5,132.8 ps, hold +15.0 ps | sign-off `slack`; OpenSTA reading (`runs/signoff_10.rst`) |
| slew, capacitance | Liberty's limits | 263.9 ps worst against 320 ps; 9.0 fF against 23.0 fF | sign-off `electrical` |
| clock-pin slew | 60 ps at TT | 41.8 ps at TT (release 1.2: 41.0 ps); 54.6 ps worst at SS (`clk_core`; 53.7 ps on `clk_axi`) | sign-off `clocks`; `make check-port-skew` |
| pixels per clock | 4 | 4.0 (`bench_pixels_per_cycle`) | bench `workload` |
| pixel rate | 4.14 Gpixel/s | 4.20 Gpixel/s (4 / 0.952 ns) | bench `workload` |
| pixel latency | at most 7 cycles | 5 cycles | bench `workload` |
| cells | about 60,500 (planned 50,000, corrected) | 62,953 after synthesis, 64,360 after routing (release 1.2: 62,532 and 63,649) | sign-off `size`, `placement` |
| hold delay cells | at most 1,000, at most 100 on scan links | **1,121 and 204, both missed** (release 1.2: 905 and 202) | `scripts/hold_buffers.tcl` |
| SRAM macros | 12 | 12, each clocked through its own clock gate | sign-off `macros` |
| utilization | 56% at the floorplan | **57.10% at the floorplan, missed by 0.1 point** (release 1.2: 56.93%), 58.32% after routing | `make check-utilization`, `check-floorplan` |
| outline | 1.4:1, fixed at RTL freeze | die 198.396 x 141.750 um, core 195.372 x 139.590 um | sign-off `lock`, `goals` |
| static IR drop | 3% a rail | VDD 2.53% (17.7 mV), VSS 1.80% (12.6 mV) | sign-off `ir` |
| clock network power at TT | at most 4.0 mW | 3.24 mW (release 1.2: 3.27 mW) | sign-off `power` (`clock_power_mw`) |
| power at TT | at most 40.0 mW | 38.62 mW (release 1.2: 38.64 mW), 22.96 mW of it in the macros (typical-only SRAM views) | sign-off `power` |
| DRC, LVS | clean | 0 judged DRC markers; LVS pass, SRAMs as their LEF pins | sign-off `drc`, `lvs` |
| SLVT share | at most 28% | 0% (LVT and RVT only) | `make check-slvt` |
| grid tracks on M6 and M7 | at most 30% each | 26.8% and 26.5% (0.544 um straps, 5.4 um a pair) | `make check-grid-tracks` |
| metal layers | M1 to M7 | no shape on M8, M9 or V7 to V9 in the GDS | `make check-gds-layers` |
| scan chains | 8, one clock each; a clock's chains within 10% | 1 x 1,042 and 6 x 1,043 on `clk_core`, 1 x 853 on `clk_axi`; all shift through in 10,395 cycles | `make check-floorplan`, `check-scan-shift` |
| clock insertion, mean at SS | at most 300 ps each, within 30 ps | `clk_core` 253.2 ps, `clk_axi` 273.2 ps, 19.9 ps apart; 0.7 ps apart at FF (release 1.2: 254.6 and 280.9 ps, 26.4 ps apart) | `make check-port-skew` |
| reset | no unknown control output after reset | 0 of 6,942 samples | `make check-reset-x` |
| mutants | at least 85% (70% in control) | 29 of 30, 20 of 20 in control | sign-off `mutants` |

Closed: every sign-off check, and every own check but the utilization.

Missed:

- Utilization at the floorplan, 57.10% against 56% +- 1. The outline was
  sized for 56% from the netlist at the RTL freeze (55.98%) and stays
  fixed. The changes after the freeze raised it to 56.93% in release 1.2,
  and the four repairs add 47 um2 of cells. No cell can be removed without
  removing a function, so the miss stands in `signoff/pending`.
- Hold cells: 1,121 against 1,000, and 204 on scan links against 100
  (release 1.2: 905 and 202). The scan-link count has the causes given for
  release 1.2 (`runs/signoff_08.rst`). The increase sits on the inputs
  of the settings copies from the AXI register file (505 cells between the
  clocks, against 278): the layout of the changed RTL placed those copies
  differently, and the tree stage that clocks them one trunk level early
  was not retuned. The hold cells draw 0.03 mW.

Open and thin:

- A row-1 fetch that runs on into its frame can hold that frame's row-2
  fetch past line 64 when the lines are short, and the row-3 fetch due
  there then replaces it, so node row 2 keeps its slot's earlier gains
  (design review P6). Release 1.2 behaves the same. The specification
  states it, and no bench run covers it.
- With `WIDTH` 7680 and one-beat lines for many block rows, fetches fall
  behind by about 5 cycles a row and are replaced from about row 22 on,
  and a width change between frames can complete a row while the solver
  still works on the one before. Both were found by reasoning and have not
  been run (`doc/verification.rst`).
- Hold at FF is 1.3 ps over its target, on an AXI address input.
- Each pixel input still carries about one hold cell.
- The SRAMs are the kit's fakeram views, typical only. Their timing,
  power and drop are estimates.
- One mutant survives in the general draw: the core reset held at 0 in a
  state bank's clock gate, which its access enable already holds open in
  reset. A draw on `84bd1d3` also left the interpolator's vertical enable
  held at 1 (`rtl/tce_interp.sv` line 199) in control. Neither has a better
  test (`doc/verification.rst`).
- Detailed routing repeats at a fixed thread count: `signoff_10` repeated
  `signoff_09` to the last digit up to the second ECO round, and the trial
  of the third round.

The RTL changed eight times after the freeze at `eced038`, each with its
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
generator's output, runs `signoff run signoff/tce.toml --only
lock,design,bench,coverage,mutants`, builds the flow through placement (kit,
synthesis, floorplan, power grid, placement), runs `signoff run --early` on
the placed database, holds the placed design to the floorplan and scan
targets with `scripts/check_floorplan.py`, which is first seen to fail on a
bad input, and proves the settings copy's gate against release 1.1
(`make formal-settings-gate`, after its bad enable fails). A clean clone of
`56e1424` with an empty HOME passed it (7 passed, 0 failed) in 7 min 57 s
while a sign-off run shared the machine. One of `79b47d4` took 16 min 46 s
beside the `signoff_09` run. The settings gate proof and the bench,
coverage and mutant checks run beside the flow and set the time.

`make signoff` runs the stages after placement on eight threads. It took
1 h 26 min for `signoff_10`, of which routing took 19 min, the three ECO
rounds 32 min and sign-off 19 min. Release 1.2's run took 3 h 13 min on
an earlier, slower machine. It runs outside CI.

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
