fltx specification
==================

fltx is the forward-link OFDM transmitter of the LDACS ground-station baseband.
One instance builds forward-link frames for up to 256 cell channels, one whole
frame per channel at a time, and sends each frame as 12-bit complex samples at
the east edge. Payload arrives from the MAC on a 64-bit AXI4-Stream at the west
edge. Registers and the solver's kernel table load over a 32-bit AXI4-Lite
slave at the north edge. The ports, formats, registers and reset behaviour
are given in the interface description.

The block is implemented flat on ASAP7 with the new memory release, at
1.35 GHz at the slow corner (SS, 0.63 V, 100 C). The top module and the
sign-off level are both named ``fltx``.

The numerology follows the L-DACS1 forward link (L-DACS1 System Definition
Proposal: Deliverable D2, physical layer chapter). This document fixes every
format and every number that the reference model, the RTL and the testbench
share. Where the document gives a formula in integer arithmetic, ``>>`` is an
arithmetic shift right (floor division by a power of two) and every sum is
exact, without intermediate rounding.

Numerology
----------

============================  ==============================================
Item                          Value
============================  ==============================================
FFT size                      64, spacing 9.765625 kHz, 625 kHz sample rate
Used subcarriers              50 (-25 to -1 and 1 to 25)
Null subcarriers              DC and 13 guard carriers (26 to 38 as bins)
Cancellation carriers (CC)    4, on subcarriers -25, -24, 24 and 25
Data and pilot carriers       the other 46 (-23 to -1 and 1 to 23)
Symbol                        64 samples plus a cyclic prefix of 11 (75)
Window                        raised cosine over 8 samples, overlapped
Frame                         54 OFDM symbols: 2 synchronization, 52 data
Pilots                        subcarriers -21, -7, 7 and 21 of data symbols
Data carriers                 42 a data symbol, 2,184 a frame
============================  ==============================================

A subcarrier ``n`` is held in FFT bin ``n mod 64``. The hub needs 256
channels times 8,333 symbols/s, 2.133 M symbols/s. One symbol every 576 core
cycles gives 2.344 M symbols/s, a margin of 9.9%.

Clocks, resets and modes
------------------------

==========  ===========  ==========================================
Clock       Period       Source
==========  ===========  ==========================================
core_clk    740.7 ps     baseband common clock, 1.35 GHz
axil_clk    1481.4 ps    core clock divided by 2 outside the block,
                         rising edges aligned with every second
                         core_clk rising edge at the ports
mac_clk     1000 ps      MAC clock, asynchronous to both
==========  ===========  ==========================================

``axil_clk`` and ``core_clk`` are timed as synchronous clocks. Their rising
edges may arrive at the ports up to 20 ps apart in either direction. This
skew is added to the setup and hold uncertainty of every path between the two
clocks. ``mac_clk`` is asynchronous, and every crossing with it lies inside
the payload FIFO of the ingress.

Each clock has an active-low reset: ``core_rst_n``, ``axil_rst_n`` and
``mac_rst_n``. A reset pin is first taken by a reset synchronizer whose two
flip-flops clear asynchronously and release on the domain's clock. Its output
then passes through a plain two-stage synchronizer, so the reset that the
functional flip-flops see both asserts and releases on a clock edge. It
asserts two clock cycles after the pin falls, once the clock runs, and
releases four cycles after the pin rises. All functional flip-flops use this
synchronous reset or none. In ``test_mode`` the functional reset of each
domain is taken straight from its port, so the tester controls it.

