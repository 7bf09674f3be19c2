Quimper-TCE verification plan
=============================

The reference model ``model/tce_model.py`` follows the specification bit for
bit. The generator ``model/gen_cases.py`` defines each bench run as a list of
commands, runs the model on it, and writes the commands and the expected
node gains to ``tests/cases/RUN/``. These files are generated and committed
with their generator. The top-level bench ``tb/tce_tb.sv`` reads them,
drives the ports of ``tce`` and checks every output beat and every AXI
response. It applies the interpolation and pixel-gain formulas of the
specification itself, to the node gains from the model.

Test images
-----------

Every subpixel code v is a function of the pattern, a 24-bit seed, the pixel
column px, the line y and the color j (0 for B, 1 for G, 2 for R). All
arithmetic is on unsigned 32-bit words.

=======  =========  ===========================================================
pattern  name       code
=======  =========  ===========================================================
0        flat       seed & 0x3FF
1        noise      ``h = px*0x9E3779B1 + y*0x85EBCA77 + j*0xC2B2AE3D + seed*0x27D4EB2F;``
                    ``h ^= h >> 15; h *= 0x2C1B3C6D; h ^= h >> 12; v = h & 0x3FF``
2        hot block  1023 inside block (seed[11:6], seed[5:0]) as (row, column),
                    64 elsewhere
3        ramp       (px + 2y + 341j) & 0x3FF
4        blocks     (150 + 131(y >> 7) + 17(px >> 7) + 389 seed) & 0x3FF, so every
                    block of a frame has its own code
=======  =========  ===========================================================

Command file
------------

``tests/cases/RUN/commands.txt`` has one command a line, fields separated by
spaces, numbers in decimal except ADDR, DATA, MASK, STRB, WADDR and WDATA in
hexadecimal without a prefix.
A line starting with ``#`` is a comment.

============================================================  ==============================================
command                                                       action
============================================================  ==============================================
``frame W H HBLANK VBLANK GAP PATTERN SEED [SHORT]``          pixel thread: send H lines of W/4 beats, then
                                                              HBLANK idle cycles after each line and VBLANK
                                                              after the frame. With GAP > 0, one idle cycle
                                                              follows every GAP beats inside a line.
                                                              ``pi_frame`` and ``pi_line`` mark the first
                                                              beat, ``pi_line`` the first beat of each line.
                                                              Line SHORT, if given, leaves out its last beat.
``beats FIRST LAST COUNT``                                    pixel thread: lines FIRST to LAST of the next
                                                              ``frame`` have COUNT beats (at least 1)
                                                              instead of W/4. A line given in several ranges
                                                              takes the last. A frame ends part-way into a
                                                              line when its last line has fewer beats.
``idle N``                                                    pixel thread: N idle cycles
``write F Y ADDR DATA STRB RESP``                             AXI thread: once line Y of frame F has begun,
                                                              write DATA with strobes STRB, expect RESP
``read F Y ADDR DATA MASK RESP``                              AXI thread: once line Y of frame F has begun,
                                                              read, expect RESP and (data & MASK) == DATA
``readwrite F Y ADDR DATA MASK RESP WADDR WDATA STRB WRESP``  AXI thread: the read as above and a write of
                                                              WDATA to WADDR with strobes STRB, presented
                                                              in the same ``clk_axi`` cycle, expect WRESP
``reset_core F Y N``                                          once line Y of frame F has begun, hold
                                                              ``rst_core_n`` low for N core cycles
``reset_axi F Y N``                                           the same for ``rst_axi_n``
``reset_core_read F Y N DELAY ADDR``                          AXI thread: once line Y of frame F has begun,
                                                              present a read of a window address ADDR and
                                                              hold ``rst_core_n`` low for N core cycles
                                                              from DELAY core cycles later, expect SLVERR
                                                              and data 0
``reset_core_write F Y N DELAY ADDR DATA STRB``               the same for a write of a curve high word,
                                                              expect SLVERR
