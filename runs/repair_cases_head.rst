Repair cases at the ports
=========================

The runs below judge ``bingol_urc`` at its ports only: the sums on both
transmit ports, the counters read over the register ring and ``dfe_ready``.
Each run is written by its own function of ``model/gen_cases.py`` into
``tests/cases/NAME.hex``, and the reference model gives every expected packet
and counter. Every run fails on the RTL of commit 3cb6252 and is listed in
``tests/misses.txt``, so you run them with::

   scripts/bench_run.sh --misses
   scripts/bench_run.sh live_order

A run stops at its first failure. Where a run has several parts, each part
after the first was also run alone, to show that it fails by itself. You build
such a script from the part's function, for example::

   python3 -c 'import sys; sys.path.insert(0, "model"); import gen_cases as g
   s = g.Script("live_turn", "part"); g.live_turn(s); s.end(); s.write("build/part/tests/cases")'

and run ``build/bench_own/obj/bench +test=live_turn +period_ns=0.941`` from
``build/part``. On 3cb6252 the runs stop after 0.1 to 1.3 s of wall time in
Verilator, and a run that goes to its end takes at most about 2 s.

======================  ======================================  ==================================
Run                     Rule                                    First failure on 3cb6252
======================  ======================================  ==================================
``live_order``          live blocks once each, oldest first     carrier 12 before 11 in a burst
``first_finals``        a first node passes finals unchanged    no final leaves
``final_starved``       a FINAL_WAIT final before the next      A's final killed, try 1
                        block
``final_port``          no final lost at a final port change    final of carrier 2 on no port
``turn_rewrite``        replay within 8 cycles of the turn      assertion in ``ts_aligner``
``head_rate``           every final full at live rate           7 of 128 finals never leave
``held_reverse``        a held partial holds up no other        final with mask 80
``head_counters``       ``cnt_final_lost`` and ``cnt_drop``     same-stamp close not counted
======================  ======================================  ==================================


Live blocks oldest first (``live_order``)
-----------------------------------------

A first node sends LOCAL with its own bit for every block that completes, and
a turned node sends live blocks in the reverse direction as first after its
replay. A new first node sends its backlog ahead of live blocks. Every block
must leave once, and the oldest block that waits goes first, which keeps a
burst of 16 blocks within the 424 ns that the specification derives for the
16th block.

The run has three parts, separated by core resets.

=================  ===========================================================
Part               Case
=================  ===========================================================
``live_bursts``    First node 0, transmit always ready. Six bursts of 16
                   blocks back to back (one every 64 cycles), with the
                   carriers in ascending, descending and two mixed orders and
                   start offsets of 0 to 12 cycles against the slot scan.
``live_turn``      Member node 3 with REPLAY_WINDOW 4000 and WATCHDOG 150,
                   DFE at live rate (16 carriers, 139 cycles apart). The east
                   receive port falls silent three times, with the
                   declaration 30, 75 and 118 cycles after a completion and
                   breaks of 6.0, 7.0 and 8.0 us. The turn replays 16 blocks.
``live_backlog``   Member node 3, DFE at live rate, a partial 160 cycles after
                   each completion. The working port falls silent 1100, 1500
                   and 3000 cycles after the last partial, so that 11, 14 and
                   15 blocks make the backlog, and stays silent for about
                   5 us.
=================  ===========================================================

Blocks that are streamed when a break ends are optional. The repeat check is
on for the east port in the first and third parts.

Result on 3cb6252. In the first burst, carrier 12 leaves before carrier 11::

   3568.0 ns east tx: packet 10 ts 00080000 carrier 10 mask 01 final 0 as expected
   BENCH FAIL at 3652.5 ns: east tx: packet ... carrier 12 mask 01 length 32 ts 00080000 ...
     arrived before expected packet 11 (... carrier 11 mask 01 length 32 ts 00080000 ...)

Run alone, the turn part fails after the 16 replayed blocks and the first live
block, and the backlog part fails when a live block goes ahead of the last
backlog block::

   8293.8 ns west tx: packet 16 ts 00090200 carrier 1 mask 08 final 0 as expected
   BENCH FAIL at 8378.3 ns: west tx: packet ... carrier 4 mask 08 length 32 ts 00090200 ...
     arrived before expected packet 17 (... carrier 2 mask 08 length 32 ts 00090200 ...)

   9269.1 ns east tx: packet 29 ts 000a0200 carrier 13 mask 08 final 0 as expected
   BENCH FAIL at 9353.6 ns: east tx: packet ... carrier 0 mask 08 length 32 ts 000a0300 ...
     arrived before expected packet 30 (... carrier 14 mask 08 length 32 ts 000a0200 ...)

