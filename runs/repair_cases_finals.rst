Repair cases of the head's finals
=================================

The head sends exactly one final per timestamp and carrier, and every block
must get its final before the next block of its carrier starts, 2160 cycles
after completion at live rate. A repeat by the final replay on the new final
port is allowed, because the partner drops it. The runs below check this at
the ports of ``bingol_urc``: the finals on both transmit ports, with their
masks and payloads, and the counters read over the register ring. Each run is
written by its own function of ``model/gen_cases.py`` into
``tests/cases/NAME.hex``. They were listed in ``tests/misses.txt`` while they
failed, and now run as parts of the sign-off bench (last section).

The reference model gives the expected finals. Every final that it sends must
leave on one of the two transmit ports, in any order between carriers, and
may leave once more on the west port, never a third time. The model does not
fix the mechanism that a repaired RTL uses, only the finals that leave.

======================  ======================================  ===============================
Run                     Rule                                    First failure on 3234144
======================  ======================================  ===============================
``final_replay_due``    a due final is not lost behind the      A's final never leaves, try 1
                        final replay
``final_replay_queue``  finals behind the replay leave before   carrier 2 of ts 00300500 lost,
                        their next blocks                       move 2
``final_stall_due``     a FINAL_WAIT final leaves before the    A's final never leaves, try 4
                        next block when the MAC stalls
``head_break_rate``     every final full at 16 carriers with    final with mask bf in period 3
                        a MERGE and a final per block
======================  ======================================  ===============================


Due final behind the final replay (``final_replay_due``)
--------------------------------------------------------

Head node 7 works eastbound with FINAL_WAIT 2060, LOCAL_WAIT 600 and
REPLAY_WINDOW 4000. The DFE runs 16 carriers at live rate (one block every 139
cycles), the MAC is always ready, and each block gets a full partial (mask 7f)
on the west port 106 to 638 cycles after it completes. In eight tries, one
block A of carrier 0 gets no partial, so its final is due at FINAL_WAIT with
mask 80. The partner sets rfail in its idle headers on the east receive port
10, 80, 150, 220, 290, 360, 430 and 500 ns before A's FINAL_WAIT, which moves
the final port west and starts the final replay, and clears it 2.5 us later.
The tries are three block periods apart, and the run ends with the four
counters ``cnt_final_lost`` (0), ``cnt_final_incomplete`` (8), ``cnt_drop``
and ``cnt_overlap`` (both 0).

The specification gives replayed finals priority over new finals. With up to
15 finals to replay at one packet time each, the replay fills the new port for
more than a microsecond, while a due final has about 100 cycles. The reference
model therefore now puts a final past FINAL_WAIT ahead of replayed finals as
well. This leaves the hex files of the other runs unchanged. In the model A's
final starts in every try, 3 to 80 cycles after FINAL_WAIT, and the next
block of carrier 0 starts 97 cycles after it.

Result on 3234144. In try 0 (10 ns) A's final leaves on the west port. In
tries 1 to 7 A gets no final. In try 1 A completed at about 10936 ns, its
FINAL_WAIT ended at 12874 ns and rfail reached the east receive port at
12797 ns. The replay started on the west port at 12984 ns and that port then
sent finals back to back until 15272 ns, while the next block of carrier 0
started at 12966 ns::

   12796.6 ns: one rfail header on east rx, 0.137 ns after a core_clk edge (bin 0 of 1)
     12983.7 ns west tx: packet 190 ts 00280300 carrier 15 mask ff final 1 as expected
     13068.2 ns west tx: packet 193 ts 00280400 carrier 1 mask ff final 1 as expected
   BENCH FAIL at 80849.5 ns: east tx: expected packet 219 never came: ptype 1 final 1 rfail 0
     carrier 0 mask 80 length 32 ts 00280400 check 2c

The run takes 0.9 s of wall time in Verilator and 81 us of simulated time.


Finals queued behind the final replay (``final_replay_queue``)
--------------------------------------------------------------

The head is set up as in ``final_replay_due``, with a full partial for every
block, and the DFE sends the 16 carriers of each period in descending order,
so that the age of a waiting final does not follow its carrier number. The
partner sets and clears rfail on the east receive port in turn, 16 moves of
the final port 4.0 to 7.0 us apart, each between two completions. From each
move on, both MACs hold ready low for 13 ring cycles at random moments, in
about 7% of the ring cycles for moves 0 to 3 and about 20% for moves 4 to 15
(the testbench's stall pattern with a fixed length, started in 6 and 19 of a
thousand ready cycles). Every final of the model must leave, the replayed
ones at most once more on the west port, and ``cnt_final_lost``,
``cnt_final_incomplete``, ``cnt_drop`` and ``cnt_overlap`` must read 0 at the
end.

