Bingol-URC design review
========================

The architecture plan was reviewed before design work, from the requirements
and the plan alone. Each finding below (R1 to R10) was worked as a concrete
case and fixed in the plan. A second reading of the plan found S1 to S6, each
of which held for the plan and was fixed in the specification before the RTL
was written. The Murphi models of *Protocol models* found M1 to M4
in the rules as then written. The plan for a base with spare cells and a
metal-only fix on it (releases 1.3 and 1.4) was read in the same way and
gave E1 to E5, and the two-slot combiners gave C1 to C4 (Architecture reviews
in closure). No requirement was eased.

You select a testbench run with ``+test=NAME``. The runs are workload,
resets, first, head, replay, break, gated, finals, races, ports,
replay_pair and dup_replay, and ``make xcheck`` runs the four-state reset
check. The sign-off command allows twelve runs, so the late-partial cases
run as the second part of races and the head-reverse cases as the second
part of finals, after a core reset. The table
names the testbench runs and model checks that cover each case, and the
project run in which they passed.

The release run of 1.1 (release_1_1, run rel11h: ``make signoff`` from a
clean checkout of commit 71fa01f) passed all
twelve testbench runs (19 items), with 97.9% of lines and 97.3% of branches
covered and 27 of 30 mutants caught (18 of 20 in the control logic); the same
twelve runs passed at gate level on the synthesised and the final netlist, 24
of 24. The
bench has checked the order and mask of finals per carrier and port in every
run since release 1.1, and the finals run has the 18 parts of case M4. Release
1.0 (release_1_0, commit 2a8f687) passed the runs of its own bench.
``make xcheck`` is not part of ``make signoff``. It passed, with its run
without a reset failing as it must, in the CI entry point (``bash .ci/run``)
on a clean clone of commit a94cb15, which holds the RTL and bench of 1.1. The
Murphi models were run again with ``make model`` at commit bdb2591, with the
late-partial rule of release 1.1. ``protocol.m`` reached 2,638,413 states and
``history_pipeline.m`` 398,371, both without error (*Protocol models*,
Results). The ring coverage sweep is reported in the specification,
*Ring-latency budget*.

