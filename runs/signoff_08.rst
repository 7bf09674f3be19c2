Release 1.2: run signoff_08
===========================

Release 1.2 of ``tce`` is commit ``8f68fef``. We cloned that commit into
an empty checkout, pointed ``build/`` at an empty folder and ran ``make
signoff SIGNOFF_FLAGS=--record`` with an empty HOME. It ended without
error after 3 h 13 min. A CI check of the same commit shared the machine
for its first 32 minutes. This record, the README, the integration notes and
``runs/signoff.csv`` were written afterwards, in later commits, from that
build.

.. image:: signoff_08.png

Verdict: **SIGNOFF PASS** (``signoff 1.6d``), with 28 checks passed and
``signoff/pending`` empty. Six checks had nothing to judge: ``frozen``,
``antenna``, ``rebuilt``, ``levels`` and ``faults`` as in ``signoff_06``,
and ``record``, which ``--record`` writes instead of comparing. Every own
check passed. The release misses one target of its own, the hold cells
on scan links (below).

Changes since release 1.1
-------------------------

- clock tree: built by ``flow/cts.tcl`` from the floorplan, with a gate
  copy or a leaf buffer for each cluster of at most 22 registers and one
  root, centre and three trunk levels for every register
  (``runs/cts_05.rst``); scan chains stitched again in the order of the
  leaves; the two settings copies clocked one trunk level early
- settings copy: clocked once per register write (RTL, with its proof)
- ECO: aims at 10 ps of hold at FF and runs in two rounds
  (``runs/eco_03.rst``); nets with a wire cut on a pin away from its
  access points are routed again, so one routing attempt suffices

Stages
------

