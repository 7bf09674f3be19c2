Quimper-TCE specification
=========================

Quimper-TCE is the panel thermal compensation engine of an 8K OLED TV display
processor. It takes four 10-bit RGB pixels per clock, estimates the drive
power of every 128x128-pixel block, runs a thermal model of the block grid
once per frame, converts block temperatures to per-color gains and multiplies
every subpixel by a bilinearly interpolated gain. Pixels leave five cycles
after they arrive, on a bus of the same form, with no stall.

This document fixes the behaviour at the ports, every width, scale and
rounding rule, the reset rules and the internal schedule that the reference
model (``model/tce_model.py``) follows. Ports and registers are in
:doc:`interface`. The floorplan and the flow are in :doc:`implementation`.

Operation
---------

A frame is a sequence of lines, each a sequence of beats. A beat carries
four pixels. Beat position is counted from the marks:

- a valid beat with ``pi_frame`` high starts a frame: beat x = 0, line y = 0
- a valid beat with ``pi_line`` high (and ``pi_frame`` low) starts the next
  line: x = 0, y = y + 1
- any other valid beat continues the line: x = x + 1

x saturates at 2047 and y at 8191. Pixel k of beat x has the pixel column
px = 4x + k.

The frame geometry (active width W in pixels and height H in lines) comes
from the ``WIDTH`` and ``HEIGHT`` registers. The block grid has C = W/128
columns and R = ceil(H/128) rows. A beat is *active* when the block is in a
frame (a ``pi_frame`` beat has been seen since the initialization sweep
ended), x < W/4 and y < H. Inactive beats pass unchanged (unity gain) and
add nothing to the power sums.

Each active frame goes through four steps:

#. The power estimator adds every active subpixel's drive-power term to the
   sum of its block.
#. When a block row completes, the thermal solver updates the three pole
   states and the temperature of each block of the row.
#. Ahead of each node row's first use, the gain converter reads the node
   temperatures, maps them through the curve table and writes node gains to
   the row buffer.
#. The interpolator forms a gain for every subpixel from the four nearest
   nodes, and the pixel datapath multiplies, rounds and clamps.

Gains reach the picture with one frame of lag: frame f is corrected with
temperatures computed from the power of frame f-1.

Pixel format
------------

Pixel k of a beat (k = 0 is leftmost) is ``data[30k+29:30k]``. Within it, R
is bits 29:20, G bits 19:10 and B bits 9:0. The color index j is 2 for R, 1
for G and 0 for B, so subpixel (k, j) is ``data[30k+10j+9:30k+10j]``.

Power estimator
---------------

For each active subpixel with code v (10 bits) and color weight w_j (8 bits,
register ``WEIGHTS``):

- term = (w_j * v * v) >> 16, which keeps the top 12 bits of the 28-bit
  product (0 to 4,095)
- beat sum = sum of the 12 terms of the beat (16 bits, at most 49,140)
- segment sum = sum of the 32 beats x = 32c to 32c+31 of one line, which all
  belong to block column c (21 bits, at most 1,572,480)

The segment sum is written to entry c of the power-sum memory when its 32nd
beat (x = 32c+31) arrives. On the first line of a block row (y mod 128 = 0)
it replaces the entry, on every other line it is added to it. A block sum of
128 lines is at most 128 x 1,572,480 = 201,277,440, which fits the 28-bit
entry. An entry whose first line was cut short keeps adding past 128 lines,
and an add that would pass 2^28 - 1 leaves the entry at 2^28 - 1, so the
sum never wraps. The beats of a segment that is cut short by a new line or
frame are dropped.

A block row of four columns or fewer (``WIDTH`` up to 512) can wait for
the solver (Schedule), so the memory holds two sets of entries: entry c in
the first set and entry 60 + c in the second. Every block row takes a set
at its first beat, the first beat of an active line with y mod 128 = 0,
the ``pi_frame`` beat included, whatever the width:

- If that beat comes less than 128 cycles after the most recent completing
  beat of a row of four columns or fewer, in any frame, the row takes the
  other set from that row.
- Otherwise it takes the other set from the most recent block-row start,
  in any frame, whether or not that row completed. The set is the first
  after the initialization sweep, so row 0 of the first frame takes the
  second.

