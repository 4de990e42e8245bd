Integration notes
=================

fltx is delivered as a flat hard block on ASAP7. The block has one supply,
VDD and VSS, with its pins on M9, and uses M1 to M7 for signals. Port
functions, formats and the register map are in the interface description,
and the function is in the specification. The outline, the place and layer
of every pin and the power grid are given in the specification (Floorplan),
and the clock trees inside the block in the specification (Clock
structure). Coordinates on this page are in um from the lower left corner
of the die.

Release 1.4 changes the solver's step: each pair of cancellation carriers
takes a step shift of its own from the new STEP register (Solver setting).
The ports, the schedule, the latencies, the memories and the outline of
release 1.3 stay as they were, and at STEP's reset value the block gives
1.3's samples exactly. ID reads version 2.

Release 1.5 is a new layout of release 1.4's netlist, in which each solver
lane stands in front of its own kernel table (specification, Floorplan).
The function, the ports, the registers, the latencies, the die, every
signal pin with its place and layer, the power grid and its feed points
stay as in release 1.4. For the hub, every view is new (Views), and the
spare cells are placed again (Spare cells and metal-only changes).

Release 1.6 changes the payload FIFO's behaviour after a core reset and the
count of sent frames (Resets, and the interface description), and lays out
its new netlist with release 1.5's floorplan. The die, every signal pin,
the power grid and its feed points stay as in release 1.5, and every view
but the abstract is new (Views).

Release 1.7 changes the core reset of the logic behind the AXI4-Lite slave
(interface description, Reset of each domain), and lays out its new netlist
with release 1.5's floorplan. The die, every signal pin, the power grid and
its feed points stay as in release 1.6, and every view but the abstract is
new (Views).

The chains and the spare cells on this page are those of the final layout
of release 1.7 (run ``main``, record 021), and the mean clock arrivals
(Clocks) are from its sign-off run (record 021).

Views
-----

``make views`` builds every view into ``build/views/`` from the final
layout. The LEF, the three Liberty files and the spare map are also kept
under ``views/``. Every view of release 1.7 replaces that of 1.6. The
abstract comes out the same as that of releases 1.5 and 1.6, outline, pins
and obstructions included, so the chip's wiring to the block stays as it
was. The timing models and the parasitics follow the new layout. The models
keep the setup arc from ``core_rst_n`` to ``mac_clk`` that release 1.6 added
for the reset synchronizer of the payload FIFO's write side.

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
       That arrival differs by up to 106 ps between corners (Clocks),
       so each corner has its own file. ``make views`` checks that no file
       times a port more loosely than the project constraints do.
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

==========  ==========  ===============================================
Clock       Period      Requirement at the block's ports
==========  ==========  ===============================================
core_clk    740.7 ps    baseband common clock, 1.35 GHz
axil_clk    1481.4 ps   core clock divided by 2 outside the block,
                        rising edges aligned with every second
                        core_clk rising edge
mac_clk     1000 to     any phase to the others
            1022 ps
==========  ==========  ===============================================

Sign-off times ``mac_clk`` at 1000 ps, so no shorter period is covered. The
interface description's reset bounds in ``mac_clk`` and ``core_clk`` edges
are derived at 1000 ps and hold for every period up to 1022 ps. The first to
grow beyond it is the core side's return after a MAC reset (34 ``core_clk``
edges), because the write side's 15-cycle hold lasts longer in core cycles.
By the same derivation the block keeps every beat taken while the core is
in reset up to about 1181 ps, but a period above 1022 ps is outside the
bounds.

The rising edges of ``axil_clk`` and ``core_clk`` may differ by at most
20 ps at the block's ports, in either direction. The constraints add this
skew to the uncertainty of every path between the two clocks (42 ps for
setup, 28 ps for hold), and a larger skew is not covered by sign-off. All
paths with ``mac_clk`` stay inside the payload FIFO, so the hub needs no
constraint between ``mac_clk`` and the other clocks.

The port budgets are counted from the clock edge as the registers of the
block see it on average. The registers of the hub on the far side of a port
should therefore switch at that time, which is the mean arrival of the
clock at the block's port registers after the edge at its port. Sign-off
measures it in ``func`` at each corner:

==========  ============  ============  ============
Clock       SS            TT            FF
==========  ============  ============  ============
core_clk    265.2 ps      202.4 ps      167.1 ps
axil_clk    268.8 ps      201.3 ps      163.1 ps
mac_clk     118.2 ps      87.7 ps       70.5 ps
==========  ============  ============  ============

