fltx microarchitecture
======================

This document describes the units of fltx and the signals between them. The
behaviour seen at the ports is fixed by the specification. Everything here is
internal and may change with the RTL, but every unit's author works to these
interfaces.

Conventions
-----------

Every unit in the core domain has ``clk`` (``core_clk``) and ``rst``, the
active-high synchronous functional reset from ``fltx_reset_sync``. The
register block's core part, the solver and the subcarrier buffer get it two
``core_clk`` edges late from ``u_core_reset_delay`` (``rst_late`` at the
top), and frame control, the mapper and the IFFT get it from its first edge
to the delayed reset's last (``rst_span``). The register block also takes
the undelayed core reset for its readies (``rst_early``). A pulse is high
for one cycle. A ``valid``/``ready`` pair transfers in a cycle with both
high, and a raised ``valid`` holds its payload until the transfer. Buses are
little-endian. One module is in each file, named after the module.

``LANES`` is the top's parameter L (3 to 10, default 10, set from trial synthesis). No other unit has a
parameter that the top overrides except through ``LANES``.

Hierarchy and instance names
----------------------------

The floorplan finds macros through these instance names, so they are fixed.

==========================================  ===================================
Instance                                    Contents
==========================================  ===================================
u_mac_reset, u_core_reset, u_axil_reset     fltx_reset_sync
u_core_reset_mac, u_core_fall               fltx_reset_sync, ``core_rst_n`` on
                                            ``mac_clk`` and its falls on
                                            ``core_clk``
u_core_reset_delay                          fltx_reset_delay, the core reset
                                            two ``core_clk`` edges late
u_ingress                                   fltx_ingress, asynchronous FIFO
u_payload                                   fltx_payload_buffer
u_payload/u_bank0, u_bank1                  fltx_sram_256x32, macro ``u_ram``
u_rs_encoder, u_conv_encoder                encoders
u_interleaver                               fltx_interleaver
u_interleaver/u_bank0_lo, u_bank0_hi,       fltx_sram_256x32, macro ``u_ram``
u_bank1_lo, u_bank1_hi                      (lo holds bits 31:0 of a word)
u_mapper                                    fltx_mapper
u_subcarrier                                fltx_subcarrier_buffer
u_subcarrier/u_bank0, u_bank1               fltx_sram_64x28, macro ``u_ram``
u_solver                                    fltx_cc_solver
u_solver/g_lane[l].u_lane                   fltx_cc_lane
u_solver/g_lane[l].u_lane/u_table           fltx_sram_256x32, macro ``u_ram``
u_ifft                                      fltx_ifft64
u_window                                    fltx_cp_window
u_window/g_tail[j].u_tail                   fltx_sram_256x32, j = 0 to 5,
                                            macro ``u_ram``
u_egress                                    fltx_egress
u_regs                                      fltx_regs
u_frame_ctrl                                fltx_frame_ctrl
==========================================  ===================================

Each wrapper also holds the clock gate of its macro, ``u_clock_gate.u_icg``
beside ``u_ram`` (for example ``u_interleaver.u_bank0_lo.u_clock_gate.u_icg``).
The layout finds the gates by that name.

Wrappers
--------

``fltx_sram_256x32`` and ``fltx_sram_64x28`` hold the macro (``u_ram``),
its clock gate (``u_clock_gate``), an input register stage (the address
register) and a data register at the macro's pins.

=============  ====  ===================================================
Port           Dir   Function
=============  ====  ===================================================
clk            in
test_enable    in    opens the macro's clock gate (``scan_en``)
req            in    access this cycle (registered, then the macro is enabled)
we             in    write (with req)
addr           in    word address
wdata          in    write data
rdata          out   read data, READ_LATENCY cycles after req
rvalid         out   rdata holds a read's result (one cycle)
=============  ====  ===================================================