A row of four columns or fewer uses the entries of its set. A wider row
uses entries c, except that a wider row that takes the second set within
the 128 cycles puts columns 0 to 3 in entries 60 to 63. A row that waits
therefore keeps its sums until the solver has read them, whatever rows and
frames start meanwhile. The completion of a row tells the solver where its
sums are. An entry whose first line was cut short adds to whatever was last
left in it.

Block row completion
--------------------

Block row r completes at the active beat x = W/4 - 1 of its last line, which
is y = 128r + 127, or y = H - 1 for the last row (r = R - 1). The completion
carries the row's own geometry to the solver: r, C, the line count
L = (y mod 128) + 1 and whether the row is the last one. A later change of
the geometry registers therefore never alters a row that has completed.

A row whose completing beat never arrives (a short line or frame) is not
solved in that frame and keeps its state.

Thermal solver
--------------

Block (r, c) has the state word {T, p2, p1, p0} (four 16-bit unsigned
fields, T in bits 63:48). T is the block temperature in units of 1/512 degC
(0 to 128 degC). The block index is i = 60r + c for every width.

Power input
~~~~~~~~~~~

With S the block's 28-bit sum and L the row's line count:

    P = (S * floor(2^19 / L)) >> 24

For L = 128 this is S >> 12, the mean beat sum. For a short last row it
scales the sum to a full block. P is at most 49,140 and fits 16 bits. A sum
larger than L lines allow (left in an entry whose first line was cut short)
gives P saturated to 65,535.

Neighbours
~~~~~~~~~~

T_N, T_S, T_E and T_W are the temperatures of the four neighbours before
this frame's update (the solver keeps the old temperature of row r-1 for
that purpose). The solver uses that copy only when the row it solved before
was r-1 and no ``pi_frame`` beat came between the completing beats of rows
r-1 and r. Otherwise it reads T_N from the state banks, which hold row r-1
after its last update. A neighbour outside
the grid takes the block's own old temperature T_C: north on row 0, south
on the last row, west on column 0 and east on column C-1. No heat crosses
the panel edge, and the grid never wraps to another row.

    D = T_N + T_S + T_E + T_W - 4 * T_C          (signed, 19 bits)

Update
~~~~~~

With coefficients A_i and B_i (16-bit unsigned fractions of 2^16, register
``POLE0`` to ``POLE2``), diffusion gain K_d (``DIFFUSION``), loop gain K_s
(``LOOP_GAIN``), ambient T_a (``AMBIENT``), the sensor residual e of the
block's region and the frame dither d:

    a_0 = A_0 * p_0 + B_0 * P + K_d * D + d
    a_1 = A_1 * p_1 + B_1 * P + d
    a_2 = A_2 * p_2 + B_2 * P + K_s * e + d
    p_i' = clamp(a_i >> 16, 0, 65535)            (arithmetic shift, floor)
    T'   = min(T_a + p_0' + p_1' + p_2', 65535)

Each a_i is a signed sum of at most 37 bits, formed without loss, and each
result is saturated only where it is stored. The pole i settles at
B_i * P / (2^16 - A_i), so A_i close to 2^16 gives a long time constant.

The dither d is the frame counter F of the solver (16 bits, 0 after
``rst_core_n``) with its bits reversed. F is the number of frames whose
row 0 the solver has started before this frame. d is taken with the
settings when the solver starts row 0 (F bit-reversed, before it
advances), so the rows of a frame whose row 0 is not solved use the d of
the last row-0 start, and 0 before the first. Rounding with a dither that
covers every 16-bit value keeps slow poles moving: a pole of 30 s time
constant at 120 frames per second (A = 65,518) still moves by its expected
fraction of an LSB per frame and settles within 2 LSB of the exact value.
With plain rounding it would stop wherever the error is below 1,800 LSB.
The longest time constant supported is 2^16 frames (A = 65,535).

The solver takes its settings (``POLE0`` to ``AMBIENT`` and all sensor
registers) and advances F when it starts row 0 of a frame, so a frame is
solved with one set of settings. Until it first starts row 0 after
``rst_core_n``, it uses the reset values of those registers.

Sensor corrector
~~~~~~~~~~~~~~~~

Sensor s (0 to 15) has a reading V_s (``SENSOR_VALUE``, in temperature
units), a block position (row_s, col_s) (``SENSOR_POSITION``) and an enable
bit (``SENSOR_ENABLE``). Sensor s serves region s, and block (r, c) lies in
region 4 * min(3, r >> 3) + min(3, c >> 4).

