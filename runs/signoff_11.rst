Run signoff_11: first layout of the fetch queue and the waiting solver row
==========================================================================

We cloned commit ``895b68c`` into an empty checkout, pointed ``build/`` at
an empty folder and ran ``make signoff SIGNOFF_FLAGS=--record`` with an
empty HOME. Sign-off (``signoff 1.6d``) ended **SIGNOFF FAIL** with one
check: ``clocks``. The layout is not kept. ``runs/signoff.csv`` does not
come from this run.

Changes since ``signoff_10``
----------------------------

- RTL: up to three waiting node-row fetches and fetches back to back, no
  node written after a frame beat by a fetch that the new frame does not
  use; a completion that meets a busy solver waits; rows of four columns or
  fewer alternate two sets of power-sum entries. 63,310 cells after
  synthesis against 62,953, 57.32% at the floorplan against 57.10%
- flow: the settings-copy leaves hang on trunk buffers of their own beside
  the first trunk level, and a root delay buffer that would part the SS
  means by more than 27 ps is taken out again

What failed
-----------

::

    FAIL  clocks       15 of 16 items passed, 349 s
          fail port_skew/func/SS/clk_core: 0.054323 ns (at most 0.0476),
          u_core_config.cfg_diffusion[14]$_SDFF_PP0_/CLK at 0.1742, mean 0.2285;
          3 of 260 port registers over

``cfg_diffusion[14]`` drives ``scan_out[2]``. The tree stage stitches each
chain from the latest leaf to the earliest, so that scan links never run
into a later clock, and with the settings copies now clocked two trunk
levels early, chains 1 to 4 ended on copy registers (``cfg_sensor_position``,
``cfg_diffusion`` and ``cfg_sensor_value``). Sign-off holds the register at
a port to the clock's mean arrival, and those are 54 ps early at SS.

Fix (``29d003a``): a chain that would end on a settings-copy leaf ends on
the last other register of its strip instead. On this run's placement the
tree stage then ended chains 1 to 5 on other registers, with 409 hold
cells against 404.

Found on the way
----------------

Sign-off's worst hold at FF was +6.9 ps on ``pi_data[88]``, where the
ECO's own timing read +10.9 ps and left it. The ECO read the constraints
before the extraction, and the port budgets took their reference register
from the arrivals at that moment. In a session on this run's database the
pixel inputs' hold read 12.5 ps with the constraints read first and 8.2 ps
with them read after the extraction. Fix (``83aa85f``): the ECO reads the
constraints after the extraction, as sign-off does.

The own checks after sign-off built the kit, floorplan, grid and placement
again, because the kit stamp named the build folder by its real path,
which is empty before the folder exists. Fix: the Makefile makes the
folder first.

Figures
-------

========================================  ======================
figure                                    ``signoff_11``
========================================  ======================
setup at SS, ``func``                     +27.6 ps
hold at FF, ``func``                      +6.9 ps (``pi_data[88]``)
clock means at SS, apart                  247.6 / 275.0 ps, 27.3
power at TT, clock                        38.69 mW, 3.32 mW
static drop, worse rail                   2.46%
cells after routing                       64,223
utilization at the floorplan              57.32%
hold cells, on scan links                 798, 184
mutants, all and control                  28 of 30, 19 of 20
========================================  ======================

Hold cells are ``scripts/hold_buffers.tcl`` on the final layout: 167 on
pixel inputs, 245 between ``clk_core`` registers, 89 between the clocks,
184 on scan links, 70 on SRAM inputs, 34 on AXI inputs and 9 on scan
ports and the scan enable (``signoff_10``: 1,121 in all, 505 between the
clocks and 204 on scan links).

Every other sign-off check passed. The mutant survivors of this run were
``owed_end`` bit 9 held at 1, which the bench run ``owed_range`` now
catches, the converter's ``keep_running`` term, which is equivalent
(``doc/verification.rst``, Mutants), and the clock-gate reset term of
earlier runs.
