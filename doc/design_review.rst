Design review
=============

Before design work, concrete cases were worked through the plan against the
requirements, and a second set of cases followed later. Each row gives the
failing case, its severity, the change made and the test or run that covers
it. A covering run that has not been run yet is marked as planned in the
last column.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``rst_axi_n`` low at power-up no AXI write is accepted, so a
       register file behind a write-enabled clock gate never sees an edge
       and keeps X in geometry, ``CURVE_EN`` and ``irq``.
     - high
     - The clock-gate wrapper forces its gate open while its domain is in
       reset. Both clocks run through every reset (integration rule), and
       the least reset length covers synchronizer, gate and distribution
       flops.
     - four-state reset simulation (``make check-reset-x``); bench run
       ``resets``
   * - R2
     - A one-cycle ``clk_core`` event is missed by ``clk_axi`` when it falls
       on the odd core edge, and a one-cycle ``clk_axi`` strobe is seen on
       two core edges. Static timing passes on both.
     - high
     - Core-to-AXI events are held until a ``clk_axi`` edge takes them, and
       AXI strobes act once in ``clk_core`` (toggle handshakes).
     - bench run ``phases``
   * - R3
     - Neighbours at the grid edges come from other blocks: south of row 33
       wraps to row 0, east of column 59 is the next row, and a width of
       7808 creates a column 60.
     - high
     - A neighbour outside the grid takes the block's own temperature, the
       south read is suppressed on the last row, and out-of-range width and
       height writes are ignored.
     - model tests; bench runs ``edges`` and ``geometry``
   * - R4
     - 4320 lines leave a last block row of 96 lines that a rule of
       y mod 128 = 127 never completes, and its sums are a quarter short.
     - medium
     - The last row completes on the last active line and its sum is scaled
       by 128/L, exactly as floor(2^19/L) / 2^12.
     - model test; bench run ``short_row``
   * - R5
     - AXI-domain shadows reset in mid-frame send later rows to unity, and
       rows 0 and 1 of a frame are converted before that frame's settings
       load.
     - medium
     - Live settings in ``clk_core``, reset by ``rst_core_n`` only and held
       during ``rst_axi_n``. Each unit takes its copy at its own frame
       point, the converter at the row-0 fetch.
     - bench run ``settings``
   * - R6
     - The curve memory has no write mask, so a 32-bit write destroys the
       other half of an entry, and a fetch between the halves reads a mixed
       entry.
     - medium
     - A 64-bit staging register, committed whole on the high-word write.
       Reads return the memory. The write order, partial strobes and reads
       between halves are specified.
     - bench run ``curve``
   * - R7
     - 34 rows in four slots put row 0 of the next frame on the slot of row
       32 while it is still in use.
     - medium
     - A running slot pointer and a fixed fetch line for each row, so every
       slot is rewritten only after its last use.
     - model test of the schedule for 385 to 4352 lines; bench run ``tall``
   * - R8
     - The interpolator was missing from the row-buffer priority, so a
       converter burst could delay a node-column read past its deadline.
     - low
     - Priority interpolator, converter, sweep on the row buffer.
     - bench run ``hblank``
   * - R9
     - Eight solver lanes buy nothing, because the previous-row memory sets
       a floor of two cycles a block.
     - low
     - Two or four lanes only.
     - trial synthesis at two and four lanes (run record ``synth_lanes``)
   * - R10
     - With the row buffer at the north edge the pixel and solver bands get
       41 um for both, at 65 to 72% density under both buses and the M6
       straps.
     - medium
     - Row buffer and curve table in the solver band, pixel band above,
       AXI strip at the top, band edges derived from unit areas.
     - placed density map and global-route usage (run records
       ``place_01`` and ``place_03``); on the routed layout of
       ``signoff_01`` the logic bins stay within 50 to 61% of their free
       area, global routing uses 17.6% with no overflow (M6 14.5%), and
       detailed routing ends with no violation. Density and congestion
       maps are in that record.
   * - R11
     - Crossings are timed with no skew between the clock ports, so a hold
       path of +5 ps fails by 15 ps at the chip level.
     - medium
     - 20 ps of port-to-port skew in the integration notes and in the SDC's
       uncertainty between the clocks, both ways.
     - the SDC; signoff timing of the routed layout at SS, TT and FF
       (``signoff_01``: hold +4.5 ps at FF, setup +20.2 ps at SS, port
       skew 19.6 ps)
   * - R12
     - Six core chains and two AXI chains cannot balance.
     - low
     - round(8 x AXI flops / all flops) chains for ``clk_axi``, the rest for
       ``clk_core``.
     - floorplan and scan check script and the scan shift simulation
       through all eight chains of the routed layout (``signoff_01``).
       The AXI chain of 853 flops stays 14% short of the mean of 992,
       because 853 of 7,938 flops give round(0.86) = 1 chain, and no
       split into eight one-clock chains comes within 10%. The item is
       listed as open until the plan's rule changes.
   * - R13
     - Four bank pairs with 10 um channels need 173.8 um, and a cell area 6%
       under the estimate breaks the band.
     - low
     - The floorplan script checks the width and narrows the channels to
       8 um where needed.
     - floorplan check script; in ``signoff_01`` the four pairs keep
       10 um channels with 7.07 um between pairs on the frozen core of
       195.372 um, so the 8 um fallback was not needed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A 30 s pole closes 1/3600 of its error a frame, so with fixed
       rounding any error under 1,800 LSB never moves a 16-bit state.
     - high
     - Each pole accumulator adds the bit-reversed 16-bit frame counter
       before the shift, identically in RTL and model. The longest time
       constant is 2^16 frames.
     - model test against floating point
   * - S2
     - A reset of one domain alone leaves an AXI access waiting for a
       result that never comes, or returns a stale one.
     - high
     - Each domain sees the other's reset. A core reset ends an outstanding
       core access with SLVERR, an AXI reset drops it, and no transfer is
       accepted until both domains are out of reset and the sweep is done.
     - bench run ``resets``
   * - S3
     - Units take the geometry at different frame points, so a size change
       with no vertical blanking solves row 33 with the new width and
       misaligns the slot pointer.
     - medium
     - Width and height are taken together once, at the row-0 fetch of the
       frame (or its ``pi_frame``), and each completed row carries its own
       geometry to the solver.
     - bench run ``geometry``
   * - S4
     - A table load overlaps a 60-node fetch, so one node row mixes old and
       new curves.
     - medium
     - ``CONTROL.CURVE_LOCK`` holds off fetches, and table writes wait for a
       running fetch. The two-row fetch window covers the delay.
     - bench run ``curve``
   * - S5
     - Frames of three block rows or fewer have no defined gain lag, so the
       model cannot match the RTL.
     - medium
     - ``HEIGHT`` accepts 385 lines at least (four block rows), and the bench
       uses at least that height.
     - model test of the schedule; bench runs use heights of 385 and more

