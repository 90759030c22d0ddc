Cases of the head's finals of back-to-back blocks and of cuts of link 6
=======================================================================

The integration notes (*Port budgets*) allow the DFE to send a period's 16
blocks back to back, one every 64 cycles, and the MACs to hold ``tx_ready``
low for 13 of any 46 ring cycles. The specification asks that the head sends
exactly one final per timestamp and carrier before the next block of its
carrier begins, that each final carries the partials that it merged, and that
a final leaves before its FINAL_WAIT only by the early send (*Start rule for a
remote sum*). Its *Ring-latency budget* and the integration notes ask that
every single break in a ring of eight is covered up to 26.7 ns per crossing.
The runs below check these rules at the ports. None of them passes on 222be94.
The four bench runs pass on the RTL of 2f5da72, so nine of their parts were
moved into the sign-off runs and the runs themselves were removed (*Parts in
the sign-off runs* below). The ring runs stay in ``tests/misses.txt``, so
``scripts/bench_run.sh --misses`` (``make bench-misses``) runs them and fails
while any of them does.

=======================  ===============================================  ==============================================
Run                      Case                                             First failure on 222be94
=======================  ===============================================  ==============================================
``burst_stall``          no partial, both MACs low 13 ring cycles in      carrier 11 of ts 00600000 gets no final
                         every 46, four phases
``burst_lag``            every partial one member short, 100 to 600 ns    carrier 15 of ts 00640300 leaves with mask 80
                         after completion                                 after an align-bank overflow
``burst_lag_ring``       the same, 100 to 870 ns                          carrier 15 of ts 00760100 gets no final
``burst_mixed``          partials of 16 masks, filling or not, up to      carrier 14 of ts 00800100 leaves with mask 80,
                         1 us                                             929 cycles after its partial ended good
``ring:link6*``          ring of eight RTL nodes, 16 carriers, link 6     5 to 12 of 64 blocks reach the partner with
                         cut, eastbound fibre or both, 20 and 26.7 ns     mask 80
=======================  ===============================================  ==============================================


Head runs
---------

Each bench run places the node as head node 7 of a ring of eight with 16
carriers, programmed as *Programming a ring* gives it (WATCHDOG 150,
IDLE_INTERVAL 8, LOCAL_WAIT 600, FINAL_WAIT 1960, REPLAY_WINDOW 4000). The
bench's neighbour sends its idle packet after 8 quiet ring cycles, as the
notes ask of the fronthaul partner, so that WATCHDOG can stay at 150 while
partials arrive. The DFE sends four periods of 16 blocks, one block per
carrier every 2224 cycles, and a fifth burst that closes the last period. A
run is made of parts, each after a core reset, which change the carrier
order (0 to 15, or an order far from the slot scan), the working direction
and the stalls or lags. The expected finals are built from the rule, since the
reference model sends one final per packet time and models no MAC stall.

Every run expects exactly one final per block on the final port, whose header
leaves within 130 cycles of the first beat of the next block of its carrier
(201 cycles under MAC stalls, which can hold the header for two stalls of 13
ring cycles). It reads ``cnt_final_lost`` and ``cnt_overlap`` back as 0, and
``cnt_drop`` too except in ``burst_mixed``, where a partial may follow an
early final. The runs with partials also read the align-overflow and local
counters as 0. A ledger in the testbench follows the blocks, the partials that
end good at the receive pins and the finals at the pins. It fails:

* a final that leaves without a partial of its block that ended good 300
  cycles before the final's header. A final issued just after the partial
  ended can wait for the stream in progress (up to 120 cycles), fills for 64
  cycles and waits for the packet ahead on the link. In these runs the
  header left 83 to 141 cycles after the aligner took the final's command,
  168 under stalls (a probe in a copy of the bench in build/, not committed).
