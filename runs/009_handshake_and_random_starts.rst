009: random start states, late synchronizers and the mapper's carrier mutant
============================================================================

These runs changed no synthesized logic. The full synthesis of the frozen RTL
and of the RTL with the changes below gave byte-identical netlists (72,207
cells, the same checksum), and every ``fltx_sync`` is still its two
flip-flops.

Random start states
-------------------

Built with ``--x-initial unique`` and run from all ones or from random seed
3, every run of the top-level testbench failed in its first nanosecond,
before the reset had reached the logic. The reset synchronizers start with
any value, so ``rst`` can be low for the first edges, and the assertions
judged state that no reset had set:

.. code-block:: text

   [1000] %Error: fltx_bank_ctrl.sv:76: Assertion failed in fltx_tb.dut.u_frame_ctrl.u_interleaver_banks: fltx_bank_ctrl: commit into a bank that is not free
   [1000] %Error: fltx_cc_lane.sv:320: Assertion failed in fltx_tb.dut.u_solver.g_lane[2].u_lane: fltx_cc_lane: table access during a command read

Each assertion now waits for a flag that is set at the first clock edge with
its own domain's reset (in the FIFO, one flag for each side), in code that
synthesis does not read. The register unit bench had a fault of its own. Its
AXI4-Lite monitor compared history registers that start with any value, and
failed at the first edge from all ones and from seeds 2 and 3. It now judges once the axil reset has
acted. The ingress bench no longer switches the assertions off during
power-up.

``make unit`` builds every bench once and runs it from zeros, all ones and
random seeds 1 to 3, and ``make bench-starts`` builds the top-level bench as
sign-off does and runs its twelve runs from all ones and seeds 1 to 3. A probe
bound into the bench prints a 64-bit register of its own at time zero, and a
run fails unless that shows the start it was given. Built with
``--x-initial 0``, the ones and random runs failed on that line.

Late synchronizers
------------------

With ``FLTX_SYNC_LATE`` defined, a first stage that samples a change keeps
its old value for one cycle at random, as a flip-flop that resolves late
does. The new ``fltx_ingress_late_tb`` configuration builds the ingress bench
so and sweeps each reset (MAC, core, both) at the minimum length over 160
start times 53 ps apart after a handshake, which covers a pointer's round
trip between the clocks. The bench now also checks that both pointers are
clear whenever a side starts to run again, and the port bounds of the
interface description.

The pointer, beat and ``tready`` checks pass, with ``tready`` low within 2 to
8 ``mac_clk`` cycles of a pin falling. ``tready`` returns after up to 12
cycles, against 10 in the interface description, so the configuration fails:

.. code-block:: text

   fltx_ingress_tb: s_axis_tready back only 12 mac cycles after the reset pins rose

