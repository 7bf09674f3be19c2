Static drop of the first full layout
====================================

The layout of ``signoff_01`` failed the static drop check of the
specification (3% of 0.7 V, 21 mV per rail). We took the sign-off run's own
analysis apart to see which loads draw the current and which layers of the
grid hold the drop. The grid is that of ``flow/pdn.tcl``: M1 and M2 rails,
M5 straps of 0.120 um and M6 and M7 straps of 0.544 um, each at 5.4 um per
rail, and the fakeram M4 pins reached by V4 from the M5 straps. There are
12 feed points per rail on M7, 50 um apart. The sign-off lines were::

    Net              : VDD
    Total power      : 7.53e-02 W
    Average IR drop  : 2.15e-02 V
    Worstcase IR drop: 4.03e-02 V
    Percentage drop  : 5.76 %

    Net              : VSS
    Average IR drop  : 1.51e-02 V
    Worstcase IR drop: 4.58e-02 V
    Percentage drop  : 6.55 %

.. image:: ir_01_vdd.png

.. image:: ir_01_vss.png

The pictures show the worst pin drop in 1 um bins. Each macro box has the
drop of its one supply node. The VDD lattice starts at the block origin, so
its east column of feed points stands at x = 151 um, and bank 7 is the
farthest load from any VDD feed. On VSS the two small macros at the west end
of the solver band are worst.

Load
----

The analysis takes the power of each instance from the TT power run and
adds the specification's fixed figure to each macro (2.0 mW for a 256x64,
1.0 mW for a smaller one). At 0.7 V:

================================================  ================  ========  ========  ========
consumer                                          master            view mA   fixed mA  total mA
================================================  ================  ========  ========  ========
``u_solver.u_state_store.g_bank[0..7]`` (each)    fakeram_256x64    4.221     2.857     7.078
``u_gain_path.u_row_buffer.u_macro``              fakeram_256x64    4.228     2.857     7.085
``u_gain_path.u_curve_table.u_macro``             fakeram7_128x64   4.221     1.429     5.649
``u_power_est.u_sums.u_macro``                    fakeram7_64x28    4.225     1.429     5.653
``u_solver.u_previous_row.u_macro``               fakeram7_64x21    4.221     1.429     5.649
12 macros                                                           50.66     30.00     80.66
cells, south band (1.08 to 44.01 um)                                                    0.38
cells, solver band (44.01 to 88.02 um)                                                  4.93
cells, pixel band (88.02 to 130.14 um)                                                  19.30
cells, north band (130.14 to 140.67 um)                                                 2.29
total                                                                                   107.56
================================================  ================  ========  ========  ========

The cells are put in a band by the mid-point of their VDD and VSS rail
pins. The macros draw 75% of the current, and 4.04 mA of each view's
4.22 mA is its clock pin, which toggles in every cycle of ``clk_core``.

Where the drop lies
-------------------

We wrote the resistor network of each rail with ``write_pg_spice`` from a
copy of the sign-off IR script, set the pin currents from the same watts,
and solved it again with SciPy (``scripts/ir_breakdown.py``). The solution
matches the voltage file of the sign-off run within 13 uV at every pin. To
split the drop of a pin by layer, we drew a unit current at that pin alone
and weighted the drop across every resistor by the share of that current
that passes it. The sum of these parts over the network is exactly the
pin's drop. For a macro, the V4 column holds V4 and the M4 pin stripes.

