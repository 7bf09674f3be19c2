Integration notes
=================

Quimper-TCE is one hardened block, ``tce``, closed on the ASAP7 stack cut to
M1 through M7. It takes pixels on its west edge and returns them on its
east edge, and everything else (AXI, interrupt, clocks, resets and scan)
enters on the north edge. These notes give what the chip top must provide
and what it gets. The figures of the layout come from run ``signoff_14``
at commit ``291fae3`` (``runs/signoff_14.rst``), whose build wrote the
hand-off views.

Outline
-------

The outline is fixed with the RTL freeze. Coordinates are in the block's
own frame, origin at the lower left corner of the die.

========  ========================  ==================  ===========
box       width x height            lower left corner   area
========  ========================  ==================  ===========
die       198.396 x 141.750 um      (0, 0)              28,123 um2
core      195.372 x 139.590 um      (1.512, 1.080)      27,272 um2
========  ========================  ==================  ===========

The block's origin must fall on the chip's VDD bump lattice (see
`Power`_).

Pins
----

Pins stand on their layer's tracks, 0.24 um deep from the die edge, and
alternate between the two layers of their edge. The pixel pins are spread
over the pixel band (y = 88.2 to 129.9 um), the north pins over x = 14.7
to 183.7 um, with the clocks, resets and ``scan_en`` within 4 um of the
centre. Budgets are those of the function mode and count from the mean
clock arrival at the block's port registers.

================  ===  =====  =====  ==========  ==============  ====================
port              dir  width  side   layer       clock           budget
================  ===  =====  =====  ==========  ==============  ====================
``clk_core``      in   1      north  M5
``clk_axi``       in   1      north  M5
``rst_core_n``    in   1      north  M7          async           380 ps in, at most
                                                                 1,332 ps to its
                                                                 synchronizer
``rst_axi_n``     in   1      north  M7          async           as ``rst_core_n``
``pi_valid``      in   1      west   M4          clk_core        380 ps in
``pi_frame``      in   1      west   M6          clk_core        380 ps in
``pi_line``       in   1      west   M4          clk_core        380 ps in
``pi_data``       in   120    west   M4, M6      clk_core        380 ps in
``po_valid``      out  1      east   M4          clk_core        475 ps out
``po_frame``      out  1      east   M6          clk_core        475 ps out
``po_line``       out  1      east   M4          clk_core        475 ps out
``po_data``       out  120    east   M4, M6      clk_core        475 ps out
``s_axi_*``       in   79     north  M5, M7      clk_axi         857 ps in
``s_axi_*``       out  41     north  M5, M7      clk_axi         857 ps out
``irq``           out  1      north  M5          clk_axi         857 ps out
``scan_en``       in   1      north  M5          clk_core        380 ps in
``scan_in``       in   8      north  M5          clk_core, [7]   380 ps in
                                                 clk_axi
``scan_out``      out  8      north  M7          clk_core, [7]   475 ps out
                                                 clk_axi
================  ===  =====  =====  ==========  ==============  ====================

Every budget has a hold side of 0 ps. The scan ports carry data only in
shift mode; in the function mode they take the pixel budgets so that no
port is unconstrained. The ports of chain 7 count from ``clk_axi``, the
others and ``scan_en`` from ``clk_core``. The data inputs and
resets are driven by a ``BUFx2_ASAP7_75t_R``, the clocks by a
``BUFx4_ASAP7_75t_R``, and every output sees 5 fF. In shift mode every data port has 3,000 ps
each way. The pixel inputs enter flops next to the west pins with no logic
in front, and the pixel outputs leave flops next to the east pins, because
the upstream color stage abuts the west edge and the output formatter lies
across the die.

Clocks
------

``clk_core`` (952 ps, 1.05 GHz) and ``clk_axi`` (1,904 ps, 525 MHz) come
from the chip's clock controller with their rising edges aligned:
``clk_axi`` is ``clk_core`` divided by two and rises on every second
``clk_core`` rising edge. Paths between the two clocks are timed, so the
chip must deliver the two edges within 20 ps of each other at our ports.
Our SDC adds those 20 ps to the uncertainty between the clocks (50 ps for
setup, 30 ps for hold). Nothing at the ports is asynchronous apart from
the two resets.

Both trees are built inside the block to one insertion target. The chip's
tree sees each clock port as one sink with the insertion delay that the
Liberty views give. Insertion from the port to the register clock pins,
late at SS and early at FF, from ``make check-port-skew`` on
``signoff_14``:

==========  =====================  =====================  ================
clock       SS mean (range)        FF mean (range)        port registers,
                                                          SS and FF
==========  =====================  =====================  ================
clk_core    262.4 ps (188.6 to     145.7 ps (102.1 to     260.7, 142.1 ps
            302.0), 7,384 sinks    172.3)