SRAM clock gates
----------------

The first full layout dropped 5.8% (VDD) and 6.6% (VSS) of the supply
against 3%, and each fakeram view charged 2.83 mW of its 2.96 mW to a clock
pin that toggled every cycle. In the workload run the row buffer is
accessed in 7.8% of the cycles, the power-sum memory in 6.2%, the
previous-row memory in 0.24%, each state bank in 0.20% and the curve table
in 0.09%. Each SRAM wrapper therefore clocks its macro through
``tce_clock_gate``, opened by the macro's ``ce``, held open in reset and in
shift mode. Before the change was made, a reviewer who had not worked on it
went through these cases with the requirements and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix or finding
     - covered by
   * - G1
     - The gate latches ``ce`` before the rising edge at the gate, which is
       earlier than the macro pin, and a state bank's ``ce`` comes through
       the bank decode and grants (91.8 ps of setup slack at SS at the
       macro pin before the change).
     - medium
     - The tree stage moves each gate beside its macro pin and reports its
       enable slack. About 50 ps of slack was estimated for the worst bank.
     - sign-off ``slack`` at SS on the gates' ENA pins; tree stage report
   * - G2
     - ICGx1 driving the 25 fF macro clock pin over a long wire exceeds
       the macro's slew limit.
     - medium
     - The tree stage puts a BUFx12 at the pin and the gate beside it.
     - sign-off ``electrical`` and ``clocks``
   * - G3
     - Read data must hold between accesses, and the capture registers
       that reload every cycle rely on it.
     - none
     - The macro changes its read data only on an edge with ``ce`` high
       and ``we`` low, so removing the edges with ``ce`` low changes
       nothing that a consumer sees.
     - all bench runs on RTL; sign-off ``gatesim`` and ``equiv``
   * - G4
     - The initialization sweep must reach every macro through its gate.
     - none
     - ``init_busy`` is part of every swept macro's ``ce``, and the gate is
       open in reset. The curve table is not swept.
     - bench run ``resets``; ``make check-reset-x``
   * - G5
     - A core reset alone or an AXI reset alone leaves a macro clocked
       with a stale enable.
     - none
     - Every wrapper takes the core reset. No AXI access reaches a macro
       during a core reset or the sweep, and the AXI requests are held low
       in AXI reset.
     - bench run ``resets``, from a random start too
   * - G6
     - Shift mode must clock every macro as before.
     - none
     - ``scan_en`` drives the gate's test enable.
     - ``make check-scan-shift``; sign-off ``slack`` in mode ``shift``
   * - G7
     - The gate adds delay to the macro clock, and macro inputs need about
       50 ps of hold at every corner (6.8 to 10.7 ps of FF hold slack at
       six macros before the change).
     - medium
     - The tree stage climbs up to seven levels of the register tree to
       keep each macro about 20 ps ahead of its registers, and hold
       repair covers the rest.
     - sign-off ``slack`` at FF; count of hold buffers at macro inputs
   * - G8
     - A gate with no registers below it would be balanced against the
       register mean as if it were 390 ps early.
     - medium
     - The tree stage leaves such gates out of the gated-branch
       balancing.
     - tree stage log

