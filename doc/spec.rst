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
synchronous reset or none. On the core side the register block's core part,
the solver and the subcarrier buffer, which serve the AXI4-Lite slave, take it
two ``core_clk`` edges, one ``axil_clk`` cycle, late (``fltx_reset_delay``),
so that the slave, whose readies follow the undelayed reset, takes no request
while the logic that serves it is in reset. Frame control, the mapper and the
IFFT, which hand them banks and samples, enter reset with the rest of the core
and leave it with them, so that a pulse too short for the two resets to
overlap cannot leave a bank handed over half way. ``core_rst_n`` also has a
reset synchronizer on ``mac_clk``, through which the payload FIFO's write side
sees the core reset, and one on ``core_clk`` with a single release flip-flop,
which marks each fall of the pin for the FIFO's read side. In ``test_mode``
the functional reset of each domain is taken straight from its port, so the
tester controls it.

Each reset pin must be held low across at least four rising edges of its own
clock, with all three clocks running. A pulse of at least 4.0 ns on
``mac_rst_n``, 3.0 ns on ``core_rst_n`` or 6.0 ns on ``axil_rst_n`` always
spans them. The minimum comes from the ports, not from the payload FIFO. The
functional reset acts from the third edge after the pin falls, the fourth when
the synchronizer resolves late (the fifth and sixth for the three delayed core
units), and the ports answer it within the bounds of the interface description
(Reset of each domain). A neighbour that shares the pin may resume as soon as
it rises, and the ports must have answered before its first transfer. With a
pin low across only two ``mac_clk`` edges, a MAC that leaves its reset can
hand over a beat at the edge where the block's own reset first acts, and the
beat is lost. An AXI4-Lite master released after fewer than four ``axil_clk``
edges can take a response to a request from before its reset. The testbench's
``reset_axil`` run holds a read and a write response, untaken, through a pulse
of the minimum, and the master's next request gets its own answer; with a
pulse of 2.5 ns the read takes the old answer. The register block also needs
the core reset for at least two ``core_clk`` cycles, so that its AXI4-Lite
side, which samples it on every second ``core_clk`` edge, sees it. A pin low
across one edge gives that. A pulse between two edges may clear only one of
the two reset flip-flops and give a single cycle. The payload FIFO needs no
minimum, because it holds each side's reset for 15 cycles of that side's clock
after the reset ends, longer than its stop and clear handshake takes
(microarchitecture, Ingress). What a reset of each domain alone does at the
ports is given in the interface description (Reset of each domain).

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
scheme, with the model's table and CLIP 4096, as the model's sidelobe
command prints it. Each scheme is measured over the 52 data symbols of 20
frames built from random payload bytes (seed 1) through the frame path of
the block: coding, fill, interleaver and mapping. The last column but one
is the least reduction of any single symbol of the 6,240, and the last the
symbols whose weights reach the clip.

=======================  ======  ==========================================  ========  =======
Setting                  Radius  Reduction by scheme 0 to 5 (dB)             Least on  At the
                                                                             a symbol  clip
=======================  ======  ==========================================  ========  =======
reset (mu_shift 2,       0.997   0.93  0.93  0.95  0.95  0.93  0.43          +0.04     0
STEP 0)
mu_shift 0, STEP 0       0.989   1.72  1.72  1.76  1.75  1.71  0.91          +0.35     0
s_outer 10, s_inner 7    0.897   5.36  5.33  5.37  5.42  5.31  4.18          +2.30     0
s_outer 9, s_inner 7     0.865   5.46  5.44  5.46  5.50  5.43  4.76          +2.46     0
s_outer 10, s_inner 6    0.863   5.74  5.72  5.74  5.80  5.70  4.89          +2.45     0
s_outer 9, s_inner 6     1.414   -12.96 -12.94 -12.80 -12.77 -12.68 -8.83    -18.13    872
=======================  ======  ==========================================  ========  =======

The recommended setting for the model's table is s_outer = 10 with
s_inner = 7. It lies one power of two inside the stable range on each pair:
doubling either step alone, (9, 7) or (10, 6), still converges, and
doubling both, (9, 6), diverges. Schemes 0 to 4 then lose 5.31 to 5.42 dB,
scheme 5 loses 4.18 dB, and no symbol ends worse than with zero weights.
The target of at least 5.0 dB a scheme is missed on scheme 5, and the miss
is listed as open.

Scheme 5 codes 11,784 bits into a frame capacity of 13,104. The 1,320 zero
bits of the fill land, through the helical interleaver, on bits 227 to 251
of every data symbol (and bit 226 of some), so carriers 19, 20, 22 and 23
carry (-7, -7) x 316 in every data symbol of every scheme 5 frame, beside
the upper cancellation carriers. That fixed energy raises the sidelobe
power with zero weights by 3.6 dB over the other schemes, and six
iterations remove less of it. No stable setting reaches 5.0 dB on scheme 5
(the best is (10, 6) at 4.89 dB). With the recommended setting, seven
iterations would give 4.60 dB and eight 4.98 dB (the sidelobe command's
``--iterations``), and the exact solve (``--exact``, least squares, rounded
weights) 8.14 to 8.31 dB on schemes 0 to 4 and 6.93 dB on scheme 5, where
482 symbols' weights reach CLIP 4096 (7.00 dB at CLIP 8191).

A diverging setting grows the fastest mode by about 1.4 an iteration, about
5.7 times by the sixth update, so the weights grow toward the clip and the
sidelobes end 12.7 to 13.0 dB above those with zero weights on schemes 0
to 4 (8.8 dB on scheme 5). Only a small CLIP holds the weights there: at
CLIP 512 the same setting leaves 6,227 of the 6,240 symbols' weights at the
clip and the mean power 0.4 to 1.1 dB below that with zero weights, while
single symbols end up to 8.6 dB above it. The block does not check the
setting. The table is written by software, so the stable range follows
the table. The model's sidelobe command prints the radius for a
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

The frame latency is the number of ``core_clk`` periods from the first
``core_clk`` rising edge strictly after the ``s_axis_`` handshake of a
frame's first beat to the ``core_clk`` rising edge at which
``m_axis_tvalid`` is first registered high for that frame. A testbench that
samples ``tvalid`` at the edges sees it high one edge later and subtracts
one. The latency is defined for an idle block, CONTROL.enable set,
``m_axis_tready`` high, and the reference frame: scheme 5 (1,024 bytes),
channel 0, sent without gaps, with its first beat at a ``mac_clk`` rising
edge that coincides with a ``core_clk`` rising edge (the clocks realign
every 20 ns, 27 core and 20 MAC cycles).

