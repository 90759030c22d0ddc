Repair cases of the streams and ports
=====================================

The runs below judge ``bingol_urc`` at its ports: the sums on both transmit
ports, the idle headers, the register ring and the counters read over it.
Each run is written by its own function of ``model/gen_cases.py`` into
``tests/cases/NAME.hex``. The reference model gives the expected packets, and
the testbench checks the rules that the model does not hold. Every run fails on
the RTL of commit 3cb6252 and is listed in ``tests/misses.txt``, so you run
them with::

   scripts/bench_run.sh --misses
   scripts/bench_run.sh bad_end

A run stops at its first failure. Where a run has several parts or kinds, the
others were also run alone, with the ``*_cases`` function of the part in a
script of its own, to show that each fails by itself. On 3cb6252 the runs stop
after 0.02 to 1.0 s of wall time in Verilator. The longest, ``bad_end``, runs
71 us of simulated time when it goes to its end (about 1 s).

==================  ==========================================  ========================================
Run                 Rule                                        First failure on 3cb6252
==================  ==========================================  ========================================
``bad_end``         a bad partial stops no direction            east port stops at try 6
``cut_break``       a break ends the packet in progress         nothing leaves after the cut
``enable_toggle``   the member combines after re-enable         assertion at ``ts_aligner.sv:1146``
``align_hold``      no header dropped up to LOCAL_WAIT 648      tenth partial dropped at 644
``backlog_late``    a first node sends each block once          carrier 9 sent twice
``idle_hold``       idle spacing restarts with every word       idle right after an idle
``reg_held``        a held frame leaves as a frame of its own   14 bytes with valid at 1
``reg_reset``       a read is answered across a core reset      8'h82 with data 0
``late_count``      ``cnt_late_local`` counts once              17 for 16 partials
``turn_drop``       ``cnt_drop`` only for a COMBINE cut off     2 dropped with 1 sent, of 2
``replay_count``    ``cnt_replay`` counts blocks sent           16 counted, 12 sent
==================  ==========================================  ========================================

The runs use these additions to the testbench: driver flags for a packet one
word short, a ``sop`` in place of ``eop``, a link that goes dead after a set
number of payload words, and an rfail idle header a set number of ring cycles
after a packet. There are three more ready patterns (one ready cycle in N with
its own phase, random stalls, and ready held at 0 after every idle header),
a check of each idle header against the last word moved, a check that
``reg_out_valid`` falls after the seventh byte, two register ring tasks, and
tags on expected packets, which let a counter be compared with the packets
that actually left.


Bad end in the issue cycle (``bad_end``)
----------------------------------------

A partial that ends bad is discarded, the own block may be sent alone, and
every later partial is combined. Member node 3 has a slow working MAC, with
ready at 1 in one ring cycle of 14. It takes eight partials back to back, of
which the fourth is bad. The first three fill the packet buffer. The MAC then
speeds up 132 to 133.5 ns before the bad partial's last word, so that the
third stream ends, and the bad partial's stream is issued, in the cycle in
which its end arrives. Four kinds of bad end get twelve tries each: ``error``
on the ``eop`` word, a packet one word short, a ``sop`` in place of the
``eop``, and ``error`` on the reverse port. The tries start 1497 cycles apart,
so the ring clocks meet core_clk at a new phase in each. The bad partial's own
block is optional, and the partials after it may leave in any order.

Result on 3cb6252. The east port stops in the sixth try (``error`` kind,
132.5 ns). Nothing leaves it after that, while the reverse tries go on::

   10615.7 ns east tx: packet 42 ts 00080500 carrier 10 mask 0f final 0 as expected
   68433.3 ns west tx: packet 370 ts 00082e00 carrier 2 mask f8 final 0 as expected
   BENCH FAIL at 88435.4 ns: east tx: expected packet 44 never came: ... carrier 12 mask 0f
     length 32 ts 00080500 check 46

Each kind alone stops its direction. The hazard depends on the clock phases.
A probe copy of the RTL that treats a running entry which has ended bad as a
bad end passed the run, and its display lines showed the end in the issue
cycle in 7 of the 48 tries and in every kind. After any change of RTL timing,
confirm the hit with such a probe before you rely on a pass.


Break with a packet in progress (``cut_break``)
-----------------------------------------------

When a break is declared on a receive port, a packet in progress from that
port ends as bad, and the new first node sends its backlog and then every live
block. Member node 3 (WATCHDOG 300, REPLAY_WINDOW 800) takes blocks at live
rate. The first two are combined. The third partial's link goes dead after its
header and 0 to 28 payload words (even counts, 15 tries). The receive clock
runs on, with no words and no idle packets. The cut block and the next two
must then leave alone or in the backlog, in any order, and the three blocks
after the declaration live, all before the link comes back. The repeat check
holds each block to one send.

Result on 3cb6252. The COMBINE waits for its remote words, and nothing leaves
until the link returns::

   2933.1 ns east tx: packet 1 ts 00090000 carrier 1 mask 0f final 0 as expected
   BENCH FAIL at 3794.8 ns: east tx: expected packet 2 never came: ... carrier 2 mask 08
     length 32 ts 00090000 check a5