VDD, drop in mV (share of the pin's drop):

================================  ======  =============  ===========  ===========  ===========
pin                               drop    M7, V6, M6     V5, M5       V4 to V2     M2, V1, M1
================================  ======  =============  ===========  ===========  ===========
state bank 7 (worst)              40.32   34.02 (84%)    2.77 (7%)    2.31 (6%)    1.21 (3%)
previous-row memory               40.16   27.39 (68%)    6.47 (16%)   5.46 (14%)   0.83 (2%)
power-sum memory                  37.29   24.22 (65%)    4.99 (13%)   7.28 (20%)   0.78 (2%)
worst cell (``capture[12]``)      36.37   31.72 (87%)    2.16 (6%)    1.35 (4%)    1.13 (3%)
================================  ======  =============  ===========  ===========  ===========

VSS, drop in mV (share of the pin's drop):

================================  ======  =============  ===========  ===========  ===========
pin                               drop    M7, V6, M6     V5, M5       V4 to V2     M2, V1, M1
================================  ======  =============  ===========  ===========  ===========
previous-row memory (worst)       45.86   30.98 (68%)    6.76 (15%)   6.63 (14%)   1.48 (3%)
power-sum memory                  38.28   26.83 (70%)    4.28 (11%)   5.72 (15%)   1.43 (4%)
worst cell (``hold9234``)         29.26   25.69 (88%)    1.59 (5%)    0.17 (1%)    1.80 (6%)
================================  ======  =============  ===========  ===========  ===========

By single layer, the worst VDD pin has M7 20.2, M6 13.2, V6 0.6, M5 2.3,
V5 0.5, M4 1.5 and V4 0.7 mV, and the worst VSS pin has M7 15.9, M6 14.6,
V6 0.6, M5 5.3, V5 1.5, M4 3.9 and V4 2.6 mV. The mean drop over all
427,245 supply pins is 21.5 mV on VDD and 15.0 mV on VSS.

Most of the drop sits in the M6 and M7 mesh close to the feed points. A
feed point is one node on one M7 strap, and about 9 mA leaves it through
that strap and the M6 straps that cross it. The mean drop of the M7 nodes
by their distance from the nearest feed point shows this:

===================  ==========  ==========
distance             VDD mV      VSS mV
===================  ==========  ==========
0 to 1 um            1.6         1.4
1 to 3 um            7.5         5.8
3 to 6 um            16.1        12.0
6 to 10 um           18.6        14.0
10 to 15 um          21.2        16.0
15 to 25 um          23.0        18.0
25 to 40 um          24.3        19.4
===================  ==========  ==========

V6 takes only 0.6 mV, so more V6 cuts at the feed points would not help.
At the two west macros a further 10 to 13 mV lies in M5, V5, V4 and the M4
pin stripes, because one 0.120 um M5 strap per rail crosses the previous-row
memory (5.5 um wide) and two or three cross the power sums.

Changes estimated on the network
--------------------------------

To rank the candidate changes we scaled the conductance of the named
resistors in the extracted network and solved again. These are estimates:
no grid was rebuilt, the track share was not measured, and a wider strap
was taken to scale its resistance alone.

=================================================================  =========  =========
change                                                             VDD mV     VSS mV
=================================================================  =========  =========
as routed                                                          40.3       45.9
V6 cuts x2                                                         40.0       45.6
V5 cuts x2                                                         40.0       45.1
macro V4 and M4 conductance x2                                     39.0       42.3
M6 and M7 straps widened to the 30% cap (x1.13)                    37.0       42.3
M5 straps 0.48 um (x4)                                             36.4       39.3
straps through the feed points only: M7 x2.6, M6 x2.3, V6 x2.4     26.0       33.6
the same and M5 x4                                                 23.4       28.5
the same, M5 x4 and macro V4 and M4 x2                             22.3       25.5
M6, M7 and V6 x4 within 10 um of each feed point                   26.2       30.3
SRAM clocks gated by ``ce_in`` (load 59.8 mA), grid as routed      19.8       18.0
gated clocks, feed point straps and M5 x4                          11.3       10.6
=================================================================  =========  =========

Widening only the straps that carry a feed point uses the tracks left under
the 30% cap (about 3.6% of M7 and 3.0% of M6, at the track pitch of the
grid report). The two gated rows scale the clock pin power of each macro by
its ``ce_in`` share below, keep the fixed macro figures, and ignore the
added clock gates.

SRAM access
-----------

The activity file of the workload run gives the static probability of
``ce_in`` and ``we_in`` at each macro, which is the share of cycles with
the pin high. It gives no joint probability, so the write share is only
bounded (between ``ce + we - 1`` and the smaller of the two). Power is that
of ``power/instances.tsv``. The clock pin part is the view's 1.345 pJ per
clock edge at two edges per cycle of 1.05 GHz, and "other" is the rest of
the internal and switching power.

================================  ========  ========  =============  =========  ==========  =========  =========
macro                             ce_in %   we_in %   write %        clock mW   other mW    leak mW    total mW
================================  ========  ========  =============  =========  ==========  =========  =========
``g_bank[0]`` to ``g_bank[7]``    0.20      0.19      0 to 0.19      2.826      0.000       0.129      2.955
row buffer                        7.79      92.43     0.22 to 7.79   2.826      0.005       0.129      2.959
curve table                       0.09      0.03      0 to 0.03      2.826      0.000       0.129      2.955
power sums                        6.23      3.21      0 to 3.21      2.826      0.003       0.129      2.957
previous row                      0.24      0.21      0 to 0.21      2.826      0.000       0.129      2.955
================================  ========  ========  =============  =========  ==========  =========  =========

The workload runs three frames of 512 x 385 pixels without blanking
(152,754 core cycles), so it holds 16 blocks a frame against 2,040 at 8K.
The 256 cycles of the initialization sweep are most of the state banks'
accesses, and at 8K their share will be lower still. The row buffer and
the power sums follow the pixel rate and keep their shares.

Conclusion
----------

- The M6 and M7 mesh holds 68 to 88% of the worst drops, and most of it
  is the spread of each feed point's current within about 6 um.
- No grid change alone that we tried reaches 21 mV on both rails. The most
  effective one is wider M7 and M6 straps through the feed points, followed
  by wider M5 straps and more M5 straps over the small west macros.
- Gating the SRAM clocks with their access enables, as the specification
  plans, removes 33 mW of the load and alone brings both rails under the
  limit with little margin (2.8% and 2.6%). With the feed point straps and
  wider M5 straps as well, the estimate is 11.3 and 10.6 mV, about half
  the limit.

How it was run
--------------

The IR scripts of ``signoff_01`` were copied to a work folder with
``write_pg_spice`` added after ``analyze_power_grid`` and run on the same
``layout/final.odb`` (OpenROAD 26Q2, one thread). ``write_pg_spice`` stops
with ``map::at`` at the first instance without power, after writing all
the resistors and before the sources and most sinks, so the script adds
both itself. Then::

    python3 scripts/ir_breakdown.py WORK build/signoff_full/power/instances.tsv
    python3 scripts/ir_map.py build/signoff_full/ir/VDD.voltage.csv \
        build/signoff_full/layout/final.def signoff/tce.sources.toml runs/ir_01_vdd.png --rail VDD

Both scripts need SciPy or Matplotlib, which we installed in a virtual
environment outside the repository.

Not run or not checked
----------------------

- No grid was rebuilt and no layout was routed again, so every figure of
  the estimate table is an estimate on the extracted network, and the
  track share of a changed grid was not measured.
- The analysis gives each macro one supply node, tied to the middle of
  every M4 pin stripe. The M4 part of the macro drop follows from that
  model and not from the SRAM's own supply network, which the abstract
  does not have.
- The macro power rests on typical-only fakeram views and the fixed
  figures of the specification, so all figures here are estimates.
- The access shares come from one short workload, not from an 8K frame.
