Integration notes
=================

fltx is delivered as a flat hard block with its netlist, layout and timing
views. This page lists what the baseband around it must provide and what it
can rely on. Port functions, formats and the register map are in the
interface description, and the function is in the specification.

Clocks
------

==========  ==========  ==============================================
Clock       Period      Requirement at the block's ports
==========  ==========  ==============================================
core_clk    740.7 ps    baseband common clock
axil_clk    1481.4 ps   core clock divided by 2, rising edges aligned
                        with every second core_clk rising edge
mac_clk     1000 ps     any phase and frequency offset to the others
==========  ==========  ==============================================

The rising edges of ``axil_clk`` and ``core_clk`` may differ by at most 20 ps
at the block's ports, in either direction. The block's timing already allows
for this skew on every path between the two clocks. A larger skew is not
covered by sign-off and would need the block to be timed again.

All paths with ``mac_clk`` stay inside the block's payload FIFO. The hub needs
no constraint between ``mac_clk`` and the other clocks.

Resets
------

The three resets are active low and may be asserted at any time, in any
order, alone or together. Each must be held low for at least 64 ns with all
three clocks running. The effect of each is given in the specification. A
reset of one domain alone does not need the others: the block stops and
clears its payload FIFO on its own, and keeps AXI4-Lite responses that are
already owed.

Port timing
-----------

==================  ==========  ===========  ======================
Ports               Edge        Clock        Outside delay
==================  ==========  ===========  ======================
``s_axis_*``        west        mac_clk      450 ps in and out
``m_axis_*``        east        core_clk     330 ps in and out
``s_axil_*``, irq   north       axil_clk     740 ps in and out
``scan_*``          south       test clock   40% of 5 ns
==================  ==========  ===========  ======================

Inputs are driven as by a ``BUFx4_ASAP7_75t_L``. The loads are 3 fF on the
west edge, 5 fF on the east edge and 10 fF on the north edge and the test
ports. Every port has a register next to its pin.

Test
----

In ``shift`` mode every clock port is driven at 200 MHz by the tester,
``test_mode`` and ``scan_en`` are 1, and the eight chains shift from
``scan_in`` to ``scan_out``: one on ``mac_clk``, one on ``axil_clk`` and six
on ``core_clk``. Each chain inverts. ``scan_out`` is low until the chains are
stitched in the layout.

Power
-----

The block has one supply, VDD and VSS, on M9. M8 and M9 carry power only,
and signals use M1 to M7. The block draws about 200 mW at the typical corner
on the sign-off workload, with 3 mW allowed for each 256x32 macro and 1 mW
for each 64x28. Its static drop of 2.2% assumes that each rail is fed from
20 points on its M9 straps, about 44 um by 40 um apart, as the hub's bumps
must provide; fewer feed points raise the drop.

The die is 218.268 x 157.14 um with a core of 213.948 x 152.82 um.