============================================================  ==============================================

Frames are numbered from 0 in the order of the ``frame`` commands. F = -1
means at once, before the first frame. The AXI thread and the reset actions
run in file order, each waiting for its trigger, while the pixel thread runs
the ``frame`` and ``idle`` commands in file order. The bench first resets
both domains, waits for ``STATUS.READY`` and then starts both threads.

A plusarg ``+test=A,B`` plays runs A and B one after the other in one
simulation. Before each run after the first, the bench resets both domains
for 24 cycles, as it does at the start, and waits for ``STATUS.READY``. The
curve table keeps its entries through these resets.

A read or write that meets a core reset is presented at the ``clk_core``
falling edge after a ``clk_axi`` edge, and DELAY is 0 or 1. The access is
then still at the core when the reset reaches it, so the interface gives
SLVERR. With DELAY 0 the AXI slave sees the reset before it passes the
access on, and with DELAY 1 after. The staging register keeps the bytes of
such a write, and the bench does not assume whether the entry was written,
so the generator writes the value that the entry already holds.

The model takes a write triggered on line Y as effective after the first
beat of line Y and before its last beat. The generator keeps AXI commands
and resets at least two lines away from every frame point of the
specification (``pi_frame``, the fetch lines, row completions), so the
outcome does not depend on the exact cycle. The one exception is the
``WIDTH`` write of ``waiting_sums_wide``, which must fall inside a frame of
160 cycles after one of 1,920-beat lines. It keeps 16 cycles from every
frame point, and the register is read only at the next ``pi_frame``, 115
cycles after the write ends.

The model knows the cycle of every beat from the pixel commands, and takes
the AXI times from the generator's estimates. For every node-row fetch it
keeps the earliest and latest cycle of its first state request, its last
request and its last node write, by the bounds of the Fetch schedule. A
fetch makes its first request 2 cycles after the last request of the fetch
before it, and after the last node write of the one before that. Its last node write comes
at most 2C + 40 cycles after its start, or 12 cycles after the solver's
last write of its row if that is later, and node column c at most 2c + 40
cycles after the start or 12 cycles after the solver writes block c. A
fetch that starts after the solver's last write is taken to run at its own
pace (last node write at most 2C + 11 cycles after its first request), and
a row completion while such a fetch may still request is refused. From the
bounds the model decides whether a frame takes its row-0 fetch, whether a
fetch waits or has started at a frame beat (and is dropped or stopped), and
whether three fetches wait when a fourth falls due. A fetch that may or may
not have started at a frame beat is taken as stopped. A stopped fetch
writes no node after the beat, so its slot holds part of a row unless its
last write came before the beat. Rows 0 and 1 of a frame without its row-0
fetch take the two slots from the pointer, and a frame that would show part
of a row is refused. A curve-table write that may meet a fetch in flight is
refused too, because it waits for the fetch and holds back the next one.
A row in use while its fetch waits for ``CURVE_LOCK`` shows the slot's
earlier gains. The model accepts it only if that fetch is later dropped, or
if the release brings exactly the gains that the slot already holds, since
any other write would change the row in use.
Where the bounds cannot decide, the model raises an error and the generator
refuses the case.

The model also refuses a case in which a node row may not be in place in
time. The interpolator takes node column 0 of the rows of line y at the
start of line y - 2, and reads column 1 from the cycle after the first beat
of line y (column c from beat 32c - 47 on). Row n (n >= 1) is first used on
line 128(n - 1) + 65, so its fetch must certainly have written column 0
before line 128(n - 1) + 63 begins and column 1 before the first beat of
line 128(n - 1) + 65. Later columns follow at least every second cycle and
are needed 32 beats apart. It refuses a row that completes while a fetch of
the same row may still read it, a row of more than four columns that may
complete while the solver writes the row before, a second row that
would wait for the solver, and a waiting row whose latest start plus 16
cycles of sum reads could meet the first entry write of a row that starts
after its 128-cycle window. The solver starts a row 9 cycles after its
completing beat, or in the cycle after the last write of the row before if
that is later, and writes its last block at most 4C + 32 cycles after the
start (block c at most 4(c + 1) + 32). Row 0 takes its settings at that
start. The model runs a ``readwrite``
command as its read followed by its write, which is the order the interface
gives for a read and a write accepted in one cycle.

