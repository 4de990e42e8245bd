Design review
=============

The plan was reviewed before any design work, by reviewers who had no part in
it and read only the requirements and the plan. Each worked concrete cases
through the plan and reported only faults that a failing case shows. A second
reading of the plan later added cases A1 to A4 (named S1 to S4 up to
release 1.3), and a reading of its section
on spare cells and metal-only changes, with the released flow, added T1 to
T3. For release 1.3 a reading of the plan's section on memory clock gating
and hold recovery, with the released SRAM wrappers, clock tree, scan
stitching and hold records, added P1 to P5. For release 1.4 a reading of
the plan's section on solver steps by carrier pair, with the released
specification, interface description, solver and register RTL, model and
testbench, added S1 to S5. For release 1.5 a reading of the plan's section
on the lane field sized to the solver, with the released specification
(Floorplan, Clock structure, Lanes and schedule), its generated macro and
unit tables, the solver's microarchitecture and the floorplan, pin, grid,
spare, placement and tree scripts, added L1 to L5. For release 1.6 a
reading of the payload FIFO's change for core resets (interface
description, Reset of each domain; microarchitecture, Ingress), with its
RTL, constraints and crossing list, worked through with a bench of its own
over reset pulses, phases and synchronizer timings, added F1 to F8. For
release 1.7 a reading of the delayed core reset behind the AXI4-Lite slave
(interface description, Reset of each domain), with its RTL and the
reset-ports bench, worked through with probes of its own, added C1 to C4.
The plan and the specification carry every fix below. The last column names the test or run
that covers the finding. What has been run so far is listed under Status.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The 16 FIFO entries are written on ``mac_clk`` and read through a 16:1
       mux into a ``core_clk`` register. Only the pointers were bounded, so
       the storage paths were timed as synchronous, with 31.7 ps between the
       closest edges, and the crossing check found an unlisted crossing.
     - serious
     - The storage-to-read-register paths get ``set_max_delay
       -ignore_clock_latency`` of 740 ps and ``set_false_path -hold``, and are
       a qualified crossing behind the synchronized write pointer.
     - ``signoff run --early`` and the full run's crossings, constrained and
       slack checks in ``func``
   * - R2
     - Frame latency was counted from an internal event and moved with L and
       with the frame length (446 to 634 cycles of solve, about 960 cycles
       between a 256-byte and a 1,024-byte frame).
     - serious
     - Counted at the ports for a named reference frame (scheme 5, channel
       0, first beat on a common clock edge), and set once L is fixed.
     - testbench run ``latency``, which prints ``FIGURE
       frame_latency_cycles`` and fails on any other figure
   * - R3
     - A reset of one domain alone left the payload FIFO half written: the
       MAC side overwrote unread entries, or the core side read phantom
       entries and took a mid-frame beat as a header.
     - serious
     - Either reset stops both sides and clears both pointers once both have
       stopped; ``s_axis_tready`` stays low until both sides run; the core
       side discards beats until the next first beat.
     - testbench reset runs (each reset alone with the FIFO full, minimum
       length, phase sweep, access in the first cycle after the reset) and
       the ingress unit test
   * - R4
     - Ten 8.36 um macros a row with their channels needed 187.6 um of a
       188.8 um core, and a 14 um channel held less than a lane's scan
       flip-flops.
     - serious
     - Tails move to two columns of three in an east zone; the rows keep
       seven macros, paired face to face across shared channels; a lane's
       SRAM interface registers sit in its channel.
     - first placement at full size, the floorplan check in CI, and the
       committed layout picture
   * - R5
     - With 40 points, L = 9 gave p = 5 and 540 cycles a symbol against a
       limit of 512.
     - moderate
     - 36 points, 18 a side, so that every L from 3 to 10 meets 4,608 / L.
     - the schedule table of the specification, the model, the solver unit
       test at L = 3, 8 and 10, and the goal on ``bench_symbol_cycles *
       bench_lanes``
   * - R6
     - After reset the window read tail word 0 for channel 0, which holds X
       in simulation and random data in silicon. After a core-only reset,
       tails from before the reset were used.
     - moderate
     - A 256-bit tail-valid register, cleared by ``core_rst_n`` and set on
       each tail write; an invalid tail counts as zero.
     - testbench run ``channels`` (first frames of several channels, back to
       back on one channel, core reset between two frames of one channel),
       and gate simulation from random starts
   * - R7
     - The outline, sized from synthesis, landed at 70 to 81% after scan and
       repair instead of 66%.
     - moderate
     - Utilization is measured on the final routed layout, and the outline is
       sized at RTL freeze from the first full pass.
     - the floorplan check, at placement and on the final layout
   * - R8
     - A reset synchronizer has no scan version of its flip-flop, and a
       divided ``axil_clk`` in ``shift`` mode got 10 ns against the tester's
       5 ns.
     - moderate
     - Synchronizers stay off the chains, ``test_mode`` takes each
       synchronized reset from its port, and every clock is a plain 5 ns clock
       in ``shift``.
     - the scan shift simulation, ``signoff`` in ``shift``, and equivalence
       with ``scan_en`` at 0
   * - R9
     - The west input budget used the core period instead of ``mac_clk``.
     - minor
     - 1,000 - 450 - 22 ps less setup.
     - ``signoff`` port budgets in ``func``
   * - A1
     - A reset asserted asynchronously changes the synchronous reset inputs of
       flip-flops inside their setup window, while logic of another domain
       that is not in reset reads them.
     - serious
     - Each domain's reset passes through a plain two-stage synchronizer after
       its reset synchronizer, so it asserts and releases on a clock edge;
       another domain sees it only through ``fltx_sync``; the FIFO stops
       both sides before either pointer is cleared.
     - the ingress unit test, also with synchronizers that resolve a cycle
       late behind crossings of up to 740 ps; the testbench reset runs; the
       crossing check on the final netlist
   * - A2
     - A core-only reset lost an accepted AXI4-Lite request, so the response
       never came, or withdrew an offered response before its handshake.
     - serious
     - No new request is accepted while the core is in reset; accepted
       requests and offered responses live in the ``axil_clk`` domain; an
       access that the core lost completes with SLVERR.
     - the register unit test and the testbench core-reset run
   * - A3
     - Paths between ``core_clk`` and ``axil_clk`` were signed off with the
       two clocks exactly aligned at their ports, although the AXI4-Lite clock
       comes through its own divider and tree.
     - moderate
     - The integration notes allow 20 ps between the two clock ports, and the
       SDC adds it to the setup and hold uncertainty between the two clocks
       in both directions.
     - ``signoff`` slack in ``func`` at both corners
   * - A4
     - A kernel table write during traffic collided with lane reads of the
       single-port macro, with no defined outcome.
     - moderate
     - A table access waits for a cycle in which no lane reads (idle or a
       reduction gap) and is answered after it is done; symbols solved after
       the response use the new entry.
     - the solver unit test (writes during traffic) and the testbench run
       ``table``
   * - T1
     - About 150 spare scan flip-flops with clock, scan enable and scan input
       tied. Inserted before stitching, the stitcher follows each one's
       clock back to a port, finds a tie cell and stops. Inserted after it,
       the scan check reports each spare as not enabled by ``scan_en`` and
       on no chain. The design-for-test rule also put every flip-flop but
       the synchronizers on a chain.
     - serious
     - Spares are inserted after scan stitching, ahead of detailed
       placement, and named ``spare_*``. The stitcher, the scan check and
       the scan description leave them out, the spare check counts them
       against the spare map, and the design-for-test rule names them as off
       the chains.
     - the floorplan and scan check and the scan shift check on the 1.1
       layout (CI and sign-off), and the spare check with its three fault
       entries
   * - T2
     - The flow's ECO stage removes and re-places fill, runs detailed
       placement and, on any miss in the global-route estimate, repair,
       which once added 1,308 hold buffers to a passing layout. A plain
       incremental route also moves neighbouring wires and the
       ``core_clk`` trunks (about 48 ps of wire delay) where hold at FF has
       +3.7 ps, so a frozen check of the base layers, or hold, fails.
     - serious
     - The metal-only change gets its own script: every instance locked, no
       fill removal, no repair and no placement; in a session on the base
       DEF the unchanged nets' wires are held as special wiring, only the
       changed nets are routed, and their wiring is spliced into the base
       DEF. The frozen check starts from the 1.1 DEF.
     - release 1.2: its sign-off with the frozen base layers, pins, pin
       order and outline, and the counts of rerouted nets and changed cells
       in its record; 1.2 is now rebuilt from its signed-off commit by
       ``make release-1.2``
   * - T3
     - The ECO stage takes the base's synthesized netlist, so sign-off's
       equivalence would compare the changed layout with the old netlist and
       the RTL folder with the new RTL. Pointing synthesis at the new RTL
       rebuilds the base from it, and the project's checks read the run
       folder's stitch database and chain list, so for the change they
       would rebuild and judge a whole new layout.
     - serious
     - The base is built from the 1.1 RTL in its own run folder, the new
       RTL is synthesized in a folder of its own, and the change has a run
       folder and a sign-off configuration that name its netlist and RTL.
       The project's checks take a run's database, chain list and spare map
       as variables.
     - release 1.2: ``make signoff`` from a clean checkout building both
       layouts, and the change's sign-off passing equivalence against the
       new RTL; both layouts are now rebuilt from 1.2's signed-off commit by
       ``make release-1.1`` and ``make release-1.2``
   * - P1
     - Every macro in ``func``, for example a tail bank. The tree step of
       1.2 takes each macro's ``clk`` off its net before the tree is built
       and hangs it on a new buffer from the ungated feed net above its
       wrapper's leaf. The gate then drives nothing, idle macros still see
       every edge, the power stays near 200 mW, and the netlist loses the
       enable that equivalence compares.
     - serious
     - The tree step keeps each macro on its gate. The gate stands at the
       macro's clock pin, and the early feed goes to the gate's clock
       input.
     - ``make macro-clocks`` on the routed layout (each macro's ``clk``
       driven by its own wrapper's gate), seen to fail on the 1.2 tree
       step, and sign-off's power by class in record 015
   * - P2
     - The gated net into the 25 fF macro ``clk`` at SS. ICGx1 gives about
       136 ps rise and 189 ps fall there against the 60 ps clock-path
       limit. Repair cannot resize it, because clock gates are barred from
       repair, and its delay of about 130 ps sits on the path that is
       meant to arrive early.
     - serious
     - The wrapper's gate is ``ICGx8DC_ASAP7_75t_L``, placed in the first
       row beside the macro's clock pin. Its delay is counted in the
       macro's arrival.
     - the clock-path slew check (``make clock-slew``) at SS on the final
       layout, with the worst slew in record 015
   * - P3
     - A memory data input at FF. A skew of the macro's hold less the
       launch delay leaves each input near -8 ps once the hold uncertainty
       is counted, so repair buffers each of about 900 driven inputs. The
       planned 55 ps was also wrong, since the Liberty hold is 50 ps and
       the constraints derate only the macros' cell delays.
     - serious
     - Skew at FF = 50 ps + 8 ps uncertainty + 5 ps margin + the OCV on
       the unshared clock paths - the shortest launch path. The tree step
       feeds each gate from the first net above its leaf at which the
       memory's inputs meet hold at FF with 15 ps of slack on the
       placement estimate.
     - the macros' arrival at SS and FF beside the skew check (``make
       final-layout``), and the class of memory inputs in ``make
       hold-report``, both in record 015
   * - P4
     - The worst hold end at FF. Record 013 shows an end at +5.4 ps in the
       flow that sign-off read at +3.0 ps, so a 5 ps repair margin on an
       extraction 1 ps off leaves about +4 ps.
     - serious
     - Hold is repaired to 6 ps at the missed ends after global route and
       on extracted wires. The last repair is an ECO on sign-off's own
       parasitics of the filled layout, to 6 ps, because the flow's
       extraction reads the worst ends more than 1 ps better than
       sign-off does.
     - sign-off's hold at FF in ``func`` and ``shift``, at least +5 ps,
       with the flow's and sign-off's readings of the worst ends side by
       side in record 015
   * - P5
     - The target of 2,000 hold buffers. Stitching runs before the clock
       tree and orders flip-flops by placement bands only. Record 010 had
       1,942 buffers on scan inputs, so the target is missed even with no
       buffer on a memory input.
     - serious
     - A stage after the clock tree and before global route relinks each
       chain by clock leaf. It keeps each chain's flip-flops, ends, domain
       and length and leaves the spares out, and the scan description
       follows the new order.
     - the scan shift simulation through every chain (``make
       scan-shift``), the floorplan and scan check on the relinked chains,
       and the class of scan inputs in ``make hold-report``

   * - S1
     - Any run of the testbench. The testbench of 1.2, locked for 1.3,
       expects ID = 0x464C5801 at its first register read, so version 2
       fails all twelve runs on the RTL and both netlists, and the mutant
       check with them.
     - serious
     - For this release only the testbench's case files stay as they
       are. The testbench reads ID version 2 and runs the new cases, and
       every run keeps what it checks.
     - sign-off's lock check on the case files, and the twelve runs on
       the RTL and both netlists (bench, gatesim)
   * - S2
     - A mutant that swaps the pairs' shifts. The twelve runs are the
       most allowed, and their case files set ``mu_shift`` alone, so STEP
       stays 0 in every run, no netlist sees it and the mutant survives.
       The unit benches run on the RTL only.
     - serious
     - The testbench runs model cases at the recommended setting, at a
       diverging setting with a small CLIP and with the setting written
       during traffic, inside its twelve runs.
     - the ``latency``, ``malformed`` and ``backpressure`` runs on the
       RTL and both netlists, coverage of the new lines and the mutant
       check
   * - S3
     - A write of 0xFFFFFFF2 to SOLVER. Version 1 answers OKAY, keeps
       ``mu_shift`` 2 and reads back 0x2; with new fields in bits 31:4
       the same write sets non-zero shifts and reads back 0xFFFFFFF2.
     - serious
     - SOLVER stays as in version 1. STEP at 0x002C (SLVERR in version 1)
       holds both shifts, 0 meaning 11 + ``mu_shift``, and a shift outside
       0 and 6 to 26 is refused with SLVERR. 0x0028 stays unlisted.
     - the locked cases passing with STEP at reset, and the ``table`` run
       (STEP read-back, every refused value in each field, 0x0028)
   * - S4
     - s_outer = 9 with s_inner = 6 at CLIP 4096. The fastest mode grows
       by 1.42 an iteration, about 5.8 times over six iterations, so only
       42 of 300 symbols reach the clip, none at CLIP 8191 and 299 at CLIP
       512. The plan said the weights go to the clip.
     - minor
     - The plan and the specification say that the weights grow toward
       the clip and the sidelobes end about 13 dB above zero weights. The
       clip case runs at CLIP 512.
     - the ``malformed`` run's frame at (9, 6) and CLIP 512, compared
       sample for sample with the model, whose generator asserts that the
       weights reach the clip
   * - S5
     - A change from (13, 13) to (10, 7) during traffic at L = 10. The
       previous symbol's last update falls after the next symbol has
       started, and the new setting reaches the working copy only when the
       weights are released, so a shift register loaded as the update
       index advances gives the new symbol's first S(0) one eighth of the
       model's value.
     - minor
     - The shift is picked from the update index and the symbol's sampled
       setting, with no register that can keep the old one.
     - the ``backpressure`` run, which writes STEP and then SOLVER during
       traffic and checks the first symbol at each new setting, and the
       solver unit bench's settings changing from one symbol to the next
   * - L1
     - The plan sized the lane field for the solver alone, 7,494 / 0.72 =
       10,400 um2 of rows. The subcarrier pair with its halos and cells,
       the register block under the AXI4-Lite pins, which lie wholly over
       the field, and the taps bring the need to about 11,300 um2. The east
       zone alone could give about 2,980 um2 of it at 0.72, about 1,100
       short, while the west zone had about 3,900 um2 to spare.
     - serious
     - The field is sized from a row budget by zone with these items
       listed, and it grows both ways. The IFFT and window keep at least
       about 5,000 um2 of rows.
     - the zone table of the specification (Floorplan, Row budget), and the
       first placement's lane distances and congestion map in record 018
   * - L2
     - At L = 10 a lane has about 814 flip-flops and 9 clock gates, about
       300 um2 of lane 0's 666 um2. The rest, about 3,000 of its 3,850
       cells, are gates named by number, which a query on the lane's name
       does not find. As a fence they are pushed out, and 90% in the region
       cannot be reached. As a guide 55% of the lane stays free.
     - serious
     - Each group is the lane's named cells and the numbered gates that
       belong to it by the placement table's rule (the cells they drive,
       or failing that the cells that drive them), built by the same code
       as the table and the check.
     - the lanes table's share of each lane in its region on the final
       DEF, held by the floorplan check, seen failing on a lane placed
       outside its region
   * - L3
     - Ten lane fences over the channels and most of the band, kept
       through the flow, shut out the spare clusters, the clock tree (about
       30 leaf buffers a lane, the memory feed buffers, the ``axil_clk``
       delay chain), the hold buffers and the AXI4-Lite port registers. A
       read-data register at the die end of lane 1's channel would be about
       65 um from free rows against the spares' 20 um reach, and leaf nets
       would reach 40 to 60 um into the fences.
     - serious
     - The regions hold global placement only and are removed before scan
       stitching, the spares, the tree, repair and the hold buffers. Each
       lane's share is measured on the final DEF, and a strip of rows stays
       free under the AXI4-Lite pins.
     - the spare check (reach at most 20 um), the clock-path slew and skew
       checks and the floorplan check on the final layout
   * - L4
     - The 1.4 rows with lane regions alone put 7,494 um2 of solver in
       about 7,200 um2 of rows, a density of 1.04, and 1.16 for the lanes
       once the reduction tree, update, subcarrier pair and register block
       take their share of the field.
     - minor
     - That candidate is dropped.
     - the row budget by zone (L1)
   * - L5
     - Power was held to exactly 1.4's 142.72 mW, while the tree, the hold
       buffers and the spare grid are all built again, where every other
       target keeps a margin over its 1.4 figure.
     - minor
     - Power at most 144 mW at TT on the same workload, with the change by
       class explained in the run record.
     - sign-off's power on the locked ``workload`` run
   * - F1
     - After a core pulse shorter than a ``mac_clk`` cycle the write
       side's view of the core reset ended four edges after the rise,
       before the read side's stopped flag had come back, so
       ``s_axis_tready`` rose for a cycle during the read side's hold; with
       a second 1-cycle pulse 3.0 ns after the first, a beat taken 2.9 ns
       after the second fall was then dropped with the entries before it.
     - serious
     - The write side stays stopped until it has seen the read side's
       stopped flag for that fall rise and fall, with a floor of seven
       edges after its own view of the reset ends, and keeps its stop flag
       up until then.
     - the ingress unit bench and ``make short-resets`` (pairs of core
       pulses 0 to 25 ns apart, pulses from a fraction of a cycle up), and
       the handshake mutants write_wait_unstopped, wait_unheld,
       wait_count_unrestarted and write_flag_unheld
   * - F2
     - A minimum pulse whose fall the write side's synchronizer resolves
       late, and a second fall 0.85 ns after its rise: the write side
       stopped at the fourth edge, after the second fall, and the beat
       taken there was dropped with those before the fall.
     - serious with the late-synchronizer model only
     - None in the RTL. The interface description states that a second
       fall within about 1 ns of a rise can lose a beat taken after it.
     - the interface description (Reset of each domain); the case was run
       only on the review's bench
   * - F3
     - A 0.74 ns core pulse between two ``mac_clk`` edges gave the write
       side's stop flag for one cycle only, which the read side's
       synchronizer could miss, so the read side left its reset at its old
       pointer and delivered frames taken before the fall.
     - serious with the late-synchronizer model only
     - The held stop flag of F1.
     - ``make short-resets`` (pulses below a cycle)
   * - F4
     - ``core_rst_n`` reaches its synchronizers on ``core_clk`` and
       ``mac_clk`` by separate paths bounded only to 740 ps each, while the
       FIFO's margin between the two is 480 ps (two core periods against
       one mac period): with 0.7 ns of skew a beat taken 52 ps after the
       core's reset acted was dropped.
     - minor
     - The functional constraints bound ``core_rst_n`` to its three
       synchronizers to 300 ps (113 ps measured at SS).
     - sign-off's constrained and slack checks in ``func``
   * - F5
     - The plan said that a fall less than two core cycles after a rise may
       merge with the reset before; with the synchronizer resolving late it
       is up to three.
     - minor
     - The interface description gives three, two without a late
       resolution.
     - the interface description
   * - F6
     - A ready of the AXI4-Lite slave is a register raised one edge ahead
       of its handshake, so a request can be taken up to one ``core_clk``
       cycle after the core's reset acts: a STATUS write then gets SLVERR
       and a FRAMES_OUT read OKAY with 0. The reset table still said that
       requests are refused during a core reset.
     - minor
     - Mended in release 1.7. The register block's core part, the solver
       and the subcarrier buffer take the core reset two ``core_clk``
       edges late, so a ready that is high at an edge never meets the
       logic behind it in reset. The readies' and ``m_axis_tvalid``'s
       bounds stay as they were.
     - the reset-ports unit bench, the register unit bench (ready raised
       while a reset is active, and requests cut by a core reset) and the
       ``reset_regs`` run
   * - F7
     - The return figures after a core reset still gave 9 ``mac_clk``
       edges to the stop and a read side back after a round trip that the
       first form of the change did not make.
     - minor
     - The figures come from the ingress unit bench's measured maxima.
     - the ingress unit bench with the late-synchronizer model
   * - F8
     - The constraints' reason for the restart point's crossing said it
       changes two core cycles before any load, but with a MAC reset over
       a core reset the read side loads it 0.1 to 0.7 ns after it changes.
     - minor
     - The reason now rests on the read side loading it at every edge
       while the stop flag is up, which outlasts its last change by 7 ns.
     - sign-off's crossings and exceptions checks
   * - C1
     - A 0.2 ns ``core_rst_n`` glitch between two edges, just before the
       solver takes a subcarrier bank: the synchronized reset lasted two
       edges and the solver's delayed reset the two after, so the solver
       took a bank from frame control after frame control had left its
       reset. The bank stayed taken, and 4 samples left in the next
       120,000 cycles (release 1.6: 16,204).
     - minor (below the minimum pulse)
     - Frame control, the mapper and the IFFT enter reset with the core
       and leave it with the solver (``rst_span``).
     - ``make core-glitch``
   * - C2
     - A MAC or AXI4-Lite master that holds its valid into its own reset,
       as a neighbour with a synchronizer like the block's does up to its
       third edge: ``s_axis_tready`` and ``arready`` were high at the third
       edge after the fall, at which the FIFO's write side and the slave
       took their reset, so a beat was dropped and a request never
       answered after a completed handshake (24 beats and 12 requests in
       the reset-ports bench).
     - minor (a neighbour that breaks the AXI reset rule)
     - None in the RTL. The transfer is lost with the reset whether it is
       taken at that edge or one edge earlier, and the integration notes
       and the interface description require the MAC and the master to
       hold their valids low while their pin is low, as AXI does. A delay
       of the write side's and the slave's reset by one edge, released
       with the readies, was built and dropped: its later clear of a held
       response let the testbench's ``reset_axil`` run with the
       late-synchronizer model take a stale response after a pulse of the
       minimum, which the minimum length rests on.
     - the integration notes (Resets), the interface description, and the
       reset-ports unit bench with a MAC and a master that drop their
       valids at the first edge of their reset
   * - C3
     - The specification and the microarchitecture still described one
       functional reset a domain, and a STATUS write cut by a core reset,
       answered SLVERR, was not among the interface's outcomes.
     - minor
     - Both describe the delayed resets, and the interface gives the
       STATUS write's answer.
     - the interface description, Reset of each domain
   * - C4
     - The Ordering paragraph's boundary for SOLVER, CLIP and STEP writes
       began "With ``bready`` high", which reads as if a write were
       answered at its response handshake, one ``axil_clk`` cycle after
       ``bvalid`` rises.
     - minor
     - The paragraph counts from the edge at which ``bvalid`` rises.
     - the interface description, Ordering

