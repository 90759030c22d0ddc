Repair cases of the head's final rate
====================================

Two faults kept the head from its rate at 16 carriers. Finals of blocks that
the DFE sends back to back queued one packet time apart on the final port and
waited past the next blocks of their slots, and a block whose partial did not
fill the mask took a MERGE and a final of about 72 cycles each, more than the
139 cycles between blocks. Each has a bench part written from the
specification before its fix, listed in ``tests/misses.txt`` while it failed,
and now run in the sign-off bench as parts of the ``workload`` run
(``burst_final_parts`` and ``short_mask_parts`` in ``model/gen_cases.py``).

=====================  =========================================  ==========================================
Part                   Rule                                       First failure on 6fde609
=====================  =========================================  ==========================================
``burst_finals``       every block of a back-to-back burst gets   carrier 9 of ts 00500000 not sent by
                       one final before its next block, on        cycle 3130, where its window closed
                       either final port; spread blocks keep
                       their finals at FINAL_WAIT
``short_mask``         every partial with mask 7d merges and its  carrier 14 of ts 00540100 leaves with
                       final leaves at FINAL_WAIT with mask fd,   mask 80 in the second period
                       in either working direction
=====================  =========================================  ==========================================


Finals of a burst (``burst_finals``)
------------------------------------

Head node 7 of a ring of eight, registers as the integration notes give them,
MAC ready throughout. The DFE sends each period's 16 blocks back to back, one
every 64 cycles, one block per carrier every 2224 cycles, for four periods.
No partial arrives, so every final is incomplete with mask 80. Each header
must reach the pins within 130 cycles of the next block of its carrier, and
``cnt_final_lost`` must stay 0. The part runs with the final port east and
west, then spreads the blocks evenly (one every 139 cycles) and requires every
header no sooner than FINAL_WAIT + 136 cycles after its block's first beat.

On 6fde609 the finals of burst 0 left one per 84.5 ns from carrier 0's header
at cycle 2316, 92 cycles after its FINAL_WAIT. Carrier 8's header left 98
cycles after its next block began, and carriers 9, 12 and 15 got no final,
on both final ports::

  BENCH FAIL at 5252.1 ns: east tx: packet 9 carrier 9 ts 00500000
  mask 80 final 1 not sent by cycle 3130, where its window closed

The head now counts, for each block that still owes a final, the owed finals
of older blocks, and sends the oldest owed final as soon as any owed block's
age plus 90 cycles for each older one reaches FINAL_WAIT (98ff243). Blocks
spread 90 cycles or more apart never trigger it.

Final after a short partial (``short_mask``)
--------------------------------------------

Head node 7, registers as the integration notes give them except WATCHDOG
300, because the bench's neighbour sends its idle packet after 24 quiet ring
cycles. The DFE spreads 16 carriers evenly for four periods. Every block's
working partial arrives good with mask 7d, 100 to 600 ns after completion, so
each block takes a MERGE and, at FINAL_WAIT, a final in the working direction.
Every final must leave once with mask fd and the sum of the head's block and
the partial, and no counter may record a loss. The part runs eastbound and
westbound.

On 6fde609 the headers left 103 to 195 cycles after FINAL_WAIT and slipped
further each block, until the align bank filled in the second period and a
header was dropped::

  BENCH FAIL at 8503.7 ns: east tx: unexpected sum packet ptype 1
  final 1 rfail 0 carrier 14 mask 80 length 32 ts 00540100 check b5

The combiner now holds two streams, so the next one is taken, checked and
reads while the words of the one before drain through the adder and its
write-backs or packet end (ddac75f to ee6f8e6). Consecutive streams of one
direction measured in a trace of this case:

===========================  ===========  ===========
Streams, first sum to next   6fde609      ee6f8e6
===========================  ===========  ===========
Final, then MERGE            76 cycles    64 cycles
MERGE, then final            70 cycles    64 cycles
One block (MERGE and final)  146 cycles   128 cycles
MERGE, then MERGE            83 to 84     66 cycles
===========================  ===========  ===========

A MERGE that reads the align bank while an arriving packet writes it still
loses cycles: 14 of 192 streams in the trace took more than 66 cycles, up to
120.

Merged run
----------

Run together in ``workload``, the west part of ``short_mask`` failed once more
on the merged RTL: carrier 10's final of ts 00550400 left before carrier 9's,
which never came. A MERGE drained in the combiner's older slot ended in the
cycle in which a final started, and the aligner named the MERGE's carrier in
the final's sent record, so carrier 9's slot counted as sent. The record now
names the final's own carrier (c78b284).

On c78b284, ``make bench``: 12 runs, 19 of 19 items pass, and
``scripts/bench_run.sh workload`` on 6fde609's RTL with the bench of c78b284
fails at 17252.3 ns in the burst part (carrier 9 of ts 00500000 not sent by
cycle 3130). ``make
coverage``: lines 98.9%, branches 98.3%. ``make xcheck`` passes.
``python3 scripts/ring_runs.py short``: 3 of 12 runs fail with the same block
counts as on 679b8a3 (link 6 at 26.7 ns, 10 incomplete; a repair of link 5, 1
incomplete; link 6 with 16 carriers at 12 ns, 4 incomplete).
