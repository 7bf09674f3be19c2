Quimper-TCE implementation
==========================

The block is laid out as four horizontal bands that follow the data flow
from south to north: the eight state banks along the south edge, the
solver with its memories above them, the pixel datapath across the middle
from the west pins to the east pins, and a strip under the north pins
sized for the AXI slave and the register file. The flow is our own OpenROAD Tcl, one script per stage, on the
ASAP7 stack cut to M7.

Outline
-------

The floorplan script measures the standard-cell area after the scan swap
and adds the macro area. The core is then sized for 56% utilization at an
aspect of 1.4:

- core area = (cell area + macro area) / 0.56
- core height = sqrt(core area / 1.4), core width = 1.4 x core height,
  rounded to whole sites (0.054 um) and rows (0.270 um)
- the die adds four rows (1.080 um) above and below the core and
  1.512 um on each side, so that the die keeps the aspect of 1.4

The macros take 6,830.8 um2 (nine 256x64 at 702.2 um2, the 128x64 at
361.2 um2, the 64x28 at 87.8 um2 and the 64x21 at 61.7 um2). The script
prints every figure, and the results of the runs are in `Results`_.

Bands
-----

Each band must be as tall as its macros and their halos. Above that floor
the script gives each band a height in proportion to the cell area of the
units in it, so that every band that is not held up by its macros starts
at one common density. It finds that density by bisection, and stops if
any band would start above 62%.

=======  ==========================================  ======================
band     units                                       floor
=======  ==========================================  ======================
south    state store (banks, arbitration, capture)   bank height + halo
solver   solver, sensor corrector, converter, init   row buffer + 2 halos
pixel    pixel input, estimator, interpolator,       none
         pixel gain
north    AXI slave, register file, live settings,    none
         reset synchronizers
=======  ==========================================  ======================

The unit of a flop is read from its register name, which keeps the RTL
path. Gates that synthesis named by number take the unit that most of
their neighbours have, over nets of at most 24 pins, so that clocks,
resets and enables cast no vote. Band edges are snapped to rows.

Macro placement
---------------

Every macro is found by its master and its instance path, never by a list
of coordinates. The fakeram pins all lie on M4 on the west edge of the
macro, so a macro is placed R0 (pins west) or MY (pins east) and nothing
else. ``place_macro`` moves each macro by a few nanometres to put its pins
on the M4 tracks, and each macro is placed from the edge of the one
before it.

- The eight banks sit flush with the south core edge as four pairs, MY on
  the west and R0 on the east, so that both pin edges of a pair face one
  channel. The channel is 10 um wide. It holds the bank's address,
  write-data and read-capture flops and the hold buffers on the fakeram
  inputs. Four pairs need 4 x (2 x 16.72 + 10) = 173.76 um, and the script
  narrows the channels to 8 um when the core is less than 2 um wider than
  that.
- The spare width is split between the three gaps between pairs when a gap
  would be at least 5 um wide. Otherwise the pairs stand 0.3 um apart, and
  the spare width goes to the two ends of the row, because gaps of a few
  microns would only hold short rows.
- The row buffer (MY) and the curve table (R0) stand on the floor of the
  solver band on either side of the centre line, pins facing each other
  across a channel of the same width, where the converter is placed. The
  interpolator reads the row buffer from the pixel band above.
- The power-sum memory sits at the west end of the solver band, under the
  estimator, with the previous-row memory below it, both MY so that their
  pins face the solver.
- The pixel band and the north strip hold no macro.

Every macro has a halo of 1 um on each side. It is stored on the instance,
and the tap step cuts the rows inside it, so no cell is placed there. One
micron leaves pin access on M4, and the rest of each channel stays free
for the buffers that hold repair puts beside the pins.

Taps stand 50 um apart in each row, offset by 25 um from one row to the
next, so that each well, which two rows share, has a tap every 25 um,
inside the 30 um rule. Both ends of every row get a tap as end cap, so
the short rows between the bank pairs and in the channels have their own.

Pins
----

Pins stand on their layer's tracks and are spread evenly over the band
that uses them, alternating between the two layers of their edge.

=====================================  =====  ==========  =====================
ports                                  edge   layers      span
=====================================  =====  ==========  =====================
``pi_valid``, ``pi_frame``,            west   M4, M6      pixel band
``pi_line``, ``pi_data``
``po_valid``, ``po_frame``,            east   M4, M6      pixel band
``po_line``, ``po_data``
``clk_core``, ``rst_core_n``,          north  M5, M7      4 um at the centre
``clk_axi``, ``rst_axi_n``
``s_axi_*``, ``irq``                   north  M5, M7      10% to 90% of the
                                                          width, around the
                                                          clock pins