Status
------

============  ==================================================================
Finding       What has been run
============  ==================================================================
R1            crossings, constrained and slack pass in ``func`` and ``shift``
              in the whole sign-off runs of the routed layout (runs, 006)
R2            the ``latency`` run passes with 9,853 cycles, which sign-off
              also holds as a locked goal; the figure does not move over 20
              MAC phases but by one cycle (9,853 or 9,854)
R3            the reset runs of the testbench and the ingress unit bench pass,
              among them 80-reset sweeps at the minimum length
R4            placed and routed on the designed floorplan; the floorplan check
              passes at placement and on the final layout, and is seen to fail
              on a macro pushed into its halo and on a die off 1.4:1 (sign-off
              faults)
R5            the solver unit bench passes at every L from 3 to 10; the
              workload gives 446 cycles a symbol at L = 10 (4,460 of 4,608)
R6            the ``channels`` run passes; gate simulation from random starts
              passes in sign-off (gatesim)
R7            utilization measured on the final layout: 65.1% in the first
              pass, 66.4% in the outline frozen from it, and 65.7% with the
              1.4:1 die and the hold repair on routed wires (runs, 011),
              66.0% with the spare cells of release 1.1 (runs, 013); in
              release 1.3 the outline is sized from the first routed pass
              of 1.3 (specification, Floorplan), and the final layout of
              run main measures 66.0%
