004: clock tree and hold at both corners
========================================

The placed design of ``main`` (L = 10) was given its clock trees, with
``core_clk``, ``axil_clk`` and ``mac_clk`` built from BUFx12f buffers, the
skew bounded at 30 ps and the clock-path slew limited by the SDC (80 ps at
first, 60 ps since, see below).
Setup and hold were then repaired at the slow and the fast corner, with a
hold margin of 5 ps. The 137 clock gates sit on the ``core_clk`` tree, and
the builder balanced their branches against the free ones (16.8 ps of skew
over all 16,146 sinks).

First tree
----------

The memories' clock pins were taken off before the tree and put back on the
leaf net that clocks most of their wrapper's registers. The tree met setup
(``core_clk`` +5.5 ps after repair), but the hold repair needed 8,410
buffers, 3.4% of the cell area. Two causes stood out in the reports:

* A memory clock pin was clocked 156 ps after the registers around it
  (370 ps against 214 ps at ``u_solver.g_lane[6].u_lane.u_table``). The
  pin adds 25 fF to a leaf net and lies at the macro's edge, far from the
  leaf buffer, so every address and data pin needed about 200 ps of delay.
* ``axil_clk`` reached its registers at about 65 ps and ``core_clk`` at
  about 245 ps. The two are timed as one clock at the ports, so every path
  between them carried 180 ps of skew, and the worst hold miss before repair
  was 137 ps into ``u_regs.u_core.status``.

Fix
---

Each memory now gets a tree buffer of its own at its clock pin (halfway to
the pin since record 008), fed from the net above the leaf buffer of its
wrapper's registers, so that it sees about the registers' latency. The ``axil_clk`` tree is delayed at its root by
tree buffers, one at a time, until its mean latency is within 15 ps of
``core_clk``'s. Eleven buffers took the gap from 192 ps to 9 ps.

=====================================  ===========  ============  ============
Tree                                   Hold before  Hold buffers  core_clk
                                       repair (ps)                setup (ps)
=====================================  ===========  ============  ============
memories on leaf nets                  -136.9       8,410         +5.5
own memory buffers, axil_clk delayed   -37.0        5,789         +13.1
=====================================  ===========  ============  ============

The worst remaining misses before repair were the memories' 50 ps hold
requirement and the scan paths between gated and free branches, most of
them within 5 ps.

Clock-path slew limit
---------------------

The first limit, 80 ps at every corner, assumed that a clock pin's slew
scales like the buffers' own tables, which are 1.46 times slower at SS than
at TT. The project's clock-slew check on the routed layout showed a ratio
of 1.20 (53.3 ps at SS against 44.5 ps at TT, at the input of a memory's
clock buffer), because the wire's share of the slew does not scale. An
80 ps tree could then reach 67 ps at the typical corner, over sign-off's
60 ps. The limit is now 60 ps at every corner, which holds the typical
corner by construction. The tree aims its leaves at 46 ps, and the routed
layout reads 53.5 ps at SS, 45.4 ps at TT and 42.8 ps at FF at the worst
pin, in both modes.

Figures of the final tree
-------------------------

The tree builder's own figures, on wires estimated from placement at the
slow corner:

========  ======  ============  ===============  =========  =================
Clock     Sinks   Leaf buffers  Latency (ps)     Skew (ps)  Slew at a sink
========  ======  ============  ===============  =========  =================
core_clk  16,146  484           231.4 to 249.4   18.0       45.6 ps
mac_clk   1,433   25            106.6 to 110.1   3.4        47.4 ps
axil_clk  171     5             63.5 to 64.9     1.4        29.2 ps
========  ======  ============  ===============  =========  =================

The ``axil_clk`` figures are before its root delay. Sign-off's clock check
passed on the routed layout (record 006).

Between the clock tree and the final layout, the repairs added 7,317 hold
buffers in all, 1,515 of them at global route. The flow times the paths
between ``core_clk`` and ``axil_clk`` more harshly than sign-off does (see
the tools' notes), which accounts for part of these. Hold repair per corner,
and a scan order that follows the leaf nets, were not tried. The tools' own
lines are in ``tools/logs/004_clock_tree_and_route.txt``.
