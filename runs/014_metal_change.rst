014: release 1.2, the payload FIFO's reset hold in metal
=========================================================

Release 1.2 changes the payload FIFO so that each side keeps its pointer
rules after a reset pulse of any length, and makes the change in metal on
the 1.1 layout (record 013) with its spare cells. This record gives the
RTL change and why it took this form, the patch and its spares, the nets
routed again, the frozen check, the timing against 1.1, and the sign-off
and release runs.

The RTL change
--------------

In 1.1 each side of the FIFO stops while its own reset or the other side's
(through a synchronizer) is active, and clears its pointer once it sees the
other side's stopped flag. That holds only while a reset lasts longer than
the round trip of the handshake; ``make short-resets`` failed on MAC pulses
up to 5 cycles and core pulses up to 8. The change
(``eco/release_1_2/1_fifo_reset_hold.patch``) keeps that handshake and holds
each side's reset for 15 cycles of its own clock after the reset ends. A
4-bit LFSR (x^4 + x^3 + 1), cleared by the reset, counts them from 0000
through 0001 to 1000, where it waits. The held reset stops the side, sets
its stopped flag and is sent to the other side from a flip-flop of its own
(``wr_reset_sent_n``, ``rd_reset_sent_n``). The round trip takes at most 12
``core_clk`` and 9 ``mac_clk`` edges (microarchitecture, Ingress), so every
reset now outlasts it by at least four cycles.

The change adds five flip-flops and eleven gates a side, against the one
flip-flop and four gates that the plan aimed at. Four smaller forms were
written and simulated first, and each failed a run or a check:

- Holding each side's own stop until the other side's stopped flag is seen
  (one flip-flop, three gates a side). The short-reset bench with late
  synchronizers takes stale entries: a reset that comes while the other
  side's flag from the last handshake is still falling takes that flag as
  its answer, drops its request early, and the other side, already running,
  clears its pointer under it.
- A four-phase request and answer with a pending state (three flip-flops a
  side). The paired-reset probe of the ingress bench (two core resets a
  few ns apart) raised ``s_axis_tready`` between the two handshakes while
  the core side was in reset, and double resets took two round trips.
- A hold of 15 cycles counted from the rise of the reset. An unreset
  counter stays unknown in the four-state simulation, so ``make
  unknown-outputs`` would see ``s_axis_tready`` unknown after reset; the
  form above clears the counter with the reset.
- Sending the held reset through gates. Sign-off's crossings check failed:
  ``logic ahead of u_ingress.u_fifo.u_write_reset_sync.meta joins
  spare_c03_dff0, spare_c03_dff1, spare_c58_dff0 and 1 more and can
  glitch``. The flip-flop that sends it mends that, and costs one more
  ``core_clk`` cycle on the core reset's way to ``s_axis_tready``.

The bounds of the interface description follow (Reset of each domain):
``s_axis_tready`` falls within 9 ``mac_clk`` cycles of a core reset (8 in
1.1), returns by the 30th ``mac_clk`` edge after the last pin rises (14),
and the core side reads again from the 34th ``core_clk`` edge (16). The
minimum reset is now four edges of each pin's own clock, which the ports
need (specification, Clocks, resets and modes).