R8            the scan shift check passes on every chain of the final netlist
              and is seen to fail on a chain missing a flip-flop (sign-off
              faults); sign-off passes ``shift`` timing; equivalence holds
              with ``scan_en`` at 0
R9            sign-off's port budgets (sdc, slack) pass in ``func``
A1            the ingress unit bench and the reset runs pass; crossings pass
              on the final netlist with the reset synchronizers as the only
              path from the pins; with late synchronizers and 740 ps
              crossings the ingress bench keeps every beat, tready and
              pointer check and the return bounds of the interface
              description (14 ``mac_clk`` and 16 ``core_clk`` cycles in
              1.1); in 1.1 reset pulses below the minimum break the FIFO's
              pointer rules. Release 1.2 holds each side's reset for 15 of
              its cycles after the reset ends, and the short-reset bench
              (pulses from 0.3 cycles, pairs of resets, every check on from
              the minimum of four edges) passes as part of ``make unit``;
              the return bounds are restated (30 ``mac_clk`` and 34
              ``core_clk`` edges) and the ``reset_short`` run checks pulses
              below the old round trip at the ports, on the RTL and on the
              change's netlist (runs, 014)
A2            the register unit bench and the ``reset_regs`` run pass
A3            slack passes in ``func`` at SS, TT and FF with the extra 20 ps
              between the two clocks
