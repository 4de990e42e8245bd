018: release 1.5, the lane field sized to the solver
====================================================

Release 1.5 lays out release 1.4's netlist again so that each solver lane
stands in front of its own kernel table. The RTL, the synthesis script and
settings are unchanged, and the synthesized netlist of the sign-off run
equals 1.4's (sha256 f53d0993..., as in 23ec702's run). The
die, the pins and the grid are 1.4's. The run is ``main`` unless another
is named, and the sign-off figures are those of commit 48f18b0.

Row budget and the two candidates
---------------------------------

On 1.4's final layout the zone between the first and the last table held
9,153 um2 of rows for the 11,033 um2 that its units need at the placement
density of 0.72, while the zone west of it held 6,289 um2 of rows for
1,630 um2 of its own units (``scripts/floorplan_tables.py --zones`` on
1.4's final DEF). Both candidates of the plan were laid out with the same
lane regions (``scripts/lane_field.py``, regions 22 um into the band) and
taken through detailed placement, with no route:

``rows`` (run ``canda``)
   payload at the west edge facing the first interleaver bank, the second
   bank back to back with it and facing a table, five tables a row with
   18 um lane channels.
``columns`` (run ``candb``)
   payload and interleaver in two columns of three at the west edge across
   an 18 um channel, the tables from the columns' back edge with 24 um
   lane channels, in the reduction tree's first-level pairs.

=======================================  ==================  ==================
Figure at detailed placement             rows                columns
=======================================  ==================  ==================
lane centre to its table's pin edge      15.4 to 17.2 um     15.0 to 16.5 um
lane cell area in its region             96.4 to 99.1%       97.9 to 99.8%
field rows / needed at 0.72              9,954 / 11,046 um2  12,067 / 10,954 um2
east zone rows (IFFT, window, egress)    6,187 um2           6,477 um2
lane regions over 0.72 (GPL-0302)        9 of 10             none
global-route usage, overflow             14.74%, 0           14.29%, 0
worst setup, ``core_clk``, ideal clocks  +21.9 ps            +16.7 ps
loop, reduction levels                   +45.5 to +79.0 ps   +38.1 to +63.3 ps
loop, broadcast to the far lane          +113.4 ps, 105 um   +108.2 ps, 58 um
=======================================  ==================  ==================

The worst placed paths of both lie inside the IFFT's twiddle logic, which
the floorplan does not touch. The rows plan cannot give the field the rows
it needs: each um of lane channel costs 3 um of row width there against
2.5 in the columns plan, and the payload and interleaver take 59 um of
each row, so the field ends short of its budget unless the IFFT and window
drop under their 5,000 um2. Its lanes stood above the placement density in
9 regions and its band's middle was the more congested. The columns plan
was taken. The placed layouts and their congestion estimates (RUDY),
rows plan first:

.. image:: 018_rows_placed.png
   :width: 240
.. image:: 018_columns_placed.png
   :width: 240

.. image:: 018_rows_congestion.png
   :width: 240
.. image:: 018_columns_congestion.png
   :width: 240

Lane regions
------------

Each lane's group is built by the placement table's rule from the
synthesized names and nets, and held to its region during global placement
only. The regions are removed in the same stage, so spares, the clock tree,
hold buffers and the port registers find every row free. On the final DEF
(``make lane-check``, ``doc/floorplan_lanes.inc``):

==========  =========================  =========================
Lane        1.4: distance, in region   1.5: distance, in region
==========  =========================  =========================
0           24.2 um, 47.4%             16.4 um, 99.1%
1           40.5 um, 3.8%              16.3 um, 99.4%
2           24.7 um, 38.0%             16.3 um, 99.5%
3           30.0 um, 4.3%              16.4 um, 99.5%
4           111.2 um, 1.6%             16.3 um, 97.7%
5           27.2 um, 2.4%              16.4 um, 97.5%
6           40.6 um, 29.2%             14.9 um, 99.5%
7           28.9 um, 6.2%              15.4 um, 99.6%
8           14.8 um, 61.6%             15.0 um, 99.3%
9           26.8 um, 49.9%             15.6 um, 99.2%
==========  =========================  =========================

1.4's shares are measured against the regions that 1.5's settings give its
own tables. The check fails on 1.4's final DEF with 14 failures and on the
fault entry ``lane_outside_region`` (lane 3's named cells moved 40 um
west)::

   FAIL u_solver.g_lane[4]: centre 111.17 um from its table's pin edge, over 30 um
   FAIL u_solver.g_lane[3]: 54.6% of its cell area in its region, under 90%

The tables' read data and address wire on the final DEFs
(``scripts/table_nets.py``, routed length):

=========================  ===========  ===========
Nets (all ten tables)      1.4          1.5
=========================  ===========  ===========
read data, 240 nets        10,071 um    2,310 um
address, 80 nets           1,261 um     1,234 um
=========================  ===========  ===========

Lane 4's read data alone fell from 3,920 to 226 um.

The 8-cycle loop at placement
-----------------------------

``scripts/loop_paths.tcl`` on the placed database (ideal clocks, estimated
wires, SS):

==========  ==========================  ==========================
Stage       1.4                         1.5
==========  ==========================  ==========================
level 1     +52.5 ps, 59 um             +44.0 ps, 47 um
level 2     +38.5 ps, 50 um             +34.8 ps, 29 um
level 3     +49.3 ps, 49 um             +42.2 ps, 44 um
level 4     +56.9 ps, 24 um             +61.4 ps, 37 um
step        +71.0 ps, 22 um             +58.7 ps, 5 um
weights     +59.1 ps, 15 um             +44.8 ps, 31 um
broadcast   +107.2 ps, 49 um            +97.7 ps, 105 um
==========  ==========================  ==========================

Every stage keeps its single cycle, so the loop needs no RTL change.

What the first passes showed
----------------------------

The first full pass of the columns plan met the lane targets and failed
two of the project's checks on the final layout::

   FAIL SS func core_clk: slew 71.8 ps at u_interleaver.u_bank0_hi.u_clock_gate.u_icg/CLK, over the limit of 60.0 ps
   FAIL spare area 1.43% of the cells, not 1.00% within 25%

Interleaver bank 0 ``hi`` stands in the outer west column, 133 um from the
trunk net that clocks it early enough, and one ``BUFx12`` drove that wire.
A gate over ``MEMORY_CLOCK_REACH`` (60 um) from its tap now gets a second
buffer halfway, and the tap search counts its delay. The register block's
core-side registers now stand spread over the field, so the dense lattice
of the spare grid, drawn over the middle 90% of the unit's flip-flops,
filled the field with 44 dense points (110 clusters). A dense point now
needs four of its unit's flip-flops within a quarter pitch. The next pass
left one flip-flop 20.71 um from its nearest cluster, because grid points
in a halo move to the nearest legal place; a flip-flop beyond 18 um of
every cluster now gets a cluster of its own. On the final layout 8 such
clusters stand among 83 (1.12% of the cells, reach 18.16 um).

The pin placer follows the wires, so on the new placement it moved the
east pins from y = 78.5 to 109.6 um down to 49.7 to 80.4 um, inside the
same edge constraint. Every pin now stands at its 1.4 centre
(``flow/pin_places.txt``). ``place_pin`` draws 214 of them 1 nm longer
than 1.4's (70 against 69 nm), which the abstract shows.

The floorplan check's macro rule failed the west columns against the
first tables, which only touch them at a corner line::

   FAIL macros u_payload.u_bank1.u_ram and u_solver.g_lane\[0\].u_lane.u_table.u_ram 12.94 um apart: neither abutting nor a channel

It now measures a gap only where two macros overlap along the other axis,
and still fails a 5 um sliver between two tables.

Clock tree, hold and spares
---------------------------

The tree step of 1.4 runs unchanged but for the second buffer. Four gates
have one: interleaver bank 0 ``hi``, bank 1 ``hi`` and both payload banks,
69 to 127 um from their taps. On the final layout:

===============================  ================  ================
Figure                           1.4               1.5
===============================  ================  ================
clock-path slew, worst (SS)      56.2 ps           47.6 ps
``core_clk`` skew, SS / FF       22.3 / 21.3 ps    15.0 / 15.5 ps
memories early at FF             35.5 to 88.6 ps   36.3 to 62.0 ps
memories early at SS             57.1 to 136.9 ps  54.4 to 96.3 ps
hold buffers                     872               611
spare clusters, share, reach     78, 1.02%,        83, 1.12%,
                                 18.57 um          18.16 um
utilization                      66.2%             66.2%
SLVT share                       18.3%             17.5%
===============================  ================  ================

Hold buffers by class (``make hold-report``), none on a memory input:

=============================  =====  =====
Class                          1.4    1.5
=============================  =====  =====
scan input                     237    204
within ``mac_clk``             211    172
within ``axil_clk``            190    134
``axil_clk`` to ``core_clk``   161    86
within ``core_clk``            27     10
``core_clk`` to ``axil_clk``   15     0
other                          31     5
total                          872    611
=============================  =====  =====

The feed points that ``scripts/feed_points.py`` writes from the new final
DEF equal 1.4's, since they follow only the die and the straps.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=4`` from a fresh clone of
48f18b0 with an empty build folder built the layout (its final DEF equal
to run main's, sha256 a9048b30..., now flow/release_1_5_final.sha256), the
project's checks (scan shift, unknown outputs, clock-path slew, floorplan
with the lanes, skew and the memories' arrival, spares, macro clocks: all
PASS) and the views, and its whole sign-off run ended::

   PASS  bench        17 of 17 items passed, 167 s
   PASS  equiv        6 of 6 items passed, 272 s
   PASS  slack        42 of 42 items passed, 406 s
   PASS  lvs          7 of 7 items passed, 529 s
   PASS  power        5 of 5 items passed, 1010 s
   PASS  gatesim      24 of 24 items passed, 1028 s
   PASS  drc          3 of 3 items passed, 1072 s
   PASS  ir           2 of 2 items passed, 1231 s
   PASS  rtl          7 of 7 items passed, 1297 s
   PASS  faults       12 of 12 items passed, 161 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fltx: 30 passed; not applicable: frozen, antenna, levels, record

in 51 min 59 s, alone on the machine. Its synthesized netlist equals 1.4's
(sha256 f53d0993..., 73,214 cells). Figures: setup +30.8 ps at SS, hold
+6.07 ps at FF in ``func`` and ``shift``, power 142.79 mW, static drop
1.54% on VDD (10.8 mV at a ``core_clk`` leaf buffer at (44.55, 46.17)) and
1.09% on VSS, coverage 99.76% of lines and 99.50% of branches, mutants 30
of 30 and 19 of 20, 79,072 placed cells, 444,766 um of wire (1.4:
418,359), router and deck violations 0. Sign-off's RTL check leaves 1,540
of 54,661 compare points in the IFFT's second stage to random cycles (1.4:
1,537).

