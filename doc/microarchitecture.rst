Quimper-TCE microarchitecture
=============================

The RTL is one flat level under ``tce``. Every unit but the AXI slave runs on
``clk_core``. This note fixes the module boundaries and the signals between
units, so that each unit can be built and tested against them.

Modules
-------

=========================  ==========================================================
module (file in ``rtl/``)  contents
=========================  ==========================================================
``tce``                    top: units, SRAM wrappers, reset synchronizers, scan ports
``tce_reset_sync``         two-flop synchronizer and one distribution flop
``tce_clock_gate``         kit ICG cell, forced open in reset, test enable on scan_en
``tce_sram_256x64``        wrapper of fakeram_256x64 (state banks, row buffer)
``tce_sram_128x64``        wrapper of fakeram7_128x64 (curve table)
``tce_sram_64x28``         wrapper of fakeram7_64x28 (power sums)
``tce_sram_64x21``         wrapper of fakeram7_64x21 (previous-row temperatures)
``tce_axi_slave``          AXI4-Lite protocol, register file, curve staging (clk_axi)
``tce_core_config``        live copy of the settings, status, window bridge (clk_core)
``tce_init``               initialization sweep counter
``tce_pixel_in``           input registers, beat position, current frame geometry
``tce_power_est``          squarers, weights, beat and segment sums, power-sum memory
``tce_pixel_gain``         gain select register, twelve multipliers, output registers
``tce_solver``             row scheduler, power scaler, lanes, neighbours, residuals
``tce_solver_lane``        one multiplier lane
``tce_state_store``        eight state banks and their arbitration
``tce_gain_path``          converter, interpolator, row buffer and curve table
``tce_converter``          fetch schedule, slot pointer, next geometry, curve table
``tce_interp``             row-buffer reads, vertical and horizontal interpolation
=========================  ==========================================================

Further leaf modules may be added inside a unit, one module per file.

Conventions
-----------

- ``rst`` is the synchronous, active-high reset of the unit's domain, from
  ``tce_reset_sync``. Only control state is reset: valid bits, counters,
  state machines and settings. Data registers are not.
- Each unit that owns a memory writes it during the initialization sweep,
  while ``init_busy`` is 1, at address ``init_addr`` (0 to 255 in 256
  cycles; a 64-entry memory uses ``init_addr[5:0]``). ``init_busy`` is also
  1 while ``rst`` is asserted, with ``init_addr`` at 0.
- A memory's read data is captured in a register beside the macro in the
  cycle after the read. No use is made of read data in any other cycle, nor
  of a read in a write cycle.
- A shared port uses request and grant. The requester holds ``req`` and its
  address and data until ``gnt`` is 1. The access is made in the grant
  cycle, and ``rvalid`` is 1 exactly two cycles later with ``rdata``.
- Multipliers wider than 10 by 10 bits are split into partial products over
  two register stages.
- Clock gates: each unit instantiates ``tce_clock_gate`` (ports ``clk``,
  ``enable``, ``rst``, ``scan_en``, ``gated_clk``) for its own registers.
  ``rst`` forces the gate open.
- Each SRAM wrapper clocks its macro through its own ``tce_clock_gate``,
  opened by the macro's ``ce``. The fakeram clock pin draws about 2.8 mW
  when it toggles in every cycle, and the macros are accessed in 0.1 to
  7.8% of the cycles of the workload. A macro keeps its read data when it
  is not accessed, so the gate changes no result.
- ``SOLVER_LANES`` is a parameter of ``tce`` and ``tce_solver`` (2 or 4,
  default 2). The bench runs at both (verification plan, Four solver
  lanes).

Signals between units
---------------------