``READ_LATENCY`` is a parameter, 3 from ``req`` to ``rdata`` (the address
register, the macro and the data register). The data register loads only on
a read, so it never takes the macro's undefined output. An assertion in the
wrapper checks that ``rvalid`` follows each read request by exactly
``READ_LATENCY`` cycles. A store that selects between banks adds at most
one register after ``rdata``, so every read gives registered data within
three cycles of the address register, bank select included.

The macro is clocked through ``fltx_memory_clock_gate``, enabled by the
registered request (``req_q``) that also drives ``ce_in``. The gate latches
its enable while the clock is low, so the macro sees a rising edge exactly in
the cycles in which ``ce_in`` is high, and an idle macro sees none. The
address and write-data registers load only with ``req`` and hold while the
macro is idle. The request register, the data register and ``rvalid`` run on
the ungated clock, so the read latency is unchanged. A second assertion
checks that every macro edge comes with a request while ``test_enable`` is
low. Every unit that holds a wrapper (payload buffer, interleaver,
subcarrier buffer, solver lanes and window) takes ``test_enable`` from
``scan_en`` for it.

``fltx_sync`` is a plain two-stage synchronizer (``d``, ``q``, no reset).
``fltx_reset_sync`` takes a reset pin (``rst_n``), its clock and
``test_mode``, and gives the functional reset ``rst`` (active high): two
flip-flops with asynchronous clear (``RELEASE_STAGES``), then a
``fltx_sync``, then a test-mode selection of the pin. ``u_core_reset_mac``
gives the payload FIFO's write side its view of ``core_rst_n`` on
``mac_clk``. ``u_core_fall`` has one release flip-flop, so that its output
falls one ``core_clk`` edge after the pin rises and a second fall soon after
a short pulse shows as a new rise. ``fltx_reset_delay`` passes a reset
through ``STAGES`` plain flip-flops (``stage``) and gives it delayed
(``rst_late``) and from its first edge to the delayed reset's last
(``rst_span``). In ``test_mode`` both are the reset itself. Its flip-flops
are on the scan chains. ``fltx_clock_gate`` holds an ICG cell (``clk``,
``enable``, ``test_enable`` on ``scan_en``, ``gclk``), ICGx1_ASAP7_75t_L.
``fltx_memory_clock_gate`` has the same ports and holds the stronger
ICGx8DC_ASAP7_75t_L, which drives a macro's clock pin within the clock-path
slew limit (memories, Clocking).

Bank control
------------

``fltx_bank_ctrl`` keeps the state of one ping-pong buffer of two banks.
``fltx_frame_ctrl`` holds three: payload, interleaver and subcarrier. Each
bank is FREE, FULL or TAKEN, and both pointers advance 0, 1, 0, 1 in order.

==============  ====  ===========================================================
Signal          Dir   Function
==============  ====  ===========================================================
wr_ready        out   the writer's bank ``wr_bank`` is FREE
wr_bank         out   bank that the writer fills
wr_commit       in    pulse: ``wr_bank`` becomes FULL with ``wr_header``
wr_header       in    HEADER_WIDTH bits
rd_valid        out   the reader's bank ``rd_bank`` is FULL
rd_bank         out   bank that the reader uses
rd_header       out   header of ``rd_bank``
rd_take         in    pulse: ``rd_bank`` becomes TAKEN, the read pointer advances
rel_valid       out   the oldest TAKEN bank, ``rel_bank``, exists
rel_bank        out
rel_release     in    pulse: ``rel_bank`` becomes FREE
==============  ====  ===========================================================

A single-reader buffer pulses ``rd_take`` and ``rel_release`` together when
its reader is done. The subcarrier buffer has two readers in turn: the
solver pulses ``rd_take`` when it has read a symbol's carriers, and the IFFT
pulses ``rel_release`` when it has read the same bank. Headers:

==============  ======  =========================================
Buffer          Width   Header
==============  ======  =========================================
payload         11      10:8 scheme, 7:0 channel
interleaver     11      10:8 scheme, 7:0 channel
subcarrier      14      13:8 frame symbol index, 7:0 channel
==============  ======  =========================================

Data flow
---------

