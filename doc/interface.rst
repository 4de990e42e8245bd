fltx interface
==============

This document gives everything that can be seen at the ports and registers of
fltx, with the outcome wherever two requests can meet on one address or
resource. The function behind it (coding, mapping, solver, IFFT and window)
and the clocks are in the specification. A testbench needs both.

Ports
-----

=====================  ====  =========  ============================================
Port                   Dir   Clock      Function
=====================  ====  =========  ============================================
mac_clk                in               MAC clock
mac_rst_n              in               MAC-side reset, active low
s_axis_tdata[63:0]     in    mac_clk    payload bytes, byte 0 in bits 7:0
s_axis_tkeep[7:0]      in    mac_clk    byte enables, all ones except on a last
                                        beat
s_axis_tuser[31:0]     in    mac_clk    frame header, read on the first beat only
s_axis_tlast           in    mac_clk    last beat of a frame
s_axis_tvalid          in    mac_clk    beat valid
s_axis_tready          out   mac_clk    beat accepted
core_clk               in               core clock
core_rst_n             in               core reset, active low
m_axis_tdata[23:0]     out   core_clk   sample, Q in 23:12, I in 11:0
m_axis_tuser[15:0]     out   core_clk   sample header
m_axis_tlast           out   core_clk   last sample of a frame
m_axis_tvalid          out   core_clk   sample valid
m_axis_tready          in    core_clk   sample accepted
axil_clk               in               register clock
axil_rst_n             in               register reset, active low
s_axil_awaddr[15:0]    in    axil_clk   AXI4-Lite write address
s_axil_awprot[2:0]     in    axil_clk   ignored
s_axil_awvalid         in    axil_clk
s_axil_awready         out   axil_clk
s_axil_wdata[31:0]     in    axil_clk
s_axil_wstrb[3:0]      in    axil_clk   byte strobes
s_axil_wvalid          in    axil_clk
s_axil_wready          out   axil_clk
s_axil_bresp[1:0]      out   axil_clk   OKAY (0) or SLVERR (2)
s_axil_bvalid          out   axil_clk
s_axil_bready          in    axil_clk
s_axil_araddr[15:0]    in    axil_clk   AXI4-Lite read address
s_axil_arprot[2:0]     in    axil_clk   ignored
s_axil_arvalid         in    axil_clk
s_axil_arready         out   axil_clk
s_axil_rdata[31:0]     out   axil_clk
s_axil_rresp[1:0]      out   axil_clk   OKAY (0) or SLVERR (2)
s_axil_rvalid          out   axil_clk
s_axil_rready          in    axil_clk
irq                    out   axil_clk   level interrupt
scan_in[7:0]           in    test       scan chain inputs
scan_out[7:0]          out   test       scan chain outputs (tied low in the RTL,
                                        driven once the layout stitches them)
scan_en                in    test       scan shift enable
test_mode              in    test       test mode
=====================  ====  =========  ============================================

Every port transfer goes through a register next to its pin. The AXI4-Stream
and AXI4-Lite ports follow the AMBA rules: a valid, once raised, stays high
with stable payload until its handshake.

Payload input
-------------

A frame is a sequence of beats ended by ``tlast``. Bytes are taken in the
order byte 0 (``tdata[7:0]``) to byte 7 of each beat. On every beat but the
last, ``tkeep`` is all ones. On the last beat it holds ones from bit 0
upward, at least one. The first beat carries the frame header in ``tuser``:

=========  ======================================================
Bits       Field
=========  ======================================================
7:0        channel, 0 to 255
10:8       scheme, 0 to 5 (Schemes, in the specification)
31:11      reserved, must be 0
=========  ======================================================

