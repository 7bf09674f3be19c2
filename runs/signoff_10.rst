Run signoff_10: layout of the repaired RTL
==========================================

We cloned commit ``5e3dadb`` into an empty checkout, pointed ``build/`` at
an empty folder and ran ``make signoff SIGNOFF_FLAGS=--record`` with an
empty HOME. It ended without error after 1 h 26 min. ``runs/signoff.csv``
comes from this run's ``--record``.

.. image:: signoff_10.png

Verdict: **SIGNOFF PASS** (``signoff 1.6d``), 28 checks passed. Six
checks had nothing to judge: ``frozen``, ``antenna``, ``rebuilt``,
``levels`` and ``faults``, and ``record``, which ``--record`` writes
instead of comparing. Every own check passed but the utilization, which
``signoff/pending`` lists: 57.10% at the floorplan against 56% +- 1.

Changes since release 1.2
-------------------------

- RTL: power sums saturate at 2^28 - 1; converter reads wait while the
  solver owes their block an update; a frame takes its row-0 fetch only
  once that fetch has ended, and a frame start stops a fetch of the frame
  before; the north copy serves only within a frame. 62,953 cells after
  synthesis against 62,532
- constraints: the shift mode times ``scan_en`` as a data input, and the
  reset crossings are listed for that mode too (``runs/signoff_09.rst``)
- flow: the ECO runs in three rounds

Stages
------

=======  =======  ==================================================================
stage    minutes  figures (flow's own timing; SS setup, FF hold)
=======  =======  ==================================================================
synth    1        62,953 cells
place    7        57.10% utilization at the floorplan; setup -13.0 ps, hold
                  -13.2 ps (placement parasitics)
cts      3        500 hold cells; +2.5 ps, -0.1 ps; worst clock-pin slew 50.9 ps
route    19       425 hold cells (925 in all); +6.5 ps, +0.8 ps
eco 1    12       29 endpoints and 28 slew pins; 160 cells changed, 5,756 nets
                  routed again in one attempt; +22.7 ps, +9.2 ps
eco 2    11       2 endpoints; 36 cells changed, 1,750 nets; +23.7 ps, +11.4 ps
eco 3    9        27 slew pins on one ``scan_en`` net; 7 cells changed, 426
                  nets; +23.5 ps, +11.9 ps; 64,360 cells
final    2        GDS, DEF, netlist, SPEF under each corner's name
views    3        Liberty at SS, TT and FF, LEF, mode SDCs
signoff  19       SIGNOFF PASS
own      1        all pass, utilization open
=======  =======  ==================================================================

Every stage up to the second ECO round repeated ``signoff_09`` to the last
digit, and the third round repeated the trial on ``signoff_09``'s
database (``eco_04_round3`` in ``runs.csv``).

Against release 1.2
-------------------

==========================================  ==================  ==================
figure                                      ``signoff_08``      ``signoff_10``
==========================================  ==================  ==================
setup at SS, ``func``                       +26.5 ps            +23.5 ps
hold at FF, ``func`` and ``shift``          +10.1 ps            +11.3 ps
hold at SS and TT                           +26.9, +19.4 ps     +30.1, +18.6 ps
setup at SS, ``shift``                      +621.1 ps           +635.0 ps
mean insertion at SS, ``clk_core``          254.6 ps            253.2 ps
mean insertion at SS, ``clk_axi``           280.9 ps            273.2 ps
means apart at SS and FF                    26.4, 3.4 ps        19.9, 0.7 ps
clock-pin slew at TT (sign-off)             41.0 ps             41.8 ps
clock-pin slew at SS, worst (own)           55.3 ps             54.6 ps
power at TT, ``workload``                   38.64 mW            38.62 mW
clock network                               3.27 mW             3.24 mW
hold delay cells                            905                 1,121
hold cells on scan links                    202                 204
hold cells between the clocks               278                 505
cells after routing                         63,649              64,360
utilization at the floorplan, routed        56.93%, 58.06%      57.10%, 58.32%
static drop VDD, VSS                        2.50%, 1.77%        2.53%, 1.80%
mutants, all and control                    29 of 30, 19 of 20  29 of 30, 20 of 20
==========================================  ==================  ==================

Insertion and clock-pin slew are ``make check-port-skew`` on the final
layout: ``clk_core`` 253.2 ps (203.9 to 291.0), ``clk_axi`` 273.2 ps
(252.9 to 280.8) at SS, 136.5 and 135.8 ps at FF; worst rising slew at a
register clock pin 54.6 ps on ``clk_core`` (mean 44.6) and 53.7 ps on
``clk_axi`` (mean 46.0) at SS. Hold cells are ``scripts/hold_buffers.tcl``
on the final layout. The 227 more hold cells between the clocks sit on the
inputs of the settings copies from the AXI register file, where the tree
stage clocks the copies one trunk level early. Against a rebuild of
release 1.2 on the same machine (900 hold cells, 273 between the clocks),
the sensor values have 155 against 115 and the sensor positions 142
against 63. The layout of the changed RTL
placed them differently, and the tree stage was not retuned for it.

Timing
------

Sign-off's slack, in ps:

=====  ======  ======  ======  ======  ======  ======
mode   SS      SS      TT      TT      FF      FF
       setup   hold    setup   hold    setup   hold
=====  ======  ======  ======  ======  ======  ======
func   +23.5   +30.1   +216.5  +18.6   +309.7  +11.3
shift  +635.0  +30.1   +723.8  +18.6   +768.9  +11.3
=====  ======  ======  ======  ======  ======  ======

- worst setup at SS: ``u_gain_path.u_converter.node_wr_addr[6]`` to
  ``u_gain_path.u_interp.continue_gain[19]``
- worst hold at FF: ``s_axi_araddr[13]`` to ``u_axi_slave.ar_word[11]``
- slew 263.9 ps worst at SS against 320 ps (the SE pin of a power
  estimator gate copy), capacitance 9.0 fF against 23.0 fF

We read the ``scan_en`` paths of the shift mode once with OpenSTA on the
final layout, the mode SDC that ``make views`` wrote and sign-off's SS and
FF extraction: setup +5,132.8 ps at SS (a solver gate copy's SE pin) and
hold +15.0 ps at FF (the SE pin of the ``rst_core_n`` synchronizer's first
flop). This is a reading for the record, not a check.

Power
-----

``scripts/power_breakdown.py`` on sign-off's table of this run, in mW at
TT with the workload activity:

==============  =======  ========  ==========
class           cells    total     release
                                   1.2
==============  =======  ========  ==========
clock           626      3.243     3.270
register        8,153    5.567     5.541
hold            1,121    0.032     0.032
combinational   54,460   6.819     6.839
standard cells  64,360   15.661    15.682
==============  =======  ========  ==========

The macros draw 22.96 mW on top, an estimate from their typical-only
views. The VDD drop peaks at 17.7 mV (2.53%) and the VSS drop at 12.6 mV
(1.80%).

Sign-off again at the landing commit
------------------------------------

``signoff run signoff/tce.toml -j 8`` on this build, from commit
``56e1424`` (its commits after ``5e3dadb`` change documents and run
records only), compared the run with the recorded figures::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run or not checked
----------------------

- The mutant draw of this run had no survivor in control. The draw on
  ``84bd1d3`` had one, which is listed in the verification plan.
- ``--release`` was not run on this build.
