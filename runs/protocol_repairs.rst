Repairs of the ring protocol, the ports and the shift constraints
=================================================================

Faults found at the ports of ``bingol_urc`` with the backlog fix in the RTL (commit 3cb6252)
were each given a bench case first, written from the specification by someone other than the
RTL's author, and then mended at their cause. The cases and their failing runs on 3cb6252 are
recorded in runs/repair_cases_head.rst and runs/repair_cases_streams.rst, where each was still a
run of its own. Once its fix passed, each case moved into one of the bench's twelve runs (the
design check allows no more), after a core restart. The shift-mode constraints are in
runs/shift_constraints.rst and the ring of eight RTL nodes in runs/ring_rtl.rst.

Faults, cases and fixes
-----------------------

=========================================  ========================  ==========  ========
Fault                                      Bench part (run)          Case        Fix
=========================================  ========================  ==========  ========
First node serves live blocks in carrier   ``live_bursts`` (first),  ff02c03     42443ab
order, and loses an older pending block    ``live_turn`` (replay),
                                           ``live_backlog`` (break)
Head's FINAL_WAIT final starved by         ``final_starved_cases``   fa2b6d4     7bb5587
merges; a killed final recorded as left    (replay_pair)
Final lost at a change of the final port   ``final_port_cases``      47ca43a     4e9bfd2
                                           (head)
Final sent twice at a change of the final  ``final_port_cases``      never seen  7bb5587
port                                       (head)                    at the
                                                                     ports
Head slower than one block per 130.2 ns    ``head_rate_cases``       a8809f5     276c13e
                                           (gated)
Held reverse partial blocks the partials   ``held_reverse_cases``,   77e2d1d,    b26e888
behind it                                  ``held_plain_cases``      e7ffee3
                                           (gated)
Head counters (``cnt_final_lost``,         ``head_counters_cases``   5290abf     7bb5587,
``cnt_drop``)                              (first)                               a7c944c,
                                                                                 75d3363
Bad end in the issue cycle stops a         ``bad_end_cases``         ac370f1     ec6728c
direction                                  (resets)
Break with a packet in progress hangs the  ``cut_break_cases``       3c8f078     004be72
node                                       (replay)
Enable toggled in service trips the table  ``enable_toggle_cases``   eece7cd     f890617
                                           (gated)
Align slots held LOCAL_WAIT plus 73        ``align_hold_cases``      8cb5f0c     940af57
cycles                                     (gated)
First node drops finals                    ``first_finals_part``     1a8c288     b05654d
                                           (first)
Stream counters (``cnt_late_local``,       ``late_count_cases``      0755182,    45b9a18
``cnt_missing_local``, ``cnt_drop``,       (races),                  c60f318,
``cnt_replay``)                            ``turn_drop_cases``,      c0f8ce0,
                                           ``replay_count_cases``    d57c277
                                           (replay)
Turn on a slot rewritten in the turn       ``turn_rewrite_cases``    29a5479     142379f
cycle                                      (gated)
Backlog block sent twice (late live        ``backlog_late_cases``    be79193     42443ab
request, busy combiner)                    (replay_pair)
Idle packet spacing                        ``idle_hold_cases``       f92d205     8abaee2
                                           (ports)
Held register frame glued to the response  ``reg_held_cases``        3c0a4f0     4fa7506
                                           (ports)
Register answer lost in a core reset       ``reg_reset_cases``       a187d5b     f3c2084
                                           (ports)
=========================================  ========================  ==========  ========

The bench of 36ba3fa on the RTL of 3cb6252
------------------------------------------

The bench with every case folded in was run on a copy of 36ba3fa whose rtl/ was taken from
3cb6252 (``scripts/bench_run.sh`` with the twelve runs). Nine runs fail, each at its first
failure; the workload, head and dup_replay runs pass::

   resets FAILS   east tx: expected packet 95 never came: ... carrier 4 mask 0f ... ts 00080200
   first FAILS    east tx: expected packet 45 never came: ... final 1 ... carrier 0 mask ff ... ts 000b0000
   replay FAILS   west tx: expected packet 163 never came: ... carrier 1 mask 08 ... ts 000e0100
   break FAILS    east tx: packet ... carrier 13 mask 08 ... ts 000a0200 arrived before expected packet 141 (... carrier 9 ...)
   gated FAILS    ts_aligner.sv:1146: Assertion failed in bingol_urc_tb.dut.u_align_e
   finals FAILS   east tx: packet ... carrier 7 mask 80 ... arrived before expected packet 7 (... carrier 2 mask ff ...)
   races FAILS    register 17 reads 00000011, expected 00000010 under mask ffffffff
   ports FAILS    east tx: idle header presented 0 ring cycles after the last word moved, IDLE_INTERVAL is 8
   replay_pair FAILS  east tx: block carrier 9 ts 000c0b00 mask 08 sent again, first sent at 42464.7 ns

The head run passing showed a weakness: after the repair the model starts a head's finals about
68 cycles earlier, so the final-port case no longer met the phase at which 3cb6252 loses a final.
Two parts were added to the head run (``final_port_sweep_cases``, rfail cleared at every offset
from -10 to +13 cycles of a final's start, and ``final_port_repeat_cases``, which gives the final
sent three times). On 3cb6252 the head run now fails (``expected packet 1136 never came ...
carrier 2 ... ts 000e1300``); on the current RTL it passes (runs/repair_cases_head.rst).

Planted faults
--------------

The faults check removed replay_seq's load check of an unsent replay (the backlog fix) and
expected the bench to fail. At 8536979 it no longer did (``fail replay_unsent_stale: no item of
bench went from pass to fail``). A first node now forms no live request while the replay of its
direction runs, and its live pick skips a slot already sent, so no bench case reaches the load
check any more. The planted fault of the backlog fix is now ``live_during_replay``, which removes
the hold of live requests during the replay; replay_pair catches it (``block carrier 0 ts
000c2200 mask 08 sent again``). The faults check passed 2 of 2 on 97bbb52. Whether the load
check can still act at all has not been shown either way.

What was run
------------

``make bench`` (lock, design and bench, 19 of 19 items) and ``make xcheck`` on 8536979 and later
commits; ``signoff run --only mutants,coverage`` on 36ba3fa (mutants 28 of 30 and 20 of 20; 98.6%
of lines and 98.0% of branches), ``make mutant-proofs`` and ``make mutant-proofs-bad``
(runs/mutants_repairs.rst); ``signoff run --only faults`` on 97bbb52 (2 of 2). Gate-level simulation, equivalence and timing are judged by the
layout run of the repaired RTL.