When the solver writes T' of an enabled sensor's own block, it records
e_s = V_s - T' (signed, 17 bits). At the start of row 0 of the next frame
the recorded residuals become the ones in use, and the records are cleared.
A block's update uses the residual in use for its region. A disabled sensor,
or one whose block lies outside the grid, gives e = 0 in the next frame.

Schedule
~~~~~~~~

The solver processes the blocks of a row in column order. It reads block
(r, c) and its south neighbour from two of the eight state banks in one
cycle and writes results in another, so a block takes at least two cycles.
With ``SOLVER_LANES`` multiplier lanes the eight products of a block take
8 / ``SOLVER_LANES`` cycles (two lanes are built, four cycles a block).
A row whose north neighbours come from the state banks takes four cycles a
block with either lane count. The solver writes the last block of a row at
most 4C + 32 ``clk_core`` cycles after it starts the row. It starts a row
9 cycles after the row's completing beat is on ``pi_*``, or in the cycle
after its last write of the row before if that is later. In the bench runs
a row took 4C + 26 cycles from its completing beat (266 for 60 blocks).

Two completions of one frame come at least W/4 + L - 1 cycles apart, where
L is the line count of the later row, which is 32 cycles for ``WIDTH`` 128
and a last row of one line. Across a frame start they can come closer: the
first row of a frame completes at least 126 + W/4 cycles after the frame's
``pi_frame`` beat, while the last row completed in the frame before can
still be in the solver. A completion that arrives while the solver works on
a row waits. Only a row of four columns or fewer can wait: a row of five
columns completes at least 160 cycles after the row before it and 287
cycles after the last beat of the frame before, and a row of 60 columns is
written at most 9 + 240 + 32 = 281 cycles after its completing beat. A
waiting row is written at the latest in the cycle of the next completing
beat, and the solver would start that row 9 cycles later, so at most one
row waits. The solver reads power-sum entry c of a row that has not waited
before the estimator writes the first segment of the next row to it: at
zero blanking that write comes at least 32c + 32 cycles after the
completing beat. A row
that waits starts at most 282 - 159 = 123 cycles after its completing beat
and reads its sums in the next 16 cycles. Rows that start until 127 cycles
after its completing beat keep off its entries (Power estimator), and a row
that starts later writes no entry until 31 beats after its first beat.

When the last row of a frame has been written, the solver sets
``IRQ_STATUS.FRAME_DONE``.

Gain converter
--------------

Curve table
~~~~~~~~~~~

The curve table holds 128 entries. Entry j holds the gains of the three
colors at temperature 512j: R in bits 47:32, G in bits 31:16, B in bits
15:0. Bits 63:48 are stored and read back but not used. Gains are 16-bit
unsigned with 14 fraction bits, so unity is 0x4000.

For node temperature T, with j = T >> 9 and f = T mod 512, each color's
gain is

    g = g_j + (((g_j+1 - g_j) * f) >> 9)         (arithmetic shift, floor)

where entry 128 is taken as entry 127. The result lies between the two
entries and needs no saturation. While ``CURVE_EN`` is 0, the converter
writes 0x4000 for every node. Rows 0 and 1 of a frame without its row-0
fetch keep the skipped slots' contents whatever ``CURVE_EN``.

Fetch schedule
~~~~~~~~~~~~~~

