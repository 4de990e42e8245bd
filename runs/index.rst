Runs
====

Every run of the full design that decided something has a record here. Each
run lives in ``build/flow/NAME``, and sign-off reads the run named ``main``.

======  =======================================  ==========================================  =========  =========  =========  ========  =======  ==================
Record  Run                                      Stage reached                               WNS (ps)   TNS (ps)   Hold       Overflow  DRC      Area (um2)
======  =======================================  ==========================================  =========  =========  =========  ========  =======  ==================
001     ``trial``, growth 1.15, no setup repair  detailed placement                          +4.6       0          not timed  0         not run  29,855 core, 66.1%
001     ``trial``, growth 1.25, no setup repair  detailed placement                          -23.0      -59.9      not timed  0         not run  31,510 core, 62.6%
001     ``trial``, growth 1.25, setup repair     detailed placement                          +8.9       0          not timed  0         not run  31,510 core, 62.7%
001     ``main``                                 detailed placement                          +24.5      0          not timed  0         not run  30,386 core, 63.0%
002     ``release_check``                        stopped at the memory check
003     ``narrow``                               detailed placement, floorplan check failed  not timed  not timed  not timed  not run   not run  30,386 core, 62.9%
======  =======================================  ==========================================  =========  =========  =========  ========  =======  ==================

WNS and TNS are the core clock's setup figures at the slow corner, with ideal
clocks, 5% OCV and the uncertainty, on wires estimated from placement.
Overflow is from a trial global route of the placed design. No run has been
routed yet, so no DRC count exists, and a run that stopped early has no
figures. Area is the core and its utilization (cells, taps and macros over
the core).
