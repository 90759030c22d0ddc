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

=========================================  =============================  ==========  ========
Fault                                      Bench part (run)               Case        Fix
=========================================  =============================  ==========  ========
First node serves live blocks in carrier   ``live_bursts`` (first),       ff02c03     42443ab
order, and loses an older pending block    ``live_turn`` (replay),
                                           ``live_backlog`` (break)
Head's FINAL_WAIT final starved by         ``final_starved_cases``        fa2b6d4     7bb5587
merges; a killed final recorded as left    (replay_pair)
Final lost at a change of the final port   ``final_port_cases``           47ca43a     4e9bfd2
                                           (head)
Final sent twice at a change of the final  ``final_port_cases``           never seen  7bb5587
port                                       (head)                         at the
                                                                          ports
Head slower than one block per 130.2 ns    ``head_rate_cases``            a8809f5     276c13e
                                           (gated)
Held reverse partial blocks the partials   ``held_reverse_cases``,        77e2d1d,    b26e888
behind it                                  ``held_plain_cases``           e7ffee3
                                           (gated)
Head counters (``cnt_final_lost``,         ``head_counters_cases``        5290abf     7bb5587,
``cnt_drop``)                              (first)                                    a7c944c,
                                                                                      75d3363
Bad end in the issue cycle stops a         ``bad_end_cases``              ac370f1     ec6728c
direction                                  (resets)
Break with a packet in progress hangs the  ``cut_break_cases``            3c8f078     004be72
node                                       (replay)
Enable toggled in service trips the table  ``enable_toggle_cases``        eece7cd     f890617
                                           (gated)
Align slots held LOCAL_WAIT plus 73        ``align_hold_cases``           8cb5f0c     940af57
cycles                                     (gated)
First node drops finals                    ``first_finals_part``          1a8c288     b05654d
                                           (first)
Stream counters (``cnt_late_local``,       ``late_count_cases``           0755182,    45b9a18
``cnt_missing_local``, ``cnt_drop``,       (races),                       c60f318,
``cnt_replay``)                            ``turn_drop_cases``,           c0f8ce0,
                                           ``replay_count_cases``         d57c277
                                           (replay)
Turn on a slot rewritten in the turn       ``turn_rewrite_cases``         29a5479     142379f
cycle                                      (gated)
Backlog block sent twice (late live        ``backlog_late_cases``         be79193     42443ab
request, busy combiner)                    (replay_pair)
Idle packet spacing                        ``idle_hold_cases``            f92d205     8abaee2
                                           (ports)
Held register frame glued to the response  ``reg_held_cases``             3c0a4f0     4fa7506
                                           (ports)
Register answer lost in a core reset       ``reg_reset_cases``            a187d5b     f3c2084
                                           (ports)
Head final dropped behind a MERGE of its   ``final_reverse_merge_cases``  62644ac     1840c92
slot in the other direction (found on the  (finals)
ring of RTL nodes)
=========================================  =============================  ==========  ========

The last row was found after the others, on the ring of RTL nodes, and its case was recorded
failing on bae71a1, whose RTL behaves as that of cf02000 (runs/ring_rtl.rst, *The held
final*). scripts/repair_parts.py was not run for it.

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

Each part on both RTLs
----------------------

A run of the bench stops at its first failure, so the bench of 36ba3fa shows only one part of
each run failing on 3cb6252. To see every part on its own, ``scripts/repair_parts.py`` writes each
part as a script of its own, with the arguments and the ``free_live_order`` setting that its run
gives it, and runs it on one RTL. Its expected packets, stimulus and register checks were compared
with the same part inside its run and are identical, so only the start time differs. Because
``restart_core`` leaves the clocks running, a part meets the ring clocks at another phase in its run
than alone. Each part was therefore started at eight delays (0 to 77 core cycles, which moves its
start by whole ``reg_clk`` periods because configuration waits for the register ring)::

   scripts/repair_parts.py --delays 0,11,22,33,44,55,66,77
   scripts/repair_parts.py --rtl 3cb6252 --delays 0,11,22,33,44,55,66,77

