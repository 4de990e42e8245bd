020: sidelobe reduction on real frames, and the interface's open outcomes
=========================================================================

The RTL, the flow and the layout of release 1.6 are unchanged. This record
covers the measure behind the sidelobe target, the check that now holds it,
the sign-off run of the tree with that check, and the outcomes that the
interface description had left open or stated wrongly.

The sidelobe measure
--------------------

The target kept from release 1.4 is a reduction of at least 5.0 dB a scheme
at the recommended setting (s_outer 10, s_inner 7, CLIP 4096, the model's
table), with no symbol worse than with zero weights. The model's sidelobe
command measured it on random constellation points on the 42 data carriers,
100 symbols a scheme, and gave 5.15 to 5.51 dB. Real frames of scheme 5
never carry such symbols. Scheme 5 codes 11,784 bits into a capacity of
13,104, and the 1,320 zero bits of the fill land, through the helical
interleaver, on bits 227 to 251 of every data symbol (226 of some). The
carriers at 19, 20, 22 and 23 therefore carry (-7, -7) x 316 in every data
symbol, beside the upper cancellation carriers. That fixed energy raises
the sidelobe power with zero weights from 54.4 to 58.0 dB, and six
iterations remove less of it.

The command now builds 20 frames a scheme from random payload bytes through
the model's frame path (the path against which the testbench compares the
RTL sample for sample) and measures their 52 data symbols. Each scheme has a
seed of its own.

=======  ==================  =====================
Scheme   Random symbols      Real frames (20 a
         (100, before)       scheme, now)
=======  ==================  =====================
0        5.27 dB             5.36 dB
1        5.23 dB             5.33 dB
2        5.38 dB             5.37 dB
3        5.51 dB             5.42 dB
4        5.15 dB             5.31 dB
5        5.41 dB             **4.18 dB**
least    +3.41 dB            +2.30 dB
symbol
=======  ==================  =====================

What would meet the target on scheme 5, from the model's sidelobe command
(20 frames a scheme, seed 1):

==========================================  ===========  ==================
Solve                                       Scheme 5     Schemes 0 to 4
==========================================  ===========  ==================
(10, 7), six iterations (recommended)       4.18 dB      5.31 to 5.42 dB
(9, 7), s_outer's step doubled              4.76 dB      5.43 to 5.50 dB
(10, 6), s_inner's step doubled             4.89 dB      5.70 to 5.80 dB
(11, 6), (11, 7), (10, 8), (9, 8)           3.03 to      not run
                                            3.74 dB
(9, 6) and every s_outer of 8               diverge      diverge
(10, 7), seven iterations                   4.60 dB      5.73 to 5.85 dB
(10, 7), eight iterations                   4.98 dB      6.12 to 6.23 dB
exact solve, CLIP 4096 / 8191               6.93 / 7.00  8.14 to 8.31 dB
                                            dB
==========================================  ===========  ==================

Larger steps than (9, 7) and (10, 6) diverge, and smaller ones remove less,
so no setting of the registers reaches 5.0 dB on scheme 5. Each added
iteration costs 45 cycles a symbol at L = 10, and the seventh already takes
the symbol from 446 to 491 cycles, over the limit of 460. Eight iterations
still miss, and a full 2 x 2 preconditioner was not taken (specification,
Convergence). The target is therefore listed as missed, in signoff/pending
under the check's key ``sidelobe_scheme_5``, with the figure and the cause.
``--iterations`` and ``--exact`` were added to the sidelobe command for the
table above; the block's path is unchanged and the model's self check
passes.

The check
---------

``scripts/sidelobe_check.py`` (``make sidelobe-check``, in CI's verification
track and in ``make signoff``) measures the recommended setting and holds
each scheme to 5.0 dB and every symbol above zero weights:

.. code-block:: text

   sidelobe_scheme_4        5.31 dB, target at least 5.0 dB  pass
   sidelobe_scheme_5        4.18 dB, target at least 5.0 dB  open (signoff/pending)
   sidelobe_least_symbol    +2.30 dB on the worst symbol, target above 0 dB (no symbol worse than zero weights)  pass
   sidelobe: OPEN

It was seen to fail on the tree without the pending row (``sidelobe_scheme_5
... FAIL``, ``sidelobe: FAIL``, make stopped), and on a pending list with a
row for the met scheme 4 and a row that names no item (both FAIL).

Sign-off
--------

In a fresh clone of b62cb48 (the check and the pending row, no change to
the RTL or flow), ``make signoff THREADS=4`` built the layout from an empty
build folder, ran the project's checks, the sidelobe check (open) and the
sign-off run, and gave SIGNOFF PASS in 43 min 16 s:

.. code-block:: text

   PASS  faults       12 of 12 items passed, 130 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS fltx: 31 passed; not applicable: frozen, antenna, levels

