fltx memories
=============

fltx holds 24 SRAM macros of two released shapes: 22 of 256x32
(``fakeram7_256x32``) and two of 64x28 (``fakeram7_64x28``), at L = 10
lanes. The earlier memory plan had put nine arrays on a 256x64 macro, a
shape that the new memory release withdraws. This page maps each of those
arrays, and the stores that were on other shapes, to the released instances
that now hold them.

The release is built by flow/release_memories.sh, which copies the installed
ASAP7 memory views into ``build/memories`` and leaves out every 256x64 view.
The flow reads memories only from there, and a memory check ahead of
synthesis stops the build on an instance of a shape that the release does
not hold (run record "a withdrawn memory shape stops the build").

Shapes
------

Every figure below is from the installed views. Sizes are the LEF outlines,
and the timing and power are from the Liberty views, which exist only for
the typical corner (0.7 V, 25 C).

=================  ============  =========  ======  =========  =============  ====================
Shape              Size (um)     Area       Access  Leakage    Clock energy   Release
                                 (um2)      (ps)    (uW)       (pJ per edge)
=================  ============  =========  ======  =========  =============  ====================
fakeram7_256x32    8.36 x 42.0   351.12     218     128.9      1.345          released, 22 used
fakeram7_64x28     14.63 x 6.0   87.78      218     128.9      1.345          released, 2 used
fakeram7_128x64    16.72 x 21.6  361.15     218     128.9      1.345          released, not used
fakeram_256x64     16.72 x 42.0  702.24     218     128.9      1.345          withdrawn
=================  ============  =========  ======  =========  =============  ====================

All four shapes have the same Liberty arcs: 218 ps from ``clk`` to
``rd_out``, 50 ps of setup and of hold on every input, and a minimum period
of 157 ps. Their pins are on M4 along one vertical edge, and they obstruct
M1 to M4 only. The constraints time the macros with a 10% derate on their
own delays, which puts the access at 240 ps at every corner.

The Liberty views give every shape the same leakage and the same energy for
each clock edge, so their power grows with the number of instances and not
with the number of bits. With the clock running at 1.35 GHz, one instance
draws 3.63 mW in its clock pin and 0.13 mW of leakage, 3.76 mW in all.
Every power figure on this page is therefore an estimate.

Map from the withdrawn shape
----------------------------

Instance names are those of the synthesized netlist and the placed DEF (in
the DEF the brackets are escaped). Each macro is the ``u_ram`` of a wrapper,
``fltx_sram_256x32`` or ``fltx_sram_64x28``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 26 36

   * - Earlier plan
     - Data
     - Released instances
     - Organization
   * - Four coefficient stores, one 256x64 for each pair of lanes
     - Kernel table K, 256 entries of 24 bits, the same in every lane
     - ``u_solver.g_lane[l].u_lane.u_table.u_ram``, l = 0 to 9:
       ten 256x32
     - One macro for each lane. Entry a is at address a in bits 23:0, and
       bits 31:24 are written as zero. A write of KERNEL[a] writes all ten.
   * - Interleaver ping-pong, one 256x64 for each bank
     - Coded bits of one frame, 256 words of 64 bits a bank
     - ``u_interleaver.u_bank0_lo.u_ram``, ``u_bank0_hi``,
       ``u_bank1_lo``, ``u_bank1_hi``: four 256x32
     - Two macros a bank at the same word address. ``lo`` holds bits 31:0
       and ``hi`` bits 63:32. The encoder writes both halves of a word in
       one cycle, and a bit read enables only the half that holds the bit.
   * - Three tail banks of 256x64
     - One 192-bit tail for each channel (8 samples of 24 bits), with the
       channel as address
     - ``u_window.g_tail[j].u_tail.u_ram``, j = 0 to 5: six 256x32
     - The 192-bit word is cut into six slices of 32 bits. Slice j holds
       bits 32j + 31 to 32j. All six are written and read together.

The nine arrays of 256x64 thus become 20 macros of 256x32 at L = 10. At
L = 8, as planned, they would be 18. The earlier plan shared a coefficient
store between two lanes, while the release puts one kernel table beside
every lane.

Stores on other shapes
----------------------

The payload and subcarrier stores were never on the withdrawn shape.

=====================  ========================================  ==========  ======================================
Store                  Instances                                 Shape       Organization
=====================  ========================================  ==========  ======================================
payload ping-pong      ``u_payload.u_bank0.u_ram``, ``u_bank1``  2 x 256x32  one frame a macro, at most 1,024
                                                                             bytes, word w holds bytes 4w to 4w + 3
subcarrier ping-pong   ``u_subcarrier.u_bank0.u_ram``,           2 x 64x28   one OFDM symbol a macro, entry at
                       ``u_bank1``                                           bitrev6(bin), I in 13:0, Q in 27:14