Interpolator line starts
------------------------

The interpolator kept its gains exact only for lines of 17 cycles or more,
while the specification allows any length. Its line-start gains now come
from a copy of node column 0 of each row-buffer slot, and 128 x gv(0) of
the next line is held and stepped at each line start. A reviewer who had
not worked on the change went through these cases before it was merged,
with scratch runs of lines of 1 to 40 beats on steep curves that fail on
the old RTL and pass on the new one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix or finding
     - covered by
   * - I1
     - Lines of any length from 1 beat up, with no horizontal blanking,
       must start with exact gains.
     - high
     - The held gain moves once per line event, whatever the line's
       length.
     - bench run ``gaps`` (lines of 16, 8 and 1 cycles with the curves
       on); ``short_lines`` outside sign-off
   * - I2
     - A frame with no vertical blanking needs node (0,0) of its row-0
       slot at its first beat.
     - medium
     - The first gain of a frame is read from the column-0 copy of the
       next row-0 slot.
     - every run; ``tall`` and ``gaps`` for both slot parities
   * - I3
     - Row 0 of the next frame is written into a slot that the current
       frame still reads.
     - medium
     - That slot's last use comes before the fetch that overwrites it.
     - bench runs ``tall`` and ``gaps``
   * - I4
     - The step between node rows, the floor of the vertical
       interpolation, the last node row and heights that are not a
       multiple of 128.
     - medium
     - The held sum grows by exactly the step each line and never wraps.
       Clamped lines reload from the node.
     - bench runs ``short_row``, ``geometry`` and ``edges``
   * - I5
     - A column-0 node write in the cycle of a line start, or between a
       start and the use of its gain.
     - medium
     - A write in the cycle is seen at the next line, and the fetch
       schedule keeps a row in use unchanged.
     - bench runs ``curve`` and ``gaps``; listed as a weakness in the
       verification notes
   * - I6
     - A short frame that ends within about 11 cycles of its row-0 fetch
       line takes its new row 0 late.
     - low
     - Open. The specification does not say when such a frame takes its
       new row 0, and both the old and the new RTL give stale gains there.
     - listed as a weakness in the verification notes; no run
   * - I7
     - Timing of the copy and the step at 0.952 ns, and the area.
     - medium
     - Interpolator endpoints kept +21.9 ps at placement. The unit grows
       from 5,947 to 8,064 cells.
     - sign-off ``slack``; synthesis record

