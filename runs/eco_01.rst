ECO trials on routed databases
==============================

The ECO stage (``flow/eco.tcl``) did nothing in ``signoff_04``, because the
route stage left no endpoint and no pin over a limit. We ran it as trials
on two routed databases, to exercise its repair and routing steps and to
see how far it lifts the setup margin at SS. The margin there was +4.9 ps,
against the +20 ps of ``signoff_01``. The trials ran from the checkout on
eight threads, on the route stage's database and extraction. Each one
wrote into a scratch folder, and none reached sign-off.

On the ``signoff_03`` route database
------------------------------------

This trial used the flow of commit ``67639c2`` and stopped before routing.
The ECO found 4 endpoints (-7.2 ps setup at SS, -1.9 ps hold at FF) and 9
pins over a slew or capacitance limit:

- ``repair_design`` put 3 buffers on 2 nets, and no pin was left over a
  limit.
- Setup repair (buffering allowed then) resized one cell and left the
  squarer endpoint ``u_power_est.square[10][16]`` at -1.5 ps.
- The clock buffer took it to +19.0 ps: 26.0 ps of delay, with the
  register's launched paths going from 125.9 to 102.9 ps and its held
  paths from 52.4 to 41.2 ps.
- Hold repair added 16 cells, and the estimate gave +4.9 ps setup and
  +2.4 ps hold.

On the release route database (``signoff_04``)
----------------------------------------------

For this trial the ECO aimed at 20 ps. It counted every SS endpoint under
+20 ps (five), repaired setup with a 22 ps margin, and gave a register a
clock buffer only where the endpoint then reached 20 ps.

1. With buffering allowed, setup repair stopped with RSZ-0074 on a net
   whose global routes reached 2 of its 3 pins.
2. With buffering and cloning off, buffer removal crashed in the same
   tree building (``Resizer::stitchTrees``).
3. With resizing and threshold-voltage swaps only (now the flow):
   - 3 cells were resized, which lifted the state-bank window reads
     (``win_rdata``) over +8 ps.
   - The clock buffer took ``u_power_est.square[10][16]`` from +8.1 to
     +29.7 ps.
   - Two squarer endpoints (+15.1 and +18.9 ps) kept their clocks. Their
     hold slack, 27.4 and 25.7 ps, was under the 28 ps that a buffer needs.
   - Hold repair added one cell. 5 cells changed and 283 nets went to the
     router.

Routing, attempt by attempt:

==========================================  ===================================
attempt                                     violations
==========================================  ===================================
1, same session as the repair               889 after the first iteration,
                                            261 after the second, then a
                                            DRT-1231 stop on
                                            ``u_solver.u_state_store.capture[86]/D``
2, same session, named net's wires gone     254 at 20% of the first iteration,
                                            4,005 at 30%: the whole layout was
                                            being routed again; stopped by hand
2, fresh session on the saved database      883 after the first iteration, 261,
                                            234, 1, 1, then 0 after the
                                            sixth; 17 min of routing
==========================================  ===================================

The stop happens on a pin of a net whose wires were kept. The retry in
the same session routes everything again, as it did in ``signoff_03``.
A fresh session on the database saved before routing keeps the retry
local. The stage now runs each routing attempt so
(``flow/eco_route.tcl``). In this trial the second attempt was started
by hand with the named net, because the first version of the stage lost
the escapes of the net name between the attempts. That fault is fixed.
The stage as committed has not yet run its routing end to end in one
go.

After the second attempt, the stage's own extraction gave +14.6 ps of
setup at SS (it was +4.9 ps), +2.5 ps of hold at FF (+1.7 ps) and 65,795
cells. That is short of the 20 ps aimed at, because two squarer endpoints
could not take a clock buffer. Sign-off did not judge this database.

The stage at ``a8ed7db``, end to end
------------------------------------

Commit ``a8ed7db`` gave the stage a setup target of 20 ps at SS: it
counts every endpoint under it, repairs setup by sizing with a 22 ps
margin, and gives a register a clock buffer where its launched paths keep
20 ps of setup and its captured paths 10 ps of hold at FF (20 ps before).
We ran ``flow/eco.tcl`` of that commit, unchanged, on the release route
database and extraction, on eight threads:

- 5 endpoints were under 20 ps. Sizing resized 3 cells, as in the trial
  above.
- All three squarer registers took a clock buffer of 26.8 to 27.4 ps at
  SS. Their setup went to +29.7, +36.5 and +41.0 ps, and their hold at FF
  from 52.6, 27.4 and 25.7 ps to 40.8, 16.0 and 14.9 ps.
- Hold repair added one cell. 7 cells changed and 391 nets went to the
  router.
- Attempt 1 stopped with DRT-1231 after its first iteration (1,049
  violations). Attempt 2, in a fresh session with one more net, routed
  to 0 violations. The stage took 44 min.

Its own extraction gave +21.9 ps of setup at SS and +2.5 ps of hold at
FF, with 65,797 cells. The endpoints left under +25 ps are four squarer
registers (+21.9 to +23.0 ps), all launched by pixel input registers.
Sign-off did not judge this database.