clk_axi     272.7 ps (249.6 to     136.6 ps (126.4 to     257.4, 129.7 ps
            288.8), 853 sinks      145.8)
==========  =====================  =====================  ================

The two means lie 10.3 ps apart at SS and 9.1 ps at FF, against the
30 ps of the specification.
Every register is reached through the same root buffer, centre buffer,
three trunk levels and one leaf driver or clock gate copy, except the
settings copies, which hang on trunk buffers of their own beside the first
trunk level, so the arcs of the views below follow these figures. The worst rising slew at a
register clock pin is 62.8 ps at SS (``clk_core``, 52.9 ps on
``clk_axi``) and 43.0 ps at TT, where sign-off's limit of 60 ps applies. The ``clk_core`` sinks include the 12 SRAM
clock pins.

In shift mode both clocks run at 10 ns (100 MHz) with their edges
together, as ``constraints/tce_shift.sdc`` times them. ``scan_en`` is
timed there as a data input with the shift budget of 3,000 ps, to every
SE pin and clock-gate test enable, so the tester may lower it one shift
period before the capture edge. No chain mixes clocks, so ``clk_axi`` may also shift at half
the rate of ``clk_core``, as our shift simulation runs it.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are asynchronous and active low. Each
passes a two-flop synchronizer in its own domain, and the logic behind it
is reset synchronously. The clock gates are forced open during reset, so
both clocks must run through every reset. Either reset may be asserted
alone, at any time.

==============  =============  ==========================================
reset           least length   what it does alone
==============  =============  ==========================================
``rst_core_n``  16 clk_core    clears the pixel pipe, solver, converter
                cycles         and live settings, ends an outstanding AXI
                               access to a core memory with SLVERR (read
                               data 0), then runs the 256-cycle
                               initialization sweep. The register file
                               keeps its values.
``rst_axi_n``   8 clk_axi      returns the register file and the AXI slave
                cycles         to reset values and drops an outstanding
                               core access without a response. The core
                               keeps running on its held settings and
                               takes the reset values at its next frame
                               points unless software writes first.
==============  =============  ==========================================

Once a reset has passed its synchronizer (the specification gives the
cycles), and until the sweep ends, every AXI ready output is low and the
slave accepts no transfer. After ``rst_core_n`` the
first transfer is accepted once the initialization sweep has ended, when
``STATUS.READY`` also turns 1. After ``rst_axi_n`` alone it is accepted
once the slave has left reset. ``po_valid`` is 0 during a core reset, and
the beats that arrive then are lost.

Scan
----

Every flip-flop is on one of eight chains, from ``scan_in[k]`` to
``scan_out[k]``, and every clock gate is open while ``scan_en`` is 1. A
chain holds the flops of one clock only, so it needs no lockup latch. The
chains of one clock are within 10% of their mean length. The ``clk_axi``
chain may be shorter, because the longest chain sets the shift time.

===========  ===========  ===========  ======================================
chains       clock        flops        output sense
===========  ===========  ===========  ======================================
0 to 5       clk_core     1,053 each   inverted
6            clk_core     1,054        as shifted in
7            clk_axi      853          inverted
===========  ===========  ===========  ======================================

At 100 MHz one load takes 1,054 cycles, 10.54 us. All eight chains
shifted a walking one and an alternating pattern through in
``make check-scan-shift`` on the ``signoff_14`` layout.

Power
-----

The block's grid uses M1 to M7 only and ends in straps on M7, which are
the supply pins of the abstract: 36 VDD and 36 VSS straps, 0.544 um wide
on a pitch of 5.4 um per rail, from y = 1.071 to 140.679 um. The chip
feeds each rail at points on a 50 um lattice, VDD with a point on the
block origin and VSS offset by 25 um in x and y. Each point lands on the
nearest M7 strap of its own net. With this outline the block has 12
points a rail:

=====  ==============================  ==========================
rail   x of the straps used (um)       y (um)
=====  ==============================  ==========================
VDD    5.212, 48.412, 102.412,         1.343, 50.000, 100.000
       151.012
VSS    24.112, 72.712, 126.712,        25.000, 75.000, 125.000
       175.312
=====  ==============================  ==========================

The static drop limit of 3% per rail is the block's own share, and the
chip adds its own drop to it. On ``signoff_14`` sign-off measured
38.73 mW at TT on the workload, of which 22.96 mW in the macros (an
estimate from the typical-only SRAM views) and 3.34 mW in the clock
network, and a static drop of 2.48% on VDD (17.4 mV, in the east of the
pixel band) and 1.80% on VSS (12.6 mV, at the power-sum memory) at
0.70 V. The block thus uses 83% and 60% of its 3% share.

