017: release 1.4 hand-off, floorplan, clock structure and exceptions
====================================================================

Release 1.4 stands as signed off at 23ec702, and this update leaves its
netlist, layout and views exactly as they were. It adds the Floorplan and
Clock structure sections to the specification, makes the clock check hold
each memory's clock to its planned earliness, traces every endpoint under a
timing exception, runs CI in two tracks side by side and holds the final DEF
to release 1.4's checksum. The run is ``main`` unless another is named.

What changed
------------

===================================  ==========================================================
Change                               Files
===================================  ==========================================================
Floorplan section, figure, tables    doc/spec.rst, doc/floorplan.svg, doc/floorplan_*.inc,
                                     scripts/floorplan_tables.py, scripts/floorplan_figure.py,
                                     flow/floorplan_doc.mk (``make floorplan-doc``)
Clock structure section              doc/spec.rst, scripts/clock_structure.tcl
                                     (``make clock-structure``)
integration notes and memories       doc/integration.rst, doc/memories.rst: what the hub needs,
refer to the two sections            the rest by section title
memory arrival held to its bound     scripts/clock_skew.tcl
exceptions traced                    scripts/exception_endpoints.tcl
                                     (``make exception-endpoints``), one comment of
                                     constraints/shift.sdc
CI in two tracks                     Makefile (``ci``), scripts/ci_track.sh
final DEF against its checksum       flow/release_1_4_final.sha256 (``make release-1.4``)
===================================  ==========================================================

The floorplan tables and figure are written from the final DEF of run main
(sha256 1d26ecb9...). ``make floorplan-doc`` rebuilds them and fails where
a kept copy differs. It was seen to fail with one pin layer changed in the
kept pin table::

   FAIL doc/floorplan_pins.inc: differs from build/floorplan_doc/floorplan_pins.inc (make floorplan-doc-commit)

Reading the layout for the Floorplan section showed that the lanes'
datapaths do not all stand beside their own tables. Lanes 0, 2, 8 and 9 do,
lane 6 stands beside its table's channel, and lanes 1, 3, 4, 5 and 7 stand
elsewhere in the band and channels (specification, Floorplan). Nothing
fences them, and sign-off's setup check passes on every path. Reading the
clock tree showed that record 016 gave the ``axil_clk`` root two delay
buffers, where the log of run main shows 13 (226.1 ps closed to 8.1 ps on
the estimate). Record 016 and the spare reach given in "Spare cells"
(18.57 um in 1.4) are corrected.

The memory arrival line
-----------------------

``scripts/clock_skew.tcl`` printed each corner's macro earliness beside a
target and never compared them. It now fails when a macro is clocked less
early than ``MACRO_EARLY_FF`` (23 ps) at FF or ``MACRO_EARLY_SS`` (-15 ps)
at SS, and names the macro and its figure. TT is reported without a bound,
and a bound that is not a number fails. On run main's final layout, with
its checks in folders of their own (``CHECK_DIR``):

=============================  ==============================  =================
Bound                          Result                          Macros named
=============================  ==============================  =================
``MACRO_EARLY_FF=100``         FAIL                            10 of 24
``MACRO_EARLY_SS=60``          FAIL                            4 of 24
``MACRO_EARLY_FF=abc``         FAIL (no bound)                 none
plan (23 ps FF, -15 ps SS)     PASS                            none
=============================  ==============================  =================

::

   FAIL FF: u_interleaver.u_bank0_lo.u_ram clocked 35.5 ps early, under the bound of 100.0 ps
   FAIL SS: u_interleaver.u_bank0_lo.u_ram clocked 57.1 ps early, under the bound of 60.0 ps
   macros FF: 24 early by min 35.5 mean 51.8 max 88.6 ps, bound 23.0 ps
   final layout final: PASS

The Clock structure section derives the bound and compares it with the
layout. The bound assumed about 7 ps of on-chip variation on the clock
paths that a memory and its launching registers do not share. On the 1.4
taps, four to six stages above the leaf, that variation is 10.3 to 20.2 ps
at FF, so the earliness at which each memory's worst input keeps 5 ps of
hold is 24.1 to 35.6 ps, above the 23 ps bound. Every memory is earlier
than its own figure (the worst input hold at FF is +14.9 ps, and no hold
buffer stands on a memory input), but the bound alone does not prove memory
hold. Sign-off's hold check does.

Exceptions
----------