Each reset pin must be held low across at least four rising edges of its own
clock, with all three clocks running. A pulse of at least 4.0 ns on
``mac_rst_n``, 3.0 ns on ``core_rst_n`` or 6.0 ns on ``axil_rst_n`` always
spans them. The minimum comes from the ports, not from the payload FIFO. The
functional reset acts from the third edge after the pin falls, the fourth when
the synchronizer resolves late, and the ports answer it within the bounds of
the interface description (Reset of each domain). A neighbour that shares the
pin may resume as soon as it rises, and the ports must have answered before
its first transfer. With a pin low across only two ``mac_clk`` edges, a MAC
that leaves its reset can hand over a beat at the edge where the block's own
reset first acts, and the beat is lost. An AXI4-Lite master released after
fewer than four ``axil_clk`` edges can take a response to a request from
before its reset. The testbench's ``reset_axil`` run holds a read and a
write response, untaken, through a pulse of the minimum, and the master's
next request gets its own answer; with a pulse of 2.5 ns the read takes the
old answer. The register block also needs the core reset for at least
two ``core_clk`` cycles, so that its AXI4-Lite side, which samples it on every
second ``core_clk`` edge, sees it. A pin low across one edge gives that. A
pulse between two edges may clear only one of the two reset flip-flops and
give a single cycle. The payload FIFO needs no minimum, because it holds each
side's reset for 15 cycles of that side's clock after the reset ends, longer
than its stop and clear handshake takes (microarchitecture, Ingress). What a
reset of each domain alone does at the ports is given in the interface
description (Reset of each domain).

Modes
~~~~~

==========  ====================================================================
Mode        Definition
==========  ====================================================================
func        the clocks as above, ``test_mode`` and ``scan_en`` at 0
shift       every clock port driven at 200 MHz (5.0 ns) by the tester, each a
            plain clock on its port, ``test_mode`` and ``scan_en`` at 1
==========  ====================================================================

The setup uncertainty is 22 ps and the hold uncertainty 8 ps on every clock
in both modes. Hold is met at the fast corner as well as at the slow one.

Schemes
-------

The frame header on the payload stream selects one of six schemes. Each
fixes the modulation, the code rate and the payload length.

======  ==========  ====  ==========  =====  =======  =========  ==========
Scheme  Modulation  Rate  Codewords   k      Payload  Coded      Capacity
                          B                  bytes    bits       bits
======  ==========  ====  ==========  =====  =======  =========  ==========
0       QPSK        1/2   3           80     240      4,332      4,368
1       QPSK        3/4   4           92     368      4,360      4,368
2       16-QAM      1/2   5           99     495      8,732      8,736
3       16-QAM      3/4   8           92     736      8,712      8,736
4       64-QAM      2/3   10          99     990      13,089     13,104
5       64-QAM      3/4   8           128    1,024    11,784     13,104
======  ==========  ====  ==========  =====  =======  =========  ==========

The capacity is 2,184 data carriers times the bits per carrier. Coded bits
beyond the coded count, up to the capacity, are zero. The largest payload
fills one 256x32 payload macro, and the largest capacity fits one
interleaver bank of 256 words of 64 bits.

Channel coding
--------------

Reed-Solomon code
~~~~~~~~~~~~~~~~~

The payload is split in order into B codewords of k bytes. Each is encoded
by the shortened systematic RS(k+10, k) code over GF(2^8), t = 5, derived
from RS(255, 245). The field polynomial is x^8 + x^4 + x^3 + x^2 + 1 and
alpha = 2. The generator polynomial is the product of (x - alpha^i) for i
from 0 to 9. The first data byte is the coefficient of the highest degree.
The 10 parity bytes are the remainder of d(x) x^10 divided by g(x), highest
degree first, and follow the k data bytes. The encoder's output is codeword
0 (data, then parity), codeword 1 and so on, B (k + 10) bytes.

Convolutional code and puncturing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RS output is serialized most significant bit first, and six zero tail
bits follow. The information bits u(i) enter a rate-1/2 code with K = 7,
starting from the zero state:

- X(i) = u(i) xor u(i-1) xor u(i-2) xor u(i-3) xor u(i-6) (171 octal)
- Y(i) = u(i) xor u(i-2) xor u(i-3) xor u(i-5) xor u(i-6) (133 octal)

For each input bit, X(i) is emitted and then Y(i), each only if the
puncturing pattern keeps it at position i mod P:

======  ===  =============  =============
Rate    P    X kept         Y kept
======  ===  =============  =============
1/2     1    1              1
2/3     2    1 1            1 0
3/4     3    1 1 0          1 0 1
======  ===  =============  =============

The emitted bits are the coded bits c(0), c(1) and so on, followed by zeros
up to the capacity C.

Helical interleaver
-------------------

