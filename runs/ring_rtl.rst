Ring of eight RTL nodes
=======================

The ring testbench (``tb/ring_tb.sv``) joins eight ``bingol_urc`` nodes into
the ring of *Bingol-URC integration notes*: node 0 first, node 7 the head,
sums eastbound, and the fronthaul partner on link 7 between the head and
node 0. Every node is programmed over the register ring in the order of
Programming a ring, with ``REPLAY_WINDOW`` from the notes' formula for the
largest crossing of the run. Each node has its own DFE, which sends 10 or 16
carriers at live rate (one block every 130.2 ns, one block per carrier every
2.083 us), and the DFEs of the eight nodes start up to 100 ns apart. Each
fibre brings the words of one transmit port to the receive pins of the next
node after its own crossing latency, and a run can cut and repair one fibre
or both of any link, always between packets. The partner passes sums and idle
packets on, sends its own idle packet after IDLE_INTERVAL quiet ring cycles,
runs a watchdog on both receive ports and writes its link state into the
rfail flag. It takes every final off the ring and checks its mask and its
sum, which it computes from the DFE data of the nodes in the mask.

Each run ends with the blocks at the partner by carrier: complete (full mask
and right sum), incomplete (with its mask), missing and repeated. A repeat
with the mask and sum of the first copy comes from the head's final replay,
which the partner drops, so it is counted but does not fail the run. A wrong
sum, a repeat that differs, an incomplete block or a missing block does.

=====================================  ==================================================
Command                                What it runs
=====================================  ==================================================
``make ring``                          twelve fixed runs on 4 cores, ending with
                                       ``RING PASS`` or ``RING FAIL``
``scripts/ring_runs.py carriers16``    links 3 to 5 cut with 16 carriers, each fibre
                                       and both, at two instants
``scripts/ring_runs.py hop``           one carrier with the DFEs aligned, for the hop
``scripts/ring_runs.py sweep``         every link, cut kind and latency on 4 cores,
                                       table in ``build/ring/sweep.txt``
``scripts/ring_runs.py repair``        two breaks of each link, each repaired 5 to 8 us
                                       later, table in ``build/ring/repair.txt``
``scripts/ring_runs.py link6``         link 6 cut with 16 carriers, eastbound fibre and
                                       both, at 20 and 26.7 ns (``make ring-link6``,
                                       runs/head_burst_cases.rst)
``scripts/ring_runs.py run RUN``       runs of ``short`` and ``link6`` by name, as
                                       ``tests/misses.txt`` lists them
=====================================  ==================================================

The fixed runs of ``make ring`` gave these results on main at 8536979, with
windows from a hop of 110 ns. Each break is made in slot 3 of the second
period, and the four single cuts just ahead of a sum packet.

==============================  ================================================  ======
Run                             Blocks at the partner                             Result
==============================  ================================================  ======
No break, 10 carriers, 20 ns    30 complete                                       pass
No break, 16 carriers, 20 ns    48 complete                                       pass
Link 5 eastbound, 20 ns         40 complete                                       pass
Link 6 eastbound, 26.7 ns       35 complete, 5 incomplete (mask 80)               fail
Link 0 both, 26.7 ns            40 complete                                       pass
Link 7 both, 20 ns              40 complete (3cb6252 also repeated 5)             pass
Link 5 both, repaired, 20 ns    69 complete, 1 incomplete (mask c0)               fail
==============================  ================================================  ======

You can run the testbench binary (``build/ring/obj/ring``) with these
plusargs. A run takes about 20 s on one core, most of it in the 78 us of
simulated time that programming the ring takes.

=================================  ==========================================================
Plusarg                            Meaning
=================================  ==========================================================
``+latency``                       crossing latency of every fibre in ns, 20 by default
``+latNe``, ``+latNw``             crossing latency of the eastbound or westbound fibre of
                                   link N
``+carriers``, ``+periods``        carriers per period (10) and block periods judged (4)
``+spread``                        largest DFE start offset between nodes in ns (100)
``+cutN``, ``+fibreN``             link of break N (1 to 4) and its fibre, ``e``, ``w`` or
                                   ``b``
``+cutN_at``, ``+repairN_at``      cut and repair times in ns from the start of the traffic
``+cutN_on_sum``                   cut the eastbound fibre just ahead of the next sum packet
``+window_hop``                    hop in the replay-window formula, 110 by default
``+trace``, ``+trace_carrier``     1 prints breaks, finals and counter steps, 2 adds every
                                   sum header, 3 every aligner command, all for one
                                   carrier if it is given
``+trace_fibre``                   with ``+trace=4``, every header sent into that fibre
=================================  ==========================================================

A cut just ahead of a sum packet is the latest cut that still loses that
packet, so an eastbound cut needs no phase steps.

Hop
---

The hop was measured on members 1 to 6 with one carrier, the DFEs aligned,
every crossing at 20 ns and ``tx_ready`` at 1, so each partial met an idle
link. The times are on the pins, and the commit is the cycle in which
``ring_tx`` commits the packet in its buffer. The figures are those of
3cb6252, and main at 8536979 gives the same within 0.3 ns.

==============================  ========  ========  ========
Part of the hop (ns)            Min       Mean      Max
==============================  ========  ========  ========
Header in to header out         107.6     108.7     110.5
Header in to last word in       81.9      81.9      81.9
Last word in to combiner end    16.4      16.8      17.2
Combiner end to commit          0.9       0.9       0.9
Commit to header out            8.1       9.1       10.4
==============================  ========  ========  ========

