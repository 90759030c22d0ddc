Mutation check after the RTL repairs
====================================

The sign-off's mutation check draws 30 mutants over all modules and 20 more
in control logic, and counts a mutant as caught when a bench run fails or
hangs with it. After the repairs of the aligners, ``protection_ctrl``,
``replay_seq``, ``rx_unpack``, ``ring_tx``, ``reg_ring``, ``reg_file`` and the
combiner, it caught 27 of 30 and 20 of 20, with mutant 24 as a new survivor.
You run the check with::

   signoff run signoff/bingol_urc.toml --only mutants,coverage -j 3 --out build/signoff_mut

It takes about 9 minutes on 3 cores, and ``build/signoff_mut/mutants/mutants.csv``
lists every mutant with its verdict and the run that caught it.

Survivors
---------

======  ==========================================  ===============  ===============
Mutant  Line and change                             Before           After
======  ==========================================  ===============  ===============
2       ``rtl/replay_seq.sv:108``, ``take`` stuck   survives,        survives,
        at 1 as the condition that loads ``kind``   proof broken     proved
10      ``rtl/reg_ring.sv:247``, ``a_pos == 3'd0``  caught by        caught by
        stuck at 1 in the byte written to ``hold``  ``ports``,       ``ports``,
                                                    proof fails      proof removed
15      ``rtl/sram_64x256.sv:17``, ``we_in`` of     survives,        survives,
        ``u_tx_e.u_txbuf.u_sram`` stuck at 1        proved           proved
24      ``rtl/ts_aligner.sv:193``, ``entry_held``   survives         caught by
        inverted in the search of ``u_align_e``                      ``gated``
        for a waiting entry that is not held
======  ==========================================  ===============  ===============

Mutant 24
---------

The head node holds a reverse partial of a block that completed
before the current stretch of reverse sums began, until FINAL_WAIT -
LOCAL_WAIT cycles after completion. A partial that arrived behind it must
not wait for that hold (*Bingol-URC specification*, Streams). The aligner
therefore looks for the oldest waiting entry that is not held, and on every
second cycle it takes a held entry instead.

The search is unrolled over the eight table positions from ``head_ptr``.
Mutant 24 inverts the held bit at one position only, ``head_ptr + 7``, which
the search reaches last. That position is waiting only when the table is full,
so the mutant shows only when a plain partial waits there behind seven entries
that are not plain. Without another plain entry, ``found_plain`` stays at 0, the aligner takes held entries
in every cycle, and the plain partial waits for the first hold to end.

The gated run has a new last part, ``held_plain_cases`` in
``model/gen_cases.py``, after a core reset. Head node 7 is configured with
the west as working direction, so the east aligner (``u_align_e``) serves the
reverse partials, with LOCAL_WAIT 200 and FINAL_WAIT 2000. In each try a plain
block completes first and its working partial (mask 0x70) merges. Blocks that
complete 400 cycles later get no working partial, and their reverse partials
(mask 0x0F) reach a quiet west port ahead of the plain block's reverse
partial, so they are held for 1,800 cycles after completion. The plain block's
final is due 2,000 cycles after its own completion, and it must leave full
(mask 0xFF) on the west transmit port.

=====  ===========  ======================================  ===============================
Try    Held ahead   Plain final, RTL                        With mutant 24
=====  ===========  ======================================  ===============================
0      1            carrier 0, mask ff                      the same
1      7            carrier 8, mask ff                      carrier 8, mask f0 at FINAL_WAIT
=====  ===========  ======================================  ===============================

The reference model gives every expected final and the counters
``cnt_final_incomplete``, ``cnt_drop`` and ``cnt_overlap``. With mutant 24 the
gated run stops at::

   BENCH FAIL at 187504.0 ns: west tx: unexpected sum packet ptype 1 final 1 rfail 0 carrier 8 mask f0 length 32 ts 00140100 check e5

A copy of ``ts_aligner`` with the held bit inverted at every position of the
search fails already in try 0 (carrier 0, mask f0). The part adds
9 us to the gated run (189 us simulated in all), and ``make bench`` passes with
its 12 runs (19 of 19 items, 25.9 s of simulation under load).

Proofs
------

