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

The zero-delay bench reaches exactly 10. Three crossings lie on the return
path after a MAC reset (the MAC reset synchronizer, the write reset into the
core and the read side's stop flag back), and each may resolve a cycle late,
so a bound that allows for that is 13. Because the RTL is frozen, the bound
in the interface description has to change.

``make handshake-mutants`` patches a copy of the RTL with each mutant under
``tests/cases/mutants`` and runs the late bench from three seeds, with the
return bound at 13 so that only the handshake counts. The unchanged RTL
passes it.

==========================================  ==========  =========================================
Mutant                                      Zero delay  Late synchronizers
==========================================  ==========  =========================================
``read_clear``: read side clears at once    survived    caught, 3 of 3 seeds (FIFO overflow
                                                        assertion)
``write_clear``: write side clears at once  survived    survived
``read_run``: read side runs at once        survived    survived
==========================================  ==========  =========================================

The two survivors are explained in the design review. The write side's
clear follows its reset by a ``mac_clk`` cycle, more than one late core
sample can make up, and the read side's early start needs a reset shorter
than the handshake.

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

==============================================  ==================  =========================
Check                                           Before              After
==============================================  ==================  =========================
top-level bench, all ones and seeds 1 to 3      24 of 48 runs fail  48 of 48 pass
unit benches, five starts each                  regs bench fails    6 of 7 pass, the late
                                                from ones, seed 2,  configuration fails on
                                                seed 3              the return bound
handshake mutants caught                        0 of 3              1 of 3
sign-off ``lock,design,bench,mutants``          mutants 30 of 30,   the same draw and result,
                                                control 19 of 20    107 proved equivalent
==============================================  ==================  =========================

On four threads ``make unit`` took 1 min 26 s, ``make bench-starts`` 2 min
17 s, ``make handshake-mutants`` 54 s and ``make mutant-proof`` 2 s. The
sign-off run took 5 min 6 s.

Not checked: the two surviving handshake mutants, a synchronizer that resolves
more than a cycle late or a crossing routed to its full delay bound, the
core side's return within 10 ``core_clk`` cycles, and the gate-level runs
from random starts, which only sign-off's whole run does.
