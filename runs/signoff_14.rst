Run signoff_14: layout of the power-sum window
==============================================

We cloned commit ``291fae3`` into an empty checkout, pointed ``build/`` at
an empty folder and ran ``make signoff SIGNOFF_FLAGS=--record`` with an
empty HOME. Sign-off ended **SIGNOFF PASS** (``signoff 1.6d``), 27 checks
passed. Seven had nothing to judge: ``lock``, ``frozen``, ``antenna``,
``rebuilt``, ``levels``, ``faults``, and ``record``, which ``--record``
writes instead of comparing. ``runs/signoff.csv`` comes from this run's
``--record``. Every own check passed but the utilization, which
``signoff/pending`` lists: 57.34% at the floorplan against 56% +- 1.

.. image:: signoff_14.png

Changes since ``signoff_12``
----------------------------

- RTL (``802815f``): a block row that starts less than 128 cycles after
  the completion of a row of four columns or fewer takes the other
  power-sum set from that row, and a wider row in that window moves columns
  0 to 3 to entries 60 to 63. 63,487 cells after synthesis against 63,310
  (8,206.1 um2 against 8,203.6 um2). The estimator took 246 cells and
  15.6 um2 more, of which the window itself is about 34 generic cells; the
  mapper's result for the rest of the unit moved with it.
- stitching (``291fae3``): no chain ends on a reset synchronizer's first
  stage, also behind its port buffer (``runs/signoff_13.rst``)
- ECO (``291fae3``): a net that the extraction puts over the slew limit
  gets a repeater halfway to its far loads

Stages
------

=======  =======  ==================================================================
stage    minutes  figures (flow's own timing; SS setup, FF hold)
=======  =======  ==================================================================
synth    1        63,487 cells
place    5        57.34% utilization at the floorplan; setup -20.6 ps (placement
                  parasitics)
cts      4        515 hold cells; +0.8 ps, +4.4 ps; ``clk_axi`` 13.9 ps early at
                  FF and 8.6 ps behind at SS after three root buffers; chains 1 to
                  5 end on other registers than the settings copies
route    17       910 hold cells after its repair; routed +34.5 ps, 0.0 ps
eco 1    12       23 endpoints and 34 slew pins; two repeaters (12 of 60 loads of
                  the solver's scan-enable net, 20 of 93 loads of another); 160
                  cells changed, 6,059 nets routed again; +34.7 ps, +9.8 ps
eco 2    10       1 endpoint, no slew pin; 54 cells, 2,216 nets; +33.7 ps, +9.4 ps
eco 3    10       1 endpoint; 23 cells, 1,075 nets; 64,753 cells
final    1        GDS, DEF, netlist, SPEF under each corner's name
views    3        Liberty at SS, TT and FF (one session each), LEF, mode SDCs
signoff  21       SIGNOFF PASS
own      3        all pass, utilization open; scan chains 6 x 1,053 and 1,054 on
                  ``clk_core``, 853 on ``clk_axi``, all shift through in 10,395
                  cycles
=======  =======  ==================================================================

The whole run took 1 h 29 min. ``signoff run signoff/tce.toml`` on the
same build from commit ``7df0035``, which changes only documents and run
records, gave SIGNOFF PASS with 28 checks, ``record`` among them (19
figures within 2% of ``runs/signoff.csv``), in 27 minutes at six jobs. The three ECO rounds take 32 minutes
against 17 in ``signoff_12``, because each routes about 1,000 to 6,000
nets again.

Against ``signoff_12``
----------------------

==========================================  ==================  ==================
figure                                      ``signoff_12``      ``signoff_14``
==========================================  ==================  ==================
setup at SS, ``func``                       +28.3 ps            +33.7 ps
hold at FF, ``func`` and ``shift``          +11.2 ps            +11.2 ps
setup at SS, ``shift``                      +625.6 ps           +634.8 ps
clock means at SS (apart)                   252.3 / 275.7 ps    262.4 / 272.7 ps
                                            (23.4); FF 0.9      (10.3); FF 9.1
clock-pin slew, worst at SS                 55.2 ps             62.8 ps (``clk_core``;
                                                                ``clk_axi`` 52.9 ps)
clock-pin slew at TT                        40.3 ps             43.0 ps
port skew at SS, ``clk_core``               39.2 ps of 47.6     34.4 ps of 47.6
power, clock power at TT                    38.71, 3.33 mW      38.73, 3.34 mW
static drop VDD, VSS                        2.46%, 1.79%        2.48%, 1.80%
worst slew, capacitance at SS               274.5 ps, 7.8 fF    284.6 ps, 15.3 fF
cells after synthesis, after routing        63,310, 64,448      63,487, 64,753
utilization at the floorplan, routed        57.32%, 58.94%      57.34%, 59.00%
hold cells, on scan links                   **1,018**, 164      **1,144**, 232
hold cells between the clocks               191                 284
grid tracks on M6, M7                       26.8%, 26.5%        26.8%, 26.5%
coverage, lines and branches                1239 of 1239,       1268 of 1268,
                                            535 of 536          555 of 556
mutants, all and control                    29 of 30, 19 of 20  29 of 30, 18 of 20
==========================================  ==================  ==================

Insertion and clock-pin slew are ``make check-port-skew`` on the final
layout: ``clk_core`` 262.4 ps (188.6 to 302.0), ``clk_axi`` 272.7 ps
(249.6 to 288.8) at SS, 145.7 and 136.6 ps at FF. The clock-pin slew is
given for the record; sign-off holds it to 60 ps at TT, where the worst
pin reads 43.0 ps. Hold cells are ``scripts/hold_buffers.tcl`` on the
final layout: 419 between ``clk_core`` registers, 284 between the clocks,
232 on scan links, 126 on pixel inputs, 37 on SRAM inputs, 32 on AXI
inputs and 13 on scan ports and the scan enable.

Hold cells
----------

The 1,144 hold cells miss the target of 1,000, and the 232 on scan links
the target of 100. The tree stage built the same trees as on the first
layout of this RTL (``signoff_13``). It left ``clk_core`` 9.1 ps later
than ``clk_axi`` at FF, where ``signoff_12`` had them 0.9 ps apart,
because a fourth root buffer on ``clk_axi`` would have put that clock
32.4 ps behind at SS, and the stage takes out a buffer that parts the SS
means by more than 27 ps. The crossings into ``clk_core`` therefore took 284
cells against 191, and the registers of ``clk_core`` 419 against 274.
The pixel inputs took 126 against 239 and the SRAM inputs 37 against 105.
No attempt was made on the count in this run, since the repair asked for
nothing else; the miss stands in ``signoff/pending`` and the README.

What was not checked
--------------------

The SRAM views are typical only, so timing, power and drop on paths and
rails of the macros are estimates. The DRC deck ran on 60 of the die's 300
windows, as sign-off draws them. Which pin has the worst clock slew at SS
was not looked up.