Three places in ``gaps`` are timed to the cycle on purpose:

- Frame 0 has one-beat lines and ends on its row-0 fetch line, so that fetch
  starts in the cycle in which the converter sees the first beat of frame 1.
  It counts as running, is stopped before its first request and ends at
  once, and the row-2 fetch of frame 1 starts in the next cycle. Every gain
  is kept at unity until frame 2, which starts without a row-0 fetch and
  must take ``CURVE_EN`` at its own first beat.
- Frame 3 has lines of 25 cycles and ends on its row-1 fetch line, so frame 4
  starts in the cycle in which that fetch forms its last node. The kept
  row-1 fetch moves to the older place when the row-2 fetch starts, one
  cycle later, and its last node write meets the first row-buffer read of
  the frame and waits a cycle. The row-2 fetch no longer waits here, because
  the row-1 fetch made its last request 9 cycles before that node formed.
  ``row0_cut`` has a row-2 fetch that waits behind a running row-1 fetch.
- Frames 8 and 9 have lines of 17 and 22 cycles. Frame 8 ends two lines
  after its row-0 fetch line, 49 cycles after that fetch starts and after
  its latest end (2C + 40 = 44 cycles), so frame 9 has its row-0 fetch.
  Frame 9's row-0 fetch is held by ``CURVE_LOCK`` until the release. Both of
  its node writes then wait a cycle for row-buffer reads, and the last comes
  two cycles before a line start. The first beat of the next frame shows
  node (0,0) as the interpolator copied it from the fetch's node write.

The cycles seen on the RTL are listed below, counted as the bench counts
them, with the beat on the ``pi_*`` ports in the cycle given.

=========  ==================================  ==========
place      event                               cycle
=========  ==================================  ==========
frame 0/1  row-0 fetch line beat               4,581
           frame 1 beat                        4,582
           row-0 fetch start, frame start      4,583
           row-2 fetch start                   4,584
frame 3/4  row-1 fetch line beat               49,662
           row-1 fetch start                   49,664
           row-1 last request                  49,679
           frame 4 beat                        49,687
           last node formed, frame start       49,688
           row-2 fetch start, first read       49,689
           last node written                   49,690
frame 8/9  row-0 fetch line beat (frame 8)     94,366
           row-0 fetch start                   94,368
           last node written                   94,381
           frame 9 beat                        94,417
           lock release, row-0 fetch start     98,823
           node writes (after a read each)     98,835 and 98,837
           next line beat                      98,839
=========  ==================================  ==========

A change to the converter or interpolator pipeline, or to the latency of an
AXI write, can move these cycles, so we check them again after such a change.
The converter signals ``fetch_start``, ``older_valid``, ``sum_stage``,
``node_ready`` and ``write_take`` and the interpolator signals ``pick``,
``read_now``, ``job_valid`` and ``multiply_valid`` show them.

Expected file
-------------

``tests/cases/RUN/expect.txt`` holds, for each frame F in order, a line
``frame F W H CHECK`` giving the geometry that the design uses for that
frame, followed when CHECK is 1 by R x C lines of 12 hexadecimal digits, the
node gains {R, G, B} of rows 0 to R-1, each row in column order. With CHECK
0 the frame's pixels are not compared (a frame disturbed by a reset), only
the order and marks of its beats. Beats that a core reset may lose are not
compared, and a frame that starts within 272 cycles after the reset ends has
only its marks checked, because the end of the sweep is known only to a few
cycles.

Bench runs
----------