A4            the solver unit bench (writes during traffic) and the ``table``
              run pass
T1            on the 1.1 layout the floorplan and scan check passes with the
              152 spare flip-flops left out and the eight chains unchanged,
              the scan shift check passes on every chain, and the spare
              check passes and fails on a removed spare, on a spare input
              moved onto a signal net and on a spare gate without
              ``dont_touch`` (sign-off faults; runs, 013)
T2            covered in release 1.2: the change's own stages (patch,
              hold, route, splice) connect 32 spares and route only the 49
              changed nets; every other net keeps its wiring byte for byte
              (the route and the splice check it), the router reports no
              violation, and sign-off's frozen check passes with 0 cells
              added, removed, resized or moved and M8, M9 and their vias
              unchanged (runs, 014); ``make release-1.2`` now rebuilds
              the change with the flow of the commit that signed it off
              and holds its final DEF to a committed checksum, which passed
              from a fresh clone in release 1.3
T3            covered in release 1.2: ``make`` built the base from the
              frozen sources in its own run folder (its final DEF equal to
              1.1's, held by a checksum that ``make base-check`` compared
              and that failed on a changed copy), the changed RTL in a run
              of its own and the change in a third; the project's checks and
              the views took the change's database with the base's chains
              and spare map, and the spare check held the used spares to
              the patch (runs, 014). From release 1.3 the tree holds the
              newest sources, and ``make release-1.1`` and ``make
              release-1.2`` rebuild both layouts from that commit in a tree
              of their own, each final DEF held to a committed checksum;
              both passed from a fresh clone