A packet is forwarded only once it is whole in the packet buffer, so the hop
is one packet time plus the receive side, the combiner pipeline and the
transmit FIFO, about 20 ns more than the 90 ns of the budget. Each ns of hop
costs 12/15 ns of covered crossing latency on link 6, about 15 ns in all. The
model's ``HOP_NS``, the notes' replay-window formula and the specification's
hop budget now use 110 ns.

Coverage
--------

The sweep cuts each link once in the second block period, at 16 to 32 ns per
crossing in steps of 2 ns, with 10 carriers and four periods judged. A cut of
the eastbound fibre, alone or with the westbound one, is made just ahead of a
sum packet in slot 1 and in slot 5. A cut of the westbound fibre alone is
made at two times 65 ns apart in slot 3. The table gives the largest latency
at which every block, at that latency and at every lower one, reached the
partner complete. The window hop is the hop in the replay-window formula
that the ring was programmed with. A cut of the westbound fibre alone lost no
block at any latency, on 3cb6252 with windows from a hop of 90 ns (two cuts
per cell) and on main (four cuts per cell in slot 3, 16 to 32 ns in steps of
4 ns). A westbound cut of link 6 made 2.5 us after a repair did lose blocks
(see Repairs).

======================  ===========  ======  ======  ======  ======  ======  ======  ======  ======
RTL, window hop         Cut          Link 0  Link 1  Link 2  Link 3  Link 4  Link 5  Link 6  Link 7
======================  ===========  ======  ======  ======  ======  ======  ======  ======  ======
3cb6252, 90 ns          eastbound    none    32      32      32      32      28      16      32
3cb6252, 90 ns          both         none    32      32      32      32      32      20      32
3cb6252, 110 ns         eastbound    none    32      32      32      32      28      18      32
3cb6252, 110 ns         both         none    32      32      32      32      32      20      32
main 8536979, 110 ns    eastbound    none    24      32      32      32      32      16      32
main 8536979, 110 ns    both         none    none    32      32      32      32      20      32
======================  ===========  ======  ======  ======  ======  ======  ======  ======  ======

The specification covers every single break to 26.7 ns, and the ring misses
it. On main at 8536979 a cut of link 6's eastbound fibre is covered to 16 ns
(18 ns on 3cb6252) and a cut of link 0 loses one block at every latency. The
mends in main closed the loss on link 5 at 30 ns, but link 1 now loses one
block at 16 ns (both fibres) and at 26 and 32 ns (eastbound fibre) through
the same overflow as link 0, and not at the latencies between.

=====================  ==============  ==============  ==============
Link 6, blocks         3cb6252,        3cb6252,        main 8536979,
not complete           window 90 ns    window 110 ns   window 110 ns
=====================  ==============  ==============  ==============
Eastbound, 20 ns       2               2               2
Eastbound, 26 ns       2               7               5
Eastbound, 32 ns       4               10              10
Both, 20 ns            0               0               0
Both, 26 ns            6               6               6
Both, 32 ns            9               9               9
=====================  ==============  ==============  ==============

Past the edge, the longer window loses more blocks on the eastbound fibre of
link 6. Node 6 then also replays the oldest lost blocks, which reach the head
too late in any case, and the younger blocks queue behind them and become
late as well.

The reference model no longer agrees with the ring. Swept with its hop at
110 ns (``python3 model/ring_coverage.py --workers 4 --max-latency 40
--step 4``), it loses at least one final on link 5 at every latency from 0 ns
with the DFEs at live rate, where the ring covers link 5 to 32 ns on main.
Only ``HOP_NS`` was brought to the RTL, and the model's other latencies of a
node were not compared with it.

Reference model and ring on link 5
..................................

The loss on link 5 comes from the traffic, not from a latency of a node. The
model's sweep sends 16 carriers, one in every slot of the period, and the ring
testbench sends 10, so 6 of its 16 slots stay empty. With 16 carriers the ring
of RTL nodes (bae71a1) loses blocks on link 5 as well, through the same
overflow at the head. You run such a case with ``+carriers=16``, for example
``build/ring/obj/ring +carriers=16 +latency=20 +periods=4 +cut1=5 +fibre1=w
+cut1_at=2474.0``. The testbench cannot run a crossing of 8 ns or less.

============================  ==============================  ========================================
Link 5, 16 carriers           Blocks at the partner (of 64)   Head counters
============================  ==============================  ========================================
Westbound, slot 3, 12 ns      58 complete, 4 incomplete,      ``align_overflow_e`` 6, ``final_lost`` 2
                              2 missing
Westbound, slot 3, 20 ns      58 complete, 3 incomplete,      ``align_overflow_e`` 6, ``final_lost`` 3
                              3 missing
Eastbound, on sum, 12 ns      59 complete, 4 incomplete,      ``align_overflow_e`` 5, ``final_lost`` 1
                              1 missing
Eastbound, on sum, 20 ns      56 complete, 4 incomplete,      ``align_overflow_e`` 6, ``final_lost`` 4
                              4 missing
Eastbound, on sum, 32 ns      28 complete, 1 incomplete,      ``final_lost`` 35, no overflow
                              35 missing
Both, on sum, 12 ns           59 complete, 3 incomplete,      ``align_overflow_e`` 5, ``final_lost`` 2
                              2 missing
Both, on sum, 32 ns           54 complete, 7 incomplete,      ``align_overflow_e`` 7, ``final_lost`` 3
                              3 missing
============================  ==============================  ========================================

