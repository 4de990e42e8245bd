015: release 1.3, memory clock gating and hold recovery
=======================================================

Release 1.3 is a new layout of the 1.2 function. Each SRAM wrapper clocks
its macro through a clock gate of its own, the gates are fed early from the
clock tree so that the memories' inputs need no hold buffer, a stage after
the tree relinks the scan chains by clock leaf, and the last hold repair
reads sign-off's own parasitics. The outline is sized again from the new
cell area. This record gives the reason for the change, the runs that
decided the layout, the figures of 1.3 against 1.2 and the sign-off and
release runs. The run is ``main`` in every case unless another is named.

Releases 1.1 and 1.2 rebuilt
----------------------------

The tree now holds the newest release's sources, with 1.2's patches folded
into ``rtl/``, ``tb/`` and ``tests/``, and ``signoff lock`` passes on it.
``make release-1.1`` and ``make release-1.2`` rebuild the two earlier
layouts from the commit that signed off 1.2 (cae4957), in a tree of their
own with that commit's flow, and hold each final DEF to its committed
checksum. From a fresh clone of ee8a890, ``make release-1.2 THREADS=4``
(which runs ``release-1.1`` first) took 3 min 41 s and printed::

   release-1.1 build/history/release_1_2/build/flow/base/final.def: sha256 ff48059a5bc77876703bff9bbe48cc7a274710631aeab6a97ea5d4c57f6a0439
   release-1.1 committed: sha256 ff48059a5bc77876703bff9bbe48cc7a274710631aeab6a97ea5d4c57f6a0439
   release-1.1 check: PASS
   release-1.2 build/history/release_1_2/build/flow/change-1.2/final.def: sha256 872cc0d2e50cc2cac824bdf41a7edfb7c5f06bcdf828aeb168052a77ecbd08b8
   release-1.2 committed: sha256 872cc0d2e50cc2cac824bdf41a7edfb7c5f06bcdf828aeb168052a77ecbd08b8
   release-1.2 check: PASS

A second build, with the working tree's flow settings copied into a clone,
showed that the history's make took this tree's exported variables (hold
margin 6 and setup margin 15 against its own 5 and 0), and its base check
failed (``base check: FAIL``, DEF sha256 1bf90096...). The history's make
now runs without any variable of this tree's makefiles or command line, and
a clone with that fix passed with the same two checksums in 3 min 45 s. A
fresh clone of c2ddf30 whose 1.2 checksum had one digit changed passed
``release-1.1`` and then failed, as it must::

   release-1.2 build/history/release_1_2/build/flow/change-1.2/final.def: sha256 872cc0d2e50cc2cac824bdf41a7edfb7c5f06bcdf828aeb168052a77ecbd08b8
   release-1.2 committed: sha256 972cc0d2e50cc2cac824bdf41a7edfb7c5f06bcdf828aeb168052a77ecbd08b8
   release-1.2 check: FAIL

Where the power went in 1.2
---------------------------

Sign-off's power check, run alone on the rebuilt 1.2 layout (``signoff run
--only power`` in the history tree, 8 min 50 s), gave exactly the figures
of record 014's sign-off run: the two ``report.json`` files agree in every
figure and the per-instance power files are identical. By class, and for
the macros by group (``scripts/power_report.py``):

.. table:: Power by class (mW)

   =============  =======
   class            power
   =============  =======
   macro          158.387
   clock            8.820
   sequential      21.556
   combinational   11.221
   pad              0.000
   leakage          3.304
   internal       114.899
   switching       13.782
   total          199.984
   =============  =======

.. table:: Macro power by group (mW)

   ===========  ======  ========  =========  =======  ======
   group        macros  internal  switching  leakage   total
   ===========  ======  ========  =========  =======  ======
   payload           2     7.264      0.000    0.258   7.522
   interleaver       4    14.532      0.002    0.516  15.049
   lanes            10    36.330      0.097    1.289  37.716
   tails             6    21.790      0.000    0.773  22.564
   subcarrier        2     7.270      0.008    0.258   7.536
   all macros       24    87.186      0.107    3.094  90.387
   allowance         -         -          -        -  68.000
   ===========  ======  ========  =========  =======  ======