P1            ``make macro-clocks`` passes on the final layout of run main:
              24 macros, each clocked by its own wrapper's gate alone, every
              gate on the ``core_clk`` tree and on ``scan_en``. On run
              fold12 (the 1.2 function laid out with the 1.2 flow) it
              fails, for example with ``FAIL u_interleaver.u_bank0_hi.u_ram:
              clk on memory_clock_0 driven by memory_clock_buffer_0/Y
              (BUFx12f_ASAP7_75t_L), not by its gate
              u_interleaver.u_bank0_hi.u_clock_gate.u_icg/GCLK`` and
              ``macro clocks fold12: FAIL``. The fault entry
              ``macro_clock_ungated`` plants the same fault in a copy of the
              final layout. Sign-off's power by class for 1.2 and 1.3 is in
              record 015
P2            every wrapper holds ``ICGx8DC_ASAP7_75t_L``; on the final
              layout of run main the worst clock-path slew is 57.9 ps at
              SS, against the limit of 60 ps, with a tree buffer of its own
              ahead of each gate and ``BUFx16f_ASAP7_75t_L`` drivers on the
              trunk nets that feed them
P3            on the final layout of run main the clock reaches the macros
              36.0 to 88.9 ps (mean 54.3 ps) ahead of their wrappers'
              registers at FF and 58.1 to 140.4 ps (mean 88.2 ps) ahead at
              SS, with a ``core_clk`` register skew of 25.8 ps (SS) and
              21.9 ps (FF); no hold buffer stands on a memory input (2,677
              in release 1.2, record 015)
