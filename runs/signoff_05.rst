Run signoff_05: the ECO at a 20 ps setup target
===============================================

We cloned commit ``a8ed7db`` into an empty checkout, pointed ``build/`` at
an empty folder and ran ``make signoff SIGNOFF_FLAGS=--record`` with an
empty HOME. Its only change from release 1.0 (``2f2a40e``) is the ECO
stage, which now aims at 20 ps of setup at SS (``runs/eco_01.rst``). The
run shared the machine with ``signoff_06`` and was held to eight cores.
It ended without error after 2 h 40 min.

Verdict: **SIGNOFF PASS** (``signoff 1.6d``), 28 checks passed,
``signoff/pending`` empty, and every own check passed. ``signoff_06``
followed it with the clock tree change and is the release, so this record
is short.

Every stage up to routing gave the figures of ``signoff_04`` to the last
digit (62,521 cells after synthesis, 1,438 hold cells at the tree stage,
+4.9 ps of setup at SS after routing, 65,793 cells). The ECO then did
exactly what its trial on the ``signoff_04`` route database did:

::

    eco: 5 endpoints missed, 0 pins over a limit, 7 cells changed, 392 nets routed again (incremental), 2661 s
    eco: router attempt 1: 1049 violations after the first iteration, stop
    eco: router attempt 2: 1049 violations after the first iteration, routed

Sign-off's slack, in ps:

=====  ======  ======  ======  ======  ======  ======
mode   SS      SS      TT      TT      FF      FF
       setup   hold    setup   hold    setup   hold
=====  ======  ======  ======  ======  ======  ======
func   +21.9   +22.2   +263.6  +11.5   +315.5  +2.5
shift  +513.8  +22.2   +626.3  +11.5   +687.9  +2.5
=====  ======  ======  ======  ======  ======  ======

- worst setup at SS: ``u_pixel_in.s1_data[100]`` to
  ``u_power_est.square[10][13]``, a squarer register without a clock
  buffer
- worst hold at FF: ``u_solver.next_temp[3]`` to the data pin of the
  previous-row memory
- port skew at SS: 43.4 ps on ``clk_core`` (limit 47.6), on a record
  register of the solver, and 19.6 ps on ``clk_axi``
- static drop: VDD 2.73% (19.1 mV at ``output4797``), VSS 1.83% (12.8 mV
  at the power-sum memory); power 41.54 mW at TT
- cells 65,797; 2,299 hold cells; utilization 59.01% after routing (own
  check), 59.50% in sign-off's count
