Placement at two solver lanes
=============================

The RTL moved to two solver lanes, and synthesis gave 60,527 cells and
7,938 flops. We ran the whole chain with ``make check-floorplan`` from
synthesis on, on the working tree of commit 5016e85, so this run also
exercises the make rules and the check. An earlier run of the same scripts
on the first two-lane netlist (60,801 cells) gave +5.7 ps, no TNS, a peak
bin of 65% and no overflow.

Floorplan
---------

::

    floorplan: standard cells 8438.7 um2, macros 6830.8 um2 (12)
    floorplan: core 195.372 x 139.590 um, die 198.396 x 141.750 um, utilization 55.99%
    bank channel           10.0 um, gap between pairs 7.07 um

=======  ========  ========  =========  ==========  =======
band     bottom    top       cells um2  macros um2  density
=======  ========  ========  =========  ==========  =======
south      1.080    44.010       297.0      5617.9    10.7%
solver    44.010    88.020     2,818.2     1,212.9    38.2%
pixel     88.020   130.140     4,247.9         0.0    51.6%
north    130.140   140.670     1,075.7         0.0    52.3%
=======  ========  ========  =========  ==========  =======

The core shrank by 3 um in width from ``place_01``, which leaves 21.6 um
of spare width in the bank row, so the channels stay at 10 um. The grid
takes 26.7% of the M6 tracks and 26.4% of the M7 tracks, and there are 12
feed points per rail.

Placement
---------

::

    place: setup wns 10.1 ps, tns 0.0 ps, hold wns -19.8 ps
    place: peak bin density 64%
    Total          4533687        531398           11.72%             0 /  0 /  0

============  ============  ========  =========
from          to            worst ps  endpoints
============  ============  ========  =========
power_est     power_est         10.1        175
pixel_in      power_est         12.1         62
solver        solver            30.4         71
pixel_in      interp            31.3         19
converter     converter         38.8          2
state_store   config            43.8         25
pixel_in      converter         52.9         10
pixel_in      gain_path         58.2          5
pixel_gain    pixel_gain        59.5         27
reset         config            74.6          8
============  ============  ========  =========

The estimator's squarers stay the tightest unit, fed by the stage-1 flops
at the west edge. The solver at two lanes has 30 ps. The picture matches
``place_01``: estimator in the north-west, interpolator at the centre,
solver and converter around the row buffer and curve table, and the AXI
slave with the live settings in the east half of the solver band. The
input flops lie at a median of 1.3 um from the west core edge and the
output flops at a median of 2.9 um from the east edge (all within 17 um).

.. image:: place_03.png
   :width: 600

Scan
----

The chains came out as 1,012 or 1,013 flops on ``clk_core`` (seven) and
853 on ``clk_axi`` (one), and ``scripts/check_floorplan.py`` passed every
item but one::

    FAIL scan chain lengths: chain 7 has 853 flops, -14.0% off the mean of 992

At 853 of 7,938 flops, round(8 x 853 / 7,938) = 1 chain for ``clk_axi``,
and no split of eight chains that keep to one clock brings that chain
within 10% of the others. The item stands in ``signoff/pending`` until the
rule or the flop counts change.

Runtimes
--------

Synthesis and the three stages took 16 minutes under make: floorplan
51 s, power grid 18 s, placement 751 s (global placement
627 s).

Static drop
-----------

OpenROAD's own analysis at SS, with 20% input activity and its bump model
at a 50 um pitch (not our feed point list), gave a worst drop of 1.37% on
VDD and 1.61% on VSS for 85.9 mW, of which the fakeram Liberty puts
35.6 mW in the macros. This is an estimate from a placed database; the
signoff figure comes from the routed layout with the workload's activity.

Not checked
-----------

Clocks were ideal and hold was not repaired. The ``scan_en`` net and two
others took 735 buffers in ``repair_design``, about 155 um2 for
``scan_en``, in long chains of BUFx12 that a later stage should replace by
a proper tree.