The reference model does not stall its links. To see that the stalls leave a
correct head enough time, the model was also run with every packet on the
link 25% and 33% longer. It still sends every final, the latest 1831 and 1903
cycles after its block completed, against 2157 cycles to the next block.

Result on 3234144. Nine blocks get no final, the first at move 2 (7% stalls).
The replay sends carriers 15 to 4 of ts 00300500 on the west port from
15147 ns to 16109 ns. Carrier 2 of that period was full from about 15050 ns.
Four finals of the next period leave after the replay, then carriers 0, 3 and
1 of ts 00300500, and the next block of carrier 2 starts at 16752 ns before
its final has left::

     16109.5 ns west tx: packet 274 ts 00300500 carrier 4 mask ff final 1 as expected
     16227.2 ns west tx: packet 292 ts 00300600 carrier 14 mask ff final 1 as expected
     16311.7 ns west tx: packet 289 ts 00300600 carrier 15 mask ff final 1 as expected
     16496.0 ns west tx: packet 295 ts 00300600 carrier 13 mask ff final 1 as expected
     16580.5 ns west tx: packet 298 ts 00300600 carrier 12 mask ff final 1 as expected
     16698.3 ns west tx: packet 286 ts 00300500 carrier 0 mask ff final 1 as expected
   BENCH FAIL at 116095.4 ns: east tx: expected packet 279 never came: ptype 1 final 1 rfail 0
     carrier 2 mask ff length 32 ts 00300500 check 6a

The eight other lost blocks fall in the moves at 20%. With the carriers in
ascending order the same run lost one block in 16 moves, and none in the four
moves at 7%, so the descending order is kept. The run takes 1.2 s of wall
time in Verilator and 116 us of simulated time.


FINAL_WAIT final behind merges and MAC stalls (``final_stall_due``)
-------------------------------------------------------------------

A final waits for at most the stream in progress, and the specification
derives FINAL_WAIT from that stream alone. A stream that sends also waits for
room for a whole packet in the packet buffer, and so does the final itself,
which takes longer when the MAC holds ready low.

Head node 7 works eastbound with FINAL_WAIT and LOCAL_WAIT as the integration
notes give them (2060 and 600 in the reference model's ring settings, from
which the run takes them). The east MAC holds ready low for 13 ring cycles at
random moments, about 7% of the ring cycles. Block A of carrier 0 gets no
partial, and the next block of carrier 0 starts one period (2224 cycles) after
A, as the next try's A. Six blocks of six other carriers complete back to
back, the last one 250 ns before to 50 ns after A's FINAL_WAIT in eight steps,
and their full partials arrive back to back on the west port from 150 ns
before the first of them starts. Each MERGE fills its mask and sends its final.
The eight steps are run twice, 16 tries in all, and the finals of one try may
leave in any order. A's final must leave with mask 80 in every try.

In the reference model, which does not stall, A's final starts 0 to 85 cycles
after FINAL_WAIT and the next block of carrier 0 starts 97 cycles after it.
With every packet 15% longer on the link the latest A starts 2154 cycles after
completion, so the programmed FINAL_WAIT leaves no margin for the stalls. The
same run with ready always 1 passes on 3234144.

Result on 3234144. A gets no final in tries 4, 6 and 11 (offsets -79, +7 and
-122 ns). In try 4 A completed at about 10934 ns and its FINAL_WAIT ended at
12873 ns. The finals of the six full blocks left from 12697 ns to 13224 ns,
118 to 123 ns apart where the MAC stalled, and the next block of carrier 0
started at 12964 ns. The run stops when the next try's finals come first::

     12937.6 ns east tx: packet 30 ts 00340400 carrier 7 mask ff final 1 as expected
   12966.2 ns: try 5: last ends -36 ns
     13022.1 ns east tx: packet 31 ts 00340400 carrier 8 mask ff final 1 as expected
     13106.6 ns east tx: packet 32 ts 00340400 carrier 9 mask ff final 1 as expected
     13224.3 ns east tx: packet 34 ts 00340400 carrier 10 mask ff final 1 as expected
   BENCH FAIL at 14834.6 ns: east tx: packet ptype 1 final 1 rfail 0 carrier 6 mask ff length 32
     ts 00340500 check 2e arrived before expected packet 33 (ptype 1 final 1 rfail 0 carrier 0
     mask 80 length 32 ts 00340400 check 30)