The test changes are patches too (``2_unit_tests.patch``,
``3_bench_reset_short.patch``): the ingress bench with paired resets and
the short-reset sweep with every check on, six mutants of the hold, and the
``reset_short`` run of the top-level bench, which now adds 128 pulses below
the old round trip (MAC pulses of 1 to 5 cycles, core pulses of 1 to 8,
both sides, a second pulse during and just after the first one's stop) and
checks at the ports that no frame is lost, repeated or stale. On 1.1's
FIFO with the same bench (``+test=reset_short +verilator+seed+1``)::

   ERROR 3563.017 ns [reset_short]: s_axis_tready fell again 0 beats after it returned from a reset
   ERROR 3662.071 ns [reset_short]: FRAMES_DROPPED reads 11, expected 1 to 6
   %Error: fltx_async_fifo.sv:223: Assertion failed in fltx_tb.dut.u_ingress.u_fifo: fltx_async_fifo: load of an entry written before the last clear

and with the change it passes (``BENCH PASS``, 128 short pulses,
``s_axis_tready`` back at most 26 ``mac_clk`` cycles after a pulse below
the minimum). ``make short-resets`` and ``make unit`` pass from all five
starts, ``make bench-starts`` from four (48 runs), and at f280659 ``make
handshake-mutants`` caught eight of nine mutants; ``read_run`` survived and
was listed with its reason (below).

The ``read_run`` mutant
~~~~~~~~~~~~~~~~~~~~~~~

``read_run`` lets the read side run as soon as its own stop falls, without
waiting for the write side's stopped flag. With every reset held past the
round trip it changes no port: it differs from the design only in cycles
where the write side's stopped flag has crossed and its held reset has not,
which happens only when the two synchronizers resolve differently as a MAC
reset begins. The read side may then take up to two more entries, all
written before that reset, as the design may anyway while the stop is
still crossing, so the only effect is whether a frame sent just before the
reset is stored or abandoned, which the interface leaves open. After a
core reset the mutant starts while the write side is still stopped, but
both pointers are clear and the write side cannot write, so nothing is
taken (both by reasoning on the RTL). A probe over 16 runs before the
sign-off run counted about 7,000 cycles in which
the mutant loads and the design does not, all during a MAC reset and none
of a stale entry.

Commit 96a0503 therefore adds a check of the handshake's rule itself
(microarchitecture, Ingress: a side runs again only when it and the other
side are both out of stop) to the ingress bench, in each side's own clock
domain: where a side starts to run again, the other side's stopped flag
may have risen since, but for no longer than its crossing takes (three
``mac_clk`` edges for the write side's flag, six ``core_clk`` edges for the
read side's, with a late resolution and the 740 ps input), so the check
fails beyond four and seven edges. In the 15 unit runs of the three
ingress configurations the design started every time with the other side's
flag low (0 edges, measured by a probe build of the bench). ``read_run`` is
caught after the first core reset in every run of the late-synchronizer
and short-reset benches (``read side runs again while the write side has
been stopped for 72 mac cycles``), and a new mutant ``write_run``, the
write side's wait removed, shows the other half failing. The catch rests on
that rule, not on a port failure, which the mutant cannot cause within the
specification. The survivors list of 1.2 is empty, and ``make
handshake-mutants`` at 96a0503 catches 10 of 10 mutants.

The patch
---------

``flow/fifo_reset_patch.txt`` is the changed logic mapped by hand onto the
spare types, checked against the RTL's next-state functions over all
inputs before use and proved by sign-off's equivalence afterwards. ``make
metal-change`` starts from the base's final database: ``flow/metal_patch.tcl``
takes the nearest free spare of each type to the FIFO's stopped flag of its
side, clocks each flip-flop from the nearest leaf buffer of its clock's
tree, moves four pins of the base (the stop gates' reset inputs and the two
reset synchronizers' inputs), and leaves scan enable and scan input of the
flip-flops on their tie. No base cell is left without a load and no input
is open. 32 spares of six clusters, 9 in ``c03``, 8 in ``c66``, 5 in
``c58``, 4 in ``c51`` and 3 each in ``c57`` and ``c65``; the distance is
from the spare to the stopped flag of its side:

=============  ===============  =======  =====  =======================
Patch line     Spare            Cell     um     Clock leaf
=============  ===============  =======  =====  =======================
wr_step0       spare_c03_dff1   SDFHx1   6.69   clknet_leaf_27_mac_clk
wr_step1       spare_c58_dff1   SDFHx1   7.46   clknet_leaf_17_mac_clk
wr_step2       spare_c03_dff0   SDFHx1   7.54   clknet_leaf_27_mac_clk
wr_step3       spare_c58_dff0   SDFHx1   8.16   clknet_leaf_17_mac_clk
wr_reset_sent  spare_c66_dff0   SDFHx1   10.89  clknet_leaf_15_mac_clk
wr_low_clear   spare_c03_and2   AND2x2   6.64
wr_low         spare_c03_nand2  NAND2x1  7.21
wr_low_n       spare_c58_inv1   INVx1    6.98
wr_counting    spare_c03_or2    OR2x2    6.46
wr_reset_n     spare_c03_nor2   NOR2x1   7.02
wr_feedback    spare_c03_xor2   XOR2x1   5.96
wr_step0_hold  spare_c58_aoi22  AOI22x1  7.58
wr_step0_next  spare_c58_nor2   NOR2x1   8.17
wr_step1_next  spare_c03_aoi22  AOI22x1  7.80
wr_step2_next  spare_c66_nor2   NOR2x1   10.72
wr_step3_next  spare_c66_aoi22  AOI22x1  11.00
rd_step0       spare_c66_dff1   SDFHx1   9.66   clknet_leaf_86_core_clk
rd_step1       spare_c51_dff1   SDFHx1   17.08  clknet_leaf_37_core_clk
rd_step2       spare_c57_dff1   SDFHx1   17.88  clknet_leaf_33_core_clk
rd_step3       spare_c65_dff0   SDFHx1   18.55  clknet_leaf_69_core_clk
rd_reset_sent  spare_c51_dff0   SDFHx1   18.60  clknet_leaf_37_core_clk
rd_low_clear   spare_c66_and2   AND2x2   8.46
rd_low         spare_c66_nand2  NAND2x1  7.48
rd_low_n       spare_c03_inv1   INVx1    7.31
rd_counting    spare_c66_or2    OR2x2    8.74
rd_reset_n     spare_c51_nor2   NOR2x1   18.09
rd_feedback    spare_c66_xor2   XOR2x1   9.23
rd_step0_hold  spare_c51_aoi22  AOI22x1  18.48
rd_step0_next  spare_c57_nor2   NOR2x1   18.15
rd_step1_next  spare_c65_aoi22  AOI22x1  18.87
rd_step2_next  spare_c65_nor2   NOR2x1   18.39
rd_step3_next  spare_c57_aoi22  AOI22x1  18.93
=============  ===============  =======  =====  =======================

The ten used flip-flops are on no scan chain, so the 32 cells' logic is
not reached by scan; the eight chains and their 17,750 flip-flops are as
in 1.1 (the scan shift check passes on the change's netlist).

Routing
-------

The patch strips the wiring of the 49 nets whose pins changed. Every other
net of the patched DEF is held as special wiring, the 49 nets are routed
alone on M1 to M7, and their wiring is spliced into the patched DEF; the
route checks that all 86,847 held nets read back with their shapes, and the
splice that every other net and section equals the base's. From the
splice report (``build/flow/change-1.2/reports/splice.txt``)::

   net                                      state          pins   base um    new um  vias  layers
   clknet_leaf_15_mac_clk                   changed       +1 -0     48.57     57.49   191  M1 M2 M3 M4 M5
   clknet_leaf_37_core_clk                  changed       +2 -0     53.13     60.76   181  M1 M2 M3 M4 M5 M6
   net2315                                  changed       +0 -1    141.74    134.56    56  M1 M2 M3 M4 M5 M6
   net2331                                  changed       +7 -1     59.74    103.48    90  M1 M2 M3 M4 M5 M6
   net972                                   changed       +7 -1      4.86     30.31    34  M1 M2 M3 M4 M5 M6
   eco_rd_step3_n                           new           +4 -0         -     40.53    24  M1 M2 M3 M4 M5
   eco_rd_reset_n                           new           +3 -0         -     22.12    13  M1 M2 M3 M4 M5 M6
   splice: 49 nets rerouted, 1250.24 um of wire; 86847 other nets and every other section as in the base
   metal final: 0 router violations

The 49 nets are the 32 new ones (600.0 um), seven leaf clock nets that
gained a flip-flop (351.1 um against 329.8 um in 1.1), the MAC and core
resets and their complements (net972, _039895_, net2331, net2315; 268.4 um
against 206.8 um) and the six clusters' tie nets (30.7 um against 47.0 um).

Held nets lose their non-default rule, so at f280659 the router kept only
the layer's spacing from the clock trunks, and ``eco_rd_reset_n`` passed
``clknet_0_mac_clk`` on M6 at 0.032 um, where the trunk's rule asks 0.064
um; the splice only noted it. Commit e588dda puts an obstruction over each
trunk wire in the route session, grown by the spacing that its rule adds
(``metal route: 362 obstructions keep the rule's spacing from the wires of
27 nets``), and removes them before the DEF is written, and the splice now
fails on a new wire under a rule's spacing. On the earlier routed DEF it
fails (``splice: error: 1 new wires pass a net of a non-default rule under
its spacing``); the new routing differs only in ``eco_rd_reset_n`` (22.12
um and 13 vias, against 22.02 um and 11), and the stage took 49 s.

.. image:: 014_change.png
   :width: 480

The picture shows the change's area with the used spares and the rerouted
nets highlighted (``make change-picture``).

Frozen and sign-off
-------------------

Sign-off's frozen check starts from the base's final DEF and keeps ports,
base layers, pins, pin order and outline, with M8, M9 and the vias V7 and
V8 as the held layers. It passed (9 of 9 items) with 0 cells added, 0
removed, 0 resized, 0 moved and 49 nets rerouted.

``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a fresh clone of
commit f280659 with an empty build folder built the base (its final DEF
equal to 1.1's: ``base check: PASS``), the change, the project's checks on
the change and the views, and its whole sign-off run ended::

   PASS  frozen       9 of 9 items passed, 394 s
   PASS  equiv        6 of 6 items passed, 368 s
   PASS  rtl          7 of 7 items passed, 1112 s
   PASS  faults       12 of 12 items passed, 86 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fltx: 31 passed; not applicable: antenna, levels, record

in 31 min 49 s in all. Equivalence compares the change's netlist with the
changed RTL's synthesis, and the RTL check with the changed RTL; the bench,
its gate-level runs (the extended ``reset_short`` among them), coverage
(99.8% of lines, 99.7% of branches) and mutants (30 of 30, and 19 of 20 of
control, the survivor being mapper mutant 107) pass, and crossings pass
with the reset crossing listed from the two spare flip-flops that send the
held resets. The release run on the same build, ``signoff run
signoff/fltx.toml --release``, with nothing in signoff/pending, ended::

   PASS  faults       12 of 12 items passed, 78 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fltx: 32 passed; not applicable: antenna, levels

in 21 min 36 s.

Sign-off at cae4957
~~~~~~~~~~~~~~~~~~~

The commits after f280659 add the ingress bench's check of the handshake's
rule and the ``write_run`` mutant (unit benches only), keep the clock
trunks' spacing in the route session (above), give the testbench its
bounds under the late-synchronizer model and run it that way in CI
(``make bench-late``: all twelve runs from three random starts, 36 of 36
pass, with the reference latency at 9,853 once and 9,854 twice), and make
its ``reset_axil`` run hold a read and a write response, untaken, through
a register reset of the specified minimum: the master's next request gets
its own answer, while a 2.5 ns pulse lets the read take the old one
(``CONTROL right after a minimum register reset gave 464c5801``, three
random starts). The last change puts the top-level bench's inputs, and the
reroute the layout, in front of sign-off again.

``make signoff SIGNOFF_ARGS=--record THREADS=8`` from a fresh clone of
commit cae4957 with an empty build folder built the base (``base check:
PASS``), the change (``metal route: 362 obstructions ...``, ``splice: 49
nets rerouted, 1250.24 um of wire``, ``metal final: 0 router violations``),
the project's checks on the change and the views, and its whole sign-off
run ended::

   PASS  bench        17 of 17 items passed, 177 s
   PASS  equiv        6 of 6 items passed, 454 s
   PASS  frozen       9 of 9 items passed, 505 s
   PASS  gatesim      24 of 24 items passed, 1107 s
   PASS  rtl          7 of 7 items passed, 1407 s
   PASS  faults       12 of 12 items passed, 87 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fltx: 31 passed; not applicable: antenna, levels, record

in 40 min 16 s, with CI running beside it. The 17 recorded figures equal
those of the f280659 run, so runs/signoff.csv is unchanged; the frozen
check again found 0 cells added, removed, resized or moved and 49 nets
rerouted, coverage is 99.8% of lines and 99.7% of branches and mutants 30
of 30. A first attempt at the same commit failed only the faults check,
when the disk filled while sign-off copied the project for its fault
entries (``No space left on device``); the build folders of earlier runs
were removed and the run repeated from an empty build folder. The release
run on the same build, ``signoff run signoff/fltx.toml --release``, with
nothing in signoff/pending, ended::

   PASS  faults       12 of 12 items passed, 74 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fltx: 32 passed; not applicable: antenna, levels

in 19 min 55 s.

Worst slack by clock in ``func`` from sign-off's timing reports (ps), 1.1
(record 013) and 1.2 (the run at cae4957; at f280659 only ``mac_clk``
setup at FF differed, +454.2):

========  =======  ==========  ==========  ==========  ==========  ==========  ==========
Clock     Release  Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
========  =======  ==========  ==========  ==========  ==========  ==========  ==========
core_clk  1.1      +14.1       +213.3      +256.5      +14.3       +8.6        +3.0
core_clk  1.2      +14.1       +213.3      +256.1      +14.3       +8.6        +3.0
axil_clk  1.1      +281.2      +404.4      +471.6      +27.9       +12.4       +4.7
axil_clk  1.2      +281.2      +404.4      +471.6      +27.9       +12.4       +4.7
mac_clk   1.1      +384.1      +430.2      +455.7      +22.1       +11.0       +4.8
mac_clk   1.2      +302.6      +428.4      +454.3      +22.3       +11.0       +4.9
========  =======  ==========  ==========  ==========  ==========  ==========  ==========

The worst paths of ``core_clk`` and ``axil_clk`` are 1.1's. ``mac_clk``
setup at SS fell by 81.5 ps: its worst path now runs from the write side's
LFSR through the held reset into the FIFO's write enables. On the paths
through the changed nets alone (``make change-timing``, the project's own
extraction, with the same figures before and after the reroute of
``eco_rd_reset_n``), the worst setup is +46.6 ps at SS on ``core_clk`` (the core
reset through ``eco_rd_reset_n`` into ``rd_gray``) and +287.7 ps on
``mac_clk``, and the worst hold +28.8 ps at FF on ``mac_clk`` (between two
LFSR flip-flops) and +34.5 ps on ``core_clk``. No spare buffer or inverter
was needed for hold or slew.

========================================  ==============  ==============
Figure                                    1.1             1.2
========================================  ==============  ==============
synthesized cells (sign-off size)         72,286          71,761
placed cells (floorplan check)            81,462          81,462
registers on core_clk / mac_clk           16,146 / 1,433  16,151 / 1,438
utilization (floorplan check)             66.0%           66.0%
SLVT share (floorplan check)              14.3%           14.3%
wire length (sign-off)                    438,822 um      439,489 um
power, TT workload (sign-off)             199.96 mW       199.98 mW
static drop, worst rail (sign-off)        2.80%           2.80%
clock-path slew, worst SS                 51.2 ps         51.2 ps
core_clk skew SS / TT / FF                22.0 / 18.1 /   22.0 / 18.1 /
                                          17.7 ps         17.7 ps
mac_clk skew SS                           2.9 ps          5.1 ps
DRC, LVS, router markers                  0, pass, 0      0, pass, 0
========================================  ==============  ==============

The synthesized count is that of the changed RTL's own synthesis, the
reference for equivalence; the layout keeps 1.1's cells. The timing
models, SPEF and netlists of the views are written again from the change
(``make views``), and the kept abstract is 1.1's in content.

What was not done
-----------------

- ``read_run`` is caught only by the bench's check of the handshake's rule,
  not at the ports, where it changes nothing within the specification.
- The hand mapping is checked by sign-off's equivalence, not by a mapping
  tool; no second patch has been made on this layout.
- The project's own equivalence script (the one that compares the base's
  routed netlist, tools/README.rst) compared the change's netlist with the changed RTL, with
  the base's synthesis stages as hints, and ended ``INCONCLUSIVE (exit 2):
  no-proof no relation between the registers was found`` after 12 minutes,
  once by hand and once in CI at f280659. It is not used; CI runs sign-off's
  equivalence, RTL, crossings and frozen checks on the change instead
  (``make change-logic``).
