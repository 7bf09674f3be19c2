Integration notes
=================

Quimper-TCE is one hardened block, ``tce``, closed on the ASAP7 stack cut to
M1 through M7. These notes list what the chip top must provide and what it
gets.

Rules the block relies on
-------------------------

- ``clk_core`` (1.05 GHz) and ``clk_axi`` (525 MHz) come from the chip's
  clock controller with their rising edges aligned. ``clk_axi`` rises on
  every second ``clk_core`` rising edge. The two may differ by at most 20 ps
  at our ports. The SDC adds that figure to the uncertainty between the two
  clocks in both directions.
- Both clocks run through every reset. The block resets synchronously, and
  its clock gates are forced open during reset so that every flop sees
  edges.
- ``rst_core_n`` is held low for at least 16 ``clk_core`` cycles and
  ``rst_axi_n`` for at least 8 ``clk_axi`` cycles. Either may be asserted
  alone, at any time.
- Nothing at the ports is asynchronous apart from the two resets.
- ``scan_en`` is 0 in function. In shift mode both clocks run at 10 ns.

Port budgets
------------

All budgets are at the slow corner (SS, 0.63 V, 100 C) and count from the
mean clock arrival at the block's port registers.

=================  ==========  ===========  ========  ==================
ports              clock       input delay  output    load, driver
                                            delay
=================  ==========  ===========  ========  ==================
``pi_*``           clk_core    380 ps                 BUFx2_ASAP7_75t_R
``po_*``           clk_core                 475 ps    5 fF
``s_axi_*``        clk_axi     857 ps       857 ps    BUFx2, 5 fF
``irq``            clk_axi                  857 ps    5 fF
``scan_*``         shift mode  3 ns         3 ns      BUFx2, 5 fF
=================  ==========  ===========  ========  ==================

The pixel inputs enter flops next to the west pins with no logic in front,
and the pixel outputs leave flops next to the east pins. The upstream color
stage abuts the west edge, and the output formatter lies across the die.

Power
-----

The grid uses M1 to M7 only. The chip connects VDD and VSS from its M7
straps at feed points on a 50 um pitch per rail, the VDD and VSS arrays
offset by half a pitch in both directions and aligned to the block origin.
The block's own grid takes at most 30% of the M6 and M7 tracks. The static
drop limit of 3% per rail is the block's own share, and the chip adds its
own drop to it.

Hand-off views
--------------

``make views`` builds the hand-off in ``build/final`` from the routed
database. ``make kit`` runs ``flow/setup_kit.py``, which writes the
seven-layer technology LEF, RC settings and KLayout technology from the
installed kit.

=========================  ==========================================
view                       file
=========================  ==========================================
GDS                        ``tce.gds``
netlist                    ``tce.v`` (no fill or tap cells)
LEF abstract, seven layers ``tce.lef``
Liberty                    ``tce_SS.lib``, ``tce_TT.lib``, ``tce_FF.lib``
SPEF                       ``tce.spef``
SDC                        ``tce_func.sdc``, ``tce_shift.sdc``
DEF, database              ``tce.def``, ``tce.odb``
=========================  ==========================================

Each Liberty view is written in a session that loads only its own corner.
The timing views leave out the driving cell of the clock ports, which the
timing model would otherwise add to every arc. The SDC files are written
from ``constraints/`` with the port budgets resolved against this layout's
mean clock arrival, so the chip top can read them without the port-budget
script of the sign-off tools.
