First clock trees
=================

We built the two clock trees with ``flow/cts.tcl`` on a copy of the first
two-lane placement (``place_03a``, +5.7 ps before the tree), in a scratch
folder and outside make. The SRAM clock pins were taken off the clock before
the tree and hung on the register tree after it, as the ASAP7 notes of
signoff's closing help advise, and ``clk_axi`` got buffers at its root until
the mean arrivals of the two trees met.

::

    cts: clk_core reaches its registers 108.9 ps after clk_axi at SS
    cts: 6 buffers on clk_axi, gap -1.0 ps
    SS setup wns -0.6 ps, tns -1.0 ps, hold wns 5.9 ps
    FF setup wns 347.0 ps, tns 0.0 ps, hold wns -0.4 ps

===============================  ===============  ===============
                                 placed           after the tree
===============================  ===============  ===============
setup WNS at SS                  +5.7 ps          -0.6 ps
TNS at SS                        0                -1.0 ps
hold WNS at FF                   -20.4 ps (ideal) -0.4 ps
mean register arrival, SS        ideal            363.2 (core), 365.4 (AXI) ps
mean register arrival, FF        ideal            215.6 (core), 225.3 (AXI) ps
tree buffers                                      1,150 (878 BUFx8, 90 BUFx12,
                                                  208 BUFx24)
===============================  ===============  ===============

The two trees meet within 2.2 ps at SS and 9.7 ps at FF. Timing repair after
the tree left one path 0.6 ps short at SS and one hold path 0.4 ps short at
FF, which the routing repair and the ECO stage are meant to take.

Global routing of this tree first read -1,902.7 ps at SS, far from the tree's
own estimate, and the first detailed route went into its second iteration
with 15,456 violations. Routing, the ECO stage and the GDS are therefore not
in the flow's results yet, and no signoff run of a routed layout exists.
The figures come from ``flow/cts.tcl`` as it stood for that run. The script
has been changed since and was not run again in this form. Not checked:
clock-pin slew at TT, the port-register skew that signoff
judges, and the shift mode.