The runs take under 40 s together, and each has a watchdog.

=========================  =============================================================
run                        purpose
=========================  =============================================================
``workload``               sustained input every cycle, prints ``FIGURE pixels_per_cycle``
                           and ``FIGURE latency_cycles``, activity for power
``edges``                  hot blocks at each corner and edge (review R3), hot nodes above
                           127 degC, which take the last curve entry for both ends
``short_row``              height not a multiple of 128, uniform image (R4)
``settings``               settings written mid-frame, ``rst_axi_n`` pulse mid-frame (R5),
                           ``IRQ_ENABLE`` kept through writes to other registers
``curve``                  table written in halves, partial strobes, lock during fetch (R6),
                           reads accepted together with writes
``tall``                   two frames of full height, slot wrap (R7)
``hblank``                 zero horizontal blanking while the converter fetches (R8), a
                           last-row sum whose scaled power lies just above a whole value
``phases``                 frame starts, core-memory reads and register writes in both
                           ``clk_axi`` phases (R2)
``resets``                 each reset alone mid-traffic, at the least length, together,
                           access in the first cycle after each reset (R1), core resets
                           that meet window reads and curve writes, registers restored
                           by byte lanes, all from random register contents
                           (Verilator's ``+verilator+rand+reset+2``, seed 2), which the
                           assertions must not judge before the reset has acted
``geometry``               out-of-range width and height, size change with no vertical
                           blanking (R3, size change), a line longer than the x counter
``sensors``                sensor residuals and regions, sensor registers written with
                           partial strobes and read back
``gaps``                   valid gaps, long, short and one-beat lines, short frames,
                           fetches back to back, row-0 slots of both parities, a row-0
                           line cut short so that row 1 reads its north neighbours from
                           the state banks, row-0 node writes close to line starts,
                           frames of lines of 16, 8 and 1 cycles with the curves on
``power_saturate``         block sum above 2^28 - 1 in an entry whose first line was cut
                           short, read back as P = 65,535 (after ``short_row``)
``fetch_after_solve``      node rows fetched a few cycles after their row completes, at
                           widths 384 and 7680, wait for the solver (after ``hblank``)
``row0_cut``               frames ending 1 to 1920 beats into their row-0 fetch line and
                           followed at once by the next, which takes the fetch only after
                           its latest end. Two frames during one row-1 fetch, and a frame
                           cut during its own row-2 fetch, each followed by one-beat lines
                           up to line 64. A frame that ends eight beats into its row-1
                           fetch line after row 1 is solved again, and a next frame that
                           shows node row 1 across the width (after ``gaps``)
``north_across_frames``    row 3 solved in the frame after the one that solved row 2
                           takes T_N from the state banks (after ``edges``)
``last_row_chase``         the row-3 fetch of a 30-column frame catches up with the solver
                           in the last row, where the solver makes no side reads, and
                           waits for its writes from column 24 (after
                           ``fetch_after_solve``)
``row1_into_frame``        a frame that ends on its row-1 fetch line at 60 columns, so the
                           row-1 fetch runs on and the row-2 and row-3 fetches queue behind
                           it, with full lines where node rows 1 to 3 are used (after
                           ``settings``)
``onebeat_rows``           two 4352-line frames of one-beat lines at 60 columns, where the
                           fetches run back to back (after ``geometry``)
``width_overlap``          a frame of 128 pixels starts after one whose last beat completes
                           row 3 of 60 blocks, so its row 0 completes 159 cycles later and
                           waits for the solver (after ``curve``)
``width_overlap_sums``     the same with full lines from line 128, which fill the other
                           power-sum set before the waiting row reads its own, and block
                           (0, 0) read back (after ``phases``)
``owed_range``             a row-4 fetch at 60 columns runs while the solver writes row 0,
                           so the row-0 fetch behind it ends before the next frame, which
                           shows node rows 0 and 1 across the width (after ``sensors``)
``lock_drop``              ``CURVE_LOCK`` held over four fetch lines, so the row-0 fetch of
                           line 448 drops the waiting row-3 fetch and row 3 keeps the
                           gains of the frame before, and the row-4 fetch lands in use
                           with unchanged gains (after ``resets``)
``waiting_sums_cut``       a row 0 of one block waits for the solver in the first
                           power-sum set, where the row of 60 blocks before it left its
                           sums. A one-beat line starts row 1 and the next 128-pixel
                           frame starts row 0 in the next cycle, with two full lines,
                           and block (0, 0) is read back (after ``power_saturate``)
``waiting_sums_wide``      the same, but the next frame is 7680 pixels wide, set by a
                           ``WIDTH`` write during the waiting row's frame (after
                           ``owed_range``)