The worst setup path at SS runs inside lane 2, from its operand register
to a partial-product register of its multiplier (+30.8 ps). In 1.4 it ran
the same way inside lane 5 (+32.5 ps). The 1.7 ps between them lies in
the sizing and placement of one multiplier, not in the field's long wires,
whose loop paths keep their margin (above). The worst hold at FF is
+6.07 ps on a scan input inside the window.

The release run on the same build, ``signoff run signoff/fltx.toml
--release``, with nothing in signoff/pending, ended::

   PASS  faults       12 of 12 items passed, 173 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fltx: 31 passed; not applicable: frozen, antenna, levels

in 28 min 4 s.

Power by class against 1.4, from each release's sign-off run on the
``workload`` run at TT:

=============  =======  =======  ==========
Class (mW)     1.4      1.5      difference
=============  =======  =======  ==========
macro          100.708  100.629  -0.078
clock          9.368    9.380    +0.012
sequential     21.452   21.549   +0.097
combinational  11.190   11.233   +0.044
leakage        3.335    3.326    -0.009
internal       57.702   57.683   -0.019
switching      13.681   13.783   +0.102
total          142.718  142.792  +0.074
=============  =======  =======  ==========

The netlist and the workload are 1.4's, so only the layout differs. The
switching and sequential classes rise by about 0.1 mW each with 6% more
wire, the macro class falls by 0.08 mW, and the clock class stays within
0.02 mW. The total stays under the 144 mW target. How much of the rise
each net class carries was not traced.