In the traced case (westbound fibre at 20 ns) node 5 turns and replays its
blocks west, and node 6 becomes the first node east. The head receives node
6's partial (mask 40) after one crossing, and the partial of nodes 0 to 5
(mask 3f) after five hops and six crossings round the west side. Its east combiner merges node
6's partial first and later sends the final as a LOCAL, because the west MERGE
that fills the mask cannot send on the final port. While node 5's replay
arrives, one packet time apart, the finals it completes take the east
combiner first and node 6's partials wait in the east align table. After the
replay each block still needs two streams in that combiner, more than one
slot of 130.2 ns, so the table does not drain with 16 carriers. The ninth
header is dropped (``cnt_align_overflow_e``), and its block leaves as an
incomplete final with mask bf or, in the RTL, is lost when the next block
rewrites the slot (``cnt_final_lost``).

=====================================  ==============  ===========================
East combiner at the head              Model           RTL, command to command
=====================================  ==============  ===========================
MERGE without the final                72 cycles       73 cycles (68.7 ns)
LOCAL final                            68 cycles       76 to 77 cycles (72.5 ns)
Both, per block                        131.8 ns        about 141 ns
=====================================  ==============  ===========================

The model's ring runs and its sweep now take the number of carriers
(``--carriers``, 16 by default). Swept with the DFEs at live rate
(``python3 model/ring_coverage.py --workers 2 --max-latency 40 --step 4``, 0
to 40 ns, with ``--carriers 10`` in steps of 1 ns from 13 ns), the model gives
the largest latency covered below. The ring was swept from 16 to 32 ns only,
so 32 in its rows means the whole range. Its figures are those of main at
8536979 for links 2 to 4 and 7 and for every westbound cut, of e469a7f for
links 0, 1 and 6, and of bae71a1 for link 5 (20 to 32 ns in steps of 4 ns).

==========================  ===========  ======  ======  ======  ======  ======  ======  ======  ======
Sweep, live rate            Cut          Link 0  Link 1  Link 2  Link 3  Link 4  Link 5  Link 6  Link 7
==========================  ===========  ======  ======  ======  ======  ======  ======  ======  ======
Model, 16 carriers          eastbound    40      40      40      40      8       none    12      none
Model, 16 carriers          both         40      40      40      40      0       none    12      none
Model, 16 carriers          westbound    40      40      40      40      16      none    20      40
Model, 10 carriers          eastbound    40      40      40      40      40      36      15      28
Model, 10 carriers          both         40      40      40      40      40      31      12      15
Model, 10 carriers          westbound    40      40      40      40      40      40      40      40
Ring, 10 carriers           eastbound    32      32      32      32      32      32      16      32
Ring, 10 carriers           both         32      32      32      32      32      32      20      32
Ring, 10 carriers           westbound    32      32      32      32      32      32      32      32
==========================  ===========  ======  ======  ======  ======  ======  ======  ======  ======

With 10 carriers the model agrees with the ring on links 0 to 6 eastbound and
on links 0 to 5 with both fibres, within one step of either sweep. It covers
less on link 6 with both fibres (12 ns against 20 ns) and on link 7 (28 ns
eastbound and 15 ns with both fibres, against 32 ns). Those cases were not
traced. The model cuts at either end of the link and at ten phases of a slot,
and the ring just ahead of a sum packet in two slots, so the two sweeps do not
try the same cuts.

The other latencies of a node still differ. The first node's header leaves
129.3 ns after the DFE start in the model (64 + 68 cycles and 5.1 ns) and 146.7
to 148.7 ns in the RTL. The head's final leaves 157.4 ns after the header of
the last partial in the model and 175.1 to 175.5 ns in the RTL, where the MERGE
starts 14.3 ns after the last word in. The member's hop of 110 ns agrees.
These figures come from the hop run (``+latency=20 +carriers=1 +spread=0
+periods=3``) with ``+trace=3``. They
were left in the model, because the loss on link 5 does not depend on them.

Not run: the back-to-back half of the model's sweep with 10 carriers, and the
ring with 16 carriers on links other than 5. The ring's sweep of every link on
bae71a1 is in *Runs on 4b8b120* and gives the same rows.

Failures and their causes
-------------------------

Each case below was traced with ``+trace=3`` through the sum headers on every
port, the commands of every aligner and every counter step, on 3cb6252 and
again on main at 8536979 where the case still fails.

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 52

   * - Case
     - Node, unit
     - Rule
     - Cause
   * - Link 0, eastbound or both, every latency: one block with mask fe
     - Head, ``u_align_w``
     - Eight waiting blocks per direction
     - Turned node 0 sends each block west at once, one crossing from the
       head, while its working partial needs six hops. The head holds each
       reverse partial until the working one has merged, so its reverse
       table fills and a header is dropped (``cnt_align_overflow_w``).
       With the real hop this happens from 16 ns, not from 32 ns. Still
       seen on main, where link 1 also overflows at some latencies.
   * - Link 6, eastbound from 20 ns (18 ns on main) and both from 22 ns:
       finals with mask 80
     - Node 6 and the head
     - FINAL_WAIT against the replay path
     - Node 6 replays the lost blocks west over seven crossings and six
       hops, and their partials reach the head after FINAL_WAIT, so the
       head sends its own bit alone (``cnt_final_incomplete``). On main the
       same cut at 18 ns is declared 17.9 ns later by node 7, because node
       6's idle packets run 5 ns later in phase and the last one passes
       5.1 ns before the cut sum packet instead of 23.1 ns. That is a phase
       of the cut, not a fault, and 18 ns on 3cb6252 is optimistic by it.
   * - Link 6, eastbound at 18 ns, windows with a hop of 90 ns: mask 80
     - Node 6, ``protection_ctrl``
     - Replay window formula
     - The lost block completed 1032 ns before node 6 declared the break,
       outside its window of 1065 cycles (1002 ns), so it was not
       replayed. The formula with 110 ns gives 1175 cycles and covers it.
   * - Link 6 at 20 and 22 ns: a block with no final
     - Head, ``u_align_e``
     - A final waits for at most one 70-cycle stream
     - The replayed partial's MERGE starts in the west combiner a few
       cycles after FINAL_WAIT expired and blocks the final of its slot. The final
       request then waits for the scan and its hold, and the next block
       rewrites the slot first (``cnt_final_lost``).
   * - Link 5, eastbound at 30 ns: a block with no final
     - Head, ``u_align_e``
     - The same
     - The east combiner alternates MERGEs of node 6's partials and finals,
       about 140 ns per block, and MERGEs win the issue over a final
       request. The full final of the block started 14 ns after the next
       block had rewritten its slot. Closed on main, where a MERGE that
       fills the mask sends the final itself.
   * - Repairs: blocks lost around the clear
     - The first node of the break, and the head
     - Roles recomputed every cycle, no rule for a repair
     - See Repairs.