``--rtl`` takes any commit and simulates its ``rtl/`` with the current testbench. You list the parts
with ``--list`` and run some of them by name. ``head_counters_cases`` is run as its three parts and
``first_finals_part`` with each argument, as the first run separates them by core resets.

Two parts passed on 3cb6252. ``live_bursts`` passed because the first run sets ``free_live_order``
for its own blocks and the flag stayed set after ``restart_core``. Every live block of a burst
could then leave in any order, and the oldest-first rule was not checked. ``live_turn`` inherits the
same flag from ``replay_count_cases`` and still failed, but only on a block of the next timestamp.
Both parts now clear the flag after ``start``. The parts that follow them in their runs
(``head_counters_cases`` and ``cut_break_cases``) then also run with strict order and still pass on
the current RTL. This changed ``first.hex`` and ``replay.hex`` only.

``final_port`` still passes on 3cb6252 at every delay, for the reason given in the record of the
repair cases at the head (the model now starts each final about 68 cycles earlier). Its fault is
caught in the same run by ``final_port_sweep_cases`` (lost final) and
``final_port_repeat_cases`` (third copy). No part was changed for this.

The first failing line below is that of the start without delay. At the other delays a part fails
in the same way, often at another try of its sweep, with two exceptions. At five delays
``turn_drop`` fails because the block is never replayed (``west tx: expected packet 3 never came
... carrier 1 mask 08 ... ts 000e0100``), the second fault named in the record of that case. At
three delays ``head_rate`` fails on a final with the own bit alone (``unexpected sum packet ...
final 1 ... mask 80 ... ts 000f0700``) rather than on a final that never leaves.

========================  ===========  ===========  ====================================================  ===========
Part                      Run          3cb6252      First failing line on 3cb6252                         Current
========================  ===========  ===========  ====================================================  ===========
first_finals              first        8 of 8 fail  30562.7 ns east tx: expected packet 0 never came ...  8 of 8 pass
                                                    final 1 ... carrier 0 mask ff ... ts 000b0000
first_finals_mixed        first        8 of 8 fail  30562.7 ns east tx: expected packet 0 never came ...  8 of 8 pass
                                                    final 1 ... carrier 0 mask ff ... ts 000b1000
live_bursts               first        8 of 8 fail  3652.5 ns east tx: packet ... carrier 12 mask 01 ...  8 of 8 pass
                                                    ts 00080000 ... arrived before expected packet 11
                                                    (... carrier 11 ...)
counters_same_stamp       first        8 of 8 fail  8172.3 ns register 1f reads 00000000, expected        8 of 8 pass
                                                    00000004
counters_final_in_flight  first        8 of 8 fail  78222.3 ns register 1f reads 12 (reply 82) with 22    8 of 8 pass
                                                    packets of choices 1 to 32 seen, expected 32
                                                    together
counters_bad_repeat       first        8 of 8 fail  8172.3 ns register 19 reads 00000003, expected        8 of 8 pass
                                                    00000006
final_port                head         0 of 8 fail  passes                                                8 of 8 pass
final_port_sweep          head         8 of 8 fail  54763.6 ns east tx: expected packet 51 never came     8 of 8 pass
                                                    ... final 1 ... carrier 2 mask ff ... ts 000e1100
final_port_repeat         head         8 of 8 fail  15927.7 ns west tx: unexpected sum packet ... final   8 of 8 pass
                                                    1 ... carrier 9 mask ff ... ts 000d0500
turn_drop                 replay       8 of 8 fail  6012.3 ns register 19 reads 2 with 1 of its packets   8 of 8 pass
                                                    sent, expected 2 together
replay_count_turn         replay       8 of 8 fail  8082.3 ns register 1e reads 16 with 12 of its         8 of 8 pass
                                                    packets sent, expected the same
replay_count_backlog      replay       8 of 8 fail  8082.3 ns register 1e reads 16 with 12 of its         8 of 8 pass
                                                    packets sent, expected the same
