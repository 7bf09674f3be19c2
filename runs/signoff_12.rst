Run signoff_12: layout of the fetch queue and the waiting solver row
===================================================================

We cloned commit ``83aa85f`` into an empty checkout, pointed ``build/`` at
an empty folder and ran ``make signoff SIGNOFF_FLAGS=--record`` with an
empty HOME. Sign-off ended **SIGNOFF PASS** (``signoff 1.6d``), 27 checks
passed. Seven had nothing to judge: ``lock``, ``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``faults``, and ``record``, which ``--record``
writes instead of comparing. ``runs/signoff.csv`` comes from this run's
``--record``. Every own check passed but the utilization, which
``signoff/pending`` lists: 57.32% at the floorplan against 56% +- 1.

.. image:: signoff_12.png

Changes since ``signoff_10``
----------------------------

- RTL: up to three waiting node-row fetches, fetches back to back 2C
  cycles apart, and no node written after a frame beat by a fetch that the
  new frame does not use; a completion that meets a busy solver waits, with
  its own owed range; rows of four columns or fewer alternate two sets of
  power-sum entries. 63,310 cells after synthesis against 62,953
- tree stage: the settings-copy leaves hang on trunk buffers of their own
  beside the first trunk level; a root delay buffer that parts the SS
  means by more than 27 ps is taken out again; no scan chain ends on a
  settings-copy leaf (``runs/signoff_11.rst``)
- ECO: the constraints are read after the extraction, so the port budgets
  take the reference register that sign-off takes

Stages
------

=======  =======  ==================================================================
stage    minutes  figures (flow's own timing; SS setup, FF hold)
=======  =======  ==================================================================
synth    1        63,310 cells
place    6        57.32% utilization at the floorplan; setup -28.8 ps (placement
                  parasitics), the solver's write through the converter grant to a
                  state-bank enable
cts      4        409 hold cells; +0.8 ps, +3.7 ps; ``clk_axi`` 3.3 ps early at
                  FF and 19.4 ps behind at SS after three root buffers; chains 1 to
                  5 end on other registers than the settings copies
route    18       751 hold cells after its repair; routed +21.0 ps, +2.6 ps
eco 1    13       121 endpoints (pixel-input hold now measured against sign-off's
                  budgets) and 63 slew pins; 272 cells changed, 6,528 nets routed
                  again in one attempt; +28.3 ps, +11.2 ps
eco 2    2        nothing under the targets, database kept
eco 3    2        the same; 64,448 cells
final    1        GDS, DEF, netlist, SPEF under each corner's name
views    3        Liberty at SS, TT and FF (one session each), LEF, mode SDCs
signoff  26       SIGNOFF PASS
own      3        all pass, utilization open; scan chains 1,051 and 6 x 1,052 on
                  ``clk_core``, 853 on ``clk_axi``, all shift through in 10,395
                  cycles; the floorplan check placed the design again, which the
                  Makefile fixes after this commit
=======  =======  ==================================================================

The whole run took 1 h 17 min.

Against ``signoff_10``
----------------------

==========================================  ==================  ==================
figure                                      ``signoff_10``      ``signoff_12``
==========================================  ==================  ==================
setup at SS, ``func``                       +23.5 ps            +28.3 ps
hold at FF, ``func`` and ``shift``          +11.3 ps            +11.2 ps
setup at SS, ``shift``                      +635.0 ps           +625.6 ps
clock means at SS (apart)                   253.2 / 273.2 ps    252.3 / 275.7 ps
                                            (19.9)              (23.4); FF 0.9
clock-pin slew, worst at SS                 54.6 ps             55.2 ps (``clk_axi``;
                                                                ``clk_core`` 55.0 ps)
clock-pin slew at TT                        41.8 ps             40.3 ps
port skew at SS, ``clk_core``               passed              39.2 ps of 47.6
power, clock power at TT                    38.62, 3.24 mW      38.71, 3.33 mW
static drop VDD, VSS                        2.53%, 1.80%        2.46%, 1.79%
worst slew, capacitance                     263.9 ps, 9.0 fF    274.5 ps, 7.8 fF
cells after synthesis, after routing        62,953, 64,360      63,310, 64,448
utilization at the floorplan, routed        57.10%, 58.32%      57.32%, 58.94%
hold cells, on scan links                   1,121, 204          **1,018**, 164
hold cells between the clocks               505                 191
grid tracks on M6, M7                       26.8%, 26.5%        26.8%, 26.5%
coverage, lines and branches                1148 of 1148,       1239 of 1239,
                                            490 of 491          535 of 536
mutants, all and control                    29 of 30, 20 of 20  29 of 30, 19 of 20
==========================================  ==================  ==================

Insertion and clock-pin slew are ``make check-port-skew`` on the final
layout: ``clk_core`` 252.3 ps (187.8 to 295.0), ``clk_axi`` 275.7 ps
(258.5 to 299.7) at SS, 137.6 and 138.5 ps at FF. Hold cells are
``scripts/hold_buffers.tcl`` on the final layout: 239 on pixel inputs, 274
between ``clk_core`` registers, 191 between the clocks, 164 on scan links,
105 on SRAM inputs, 34 on AXI inputs and 11 on scan ports and the scan
enable.

Hold cells
----------

The 1,018 hold cells miss the target of 1,000 by 18. The scan links took
164 against 204 and the crossings 191 against 505, but the pixel inputs
took 239 against 123. Two causes:

- The ECO now measures the pixel inputs' hold at FF against the budgets
  that sign-off uses, and brought them from +6.9 ps (``signoff_11``) to
  +11.2 ps with 72 more cells. The settings-copy buffers load the centre
  net that the pixel-input branch shares, which made that branch 13 ps
  later at FF than in ``signoff_10``.
- The crossings into the sensor-position copies took 95 cells against 6 in
  ``signoff_11``. The copy registers were clocked 6.7 ps later at FF
  (121.9 ps mean against 115.2 ps, against 139.4 ps for the register file),
  on the same tree code and placement; only five scan nets at the chain
  ends differ before routing, and the route stage's repair then placed its
  hold cells differently (751 against 610).

With ``signoff_11`` (798 cells on a layout that failed port skew) and the
three trials of the tree stage on the ``signoff_10`` placement, these are
the attempts that the target has had (``runs.csv``). The miss stands in
the README with this cause.

What was not checked
--------------------

The SRAM views are typical only, so timing, power and drop on paths and
rails of the macros are estimates. The DRC deck ran on 60 of the die's 300
windows, as sign-off draws them.
