Integration notes
=================

fltx is delivered as a flat hard block on ASAP7. The die is 219.186 x
156.6 um, and the core of 213.03 x 152.28 um has its lower left corner at
(3.078, 2.16) um. Coordinates on this page are in um from the lower left
corner of the die. The block has one supply, VDD and VSS, with its pins on
M9, and uses M1 to M7 for signals. Port functions, formats and the register
map are in the interface description, and the function is in the
specification.

Release 1.4 changes the solver's step: each pair of cancellation carriers
takes a step shift of its own from the new STEP register (Solver setting).
The ports, the schedule, the latencies, the memories and the outline of
release 1.3 stay as they were, and at STEP's reset value the block gives
1.3's samples exactly. ID reads version 2.

Figures that come from a run are collected under Run figures at the end of
this page, which names the run.

Outline
-------

==========  ==========================================================
Item        Value
==========  ==========================================================
die         219.186 x 156.6 um, 34,325 um2, aspect 1.3997
core        213.03 x 152.28 um (3,945 sites by 564 rows), lower left
            corner at (3.078, 2.16)
margins     3.078 um west and east, 2.16 um south and north
macro halo  2 um
==========  ==========================================================

The core holds the cells and macros of the first routed pass of release 1.3
at the specification's 66% utilization. That pass (run main, laid out in
the outline of 1.2) routed 13,495 um2 of cells, spares and taps included,
and 7,900 um2 of macros, 65.4% of 1.2's core. (13,495 + 7,900) / 0.66 =
32,417 um2 at 1.4:1 gives 213.03 x 152.28 um on the grid of sites and rows.
The south and north margins stay at 2.16 um, and the west and east margins
make the die 1.4:1 within one site. The die is 0.81 um narrower and 0.54 um
lower than that of 1.2 (219.996 x 157.14 um, 34,570 um2). The final layout
of run main measures 66.0%.

The flow places the signal pins by query: it finds each interface's ports by
name and spreads them over the middle 40% of their edge of the die, so the
pins moved with the die. Edges and layers are given under Port timing. The
abstract holds the 295 signal pins and the two supply pins with their
shapes.

Views
-----

``make views`` builds every view into ``build/views/`` from the final
layout. The LEF, the three Liberty files and the spare map are also kept
under ``views/``.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - View
     - File
     - Contents
   * - Layout
     - ``fltx.gds``
     - The merged layout with fill. The memories are empty cells named
       after their shapes (``fakeram7_256x32``, ``fakeram7_64x28``), so the
       GDS merge at chip level must supply their layouts.
   * - Abstract
     - ``views/fltx.lef``
     - The outline of the die, every signal pin on its edge and layer,
       VDD and VSS on M9, and obstructions over M1 to M7.
   * - Timing models
     - ``views/fltx_SS.lib``, ``views/fltx_TT.lib``,
       ``views/fltx_FF.lib``
     - Models of the block in ``func`` at SS (0.63 V, 100 C), TT (0.7 V,
       25 C) and FF (0.77 V, 0 C), each from the extracted parasitics of
       its corner with the clock tree as built. The inputs have no driving
       cell, so the chip-level timer counts the drivers of the hub. There is
       no model of ``shift``.
   * - Netlists
     - ``fltx.v``, ``fltx_physical.v``
     - The final netlist without and with the physical-only cells (taps
       and fill). The second also has the supply pins.
   * - Parasitics
     - ``fltx_SS.spef``, ``fltx_TT.spef``, ``fltx_FF.spef``
     - The sign-off extraction of the final layout at each corner.
   * - Constraints
     - ``fltx_func_SS.sdc``, ``fltx_func_TT.sdc``, ``fltx_func_FF.sdc``,
       ``fltx_shift_SS.sdc``, ``fltx_shift_TT.sdc``, ``fltx_shift_FF.sdc``
     - Plain SDC for each mode and corner, with the comments of the project
       constraints. The port budgets, which the project constraints place
       from the mean clock arrival in the layout, are written as numbers.
       That arrival differs by up to 90 ps between corners, so each corner
       has its own file. ``make views`` checks that no file times a port
       more loosely than the project constraints do.
   * - Scan
     - ``fltx_scan.txt``
     - The ports, clock, length, order and inversion of each chain, in the
       order of the delivered layout (Test). The spare flip-flops are on no
       chain and left out.
   * - Spare map
     - ``views/fltx_spares.csv``
     - Every spare cell with its instance, cell, cluster, lower left corner
       in um and DEF orientation, written from the final DEF (Spare cells
       and metal-only changes).