Every macro draws 3.632 mW of internal power whatever its traffic. The
installed Liberty view charges 1.345 pJ on each clock edge (2.69 pJ a
cycle) with no ``when`` condition on ``ce_in``, so at 1.35 GHz the 24 clock
pins take 87.19 mW, 44% of the block. The tails are written and read twice
a frame per channel, and the payload, interleaver and subcarrier macros
idle through much of each frame. This table is the reason for the RTL change
after the freeze (specification, RTL freeze).

The change
----------

Each wrapper (``fltx_sram_256x32``, ``fltx_sram_64x28``) clocks its macro
through ``u_clock_gate``, a ``fltx_memory_clock_gate`` around an
``ICGx8DC_ASAP7_75t_L``. The gate is enabled by ``req_q``, the registered
request that drives ``ce_in``, and its test enable is ``scan_en``. The
address and write-data registers load only with a request. ICGx1 gives
about 325 ps of rise into the 28 fF of the clock pin and its wire at SS;
the x8DC gate about 45 ps rise and 33 ps fall. The locked testbench passes
(``make bench``: frame latency 9,853, 446 cycles a symbol at L = 10,
coverage 99.76% of lines and 99.49% of branches, mutants 30 of 30 and 19 of
20), as do the unit benches, the short resets, the bench from random
starts (48 runs) and with late synchronizers (36 runs), the handshake
mutants (10 of 10 caught) and the mutant proof. The flow's count of the
synthesized netlist is 72,910 logic cells (71,672 for the 1.2 sources, run
``fold12``), sign-off's size check counts 72,994 cells, and equivalence
proves the netlist equal to the RTL with the gates compared as enables.

Clock tree and the memories' arrival
------------------------------------

The gate stands in the first row beside its macro's clock pin, past the
halo (``flow/detail_place.tcl``). While the tree is built, the gate's clock
input is off the clock net, so the tree balances the registers alone. Each
gate is then fed from the first tree net above its wrapper's leaf at which
the memory's inputs meet hold at FF with 15 ps on the placement estimate.

The first layouts hung each gate's clock input on that net directly. On the
final layout at 1.3's outline, gate and trunk pins were over the 60 ps
clock-path slew at SS (116 ps at ``u_solver.g_lane[4].u_lane.u_table.u_clock_gate.u_icg/CLK``,
97 ps at ``clkbuf_3_2_0_core_clk/A``), and the ``core_clk`` skew was 55.8
ps at SS against the tree's 30 ps. The long branches loaded the trunk nets.
In the next layout each gate takes its clock from a ``BUFx12f`` of its own
(``memory_clock_buffer_N``) that taps the chosen net at its pin nearest to
the gate. That left 16 pins at 62 to 64 ps on the two level-2 nets that fed
seven and nine such buffers. The drivers of nets that feed memory buffers
are now one size up (``BUFx16f``). On the final layout the worst clock-path
slew is 57.9 ps at SS (``clkbuf_3_1__f_core_clk/A``), 51.2 ps at TT and
50.0 ps at FF, in both modes, and the skew is 25.8, 21.7 and 21.9 ps at SS,
TT and FF.

The plan puts the memory clock early at FF by 50 ps of memory hold + 8 ps
of uncertainty + 5 ps of margin + the OCV on the unshared clock paths, less
the shortest launch path into a memory. On sign-off's parasitics the
shortest launch path (clock to output of ``SDFHx1``, the inverter of the
stored polarity and the wire) is 47.2 ps at FF and 88.5 ps at SS, and the
OCV about 7 ps, so the plan is 23 ps early at FF and at most 15 ps late at
SS. Measured against the mean arrival at each wrapper's registers (``make
final-layout``)::

   macros SS: 24 early by min 58.1 mean 88.2 max 140.4 ps, against a target of -15.0 ps
   macros TT: 24 early by min 43.9 mean 66.3 max 106.9 ps, no target at TT
   macros FF: 24 early by min 36.0 mean 54.3 max 88.9 ps, against a target of 23.0 ps

The nets above a leaf are one buffer stage apart (15 to 25 ps at FF), so
most memories are earlier than they need. Against the register that
launches each memory's worst input at FF the memory clock is 11.9 to 62.7
ps early, and the worst input of each memory has 15.1 to 56.5 ps of hold
at FF (67.1 to 134.9 ps at SS). Setup into the memories keeps over 400 ps
at SS, and the early clock only gives the read paths more time.