The run passed whole (491 of 493 packets, the other two optional) on a trial
copy of the RTL whose aligner offers a live block only when no older complete
block of another carrier is pending. That copy is not part of the repository.


Finals through a first node (``first_finals``)
----------------------------------------------

By the first row of the start rule, a final is dropped by the head and passed
unchanged by every other role. First node 0, with both links up, receives
finals (mask ff) on its working receive port in two parts, separated by a core
reset. In the first, 12 finals arrive 300 cycles apart. In the second, 12
finals arrive back to back while 12 own blocks complete back to back, and the
finals and live blocks may leave in any order between each other. Each final
must leave the east port unchanged, and ``cnt_drop`` must stay 0.

Result on 3cb6252. No final leaves, in either part::

   BENCH FAIL at 30562.7 ns: east tx: expected packet 0 never came: ptype 1 final 1 rfail 0
     carrier 0 mask ff length 32 ts 000b0000 check 74

The second part alone fails in the same way on the final of ts 000b1000, after
the 12 live blocks have left. The run passed on a trial copy of the RTL whose
aligner tests the final flag before the drop of the OFF and FIRST roles.


FINAL_WAIT final against merges (``final_starved``)
---------------------------------------------------

A final may wait for one MERGE or other stream of at most 70 cycles, which is
why FINAL_WAIT may be at most 2070 cycles, and the head sends exactly one
final per timestamp and carrier. A final that could not start before its slot
was rewritten has not left, so a later partial of that block must still leave
as its final.

Head node 7 works eastbound with FINAL_WAIT 2060 and LOCAL_WAIT 600. Each try
uses four carriers. Block A completes and gets no partial. Full partials (mask
7f) of three other complete blocks arrive back to back on the west port and
end between 212 cycles before and 98 cycles after A's FINAL_WAIT, in 11 steps
of 29 cycles. A's next block starts 2160 cycles after A completed, and a
partial of A arrives 300 cycles after that. The finals of one try may leave in
any order. A's final must leave with mask 80 and the late partial of A is
dropped. In the reference model A's final starts 2063 to 2130 cycles after A
completed, so a repaired RTL has at least 30 cycles in hand in every try.

Three more tries have one full partial that ends 30, 20 or 10 cycles before
A's FINAL_WAIT and A's next block 2100 cycles after completion. The MERGE then
still runs when the next block starts, A gets no final of its own, and the
late partial of A must leave as its final (mask 7f, ``cnt_late_local``).

To follow the rule, the reference model now puts a final whose FINAL_WAIT has
expired ahead of every waiting stream of its direction, and records a final
as left, and counts it in ``cnt_final_incomplete``, when its stream starts
rather than when it is queued. The hex files of the other runs are unchanged
by this.

Result on 3cb6252. In try 1, A's final (carrier 4, ts 000c0200) never leaves,
and the final of the next block comes first::

   BENCH FAIL at 9297.3 ns: east tx: packet ... carrier 4 mask 80 length 32 ts 000c0300 ...
     arrived before expected packet 7 (... carrier 4 mask 80 length 32 ts 000c0200 ...)

With every packet made optional, A's final left in tries 0, 2 and 3 and was
missing in tries 1 and 4. In try 4 the late partial of A left as the final,
which stopped that run. Run
alone, the three tries with a MERGE at the expiry fail on the late partial,
which is dropped because the final that never started was recorded as left::

   BENCH FAIL at 6701.5 ns: east tx: packet ... carrier 0 mask 80 length 32 ts 000c0100 ...
     arrived before expected packet 1 (... carrier 0 mask 7f length 32 ts 000c0000 ...)

No repaired RTL was available for this run, so it has not been seen to pass.


Finals across a change of the final port (``final_port``)
---------------------------------------------------------

The head sends exactly one final per timestamp and carrier, on its working
transmit port, or on its reverse transmit port while its reverse receive port
is broken. When the final port moves to the reverse port, the final replay
may send a final once more there. No final may be lost at the change, and none
may leave a third time.

