Clock tree trials on the release placement
==========================================

Sign-off put 5.2 mW of the 18.5 mW of standard-cell power in the clock
network on the ``signoff_04`` workload, which is 28%. Insertion at SS is
about 376 ps on a 198 x 142 um block. Before trying a shorter tree, we
read where the insertion comes from in the ``signoff_04`` tree stage
(``4_cts.log``) and in its worst paths:

- The root net of ``clk_core`` has 32 sinks: the clock gates and the root
  of the ungated registers' tree. It reaches them through a root tree
  three levels deep, about 145 ps at SS on the worst path of
  ``signoff_03``, sometimes with a delay buffer in front of a gate. The
  gate adds about 35 ps. Below each gate, a branch tree of four or five
  levels (BUFx24 at the top, BUFx12, BUFx8 leaves) adds 150 to 200 ps.
- The tree builder gives the ungated registers a tree of their own
  (``clk_core_regs``, 961 sinks, four or five levels). It balances the
  trees with 30 BUFx24 delay buffers. Six of them stand on the ungated
  trunk, about 150 ps, and others stand in front of clock gates. On the
  final layout of ``signoff_03``, the ungated registers arrived at SS at
  390 ps mean. That is later than most gated branches, whose means lay
  from 358 to 395 ps.
- ``clk_axi`` gets six BUFx24 root buffers (about 120 ps), so that its mean
  meets ``clk_core``'s (``flow/cts.tcl``).

Trials
------

Each trial ran ``flow/cts.tcl`` on the placed database of ``signoff_04``
and changed only the options of ``clock_tree_synthesis``. ``base`` is the
flow as released and repeats that run's tree stage: 64,809 cells, -28.0 ps
setup and 1,438 hold cells. Figures are at the tree stage on placement
parasitics:

- insertion: ``scripts/check_port_skew.tcl``, late mean and range of the
  ``clk_core`` sinks at SS
- clock power: ``report_power`` at SS with OpenSTA's default activity, so
  only the comparison between rows means anything
- setup: worst slack at SS after the stage's repair
- leaf slew: the worst register clock pin at SS

=======  ===================================  ===================  ========  =======  ====  ======  ========
trial    tree options                         insertion, ps        clock mW  setup    hold  cells   leaf
                                                                                      cells         slew, ps
=======  ===================================  ===================  ========  =======  ====  ======  ========
base     stock clusters; BUFx4, 8, 12         394.7 (337 to 440)   7.89      -28.0    1438  64809   40.8
a        clusters of 30, 60 um across         384.3 (330 to 446)   5.02      -26.7    1258  63898   107.0
b        as a, with BUFx8, 12, 24             380.2 (323 to 437)   7.09      -31.2    1335  63969   76.3
c        clusters of 30, 50 um across         386.4 (330 to 445)   5.01      -22.9    1079  63713   107.0
d        as c, with BUFx12 leaves             381.3 (330 to 435)   5.40      -30.3    1101  63738   89.9
=======  ===================================  ===================  ========  =======  ====  ======  ========

Larger sink clusters cut the clock power estimate by up to 36% and the
hold cells by up to 25%. They shortened insertion by only 8 to 14 ps and
left the spread as wide as before. Every such tree put 30 registers on a
leaf buffer, with leaf slews of 76 to 107 ps at SS against 41 ps. The
worst were the curve-read registers of the converter in trial c, at 66 to
72 ps on one BUFx8 leaf with 31 pins. Sign-off's limit on clock-pin slew
is 60 ps at TT.

No trial went into the flow. None of them was routed, so the clock power
and setup after routing are not known for any of them. The next trial
would keep clusters of about 30 and bound the leaf slew. Another would
move the balancing delay off the ungated trunk.