Ingress (mac and core)
~~~~~~~~~~~~~~~~~~~~~~

``fltx_ingress`` registers the ``s_axis_`` ports, checks the header and the
byte enables on the MAC side, and writes each accepted beat into a 16-entry
asynchronous FIFO (Gray pointers, flip-flop storage). An entry holds 81 bits:
the data, header bits 10:0, the first-beat mark, ``tlast``, one error flag
(reserved bits, scheme 6 or 7, or a byte-enable fault) and the top byte lane
of a last beat, which is enough for the core side's length check. The
ingress and on the core side checks the header and writes the
payload into the payload buffer, one 32-bit word a cycle (word w holds bytes
4w to 4w + 3, byte 4w in bits 7:0). It takes a new frame only while
``enable`` is high and ``wr_ready`` is high. A valid frame ends with
``wr_commit`` and a ``frame_stored`` pulse; a dropped one with a
``frame_dropped`` pulse and no commit.

The FIFO's stop and clear between the two clocks works as follows. A side
that is stopped does not read, and the write side takes no new beat, but a
beat already taken at the port is still written. The write side stops on its
own held reset or on ``core_rst_n`` seen through ``u_core_reset_mac``
(``wr_read_rst``), and from then on until it has seen the read side's
stopped flag for that reset fall (``read_wait``). The flag arrives at most six
``mac_clk`` edges after ``wr_read_rst`` rises, and ``read_wait`` ends no
sooner than seven edges after ``wr_read_rst`` falls, at the first edge that
shows the flag low. The read side stops on its own held reset or on the write
side's, which reaches it from a flip-flop of its own (``wr_reset_sent_n``,
stored inverted), because the count's gates could glitch into the
synchronizer, and a ``fltx_sync``. Each side also sends a stopped flag. The
write side's (``wr_stopped``) is up during its own held reset and while it is
stopped for the core reset. The read side's (``rd_stopped``) is up during its
own held reset and while it sees the write side's. A side runs again only
when it is out of stop and the other side's stopped flag has fallen.
``s_axis_tready`` is low whenever the write side is stopped or sees the read
side stopped.

After a MAC reset both pointers are cleared. The write side clears its
pointer only once it sees that the read side has stopped, and the read side
clears its pointer only once it sees that the write side has stopped,
because the jump to zero is not a Gray step and must never be read by a
running side. After a core reset the write pointer stays, and the read side
takes the write side's restart point (``wr_restart``) in place of zero. The
write side keeps ``wr_before_fall`` equal to its pointer while
``wr_read_rst`` is low and holds it from the edge at which it rises, and
copies it into ``wr_restart`` at that edge. The synchronizer's output at an
edge is its input of two edges before, and a beat taken at an edge is
written at the next, so ``wr_restart`` is the entry of the first beat taken
after the pin fell. The read side loads it while it is stopped and sees the
write side's stopped flag, and ``wr_restart`` changes only when that flag
rises or while it is up. The write side's flag stays up until it has seen the
read side's stopped flag fall, so the read side runs again only after the
write side no longer sees it stopped. A MAC reset that acts in between
therefore never clears a pointer under a running read side, and after a
pulse shorter than the minimum the write side never runs while the read
side's jump to the restart point crosses.

A rise of ``u_core_fall``'s output while the read side's reset window is open
(from the first rise to the end of the hold) marks a second fall
(``rd_drop``). For the rest of its reset the read side then follows the
synchronized write pointer in place of the restart point, so it drops every
entry written so far. After a pulse of the minimum length the write side has
stopped before a second fall that comes more than about 1 ns after the rise,
so those entries were all taken before it.

Each side works from a held reset (``wr_reset``, ``rd_reset``), which is its
functional reset followed by 15 cycles of its own clock. A 4-bit LFSR
(x^4 + x^3 + 1) counts them. The reset clears it to 0000, and it then runs
through 0001 to 1000, its 15th state, where it waits, since that takes fewer
spare gates than a binary counter.