Node (n, c) is the centre of block (n, c): pixel column 128c + 64 on line
128n + 64. The row buffer holds four node rows in four slots of 64 entries
(address 64 * slot + c, word {16'b0, R, G, B}). A node row is fetched from
the temperatures that the solver wrote in the previous frame, at the start
of a fixed line of the pixel stream:

=====================  ==================================================
node row               fetched at the first beat of
=====================  ==================================================
2 of frame f           line 0 of frame f
n >= 3 of frame f      line 128(n - 3) + 64 of frame f
0 of frame f+1         line 128(R - 3) + 64 of frame f
1 of frame f+1         line 128(R - 2) + 64 of frame f
=====================  ==================================================

R is the row count of frame f. A fetch takes slot P, the running slot
pointer, when it falls due, and the pointer then advances by one, whether
the fetch later runs, is stopped or is dropped. Rows of consecutive frames
follow each other around the four slots although R need not be a multiple
of four.
Every slot is rewritten only after its last use. Node row 0 of frame f+1 is
fetched after row 0 of frame f has completed, because R is at least 4
(``HEIGHT`` of at least 385).

Fetches run in the order in which they fall due. A fetch that falls due
while others run or wait joins a queue of at most three waiting fetches.
Counted in ``clk_core`` cycles from the cycle in which a beat is on the
``pi_*`` ports, a fetch starts at the latest of four times: 2 cycles after
the first beat of its fetch line, 1 cycle after the last temperature
request of the fetch before it, 1 cycle after the last node write of the
fetch two before it, and the first cycle in which the core copy of
``CURVE_LOCK`` is 0. Its first request comes in the cycle after its start.
A fetch requests one temperature every second cycle, because each node
takes two curve-table reads, so fetches of six nodes or more that follow
each other start 2C cycles apart, and the last node writes of one overlap
the first requests of the next. While an AXI access to the curve table
waits, no fetch starts behind another fetch that is still in flight, so
that back-to-back fetches cannot hold the table from software. The last
node write of a fetch comes no earlier than 2C + 11 cycles after the first
beat of its fetch line. It comes no later
than 2C + 40 cycles after its start, or 12 cycles after the solver's last
write of the row that it reads if that is later.

A frame needs 2C cycles of fetch for each of its R node rows. Every node
row of a frame is in place before its first use, for lines of any length,
when every frame lasts at least 2CR + 256 cycles, which is 4,336 cycles at
``WIDTH`` 7680 and ``HEIGHT`` 4352. A frame that completes rows meets this
easily, because each completion ends a line of W/4 beats, longer than the
solver can hold the converter's reads. Real frames are far longer (an 8K
frame at 120 Hz lasts about 8.7 million cycles), but a frame of mostly
one-beat lines can be shorter. A fetch can then still wait when its row is
first used, and when a fetch falls due while three wait, the oldest waiting
fetch is dropped and its slot keeps its contents. At ``WIDTH`` 7680 and
``HEIGHT`` 385, for example, the four fetches of a frame need 480 cycles,
and the curve table's single port cannot serve them in a frame of 385
one-beat lines.

A fetch reads each block only after the solver has written that block's
update for every completion that has arrived before the read. From the third
cycle after a row's completing beat is on ``pi_*`` until the solver has
written the row's last block, a read of a block of that row that the solver
has not yet written waits for that write. The solver never waits for the
converter. The solver and the fetch both go in column order, and a line
needs node column c only about 32c beats after it starts, so a row is in
place before its first use even when it completes a few cycles before its
fetch line. For example, after a frame cut at the completion of row 2 with
``WIDTH`` 7680 and lines of one beat, node (2, 0) is first needed by line
193, about 190 cycles after the completion, while the solver writes block
(2, 0) about 30 cycles after it.

When the fetch of row 0 of frame f+1 starts, the converter takes
``CONTROL.CURVE_EN`` and the geometry of frame f+1 (``WIDTH`` and
``HEIGHT``) at once. A frame has its row-0 fetch only if the last node write
of that fetch comes in a cycle before the one in which the frame's
``pi_frame`` beat is on the ``pi_*`` ports. Rows 0 to R-1 of the frame are
then fetched with that width, and the pixel path uses that geometry from
the frame's ``pi_frame``.

Any other frame is a frame without its row-0 fetch: the first frame after
the initialization sweep, a frame after one that ended before its row-0
fetch had ended, and a frame whose row-0 fetch still waits (also for
``CURVE_LOCK``) or runs when it begins. Its geometry and ``CURVE_EN`` are
taken at its ``pi_frame`` beat, rows 0 and 1 of the frame are not fetched,
and the slot pointer skips two slots from where it stands. These keep their
contents at the beat (unity gains after the sweep). If row 0 was fetched
but row 1 was not, the pointer skips one slot.

A frame start drops every waiting fetch except the row-1 fetch of the
frame that starts, which is kept when the frame has its row-0 fetch. It
stops the fetch that is making requests, or one that starts in the next
cycle, unless that fetch is the row-1 fetch that is kept. A stopped fetch
makes no further reads, and from the second cycle after the beat no fetch
other than the kept row-1 fetch writes a node, so no slot changes under the
new frame except by a fetch that it uses. A stopped fetch ends at most 16 cycles
after the beat, when its granted reads have passed the curve pipeline. A
stopped or dropped row-0 fetch counts for no frame. Unless ``CURVE_LOCK``
or a waiting AXI access to the curve table holds it, the frame's row-2
fetch then starts at most 18 cycles after the beat. A row-1 fetch that runs on into its frame is followed by the row-2
and row-3 fetches in turn.

Table updates
~~~~~~~~~~~~~

A full table load takes at least 512 core cycles, longer than a fetch, so a
fetch could otherwise mix old and new entries. While ``CONTROL.CURVE_LOCK``
is 1 no fetch starts: a fetch that falls due waits, and starts when the lock
is cleared. A table write waits while a fetch is running. Software sets the
lock, loads the table and clears the lock within 127 lines, so with lines
of W/4 beats the waiting fetch still lands before its row is used. A lock held over three more
fetch lines drops the oldest waiting fetch, whose slot keeps its contents.
Without the lock, a load that overlaps a fetch gives that one node row a
mix of entries.

Interpolator
------------

For an active beat on line y, with the node gains g(n, c) of the current
frame, each color is interpolated first between node rows, then between node
columns. All steps are exact, because each keeps seven more fraction bits
before the final floor.

Vertical, for each node column c:

- if y < 64, n0 = 0 and fv = 0
- else n0 = (y - 64) >> 7 and fv = (y - 64) mod 128
- if n0 >= R - 1, n0 = R - 1 and fv = 0

    gv(c) = (128 * g(n0, c) + (g(n0 + 1, c) - g(n0, c)) * fv) >> 7

Horizontal, for pixel column px:

- if px < 64, c0 = 0 and fh = 0
- else c0 = (px - 64) >> 7 and fh = (px - 64) mod 128
- if c0 >= C - 1, c0 = C - 1 and fh = 0

    gain = (128 * gv(c0) + (gv(c0 + 1) - gv(c0)) * fh) >> 7

The node boundaries px = 128c + 64 fall on beat boundaries, so the four
pixels of a beat share c0, and pixel k + 1 takes the gain of pixel k plus
(gv(c0 + 1) - gv(c0)) / 128. The hardware forms that step with an adder.
The vertical values of a line are prepared during the line before it, and
the gains of the first beat of the next line and of a new frame are held
ready, so lines and frames may follow each other with no blanking.

Pixel gain
----------

Each active subpixel leaves as

    out = min(1023, (v * gain + 8192) >> 14)

which rounds half up. An inactive beat leaves unchanged. ``po_valid``,
``po_frame`` and ``po_line`` are the input marks five cycles later, and
``po_frame`` and ``po_line`` are 0 while ``po_valid`` is 0. ``po_data`` is
zero in a cycle where ``po_valid`` is low.

Latency and throughput
----------------------

A beat on ``pi_*`` in cycle n is on ``po_*`` in cycle n + 5: input
register, gain select, two multiply stages with rounding and clamping,
output register. A beat may arrive in every cycle, for any length of line or
frame, so the block passes four pixels per clock, 4.2 Gpixel/s at
1.05 GHz, against the 4.14 Gpixel/s of 7680 x 4320 at 120 Hz.

Frame geometry
--------------

``WIDTH`` accepts a multiple of 128 from 128 to 7680, and ``HEIGHT`` a value
from 385 to 4352 (four to 34 block rows). A write outside that range leaves
the register unchanged. The smallest height keeps R >= 4, which the fetch
schedule needs for the one-frame lag.

- Lines longer than W/4 beats and lines beyond H pass unchanged.
- A short line drops its unfinished segment. If it is a row's last line, the
  row is not solved in that frame.
- A short frame completes no further rows. The next frame has its row-0
  fetch only if that fetch ended before the frame's ``pi_frame`` beat (Fetch
  schedule).