Head node 7 works eastbound with FINAL_WAIT 2060, LOCAL_WAIT 600 and
REPLAY_WINDOW 4000. Ten carriers run at live rate (139 cycles apart, period
2224 cycles), and a full partial of each block arrives on the west port 106 to
638 cycles after completion. The partner sets rfail in its idle packets on the
east receive port for 2.0 to 3.5 us and then clears it for about 1.6 us, 14
times. Each change is aimed at the start of a final in the reference model,
from 6 cycles before it to 20 cycles after it in steps of 2. The testbench
sends the first idle packet with the new flag on the next ring edge, so the
change is placed to within one ring cycle.

The reference model sets the final port from its own idle packets, so it can
place a final near a change on the other port. Every final of the run is
therefore expected on either port, in any order between carriers. Once a
final has left on one port, a second copy may follow on the west port (the
final replay), and a third copy fails the run. The payload and mask of every
copy are checked. The testbench learned this rule for the run, together with
an expected packet that shares the payload of the one before it, which keeps
the script within its memory.

Result on 3cb6252. In try 1, rfail is cleared while the west aligner sends
the final of carrier 2 (ts 000d0500), and that final leaves on neither port.
No counter moves, and the run fails when it waits for the final::

   13920.7 ns west tx: packet 154 ts 000d0500 carrier 1 mask ff final 1 as expected
   13984.5 ns: one rfail header on east rx, 0.115 ns after a core_clk edge (bin 0 of 1)
   14240.7 ns east tx: packet 159 ts 000d0500 carrier 3 mask ff final 1 as expected
   BENCH FAIL at 99921.2 ns: east tx: expected packet 156 never came: ptype 1 final 1 rfail 0
     carrier 2 mask ff length 32 ts 000d0500 check 57

In the same run, 56 finals left on the east port and again on the west port,
and 9 left twice on the west port. No final left three times, so the double
send by both aligners followed by a replay was not reproduced here. A final
that leaves on both ports within a few ns, where the second copy does not come
from the replay, cannot be told from a replay at the ports and is not judged.


Final port parts of the ``head`` run
------------------------------------

When the RTL was repaired, ``final_port`` became a part of the ``head`` run
after ``restart_core``, and its own run went. In that place it passed on
3cb6252, and it also passed when built alone with the current generator. The
cause is the reference model rather than the fold. Since the head MERGE that
fills the mask sends the final itself, the model starts each final about 68
cycles earlier than before. 3cb6252 still issues the final at the scan of its
slot after the MERGE and falls further behind at live rate, so the changes
aimed at the model's starts no longer meet its finals. The hex file of the
original run still fails on 3cb6252 with the current testbench.

Two parts now follow ``final_port`` in the ``head`` run, each after a core
reset, and both use the judge of ``final_port``.

===============================  ============================================
Part                             Case
===============================  ============================================
``final_port_sweep_cases``       One block of carrier 2 every 528 cycles (33
                                 scan periods), with its full partial 212
                                 cycles after completion. rfail is set in the
                                 even tries and cleared in the odd ones, at
                                 the model's start of the try's final plus
                                 -10 to +13 cycles in steps of one, both ways
                                 at each offset (48 tries).
``final_port_repeat_cases``      The ten blocks and partial lags of the first
                                 period of ``final_port``, repeated for 11
                                 periods of 2224 cycles. rfail is set 2149
                                 cycles into a period plus -4 to +5 cycles,
                                 one step a period, and cleared 1100 cycles
                                 later.
===============================  ============================================

On 3cb6252 a final of the west aligner is lost when the port moves back east
in its issue cycle or up to 6 cycles later. That issue cycle lies anywhere
within a scan period of the model's start, depending on the scan phase, and
the ring clock places a change only to within about three core cycles. The
sweep therefore steps by one cycle over 24 offsets. Every try uses one
carrier, because the final replay of the next set would otherwise send a
final that was lost at a clear, and the next block rewrites the slot first.

The repeat part catches the triple send. On 3cb6252 the east aligner waits
behind other streams and issues the final of carrier 9 14 cycles past a scan
of its slot. If the port moves west in that cycle, the west aligner reads the
slot two cycles later, before the sent bit arrives, and sends the final too.
The final replay then sends it a third time.

You run the parts alone as described at the top of this record, with
``final_port_sweep_cases`` or ``final_port_repeat_cases`` in place of
``live_turn``. The ``head`` runs below were made with
``scripts/bench_run.sh head``, on this branch and on a copy of it with the
RTL of 3cb6252.

