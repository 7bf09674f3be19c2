Power grid trials on the first full layout
==========================================

Run record ``ir_01`` put most of the static drop of ``signoff_01`` in the
M6 and M7 mesh around the feed points, and half the load in the SRAM clock
pins. We judged grid changes on that layout before the next full run.
``scripts/grid_trial.tcl`` removes the signal wires and the grid of
``signoff_01``'s final database and builds a trial grid in its place, and
``scripts/grid_drop.tcl`` runs OpenROAD's ``analyze_power_grid`` on it in a
session of its own, with each instance drawing the power of the sign-off
run, the layer resistances of that run and the feed points of
``flow/feed_points.tcl``. On the grid as routed it gives 40.3 and 45.8 mV,
the figures of the sign-off run.

The gated rows model the SRAM clock gates by giving each macro the
specification's figure, the view's leakage and its clock power scaled by
its access share, taking the row buffer's 7.8% for every 256x64 macro:
2.35 mW for a 256x64, 1.13, 1.31 and 1.14 mW for the curve table, power
sums and previous-row memory. That gives 43.6 mW in all, against 75.3 mW.

================================================  =========  =========  =========  =========
grid                                              VDD mV     VSS mV     VDD mV     VSS mV
                                                  as run     as run     gated      gated
================================================  =========  =========  =========  =========
as routed (M5 0.120 um, 5.4 um per pair)          40.3       45.8       21.2       18.4
M5 0.408 um, 2.7 um per pair                      33.0       29.6       18.0       13.5
M5 0.408 um, 1.8 um per pair                      30.8       27.0       17.1       12.7
the same, single-cut stacks to the rails          31.1       27.4       17.2       12.9
M5 0.408 um, 2.7 um per pair, single-cut (kept)   33.2       30.0       18.2       13.7
M5 0.408 um, 5.4 um per pair, single-cut          36.1       36.7       19.4       15.9
M6 and M7 at 4.92 um per pair (29.5% of tracks)   40.1       n/a        n/a        n/a
================================================  =========  =========  =========  =========

The worst VDD pin is state bank 7 in every row. The VDD lattice starts at
the block origin, so its east column of feed points stands at x = 151 um
and bank 7 lies 30 to 45 um beyond it. The worst VSS pin moves from the
previous-row memory to the power-sum memory once M5 is dense, since both
small west macros were crossed by only one or two M5 straps per rail.

Denser M6 and M7 straps, up to the 30% cap, gained 0.2 mV on VDD and were
not taken further. M6 and M7 cannot be widened, since 0.544 um is the
largest width in their width table, and M5 cannot go above 0.48 um under
the deck's maximum width rule (M5.W.2), of which 0.408 um is the largest
width in M5's width table.

Not run or not checked: the VSS figure of the M6 and M7 trial was made
with feed squares offset from the points and is left out. None of these
grids was routed, so their effect on signal routing is unknown until the
next full run. The gated power is a model, not a workload run of the
gated RTL.

Routing with the dense grid
---------------------------

The first full run with three pairs of M5 straps per M7 pair (run
``signoff_03``'s first attempt, commit ``ffa5a96``) placed and built its
trees as before, but detailed routing stalled::

    [INFO DRT-0199]   Number of violations = 31466.
    [INFO DRT-0199]   Number of violations = 11542.
    [INFO DRT-0199]   Number of violations = 10451.
    Short    M3 6325

pdngen had built each stack from an M2 rail up to an M5 strap as via
arrays as wide as the strap, which left a pad of 0.392 x 0.034 um on M3
and 0.404 x 0.024 um on M4 at every crossing, against 0.080 and 0.092 um
with the 0.120 um straps. Three times as many crossings, each blocking
about eleven M3 tracks, took the vertical routing of M3. We stopped the
run after the third iteration (40 minutes).

``add_pdn_connect -max_columns 1`` keeps one cut a layer in those stacks,
with pads like the old ones. On the trial database it changed the drop by
0.1 mV (17.2 against 17.1 mV on VDD with the clocks gated), so the
current does not need the wide arrays. The grid now has two pairs of
0.408 um M5 straps per M7 pair with single-cut stacks, which gave 18.2
and 13.7 mV gated in the trial (33.2 and 30.0 mV at the power of
``signoff_01``). Its full run routed from 18,895
violations to none.