A probe copy of the RTL passed the run, with all 120 blocks sent once. In that
copy the rise of ``break_w`` ends the packet open in the eastbound unpack as
bad, and the own block of a bad partial is sent alone in any role.

A stopped receive clock was tried first and dropped. The header then stays in
the pipeline of ``ring_rx``, the core never sees the partial, and the node
sends its backlog normally. The stale header flows on when the clock returns.


Enable toggled in service (``enable_toggle``)
---------------------------------------------

With enable at 0 the aligner and combiner region stops once its streams have
ended, and the member must combine again after enable returns to 1. Member
node 3 takes blocks at live rate, each with its partial 60 cycles after
completion. RING is written with enable 0 and SHIFT with the value it holds,
and 0.5, 1.0 and 1.5 us later RING is written with enable 1. A probe showed the
new enable 111 cycles after the write starts. A partial whose header arrives
within 150 cycles of a change of enable is optional. The model now takes
enable, so that a sum received with enable at 0 is neither combined, forwarded
nor counted.

Result on 3cb6252::

   10486.8 ns: enable 1
   [10677.0] %Error: ts_aligner.sv:1146: Assertion failed in bingol_urc_tb.dut.u_align_e

The assertion fires 86 ns after the third re-enable, not after the first as in
the original finding. When every disabled period is exactly 8 headers long,
the table lines up again and the run passes on 3cb6252, which checks the
expectations themselves.


Align slots held too long (``align_hold``)
------------------------------------------

Eight align slots must hold every waiting partial with LOCAL_WAIT up to 648
cycles. Member node 3 takes twelve partials back to back whose local blocks
never come, with LOCAL_WAIT 644, 646 and 648. Each must leave as a PASS without
the own bit, with ``cnt_missing_local`` at 12 and ``cnt_align_overflow_e`` at 0.

Result on 3cb6252. At 644 the header of the tenth partial is dropped::

   4225.9 ns east tx: packet 8 ts 000b0000 carrier 8 mask 07 final 0 as expected
   BENCH FAIL at 4336.0 ns: east tx: packet ... carrier 10 mask 07 length 32 ts 000b0000 ...
     arrived before expected packet 9 (... carrier 9 mask 07 length 32 ts 000b0000 ...)


Backlog sent twice (``backlog_late``)
-------------------------------------

The working transmit port of a first node carries each block at most once.
The run keeps the timing of the backlog part of ``break`` (member node 3,
WATCHDOG 300, REPLAY_WINDOW 800, tries a multiple of the 16-cycle slot scan
apart) with two changes. In 32 tries the edge block is carrier 8 to 11, with
its ``dfe_sob`` 240 to 247 cycles after the silence, so that its live request
is issued 16 to 19 cycles after the declaration, behind the sequencer's load.
In 15 held tries the east MAC holds ready at 0 over the declaration, with a
third combined block waiting for room, so that the live request and the
backlog offer both wait for the combiner.

Result on 3cb6252. Try 11 (carrier 9, ``dfe_sob`` 243) sends the block twice::

   21677.5 ns east tx: packet 46 ts 000c0b00 carrier 9 mask 08 final 0 as expected
   BENCH FAIL at 21680.0 ns: east tx: block carrier 9 ts 000c0b00 mask 08 sent again,
     first sent at 21595.5 ns

The held tries alone fail at their third (``dfe_sob`` 243). The offer is taken
when the COMBINE ends, and the live request, never withdrawn, sends the block
again.


Idle packet spacing (``idle_hold``)
-----------------------------------

The count of quiet ring cycles restarts with every word that moves, so the
next idle header is presented IDLE_INTERVAL quiet cycles after the word that
moved. On a quiet link both MACs hold ready at 0 for 1 to 24 ring cycles after
each idle header that moves, with IDLE_INTERVAL 8 and then 1. The new check
measures every idle header from the last word moved, whatever the MAC did.

Result on 3cb6252. Holds of 1 to 14 cycles pass. At 15, where the idle header
has waited 7 cycles, the next one follows at once::

   12224.8 ns: ready 0 for 15 ring cycles
   BENCH FAIL at 12297.6 ns: east tx: idle header presented 0 ring cycles after the last
     word moved, IDLE_INTERVAL is 8

Alone, the part with IDLE_INTERVAL 1 fails at its first idle header in the
same way.


Held register frame (``reg_held``)
----------------------------------

A cycle with valid at 0 ends a frame, and a frame that arrives while this
node's response is pending leaves after the response. A read of ID, of
LOCAL_WAIT or of an unused address goes out with hop 0, and after 1 to 12 idle
``reg_clk`` cycles a 7-byte frame of another node follows. Both must come
back, the response first, and ``reg_out_valid`` must fall after each seventh
byte. The register master of the bench counts bytes in sevens, which is why the
held-frame case of ``ports`` passes on 3cb6252.

Result on 3cb6252. The first case already glues the frames::

   542.3 ns: reg held: held frames
   BENCH FAIL at 987.3 ns: register ring: valid stays 1 after the seventh byte of a frame