Clock structure
---------------

The tree of release 1.1 was the stock builder's with balancing added
afterwards: about 420 ps of insertion at SS, 5.33 mW of clock power on the
workload and about 1,900 hold cells. Its replacement (`Clock tree` in the
implementation notes) was reviewed before it went into the flow. Tree
figures below are from the tree stage on the release 1.1 placement
(``runs/cts_05.rst``); the run that covers each row is named in the last
column.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - Register file to settings copy, 660 bare copies from ``clk_axi`` to
       ``clk_core``. The trees share no cell, so the 5% derate acts on
       both whole insertions. Roots balanced at SS leave ``clk_axi`` about
       20 ps early at FF, because ``clk_core`` carries more wire, and with
       30 ps of inter-clock uncertainty every copy misses hold by up to
       15 ps without a cell.
     - high
     - The roots are balanced at FF, and ``clk_axi`` is left within 4 ps
       of ``clk_core`` or later. At the tree stage, ``clk_axi`` 11 ps
       early put 591 cells on these paths, 3 ps late 223. The leaves of
       the core and solver settings copies take their clock one trunk
       level up, which took the crossing cells at the tree stage of the
       ``signoff_07`` placement from 375 to 128. A hold exception on the
       copy was not taken: the copy also loads in the first cycle after a
       core reset, which can fall on a ``clk_axi`` edge, and no proof
       shows that the register file cannot change there.
     - hold cells by class (``scripts/hold_buffers.tcl``) at the tree
       stage and on the final layout; sign-off ``slack`` at FF
   * - K2
     - Scan links after a new tree. A bare link keeps about 13 ps of hold
       at FF, so any link into a leaf that is clocked more than a few ps
       later needs a cell. Strips cut the about 470 leaf clusters, and the
       release 1.1 layout carried 659 scan-link cells against a target of
       100.
     - high
     - The chains are stitched again once the trunk is balanced, and
       within each strip the leaves follow each other from the latest
       mean arrival at FF to the earliest. Scan-link cells at the tree
       stage: 67 with the leaves in placement order, 8 in arrival order.
     - hold cells by class at the tree stage and on the final layout;
       ``make check-scan-shift``
   * - K3
     - The centre buffer drives four buffers about 84 um away. A model of
       238 um of M5 gives 73 ps of slew at their inputs even from a
       BUFx24, against the 40 ps trunk target, and the sizing loop would
       not end.
     - medium
     - Not reproduced: on placement estimates the centre BUFx24 gives
       38.4 ps at the level below. The loop stops at the largest size of
       each list.
     - tree stage log (sizing rounds, worst clock-pin slew); sign-off
       ``clocks``
   * - K4
     - 22 pins and 70 um of wire take 22 fF, which ICGx5 or BUFx4f
       drives at 52 ps and 58 to 68 ps of slew at SS, over the 50 ps
       target.
     - medium
     - The size lists run up to ICGx8DC and BUFx24, and every leaf driver
       is sized from the slew that it gives. The worst clock-pin slew at
       the tree stage is 51 ps at SS.
     - tree stage log; sign-off ``clocks`` (clock-pin slew at TT)
   * - K5
     - SRAM lead. The SRAM gate hung one level up must give a lead at FF,
       where hold is judged, and must leave setup into the SRAM inputs.
     - medium
     - The SRAM gates take their clock from the next level up. At the
       tree stage the SRAMs are clocked 32 to 48 ps ahead of the
       registers' mean at SS, and 17 hold cells stand on SRAM inputs.
     - hold cells by class (``sram_input``); sign-off ``slack`` at SS and
       FF
   * - K6
     - Equal counts are not equal spans. A sparse last-level part in the
       south band and a dense one in the pixel band differ by 15 to 21 ps,
       mostly wire.
     - medium
     - A balance step sizes each last-level trunk buffer from the mean
       arrival of its registers, up when 6 ps late and down when 6 ps
       early. Small clusters of far registers are merged into their
       neighbours, which removed the leaves that arrived 30 to 50 ps
       early.
     - tree stage log (register range of each clock)
   * - K7
     - Clock power. Copies of rarely enabled gates keep their clock pins
       and their part of the trunk toggling, about 1.1 mW by hand, and the
       plan gave no estimate against the 4.0 mW target.
     - high
     - Estimated before routing with the workload activity of release 1.1
       (``scripts/tree_power.tcl``): 3.52 mW in the clock class of the new
       tree against 5.43 mW for the release 1.1 tree by the same method.
       The copies cost 1.35 mW, less than the 3.2 mW of tree buffers that
       they removed.
     - sign-off ``power`` at TT, clock class from
       ``scripts/power_breakdown.py``
   * - K8
     - One BUFx24 at the root moves the gap by about 14 ps at FF and 23 ps
       at SS, so a fixed window of 10 ps has no answer for some gaps.
     - low
     - The loop stops when the gap is within 4 ps or has changed sign.
     - tree stage log; ``make check-port-skew`` at SS and FF
   * - K9
     - The flow notes still described the release 1.1 tree.
     - low
     - Rewritten with the new tree.
     - the implementation notes
   * - K10
     - The settings copy reloads the unchanged register file on every
       ``clk_core`` cycle, 1.67 mW at TT in ``signoff_06``
       (``runs/power_01.rst``). A comparator of the 660 bits as the gate
       enable costs about 980 cells and takes utilization to 57.42%,
       outside 56% +- 1.
     - medium
     - The register file flips a toggle on each write, and the copy's gate
       opens in the first ``clk_core`` cycle after the toggle changes and
       after either reset ends. Three flops; utilization 56.93%.
     - ``make formal-settings-gate`` (k-induction against the release 1.1
       pair, with a bad enable that must fail); bench runs; floorplan
       check

