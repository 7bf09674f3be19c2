First full-size placement
=========================

We ran the floorplan, power grid and placement scripts on the netlist of
commit 0c604cd at four solver lanes (64,098 cells, 8,137 flops), with
``constraints/tce_func.sdc`` at SS and the parasitics estimated from the
placement. Clocks are ideal. This run settles the outline, the bands and
the question of region constraints (design review R10).

Floorplan
---------

The scan swap added 0.073 um2 to each flop. The script then printed::

    standard cells       8906.7 um2 (scan flops in)
    core                198.342 x 141.750 um
    die                 201.366 x 143.910 um
    utilization           55.98 %
    bank channel           10.0 um, gap between pairs 8.06 um

=======  ========  ========  =========  ==========  =======
band     bottom    top       cells um2  macros um2  density
=======  ========  ========  =========  ==========  =======
south      1.080    44.010       297.1      5617.9    10.3%
solver    44.010    88.020     3,269.3     1,212.9    43.5%
pixel     88.020   131.760     4,266.9         0.0    49.2%
north    131.760   142.830     1,073.4         0.0    48.9%
=======  ========  ========  =========  ==========  =======

The core is 24.6 um wider than the four bank pairs need, so the channels
stay at 10 um and the pairs stand 8.06 um apart. The grid took 26.8% of the
M6 tracks and 26.7% of the M7 tracks. There are 15 VDD and 12 VSS feed
points.

Placement
---------

::

    place: setup wns 13.8 ps, tns 0.0 ps, hold wns -20.0 ps
    place: peak bin density 62%
    Total          4699293        554857           11.81%             0 /  0 /  0

Global routing used 29.3% of M2, 16.4% of M3, 11.0% of M4, 10.5% of M6
and under 1% of M5 and M7, with no overflow. The worst setup paths by unit,
over the endpoints within 95 ps of failing:

============  ============  ========  =========
from          to            worst ps  endpoints
============  ============  ========  =========
pixel_in      power_est         13.8         67
power_est     power_est         23.5        186
pixel_in      interp            24.7         32
pixel_in      gain_path         28.2          5
pixel_in      converter         33.2          9
state_store   config            57.6          6
solver        solver            58.1         61
converter     config            63.0         26
converter     state_store       71.9         16
pixel_gain    pixel_gain        72.8         24
============  ============  ========  =========

The worst path runs from a stage-1 data flop through the squarer of the
estimator (26 levels). Its flop drives an INVx1 with a fanout of four at a
slew of 170 ps, so the estimator's first stage is the place to look if
timing closes in later. The window read from the state banks to
``tce_core_config`` has 57.6 ps.

.. image:: place_01.png
   :width: 600

Region constraints
------------------

The picture and the unit centroids show the bands as planned, with one
exception. The stage-1 input flops sit at a median of 1.3 um from the west
core edge (90% within 10.4 um), the output flops at a median of 1.8 um
from the east edge (all within 9.7 um), the estimator at the
west end of the pixel band (centroid x = 41 um), the interpolator at the
centre above the row buffer, the converter between the row buffer and the
curve table, and the solver across the solver band. The AXI slave and
``tce_core_config``, however, sit in the east half of the solver band
(centroid y = 84 um), and the north strip holds little more than the reset
synchronizers.

We add no fence for them. Every AXI port path has more than 440 ps of
slack, and the live settings fan out to the solver and the window bridge
reads the state banks, so pulling ``tce_core_config`` under the north pins
would stretch the state-bank window read, which already has only 57.6 ps.
No 10 um bin is above 62%.

Runtimes
--------

Floorplan 42 s, power grid 23 s, placement 773 s (global placement
648 s, repair and legalization 71 s, reports 23 s, global routing 16 s),
on four threads.

Not checked
-----------

Hold is repaired after the clock tree, so the hold figure here is ideal
and only a hint (the SI pins and the stage-1 input flops at FF). The
``scan_en`` net was buffered by ``repair_design`` with 744 buffers. Static
drop was not judged at this stage, and the V6 cut pitch was not run
through the deck.