``temperature_clamp``      block temperatures whose sum of ambient and poles is 0xFFFF,
                           0x10000 and above 2^17, which the solver clamps to 65,535,
                           read back (after ``lock_drop``)
=========================  =============================================================

The sign-off command takes twelve runs at most, so the random start is part
of ``resets``, the short lines are part of ``gaps``, and the four later runs
follow ``edges``, ``short_row``, ``hblank`` and ``gaps`` in their entries
(``+test=gaps,row0_cut``), as ``last_row_chase`` follows
``fetch_after_solve``. Each of the four failed on the RTL of release 1.2
(``8f68fef``) with the current bench and model, and passes on the repaired
RTL. Block 60 read 0x00007C42 where 0x0001FFFE is expected
(``power_saturate``). Line 193 of the frame after a cut at row 2's
completion showed the gains of the frame before (``fetch_after_solve``).
After a frame cut 2 beats into line 192, line 0 of the next frame left the
stale row-0 gains from pixel 193 on (``row0_cut``). Block 182 read
0x3F556D28 where 0x3F5591EF is expected (``north_across_frames``). The extended
``gaps`` run fails on the interpolator before its column-0 copy (frame 10,
line 66) and passes after it.

The last four runs are added at the end of the ``settings``, ``geometry``,
``curve`` and ``phases`` entries, since each loads the whole curve table.
Each fails on the RTL of the layout of commit ``5e3dadb``, which has a
single waiting fetch that a later one replaces, fetches of 2C + 13 cycles that do not
overlap, and a solver that restarts on a completion in mid-row. In
``row1_into_frame`` the row-2 fetch is replaced by the row-3 fetch, and
frame 2 first differs on line 193 (beat 441, one code). In
``onebeat_rows`` the fetches fall behind and are replaced, and frame 2
first differs on line 2114 (beat 0). Both widths of ``width_overlap`` stop
on the solver assertion that no row notice comes while a row is owed
(``tce_solver.sv``, line 670). Two runs stand outside sign-off and are run
with ``scripts/run_bench.sh RUN``: ``full8k`` (two 7680 x 4320 frames,
``make full8k``) and ``short_lines`` (a frame of 64-pixel lines between two
full frames).

``owed_range`` and ``lock_drop`` are added at the end of the ``sensors`` and
``resets`` entries, the two shortest. Each fails on a scratch copy of the
RTL with the change that it aims at (Mutants), and passes on the current RTL.

``waiting_sums_cut`` and ``waiting_sums_wide`` are added at the end of the
``short_row`` and ``sensors`` entries. Both fail on the RTL of the layout of
commit ``83aa85f``, where the set flipped at every block-row start and a
wider row always wrote entries c: block 0 read 0x0050017B and 0x00280167
where 0x003A0170 is expected, and the estimator assertion below stops
``waiting_sums_cut`` when frame C's first segment writes entry 0. Both pass
on the current RTL.