With L = 10 the frame latency is 9,853 core cycles (10,603 at L = 3). It was
set when L was fixed after trial synthesis, and it does not change after
that. The first beat's handshake passes the FIFO's synchronizers, so at
other phases of ``mac_clk`` the figure is 9,853 or 9,854 (20 phases over one
MAC period were measured), and at the reference phase a synchronizer that
resolves late adds one cycle (9,854, which the testbench accepts only with
its late-synchronizer model). Most of it is the encoding of the whole frame,
one information bit a cycle, before its first symbol is mapped.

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

Release 1.7 changes the core reset of the register block's core part, the
solver and the subcarrier buffer after the freeze, which take it two
``core_clk`` edges late, and of frame control, the mapper and the IFFT,
which leave it with them (Clocks, resets and modes). The AXI4-Lite slave
then takes no request while the logic that serves it is in reset. The
ports' reset bounds, the schedule, the read latencies and the frame latency
stay as they are.

Release 1.6 changes the payload FIFO, the egress and the window after the
freeze, for two failing tests of the testbench. A core reset no longer
clears the FIFO's write pointer. The write side stops on its own view of
``core_rst_n`` and keeps every beat taken after the pin fell, and the read
side restarts at the first of them (microarchitecture, Ingress). STATUS.sent
and FRAMES_OUT now count the ``m_axis_`` handshake of a frame's last sample,
which the egress reports, in place of the window's handover to the egress.
The schedule, the read latencies and the frame latency stay as they are.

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

The outline was frozen with the RTL, sized from the first routed pass of
that RTL, and release 1.3 sized it again from its own first routed pass
(Floorplan, Outline).

Release 1.4 changes the solver and the register block after the freeze.
Each pair of cancellation carriers gets a step shift of its own from the
new STEP register (Fixed-point iteration, and the interface description's
register map), and ID reads version 2. The reason is the convergence
figures above: one power-of-two step for carriers whose gains differ
eightfold reduces the sidelobe power by only 0.4 to 1.0 dB at the reset
setting and 0.9 to 1.8 dB at the best mu_shift, where per-pair shifts reach
4.2 to 5.4 dB with the model's table. At STEP's reset value the block gives release 1.3's
samples exactly. The schedule, the update's 8 cycles and the frame latency
are unchanged.

The frame latency set by this specification is 9,853 core cycles at L = 10
(Frame latency).

Floorplan
---------

The block is one flat layout whose data flows from west to east. Payload
enters at the west edge, the samples leave at the east edge, and the
registers are loaded from the north edge. The standard cells stand in rows.
The payload and interleaver macros stand in two columns of three at the
core's west edge, and the tail macros in two columns of three at its east
edge. Between them lies the lane field. Its ten kernel tables stand in a
north and a south row, and each lane stands in the rows in front of its own
table's pins. The reduction tree and the weight update stand in the middle
of the central band, and the two 64x28 macros in the band at the field's
east end.

