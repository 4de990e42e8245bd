006: first sign-off of the routed layout
========================================

The routed and filled layout of ``main`` went through sign-off five times:
once with ``--only slack,electrical,clocks`` and four times in whole. Each
run read ``final.def``, ``final.gds`` and ``1_synth.v`` of
``build/flow/main``. The last one gave SIGNOFF PASS.

Shift mode
----------

The first run passed electrical and clocks in both modes, and setup and hold
in ``func`` at all three corners (worst setup +19.3 ps). In ``shift`` it
failed hold and removal::

    fail removal/shift/SS: -0.042533 ns (at least 0), axil_rst_n to u_axil_reset.release_q[1]$_DFF_PN0_/RESETN; 6 of 6 endpoints miss, by 0.1904 ns in all
    fail hold/shift/SS: -0.1112 ns (at least 0), u_ingress.u_fifo.wr_stopped$_DFF_P_/QN to u_ingress.u_fifo.u_write_stopped_sync.meta$_DFF_P_/D; 88 of 36503 endpoints miss, by 5.949 ns in all

The shift constraints had no bounds on the payload FIFO's crossings, so the
tester's three clocks were timed as one, with the 150 ps between the
``mac_clk`` and ``core_clk`` trees in every crossing. The reset pins were
timed as clocked inputs, against the late ``axil_clk`` tree. The shift
constraints now bound the crossings and the reset pins exactly as the
functional ones do, and both checks passed in the next run.

First whole run
---------------

The whole run failed six checks besides the missing ``runs/signoff.csv``:

* structure: ``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are constant, and
  ``s_axil_awprot``, ``s_axil_arprot`` and ``s_axil_wdata[31:24]`` are
  unread. Both follow from the register map (responses are OKAY or SLVERR,
  no field lies above bit 23), and are now listed with that reason.
* macros, grid, lvs and ir: the two 64x28 subcarrier macros were cut off
  from both supplies. The pair is stacked in the central band, 6 um a
  macro, and no M6 strap of the core crossed a macro where its own M5
  straps ran. The pair now has a macro grid of its own with M6 straps that
  reach the M7 mesh.
* exceptions: two shift-mode exceptions had their comment three lines above.

Static IR drop
--------------

The second whole run passed every check but ir::

    fail drop/VDD: 29.177 % (at most 3), 204 mV at u_window.g_tail[5].u_tail.u_ram (213.44, 121.584)
    fail drop/VSS: 20.9 % (at most 3), 146 mV at u_window.g_tail[5].u_tail.u_ram (213.44, 121.2)

The block draws 200 mW at the typical corner (68 mW of it in the
memories' allowance), 5.7 W/mm2, on a grid whose M8 and M9 straps were
1.6 um wide at a 21.6 um pitch. The average drop was 91 mV, so the whole
grid was too weak, and the twelve feed points of each rail had been placed
for the narrower L = 8 die, leaving the east 40 um without one.

The grid was re-derived on the routed layout by running sign-off's own
drop analysis (the same powers, layer resistances and feed points) on
variants of the grid, each in about a minute:

==============================================================  ============  ============
Grid and feed points                                            VDD drop      VSS drop
==============================================================  ============  ============
as built, 12 points a rail (sign-off)                           29.2%         20.9%
as built, 15 points a rail                                      17.9%         not run
M8 and M9 at 2.0 um every 6.0 um, M7 every 10.8 um, 15 points   5.0%          not run
and M5 and M6 every 5.4 um                                      4.0%          not run
and M7 every 5.4 um                                             3.0%          3.2%
and 20 points a rail                                            2.8%          2.8%
and memory straps every 1.08 um                                 2.3%          2.7%
and the two rails' points 22 um apart                           2.3%          2.4%
==============================================================  ============  ============

The last line is the grid now built (``flow/grid.tcl``) and the feed points
now given to sign-off: five columns about 44 um apart and four rows 40 um
apart on each rail. M5 to M7 give more tracks to the grid than before (M7
about 20%), and the routes stayed clean, with 13.5% of the routing resources
used at global route and no router marker.

The third whole run passed VSS but could not run VDD, because one
feed point had been read off the analysis of the old grid and lay on a VSS
strap (``power.sources: ['M9', 51.2, 19.8] lies on no wire of VDD``). Every
point now lies on a strap of its own net, as read from the final DEF. The
fourth whole run, on the layout with the 60 ps clock-path limit (record
004), passed every check::

    drop/VDD pass 2.1696 % (at most 3), 15.2 mV at u_subcarrier.u_bank0.u_ram (132.325, 76.176)
    drop/VSS pass 2.2386 % (at most 3), 15.7 mV at clkbuf_5_12_0_core_clk (37.584, 135.54)
    SIGNOFF PASS fltx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

==========================  ============  ============  ============  ============
Sign-off figure             First whole   Second whole  Third whole   Fourth whole
==========================  ============  ============  ============  ============
setup slack (ns)            +0.0193       +0.0183       +0.0192       +0.0174
hold slack (ns)             +0.0041       +0.0055       +0.0054       +0.0055
power (mW)                  199.6         199.6         199.7         199.8
IR drop VDD / VSS           not run       29.2% / 20.9% error / pass  2.2% / 2.2%
failed checks               7             1             1             0
==========================  ============  ============  ============  ============

Worst slack by clock in the fourth run, in ``func`` (ns):

========  ==========  ==========  ==========  ==========  ==========  ==========
Clock     Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
========  ==========  ==========  ==========  ==========  ==========  ==========
core_clk  +0.0174     +0.1711     +0.2228     +0.0182     +0.0119     +0.0062
axil_clk  +0.3348     +0.4368     +0.4870     +0.0289     +0.0127     +0.0061
mac_clk   +0.4047     +0.4422     +0.4617     +0.0232     +0.0117     +0.0055
========  ==========  ==========  ==========  ==========  ==========  ==========

No endpoint misses, so the total negative slack is 0 in every mode and
corner. The clock check read 27 ps of skew, a typical-corner clock-pin slew
of 34.8 ps and port-register skew within 8.5 ps. The final layout holds
82,625 cells (fill excluded) with 13,537 um2 of cell area and 7,900 um2 of
macros in a core of 215.46 x 153.90 um, 65.2% utilization, and the figures
are recorded in ``runs/signoff.csv``.

Hold between ``core_clk`` and ``axil_clk`` is closer at sign-off than the
flow's own report shows (see the tools' notes). Timing of paths through the
memories and the drop are estimates, since the memories have a typical
view only and their power is the specification's allowance, not a model.