Pixel input to the other units (registered, stage 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ====================================================
signal                 width  meaning
=====================  =====  ====================================================
``s1_valid``           1      beat in stage 1
``s1_frame``           1      its ``pi_frame``
``s1_line``            1      its ``pi_line``
``s1_data``            120    its pixels
``s1_active``          1      beat is active (in a frame, x < W/4, y < H)
``s1_x``               11     beat x
``s1_y``               13     line y
``cur_width_beats``    11     W/4 of the current frame
``cur_height``         13     H of the current frame
``cur_cols``           7      C of the current frame
``cur_rows``           6      R of the current frame
=====================  =====  ====================================================

The ``cur_*`` values change with the ``pi_frame`` beat itself: when that beat
is in stage 1 they already hold the new frame's geometry, which
``tce_pixel_in`` takes from ``next_width_px`` and ``next_height``. While
``s1_valid`` is 0, ``s1_frame``, ``s1_line`` and ``s1_active`` are 0 and
``s1_x`` and ``s1_y`` are undefined.

Converter to pixel input
~~~~~~~~~~~~~~~~~~~~~~~~

``next_width_px`` (13) and ``next_height`` (13): the geometry for the next
frame start. They hold the copy taken at the start of the row-0 fetch once
that fetch has written its last node with no frame start since, and the
live setting otherwise.

Estimator to solver
~~~~~~~~~~~~~~~~~~~

Row completion, a one-cycle pulse given once the row's last segment is in
the power-sum memory: ``row_done``, ``row_index`` (6), ``row_cols`` (7),
``row_lines`` (8, 1 to 128), ``row_last``, ``row_new_frame``,
``row_sums_high``. It comes nine cycles after the completing beat is on
``pi_*``, and the estimator's next write to entry c of the same set comes
32c + 31 cycles after ``row_done`` at the earliest. ``row_sums_high`` is 1
when columns 0 to 3 of the row are in entries 60 to 63 (a row of four
columns or fewer in the second set, or a wider row that took the second set
within 128 cycles of a narrow completion). A 7-bit counter in the estimator,
loaded at the completing beat of a row of four columns or fewer, marks those
128 cycles. A completion that comes while the solver works on a row
is held in the solver's waiting copy and started in the cycle after the
row's last write.
``row_new_frame`` is 1 when a ``pi_frame`` beat came since the previous
completing beat, or since reset. It is taken at the completing beat, so a
frame beat in the next cycle counts for the next row.

``row_notice`` is a one-cycle pulse two cycles after the completing beat is
on ``pi_*``, seven cycles before ``row_done``, with ``row_index`` and
``row_cols`` valid from then on. From it until its last block write of the
row, the solver holds a converter read of a block of that row that it has
not yet written (next section). A notice that comes while the solver still
owes a row sets a second range, the whole waiting row, which takes over
when the running row's last block is written.

Power-sum read port (estimator first): ``ps_req``, ``ps_col`` (6) from the
solver; ``ps_gnt``, ``ps_rvalid``, ``ps_rdata`` (28) to it.

State store ports
~~~~~~~~~~~~~~~~~

Converter: ``conv_state_req``, ``conv_state_index`` (11); ``conv_state_gnt``,
``conv_state_rvalid``, ``conv_state_rtemp`` (16, field T). A request stays up
until granted. It is not granted while the solver owes its block an update
(``owed`` and ``owed_end`` for the running row, ``waiting_owed``,
``waiting_base`` and ``waiting_end`` for a waiting row, all registered in
the solver), so a node row never takes a temperature from before the
update. The solver never waits for the
converter.

AXI bridge: ``axi_state_req``, ``axi_state_index`` (11); ``axi_state_gnt``,
``axi_state_rvalid``, ``axi_state_rdata`` (64).

The solver has first priority inside ``tce_state_store``, then the
converter, then the AXI bridge.

Curve table port of the converter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``axi_curve_req``, ``axi_curve_we``, ``axi_curve_index`` (7),
``axi_curve_wdata`` (64); ``axi_curve_gnt``, ``axi_curve_rvalid``,
``axi_curve_rdata`` (64). The converter grants no write while a fetch is in
flight and grants reads only in cycles its fetches leave free. While an AXI
request waits, no fetch starts behind one in flight, so the request waits
for at most two fetches. A write is made in its grant cycle and gives no
``axi_curve_rvalid``.

Converter to interpolator
~~~~~~~~~~~~~~~~~~~~~~~~~

Inside ``tce_gain_path`` the interpolator owns the row-buffer port and the
converter writes through it.

=====================  =====  ====================================================
signal                 width  meaning
=====================  =====  ====================================================
``node_wr_req``        1      converter holds a node word for the row buffer
``node_wr_addr``       8      64 x slot + node column
``node_wr_data``       48     node gains {R, G, B}, bits 63:48 are written as 0
``node_wr_gnt``        1      the write is made in this cycle
``frame_row0_slot``    2      slot of node row 0 of the current frame
``next_row0_slot``     2      slot of node row 0 of a frame that would start now
=====================  =====  ====================================================

The interpolator reads at most every second cycle, and the converter
delivers at most one node every second cycle, so a node write waits one
cycle at most and the converter needs no stall. While ``init_busy`` is 1
only the sweep uses the port.

The interpolator computes gv(c) of a node column from two row-buffer reads,
about one node interval before the beats need it. The job for gv(1) starts
at most four cycles after a line's first beat and is done before its 16th
beat, which loads the first node interval.

The gains that start a line or a frame need no read, so lines of any length
keep exact gains, down to one beat. We keep a copy of node column 0 of the
four slots, loaded with unity by the sweep and with every node write to
column 0 as it is granted. The first gain of a frame is node (0,0) of
``next_row0_slot`` in that copy. For the next line we hold 128 x gv(0), and
each line start moves it on by one line. On a line with fv = 0 it is
reloaded from node (n0, 0), and on any other line it grows by
g(n0 + 1, 0) - g(n0, 0), which is taken from the copy at the reload. Which
of the two applies, and from which slot, is worked out one line early, so
the stage-1 marks only load a finished sum. This relies on a node row
staying unchanged while it is in use, as the fetch schedule of the
specification provides.

Interpolator to pixel gain
~~~~~~~~~~~~~~~~~~~~~~~~~~

``gain_s2`` (192): the twelve gains of the beat now in stage 2, gain of
subpixel (k, j) in bits 16(3k+j)+15:16(3k+j), 0x4000 for an inactive beat.
It is a register loaded when that beat moves from stage 1 to stage 2.

Solver to configuration
~~~~~~~~~~~~~~~~~~~~~~~

``frame_done`` (pulse, last row of a frame written), ``frame_count`` (16).
The converter gives ``fetch_waiting``.

Live settings (tce_core_config, clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  =====  ========================================
signal                     width  register
=========================  =====  ========================================
``cfg_width_px``           13     ``WIDTH``
``cfg_height``             13     ``HEIGHT``
``cfg_weights``            24     ``WEIGHTS``
``cfg_curve_en``           1      ``CONTROL[0]``
``cfg_curve_lock``         1      ``CONTROL[1]``
``cfg_pole0`` to ``2``     32     ``POLE0`` to ``POLE2`` ({B, A})
``cfg_diffusion``          16     ``DIFFUSION``
``cfg_loop_gain``          16     ``LOOP_GAIN``
``cfg_ambient``            16     ``AMBIENT``
``cfg_sensor_enable``      16     ``SENSOR_ENABLE``
``cfg_sensor_value``       256    sensor s in bits 16s+15:16s
``cfg_sensor_position``    192    sensor s in bits 12s+11:12s, {row, col}
=========================  =====  ========================================

Pipeline of the pixel path
--------------------------

========  =========================================================
register  content
========  =========================================================
stage 1   input registers next to the west pins, position
stage 2   data and marks, ``gain_s2`` selected by the stage-1 marks
stage 3   partial products of the twelve multiplies
stage 4   sums, rounding and clamping
stage 5   output registers next to the east pins
========  =========================================================
