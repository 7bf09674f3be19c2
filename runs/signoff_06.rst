Release 1.1: run signoff_06
===========================

Release 1.1 of ``tce`` is commit ``4dea02f``. We cloned that commit into
an empty checkout, pointed ``build/`` at an empty folder and ran ``make
signoff SIGNOFF_FLAGS=--record`` with an empty HOME. Make built the kit,
synthesis, floorplan, grid, placement, tree, routing, ECO, final layout
and hand-off views, ran ``signoff run signoff/tce.toml`` on them, then the
project's own checks. It ended without error after 3 h 4 min. The run
shared the machine with ``signoff_05`` and was held to seven cores, so
its stage times are longer than a run alone would take. This record, the
README, the integration notes and ``runs/signoff.csv`` were written
afterwards, in later commits, from that build.

.. image:: signoff_06.png

Verdict: **SIGNOFF PASS** (``signoff 1.6d``), with 28 checks passed and
``signoff/pending`` empty. Six checks had nothing to judge: ``frozen``
(no frozen table), ``antenna`` (the kit has no antenna rules), ``rebuilt``
(no committed view is named), ``levels`` (no macro is a hardened block),
``faults`` (no planted fault is listed) and ``record`` (written, not
compared, with ``--record``).

Changes since release 1.0
-------------------------

- clock tree: each gated branch is balanced to its clock's ungated
  registers, not to the mean of all registers (``runs/cts_04.rst``)
- ECO: it counts SS endpoints under +20 ps, repairs setup by sizing with a
  22 ps margin, and lets a clock buffer keep 10 ps of hold at FF instead
  of 20 (``runs/eco_01.rst``); each routing attempt runs in a session of
  its own

Stages
------

======  =======  ===================================================================
stage   minutes  figures (flow's own timing; SS setup, FF hold)
======  =======  ===================================================================
synth   3        62,521 cells
place   12       56.94% utilization, peak bin 67%; setup -13.1 ps, hold -10.3 ps
                 (placement parasitics), as in release 1.0
cts     11       51 buffers in front of 24 clock gates; 8 root buffers on
                 ``clk_axi`` bring its mean arrival within 9.6 ps of
                 ``clk_core``'s; 935 hold cells; setup -2.1 ps, hold +0.1 ps
                 (placement parasitics)
route   60       global route 19.18% of capacity, no overflow; 7 slew nets (13
                 buffers), 443 resized, 1,003 hold cells; detailed route from
                 18,941 violations to 0 in 48 min; extracted setup +15.5 ps,
                 hold +3.7 ps; 65,402 cells
eco     50       4 endpoints under +20 ps and one net of 28 loads over the slew
                 limit (338 ps); 2 buffers on that net, 4 cells resized (1 up,
                 3 faster threshold), no clock buffer, no hold cell; 384 nets
                 routed again in two attempts (below); setup +26.3 ps, hold
                 +3.6 ps; 65,404 cells
final   2        GDS, DEF, netlist, SPEF under each corner's name
views   6        Liberty at SS, TT and FF (one session each), LEF, mode SDCs
signoff 33       SIGNOFF PASS
own     5        all pass (below)
======  =======  ===================================================================

The ECO's record (``eco_changes.txt``):

::

    eco: 4 endpoints missed, 28 pins over a limit, 6 cells changed, 384 nets routed again (incremental), 2988 s
    eco: router attempt 1: 1140 violations after the first iteration, stop
    eco: router attempt 2: 1155 violations after the first iteration, routed

The first attempt stopped with DRT-1231 on a pin of ``net5104``, a net
whose wires had been kept. The second, in a fresh session with that
net's wires gone too, routed to 0 violations in 19 min. Neither attempt
routed the whole layout again.

The pictures of the layout's routing congestion and cell density are
``signoff_06_congestion.png`` and ``signoff_06_density.png``. The densest
routing lies in the solver band above the state banks. The bins have no
overflow.

Timing
------

Sign-off's slack (extracted parasitics, 5% derates, 30 ps of setup and
10 ps of hold uncertainty), in ps:

