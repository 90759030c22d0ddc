Bingol-URC design review
========================

The architecture plan was reviewed before design work, from the requirements
and the plan alone. Each finding below (R1 to R10) was worked as a concrete
case and fixed in the plan. A second reading of the plan found S1 to S6, each
of which held for the plan and is fixed in the specification. No requirement
was eased. Testbench runs are selected with ``+test=NAME``. Names marked
*planned* are the intended runs, which keep that name only once the testbench
has them, and no result of any run is recorded here yet.

.. list-table::
   :header-rows: 1
   :widths: 5 8 34 29 24

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Ring of eight, link into the head broken. With store-and-forward hops
       (145 ns) the replayed partial reaches the head at about 1.95 us plus D,
       after the history has overwritten its block at 2.02 us, and a replay
       window of one block per carrier queues another 1.27 us.
     - Cut-through hops (about 90 ns), a replay window bounded by time and
       sent oldest first, and the coverage derived (29 ns per crossing).
       Partials whose local block is gone pass without the node's bit.
     - Reference model sweep of every link at 29 ns and above
       (``model/ring_coverage.py``), ``test=ring_latency`` *planned*
   * - R2
     - serious
     - A replay that owns one phase of a fixed four-cycle bank schedule
       reaches the reverse adder in cycle 9 after the break.
     - Fixed bank priority with the reverse read first and the first replay
       address kept ready, 6 cycles with 2 spare.
     - ``test=turn_offset`` *planned*, break at every cycle offset in both
       directions, RTL assertion of 8 cycles
   * - R3
     - serious
     - A gated region misses the synchronous reset, so a stale transmit FIFO
       pointer sends stray words, and a gate closing in mid-packet makes the
       neighbour declare a false break.
     - Gates open during core reset and 16 cycles after, side regions close
       only at a packet boundary, FIFO pointers ungated.
     - Four-state reset simulation (``scripts/xcheck.sh``), ``test=resets``
       *planned* with a ``ring_tx`` reset while gated
   * - R4
     - serious
     - One fibre of a link fails and the node that still receives idle
       packets never turns, so several contributions are lost.
     - Remote-failure flag in every header from a port whose watchdog has
       expired.
     - ``test=one_fibre`` *planned*, each receive clock stopped alone
   * - R5
     - serious
     - Break after the first node. Reverse partials reach the head 5 hops
       early, overflow its 8 align slots, and a read meets a write in one bank.
     - The head merges the first partial into its history, so only the
       history waits.
     - ``test=head_hold`` *planned*, align-bank occupancy and full masks
   * - R6
     - serious
     - First node, 16 DFE blocks back to back. The packet buffer gains 9.5
       words a block and block 4 overwrites a packet on the link.
     - A stream starts only with room for a whole packet (33 words).
     - ``test=first_burst`` *planned*, model first-node queueing (363.8 ns
       by hand)
   * - R7
     - serious
     - Carriers interleaved beat by beat hit one history bank, and a block is
       overwritten 33 ns after it completes.
     - Blocks of 64 beats in a row, and a foreign beat drops the block.
     - ``test=ingress_errors`` *planned*, ``test=workload``
   * - R8
     - minor
     - ``LANES`` = 5 needs 1.01 packet-buffer accesses a cycle and adds no
       throughput with 128-bit banks.
     - ``LANES`` is 3 or 4, and only 4 is built.
     - ``test=workload``, at least 990 samples per lane per 1000 valid cycles
   * - R9
     - minor
     - Shift 3 rounds 32,767 to 4,096, so eight nodes saturate at 32,768.
     - Saturate to the shifted range after rounding.
     - ``test=ingress_errors`` *planned*, full scale on every node gives 32,760
   * - R10
     - minor
     - The plan's 0.6 ns for the gate-enable path did not follow from its
       own figures (0.76 ns), and a gate near the root sees its clock 250 to
       300 ps early, not 150 ps.
     - Restated from the tree plan, 613 ps less the gate's setup, which
       closes with the enable flop next to the gates.
     - Sign-off clock-gating check at SS on the placed design
   * - S1
     - serious
     - A local block that never arrives (DFE stopped or block dropped) holds
       every partial behind it until the align banks fill and partials are
       lost.
     - LOCAL_WAIT, after which the partial passes without the node's bit,
       below 648 cycles so that the banks cannot fill.
     - ``test=local_missing`` *planned*
   * - S2
     - serious
     - With only sums counted, the node after a new first node times out,
       flags back, and both ends of the link hold each other down for good.
     - The watchdog counts every packet, and only the own watchdog sets the
       flag.
     - ``test=one_fibre`` *planned*, a break that clears again
   * - S3
     - serious
     - The head's output link breaks. The head turns, finals go into the
       broken link, and the replayed blocks count upstream nodes twice.
     - The head keeps its role and sends finals on its other port, and
       members pass finals unchanged.
     - ``test=head_output_break`` *planned*, model sweep of link 7
   * - S4
     - serious
     - Two partials of one block start a cycle apart at the head, and the
       second reads words before the first writes them back, losing one side
       under a full mask.
     - One MERGE per block at a time, the second held in its align bank.
     - ``test=head_merge`` *planned*, partials one cycle apart
   * - S5
     - serious
     - A cut-through partial ends in error at the head after its write-back
       has replaced the head's own samples.
     - The head merges only after the packet has ended good, from the align
       bank.
     - ``test=head_merge`` *planned*, error on the last word
   * - S6
     - serious
     - The ingress overtakes a cut-through reader of the same slot and mixes
       block T+1 into the sum of T under the node's bit.
     - Overtake guard, holding ``dfe_ready`` low while a write would pass an
       active reader.
     - ``test=overtake`` *planned*