Repairs
-------

Each repair run cuts one link (eastbound fibre, westbound fibre or both) at
20 ns per crossing, repairs it 5, 6.5 or 8 us later, cuts it again 2.5 us
after the repair and repairs it once more, in twelve block periods. Every
block that is not complete is charged to the last cut or repair that can
have reached it, the last one at most 2.2 us after its DFE start.

=====================  ==================================  ==================================
RTL                    Breaks with blocks not complete     Repairs with blocks not complete
=====================  ==================================  ==================================
3cb6252                5 of 144 (all on link 6)            46 of 144
main 8536979           5 of 144 (all on link 6)            43 of 144
=====================  ==================================  ==================================

The losses at a repair follow one pattern. A block that completes as the
link comes back is sent twice toward the head. The node that was first
issues it as a LOCAL with its own bit (in one traced case one cycle after
its role had returned to member), and the node before it, a member again,
sends its partial on. Both masks carry the first node's bit, so the head
merges the first and drops the second as an overlap. The block then has only
the head's bit and the bits of the first node's side, and a final with that
mask is what the specification allows for a block outside coverage. On
3cb6252 the head's FINAL_WAIT final of such a block was starved by MERGEs
until the slot was rewritten in 27 of the 46 repairs, so the block was
missing instead of incomplete. On main every repair that loses a block loses
exactly one, and 42 of those 43 blocks reach the partner as incomplete
finals (``cnt_final_incomplete``), none of them combined twice. The one missing
block (westbound fibre of link 1, repaired at 7474 ns) had its FINAL_WAIT
final queued behind a MERGE that took the head's east combiner after the
wait had expired, and the next block rewrote the slot 12 ns before the final
started (``cnt_final_lost``). The five breaks are cuts of link 6 at 20 ns,
outside its coverage. One of them is a cut of the westbound fibre alone,
which turns node 6 and loses two blocks. No westbound cut of the sweep lost a
block, so either the repair before it or a cut time that the sweep did not
try makes the difference, which was not traced.

Repairs on 394d622
..................

The repair sweep was run again on 394d622, whose RTL is that of e469a7f with
both mends at the head (``scripts/ring_runs.py repair --workers 4``, with the
ring testbench built afresh). At repairs no block is missing now. Every repair
that loses a block still loses exactly one, and it reaches the partner as an
incomplete final from the head.

=====================  ================  ==========  =======  ==========
RTL                    Repairs losing    Incomplete  Missing  Wrong sum
=====================  ================  ==========  =======  ==========
main 8536979           43 of 144         42          1        0
394d622                43 of 144         43          0        0
=====================  ================  ==========  =======  ==========

In each of the 72 runs the head's ``cnt_final_incomplete`` equals the number
of incomplete finals at the partner (54 in all, 43 at repairs and 11 at
breaks). No final has a wrong sum and no repeat differs from its first copy,
so no block was combined twice. The repeats, 5 to 12 per run, are all on link
7 and come from the head's final replay. The repair of link 1's westbound
fibre at 7474 ns, missing on 8536979, is an incomplete final with mask fc.

The lost block is the one that the DFEs deliver as the fibre comes back. Its
DFE start lies 1 to 131 ns (about one slot) before the repair, so it
completes at the nodes beside the link just as they see the clear. Each link
gives one mask, whichever fibre was cut, with the head's bit and the bits of
the nodes on one side of the link.

======  ======  ================  ======  ======  ======
Link    Mask    Repairs losing    East    West    Both
======  ======  ================  ======  ======  ======
0       81      8 of 18           5       0       3
1       fc      6 of 18           0       4       2
2       87      9 of 18           4       2       3
3       f0      7 of 18           1       3       3
4       9f      5 of 18           3       0       2
5       c0      8 of 18           1       4       3
6, 7            0 of 36
======  ======  ================  ======  ======  ======

On links 1 to 4 the head counts one ``cnt_overlap`` for each block lost at a
repair and none in the other runs, which fits the double send described
above. On link 0 it counts none, so the other partial of those blocks did
not reach the head as an overlap. The cause is traced in *The held final*
below.

The five breaks that lose blocks are all on link 6, as on 8536979. One of
them, a cut of both fibres at 11511 ns made 2.5 us after a repair, leaves a
block with no final (``cnt_final_lost`` 1 at the head), although the sweep
covers a cut of both fibres of link 6 up to 20 ns. It is traced in *The held
final* below::

   repair_link1w_d0: repair at 7474 ns: carrier 9 ts 00010300 incomplete mask fc
   repair_link6b_d1: cut at 11511 ns: carrier 2 ts 00010500 incomplete mask 80; carrier 3 ts 00010500 missing
     node 7: drop 11 final_incomplete 1 break_w 2 final_lost 1 (dfe_ready low for up to 3 cycles)

