Runs
====

Every run of the full design that decided something has a record here. Each
run lives in ``build/flow/NAME``. Up to release 1.1 sign-off read the run
named ``main``; release 1.2 was the change ``change-1.2`` on the run
``base``; from release 1.3 sign-off reads ``main`` again, whose last stage
is the hold ECO on sign-off's parasitics. Placed figures are with ideal
clocks. Routed figures of record 018 are the flow's on sign-off's
parasitics, but for the second pass of ``main`` (sign-off's slack check)
and the last row (sign-off).

======  =======================================  ==========================================  =========  =========  =========  ========  =======  ==================
Record  Run                                      Stage reached                               WNS (ps)   TNS (ps)   Hold       Overflow  DRC      Area (um2)
======  =======================================  ==========================================  =========  =========  =========  ========  =======  ==================
001     ``trial``, growth 1.15, no setup repair  detailed placement                          +4.6       0          not timed  0         not run  29,855 core, 66.1%
001     ``trial``, growth 1.25, no setup repair  detailed placement                          -23.0      -59.9      not timed  0         not run  31,510 core, 62.6%
001     ``trial``, growth 1.25, setup repair     detailed placement                          +8.9       0          not timed  0         not run  31,510 core, 62.7%
001     ``main``                                 detailed placement                          +24.5      0          not timed  0         not run  30,386 core, 63.0%
002     ``release_check``                        stopped at the memory check
003     ``narrow``                               detailed placement, floorplan check failed  not timed  not timed  not timed  not run   not run  30,386 core, 62.9%
004     ``main``, memories on leaf nets          clock tree and repair                       +5.5       0          +5.1       not run   not run  33,159 core
004     ``main``, own memory clock buffers       clock tree and repair                       +13.1      0          +5.1       not run   not run  33,159 core, 65.0%
005     ``main``, macros a site apart            detailed route                              not timed  not timed  not timed  0         37       33,159 core
005     ``main``, stacks 0.048 um apart          detailed route                              not timed  not timed  not timed  0         5        33,159 core
005     ``main``, stacks 0.096 um apart          GDS, sign-off (7 checks failed)             +19.3      0          +4.1       0         0        33,159 core, 65.1%
006     ``main``, subcarrier grid                GDS, sign-off (ir failed)                   +18.3      0          +5.5       0         0        33,159 core, 65.1%
006     ``main``, dense grid, 20 feed points     GDS, sign-off (ir could not run)            +19.2      0          +5.4       0         0        33,159 core, 65.2%
006     ``main``, 60 ps clock-path slew          GDS, SIGNOFF PASS                           +17.4      0          +5.5       0         0        33,159 core, 65.2%
007     ``main-eco``, guarded ECO                ECO, GDS (not signed off)                   not timed  not timed  not timed  not run   0        33,159 core, 65.2%
008     ``main``, frozen outline                 GDS, SIGNOFF PASS                           +24.6      0          +4.9       0         0        32,696 core, 66.4%
010     ``v_base``, 1.4:1 die, old hold repair   GDS, sign-off slack only                    +16.4      0          +5.7       0         0        32,696 core
010     ``v_missed``, hold at missed ends        GDS, sign-off slack only                    +17.5      0          +1.5       0         0        32,696 core
010     ``v_late``, hold after global route      GDS, sign-off slack only                    +15.5      0          +1.6       0         0        32,696 core
010     ``v_late8``, as v_late with 8 ps         GDS                                         not timed  not timed  not timed  0         0        32,696 core
010     ``v_late_post``, and after routing       GDS, sign-off slack only                    +15.5      0          +3.8       0         0        32,696 core, 65.8%
011     ``main``, 1.4:1 die, new hold repair     GDS, sign-off (electrical failed)           +15.5      0          +3.8       0         0        32,696 core, 65.8%
011     ``main``, port buffers kept              GDS, SIGNOFF PASS                           +12.5      0          +3.7       0         0        32,696 core, 65.7%
012     ``main``, release 1.0, fresh clone       GDS, SIGNOFF PASS, release run              +12.5      0          +3.7       0         0        32,696 core, 65.7%
013     ``main``, release 1.1, spare cells       GDS, SIGNOFF PASS, release run              +14.1      0          +3.0       0         0        32,696 core, 66.0%
013     ``main``, 1.1 again, fresh clone         GDS, SIGNOFF PASS, release run              +14.1      0          +3.0       0         0        32,696 core, 66.0%
014     ``change-1.2``, release 1.2, metal-only  GDS, SIGNOFF PASS, release run              +14.1      0          +3.0       0         0        32,696 core, 66.0%
014     ``change-1.2``, trunk spacing kept       GDS, SIGNOFF PASS, release run              +14.1      0          +3.0       0         0        32,696 core, 66.0%
015     ``fold12``, 1.2 sources and tree step    GDS, macro clock check failed               +9.8       0          +5.1       0         0        32,696 core
015     ``main``, gates on trunk nets, 1.2       GDS, sign-off slack, power, drop only       +28.7      0          +3.7       0         0        32,696 core, 65.4%
        outline
015     ``main``, 1.3 outline, gates on trunks   GDS, clock slew and skew failed             not timed  not timed  not timed  0         0        32,440 core
015     ``main``, memory clock buffers           filled layout, clock slew failed            not timed  not timed  not timed  0         0        32,440 core
015     ``main``, trunk drivers BUFx16f          GDS, SIGNOFF PASS, release run              +30.8      0          +6.1       0         0        32,440 core, 66.0%
016     ``main``, 1.4 sources, 1.3 tree step     stopped at the scan relink                  not timed  not timed  not timed  not run   not run  32,440 core
016     ``main``, relink fixed                   final, clock slew and skew failed           +30.2      0          +6.0       0         0        32,440 core, 65.9%
016     ``main``, BUFx8 memory buffers on taps   final, clock slew failed                    +27.0      0          +6.1       0         0        32,440 core
016     ``exp1``, BUFx12f on the taps            filled layout, skew failed                  +18.9      0          +2.5       0         0        32,440 core
016     ``exp2``, and tree bound 20 ps           filled layout, clock slew failed            +25.1      0          -5.4       0         0        32,440 core
016     ``exp5``, and BUFx24 trunk drivers       filled layout, clock slew and skew failed   +25.2      0          +4.4       0         0        32,440 core
016     ``exp4``, BUFx12, BUFx24, bound 20 ps    filled layout, clock checks pass            +26.5      0          +2.4       0         0        32,440 core
016     ``axilfault``, one axil delay buffer     stopped at the clock tree, as it must       not timed  not timed  not timed  not run   not run  32,440 core
016     ``main``, as exp4, release 1.4           GDS, SIGNOFF PASS, release run              +32.5      0          +6.1       0         0        32,440 core, 66.2%
017     ``main``, hand-off update, CI            final layout, DEF as release 1.4            not timed  not timed  not timed  0         0        32,440 core, 66.2%
017     ``main``, ec42ed8, fresh clone           GDS, sign-off (faults could not run)        +32.5      0          +6.1       0         0        32,440 core, 66.2%
017     ``main``, def174e, fresh clone           GDS, SIGNOFF PASS                           +32.5      0          +6.1       0         0        32,440 core, 66.2%
018     ``canda``, rows plan                     detailed placement                          +21.9      0          not timed  0         not run  32,440 core
018     ``candb``, columns plan                  detailed placement                          +16.7      0          not timed  0         not run  32,440 core
018     ``main``, columns, first pass            final, clock slew and spare check failed    +28.8      0          +6.2       0         0        32,440 core, 66.3%
018     ``main``, spare rule, second buffer      final, spare reach failed                   +29.0      0          +5.6       0         0        32,440 core
018     ``main4``, and spares within reach       final, project checks pass                  +37.8      0          +6.2       0         0        32,440 core, 66.3%
018     ``main``, pins at 1.4's places, fresh    GDS, SIGNOFF PASS, release run              +30.8      0          +6.1       0         0        32,440 core, 66.2%
        clone of 48f18b0
019     ``main``, first FIFO form                GDS, sign-off subset passed                 +29.7      0          +5.8       0         0        32,440 core
019     ``main``, read side's reset held         GDS, sign-off subset passed                 +30.7      0          +6.1       0         0        32,440 core
019     ``main``, write side waits (read_wait)   GDS, sign-off subset (slack failed)         -5.1       -8.8       +5.8       0         0        32,440 core
019     ``ecotest``, ECO frees test_mode         GDS, sign-off slack passed                  +31.5      0          +5.8       0         0        32,440 core
019     ``main``, 300 ps reset bound, other      GDS, sign-off subset (hold under target)    +26.7      0          +5.0       0         0        32,440 core, 66.4%
        thread count
019     ``main``, ECO hold margin 7 ps, other    GDS, sign-off subset passed                 +26.7      0          +6.5       0         0        32,440 core, 66.4%
        thread count
019     ``main``, fresh clone of 876105d         final, project checks pass, stopped at the  not timed  not timed  not timed  0         0        32,440 core, 66.2%
                                                 floorplan tables
019     ``main``, fresh clone of 18b3569         GDS, sign-off (faults failed)               +29.1      0          +6.1       0         0        32,440 core, 66.2%
019     ``main``, fresh clone of b01fda1         GDS, SIGNOFF PASS, release run              +29.1      0          +6.1       0         0        32,440 core, 66.2%
020     ``main``, fresh clone of b62cb48         GDS, SIGNOFF PASS, release run              +29.1      0          +6.1       0         0        32,440 core, 66.2%
021     ``main``, core reset delay, first RTL    GDS, sign-off timing subset passed          +33.3      0          +6.3       0         0        32,440 core
021     ``main``, final RTL                      final, project checks (skew failed)         not timed  not timed  not timed  0         0        32,440 core
021     ``main``, ECO sizes late clock gates     final, project checks and sign-off timing   +40.2      0          +6.6       0         0        32,440 core, 66.4%
                                                 subset passed
021     ``main``, fresh clone of ef271a1         GDS, SIGNOFF PASS, release run              +40.2      0          +6.6       0         0        32,440 core, 66.4%
======  =======================================  ==========================================  =========  =========  =========  ========  =======  ==================

WNS and TNS are setup figures at the slow corner with 5% OCV and the
uncertainty, and Hold is the worst hold slack. Up to the placed runs they are
the core clock's, with ideal clocks on wires estimated from placement. At the
clock tree they are the flow's own, over both corners and all clocks. For a
run that reached sign-off they are sign-off's, over every mode and corner
with extracted parasitics. Overflow is from a global route, and DRC is the
router's count of markers. A run that stopped early has no figures. Area is
the core and its utilization (cells, taps and macros over the core).
