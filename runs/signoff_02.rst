Layout from the corrected synthesis
===================================

After ``signoff_01`` failed the RTL comparison, synthesis was changed in
commit ``34701f4`` to map register arrays to flops a word at a time before
``synth`` and to keep state registers in their RTL code (``-nofsm``). We
rebuilt every stage from that netlist with the flow of ``c2bde27`` in a
separate build folder and ran only the two logic comparisons on the final
layout. No full sign-off run was made on it.

==========  ===========================================================
stage       result
==========  ===========================================================
synthesis   60,399 cells, 7,854.3 um2 without macros
floorplan   55.97%, same outline; scan chains 6 x 1,012, 1 x 1,013
            and 1 x 852
placement   setup +1.3 ps at SS (ideal clocks), peak bin 65%
clock tree  setup -1.2 ps at SS, hold +0.3 ps at FF
routing     66,595 cells, setup +11.7 ps at SS, hold -6.4 ps at FF
ECO         67,528 cells, 9,245.9 um2, setup -18.6 ps at SS (one
            endpoint), hold +4.8 ps at FF
==========  ===========================================================

From ``signoff run signoff/tce.toml --only rtl,equiv``::

    PASS  equiv        6 of 6 items passed, 63 s
    FAIL  rtl          7 of 8 items passed, 337 s
            fail pending/registers: nothing fails under the pending row tce:rtl:registers: remove the row
            note: not a full proof: 3 of 24872 compare points rest on 20000 random cycles (u_gain_path.u_converter.run_cols[6], u_power_est.row_cols[6], u_solver.cols[6])

Every register now pairs with the RTL. The only failure is the pending row,
which describes the layout of ``signoff_01`` that stands in the build folder
and is kept until the next full run.

The second routing of the ECO left one setup endpoint at -18.6 ps at SS,
where the first routing had +11.7 ps. We did not look at the path, and
this layout has not been through a full sign-off run, so its slack, power,
drop and layout checks are not known.