The final DEF equals release 1.6's (sha256 fa72eb9f...), and every figure
equals b01fda1's: setup +29.1 ps at SS, hold +6.09 ps at FF, power 142.86
mW, 73,566 synthesized cells, frame latency 9,853, 446 cycles a symbol.
``signoff run signoff/fltx.toml --release`` on the same build also gave
SIGNOFF PASS (31 checks, record 19 of 19, 24 min 41 s). The command does
not judge a row of signoff/pending whose key is the project's own, so
neither run covers the sidelobe miss, which only the project's check
reports.

The interface's outcomes
------------------------

The interface description, the specification's Frame latency section and
the integration notes' clock table were corrected where they were false or
left an outcome open. Each outcome was established from the RTL and from
probe simulations in Verilator (benches and probes of their own, outside the
repository) at L = 10 and L = 3:

- SOLVER, CLIP and STEP. The solver samples them at its start, and a write
  takes effect at the edge at which ``bvalid`` rises. With frames waiting
  and ``m_axis_tready`` high, the solve of b + 2 starts 288 core cycles
  after b's first sample at L = 10 and 1,042 at L = 3 (S - 154 - ceil(log2
  L)), so an answer up to 289 cycles after it applies from b + 2 and from
  290 on from b + 3 (1,043 and 1,044 at L = 3), at both phases of
  ``axil_clk``. The row said b + 2, or b + 3 after b's last sample, which is
  false. With the port held at samples 0 to 69 a write applies from b + 3,
  at 70 to 74 from b + 4.
- The AXI4-Lite slave picks from its pin registers. On a busy slave a read
  whose ``arvalid`` is up by the edge of the previous response's handshake
  goes ahead of a write that waited longer (probe: read valid from cycles 6,
  9 or 10 first, 11 or 12 after the write).
- Reset bounds, 600 random fall phases a case and two seeds, ordinary and
  late synchronizers. The readies are low from the 4th ``axil_clk`` edge
  after ``axil_rst_n`` (the 5th late, so the table's 4 was one edge short
  in the late model) and from the 4th after ``core_rst_n`` (the table gave
  6). After a 3.0 ns core pulse the readies can be high again from the 6th
  edge.
- ``irq`` changes at the first ``axil_clk`` edge after the handshake of a
  write to STATUS or IRQ_ENABLE, and two or three core cycles after the
  handshake of the sample with ``tlast``.
- A partial strobe on a read-only register is answered SLVERR; a read of
  STATUS or a counter cut by a core reset is answered OKAY (60 offsets).
- Kernel accesses are taken while the solver is idle, while it is held
  before the first iteration, and in the gap after each of the six
  iterations; none was taken elsewhere.
- With CONTROL.enable 0 a frame to be dropped is not taken (200 cycles, 0
  beats), and its drop is counted once enable is set.
- A frame abandoned by a reset is counted nowhere (6,517 abandons in the
  short-reset ingress bench, no commit or drop pulse after any).
- The frame latency of 9,853 is the number of core periods from the first
  edge strictly after the first beat's handshake to the edge at which
  ``m_axis_tvalid`` is registered high (10,603 at L = 3).
- ``mac_clk`` period. From the derivations of the interface's bounds, in
  ns and in edges, at the worst phases with late synchronizers and 740 ps
  crossings:

  ====================================  =======================  ============
  Bound                                 Figure at period T       Holds for
  ====================================  =======================  ============
  ``s_axis_tready`` back, MAC, 30       26 + floor(4.443 ns/T)   T > 888.6 ps
  ``s_axis_tready`` back, core, 22      6 + floor(16.29 ns/T)    T > 958.5 ps
  core side reads again, MAC, 34        5 + floor((21 T +        T < 1022.9 ps
                                        0.74 ns) / 740.7 ps)
  core side reads again, core, 33       25 + floor((5 T + 1.48   T < 1037.3 ps
                                        ns) / 740.7 ps)
  core side reads again, both, 46       event model              T < 1022.9 ps
  ====================================  =======================  ============

  The ingress unit bench, in a copy with the ``mac_clk`` period as a
  define and the late-synchronizer model, passed 150 seeds at 958, 962,
  1000, 1020 and 1024 ps, failed 13 of 150 at 1030 ps (core side reading
  again only at 35 edges) and every seed at 910 and 1074 ps. Sign-off times
  only 1000 ps, so the integration notes give 1000 to 1022 ps.

What was not run or not traced
------------------------------

- The probe benches are not part of the repository, and other lane counts
  than 3 and 10 were not simulated (the reduction tree's depth in the
  settings formula comes from the RTL).
- The ``mac_clk`` limits of 958.5 and 1022.9 ps rest on the event model;
  random runs did not reach the worst phases just past them. A late
  ``bready``, pin skew between the clocks and timing below 1000 ps were not
  simulated.
- The testbench checks each reset bound from one edge after the interface's
  table or later; the testbench is locked, so this stays (README, open
  items).
- The sidelobe target's miss was not mended: every way found to meet it on
  scheme 5 breaks the symbol schedule or adds the preconditioner that the
  specification did not take.