=======  =======  ==================================================================
stage    minutes  figures (flow's own timing; SS setup, FF hold)
=======  =======  ==================================================================
synth    2        62,532 cells
place    14       56.93% utilization at the floorplan, peak bin 60%; setup
                  -30.5 ps, hold -11.2 ps (placement parasitics)
cts      8        418 ``clk_core`` and 46 ``clk_axi`` leaf drivers, 348 gate
                  copies, three trunk levels, 3 root buffers on ``clk_axi``
                  (FF gap 46.4 to 1.3 ps); 388 hold cells; worst clock-pin
                  slew 51.7 ps at SS
route    46       296 hold cells (684 in all); repaired -14.3 ps and +11.0 ps
                  on global-route parasitics; detailed route from 17,431
                  violations to 0; extracted +6.6 ps, +3.9 ps
eco 1    37       23 endpoints under +20 ps of setup or +10 ps of hold, 24 slew
                  pins; 153 hold buffers, 176 cells changed, 5,870 nets routed
                  again in one attempt; +20.3 ps, +9.3 ps
eco 2    37       1 endpoint; 4 hold buffers, 69 cells changed, 2,806 nets
                  routed again in one attempt; +26.5 ps, +10.7 ps; 63,649 cells
final    2        GDS, DEF, netlist, SPEF under each corner's name
views    7        Liberty at SS, TT and FF (one session each), LEF, mode SDCs
signoff  33       SIGNOFF PASS
own      7        all pass
=======  =======  ==================================================================

Both ECO rounds repeated the trial of ``runs/eco_03.rst`` on the same
route database to the last digit, and the route stage repeated trial t9.
Sign-off's slack equals the ECO's own extraction: +26.5 ps of setup at SS
and +10.1 ps of hold at FF. The ECO logs count 153 and 4 hold buffers,
but the resizer's counter restarts after each back-out; the database
holds 905 hold cells, 221 more than the route stage left.

Against release 1.1
-------------------

==========================================  ==================  ==================  ==================
figure                                      ``signoff_06``      ``signoff_07``      ``signoff_08``
==========================================  ==================  ==================  ==================
setup at SS, ``func``                       +26.3 ps            +23.8 ps            +26.5 ps
hold at FF, ``func`` and ``shift``          +3.6 ps             +6.5 ps             +10.1 ps
hold at SS and TT                           +24.0, +13.9 ps     +21.9, +14.9 ps     +26.9, +19.4 ps
mean insertion at SS, ``clk_core``          418.0 ps            252.0 ps            254.6 ps
mean insertion at SS, ``clk_axi``           443.3 ps            275.4 ps            280.9 ps
means apart at SS and FF                    25.3, 20.1 ps       23.4, 5.0 ps        26.4, 3.4 ps
clock-pin slew at TT (sign-off)             34.4 ps             44.4 ps             41.0 ps
clock-pin slew at SS, worst (own)                                                   55.3 ps
power at TT, ``workload``                   41.62 mW            38.43 mW            38.64 mW
clock network                               5.33 mW             3.08 mW             3.27 mW
registers                                   6.38 mW             5.55 mW             5.54 mW
hold delay cells                            1,938               939                 905
hold cells on scan links                    715                 53                  202
cells after routing                         65,404              63,631              63,649
utilization after routing                   58.86%              58.03%              58.06%
static drop VDD, VSS                        2.73%, 1.85%        2.49%, 1.76%        2.50%, 1.77%
mutants, all and control                    29 of 30, 20 of 20  29 of 30, 19 of 20  29 of 30, 19 of 20
==========================================  ==================  ==================  ==================

Insertion is ``make check-port-skew`` on the final layout: ``clk_core``
254.6 ps (209.4 to 279.7), ``clk_axi`` 280.9 ps (267.3 to 298.0) at SS,
137.0 and 140.4 ps at FF. The same script, given sign-off's SS and FF
extraction afterwards at commit ``9bca55a``, gave the same figures and
the clock-pin slew at SS: worst 54.8 ps and mean 44.5 ps on ``clk_core``,
55.3 and 46.2 ps on ``clk_axi``. The tree was sized to 50 ps at its leaves
on placement parasitics. The VDD drop peaks at the trunk buffer
``clktrunk_clk_core_84`` (191.9, 122.9 um), the VSS drop at the
power-sum memory.

Timing
------

Sign-off's slack, in ps:

=====  ======  ======  ======  ======  ======  ======
mode   SS      SS      TT      TT      FF      FF
       setup   hold    setup   hold    setup   hold
=====  ======  ======  ======  ======  ======  ======
func   +26.5   +26.9   +234.6  +19.4   +342.9  +10.1
shift  +621.1  +26.9   +714.5  +19.4   +764.9  +10.1
=====  ======  ======  ======  ======  ======  ======

- worst setup at SS: ``u_solver.g_lane[0].u_lane.product[27]`` to
  ``u_solver.acc2[34]``
- worst hold at FF: ``scan_in[4]`` to the SI pin of
  ``u_gain_path.u_converter.diff_e[50]``
- slew 287.4 ps worst at SS against 320 ps (the SE pin of a converter gate
  copy), capacitance 10.7 fF against 23.0 fF; port skew 41.0 ps on
  ``clk_core`` (limit 47.6) and 15.0 ps on ``clk_axi`` at SS

Power
-----

``scripts/power_breakdown.py`` on sign-off's table of this run, in mW at
TT with the workload activity:

==============  =======  ========  ==========  ==========
class           cells    total     release     signoff_07
                                   1.1
==============  =======  ========  ==========  ==========
clock           621      3.270     5.327       3.076
register        8,136    5.541     6.384       5.546
hold            905      0.032     0.110       0.028
combinational   53,987   6.839     6.843       6.821
standard cells  63,649   15.682    18.663      15.472
==============  =======  ========  ==========  ==========

The tree buffers above the gates take 2.252 mW (228 cells), 0.194 mW more
than in ``signoff_07``, where the settings copies hung one trunk level
lower. The gate copies of the pixel gain pipe and the power estimator
take 0.445 and 0.359 mW.

Hold cells
----------

``scripts/hold_buffers.tcl`` on sign-off's final database with its FF
extraction:

==============================  ===============  ===============  ===============
class                           ``signoff_06``   ``signoff_07``   ``signoff_08``
==============================  ===============  ===============  ===============
crossings between the clocks    447              485              278
``clk_core`` register paths     392              202              195
scan links                      715              53               202
pixel inputs                    240              123              123
SRAM inputs, AXI inputs, other  145              76               107
all                             1,939            939              905
==============================  ===============  ===============  ===============

The early settings copies took the crossings from 485 to 278. The scan
links rose from 53 to 202. The same script on the route stage's database
and extraction counts 684 cells, 74 of them on scan links, so the two ECO
rounds put 128 of their 221 cells on scan links. The ECO now repairs
every endpoint under 12 ps of hold at FF, where ``signoff_07``'s repaired
only those under 2 ps, and scan links are the shortest paths. Of the
202 links with a cell, 114 join two leaves of the tree (589 such links in
all) and 88 lie within one leaf (7,539). The script's figures, as medians:

====================================  ==============  ==============  ==============  ==============
links                                 between leaves  between leaves  within a leaf   within a leaf
                                      with a cell     without         with a cell     without
====================================  ==============  ==============  ==============  ==============
count                                 114             475             88              7,451
common path pessimism removed         10.3 ps         12.5 ps         21.9 ps         22.2 ps
skew after pessimism credit           13.2 ps         9.2 ps          1.0 ps          0.4 ps
distance between the flops            11.5 um         29.5 um         1.2 um          2.1 um
====================================  ==============  ==============  ==============  ==============

The tree stage joins the leaves of each chain in falling order of their
mean clock arrival at FF on placement parasitics, and orders the flops
within a leaf by location. A link between two leaves shares less of the
tree, so less pessimism is removed and its skew is larger. The skew is
the capturing flop's late clock arrival less the launching flop's early
one, less the pessimism credit, as ``scripts/hold_buffers.tcl`` computes
it. The target of at most 100 scan-link cells is missed. Three full
attempts at the hold targets have now each missed one of them
(``signoff_07``: hold at FF; ``eco_02``: hold at FF and the count;
``signoff_08``: scan links), so the miss stays listed and the release
goes on. The next change to try is to pick the two flops of each joint
between leaves by their own clock arrivals (a late one to end the first
leaf, an early one to start the next) rather than by the leaves' means,
judged at the tree stage and after the ECO by the scan-link cells.

Pixel inputs
------------

``scripts/hold_paths.tcl`` on this build. Each of the 123 ports keeps one
hold cell. Without it, hold at FF would be -12.7 ps on average (-17.5 to
+4.6), with the reference register's clock at 137.3 ps and the input
registers' at 148.1 ps on average.

=======================================  ==================  ==================
figure                                   ``signoff_06``      ``signoff_08``
=======================================  ==================  ==================
hold cells on ``pi_*`` paths             240                 123
``pi_valid`` arcs at SS, setup and hold  -177.5, 225.9 ps    -62.1, 114.2 ps
``pi_valid`` arcs at FF, setup and hold  -135.7, 158.3 ps    -62.2, 87.3 ps
``pi_data`` hold arcs at SS              149.0 to 215.8 ps   89.4 to 124.4 ps
=======================================  ==================  ==================

Hand-off views
--------------

``scripts/read_views.tcl`` read the views of this build back
(``VIEWS_DIR`` set to the build's ``final`` folder). Its log, less the
banner:

::

    read_views: master tce, class BLOCK, 198.396 x 141.750 um, 388 signal pins, supply pins VSS, VDD
    read_views: die (0, 0) to (258.396, 201.750) um
    read_views: instance u_tce, master tce, PLACED, R0 at (30.000, 30.000) to (228.396, 171.750) um, 390 pins
    read_views: tce_SS.lib, library tce_SS, cell tce, area 28122.6 um2, 390 pin bits
    read_views: tce_TT.lib, library tce_TT, cell tce, area 28122.6 um2, 390 pin bits
    read_views: tce_FF.lib, library tce_FF, cell tce, area 28122.6 um2, 390 pin bits
    read_views: arcs in ps at SS, TT, FF, each early:late, po_valid load 5 fF
    clk_core -> po_valid Reg Clk to Q
      ^ -> ^ 418.35:418.35:304.47:304.47:238.93:238.93
      ^ -> v 419.42:419.42:304.43:304.43:238.51:238.51
    clk_core -> pi_valid setup
      ^ -> ^ -78.55:-78.55:-71.71:-71.71:-66.34:-66.34
      ^ -> v -62.09:-62.09:-63.99:-63.99:-62.20:-62.20
    clk_core -> pi_valid hold
      ^ -> ^ 114.20:114.20:95.71:95.71:83.99:83.99
      ^ -> v 106.37:106.37:91.99:91.99:87.34:87.34

Own checks
----------

Each was first seen to fail on its bad case in the same ``make``:

- SLVT share 0.0% (0 of 63,649 cells), cap 28%
- grid tracks M6 26.8%, M7 26.5%, cap 30%
- GDS layers: 0 shapes on M8, M9, V7, V8, V9
- reset X: 0 of 6,942 samples unknown in 700 core cycles
- clock trees: 26.4 ps apart at SS and 3.4 ps at FF, limit 30 ps
- scan shift: all 8 chains pass in 10,395 ``clk_core`` cycles
- floorplan: 56.93%, 12 macros, 388 pins, chains of 1,040 and 1,041 on
  ``clk_core`` and 853 on ``clk_axi``
- utilization: 56.93% at the floorplan, 58.06% after routing

Release bars
------------

After the run we ran ``signoff run signoff/tce.toml --release -j 8 --out
build/signoff_release`` on the same build folder, from the same checkout
with this run's ``runs/signoff.csv``. It took 34 min. Its last line:

::

    SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``release: true`` and no check left out. ``record`` was
judged this time: all 17 recorded figures were measured again and lie
within their bounds of ``runs/signoff.csv``.

Not run or not checked
----------------------

- Sign-off's DRC deck ran on 60 of the die's 300 windows (its default
  draw). 77,420 markers in 13 rules that stock blocks also break were not
  judged. ASAP7 has no LVS deck; sign-off traced metal and vias to the
  cells' pins.
- The SRAM views are typical only, so macro timing, power and drop are
  estimates. The workload's activity has no glitches.
- The clock-pin slew at SS is the own script's figure, which sign-off
  does not judge.