The clocks inside the block, the memories' early clocks among them, are
part of the timing models and the parasitics, and the hub needs no
constraint for them.

Resets
------

``core_rst_n``, ``axil_rst_n`` and ``mac_rst_n`` are active low and may be
asserted at any time, in any order, alone or together. Each must be held low
across at least four rising edges of its own clock with all three clocks
running (specification, Clocks, resets and modes). The MAC and the AXI4-Lite
fabric may share the pin of their side and resume as soon as it rises. While
the pin is low they must hold their valids low, as AXI requires, because the
block's readies on that side fall only once its synchronizer has taken the
fall.
Assertion is asynchronous, and each pin is synchronized inside the block to
every clock that uses it (``core_rst_n`` to ``core_clk`` and ``mac_clk``), so
its release needs no timing relation to any clock. The
payload FIFO keeps each of its sides stopped for a while after the reset
ends, so ``s_axis_tready`` returns later than the reset synchronizer alone
would let it. A core reset alone does not reset the FIFO's write side, which
is in the MAC domain. The beats that the MAC hands over after ``core_rst_n``
falls are kept and sent once the core is out of reset, so a MAC that is not
reset with the core loses only the frames whose first beat it handed over
before the fall, or at the first ``mac_clk`` edge after it when the
synchronizer resolves late. The outcome of each reset at the ports, and how
soon each port answers it, are in the interface description (Reset of each
domain).

In ``test_mode`` each pin reaches the functional flip-flops of its domain
directly, so the tester holds the reset pins still while the chains shift.

Port timing
-----------

Delays are the outside part of each path, counted as above. Every input is
driven as by a ``BUFx4_ASAP7_75t_L`` in sign-off, and every port transfer
goes through a register next to its pin.

=========================  ==========  ==================  =========
Ports                      Clock       Outside delay,      Load (fF)
                                       max / min (ps)
=========================  ==========  ==================  =========
``s_axis_*``               mac_clk     450 / 0 each way    3
``m_axis_*``               core_clk    330 / 0 each way    5
``s_axil_*``, ``irq``      axil_clk    740 / 0 each way    10
``scan_in[0]``,            mac_clk     400 / 0             10
``scan_out[0]``
``scan_in[1]``,            axil_clk    593 / 0             10
``scan_out[1]``
``scan_in[7:2]``,          core_clk    297 / 0             10
``scan_out[7:2]``
=========================  ==========  ==================  =========

The table gives ``func``. In ``shift`` every data and scan port has
2,000 ps each way (40% of the 5 ns period) on the clock of its domain, and
the outputs other than ``scan_out`` carry 3 fF.

Power
-----

VDD and VSS reach the block on its M9 straps (specification, Floorplan).
The hub must feed each rail at the 20 points below, on the straps of that
rail, since the block's drop was analysed with them. Each point is a
2 x 2 um area centred at the coordinates given. Fewer or more distant feed
points raise the drop.

==========  ==================================================
Rail        Feed points, x at each y = 19.6, 58.7, 97.9, 137.0
==========  ==================================================
VDD         13.078, 55.078, 97.078, 145.078, 187.078
VSS         34.078, 76.078, 118.078, 166.078, 208.078
==========  ==================================================

The points are listed in the ``[power]`` table of the sign-off
configuration. The rule that places them, the block's power on the sign-off
workload and its own static drop with these points are given in the
specification (Floorplan). The drop of the hub's grid adds to the block's
own.

Test
----

In ``shift`` the tester drives every clock port at 200 MHz (5.0 ns) as a
plain clock on its port, ``test_mode`` and ``scan_en`` are 1, and the eight
chains shift from ``scan_in`` to ``scan_out``. A full load takes 2,694
shift cycles, the length of the longest chain.

=======  ======================  ==========  ===========  ==============
Chain    Ports                   Clock       Flip-flops   ``scan_out``
=======  ======================  ==========  ===========  ==============
0        ``[0]``                 mac_clk     1,435        inverted
1        ``[1]``                 axil_clk    177          inverted
2 to 6   ``[2]`` to ``[6]``      core_clk    2,693 each   inverted
7        ``[7]``                 core_clk    2,694        not inverted
=======  ======================  ==========  ===========  ==============