- A valid gap (``pi_valid`` low inside a line) holds the position.
- Beats before the first ``pi_frame`` after the initialization sweep pass
  unchanged.

Settings across frames
----------------------

Software writes the registers in the ``clk_axi`` domain. The ``clk_core``
domain keeps a live copy, reset by ``rst_core_n`` only and held while
``rst_axi_n`` is asserted. Each unit takes its own copy from it at its own
frame point:

==========================================  =================================
settings                                    taken at
==========================================  =================================
``WIDTH``, ``HEIGHT``, ``CURVE_EN``         start of the row-0 fetch, if the
                                            frame has its row-0 fetch,
                                            otherwise its ``pi_frame``
``WEIGHTS``                                 ``pi_frame``
``POLE0`` to ``AMBIENT``, sensor registers  solver start of row 0
==========================================  =================================

A write whose last handshake comes 4 or more ``clk_core`` cycles before a
frame point (the ``pi_frame`` beat, the first beat of the row-0 fetch line
or, for a fetch that waits, the cycle in which it starts, and the completing
beat of row 0, or for a row 0 that waits for the solver, the cycle after
the solver's last write of the row before) is taken there. One whose last
handshake comes 4 or more cycles after it (16 after the completing beat,
or 8 after that last write, for the solver's settings) is not. In between,
either may happen. A setting written during a frame therefore never changes
part of a frame, except where a node row keeps a slot's earlier contents
(Fetch schedule).
After a reset of the AXI domain alone, the register reset values are taken
at the next frame points unless software writes the registers first.

The live copy is clocked only when it can change. The register file flips
a toggle on every register write that it takes, and ``clk_core`` compares
the toggle with its value in the previous cycle, so each write is taken
exactly once, in the first ``clk_core`` cycle after the ``clk_axi`` edge
that made it. The copy is also loaded in the first cycle after either
reset ends, and it is held while ``rst_axi_n`` is asserted. It therefore
holds in every cycle the values of a copy that reloads in every cycle, one
``clk_core`` cycle behind the register file. It lines up with the register
file only through a reset of either domain, so both resets must be applied
at power-up.

Initialization
--------------

After ``rst_core_n`` is released, a sweep of 256 cycles clears the eight
state banks, the power-sum memory and the previous-row memory, and fills
every row-buffer slot with unity gains. The curve table is not cleared: it
is loaded by software, and ``CURVE_EN`` stays 0 until then. ``STATUS.READY``
is 1 once the sweep is done and neither domain is in reset.

Resets and clocks
-----------------

``clk_axi`` is ``clk_core`` divided by two, from the chip's clock
controller, with its rising edges on every second ``clk_core`` rising edge.
Paths between the clocks are timed. Two rules keep events between them safe:

- a result that ``clk_core`` hands to ``clk_axi`` is held until the next
  ``clk_axi`` edge has taken it
- a strobe from ``clk_axi`` acts once in ``clk_core``, qualified by the
  phase of ``clk_axi``

``rst_core_n`` and ``rst_axi_n`` are asynchronous active-low inputs. Each
passes a two-flop synchronizer in its own domain, and the logic behind it is
reset synchronously. The clock gates are forced open while their domain is
in reset, so both clocks must run through every reset.

========================  ============  =====================================
reset                     least length  what it does alone
========================  ============  =====================================
``rst_core_n``            16 clk_core   clears the pixel pipe, solver,
                          cycles        converter and live settings, ends an
                                        outstanding AXI access to a core
                                        memory with SLVERR, then runs the
                                        initialization sweep; the register
                                        file keeps its values
``rst_axi_n``             8 clk_axi     returns the register file and the
                          cycles        AXI slave to reset values, drops an
                                        outstanding core access without a
                                        response; the core keeps running on
                                        its held settings
========================  ============  =====================================

The lengths cover the two-flop synchronizer and its registered output
(3 cycles), the clock gates and the exchange by which each domain sees the
other's reset, with margin. While either reset is asserted, and until the
sweep ends, the AXI port accepts no transfer. ``po_valid`` is 0 during a
core reset, and the beats that arrive then are lost. A reset acts after its
synchronizer. ``po_valid`` falls within 4 ``clk_core`` cycles of
``rst_core_n`` falling. The AXI readies fall within 5 ``clk_core`` cycles of
``rst_core_n`` falling, or within 4 ``clk_axi`` cycles of ``rst_axi_n``
falling. A transfer accepted before then is outstanding at the reset.

Scan
----

In shift mode (``scan_en`` high) every flip-flop is on one of eight scan
chains between ``scan_in[k]`` and ``scan_out[k]``, and every clock gate is
open. A chain holds the flops of one clock only, so it needs no lockup
latch. ``clk_axi`` gets round(8 x AXI flops / all flops) chains, at least
one, and ``clk_core`` the rest. The chains of one clock are of equal length
within 10% of their mean. The ``clk_axi`` chain may be shorter than the
``clk_core`` chains, because the longest chain sets the shift time. Each
flop inverts the data it passes on.

Arithmetic summary
------------------

=======================  ================  ===================================
quantity                 width             rule
=======================  ================  ===================================
power term               12 bits           (w v^2) >> 16
beat sum                 16 bits           exact
segment sum              21 bits           exact
block sum                28 bits           exact, saturates at 2^28 - 1
scaled power P           16 bits           (S floor(2^19/L)) >> 24
diffusion D              19 bits signed    exact
residual e               17 bits signed    exact
pole accumulator         37 bits signed    exact, floor, then clamp 0..65535
temperature T            16 bits           saturate at 65535
node gain                16 bits, Q2.14    curve interpolation, floor
subpixel gain            16 bits, Q2.14    two interpolations, floor
subpixel out             10 bits           round half up, clamp 1023
=======================  ================  ===================================

RTL freeze and outline
----------------------

The RTL was frozen at commit ``eced038`` for the first routed pass. An RTL
change after it needs a reason from a report, a review or a failing test,
and the run table names it. These changes came after the freeze:

=====================================  ==============================================
change                                 reason
=====================================  ==============================================
SRAM clocks gated by their enables     static drop of 5.8% and 6.6% against 3% in run
                                       ``signoff_01``, of which the macro clock pins
                                       drew 34 mW (run record ``ir_01``)
assertions held until reset is seen    failures from a random start state in the run
                                       ``resets`` (seeds 2, 4 and 8)
interpolator line-start gains from a   stale gains after lines shorter than 17 cycles
copy of node column 0                  (run ``short_lines``), against lines of any
                                       length in this specification
settings copy clocked once per         658 flops reloaded unchanged values in every
register write and after each reset    cycle, 1.67 mW of 18.66 mW of standard cells
                                       in run ``signoff_06`` (run record ``power_01``)
saturating power sums                  a block sum past 2^28 wrapped (bench run
                                       ``power_saturate``)
converter reads held while the solver  a node row fetched a few cycles after its row
owes the block                         completed took the older temperatures (bench
                                       run ``fetch_after_solve``)
row-0 fetch counted once it has        frames that start just after their row-0 fetch
ended, fetches stopped at a frame      started mixed old and new gains (bench run
start                                  ``row0_cut``)
north copy only within a frame         a row solved in the frame after its north row
                                       took that row's older temperature (bench run
                                       ``north_across_frames``)
fetch queue, fetches back to back      a row-1 fetch that ran into its frame let the
                                       row-3 fetch replace the row-2 fetch (bench run
                                       ``row1_into_frame``), and with one-beat lines
                                       fetches fell behind until one was replaced
                                       (``onebeat_rows``)
waiting solver row, two sets of        a completion after a width change restarted
power-sum entries for narrow rows      the solver in mid-row (bench runs
                                       ``width_overlap`` and ``width_overlap_sums``)
rows that start within 128 cycles of   a second block-row start or a wider row
a narrow completion take the other     replaced the sums of a row that waited for
set                                    the solver (bench runs ``waiting_sums_cut``
                                       and ``waiting_sums_wide``)
=====================================  ==============================================

The planned size was about 50,000 cells. The first two-lane synthesis gave
60,804 cells, above all in the power estimator (14,357 against 10,000), the
gain path (10,435 against 7,000 for converter and interpolator), the solver
(16,531 against 15,000) and the pixel gain (11,002 against 10,000), so the
planned size is corrected to about 60,500 cells at two lanes, with nothing
added or removed. Synthesis that maps register arrays a word at a time gave
60,399 cells. The SRAM clock gates and the interpolator's copy of node
column 0 bring it to 62,521 (run ``signoff_03``), the repairs of the
power sums, the fetch order and the north copy to 62,965 (8,150.7 um2), and
the fetch queue, the waiting solver row and the power-sum sets to 63,327
(8,206.7 um2, run ``signoff_12``), and the power-sum window to 63,504
(8,209.2 um2, run ``signoff_14``).

The outline is fixed with the freeze and stands as literals in
``flow/floorplan.tcl``. It was sized for 56% utilization at aspect 1.4 from
the scan-inserted netlist (8,437.1 um2 of standard cells and 6,830.8 um2 in
the 12 macros).

==============  =========================  ===========
outline         width x height             area
==============  =========================  ===========
core            195.372 x 139.590 um       27,272 um2
die             198.396 x 141.750 um       28,123 um2
==============  =========================  ===========

The utilization at the floorplan was 55.98% at the freeze and is 57.34%
with the changes above (run ``signoff_14``), 0.34 point over the 56% +- 1
that the floorplan check holds, which is listed as open. The die adds four rows
(1.080 um) above and below the core and 1.512 um on each side.