``temperature_clamp`` is added at the end of the ``resets`` entry, after
``lock_drop``. Each pole follows the block power with A = 0 and B = 65,535,
and the ambient of frame 0 puts block (2, 1) at a sum of exactly 0xFFFF.
Frame 1 takes an ambient 2 lower and puts it at exactly 0x10000, and the
other blocks' sums lie in each range from below 2^16 to above 2^17
(``test_temperature_clamp_run_reaches_each_range_of_the_sum`` holds the
run to these sums). The run passes on the RTL and fails on a scratch copy
that clamps to 0xFFFE (Mutants).

Four solver lanes
~~~~~~~~~~~~~~~~~

The sign-off command runs the bench at the default of two solver lanes,
and its coverage and mutant checks are those of two lanes. ``make test``
also runs every ``design.json`` entry at ``SOLVER_LANES`` = 4 (step
``bench-lanes4``): ``SOLVER_LANES=4 scripts/run_bench.sh RUN`` builds a
copy of ``rtl/tce.sv`` whose default is 4 into ``build/bench_lanes4``,
since the bench sets no parameter of ``tce``. The step fails if
``design.json`` has no entry or an entry without ``+test=``. On commit
``7c39f66`` all twelve entries passed at four lanes in 24 s. The
``FIGURE`` lines of these runs are not recorded.

The estimator asserts that no segment writes a power-sum entry of a
completed row before the solver has read it, in every run. Its unit bench
(``scripts/unit_pixel.sh``) holds the reads of a row 0 of one block for 110
cycles, as a solver still busy with a long row would, while one or two rows
of the next row or frame start, four times narrow and twice 640 pixels
wide. On the RTL of ``83aa85f`` the held reads return the sums of the later
rows.

Coverage
--------

The twelve entries reach 100% of the RTL's lines (1268 of 1268) and 99.8%
of its branches (555 of 556) in the coverage check of the sign-off command,
with no exclusion (commit ``802815f``, and the same on ``7c39f66``). The branch left is the saturation of the line counter y
at 8191 in ``tce_pixel_in``. It needs a frame of more than 8192 lines,
which no run sends.

Known misses and weaknesses
---------------------------

- The immediate assertions of the solver, the state store and the
  estimator are checked in every cycle after the synchronized reset has
  been seen high, and not while it is high. From a random start state the synchronizer output can
  be low for the first edges, before the reset reaches it, and unguarded
  assertions failed there on random register contents (seeds 2, 4 and 8 of
  the ``resets`` run). The guard is a register that only the assertions
  read, so synthesis removes it. ``resets`` runs from a random start with
  seed 2, which fails on the unguarded RTL and passes on the guarded one.
- No run starts a frame between the earliest and the latest end of its
  row-0 fetch, or while a stopped fetch may still drain, because the model
  cannot tell the outcome there. The RTL's choice in those windows is not
  checked by the top-level bench.
- The runs after the first in an entry start from the state that the
  resets leave, not from a random start.
- The drop of the oldest of three waiting fetches, the frame-start drops
  and the dropped nodes of a stopped fetch are checked by the unit bench of
  the gain path, cycle by cycle, and not by a top-level run, because the
  model refuses the frames that would show them. The one exception is a
  drop under ``CURVE_LOCK`` (``lock_drop``). A drop among fetches that wait
  for each other without the lock is still shown by no top-level run.
- The frame length of 2CR + 256 cycles, above which every node row is in
  place before its first use, rests on a cycle model of the fetch queue
  run over one-beat lines with long lines at many places, for 4 to 34 rows
  and 10 to 60 columns, and on the bench runs. It is not proved.
- The model bounds a fetch that starts while the solver is idle by its own
  pace, on the reading of the state store that only the solver refuses the
  converter. A change that lets another requester refuse it must widen that
  bound.
- The interpolator steps a line's first gain from the one before, on the
  rule that a node row stays unchanged while it is in use, which the fetch
  schedule gives. A column-0 write into a row in use would leave the step
  wrong for the rest of that node row.

Mutants
-------

