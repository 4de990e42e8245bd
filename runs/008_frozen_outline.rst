008: the frozen outline
=======================

The specification froze the outline with the RTL: a core of
213.948 x 152.82 um (3,962 sites by 566 rows), 66% of the first routed
pass's area at 1.4:1. The floorplan now takes the core in sites and rows
(``CORE_SITES``, ``CORE_ROWS``) and derives it from the synthesized area
only when both are empty. The core is 1.5 um narrower and 1.1 um lower than
in record 006, and the macro rows, the tail columns and the power grid
follow from the same scripts. The feed points of record 006 still lie on
their straps.

Memory clock buffers
--------------------

In the smaller core the project's clock-slew check failed at the slow
corner: 65.2 ps (limit 60) at the input of a memory's own clock buffer,
which stood at the macro's clock pin and hung a long wire on the net above
the leaf. Moving the buffer beside the leaf buffer put the long wire on its
output instead, and the memory clock pin then read 72.2 ps at SS and
65.9 ps at TT. The buffer now stands halfway between the leaf buffer and
the pin, which splits the wire between the two nets:

=============================  ==========  ==========  ==========  ===========
Memory clock buffer            SS (ps)     TT (ps)     FF (ps)     Check
=============================  ==========  ==========  ==========  ===========
at the memory's clock pin      65.2        52.3        49.5        FAIL
beside the leaf buffer         72.2        65.9        62.6        FAIL
halfway                        54.2        42.8        38.0        PASS
=============================  ==========  ==========  ==========  ===========

Each figure is the worst pin of the clock network in either mode. The worst
pin is now the input of a leaf buffer of ``core_clk``.

Figures
-------

The tree builder gave ``core_clk`` 516 leaf buffers, 239.9 to 255.4 ps of
latency and 15.5 ps of skew; ``mac_clk`` 31 leaf buffers and 1.6 ps;
``axil_clk`` 5 leaf buffers, delayed at its root from 189.6 ps to 8.1 ps
behind ``core_clk``. The repairs added 8,028 hold buffers in all. Global
route used 14.0% of the resources with no overflow, the detailed route
left no marker, and the final layout holds 83,474 cells in 66.4% of the
core (13,799 um2 of cells and 7,900 um2 of macros). The final netlist is
proved equal to the RTL with ``scan_en`` at 0. The tools' own lines are in
``tools/logs/008_frozen_outline.txt``.

The whole sign-off of this layout passed every check (SIGNOFF PASS, 28
checks), and its figures are recorded in ``runs/signoff.csv``. Worst slack
by clock in ``func`` (ns):

========  ==========  ==========  ==========  ==========  ==========  ==========
Clock     Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
========  ==========  ==========  ==========  ==========  ==========  ==========
core_clk  +0.0246     +0.1946     +0.2405     +0.0178     +0.0108     +0.0049
axil_clk  +0.3263     +0.4342     +0.4862     +0.0284     +0.0125     +0.0060
mac_clk   +0.4069     +0.4451     +0.4649     +0.0245     +0.0127     +0.0063
========  ==========  ==========  ==========  ==========  ==========  ==========

No endpoint misses in either mode, so the total negative slack is 0. The
clock check read 16.7 ps of skew, 30.8 ps of clock-pin slew at the typical
corner and port-register skew within 5.4 ps. The drop was 2.10% on VDD
(at a subcarrier macro) and 2.17% on VSS.

===================================  ============  ============
Figure                               Record 006    Frozen outline
===================================  ============  ============
core (um)                            215.46 x      213.948 x
                                     153.90        152.82
utilization, final layout            65.2%         66.4%
cells, fill excluded                 82,625        83,474
hold buffers                         7,317         8,028
core_clk setup at global route (ps)  +10.3         +14.1
sign-off setup slack (ns)            +0.0174       +0.0246
sign-off hold slack (ns)             +0.0055       +0.0049
IR drop VDD / VSS                    2.2% / 2.2%   2.1% / 2.2%
sign-off verdict                     PASS          PASS
===================================  ============  ============