For timing at chip level the Liberty model of a corner stands for the
block. Its clocks must be propagated at chip level: with ideal clocks the
timer leaves out the block's internal clock latency. The models include the
5% on-chip variation of the constraints and the memories' 10% derate. To
time through it flat, read the netlist with the SPEF of the corner, the SDC
of the mode, the ASAP7 cell Liberty of the corner and the memory Liberty of
the release.

Clocks
------

==========  ==========  ============  ===============================================
Clock       Period      Port          Requirement at the block's ports
==========  ==========  ============  ===============================================
core_clk    740.7 ps    south, M7     baseband common clock, 1.35 GHz
axil_clk    1481.4 ps   north, M5     core clock divided by 2 outside the block,
                                      rising edges aligned with every second
                                      core_clk rising edge
mac_clk     1000 ps     west, M6      any phase and frequency offset to the others
==========  ==========  ============  ===============================================

The rising edges of ``axil_clk`` and ``core_clk`` may differ by at most
20 ps at the block's ports, in either direction. The constraints add this
skew to the uncertainty of every path between the two clocks (42 ps for
setup, 28 ps for hold), and a larger skew is not covered by sign-off. All
paths with ``mac_clk`` stay inside the payload FIFO, so the hub needs no
constraint between ``mac_clk`` and the other clocks.

The port budgets are counted from the clock edge as the registers of the
block see it on average. The registers of the hub on the far side of a port
should therefore switch at that time, which is the mean insertion delay of
the clock (Run figures) after the edge at its port.

Memory clocks
-------------

Each SRAM macro is clocked through the clock gate of its own wrapper
(``WRAPPER.u_clock_gate.u_icg``, an ``ICGx8DC_ASAP7_75t_L``). The gate is
enabled by the registered request ``req_q``, which also drives the macro's
``ce_in``, so a macro receives a rising edge only in a cycle in which it is
read or written. The address and write-data registers at the macro's pins
load only with a request. The gate's test enable is ``scan_en``. The gate
is placed in the first row beside the macro's clock pin, just outside the
2 um halo, so the gated net is a few um long.

The macros are clocked early against the registers that drive their inputs,
so that those inputs meet hold at FF without hold buffers. The gates' clock
inputs are taken off the clock net while the tree is built, so the tree
balances the registers alone, to a bound of 20 ps. Each gate is then fed
through a buffer of its own (``memory_clock_buffer_N``, a
``BUFx12_ASAP7_75t_L``), which taps the first tree net above the wrapper's
leaf at which the memory's inputs meet hold at FF with 15 ps of slack on the
placement estimate. The buffer stands on the net's pin nearest to the gate.
A trunk net that feeds such buffers is driven by a ``BUFx24_ASAP7_75t_L``,
which keeps it within the 60 ps clock-path slew limit at SS, and the skew
that the buffers' load adds stays within the 30 ps of the specification.

On the final layout of run main (record 016), the
clock reaches the macros 35.5 to 88.6 ps (mean 51.8 ps) ahead of their
wrappers' registers at FF, and 57.1 to 136.9 ps (mean 82.9 ps) ahead at SS.
These arrivals are part of the timing models and the SPEF, and the hub
needs no constraint for them. The skew figure under Run figures counts
registers only. ``make macro-clocks`` fails unless every macro's ``clk`` is
driven by its own wrapper's gate alone, with the gate's clock input on the
``core_clk`` tree and its test enable on ``scan_en``.

Resets
------

``core_rst_n``, ``axil_rst_n`` and ``mac_rst_n`` are active low and may be
asserted at any time, in any order, alone or together. Each must be held low
across at least four rising edges of its own clock with all three clocks
running (specification, Clocks, resets and modes). The MAC and the AXI4-Lite
fabric may share the pin of their side and resume as soon as it rises.
Assertion is asynchronous, and each pin is synchronized to its own clock
inside the block, so its release needs no timing relation to any clock. The
payload FIFO keeps each of its sides stopped for a while after the reset
ends, so ``s_axis_tready`` returns later than the reset synchronizer alone
would let it. The outcome of each reset at the ports, and how soon each port
answers it, are in the interface description (Reset of each domain).

In ``test_mode`` each pin reaches the functional flip-flops of its domain
directly, so the tester holds the reset pins still while the chains shift.

Port timing
-----------

Delays are the outside part of each path, counted as above. Every input is
driven as by a ``BUFx4_ASAP7_75t_L`` in sign-off, and every port transfer
goes through a register next to its pin.