Repairs after release 1.2
-------------------------

Five faults were shown in release 1.2 with legal input, four in the RTL
and one in the constraints. Each failing case below is a bench run that
failed on the release 1.2 RTL (``8f68fef``) and passes on the repaired
RTL. The fetch and stop rules that came with them were then worked
through with concrete cases by a review that had no part in them, which
gave rows P6 on.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - An entry whose first line of a block row was cut short keeps row 0's
       128 lines and adds 127 more, 398,730,240 at code 1023, which
       wrapped at 2^28: block 60 read p0 = 31,810 instead of 65,535.
     - medium
     - The upper half of the split add saturates the entry at 2^28 - 1 on a
       carry out of bit 27.
     - bench run ``power_saturate``; unit bench of the estimator
   * - P2
     - A frame that starts in the cycle after the beat that completes row 2
       makes the row-2 fetch due at once. The converter read blocks 120 to
       122 4 to 8 cycles after that beat, and the solver wrote them 29 to
       38 cycles after it, so node row 2 kept the older gains.
     - high
     - From two cycles after a completing beat until its last write of the
       row, the solver holds every converter read of a block of that row
       that it has not yet written. The solver never waits, and both go in
       column order, so the fetch follows it block by block.
     - bench run ``fetch_after_solve`` (widths 384 and 7680); unit bench of
       the solver
   * - P3
     - A frame that starts 2 to 13 beats into its row-0 fetch line counted
       the fetch that had just started, whose node c is written about
       11 + 2c cycles later, so its first pixels mixed old and new row-0
       gains.
     - high
     - A frame takes its row-0 fetch only if the fetch's last node write
       came before its ``pi_frame`` beat. A frame start stops a running
       fetch other than the row-1 fetch of the frame that starts, and rows
       0 and 1 of a frame without its row-0 fetch move past the slot of a
       fetch still running.
     - bench run ``row0_cut``; unit bench of the gain path
   * - P4
     - Row 3 solved in the frame after the one that solved row 2 took T_N
       from the solver's copy of row 2 as it stood before row 2's last
       update.
     - medium
     - Each completion carries whether a ``pi_frame`` beat came since the
       previous completing beat, taken at the beat itself, and the copy
       serves only when it did not.
     - bench run ``north_across_frames``; unit bench of the solver
   * - P5
     - ``scan_en`` was held by case analysis in both modes, so no path from
       it to the SE pins or the clock-gate test enables was timed at all.
     - medium
     - The shift mode times ``scan_en`` as a data input with its 3,000 ps
       shift budget, which covers the end of a load.
     - sign-off ``slack`` in the shift mode
   * - P6
     - ``WIDTH`` 7680, ``HEIGHT`` 385, a frame cut just after its row-1
       fetch line starts and the next frame with one-beat lines. The next
       frame has its row-0 fetch, so the row-1 fetch runs on, about 133
       cycles. The row-2 fetch waits behind it, and the row-3 fetch due at
       line 64 replaces it, so node row 2 keeps the slot's earlier gains
       (with the ``CURVE_EN`` of the frame before).
     - medium
     - Fetches queue and none is replaced (row Q1).
     - bench run ``row1_into_frame``
   * - P7
     - Frame geometry said that every frame after a short frame goes
       without its row-0 fetch, while the fetch schedule decides by the
       end of that fetch.
     - low
     - Frame geometry now refers to the fetch schedule's rule.
     - the specification
   * - P8
     - The specification gave completions of one frame at least W/4 + 127
       cycles apart, but a last row of one line completes W/4 cycles after
       the row before it, 32 cycles at ``WIDTH`` 128, against about 30
       cycles that the solver takes for one block.
     - low
     - The specification gives W/4 + L - 1 and the measured 4C + 26.
     - scratch runs of ``WIDTH`` 128 and 256 with ``HEIGHT`` 385 passed
       with the solver's assertions on; no bench run