.. list-table::
   :header-rows: 1
   :widths: 5 7 25 21 13 17 12

   * - Case
     - Severity
     - Failing case
     - Fix
     - Status
     - Covered by
     - Run
   * - R1
     - serious
     - Ring of eight, link into the head broken. With store-and-forward hops
       (145 ns) the replayed partial reaches the head at about 1.95 us plus D,
       after the history has overwritten its block at 2.02 us, and a replay
       window of one block per carrier queues another 1.27 us.
     - Cut-through hops (about 90 ns), a replay window bounded by time and
       sent oldest first, and the coverage derived (29 ns per crossing).
       Partials whose local block is gone pass without the node's bit.
     - open in part: the RTL's hop is 110 ns, since a packet is forwarded
       once it is whole in the packet buffer, and FINAL_WAIT is 1960
       cycles. The hand derivation covers a break of link 6 to 3.4 ns per
       crossing, against the 26.7 ns asked. A ring of eight RTL nodes with
       10 carriers loses blocks on link 6 from 14 ns (eastbound fibre) and
       16 ns (both fibres)
     - replay (turn and replay at each offset), break, races (late part),
       dup_replay (links 0 and 1 from 0 to 60 ns), ``make ring`` and
       ``scripts/ring_runs.py sweep`` on the ring of RTL nodes
     - release_1_1 (bench); sweeps of the ring of RTL nodes on the RTL of
       679b8a3 (run record *Ring of eight RTL nodes*)
   * - R2
     - serious
     - A replay that owns one phase of a fixed four-cycle bank schedule
       reaches the reverse adder in cycle 9 after the break.
     - Fixed bank priority with the reverse read first and the first replay
       address kept ready, 6 cycles with 2 spare.
     - fixed, ``local_history``, ``protection_ctrl``
     - replay (break at eight cycle offsets, both working directions) with
       the 8-cycle RTL assertion in ``ts_aligner``, Murphi model
       ``history_pipeline.m``
     - release_1_1 (bench); ``make model``
   * - R3
     - serious
     - A gated region misses the synchronous reset, so a stale transmit FIFO
       pointer sends stray words, and a gate closing in mid-packet makes the
       neighbour declare a false break.
     - Gates open during core reset and 16 cycles after, side regions close
       only at a packet boundary, FIFO pointers ungated.
     - fixed, ``protection_ctrl``, ``async_fifo``
     - ``make xcheck``, gated (``ring_tx`` reset while the reverse side is
       gated, a turn that ends in mid-packet), resets
     - release_1_1 (bench); CI on a94cb15 (``make xcheck``)
   * - R4
     - serious
     - One fibre of a link fails and the node that still receives idle
       packets never turns, so several contributions are lost.
     - Remote-failure flag in every header from a port whose watchdog has
       expired.
     - fixed, ``protection_ctrl``, ``ring_tx``
     - break (working receive clock stopped alone), ports (flag received on
       the working port), replay, Murphi model ``protocol.m``
     - release_1_1 (bench); ``make model``
   * - R5
     - serious
     - Break after the first node. Reverse partials reach the head 5 hops
       early, overflow its 8 align slots, and a read meets a write in one bank.
     - The head merges the first partial into its history, so only the
       history waits.
     - fixed, ``ts_aligner``
     - head (twelve reverse partials about 800 cycles ahead of the working
       ones, align overflow counters read back)
     - release_1_1 (bench)
   * - R6
     - serious
     - First node, 16 DFE blocks back to back. The packet buffer gains 9.5
       words a block and block 4 overwrites a packet on the link.
     - A stream starts only with room for a whole packet (33 words).
     - fixed, ``ring_tx``, ``combiner``
     - first (16 blocks back to back, with the transmit port always ready
       and with it held off)
     - release_1_1 (bench)
   * - R7
     - serious
     - Carriers interleaved beat by beat hit one history bank, and a block is
       overwritten 33 ns after it completes.
     - Blocks of 64 beats in a row, and a foreign beat drops the block.
     - fixed, ``local_ingress``
     - first (another carrier inside a block, an early ``dfe_sob``, beats
       with no block), workload (whole blocks at live rate)
     - release_1_1 (bench)
   * - R8
     - minor
     - ``LANES`` = 5 needs 1.01 packet-buffer accesses a cycle and adds no
       throughput with 128-bit banks.
     - ``LANES`` is 3 or 4, and only 4 is built.
     - fixed
     - workload, at least 990 samples per lane per 1000 valid cycles
     - release_1_1 (bench, 1,000 samples per lane)
   * - R9
     - minor
     - Shift 3 rounds 32,767 to 4,096, so eight nodes saturate at 32,768.
     - Saturate to the shifted range after rounding.
     - fixed, ``local_ingress``
     - first (full scale at shift 3 and other shifts), head (full scale on
       every node gives 32,760), ports (shift 0 saturates in the combiner)
     - release_1_1 (bench)
   * - R10
     - minor
     - The plan's 0.6 ns for the gate-enable path did not follow from its
       own figures (0.76 ns), and a gate near the root sees its clock 250 to
       300 ps early, not 150 ps.
     - Restated from the tree plan, 613 ps less the gate's setup, which
       closes with the enable flop next to the gates.
     - fixed in the specification, closed on the routed design
     - setup and hold of the four gate enables at SS in the clock report of
       the routed database: setup slack +475.6 to +573.2 ps, hold +218.8 to
       +321.1 ps
     - release_1_1 (``make clock-report``, run rel11h at 71fa01f)
   * - S1
     - serious
     - A local block that never arrives (DFE stopped or block dropped) holds
       every partial behind it until the align banks fill and partials are
       lost.
     - LOCAL_WAIT, after which the partial passes without the node's bit,
       below 648 cycles so that the banks cannot fill.
     - fixed, ``ts_aligner`` start rule
     - break (a partial whose block never came and one whose block was
       dropped), races (late part)
     - release_1_1 (bench)
   * - S2
     - serious
     - With only sums counted, the node after a new first node times out,
       flags back, and both ends of the link hold each other down for good.
     - The watchdog counts every packet, and only the own watchdog sets the
       flag.
     - fixed, ``ring_rx``, ``protection_ctrl``
     - break (idle packets only for three watchdog times, flag received on
       the reverse port and cleared), replay, Murphi model ``protocol.m``
     - release_1_1 (bench); ``make model``
   * - S3
     - serious
     - The head's output link breaks. The head turns, finals go into the
       broken link, and the replayed blocks count upstream nodes twice.
     - The head keeps its role and sends finals on its other port, and
       members pass finals unchanged.
     - fixed, ``protection_ctrl`` final port, ``ts_aligner``
     - finals (head-reverse part, and output link broken), break (a final passing a
       member), Murphi model ``protocol.m``
     - release_1_1 (bench); ``make model``
   * - S4
     - serious
     - Two partials of one block start a cycle apart at the head, and the
       second reads words before the first writes them back, losing one side
       under a full mask.
     - One MERGE per block at a time, the second held in its align bank.
     - fixed, ``ts_aligner`` MERGE hold
     - head (partials 0 to 7 cycles apart), Murphi model
       ``history_pipeline.m``
     - release_1_1 (bench); ``make model``
   * - S5
     - serious
     - A cut-through partial ends in error at the head after its write-back
       has replaced the head's own samples.
     - The head merges only after the packet has ended good, from the align
       bank.
     - fixed, ``ts_aligner`` start rule
     - head (error on the last word of one partial)
     - release_1_1 (bench)
   * - S6
     - serious
     - The ingress overtakes a cut-through reader of the same slot and mixes
       block T+1 into the sum of T under the node's bit.
     - Overtake guard, holding ``dfe_ready`` low while a write would pass an
       active reader.
     - fixed, ``local_history`` overtake guard
     - races (late part: next block 15 cycles after a late partial; next block
       from 12 cycles before to 27 after the header), Murphi model
       ``history_pipeline.m``
     - release_1_1 (bench); ``make model``
   * - M1
     - serious
     - A partial passed as the final of T at the head, and the head's own
       block T then completed and sent a second final of T. With the head one
       block late, T-1 followed T or T left twice.
     - The head keeps the timestamp of the newest final per carrier, sends no
       final for a slot that is not newer, and drops every partial that is
       not newer (``cnt_drop``).
     - fixed, ``ts_aligner``
     - finals (cases 1 to 3 of Testbench cases in *Protocol models*), Murphi
       model
       ``protocol.m``
     - release_1_1 (bench); ``make model``
   * - M2
     - minor
     - A final of T left east, the head's output fibre broke, and the final
       of T+1 left west and reached the fronthaul first.
     - Order across a change of final port is free, and the fronthaul
       partner must accept it.
     - fixed in the specification
     - finals (late partials after the output link broke, and the head-reverse part),
       Murphi model ``protocol.m`` (order checked per side)
     - release_1_1 (bench); ``make model``
   * - M3
     - serious
     - The guard followed a MERGE's read pointer. The ingress wrote word 0
       of T+1 after the MERGE had read it, and the write-back of T then
       landed on T+1.
     - For a stream that writes back, the guard follows the oldest word not
       yet written back, and the ingress also waits while a write-back of the
       slot is queued.
     - fixed, ``local_history``, ``combiner``
     - finals (DFE starts T+1 at 16 offsets during a MERGE), Murphi model
       ``history_pipeline.m``
     - release_1_1 (bench); ``make model``
   * - M4
     - minor
     - A final replayed on the new final port after an output break could
       follow a newer final of the same carrier on that path. In the RTL the
       sequencer loaded a slot that the next block had taken since its scan,
       and sent a final of mask 00 ahead of the real final of that timestamp.
     - A late partial passes as a final only toward the final port, as in the
       RTL, so it never meets an owed replay (an assertion in the model). The
       sequencer skips a slot whose block has been replaced since the scan.
     - fixed, ``replay_seq`` (release 1.1)
     - finals (parts *east order* and *west order*: a late partial on each
       port, and the next block at seven offsets around the sequencer's scan
       and load), the bench's check of final order and mask per carrier and
       port, the planted fault ``replay_load_stale``, Murphi model
       ``protocol.m``
     - release_1_1 (bench); ``make model``
   * - E1
     - serious
     - A ``[frozen]`` table for the metal-only fix that held M1 and V1 would
       fail on every reconnected pin. The check counts a via on each layer
       that it spans, and every cell pin in this kit is on M1, so each new
       connection changes M1 and V1.
     - Hold V4 and every layer above it, and leave M1 to V3 free. The
       ``base_layers`` item guards the cells.
     - fixed in the ECO's configuration; not yet run
     - ``[frozen]`` of signoff/bingol_urc_eco.toml
     - none yet (release 1.4 not built)
   * - E2
     - serious
     - A bench case whose live stream of the backlog block has already ended
       before the replay scan passes on the faulty RTL, because that block
       was marked sent before the scan read its slot.
     - The live stream is issued after the scan has read the slot and
       before the load, and the bench judges the first node's working
       transmit port by the rule that it carries no block twice.
     - fixed in the bench case
     - break (second part, eco/backlog_case.patch), ``make eco-bench``,
       ``make eco-bench-base``, planted fault ``replay_unsent_stale``
     - runs/backlog_repeat.rst
   * - E3
     - serious
     - Copying the whole fan-in of the registers that ``load_stale`` steers
       from a new synthesis would need hundreds of spares, because gate and
       net names differ between two syntheses and those registers have wide
       selection cones.
     - The ECO reuses every net of 1.3 whose function is unchanged and maps
       only the new logic (the sent-bit selection and the new term of the
       load check) onto spares near its loads, with no cell added, removed,
       moved or resized.
     - fixed in ``eco/eco_map.py``, which finds by simulation where
       ``load_stale`` enters the logic and maps only the sent-bit selection
       and the new term onto 58 spares; release 1.4 not built
     - the script's own check of the edited netlist against the patched
       function (``make eco-map-bad`` sees it fail on a broken edit), and
       the ``equiv`` check of the ECO's configuration
     - runs/eco_map_trial.rst (equiv 6 of 6 on a trial layout);
       runs/release_1_4.rst
   * - E4
     - serious
     - A spare flop of the core clock used in logic of ``reg_clk``, the ring
       transmit clock or a receive clock would make an unsynchronised
       crossing.
     - Spare flops on every clock that has control logic, each a sink of its
       clock's tree and in its scan chain from the base on, with every
       control flop within 25 um of a spare flop of its own clock.
     - fixed in the base of release 1.3 (``flow/spares.tcl``)
     - ``make spare-report``
     - spares_trial (runs/release_1_3.rst)
   * - E5
     - serious
     - The detailed router on the whole database moves neighbours and clock
       wires and has no region mode. 1.1's ECO router took 42.4 min at
       47.8 GB for two nets.
     - Route the changed nets in a scratch session from the DEF, with every
       other net held as special wiring, and splice their wires into the
       database.
     - fixed in ``eco/eco_route.tcl``; tried on a copy of 1.2. On 1.3's
       routed database 3 shorts at spare pins were left, and
       ``eco/eco_layout.sh`` maps again without the spares that they name
     - the script's own check that no other net changed, seen to fail on a
       damaged copy, and its check of the router's violations
     - runs/eco_route_trial.rst (20 nets, 7 min 03 s, 8.46 GB);
       runs/release_1_4.rst (127 nets, 3 violations, 33.8 min)

   * - C1
     - serious
     - Head, L = 26.7 ns, 16 blocks back to back, every partial one member
       short. The early send fires for block 16 at cycle 1570; from 1584 the
       working combiner still owes 10 MERGEs and 16 finals, 26 streams of 64
       cycles, so the last starts at 3184 against its next block at 3110, or
       a final leaves ahead of its own partial.
     - The early send counts 42 cycles for each pending MERGE that will not
       fill its mask, up to one fewer than the older owed finals, and no
       stream of a block that is not due starts ahead of a final past
       FINAL_WAIT.
     - fixed in ``ts_aligner`` (d2b390a)
     - the ``burst_short`` parts of the workload run (16 carriers back to
       back, mask 7d, both working directions)
     - make bench on a70d670
   * - C2
     - serious
     - With two stream slots the stream before S1 can start 60 cycles, not
       69, before S1 is issued (start check at four reads left), so a final
       past FINAL_WAIT can wait 1 + 65 + 125 = 191 cycles under MAC stalls
       at the limit, and FINAL_WAIT 1960 lets it start 1 cycle after the
       next block of its carrier.
     - Lower FINAL_WAIT to 1950 and derive the budget again, or hold a
       sending stream's start check until the sending stream before it has
       ended.
     - open
     - not run (``late_count_cases`` stalls outside the MAC limit)
     - none
   * - C3
     - serious as written
     - The memory table addressed align-bank rows by block sequence number,
       so a header steered away from the bank being read could take the row
       of a block still waiting.
     - The table's entries own their rows, and a header takes a free entry;
       the specification now says so (Memories, Streams).
     - fixed in the specification; the RTL places headers by free entry
     - races (``bank_tail_cases``: headers around the end of a bank stream)
     - make bench on 7aab1d6 (CI)
   * - C4
     - unclear rule
     - A second partial of a block with a MERGE in progress could be read as
       passing its overlap check before the first MERGE's mask is in
       ``head_mask``, so one node's samples would be counted twice.
     - The specification now says that its start rule is decided after the
       first MERGE's last write-back, against the mask that it added. The
       aligner holds such a claim under the drain record until then.
     - fixed in the specification; the RTL was read, not changed
     - the repair run of the ring of RTL nodes (overlapping partials, no
       wrong sum)
     - ``scripts/ring_runs.py short`` on a3880e9


Architecture reviews in closure
-------------------------------

Any change to the architecture during closure gets the same review as the
plan before it lands, with its cases added to the table above. The
combiners' two stream slots and the early send of a burst's finals changed
the plan's streams and the head's final scheduling. They were read from the
requirements and the specification alone after they had landed on main, and
gave C1 to C4. C2 is open, so the change is not released. The first
full pass asked for no RTL change (see the RTL freeze record).