===============================  ===========  ===================================
Run                              RTL          Result
===============================  ===========  ===================================
``head``                         current      pass, 143 us (89 us before)
``head``                         3cb6252      fail in the sweep, finals lost at
                                              clears -1 to +4
sweep alone, blocks shifted 0    3cb6252      16 of 16 fail, 5 to 9 clears lost
to 15 cycles                                  in each
sweep alone, the same            current      16 of 16 pass
repeat alone, 10 placements      3cb6252      10 of 10 fail on a third copy
repeat alone, the same           current      10 of 10 pass
===============================  ===========  ===================================

The ``head`` run on 3cb6252 stops at the first lost final of the sweep::

   102324.3 ns: try 19: clear -1
   103090.6 ns west tx: packet 1140 ts 000e1400 carrier 2 mask ff final 1 as expected
   BENCH FAIL at 144622.0 ns: east tx: expected packet 1136 never came: ptype 1 final 1 rfail 0
     carrier 2 mask ff length 32 ts 000e1300 check 42

The repeat part alone on 3cb6252 fails on the third copy::

   BENCH FAIL at 15927.7 ns: west tx: unexpected sum packet ptype 1 final 1 rfail 0 carrier 9
     mask ff length 32 ts 000d0500 check e7

With both parts, ``make bench`` passes with 19 of 19 items and the twelve runs
simulate in 25.2 s under load.

The shifted sweeps were built from a copy of the generator with the blocks
moved against the scan, which is not part of the repository. The repeat part
depends on the scan phase of carrier 9 on 3cb6252, so it keeps this case only
while the traffic and the east aligner's load stay as they are. A final that
leaves once on each port, where the second copy does not come from the
replay, is still not judged.


Turn on a slot rewritten at the declaration (``turn_rewrite``)
--------------------------------------------------------------

Replayed data must reach the reverse adder at most 8 core cycles after a break
is declared. The block that must come first is the oldest one that the history
still holds at the declaration, and when none is left, nothing is replayed.
The 8-cycle rule is not visible at the ports, so the run is judged by the
RTL's own assertion on it in ``ts_aligner`` together with the packets on the
west port.

Member node 3 works eastbound with WATCHDOG 300 and REPLAY_WINDOW 2400. In
each try the east receive port falls silent, so the node turns, and the next
block of the oldest carrier starts 2232 cycles after that carrier's block
completed, at 2 cycles before to 12 cycles after the declaration that the
script aims at, in steps of 1. In the first 15 tries no other block is in the
window. In the next 15, one more block completed 1000 cycles before the
declaration and must be replayed. The oldest block may be replayed or not,
depending on whether its rewrite started before the declaration, and the next
block of its carrier must leave live. The link comes back 360 cycles after the
declaration.

Result on 3cb6252. With no other block in the window, tries 0 to 5 (next block
up to 3 cycles after the aimed declaration) replay nothing and send the next
block live. In try 6 the next block starts in the turn cycle::

   18844.2 ns: try 6: sob +4
   [20968.0] %Error: ts_aligner.sv:1145: Assertion failed in bingol_urc_tb.dut.u_align_w: 'assert' failed.

The round with one more block, run alone, replays that block and sends the
live block in tries 0 to 5, and trips the same assertion in try 6 (next block
4 cycles after the aimed declaration). A trial sweep from 6 cycles before the
aimed declaration hit the turn cycle at 5 cycles after it, because the
declaration moves with the phase of the east receive clock. What the ports
show after the assertion was not seen, because the assertion stops the
simulation.


Head at live rate (``head_rate``)
---------------------------------

The head must take one block per 130.2 ns, the mean spacing of 16 carriers at
live rate, so that every final of a healthy ring leaves full. Each block at
the head takes a MERGE of its partial and a final.

Head node 7 works eastbound with FINAL_WAIT 2060 and LOCAL_WAIT 600. Sixteen
carriers run at live rate (139 cycles apart, 130.8 ns) for eight periods, and
the full partial (mask 7f) of each block ends on the west port 700 to 910
cycles after completion, as in a healthy ring of eight. Every one of the 128
finals must leave with mask ff, in any order between carriers, and
``cnt_final_incomplete`` and ``cnt_final_lost`` must stay 0. The reference
model spends 140 cycles on each block (a MERGE of 72 and a final of 68), so it
falls behind by one cycle a block and still sends every final full within the
run.