``scan_in[k]``, ``scan_out[k]``        north  M5, M7      over the strip of
                                                          chain k
``scan_en``                            north  M5, M7      beside the clocks
=====================================  =====  ==========  =====================

Power grid
----------

The grid uses M1 to M7 only.

=====  ==========  =======  ===========================  =========================
layer  direction   width    pitch                        role
=====  ==========  =======  ===========================  =========================
M1     horizontal  0.018    rows                         cell rails
M2     horizontal  0.018    rows                         cell rails
M5     vertical    0.408    1.8 um per VDD and VSS pair  joins rails and macro
                                                         pins to M6, spreads
                                                         the current
M6     horizontal  0.544    5.4 um per pair              mesh
M7     vertical    0.544    5.4 um per pair              mesh, block pins and
                                                         feed points
=====  ==========  =======  ===========================  =========================

VDD and VSS straps alternate at half the pair pitch. M5 carries three
pairs for each M7 pair, because it has no track cap and the first layout
used 3.6% of it for signals, and 0.408 um is the widest M5 strap under the
deck's limit of 0.48 um (``runs/grid_01.rst``). M6 and M7 are at the
largest width of their width table. The M5 straps run over the macros,
whose obstructions end at M4, and a macro grid only adds the vias from M5
down to the fakeram M4 supply pins. The vias between M6 and M7 use a cut pitch
of 0.078 um, because the default arrays put the V6 cuts 34 nm apart and
the deck asks for 45 nm. The grid has not been run through the deck yet.

Track share. A signal wire of minimum width (32 nm) on M6 or M7 must keep
72 nm from a wide strap, so a strap of 0.544 um takes every track whose
centre lies within 0.544 / 2 + 0.072 + 0.016 = 0.360 um of the strap's
centre line. That is 0.72 um, or 11.25 tracks at the 64 nm pitch, and a
pair takes 22.5 of the 84.4 tracks in 5.4 um, which is 26.7%. The grid
script counts the lost tracks over the core and stops above 30%.

Feed points. The chip reaches the block from M7 at its bumps, 50 um apart
for each rail. The VDD lattice stands on the block origin, at (50i, 50j),
and the VSS lattice is offset by 25 um in x and y. Every lattice point on
the die is moved to the nearest M7 strap of its own net, keeping its y
where the strap reaches, and becomes one entry of ``power.sources``. The
grid script writes them to ``signoff/tce.sources.toml``, which is
generated and never edited by hand.

Clocking and scan
-----------------

Clock tree
~~~~~~~~~~

Both clocks enter on the north edge near its middle (``clk_core`` at
x = 97.7 um, ``clk_axi`` at 99.7 um). ``clk_core`` reaches about 7,300
register clock pins and the 12 SRAMs, ``clk_axi`` about 850 registers. The
tree stage (``flow/cts.tcl``) builds both trees from the placed design in
the same way, and balances them by construction: every register is reached
through the same cells, namely a root buffer, a centre buffer, three trunk
levels and one leaf driver.

Leaf clusters. Every clock pin belongs to one group: the registers on the
port's own net, or the registers or SRAM behind one clock gate of the RTL.
Each group is cut into clusters of at most 22 pins and at most 30 um
across (half the perimeter of their box), by halving the longer side of
the group's box at the median. A cluster of fewer than five pins, which
the span rule leaves for a few far registers, joins the nearest cluster of
its group, because its lightly loaded driver would clock it well ahead of
the rest. A cluster of a gated group gets its own
copy of the group's clock gate at the cluster's centre, with the enable
and test enable of the original, so that every gate stands within about
15 um of its registers and no gated branch needs a tree of its own below
the gate. A cluster of ungated registers gets a buffer at its centre.

=====================  =========  =====================================
group                  pins       spread over (um)
=====================  =========  =====================================
pixel gain pipe        984        whole width of the pixel band
solver, its settings   837, 912   solver band and the west of the pixel
copy and block gate    and 214    band
power estimator        780        west half of the pixel band
interpolator,          636, 515   east of the solver and pixel bands
converter
live settings copy     658        middle of the pixel band
16 record gates        17 each    east of the solver band
8 capture gates        64 each    channels between the state banks
12 SRAM gates          1 each     at the SRAM clock pins
ungated ``clk_core``   961        whole block
AXI register file      725        middle of the solver and pixel bands
ungated ``clk_axi``    127        north middle
=====================  =========  =====================================

