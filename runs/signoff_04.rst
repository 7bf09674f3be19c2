Release 1.0: run signoff_04
===========================

Release 1.0 of ``tce`` is commit ``2f2a40e``. We cloned that commit into
an empty checkout, pointed ``build/`` at an empty folder and ran ``make
signoff SIGNOFF_FLAGS=--record`` with an empty HOME. Make built the kit,
synthesis, floorplan, grid, placement, tree, routing, ECO, final layout
and hand-off views, ran ``signoff run signoff/tce.toml`` on them, then the
project's own checks. It ended without error after 2 h 15 min. The views
below come from this build. This record, the README, the integration notes
and ``runs/signoff.csv`` were written afterwards, in later commits, from
that build.

.. image:: signoff_04.png

Verdict: **SIGNOFF PASS** (``signoff 1.6d``), with 28 checks passed and
``signoff/pending`` empty. Six checks had nothing to judge: ``frozen``
(no frozen table), ``antenna`` (the kit has no antenna rules), ``rebuilt``
(no committed view is named), ``levels`` (no macro is a hardened block),
``faults`` (no planted fault is listed) and ``record`` (written, not
compared, with ``--record``).

``signoff run signoff/tce.toml --release`` on the same build also gave
SIGNOFF PASS, with 29 checks passed (`Release bars`_).

Changes since ``signoff_03``
----------------------------

- route stage: slew and capacitance repaired to 85% of Liberty's limits on
  the global route's parasitics, setup repaired with a 12 ps margin and
  hold with 11 ps (0 and 8 ps before)
- ECO stage: it also counts slew and capacitance misses, repairs setup
  with 3 ps, and gives a register that setup repair leaves short one clock
  buffer (``flow/useful_skew.tcl``). Its record gives each router
  attempt's violations after the first iteration
- constraints: the ports of scan chain 7 count from ``clk_axi``; every
  port budget gives its reason in a comment
- views: the Liberty area is the outline's; the abstract obstructs M1 to
  M7 and no implant layer

In this run the route stage left no endpoint and no pin over a limit, so
the ECO changed nothing (``eco_changes.txt``: "0 endpoints missed, 0 pins
over a limit, 0 cells changed, 0 nets routed again (none), 71 s"). Its
repair, clock-buffer and routing steps therefore did not run here. The
repair and clock-buffer steps ran once, before this run, on the
``signoff_03`` route database, up to the point where routing begins. There,
the ECO found 4 endpoints and 9 slew or capacitance pins. ``repair_design``
put 3 buffers on 2 nets, and setup repair left the squarer endpoint
``u_power_est.square[10][16]`` at -1.5 ps. The clock buffer then took it
to +19.0 ps with 26.0 ps of delay. Its launched paths went from 125.9 to
102.9 ps and its held paths from 52.4 to 41.2 ps. Hold repair added 16
cells. All of these figures are on the route stage's extraction and were
not routed.

Stages
------

======  =======  ===================================================================
stage   minutes  figures (flow's own timing; SS setup, FF hold)
======  =======  ===================================================================
synth   2        62,521 cells
place   10       56.94% utilization, peak bin 67%; setup -13.1 ps, hold -10.3 ps
                 (placement parasitics); 203 input and 171 output buffers
cts     10       1,438 hold cells; 6 root buffers on ``clk_axi`` bring its mean
                 arrival within 0.2 ps of ``clk_core``'s (placement
                 parasitics); setup -28.0 ps, hold +0.7 ps
route   61       global route 19.18% of capacity, no overflow; 8 slew nets (16
                 buffers), 108 setup buffers, 466 resized, 860 hold cells; detailed
                 route from 19,280 violations to 0 in 47 min; extracted setup
                 +4.9 ps, hold +1.7 ps; 65,793 cells
eco     4        nothing to repair (71 s of it after loading)
final   2        GDS, DEF, netlist, SPEF under each corner's name
views   5        Liberty at SS, TT and FF (one session each), LEF, mode SDCs
signoff 31       SIGNOFF PASS
own     9        all pass (below)
======  =======  ===================================================================

The final flow pictures of the layout's routing congestion and cell
density are ``signoff_04_congestion.png`` and ``signoff_04_density.png``.
The densest routing lies in the solver band above the state banks. The
bins have no overflow.

Timing
------

Sign-off's slack (extracted parasitics, 5% derates, 30 ps of setup and
10 ps of hold uncertainty), in ps:

=====  ======  ======  ======  ======  ======  ======
mode   SS      SS      TT      TT      FF      FF
       setup   hold    setup   hold    setup   hold
=====  ======  ======  ======  ======  ======  ======
func   +4.9    +22.6   +264.0  +11.8   +315.2  +1.7
shift  +514.0  +22.6   +626.4  +11.8   +688.1  +1.7
=====  ======  ======  ======  ======  ======  ======

- worst setup at SS: ``u_solver.u_state_store.word_bank_d2[0]`` to
  ``u_core_config.win_rdata[3]`` (a state-bank window read into the
  settings copy)
- worst hold at FF: ``u_solver.read_col[0]`` to the address pin of the
  previous-row memory
- slew 313 ps worst at SS against 320, capacitance 8.2 fF worst against
  23.0; port skew 43.5 ps on ``clk_core`` (limit 47.6) and 20.2 ps on
  ``clk_axi`` at SS; clock slew 34.5 ps at TT (limit 60)

The setup margin at SS is 4.9 ps, under the 20 ps that ``signoff_01`` had.
The hold margin at FF is 1.7 ps, against 2.1 ps in ``signoff_03``.

Power and drop
--------------

Sign-off's ``power`` check gave 41.54 mW at TT on the ``workload`` run:
22.96 mW in the macros, 5.21 mW in the clock network and 1.59 mW of
leakage. The macro figures rest on typical-only SRAM views, so they are
estimates. Static drop, with the 12 feed points of each rail:

====  ======  ========  ==========================================
rail  drop    mV        worst point
====  ======  ========  ==========================================
VDD   2.73%   19.1      output buffer ``output4797`` (196.6, 125.0 um),
                        on the east edge
VSS   1.83%   12.8      power-sum memory (8.8, 83.8 um)
====  ======  ========  ==========================================

Size
----

- Cells: 62,521 after synthesis and 65,793 placed after routing. The cell
  area is 9,263.1 um2 and the macro area 6,830.8 um2.
- Utilization: 56.94% at the floorplan and 59.01% after routing, by
  ``make check-utilization``. Sign-off counts taps too and gives 59.50%.
- Hold cells: 2,298 HB4xp67 (234.5 um2), of which 1,438 come from the tree
  stage and 860 from the route stage. ``signoff_03`` had 1,776. The larger
  hold margin at global route (11 ps against 8) added 539 cells in the
  route stage, and left no hold endpoint for the ECO.

The two results
---------------

Both ran in ``make signoff`` on the released database and GDS. Each was
first seen to fail on its bad case:

::

    grid tracks M6 37.0% (112.5 of 303.8 tracks, 10 straps), M7 25.9% (78.8 of 303.8 tracks, 7 straps) in tests/cases/grid_tracks_bad/grid.def, cap 30%, miss own-grid-tracks
    grid tracks M6 26.8% (585.0 of 2181.1 tracks, 52 straps), M7 26.5% (810.0 of 3052.7 tracks, 72 straps) in build/final/tce.odb, cap 30%
    GDS layers 1 on M8 in build/own_checks/gds_layers_bad.gds (top cell gds_layers_bad), miss own-gds-layers
    GDS layers 0 shapes on M8, M9, V7, V8, V9 in build/final/tce.gds (top cell tce, 146 cells)

The grid-track report counts a track as taken wherever a minimum-width
signal wire on it would break the spacing to a supply strap. The spacing
comes from the layer's spacing table for the strap's width and run
length. The share is the taken length across the core over the core's
span, in track pitches. The straps on both layers are 0.544 um wide, with
one VDD and one VSS strap in each 5.4 um pitch (``flow/grid.tcl``):

=====  ===========  ==========  ============  ======  ===============
layer  direction    width (um)  pitch a pair  straps  tracks taken
=====  ===========  ==========  ============  ======  ===============
M6     horizontal   0.544       5.4 um        52      585.0 of 2,181.1
M7     vertical     0.544       5.4 um        72      810.0 of 3,052.7
=====  ===========  ==========  ============  ======  ===============

Own checks
----------

Each was first seen to fail on its bad case in the same ``make`` (the
lines ending in "miss"):

- SLVT share 0.0% (0 of 65,793 cells), cap 28%
- reset X: 0 of 6,942 samples unknown in 700 core cycles (the bad case
  had 693)
- clock trees at SS: ``clk_core`` 376.5 ps (316.6 to 425.1, 7,293 sinks,
  port registers 390.9), ``clk_axi`` 391.5 ps (367.2 to 401.9, 852 sinks,
  port registers 370.1), 15.0 ps apart. At FF: 195.1 ps (165.0 to 222.6,
  port registers 205.4) and 208.5 ps (200.5 to 213.3, port registers
  202.9), 13.4 ps apart. Limit 30 ps
