Closure run: gated SRAM clocks, dense M5 and fewer hold buffers
================================================================

We took the RTL with the SRAM clock gates, the guarded assertions and the
interpolator's column-0 copy through every stage of the flow from a clean
clone into an empty build folder, with ``make signoff
SIGNOFF_FLAGS=--record``. The first attempt (commit ``ffa5a96``) stalled in
detailed routing on the via stacks of its M5 grid and was stopped
(``runs/grid_01.rst``). The run was restarted at commit ``13e9b53`` in
the same folder, where make kept the synthesis and floorplan, whose inputs
had not changed, and rebuilt the grid and every later stage.

.. image:: signoff_03.png

Changes since ``signoff_01``
----------------------------

- each SRAM is clocked through its own clock gate, opened by its access
  enable (``doc/design_review.rst``, SRAM clock gates)
- the interpolator takes a line's first gains from a copy of node column
  0, so lines of any length keep exact gains (same, Interpolator line
  starts)
- M5 straps of 0.408 um, two pairs per M7 pair, with single-cut stacks to
  the rails (``runs/grid_01.rst``)
- ports are buffered at placement, the chains follow clock-gate branches
  and hold repair may use the HB delay cells (``runs/hold_01.rst``)
- the ECO repairs the few endpoints left and routes only the nets of
  changed cells and their neighbours

Stages
------

==========  ========  ======================================================
stage       time      result
==========  ========  ======================================================
synthesis   2 min     62,521 cells, 8,104.6 um2 without macros
floorplan   1 min     utilization 56.94%
power grid  3 min     M6 26.7%, M7 26.4% of the tracks; 12 feed points a rail
placement   11 min    setup -13.1 ps at SS (ideal clocks), peak bin 67%
clock tree  11 min    setup -28.0 ps at SS, hold +0.7 ps at FF; 1,439 hold
                      buffers; mean arrival 367.5 ps (clk_core) and 370.2 ps
                      (clk_axi) at SS
routing     46 min    global route 19.2% used, no overflow; repair to
                      -36.9 ps; detailed route from 18,895 violations to 0;
                      321 hold buffers; setup -7.2 ps at SS, hold -1.9 ps
                      at FF after extraction
ECO         48 min    4 endpoints, 17 cells changed, 627 nets routed again;
                      setup -0.2 ps at SS, hold +2.1 ps at FF
final       3 min     GDS, DEF, netlist, SPEF, pictures
views       7 min     Liberty at SS, TT and FF, LEF, SDC of both modes
sign-off    23 min    FAIL on ``slack`` and ``electrical``
==========  ========  ======================================================

The ECO repaired its four endpoints and routed the nets of the 17 changed
cells and their neighbours. Its first detailed route stopped with DRT-1231
on a scan-enable pin of ``u_pixel_gain``, and the ECO routed that net
again and tried once more as planned. The second call, though, started
from 18,982 violations and routed the whole layout again (18,982, 2,951,
2,261, 105, 7, 1, 1, 0), so the ECO took 48 minutes, not the 21 of the
trial, and ``eco_changes.txt`` calls it incremental. That call is what the
ECO's fallback does on purpose, and the stage should say so when it
happens.

Sign-off
--------

``signoff run signoff/tce.toml`` gave SIGNOFF FAIL: 24 checks passed, and
``slack``, ``electrical``, ``rtl`` and ``ir`` failed. ``rtl`` and ``ir``
failed only because their pending rows matched nothing any more::

    fail pending/registers: nothing fails under the pending row tce:rtl:registers: remove the row
    fail pending/drop/VDD: nothing fails under the pending row tce:ir:drop/VDD: remove the row

Those rows are removed. The two real misses are small:

- ``slack``: setup at SS in ``func`` is -0.15 ps at one of 17,094
  endpoints, ``u_pixel_in.s1_data[101]`` to ``u_power_est.square[10][16]``.
  The path is a 10-bit squarer of about 28 levels. Its launching input
  register, on the ungated tree at the west edge, is clocked at 433 ps and
  its gated capturing register at 328 ps at SS, 105 ps apart with no
  reconvergence credit.
- ``electrical``: 37 pins of one 56-pin net (``net4178``, driven by the
  placement buffer ``place4178``, a BUFx5) reach 333.1 ps of slew at SS
  against 320 ps, in both modes. The ECO repairs timing but not slew.

==================  ==================  ============================================
check               result              figure
==================  ==================  ============================================
slack, func         fail                setup -0.15 ps at SS, +256.2 ps at TT,
                                        +317.9 ps at FF; hold +21.0 ps at SS,
                                        +11.1 ps at TT, +2.1 ps at FF
slack, shift        pass                setup +514.0 ps at SS; hold as in func
clocks              pass                port skew 41.7 ps (clk_core, at most
                                        47.6), 20.1 ps (clk_axi); clock slew
                                        33.7 ps at TT
electrical          fail                37 pins at 333.1 ps slew at SS (at most
                                        320)