* in ``burst_lag`` and ``burst_lag_ring``, a final that leaves before its own
  FINAL_WAIT if, when its stream was issued, no block that owes a final had an
  age plus lead of FINAL_WAIT, or an older block still owed its final. The
  lead counts 126 cycles for every older owed block, the link's time per
  packet at the MAC limit, and 6 for every partial of an owed block that
  ended good and does not fill the mask, at most one fewer than the older
  blocks, as the specification's *Start rule for a remote sum* gives it. The
  issue is taken 70 cycles before the header, the least that the RTL needs:
  64 cycles of fill, because the packet buffer holds a packet until its last
  word is in, and two ring cycles (5.12 ns) for the write pointer to cross
  into ``ring_tx_clk``. Before d389ba3 the check counted 42 cycles per partial
  and took the issue 64 cycles before the header.

``burst_mixed`` accepts either final of a block, the head's block alone or
with its partial, and relies on the ledger for the partials.

The counts below come from each run with ``+keep_going``, which lets the
script run on past a failure. A part that follows a failed part still shows
its own ledger and counters, but fails its order checks on the packets left
over from the part before.

::

  build/bench_own/obj/bench +verilator+seed+1 +period_ns=0.941 +test=burst_stall \
      +keep_going +verilator+error+limit+1000000 +watchdog_ns=2000000

Finals under MAC stalls (``burst_stall``)
.........................................

No partial reaches the head, so every final is incomplete. Both transmit
ports stall for 13 ring cycles, one stall starting every 46, the first 20,
51, 82 or 113 cycles after the part's start (phase 0 to 93 below). Each part
loses three of every period's 16 finals, whatever the phase or direction:

======================  ==========  ================  ===================  ==================
Part                    Finals      Without a final   ``cnt_final_lost``   First lost block
======================  ==========  ================  ===================  ==================
east, phase 0           68 of 80    12                12                   c11 of ts 00600000
west, phase 31          68 of 80    12                12                   c10 of ts 00610000
east, phase 62          68 of 80    12                12                   c11 of ts 00620000
west, phase 93          68 of 80    12                12                   c11 of ts 00630000
======================  ==========  ================  ===================  ==================

::

  BENCH FAIL at 5533.8 ns: east tx: packet 11 carrier 11 ts 00600000 mask 80
  final 1 not sent by cycle 3429, where its window closed
  final check: carrier 11 ts 00600000 got no final, its next block began at cycle 3228

Partials one member short (``burst_lag``, ``burst_lag_ring``)
.............................................................

MAC ready stays at 1. Every block's partial lacks one member (3f and 7d in
turn) and arrives good, so every final must carry the head's bit and the
partial's samples. In the parts marked +0 each header is placed 100 ns after
its block completes and the link spaces them, so the last of a burst arrives
about 525 ns late. In the parts marked +500 the lag rises from 100 to 600 ns
through the burst, and in ``burst_lag_ring`` from 100 to 870 ns, about the
head's latency in a ring of eight. c0 and c8 name the carrier that starts each
burst.

=========================  ==========  =============  ==============  ======================================
Part                       Finals      Partials left  Lost finals     Counters read back
                                       out
=========================  ==========  =============  ==============  ======================================
lag +0, east, c0           80          1              0               ``cnt_align_overflow_e`` 1
lag +0, west, c0           80          1              0               ``cnt_align_overflow_w`` 1
lag +0, east, c8           80          0              0               pass
lag +0, west, c8           80          0              0               pass
lag +500, east, c0         80          0              0               pass
lag +500, west, c0         80          0              0               pass
lag +500, east, c8         80          0              0               pass
lag +500, west, c8         79          0              1               ``cnt_final_lost`` 1
ring +770, east, c0        79          3              1               ``cnt_final_lost`` 1, ``cnt_drop`` 3
ring +770, west, c9        77          0              3               ``cnt_final_lost`` 3
ring +770, east, c8        78          1              2               ``cnt_final_lost`` 2, ``cnt_drop`` 1
ring +770, west, c15       74          0              6               ``cnt_final_lost`` 6
=========================  ==========  =============  ==============  ======================================