Only 20 ns per crossing and 10 carriers were run, and the double send was not
traced again on this commit.

Not run or not checked
----------------------

* The sweep tries two cuts per link, cut kind and latency. The eastbound cuts
  are made at the worst point for the packet they hit, but only two blocks of
  the period were tried as that packet, and the phase of the idle packets
  before it, which moves the declaration by up to one idle interval
  (23 ns), was not swept.
* Coverage was swept with 10 carriers only. With 16 carriers the quiet run
  was checked, but no break.
* Westbound cuts alone were swept at two or four times in one slot, and a
  loss on link 6 at 20 ns after a repair was not reproduced by them.
* The DFEs send at live rate only. Blocks back to back were not run.
* Link 7 is cut between the head and the partner. A cut between the partner
  and node 0 was not run.
* No gate-level netlist was simulated in the ring.

Mends at the head
-----------------

Two of the losses above were faults of the head's aligner against the
specification's own rules. Each was given a bench case in the project's
testbench first, in a run of ``design.json`` after a core restart, and then
mended in ``ts_aligner``.

The align table was freed only in arrival order. A held reverse partial at the
front kept every merged entry behind it, so with three held partials and five
merged ones the table counted eight and the next header was dropped, although
only three blocks waited. This is the loss on link 0 at every latency and on
link 1 at some. A finished entry is now free at once, an arrival-order matrix
picks the oldest waiting entry, and the aligner gives ``rx_unpack`` the next
free entry (``align_slot``). It searches from the last entry taken, on the
other bank first, so normal traffic keeps the old slot sequence and the
alternating banks. With this alone, held partials still filled the table on
link 1 from 48 ns. The head now also releases the newest held partial while at
most one entry of its direction is free. That partial most likely belongs to a
block that completed after the break and never crossed it, so its working
partial cannot overlap, and the older replayed blocks keep their hold.

A MERGE that started after FINAL_WAIT had expired held the final back for a
second stream. Past FINAL_WAIT a MERGE of the block now starts ahead of the
final only if it fills the mask on the final port and so sends the final
itself. Any other partial of the block waits, in either direction, and is
dropped once the final has left. The reference model follows both rules, and
the specification states them in the combiner section.

The repair of link 1's westbound fibre at 7474 ns still lost its block after
these mends. The slot scan found a slot past FINAL_WAIT up to 18 cycles after
the expiry, and a MERGE of another block claimed in that time ran ahead of the
final (carrier 1 about 24 cycles after the expiry of carrier 9). The scan now
loads a final once its slot is within 32 cycles of FINAL_WAIT, and the request
takes the combiner only once the wait has expired. It is therefore ready at the
expiry and goes ahead of every stream that has not started. The model already
behaved so and is unchanged.

=============================  ==============================================  ==========  ==========
Bench part (run)               Rule                                            Case        Fix
=============================  ==============================================  ==========  ==========
``held_crowd_cases`` (gated)   a header is dropped only while 8 blocks wait    90f0fe2     956a163
``final_due_cases``            past FINAL_WAIT the final waits for at most     90f0fe2     956a163
(replay_pair)                  the stream in progress
``held_full_cases`` (gated)    held partials never fill the table              8fc6543     69de9ad
``final_scan_cases``           past FINAL_WAIT the final goes ahead of every   0125764     e469a7f
(replay_pair)                  stream that has not started
=============================  ==============================================  ==========  ==========

``held_crowd_cases`` completes three blocks at head node 7 before the reverse
port opens and six after, sends nine reverse partials (mask 01) and then the
working partials (mask 7e). ``final_due_cases`` ends a reverse partial of block
A 2, 6, 12 or 24 cycles after A's FINAL_WAIT while the final port merges a
train of full partials of three other blocks, and starts A's next block 2160
cycles after A completed. ``held_full_cases`` sends nine reverse partials of
blocks that all completed before the reverse port opened, and their working
partials only after all nine have arrived. ``final_scan_cases`` gives block A
no partial, ends a full partial of block B 1 to 9 cycles after A's FINAL_WAIT
on the final port, and starts A's next block 50 cycles after the expiry. You
run them with ``scripts/bench_run.sh gated replay_pair``. Before each fix, the
runs failed as follows (the first two on the RTL of 2021587, the third on
956a163 and the fourth on 69de9ad)::

   gated        BENCH FAIL at 194057.6 ns: east tx: unexpected sum packet ptype 1 final 1 rfail 0
                carrier 8 mask fe length 32 ts 00180000 check e6
   replay_pair  BENCH FAIL at 148492.2 ns: east tx: packet ptype 1 final 1 rfail 0 carrier 0 mask 80
                length 32 ts 001c0100 check 1d arrived before expected packet 358 (ptype 1 final 1
                rfail 0 carrier 0 mask 80 length 32 ts 001c0000 check 1c)
   gated        BENCH FAIL at 199390.1 ns: east tx: unexpected sum packet ptype 1 final 1 rfail 0
                carrier 8 mask fe length 32 ts 001a0000 check e4
   replay_pair  BENCH FAIL at 166030.7 ns: east tx: packet ptype 1 final 1 rfail 0 carrier 3 mask 80
                length 32 ts 001e0300 check 2d arrived before expected packet 380 (ptype 1 final 1
                rfail 0 carrier 3 mask 80 length 32 ts 001e0200 check 2c)