The grid takes 26.8% of the M6 tracks (585 of 2,181) and 26.5% of the M7
tracks (810 of 3,053), against a cap of 30% (``make
check-grid-tracks`` on ``signoff_14``). The straps are 0.544 um wide,
one VDD and one VSS strap in each 5.4 um, 52 on M6 and 72 on M7. The rest
is for the block's own signals, which use 31,595 um of M6 and only
660 um of M7.
The abstract nevertheless obstructs M1 to M7 over the whole block, so the
chip routes no signal across it.

Seven-layer kit
---------------

``make kit`` runs ``flow/setup_kit.py``, which derives the seven-layer
kit from the installed ASAP7 platform at build time into ``build/kit``:

- the technology LEF less the layers V7, M8, V8, M9, V9 and Pad, and less
  every via and via rule that uses one of them (``VIA78``, ``VIA89``,
  ``VIA9Pad``, ``M8_M7``, ``M9_M8``, ``Pad_M9``): 123 of 861 lines
- the RC settings less the lines of V7 and V8
- the KLayout technology with its LEF list pointed at the new technology
  LEF, and the layer properties as installed

The script stops if the new LEF differs from the installed one in
anything but whole removed blocks, if it still names a removed layer, or
if the KLayout technology changed beyond its paths. The cell and macro
LEFs, Liberty, GDS, RC rules and decks are read from the installation
unchanged, so the kit's decks still apply.

Hand-off views
--------------

``make views`` builds the views in ``build/final`` from the routed
database, after ``make final``.

=====================  ==================================  ===========================================
file                   use                                 leaves out
=====================  ==================================  ===========================================
``tce.gds``            layout for the chip's stream-out    SRAM layouts (the fakerams are empty
                                                           cells); no shape above M7
``tce.v``              netlist with stitched scan chains   fill and tap cells, supply ports
``tce.lef``            seven-layer abstract: pins, M7      any routing over the block (every layer
                       supply straps, obstructions on      M1 to M7 is obstructed over the whole
                       M1 to M7 and no other layer         outline); clock pins are marked as signal
``tce_SS.lib``,        timing models of the function       shift-mode arcs; power; macro paths rest
``tce_TT.lib``,        mode, one corner each               on typical-only SRAM views (estimates);
``tce_FF.lib``                                             supply pins are plain inputs. The area is
                                                           the outline's (28,122.6 um2), set after
                                                           the model is written
``tce.spef``,          parasitics of the routed block,     nothing: the kit has one set of RC rules,
``tce_SS.spef``,       one file under each sign-off        so the four files hold one extraction,
``tce_TT.spef``,       corner's name                       as sign-off's own SS, TT and FF do
``tce_FF.spef``
``tce_func.sdc``,      mode constraints for timing the     nothing from the sign-off tools: the port
``tce_shift.sdc``      block flat                          budgets name the register nearest the mean
                                                           clock arrival of this layout
``tce.def``,           database for ECOs and               nothing
``tce.odb``            re-extraction
=====================  ==================================  ===========================================

Each Liberty view is written in a session that loads only its own corner,
because with several loaded the fast view takes the slow corner's
clock-to-output. The timing views leave out the driving cells of the clock
ports, which the model would otherwise add to every arc. The SDC files are
the committed constraints of each mode, with their comments, in which the
budget helper of the sign-off tools is replaced by its result: the
register nearest the mean clock arrival, and that mean at SS and FF as a
comment. This mean lies midway between early and late arrival (242.3 ps
for ``clk_core`` at SS on ``signoff_14``), so it differs from the late
insertion in `Clocks`_. A later layout gives another register, so the SDC goes with the
layout it was written from.

We read the views back once with ``scripts/read_views.tcl`` (``VIEWS_DIR``
names the folder, ``build/final`` by default). It reads the seven-layer
technology LEF and ``tce.lef`` into OpenROAD, places one ``tce`` in a die
30 um larger on each side, and reads the three Liberty views as corners
of one session. On the views of ``signoff_14`` it printed, among others::

    read_views: master tce, class BLOCK, 198.396 x 141.750 um, 388 signal pins, supply pins VSS, VDD
    read_views: instance u_tce, master tce, PLACED, R0 at (30.000, 30.000) to (228.396, 171.750) um, 390 pins
    read_views: tce_SS.lib, library tce_SS, cell tce, area 28122.6 um2, 390 pin bits
    clk_core -> po_valid Reg Clk to Q
      ^ -> ^ 433.01:433.01:321.68:321.68:257.70:257.70
    clk_core -> pi_valid setup
      ^ -> ^ 4.34:4.34:-26.95:-26.95:-43.96:-43.96
    clk_core -> pi_valid hold
      ^ -> ^ 36.06:36.06:54.16:54.16:64.13:64.13

The arcs are in ps at SS, TT and FF, with 5 fF on ``po_valid``. On
``signoff_12`` the same arcs at SS were 409.44, -13.34 and 55.21 ps. The
pixel inputs now carry less hold delay (126 hold cells against 239). This is a
read-back, not a check of the timing: the block's timing is judged by
sign-off on the flat layout.