The leaf size follows from the slew at the register clock pins. An SDFHx1
clock pin takes 0.46 fF, so 22 pins and about 70 um of wire on M5
(0.17 fF/um) make about 22 fF, which an ICGx5 or a BUFx4f drives within
50 ps at SS. Smaller clusters would need more leaf drivers and, above
about 512 of them, a fourth trunk level.

Trunk. A root buffer 3 um south of the clock pin drives one buffer at the
centre of the clock's leaf drivers. From there each trunk level cuts its
drivers into four parts of equal count, again across the longer side, and
puts a buffer at the centre of each part. Three levels give 64 last-level
buffers for the about 500 leaf drivers of ``clk_core``, each with at most
eight leaf drivers nearby. ``clk_axi`` gets the same three levels, so that
its registers see the same cells as those of ``clk_core``.

Drive strengths. Every cell starts at the smallest size (ICGx2 for gates,
BUFx2 for leaf buffers, BUFx4f in the trunk) and is sized up one step at a
time, each round from a new parasitic estimate, until the worst slew at
the pins it drives is within 50 ps (leaf drivers) or 40 ps (trunk) at SS.
A small cell on a light load then has about the delay of a large cell on
a heavy one, which evens the arrival between clusters of different size.
Equal counts do not give equal spans, so a last-level part in the sparse
south band carries more wire than one in the pixel band. Each last-level
trunk buffer whose registers arrive more than 6 ps after the clock's mean
is then sized up, and one more than 6 ps ahead is sized down while its
slew stays 5 ps inside the target, for up to six rounds.