Without its release rule, the reference model itself drops the ninth header of
``held_full_cases`` (``cnt_align_overflow_w`` 1, one final with mask fe).

The fixed runs of ``make ring`` give the same results as main at 8536979 on
69de9ad and on e469a7f: five pass, and link 6 eastbound at 26.7 ns (5 finals
with mask 80) and the repair of link 5 (one final with mask c0) fail. The sweep
of links 0, 1 and 6 (``scripts/ring_runs.py sweep --links 0,1,6 --fibres e,b``)
gives the largest latency with every block complete, as in Coverage.

======================  ===========  ======  ======  ======
RTL, window hop         Cut          Link 0  Link 1  Link 6
======================  ===========  ======  ======  ======
main 8536979, 110 ns    eastbound    none    24      16
main 8536979, 110 ns    both         none    none    20
956a163, 110 ns         eastbound    32      32      16
956a163, 110 ns         both         32      32      20
69de9ad, 110 ns         eastbound    32      32      16
69de9ad, 110 ns         both         32      32      20
e469a7f, 110 ns         eastbound    32      32      16
e469a7f, 110 ns         both         32      32      20
======================  ===========  ======  ======  ======

The counts of blocks not complete per latency are the same on 69de9ad and
e469a7f.

Links 0 and 1 were also swept from 36 to 60 ns on 956a163 and 69de9ad in steps
of 4 ns (``--latencies 36,40,44,48,52,56,60``).

======================  ===========  ======  ======
RTL                     Cut          Link 0  Link 1
======================  ===========  ======  ======
956a163                 eastbound    60      44
956a163                 both         60      48
69de9ad                 eastbound    60      60
69de9ad                 both         60      60
======================  ===========  ======  ======

On 956a163 every loss of link 1 from 48 ns was one header dropped by a table
of held partials (``cnt_align_overflow_w`` 1, one final with mask fc). On
69de9ad no block of links 0 and 1 was lost at any latency swept.

Link 6 loses as many blocks as before, because its coverage is set by the hop.
The blocks with no final at 20 and 22 ns are gone. One block still has no final
(on 956a163, 69de9ad and e469a7f) with the eastbound fibre cut at 28 ns and
both fibres at 30 ns, both outside the coverage of link 6. In the traced case
(carrier 7, ts 00010100, 28 ns) a full partial from node 6 starts its MERGE in
the west combiner a few cycles before FINAL_WAIT expires, which the rules
allow. The final, which the MERGE on the other port cannot send, then starts 2
ns after the next block rewrote the slot (``cnt_final_lost``)::

   5049.3 ns node 7 aligner W: MERGE carrier 7 ts 00010100 mask 7f final 0
   5138.7 ns node 7: cnt_final_lost 1
   5140.6 ns node 7 aligner E: LOCAL carrier 7 ts 00010100 mask ff final 1

The budget of 70 cycles for the stream ahead of a final does not count the
MERGE's write-back, the settle count and the scan that follow it, about 20
cycles, and the final started about 90 cycles after the expiry. The early load
of e469a7f does not help here, because a request blocked by a MERGE of its own
slot is dropped and found again by the scan once the MERGE has settled.

The repair runs of link 1's westbound fibre (``scripts/ring_runs.py repair
--links 1 --fibres w``) lose a block at 4 of 6 repairs and at none of the 6
breaks on both 69de9ad and e469a7f. On 69de9ad the block of the repair at
7474 ns (carrier 9, ts 00010300) had no final. On e469a7f it arrives as an
incomplete final with mask fc, as the other three do, which is the repair loss
described in Repairs.

The reference model was run with the jobs of ``model/ring_coverage.py``
(``one_run``, DFE at live rate, every fibre, phase and cut position) for links
0 and 1 from 0 to 64 ns in steps of 4 ns, with the hop of 110 ns. It lost no
final, with the release rule and also as it was at 2021587, so the model does
not show the effect of the release, and the ring of RTL nodes does.

On e469a7f, which contains the merge of main, ``make bench`` passes 19 of 19
items, and ``make xcheck``, ``make mutant-proofs`` and the faults check (2 of 2)
pass. The mutation check (``signoff run signoff/bingol_urc.toml --only
mutants,coverage -j 4``) gives the figures below.

=====================================  ===========  ===========
Figure                                 69de9ad      e469a7f
=====================================  ===========  ===========
Mutants caught, all modules            28 of 30     28 of 30
Mutants caught, control logic          20 of 20     20 of 20
Lines reached                          98.6%        98.6%
Branches reached                       98.1%        97.9%
=====================================  ===========  ===========

The two survivors are ``take`` in ``replay_seq`` stuck at 1 and the write
enable of the transmit buffer's RAM stuck at 1, neither in the aligner.

Not run or not checked on this branch
.....................................

* Cuts of the westbound fibre alone, and links 2 to 5 and 7, were not swept.
* No timing run was made. The new logic is registered: one 20-bit compare in
  the stage of ``e2_held``, another beside ``s2_elapsed`` in the scan, the
  subtract and compare into ``req_expired``, the arrival-order search into
  ``dec_ptr``, the next-entry search into ``align_slot``, and the release
  search into its own flops. ``d_claim``, ``d_held`` and ``req_go`` each gain
  one AND term.
* The sweep from 36 to 60 ns was not repeated on e469a7f.
* No gate-level netlist was simulated.

The held final
--------------

