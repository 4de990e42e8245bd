021: release 1.7, no AXI4-Lite request taken while the core logic behind it is in reset
========================================================================================

Release 1.7 mends a fault at the AXI4-Lite port of release 1.6, seen at L =
10 and L = 3, and lays the mended netlist out again with release 1.6's
floorplan, macro plan, pins, grid and flow settings. The run is ``main``,
and the sign-off figures are those of commit ef271a1. The record also
gives the correction of the Ordering boundary for SOLVER, CLIP and STEP
writes.

The fault
---------

The slave's readies are registers on ``axil_clk`` that take the accept
terms one edge ahead of the handshake, and those terms tested the core's
synchronized reset. That reset rises at a ``core_clk`` edge, between two
``axil_clk`` edges or on one, so a ready raised at the ``axil_clk`` edge
before the core's reset acted was still high at the next edge and completed
a handshake there, up to one core cycle after the reset of the logic that
serves STATUS, the counters and KERNEL had acted. A read of STATUS or
FRAMES_OUT was answered OKAY with 0 and a STATUS write SLVERR.

The test
--------

The new unit bench ``fltx_reset_ports_tb`` holds the whole block. It offers
reads of STATUS, FRAMES_OUT and KERNEL and writes of STATUS and KERNEL at
every ``core_clk`` cycle from 13 cycles before a ``core_rst_n`` fall to 2
after it, at three points of the core cycle (so at both ``axil_clk``
phases), with pulses of 3.0, 4.6 and 9.0 ns: 720 requests. It samples every
edge at the falling clock edge before it and fails when a request is taken
while the register block's core part or the solver is in reset, when their
reset does not last from the 5th edge after the fall to the 6th after the
rise, when a request is not answered exactly once, and when an answer is
not one that the interface allows (SLVERR only where the logic behind was
reset between the handshake and the answer). It does the same for
``axil_rst_n`` and ``mac_rst_n`` with a master and a MAC that drop their
valids at the first edge of their reset. A build with the late-synchronizer
model (``fltx_reset_ports_late_tb``) allows each edge one later. Both run in
``make unit`` from five start states.

On release 1.6's RTL (54e94aa) it fails::

   %Error: ... fltx_reset_ports_tb: request taken at the 4-th core_clk edge after core_rst_n fell, with the logic behind the slave in reset
   fltx_reset_ports_tb: 840 trials, 324 requests cut, 171 SLVERR, 966 failed

90 of the 720 core requests were taken in reset, and in every core trial
the logic behind acted at the 3rd edge. On release 1.7's RTL it passes::

   fltx_reset_ports_tb: 840 trials, 234 requests cut, 117 SLVERR, PASS

The mend
--------

The register block's core part, the solver (with its kernel tables) and the
subcarrier buffer that the solver reads take the core reset through two
more ``core_clk`` flip-flops (``u_core_reset_delay``, ``fltx_reset_delay``,
bypassed in ``test_mode``). A ready that is high at an ``axil_clk`` edge E
was decided at E - 1 with the synchronized reset low, and the delayed
reset at E is that same value, so no request meets the logic behind it in
reset, at assertion and at release. The slave gates its readies with the
undelayed reset and ends a core access on the delayed one. The egress, the
payload FIFO and the rest of the core keep their reset, so the
``m_axis_tvalid`` and ``s_axis_tready`` bounds and the kept-beat rule stand.

A reading of the change with probes of its own (design review, C1 to C4)
found:

- C1: a 0.2 ns glitch between two edges, before the solver takes a
  subcarrier bank, gave the solver its delayed reset after frame control
  had left its own, and the bank stayed taken (4 samples in 120,000 cycles,
  16,204 on release 1.6). Frame control, the mapper and the IFFT now enter
  reset with the core and leave it with the solver (``rst_span``).
  ``make core-glitch`` runs the glitch at two points of the workload run:
  16,204 and 12,154 samples on release 1.7, as on 1.6.
- C2: a MAC or master that holds its valid into its own reset meets
  ``s_axis_tready`` or ``arready`` high at the edge at which its domain's
  reset acts, and the transfer is lost. A delay of the write side's and the
  slave's own reset by one edge, released with the readies, was built. A
  one-stage form left the write side unreset after a one-edge synchronized
  reset, and the ingress bench's pulses below the minimum then failed
  (``s_axis_tready did not rise after a reset``, 5 of 5 starts). A form that
  lasts at least one edge passed the ingress benches, but its later clear of
  a held response failed ``make bench-late``::

     FAIL  test=reset_axil          seed1        1.2 s  exit 1; ERROR 10032.041 ns [reset_axil]: read response offered with no read outstanding
     FAIL  test=reset_axil          seed2        1.6 s  exit 1; ERROR 10058.706 ns [reset_axil]: write response offered with no write outstanding

  The transfer is lost with the reset one edge later too, so the delay was
  dropped, and the documents require the neighbours to hold their valids
  low while their pin is low, as AXI does.
