Trial synthesis at four and two solver lanes
============================================

We synthesized the full RTL with ``SOLVER_LANES`` = 4 and 2 at the slow corner (SS, 0.63 V,
100 C), LVT and RVT, every flop DFFHQNx1 LVT, on the RTL of commit 0c604cd.
Timing was read in OpenROAD with ``constraints/tce_func.sdc`` on the flat
netlist, ideal clocks and no wires.

ABC script
----------

The first full maps of the solver used the default Yosys script (``&nf`` with
a 952 ps target). Its accumulator carries came out as ripple chains of MAJx2
and OA31x2 cells, and the solver alone missed the period by 184 ps before
any wire was added::

    acc1[35]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_L)  905.96 1089.71 -183.75 (VIOLATED)

ABC's ``map`` with a fan-in factor of 0.9 maps for delay. With no delay
target it met the period but added half again as many cells. A target of 1.5
times the period, which matches ``map``'s own delay scale, kept the slack
and gave the area back. The figures below are for ``tce_solver`` alone, at
four lanes, on one snapshot of its RTL.

=====================================  ======  ========  ===========
ABC script                             cells   cell um2  worst slack
=====================================  ======  ========  ===========
``&nf -D 952`` (Yosys default)         19,296  2,610.6   -183.8 ps
``map -B 0.9``                         29,035  3,496.6   +142.2 ps
``map -D 1428 -B 0.9`` (kept)          20,043  2,705.2   +140.3 ps
=====================================  ======  ========  ===========

With ``map``, Booth encoding lost slack and a Kogge-Stone carry tree added
11% more cells for no gain, so ``flow/synth.tcl`` uses neither.

Cells per unit
--------------

Counts include submodules. The estimate column is the plan's, with the
power row sums in the estimator, the state store and sensor corrector in the
solver, and the register file split over the AXI slave and the core
configuration.

======================  ========  =====================  =====================
unit                    estimate  4 lanes                2 lanes
======================  ========  =====================  =====================
``u_pixel_in``          2,000     883                    922
``u_power_est``         10,000    14,416                 14,357
``u_solver``            15,000    19,808                 16,531
``u_gain_path``         7,000     10,435                 10,435
``u_pixel_gain``        10,000    10,969                 11,002
``u_axi_slave``         6,000     4,778                  4,748
``u_core_config``                 2,765                  2,765
resets and sweep                  59                     59
flat netlist            50,000    64,098 (8,313.5 um2)   60,804 (7,867.8 um2)
======================  ========  =====================  =====================

Inside the solver each lane is 1,764 cells, the power scaler 2,319 and the
state store 2,012. The gain path splits into 4,487 cells of converter and
5,948 of interpolator. The netlist holds 8,137 flops at four lanes and 7,938
at two, with 33 clock gates, and the 12 macros take 6,667.4 um2.

- SLVT share: 0% at both lane counts (LVT 37.0% and RVT 63.0% at four lanes).
- Four lanes cost 3,294 cells and 446 um2 over two, 5% of the block, so the
  lane count does not decide the size.
- Repeated runs on the same RTL give the same netlist, byte for byte. The
  units outside the solver differ by a few dozen cells between the two lane
  counts.
- Two lanes come nearer the planned 50,000 cells, so the RTL default is
  now two lanes, which ``make synth`` builds. ``make synth-lanes4`` repeats
  the four-lane trial. Two lanes solve a 60-block row in about 260 cycles,
  against the 1,920 cycles of one line at full width.
- At two lanes the design lands 22% above the planned 50,000 cells and its
  cell area 27% above the 6,200 um2 of the plan (28% and 34% at four). The floorplan is sized from the measured
  area, and nothing is added to reach a count.

Timing at synthesis
-------------------

At four lanes the worst setup slack is +44.8 ps at SS, from the frame mark
in ``u_pixel_in`` into the interpolator's slot select. The row-buffer address
behind the same mark follows at +47.3 ps, and at two lanes it is the worst
path, at +20.4 ps, through about 20 gates into a macro pin whose setup with
derate is 55 ps::

    u_gain_path.u_interp.line_slot[1]$_DFFE_PP_/D (DFFHQNx1_ASAP7_75t_L)  913.90  869.12   44.78 (MET)
    u_gain_path.u_row_buffer.u_macro/addr_in[3] (fakeram_256x64)  867.00  846.55   20.45 (MET)

The address path will not survive wires and should be registered before the
macro. The worst hold slack is -18.8 ps at FF, on the curve table's write
data, which the flow's hold repair is expected to take. ``signoff run
--early build/synth/tce.v`` passed lock, sdc, constrained and exceptions in
both modes at three corners.

Not checked here: placement, wires, scan and the clock tree. The shift mode
was checked in OpenROAD only with the clock gates' Liberty mended as signoff
mends it, because the kit's ICG arc passes no edge while ``SE`` is held at 1.