Three cases were still open on 394d622. Each was traced with ``+trace=3``
and a probe of the head's aligner on bae71a1, whose RTL behaves as that of
394d622 (its only RTL change is a restructure proved equivalent with
``scripts/equiv_rev.sh``).

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Case
     - Rule
     - Cause
   * - Link 6, eastbound at 28 ns: carrier 7 ts 00010100 with no final.
       Link 6, both fibres cut at 11511 ns, 2.5 us after a repair: carrier 3
       ts 00010500 with no final
     - A final waits for at most the stream in progress
     - The replayed partial of the block (mask 7f) reaches the head on its
       east port and merges in the other direction, which cannot send the
       final. Its MERGE is claimed 6 to 8 cycles before FINAL_WAIT expires,
       after the final port's aligner has loaded the final early. The final
       request met the MERGE (``req_blocked``) and was dropped, and the slot
       scan found it again only once the MERGE had written back and settled:
       MERGE 67 to 69 cycles, write-back 1, settle 7, scan 14, issue 1, about
       90 cycles after the expiry. The next block had rewritten the slot 1 to
       3 cycles earlier, so the combiner killed the final
       (``cnt_final_lost``). The repair run's cut is not made at a sum packet:
       the westbound fibre goes 42 ns before the eastbound one.
   * - Link 0 repairs: one block with mask 81 and no ``cnt_overlap``
     - A repair may leave one block incomplete
     - After an eastbound cut, node 1 sees the clear about 45 ns before
       node 0, which was first. A block that completes between the two (in
       the traced run 76 ns before node 0's clear) is first at neither node:
       node 0 is turned and sends it only west as LOCAL (mask 01), and node
       1, already a member, waits for a working partial that never comes.
       Only the reverse partial reaches the head, and the block leaves after
       FINAL_WAIT with mask 81. Nothing overlaps, so no overlap is counted.
       With a westbound cut the order of the clears is reversed, and no
       westbound repair of link 0 lost a block.

The first case breaks the start rule, and the aligner now keeps a blocked
final request loaded (1840c92). While a MERGE of its slot runs in either
direction the request takes the slot's mask every cycle, and it starts once
the MERGE has settled. In the ring run of link 6 at 28 ns the final of
carrier 7 now starts 82 cycles after the MERGE's issue and 11 cycles before
the slot is rewritten::

   5049.3 ns node 7 aligner W: MERGE carrier 7 ts 00010100 mask 7f final 0
   5126.5 ns node 7 aligner E: LOCAL carrier 7 ts 00010100 mask ff final 1
   5202.4 ns node 7 east tx: carrier 7 ts 00010100 mask ff final 1

The specification's bound on FINAL_WAIT now counts that MERGE (at most 2065
cycles, and 2060 is used). The link 0 case is allowed, and the specification
now also names it.

Two bench parts were written from the start rule before the mend. On bae71a1
``final_reverse_merge_cases`` (run ``finals``) fails: a reverse partial of
block A with mask 7f ends 1 to 12 cycles before A's FINAL_WAIT, and the next
block of A's carrier starts 2150 cycles after A completed. Offsets of 1 to 3
cycles fail when run alone, 4 cycles and more pass. ``final_merge_due_cases``
(run ``replay_pair``) sends the same partial on the west port, whose MERGE
sends the final itself, and passes before and after the mend::

   finals  BENCH FAIL at 103333.8 ns: east tx: packet ptype 1 final 1 rfail 0 carrier 5 mask 80
           length 32 ts 00240100 check 75 arrived before expected packet 378 (ptype 1 final 1
           rfail 0 carrier 5 mask ff length 32 ts 00240000 check 0b)

Runs on 4b8b120
...............

The sweep of every link on bae71a1 (``scripts/ring_runs.py sweep --workers 4
--fibres e,b``, 288 runs in 27 min) gives the coverage below. It is the same
as that of e469a7f on links 0, 1 and 6, and it sweeps links 2 to 5 and 7 on
the current RTL for the first time. Link 6 was swept again on 4b8b120
(``--links 6``) after the mend. It loses as many blocks as before, all of
them as incomplete finals, and no block is missing at any latency, where
bae71a1 lost one final with the eastbound fibre at 28 ns and one with both
fibres at 30 ns.

======================  ===========  ======  ======  ======  ======  ======  ======  ======  ======
RTL                     Cut          Link 0  Link 1  Link 2  Link 3  Link 4  Link 5  Link 6  Link 7
======================  ===========  ======  ======  ======  ======  ======  ======  ======  ======
bae71a1                 eastbound    32      32      32      32      32      32      16      32
bae71a1                 both         32      32      32      32      32      32      20      32
4b8b120                 eastbound                                                    16
4b8b120                 both                                                         20
======================  ===========  ======  ======  ======  ======  ======  ======  ======  ======

The repair sweep on 4b8b120 (``scripts/ring_runs.py repair --workers 4``)
loses one block at 43 of 144 repairs, as on 394d622, every one an
incomplete final. The five breaks that lose blocks are on link 6, and none
of them now leaves a block without a final. In the run traced above,
carrier 3 is complete and carrier 2 arrives with mask 80, a partial that
reaches the head after FINAL_WAIT. The 72 runs give 48 incomplete finals,
no missing block, no wrong sum and no repeat that differs. ``make ring`` on
4b8b120 fails 2 of 7 runs as before (link 6 eastbound at 26.7 ns, 5
finals with mask 80, and the repair of link 5, one final with mask c0).