- scan shift: all 8 chains pass in 10,383 ``clk_core`` cycles
- floorplan: 56.94%, 12 macros, 388 pins on their sides and layers,
  chains of 7 x 1,040 on ``clk_core`` (one of 1,041) and 1 x 852 on
  ``clk_axi``, each clock within 10% of its mean
- utilization: 56.94% at the floorplan, 59.01% after routing, same core
  outline

Hand-off views
--------------

``make views`` wrote ``tce_SS.lib``, ``tce_TT.lib`` and ``tce_FF.lib``,
each in an OpenROAD session with only its own corner loaded, from an SDC
without the clock ports' driving cells. It also wrote ``tce.lef``, whose
obstructions lie on M1 to M7 only (four implant layers dropped), and the
two mode SDCs with resolved budget registers. ``make final`` wrote
``tce.gds``, ``tce.def``, ``tce.v``, ``tce.odb`` and one SPEF under each
corner's name.

We read them back once with ``scripts/read_views.tcl``
(``VIEWS_DIR=build/final``). The script reads the seven-layer technology
LEF of this build and ``tce.lef`` into OpenROAD, places the block in a die
30 um wider on each side, and reads the three Liberty views with OpenSTA.
Its log, less the banner:

::

    [INFO ODB-0227] LEF file: build/kit/asap7_tech_7m.lef, created 24 layers, 6 vias
    [INFO ODB-0227] LEF file: build/final/tce.lef, created 1 library cells
    read_views: master tce, class BLOCK, 198.396 x 141.750 um, 388 signal pins, supply pins VSS, VDD
    read_views: die (0, 0) to (258.396, 201.750) um
    read_views: instance u_tce, master tce, PLACED, R0 at (30.000, 30.000) to (228.396, 171.750) um, 390 pins
    read_views: tce_SS.lib, library tce_SS, cell tce, area 28122.6 um2, 390 pin bits
    read_views: tce_TT.lib, library tce_TT, cell tce, area 28122.6 um2, 390 pin bits
    read_views: tce_FF.lib, library tce_FF, cell tce, area 28122.6 um2, 390 pin bits
    read_views: arcs in ps at SS, TT, FF, each early:late, po_valid load 5 fF
    clk_core -> po_valid Reg Clk to Q
      ^ -> ^ 532.65:532.65:390.46:390.46:307.93:307.93
      ^ -> v 538.14:538.14:391.50:391.50:307.79:307.79
    clk_core -> pi_valid setup
      ^ -> ^ -101.73:-101.73:-98.72:-98.72:-93.75:-93.75
      ^ -> v -63.99:-63.99:-77.18:-77.18:-82.20:-82.20
    clk_core -> pi_valid hold
      ^ -> ^ 142.04:142.04:124.21:124.21:112.68:112.68
      ^ -> v 107.78:107.78:105.96:105.96:107.18:107.18

The paths are shortened to the build folder. This read-back is not a
check of the block's timing, which sign-off judges on the flat layout.

Release bars
------------

After the run we ran ``signoff run signoff/tce.toml --release -j 8 --out
build/signoff_release`` on the same build folder, from the same checkout
with this run's ``runs/signoff.csv``. Its last line:

::

    SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``release: true`` and no check left out. ``record`` was
judged this time: 19 of 19 figures lie within 2% of ``runs/signoff.csv``.

What was not run or not checked
-------------------------------

- The ECO's repair, clock-buffer and routing steps did not run in this
  run, which needed none. Its routing after a DRT-1231 stop has been seen
  only in ``signoff_03``.
- Sign-off's DRC deck ran on 60 of the die's 300 windows (its default
  draw). 77,668 markers in 13 rules that stock blocks also break were not
  judged.
- ASAP7 has no LVS deck. Sign-off traced the GDS metal and vias to the
  cells' pins and extracted no devices.
- The SRAMs are black boxes (their LEF pins). Their timing and power come
  from typical-only views, so the paths through them, the power and the
  drop are estimates.
- The workload's activity comes from a simulation without cell delays, so
  glitch power is left out.
- The register-to-register hold cells were located (``runs/hold_01.rst``)
  but not timed one by one.
- The setup margin of 4.9 ps at SS is thin. A layout from another commit
  may need the ECO's repair or its clock buffer.
