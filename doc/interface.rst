Quimper-TCE interface
=====================

Everything below is seen at the ports of ``tce``. Timing budgets are in
:doc:`integration`.

Ports
-----

====================  =====  ======  =========  ==================================
port                  dir    width   clock      meaning
====================  =====  ======  =========  ==================================
``clk_core``          in     1                  core clock, 1.05 GHz
``clk_axi``           in     1                  AXI clock, ``clk_core`` / 2, edge aligned
``rst_core_n``        in     1       async      core reset, active low
``rst_axi_n``         in     1       async      AXI reset, active low
``pi_valid``          in     1       clk_core   input beat valid
``pi_frame``          in     1       clk_core   first beat of a frame
``pi_line``           in     1       clk_core   first beat of a line
``pi_data``           in     120     clk_core   four pixels, pixel k in bits 30k+29:30k
``po_valid``          out    1       clk_core   output beat valid
``po_frame``          out    1       clk_core   ``pi_frame`` of the beat
``po_line``           out    1       clk_core   ``pi_line`` of the beat
``po_data``           out    120     clk_core   corrected pixels, zero when not valid
``s_axi_awvalid``     in     1       clk_axi    write address valid
``s_axi_awready``     out    1       clk_axi
``s_axi_awaddr``      in     16      clk_axi    byte address
``s_axi_awprot``      in     3       clk_axi    ignored
``s_axi_wvalid``      in     1       clk_axi
``s_axi_wready``      out    1       clk_axi
``s_axi_wdata``       in     32      clk_axi
``s_axi_wstrb``       in     4       clk_axi    byte strobes
``s_axi_bvalid``      out    1       clk_axi
``s_axi_bready``      in     1       clk_axi
``s_axi_bresp``       out    2       clk_axi    OKAY (0) or SLVERR (2)
``s_axi_arvalid``     in     1       clk_axi
``s_axi_arready``     out    1       clk_axi
``s_axi_araddr``      in     16      clk_axi
``s_axi_arprot``      in     3       clk_axi    ignored
``s_axi_rvalid``      out    1       clk_axi
``s_axi_rready``      in     1       clk_axi
``s_axi_rdata``       out    32      clk_axi
``s_axi_rresp``       out    2       clk_axi    OKAY (0) or SLVERR (2)
``irq``               out    1       clk_axi    level, ``IRQ_STATUS`` and ``IRQ_ENABLE``
``scan_en``           in     1                  scan shift enable, 0 in function
``scan_in``           in     8                  scan chain inputs
``scan_out``          out    8                  scan chain outputs
====================  =====  ======  =========  ==================================

``pi_frame`` and ``pi_line`` count only with ``pi_valid``. In the RTL the
scan outputs are tied low. The flow replaces the flip-flops by scan
flip-flops and stitches eight chains between ``scan_in`` and ``scan_out``.

AXI4-Lite slave
---------------

The slave takes one write and one read at a time. The write address and
write data may arrive in either order or together, and the write is carried
out when both are in. A register write takes effect at the ``clk_axi`` edge
after both its channels are in, and ``irq`` follows
``IRQ_STATUS & IRQ_ENABLE`` in the same cycle. ``s_axi_awready`` and ``s_axi_wready`` are each high
while that channel has nothing held, and ``s_axi_arready`` while no read is
outstanding. No channel accepts a transfer once either reset has passed its
synchronizer (see the specification, Resets and clocks), or while the
initialization sweep runs.

Byte strobes apply to every register: a byte whose strobe is 0 keeps its
value, and the register's rule (such as the geometry range) is applied to
the merged word. Unmapped addresses, writes to read-only registers and to
the temperature window answer SLVERR and change nothing. A read of an
unmapped address answers SLVERR with data 0. Address bits 1:0 are ignored.

Registers
---------