=====================  ========================================  ==========  ======================================

Read latency
------------

The latency of a store is counted in ``core_clk`` cycles from the edge that
loads the address register in its wrapper to the edge that loads its
registered data, bank or half select included. The data register of the
wrapper loads two cycles after the address register, and a store that
selects between macros adds one register after it. Every store therefore keeps the
three cycles of the earlier plan.

=================  ===================================================  =======
Store              Last register                                        Cycles
=================  ===================================================  =======
kernel table       data register of the wrapper, with no select         2
interleaver        bit register in the mapper, after the half and bank  3
                   select
tails              tail register in the window, after the valid select  3
payload            bank select register of the buffer                   3
subcarrier         bank select register of each read port               3
=================  ===================================================  =======

The ``READ_LATENCY`` parameter of the wrappers is 3, counted from the cycle of
the request, and an assertion in each wrapper checks that ``rvalid``
follows every read by exactly that many cycles (microarchitecture,
Wrappers).

Clocking
--------

Each macro is clocked through a clock gate in its wrapper
(``u_clock_gate.u_icg``), an ICGx8DC_ASAP7_75t_L that the layout places at
the macro's clock pin. The gate is enabled by the registered request that
drives ``ce_in``, so the macro gets a rising edge only in a cycle in which
it is read or written, and an idle macro gets none. The gate's test enable
is ``scan_en``, which opens every gate during scan shift. The address and
write-data registers at the macro's pins load only with a request and hold
while the macro is idle. The request, data and ``rvalid`` registers stay on
the ungated clock, so the read latency above is unchanged.

Why the gate is an ICGx8DC, how the gates are fed from the clock tree and
how early each macro's clock arrives are given in the specification (Clock
structure).

Placement
---------

The floorplan finds each macro by its instance name above. The payload and
interleaver macros stand in two columns of three at the west edge of the
core and the tail macros in two columns of three at its east edge. The ten
kernel tables stand in a row along the north and the south edge between
them, each in front of its own lane, and the two 64x28 macros stand in the
central band at the east end of the lanes. The place and orientation of
each macro, and the reason for it, are given in the specification
(Floorplan).

Totals
------

================================  ===============  ===============  ===============
Figure                            Earlier plan     Release, L = 8   Release, L = 10
================================  ===============  ===============  ===============
macros for the nine arrays        9 of 256x64      18 of 256x32     20 of 256x32
their area (um2)                  6,320.16         6,320.16         7,022.40
their Liberty power (mW)          33.8             67.7             75.2
their allowance (mW)              not given        54               60
all 256x32 macros                                  20               22
all 64x28 macros                                   2                2
all macro area (um2)                               7,197.96         7,900.20
all macro Liberty power (mW)                       82.7             90.2
all macro allowance (mW)                           62               68
================================  ===============  ===============  ===============

The Liberty power assumes the clock runs at 1.35 GHz into every macro, as it
did in every layout before release 1.3 (Clocking). On the sign-off workload
of the release layout it came to 3.76 to 3.77 mW for each macro, 90.4 mW for
the 24. The specification's allowance is 3 mW for each 256x32 and 1 mW for
each 64x28. It is not given for the 256x64. The drop analysis adds the
allowance to the Liberty power of each macro.

The block holds 22 macros of 256x32 rather than the 20 planned at L = 8,
because L was set to 10 after trial synthesis. Each lane carries its own kernel
table, so each lane adds one 256x32. Trial synthesis gave 65,601 logic
cells at L = 8, 68,504 at L = 9 and 72,017 at L = 10, and L = 10 comes
nearest the block's size of about 80,000 cells (specification, Lanes and
schedule, and run record "Lane count from trial synthesis").

The 128x64 pair
---------------

The memory plan allows two 128x64 to replace a pair of 256x32, for example
one interleaver bank. The design does not use them, for these reasons:

- The macro count stays the same, and the pair takes 722.30 um2 against
  702.24 um2 for two 256x32.
- Two 128x64 are 43.2 um high when stacked or 33.44 um wide side by side.
  Neither fits the columns and rows of the floorplan, which are built from
  8.36 x 42 um macros in face-to-face pairs across their channels.
- The wider word gains nothing. The mapper takes one bit a cycle, and the
  interleaver already reads only the 32-bit half that holds it.
- The specification's IR drop target gives a power allowance for the
  256x32 and the 64x28 only.

The 128x64 in the platform is a complete abstract like the other shapes: a
LEF with its pins and obstructions, a Liberty view with the timing above and
a black-box Verilog module. Its Liberty area (343.985 um2) is that of the
256x32, not its own outline. Like every installed memory it has no
simulation model, so the project keeps its own models for the two shapes
that it uses.
