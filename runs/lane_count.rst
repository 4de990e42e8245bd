Lane count from trial synthesis
===============================

The solver's lane count L is the design's sizing parameter (3 to 10). It was
set from the synthesized cell count of the whole design, with every unit and
every macro in, so that the block comes nearest the planned 80,000 cells.
Each count below is signoff's ``logic_cells`` figure (registers and logic,
buffers and ties aside) of the synthesized netlist, from the flow's unit table
(``reports/synth_units.txt``), with the same synthesis settings and the same
RTL except the top's ``LANES``.

=====  ========  ==============  ==========  ===========  ===============
L      Macros    Solver cells    Registers   Total cells  Cycles a symbol
=====  ========  ==============  ==========  ===========  ===============
8      22        35,614          17,178      65,601       540 of 576
9      23        38,504          17,529      68,504       446 of 512
10     24        41,873          17,967      72,017       446 of 460
=====  ========  ==============  ==========  ===========  ===============

The L = 8 figure is from the run ``main`` of the first placement, the L = 9
and L = 10 figures from the runs ``l9_trial`` and ``l10_trial``. Each lane
adds about 3,100 cells and one 256x32 macro. L = 10 is the largest value that
the architecture accepts and comes nearest 80,000, so the design is built
with L = 10. The solver then needs 446 cycles a symbol against a limit of
460.8, a margin of 3.2%, and the block holds 22 macros of 256x32 and two of
64x28, two more than the 20 that L = 8 would need. The floorplan's rows hold
eight macros each (payload, interleaver pair and five lanes).

The L = 10 design was placed once before the change was committed (run
``l10_trial``): the core came to 215.5 x 153.9 um at 62.9% utilization, and
setup at the slow corner with ideal clocks met on every clock (core_clk
+15.9 ps, axil_clk +331 ps, mac_clk +351.5 ps). The frame latency at L = 10
is 9,853 core cycles (9,946 at L = 8), from the testbench's ``latency`` run.

Nothing was padded or cut to reach the size. The kernel table wrapper was
narrowed to 24 bits in the same change, which removes eight constant
flip-flops a lane, so later counts at L = 10 are about 90 cells lower.