=========  ======================  ====  ===========  =======================================
address    name                    type  reset        fields
=========  ======================  ====  ===========  =======================================
0x0000     ``ID``                  RO    0x54434501   block identifier
0x0004     ``CONTROL``             RW    0            [0] ``CURVE_EN``, [1] ``CURVE_LOCK``
0x0008     ``STATUS``              RO    0            [0] ``READY``, [1] ``FETCH_WAITING``
0x000C     ``IRQ_STATUS``          W1C   0            [0] ``FRAME_DONE``
0x0010     ``IRQ_ENABLE``          RW    0            [0] ``FRAME_DONE``
0x0014     ``FRAME_COUNT``         RO    0            [15:0] solver frame counter F
0x0020     ``WIDTH``               RW    7680         [12:0] active width in pixels
0x0024     ``HEIGHT``              RW    4320         [12:0] active height in lines
0x0028     ``WEIGHTS``             RW    0x00A06080   [7:0] R, [15:8] G, [23:16] B
0x0030     ``POLE0``               RW    0            [15:0] A_0, [31:16] B_0
0x0034     ``POLE1``               RW    0            [15:0] A_1, [31:16] B_1
0x0038     ``POLE2``               RW    0            [15:0] A_2, [31:16] B_2
0x003C     ``DIFFUSION``           RW    0            [15:0] K_d
0x0040     ``LOOP_GAIN``           RW    0            [15:0] K_s
0x0044     ``AMBIENT``             RW    0x3200       [15:0] T_a (25 degC)
0x0048     ``SENSOR_ENABLE``       RW    0            [15:0] one bit a sensor
0x0080+4s  ``SENSOR_VALUE[s]``     RW    0            [15:0] reading of sensor s
0x00C0+4s  ``SENSOR_POSITION[s]``  RW    0            [5:0] block column, [13:8] block row
=========  ======================  ====  ===========  =======================================

Unnamed bits read 0 and ignore writes. ``WIDTH`` ignores a write whose
merged value is not a multiple of 128 from 128 to 7680, ``HEIGHT`` one
outside 385 to 4352. Both rules look at bits 12:0 only, because the bits
above them take no write. ``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is
not zero. ``FETCH_WAITING`` is 1 while a row fetch waits for
``CURVE_LOCK`` to clear.

Memory windows
--------------

==================  ====  ==========================================================
range               type  contents
==================  ====  ==========================================================
0x1000 to 0x13FF    RW    curve table: entry j, bits 31:0 at 0x1000 + 8j, bits 63:32 at 0x1004 + 8j
0x4000 to 0x7FFF    RO    block state: block i, {p1, p0} at 0x4000 + 8i, {T, p2} at 0x4004 + 8i
==================  ====  ==========================================================

Accesses to both windows reach memories in the ``clk_core`` domain and take
longer than register accesses. Each completes within 256 ``clk_core``
cycles after it is accepted, except a curve-table access that meets a row
fetch held by the solver (specification, Fetch schedule), which completes
within 384.

Curve table writes. The table memory has no write mask, so an entry is
built in a 64-bit staging register and written whole:

- a write to the low word (0x1000 + 8j) merges its strobed bytes into bits
  31:0 of the staging register and answers OKAY at once; the table is not
  changed
- a write to the high word (0x1004 + 8j) merges its strobed bytes into bits
  63:32 of the staging register and then writes all 64 staging bits to entry
  j; it answers when the entry is written
- bytes whose strobe is 0 keep what the staging register held, whichever
  entry it was last built for; the staging register is 0 after ``rst_axi_n``
- reads return the table memory, never the staging register, so a read
  between the two halves of an update returns the old entry

A table write waits while a row fetch runs, and no further fetch starts
while it waits. The converter reads only whole entries.

Block state reads return the state word of block i as the memory holds it
when the read is served. A read served while the solver updates that
block's row returns the value before or after the update. Block indices
from 2040 to 2047 exist in the memory and read as cleared by the sweep.

Order of requests
-----------------

===========================================  ===================================
requests that meet                           outcome
===========================================  ===================================
AXI read and write accepted in one cycle     the read is served first and
                                             returns the value before the write
curve high-word write and a row fetch        the write waits until the
                                             fetches in flight end, and no
                                             further fetch starts meanwhile
curve read and a row fetch                   the fetch goes first, the read
                                             takes the next free cycle of
                                             the table, and no further fetch
                                             starts behind one in flight
                                             meanwhile
state read and solver or converter access    solver first, then converter,
                                             then the AXI read. A converter
                                             read of a block that the
                                             solver still owes an update
                                             waits for that write, and an
                                             AXI read of the same bank
                                             waits behind it
row buffer: interpolator, converter, sweep   in that order of priority
power sums: estimator, solver                in that order of priority
register write during a frame                taken at the unit's next frame
                                             point (see the specification)
``WIDTH`` or ``HEIGHT`` out of range         ignored, OKAY
``rst_core_n`` with a core access            the access ends with SLVERR
outstanding                                  (read data 0). A curve
                                             high-word write that meets
                                             the reset leaves the entry
                                             old or new
``rst_axi_n`` with a core access             the core drops the access
outstanding                                  without changing anything
                                             else. A curve high-word
                                             write that meets the reset
                                             leaves the entry old or new
``IRQ_STATUS`` clear and a new frame done    the bit stays set
in one cycle
===========================================  ===================================
