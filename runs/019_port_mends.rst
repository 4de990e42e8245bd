019: release 1.6, beats kept after a core reset and STATUS.sent at the handshake
================================================================================

Release 1.6 mends two faults seen at the ports of release 1.5, at L = 10 and
L = 3, and lays the mended netlist out again with release 1.5's floorplan,
macro plan, pins, grid and flow settings. The run is ``main`` unless another
is named, and the sign-off figures are those of commit b01fda1.

The faults
----------

A core reset cleared both pointers of the payload FIFO, and the write side
heard of it only through the read side's held reset, three to five
``mac_clk`` edges after the core's reset had acted. With ``core_rst_n`` low
for the minimum 3.0 ns and a MAC that is not reset raising a good frame's
first beat as the pin rose, ``s_axis_tready`` was still high and the beat
was taken at the 5th ``mac_clk`` edge after the fall, while the core was in
reset. The FIFO then cleared it, the rest of the frame was discarded as
having no first beat, and neither FRAMES_IN, FRAMES_DROPPED nor
STATUS.dropped counted it.

STATUS.sent, FRAMES_OUT and ``irq`` took their event from the window's
handover of the sample with ``tlast`` into the egress's skid buffer, not
from the ``m_axis_`` handshake. With ``m_axis_tready`` held low at sample 74
of symbol 53, or already at sample 73, STATUS read 2, FRAMES_OUT 1 and
``irq`` was high two core cycles after ``tlast`` was first offered.

The tests
---------

The testbench keeps its twelve runs, the most that sign-off takes, and every
check it made. ``reset_core`` gains a phase in which a MAC that is never
reset offers a frame's first beat from each ``mac_clk`` edge after
``core_rst_n`` falls until ``s_axis_tready`` returns, idle and streaming,
at 3.0, 7.4 and 40 ns. Every frame whose first beat was taken after the fall
must come out sample for sample and be counted, and ``s_axis_tready`` must
be low within 5 ``mac_clk`` cycles of the fall. ``backpressure`` gains a
phase that holds ``m_axis_tready`` low for 2,000 core cycles at the sample
with ``tlast``, and in a second frame at the one before it, watching
``irq`` at every edge and reading STATUS and FRAMES_OUT during the hold.

On release 1.5's RTL::

   ERROR 46955.986 ns [reset_core]: 3.0 ns core reset, idle, first beat offered to mac_clk edge 1 and taken at edge 1 (s_axis_tready low from edge 6): frame 4 never came out, FRAMES_IN 0, FRAMES_OUT 0, FRAMES_DROPPED 0, STATUS 0, expected 1, 1, 0, 2
   ERROR 134563.710 ns [backpressure]: irq is 1 before the handshake of the sample with tlast (frame 4, 4049 samples taken, 2 core cycles after the held sample was offered)
   ERROR 134570.426 ns [backpressure]: STATUS reads 00000002 11 core cycles after sample 4049 of frame 4 was offered and held, expected 0

``reset_core`` failed 28 of 34 trials (first beats at edges 1 to 5) and
``backpressure`` 6 checks. Both pass on release 1.6's RTL, from random starts
and all ones, with the late-synchronizer model (where a first beat taken at
the first edge after the fall may be lost, as the interface allows) and in
the four-state simulator.

The mend
--------

The egress now pulses ``frame_sent`` in the cycle after the ``m_axis_``
handshake of a sample with ``tlast``. The payload FIFO took three forms:

1. The write side sees ``core_rst_n`` through a reset synchronizer of its own
   on ``mac_clk``, stops at the third edge after the fall and still writes
   the beats already taken. A core reset no longer clears the write pointer:
   the write side marks the first entry taken after the fall
   (``wr_restart``, exact against the synchronizer's own sampling) and the
   read side restarts there. The top-level bench's ``reset_short`` run then
   failed on pairs of 1-cycle core pulses 3.0 ns apart (FRAMES_DROPPED 30
   against 28): the one-beat frames taken between the two falls must be
   gone after the second, and the write side had merged the two pulses. A
   second synchronizer on ``core_clk`` with one release stage
   (``u_core_fall``) now marks each fall, and a second fall inside the read
   side's reset window drops everything written so far. All twelve runs
   passed, with the late-synchronizer model too.
2. The ingress unit bench, brought to the new rules, then failed on a core
   reset followed by a MAC reset 8.5 to 15.5 ns after the core pin rose: the
   read side ran as soon as its hold ended while the write side still saw it
   stopped, and the MAC reset cleared under it ("load of an entry written
   before the last clear"). The read side's held reset was brought back
   across to hold the write side's stop flag up.
3. With the late-synchronizer model the held reset and the read side's
   stopped flag crossed one edge apart, so the write side's flag dropped for
   a cycle and the same clear happened (2 of 48 seeds). After a core pulse
   below the minimum the write side ran for two edges while the read side's
   jump to the restart point crossed ("write into a full fifo"). The write
   side now waits after its view of the core reset until it has seen the
   read side's stopped flag, with a floor of seven edges, and keeps its stop
   flag up until that flag falls (``read_wait``). The crossing of the read
   side's held reset is gone again.

An independent reading of the change, with a bench of its own over about
72,000 reset trials, found F1 to F8 (design review). F1 and F3 were the
faults that the third form mends. F4, the 480 ps margin between the pin's
arrival at the two synchronizers, is now held by a constraint of 300 ps (113
ps measured). F2, a second fall within about 1 ns of a minimum pulse's rise
with the late model, is stated in the interface description and not mended.
F6, an AXI4-Lite handshake up to one core cycle into a core reset, is old
behaviour, now stated. The ingress unit bench and ``make short-resets``
pass, and 20 of the 21 handshake mutants are caught; ``restart_unheld`` is
equivalent.

Return figures after each reset, from the ingress unit bench's
late-synchronizer model over 48 seeds (equal to their derivation):

==========================================  =====  ========  ========
Figure                                      MAC    core      both
==========================================  =====  ========  ========
fall to ``s_axis_tready`` low (mac edges)   5      5 (9)     5
last rise to ``s_axis_tready`` high (mac)   30     22        30
last rise to the core side reading (core)   34     33 (32)   46 (34)
==========================================  =====  ========  ========

Release 1.5's figures stand in brackets where they differ.

The layout
----------

The netlist has 73,590 synthesized cells (1.5: 73,214). The layout flow ran
with release 1.5's settings. The first form's layout passed the project's
checks and a subset of sign-off (slack, power, drop, crossings and the
timing checks), and the second's passed that subset and the bench. The third form's first pass
(sha256 35507cf9...) passed the project's checks and every sign-off check
of a larger subset but one::

   fail setup/shift/SS: -0.005116 ns (at least 0), axil_rst_n to u_regs.inner_shift[0]$_DFFE_PP_/D; 2 of 36648 endpoints miss

The reset pins reach the functional flip-flops through the reset
synchronizers' test bypass in ``shift``, under the pins' 740 ps bound, and
the flow times ``func`` only, with ``test_mode`` held at 0. The final ECO
now frees ``test_mode``, which feeds only the five synchronizers: on a copy
(run ``ecotest``) it read -5.6 ps, left +18.5 ps and sign-off's slack check
passed. With the 300 ps constraint of F4 the layout was made again; sign-off
then read hold at FF +4.98 ps, under the +5 ps target, at
``s_axil_wdata[15]`` to ``u_regs.wdata_q[15]``, an end that the ECO had left
at +6.02 ps on the filled layout's parasitics and that its own rerouting of
38 nets moved. The ECO's hold margin went from 6 to 7 ps; on that build
sign-off read hold +6.46 ps.

That working build had been made by a read-only report target at a thread
count other than four, and the layout repeats only at a fixed count. A
fresh clone at 876105d, building at four threads as sign-off and CI do,
placed differently from it (79 spare clusters against 81) and the same as
the CI clone beside it, so its make signoff stopped at the floorplan tables.
The tables and figure, the views and the checksum were taken from that
four-thread build (final DEF fa72eb9f...) and committed as 18b3569, and the
sign-off run below is a new fresh clone of that commit.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=4`` from a fresh clone of
18b3569 with an empty build folder built the layout again (final DEF
fa72eb9f..., as committed) and passed every check but one::

   FAIL  faults       11 of 12 items passed, 100 s
         fail delayed_clock_branch: the command exited with 0 and did not print 'core_clk: skew'

The fault entry delays the ``core_clk`` branch buffer that drives the most
buffers. On this tree that is the single first-level buffer, so the delay
moved every register together (insertion 552 ps at SS, skew 21.7 ps) and
the skew check rightly passed. The entry now takes the branch buffer with
the most buffer loads among those that share their input net with another
load (``clkbuf_2_0_0_core_clk``), and the faults check passed 12 of 12 on
that build.

A fresh clone of b01fda1 built the same layout (final DEF fa72eb9f...), and
its make signoff passed every check but faults, whose copies ran out of disk
(``ODB-0172 ... No space left on device`` in 5 of the 12 fault builds): other
build folders had filled the disk. Those folders were removed (89 GB free)
and make signoff ran again in the same clone, on the layout and views that
its first run had built, and gave::

   SIGNOFF PASS fltx: 30 passed; not applicable: frozen, antenna, levels, record

in 19 min 45 s, with the figures below recorded in runs/signoff.csv. The
release run, ``signoff run signoff/fltx.toml --release`` on the same build,
passed with nothing open in 23 min 37 s::

   SIGNOFF PASS fltx: 31 passed; not applicable: frozen, antenna, levels

CI (``.ci/run``, fresh clone, empty environment and home) passed at 18b3569
in 22 min 58 s beside the sign-off run, and at 70736f3 in 26 min 48 s beside
the release run.

Figures of the sign-off run against release 1.5's:

=====================================  =============  =============
Figure                                 1.5            1.6
=====================================  =============  =============
synthesized cells (sign-off's count)   73,214         73,566
placed cells, taps excluded            79,072         79,455
utilization                            66.2%          66.2%
power at TT, ``workload``              142.79 mW      142.86 mW
setup at SS (``func``, ``shift``)      +30.8 ps       +29.1, +67.0 ps
hold at FF (``func`` and ``shift``)    +6.07 ps       +6.09 ps
hold buffers                           611            672
drop, VDD / VSS                        1.54 / 1.09%   1.74 / 1.35%
``core_clk`` skew at SS                15.0 ps        20.4 ps
clock-path slew, worst at SS           47.6 ps        50.8 ps
SLVT share                             17.5%          18.4%
spares, clusters / reach               83 / 18.16 um  79 / 18.19 um
lanes: distance, share in region       14.9 to 16.4   14.7 to 16.9
                                       um, 97.5 to    um, 98.4 to
                                       99.6%          99.6%
coverage, lines / branches             99.76 / 99.50  99.76 / 99.51
mutants, all / control                 100 / 95%      100 / 95%
rtl check, registers left to random    1,540          1,527
frame latency, symbol rate             9,853, 446     9,853, 446
=====================================  =============  =============

Power by class on the ``workload`` run at TT:

=============  =======  =======  ==========
Class (mW)     1.5      1.6      difference
=============  =======  =======  ==========
macro          100.629  100.625  -0.004
clock          9.380    9.390    +0.010
sequential     21.549   21.497   -0.052
combinational  11.233   11.346   +0.113
leakage        3.326    3.332    +0.006
internal       57.683   57.710   +0.027
switching      13.783   13.817   +0.034
total          142.792  142.858  +0.066
=============  =======  =======  ==========

The drop's worst VDD node is a ``core_clk`` leaf buffer at (130.46, 110.43)
um, in front of tables 3 and 4 (12.2 mV).

.. image:: final.png
   :width: 480

Release 1.5 is now rebuilt by ``make release-1.5`` from 48f18b0 in a tree of
its own with that commit's flow: it passed in 9 min 22 s with the committed
checksum (a9048b30...), while other work ran on the machine.

What was not run or not traced
------------------------------

- The rise of the ``core_clk`` skew at SS from 15.0 to 20.4 ps and of the
  worst clock-path slew from 47.6 to 50.8 ps comes with the new netlist and
  placement; the causes were not traced.
- The review's F2 (a second core fall within about 1 ns of a minimum pulse's
  rise, with the late model) was run only on the review's bench.
- The solver unit bench ran at 8 lanes only, as in ``make unit``.
