016: release 1.4, solver steps by carrier pair
==============================================

Release 1.4 gives each pair of cancellation carriers a power-of-two step of
its own, set by the new STEP register, on the layout scheme of release 1.3.
This record gives the convergence figures that are the change's reason, the
update stage's timing against 1.3, the cells the change added, the clock
tree runs that the new netlist needed, the sign-off figures against 1.3 and
what was not run. The run is ``main`` unless another is named.

Convergence
-----------

The model's sidelobe command (``python3 model/fltx_model.py sidelobe``,
100 random data symbols a scheme, seed 1, the model's table, CLIP 4096)
gives, in dB of reduction at the 36 points:

=======================  ======  ======  ======  ======  ======  ======  ======  ========
Setting                  Radius  0       1       2       3       4       5       Least on
                                                                                 a symbol
=======================  ======  ======  ======  ======  ======  ======  ======  ========
reset (mu_shift 2)       0.997   0.92    0.90    0.95    1.00    0.91    1.00    +0.06
mu_shift 0               0.989   1.69    1.67    1.74    1.83    1.67    1.82    +0.42
s_outer 10, s_inner 7    0.897   5.27    5.23    5.38    5.51    5.15    5.41    +3.41
s_outer 9, s_inner 7     0.865   5.40    5.39    5.48    5.54    5.31    5.49    +3.99
s_outer 10, s_inner 6    0.863   5.67    5.64    5.76    5.83    5.55    5.73    +4.04
s_outer 9, s_inner 6     1.414   -12.79  -12.85  -12.78  -12.81  -12.50  -12.91  -17.49
=======================  ======  ======  ======  ======  ======  ======  ======  ========

The recommended setting meets the target of 5.0 dB for every scheme
(worst 5.15 dB, 64-QAM 2/3), and no symbol ends worse than with zero
weights. The diverging setting at CLIP 512 leaves 598 of 600 symbols at
the clip, with a mean power 0.22 to 0.78 dB below that with zero weights.

The change
----------

STEP (0x002C) holds s_outer in bits 4:0 and s_inner in bits 12:8, reset 0.
A write with a field outside 0 and 6 to 26 is answered with SLVERR and
changes neither field. ID reads 0x464C5802. The solver samples STEP with
SOLVER and CLIP at the symbol start, turns each field into s - 6 (0 giving
5 + ``mu_shift``), and copies it to the working setting when the weights are
released, as ``mu_shift`` was. The update stage shifts G(k)[37:5] right by
the amount of the pair that ``update_k`` names, ``update_k[0] ^
update_k[1]`` choosing the inner pair, so no register holds a shift of its
own (design review S5). The shifter is 33 bits wide with 5 levels, where
1.3's was 28 bits with 4.

Cells added, from the flow's count of the synthesized netlist and sign-off's
size and placement checks:

======================  =========  =========  ==========
Count                   1.3        1.4        difference
======================  =========  =========  ==========
solver (synthesis)      42,387     42,617     +230
register block          1,266      1,348      +82
all logic cells         72,910     73,123     +213
sign-off, synthesized   72,994     73,214     +220
sign-off, placed        78,562     79,061     +499
======================  =========  =========  ==========

The other units moved by -99 cells between the two syntheses. The placed
count also grew by the clock tree and hold buffers of the new layout.

Update stage
------------

