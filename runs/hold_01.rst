Hold buffers of the rebuilt layout
==================================

About one cell in twelve of the ``signoff_02`` layout was a hold buffer.
We classified them by the path they sit on and by the clocks at its ends
with ``scripts/hold_buffers.tcl``, at FF with the functional constraints
and ``scan_en`` free, as the repair stages time it. The tree stage's
database was read with placement parasitics, the ECO's with its own
extraction. Every hold buffer was a BUFx2 (0.0729 um2): 5,823 after the
ECO, of which 4,647 came from the tree stage, 453 from the route stage and
723 from the ECO.

=============================  =============  ==============  ==============
path class                     clocks         after the tree  after the ECO
=============================  =============  ==============  ==============
scan link (QN to SI)           clk_core       3,247           4,014
scan link                      clk_axi        31              50
``scan_in`` port to SI         port           36              40
pixel input to stage 1         port           722             728
AXI input                      port           59              165
register to register           clk_core       218             341
register to register           clk_axi        207             258
register to register           between        64              78
SRAM input and ``scan_en``     clk_core       63              149
total                                         4,647           5,823
=============================  =============  ==============  ==============

Scan links. A bare link with no skew keeps at least 9.5 ps of hold slack
(clock to QN less hold time and 10 ps of uncertainty). The 4,064 link
buffers sat on 2,481 links, and 3,899 of them (96%) on links between the
branches of two different clock gates, or between a gated and an ungated
flop. Such flops share little clock path, so the 5% derate on the rest
finds up to 54 ps of skew (median 22.7 ps) with only about 6 ps of
reconvergence credit, against 27 to 31 ps inside one branch. Links inside
one leaf buffer carried none. The chains were cut into strips by location
alone and crossed the 34 gate branches freely. The ungated registers reach
the port through six BUFx24 delay buffers that no gated branch shares,
which widens every such crossing.

Pixel inputs. Each of the 123 ``pi_*`` ports met its stage-1 register
through about six BUFx2. The port budget counts from the registers' mean
arrival with no minimum input delay, while the input registers are clocked
about 21 ps later, and the derate adds about 22 ps with no reconvergence
credit, so each port needs 49 to 60 ps.

Delay cells. The platform bars the kit's HB cells with the other xp sizes.
At FF and 10 ps of input slew a BUFx2 gives 14.7 ps for 0.073 um2 and an
HB4xp67 45.8 ps for 0.102 um2, 2.2 times the delay per area.

Fixes taken into the flow:

- the chains are stitched so that the flops of one clock gate's branch
  follow each other within each strip. Re-ordering the ``signoff_02``
  positions this way cut the links between branches from 2,620 to 88 for
  0.6 mm more chain wire, which the rates above put at 370 to 520 link
  buffers instead of about 4,060
- hold repair alone may use HB1xp67 to HB4xp67, which should take the
  pixel inputs from about six cells a port to two

Left as they are: a minimum input delay for ``pi_*`` would remove most of
the pixel input buffers, but it must come from the chip top's own clock to
output, and we do not assume one. The register-to-register, AXI input and
SRAM input buffers were not traced to a cause. Shift-mode hold and SS hold
were not classified.

After the fixes
---------------

The final layout of run ``signoff_03`` (commit ``13e9b53``) holds 1,776
hold cells, all HB4xp67 (181.3 um2), against 5,823 BUFx2 (424.5 um2) in
``signoff_02``. The RTL grew by the SRAM clock gates and the
interpolator's column-0 copy in between, so the comparison is by class:

=============================  =============  ==============  ==============
path class                     clocks         ``signoff_02``  ``signoff_03``
=============================  =============  ==============  ==============
scan link (QN to SI)           clk_core       4,014           312
scan link                      clk_axi        50              15
``scan_in`` port to SI         port           40              10
pixel input to stage 1         port           728             241
AXI input                      port           165             45
register to register           clk_core       341             631
register to register           clk_axi        258             398
register to register           between        78              67
SRAM input and ``scan_en``     clk_core       149             57
total                                         5,823           1,776
=============================  =============  ==============  ==============

The scan links fell by 92% and the pixel inputs by two thirds. The
register-to-register class grew: an HB4xp67 gives about 46 ps at FF where
a link needed a few, and these paths were not traced to a cause in this
run.

Where the register-to-register cells sit
----------------------------------------

A later reading of the same ``signoff_03`` table (``hold_buffers.csv`` of
``scripts/hold_buffers.tcl`` on the final layout) grouped the 1,096
register-to-register cells by their launch register. Each cell drives one
load, right after the launch register's output:

=======================================  ==============  =====
launch registers                         clocks          cells
=======================================  ==============  =====
settings copy, sensor values             clk_core        246
settings copy, sensor positions          clk_core        186
AXI register file, sensor values         clk_axi         140
AXI register file, sensor positions      clk_axi         113
solver, record registers                 clk_core        99
AXI slave, window write data             between         64
AXI register file, pole coefficients     clk_axi         71
all others                                               177
=======================================  ==============  =====

685 of them (63%) sit on the 256 bits of sensor values and 192 bits of
sensor positions, in the AXI register file and in the settings copy that
the core takes of it at frame points. These are wide, shallow paths
between the branches of different clock gates. We did not time them one
by one, so the share of skew and of path depth in each cell's need, and
why the class grew from ``signoff_02``, are still open.

Release 1.0 and release 1.1 by class
------------------------------------

We ran ``scripts/hold_buffers.tcl`` on the final layouts of ``signoff_04``
(release 1.0) and ``signoff_06`` (release 1.1, gated branches balanced to
the ungated registers, ``runs/cts_04.rst``), each with its own
extraction, on eight threads. It took about three minutes each.

=============================  =============  ==============  ==============
path class                     clocks         ``signoff_04``  ``signoff_06``
=============================  =============  ==============  ==============
scan link (QN to SI)           clk_core       656             659
scan link                      clk_axi        53              55
scan link                      between        0               1
``scan_in`` port to SI         port           9               14
pixel input to stage 1         port           241             240
AXI input                      port           45              53
register to register           clk_core       728             392
register to register           clk_axi        437             435
register to register           between        67              12
SRAM input                     clk_core       61              76
``scan_en``                    port           1               2
total                                         2,298           1,939
=============================  =============  ==============  ==============

Every cell is an HB4xp67, apart from one BUFx4 in ``signoff_06`` that the
script counts as a hold cell. The balanced tree removed 336 of the
``clk_core`` register-to-register cells and 55 of those between the
clocks, which is where the skew between gated branches and ungated
registers had to be paid for. The ``clk_axi`` register-to-register cells
(437 and 435), the scan links and the pixel inputs did not change, and
were not traced further.