The run takes 0.2 s of wall time in Verilator when it stops there, and 39 us
of simulated time when it goes to its end.


Head rate after a break at 16 carriers (``head_break_rate``, ring runs)
-----------------------------------------------------------------------

The requirements give 16 carriers and one block in 64 cycles per direction,
which leaves room for replay. After a cut of link 3, 4 or 5 in a ring of
eight, the first node after the cut sends its partial to the head on the
working receive port, and the partial of the nodes before the cut comes round
the other side into the reverse receive port, later. The MERGE of that second
partial runs in the direction that is not the final port's, so each block
takes a MERGE and a separate final in the east combiner. Two streams of 64
cycles take 120 ns, inside the live spacing of 130.2 ns. Every block must
reach the partner full.

The bench run holds the head's side of this. Head node 7 works eastbound with
FINAL_WAIT 2060 and LOCAL_WAIT 600, and the DFE runs 16 carriers at live rate
for eight periods. Each block gets a partial with mask 40 on the west port
106 to 211 cycles after completion, and a partial with mask 3f on the east
port 600 to 1400 cycles after completion, later in each period. Every final
must leave full (mask ff), in any order, and five counters must read 0 at the
end. In the reference model the latest final starts 1612 cycles after its
block completed. The same run with 10 of the 16 slots filled passes on
3234144.

Result on 3234144. The finals leave 138 to 143 ns apart, so the head falls
behind, and in period 3 a final leaves without node 6's bit::

     10544.0 ns east tx: packet 51 ts 00380300 carrier 3 mask ff final 1 as expected
     10664.3 ns east tx: packet 52 ts 00380300 carrier 4 mask ff final 1 as expected
   BENCH FAIL at 10748.8 ns: east tx: unexpected sum packet ptype 1 final 1 rfail 0 carrier 14
     mask bf length 32 ts 00380200 check e5

Lags of 740, 1000 and 1400 cycles for the mask 3f partial, each in all
periods, fail the same way in period 2 or 3. The run takes 0.15 s of wall
time in Verilator.

The ring of eight RTL nodes runs the same cuts with ``+carriers=16``. Three
runs are in the short set (``make ring``): both fibres of link 3 and the
eastbound fibre of link 4, each cut just ahead of a sum in slot 3 of the second
period, and the westbound fibre of link 5 at the start of slot 3, all at
20 ns per crossing over four periods. The set ``carriers16`` cuts the
eastbound, the westbound and both fibres of links 3, 4 and 5 at two instants
each (18 runs, about 21 s each)::

   python3 scripts/ring_runs.py carriers16 --workers 3

Result on 3234144. All three runs of the short set fail (link 3 both: one
block missing; link 4 east: one incomplete and one missing; link 5 west: three
incomplete and three missing), and 14 of the 18 runs of ``carriers16`` fail
with 59 blocks not complete. Every failing run counts ``align_overflow_e`` at
the head, and the incomplete finals lack the first node's bit (mask 8f, 9f or
bf)::

   ring: link3e_16_carriers_p0  FAIL  complete 62 incomplete 2 missing 0 repeated 0 wrong sums 0
   ring: link4e_16_carriers_p0  FAIL  complete 59 incomplete 3 missing 2 repeated 0 wrong sums 0
   ring: link5b_16_carriers_p0  FAIL  complete 56 incomplete 8 missing 0 repeated 0 wrong sums 0
     incomplete: carrier 15 ts 00010100, DFE start 4036.5 ns, mask bf at 6324.7 ns from the head
     node 7: align_overflow_e 8 drop 1 final_incomplete 8 (dfe_ready low for up to 54 cycles)
   RING FAIL: 14 of 18 runs failed, 59 blocks not complete

The four runs that pass are the westbound cuts of link 3 within slot 3 and
the cuts of both fibres of link 3 in slots 1 and 5. Link 3 loses the fewest
blocks of the three links, and link 5 the most. The same 18 cuts with the testbench's 10 carriers all pass, with every block
complete. ``make ring`` as a whole fails 5 of its 10 runs, the two earlier
failures included (link 6 at 26.7 ns, and the repair of link 5).


Ring coverage at 10 carriers (ring runs)
----------------------------------------