SRAMs and settings copies. Each SRAM keeps its own clock gate, which
stands beside the SRAM clock pin and takes its clock from the trunk one
level above the leaf drivers. The SRAMs are then clocked about one buffer
delay (30 to 45 ps) ahead of the registers, which shortens the hold delay
that their inputs need and gives their read data that much more time.
The leaves of the two settings copies (the core copy and the solver's)
are clocked earlier still, from trunk buffers of their own on the centre
net beside the first trunk level, at most 24 leaves each. The core copy
loads 660 registers of ``clk_axi`` through bare copies, whose hold at FF
pays the derate on both whole trees and the 30 ps of uncertainty between
the clocks, and the solver copy loads from the core copy in the same way.
Hung one level up, where they shared the net with last-level trunk
buffers, the copy leaves spread over 21 ps at FF, and the crossings into
the latest of them took 286 hold cells at the tree stage of the
``signoff_10`` placement and 493 after the route stage's repair. On their
own buffers they took 52 and 67, and all hold cells at those two stages
went from 500 to 417 and from 925 to 669. The pixel inputs took 104 cells
more, because the added load on the centre net moved their branch 13 ps
later at FF.

Between the clocks. ``clk_axi`` has fewer leaf drivers on the same three
levels, so its trunk is lightly loaded and reaches its registers about
60 ps earlier at SS. The gap is closed at its root, one BUFx24 at a time
(about 14 ps each at FF, 24 ps at SS), until ``clk_axi`` is within 4 ps
of ``clk_core`` at FF or later than it. A buffer that would leave
``clk_axi`` more than 27 ps behind ``clk_core`` at SS is taken out again,
so that the means stay within the 30 ps that the port-skew check allows
after routing adds its share. The means are compared at FF, where
hold is judged, because ``clk_core`` carries more wire, whose delay does
not scale with the corner: two trees equal at SS leave ``clk_axi`` about
20 ps early at FF. ``clk_axi`` is better a little late than a little
early, because 660 paths from the register file to the settings copy are
bare copies across the clocks. On the release 1.1 placement, ``clk_axi``
11 ps early at FF put 591 hold cells on them at the tree stage, and 3 ps
late 223. It then reaches its registers about 20 ps after ``clk_core`` at
SS, within the 30 ps that the port-skew check allows. Paths between
the clocks see 30 ps of hold uncertainty (10 ps and the 20 ps of port
skew), and the 5% derate acts on both whole insertions, since the trees
share no cell.

Scan order. Once the trunk is built and balanced, the chains are stitched
again in the strips of the place stage. Within each strip the flops of
one leaf net follow each other, and the leaves follow each other from the
latest mean arrival at FF to the earliest, so that a link between two
leaves never runs into a later clock. Only such a link needs hold delay,
because a bare link from QN to SI keeps about 13 ps of hold at FF. The
chain lengths stay as the place stage cut them. A chain that would end on
a settings-copy leaf ends on the last other register of its strip
instead: the last register drives ``scan_out``, sign-off holds a port's
register to the clock's mean arrival, and the copies are clocked about
54 ps early at SS (``runs/signoff_11.rst``). Nor does a chain end on the
first flop of a reset synchronizer. That flop is found by tracing its D
input back through the port buffer to the reset port, which a check of
its own net alone missed in ``signoff_13``.

The synthesized netlist maps every flop to ``DFFHQNx1``. The floorplan
script swaps each one for ``SDFHx1`` of the same flavour, with D, CLK and
QN on the same nets, SE on ``scan_en`` and SI tied low. SDFH gives
QN = !D while SE is low, exactly as DFFHQN does, so the function is
unchanged.

After global placement the place script stitches eight chains by
location:

- every flop is traced from its clock pin through buffers and clock gates
  to ``clk_core`` or ``clk_axi``
- ``clk_axi`` gets round(8 x AXI flops / all flops) chains, at least one,
  and ``clk_core`` the rest, so that no chain mixes clocks and no lockup
  latch is needed
- chains 0 up to the last core chain are ``clk_core``, the rest
  ``clk_axi``. The strips of one clock differ by one flop at most, so
  the seven ``clk_core`` chains hold 1,012 or 1,013 flops and the one
  ``clk_axi`` chain 853 in run ``signoff_01``. ``make check-floorplan``
  holds the chains of each clock within 10% of their mean, and lets the
  ``clk_axi`` chain be the shorter one
- the flops of a clock are sorted west to east and cut into strips of
  equal count, one strip a chain. A chain runs south through the west half
  of its strip and back north through the east half, so both ends are near
  its pins on the north edge
- a chain never ends on the first flop of a reset synchronizer, which
  samples an asynchronous port
- the tie cells that held ``scan_out`` low in the RTL are removed

SDFH has only QN, so every flop inverts the chain. A shift test must
expect the data to arrive inverted once per flop of the chain.

Flow
----

============  ======================  ==========================================
stage         script                  what it does
============  ======================  ==========================================
floorplan     ``flow/floorplan.tcl``  scan swap (``flow/scan.tcl``), outline,
                                      tracks, bands, macros, halos, taps, pins
power grid    ``flow/pdn.tcl``        grid, track share, feed points
placement     ``flow/place.tcl``      global placement, scan stitching, tie
                                      cells, port buffers, repair,
                                      legalization, reports
clock tree    ``flow/cts.tcl``        leaf clusters and gate copies, trunk,
                                      sizing, root balance, scan chains
                                      again, port budgets again, repair at
                                      SS and FF
routing       ``flow/route.tcl``      global route, repair at SS and FF,
                                      detailed route, antenna check, fill,
                                      extraction
ECO           ``flow/eco.tcl``        repair of the endpoints left on the
                                      routed database, routing of the
                                      changed nets, fill
final         ``flow/final.tcl``      database, DEF, netlist, GDS, SPEF,
                                      layout, density and congestion pictures
views         ``flow/views.tcl``,     Liberty at SS, TT and FF, LEF abstract,
              ``flow/mode_sdc.tcl``   SDC of each mode with resolved budgets
============  ======================  ==========================================

Each stage writes a checkpoint in ``build/pnr`` (``1_floorplan.odb`` to
``6_eco.odb``) and its reports in ``build/pnr/reports``, and the final and
view stages write into ``build/final``. Make reruns a stage only when the
content of its inputs changes. OpenROAD runs on four threads up to
placement and on eight after it, because results depend on the thread
count, and CI repeats placement.

Placement settings:

- timing-driven global placement at a target density of 60%, with the
  functional constraints and the parasitics estimated from the placement.
  The routability pass is left out, since global routing of the first
  full-size placement used 12% of the resources with no overflow
  (``runs/place_02.rst``). Timing-driven mode takes most of the step's
  12 minutes, but plain placement misses setup by 200 ps, because this
  step has no timing repair (``runs/place_04.rst``)
- after scan stitching, ``repair_tie_fanout`` gives each constant load its
  own tie cell, since synthesis leaves one tie cell for all of them
- ``repair_design`` with the case analysis on ``scan_en`` lifted, so that
  the scan enable, constant in the functional constraints, is buffered
  for shift, then detailed placement and mirroring
- timing at the slow corner (SS) with derates and uncertainty: the worst
  setup slack, TNS and the ten worst paths, and a table of the worst slack
  between units over the endpoints within 95 ps (10% of the period) of
  failing, from the register names at both ends
- a density map in 10 um bins and a layout picture coloured by unit
- global routing, only for its congestion report

No region constraint is used. The input flops settle at the west edge and
the output flops at the east edge without one, because they have no logic
on the port side. The AXI slave and the live settings settle in the east
half of the solver band rather than under the north pins, pulled by the
settings that fan out to the solver and by the window reads of the state
banks. A fence under the north pins would stretch those window reads,
which are among the tighter paths, while every AXI port path has more
than 390 ps of slack.

Clock tree, routing and ECO settings:

- the tree is built by the flow's own script as planned in `Clock tree`_,
  with no call to the stock tree builder. Its log gives the leaf drivers,
  the trunk levels, each sizing and balance round, and the insertion,
  range and worst clock-pin slew of each clock at SS
- the function SDC is read again after the tree, so that the port budgets
  count from the built tree's mean arrival. Setup is repaired at SS, then
  hold at SS and FF with a margin of 5 ps
- hold repair alone may use the kit's HB delay cells (HB1xp67 to
  HB4xp67), which the platform bars with the other xp sizes. At FF an
  HB4xp67 gives 45.8 ps for 0.102 um2, a BUFx2 14.7 ps for 0.073 um2