ir                  pass                VDD 2.72% (19.1 mV at the output buffer
                                        ``output4797``, east edge), VSS 1.83%
                                        (12.8 mV at the power-sum memory)
power               pass                41.5 mW at TT, 23.0 mW of it in the
                                        macros, clock 5.2 mW
rtl, equiv          pass                8,206 of 8,209 registers proved equal
                                        to the RTL and 3 on 20,000 random
                                        cycles; every register and output of
                                        the final netlist equal to synthesis
gatesim             pass                12 runs on both netlists from three
                                        random starts and from all ones
bench, coverage     pass                12 runs; lines 100%, branches 99.79%
mutants             pass                29 of 30 and 20 of 20
routing, drc, lvs   pass                0 router violations, 0 judged DRC
                                        markers, LVS clean with the SRAMs as
                                        their LEF pins
size, goals         pass                62,521 cells after synthesis; 4 pixels
                                        a cycle, latency 5
==================  ==================  ============================================

Static drop
-----------

==========  ======================  ======================  ==========
rail        ``signoff_01``          ``signoff_03``          limit
==========  ======================  ======================  ==========
VDD         5.76% (40.3 mV, state   2.72% (19.1 mV, output  3%
            bank 7)                 buffer at the east
                                    edge)
VSS         6.55% (45.8 mV,         1.83% (12.8 mV,         3%
            previous-row memory)    power-sum memory)
power       75.3 mW, 56.5 in the    41.5 mW, 23.0 in the
            macros                  macros
==========  ======================  ======================  ==========

The gated SRAM clocks took 33.5 mW out of the macros, and the M5 straps
did the rest. The worst VDD pin moved from state bank 7 to the east edge,
which lies 47 um beyond the last column of VDD feed points.

Hold buffers, clock trees and utilization
-----------------------------------------

The final layout holds 1,776 hold cells (HB4xp67, 181.3 um2), against
5,823 BUFx2 (424.5 um2) in ``signoff_02``; ``runs/hold_01.rst`` has the
classes.

The clock trees reach the registers at 367.5 ps (``clk_core``) and
370.2 ps (``clk_axi``) mean at SS after the tree stage. Of that, about
35 ps is the port, and the tree builder's latency balancing put 30 delay
buffers on ``clk_core``, about 150 ps of BUFx24 on the trunk of the
ungated registers, to match the branches behind the clock gates. The tree
stage then gave ``clk_axi`` six BUFx24 at its root to reach the same mean.
The clock draws 5.2 mW of the 18.5 mW outside the macros. A shorter tree
would need the latency balancing replaced; ``-delay_buffer_derate 0``
still inserted 25 delay buffers in a trial, which we stopped. The tree
was left as it is in this run.

Utilization is 56.94% at the floorplan and 58.79% after routing (cells
without fill and taps, and macros, over the core; sign-off's count with
taps is 59.28%), against 55.98% and 58.88% in ``signoff_01``. The outline stayed fixed while the interpolator's copy
added 2,117 cells.

Own checks
----------

Every own script passed on the final layout, each after its bad case had
failed, as ``make signoff`` runs them::

    SLVT share 0.0% (0 of 65212 cells in build/final/tce.odb), cap 28%
    grid tracks M6 26.8% (585.0 of 2181.1 tracks, 52 straps), M7 26.5% (810.0 of 3052.7 tracks, 72 straps) in build/final/tce.odb, cap 30%
    GDS layers 0 shapes on M8, M9, V7, V8, V9 in build/final/tce.gds (top cell tce, 143 cells)
    reset X 0 of 6942 samples unknown in 700 core cycles
    clock trees SS clk_core 374.8 ps (314.4 to 421.3, 7293 sinks, port registers 390.3), clk_axi 391.4 ps
      (367.2 to 402.4, 852 sinks, port registers 370.2), difference 16.6 ps; FF ... difference 14.2 ps, limit 30 ps
    scan shift 8 of 8 chains pass in 10383 clk_core cycles on build/final/tce.odb
    PASS scan chain lengths: each clock within 10% of its mean (clk_axi 1 x 852, clk_core 7 x 1040)
    utilization 56.94% at the floorplan, 58.79% after routing, same core outline

The grid track figure counts a track as taken where a minimum-width signal
wire on it would break the 72 nm spacing to a strap. The straps are
0.544 um wide on M6 and M7, 5.4 um per VDD and VSS pair (52 on M6 and 72
on M7).

Not run or not checked
----------------------

- The ECO ran once. A second round with a setup margin and slew repair
  would most likely remove both misses, but was not run.
- The views were made at commit ``13e9b53``. The mode SDC copies that keep
  their comments and the SPEF under each corner's name came in later
  commits and were not made from this layout.
- The views were not read back with ``scripts/read_views.tcl``.
- The ECO's setup repair swapped the pins of one instance, which its
  check for changed cells does not see. The whole reroute after the
  DRT-1231 stop covered it (LVS and opens clean), but an incremental route
  would not have, so the ECO now repairs without pin swaps (commit after
  this run, not yet run in a full flow).
