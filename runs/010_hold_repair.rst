010: hold between the flow and sign-off
=======================================

On the final layout of record 008, at the fast corner, the flow's own
timing report read ``axil_clk`` hold at -41.6 ps and ``core_clk`` hold at
-25.3 ps, while sign-off read +4.9 ps. The flow had added 8,028 hold
buffers, 6,490 of them at the clock tree stage. This record finds the cause
of the disagreement, breaks the buffers down, and changes where hold is
repaired.

One path, two timers
--------------------

The path from ``u_regs.u_core.core_rdata[20]`` (``core_clk``) to
``u_regs.s_axil_rdata[20]`` (``axil_clk``) was timed at the fast corner on
the same database in four ways. The first is the flow's report as it
stood: two corners in one session and the router's extraction.

================================================  ==========  ==========  ==========
Timer and parasitics                              Launch      Capture     Hold
                                                  clock (ps)  clock (ps)  slack (ps)
================================================  ==========  ==========  ==========
flow report, extraction not passed to the timer   83.8        139.1       -29.8
flow report, extraction passed to the timer       129.3       149.4       +19.6
placement estimate, two corners                   132.9       151.8       +21.9
sign-off, fast corner alone, its own SPEF         131.6       150.9       +19.2
================================================  ==========  ==========  ==========

The report's log said why (``tools/logs/010_hold_repair.txt``): the
router's extraction does not reach its timer unless it is asked to pass it
on, so the flow's report on the routed stages timed every net with pin
capacitance only. The ``core_clk`` tree, with its long trunks, lost 48 ps
of latency, while the ``axil_clk`` root delay chain, a string of abutting
buffers, lost 12 ps. Hold between the two clocks then read about
35 ps worse than it is. With the extraction passed on, the flow agrees
with sign-off within 0.4 ps on this path, so sign-off was right. The corner mixing of a
generated clock was ruled out as well: ``axil_clk`` is divided outside the
block, its source latency is zero at both corners, and the one-corner and
two-corner sessions agree.

Hold buffers by class and stage
-------------------------------

``make hold-report`` follows each hold buffer through buffers and inverters
to its ends and names the class of those ends, with scan paths timed as in
shift. The stage counts come from the repair's own lines. The ends that
sign-off would pass without their buffers were counted on the layout of
record 008 with sign-off's fast SPEF: the slack of each end less the delay
of its chain of hold buffers. That count is an estimate, since taking a
buffer out also changes its driver's load, and it came from a one-off
script that the flow does not keep.

===============================  ==========  ===============  ==========
Class of the ends                Record 008  Of these, at     This run
                                             ends that pass   (1.4:1 die)
                                             without them
===============================  ==========  ===============  ==========
memory inputs                    3,133       6                2,942
scan inputs                      4,289       3,566            1,942
registers within ``core_clk``    95          366 in the four  9
registers within ``axil_clk``    158         register rows    141
registers within ``mac_clk``     211                          211
between ``core_clk`` and         124                          75
``axil_clk``
other                            18          not counted      10
total                            8,028                        5,330
inserted at the clock tree       6,490                        44
inserted after global route      1,538                        5,186
inserted after detailed route    none                         100
===============================  ==========  ===============  ==========

Most of the padding that sign-off did not need sat on scan inputs. The
repair at the clock tree stage ran on placement estimates with a 5 ps
margin and kept slack in hand at ends that already met it, so a neighbour
in a chain that had 10 to 15 ps of hold got a buffer of its own. One such
end, ``u_solver.g_lane[2].u_lane.g_point[0].g_word.a_re_q[24]/SI``, read
+29.6 ps at sign-off with a buffer of 17.1 ps in front of it. The memory
inputs need their buffers, since the macros ask for 50 ps of hold on every
pin.

Fix
---

The clock tree stage now repairs setup only. Hold is repaired after global
route, on its wires, at the ends that miss the 5 ps margin and no others
(the flow's ``repair_hold``, tools/README.rst, Hooks), and once more after
detailed route on extracted wires (stage ``12_hold``), whose touched nets
are routed again. The routed stages' timing report passes its extraction
to the timer. All variants
started from the same placement on the 1.4:1 die:

=========================================  ========  ========  ========  ========
Hold repair                                Hold      Flow FF   Sign-off  Sign-off
                                           buffers   hold      setup SS  hold FF
                                                     (ps)      (ps)      (ps)
=========================================  ========  ========  ========  ========
tree and global route, 5 ps (old scheme)   7,815     +5.3      +16.4     +5.7
tree and global route, missed ends only    5,620     +1.4      +17.5     +1.5
global route only, missed ends only        5,230     +1.5      +15.5     +1.6
global route, 8 ps, missed ends only       6,562     +2.4      not run   not run
global route and after detailed route      5,330     +5.0      +15.5     +3.8
=========================================  ========  ========  ========  ========

The last row is the flow now. It has 2,485 fewer hold buffers than the old
scheme on the same placement, and 2,698 fewer than record 008. Its hold
slack at sign-off is 1.9 ps less than the old scheme's. The flow's timer
after the post-route stage reads 1.2 ps more hold than sign-off. Sign-off's
slack runs (``--only slack``) gave the sign-off columns, in both modes.
The router left no marker after the post-route stage.