Coded bit c(i) is stored in word i div 64, bit i mod 64, of an interleaver
bank. Data symbol s (0 to 51, the frame's symbol s + 2) carries the
interleaved bits b(s, r) for r = 0 to 42 bpc - 1, where bpc is the bits per
carrier:

    b(s, r) = c(52 r + ((s + r) mod 52))

Each column of the 52-column array thus starts one symbol later than the
row before it.

Mapping
-------

Each OFDM symbol is written into the subcarrier buffer as 64 entries, one
for each FFT bin, at the bit-reversed address ``bitrev6(bin)``. An entry
holds I in bits 13:0 and Q in bits 27:14, two's complement. Null bins and
the four cancellation-carrier bins are written as zero.

Synchronization symbols
~~~~~~~~~~~~~~~~~~~~~~~

Frame symbols 0 and 1 are synchronization symbols. Their 46 data and pilot
carriers, in the order n = -23 to -1, then 1 to 23 (index j = 0 to 45),
carry QPSK points from a PRBS9 sequence q(0), q(1) and so on, with q(0) to
q(8) equal to 1 and q(k) = q(k-9) xor q(k-5) for k of 9 or more. Symbol 0
takes I from q(2j) and Q from q(2j+1). Symbol 1 takes I from q(92+2j) and Q
from q(93+2j). A bit of 1 gives +1448 and a bit of 0 gives -1448.

Data symbols
~~~~~~~~~~~~

Frame symbols 2 to 53 are data symbols. The pilots on -21, -7, 7 and 21 are
(+2048, 0) on even frame symbols and (-2048, 0) on odd ones. The 42 data
carriers, in the order n = -23 to 23 without 0 and the pilots (index j = 0
to 41), take bits b(s, j bpc) to b(s, j bpc + bpc - 1), named b0 upward.

=========  ======================  ==================  ======
Scheme     I from                  Q from              Scale
=========  ======================  ==================  ======
QPSK       b0                      b1                  1448
16-QAM     b0 b1                   b2 b3               648
64-QAM     b0 b1 b2                b3 b4 b5            316
=========  ======================  ==================  ======

The bits give a level that is multiplied by the scale. For QPSK, 0 gives -1
and 1 gives +1. For 16-QAM, 00, 01, 11 and 10 give -3, -1, +1 and +3. For
64-QAM, 000, 001, 011, 010, 110, 111, 101 and 100 give -7, -5, -3, -1, +1,
+3, +5 and +7. The first bit named is the most significant.

Cancellation-carrier solver
---------------------------

The solver sets the weights w(k) of the cancellation carriers c(0) to c(3)
= -25, -24, 24 and 25 to reduce the sidelobe spectrum at 36 points. Point m
lies at F(m) half-carriers from the centre: F(m) = -68 + m for m = 0 to 17,
and F(m) = 51 + (m - 18) for m = 18 to 35, that is -34.0 to -25.5 and 25.5
to 34.0 carriers.

Kernel table
~~~~~~~~~~~~

Each lane holds the same 256-entry kernel table K, the spectrum of the
windowed symbol at half-carrier steps from -64 to +63.5. Entry a holds the
real part in bits 11:0 and the imaginary part in bits 23:12, two's
complement. The offset of a point F from a carrier n is read at address
A(F, n) = F - 2n + 128, which lies between 8 and 248 for every point and
carrier. Software writes the table with one broadcast write an entry (see
the register map).

The reference model's table is the spectrum of the transmitted symbol,
windowed over its 83 samples u = 0 to 82 (prefix, body and the 8-sample
tail), with time counted from the body's first sample:

    K(delta) = round(2047 / 75 x sum over u of win(u) exp(-j 2 pi delta (u - 11) / 64))

where win(u) is wr(u) / 1024 below 8, 1 from 8 to 74 and wf(u - 75) / 1024
from 75 to 82, and delta = (a - 128) / 2. Entry 128 is then (2047, 0). The
negative exponent follows from the IFFT's positive one.

Fixed-point iteration
~~~~~~~~~~~~~~~~~~~~~

Let d(n) be the 14-bit value of carrier n in the symbol's subcarrier buffer,
and D the 46 data and pilot carriers. Products are exact complex products,
and conj() negates the imaginary part.

1. a(m) = sum over n in D of K(A(F(m), n)) d(n).
2. w(k) = 0 for every k.
3. Six iterations, each of:

   - r(m) = a(m) + sum over k of K(A(F(m), c(k))) w(k)
   - R(m) = sat14((r(m) + 2^10) >> 11), for each of I and Q
   - G(k) = sum over m of conj(K(A(F(m), c(k)))) R(m)
   - S(k) = (G(k) + 2^(s(k)-1)) >> s(k), with s(k) = STEP.s_outer for
     k = 0 and 3 and STEP.s_inner for k = 1 and 2, a field of 0 giving
     11 + SOLVER.mu_shift
   - w(k) = clip(w(k) - S(k)), clamping I and Q each to -limit .. +limit,
     limit = CLIP.limit

4. The weights of the last iteration are the symbol's cancellation carriers.

sat14 clamps to -8192 .. 8191. The accumulators hold a(m) and r(m) exactly
in 34 bits and G(k) in 38 bits, so no sum can overflow. A step of more than
16 bits is taken as +-16,384 before the clip, which gives the same weight
for every limit up to 8,191. SOLVER, CLIP and STEP are sampled when the
solver starts a symbol, and every update of that symbol uses them.

Convergence
~~~~~~~~~~~

One iteration changes the weights by w <- w - P (N w + b), where b follows
from a(m), P = diag(2^(11 - s(k))) and N is the normal matrix of the four
carriers over the 36 points, scaled by 2^-22:

    N(j, k) = 2^-22 x sum over m of conj(K(A(F(m), c(j)))) K(A(F(m), c(k)))

With the model's table N is block diagonal: the carriers below the band
(-25 and -24) and those above it (24 and 25) do not couple. On each side
the outer carrier has N = 0.332 and the inner one 0.040, with a coupling
of 0.096 -+ 0.019j (magnitude 0.098). The eigenvalues of each block are
0.362 and 0.0107. The iteration converges when the spectral radius of
I - P N is below 1 on each side, and the error along each eigenvector then
shrinks by its eigenvalue of I - P N in each iteration.

With one shift s for every weight, as at STEP = 0, the weak direction
shrinks by 1 - 2^(11 - s) x 0.0107 an iteration, 0.997 at s = 13 and 0.989
at s = 11, so six iterations leave it nearly where it started. A shift of
its own for each pair is a diagonal preconditioner that is still a power of
two, and it removes most of the eightfold spread between the outer and
inner carriers. s_outer = 10 with s_inner = 7 gives a radius of 0.897 on
each side.

The table gives the reduction of the sidelobe power at the 36 points by
scheme, over 100 random data symbols a scheme (seed 1), with the model's
table and CLIP 4096, as the model's sidelobe command prints it. The last
column but one is the least reduction of any single symbol of the 600, and
the last the symbols whose weights reach the clip.

=======================  ======  ==========================================  ========  =======
Setting                  Radius  Reduction by scheme 0 to 5 (dB)             Least on  At the
                                                                             a symbol  clip
=======================  ======  ==========================================  ========  =======
reset (mu_shift 2,       0.997   0.92  0.90  0.95  1.00  0.91  1.00          +0.06     0
STEP 0)
mu_shift 0, STEP 0       0.989   1.69  1.67  1.74  1.83  1.67  1.82          +0.42     0
s_outer 10, s_inner 7    0.897   5.27  5.23  5.38  5.51  5.15  5.41          +3.41     0
s_outer 9, s_inner 7     0.865   5.40  5.39  5.48  5.54  5.31  5.49          +3.99     0
s_outer 10, s_inner 6    0.863   5.67  5.64  5.76  5.83  5.55  5.73          +4.04     0
s_outer 9, s_inner 6     1.414   -12.79 -12.85 -12.78 -12.81 -12.50 -12.91   -17.49    90
=======================  ======  ==========================================  ========  =======

The recommended setting for the model's table is s_outer = 10 with
s_inner = 7. Every scheme then loses more than 5 dB, and no symbol ends
worse than with zero weights. It lies one power of two inside the stable
range on each pair: doubling either step alone, (9, 7) or (10, 6), still
converges, and doubling both, (9, 6), diverges. An exact solve reaches about
8.3 dB.

A diverging setting grows the fastest mode by about 1.4 an iteration, about
5.7 times by the sixth update, so the weights grow toward the clip and the
sidelobes end about 13 dB above those with zero weights. Only a small CLIP
holds the weights there: at CLIP 512 the same setting leaves 598 of the 600
symbols' weights at the clip and the mean power 0.2 to 0.8 dB below that
with zero weights, while single symbols end up to 7.4 dB above it. The block does not
check the setting. The table is written by software, so the stable range
follows the table. The model's sidelobe command prints the radius for a
table and a setting (``--kernel``, ``--s-outer``, ``--s-inner``,
``--radius-only``).

These are the specification's own choices: six iterations and steps that
are powers of two. A seventh iteration would add 8 p + 5 cycles and one
more update of 8 cycles, 45 cycles at L = 10, and take a symbol from 446 to
491 cycles, over the limit of 460 (Lanes and schedule). A full 2 x 2
preconditioner on each side, the inverse of N, reaches the exact solve in
one or two iterations, but it needs a complex multiply by programmed
coefficients inside the 8-cycle update loop, where the per-pair shifts need
only a shifter that picks its amount by pair. It was not taken.

Lanes and schedule
~~~~~~~~~~~~~~~~~~

The solver has L lanes, the sizing parameter (3 to 10). Lane l owns the
points m with m mod L = l, at most p = ceil(36 / L) of them. Each lane is a
pipelined 12 x 14-bit complex multiply-accumulate beside its own copy of the
kernel table. Per symbol a lane forms a(m) for its points in 46 p cycles.
Each iteration then forms r(m) in 4 p cycles and its part of G(k) in 4 p
cycles, and waits 5 cycles for the multiply-accumulate pipeline to drain.
The lane sums of G(k) are reduced over all lanes, and the update, clip and
broadcast of w(k) take 8 cycles from the last lane sum to the broadcast
register. The next symbol's table reads start during the last iteration's
reduction. A symbol therefore takes 46 p + 6 (8 p + 5) + 5 x 8 cycles.

======  ====  ====  ====  ====  ====  ====  ====  ====
L       3     4     5     6     7     8     9     10
======  ====  ====  ====  ====  ====  ====  ====  ====
p       12    9     8     6     6     5     4     4
cycles  1198  916   822   634   634   540   446   446
limit   1536  1152  921   768   658   576   512   460
======  ====  ====  ====  ====  ====  ====  ====  ====

The limit row is 4,608 / L, rounded down. The block is built with L = 10,
the largest permitted value, because trial synthesis of the whole design gave
65,601 logic cells at L = 8, 68,504 at L = 9 and 72,017 at L = 10, and L = 10
comes nearest the block's size of about 80,000 cells. A symbol then takes 446 cycles against a
limit of 460, a margin of 3.2%. The chosen L is given by CAPABILITY.lanes. Every other stage is built with margin over this rate, so
with ``m_axis_tready`` held high and frames waiting, a symbol starts on
``m_axis_`` every ``cycles`` core cycles.

IFFT
----

The IFFT is a 64-point radix-2^2 single-delay-feedback pipeline in
decimation in time. It reads the subcarrier buffer at addresses 0 to 63 in
order, so its input x(a) is the entry of bin bitrev6(a), with the four
cancellation-carrier bins replaced by w(0) to w(3) (bins 39, 40, 24 and 25).
It computes, in 16-bit signed I and Q:

::

    for p in 0, 1, 2:
        M = 4^p, B = 4 M
        if p > 0: for each block base, quarter q (0..3), k (0..M-1):
            x(base + q M + k) = twiddle(x(base + q M + k), B, rev2(q) k)
        for each block base, k (0..M-1):
            butterfly(base + k, base + M + k)
            butterfly(base + 2M + k, base + 3M + k)
        for each block base, k (0..M-1):
            butterfly(base + k, base + 2M + k)
            x(base + 3M + k) = j x(base + 3M + k)      (I, Q) -> (-Q, I)
            butterfly(base + M + k, base + 3M + k)

``butterfly(i, j)`` sets x(i) = (x(i) + x(j) + 1) >> 1 and x(j) = (x(i) -
x(j) + 1) >> 1, from the old values, for I and Q. ``rev2`` reverses two
bits (0, 2, 1, 3). ``twiddle(v, B, e)`` multiplies by the coefficient (c, s)
= (round(1024 cos(2 pi e / B)), round(1024 sin(2 pi e / B))):
I = (vI c - vQ s + 512) >> 10 and Q = (vI s + vQ c + 512) >> 10. The output
x(0) to x(63) is the time-domain symbol in natural order, scaled by 1/64.
The input is 14 bits and each twiddle stage can grow a value by at most a
factor of the square root of 2, so 16 bits cannot overflow. The samples are
then saturated to 12 bits: y(t) = sat12(x(t)), -2048 .. 2047.

Cyclic prefix and window
------------------------

A symbol leaves as 75 samples u = 0 to 74, with v(u) = y((u + 53) mod 64).
The window coefficients for t = 0 to 7 are wr(t) = round(1024 (1 - cos(pi
(t + 0.5) / 8)) / 2), that is 10, 86, 228, 412, 612, 796, 938 and 1014, and
wf(t) = 1024 - wr(t).

- For u below 8: out(u) = sat12(((v(u) wr(u) + 512) >> 10) + T(u)).
- For u of 8 or more: out(u) = v(u).
- The symbol's tail is T'(t) = (y(t) wf(t) + 512) >> 10, for t = 0 to 7.

T is the tail of the previous symbol of the same frame. For a frame's first
symbol T is the tail stored for the frame's channel, or zero if none is
valid. The tail of a frame's last symbol is stored for its channel in the
tail memory (8 samples of 24 bits, sample t in bits 24t + 23 .. 24t, Q in
the upper 12), and the channel's tail-valid bit is set. ``core_rst_n``
clears all 256 valid bits.

When a frame of channel c follows directly after a frame of the same
channel, its first symbol uses the tail that the previous frame just wrote,
whatever the order of the memory accesses. A frame always uses the most
recent tail of its channel.

Frame latency
-------------

The frame latency is counted in core cycles, from the first ``core_clk``
rising edge after the ``s_axis_`` handshake of a frame's first beat to the
first ``m_axis_`` cycle with ``tvalid`` for that frame. It is defined for an
idle block, CONTROL.enable set, ``m_axis_tready`` high, and the reference
frame: scheme 5 (1,024 bytes), channel 0, sent without gaps, with its first
beat at a ``mac_clk`` rising edge that coincides with a ``core_clk`` rising
edge (the clocks realign every 20 ns, 27 core and 20 MAC cycles).

With L = 10 the frame latency is 9,853 core cycles. It was set when L was
fixed after trial synthesis, and it does not change after that. The first
beat's handshake passes the FIFO's synchronizers, so at other phases of
``mac_clk`` the figure is 9,853 or 9,854 (20 phases over one MAC period were
measured), and at the reference phase a synchronizer that resolves late adds
one cycle (9,854, which the testbench accepts only with its late-synchronizer
model). Most of it is the encoding of the whole frame, one information
bit a cycle, before its first symbol is mapped.

Throughput
----------

With frames waiting and ``m_axis_tready`` high, one symbol leaves every
46 p + 6 (8 p + 5) + 40 core cycles (see the schedule table), and the
testbench reports the mean as ``FIGURE symbol_cycles``.

RTL freeze
----------

The RTL is frozen at commit db75339, the last commit that changed the logic
of rtl/. After the freeze an RTL change needs a reason from a report, a review
or a failing test. Later commits changed only code that synthesis does not
read (assertions that wait for their domain's reset, and a simulation option
of the synchronizer), and the synthesized netlist stays byte for byte the
same.

Release 1.2 changed the payload FIFO after the freeze, for the failing
short-reset test. Each side holds its reset for 15 cycles after it ends
(microarchitecture, Ingress). Its layout change was made in metal on the
spare cells below. The sources now hold the change, and the layouts of
releases 1.1 and 1.2 are rebuilt from the commit that signed off 1.2.

Release 1.3 changes the SRAM wrappers after the freeze. Each wrapper clocks
its macro through a clock gate of its own, enabled by the registered request
that drives the macro's ``ce_in``, so a macro gets a clock edge only in a
cycle in which it is read or written. The gate's test enable is ``scan_en``.
The address and write-data registers at the macro's pins load only with a
request. Nothing changes at the ports or in the registers. The read latency
of every store, the schedule and the frame latency stay as they are (Lanes
and schedule, Frame latency).

The change rests on sign-off's power check of release 1.2, in which every
macro is clocked on every cycle, whether it is accessed or not. On the
testbench's workload at TT the block drew 199.98 mW: 158.39 mW in macros,
8.82 mW in the clock tree, 21.56 mW in sequential and 11.22 mW in
combinational cells. Leakage was 3.30 mW, internal power 114.90 mW and
switching 13.78 mW. Of the macro class, 68.0 mW is the memories' allowance
for the drop analysis and the rest their Liberty power, most of it internal
power at the clock pins. The Liberty view charges 2.69 pJ for every cycle
with no condition on ``ce_in``, 3.632 mW a macro at 1.35 GHz, so the 24
macros spend 87.19 mW at their clock pins:

===========  ======  =================
Group        Macros  Clock pins (mW)
===========  ======  =================
payload      2       7.26
interleaver  4       14.53
lanes        10      36.33
tails        6       21.79
subcarrier   2       7.27
===========  ======  =================

The first full pass routed the frozen RTL in a core of 215.46 x 153.90 um,
at 65.1% utilization measured on the final layout (21,582 um2 of cells,
buffers, clock tree, taps and macros, fill excluded). The outline that gives
66% at 1.4:1 is therefore a core of 213.948 x 152.82 um (3,962 sites by 566
rows, 32,695 um2). The die around it is 1.4:1 as well, 219.996 x 157.14 um
(34,570 um2), with margins of 3.024 um at the west and east edges and
2.16 um at the south and north. The layout routed in this outline measures
65.7% on the final layout, and 66.0% with the spare cells of release 1.1.

Release 1.3 sizes the outline again from its own first routed pass, at 1.2's
outline: 13,495 um2 of cells (spares, buffers, clock tree and taps in) and
7,900 um2 of macros give 66% in a core of 213.03 x 152.28 um (3,945 sites by
564 rows, 32,441 um2), in a die of 219.186 x 156.6 um (34,325 um2) with
margins of 3.078 um at the west and east edges and 2.16 um at the south and
north. The die is 1.4:1 to within one site.

Release 1.4 changes the solver and the register block after the freeze.
Each pair of cancellation carriers gets a step shift of its own from the
new STEP register (Fixed-point iteration, and the interface description's
register map), and ID reads version 2. The reason is the convergence
figures above: one power-of-two step for carriers whose gains differ
eightfold reduces the sidelobe power by only 1.0 dB at the reset setting
and 1.7 dB at the best mu_shift, where per-pair shifts reach 5.2 to 5.5 dB
with the model's table. At STEP's reset value the block gives release 1.3's
samples exactly. The schedule, the update's 8 cycles and the frame latency
are unchanged.

The frame latency set by this specification is 9,853 core cycles at L = 10
(Frame latency).

Spare cells
-----------

From release 1.1 the layout carries spare cells for metal-only changes. They are about 1% of the standard-cell
area, counted in the utilization, which stays at 66% within half a
percentage point. They stand in clusters, each of two scan flip-flops of the
design's type and one each of NAND2, NOR2, AND2, OR2, XOR2, AOI22 and OAI22,
two inverters and a buffer of drive 2 to 4, all LVT, with every input on a
tie-low cell of the cluster and every output open. Every placed flip-flop
lies within 20 um of a cluster's centre, and the grid is denser around the
ingress, the register block and the frame controller. No spare lies in a
macro's halo. Spare flip-flops are on no scan chain. The derivation and the
checks are in the spare cells description.