``scripts/update_path.tcl`` in a router session on each release's final
database with its sign-off SPEF at SS (1.3: the signed-off build of
c2ddf30; 1.4: the sign-off run of run main at 23ec702's tree):

=============================  ==============================  ===========  ===========
End                            1.4 worst start                 1.3 slack    1.4 slack
=============================  ==============================  ===========  ===========
step registers (``step_*``)    ``update_k[0]``                 +77.5 ps     +67.6 ps
weights (``w_*``)              ``previous_im[0]``              +68.3 ps     +65.9 ps
previous weight                ``update_k[0]``                 +331.0 ps    +250.5 ps
=============================  ==============================  ===========  ===========

In 1.3 the step path started at ``mu_shift_q`` and ran through 18 cells;
in 1.4 it starts at ``update_k`` and runs through 14, with the pair's select
and the shift amount ahead of the shifter. The stage keeps its single cycle,
the 8 cycles from the last lane sum to the broadcast register and the 446
cycles a symbol. The worst setup path of ``core_clk`` stays a lane
multiplier.

Scan relink
-----------

The first pass stopped in stage ``9_relink``::

   Error: scan_relink.tcl, 272 scan_out[2] hangs on an inverted copy of u_interleaver.u_bank1_lo.rdata\[13\]$_DFFE_PP_

Repair had split the functional net of chain 2's last flip-flop with an
inverter pair, and the scan port's buffer hung on the first inverter
(``QN`` -> ``_080862_`` (INV) -> ``rebuffer3927`` (INV) -> ``output3671`` ->
``scan_out[2]``). The relink counted inverters only beyond the single-load
path, so it read the correct, even path as odd. It now counts the whole
path and moves the farthest pin on that path with an even number of
inverters after it.

Clock tree
----------

The 1.4 netlist gave the tree builder another topology. With 1.3's tree
step (memory buffers ``BUFx12f`` placed a tenth of the way from the tap
to the gate, tapped trunk drivers ``BUFx16f``, builder bound 30 ps) the
first full layout failed the project's clock checks::

   FAIL SS func core_clk: slew 70.4 ps at clkbuf_3_3_0_core_clk/A, over the limit of 60.0 ps
   FAIL SS core_clk: skew 40.4 ps over the limit of 30.0 ps

Five of the memory buffers hung on each of the two level-1 trunk nets,
123 and 145 um of wire, three of them at the far end of
``clknet_1_0_0_core_clk``. On the placement estimate that end read 40.8 ps
with no memory buffer, 47.0 ps without those three and 76.6 ps with all
five. Taking the memory buffers off the whole tree also cut the register
skew on the estimate from 36.0 to 29.7 ps, so the builder itself came close
to its bound.

=============  ===============================================  ==========  ===========  ===========
Run            Tree step                                        Slew SS     Skew SS      Skew FF
=============  ===============================================  ==========  ===========  ===========
main (first)   1.3's                                            70.4 ps     40.4 ps      36.5 ps
main (second)  ``BUFx8`` on the tap                             125.8 ps    31.4 ps      not read
exp1           ``BUFx12f`` on the tap                           58.3 ps     37.0 ps      not read
exp2           as exp1, builder bound 20 ps                     63.8 ps     28.4 ps      26.3 ps
exp5           as exp2, tapped drivers ``BUFx24``               60.2 ps     35.5 ps      33.3 ps
exp4, main     ``BUFx12`` on the tap, ``BUFx24``, bound 20 ps   56.2 ps     22.3 ps      21.3 ps
=============  ===============================================  ==========  ===========  ===========

``BUFx8`` has a third of ``BUFx12f``'s input capacitance, but its delay
moved 13 taps up to the root net and one onto the clock port's net, whose
gate then read 125.8 ps. ``BUFx12`` has half the input of ``BUFx12f`` (1.16
against 2.26 fF) and drives the gate's wire within 56 ps. Each memory
buffer now stands on its net's pin nearest to the gate, the drivers of the
tapped nets are ``BUFx24``, and the builder works to 20 ps, below the
specification's 30 ps that the skew check holds (``CLOCK_SKEW_LIMIT``).
With those settings the builder kept the taps on level-2 and level-3 nets
(10 memory buffers on ``clknet_2_0_0_core_clk``). On the final layout of
run main:

==============================  ============  ============  ============
Figure                          SS            TT            FF
==============================  ============  ============  ============
clock-path slew, worst          56.2 ps       51.5 ps       50.7 ps
``core_clk`` skew               22.3 ps       21.6 ps       21.3 ps
memories early, min to max      57.1 to       43.1 to       35.5 to
                                136.9 ps      105.9 ps      88.6 ps
==============================  ============  ============  ============

The worst slew is at the clock input of tail 5's gate. The hold buffers of
the final layout number 872 (797 in 1.3), none on a memory input: 237 on
scan inputs, 211 within ``mac_clk``, 190 within ``axil_clk``, 161 from
``axil_clk`` to ``core_clk``, 27 within ``core_clk``, 15 from ``core_clk``
to ``axil_clk`` and 31 others (``make hold-report``).

The root delay of ``axil_clk``
------------------------------

The step that delays the ``axil_clk`` root to the ``core_clk`` tree's mean
latency ended after 16 buffers without an error when the gap stayed at 15
ps or more. It now fails the stage. Run with ``AXIL_DELAY_BUFFERS=1`` on run
main's placement (run ``axilfault``) it stopped as it must::

   Error: clock_tree.tcl, 181 axil_clk tree still 188.0 ps behind core_clk after 1 delay buffers

On run main the gap closed after 13 buffers, from 226.1 to 8.1 ps on the
estimate (``build/flow/main/logs/9_cts.log``). An earlier text of this
record said two buffers, which is not what the log of run main shows.

Timing against 1.3
------------------

Worst slack by capturing clock from sign-off's timing facts of each
release's sign-off run (``scripts/slack_by_clock.py``), in ``func``:

========  =======  ========  ========  ========  =======  =======  =======
Clock     Release  Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
========  =======  ========  ========  ========  =======  =======  =======
core_clk  1.3      +30.8     +158.4    +210.6    +20.8    +11.0    +6.1
core_clk  1.4      +32.5     +189.1    +233.4    +18.8    +10.0    +6.1
axil_clk  1.3      +242.3    +379.1    +453.8    +29.3    +15.3    +7.0
axil_clk  1.4      +257.0    +384.5    +456.1    +30.5    +13.8    +6.4
mac_clk   1.3      +389.0    +433.2    +457.5    +29.3    +14.7    +7.7
mac_clk   1.4      +395.5    +437.2    +460.3    +25.0    +12.4    +6.1
========  =======  ========  ========  ========  =======  =======  =======

Record 015 gave +367.4 ps for ``mac_clk`` setup at SS in 1.3, read another
way; the script reads both releases alike. In ``shift`` every clock keeps
over 144 ps of setup, and hold equals that of ``func``. The clock gates'
enables keep +225.0 ps of setup at SS. Setup at SS is +32.5 ps against the
target of +20 ps, and hold at FF +6.1 ps in ``func`` and ``shift`` against
+5 ps.

Power against 1.3
-----------------

Sign-off's power on the ``workload`` run at TT (``scripts/power_report.py``,
1.3's release build against 1.4's):