So partials that stay within 600 ns fail three of eight parts on 222be94,
not every part. Two of them lose the partial at its header, since the align
bank of the working direction was full, and one loses a final. Partials up to
870 ns fail every part, with 1 to 6 lost finals each::

  BENCH FAIL at 11934.1 ns: east tx: final carrier 15 ts 00640300 mask 80
  left at cycle 10225 without the partial of mask 7d that ended good at cycle 8639
  BENCH FAIL at 7803.1 ns: east tx: packet 31 carrier 15 ts 00760100 mask fd
  final 1 not sent by cycle 5838, where its window closed

The early-send check, at 42 cycles per partial, rejected no final in these
runs. Between 41 and 56 finals of every part left before their FINAL_WAIT,
and each had an owed block due by that lead. The same runs generated with 90
cycles per older block
(a copy of the generator in build/, not committed) reject one final in
``lag +500, west, c8`` and one in ``ring +770, east, c8``. Each is the final
of a burst's first block, sent about 1000 cycles after it completed and just
after carrier 9, the last block of the burst before, had closed without its
final::

  final carrier 8 ts 006b0200 mask bf left at cycle 5821, 1009 cycles after
  its block completed, and no owed block had an age plus lead of FINAL_WAIT
  (largest 1645 cycles, carrier 3 ts 006b0200)

With 126 cycles per older block these finals pass. The specification now
counts 126 cycles per older block, so they are within its rule.

Partials of every kind (``burst_mixed``)
........................................

Each block's partial carries one of 16 masks, four of them filling (7f), and
its header is drawn from 100 ns to 1 us after the block completes, in block
order and with room on the link for the partials still to come. Every part
sends finals with mask 80 whose partial had ended good long before:

====================  ==========  ========  ============  =============================================
Part                  Finals      Carried   Left out      First left out
====================  ==========  ========  ============  =============================================
east, c0              80          70        4             c14 of ts 00800100, mask 75, 929 cycles
west, c9              80          69        2             c5 of ts 00810200, mask 75, 957 cycles
east, c8              80          69        3             c3 of ts 00820100, mask 75, 931 cycles
west, c15             80          70        5             c1 of ts 00830100, mask 75, 1014 cycles
====================  ==========  ========  ============  =============================================

The last column gives the cycles from the partial's end to the final's
header. Partials that ended less than 300 cycles before their final's header
are not judged (5 to 9 a part). No block lost its final in this run.


Cuts of link 6 in the ring of eight RTL nodes
---------------------------------------------

``scripts/ring_runs.py link6`` (``make ring-link6``) runs the ring testbench
(run record *Ring of eight RTL nodes*) with 16 carriers at live rate, the
DFEs up to 100 ns apart and windows from the notes' formula. It cuts link 6,
from node 6 to the head, just ahead of a sum packet in slot 1 or 5 (p0, p1)
of the second period: the eastbound fibre alone or both fibres, at 20 ns and at
26.7 ns per crossing. Every block must reach the partner with the full mask.
Each run takes 32 s on one core, and all eight fail on 222be94 with blocks
that reach the partner as the head's block alone:

=================================  ======================================
Run                                Blocks at the partner (64)
=================================  ======================================
link6e_16_carriers_l20_p0          59 complete, 5 incomplete (mask 80)
link6e_16_carriers_l20_p1          59 complete, 5 incomplete (mask 80)
link6b_16_carriers_l20_p0          56 complete, 8 incomplete (mask 80)
link6b_16_carriers_l20_p1          57 complete, 7 incomplete (mask 80)
link6e_16_carriers_l26.7_p0        54 complete, 10 incomplete (mask 80)
link6e_16_carriers_l26.7_p1        53 complete, 11 incomplete (mask 80)
link6b_16_carriers_l26.7_p0        52 complete, 12 incomplete (mask 80)
link6b_16_carriers_l26.7_p1        53 complete, 11 incomplete (mask 80)
=================================  ======================================