The set ``coverage10`` cuts one fibre of link 3 at 28 ns per crossing and one
fibre of link 6 at 20 ns, in the ring of eight RTL nodes with the testbench's
10 carriers, at four instants spread over the second period (16 runs)::

   python3 scripts/ring_runs.py coverage10 --workers 3

============================  ============================  ========================================
Cut                           Result on 3234144             Blocks not complete
============================  ============================  ========================================
link 3, either fibre, 28 ns   8 of 8 pass                   none
link 6, eastbound, 20 ns      4 of 4 fail                   2 each, final mask 80
link 6, westbound, 20 ns      1 of 4 fails (slot 13)        carriers 8 and 9 of ts 00010100, mask 80
============================  ============================  ========================================

A loss on link 3 at 28 ns was not seen. Besides these 8 runs, 132 more at 28 ns
passed: a cut in each of the 16 slots, at two phases for the eastbound fibre
(one waiting for a sum) and five for the westbound, the sweep's own instants,
DFE spreads of 0 and 200 ns, and cuts in the fourth period of six. So did 24
runs at 30, 32 and 36 ns.

The lost blocks on link 6 leave the head after FINAL_WAIT with its own bit
only. In the eastbound run with the cut in slot 2, the fibre from node 6 is
cut at 3005 ns just ahead of node 6's partial of carrier 0 (mask 7f). The head
declares its west receive port broken at 3151 ns (WATCHDOG and the
synchroniser), and node 6 learns it from the rfail flag of the head's next
idle header at 3185 ns, turns and replays its window oldest first. The
replayed block of carrier 0 leaves node 6 at 3261 ns, gains the bits of nodes
5 to 0 in six cut-through hops, and leaves node 0 with mask 7f at 4035 ns.
After the partner's crossing its last word reaches the head at about 4140 ns,
while the head issues the FINAL_WAIT final of carrier 0 (mask 80) at 4143 ns
and then drops the partial (``cnt_drop``). Carrier 1 follows 130 ns later in
the same way. The chain of seven crossings and six hops of 110 ns is the one
that the hand derivation binds on link 6.

In the westbound run the fibre into node 6 is cut at 3776 ns. Node 6 declares
the break by its own watchdog at 3928 ns and turns, so node 5's partial of
carrier 8 (mask 3f, sent at 3915 ns) reaches a turned node and is dropped
there. The replay starts with three older blocks (carriers 5 to 7) whose partials
had already passed to the head, and the block of carrier 8 leaves node 6 at 4257 ns,
node 0 at 5087 ns, and ends at the head a few ns after its FINAL_WAIT final
has been issued at 5185 ns. Carrier 9 follows in the same way.


Later runs on main
------------------

The RTL of main now sends a final past FINAL_WAIT ahead of the final replay
and the other finals oldest first, and FINAL_WAIT is 1960 cycles. There
``final_replay_due``, ``final_replay_queue`` and ``final_stall_due`` pass, and
they run as parts of ``finals``, ``dup_replay`` and ``head`` in the sign-off
bench. ``head_break_rate`` still fails in the same way.

The integration notes now also allow the MAC to hold ready low in at most 13
of any 46 ring cycles, and the stall pattern above broke that, with up to 39
low cycles in 46. Stalls of a fixed length now start at least 46 ring cycles
apart, and the parts use 7 and 50 starts per thousand ready cycles, which
hold ready low in 6.8% and 19.9% of the cycles. With this pattern the three
parts, run alone with FINAL_WAIT 2060 on the RTL of 3234144, still fail
(``final_replay_queue`` first at carrier 10 of ts 00300a00, six blocks lost
in all), and with FINAL_WAIT 1960 on that RTL only ``final_replay_due``
fails. On main all twelve runs of ``make bench`` pass.

The ring sets were run again on main (bfce5d3, FINAL_WAIT 1960 in the ring
testbench as well). ``make ring`` fails the same 5 of its 10 runs, link 6 at
26.7 ns now with 10 incomplete blocks. ``carriers16`` fails 13 of 18 runs
with 64 blocks not complete. In ``coverage10`` link 3 at 28 ns still passes
all 8 runs, link 6 eastbound loses 4 or 5 blocks at each instant, and link 6
westbound loses blocks at two of the four instants (slots 9.5 and 13), all
with final mask 80, because the replayed partials now miss a FINAL_WAIT that
expires 94 ns earlier.