replay_count_finals       replay       8 of 8 fail  8082.3 ns register 1e reads 16 with 12 of its         8 of 8 pass
                                                    packets sent, expected the same
live_turn                 replay       8 of 8 fail  8378.3 ns west tx: packet ... carrier 4 mask 08 ...   8 of 8 pass
                                                    ts 00090200 ... arrived before expected packet 17
                                                    (... carrier 2 ...)
cut_break                 replay       8 of 8 fail  3794.8 ns east tx: expected packet 2 never came ...   8 of 8 pass
                                                    carrier 2 mask 08 ... ts 00090000
live_backlog              break        8 of 8 fail  9353.6 ns east tx: packet ... carrier 0 mask 08 ...   8 of 8 pass
                                                    ts 000a0300 ... arrived before expected packet 30
                                                    (... carrier 14 ... ts 000a0200 ...)
enable_toggle             gated        8 of 8 fail  10677.0 ns ts_aligner.sv:1146: Assertion failed in    8 of 8 pass
                                                    bingol_urc_tb.dut.u_align_e
align_hold                gated        8 of 8 fail  4336.0 ns east tx: packet ... carrier 10 mask 07 ...  8 of 8 pass
                                                    arrived before expected packet 9 (... carrier 9 ...)
turn_rewrite              gated        8 of 8 fail  20968.0 ns ts_aligner.sv:1145: Assertion failed in    8 of 8 pass
                                                    bingol_urc_tb.dut.u_align_w
head_rate                 gated        8 of 8 fail  45416.2 ns east tx: expected packet 70 never came     8 of 8 pass
                                                    ... final 1 ... carrier 6 mask ff ... ts 000f0400
held_reverse              gated        8 of 8 fail  4666.3 ns east tx: unexpected sum packet ... final 1  8 of 8 pass
                                                    ... carrier 0 mask 80 ... ts 00100000
held_plain                gated        8 of 8 fail  4607.4 ns west tx: unexpected sum packet ... final 1  8 of 8 pass
                                                    ... carrier 0 mask f0 ... ts 00140000
late_count                races        8 of 8 fail  6332.3 ns register 17 reads 00000011, expected        8 of 8 pass
                                                    00000010
missing_count             races        8 of 8 fail  6772.3 ns register 18 reads 00000011, expected        8 of 8 pass
                                                    00000010
bad_end                   resets       8 of 8 fail  88435.4 ns east tx: expected packet 44 never came     8 of 8 pass
                                                    ... carrier 12 mask 0f ... ts 00080500
idle_hold                 ports        8 of 8 fail  12297.6 ns east tx: idle header presented 0 ring      8 of 8 pass
                                                    cycles after the last word moved, IDLE_INTERVAL is 8
reg_held                  ports        8 of 8 fail  987.3 ns register ring: valid stays 1 after the       8 of 8 pass
                                                    seventh byte of a frame
reg_reset                 ports        8 of 8 fail  5622.3 ns register ring: read of 00 with a core       8 of 8 pass
                                                    reset 39 ns after it answered 82 00000000
backlog_late              replay_pair  8 of 8 fail  21680.0 ns east tx: block carrier 9 ts 000c0b00 mask  8 of 8 pass
                                                    08 sent again, first sent at 21595.5 ns
final_starved             replay_pair  8 of 8 fail  9297.3 ns east tx: packet ... carrier 4 mask 80 ...   8 of 8 pass
                                                    ts 000c0300 ... arrived before expected packet 8
                                                    (... ts 000c0200 ...)
========================  ===========  ===========  ====================================================  ===========

In all, 232 of the 240 runs fail on 3cb6252 and all 240 pass on the current RTL. ``make bench``
passes with 19 of 19 items after the change, and the twelve runs simulate in 25.1 s. Mutants,
coverage and the faults check were not run again after ``first.hex`` and ``replay.hex`` changed.
Each run of a part alone starts from the bench's own reset rather than after ``restart_core``, so a
part that depends on the state that a core reset leaves outside the core would not be seen here.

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