A frame is dropped, and counted in FRAMES_DROPPED and STATUS.dropped, when
its scheme is 6 or 7, a reserved bit is set, its byte count differs from the
scheme's payload (Schemes, in the specification), or ``tkeep`` breaks the
rule above. The payload writer takes a frame to be dropped from the FIFO as
it takes any other, only while CONTROL.enable is set and a payload bank is
free, and then discards its beats at the rate of a stored frame's, so a bad
frame never stalls the stream longer than a good one. The drop is counted
once, after its last beat. A frame abandoned by a reset, and a frame whose
entries a reset drops from the FIFO (Reset of each domain), is counted in
neither FRAMES_DROPPED nor STATUS.dropped.

Sample output
-------------

Each sample is one ``m_axis_`` transfer. ``tdata`` holds out(u), Q in 23:12
and I in 11:0. ``tuser`` is:

=========  ===================================================
Bits       Field
=========  ===================================================
7:0        channel
8          frame start, on the first sample of symbol 0
9          symbol start, on the first sample of every symbol
15:10      frame symbol index, 0 to 53
=========  ===================================================

``tlast`` marks the last sample of symbol 53. A frame is 54 x 75 = 4,050
samples. Frames leave in the order in which they were accepted.
``m_axis_tready`` may be low for any number of cycles. The block then
holds its output and stalls internally, without losing or reordering a
sample.

Reset of each domain
--------------------

============  ==============================================================
Reset         Effect
============  ==============================================================
mac_rst_n     The FIFO's write side stops at once and ``s_axis_tready`` falls.
              The core side is told and stops reading. Both FIFO pointers are
              cleared once both sides have stopped. The frame that the core
              side was storing is abandoned, and the core side discards beats
              until the next first beat of a frame. Everything downstream of
              the payload buffer goes on.
core_rst_n    Every core flip-flop is reset: the FIFO read side, the payload
              writer, the encoder, the mapper, the solver, the IFFT, the
              window, the egress and the status counters. Every tail becomes
              invalid. ``m_axis_tvalid`` falls in the cycle after the reset
              reaches the egress. The register block's core part, the solver
              and the subcarrier buffer take the reset two ``core_clk``
              edges after the rest of the core, and they, frame control, the
              mapper and the IFFT leave it two edges after the rest. The FIFO's
              write side is in the MAC domain and is not reset. It stops
              taking beats (``s_axis_tready`` low) and keeps every beat taken
              after the pin fell, which the core side reads once its reset
              ends. The entries taken before the fall are dropped. The
              AXI4-Lite slave takes no request while the logic that serves
              it is in reset (below). SRAM contents, among them the kernel
              tables, are kept.
axil_rst_n    The AXI4-Lite slave and the registers of the ``axil_clk``
              domain return to their reset values (CONTROL.enable becomes 0,
              so no new frame is taken from the FIFO once the frame being
              stored is complete). Frames already in the core go on.
============  ==============================================================

``s_axis_tready`` is low while either side of the FIFO is stopped, and rises
again only when both sides are out of reset and the core side has taken up
its new read position. The FIFO holds each side in reset for 15 cycles of that
side's clock after the reset ends, so a reset of any length lasts longer than
the FIFO's stop and clear handshake, and a second reset that falls within
that time simply extends the first. The first beat of a frame is the first
beat after reset of the MAC side, or the beat after a beat with ``tlast``.
The MAC side marks it, so a core-only reset in the middle of a frame does not
turn the rest of that frame into a new one.

The write side sees ``core_rst_n`` through a reset synchronizer on
``mac_clk`` and stops at the third ``mac_clk`` edge after the pin falls, the
fourth when the synchronizer resolves late. A beat already taken is still
written. The write side also marks the first entry taken after the fall, and
the core side restarts there once its reset and hold end, so that the entries
taken before the fall are dropped and those taken after it are read. Every
beat taken from the second ``mac_clk`` edge after the fall on is kept, and a
beat at the first edge is kept unless the synchronizer resolves late. The
core's reset acts no sooner than the third ``core_clk`` edge after the fall,
which comes after the first ``mac_clk`` edge, so every beat taken while the
core is in reset is kept. A frame whose first beat is kept is stored and sent, or dropped and
counted, by its own content. The frame that the core side was storing when
its reset acted is abandoned. The core side then discards the rest of that
frame's beats up to the next first beat, and counts them nowhere.