Every wrapper's gate is an ``ICGx8DC_ASAP7_75t_L``. The slew (ps) at each
macro's clock pin, which the gate drives, and at the gate's clock input, at
SS on sign-off's parasitics of the filled layout read into the final
database (a session of the router, not a check of the flow):

===================================  ============  ===============
Wrapper                              macro clk     gate CLK
===================================  ============  ===============
u_interleaver.u_bank0_hi             32.5          16.2
u_interleaver.u_bank0_lo             33.3          24.9
u_interleaver.u_bank1_hi             32.4          14.0
u_interleaver.u_bank1_lo             32.4          17.6
u_payload.u_bank0                    32.8          31.7
u_payload.u_bank1                    32.6          23.3
u_solver.g_lane[0].u_lane.u_table    32.5          19.7
u_solver.g_lane[1].u_lane.u_table    33.4          24.1
u_solver.g_lane[2].u_lane.u_table    32.5          20.4
u_solver.g_lane[3].u_lane.u_table    32.5          20.6
u_solver.g_lane[4].u_lane.u_table    32.5          23.1
u_solver.g_lane[5].u_lane.u_table    32.5          21.1
u_solver.g_lane[6].u_lane.u_table    32.5          23.5
u_solver.g_lane[7].u_lane.u_table    32.7          28.0
u_solver.g_lane[8].u_lane.u_table    32.6          27.8
u_solver.g_lane[9].u_lane.u_table    32.6          25.7
u_subcarrier.u_bank0                 32.5          17.3
u_subcarrier.u_bank1                 32.5          15.8
u_window.g_tail[0].u_tail            32.7          21.5
u_window.g_tail[1].u_tail            33.2          32.8
u_window.g_tail[2].u_tail            32.9          47.0
u_window.g_tail[3].u_tail            32.5          23.4
u_window.g_tail[4].u_tail            32.7          29.3
u_window.g_tail[5].u_tail            32.8          44.0
===================================  ============  ===============

``make macro-clocks`` holds every macro ``clk`` to its own wrapper's gate
on the routed layout. On run ``fold12`` (the 1.2 function laid out with
the 1.2 tree step) it fails for every macro, for example::

   FAIL u_interleaver.u_bank0_hi.u_ram: clk on memory_clock_0 driven by memory_clock_buffer_0/Y (BUFx12f_ASAP7_75t_L), not by its gate u_interleaver.u_bank0_hi.u_clock_gate.u_icg/GCLK
   macro clocks fold12: FAIL

and the fault entry ``macro_clock_ungated`` plants the same reconnection in
a copy of the final layout. On the final layout it passes::

   macros: 22 fakeram7_256x32, 2 fakeram7_64x28
   macro clocks main: PASS

Scan chains by clock leaf
-------------------------