The hold makes every reset outlast the handshake's round trip, so that both
sides take their new pointers within the same reset however short the
pulse. A side must still be in reset when the other side's stopped flag
comes back, or it leaves stop without taking its pointer. For a core reset
the write side's flag rises at most four ``mac_clk`` edges after the pin
falls (three for the synchronizer, one late, then the flag's register),
crosses in at most 740 ps and takes two synchronizer stages, plus one for a
late resolution, so it is seen within 8.0 ns of the fall. The read side's
held reset lasts at least 16 ``core_clk`` cycles from the third edge after
the fall, which is 13.3 ns. For a MAC reset the read side's stop flag is
set at its next ``core_clk`` edge and comes back to the write side in the
same way, within 9 ``mac_clk`` edges of the write side's reset, whose held
reset lasts at least 16.

Payload buffer
~~~~~~~~~~~~~~

``fltx_payload_buffer`` has a write port (``wr_req``, ``wr_bank``,
``wr_addr[7:0]``, ``wr_data[31:0]``) and a read port (``rd_req``,
``rd_bank``, ``rd_addr[7:0]``, ``rd_data[31:0]``, ``rd_valid``). Each bank's
macro takes the write port when it is the write bank and the read port
otherwise. The read data is registered once more after the bank select.

Encoders
~~~~~~~~

``fltx_rs_encoder`` takes a FULL payload bank, reads its words, and sends
the RS output bytes in order (``byte_valid``, ``byte_ready``,
``byte_data[7:0]``, ``byte_last``), with the frame's scheme and channel held
on ``frame_header`` from the first byte to the last. When it has read the
last word it pulses ``rd_take`` and ``rel_release`` on the payload control.

``fltx_conv_encoder`` takes bytes, encodes most significant bit first,
appends the six tail bits, punctures, and packs the coded bits into 64-bit
words for the interleaver's write bank (``il_req``, ``il_bank``,
``il_addr[7:0]``, ``il_data[63:0]``), bit i of the frame in bit i mod 64 of
word i div 64. It fills the bank with zeros up to the capacity, rounded up to
a whole word, then pulses ``wr_commit`` with the header. It waits for
``wr_ready`` before a frame's first word.

Interleaver
~~~~~~~~~~~

``fltx_interleaver`` holds the two banks (four 256x32 macros). Its write port
is the encoder's. Its read port takes a bit request per cycle (``rd_req``,
``rd_bank``, ``rd_symbol[5:0]``, the data symbol s from 0 to 51, and
``rd_bit[7:0]``, r) and returns ``rd_bit_valid`` and ``rd_bit_data`` a fixed
``BIT_LATENCY`` of 5 cycles later, in request order. It computes the index
52 r + ((s + r) mod 52), reads its word and selects the bit.

Mapper
~~~~~~

``fltx_mapper`` takes a FULL interleaver bank and builds the frame's 54
symbols in order. For each symbol it waits for the subcarrier writer's
``wr_ready``, writes the 64 entries (``sc_req``, ``sc_bank``,
``sc_addr[5:0]`` = bitrev6(bin), ``sc_data[27:0]``), and pulses
``wr_commit`` with the header {symbol, channel}. After symbol 53 it pulses
``rd_take`` and ``rel_release`` on the interleaver control.

Subcarrier buffer
~~~~~~~~~~~~~~~~~

``fltx_subcarrier_buffer`` holds two 64x28 macros. It has the mapper's write
port and two read ports, A for the solver and B for the IFFT (``req``,
``bank``, ``addr[5:0]``, ``data[27:0]``, ``valid``). The protocol never puts
two ports on one bank in one cycle, and an assertion checks it.

Solver
~~~~~~

``fltx_cc_solver`` takes a FULL subcarrier bank (``rd_valid``, ``rd_bank``,
``rd_header``), reads the 46 carriers through port A once for each of its p
point slots, and pulses ``rd_take`` after the last read. It samples
``mu_shift``, ``outer_shift``, ``inner_shift`` and ``limit`` at the start of
each symbol and takes them over as the working setting when the previous
symbol's weights are released. It holds the L lanes, the reduction, the
update and clip, and the broadcast register.

