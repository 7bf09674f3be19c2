Run signoff_13: first layout of the power-sum window
=====================================================

We cloned commit ``802815f`` into an empty checkout, pointed ``build/`` at
an empty folder and ran ``make signoff SIGNOFF_FLAGS=--record`` with an
empty HOME. It took 1 h 27 min. Sign-off ended **SIGNOFF FAIL**
(``signoff 1.6d``): 25 checks passed, ``crossings`` and ``electrical``
failed. The own checks passed (utilization open, as listed).

Changes since ``signoff_12``
----------------------------

- RTL: a block row that starts less than 128 cycles after the completion
  of a row of four columns or fewer takes the other power-sum set from
  that row, and a wider row in that window moves columns 0 to 3 to
  entries 60 to 63. 63,487 cells after synthesis against 63,310.
- No change to the flow.

What failed
-----------

::

    FAIL  crossings    4 of 6 items passed, 51 s
            fail reset/rst_core_n: rst_axi_n to u_rst_axi.sync_first: stage 1 of 2
            (u_rst_axi.sync_first) must feed one flip-flop of its own clock and nothing
            else, and feeds scan_out[7], u_rst_axi.sync_second
    FAIL  electrical   7 of 13 items passed, 114 s
            fail slew/func/SS: 9 pins over; worst wire5006/A 0.3728 ns (at most 0.32),
            u_solver.u_block_gate.u_icg_leaf9/SE 0.3642 ns (at most 0.32)

Crossings. The ``clk_axi`` chain ended on the first stage of the AXI reset
synchronizer. The stitching keeps such a stage off a chain end by looking
for the reset port on the stage's D net. From placement on, a port buffer
stands between the two, so the tree stage's restitch did not see it, and
where the chain ended there it went unnoticed. The earlier layouts ended
their chains elsewhere by location. Fix ``291fae3``: the check follows
buffers back to the port. On this layout it then finds both first stages.

Electrical. The scan enable of the solver's leaf clock gates runs from a
BUFx24 at (51.3, 77.2) um to 60 loads, the farthest a BUFx24 at (95.4,
45.1) um. The far end read 364 to 373 ps at SS against 320 ps. The route
stage had buffered it to 85% of the limit on its global-route estimate,
and the ECO's ``repair_design`` has no extracted wires, so it found one
slew miss where sign-off's extraction found nine, and left them. The ECO
reported ``10 pins miss a slew or capacitance limit`` in each of its three
rounds. Fix ``291fae3``: the ECO reads the pins over the limit from the
extraction's timing and gives each such net a repeater halfway between
its driver and its loads beyond half its reach. On this database it puts
one BUFx12f at (56.8, 65.0) um, which takes 12 of the 60 loads.

Both fixes change stage scripts, so the next layout (``signoff_14``)
builds the whole flow again from a clean checkout.

Figures
-------

==========================================  ==================  ==================
figure                                      ``signoff_12``      ``signoff_13``
==========================================  ==================  ==================
setup at SS, ``func``                       +28.3 ps            +32.8 ps
hold at FF, ``func`` and ``shift``          +11.2 ps            +11.5 ps
clock means at SS (apart)                   252.3 / 275.7 ps    262.5 / 272.8 ps
                                            (23.4)              (10.4); FF 9.1
power, clock power at TT                    38.71, 3.33 mW      38.73, 3.34 mW
static drop VDD, VSS                        2.46%, 1.79%        2.48%, 1.80%
cells after synthesis, after routing        63,310, 64,448      63,487, 64,746
utilization at the floorplan                57.32%              57.34%
==========================================  ==================  ==================

Clock means are ``make check-port-skew`` on the final layout. The route
stage ended at +32.0 ps setup at SS and -1.9 ps hold at FF; the three ECO
rounds changed 173, 44 and 13 cells.

What was not checked
--------------------

The hold cells of this layout were not counted, since it is not the one
handed off.