The zero-delay bench reaches exactly 10. Three synchronizers lie on the
return path after a MAC reset (the MAC reset synchronizer, the write reset
into the core and the read side's stop flag back), and each may resolve a
cycle late, which accounts for the 12. Because the RTL is frozen, the bound
in the interface description has to change (see below).

``make handshake-mutants`` patches a copy of the RTL with each mutant under
``tests/cases/mutants`` and runs the late bench from three seeds. The
unchanged RTL must pass it.

Crossing delay and the return bounds
------------------------------------

The late model alone still let every input bit of a synchronizer arrive at
once. The constraints allow each ``mac_clk`` crossing up to 740 ps, so under
``FLTX_SYNC_LATE`` each input bit of a crossing synchronizer now reaches the
first stage after its own transport delay of 0 to 740 ps, drawn at every
change. The reset synchronizer's own ``fltx_sync`` takes no delay, because
its input comes from a flip-flop on the same clock. The delay stays below the
740.7 ps core period, so the changes of one bit keep their order, and the
synthesized text is unchanged (the preprocessed RTL with ``SYNTHESIS``
defined is identical to the frozen one).

With the delay in, two checks of the ingress bench failed on the unchanged
RTL. ``tready`` came back 13 and 14 ``mac_clk`` cycles after release, and the
bench's mask for a stopped core side was one MAC cycle too early:

.. code-block:: text

   fltx_ingress_tb: s_axis_tready back only 13 mac cycles after the reset pins rose
   fltx_ingress_tb: s_axis_tready high while a side is stopped

The mask now requires the core reset to have been sampled at the third,
fourth and fifth MAC edge back. The return bounds are derived from the
crossings on the way back, each with its 740 ps, the wait for the next edge,
two stages and one late cycle:

==========================================  =====================  =====================
Step                                        ``s_axis_tready``      core side reads
                                            (MAC reset)            (core reset)
==========================================  =====================  =====================
reset synchronizer, 4 stages and 1 late     5 ``mac_clk`` edges    5 ``core_clk`` edges
first crossing (740 ps, next edge, 1 late,  740 + 4 x 740.7 ps     740 + 4 x 1,000 ps
2nd stage) and the stop flag register
second crossing, 740 ps                     4,443 ps, first        5,480 ps, first
                                            sampled at edge 10     sampled at edge 13
late cycle and 2nd stage                    edges 11 and 12        edges 14 and 15
port register, then sampled                 edges 13 and 14        read at edge 16
bound                                       14                     16
zero delay, the same sum                    10                     11
==========================================  =====================  =====================

The same sum gives the zero-delay figures that the bench measures, 10 and
11. The core side's 11 was already over the 10 cycles of the interface
description, which no bench had measured. The interface description now
states 14 ``mac_clk`` and 16 ``core_clk`` cycles, the ingress bench checks
both (the core side through the FIFO's run signal), and the top-level
testbench checks 14. Its counter also allowed one cycle more than it stated,
because it compared before counting the edge, and now counts first.

Mutants
-------

==========================================  ==========  =========================================
Mutant                                      Zero delay  Late synchronizers and crossing delay
==========================================  ==========  =========================================
``read_clear``: read side clears at once    survived    caught, 3 of 3 seeds (FIFO overflow
                                                        assertion)
``write_clear``: write side clears at once  caught      caught, 3 of 3 seeds (stale load
                                                        assertion)
``read_run``: read side runs at once        survived    survived, listed with its reason
==========================================  ==========  =========================================

``write_clear`` survived the delay model with the old checks. A MAC reset's
write reset leaves a ``mac_clk`` cycle before the pointer jump, and even with
the reset at 740 ps and late, and the pointer at no delay, the jump reaches
the read side at most one core cycle before the stop. The read side then
loads one entry, and the stop in the next cycle clears it before the payload
writer can take it, so nothing changes at the ports. The FIFO now asserts,
in code that synthesis does not read, that every entry the read side loads
was written after the write side's last clear. The mutant clears the write
side while the read side still runs, so its next load fails that assertion
from every seed, in the zero-delay bench as well. The catch rests on the
assertion of the handshake's rule and not on a port failure, which the
specified delays cannot produce.

``read_run`` lets the read side run as soon as its own stop falls. That
matters only when the write side has not yet cleared its pointer, which
takes a reset shorter than the round trip of the handshake (under 10 ns), and
the minimum reset length is 64 ns. It is listed in
``tests/cases/mutants/survivors.txt`` with that reason, and the target prints
it as a listed survivor on every run. A formal proof under a reset-length
assumption was not attempted.

Reset pulses below the minimum
------------------------------

The ``fltx_ingress_short_tb`` configuration is the late-synchronizer bench
with a sweep of reset pulses of 1 to 10 cycles of the reset's clock (MAC,
core, and both with the length in ``mac_clk`` cycles), each length at the 160
start times of the minimum-length sweep after a handshake, with traffic. The
pulses are below the specified minimum of 64 ns, so the interface promises
nothing at the ports for them, and the port bounds and frame checks are off
during the sweep. It judges only the FIFO's own rules: no write into a full
FIFO, no take without a valid entry, no load of an entry written before the
last clear (the FIFO's assertions), and both pointers clear whenever a side
starts to run again (the bench's pointer checks). After the sweep a reset of
the minimum length on both pins is followed by whole frames with every check
on. ``make short-resets`` runs it from zeros, all ones and seeds 1 to 3 and
counts every failing pulse.

The frozen RTL fails it from every start. The count is of pulses after which
a pointer check failed, out of 160, as the lowest and highest over the five
starts:

=======  ================  ================  ================
Cycles   MAC reset         core reset        both resets
=======  ================  ================  ================
1        148 to 156        144 to 147        47 to 69
2        144 to 158        134 to 146        0 to 8
3        117 to 130        154 to 158        0
4        48 to 67          147 to 154        0
5        9 to 17           122 to 130        0
6        0                 76 to 105         0
7        0                 31 to 54          0
8        0                 2 to 10           0
9, 10    0                 0                 0
=======  ================  ================  ================

.. code-block:: text

   fltx_ingress_tb: write side runs again with pointers 3 and 0
   fltx_async_fifo: load of an entry written before the last clear
   fltx_async_fifo: write into a full fifo
   fltx_ingress_writer: first beat inside a frame

A side clears its pointer only while its own stop and the other side's
stopped flag are both high, and that flag comes back through two
synchronizers and a register. When the synchronized reset of one side ends
before the flag arrives, that side keeps its pointer, while the other side,
which saw both the reset and the stopped flag, clears its own. The two sides
then run with different pointers, and the read side loads stale entries
(about 15,000 stale-load reports a run). Within the specification this
cannot happen, because 64 ns is several times the round trip, and the
minimum reset that follows the sweep restores the FIFO from every start.
Keeping the rules for any pulse would need a change to the FIFO, for example
holding each side's stop until it has seen the other side's stopped flag,
and the RTL is frozen. The configuration is therefore not part of ``make
unit`` or CI.

The ``read_run`` mutant fails the same sweep, and from seeds 1 to 3, with
lengths up to 20 cycles, it also fails one length beyond the frozen RTL
(in one or more seeds at MAC 6 and 7, core 9 and both 3 cycles, 1 to 6
pulses of 160 each), first on
the read-side pointer check and then on the stale-load assertion. Those
lengths are where the frozen RTL passed in these runs, not a bound derived
from the design, so no configuration that the frozen RTL passes is built on
them, and ``read_run`` stays listed as a survivor.

Mutant 107
----------

Sign-off's surviving control mutant inverts bit 5 of the mapper's next
carrier in every cycle of a data symbol. The interleaver answers each bit
request exactly five cycles later and without a gap, so the first bit of a
symbol arrives in its eighth data cycle and every carrier takes 2, 4 or 6
bits. Each carrier's last bit, the only cycle in which the carrier reaches the
subcarrier memory, therefore falls after an even number of inversions, and no input sequence
shows the mutant. ``make mutant-proof`` proves it by k-induction (depth 12,
Z3, 2 s) on a miter of the mapper and the patched mapper, with the
interleaver's five-cycle bit latency as the environment, comparing every
output and the subcarrier address and data whenever they are written. With
the bit valid left free, ``sby -f mapper_carrier.sby free_bit_valid`` found
the difference in the subcarrier address at step 202 after 11 minutes.

Figures
-------

==============================================  ==================  ===================  ======================
Check                                           Before              Late synchronizers   With crossing delay
==============================================  ==================  ===================  ======================
top-level bench, all ones and seeds 1 to 3      24 of 48 runs fail  48 of 48 pass        48 of 48 pass
unit benches, five starts each                  regs bench fails    6 of 7 pass, the     7 of 7 pass
                                                from ones, seed 2,  late configuration
                                                seed 3              fails on the return
                                                                    bound
``s_axis_tready`` return, late bench            10 (zero delay)     up to 12             up to 14 (bound 14)
core side reads again, late bench               11 (zero delay)     not measured         up to 16 (bound 16)
handshake mutants caught                        0 of 3              1 of 3               2 of 3, ``read_run``
                                                                                         listed
sign-off ``lock,design,bench``                  pass                pass                 pass
==============================================  ==================  ===================  ======================

On four threads ``make unit`` took 1 min 8 s, ``make bench-starts`` 2 min
1 s and ``make handshake-mutants`` 48 s, and ``signoff run --only
lock,design,bench`` took 1 min 1 s. Earlier, with late synchronizers only,
``make mutant-proof`` took 2 s and the sign-off run with mutants 5 min 6 s,
with mutants 30 of 30 and control 19 of 20 (107 proved equivalent).

Not checked: ``read_run`` by any bench that the frozen RTL passes, a synchronizer that resolves
more than a cycle late, sign-off's mutants after the new assertion, and the
gate-level runs from random starts, which only sign-off's whole run does.