P4            the last hold repair runs as an ECO on sign-off's parasitics
              of the filled layout; on run main the flow's extraction read
              the twenty worst hold ends at FF up to 1.5 ps better than
              sign-off's, and the ECO repaired 13 ends with 13 buffers.
              Sign-off's hold at FF in ``func`` and ``shift`` is
              in record 015
P5            relinking by leaf cut the leaf changes along the eight chains
              from 653, 33, 1,378, 1,803, 1,392, 1,718, 1,527 and 1,280 to
              27, 4, 100, 132, 111, 127, 122 and 81 on the tree of run
              fold12 (run fold12-relink); on run main the scan shift check
              passes on all eight relinked chains and the floorplan and scan
              check passes with the chain lengths of the stitch (1,420,
              167, 2,688 and five of 2,689); ``make hold-report`` counts
              225 buffers on scan inputs (1,789 in release 1.2, record 015)
S1            the case files of 1.3 pass sign-off's lock check unchanged; the
              twelve runs, reading ID version 2, pass on the RTL and on the
              synthesized and final netlists from three random starts and
              from all ones (sign-off bench and gatesim, record 016)
S2            the ``latency``, ``malformed`` and ``backpressure`` runs carry
              the recommended, diverging and changed settings and pass on
              the RTL and both netlists; coverage stays at 99.76% of lines
              and 99.50% of branches and the mutant check at 30 of 30 and 19
              of 20; with the pairs' shifts swapped three runs fail
