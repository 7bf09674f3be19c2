Run signoff_09: first layout of the repaired RTL, two checks failed
===================================================================

We cloned commit ``a35fdac`` into an empty checkout, pointed ``build/`` at
an empty folder and ran ``make signoff SIGNOFF_FLAGS=--record`` with an
empty HOME. The RTL carries the repairs of the power sums, the fetch order,
the row-0 fetch and the north copy, and the shift mode times ``scan_en``
as a data input. The run took 1 h 24 min to the end of the own checks, on
a machine that ran a rebuild of release 1.2, a CI check and bench work
beside it.

Verdict: **SIGNOFF FAIL**, 26 checks passed, ``crossings`` and
``electrical`` failed. Every own check passed except the utilization,
which ``signoff/pending`` lists (57.10% at the floorplan).

What failed
-----------

``crossings`` found the two resets unlisted in the shift mode::

    fail unlisted/shift: 2 crossings with no [[crossing]] entry: rst_axi_n (asynchronous)
    to u_rst_axi.sync_first (clk_core), rst_core_n (asynchronous) to u_rst_core.sync_first (clk_core)

With ``scan_en`` held at 1 the synchronizers' first flops took their scan
input in the shift mode. Now that the mode times ``scan_en`` as data, its
capture cycles reach them through the functional input, as in the
function mode. The configuration gained an entry for the shift mode with
that reason (commit ``a6e6a06``), and ``crossings`` passed on this layout.

``electrical`` found one net over the slew limit in both modes::

    fail slew/func/SS: 17 pins over; worst u_core_config.u_settings_gate.u_icg_leaf2/SE
    0.3339 ns (at most 0.32), u_core_config.u_settings_gate.u_icg_leaf1/SE 0.3319 ns

All 17 pins hang on ``net6269``, 67 loads of a ``scan_en`` branch driven by
the repair buffer ``load_slew6280`` (BUFx24). The buffer's output slew is
12 ps, the wire to the far loads adds 93 ps of delay. The second ECO round
had found no pin over a limit before its repair, but its rerouting of
1,750 nets gave this net a longer route. The flow's own extraction of the
final layout read 344 ps on the same pin, so the flow could have seen it.

Fix and trial
-------------

A third ECO round on this run's database (``6_eco`` copied as the input of
round 3, in a trial folder) found 27 pins over a limit and no endpoint
under the targets, split the net into loads of seven, changed 7 cells and
routed 426 nets again:

===========================  ==================  ==================
figure                       round 2             round 3 (trial)
===========================  ==================  ==================
setup at SS                  +23.7 ps            +23.5 ps
hold at FF                   +11.4 ps            +11.9 ps
pins over a slew limit       17 (sign-off)       0 (flow's extraction)
standard cells               64,353              64,360
===========================  ==================  ==================

The flow now runs the ECO in three rounds (commit ``5e3dadb``), and run
``signoff_10`` rebuilt the layout from a clean clone with both fixes.

Other figures
-------------

Sign-off's slack was +23.7 ps of setup at SS and +11.2 ps of hold at FF,
with ``scan_en`` timed in the shift mode. The means of the two clocks lay
19.8 ps apart at SS and 0.8 ps at FF (``make check-port-skew``). Power at
TT was 38.62 mW, 3.24 mW of it in the clock network, and the static drop
2.53% on VDD. The layout held 1,115 hold cells, 199 of them on scan links
and 505 on paths between the clocks, against 900 and 273 in a rebuild of
release 1.2 on the same machine: the settings copies got more hold cells
on their inputs from the AXI register file.