Repairs after the layout of ``5e3dadb``
---------------------------------------

Three faults of the RTL were shown with legal input after the layout of
``5e3dadb`` (run ``signoff_10``). Each failing case is a bench run that
fails on that RTL and passes on the repaired RTL. The changed rules were
then worked through with concrete cases by a review that had no part in
them, which gave rows Q4 on.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - ``WIDTH`` 7680, ``HEIGHT`` 768, a frame of 577 sparse lines that ends
       on its row-1 fetch line, and the next frame with one-beat lines up to
       line 192. The row-1 fetch runs on into the frame, the row-3 fetch at
       line 64 replaces the waiting row-2 fetch, and node row 2 keeps frame
       1's node row 4.
     - high
     - Up to three fetches wait in due order and none is replaced. A frame
       start drops only fetches that no frame uses.
     - bench run ``row1_into_frame``; unit bench of the gain path
   * - Q2
     - ``WIDTH`` 7680, ``HEIGHT`` 4352 and frames of 4,352 one-beat lines. A
       fetch of 60 nodes took 2C + 13 = 133 cycles and fetch lines came
       every 128, so each fetch started later, until one was replaced and
       node row 19 kept node row 15's gains.
     - high
     - A fetch starts one cycle after the last request of the fetch before
       it, so fetches follow each other 2C cycles apart with two in flight.
       The specification gives the frame length for which every node row is
       in place before its first use.
     - bench run ``onebeat_rows``; unit bench of the gain path
   * - Q3
     - After a frame whose last beat completes a row of 60 blocks, a frame
       of ``WIDTH`` 128 completes its row 0 159 cycles later, while the
       solver needs about 266 for the earlier row. ``row_done`` restarted
       the solver in mid-row and the owed-row hold lost the earlier row.
     - high
     - A completion that meets a busy solver waits, with its own owed
       range. Rows of four columns or fewer, the only ones that can wait,
       keep their sums in a second set of power-sum entries in turn, so
       the next row cannot overwrite them. An assertion holds the solver's
       row time to 4C + 32 cycles, on which that bound rests.
     - bench runs ``width_overlap`` and ``width_overlap_sums``; unit
       benches of the solver and the estimator
   * - Q4
     - A solver bound of 4C + 80 cycles let rows of five and six columns
       wait and two rows wait at once, and a waiting row of five columns
       would have lost its sums.
     - high
     - The specification gives 4C + 32 cycles from the row's start, which
       an assertion checks in every run, and derives from it that only
       rows of four columns or fewer wait and at most one at a time.
     - assertion in ``tce_solver``, every bench run
   * - Q5
     - Two frames start during one fetch. The rows 0 and 1 of the second
       were moved past the slot of a fetch in flight, onto the slot of a
       stopped row-0 fetch whose granted read still wrote it after the
       frame beat, so node (0,0) changed under the frame.
     - medium
     - From the cycle after a frame beat no fetch other than the kept
       row-1 fetch writes a node, and rows 0 and 1 of a frame without its
       row-0 fetch always take the two slots from the pointer.
     - unit bench of the gain path (dropped nodes counted and checked)
   * - Q6
     - Back-to-back fetches keep the curve table busy in every cycle, so a
       table write, which waits for the fetches in flight, could wait for
       as long as frames of one-beat lines go on.
     - medium
     - While an AXI access to the table waits, no fetch starts behind one
       still in flight.
     - unit bench of the gain path (longest wait 119 cycles)
   * - Q7
     - The text did not say when a fetch takes its slot. Taking it at the
       start instead of at the fetch line would shift every later row by a
       slot after a dropped fetch.
     - medium
     - The specification says that a fetch takes its slot when it falls
       due, whether it later runs, is stopped or is dropped.
     - the specification
   * - Q8
     - A lock cleared within 127 lines does not leave a fetch time to land
       before its row is used when the lines after it are one beat long.
     - low
     - The promise is given for lines of W/4 beats.
     - the specification
   * - Q9
     - The fetch end bound said "after the solver's last write" where the
       last node follows that write by 11 cycles or more, the first row of
       a frame was said to complete 127 + W/4 cycles after the frame beat
       where it is 126 + W/4, and a waiting row 0's start was not tied to
       its own completion.
     - low
     - The specification gives 12 cycles after the solver's last write,
       126 + W/4, and the later of the two starts.
     - the specification and the model