Figures of the layout in this section are measured on the final layout of
release 1.7, run main at commit ef271a1 (record 021). Release 1.7 lays out a
new netlist with release 1.5's floorplan, macro plan, pins, grid and flow
settings, and its final ECO also sizes up the register clock gates behind
which the clock arrives late (Clock structure, Skew). Where a figure of
release 1.6 is given for comparison, it is from the final layout of run main
at commit b01fda1 (record 019, "release 1.6, beats kept after a core reset
and STATUS.sent at the handshake"). A figure of release 1.5 is from the
final layout of run main at commit 48f18b0 (record 018, "release 1.5, the
lane field sized to the solver"), and a figure of release 1.4 is from the
final layout of run main at commit 23ec702 (record 016). The figure and the
tables of macros, zones, lanes, units and pins are written from the final
DEF by ``make floorplan-doc``, which also reports whether the copies kept
here still match the layout. Coordinates are in um from the lower left
corner of the die.

.. figure:: floorplan.svg
   :width: 100%

   The final layout of release 1.7. Each 2 um square takes the colour of the
   unit with the most cell area in it, and a square with less than 15% cell
   area stays white. Macros are outlined, with a heavy line on the edge that
   carries their pins. Dashed lines outline the lanes' regions of global
   placement (Lane regions). The bars along the die's edges span the pins of
   each interface.

Outline
~~~~~~~

===================  ==========================================================
Item                 Value
===================  ==========================================================
site and row         0.054 x 0.27 um (``asap7sc7p5t``)
core                 213.03 x 152.28 um, 3,945 sites by 564 rows (32,440 um2),
                     lower left corner at (3.078, 2.16)
die                  219.186 x 156.6 um (34,325 um2), aspect 1.3997
margins              3.078 um west and east, 2.16 um south and north
utilization          66% of the core within 0.5 percentage points, on the
                     final layout
macro halo           2 um
channels             14 um of rows between the halos of the tail columns,
                     18 um between the west columns and 24 um between
                     facing kernel tables (the lane channel)
placement density    0.72
===================  ==========================================================

Utilization counts the standard cells (buffers, clock tree, taps and spares
included, fill excluded) and the macros over the core, on the final routed
layout. The project's floorplan check holds the utilization, the die to
1.4:1 within one site, the halos, the channels, the macro orientations and
the pins on the placed and on the final layout.

The core was sized from the first routed pass of release 1.3, which was laid
out in the outline of release 1.2 and held 13,495 um2 of cells and 7,900 um2
of macros. At 66% these need 21,395 / 0.66 = 32,417 um2, which at 1.4:1 on
the grid of sites and rows is a core of 213.03 x 152.28 um. The south and
north margins are eight rows. The west and east margins are widened to 3.078
um, so that the die, which is what the chip sees, is 1.4:1 within one site.
Releases 1.5 to 1.7 keep this die, core and rows. The final layout of
release 1.7 measures 66.4%, with 13,631 um2 of cells and 7,900 um2 of macros
(release 1.6: 66.2%, with 13,562 um2 of cells). Releases 1.0 to 1.2 had a
core of 213.948 x 152.82 um (3,962 sites by 566 rows), sized in the same way
from the first routed pass of the frozen RTL.

Macros face each other in pairs across a channel of standard-cell rows, and
neighbouring pairs stand back to back. A channel holds at least 14 um of
rows between two 2 um halos, and the floorplan check fails a narrower one.
A row piece under 14 um beside a macro gets no tap, so the tap step removes
such pieces, and the floorplan check fails any that remain. Back-to-back
macros abut exactly, and stacked macros stand 0.096 um (two M4 tracks)
apart, because a narrower gap between their obstructions breaks the
wide-metal spacing on M1 to M4 (run record 005, "first detailed route and
the macro spacing").

The north row of tables stands against the core's north edge (y = 112.44
to 154.44) and the south row on its south edge (y = 2.16 to 44.16), so the
central band between them is 68.28 um high. The two column groups are
centred in the core's height. The rows hold 21,709 um2 in all.

Global placement holds each bin of the rows to a cell density of 0.72. The
limit lets the placer gather the closely connected logic of the lanes and
the IFFT above the mean density, and it leaves about 28% of each bin for
the cells that the later steps add beside it. On the final layout the cells
fill 62.8% of the rows.

Row budget
~~~~~~~~~~

The macro plan is derived from a budget of rows by zone. The core is split
in x at the west edge of the first kernel table and at the east edge of the
easternmost lane region, and each zone's rows are set against the cell area
of the units that must stand in it, at the placement density.

- Lane field. It holds the ten lanes, the reduction tree, the solver's
  sequencer, update and clip, the subcarrier buffer, the register block
  (the AXI4-Lite pins lie wholly over the field) and the mapper. With the
  two 64x28 macros and their halos and the taps, that is about 11,300 um2
  of rows.
- East zone. The IFFT, the window and the egress keep at least about
  5,000 um2 of rows, since their cells need 4,730 um2 at the placement
  density.
- West zone. The ingress, the payload, the encoders, the interleaver and
  the frame controller keep their rows at no more than the placement
  density.

Release 1.4 fails this budget. Split by the same rule, its final layout
gives the field (x = 62.4 to 154.5) 9,153 um2 of rows for 11,033 um2
needed, while the west zone has 6,289 um2 for 1,630 um2 of its own units.
Moving the payload and interleaver macros out of the rows into the west
columns gives the field the west zone's spare rows. On the final layout of
release 1.7:

.. include:: floorplan_zones.inc

The placed cell area counts every cell, the clock tree, hold buffers,
spares and taps included, in the zone that holds its centre. The field
holds 12,067 um2 of rows against the 11,077 um2 that its units need, and
no zone is filled beyond 66.7%.

Macro plan
~~~~~~~~~~

Both shapes have their pins on M4 along one vertical edge and obstruct M1 to
M4 only, so wires on M5 to M7 cross them. The table gives each macro's
orientation with its DEF name in parentheses. Only R0, MX, MY and R180 are
used, so no macro is rotated by 90 degrees. The last column counts the
flip-flops of the macro's wrapper (address, write data, read data and
control registers) that stand in the channel rows facing its pins, along
its height.

.. include:: floorplan_macros.inc

- Payload. The two banks stand in the middle of the west columns, bank 0
  in the outer column against the core's west edge with its pins east and
  bank 1 in the inner column with its pins west, face to face across the
  18 um west channel. The ingress writes one word a cycle into one bank
  while the RS encoder reads the other, and both work from that channel.
- Interleaver. Bank 0's halves (``lo`` below, ``hi`` above) stand below
  and above payload bank 0 in the outer column, and bank 1's halves around
  payload bank 1 in the inner column, so every interleaver macro faces the
  same channel. The convolutional encoder that writes them and the mapper's
  reads work from it, and 69 to 76 of each wrapper's 76 flip-flops stand in
  it. The west pins (y = 47.0 to 109.6) cross the outer column on M6.
- Kernel tables. The tables start at x = 41.948, abutting the inner
  column's back edge. They stand in pairs face to face across a 24 um lane
  channel (28.15 um between facing edges), and back-to-back pairs abut.
  From west to east the north row holds tables 0 and 1, 2 and 3, and 4, and
  the south row tables 8 and 9, 6 and 7, and 5. The lanes of each
  first-level pair of the reduction tree, (0, 1), (2, 3), (6, 7) and
  (8, 9), thus face each other across one channel, and lanes 4 and 5 stand
  at the east end of the field, across the band from each other. Tables 4
  and 5 face east into half a lane channel. Each table's address pins are
  at the band's end of the macro and its read data pins at the die's end,
  and 36 to 46 of each wrapper's 59 flip-flops stand in the channel rows at
  its pins.
- Subcarrier pair. The two 64x28 macros are stacked in the band at the
  east end of the lane field, with their pins west. The subcarrier
  buffer's cells stand east of them, toward the IFFT.
- Tails. The six tail macros form two columns of three, face to face
  across the window's channel, with the eastern column against the core's
  east edge. The window's tail registers and the egress stand in that
  channel, and the ``m_axis_`` pins cross the eastern column on M6.

The other candidate kept the payload and interleaver macros in the rows.
Each payload bank stood at the west edge facing the first interleaver macro
across a 14 um channel, the second interleaver macro stood back to back
with it and faced a table, and each row held five tables in pairs across an
18 um lane channel. In release 1.5 both plans were placed on release 1.4's
netlist and judged before any route:

==============================================  ====================  ====================
At placement                                    Columns (chosen)      Rows
==============================================  ====================  ====================
lane centres from their tables (um)             15.0 to 16.5          15.4 to 17.2
lane cell area in its region                    97.9 to 99.8%         96.4 to 99.1%
lane field rows, and needed at 0.72 (um2)       12,067, 10,954        9,954, 11,046
west and east zone rows (um2)                   3,165, 6,477          5,528, 6,187
lane regions placed above 0.72                  none                  9 of 10
global-route resources used, overflow           14.29%, 0             14.74%, 0
worst setup, ``core_clk`` at SS, ideal clocks   +16.7 ps              +21.9 ps
update loop, reduction levels                   +38.1 to +63.3 ps     +45.5 to +79.0 ps
update loop, step                               +36.0 ps              +71.0 ps
update loop, broadcast register                 +108.2 ps over 58 um  +113.4 ps over 105 um
==============================================  ====================  ====================

The rows plan was not taken, for three reasons. Its field cannot reach the
rows that the solver needs without taking the IFFT and window below about
5,000 um2 of rows, because the payload and interleaver take 59 um of each
row and each 1 um of lane channel costs 3 um of row width there (2.5 um in
the columns plan). Its lanes stood above the placement density, since the
placer raised the density in 9 of its 10 lane regions. Its congestion map
is hotter along the middle of the band. The worst setup path of both plans
lies inside the IFFT's twiddle logic, away from the lane field. The step's
endpoints stand within 10 um of each other in both plans, so its slack
differs by logic, not by distance. Release 1.4 read +38.5 to +56.9 ps on the reduction levels
and +107.2 ps on the broadcast register (over 49 um) at the same stage, so
the columns plan keeps the update loop of 8 cycles without a change to the
RTL.

Lane regions
~~~~~~~~~~~~

Each lane is placed by a region in front of its own table. The lane's group
is its named cells (registers, clock gates and its table's wrapper) and the
gates named by number that belong to it by the rule of the unit table (Unit
placement), so that the group holds the whole lane, 3,733 to 4,005 cells.
Its region has two parts:

- the lane's side of its table's channel, from the halo to the channel's
  midpoint, or half a lane channel (12 um) where no macro faces the table,
  over the table's height. In the north row this part stops 4 um below the
  core's north edge (``LANE_STRIP``), so that a strip of rows stays free
  under the AXI4-Lite pins.
- the band rows in front of the table and that half channel, 22 um deep
  (``LANE_DEPTH``).

Global placement keeps each group inside its region. The regions exist for global placement
only and are removed right after it, before scan stitching, the spares, the
clock tree, repair and the hold buffers, so that none of these is shut out
of the field. The groups and regions are built by ``scripts/lane_field.py``
from the DEF ahead of global placement (``5_lanes``), and the same code
writes the lanes table and serves the floorplan check.

.. include:: floorplan_lanes.inc

The distance is from the lane's centre to the midpoint of its table's pin
edge, and the share counts the cell area whose centres stand in the lane's
region. Every lane's centre must be within 30 um of that midpoint
(``LANE_DISTANCE_LIMIT``), with at least 90% of its cell area in its region
(``LANE_SHARE_LIMIT``). The floorplan check holds both on the final DEF
(``make final-layout``, and ``make lane-check`` in CI's layout track) and
fails otherwise. It fails on release 1.4's final DEF with 14 failures,
lane 4's centre standing 111.2 um from its table with 1.6% of its cell
area in its region.

Unit placement
~~~~~~~~~~~~~~

The table gives, for each unit of the hierarchy (microarchitecture,
Hierarchy and instance names), the standard cells it holds on the final
layout, the box that holds all of them, their centre and their spread, which
is the root mean square distance of the cells' centres from the unit's
centre. Registers, clock gates and the wrappers' cells carry their unit's
name. Gates and repair buffers are named by number, and each is counted with
the unit to which most of the named cells that it drives belong, or failing
that the cells that drive it. The solver's lanes and its reduction tree are
counted apart. The clock tree, the hold buffers, the spare cells and the
taps and end caps carry no unit name and have a row each, and fill is left
out. The cells of no unit are ties of constant outputs. Without the taps
and end caps the layout holds 79,472 cells.

.. include:: floorplan_units.inc

Along the data flow, the ingress, the payload and the RS encoder stand in
the west channel between the two columns, with the RS encoder and about half
of the payload's cells at the channel's south end, beside the lower
interleaver macros. The convolutional encoder and the interleaver spread
along the channel to the pins of the four interleaver macros. The mapper
stands in two parts, a smaller one from the west channel to the field's west
end and a larger one in the band east of the subcarrier macros. The frame
controller stands in three groups of similar size, all at the height of the
band's north half: in that channel, at the field's west end and between
x = 150 and 160. The lanes stand in front of their tables (Lane regions), and
the reduction tree and the solver's sequencer, update and clip stand between
the north and south lanes in the middle of the band. The subcarrier buffer
stands east of its two macros. The IFFT fills the south of the east zone and
the rows between the field and the tail columns, and the window its north
and the window's channel. The egress stands in that channel by the east
pins. Most of the register block's AXI4-Lite registers stand along the north
edge, under the AXI4-Lite pins and, for the read data, west of them, but the
solver settings (SOLVER, CLIP and STEP) stand in the middle of the band by
the solver's update. Of its core-side registers, the frame counters and the
read data stand along the north edge, from above the west columns to the
middle of the field, and the table load registers toward the field's east
end. A few far cells can stretch a unit's box well past its centre, so the
spread is the better measure of where a unit stands.

Pins
~~~~

Every signal pin stands where release 1.4 placed it. ``flow/pin_places.txt``
gives each pin's layer, centre and size, written by
``scripts/pin_places.py`` from release 1.4's final DEF, so the block's
abstract and the hub's wiring to it stay as they were. Each interface has
its pins on one edge, within the middle 40% of it, clear of the corners.
Pins on the west and east edges are on M6, and those on the north and south
edges alternate between M5 and M7, the layers that run at right angles to
their edge. Every signal pin is on M5 to M7, above the macros' obstructions,
and the supply pins are the M9 straps. Within its span release 1.4 ordered
the pins by wire length, not by bit index. Pins that nothing reads or that
carry a constant (``s_axil_wdata[31:24]``, the ``prot`` inputs,
``s_axil_bresp[0]``) mostly stand at the ends of the span. The abstract
(integration notes, Views) gives each pin's place and layer.

.. include:: floorplan_pins.inc

Each port's register stands next to its pin (interface description), and
each edge follows from where that register stands and from its budget. The
outside delays are given in the integration notes (Port timing).

- West. The MAC abuts the west edge. The outside delay and the setup
  uncertainty leave 528 ps of the ``mac_clk`` period, less setup, from the
  pin to the input register. The wires from the pins cross the outer
  column on M6 to the ingress's input registers in the west channel.
- East. The fronthaul framer takes the samples. After the outside delay and
  the uncertainty the egress has 388.7 ps from its output registers to the
  pins. The registers stand in the window's channel, and the wires to the
  pins cross the eastern tail column on M6.
- North. The AXI4-Lite fabric is distant and takes half of the ``axil_clk``
  period each way, which leaves 719.4 ps inside the block after the
  uncertainty. The pins lie over the north row of tables, and the register
  block's AXI4-Lite registers stand in the free strip under them.
- South. The south edge carries no data interface, so it takes the test
  ports, ``core_clk`` and ``core_rst_n``. The core clock enters near the
  middle of the edge.

Power grid
~~~~~~~~~~

The block has one supply, VDD and VSS. Cell rails on M1 and M2 reach straps
on M5 and M6 and a mesh on M7, M8 and M9. The M9 straps run north to south
over the whole core and are the block's supply pins. M8 and M9 carry power
only. Each strap layer carries one VDD and one VSS strap in each pitch, the
VSS strap one width and one spacing past the VDD strap.

=====  ==========  ==========  =====  =======  ==============
Layer  Direction   Use         Width  Spacing  Pitch
                               (um)   (um)     (um)
=====  ==========  ==========  =====  =======  ==============
M1     horizontal  cell rails  0.018           each row
M2     horizontal  cell rails  0.018           each row
M5     vertical    straps      0.12   0.072    5.4
M6     horizontal  straps      0.288  0.096    5.4
M7     vertical    mesh        0.544  0.32     5.4
M8     horizontal  mesh        2.0    1.0      6.0
M9     vertical    mesh, pins  2.0    1.0      6.0
=====  ==========  ==========  =====  =======  ==============

The rails reach M5 through via stacks at each M5 strap, and each pair of
strap layers is joined where its straps cross. The vias from M6 to M7 and
from M8 to M9 are set at a cut pitch of 0.078 and 0.114 um, because the
default via arrays there break the cut spacing rules.

Each macro reaches the grid through a macro grid, which the grid step
chooses by the macro's cell, wherever the macro stands. A 256x32 macro's M4
rails connect to M5 straps of 0.12 um every 1.08 um over the macro, which
the core's M6 straps cross. The 64x28 pair stands stacked in the band,
12 um high in all, where the core's M6 straps did not cross its M5 straps,
so it carries M6 straps of its own every 1.08 um up to the M7 mesh (run
record 006, "first sign-off of the routed layout").

The static drop may be at most 3% of 0.7 V on each rail, with the memories'
allowance added to their Liberty power (fltx memories, Totals), and release
1.3 aimed at 2.5%. The grid was derived on the first routed layout, which
drew 200 mW at TT, by running sign-off's drop analysis on variants of it
(record 006). The first grid, with M8 and M9 straps of 1.6 um every 21.6 um
and twelve feed points a rail, dropped 29.2% on VDD, and 17.9% with fifteen
points. M8 and M9 at 2 um every 6 um brought that to 5.0%, the M5 and M6
straps every 5.4 um to 4.0% and the M7 mesh every 5.4 um to 3.0%. Twenty
feed points a rail, the memories' M5 straps every 1.08 um and the two rails'
feed points set apart brought VDD to 2.3% and VSS to 2.4%.

The final layout of release 1.7, run main, draws 143.3 mW at TT on the
testbench's workload, 68 mW of it the memories' allowance, with a static
drop of 1.34% on VDD (9.38 mV, at a ``core_clk`` tree buffer at (132.84,
110.43) um) and 1.30% on VSS (9.07 mV, at a ``core_clk`` tree buffer at
(97.96, 34.56) um) (record 021). Release 1.6's drew
142.9 mW, with 1.74% on VDD and 1.35% on VSS (record 019, b01fda1).

The drop is analysed with each rail fed at 20 points on its M9 straps,
where the chip's bumps must connect (integration notes, Power, lists them).
The points stand in four rows, at one, three, five and seven eighths of the
die's height. Each rail has five columns a fifth of the die's width apart,
the VDD columns from a twentieth of the width and the VSS columns a tenth of
the width east of them, and each point lies on the nearest strap of its
rail. ``scripts/feed_points.py`` derives them from the final DEF for the
``[power]`` table of the sign-off configuration. The points depend only on
the die and the M9 straps, and on the final DEF of release 1.7 the script
gives the same 20 points a rail as on those of releases 1.4 to 1.6.

Clock structure
---------------

Each of the three clocks is distributed from its port by a buffer tree of
its own, built after detailed placement and before global routing. The
``core_clk`` tree also carries the block's 161 clock gates and, through 24
of them, the memories. The ``axil_clk`` tree is delayed at its root so that
its registers see the edge at the same time as those of ``core_clk``. The
``mac_clk`` tree is tied to neither, because every path between ``mac_clk``
and the other clocks is bounded without clock latency (Clocks, resets and
modes).

Unless another run is named, every measured figure in this section is from
the final layout of release 1.7, run ``main`` (record 021). Skew, insertion
delay and slew are those of the project's clock checks, which read the
router's extraction of that layout in ``func`` with the constraints' 5%
on-chip variation.

Trees
~~~~~

The tree builder takes BUFx12f_ASAP7_75t_L as root and as tree buffer. After
the tree is built, the drivers of the trunk nets that feed the memory clocks
become BUFx24_ASAP7_75t_L, each memory gate gets a BUFx12_ASAP7_75t_L of its
own (and a second one halfway where the gate stands far from its tap, see
Memory clocks), and the ``axil_clk`` root gets its delay buffers. The root
buffer of each tree stands near its port.

==========  =========  ==========  ========  ==========  ====================  ===========
Clock       Registers  Behind a    Memories  Clock       Tree cells            Cells to a
                       clock gate            gates                             register
==========  =========  ==========  ========  ==========  ====================  ===========
core_clk    16,180     7,516       24        101 ICGx1,  740 BUFx12f,          8 or 9
                                             36 ICGx2,   8 BUFx24, 29 BUFx12
                                             24 ICGx8DC
axil_clk    181        none        none      none        26 BUFx12f (11 root   14
                                                         delay)
mac_clk     1,455      none        none      none        62 BUFx12f            4
==========  =========  ==========  ========  ==========  ====================  ===========

The cells to a register count the gate for the 7,516 registers behind the
137 register clock gates, 36 of which the final ECO sized up to ICGx2
(Skew). The builder's report in run ``main`` counts 598 leaf buffers in
``core_clk``, 48 in ``mac_clk`` and 11 in ``axil_clk``, so a leaf drives
about 27, 30 and 16 registers. The 174 spare flip-flops have their clock
pins tied low and are on no tree.

The clock nets are routed on M4 to M7, which the flow sets as the router's
clock layers at every stage from placement on. The router leaves them only
for the short connection down to each clock pin on M2 and M3. Before
routing, the leaf wires are estimated with the RC of M5
(``CLOCK_WIRE_LAYER``) and the trunks by the layers on which they will be
routed. The tree builder gives its trunk nets a non-default rule that keeps
the default width and widens the spacing, to twice the default on M5 to M7
(48 nm against 24 nm on M5, 64 nm against 32 nm on M6 and M7) and to 42 nm
against 24 nm on M4. The final wire of each tree:

==========  ==============  ===============  ======================================
Clock       Trunk nets      Other nets       Other nets by layer (um)
            (spaced rule)
==========  ==============  ===============  ======================================
core_clk    13, 672 um      926, 28,863 um   M2 2,705, M3 7,597, M4 7,404,
            (M6 and M7:                      M5 4,466, M6 4,220, M7 2,471
            601 um)
axil_clk    13, 168 um      14, 565 um       M2 49, M3 70, M4 79, M5 48, M6 237,
                                             M7 81
mac_clk     5, 224 um       58, 1,810 um     M2 564, M3 581, M4 275, M5 170,
                                             M6 153, M7 66
==========  ==============  ===============  ======================================

Skew
~~~~

The skew check holds the registers of every clock within 30 ps of each
other, from the earliest to the latest, at SS, TT and FF
(``CLOCK_SKEW_LIMIT``). A register then lies within 30 ps of the clock's
mean arrival, under sign-off's bound for the port registers (5% of the
period, 37.0 ps for ``core_clk``), whichever registers stand at the ports.
The memories are not counted in the skew. Their arrival is held separately
(Memory clocks).

The tree builder works to a bound of 20 ps (``CTS_MAX_SKEW``). The memory
gates are off the clock net while the tree is built, so the builder sizes
the trunks without them, and the memory buffers that are then hung on eight
trunk nets add their inputs and the short connections to them. The builder
reached 18.3 ps on its own estimate, but before the final ECO the routed
layout read 35.5 ps at SS, because the builder times a register clock gate
(an ICGx1 driving a tree buffer) faster than the routed layout does. The
final ECO therefore sizes up to ICGx2, on sign-off's parasitics, every ICGx1
on the way to a register that sees ``core_clk`` more than 27 ps
(``CLOCK_SKEW_AIM``) after the earliest one, 3 ps inside the limit to leave
room for its own rerouting. It sized 36 gates, and the final layout reads
27.7 ps at SS (release 1.6: 20.4 ps).

Insertion delay is the late arrival of the rising edge at each register's
clock pin:

==========  ======  ========  =========  ========  ========
Clock       Corner  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
==========  ======  ========  =========  ========  ========
core_clk    SS      271.5     286.7      299.2     27.7
core_clk    TT      204.6     218.0      230.6     26.0
core_clk    FF      167.2     179.4      191.9     24.7
axil_clk    SS      285.8     288.3      289.8     4.0
axil_clk    TT      213.5     215.2      216.3     2.8
axil_clk    FF      172.2     173.9      174.8     2.7
mac_clk     SS      122.1     129.2      131.3     9.1
mac_clk     TT      91.0      95.5       97.1      6.1
mac_clk     FF      73.5      76.4       77.9      4.4
==========  ======  ========  =========  ========  ========

The port budgets count from the mean arrival at the port registers, which
the integration notes give for each corner.

Clock-path slew
~~~~~~~~~~~~~~~

The constraints limit the slew on every clock path to 60 ps at every corner
(``set_max_transition -clock_path``), the figure that sign-off allows at TT.
The slew check reads it at every pin of each tree, gates and memory clock
pins included, in both modes at SS, TT and FF, and fails on any pin over the
limit. The largest slew at a register on the tree builder's own estimate was
45.0 ps at SS. The worst slew at SS by pin class on the final layout:

==========  ==========  ==========  ==========  ==========  ==========
Clock       Tree cell   Gate clock  Register    Memory      Worst at
            inputs      inputs      clock pins  clock pins  TT / FF
==========  ==========  ==========  ==========  ==========  ==========
core_clk    52.0 ps     42.0 ps     45.0 ps     33.0 ps     41.0 /
                                                            36.5 ps
axil_clk    36.1 ps     none        24.5 ps     none        28.4 /
                                                            25.3 ps
mac_clk     35.0 ps     none        28.8 ps     none        28.7 /
                                                            26.2 ps
==========  ==========  ==========  ==========  ==========  ==========

The worst clock pin of the block is the input of the leaf buffer
``clkbuf_leaf_20_core_clk`` (BUFx12f). ``shift`` reads the same figures,
since the tree is the same.

Memory clocks
~~~~~~~~~~~~~

Each memory wrapper clocks its macro through its own gate
(``u_clock_gate.u_icg``, an ICGx8DC_ASAP7_75t_L in
``fltx_memory_clock_gate``), enabled by the registered request that drives
``ce_in``, with ``scan_en`` as its test enable. The macro's clock pin is
25 fF. Into it and a short wire at SS, ICGx1 would give about 325 ps of
rise, while ICGx8DC gives about 45 ps rise and 33 ps fall. Detailed
placement puts the gate in the first row past the 2 um halo beside the
macro's clock pin, so the gated net is a few um long and the macro's clock
pin sees 32.5 to 33.0 ps at SS. ``make macro-clocks`` fails unless every
macro's ``clk`` is driven by its own wrapper's gate alone, with the gate on
the ``core_clk`` tree and its test enable on ``scan_en``.

The memories are clocked early against the registers that launch into them,
so that their inputs meet hold without hold buffers. A memory input keeps
its margin at FF without a buffer when the memory's clock is early by

    earliness = 50 ps hold + 8 ps uncertainty + 5 ps margin + OCV - launch

where 50 ps is the macros' Liberty hold, which the constraints do not derate
(they derate only the macros' own delays), OCV is the on-chip variation on
the clock paths that the launching register and the memory do not share, and
the launch path is the clock to output of the register (SDFHx1_ASAP7_75t_L),
the inverter that restores the stored polarity and the wire. The planned
earliness was set from the shortest launch path on sign-off's parasitics of
release 1.3 (47 ps at FF, 88 ps at SS) and about 7 ps of OCV, which gives
50 + 8 + 5 + 7 - 47 = 23 ps at FF (``MACRO_EARLY_FF``). At SS the same terms
give 50 + 8 + 5 + 7 - 88 = -18 ps, and a memory clock may be at most 15 ps
late there (``MACRO_EARLY_SS`` = -15).

The gate's feed is chosen after the tree is built. For each wrapper the flow
starts from the leaf net that clocks most of the wrapper's registers and
moves up the tree one net at a time. At each net a BUFx12 is connected at
the net's pin nearest to the gate, and the first net at which the memory's
inputs meet hold at both corners with 15 ps of slack on the placement
estimate (``MEMORY_HOLD_TARGET``) keeps the buffer. The buffer drives the
wire to the gate, so the trunk net takes no long branch. BUFx12 has half the
input capacitance of BUFx12f (1.16 fF against 2.26 fF), which matters
because up to six memory buffers hang on one trunk net. A trunk net that
feeds memory buffers carries their inputs and short connections on top of
its own sinks, so its driver becomes a BUFx24, which has the input of a
BUFx12f and keeps the net within 60 ps at SS. On the final layout eight
trunk nets are tapped, four to seven stages above the leaf.

A gate that stands more than 60 um from its tap (``MEMORY_CLOCK_REACH``,
measured along x and y) gets a second BUFx12 halfway along the wire
(``memory_clock_repeater_N``), because one BUFx12 cannot drive that much
wire within the slew limit. The payload and interleaver macros stand in the
west columns, far from the trunk nets that can clock them early enough. On
sign-off's parasitics of release 1.5's first pass, the buffer of
``u_interleaver.u_bank0_hi`` drove 133 um to its gate at 71.8 ps of slew at
SS. On the final layout five gates have a repeater, those of interleaver
banks 0 hi and 1 hi, of the table of lane 2 and of tails 2 and 5. They
stand 77.1 to 160.9 um from their taps, and their clock inputs see 26.2 to
42.0 ps at SS. Every other gate stands at most 57.7 um from its tap.

The skew check reports each macro's arrival against the mean arrival at the
address, request and write registers of its wrapper. The planned earliness
is a lower bound at FF and at SS, and a macro that is less early fails the
check. TT is reported without a bound. Measured:

======  ======  ===============  ===============  =============  ============
Corner  Bound   Memories early   Worst input      Launch path    OCV (ps)
        (ps)    (ps)             hold (ps)        (ps)
======  ======  ===============  ===============  =============  ============
FF      23      33.5 to 80.1     10.7 to 46.5     47.7 to 59.5   12.7 to 23.8
TT      none    40.7 to 97.3     30.9 to 74.5     63.2 to 78.4   16.4 to 29.5
SS      -15     53.6 to 127.8    65.6 to 122.6    89.5 to 110.5  22.5 to 39.4
======  ======  ===============  ===============  =============  ============

By memory, with the worst input's hold at FF. The feed is the distance from
the tapped buffer to the gate, along x and y.

======================  ========================  =====  ==========  ========  ========  ========
Memory                  Tapped net                Above  Feed (um)   Early at  Early at  Hold at
                                                  leaf               FF (ps)   SS (ps)   FF (ps)
======================  ========================  =====  ==========  ========  ========  ========
interleaver bank 0 hi   clknet_0_core_clk         7      160.9,      78.2      124.5     44.3
                                                         repeated
interleaver bank 0 lo   clknet_2_0_0_core_clk     5      57.7        51.9      84.3      26.5
interleaver bank 1 hi   clknet_0_core_clk         7      145.4,      80.1      127.8     45.1
                                                         repeated
interleaver bank 1 lo   clknet_2_0_0_core_clk     5      42.8        54.0      88.1      29.0
payload bank 0          clknet_3_0_0_core_clk     4      56.7        34.7      57.3      14.2
payload bank 1          clknet_3_0_0_core_clk     4      40.6        37.6      61.2      12.9
table of lane 0         clknet_3_0_0_core_clk     4      4.1         43.0      70.4      19.2
table of lane 1         clknet_3_0_0_core_clk     4      24.4        40.7      66.9      18.0
table of lane 2         clknet_2_0_0_core_clk     5      77.1,       46.4      71.5      11.3
                                                         repeated
table of lane 3         clknet_3_3_0_core_clk     4      39.1        44.7      72.6      22.4
table of lane 4         clknet_2_2_0_core_clk     5      44.2        55.2      91.3      25.5
table of lane 5         clknet_2_1_0_core_clk     5      55.5        55.0      89.2      29.6
table of lane 6         clknet_1_0__f_core_clk    6      42.2        74.6      121.7     46.5
table of lane 7         clknet_2_1_0_core_clk     5      34.8        57.5      93.0      30.9
table of lane 8         clknet_2_0_0_core_clk     5      31.5        55.0      89.4      32.7
table of lane 9         clknet_2_0_0_core_clk     5      40.2        53.3      88.7      24.8
subcarrier bank 0       clknet_3_4_0_core_clk     4      21.8        33.5      53.6      10.7
subcarrier bank 1       clknet_2_2_0_core_clk     5      40.5        51.7      88.2      31.6
tail 0                  clknet_2_2_0_core_clk     5      43.7        59.4      92.4      35.3
tail 1                  clknet_2_2_0_core_clk     5      31.0        57.1      92.0      23.6
tail 2                  clknet_1_0__f_core_clk    6      92.2,       58.8      90.4      27.7
                                                         repeated
tail 3                  clknet_2_2_0_core_clk     5      55.1        58.5      90.7      33.0
tail 4                  clknet_2_2_0_core_clk     5      42.4        57.2      91.0      32.6
tail 5                  clknet_1_0__f_core_clk    6      102.9,      58.7      90.0      28.1
                                                         repeated
======================  ========================  =====  ==========  ========  ========  ========

No hold buffer stands on a memory input (``make hold-report``). The memories
are earlier than the bounds because a tap must clear 15 ps of hold on the
placement estimate, and the nets that can feed a gate lie one tree stage
apart, so the chosen net usually clears it by more.

The OCV term mostly grows with the height of the tap, because the launching
register's clock path below the shared tree pin grows with it. Measured as
the skew check measures earliness (late arrivals at both clock pins), it is
the launch clock's spread between its late and early arrival below that pin.
At FF it is 12.7 to 13.2 ps for the taps four stages above the leaf (18.0 ps
for subcarrier bank 0), 13.9 to 18.3 ps for five, 17.4 to 20.8 ps for six
and 23.5 and 23.8 ps for the two memories tapped at seven, more than the
7 ps from which the bounds were set. With the OCV and launch paths of this
layout, the earliness at which each memory's worst input would meet hold
with no slack left is 20.1 to 35.0 ps at FF and -18.8 to 8.0 ps at SS,
against the bounds of 23 and -15 ps. The bound therefore catches a gate fed
from too low a net, but it does not prove hold on its own. Hold into the
memories is held by sign-off's hold check at FF and SS, and the hold report
shows that no buffer was needed.

The figures beyond the skew check (taps, feeds, gate slew, launch paths,
OCV and hold by memory at each corner) are printed by
``scripts/clock_structure.tcl`` on the final database (``make
clock-structure``).

Root delay of axil_clk
~~~~~~~~~~~~~~~~~~~~~~

``axil_clk`` is a clock generated from ``core_clk`` at its port, so the two
are timed as one clock, and the difference of their insertion delays is skew
on every path between them. The builder gives the ``axil_clk`` tree three
levels for its 181 registers and ``core_clk`` eight or nine for 16,180, so
on the placement estimate ``axil_clk`` reached its registers 181.9 ps before
``core_clk`` (run ``main``). That skew would have to be made up by hold
buffers on every path from ``axil_clk`` to ``core_clk``.

After the tree is built, BUFx12f buffers are inserted one at a time at the
``axil_clk`` port, each followed by a new estimate, until the mean
``axil_clk`` register arrival is within 15 ps of the mean ``core_clk``
register arrival (``AXIL_GAP_LIMIT``, gates and memories left out). One
buffer adds about 16.8 ps there, so the limit stops the step at the first
buffer count that leaves less than one buffer's delay. The step fails the
stage if 16 buffers (``AXIL_DELAY_BUFFERS``), about 270 ps, do not close the
gap, rather than let the layout go on with skew between the two clocks. Run
``main`` took 11 buffers, which brought the gap from 181.9 to 2.7 ps on the
estimate (release 1.6: 11 buffers, from 187.2 ps). The chain stands beside
the ``axil_clk`` pin at the north edge. On the final layout the ``axil_clk``
registers are 1.6 ps later than the ``core_clk`` mean at SS, 2.8 ps
earlier at TT and 5.5 ps earlier at FF.

The edges of the two clocks at their ports may still differ by 20 ps
(Clocks, resets and modes), which the constraints add to the uncertainty of
the paths between them.

Shift mode
~~~~~~~~~~

In ``shift`` (Modes) the shift constraints create a plain 5.0 ns clock on
each port, all three with the same waveform, and none is generated from
another, so ``axil_clk`` is not divided. Paths between ``core_clk`` and
``axil_clk`` are timed as between two clocks that rise together at their
ports, with the uncertainty of every clock and without the 20 ps that
``func`` adds between them. The crossings with ``mac_clk`` keep the bounds
of ``func``, and every scan chain stays within one clock. ``test_mode`` and
``scan_en`` are held at 1, so every clock gate passes every edge and the
memories are clocked on each shift cycle. The trees, the root delay of
``axil_clk`` and the memory feeds are those of ``func``.

Limits of these settings
~~~~~~~~~~~~~~~~~~~~~~~~

The tap rules of release 1.4 (a BUFx12 at the tap pin nearest the gate,
BUFx24 drivers on tapped trunks) and the builder's bound of 20 ps were found
on the 1.4 netlist and placement alone. With the settings of release 1.3
(BUFx12f memory buffers a tenth of the way from the tap to the gate,
BUFx16f tapped drivers and a bound of 30 ps) the first 1.4 layout read
70.4 ps of clock-path slew and 40.4 ps of skew at SS, because the builder
gave the new netlist another topology. The settings were then changed in
turn:

=============  ==============================================  ==========  ==========
Run            Tree settings on the 1.4 netlist                Slew at SS  Skew at SS
=============  ==============================================  ==========  ==========
main, first    settings of release 1.3                         70.4 ps     40.4 ps
main, second   BUFx8 memory buffers on the tap                 125.8 ps    31.4 ps
exp1           BUFx12f memory buffers on the tap               58.3 ps     37.0 ps
exp2           as exp1, bound 20 ps                            63.8 ps     28.4 ps
exp5           as exp2, BUFx24 drivers                         60.2 ps     35.5 ps
exp4, main     BUFx12 on the tap, bound 20 ps, BUFx24 drivers  56.2 ps     22.3 ps
=============  ==============================================  ==========  ==========

Release 1.5 keeps these settings on the same netlist and a new placement.
That placement moved the payload and interleaver macros into the west
columns, and their gates' feeds grew past what one BUFx12 drives within the
limit (133 um at 71.8 ps in the first pass), so the repeater rule and
``MEMORY_CLOCK_REACH`` were added for that reason. Release 1.4's longest
feed, 107.6 um to tail 5's gate, already read 56.2 ps there. Release 1.6
keeps the settings of release 1.5 on a new netlist, and its final layout
passes the slew and skew checks, with the skew at SS nearer its limit than
in release 1.5 (20.4 against 15.0 ps). Release 1.7 keeps them on another new
netlist, on which the skew at SS read 35.5 ps until the final ECO sized up
the late register clock gates (Skew). A later netlist or placement may need
the settings chosen again. A layout that needs them fails the project's
slew or skew check rather than passing unnoticed. The run records "release 1.4, solver
steps by carrier pair" and "release 1.5, the lane field sized to the solver"
give these runs.

Spare cells
-----------

From release 1.1 the layout carries spare cells for metal-only changes.
They are about 1% of the standard-cell area, counted in the utilization,
which stays at 66% within half a percentage point. They stand in clusters,
each of two scan flip-flops of the design's type and one each of NAND2,
NOR2, AND2, OR2, XOR2, AOI22 and OAI22, two inverters and a buffer of drive
2 to 4, all LVT, with every input on a tie-low cell of the cluster and
every output open. Every placed flip-flop lies within 20 um of a cluster's
centre, and the grid is denser around the ingress, the register block and
the frame controller. The grid is derived again from each placement. No
spare lies in a macro's halo. Spare flip-flops are on no scan chain. The
derivation and the checks are in the spare cells description.