If ``core_rst_n`` falls again before the core side's reset and hold have
ended, the beats taken between the two falls are dropped as well. When the
first pulse was of the minimum length or longer and the second fall comes
more than about 1 ns after its rise, the write side has stopped before the
second fall, so no beat taken after it is lost. After a shorter first pulse
or a closer second fall, a beat taken after the second fall can be dropped
with the others. A fall that follows a rise by less than three ``core_clk``
cycles (two when the synchronizer does not resolve late) may be taken as
part of the same reset.

The AXI4-Lite slave raises no ready (``awready``, ``wready`` and
``arready`` stay low) at an ``axil_clk`` edge at which the register reset
or the core's synchronized reset is active. The core logic that serves the
slave's requests is the register block's core part (STATUS and the
counters), the solver with its kernel tables, and the subcarrier buffer
that the solver reads. It takes the core reset two ``core_clk`` edges, one
``axil_clk`` cycle, after the synchronized reset: from the 5th ``core_clk``
edge after the pin falls to the 6th after it rises (the 6th and 7th when
the synchronizer resolves late). A ready is a register, raised one edge
ahead of its handshake, so a ready that is high at an edge was raised while
the synchronized reset was still low one ``axil_clk`` cycle before, and no
request is taken at an edge at which that logic is in reset. A request
taken before its reset acts is answered as a request cut by the core reset
below. A request that waits through the reset is taken once the readies
rise again and is served as outside a reset. An accepted request is always
answered exactly once. If the core enters reset while a kernel table access
is waiting for the solver, the access is completed with SLVERR. A request
that needs the core is answered SLVERR for the reset only when the logic
that serves it was in reset at an ``axil_clk`` edge before the answer was
offered. A response that is already offered (``bvalid`` or ``rvalid`` high)
stays offered until its handshake, through a core-only reset. A request
that needs no core logic (a register of the ``axil_clk`` domain, such as
ID) and was accepted before the core reset is answered OKAY with its value.
A read of STATUS or a counter that a core reset cuts is answered OKAY, with
the value before or after the clear. A STATUS write that a core reset cuts
is answered OKAY if its clear was done before the reset, or SLVERR. A
kernel access cut by a core reset may be answered OKAY, if it was done
before the reset, or SLVERR.

The ports answer a reset within these bounds. A bound of N means that the
port is low as sampled at the N-th rising edge of the named clock after the
reset pin falls, and at every later edge until the reset ends. The reset of
a domain ends when its reset synchronizer releases, four edges after the pin
rises (five when it resolves late). ``s_axis_tready`` stays low longer,
until the FIFO has restarted (below), and ``m_axis_tvalid`` until a frame
reaches the egress again.

=====================================  ==========  ======================  ===========
Port                                   Reset       Low from edge           Otherwise
                                                   (late synchronizer)
=====================================  ==========  ======================  ===========
``s_axis_tready``                      mac_rst_n   5th ``mac_clk``         4th
``s_axis_tready``                      core_rst_n  5th ``mac_clk``         4th
``m_axis_tvalid``                      core_rst_n  5th ``core_clk``        4th
``awready``, ``wready``, ``arready``   axil_rst_n  5th ``axil_clk``        4th
``awready``, ``wready``, ``arready``   core_rst_n  4th ``axil_clk``        4th
=====================================  ==========  ======================  ===========

The readies' reset by the core needs no hold: they follow the core's
synchronized reset, which ends four ``core_clk`` edges after the pin rises
(five when late). After a core pulse of the minimum length the readies are
therefore low at the 4th and 5th ``axil_clk`` edges after the fall and can
be high again from the 6th, when the logic behind them has left its reset.