=========================  ============  ==========  ==================  =========
Ports                      Edge, layer   Clock       Outside delay,      Load (fF)
                                                     max / min (ps)
=========================  ============  ==========  ==================  =========
``s_axis_*``               west, M6      mac_clk     450 / 0 each way    3
``m_axis_*``               east, M6      core_clk    330 / 0 each way    5
``s_axil_*``, ``irq``      north,        axil_clk    740 / 0 each way    10
                           M5 and M7
``scan_in[0]``,            south,        mac_clk     400 / 0             10
``scan_out[0]``            M5 and M7
``scan_in[1]``,            south,        axil_clk    593 / 0             10
``scan_out[1]``            M5 and M7
``scan_in[7:2]``,          south,        core_clk    297 / 0             10
``scan_out[7:2]``          M5 and M7
=========================  ============  ==========  ==================  =========

The table gives ``func``. In ``shift`` every data and scan port has
2,000 ps each way (40% of the 5 ns period) on the clock of its domain, and
the outputs other than ``scan_out`` carry 3 fF. Each reset pin sits beside
its clock port, and ``scan_en`` and ``test_mode`` are on the south edge.

Power
-----

VDD and VSS reach the block on its M9 straps, which run north to south over
the whole core. The straps are 2 um wide, and the two rails alternate every
3 um. M8 and M9 carry power only.

The drop (Run figures) assumes that each rail is fed from 20 points on its
M9 straps, as the bumps of the hub must provide. Each point is a 2 x 2 um
area centred at the coordinates below. Fewer or more distant feed points
raise the drop.

==========  ==================================================
Rail        Feed points, x at each y = 19.6, 58.7, 97.9, 137.0
==========  ==================================================
VDD         13.078, 55.078, 97.078, 145.078, 187.078
VSS         34.078, 76.078, 118.078, 166.078, 208.078
==========  ==================================================

The points are derived from the final DEF by ``scripts/feed_points.py`` and
listed in the ``[power]`` table of the sign-off configuration. They stand
in four rows, at one, three, five and seven eighths of the die's height.
Each rail has five columns a fifth of the die's width apart, with the VSS
columns a tenth of the width east of the VDD columns, and each point lies
on the nearest strap of its rail. Each VSS column is thus 21 um east of a
VDD column.

