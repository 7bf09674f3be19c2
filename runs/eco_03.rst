ECO in two rounds: eco_03
=========================

The ECO of commit ``204e53d`` aims at 10 ps of hold at FF with a 12 ps
margin. On the ``signoff_07`` route database (``eco_02``) it ended at
+8.9 ps, and on the route database of trial t9 (the tree of ``2598409``
on the ``signoff_07`` placement, ``runs/cts_05.rst``) at +9.3 ps. Both
trials ran at 8 threads, as the flow does.

Cause
-----

We timed every FF hold endpoint under 15 ps on ``eco_02``'s route
database and on its ECO database, each with its own extraction. The
worst endpoints after the ECO were not among those that the ECO had
repaired. They had more than the 12 ps margin before it and lost 3 to
4 ps when the ECO routed again the nets of its 191 changed cells and
their neighbours within 1 um (6,101 nets):

==================================================  ===========  ==========
endpoint                                            before ECO   after ECO
==================================================  ===========  ==========
``u_core_config.axi_curve_wdata[61]`` D             13.32 ps     8.94 ps
``u_core_config.cfg_sensor_value[152]`` D           12.20 ps     9.07 ps
``u_core_config.cfg_sensor_value[207]`` D           12.39 ps     9.24 ps
``u_solver.residual_in_use[11][7]`` D               12.14 ps     10.22 ps
==================================================  ===========  ==========

168 endpoints were under 12 ps before the ECO and about 2,700 under
15 ps, so a wider margin would have bought hold cells on thousands of
endpoints to cover a loss that only a few of them take.

Fix
---

The ECO now runs in two rounds (``flow/backend.mk``, ``ECO_ROUNDS``). The
second round starts from the first round's routed database and
extraction with the same targets and margins, so that it repairs only
what the first round's wires moved, and routes far fewer nets again.

Trial on t9
-----------

Both rounds ran at 8 threads from t9's route database. Round 1 is the
ECO of ``204e53d`` unchanged, round 2 the script of ``8f68fef``. Figures
are the ECO's own extraction, which equalled sign-off's ``slack`` in
``signoff_07`` and ``eco_02``:

==========================================  ===============  ===============
figure                                      round 1          round 2
==========================================  ===============  ===============
endpoints under 20 ps setup or 10 ps hold   23               1
pins over a slew or capacitance limit       24               0
hold buffers added                          153              4
cells changed                               176              69
nets routed again                           5,870            2,806
router violations after first iteration     10,810           5,471
minutes                                     33               32
setup at SS, ``func``                       +20.3 ps         +26.5 ps
hold at FF                                  +9.3 ps          +10.7 ps
standard cells                              63,581           63,649
==========================================  ===============  ===============

The route stage of t9 had left 684 hold cells, so the two rounds end with
841. Round 2 shared the machine with another run. No sign-off was run on
this trial; the release run repeats it from a clean checkout.