Worst slack by capturing clock in ``func`` (``scripts/slack_by_clock.py``):

========  =======  ========  ========  ========  =======  =======  =======
Clock     Release  Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
========  =======  ========  ========  ========  =======  =======  =======
core_clk  1.4      +32.5     +189.1    +233.4    +18.8    +10.0    +6.1
core_clk  1.5      +30.8     +150.6    +202.9    +13.8    +9.9     +6.1
axil_clk  1.4      +257.0    +384.5    +456.1    +30.5    +13.8    +6.4
axil_clk  1.5      +257.9    +383.6    +453.3    +26.0    +15.0    +6.8
mac_clk   1.4      +395.5    +437.2    +460.3    +25.0    +12.4    +6.1
mac_clk   1.5      +393.9    +436.0    +457.3    +23.2    +12.5    +6.9
========  =======  ========  ========  ========  =======  =======  =======

The 1.4 rows are record 016's. ``core_clk`` setup at TT and FF falls by
about 30 to 40 ps, where the worst path at those corners differs from the
SS one; those paths were not traced. Setup at SS keeps +30.8 ps against
the +20 ps target, and hold at FF +6.1 ps against +5 ps.

Picture
-------

.. image:: final.png
   :width: 480

Runs and times
--------------

================================================  ============================
Step (4 threads)                                  Time
================================================  ============================
global placement with the lane regions            about 15 s
flow from the pins to the final database          about 15 min
project checks, lane check and clock structure    about 10 min
views                                             about 10 min
sign-off, ``--only faults``                       3 min 10 s
``make signoff``, fresh clone, ``--record``       51 min 59 s
release run (``--release``)                       28 min 4 s
CI (``.ci/run``), fresh clone of 7900304, alone   23 min 35 s
``make release-1.4``, fresh clone                 13 min 14 s
================================================  ============================