The check still counts mutants 2 and 15 as survivors, because its own proof
gives up after about a minute. ``make mutant-proofs`` proves both equivalent,
each with a sanity case in which a wrong mutant must fail to prove.

``protection_ctrl`` has new inputs (``sob_now``, ``sob_now_carrier``,
``sob_next``, ``sob_next_carrier``, ``east_align_busy``, ``west_align_busy``)
and a new output ``align_open``, so the mutant 2 pair did not elaborate. They
are now free inputs of the pair, ``align_open`` is compared with the other
outputs, and its register is among those that must match. The mutant 15 pair
elaborates unchanged. The combiner's new ``stream_ending`` output is left open
there, as the pair's other unused outputs are.

The mutant 10 proof no longer held after the ``reg_ring`` repair, and the
ports run now catches that mutant, so the proof and its swap are removed.
``make mutant-proofs-bad`` now requires every swapped proof to end as not
proved, not only the script to fail.

=================================  ==============  ==================================
Proof                              Induction       Result
=================================  ==============  ==================================
mutant 2                           length 1        proved in 10 to 17 s
mutant 2, wrong mutant             length 6        not proved in 149 to 192 s
mutant 15                          length 1        proved in 3 s
mutant 15, wrong watch model       length 3        not proved in 5 to 7 s
=================================  ==============  ==================================

``make mutant-proofs`` ends MUTANT PROOFS PASS in 174 s, and
``make mutant-proofs-bad`` reports both proofs not proved with their wrong
mutants in 359 s.

Figures
-------

=============================  ======================  ======================
Figure                         Before                  After
=============================  ======================  ======================
Mutants, all modules           27 of 30 (90.0%)        28 of 30 (93.3%)
Mutants, control logic         20 of 20 (100%)         20 of 20 (100%)
Lines covered                  98.6%                   98.6%
Branches covered               98.0%                   98.0%
=============================  ======================  ======================

Both columns come from the command above on this branch, before and after
the new part. The bench, coverage, mutation check and proofs were run on the
RTL. Gate-level simulation and the layout flow were not run, since no RTL
changed.


Survivors on run_overdue
------------------------

The mutation check of rel19b (dc37f59) left two control mutants alive in the
west aligner, both on ``run_overdue``: mutant 94 (``issue_request`` stuck at 0
in ``issue_request & final_overdue``) and mutant 111 (the issue OR above it
stuck at 1). Either leaves ``run_overdue`` at 0 once an overdue final has been
issued. A trace of each, emulated by a throwaway edit of one aligner, showed
that the port is never given to a cross stream while the final waits, because
the final's own command and ``final_overdue`` hold it. What the mutants change
is ``final_queued`` while the final runs: a reverse MERGE that fills another
block then becomes a cross MERGE and waits behind the final, instead of
merging at once and leaving its final to the final port's direction.

The part ``final_running_due_cases`` (head run) turns that delay into a wrong
mask. Block A has no partial, so its final starts just after FINAL_WAIT. Block
B's reverse partial ends 0 to 50 ns after A's expiry, and block C's reverse
partial follows it on the same port, with C's own FINAL_WAIT shortly after.
With the RTL, B merges at once and C merges before its expiry (mask fb). Under
either mutant, B waits about 70 ns behind A, C's partial misses its FINAL_WAIT
and C leaves with mask f8: the head run fails at 232601.0 ns on the west port's
final of ts 002c0100, which the bench expects with mask fb.

The sign-off mutation check on 946f853 (``signoff run signoff/bingol_urc.toml
--only mutants,coverage -j 3``, 7.4 min) catches both in the head run.

=============================  ======================  ======================
Figure                         dc37f59 (rel19b)        946f853
=============================  ======================  ======================
Mutants, all modules           28 of 30 (93.3%)        28 of 30 (93.3%)
Mutants, control logic         18 of 20 (90%)          20 of 20 (100%)
Lines covered                  98.8%                   98.8%
Branches covered               98.3%                   98.3%
=============================  ======================  ======================

The two survivors over all modules are still mutants 2 and 15, which ``make
mutant-proofs`` shows equivalent. The part covers the west final port only;
a copy for the east port made the head run end too close to the
testbench's 250 us watchdog and was not kept.

Survivors on 53ca2ee
--------------------