On the current RTL and bench (commit ``7c39f66``, as on ``802815f``) the
mutant check of the sign-off command passes with 29 of 30 mutants of the general draw caught,
one more proved equivalent, and 18 of 20 in control logic. The survivors
are the clock-gate reset term of the general draw, and the converter's
``keep_running`` term and the interpolator's vertical enable of the control
draw, all described below the table. The mutants in the table survived an earlier
bench and are now caught by stimulus aimed at them:

=================================================  ============================================  ===========
change                                             stimulus that shows it                        run
=================================================  ============================================  ===========
``IRQ_ENABLE`` set in a cycle where a write is     ``IRQ_ENABLE`` cleared with ``FRAME_DONE``    ``curve``
ready but held                                     set, then curve high-word writes accepted
                                                   together with window reads
write enable of the row field of one               every position written, with partial          ``sensors``
``SENSOR_POSITION`` inverted                       strobes, and read back
bit 12 of the power scaler's low partial product   frame-0 sum of block (3, 1) scaled to less    ``hblank``
                                                   than 2^-12 above a whole P
low bit of the row-0 slot taken at a frame start   frames whose row-0 slot is odd, with and      ``gaps``
                                                   without a row-0 fetch
last node stage missing from the fetch-done        row-2 fetch waiting behind the row-1 fetch,   ``gaps``
condition                                          frame start in the cycle of its last node
row-0 fetch that starts with a frame beat counted  ``CURVE_EN`` written in the short frame that  ``gaps``
for the frame after it                             begins with such a fetch
row-1 flag of the running fetch inverted where a   frame ends eight beats into its row-1 fetch   ``row0_cut``
frame start stops it                               line after row 1 is solved again, and full
                                                   line 192 of the next frame shows node row 1
bit 5 of the solver's write index inverted in the  row-3 fetch catches up with the solver in     ``last_row_``
owed compare                                       the last row and waits from column 24, and    ``chase``
                                                   full line 448 shows node row 3
bit 9 of the solver's ``owed_end`` held at 1       row-4 fetch at 60 columns while the solver    ``owed_``
                                                   writes row 0, frame ends 449 cycles after     ``range``
                                                   the completion, full lines show node rows
                                                   0 and 1 of the next frame
block temperature clamped to 0xFFFE instead of     block sums of 0xFFFF, 0x10000 and above       ``temperature_``
0xFFFF (``rtl/tce_solver.sv``, line 741)           2^17, read back                               ``clamp``
pole 2 operand given to lane 0 instead of lane 1   every entry at ``SOLVER_LANES`` = 4           all, at four
at four lanes (``rtl/tce_solver.sv``, line 653)                                                  lanes
=================================================  ============================================  ===========

The last two rows of the table are not in the sign-off command's draw.
On scratch copies of the RTL of commit ``7c39f66``, the clamp to 0xFFFE
failed ``temperature_clamp`` on its first read, of a sum above 2^16 (read of
0x4004 gave 0xFFFE7C1F where 0xFFFF7C1F is expected), and the lane-0
operand failed all twelve entries at four lanes (``workload``: frame 1,
line 0, beat 0, pixel 0, color 0, 0 where 891 is expected). At two lanes
that line is not built, so no output of the default build can show it.

In a row that is not the last, the solver's side reads and same-bank
writes keep a chasing fetch about eight blocks behind it, so only a
last-row chase can show an owed compare that releases reads early.
``last_row_chase`` catches the write-index mutant about 12 columns inside
the range where it misbehaves. With ``SOLVER_LANES`` at 4 the solver runs
ahead of the fetch and the run would no longer catch it, so it is checked
again after a change to the fetch start or the solver's pace. After the
fetch queue came in, a scratch copy of the RTL with that bit inverted
failed ``last_row_chase`` at frame 1, line 448, beat 752, and the entry
passes on the RTL itself.

Before ``owed_range`` and ``lock_drop`` were added, on the same RTL, the
check left two survivors in the fetch logic: bit 9 of the solver's
``owed_end`` held at 1, which ``owed_range`` now catches, and a term of the
converter's ``keep_running`` held at 1, which is equivalent.