The finding also names a held frame that starts right after a forwarded
frame. No sequence was found that holds a frame while another is forwarded,
because every frame that arrives while the hold queue is not empty is held as
well, so the run does not cover that order.


Register answer across a core reset (``reg_reset``)
---------------------------------------------------

A read returns a value from before or after the reset. A read of ID and a read
of the unused address 0x0B go out with ``core_rst_n`` falling 30 to 49 ns after
the ``reg_clk`` edge that drives the request's last byte, for 50 core cycles.
The answers must be 8'h82 with 32'hB1C0_0004, and 8'h8F with 0.

Result on 3cb6252::

   5402.3 ns register read of 0b with a core reset 38 ns after it: 8f 00000000 as expected
   BENCH FAIL at 5622.3 ns: register ring: read of 00 with a core reset 39 ns after it
     answered 82 00000000

Alone, both addresses are answered 8'h82 with 0 for each delay from 39 to
47 ns. The finding gives 29 to 40 ns from a reference point of its own.


Late partials counted twice (``late_count``)
--------------------------------------------

``cnt_late_local`` and ``cnt_missing_local`` count a partial once. Member node
3 has an east MAC that stalls about 20% of its ring cycles, in runs of 1 to 13.
In each of six rounds the next block of every carrier has started when 16
partials of the old blocks arrive back to back, so that all 16 leave as PASS.
After each round ``cnt_late_local`` must read 16, and is cleared. A second
part, after a core reset, does the same with empty slots and LOCAL_WAIT 0, so
that every partial passes at its header and counts in ``cnt_missing_local``.

Result on 3cb6252. The first round reads 17::

   6112.7 ns east tx: packet 15 ts 000d0000 carrier 15 mask 07 final 0 as expected
   BENCH FAIL at 6332.3 ns: register 17 reads 00000011, expected 00000010 under mask ffffffff

Over the six rounds the count was 102 for 96 partials. The second part alone
fails in its first round in the same way, with ``cnt_missing_local`` at 17.


Drop counted at a turn (``turn_drop``)
--------------------------------------

A turn that cuts off a reverse COMBINE drops it (``cnt_drop``), but a COMBINE
whose packet is already whole leaves and is not dropped, and the turn replays
the block in both cases. Member node 3 (REPLAY_WINDOW 600) combines a reverse
partial from the east port. The neighbour's first idle header with rfail
follows 1, 2 or 3 ring cycles after the partial's last word, and the partial's
start moves over six phases, so the turn falls from before the COMBINE's end
to 2 cycles after it. After each try ``cnt_drop`` and the COMBINEs that left
must add up to the tries.

Result on 3cb6252. In try 1 the turn comes in the cycle of the COMBINE's
``stream_done``::

   4768.7 ns west tx: packet 2 ts 000e0100 carrier 1 mask f8 final 0 as expected
   4853.1 ns west tx: packet 3 ts 000e0100 carrier 1 mask 08 final 0 as expected
   BENCH FAIL at 6012.3 ns: register 19 reads 2 with 1 of its packets sent, expected 2 together

A second fault shows in the same window. With the turn one cycle before the
COMBINE's ``stream_done`` (tries 4, 7, 13 and 16), that ``stream_done`` also
ends the replay run that the turn has just loaded, and the block is never
replayed. A probe copy of ``ts_aligner.sv`` with ``run_done`` gated by
``run_accepted`` sent every replay and, with the count check left out, passed
the run.


Replays counted at issue (``replay_count``)
-------------------------------------------

``cnt_replay`` counts the blocks that a replay sends: in a turn, in a new
first node's backlog and in the head's final replay. Each of three parts,
separated by core resets, has 16 blocks complete at live rate before a break
(WATCHDOG 300, REPLAY_WINDOW 2500), and the next block of every carrier follows
back to back from 60 cycles after the declaration, so the burst rewrites slots
that are still to be replayed. The parts are member node 3 turned by a silent
east port, the same node made first by a silent west port with every block
unsent, and a head of a ring of one whose final port moves to the west port.
Each replayed block or final is optional, and ``cnt_replay`` must equal the
number that left.

Result on 3cb6252::

   7118.7 ns west tx: packet 28 ts 000f0100 carrier 12 mask 08 final 0 as expected
   BENCH FAIL at 8082.3 ns: register 1e reads 16 with 12 of its packets sent, expected the same

The backlog part and the final replay part alone read the same, 16 with 12
sent. The reference model still counts ``cnt_replay`` when a turn chooses its
blocks, which no run compares while every chosen block is sent.


What was run and what was not
-----------------------------

``make bench`` on the merged branch ended ``SIGNOFF PARTIAL`` with lock,
design and bench passed (19 of 19 bench items), and the twelve runs of
``design.json`` pass in the branch's own build. The hex files of the existing
runs come out of the generator unchanged. Gate-level runs, coverage and
mutants were not run with the new runs, which are not in ``design.json``.
Apart from the three probe copies named above, no run was tried on a repaired
RTL, so a repair can still show an expectation that is too strict.