Repair after the layout of ``83aa85f``
--------------------------------------

One more fault was shown with legal input after the layout of ``83aa85f``
(run ``signoff_12``): a row that waits for the solver lost its power sums.
The failing cases are bench runs that fail on that RTL and pass on the
repaired RTL. The changed rule was then worked through with concrete cases,
and with a randomized model of the set rule over 4,000 runs, by a review
that had no part in it, which gave rows Q11 on. It found no high or medium
fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - Q10
     - Row 0 of a 128-pixel frame waits for the solver behind row 3 of 60
       blocks, in the first power-sum set. A one-beat line starts row 1 in
       the second set and the next frame starts row 0 in the next cycle,
       back in the first set, or the next frame is 7680 pixels wide and
       writes entry 0 in any set. Either replaced the waiting row's sum
       about 70 cycles before the solver read it, so block (0, 0) took
       the power of the next frame.
     - high
     - A block row that starts less than 128 cycles after the completing
       beat of a row of four columns or fewer takes the other set from
       that row, and a wider row that takes the second set in that time
       puts columns 0 to 3 in entries 60 to 63. An assertion in the
       estimator checks in every run that no segment writes an entry that
       the solver has not yet read.
     - bench runs ``waiting_sums_cut`` and ``waiting_sums_wide``; unit
       bench of the estimator; model tests
   * - Q11
     - At ``WIDTH`` 128, row 0 of a frame that waits behind a row of 60
       blocks is written 318 cycles after that row's completing beat, in
       the same cycle as row 1's completing beat, not before it as the
       text said.
     - low
     - The specification says that the waiting row is written at the
       latest in that cycle, and that the solver would start the next row
       9 cycles later, so at most one row waits still holds.
     - the specification; assertion in ``tce_solver``
   * - Q12
     - "The last row of four columns or fewer to complete" could be read as
       row R-1, and "the block row that started before it" as row r-1 of
       the same frame. Under that reading a frame cut after row 1 started
       puts the next row 0 back in the waiting row's set.
     - low
     - The rule names the most recent completing beat of a row of four
       columns or fewer and the most recent block-row start, in any frame,
       whether or not that row completed.
     - the specification; model tests of the window
   * - Q13
     - The first write of the next row to entry c comes 32c + 32 cycles
       after the completing beat, not 32c + 31 beats, and the text gives
       the solver's read time of entry c only for a row that waits.
     - low
     - The specification gives 32c + 32 cycles. The assertion in the
       estimator checks in every bench run that no row's entry is written
       before the solver has read it, whether the row waited or not.
     - assertion in ``tce_power_est``, every bench run