The update stage shifts the reduced G(k) right by s - 1 from bit 5 and
rounds, with s taken from the working setting of the pair that the weight
being updated belongs to (``update_k`` 0 and 3 outer, 1 and 2 inner). A
field of 0 gives 11 + ``mu_shift``. The working setting is loaded only once
a symbol, so the previous symbol's last update, which falls after the next
symbol has started, still uses its own shifts. The final
weights leave on ``w_valid``, ``w_ready``, ``w_data[111:0]`` (w(k) in bits
28k + 27 .. 28k, Q above I, 14 bits each), ``w_bank`` and ``w_header``.

The solver serves kernel table accesses from the register block on a
four-phase handshake in the core domain: ``tbl_req`` (level), ``tbl_we``,
``tbl_addr[7:0]``, ``tbl_wdata[23:0]``; ``tbl_ack`` rises when the access is
done (written in every lane, or read from lane 0 into ``tbl_rdata``) and
falls after ``tbl_req`` falls. An access is done only in a cycle in which no
lane reads its table.

``fltx_cc_lane`` is one lane: its table wrapper (``u_table``), the point
accumulators and the multiply-accumulate pipeline. The solver's sequencer
sends each lane a slot and a table offset, and the lane forms its own table
address from its points. The broadcast operand is a carrier value or a
weight. The lane's product takes two stages, the 34-bit accumulate a third,
so a lane sum is ready 6 cycles after its table read request. The a(m) and
R(m) words of each slot sit behind their own clock gate, and the lane takes
``test_enable`` for them and for its table's gate. Its outputs are the lane
sums of G(k). The broadcast register of the weights is duplicated in every
lane.

IFFT
~~~~

``fltx_ifft64`` takes a symbol only when it is idle. The first sample leaves
80 cycles after the weights are taken and the 64th at 143. It takes the
weights and bank from the solver, reads the bank
through port B at addresses 0 to 63, puts the weights into the four
cancellation-carrier bins, and pulses ``rel_release`` on the subcarrier
control after its last read. It starts a symbol only while the window's
``sym_ready`` is high, and then sends the 64 samples of that symbol
(``smp_valid``, ``smp_data[23:0]`` with y(t), Q above I, ``smp_index[5:0]``
= t, ``smp_header[13:0]``) without a stall; the window must take them.

Window
~~~~~~

``fltx_cp_window`` stores a symbol's 64 samples, sends its 75 output samples
to the egress (``out_valid``, ``out_ready``, ``out_data[23:0]``,
``out_user[15:0]``, ``out_last``), keeps the tail of the last symbol in
registers, reads the stored tail at a frame's first symbol, and writes the
tail at a frame's last symbol (six 256x32 macros and the 256-bit valid
register). ``sym_ready`` is high when the store is empty and the window can
take a whole symbol. Output starts once all 64 samples are stored. A frame's
last tail is written while its later samples are still leaving, so the next
frame's tail read always comes after it.

Egress
~~~~~~

``fltx_egress`` is a two-entry skid buffer whose outputs are registers at the
``m_axis_`` pins. It pulses ``frame_sent`` in the cycle after the
``m_axis_`` handshake of a sample with ``tlast``, which sets STATUS.sent and
counts FRAMES_OUT.

Registers
~~~~~~~~~

``fltx_regs`` holds the AXI4-Lite slave and the registers of the
``axil_clk`` domain, and a core-domain part with STATUS, the counters and
the kernel access. The two parts exchange requests on a four-phase
handshake, since the clocks are synchronous and a core pulse could fall
between two ``axil_clk`` edges. Configuration (``enable``, ``mu_shift``,
``outer_shift``, ``inner_shift``, ``limit``) is read by the core straight from
the ``axil_clk`` registers. A STEP write whose fields are not 0 or 6 to 26 is
refused in the decode, before any register is written.