No block is missing, repeated or summed wrongly. The lost blocks are those
whose partials were on link 6 or behind it when it was cut::

  link6e_16_carriers_l20_p0: RING ERROR at 13177.7 ns: 5 blocks incomplete and 0 missing
  link6e_16_carriers_l20_p0: carrier 10 ts 00010000 incomplete, mask 80


Parts in the sign-off runs
--------------------------

On the RTL of 2f5da72 the four bench runs pass, so their parts were moved
into three of the twelve sign-off runs, each part after a core reset at the
end of its host's builder in ``model/gen_cases.py``. The sign-off bench had
to stay short, so nine of the twenty parts were kept, each one that fails on
222be94 in its new place. Every part keeps its timestamps and seeds, so its
stimulus is the one described above. The hosts start each part at another
time, so the ring clocks meet it at other phases, and the first failures on
222be94 are not all those of the table above.

==============  ===================================================  ==========  ==========
Run             Parts appended                                       Records     Before
==============  ===================================================  ==========  ==========
``workload``    ``burst_stall`` east phase 0, west phase 31          30915       25239
``ports``       ``burst_lag`` +0 east c0, ``burst_lag_ring`` +770    22172       7582
                east c0, west c9, east c8, west c15
``races``       ``burst_mixed`` east c0, west c15                    23743       12471
==============  ===================================================  ==========  ==========

The other nine hex files are byte for byte as before. The parts left out are
``burst_stall`` east phase 62 and west phase 93, ``burst_lag`` +0 west c0,
+0 east c8, +0 west c8 and all four +500 parts, and ``burst_mixed`` west c9
and east c8. In the ports run, +0 west c0 and +500 west c8 passed on 222be94
apart from the packet left over from the part before, so the two
``burst_lag_ring`` parts that lose finals took their place.

The three hosts run on 222be94's RTL (a copy of ``rtl/`` at that commit in
build/, with this bench and these vectors) fail at their first moved part::

  workload: BENCH FAIL at 137363.9 ns: east tx: packet 715 carrier 11 ts 00600000
    mask 80 final 1 not sent by cycle 3429, where its window closed
  ports:    BENCH FAIL at 162897.3 ns: east tx: final carrier 15 ts 00640400 mask 80
    left at cycle 12330 without the partial of mask 7d that ended good at cycle 10864
  races:    BENCH FAIL at 123880.3 ns: east tx: final carrier 13 ts 00800200 mask 80
    left at cycle 7695 without the partial of mask 75 that ended good at cycle 6735

With ``+keep_going`` each moved part fails on its own:

============================  ======================================  ======================================
Part                          222be94                                 2f5da72
============================  ======================================  ======================================
stall, east, phase 0          68 of 80 finals, ``cnt_final_lost`` 12  80 finals, none lost
stall, west, phase 31         68 of 80 finals, ``cnt_final_lost`` 12  80 finals, none lost
lag +0, east, c0              1 partial left out,                     80 finals, 80 partials carried
                              ``cnt_align_overflow_e`` 1
ring +770, east, c0           2 left out, ``cnt_final_lost`` 1        80 finals, 80 partials carried
ring +770, west, c9           ``cnt_final_lost`` 3                    80 finals, 80 partials carried
ring +770, east, c8           1 left out, ``cnt_final_lost`` 3        80 finals, 80 partials carried
ring +770, west, c15          ``cnt_final_lost`` 6                    80 finals, 80 partials carried
mixed, east, c0               3 partials left out                     none left out
mixed, west, c15              4 partials left out                     none left out
============================  ======================================  ======================================

The early-send check rejected no final on either RTL. On 2f5da72, 71 or 72
finals of each ``burst_lag`` part left before their FINAL_WAIT, and on
222be94 41 to 53.


Runs and times
--------------

The first table is from 222be94's RTL with the bench of 8695167, one
simulation at a time.

=========================================  ==========================================
Command                                    Result
=========================================  ==========================================
``scripts/bench_run.sh --misses``          all 12 listed runs fail, exit 1, 5 min 46 s
                                           with the bench build (``BUILD_JOBS=2``)