Link 6 stays covered to 16 ns (eastbound) and 20 ns (both fibres), short of
the 26.7 ns that the integration notes ask. Three changes were made against
it: the replay windows and the budget brought to the measured hop, the
head's table and FINAL_WAIT mends, and the held final request. None of them
moves the edge, because it is set by the path of node 6's replayed partials,
seven crossings and six hops of 110 ns, against FINAL_WAIT. With 16
carriers the head also loses blocks on link 5 at every latency tried (see
*Reference model and ring on link 5*).

Not run: westbound cuts alone on 4b8b120, the sweep of links other than 6
after the mend, 16 carriers on links other than 5, and a gate-level netlist
in the ring.


Runs on dc37f59 and 4ae380a
---------------------------

dc37f59 lowers FINAL_WAIT from 2060 to 1960 cycles, so that a final starts before the next
block of its carrier also when the MAC stalls, and a MERGE that fills the mask sends the final
on the final port from either direction. 4ae380a adds 64caeda (a cross MERGE's final waits only
for a running final issued past FINAL_WAIT). The sweep
(``scripts/ring_runs.py sweep --workers 4 --latencies 10,12,16,20,24,28,32``, 10 carriers, 336
runs) gave the same table on both commits:

======================  ===========  ======  ======  ======  ======  ======  ======  ======  ======
RTL                     Cut          Link 0  Link 1  Link 2  Link 3  Link 4  Link 5  Link 6  Link 7
======================  ===========  ======  ======  ======  ======  ======  ======  ======  ======
dc37f59, 4ae380a        eastbound    32      32      32      32      32      28      12      32
dc37f59, 4ae380a        westbound    32      32      32      32      32      32      32      32
dc37f59, 4ae380a        both         32      32      32      32      32      32      12      32
======================  ===========  ======  ======  ======  ======  ======  ======  ======  ======

Link 6 loses 2 to 10 blocks from 16 ns on, each a final of mask 80, because node 6's replayed
partials now reach the head after a FINAL_WAIT that expires 94 ns earlier than before. Link 5
eastbound loses one block at 32 ns.

With 16 carriers (``--carriers 16 --latencies 12,20``, 96 runs), dc37f59 lost one or two
blocks on every cut of link 1 at both latencies, and on link 6 at 12 ns (both fibres, and the
eastbound fibre at one instant) and at 20 ns. Links 0, 2 to 5 and 7 lost none.
On 4ae380a the same 16-carrier sweep loses no block on links 0 to 5 and 7 at 12 and 20 ns, and
link 6 still loses blocks (2 to 8) except for a westbound cut at 12 ns. There node 6's replay
of the blocks in flight ends at the head up to 82 ns after their FINAL_WAIT, the coverage limit
that the hand derivation gives (4.4 ns per crossing); with both fibres cut, link 6 loses blocks
even at 8.7 ns, the least latency that the ring testbench runs.


Runs on 679b8a3
---------------

679b8a3 keeps a MERGE from starting under a final of its block that the other
direction has issued. The ring was run on main at cdb7064, whose RTL is that
of 679b8a3: ``make ring`` fails the same 3 of 12 runs with the same block
counts as on 4ae380a, ``scripts/ring_runs.py carriers16`` passes 18 of 18,
and two sweeps with 10 carriers gave the table below (``sweep --links 5,6
--latencies 10,12,14,16,18,20,24,28,32``, 108 runs in 9.7 min on 5 cores, and
``sweep --links 0,1,2,3,4,7 --latencies 28,32``, 72 runs in 6.1 min).

======================  ===========  ======  ======  ======  ======  ======  ======  ======  ======
RTL                     Cut          Link 0  Link 1  Link 2  Link 3  Link 4  Link 5  Link 6  Link 7
======================  ===========  ======  ======  ======  ======  ======  ======  ======  ======
679b8a3                 eastbound    32      32      32      32      32      28      12      32
679b8a3                 westbound    32      32      32      32      32      32      32      32
679b8a3                 both         32      32      32      32      32      32      14      32
======================  ===========  ======  ======  ======  ======  ======  ======  ======  ======

Links 0 to 4 and 7 were swept at 28 and 32 ns only, so their 32 means no
loss at either. Link 6 loses 2 blocks from 14 ns on the eastbound fibre and
from 16 ns with both fibres, up to 10 at 32 ns, and link 5 one block at 32 ns
on the eastbound fibre, as on 4ae380a; 14 ns was not swept there.


Runs on c78b284
---------------

c78b284 sends the finals of a burst early and gives each combiner two stream
slots. The ring was run on main at a3880e9, whose RTL is that of c78b284.
``python3 scripts/ring_runs.py short`` fails the same 3 of 12 runs with the
same block counts as before. Two sweeps of link 6, each fibre and both cut at
two instants, gave the blocks that reached the partner incomplete, worst of
the two cuts, with no block missing, repeated or summed wrongly:

===========  =======================  =======================
Latency      10 carriers (e / w / b)  16 carriers (e / w / b)
===========  =======================  =======================
10 ns        0 / 0 / 0                not run
12 ns        0 / 0 / 0                2 / 1 / 4
14 ns        2 / 0 / 0                not run
16 ns        5 / 0 / 2                6 / 2 / 6
20 ns        not run                  5 / 7 / 8
===========  =======================  =======================

(``sweep --links 6 --latencies 10,12,14,16``, 24 runs in 2.5 min, and
``sweep --links 6 --latencies 12,16,20 --carriers 16``, 18 runs in 2.1 min,
both on 4 cores.) The edge with 10 carriers is where it was on 679b8a3, and
with 16 carriers link 6 loses blocks at every latency swept. The cause is
unchanged: node 6's replay of the blocks in flight reaches the head after
FINAL_WAIT.