- ``scan_en`` is left free of case analysis in these stages, so that the
  shift paths get hold repair. Its setup is not repaired against the
  952 ps period, because it changes only at the tester's 10 ns period.
  Sign-off's shift mode times it there, from the port to every SE pin and
  clock-gate test enable
- global routing holds back a quarter of every layer. Slew and
  capacitance are repaired to 85% of Liberty's limits on the global
  route's parasitics, because one placement buffer met its 320 ps there
  and reached 333 ps after extraction in ``signoff_03``. Setup repair
  with a margin of 12 ps, then hold repair with a margin of 11 ps, cover
  the step to extracted parasitics, which took 7 ps of setup and 10 ps of
  hold at FF in that run. Then detailed routing, fill with the fillers of
  both flavours and extraction
- the ECO stage reads the route stage's extraction, then the constraints,
  whose port budgets take the register nearest the mean clock arrival as
  it stands with that extraction, as sign-off's do (read before it, they
  put the pixel inputs' hold at FF 4 to 6 ps above sign-off's in
  ``signoff_11``). It counts the
  endpoints under 20 ps of setup at SS or under 10 ps of hold at FF, and
  the pins that miss a slew or capacitance limit. With none it changes
  nothing. The route stage cannot aim at these margins itself, because
  its estimate is too pessimistic for setup (its repair stopped at
  -37.4 ps in ``signoff_04``, whose routed layout had +4.9 ps) and too
  optimistic for hold (+11.0 ps at FF before detailed routing and -1.1 ps
  after it in ``signoff_07``). The ECO repairs slew and capacitance to 90%
  of the limits, setup with a 22 ps margin by resizing and
  threshold-voltage swaps only, and hold with a 12 ps margin. Buffering,
  cloning and buffer removal in setup repair build trees from the global
  routes, and on the ``signoff_04`` route database they stopped with
  RSZ-0074 and a crash; pin swaps would move nets whose cells stay in
  place.
  A register that setup repair leaves short gets one BUFx2 in front of
  its clock pin (``flow/useful_skew.tcl``), where every path that it
  launches keeps 20 ps of setup at SS and every path that it captures
  keeps 10 ps of hold at FF after the buffer. The step times the register
  again and takes the buffer out where the endpoint gained nothing or
  either figure is missed. It then
  legalizes only new and resized cells, saves the database, and routes
  again only the nets of changed cells and their neighbours within 1 um,
  and every net whose wire the route stage left cut on a pin of the net
  away from the pin's access points. The route stage's detailed router
  cuts wires on the edges of its workers (every seventh gcell edge), and
  the ECO's router, on the same grid, took such an end for the pin's
  connection in a worker without an access point and stopped with
  DRT-1231 in ``signoff_05`` and ``signoff_06`` (``runs/eco_01.rst``).
  Each routing attempt runs in an OpenROAD session of its own on the saved
  database (``flow/eco_route.tcl``). The nets of violations left after
  eight iterations go into the next attempt, and after three attempts the
  whole layout is routed again, with the reason in the log. A stop ends
  the stage.
  ``build/pnr/reports/ecoN_changes.txt`` records round N's endpoints,
  pins, cells, nets and seconds, and each attempt's violations after its
  first iteration
- the ECO runs in three rounds. Each round after the first starts from
  the previous round's routed database and extraction, with the same
  targets and margins. The
  first round routes the nets of a few hundred cells and their neighbours
  again, several thousand nets, and those new wires move hold at FF by a
  few ps on endpoints that it did not touch: on the ``signoff_07`` route
  database the three worst endpoints after the ECO had held 12.2 to
  13.3 ps before it and ended at 8.9 to 9.2 ps (``runs/eco_03.rst``). The
  second round has only those endpoints to repair. Its own rerouting can
  leave a slew miss in turn: in ``signoff_09`` one scan-enable net kept 17
  pins at up to 334 ps against 320 ps after the second round, and a third
  round split it on the same database. A round with nothing under the
  targets and no pin over a limit saves the database unchanged