=============  =======  =======  ==========
Class          1.3      1.4      difference
=============  =======  =======  ==========
macro          100.705  100.708  +0.002
clock          9.377    9.368    -0.009
sequential     21.395   21.452   +0.057
combinational  11.046   11.190   +0.144
leakage        3.320    3.335    +0.014
internal       57.543   57.702   +0.160
switching      13.661   13.681   +0.020
total          142.524  142.718  +0.194
=============  =======  =======  ==========

The workload runs at the reset setting, so the solver does the same work
as in 1.3. The static drop is 1.88% on VDD (13.2 mV at the ``axil_clk``
root delay buffers by the north edge) and 1.44% on VSS, against 2.5%.

Picture
-------

.. image:: final.png
   :width: 480

Runs and times
--------------

================================================  ============================
Step (4 threads)                                  Time
================================================  ============================
whole flow, synthesis to final database           11 min 36 s
flow from the clock tree to the final database    11 min 31 s
project checks, GDS and hold report               1 min 58 s
views                                             10 min 21 s
sign-off, whole (working tree)                    25 min 15 s
sign-off, whole, fresh clone, ``--record``        48 min 41 s
release run (``--release``)                       20 min 13 s
CI (``.ci/run``), fresh clone                     41 min 56 s
``make release-1.3``, two fresh clones            14 min 14 s and 14 min 16 s
================================================  ============================

Sign-off and release
--------------------

``make signoff SIGNOFF_ARGS=--record THREADS=4`` from a fresh clone of
23ec702 with an empty build folder built the layout (its final DEF equal
to run main's, sha256 1d26ecb9...), the project's checks (scan shift,
unknown outputs, clock-path slew, floorplan with skew and the memories'
arrival, spares, macro clocks: all PASS) and the views, and its whole
sign-off run ended::

   PASS  bench        17 of 17 items passed, 150 s
   PASS  equiv        6 of 6 items passed, 218 s
   PASS  slack        42 of 42 items passed, 339 s
   PASS  gatesim      24 of 24 items passed, 917 s
   PASS  power        5 of 5 items passed, 981 s
   PASS  ir           2 of 2 items passed, 1141 s
   PASS  rtl          7 of 7 items passed, 1208 s
   PASS  faults       11 of 11 items passed, 105 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fltx: 30 passed; not applicable: frozen, antenna, levels, record

in 48 min 41 s, with CI running beside it. Figures: setup +32.5 ps, hold
+6.1 ps (FF, ``func`` and ``shift``), power 142.72 mW, drop 1.88%,
coverage 99.76% of lines and 99.50% of branches, mutants 30 of 30 and 19
of 20, 73,214 synthesized cells and 79,061 placed. The run in the working
tree before it gave the same figures and failed only ``record``, as it
must, since runs/signoff.csv still held 1.3's figures (``excepted_endpoints:
5378, recorded as 5358``). The 20 more ends under an exception come with
the new registers; which of the three bounds of the constraints covers
each of them was not traced.

The release run on the same build, ``signoff run signoff/fltx.toml
--release``, with nothing in signoff/pending, ended::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fltx: 31 passed; not applicable: frozen, antenna, levels

in 20 min 13 s. ``make release-1.3`` in the clone of 23ec702 that CI had
used passed after CI, in 14 min 16 s::

   release-1.3 committed: sha256 83d7c09859b5b8ead50e132bdd4d084825e0a48b096ec38502c99b108c4b6563
   release-1.3 check: PASS

CI (``.ci/run``, empty home folder) passed on another fresh clone of
23ec702 in 41 min 56 s beside the sign-off run. Later commits change
documents, the tool notes, runs/signoff.csv and two comments of the Makefile only.

What was not run or not met
---------------------------

- The testbench's new cases run at L = 10 only; the solver unit bench runs
  at 8 lanes under ``make unit``, and at 3 and 10 lanes it was run by hand.
- The clock tree settings were chosen on this netlist. The builder's
  topology moved with the netlist, and whether the 20 ps bound and the
  tap rules keep the slew and skew limits for another netlist is not known.
- Sign-off's RTL check proves 54,661 compare points less 1,537 in the
  IFFT's second stage, which rest on 20,000 random cycles, as in 1.3
  (1,545); the equivalence check of the routed netlist proves them.