S3            the locked cases pass with STEP at reset; the ``table`` run
              checks STEP's read-back, every refused value 1 to 5 and 27 to
              31 in each field alone leaving STEP unchanged, partial
              strobes and 0x0028; the register unit bench checks the same
              and STEP's return to 0 on an AXI4-Lite reset
S4            the ``malformed`` run's frame at (9, 6) and CLIP 512 passes
              sample for sample; its generator asserts a radius over 1
              (1.41) and weights at the clip in 54 of 54 symbols
S5            the ``backpressure`` run passes, with the first symbol at the
              new setting two symbols after the one on the port when each
              write was answered; with a shift register loaded as the update
              index advances it fails with ``frame 2 (channel 71) symbol 22
              matches neither the old setting nor the first symbol at the
              new one``; the solver unit bench fails the same change too
L1            on the final layout of run main (record 018) the lane field
              holds 12,067 um2 of rows for 11,045 um2 of its units' cells at
              0.72, and the east zone 6,477 um2 for 4,724 um2. At placement
              the two candidates of the plan gave the field 12,067 and 9,954
              um2 of rows, with 14.29% and 14.74% of the global-route
              resources used and no overflow
L2            the groups hold 3,723 to 3,980 cells a lane. On the final
              layout of run main every lane has 97.5% to 99.6% of its cell
              area in its region and its centre 14.9 to 16.4 um from its
              table. The floorplan check fails on release 1.4's final DEF
              with 14 failures (lane 4 at 111.2 um and 1.6%)