- C3 and C4: the specification and the microarchitecture now describe the
  delayed resets, the interface gives a cut STATUS write's answer, and the
  Ordering paragraph counts from the rise of ``bvalid``.

``make reset-mutants`` builds nine mutants of the mend (a delay of one
stage, none, a release with the undelayed reset, the accept terms on the
delayed reset, the access end on the undelayed one, the solver or the
subcarrier buffer on the undelayed reset, and frame control's group
released with the rest of the core), each of which the reset-ports bench,
the testbench's ``reset_core`` run or the glitch run must catch. The first
full run caught eight: six in the reset-ports bench, the subcarrier buffer's
in ``reset_core`` (the solver's check that a carrier returns four cycles
after its read) and frame control's group in the glitch run. The mutant
that ends a core access on the undelayed reset survived, because the bench
allowed SLVERR when the delayed reset was seen up to the edge at which the
answer is observed, one ``axil_clk`` cycle after the slave decided it. The
bench now counts the edges up to the decision, and the mutant is caught (a
KERNEL read answered SLVERR before the reset reached the solver). With the
reset delay's unit bench and its mutant added (below), CI's run at 1310d28
caught all ten: four in the delay's unit bench (the bypass, no delay, the
early release and frame control's group), five in the reset-ports bench and
the subcarrier buffer's in ``reset_core``.

The Ordering boundary
---------------------

The interface put the boundary between b + 2 and b + 3 for SOLVER, CLIP and
STEP writes at 289 / 290 core cycles after the handshake of b's first
sample (1,043 / 1,044 at L = 3). A write takes effect at the ``axil_clk``
edge at which ``bvalid`` rises, and the solver samples the setting at the
edge at which its start term is high, so a write whose ``bvalid`` rises at
that very edge is not seen. A probe bound into the solver in the workload
run measured that edge 288 cycles after the handshake at L = 10 (all 400
starts) and 1,042 at L = 3 (388 starts). The boundary is therefore 287 /
288 (1,041 / 1,042), and record 020's figures were two cycles late.

The layout
----------

Synthesis gives 73,475 cells (1.6: 73,566 by sign-off's count). The layout
flow ran with release 1.6's settings at four threads. The first layout of
the mend without frame control's group passed the project's checks and
sign-off's timing subset (setup +33.3 ps at SS in ``func``, hold +6.3 ps at
FF), but its RTL was changed after the review. The layout of the final RTL
(sha256 649b9d2e...) failed the project's skew check::

   FAIL SS core_clk: skew 35.5 ps over the limit of 30.0 ps
   FAIL TT core_clk: skew 30.9 ps over the limit of 30.0 ps

The tree builder had reported 18.3 ps on its estimate (release 1.6: 12.7
ps). The earliest registers were the IFFT's behind its data gate (271.5 ps),
the latest those behind register clock gates hung at leaf level, window rows
9 and 19 and lane 0's point gates (307.1 ps): an ICGx1 driving a BUFx12f
that the builder times faster than the routed layout does. Without the IFFT
the spread was still 30.9 ps. A builder bound of 12 ps instead of 20 gave
the same tree, because the builder's reserve for routing takes up the bound
(tools/logs/021_clock_gate_sizing.txt), and was not kept. Sizing the 29 late gates to ICGx2 on the same
parasitics gave 27.6 ps in a trial (ICGx3 no better). The final ECO now
does that on sign-off's parasitics of the filled layout, for every ICGx1 on
the way to a register later than 27 ps after the earliest (36 gates), and
then repairs hold (worst +2.9 ps before the repair, +7.07 ps after, 43 hold
buffers). The skew check reads 27.7 ps at SS, 26.0 at TT and 24.7 at FF.

The views' scan description failed on the same layout, because 1,964 scan
enables come through an inverter pair that the repair put into the scan_en
tree (``scan_en 2``); the check now takes an even number of inversions. On
a copy with one of the tree's buffers made an inverter it fails (7,893 scan
enables from ``scan_en 1``).

