Clock trees of the flow
=======================

We built the clock trees on the placement of ``place_03`` (60,468 cells
before the tree) with ``flow/cts.tcl``, in a development folder first and
then in ``build/pnr``. This run follows ``cts_01`` and explains its
global-route reading. Both trees come from the stock tree builder with
BUFx4 to BUFx12 LVT buffers and a BUFx24 root, and the script then adjusts
them by measurement at SS. Five problems decided the shape of the stage.

Scan enable as a data path
--------------------------

With ``scan_en`` released from case analysis, so that shift paths get hold
repair, the first repair found 7,598 failing endpoints, and the global
route of ``cts_01`` read -1,902.7 ps for the same reason::

    0* | ... | -1638.784 | -18339.4 | -4943716.5 | 7598 | u_solver.u_state_store.capture\[15\]$_DFF_P_/SE

Placement buffers ``scan_en`` as a chain of about 40 ``load_slew`` buffers
(2.06 ns at SS). That is harmless in shift mode, where the period is 10 ns,
and the net never switches in function. The flow sessions therefore drop
the setup check from ``scan_en`` and keep its hold check. Sign-off times
the chain in shift mode, where it has about 5 ns to spare.

SRAM clocks on the register tree
--------------------------------

The SRAM clock pins are taken off the clock before the tree is built and
hung on the register tree afterwards. Each pin has 25 fF, as much as a
leaf cluster, so it gets its own buffer.

==========================================  ==========================  ===========================
hook-up                                     SRAM arrival against the    side effect
                                            register mean at SS
==========================================  ==========================  ===========================
one BUFx8 at the pin, fed by the nearest     33 to 81 ps late            none
leaf buffer's input net
one BUFx12 at the pin, one to three levels   -20 to +8 ps                ungated registers 32 ps
higher                                                                   later (mean 366.7 to
                                                                         398.8 ps)
one BUFx12 beside the feeding driver         -28 to +36 ps               238 ps of slew at the SRAM
                                                                         pins at TT
BUFx12 at the pin, BUFx8 beside the feeding  -4.5 to +38.4 ps            none; worst clock pin slew
driver, one to five levels higher                                        28.1 ps at TT
==========================================  ==========================  ===========================

The last arrangement is the one in the flow. Each feed buffer is tried at
every level and kept where its SRAM is nearest to 20 ps ahead of the
registers, which eases the 50 ps hold requirement at the fakeram inputs.

Gated branches and the two clocks
---------------------------------

The tree builder treats the 33 clock gates as macro sinks and balances
them against the ungated registers with its own delay model. Measured per
branch at SS, the means lay between 334.5 ps (``u_solver.u_block_gate``)
and 375.1 ps (``u_pixel_gain``). A branch more than 12 ps ahead of its
clock's mean gets buffers in front of its gate. Only the block gate
qualified (15.8 ps, one buffer).

``clk_axi`` reached its registers 109.4 ps before ``clk_core``. Six BUFx24
at its root, added one at a time because the first one also sharpens the
port edge, brought the gap to -0.2 ps::

    cts: 1 buffers on clk_axi, gap 119.1 ps
    ...
    cts: 6 buffers on clk_axi, gap -0.2 ps

Hold margin
-----------

Every scan link from QN to SI is a hold path of about 5 ps at FF once the
10 ps uncertainty and the 5% derates are in. A hold margin of 15 ps at this
stage put a buffer on almost every link (9,499 hold buffers, 4.7% of the
cell area, and setup fell to -18 ps where they landed on carry chains). At
5 ps the repair inserted 4,323 hold buffers. The pixel input registers
need the most, because the input budget counts from the mean arrival with
the early derate and their own clock arrives late (worst -114.9 ps at SS
before repair).

Results
-------

========================  ==============  ===============  ==============
                          margin 15       margin 5,        flow
                          (development)   BUFx12 at pin    (build/pnr)
                                          (development)
========================  ==============  ===============  ==============
setup WNS at SS           -0.9 ps         -18.4 ps         -1.6 ps
setup TNS at SS           -0.9 ps         -89.4 ps         -2.3 ps
hold WNS at SS / FF       22.4 / 8.6 ps   8.2 / -2.2 ps    5.9 / -0.4 ps
hold buffers              9,499           5,272            4,323
design area               16,477 um2      16,171 um2       15,966 um2
========================  ==============  ===============  ==============

The flow's tree, from ``build/pnr/reports/cts_timing.txt``::

    clk_core mean register arrival at SS 362.9 ps
    clk_core mean register arrival at FF 215.5 ps
    clk_axi mean register arrival at SS 365.4 ps
    clk_axi mean register arrival at FF 225.3 ps
    worst clock pin slew at SS 35.9 ps
    standard cells 66016, 9134.7 um2 without taps

The stage takes 822 s, of which the tree itself is 53 s and each timing
measurement about 30 s.

Not checked: the TT slew was read in a separate session with the TT
Liberty and placement parasitics, not by the flow. The spread inside a
branch (up to 30 ps at SS) is the tree builder's and was not worked on.