In the MAC and register domains the port's ready register and the logic
behind it take the same reset, from the 3rd edge after the pin falls (the
4th late). The ready is still high at that edge if it was raised at the
edge before, and a beat or request taken there is dropped by the reset with
every other beat in the FIFO or request that the slave holds. The MAC and
the AXI4-Lite master share ``mac_rst_n`` and ``axil_rst_n`` with the block
and must hold their valids low while the pin is low, as AXI requires, so
they never offer a transfer at that edge.

After the last reset pin rises, ``s_axis_tready`` is high at the 30th rising
edge of ``mac_clk`` at the latest. The core side reads again from the 34th
rising edge of ``core_clk`` at the latest after a MAC reset, from the 33rd
after a core reset alone, and from the 46th when the two overlap. These
bounds hold for every pulse from the specified minimum up, because the hold
starts where the reset ends, and for every ``mac_clk`` period from 1000 to
1022 ps (integration notes, Clocks).

After a MAC reset, its reset synchronizer releases four edges after the pin
rises, five when it resolves late, and the hold adds 15, so the write side's
reset ends at the 20th edge. From there ``s_axis_tready`` is high within 10
edges. The held reset leaves through a flip-flop, crosses in at most 740 ps,
waits for the next ``core_clk`` edge and takes two synchronizer stages. The
read side's stop flag register follows, the flag comes back the same way and
reaches the port register, and each of the two synchronizers may take one
cycle more for a late resolution. The core side only waits for the write
side's stop flag, which falls one edge after the hold ends and arrives at
most 3.70 ns later. It reads again from the next ``core_clk`` edge, at most
24.7 ns after the pin rises, because the 15 ``mac_clk`` cycles of the hold
last 20.25 ``core_clk`` cycles.

After a core reset alone, the read side's hold ends at the 20th ``core_clk``
edge after the pin rises, and its stop flag falls at the 21st. The write
side sees it within 3.74 ns, so ``s_axis_tready`` is high within 22
``mac_clk`` edges. The write side's own stop flag falls two ``mac_clk``
edges later, and the core side reads again 12 ``core_clk`` edges after the
21st, at the 33rd. When a MAC reset overlaps the core reset, the read side's
stop flag falls only after the write side's hold has ended and crossed, the
write side's flag follows, and the core side reads again from the 46th
edge, 19 after its own hold. The ingress unit bench with the
late-synchronizer model measures exactly these maxima: 5 ``mac_clk`` edges
to the stop after either reset, 30, 22 and 30 ``mac_clk`` edges to the
return after a MAC, a core and both resets, and 34, 33 and 46 ``core_clk``
edges until the core side reads again.

The core reset clears ``m_axis_tvalid`` at the 3rd ``core_clk`` edge after
the pin falls (the 4th when the reset synchronizer resolves late), so the
port is low from the 4th edge (5th). The testbench checks each port while
the pin is low at every edge that comes more than a bound of its own after
the fall: ``s_axis_tready`` from the 6th ``mac_clk`` edge (after a core
reset, in the kept-beat phase of ``reset_core``, and later elsewhere),
``m_axis_tvalid`` from the 5th ``core_clk`` edge (the 6th with the
late-synchronizer model), and the readies from the 5th ``axil_clk`` edge
after ``axil_rst_n`` and the 7th after ``core_rst_n``. Its runs of every
test with the late-synchronizer model (``make bench-late``) pass. The
ingress unit bench measures the ``s_axis_tready`` bounds at the edge itself.
The reset-ports unit bench offers reads of STATUS, FRAMES_OUT and KERNEL
and writes of STATUS and KERNEL at every ``core_clk`` cycle from 13 cycles
before a ``core_rst_n`` fall to 2 after it, at three points of the cycle
and so at both ``axil_clk`` phases, with pulses of 3.0, 4.6 and 9.0 ns. At
every ``axil_clk`` edge it checks that no request is taken while the
register block's core part or the solver is in reset, and it checks that
their reset lasts from the 5th edge after the fall to the 6th after the
rise and that each request is answered once with an answer of this section.
It does the same around ``axil_rst_n`` and ``mac_rst_n`` falls with a
master and a MAC that drop their valids at the first edge of the pulse, and
checks that the slave's and the write side's logic take their reset from
the 3rd edge after the fall to the 4th after the rise.