The final DEF (sha256 fcc611c7...) is committed in
flow/release_1_7_final.sha256. 87 spare clusters are placed (1.6: 79), and
693 hold buffers (672).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=4`` from a fresh clone of
ef271a1 with an empty build folder built the layout again (final DEF
fcc611c7..., as committed), ran the project's checks with the sidelobe
check open, and gave, in 50 min 14 s::

   SIGNOFF PASS fltx: 30 passed; not applicable: frozen, antenna, levels, record

with the figures below recorded in runs/signoff.csv. Its mutant check
caught 29 of 30 mutants of the whole design and 19 of 20 control mutants::

   survivor 26 (all): rtl/fltx_reset_delay.sv:20: u_axil_reset.test_mode stuck at 0 as the condition of 'test_mode ? rst : stage[STAGES-1]', in the logic of u_solver.g_lane[0].u_lane.u_table.rst

The testbench never sets ``test_mode``. The reset delay's unit bench
(``fltx_reset_delay_tb``) now checks both outputs in and out of test mode at
every cycle and fails on that mutant (``test mode: rst 0 gives rst_late
1``); ``make reset-mutants`` holds it as ``bypass_stuck``. The control
survivor is the mapper's equivalent mutant that ``make mutant-proof``
proves, numbered 106 in this draw.

The release run, ``signoff run signoff/fltx.toml --release`` on the same
build, passed with nothing open in 60 min 42 s, beside a CI run::

   SIGNOFF PASS fltx: 31 passed; not applicable: frozen, antenna, levels

Figures of the sign-off run against release 1.6's:

=====================================  =============  =============
Figure                                 1.6            1.7
=====================================  =============  =============
synthesized cells (sign-off's count)   73,566         73,451
placed cells, taps excluded            79,455         79,472
utilization                            66.2%          66.4%
power at TT, ``workload``              142.86 mW      143.26 mW
setup at SS (``func``, ``shift``)      +29.1, +67.0   +40.2, +119.9
                                       ps             ps
hold at FF (``func`` and ``shift``)    +6.09 ps       +6.55 ps
hold buffers                           672            693
drop, VDD / VSS                        1.74 / 1.35%   1.34 / 1.30%
``core_clk`` skew at SS                20.4 ps        27.7 ps
clock-path slew, worst at SS           50.8 ps        52.0 ps
SLVT share                             18.4%          18.1%
spares, clusters / reach               79 / 18.19 um  87 / 18.23 um
lanes: distance, share in region       14.7 to 16.9   14.8 to 16.7
                                       um, 98.4 to    um, 98.3 to
                                       99.6%          99.5%
coverage, lines / branches             99.76 / 99.51  99.76 / 99.39
mutants, all / control                 100 / 95%      96.7 / 95%
frame latency, symbol rate             9,853, 446     9,853, 446
=====================================  =============  =============

The drop's worst VDD node is a ``core_clk`` tree buffer at (132.84, 110.43)
um (9.38 mV), and the worst VSS node one at (97.96, 34.56) um (9.07 mV).

.. image:: final.png
   :width: 480

``make release-1.6`` now rebuilds release 1.6 from b01fda1 in a tree of its
own with that commit's flow: it passed in 12 min 10 s with the committed
checksum (fa72eb9f...), beside other work on the machine.

CI (``.ci/run``, fresh clone, bare environment, empty home) passed at
1310d28 in 48 min 46 s beside the release run: the layout track in 18 min
43 s, the verification track in 48 min 46 s, of which the reset mutants
took 15 min 50 s. A first attempt at that commit failed in ``early``,
because an attempt killed before had written into the same clone folder;
CI ran again in a new folder.

What was not run or not traced
------------------------------

- From one of 24 random start states (seed 6) of the reset-ports bench the
  subcarrier buffer's port check fires in the second cycle of simulation,
  before any reset has acted: the delay's flip-flops start in a random
  state and can pulse the delayed reset, which arms the buffer's checks
  while the mapper and the IFFT still hold their start states. The CI
  starts (zeros, ones and seeds 1 to 3) and sign-off's runs from zeros do
  not meet it.
- A MAC or master that breaks the AXI reset rule still loses the transfer
  taken at the edge at which its domain's reset acts (C2).
- The skew ECO leaves 2.3 ps under the limit at SS; why the tree builder's
  estimate of the gated stages differs from the routed layout was not
  traced.
- The glitch run places its glitch at two points of one workload run.
- Other lane counts than 10 were not laid out; the reset change does not
  touch the lanes' count, and the reset-ports bench runs at L = 10.