With bit 9 of ``owed_end`` held at 1, the owed range of a running row 0
extends 512 blocks further, so converter reads of blocks 60 to 571 (rows 1
to 9) wait for the solver's last write of row 0. In ``owed_range``, row 0
of 60 blocks completes at the end of line 127 (cycle 41,910), and the
row-4 fetch of line 192 reads blocks 240 to 299 while the solver still
writes row 0. The model puts the latest end of the row-0 fetch of line 320
at cycle 42,289, and the next frame starts at cycle 42,359. With the
change, the row-4 fetch waits for the solver's last write of row 0 (about
266 cycles after the completion), and the row-0 fetch behind it cannot end
before about cycle 42,420, so the next frame goes without it. On a scratch
copy of the RTL with bit 9 forced to 1 in both loads of ``owed_end``, the
run fails at frame 2, line 0 (pixel 0, color 0, 467 where 476 is
expected). That is node row 2 of frame 1, which the slot after the fetch's
own still holds. The run passes on the current RTL.

The ``keep_running`` term (``rtl/tce_converter.sv``, line 259) is
``fetch_start ? (wait_row[0] == 6'd1) : run_row1``. It matters only in a
frame-start cycle with ``row0_fetched`` set and a fetch running or
starting. ``row0_fetched`` means that the row-0 fetch of the starting frame
has written its last node and that no frame start has come since it
started. Fetches start in the order in which they fall due, and neither
the drop of the oldest waiting fetch nor ``CURVE_LOCK`` nor a waiting AXI
access changes that order. Every fetch due before the row-0 fetch has
therefore started, and the only fetch due after it in a frame is the row-1
fetch. A row-0 fetch that is the newest clears ``fetch_active`` when it
ends, unless the row-1 fetch starts in that cycle. A fetch that starts in
the frame-start cycle is then the row-1 fetch (``wait_row[0]`` is 1), and
so is a fetch that is still active (``run_row1`` is 1), also when a row-1
fetch of an earlier frame was kept. The term is therefore 1 wherever it
matters. As a check, a scratch copy of the converter printed the term in
those cycles through the twelve entries and 600 random cases at widths of
640 to 7680, with frames cut on and after their row-0 and row-1 fetch
lines, frame starts in the first cycles of the row-1 fetch, and
``CURVE_LOCK`` held over parts of frames. The term mattered 1,129 times
(153 of them in a cycle where a fetch starts) and was 1 every time.

``lock_drop`` also fails on a scratch copy in which the oldest of three
waiting fetches is not moved out of the queue (lines 148 and 149 of
``rtl/tce_converter.sv`` left out). That copy starts the row-3 fetch in the
slot of row 4, and frame 2 first differs on line 452 (beat 25, one code).

The survivor of the general draw holds the core reset at 0 in the
open-in-reset term of state bank 1's clock gate. The bank's ``ce`` holds
``init_busy``, which is 1 throughout a core reset, so the gate is open in
reset with or without that term and no stimulus can tell the two apart.

The control draw leaves ``init_busy | line_event`` held at 1 in the
interpolator's vertical enable (``rtl/tce_interp.sv``, line 199), as it did
in release 1.2 (run ``signoff_08``) and on commit ``84bd1d3``. No stimulus
aimed at it has been written, so it stays listed here as a miss of the
bench.

Netlists
--------

In the first full pass (run record ``signoff_01``) the twelve runs passed on
the synthesized netlist and on the final routed netlist, each from three
random starts and from all ones (signoff's ``gatesim``, 24 of 24 items).
The final netlist was also proved equal to the synthesized one with
``scan_en`` at 0 (``equiv``). The comparison of the final netlist with the
RTL (``rtl``) failed, because synthesis merged loop-written register arrays
into wide words and recoded a register without reset, as that record
explains. The scan chains are not compared by either check and are shifted
by our own simulation instead.