Register map
------------

Addresses are byte addresses, and only aligned 32-bit accesses are defined.
``wstrb`` must be all ones. A write with another strobe, or to an address
that is not listed, is answered with SLVERR and changes nothing. A read of an
address that is not listed returns 0 with SLVERR.

======  ===============  ====  ========  ==============================================
Offset  Name             Type  Reset     Fields
======  ===============  ====  ========  ==============================================
0x0000  ID               RO    464C5802  block identifier and version 2
0x0004  CAPABILITY       RO              3:0 lanes L, 15:8 symbols per frame (54),
                                         23:16 schemes (6)
0x0008  CONTROL          RW    0         0 enable: the payload writer takes new frames
0x000C  STATUS           W1C   0         0 dropped (a frame was dropped),
                                         1 sent (a frame's last sample left:
                                         its ``m_axis_`` handshake)
0x0010  IRQ_ENABLE       RW    0         1:0 enables for the STATUS bits
0x0014  SOLVER           RW    2         3:0 mu_shift
0x0018  CLIP             RW    4096      12:0 limit
0x001C  FRAMES_IN        RO    0         frames stored in the payload buffer
0x0020  FRAMES_OUT       RO    0         frames whose last sample left (its
                                         ``m_axis_`` handshake)
0x0024  FRAMES_DROPPED   RO    0         frames dropped
0x002C  STEP             RW    0         4:0 s_outer, 12:8 s_inner
0x1000  KERNEL[0..255]   RW              23:0 entry (0x1000 + 4 a), 31:24 read as 0
======  ===============  ====  ========  ==============================================

``irq`` is a register on ``axil_clk`` that is high when (STATUS and
IRQ_ENABLE) is not zero. It follows a write to IRQ_ENABLE or STATUS at the
first ``axil_clk`` edge after the write's address and data handshake, and a
STATUS event two or three ``core_clk`` cycles after the event (for ``sent``,
the handshake of the sample with ``tlast``). It therefore follows every
change of STATUS or IRQ_ENABLE within three ``axil_clk`` cycles of the event
or of the handshake of the write that makes it. The counters wrap
at 2^32. STATUS and the counters belong to the core domain and are cleared by
``core_rst_n``. CONTROL, IRQ_ENABLE, SOLVER, CLIP and STEP belong to the
AXI4-Lite domain and are cleared by ``axil_rst_n``. Bits that no field
names are ignored on a write and read as 0. 0x0028 is not listed.

STEP sets the solver's step shift for each pair of cancellation carriers:
s_outer for the carriers at -25 and 25, s_inner for those at -24 and 24
(specification, Fixed-point iteration). A field of 0 gives that pair the
shift 11 + SOLVER.mu_shift, so at its reset value the solver steps exactly
as in version 1. A field may be 0 or 6 to 26. A write in which either field
holds another value is answered with SLVERR and changes neither field. One
write sets both fields, and the solver samples STEP together with SOLVER
and CLIP when it starts a symbol, so a symbol never sees one field of a
write without the other. The block does not check that a setting converges
for the table in use (specification, Convergence).

A write to KERNEL[a] writes entry a of every lane's table. The write waits
for a cycle in which no lane reads its table: while the solver is idle,
while it waits between a(m) and the first iteration, or in the reduction gap
after any of the six iterations. Its response follows once all tables are
written. A symbol whose solve starts after the response uses the new entry.
A symbol that is being solved while the entry is written may use the old
entry in some steps and the new one in later steps. A read of KERNEL[a]
returns lane 0's entry and waits for a gap in the same way.

Access rules
~~~~~~~~~~~~

