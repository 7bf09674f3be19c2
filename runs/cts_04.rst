Gated branches balanced to the ungated registers
================================================

The last setup endpoints of the release (``signoff_04``) were squarer
registers of the power estimator, captured on the branch of the
estimator's clock gate and launched by the ungated pixel input registers.
Sign-off showed the capture clock at 310 ps (early, SS) against a launch
at 406 ps (late), with no common path below the port. We read the mean
clock arrival of every branch on the release's routed database with its
own extraction (late, SS):

==========================================  =========  ==========
registers                                   count      mean, ps
==========================================  =========  ==========
``clk_core``, ungated                       961        399.0
settings copy (``u_core_config``)           658        387.7
solver settings                             912        386.8
interpolator                                636        376.0
pixel datapath                              984        373.3
gain converter                              515        362.9
solver block registers                      214        363.3
solver                                      837        360.2
power estimator                             780        361.0
state-bank capture gates 4 to 7             4 x 64     359 to 362
solver record gates                         16 x 17    375 to 423
``clk_axi``, ungated                        127        370.2
AXI register file                           725        395.3
==========================================  =========  ==========

The tree stage measured each gated branch against the mean of all the
clock's registers and delayed a branch only when it was more than 12 ps
ahead of that mean. The large gated branches pull that mean down, so
most of them passed while they were 30 to 50 ps ahead of the ungated
registers, which the tree builder hangs behind six delay buffers of its
own. Routing widened the gap further.

The change
----------

``flow/cts.tcl`` now measures each gated branch against its clock's
ungated registers and puts buffers of about 16 ps in front of any gate
that is more than 8 ps ahead. A gate can only be delayed, so branches
behind the ungated registers (four record gates, the AXI register file)
are left as they are.

Trial on the release placement
------------------------------

We ran the tree stage of commit ``a8ed7db`` with this change on the
placed database of ``signoff_04``, on four threads. ``base`` is that
run's own tree stage. Insertion is from ``scripts/check_port_skew.tcl``
(late mean and range of the ``clk_core`` sinks at SS), and clock power is
``report_power`` at SS with OpenSTA's default activity, so only the
comparison between the rows means anything. All figures are on placement
parasitics.

========  ===================  ========  ======  =======  ====  ======
tree      insertion, ps        clock mW  setup   FF hold  hold  cells
                                         SS, ps  ps       cells
========  ===================  ========  ======  =======  ====  ======
base      394.7 (337 to 440)   7.89      -28.0   +0.7     1438  64809
balanced  435.4 (372 to 487)   7.99      -2.1    +0.1     935   64306
========  ===================  ========  ======  =======  ====  ======

The trial put 51 buffers in front of 24 gates (the base put 5 in front
of 5) and needed eight root buffers on ``clk_axi`` instead of six.
Insertion rose by 41 ps and the clock power estimate by 1.3%. Setup at
the end of the stage improved by 26 ps, and the stage's hold repair
placed 503 fewer cells. The port registers of the two clocks were 11.9 ps
apart at SS and 14.6 ps at FF (limit 30 ps). The worst leaf clock slew
stayed at 40.8 ps. The trial was not routed.

In a full run
-------------

Run ``signoff_06`` (commit ``4dea02f``, ``runs/signoff_06.rst``) took the
change through routing and sign-off. Its tree stage repeated the trial's
figures. After routing and the ECO, sign-off gave +26.3 ps of setup at SS
(+4.9 ps in ``signoff_04``) and +3.6 ps of hold at FF (+1.7 ps), with
1,938 hold cells in all (2,298) and 5.33 mW of clock power at TT
(5.21 mW). The two clocks' register means ended 25.3 ps apart at SS
against the own check's 30 ps (15.0 ps in ``signoff_04``).