Sign-off counts 16 exceptions: six path exceptions in each mode's
constraints and the two ``set_case_analysis`` lines of each. The path
exceptions come in pairs, a ``set_max_delay 740 -ignore_clock_latency`` and
a ``set_false_path -hold`` on the same objects. Its figure
``excepted_endpoints`` adds up the endpoints of each path exception line, so
an endpoint under a pair counts twice, and case analysis adds none. The
constraints of c2ddf30 (1.3) and 23ec702 (1.4) are the same, line for line.

``make exception-endpoints`` lists the endpoints of every path exception
with the launch and capture clocks of each path into them. Run on each
release's final database (1.3 from the fresh-clone build of c2ddf30 with
that commit's constraints, by hand), every count equals the figure of
sign-off's own audit of that release:

==================  ========================  ======  ======  ==============================================
Line                Exception                 1.3     1.4     Endpoints
==================  ========================  ======  ======  ==============================================
``func.sdc:98``     reset pins, bound         9       9       reset synchronizers (6), bypass gates (3)
``func.sdc:99``     reset pins, no hold       9       9       as line 98
``func.sdc:107``    first stages, bound       14      14      first stages of the FIFO synchronizers
``func.sdc:108``    first stages, no hold     14      14      as line 107
``func.sdc:115``    storage to read, bound    81      81      FIFO read register
``func.sdc:116``    storage to read, no hold  81      81      as line 115
``shift.sdc:64``    reset pins, bound         2,480   2,490   reset synchronizers (6), flip-flops under a
                                                              reset (2,474 and 2,484)
``shift.sdc:65``    reset pins, no hold       2,480   2,490   as line 64
``shift.sdc:73``    first stages, bound       14      14      as ``func.sdc:107``
``shift.sdc:74``    first stages, no hold     14      14      as ``func.sdc:107``
``shift.sdc:79``    storage to read, bound    81      81      as ``func.sdc:115``
``shift.sdc:80``    storage to read, no hold  81      81      as ``func.sdc:115``
total                                         5,358   5,378
==================  ========================  ======  ======  ==============================================

In ``func`` the reset pins reach the asynchronous clear of the two release
flip-flops in each reset synchronizer, and the input of each synchronizer's
test bypass gate, where ``test_mode`` at 0 ends the path. In ``shift`` the
bypass passes each pin to its domain's reset, so the pins also reach the
``D`` input of every scan flip-flop whose next value or load enable depends
on that reset: 1,315 on ``mac_clk`` (FIFO storage 1,296), 1,124 on
``core_clk`` (tail-valid bits 256, solver 293, FIFO read side 98, register
block and frame counters 107) and 35 in 1.3 or 45 in 1.4 on ``axil_clk``.
The first-stage pairs cover the 14 synchronizer inputs of the payload FIFO
(read and write Gray pointers, five each, the reset handshake and the stop
flags). The storage pairs cover the 81 bits of the FIFO's read register.

The 20 endpoints that 1.4 added are the ``D`` pins of the STEP register's
ten flip-flops (``u_regs.outer_shift[4:0]``, ``u_regs.inner_shift[4:0]``,
on ``axil_clk``, cleared by ``axil_rst_n``), each under ``shift.sdc:64`` and
``65``::

   endpoint u_regs.inner_shift[0]$_DFFE_PP_/D launch none capture axil_clk paths 5

No other endpoint list changed. The solver's working copies of the setting
have no reset and lie under no exception.

No path under an exception starts and ends on one clock, in either mode or
release. The reset pins have no input delay, so their paths have no launch
clock. The first-stage pairs cover ``core_clk`` to ``mac_clk`` and
``mac_clk`` to ``core_clk``, and the storage pairs ``mac_clk`` to
``core_clk``. Sign-off's audit names the same pairs of clocks. No exception
therefore needs a proof or an assertion, and none was narrowed. The script
fails on an exception whose objects match nothing and on one that matches
no path, each seen on an altered copy of the constraints::

   FAIL bad_nothing_shift.sdc:73 set_max_delay: -to matches nothing
   FAIL bad_pathless_func.sdc:119 set_max_delay matches no path

The reason above the reset pins' pair in ``shift.sdc`` gave the bound as one
core period, which is 5 ns in that mode. It now names the 740 ps bound. No
command changed, and sign-off's exceptions check on the changed constraints
(``--only exceptions``) passed with ``exceptions=16
excepted_endpoints=5378``.

CI
--

