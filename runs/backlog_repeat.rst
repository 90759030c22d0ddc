Backlog against a live block
============================

A member that becomes first because its working receive port broke sends two
kinds of block on its working transmit port. Blocks that complete while it is
first leave live, issued by the aligner when its slot scan finds them. Blocks
that completed before the break and were never sent leave in the backlog,
which ``replay_seq`` offers with kind ``REPLAY_UNSENT``. Both go through the
combiner of the working direction. The sequencer reads each slot's sent bit
for that direction once, during its scan, and the release RTL does not read it
again when it loads the chosen slot.

Exactly one block can belong to both kinds: the block whose completion falls
in the cycle in which the break is declared (the cycle in which
``first_by_break_next`` rises, called D below). Its completion time equals the
replay time, so its age is 0 and it is in the backlog, and its ``done_valid``
arrives one cycle later, when the role is already FIRST, so it is also live. A
block that completes one cycle earlier is backlog only, and one a cycle later
is live only. *Bingol-URC specification*, First, turned and reverse nodes,
now states that such a block leaves the working transmit port once.

Window
------

The cycles below are counted from D for a block of carrier c. They come from
the RTL and were confirmed with a probe build of the bench (the bench with
``$display`` lines on internal signals added, built outside the bench's own
files, logs ``build/h1/diag/final_a.log`` and ``final_b.log``).

==========  ===============================================================
Cycle       Event
==========  ===============================================================
D           break declared, completion of the edge block
D + 1       role FIRST, replay request, ``done_valid`` of the edge block
D + 3 + c   sequencer reads the sent bit of slot c
D + 21      sequencer loads the oldest eligible slot (``SEQ_LOAD``)
D + 22      offer to the aligner, which takes it once the combiner is free
I           live request issued, D + 3 to D + 18 depending on where the
            aligner's slot scan stands
I + 5       sent bit of the slot set in ``local_history``
==========  ===============================================================

The block leaves twice on the release RTL when I + 5 is later than the read
at D + 3 + c and the live stream is issued before the offer is taken. The
sequencer must also load this block first, so it is the only unsent block of
the window. The fix in ``eco/replay_unsent_load.patch`` reads the sent bit
again at the load, which catches every live request issued at D + 16 or
earlier.

The case
--------

The case is the second part of the ``break`` run, after a core reset, because
the design check allows twelve runs and the bench already has twelve. Member
node 3 works eastbound with WATCHDOG 300 and REPLAY_WINDOW 800. Each of 24
tries sends two blocks (carriers 5 and 6) that are combined with partials
before the break, lets the west receive port fall silent, offers the edge
block (carrier 0, no partial) 240 to 247 cycles after the silence, sends one
live block (carrier 9) after the declaration and brings the link back. The
declaration moves by up to four cycles with the phase of the west receive
clock, so three rounds step the edge block over the same eight starts.
Carrier 0 is read first by the sequencer, at D + 3, so every live request
comes after the read. The tries are 2208 cycles apart, a multiple of the
aligner's 16-cycle slot scan, which keeps the live request at the same place
against every declaration.

The testbench judges the run by the rule alone. While the script has the
check on for a port, a non-final sum whose carrier and timestamp have already
left that port fails the run, naming the block. The head's overlap count is
not used. The check is on for the east port in the backlog part, in part R4
of ``break``, and in the ``first`` and ``replay_pair`` runs, where the node is
first in the east direction. With the check on for both ports in every run
(``build/h1/run_allon``), only ``races`` failed, where a member passes two
partials of one timestamp, which are not its own blocks.

In the probe build, tries 3 and 4 (edge block offered 243 and 244 cycles after
the silence) complete in the declaration cycle. Their live requests are issued
at D + 9 and D + 8 and the load is at D + 21, inside the window. The other
tries complete between four cycles earlier and five cycles later and send the
block once on both RTLs.

Results
-------

Each run is ``signoff run signoff/bingol_urc.toml --only lock,design,bench``
on a copy of the repository with the patches named.

.. list-table::
   :header-rows: 1
   :widths: 26 38 22 14

   * - Run
     - Patches
     - ``break``
     - Other 11 runs
   * - ``build/h1/h1_bench_a``
     - ``eco/backlog_case.patch``
     - FAIL at try 3
     - pass
   * - ``build/h1/h1_bench_b``
     - the same and the fix
     - pass, 104 blocks checked on east tx
     - pass
   * - ``build/h1/h1_bench_c``
     - the same, the fix and the planted fault
     - FAIL at try 3
     - pass

The failing lines of ``build/h1/h1_bench_a`` (the same in ``h1_bench_c``)::

   19412.3 ns: backlog try 3: sob 243
     20082.6 ns east tx: packet 32 ts 00050300 carrier 5 mask 0f final 0 as expected
     20208.0 ns east tx: packet 33 ts 00050300 carrier 6 mask 0f final 0 as expected
     20730.3 ns east tx: packet 34 ts 00050300 carrier 0 mask 08 final 0 as expected
   BENCH FAIL at 20732.8 ns: east tx: block carrier 0 ts 00050300 mask 08 sent again, first sent at 20648.3 ns

The first copy is the live stream and the second the backlog's. With the fix,
the load of tries 3 and 4 finds the slot sent, the sequencer rescans and finds
nothing, and the block leaves once.

The planted fault ``eco/faults/replay_unsent_stale.patch`` applies to the
fixed ``replay_seq`` and removes the new term of ``load_stale``. It is the
planted fault of the ECO's configuration (signoff/bingol_urc_eco.toml), which
``make eco-bench`` runs on a patched copy in build/eco/src, and ``make
eco-bench-base`` runs the case on the RTL of release 1.3 and expects the
``break`` run to fail on a block sent twice.

Not covered by the fix
----------------------

Two orders still repeat the block with the fix in place. Neither is part of
the case, because both fail the ``break`` run with the fix.

* A live request issued at D + 17 or D + 18 sets the sent bit after the load.
  With the backlog part started nine cycles earlier (``build/h1/h1_bench_r1``),
  try 19 issues it at D + 18 and the block leaves twice.
* When the combiner is busy at the declaration, the live request and the
  offer both wait, and the offer goes first. The live request is never
  withdrawn and sends the block again. With the east transmit port held off
  over the break and a third combined block waiting for room
  (``build/h1/h1_bench_r2``), try 3 offers the block at D + 267 and issues the
  live request at D + 355.

Both variants are kept as tests, as eco/misses/backlog_late_send.patch and
eco/misses/backlog_held_offer.patch (the case's script with the part started
nine cycles earlier, and with the east transmit port held off over the
break). ``make eco-bench-misses`` applies each to the patched copy and fails
while either repeats a block. They are known misses of the fix and are not
run in CI.

Closing both needs the live request to be dropped when its slot has been sent
or offered, and the load to see a send that has been issued but not yet
recorded in the slot table.

Not checked: the westbound working direction, a break by rfail or a stopped
clock in this part, and gate-level runs. From its ports the bench cannot tell
a try that completes in the declaration cycle from one that does not once the
fix is in, so after a change of RTL timing you should confirm the hit again
with a probe build.