``burst_stall``, first failure             0.16 s
``burst_lag``, first failure               0.36 s
``burst_lag_ring``, first failure          0.24 s
``burst_mixed``, first failure             0.26 s
the four with ``+keep_going``              3.7, 7.7, 3.9 and 1.7 s
``scripts/ring_runs.py link6``             8 of 8 fail, 4 min 18 s on one core
the twelve runs of design.json             pass, 37 s in all, run one by one
the checks of ``make bench``, ``-j 2``     lock, design and bench pass, 19 of 19 bench
                                           items, the runs 49 s in all
=========================================  ==========================================

The second is from b47eccf, whose bench and vectors ran on the RTL of
2f5da72 and, where named, on a copy of 222be94's RTL. The machine ran a layout
of 8 threads beside them (load average about 11), and the twelve runs took
44.5 s one by one on 2f5da72 before the parts were moved.

==============================================  ==========================================
Command                                         Result
==============================================  ==========================================
``scripts/bench_run.sh`` with the twelve runs   all pass, 47.7 s with the bench build
of design.json, ``BUILD_JOBS=2``                (built before)
the twelve runs one by one                      all pass, 49.2 s in all: workload 3.9,
                                                resets 2.2, first 3.5, head 6.6, replay
                                                3.2, break 3.4, gated 4.2, finals 5.2,
                                                races 2.7, ports 5.0, replay_pair 5.0,
                                                dup_replay 4.3 s
workload, ports, races on 222be94               fail at the lines above, 2.9, 2.5 and
                                                2.2 s
the same with ``+keep_going``                   5.4, 8.4 and 3.5 s
the checks of ``make bench``, ``-j 1``          lock 2 of 2, design 14 of 14, bench 19 of
                                                19 items pass, 163 s; the runs 52 s in all,
                                                which the check notes as over 40 s
==============================================  ==========================================

``scripts/bench_run.sh --misses`` on 2f5da72 (411 s with the ring build)
fails all eight ring runs with the block counts of the table above, 5 to 12
of 64 incomplete, so they stay listed. Coverage and the mutation check were
not run with either bench.


What the checks do not cover
----------------------------

* The early-send check counts every partial of an owed block that ended good
  as a waiting MERGE, merged or not, since the pins do not show a MERGE, so
  a final may leave up to 6 cycles per merged partial earlier than the
  specification's rule allows. It takes a block's age from its last beat at
  the DFE pins and the issue from the header, at the bound of 70 cycles,
  which adds the cycles that the RTL's issue runs ahead of that bound. In a
  probe on 2f5da72 (a copy of the bench in build/, not committed) the header
  left 83 to 99 cycles after the combiner took the final's command in the
  ``burst_lag`` parts, and up to 148 in the stall and mixed parts.
  The same probe printed each early final's largest age plus lead less
  FINAL_WAIT: 41 to 188 cycles (median 139) over 356 early finals, so a final
  sent up to about 40 cycles earlier than on 2f5da72 would still pass. It
  rejected no final on 222be94 either, and it runs only in the five
  ``burst_lag`` parts of the ports run.
* Eleven of the twenty parts are not run in the sign-off bench (listed under
  *Parts in the sign-off runs*), among them every part with partials rising
  to 600 ns and the stall phases 62 and 93.
* The ledger judges a partial only if it ended 300 cycles before the final's
  header, so a final that leaves out a partial that ended just before the
  final was issued is not caught.
* A bench run stops at its first failure, so it shows only the first part
  that fails. The counts above need ``+keep_going``.
* The MAC stalls run at fixed phases with a fixed length of 13 ring cycles,
  and with partials only in ``burst_lag``'s pattern; stalls and partials
  together, and shorter stalls, are not run.
* The lags within 600 ns rise through a burst or are spaced by the link, as
  when one link carries a burst. Partials that arrive out of block order,
  from both directions, or with overlapping masks are not run.
* The ring runs cut link 6 at two instants of one period with four periods of
  traffic, and no other link or crossing latency.