=====  ======  ======  ======  ======  ======  ======
mode   SS      SS      TT      TT      FF      FF
       setup   hold    setup   hold    setup   hold
=====  ======  ======  ======  ======  ======  ======
func   +26.3   +24.0   +272.7  +13.9   +319.0  +3.6
shift  +462.0  +24.0   +586.7  +13.9   +655.6  +3.6
=====  ======  ======  ======  ======  ======  ======

- worst setup at SS: ``u_pixel_in.s1_data[101]`` to
  ``u_power_est.square[10][16]`` (the squarer)
- worst hold at FF: ``u_power_est.write7`` to the write enable of the
  power-sum memory
- slew 281.5 ps worst at SS against 320, capacitance 8.3 fF worst against
  23.0; port skew 17.8 ps on ``clk_core`` (limit 47.6) and 20.2 ps on
  ``clk_axi`` at SS; clock slew 34.4 ps at TT (limit 60)
- shift setup at SS fell by 52 ps from release 1.0, on the path from the
  ``rst_axi_n`` input to its synchronizer. The input's budget counts from
  an AXI register clock, which now arrives about 50 ps later

The flow's own extraction at the end of the ECO gave the same setup and
hold figures at SS and FF as sign-off.

Before and after
----------------

=============================  =============  =============
figure                         ``signoff_04``  ``signoff_06``
=============================  =============  =============
setup at SS, func              +4.9 ps        +26.3 ps
hold at FF                     +1.7 ps        +3.6 ps
setup at the tree stage        -28.0 ps       -2.1 ps
hold cells (tree, route)       1,438, 860     935, 1,003
hold cells in all              2,298          1,938
cells after routing            65,793         65,404
insertion at SS, ``clk_core``  376.5 ps       418.0 ps
insertion at SS, ``clk_axi``   391.5 ps       443.3 ps
clock power at TT              5.21 mW        5.33 mW
total power at TT              41.54 mW       41.62 mW
port skew at SS, ``clk_core``  43.5 ps        17.8 ps
=============================  =============  =============

The balanced tree costs 41 to 52 ps of insertion and 0.12 mW of clock
power, and removes 360 hold cells and most of the skew that the squarer
paths and the port registers saw. The hold cell count is from the
databases. The route stage's log says "Inserted 592 hold buffers",
which does not match the 1,003 delay cells that its database gained.

Power and drop
--------------

Sign-off's ``power`` check gave 41.62 mW at TT on the ``workload`` run:
22.96 mW in the macros, 5.33 mW in the clock network and 1.59 mW of
leakage. The macro figures rest on typical-only SRAM views, so they are
estimates. Static drop, with the 12 feed points of each rail:

====  ======  ========  ==========================================
rail  drop    mV        worst point
====  ======  ========  ==========================================
VDD   2.73%   19.1      output buffer ``output4797`` (196.6, 125.0 um),
                        on the east edge
VSS   1.85%   13.0      macro clock buffer ``clkfeed5149`` (95.7,
                        77.8 um), above the state banks
====  ======  ========  ==========================================

Size
----

- Cells: 62,521 after synthesis and 65,404 placed after routing. The cell
  area is 9,222.6 um2 and the macro area 6,830.8 um2.
- Utilization: 56.94% at the floorplan and 58.86% after routing, by
  ``make check-utilization``. Sign-off counts taps too and gives 59.35%.
- Hold cells: 1,938 HB4xp67, 935 from the tree stage and 1,003 from the
  route stage.

The two results
---------------

Both ran in ``make signoff`` on the released database and GDS. Each was
first seen to fail on its bad case in the same ``make``:

::

    grid tracks M6 26.8% (585.0 of 2181.1 tracks, 52 straps), M7 26.5% (810.0 of 3052.7 tracks, 72 straps) in build/final/tce.odb, cap 30%
    GDS layers 0 shapes on M8, M9, V7, V8, V9 in build/final/tce.gds (top cell tce, 145 cells)