L3            the regions are removed after global placement. On the final
              layout of run main the clock-path slew passes at every corner
              and mode (47.6 ps at SS), the skew at SS is 15.0 ps, the
              floorplan check passes, and the spare check passes with every
              flip-flop within 18.16 um of a cluster
L4            at placement the rows candidate's field held 9,954 um2 of rows
              for 11,046 um2 needed, and the placer raised the density above
              0.72 in 9 of its 10 lane regions
L5            sign-off's power of the release 1.5 layout on the ``workload``
              run is 142.79 mW at TT (1.4: 142.72 mW), under the 144 mW
              target, with the change by class in record 018
F1            the ingress unit bench, with and without the late-synchronizer
              model, and ``make short-resets`` pass, the paired core resets
              0 to 25 ns apart among them; the four mutants of the write
              side's wait are caught (record 019)
F2            not run in the project's benches; stated in the interface
              description
F3            ``make short-resets`` passes on pulses below one cycle
F4            sign-off's constrained and slack checks pass in ``func`` on
              the release 1.7 layout with the 300 ps bound
F5            the interface description gives the window
F6            the reset-ports unit bench passes from five start states, with
              and without the late-synchronizer model, and on release 1.6's
              RTL finds 90 of 720 requests taken in reset; the register unit
              bench and the ``reset_regs`` run pass
F7            the ingress unit bench measures the figures that the
              interface description gives, 48 seeds with the
              late-synchronizer model
F8            sign-off's crossings and exceptions checks pass
C1            ``make core-glitch`` (the glitch at two points of the workload
              run) passes on release 1.7's RTL, as on release 1.6's, and
              catches the mutant that releases frame control with the rest
              of the core
C2            stated; the dropped delay failed ``make bench-late`` in
              ``reset_axil`` (2 of 36 runs, record 021); the reset-ports
              unit bench passes with AXI-compliant neighbours
C3            the documents give the delayed resets and the answer
C4            the interface description counts from the rise of ``bvalid``
============  ==================================================================

Three waits of the FIFO's stop and clear handshake survive as mutants in a
zero-delay simulation with the port and pointer checks alone. The ingress
bench built with ``FLTX_SYNC_LATE`` models each synchronizer as resolving a
cycle late at random and each bit of a crossing as arriving up to 740 ps
late, the crossing's maximum delay. It catches the read side that clears its
pointer before the write side has stopped, because the write side then sees
the read pointer jump to zero and writes while it counts the FIFO as full,
which the FIFO's overflow assertion reports. The write side that clears
before the read side has stopped is caught by a second assertion, that every
entry the read side loads was written after the write side's last clear,
in the zero-delay bench as well. Within the specified delays its jump
reaches a running read side at most one core cycle ahead of the stop, so
the one stale entry loaded is cleared before the payload writer takes it,
and no port shows it. The read side that runs before the write side's stop
flag falls is listed as a survivor. In 1.1 it matters only for a reset
shorter than the handshake, and the minimum reset length rules that out. A
sweep of reset pulses of 1 to 10 cycles (``make short-resets``) shows it,
but the 1.1 FIFO also breaks its own pointer rules there, for MAC pulses up
to 5 ``mac_clk`` cycles, core pulses up to 8 ``core_clk`` cycles and joint
pulses up to 2 cycles. Release 1.2 holds every reset for longer than the
round trip, so the FIFO keeps its rules after a pulse of any length, and
the mutant's early start changes no port: it differs from the design only
while the write side's stopped flag and held reset cross at different
times, when it may take up to two more entries written before a MAC reset,
which the design may also take while the stop is crossing. In 1.2 the
ingress bench therefore also checks the handshake's rule across the
crossing: a side that starts to run again while the other side, in its own
clock domain, has been stopped for longer than the crossing of its stopped
flag takes has not waited for it. The late-synchronizer and short-reset
benches catch the mutant by that check after every core reset, a mutant
of the write side's wait (``write_run``) by its other half, and six mutants
of the hold by the hold and pointer checks; no handshake mutant survives
(runs, 014).
