Placement without the routability pass
======================================

The first full-size placement (``place_01``) left global routing at 11.8%
of the resources, with 29.3% on M2 at most and no overflow, and its log
shows the routability pass stopping at once::

    [INFO GPL-0090] Routability finished. Target routing congestion achieved succesfully.

It added no inflation (``Total routability artificial inflation: 0.00``).
We ran the same floorplan and grid (same netlist, commit 0c604cd, four
lanes) again with timing-driven placement alone.

==========================  ==========  ==========
                            place_01    place_02
==========================  ==========  ==========
routability-driven          yes         no
setup WNS at SS             +13.8 ps    +13.8 ps
TNS at SS                   0           0
hold WNS (ideal clocks)     -20.0 ps    -20.0 ps
peak 10 um bin density      62%         62%
global-route usage          11.81%      11.81%
overflow                    0           0
global placement            648 s       552 s
whole placement step        773 s       674 s
==========================  ==========  ==========

The placement came out the same, so ``flow/place.tcl`` now runs
timing-driven placement only. The pass is to come back if a later netlist
shows overflow at this step.

Not checked: as in ``place_01``, clocks were ideal and hold was not
repaired.