- the ECO's ``repair_design`` sees no extracted wire, so a long net that
  the extraction puts over the slew limit can look clean to it. In
  ``signoff_13`` the scan enable of the solver's leaf clock gates kept 9
  pins at up to 373 ps through all three rounds. The ECO therefore reads
  the pins over the limit from the extraction's timing and gives each such
  net one BUFx12f halfway between its driver and the centre of its loads
  beyond half its reach, which the buffer takes. In ``signoff_14`` the
  first round placed two such repeaters, and the second round found no
  pin over a limit

Ports are buffered in the place stage, after the chains are stitched, with
``scan_en`` released from its case analysis, since ``buffer_ports`` skips
an input under case analysis. The chains are stitched by location, and
within each strip the flops of one clock gate's branch follow each other.
The tree stage stitches them again on its leaf nets (`Clock tree`_) and
keeps the port buffers.

Checks
------

``scripts/check_floorplan.py`` reads the floorplan and placement
checkpoints in OpenROAD's Python and the flow settings, and fails on:

- a die aspect off 1.4
- a macro that is not R0 or MY, not fixed, outside the core, off its M4
  track grid, or overlapping another macro
- a macro without a halo on any side that faces the core, a row that
  runs into a halo, or a cell inside one
- a pin on the wrong edge or layer
- signal routing layers other than M2 to M7 in ``flow/common.tcl``, or a
  routing layer above M7 in the technology
- a flop without scan, a scan flop whose SE is not on ``scan_en``, a
  count of chains other than eight, a chain that mixes clocks or misses
  its own ``scan_out``, and a scan flop in no chain
- a chain more than 10% off the mean length

Chains that are not stitched yet, uneven chain lengths and a utilization
outside 56% +- 1 are reported as open under the keys ``floorplan-chains``,
``floorplan-chain-lengths`` and ``floorplan-utilization`` if
``signoff/pending`` lists them, and fail otherwise.
The check must first fail on the wrong floorplan in
``tests/cases/floorplan_bad``, which plants one fault of each kind.

Results
-------

The figures below come from the earlier runs they name. The layout of
commit ``291fae3``, run ``signoff_14`` (``runs/signoff_14.rst``), gave
SIGNOFF PASS with setup +33.7 ps at SS, hold +11.2 ps at FF, static drop
2.48% (VDD) and 1.80% (VSS), 38.7 mW at TT of which 3.34 mW in the clock
network, mean insertion 262.4 and 272.7 ps at SS, 64,753 cells and 1,144
hold cells, 232 of them on scan links and 284 between the clocks, and
57.34% utilization at the floorplan. Its first layout, ``signoff_13``,
failed on a chain that ended on a reset synchronizer and on a long
scan-enable net over the slew limit (``runs/signoff_13.rst``).
``signoff_12`` (commit ``83aa85f``) gave +28.3 ps, +11.2 ps, 2.46% and
1.79%, 3.33 mW, 252.3 and 275.7 ps, 64,448 cells and 1,018 hold cells,
164 on scan links and 191 between the clocks, and 57.32%.
``signoff_10`` (commit ``5e3dadb``)
gave +23.5 ps, +11.3 ps, 2.53% and 1.80%, 3.24 mW, 253.2 and 273.2 ps,
64,360 cells and 1,121 hold cells, 204 on scan links and 505 between the
clocks, and 57.10%. Release 1.2, run ``signoff_08``, gave +26.5 ps, +10.1 ps,
2.50% and 1.77%, 3.27 mW, 254.6 and 280.9 ps, 63,649 cells and 905 hold
cells, 202 of them on scan links against a target of 100. ``signoff_07`` had +23.8
and +6.5 ps, 939 hold cells and 53 on scan links. Release 1.1
(``signoff_06``) had +26.3 ps, +3.6 ps, 41.6 mW, 5.33 mW, 418.0 and
443.3 ps and 1,938 hold cells, and release 1.0 (``signoff_04``) +4.9 ps
of setup at SS and 2,298 hold cells.

Figures of the placement at two solver lanes (``runs/place_03.rst``),
at SS with wires estimated from the placement and ideal clocks.