``make ci`` ran its steps one after the other. It now runs two tracks side
by side, each step a make goal with its time and verdict written to
``build/ci/*.times``. The layout track keeps 4 threads, sign-off's count, so
the layout repeats exactly, and the verification track takes 8. A failing
step ends its track, names itself and fails CI. From fresh clones with an
empty build folder:

=========  ==================================  ============================  ============
Commit     Run                                 Beside it                     Total
=========  ==================================  ============================  ============
c2ddf30    one track (release 1.3)             nothing                       36 min 9 s
23ec702    one track (release 1.4)             a sign-off run                41 min 56 s
929fb85    two tracks                          tool sessions                 21 min 52 s
ec42ed8    two tracks                          nothing                       23 min 26 s
=========  ==================================  ============================  ============

Step times of the run at ec42ed8 (``build/ci/*.times``):

========  ========================  ==============
Track     Step                      Time
========  ========================  ==============
layout    ``route``                 4 min 39 s
layout    ``placed-reports``        15 s
layout    ``floorplan-check``       4 s
layout    ``early``                 3 min 58 s
layout    ``synth-equivalence``     27 s
layout    ``final-equivalence``     11 min 9 s
layout    ``macro-clocks``          14 s
layout    ``spare-check``           13 s
layout    ``scan-shift``            5 s
layout    ``release-1.4``           2 s
layout    ``floorplan-doc``         30 s
layout    **total**                 21 min 36 s
verify    ``bench``                 5 min 57 s
verify    ``unit``                  2 min 22 s
verify    ``bench-starts``          4 min 50 s
verify    ``bench-late``            4 min 36 s
verify    ``handshake-mutants``     5 min 39 s
verify    ``mutant-proof``          2 s
verify    **total**                 23 min 26 s
========  ========================  ==============

Release 1.4's final DEF
-----------------------

``make release-1.4`` holds ``build/flow/main/final.def`` to
flow/release_1_4_final.sha256 (1d26ecb9...), the DEF of the fresh-clone
sign-off run of 23ec702. It passed on the working build and in both CI runs
above, which build the layout from an empty folder, and failed with one
digit of the committed checksum changed::

   release-1.4 check: FAIL

Sign-off
--------

``make signoff THREADS=4`` from a fresh clone of ec42ed8 with an empty build
folder built the layout to the same final DEF (sha256 1d26ecb9...), and the
project's checks, ``make floorplan-doc`` and the views passed. Sign-off
passed 29 checks and failed ``faults``, whose eleven entries could not copy
the project: the machine's disk had filled with the build folders of
earlier runs::

   ERROR faults       0 of 11 items passed, 92 s
           error slvt_over_share: the project could not be copied: [Errno 28] No space left on device: ...
   SIGNOFF FAIL fltx (not signed off): 29 passed; failed: faults; not applicable: lock, frozen, antenna, levels

With those folders removed, ``make signoff THREADS=4`` ran again from
another fresh clone, of def174e (ec42ed8 with the tool notes), with an
empty build folder:

::

   scan shift final: PASS
   unknown outputs: PASS
   clock slew final: PASS
   final layout final: PASS
   spares final: PASS
   macro clocks main: PASS
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  exceptions   3 of 3 items passed, 1037 s
   PASS  faults       11 of 11 items passed, 142 s
   figures: ... power_mw=142.72 period_ns=0.7407 setup_slack_ns=0.03246 hold_slack_ns=0.006074 timed_endpoints=73419 exceptions=16 excepted_endpoints=5378 ...
   SIGNOFF PASS fltx: 30 passed; not applicable: lock, frozen, antenna, levels

It took 50 min 37 s, alone on the machine. Every figure equals that of the
run at 23ec702, the final DEF has the same checksum (``make release-1.4``
passed in that clone), and the kept views equal the rebuilt ones. The
faults check copies the project for each entry, and its copies took up to
about 20 GB of ``/var/tmp`` at the moments sampled, so a sign-off run needs
that much room beside its build folder.

What was not run or not changed
-------------------------------

- No layout, netlist or view changed, and the sign-off figures of the
  README stay those of 23ec702.
- The earliness bounds (``MACRO_EARLY_FF``, ``MACRO_EARLY_SS``) stay those
  of the plan, although the measured variation on the tapped paths is larger
  than they assume (above). Only the clock check reads them. A bound taken
  from this layout's own figures would be tuned to it, so the Clock
  structure section gives the measured need beside the plan's bound.
- The lanes' datapaths stay unfenced.
- ``make exception-endpoints`` runs on this tree's layout. The 1.3 counts
  were taken by hand on the fresh-clone build of c2ddf30.