The grid is unchanged from release 1.0, so the track figures are the same
(``runs/signoff_04.rst`` gives the counting rule).

Own checks
----------

Each was first seen to fail on its bad case in the same ``make``:

- SLVT share 0.0% (0 of 65,404 cells), cap 28%
- reset X: 0 of 6,942 samples unknown in 700 core cycles
- clock trees at SS: ``clk_core`` 418.0 ps (348.4 to 452.0, 7,293 sinks,
  port registers 420.4), ``clk_axi`` 443.3 ps (419.1 to 453.8, 852 sinks,
  port registers 422.1), 25.3 ps apart. At FF: 217.2 ps (178.8 to 243.1,
  port registers 221.8) and 237.3 ps (229.5 to 242.1, port registers
  231.9), 20.1 ps apart. Limit 30 ps
- scan shift: all 8 chains pass in 10,383 ``clk_core`` cycles
- floorplan: 56.94%, 12 macros, 388 pins on their sides and layers,
  chains of 7 x 1,040 on ``clk_core`` (one of 1,041) and 1 x 852 on
  ``clk_axi``, each clock within 10% of its mean
- utilization: 56.94% at the floorplan, 58.86% after routing, same core
  outline

The two clock means are 25.3 ps apart at SS against the check's 30 ps,
where release 1.0 had 15.0 ps. The tree stage set them 9.6 ps apart on
placement parasitics, and routing moved ``clk_axi`` later.

Hand-off views
--------------

``make views`` wrote the three Liberty views, each in a session with only
its own corner loaded, from an SDC without the clock ports' driving
cells, and ``tce.lef`` with obstructions on M1 to M7 only.
``scripts/read_views.tcl`` read them back (``VIEWS_DIR=build/final``).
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
      ^ -> ^ 534.58:534.58:392.08:392.08:309.55:309.55
      ^ -> v 539.68:539.68:393.10:393.10:309.41:309.41
    clk_core -> pi_valid setup
      ^ -> ^ -192.12:-192.12:-160.60:-160.60:-140.10:-140.10
      ^ -> v -177.50:-177.50:-151.53:-151.53:-135.74:-135.74
    clk_core -> pi_valid hold
      ^ -> ^ 225.92:225.92:182.22:182.22:156.56:156.56
      ^ -> v 215.70:215.70:176.88:176.88:158.27:158.27

The hold arc of ``pi_valid`` at SS grew from 142.0 ps in release 1.0 to
225.9 ps, and its setup arc from -101.7 to -192.1 ps. The ``clk_core``
tree is 41 ps longer, and we have not traced how much of the rest comes
from the hold cells on the input path. The chip top reads these arcs from
the views.

Release bars
------------

After the run we ran ``signoff run signoff/tce.toml --release -j 8 --out
build/signoff_release`` on the same build folder, from the same checkout
with this run's ``runs/signoff.csv``. Its last line:

::

    SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``release: true`` and no check left out. ``record`` was
judged this time: 17 of 17 figures lie within 2% of ``runs/signoff.csv``.

What was not run or not checked
-------------------------------

- Sign-off's DRC deck ran on 60 of the die's 300 windows (its default
  draw). 77,652 markers in 13 rules that stock blocks also break were not
  judged.
- ASAP7 has no LVS deck. Sign-off traced the GDS metal and vias to the
  cells' pins and extracted no devices.
- The SRAMs are black boxes (their LEF pins). Their timing and power come
  from typical-only views, so the paths through them, the power and the
  drop are estimates.
- The workload's activity comes from a simulation without cell delays, so
  glitch power is left out.
- The hold cells were classified by path class afterwards
  (``runs/hold_01.rst``), but not timed one by one.
- Hold at FF is +3.6 ps, and the clock means are 25.3 ps apart against
  30.