``make release-1.4`` rebuilt release 1.4 from 23ec702 in a tree of its
own::

   release-1.4 build/history/release_1_4/build/flow/main/final.def: sha256 1d26ecb97e279c55de1f7d9c27d8c04f62efbba0704be2d404c2495654075748
   release-1.4 committed: sha256 1d26ecb97e279c55de1f7d9c27d8c04f62efbba0704be2d404c2495654075748
   release-1.4 check: PASS

With one digit of the committed checksum changed it printed
``release-1.4 check: FAIL``. ``make release-1.5`` fails the same way on a
changed copy of its checksum, and at once, with no layout, where the file
is missing.

What was not run or not met
---------------------------

- The rows candidate was judged at detailed placement only and never
  routed.
- The regions guide global placement only, so each lane's share is
  measured on the final DEF, not enforced after global placement.
- The field's need of about 11,300 um2 and the east zone's floor of about
  5,000 um2 are the plan's estimates. The zone table measures each zone
  against its own units.
- The 60 um reach of a memory clock buffer and the four flip-flops of a
  dense spare point were chosen on this placement.
- ``place_pin`` draws 214 pins 1 nm longer than 1.4's, with the same
  centres, so the abstract differs from 1.4's by those shapes.
- The planned memory earliness at FF (23 ps) assumes less on-chip
  variation on the unshared clock paths than the taps show, as in 1.4, so
  the clock check's bound does not prove memory hold alone; sign-off's hold
  check covers every memory input.
- How the 0.07 mW of added power divides among nets was not traced.
- One views build failed when it ran beside a second make on the same run
  folder, whose stamp files both rewrote; the views were built again alone.