===================================  ==========================================
Case                                 Outcome
===================================  ==========================================
write to a read-only register with   OKAY, nothing changes
``wstrb`` all ones
STEP write with a field not 0 or     SLVERR, neither field changes
6 to 26
unaligned address                    treated as not listed: SLVERR
write address and data               taken together, once both are valid, in
                                     either order
read latency                         ``rvalid`` three ``axil_clk`` cycles after
                                     ``arvalid`` rises on an idle slave (one
                                     cycle after the address handshake), for
                                     registers other than KERNEL
STATUS event and W1C in one cycle    the event wins, the bit stays set
STATUS and counter update            the STATUS bit at the ``core_clk`` edge
                                     after the event, the counter at the
                                     edge after that; the event of ``sent``
                                     is the handshake of the sample with
                                     ``tlast``
STATUS write lost to a core reset    SLVERR, as for a kernel access
===================================  ==========================================

Ordering
--------

The slave serves one request at a time. It picks the next request from its
pin registers, that is from the valids of the cycle before: when it is
free, it takes a read if ``arvalid`` was high at the previous ``axil_clk``
edge, and otherwise a write if ``awvalid`` and ``wvalid`` were both high
then. On an idle slave a read is therefore served first when its
``arvalid`` rose no later than the later of ``awvalid`` and ``wvalid``, and
a read that arrives while the slave is busy is served before a write that
has waited longer. A read of a register returns its value after every
earlier write, including a write to the same register whose response has
been given.

Where other requests meet on one resource, the outcome is as follows.

==========================================  ========================================
Case                                        Outcome
==========================================  ========================================
tail write of a frame and tail read of the  the next frame uses the tail that the
next frame of the same channel              previous frame wrote, however close the
                                            two frames are
ping-pong handovers (payload, interleaver,  a stage waits for a full bank and the
subcarrier buffers)                         writer for a free one; frames leave in
                                            the order they were accepted, and no
                                            frame or sample is lost or reordered;
                                            back-pressure reaches ``s_axis_tready``
kernel write during traffic                 as in the register map: symbols whose
                                            solve starts after the response use the
                                            new entry
SOLVER, CLIP or STEP written during         each symbol uses the values sampled when
traffic                                     its solve starts, with every step of
                                            its six iterations; no symbol mixes
                                            the old and the new setting (below)
CONTROL.enable cleared during a frame       the frame being stored completes; while
                                            enable is 0 no frame is taken from the
                                            FIFO, one to be dropped included
``m_axis_tready`` low                       the block holds the sample and stalls;
                                            no sample is lost
==========================================  ========================================

A write to SOLVER, CLIP or STEP takes effect at the ``axil_clk`` edge at
which ``bvalid`` rises, and applies from the first symbol whose solve
starts after that edge. With frames waiting and ``m_axis_tready`` high, the
solve of symbol b + 2 starts S - 154 - ceil(log2 L) core cycles after the
handshake of the first sample of symbol b, where S is the symbol period
(specification, Lanes and schedule) and ceil(log2 L) the depth of the
lanes' reduction tree. That is 288 cycles at L = 10 and 1,042 at L = 3, 158
and 156 cycles before the first sample of b + 1. A write whose ``bvalid``
rises up to 287 core cycles after b's first sample applies from b + 2, and
one whose ``bvalid`` rises from 288 cycles on from b + 3 (1,041 and 1,042
cycles at L = 3), whatever ``bready`` does. When frames do not wait, the
first symbol of a frame that follows a gap in which the solver fell idle is
b + 1, and it uses every write answered before the frame's first beat.
While ``m_axis_tready`` holds the port at symbol b, the solve of b + 2 has
already started, so a write applies from b + 3, or from b + 4 when the port
is held at sample 70 or later. From sample 70 on, the window has already
fetched b's last sample, so the IFFT takes b + 1's weights, the solve of b
+ 2 finishes, and that of b + 3 starts during the hold.