==================================  =================================
figure                              value
==================================  =================================
standard cells after the scan swap  8,438.7 um2
core                                195.372 x 139.590 um
die                                 198.396 x 141.750 um
utilization at the floorplan        55.99%
bank channels, gap between pairs    10.0 um, 7.07 um
band edges (y, um)                  1.080, 44.010, 88.020, 130.140,
                                    140.670
band densities at the start         10.7%, 38.2%, 51.6%, 52.3%
grid share of M6 and M7 tracks      26.7%, 26.4%
feed points                         12 VDD, 12 VSS
worst setup slack, TNS              +10.1 ps, 0
peak 10 um bin density              64%
global-route usage, overflow        11.7%, 0
scan chains                         6 x 1,012 and 1 x 1,013
                                    (clk_core), 1 x 853 (clk_axi)
==================================  =================================

The chain of ``clk_axi`` was 14% short of the mean of all eight, against
the plan's 10%. The rule is now that the chains of one clock lie within
10% of their mean and the ``clk_axi`` chain may be shorter (see Scan in
the specification); the placed chains meet it.

Figures of the routed layout after the ECO, from the sign-off run of
``runs/signoff_01.rst``, extracted, at the corner named:

==================================  =================================
figure                              value
==================================  =================================
standard cells, area                67,415, 9,226.5 um2
utilization (cells and macros)      58.88%
setup slack, func                   +20.2 ps SS, +276.8 ps TT,
                                    +316.0 ps FF
hold slack, func and shift          +14.9 ps SS, +11.9 ps TT, +4.5 ps FF
clock arrival at SS                 clk_core 356.6 ps, clk_axi 379.9 ps
clock pin slew at TT                29.0 ps
global-route usage, overflow        17.6%, 0
router violations, DRC markers      0, 0 judged
wire length, vias                   334,866 um, 615,058
power at TT                         75.3 mW (56.5 mW macros)
static drop VDD, VSS                5.76%, 6.55% (limit 3%)
==================================  =================================

Own checks
----------

Seven items of the requirements are not measured by ``signoff``, so we
check them with short scripts of our own. ``make own-checks`` runs six of
them, and ``make signoff`` runs those, ``check-utilization`` and the
floorplan check on the final layout. Each script prints one line with its
figure and exits non-zero on a miss, and the line then ends with the key
of the check (``own-slvt``, ``own-grid-tracks``, ``own-gds-layers``,
``own-reset-x``, ``own-port-skew``, ``own-scan-shift``,
``own-utilization``). A miss lets make pass only when the check reached its
verdict and ``signoff/pending`` lists the key. A missing database, tool or
file is a miss, and a crash names no key, so it always fails. Each target
first runs its script on a wrong input and stops unless the script misses
there. The checks read the latest database that exists and build nothing.

====================  =====================  ================================  =====================================
check                 target                 script                            reads
====================  =====================  ================================  =====================================
SLVT share            ``check-slvt``         ``scripts/check_slvt.py``         ``build/final/tce.odb``, else
                                                                               ``build/pnr/3_place.odb``
M6 and M7 tracks      ``check-grid-tracks``  ``scripts/check_grid_tracks.py``  ``build/final/tce.odb``, else
                                                                               ``build/pnr/2_pdn.odb``
no shape above M7     ``check-gds-layers``   ``scripts/check_gds_layers.py``   ``build/final/tce.gds`` and the kit's
                                                                               KLayout layer properties
four-state reset      ``check-reset-x``      ``scripts/check_reset_x.sh``      RTL of ``design.json``,
                                                                               ``tb/reset_x_tb.sv``, ``tb/models``,
                                                                               ``tb/icg_model.sv``
clock tree insertion  ``check-port-skew``    ``scripts/check_port_skew.tcl``   ``build/final/tce.odb``, else
                                                                               ``build/pnr/4_cts.odb``, and
                                                                               ``constraints/tce_func.sdc``
scan shift            ``check-scan-shift``   ``scripts/check_scan_shift.sh``   the newer of ``build/final/tce.odb``
                                                                               and ``build/pnr/3_place.odb``,
                                                                               ``tb/scan_shift_tb.sv``, the kit's
                                                                               TT Liberty, ``tb/models``,
                                                                               ``tb/icg_model.sv``
utilization           ``check-utilization``  ``scripts/check_utilization.py``  ``build/pnr/1_floorplan.odb`` and
                                                                               ``build/final/tce.odb``
====================  =====================  ================================  =====================================

What each one measures:

- SLVT share. Cells whose master ends in ``_SL`` over all standard cells,
  with fill, decap and tap cells left out. The cap is 28%.