The registers of release 1.4 (the STEP register in ``axil_clk`` and the
solver's per-pair setting in ``core_clk``) make the chains longer than in
1.3 (167, 2,688 and 2,689 flip-flops). The RTL of release 1.6 added 15
flip-flops to chain 0 and two to the ``core_clk`` chains, and that of
release 1.7 adds the two flip-flops of the core reset delay
(``u_core_reset_delay``) to the ``core_clk`` chains (1.6: 2,692 on chain 2,
not inverted, and 2,693 on chains 3 to 7).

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
synchronizers and the 174 spare flip-flops, whose clock, scan enable and
scan input are tied low. The memories have no test access of their own.
While ``scan_en`` is high every memory clock gate is open, and the request
and write-enable registers at the macros' pins shift with their chains, so
a scan load can write the memories. Their contents are not kept across one.

Only ``func`` and ``shift`` are timed. Capture cycles (``test_mode`` high,
``scan_en`` low) have no constraints of their own. The final netlist is
proved equal to the RTL with ``scan_en`` at 0.

Spare cells and metal-only changes
----------------------------------

The layout carries 87 clusters of spare cells, 1,131 cells and 152.2 um2 in
all, about 1% of the standard-cell area and counted in the utilization
(1.6: 79 clusters, 1,027 cells). Every spare is free. Their derivation,
placement and checks are in the spare cells description.

=======================  ===========  ======
Cell                     Per cluster  Total
=======================  ===========  ======
``SDFHx1_ASAP7_75t_L``   2            174
``NAND2x1_ASAP7_75t_L``  1            87
``NOR2x1_ASAP7_75t_L``   1            87
``AND2x2_ASAP7_75t_L``   1            87
``OR2x2_ASAP7_75t_L``    1            87
``XOR2x1_ASAP7_75t_L``   1            87
``AOI22x1_ASAP7_75t_L``  1            87
``OAI22x1_ASAP7_75t_L``  1            87
``INVx1_ASAP7_75t_L``    2            174
``BUFx2_ASAP7_75t_L``    1            87
``TIELOx1_ASAP7_75t_L``  1            87
=======================  ===========  ======

The clusters stand on a grid of 8 columns by 6 rows over the core, at a
pitch of 26.629 x 25.380 um from the core's lower left corner, one at the
centre of each grid cell, with 30 more on the half-pitch lattice over the
ingress (13), the register block (12) and the frame controller (5), and 9
beside flip-flops that the others left beyond reach. Clusters whose grid
point falls on a macro stand in the nearest channel or in the central band,
and none is in a halo. Every placed flip-flop lies within 20 um of a
cluster's centre (18.23 um at most). The spare map (Views) gives every
cell's place. Its last column (``used_as``) names the function of a spare
that a metal-only change has used, and it is empty in this release.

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
it is not a metal-only change of 1.3. The layout of release 1.4 is rebuilt
by ``make release-1.4`` from the commit that signed it off (23ec702) in the
same way. Release 1.5 keeps 1.4's netlist, die, pins and grid, with a new
macro plan, placement, tree and routing, so it is not a metal-only change
of 1.4 either. Its layout is rebuilt by ``make release-1.5`` from the
commit that signed it off (48f18b0) in the same way. Release 1.6 lays out
a new netlist (the payload FIFO and the egress changed) with 1.5's
floorplan, macro plan, pins, grid and flow settings, so it is a new layout,
not a metal-only change of 1.5.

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
which lowers the sidelobe power by only about 1 dB (0.4 dB on scheme 5).

For the model's kernel table (specification, Kernel table) write STEP =
0x0000070A, that is s_outer = 10 and s_inner = 7, with CLIP at 4096. On
real frames this lowers the sidelobe power at the 36 points by 5.31 to 5.42
dB on schemes 0 to 4 and by 4.18 dB on scheme 5, and no symbol ends worse
than with zero weights (specification, Convergence). Scheme 5 misses the
target of 5.0 dB a scheme, because the fill of its frames puts a fixed,
large point on four carriers beside the upper cancellation carriers in
every data symbol. No other stable setting reaches 5.0 dB on it.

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
about 13 dB above those with zero weights (9 dB on scheme 5). A small CLIP
holds the weights at the clip: at 512 the mean stays within about 1 dB below
that of zero weights, and single symbols end up to 8.6 dB above it.

A write to STEP, SOLVER or CLIP applies from the first symbol whose solve
starts after its ``bvalid`` rises, and each symbol keeps one setting through
all its iterations (interface description, Ordering). A frame that must go
out with one setting throughout is best set up before its first beat is
sent.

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