The mutation check on 53ca2ee catches 24 of 30 mutants over all modules.
Besides mutants 2, 15 and 27, it lists mutants 21, 28 and 29 as survivors.
Each of the three was applied by hand to a copy of ``rtl/`` under
``build/``, in the named aligner only (the change is gated on the
``DIRECTION`` parameter of ``ts_aligner``), and the bench was built against
that copy with ``-j 2``.

======  ===========================================  ==========================
Mutant  Line and change                              Hand copy
======  ===========================================  ==========================
21      ``rtl/ts_aligner.sv:1649``,                  caught by ``gated`` and
        ``entry_ts[i] == ready_ts`` stuck at 0 in    ``ports`` of 53ca2ee, and
        ``ready_next`` of ``u_align_e``              by the new part
28      ``rtl/ts_aligner.sv:1782``, bit 0 of         passes ``ports``,
        ``SLOT_COMPLETE`` inverted in the hold term  ``races`` and
        of ``final_started`` in ``u_align_e``        ``workload``, no part
29      ``rtl/ts_aligner.sv:780``,                   passes all 12 runs, no
        ``~claim_pending`` stuck at 0 in             part
        ``merge_moved`` of ``u_align_w``
======  ===========================================  ==========================

Mutant 21 takes away the rule that a due final does not leave while a partial
of its block waits in the align table with its packet ended good. The part
``due_backlog_cases`` (ports run) sets the east port as the final port. The
partial of carrier 8 waits for its late block, and the partials of carriers 1,
7, 2 and 3 queue behind it, all one member short. Carrier 7 reaches
FINAL_WAIT 200 cycles before carrier 8's block completes, about 800 cycles
after its partial ended. With the RTL, every final leaves with mask fd. With
the mutant, run as a part of its own, the final check fails::

   BENCH FAIL at 5966.7 ns: east tx: final carrier 7 ts 005a0000 mask 80 left at cycle 3890 without the partial of mask 7d that ended good at cycle 3077

The protocol model sends carrier 7's final with mask 80 in this part, so that
final is built in the generator from the specification's rule, and the other
four are checked against the model. Note that the hand copy of mutant 21 also
fails the ports and gated runs of 53ca2ee, before the new part is reached::

   ports: BENCH FAIL at 138106.3 ns: east tx: unexpected sum packet ptype 1 final 1 rfail 0 carrier 7 mask 80 length 32 ts 00560000 check 26
   gated: BENCH FAIL at 187560.3 ns: west tx: unexpected sum packet ptype 1 final 1 rfail 0 carrier 10 mask 80 length 32 ts 00140100 check b5

The sign-off's mutant therefore differs from the hand copy in some way that
was not found. The check was not run again on the new bench.

Mutant 29 was not caught. Blocks of 16 carriers at the head, with the west
port as the final port and every partial one member short, were tried evenly
spread 128 to 139 cycles apart (fixed lags, the swept lags of
``short_mask_cases``, and reverse partials beside the working ones), as a
train of partials at the link's rate, and as a backlog behind a late block
(``merge_backlog_cases`` with FINAL_WAIT margins of 440 to 600 cycles). The
mutant's finals leave at the same cycle as the RTL's, or up to 8 cycles
later. At a margin of 440 cycles the first final is 71 cycles later, and
both still meet a window on it of FINAL_WAIT plus 72 cycles to the header
plus two streams (132 cycles). Some of
these parts failed on the RTL and passed on the mutant: with swept lags 130
cycles apart, and with reverse partials 136 cycles apart, a final missed its
window before the next block of its carrier. Those parts were not added.

Mutant 28 was not caught either. Pairs of blocks 60 to 120 cycles apart at
an east final port, the older one with a partial one member short whose
MERGE sends its final early, give the same packets at the same cycles on the
mutant as on the RTL, and so do the ports and races runs. In one of these
pairs (60 cycles apart, the partial's header 40 cycles before the early send)
the RTL sends the older block's final with mask 80 where the model sends fd,
because the partial ends as the final is issued. That pair was not added.

Runs on 81fa00b
...............

All twelve runs pass on the unmodified RTL with the new ports run
(``scripts/bench_run.sh`` with every test of ``design.json``, 41.7 s in
total including an incremental build). ``tests/cases/ports.hex`` grows from
22172 to 22375 records, and the other eleven files are unchanged.