Stage ``9_relink`` reorders each chain after the tree: leaf groups in a
nearest-neighbour order of their leaf buffers, the flip-flops of a group in
a nearest-neighbour order, every chain keeping its flip-flops, ends and
domain. Along the chains the leaf changes fell from 653, 33, 1,378, 1,803,
1,392, 1,718, 1,527 and 1,280 to one fewer than each chain's number of leaf
groups (27, 4, 100, 132, 111, 127, 122, 81), and the chains' wire from
about 57,900 to 31,800 um (run ``fold12``'s tree). The scan shift through
all eight chains, the floorplan and scan check and the scan description
follow the new order and pass.

Hold
----

Hold is repaired to 6 ps at the ends that miss it after global route and
again on the router's extraction after detailed routing. The flow's
extraction and sign-off's do not agree within 1 ps on the worst ends, so
the last repair is an ECO (``flow/eco.tcl``, stage ``final``) on sign-off's
own parasitics of the filled layout (``13_fill``), to 6 ps so that the new
buffers' nets, which the repair can only estimate, keep 5 ps once
extracted. The twenty worst ends at FF as sign-off's and the flow's
extraction read them (``tools/logs/015_hold_on_signoff_parasitics.txt``),
the first five::

   u_solver.g_lane[4].u_lane.operand_q[13]$_DFF_P_/D                  sign-off   5.08 ps, flow   6.55 ps
   u_solver.node_re[3][1][14]$_DFFE_PP_/D                             sign-off   5.26 ps, flow   6.14 ps
   u_solver.g_lane[3].u_lane.u_table.addr_q[0]$_DFFE_PP_/SI           sign-off   5.29 ps, flow   6.20 ps
   u_solver.g_lane[7].u_lane.g_point[1].g_word.a_re_q[25]$_DFF_P_/SI  sign-off   5.41 ps, flow   6.12 ps
   u_solver.g_lane[4].u_lane.carrier_stage[5]$_DFF_P_/D               sign-off   5.55 ps, flow   6.86 ps

The flow reads these ends up to 1.5 ps better (one of the twenty 0.05 ps
worse). The ECO found 13 ends under 6 ps (worst +5.08 ps) and inserted 13
buffers, which left +6.08 ps. Without the ECO a first layout read +3.7 ps at
FF in sign-off where the flow read +6.1 ps.

Hold buffers of the final layout by the class of their ends and by stage
(``make hold-report``; 1.2 from ``make hold-report`` on its rebuilt base,
whose cells the metal-only change kept):

===============================  ==========  ==========
Class of the ends                1.2         1.3
===============================  ==========  ==========
memory input                     2,604       0
memory input with other ends     73          0
scan input                       1,789       225
registers within ``core_clk``    2           70
registers within ``axil_clk``    185         187
registers within ``mac_clk``     211         213
``axil_clk`` to ``core_clk``     69          66
``core_clk`` to ``axil_clk``     9           19
other                            10          17
total                            4,952       797
inserted at the clock tree       121         16
inserted after global route      4,709       759
inserted after detailed route    122         23
inserted by the ECO              none        13
===============================  ==========  ==========

The ``mac_clk`` and ``axil_clk`` register classes are the input ports'
registers, whose hold against a zero minimum input delay is met with
buffers in every release.

Outline
-------

The first routed pass of 1.3 (run ``main`` at 1.2's outline, 213.948 x
152.82 um core) had 13,495 um2 of cells, spares and taps included, and
7,900 um2 of macros, 65.4% of the core. At 66% that needs 32,417 um2, and
at 1.4:1 a core of 213.03 x 152.28 um (3,945 sites by 564 rows). With the
south and north margins of 2.16 um, the die of 1.4:1 needs west and east
margins of 3.078 um: 219.186 x 156.6 um, 34,325 um2, 245 um2 under 1.2's
34,570 um2 and the ceiling of 34,600 um2. The macro rows, channels, pins
(295 signal pins), grid and taps follow from the floorplan scripts, and the
feed points from ``scripts/feed_points.py`` on the final DEF. The final
layout measures 66.0% (13,500 um2 of cells) and its die 1.3997:1, within
one site of 1.4:1::

   die 219.186 x 156.600 um, aspect 1.3997, area 34325 um2; core margins west 3.078 east 3.078 south 2.160 north 2.160 um
   core 213.03 x 152.28 um, aspect 1.399, cells 13500 um2, macros 7900 um2, utilization 66.0%
   SLVT 12861 of 78562 cells, 16.4%

The spares follow the 1.1 scheme and are all free: 78 clusters (48 on an
8 x 6 grid at 26.629 x 25.380 um, 12, 7 and 11 around the ingress, the
register block and the frame controller), 1,014 cells, 136.5 um2, 1.02% of
the other cells; every flip-flop lies within 18.34 um of a cluster.

The VSS drop of 1.1 and 1.2
---------------------------

The worst VSS node of 1.1 and 1.2 (19.6 mV, 2.80%) sat at (51.354, 129.6)
on the VSS rail that rows 471 and 472 share, at the east end of a 4.64 um
M1/M2 stub between the last VSS via stack (x = 47.304) and the row end at
the west halo of ``u_interleaver.u_bank0_hi.u_ram`` (x = 51.948). The next
core strap pair (x = 52.704 and 52.896) falls inside the halo and is not
drawn. Legalization in 1.1 put ``memory_clock_buffer_6`` (27.3 uW, the
clock buffer of lane 0's table) beside the leaf buffer
``clkbuf_leaf_76_core_clk`` (28.6 uW) on that stub, 55.9 of the stub's
64.2 uW, where 1.0 had one buffer on a rail of its own at y = 129.06. The
drop was 12.3 mV at the via stack and rose 7.2 mV along the stub. VSS read
worse than VDD at the same row end because the spot lay midway across a 54
um gap between VSS feed points (x = 28.024 and 82.024), while a VDD feed
point stood 3.7 um away (12.3 mV against 8.5 mV at the via stacks). Sign-off's
VSS analysis repeated on 1.2's layout with the buffer's power set to zero
gave 2.12%, with the buffer back at its 1.0 row 2.38%, and with a short VSS
strap at the row end 2.09%.

In 1.3 the memory clock buffers stand beside their tree taps rather than by
the memories, a gate's output switches only when its memory is accessed,
and the feed points of each rail are spread evenly with the rails interleaved about 21 um
apart. Sign-off's static drop on the final layout is 1.58% on VDD
(11.1 mV) and 1.43% on VSS (10.0 mV), against the target of 2.5% a rail
and the limit of 3%. The worst VDD node is at (108.4, 129.87), beside the
address and data registers of lane 2's table, and the worst VSS node at
(51.4, 22.14) under the ``core_clk`` tree buffer
``clkbuf_6_0__f_core_clk`` at the row end by the west halo of
``u_interleaver.u_bank1_hi.u_ram``, the south twin of 1.1's spot, now with
one buffer on the stub and a VSS feed point 17 um away.

Power of 1.3
------------

Sign-off's power on the same workload (the locked testbench's ``workload``
run, whole, at TT) is 142.52 mW against 1.2's 199.98 mW, 37.5 mW under the
target of 180 mW. Before is 1.2's rerun power check, after is 1.3's release
run (``scripts/power_report.py``):

.. table:: Power by class (mW)

   =============  =======  =======  ==========
   class           before    after  difference
   =============  =======  =======  ==========
   macro          158.387  100.705     -57.681
   clock            8.820    9.377      +0.557
   sequential      21.556   21.395      -0.161
   combinational   11.221   11.046      -0.176
   pad              0.000    0.000      +0.000
   leakage          3.304    3.320      +0.017
   internal       114.899   57.543     -57.356
   switching       13.782   13.661      -0.121
   total          199.984  142.524     -57.461
   =============  =======  =======  ==========

.. table:: Macro internal power by group (mW)

   ===========  ======  ======  ==========
   group        before   after  difference
   ===========  ======  ======  ==========
   payload       7.264   0.047      -7.216
   interleaver  14.532   1.350     -13.182
   lanes        36.330  25.726     -10.604
   tails        21.790   0.002     -21.789
   subcarrier    7.270   2.374      -4.897
   all macros   87.186  29.498     -57.688
   ===========  ======  ======  ==========

.. table:: Macro total power by group (mW)

   ===========  ======  ======  ==========
   group        before   after  difference
   ===========  ======  ======  ==========
   payload       7.522   0.306      -7.216
   interleaver  15.049   1.867     -13.182
   lanes        37.716  27.119     -10.596
   tails        22.564   0.775     -21.789
   subcarrier    7.536   2.638      -4.898
   all macros   90.387  32.705     -57.681
   allowance    68.000  68.000      +0.000
   ===========  ======  ======  ==========

The memories' internal power fell from 87.19 to 29.50 mW. The lanes' tables
are read through most of each symbol's solve and keep 25.73 of it. The tails
are written and read only at a frame's ends, which the workload reaches a few
times, and keep 0.002 mW. The clock class grew by 0.56 mW with the memory
clock buffers and the larger trunk drivers, and the 68 mW allowance of the
specification is unchanged.

Timing against 1.2
------------------

Worst slack by clock in ``func`` from sign-off's timing reports (ps), 1.2
(record 014) and 1.3:

========  =======  ==========  ==========  ==========  ==========  ==========  ==========
Clock     Release  Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
========  =======  ==========  ==========  ==========  ==========  ==========  ==========
core_clk  1.2      +14.1       +213.3      +256.1      +14.3       +8.6        +3.0
core_clk  1.3      +30.8       +158.4      +210.6      +20.8       +11.0       +6.1
axil_clk  1.2      +281.2      +404.4      +471.6      +27.9       +12.4       +4.7
axil_clk  1.3      +242.3      +379.1      +453.8      +29.3       +15.3       +7.0
mac_clk   1.2      +302.6      +428.4      +454.3      +22.3       +11.0       +4.9
mac_clk   1.3      +367.4      +427.4      +457.5      +29.3       +14.7       +7.7
========  =======  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path at SS is again a lane's multiplier
(``u_solver.g_lane[5].u_lane.operand_q[8]`` to ``re_re_high[17]``), now with
+30.8 ps, where the flow repairs setup to a 15 ps margin from the clock tree
on. At TT and FF the worst ``core_clk`` setup is the ``m_axis_tready`` input
into the egress skid register. The worst hold at FF is between two window
sample registers (``u_window.g_row[34].sample[4]`` to ``g_row[36]``),
+6.1 ps; on ``axil_clk`` and ``mac_clk`` it is an input port into its
register (+7.0 and +7.7 ps). In ``shift`` every clock has over 2.6 ns of
setup and the same hold as in ``func``. No memory path is the worst of any
clock.

Sign-off and release
--------------------

``make signoff SIGNOFF_ARGS=--record THREADS=4`` from a fresh clone of
c2ddf30 with an empty build folder built the layout (its final DEF equal to
run ``main``'s, sha256 83d7c098...), the project's checks (scan shift,
unknown outputs, clock-path slew, floorplan with skew and the memories'
arrival, spares, macro clocks: all PASS) and the views (the kept abstract,
models and spare map as built), and its whole sign-off run ended::

   PASS  bench        17 of 17 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  slack        42 of 42 items passed, 336 s
   PASS  gatesim      24 of 24 items passed, 819 s
   PASS  power        5 of 5 items passed, 894 s
   PASS  ir           2 of 2 items passed, 1066 s
   PASS  rtl          7 of 7 items passed, 1083 s
   PASS  faults       11 of 11 items passed, 103 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fltx: 30 passed; not applicable: frozen, antenna, levels, record

in 44 min 54 s in all, with CI running beside it. Figures: setup +30.8 ps,
hold +6.1 ps (FF, ``func`` and ``shift``), power 142.52 mW, drop 1.58%,
coverage 99.76% of lines and 99.49% of branches, mutants 30 of 30 and 19 of
20, 72,994 synthesized cells and 78,562 placed. The release run on the same
build, ``signoff run signoff/fltx.toml --release``, with nothing in
signoff/pending, ended::

   PASS  faults       11 of 11 items passed, 108 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fltx: 31 passed; not applicable: frozen, antenna, levels

in 18 min 27 s. CI (``.ci/run``, empty home folder) passed on another fresh
clone of c2ddf30 in 36 min 9 s beside the sign-off run. Later commits change
documents, the tool notes and runs/signoff.csv only.

Runs and times
--------------

=============================================  =========================
Step (run ``main``, 4 threads)                 Time
=============================================  =========================
synthesis                                      about 1 min
floorplan to detailed placement                about 40 s
clock tree, gate feeds, relink                 about 1 min
global and detailed route, hold                about 1 min
sign-off's extraction of ``13_fill``           7 min
ECO and GDS                                    30 s
=============================================  =========================

The whole flow of run ``main`` from synthesis to the final database took
about 11 minutes, of which sign-off's extraction of the filled layout was
7 (it times every mode and corner as part of its check).

.. image:: 015_final.png
   :width: 480

What was not run or not met
---------------------------

- The memory clocks are earlier than the plan needs (36.0 to 88.9 ps at FF
  against their wrappers' registers, where the plan asks for 23 ps),
  because the tree nets that can feed a gate lie one
  buffer stage (15 to 25 ps at FF) apart. The read paths gain from it, and
  the memories' inputs keep over 400 ps of setup at SS.
- The flow's extraction reads the worst hold ends up to 1.5 ps better than
  sign-off's, so the flow runs sign-off's extraction for its last hold
  repair. The cause of the difference was not traced.
- The smaller resistance that sign-off's drop analysis gives 1.2's VDD rail
  stub than its VSS stub (18.1 against 26.9 ohm/um) was seen in repeated
  runs and not traced in the analysis tool.
- The planned memory arrival of 23 ps at FF uses an OCV of about 7 ps read
  from the reconvergence figures of the worst memory paths, not computed
  path by path.
- The gate slews of the table above were read in a session of the router on
  sign-off's parasitics of ``13_fill``; no check of the flow holds them, and
  the clock-path slew check (57.9 ps worst) covers the same pins.