- Grid tracks. A track is taken wherever a minimum-width wire on it would
  come closer to a VDD or VSS wire than the layer's spacing table allows
  for that wire's width and run length. The taken span across the core,
  in track pitches, is divided by the core span. The cap is 30% on each
  layer. The figure is found from the special wires alone, apart from the
  count that the grid script makes on the track grid, and the two should
  agree within a few tracks.
- GDS layers. Every datatype that the kit's layer properties give M8, M9,
  V7, V8 and V9 is counted through the whole cell hierarchy, and the count
  must be zero.
- Four-state reset. Icarus runs the RTL with our SRAM models and a
  behavioural model of the ICG cell, because the kit's model gates on
  delayed copies of its inputs that only a timing simulator drives. Both
  clocks run from the start, both resets are held for their least lengths
  (16 ``clk_core`` and 8 ``clk_axi`` cycles), pixel beats arrive in every
  cycle and one AXI write and one read follow the initialization sweep.
  Every control output (``po_valid``, ``po_frame``, ``po_line``, the AXI
  ready and valid outputs, ``irq`` and ``scan_out``) is sampled in the
  middle of every core cycle, from the fourth edge of its own clock on,
  for 700 core cycles. No sample may be X or Z.
- Clock tree insertion. The clock arrival at every register clock pin of
  each tree, late at the slow corner and early at the fast one, with the
  functional constraints (clock drivers and derates included). The script
  reports the mean, least and greatest insertion of each tree and the mean
  over its port registers. Both trees are built to one insertion target,
  and their means must lie within 30 ps of each other at both corners,
  the window that sign-off gives a port register around its own clock's
  mean on ASAP7. Skew at the port registers is judged by sign-off and not
  here. A placed database is timed with estimated wires, and a routed one
  with signoff's SPEF when ``CHECK_SPEF_SS`` and ``CHECK_SPEF_FF`` name it.
- Utilization. Standard cells without fill, decap and taps, plus the
  macros, over the core, at the floorplan and on the final layout. The
  floorplan must be within one point of 56%, and the final core must keep
  the floorplan's outline. The routed figure is reported, not bounded.
- Scan shift. The netlist of the newest database with stitched chains is
  built in Verilator with cell models that Yosys makes from the kit's
  Liberty. With ``scan_en`` at 1 and both clocks at the shift period
  (``clk_axi`` at half of ``clk_core``), a walking one and an alternating
  pattern longer than each chain are shifted in at ``scan_in[k]``. Each must
  come out at ``scan_out[k]`` after exactly the chain's flop count, with the
  sense that the inversions traced in the database give.

The wrong inputs are ten logic cells with three SLVT among them and four
fill, tap and decap cells (``tests/cases/slvt_bad``), straps on M6 every
2 um (``tests/cases/grid_tracks_bad``), a GDS with one M8 shape in a
child cell that the script writes itself into ``build/own_checks``, the
AXI slave without the reset of ``s_axi_bvalid``
(``tests/cases/reset_x_bad``), and a netlist that clocks ``clk_axi``
through eight buffers and ``clk_core`` through one
(``tests/cases/port_skew_bad``), for the scan shift a netlist with
the scan inputs of two flops in two chains swapped
(``tests/cases/scan_shift_bad``), and for the utilization empty rows as
the floorplan and a wider core as the routed layout
(``tests/cases/utilization_bad``).

The SDC sets no slew limit on clock paths, so no script of ours reads the
clock-tree slew. Sign-off's ``clocks`` check holds every clock pin to 60 ps
at TT, and read 29.0 ps in ``signoff_01``.

On the final layout of the first full pass (run record ``signoff_01``),
run by ``make signoff``:

=====================  ===========================================  ======================
check                  figure                                       input
=====================  ===========================================  ======================
SLVT share             0.0% (0 of 67,415 cells)                     ``final/tce.odb``
grid tracks            M6 26.8% (585 of 2,181), M7 26.5%            ``final/tce.odb``
                       (810 of 3,053)
four-state reset       0 of 6,942 samples unknown                   RTL
no shape above M7      0 shapes on M8, M9 and V7 to V9, 140 cells   ``final/tce.gds``
clock tree insertion   SS: clk_core 383.3 ps, clk_axi 407.1 ps,     ``final/tce.odb`` and
                       23.7 ps apart; FF: 197.6 and 217.6 ps,       ``final/tce.spef``
                       19.9 ps apart (limit 30 ps)
scan shift             8 of 8 chains pass in 10,395 core cycles     ``final/tce.odb``
utilization            55.98% at the floorplan, 58.88% after        ``1_floorplan.odb``,
                       routing, same core outline                   ``final/tce.odb``
=====================  ===========================================  ======================