Runs on dc37f59 and 4ae380a
---------------------------

In dc37f59 a MERGE that fills the mask sends the final on the final port from
either direction, through a register stage into the other port's packet
buffer, and the two combiners take that port in turn. ``head_break_rate`` now
runs as a part of ``break`` (``head_break_rate_cases``) and passes, and
``tests/misses.txt`` lists no run. ``carriers16`` passes 18 of 18 runs, each
with 64 of 64 blocks complete.

A 16-carrier sweep of dc37f59 (``scripts/ring_runs.py sweep --carriers 16
--latencies 12,20``, 96 runs) still lost one or two blocks on every cut of
link 1, with finals of mask fc after the head's west align bank overflowed.
The two new fixed runs ``link1_east_16_carriers_l20`` and
``link6_both_16_carriers_l12`` of ``make ring`` fail on dc37f59. 64caeda lets
a cross MERGE's final wait only for a running final that was issued past
FINAL_WAIT, and ``link1_east_16_carriers_l20`` passes there. The link 6 run
still fails with four finals of mask 80: node 6's replay of the blocks in
flight ends at the head 3.8 to 81.9 ns after their FINAL_WAIT, which is the
coverage limit of the hand derivation (4.4 ns), not a fault.

===========================  ====================  ====================
Run                          dc37f59               4ae380a (64caeda)
===========================  ====================  ====================
link1_east_16_carriers_l20   62 / 2 / 0, FAIL      64 / 0 / 0, pass
link6_both_16_carriers_l12   60 / 4 / 0, FAIL      60 / 4 / 0, FAIL
``make ring``, 12 runs       4 fail                3 fail
===========================  ====================  ====================

(complete / incomplete / missing blocks). A weakness remains: the folded parts
``final_replay_queue`` and ``final_stall_due`` also pass on the aligner of
3234144 when FINAL_WAIT is 1960, so only ``final_replay_due`` still catches
the old order there, and no part checks oldest-first order on its own.



A MERGE under an issued final
-----------------------------

On 926bfe1 a head final that the final port's direction had issued could
still wait tens of cycles in its combiner for the stream in progress and for
packet-buffer room. In that window the other direction claimed a plain MERGE
of the same block (``merge_send`` was off because of the pending final, but
``due_blocked`` did not look at it), started it at once and wrote the merged
words back before the final read the history. The final then carried the
reverse partial's samples under a mask without the reverse bits. When the
claim fell in the very cycle of the final's issue, the MERGE sent a second
final with the full mask instead.

The bench part ``taken_fill_cases`` (finals run) sweeps the end of the
reverse partial from 10 ns before to 150 ns after the block's FINAL_WAIT, with
the final port stalled 13 ring cycles in every 46 and two finals ahead of the
block's final. On 926bfe1 the finals run fails::

  BENCH FAIL at 186521.0 ns: west tx: packet 1616 (ptype 1 final 1 rfail 0
  carrier 0 mask f8 length 32 ts 003f0500 check 42) payload word 0 sample 0:
  expected I 119 Q 4804, seen I -1192 Q 6184

A second part, ``taken_fill_tie_cases`` (ports run), sweeps the same end 0
to 30 ns after the expiry in steps of 1 ns and accepts either final, exactly
once. At that run's clock phase the claim meets the issue, and on 926bfe1 the
ports run fails with two finals of one block::

  BENCH FAIL at 96109.5 ns: west tx: final carrier 0 ts 003f4e00 mask ff
  after a final of the same ts with mask f8

In 679b8a3 a partial waits while the other direction holds an issued final of
its block and is dropped once that final has left, and a claim made in the
issue cycle is withdrawn. The finals run passes there (b90795b), ``make
bench`` passes 19 of 19 items, ``make xcheck`` and ``make mutant-proofs``
pass, and ``make ring`` on 679b8a3 fails the same 3 runs of 12 as on 4ae380a
(whose RTL is that of 926bfe1), with the same block counts.

================================  ==========  ==========
Run                               926bfe1     b90795b
================================  ==========  ==========
finals (with ``taken_fill``)      FAIL        pass
ports (with the 1 ns sweep)       FAIL        pass (b1c03c5)
``make bench``                    19 of 19    19 of 19
``make ring``, 12 runs            3 fail      3 fail
================================  ==========  ==========

The tries that accept either final do not read ``cnt_drop``, whose count
depends on which final leaves, so a MERGE that starts after the final has
left is seen only if its sum reaches a port.
