001: first placement of the full design
=======================================

The full RTL (27 files, eight lanes) was taken through synthesis, floorplan,
power grid, pins, scan swap, global placement, chain stitching and detailed
placement with ``make place placed-reports floorplan-check``, first in the
run ``trial`` while the settings were found and then in ``main``. In
``main`` synthesis gave 65,601 logic cells, 74 buffers and 22 macros, with
10,258 um2 of standard cells by their LEF sizes. The equivalence check proved
the synthesized netlist equal to the RTL, and the early sign-off run on the
placed DEF passed its lock, placement, sdc, constrained and exceptions checks
in both modes.

Cells by unit after synthesis in ``main``:

===================  =========  ======  =======  ======  ===========
Unit                 Registers  Logic   Buffers  Macros  Logic cells
===================  =========  ======  =======  ======  ===========
u_solver             8,306      27,300  38       8       35,614
u_ifft               2,714      8,721   6        0       11,435
u_window             2,707      3,677   9        6       6,390
u_ingress            1,610      3,673   5        0       5,283
u_regs               330        938     2        0       1,268
u_rs_encoder         240        697     0        0       937
u_interleaver        362        540     0        4       906
top-level logic      0          871     11       0       871
u_conv_encoder       200        494     0        0       694
u_mapper             138        496     0        0       634
u_subcarrier         199        374     0        2       575
u_payload            185        306     0        2       493
u_frame_ctrl         91         173     0        0       264
u_egress             84         132     2        0       216
reset synchronizers  12         9       1        0       21
total                17,178     48,401  74       22      65,601
===================  =========  ======  =======  ======  ===========

Logic that carries no unit name is counted with the unit of the first named
cell that it feeds.

Outline
-------

The core was first sized for 66% with 15% of growth on the synthesized cell
area. On the RTL of that time (73,263 logic cells) that gave
204.4 x 146.1 um, and the placed design already stood at 66.1% before the
clock tree and hold repair, which add several points more. With the growth
raised to 25%, ``main`` has a core of 206.1 x 147.4 um and a placed
utilization of 63.0%, which leaves about 900 um2 (8% of the placed cells)
for the tree and repair before the routed layout reaches 66%. The outline for
RTL freeze should be taken from the first routed run.

Scan swap turned 16,993 flip-flops into SDFH and kept the 34 synchronizer
stages plain. The chains came out as follows:

=====  ========  ===========
Chain  Clock     Flip-flops
=====  ========  ===========
0      mac_clk   1,415
1      axil_clk  167
2-7    core_clk  2,568 to 2,569
=====  ========  ===========

Timing
------

At the larger core, the placement without a timing repair missed the core
clock at three endpoints, by up to 23 ps. A setup repair against ideal
clocks was added before detailed placement, which closed them:

=====================  ===========  ======  ======  =====  ==========  ========  ========
Run                    Logic cells  Growth  Repair  Util.  core_clk    axil_clk  mac_clk
=====================  ===========  ======  ======  =====  ==========  ========  ========
trial                  73,263       15%     no      66.1%  +4.6 ps     met       met
trial                  73,263       25%     no      62.6%  -23.0 ps    met       met
trial                  73,263       25%     setup   62.7%  +8.9 ps     +246.3    +329.3
main                   65,601       25%     setup   63.0%  +24.5 ps    +355.0    +331.0
=====================  ===========  ======  ======  =====  ==========  ========  ========

The placed timing report of ``main``::

    clock        worst_ps       tns_ps   failing
    axil_clk        355.0          0.0         0
    core_clk         24.5          0.0         0
    mac_clk         331.0          0.0         0

The worst paths run from a lane's accumulator to the solver's reduction tree
(``u_solver.node_im``) and through the lane products, as the plan expected
of the lanes and the weight update. The repair swaps many cells from SLVT
back to LVT, and the SLVT share of the placed cells is 14.7%.

The trial global route of the placed design found no overflow, with 12.2% of
the routing resources used on M2 to M7 and 529,531 um of wire.

Scan chain check
----------------

The first floorplan check after the setup repair reported six broken core
chains. The repair had put inverter pairs between some flip-flops and the
next scan input, which the check did not follow. The chains were intact, so
the check now follows buffers, delay cells and inverters, and passes::

    core 206.12 x 147.42 um, aspect 1.398, cells 11939 um2, macros 7198 um2, utilization 63.0%
    SLVT 9985 of 67912 cells, 14.7%
    floorplan check: PASS, 0 failures

Not checked
-----------

Hold is not timed before the clock tree, and no run has been routed. The
crossing check of sign-off, tried on the placed DEF, fails on the reset
pins: synthesis builds each reset synchronizer's test-mode selection with a
redundant term through which the pin reaches every functional flip-flop,
even with ``test_mode`` held at 0. A copy of the RTL that keeps the
test-mode term on a net of its own passed the same check in all seven
items. The placement picture (``001_placed.png``) and the estimated
congestion (``001_congestion.png``) are from ``main``. The tools' own lines
for this run are kept in ``tools/logs/001_first_placement.txt``.