Result on 3cb6252. Seven of the 128 finals never leave (carrier 6 of
ts 000f0400, carriers 3 and 14 of ts 000f0500, carriers 0, 2, 9 and 14 of
ts 000f0600), and no final leaves incomplete::

   17156.2 ns: period 7
   BENCH FAIL at 45416.2 ns: east tx: expected packet 70 never came: ptype 1 final 1 rfail 0
     carrier 6 mask ff length 32 ts 000f0400 check 14


Held reverse partial ahead of another (``held_reverse``)
--------------------------------------------------------

The head holds a reverse partial of a block that completed before the current
stretch of reverse sums, until a working partial of the block has merged or
until FINAL_WAIT - LOCAL_WAIT cycles after the block completed. A held partial
must not hold up the partials that arrived after it, because the DFEs deliver
a timestamp within LOCAL_WAIT of each other but not the carriers in one order,
so a replay can bring a newer block first.

Head node 7 works eastbound with LOCAL_WAIT 600 and FINAL_WAIT 2060, so a
partial is held for at most 1460 cycles after completion. In each try, after a
quiet reverse port, block A completes and block B of another carrier completes
700 to 1200 cycles later, in 11 steps of 50. No working partial comes. The
reverse partials of B and then of A (mask 07) arrive back to back on the east
port 213 cycles after B completed. Each partial must be merged once its hold
ends, and both finals must leave at FINAL_WAIT with mask 87.

The reference model followed the same order as the RTL, so it now lets the
entries behind a held partial be served in arrival order. No other hex file
changes.

Result on 3cb6252. A's partial waits behind B's hold, and A's final leaves at
its FINAL_WAIT with the own bit alone::

   2491.1 ns: try 0: B 700 after A
   BENCH FAIL at 4666.3 ns: east tx: unexpected sum packet ptype 1 final 1 rfail 0 carrier 0
     mask 80 length 32 ts 00100000 check 10


Counters of the head (``head_counters``)
----------------------------------------

``cnt_final_lost`` counts a head slot that is rewritten without a final of its
own, including a block that was closed because a partial of the same or a
newer timestamp had already left as the final. A block whose final left is
never counted. ``cnt_drop`` counts a partial whose timestamp is not newer than
the last final of its carrier, and such a partial is dropped at once, whatever
its end. The run has three parts, separated by core resets, all at head
node 7 working eastbound.

===================  =========================================================
Part                 Case and check
===================  =========================================================
Same-stamp close     LOCAL_WAIT 200. A partial of T arrives while the own
                     block T is being written and leaves as the final
                     (``cnt_missing_local``). The block then completes and is
                     closed, and its slot is rewritten. Four carriers, so
                     ``cnt_final_lost`` must read 4.
Final in flight      No partial, the next block 2150 cycles after completion.
                     FINAL_WAIT 2125 and 2140, each with the block started at
                     all 16 phases of the aligner's slot scan, 32 tries. Each
                     block's final may leave or not, and ``cnt_final_lost``
                     plus the finals that left must come to 32.
Bad repeat           FINAL_WAIT 1500. Six blocks, each with a full partial and
                     then the same partial again after the final, ending bad
                     in every other try. ``cnt_drop`` must read 6 and
                     ``cnt_rx_err_w`` 3.
===================  =========================================================

The reference model now counts the same-stamp close in ``cnt_final_lost``, as
the interface does, and the protocol-model notes say the same. It also drops a
partial that is not newer than the last final before it waits for the end of
the packet. The testbench gained a check of a register plus the number of
expected packets of a set of choices that arrived, which the second part uses.
No other hex file changes.

Result on 3cb6252. Each part fails alone. The same-stamp close is not
counted::

   BENCH FAIL at 8172.3 ns: register 1f reads 00000000, expected 00000004 under mask ffffffff

In the second part, 22 finals left and 12 blocks were counted, so two blocks
whose final left whole were counted as lost::

   BENCH FAIL at 78222.3 ns: register 1f reads 12 (reply 82) with 22 packets of choices 1 to 32 seen,
     expected 32 together

In the third part only the three repeats that ended good are counted::

   BENCH FAIL at 8172.3 ns: register 19 reads 00000003, expected 00000006 under mask ffffffff

A first version of the second part kept the start phase fixed and swept
FINAL_WAIT from 2125 to 2155. Its finals moved in steps of 16 cycles with the
scan, and it passed on 3cb6252.