In releases 1.1 and 1.2 the worst VSS node (19.6 mV, 2.80%) lay at
(51.354, 129.6) in the outline of 1.2. It was the end of a 4.64 um rail
stub on M1 and M2, past the last VSS via stack (x = 47.304), at the west
halo of ``u_interleaver.u_bank0_hi.u_ram``, where the next core strap pair
fell inside the halo and was removed. Legalization in 1.1 had put
``memory_clock_buffer_6`` (27.3 uW, the clock buffer of lane 0's table)
beside the leaf buffer ``clkbuf_leaf_76_core_clk`` (28.6 uW) on that stub,
and the two drew 55.9 of the stub's 64.2 uW. A VDD feed point stood 3.7 um
from the same row end, while the VSS feed columns were 54 um apart there.
Sign-off's VSS analysis gave 2.12% with that buffer's current removed,
2.38% with the buffer back at its place of release 1.0, and 2.09% with a
strap at the row end (record 015). In release 1.3 the memory clock buffers
stand at their tree taps rather than at the row ends beside the macros, and
the feed points are derived again as above.

The drop analysis takes the power of every cell and macro from its TT
Liberty view on the sign-off workload, and adds the specification's
allowance of 3 mW for each of the 22 macros of 256x32 and 1 mW for each of
the two of 64x28, 68 mW in all. The macros' Liberty view charges every edge
at a macro's clock pin, whatever ``ce_in`` is, so with gated clocks that
power follows the accesses of the workload. The power and the drop under
Run figures come from the sign-off run of record 016.

Test
----

In ``shift`` the tester drives every clock port at 200 MHz (5.0 ns) as a
plain clock on its port, ``test_mode`` and ``scan_en`` are 1, and the eight
chains shift from ``scan_in`` to ``scan_out``. A full load takes 2,693
shift cycles, the length of the longest chain.

=======  ======================  ==========  ===========  ==============
Chain    Ports                   Clock       Flip-flops   ``scan_out``
=======  ======================  ==========  ===========  ==============
0        ``[0]``                 mac_clk     1,420        not inverted
1        ``[1]``                 axil_clk    177          inverted
2, 4, 6  ``[2]``, ``[4]``,       core_clk    2,692 each   not inverted
         ``[6]``
3, 5, 7  ``[3]``, ``[5]``,       core_clk    2,693 each   inverted
         ``[7]``
=======  ======================  ==========  ===========  ==============

The registers of release 1.4 (the STEP register in ``axil_clk`` and the
solver's per-pair setting in ``core_clk``) make the chains longer than in
1.3 (167, 2,688 and 2,689 flip-flops).

Every scan flip-flop inverts, because the ASAP7 scan flip-flop has only a
QN output, so a chain of odd length returns its input inverted. The chains
are stitched by place after global placement. After the clock tree each
chain is relinked so that neighbours on it share a clock leaf where the
placement allows, which saves hold buffers on the scan inputs. Relinking
keeps each chain's flip-flops, ends, clock and length, so the table holds
for every layout of this RTL, but the order within a chain changes from
layout to layout. The scan description (Views) gives the order of the
delivered layout and must be used with its netlist.

Every flip-flop is on a chain except the synchronizers, the reset
synchronizers and the 156 spare flip-flops, whose clock, scan enable and
scan input are tied low. The memories have no test access of their own.
While ``scan_en`` is high every memory clock gate is open, and the request
and write-enable registers at the macros' pins shift with their chains, so
a scan load can write the memories. Their contents are not kept across one.

Only ``func`` and ``shift`` are timed. Capture cycles (``test_mode`` high,
``scan_en`` low) have no constraints of their own. The final netlist is
proved equal to the RTL with ``scan_en`` at 0.

Spare cells and metal-only changes
----------------------------------

The layout carries 78 clusters of spare cells, 1,014 cells and 136.5 um2 in
all, about 1% of the standard-cell area and counted in the utilization.
Every spare is free. Their derivation, placement and checks are in the
spare cells description.

=======================  ===========  ======
Cell                     Per cluster  Total
=======================  ===========  ======
``SDFHx1_ASAP7_75t_L``   2            156
``NAND2x1_ASAP7_75t_L``  1            78
``NOR2x1_ASAP7_75t_L``   1            78
``AND2x2_ASAP7_75t_L``   1            78
``OR2x2_ASAP7_75t_L``    1            78
``XOR2x1_ASAP7_75t_L``   1            78
``AOI22x1_ASAP7_75t_L``  1            78
``OAI22x1_ASAP7_75t_L``  1            78
``INVx1_ASAP7_75t_L``    2            156
``BUFx2_ASAP7_75t_L``    1            78
``TIELOx1_ASAP7_75t_L``  1            78
=======================  ===========  ======

The clusters stand on a grid of 8 columns by 6 rows over the core, at a
pitch of 26.629 x 25.380 um from the core's lower left corner
(3.078, 2.16), one at the centre of each grid cell, with 30 more on the
half-pitch lattice over the ingress (12), the register block (7) and the
frame controller (11). Clusters whose grid point falls in a macro row stand
in the nearest channel or in the central band, and none is in a halo. Every
placed flip-flop lies within 20 um of a cluster's centre (18.34 um at most
in run main). The spare map (Views) gives every cell's place. Its last
column (``used_as``) names the function of a spare that a metal-only change
has used, and it is empty in this release.

Every spare input, the flip-flops' clock, scan enable and scan input
included, is on the tie-low net of its cluster (``spare_cNN_low``), and
every output is open. The gates, the tie and its net are ``dont_touch``.
The flip-flops are on no clock tree and no scan chain.

A metal-only change on this layout may alter signal wires and vias on M1 to
M7: it may take spare inputs off their tie and connect spare outputs. It
keeps every cell with its master, place and orientation, spares included,
the fill cells, the M8 and M9 power grid and the pins with their places and
layers, so the abstract (``views/fltx.lef``) stays valid. A spare flip-flop
that a change uses is clocked from the nearest leaf buffer of its domain's
tree and is not scanned. The change's record states the scan coverage
lost, and the timing models are written again from the changed layout.

Earlier releases
----------------

The layout of release 1.3 is rebuilt by ``make release-1.3`` with the flow
of the commit that signed it off (c2ddf30), in a tree of its own, and its
final DEF is held to a committed checksum; this passed from a fresh clone
in release 1.4 (record 016). Release 1.4's layout uses the same floorplan,
die, pins, grid and spare scheme, with a new netlist, tree and routing, so
it is not a metal-only change of 1.3.

Release 1.2 made the payload FIFO's reset hold (microarchitecture, Ingress)
as a metal-only change on 32 spares of the 1.1 layout. From release 1.3
that change is part of the RTL and is laid out in ordinary cells with the
rest of the logic, so no spare is used. The layouts of releases 1.1 and 1.2
are rebuilt by ``make release-1.1`` and ``make release-1.2`` with the flow
of the commit that signed off 1.2 (cae4957), in a tree of their own. Each
final DEF is held to a committed checksum, and both passed from a fresh
clone in this release.

Solver setting
--------------

STEP (0x002C) holds s_outer for the carriers at -25 and 25 and s_inner for
those at -24 and 24 (interface description, Register map). Software that
never writes it gets the single step of release 1.3, 2^-(11 + mu_shift),
which lowers the sidelobe power by only about 1 dB.

For the model's kernel table (specification, Kernel table) write STEP =
0x0000070A, that is s_outer = 10 and s_inner = 7, with CLIP at 4096. Over
random data symbols this lowers the sidelobe power at the 36 points by 5.2
to 5.5 dB by scheme, and no symbol ends worse than with zero weights
(specification, Convergence).

A table of software's own has its own stable range. Form the two 2 x 2
blocks of the normal matrix N from the table, as the specification's
Convergence section does, and take shifts for which the spectral radius of
I - diag(2^(11 - s)) N is under 1 on each side with a power of two to spare:
the setting must still converge with either step doubled, as the
recommended one does. The model's sidelobe command prints the radius for a
table file and a setting (``--kernel``, ``--s-outer``, ``--s-inner``,
``--radius-only``), and the reduction by scheme.

The block does not refuse a setting that diverges. Its weights then grow by
about 1.4 an iteration toward the CLIP limit. At CLIP 4096 the sidelobes end
about 13 dB above those with zero weights. A small CLIP holds the weights at
the clip: at 512 the mean stays near that of zero weights, and single
symbols end up to 7.4 dB above it.

A write to STEP, SOLVER or CLIP applies from the first symbol whose solve
starts after it, and each symbol keeps one setting through all its
iterations (interface description, Ordering). A frame that must go out with
one setting throughout is best set up before its first beat is sent.

Estimates
---------

The memories are abstract views with a typical timing view only (0.7 V,
25 C). They are timed at every corner from that view with a 10% derate on
their own delays, which puts their 218 ps access at 240 ps. The memory
power, and so the drop, rests on the Liberty view and the specification's
allowance. Every figure that depends on the memories is therefore an
estimate.

What the block guarantees
-------------------------

=======================  ==============================================================
Item                     Guarantee
=======================  ==============================================================
frame latency            9,853 ``core_clk`` cycles for the specification's reference
                         frame, 9,854 when its first beat's crossing resolves late,
                         and 9,853 or 9,854 at other ``mac_clk`` phases
                         (specification, Frame latency)
symbol rate              one OFDM symbol every 446 core cycles with frames waiting and
                         ``m_axis_tready`` high, at L = 10 lanes
rebanked read latency    registered data within three core cycles of the address
                         register, bank select included (fltx memories, Read latency)
=======================  ==============================================================

Run figures
-----------

From the whole sign-off run of release 1.4 (``make signoff`` from an empty
build folder at commit 23ec702, record 016), in ``func``. The insertion is
the mean clock arrival at the port registers, from which the port budgets
count.

=================================  ============  ============  ============
Figure                             SS            TT            FF
=================================  ============  ============  ============
worst setup slack (ps)             +32.5         +189.1        +233.4
worst hold slack (ps)              +18.8         +10.0         +6.1
core_clk mean insertion (ps)       262.3         200.4         165.4
axil_clk mean insertion (ps)       267.1         200.2         162.5
mac_clk mean insertion (ps)        111.1         82.6          66.6
=================================  ============  ============  ============

==========================================  =====================================
Figure                                      Value
==========================================  =====================================
clock skew, core_clk (project check)        22.3 ps at SS, 21.3 ps at FF
skew at the port registers                  13.2 ps
memory clocks ahead of their wrappers'      35.5 to 88.6 ps at FF, 57.1 to
registers (project check)                   136.9 ps at SS
power on the sign-off workload, TT          142.7 mW, of which 68 mW is the
                                            memories' allowance
static drop at 0.7 V                        VDD 1.88% (13.2 mV), VSS 1.44%
                                            (10.1 mV)
hold buffers                                872, none on a memory input
spare cells                                 78 clusters, 1,014 cells,
                                            136.5 um2, all free; every
                                            flip-flop within 18.57 um of a
                                            cluster
==========================================  =====================================
