Release run 1.1
===============

Release 1.1 makes one functional change, for case M4 of the design review,
makes the post-route ECO stage repeatable, and stops the clock tree's region
balance short of its target. The release run (``rel11h``) is ``make
signoff`` from a clean clone of commit 71fa01f with an empty build folder, on
committed files only, in ``/var/cache/bingol_urc/rel11h`` (8 flow threads,
12 sign-off cores). It ran from 15:43 to 19:12 UTC on 2026-12-23 (209 min)
and ended SIGNOFF PASS with 28 checks passed; ``make clock-report`` from its
routed database met 350 ps and 80 ps in every group at SS and FF, and
``signoff run --release`` on the same results ended SIGNOFF PASS with 30
checks passed (*Release bars*). Its final database is byte for byte that of ``rel11g`` (below), and
all nine hand-off views have the same checksums as ``rel11g``'s.

Before it, a clean clone of a94cb15 (``rel11f``) reached sign-off and failed
one routing marker; commit 98c9c19 routes that net again in the ECO stage,
and its ECO stage and everything after it ran on a second clean build of
a94cb15 (``rel11g``) with SIGNOFF PASS. Commit 71fa01f then gave the hand-off
GDS and SPEF a fixed date; it changes no input of the flow's stages, so the
stage stamps of 98c9c19 and 71fa01f agree.

The outline, pins, macro places, power grid, clock trunk and flow settings
are those of release 1.0, but for one change in the region balance (below,
*Trunk report of the first build*). The layout was rebuilt from synthesis,
not patched into the routed database of 1.0. No tool here computes a
functional patch, the scripted flow rebuilds the design from committed files
in about three hours, and every sign-off check then runs on the result.

Case M4, test first
-------------------

The bench now checks, on each transmit port and for each carrier, that no
final is older than the newest final seen there and that a second final of
one timestamp carries the same mask. The check runs in every bench run and
forgets the finals when the core is reset. The finals run has 18 new parts
after a core reset, nine with each working direction (marks *east order* and
*west order*). In each, carriers 1 to 7 and then 0 leave their finals of T on
the old final port, the output link breaks, and a newer block T+1 of carrier 0
reaches the new final port while the replay of T is pending:

- *working*: a partial of T+1 on the working receive port before its own
  block. It is dropped after LOCAL_WAIT, and the own block's final leaves
  later.
- *reverse*: the reverse port is broken by the remote-failure flag instead,
  and a partial of T+1 arrives on it. This is the one route by which the RTL
  passes a late partial as a final on the new final port, and it leaves
  behind the replay of T.
- *history 97* to *history 257*: the own block T+1 and its partial, with the
  block's first beat 403 + 97 to 257 cycles after the break is declared. The
  sequencer reads slot 0 at about offset 139 and loads it at about 157.

On the RTL of release 1.0 (commit 2a8f687's rtl/, run with this bench on
7fb2b96's tree with replay_seq.sv put back) the finals run fails in part
*east order history 147*::

   BENCH FAIL at 46225.3 ns: west tx: unexpected sum packet ptype 1 final 1
   rfail 0 carrier 0 mask 00 length 32 ts 00030900 check 8a

A probe inside the design showed the cause. The next block's first beat on
carrier 0 came about ten cycles after the sequencer had picked slot 0 and
before it loaded it, so the load read the new timestamp, a mask of 00 and a
slot that was being written. A final of the new block with mask 00 then left
on the new final port about 100 ns before the real final of that timestamp
(mask ff), which the check of masks also reports. No part showed a replayed
final T after a final T+1.

The fix is in ``replay_seq``: at the load, a slot that is no longer complete,
or for a final replay no longer marked as final sent, is skipped and marked
taken for the rest of the request. With it every bench run passes (19 of 19,
``signoff run --only lock,design,bench``), and both the reference model and
the Murphi model already drop a pending replay once the head's next block has
started. The removal of the fix is the planted fault ``replay_load_stale``
(tests/faults/replay_load_stale.patch), which the sign-off's faults check
finds caught by the bench. The sign-off's own draw of mutants does not fall
on the new lines, so the planted fault stands in for a mutant of them.

The parts were first written with FINAL_WAIT at 600 cycles. Part *west order
working* then failed on the fixed RTL with an own-only final of carrier 0
(mask 80) before the finals of carriers 6 and 7. A probe showed the head
issuing a MERGE and then a final request for each carrier, about 150 cycles
a carrier against partials every 94 cycles, so carrier 0's final wait had
run out 746 cycles after its block completed, and whether its own-only final
or carrier 6's final went first depended on where the slot scan stood. The
east parts happened to take carrier 6 first. The reference model does not
model the head's MERGE rate, so the parts use FINAL_WAIT = 900, as the rest
of the finals run does. This limit of the reference model is listed below.

The Murphi model ``protocol.m`` now passes a late partial as a final only
toward the final port, as the RTL does, and the replay cancel has become the
assertion "passed final ahead of an owed final replay". It holds over
2,638,413 states (162 s), and a copy with the old pass rule fails it after
84,164 states with the M4 trace (doc/protocol_model.rst).

ECO stage
---------

flow/eco.tcl now judges every pass's candidates in the order of instance and
pin names, lists the swaps by name, and prints the worst slack and TNS from a
path search. Three sessions on release 1.0's routed database wrote the same
153 swaps (MD5 361dc8b2f8081929ba21f81d453350c3) and the same database. The
swap list differs from the release 1.0 record's (151 swaps) in four lines::

   < _156434_ AO21x1_ASAP7_75t_L
   > _156576_ AO21x1_ASAP7_75t_L
   > _156582_ AO21x1_ASAP7_75t_L
   < place17626 BUFx6f_ASAP7_75t_R
   > place17645 BUFx6f_ASAP7_75t_R
   > place17647 BUFx6f_ASAP7_75t_R

The after-report of those sessions read setup +3.417 ps and hold +4.998 ps,
where release 1.0's session had read -719.75 ps from the kept figure.

First build of 1.1
------------------

The first build was ``make signoff`` from a clean clone of commit 7fb2b96
(the RTL, bench and ECO ordering of 1.1, without the clock exclusion below),
04:56 to 07:52 UTC (176 min, 47.2 GB peak), and ended SIGNOFF FAIL with
27 checks passed and slack failed. Its flow matched release 1.0's in kind: placed setup
-32.4 ps (1.0: -85.5 ps), 6,349 hold buffers after the tree, 125 in the scan
repair and 564 at global route, 22.51% of routing resources with no
overflow, and detailed routing to 0 violations in 70.8 min (39,829, 4,005,
2,136, 37, 8, 8, 0) at a peak of 46.1 GB. Its ECO stage, and a second
session on a copy of its routed database, both wrote the same 106 swaps
(MD5 304573d27f21aba8efaee7529626184d) and the same database. But the hold
passes swapped 45 clock buffers (``clkbuf_*``) to slower flavours and ended
at -4.311 ps, and the sign-off agreed::

   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.004311 ns (at least 0),
         u_comb_w.pkt_word[3]$_DFF_P_/QN to u_comb_w.remote_fifo[7][6]$_DFFE_PP_/SI

A path's pins include its launch clock path, so the hold passes took clock
buffers as candidates. A clock buffer slowed for the hold of one path delays
the capture clock of every flop below it. Release 1.0's ECO had swapped 14
clock buffers in the same way and still met hold by 2.6 ps. Commit 1cbc281
leaves every cell that drives a clock net out of the three passes. On a copy
of the first build's routed database that alone left two scan hops at +0.60
and +1.31 ps, because a hop from one flop's output straight to the next
flop's SI has no other cell, so the hold passes may now also slow the
launching flop. The session then ended at setup +4.047 ps and hold +5.058 ps
with 62 swaps. Seven of them are flops, whose names are escaped
(``u_comb_w.pkt_word\[10\]$_DFF_P_``), and flow/eco_apply.tcl, which read each
line of the swap list as a Tcl list, dropped the backslashes and stopped on
the first of them. Commit 3bd5ce1 splits the line on white space instead. A
clean build of 1cbc281 had been started and was stopped in placement when
that was found. With the ECO stage and the final stage of
3bd5ce1 run again on a copy of the first build's routed database (``make
run-eco`` and ``make run-final`` with that copy as WORK_HOME), the whole
sign-off ended SIGNOFF PASS (29 checks, faults and record included), with
setup +4.0 ps at SS and hold +5.1 ps at FF.

A second clean clone of 7fb2b96 ran beside the first build and had the same
database checksums after synthesis, floorplan, placement, the clock tree and
the scan repair. It was stopped there, before detailed routing, when the
clock exclusion made 7fb2b96 stale.

A clean build of 3bd5ce1 was started at 07:50 UTC. It was in detailed
routing when the machine was shut down, and none of its results were kept.

First build, with the ECO of 3bd5ce1
------------------------------------

The figures in this section are those of the first build (7fb2b96) up to
detailed routing, and of the ECO and final stages of 3bd5ce1 run on a copy of
its routed database, with the whole sign-off run on that copy
(``/var/cache/bingol_urc/probe11``). The stages up to detailed routing are
the same in 3bd5ce1 as in 7fb2b96.

=========================== ============================ ============================
Stage                       Release 1.0                  First build
=========================== ============================ ============================
Synthesis                   131,850 cells, 21,747 flops  130,903 cells, 21,747 flops
Placement, setup at SS      -85.5 ps, TNS -2,220.8 ps    -32.4 ps, TNS -756.2 ps
Hold buffers                8,035 (7,084 after the tree, 7,038 (6,349 after the tree,
                            415 in the scan pass, 536 at 125 in the scan pass, 564 at
                            global route)                global route)
Scan enable tree            1,286 buffers in 446 nets    1,292 buffers in 465 nets
Global route                22.75%, no overflow          22.51%, no overflow
Detailed route              0 violations, 63 min,        0 violations, 70.8 min,
                            46.6 GB                      46.1 GB
ECO                         setup -22.81 ps, hold        setup -17.85 ps, hold
                            -0.35 ps before; 151 swaps   +0.42 ps before; 62 swaps
                                                         (1 slew driver, 48 for
                                                         setup, 13 for hold, 7 of
                                                         them flops)
Final                       138,182 standard cells,      136,236 standard cells,
                            55.6% of the core            55.4% of the core
SLVT cells                  8,397 (6.1%)                 8,999 (6.6%)
``make signoff``            161 min, 47.7 GB             176 min, 47.2 GB (7fb2b96)
=========================== ============================ ============================

Sign-off of the copy (SIGNOFF PASS, 29 checks passed)::

   PASS  slack        42 of 42; setup +4.0 ps at SS, hold +5.1 ps at FF
   PASS  clocks       34 of 34; clock slew 45.2 ps at TT (at most 60) at
                      u_history.w_rd_data[112]/CLK
   PASS  electrical   13 of 13; worst slew 0.2876 ns at FF at _133170_/B
                      (at most 0.32), capacitance 11.3 fF (at most 23.04)
   PASS  faults       1 of 1; the planted fault replay_load_stale is caught
   PASS  bench (19 of 19), gatesim (24 of 24), coverage (97.9% of lines,
         97.3% of branches), mutants (27 of 30, 18 of 20), rtl, equiv,
         routing, drc, lvs, ir, power, placement, size, structure,
         crossings, macros, grid, parasitics, corners, sdc, constrained,
         exceptions, design, goals

Worst paths of each mode (sign-off of the copy):

================ ========= ============================== ========= =========================================
Check            1.0       1.0 path                       first     first build's path
================ ========= ============================== ========= =========================================
setup, func, SS  +3.4 ps   u_history.g_match[1]           +4.0 ps   u_align_e.dec_ptr[1] to
                           .mask_or_request_carrier[1]              u_align_e.e1_head_mask[0]
                           to .apply_sent
setup, func, TT  +142.2 ps dfe_data[42] to                +140.6 ps dfe_data[42] to u_ingress.pin_data[42]
                           u_ingress.pin_data[42]
setup, func, FF  +180.8 ps as at TT                       +178.4 ps as at TT
hold, func, SS   +18.8 ps  u_rx_e.u_fifo.rd_data[142] to  +21.4 ps  east_rx_sop to u_rx_e.in_sop
                           rd_data[48] (scan hop)
hold, func, TT   +11.2 ps  as at SS                       +14.4 ps  u_rx_w.u_fifo.mem[2][211] to
                                                                    mem[0][211] (scan hop)
hold, func, FF   +2.6 ps   scan_in[6] to                  +5.1 ps   u_comb_w.pkt_word[3] to
                           u_history.entry_data[5][116]             u_comb_w.remote_fifo[7][6] (scan hop)
setup, shift, SS +5.83 ns  reg_in_data[0] to              +5.86 ns  reg_in_valid to
                           u_reg_ring.reg_out_data[2]               u_reg_ring.reg_out_data[1]
hold, shift, FF  +2.6 ps   as hold, func, FF              +5.1 ps   as hold, func, FF
================ ========= ============================== ========= =========================================

Power at TT on the workload is 112.4 mW (1.0: 112.8 mW), 63.2 mW of it in
the SRAMs' typical views, so an estimate, and 15.0 mW in the clock trees.
The static drop is 2.15% on VDD (15.1 mV) and 2.44% on VSS (17.1 mV), both
at ``clkbuf_5_15__f_core_clk_ungated`` (1.0: 2.22% and 2.21%). The router
left 0 violations in both releases. DRC has no class beyond a stock block.

Trunk report of the first build
-------------------------------

``make clock-report`` on the copy's final database, against release 1.0's:

============== ============ ============ ============ ============
Group          SS, 1.0      SS, first    FF, 1.0      FF, first
============== ============ ============ ============ ============
ungated        338.0 / 51.8 339.8 / 40.3 245.5 / 49.3 249.9 / 43.2
east_side      326.9 / 24.9 346.0 / 41.8 230.9 / 25.0 243.2 / 42.2
west_side      321.1 / 21.9 358.2 / 29.5 222.7 / 24.1 252.4 / 26.6
align_combine  330.2 / 27.3 342.2 / 26.0 233.1 / 26.7 246.8 / 28.3
history_replay 315.4 / 14.0 341.1 / 8.6  208.8 / 14.0 220.6 / 7.4
core domain    338.0 / 51.8 358.2 / 58.6 245.5 / 50.7 252.4 / 51.4
============== ============ ============ ============ ============

The figures are the latest arrival and the skew of each group, in ps.

The report's verdict is FAIL at SS (core latency 358.2 ps) and PASS at FF. Every group is within 80 ps of skew at both corners, and
every group but west_side within 350 ps at SS. The gate enables have at least
+490.6 ps of setup and +188.1 ps of hold at SS, and +671.6 ps and +110.0 ps
at FF.

The cause lies in the region balance of the clock tree stage
(flow/clock_balance.tcl). It delays each early region at its tap until the
region's latest sink, predicted for the routed design from the placement
estimate, meets that of the slowest region. In the first build the ungated region set
the target at 341.6 ps, and the west side was predicted at 341.2 ps with 5
delay buffers, but came out at 358.2 ps once routed and extracted, 17.0 ps
later than predicted. In 1.0 the same prediction was 4.1 ps short (317.0 ps
predicted, 321.1 ps routed). The delay buffers are already SLVT, so no
flavour swap on the routed database can make them faster, and removing one
needs new clock routing.

Commit a94cb15 therefore stops each delayed region 10 ps short of the
target: a buffer goes in only while the region's predicted latest sink stays
at or below the target less 10 ps. A region predicted as the west side was,
and late by the same 17.0 ps, then ends at most at 348.6 ps. The regions'
latest sinks lie up to 10 ps plus one buffer's step (about 15 ps) apart on
the estimate, against 80 ps of skew allowed. The flow reruns from the clock
tree stage on, and synthesis, floorplan and placement stay as in the first
build.

Layout of the first build against release 1.0
---------------------------------------------

``python3 scripts/compare_layouts.py`` on the final DEFs of release 1.0's run
and of the copy. The netlist was synthesised again, so most generated instance and net
names changed, and only the counts compare directly::

   item                             before      after
   cell                             130148     129198
   hold buffer                        8034       7038
   macro                                10         10
   fill                             259444     258273
   flavour L                         32379      32256
   flavour R                         97406      94981
   flavour SL                         8397       8999
   nets                             140296     138359
   instances in both                120879
     of them with a new master       79457
   instances removed                 17313
   instances added                   15367
   nets in both                     126742
     of them with other pins        126740
   nets removed                      13554
   nets added                        11617

The script counts as hold buffers the instances named ``hold*``. The flow's
logs count 8,035 inserted in 1.0 and 7,038 in the first build.

Builds of a94cb15
-----------------

Two clean clones of a94cb15 were built with empty build folders. The first
(``rel11f``) ran ``make signoff`` from 09:06 UTC. The second (``rel11g``)
ran ``make scan-repair`` beside it from 09:07, and ``make final`` and ``make
handoff`` once the first's detailed routing had ended (10:52), so that the
two routers never ran at once. Their databases had the same MD5 after
placement, the clock tree, the scan repair and detailed routing, their ECO
stages wrote the same swap list (55 swaps, MD5
20ffbcde327ce4055d6d0390368797d1), and their final databases were the same
(6_final.odb, MD5 b187fed5572aa492074e3a9dd0fb0402).

The region balance with the guard put 6 delay buffers on the east side, 4
on the west side (5 in the first build), 1 on the align and combine region
and 11 on the history and replay region, against a target of 341.6 ps less
10 ps; the ungated region set the target as before.

=========================== ============================ ============================
Stage                       First build                  a94cb15 (rel11f)
=========================== ============================ ============================
Synthesis                   130,903 cells                the same netlist
Placement, setup at SS      -32.4 ps, TNS -756.2 ps      the same placement
Hold buffers                7,038 (6,349 after the tree, 7,157 (6,463 after the tree,
                            125 in the scan pass, 564 at 119 in the scan pass, 575 at
                            global route)                global route)
Global route                22.51%, no overflow          22.52%, no overflow
Detailed route              0 violations, 70.8 min,      0 violations, 55.9 min,
                            46.1 GB                      46.1 GB (47.2 GB for the
                                                         process)
ECO                         62 swaps (with 3bd5ce1)      55 swaps
Trunk at SS, latest sink    358.2 ps (west_side)         344.9 ps (west_side), 345.1 ps
                                                         after the ECO of 98c9c19
=========================== ============================ ============================

The second build's router took 67.4 min and peaked at 44.3 GB (45.4 GB for
the process), with the first build's sign-off running beside it. That
sign-off took about 33 minutes (1,906 s to its last check, routing) with the
second build's router beside it and up to 25 GB of swap in use.

Trunk report
------------

``make clock-report`` on the final database of the release run (rel11h at
71fa01f, runs/clock_report.rst; rel11g at 98c9c19 gave the same report
from the same database), against release 1.0's and the first build's:

============== ============ ============ ============ ============ ============ ============
Group          SS, 1.0      SS, first    SS, 1.1      FF, 1.0      FF, first    FF, 1.1
============== ============ ============ ============ ============ ============ ============
ungated        338.0 / 51.8 339.8 / 40.3 339.3 / 38.7 245.5 / 49.3 249.9 / 43.2 250.1 / 42.8
east_side      326.9 / 24.9 346.0 / 41.8 332.0 / 40.9 230.9 / 25.0 243.2 / 42.2 235.1 / 41.3
west_side      321.1 / 21.9 358.2 / 29.5 345.1 / 30.5 222.7 / 24.1 252.4 / 26.6 244.5 / 27.4
align_combine  330.2 / 27.3 342.2 / 26.0 341.9 / 26.4 233.1 / 26.7 246.8 / 28.3 245.8 / 27.8
history_replay 315.4 / 14.0 341.1 / 8.6  326.7 / 7.7  208.8 / 14.0 220.6 / 7.4  212.0 / 6.6
core domain    338.0 / 51.8 358.2 / 58.6 345.1 / 53.9 245.5 / 50.7 252.4 / 51.4 250.1 / 56.4
============== ============ ============ ============ ============ ============ ============

The verdict is PASS at SS and FF: every group within 350 ps and 80 ps. The
west side came out 18.4 ps after its prediction (326.7 ps), about as late
against its prediction as in the first build (17.0 ps), and 4.9 ps inside
the limit. The report of rel11f at a94cb15, before the ECO routed two nets
again, read within 1.2 ps of these (SS core 344.9 / 53.6, FF 249.6 / 55.8).
The gate enables have at least +475.6 ps of setup and +218.8 ps of hold at
SS, and +661.9 ps and +126.3 ps at FF (runs/clock_report.rst). The SLVT share
is 6.6% (8,993 of 136,354 standard cells).

Routing marker and the ECO of 98c9c19
-------------------------------------

rel11f's sign-off ended ``SIGNOFF FAIL bingol_urc (not signed off): 27
passed; failed: routing``::

   FAIL  routing      5 of 7 items passed
         fail rules/Lef58EolKeepOut/M4: 1 ... VDD and _123336_ at 153.904 123.405 um
         fail rules/Metal_Spacing/M4: 1 ... VDD and _123336_ at 153.904 123.405 um

The marker is 1 nm wide, between the end of an M4 wire of ``_123336_`` (from
``_176526_``, OA211x2, to ``_176527_``, INVx1, 59 um) and a VDD shape, and
the check found it in all three of its tilings. The router's last pass had
counted no violation there, and the ECO had swapped neither cell. Commit
a6a13d9 added a step that routes listed nets again; it was written as a
script of its own with a line in mk/flow.mk, and a change to mk/flow.mk is
hashed with synthesis, so the rerun of rel11f at a6a13d9 began again from
synthesis and was stopped there, with rel11f's results lost. Commit 2cbd01f
moved the step into flow/eco_apply.tcl, which is an input of the ECO stage
alone: after the swaps it removes the wires of each listed net, keeps its
guides, runs the detailed router with the route stage's settings (it routes
the nets without wires and keeps the rest), and checks the rules over the
net's pins and 2 um round them, failing on any marker of the net itself.

rel11g, the second clean build of a94cb15, was moved to 2cbd01f and ran
``make signoff``; the stage stamps reran the ECO stage and every later one.
The ECO session wrote the same 55 swaps and read setup -13.392 ps and hold
+1.349 ps before them, +8.337 ps and +5.741 ps after. The router, with
``_123336_`` alone unrouted, worked through 70% of its first pass and then
stopped with ``DRT-1231 Pin u_rx_e.u_fifo.mem\[1\]\[146\]$_DFFE_PP_/SE
does not have access point``, a pin of the scan enable net ``net32608`` (66
pins), whose cell the ECO had not swapped. Commit 98c9c19 lists that net as
well, so that the router builds its pin access again, and rel11g ran ``make
signoff`` once more at 98c9c19.

At 98c9c19 the ECO stage ran from 13:22 to 13:58 UTC. It wrote the same 55
swaps, and the router, with both nets unrouted and every other net kept,
counted 88, 51, 51 and then 0 violations in 31.7 min, at a peak of 47.8 GB
(its own figure; swap was in use). The rule check over each net's pins and
2 um round them then found no marker on either net; it found 5 and 10
markers of other nets in those boxes, which the stage reports and does not
judge::

   ECO reroute: _123336_ routed, 0 markers on it and 5 in all in (113.578 125.037) to (172.284 125.253) um
   ECO reroute: net32608 routed, 0 markers on it and 10 in all in (267.565 112.887) to (282.428 126.873) um

The clock report of the final database (above) read within 1.2 ps of
rel11f's at a94cb15.

Sign-off of rel11g at 98c9c19
-----------------------------

``make signoff`` in rel11g at 98c9c19 ran from 13:21 to 14:34 UTC (72 min:
the ECO stage 36 min, the final stage, then the clock report, the scan shift
simulation, the hand-off views and the sign-off side by side). It ended
``SIGNOFF PASS bingol_urc: 28 passed``, with every figure and path of the
release run below.

Release run
-----------

``make signoff`` in a clean clone of 71fa01f (``rel11h``), with an empty
build folder and nothing else running beside it but a third clone's stages
up to the scan repair (below, *Hand-off views*), ran from 15:43:14 to
19:12:37 UTC on 2026-12-23, 209 min. The stages ended at these times (the
results' write times):

=========================== ======== =============================================
Stage                       ended    notes
=========================== ======== =============================================
Synthesis                   15:46:34 130,903 cells, the netlist of rel11f and rel11g
Floorplan                   15:48:12
Placement                   16:02:06
Clock tree and scan repair  16:24:27 6,463 hold buffers after the tree, 119 in the
                                     scan pass
Global route                16:36:23 575 hold buffers at global route (7,157 in all)
Detailed route              17:37:00 0 violations after 7 passes, 60.7 min, peak
                                     47.05 GB (the flow log's figure)
ECO                         18:26:42 55 swaps (setup -13.392 to +8.337 ps, hold
                                     +1.349 to +5.741 ps), then two nets routed
                                     again: 88, 51, 51, 0 violations in 42.4 min,
                                     peak 47.8 GB, up to 3.3 GB of swap in use
Final                       18:35:32 GDS written
Clock report, scan shift,   19:12:37 ``signoff run`` 2,128 s to its last check
hand-off, sign-off
=========================== ======== =============================================

The stage stamps (the hashes of each stage's inputs) were those of rel11g
for every stage, and the databases after synthesis, floorplan, placement,
the clock tree, the scan repair, detailed routing (5_route_pre_eco.odb) and
the ECO (5_route.odb), the swap list and the final database (6_final.odb,
MD5 315bfffd42b9482bcf44397a98f5b0b7) had the same MD5 as rel11g's. The ECO
router took 42.4 min here against 31.7 min in rel11g, on the same work and
with the same count per pass; the machine was swapping lightly in both. It
ended::

   SIGNOFF PASS bingol_urc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

(the lock is not applicable because a clone outside the project's folder
has no lock beside it; the release run below compared it). Every figure of
the sign-off's report equals rel11g's but the RTL simulation's run time, and
every check's items are the same.
The layout picture runs/release_1_1.png was made by ``make picture`` from
rel11g's final database at 98c9c19, whose MD5 is that of the release run's.
The worst paths of each mode:

================ ========= ====================================================
Check            1.1       path (sign-off)
================ ========= ====================================================
setup, func, SS  +7.7 ps   u_unpack_e.end_slot[0] to u_align_e.cmd_ts[8]
setup, func, TT  +141.6 ps dfe_data[49] to u_ingress.pin_data[49]
setup, func, FF  +178.5 ps dfe_data[116] to u_ingress.pin_data[116]
hold, func, SS   +20.2 ps  scan_in[7] to u_history.entry_data[3][101]/SI
hold, func, TT   +12.5 ps  as at SS
hold, func, FF   +5.3 ps   as at SS
setup, shift, SS +5.85 ns  reg_in_valid to u_reg_ring.reg_out_data[1]
hold, shift      as func   the same paths and figures
================ ========= ====================================================

The clock slew is 56.5 ps at TT (at most 60) at
``u_history.e_wb_ready$_SDFF_PP0_/CLK``; the worst data slew 0.2896 ns at SS
(at most 0.32), capacitance 11.3 fF (at most 23.04). Power at TT on the
workload is 112.4 mW (1.0: 112.8 mW); the SRAMs' share rests on their
typical views. The static drop is 2.13% on VDD (14.9 mV) and 2.41% on VSS
(16.9 mV), both at ``clkbuf_5_15__f_core_clk_ungated``. The routing check
passed 6 of 6, DRC 3 of 3 and LVS 7 of 7. The bench passed 19 of 19, the
gate-level runs 24 of 24, coverage 97.9% of lines and 97.3% of branches, the
mutants 27 of 30 and 18 of 20, and the planted fault replay_load_stale was
caught. The port registers of each clock lie within 29 ps of their mean
arrival at every corner (core_clk 301.0 ps at SS and 210.4 ps at FF).

Hand-off views
--------------

At a94cb15, ``make handoff`` in rel11f and in rel11g wrote these views from
final databases with the same MD5::

          bytes  rel11f                            rel11g
      191427350  29da42fb84dd5d4c6260047933a5915b  0110627c0f9a572fb950bd6ecac595df  bingol_urc.gds
         203100  e48ef61abbda66b70dfb5f1136f6912e  the same                          bingol_urc.lef
       16747929  ae2eeb09e3af00269df9d413a53d1572  the same                          bingol_urc.v
       37706781  fc634559c76dae352b3b68f47d6bb65f  the same                          bingol_urc_pg.v
      242634886  a97b156c1059badea7b4fe898e9962a9  e1955465a5810f19b3189f61b5d190d5  bingol_urc.spef
        1013644  d36eb567ef77421f9162662be9268bf1  the same                          bingol_urc_slow.lib
        1011497  8f08668ecc456141b2467f7449f4fbbf  the same                          bingol_urc_fast.lib
         567726  2daedd970e3ad65a79e1ef28f859262a  the same                          bingol_urc_func.sdc
         569338  1e16c4fb58384719a85dded76dac6533  the same                          bingol_urc_shift.sdc

The two SPEFs differ in 5 bytes, all in the ``*DATE`` line, and without that
line both have the MD5 d8e8a867859cfb2d4df6688696e4060b. The two GDS differ
in 1,404 bytes, all in the dates of the BGNLIB record and of the 233 BGNSTR
records; read record by record with those dates set to zero, both have the
MD5 276a70cc7c3b56c12a53a2f9a49f682a over 21,269,017 records. That reading
was a short script run by hand for this comparison, not a project check.
The manifest's checksums of the GDS and the SPEF therefore change with every
build (Known weaknesses).

The views of the candidate, written by ``make signoff`` in rel11g at 98c9c19
(final database MD5 315bfffd42b9482bcf44397a98f5b0b7), had these checksums
for the seven views that carry no date: the LEF e48ef61a..., bingol_urc.v
ae2eeb09..., bingol_urc_pg.v fc634559..., the slow and fast models
214953bb... and 5c79614e..., and the SDC of func and shift 03b560fe... and
ddb8ed40.... The netlists and the LEF are those of a94cb15, since the ECO
routed two nets again and changed no cell.

Commit 71fa01f sets the date of the GDS (its BGNLIB and BGNSTR records) and
of the SPEF (its ``*DATE`` line) to the date of the last commit that changed a
build input (scripts/handoff_dates.py, called by mk/handoff.mk), here
2026-12-23 15:40:33 UTC. The script stops on a file that it cannot read as a
whole GDS library (tried on a file of text) or on a SPEF without a ``*DATE``
line in its header (tried on a cut copy). KLayout's Python module read a re-dated copy of
rel11g's GDS (top cell bingol_urc, 235 cells; the script re-dated 233
structures).

The release run (rel11h) wrote these views (build/handoff/manifest.txt)::

   191431484  57756f2c2fa8e48de57e82c447964684  bingol_urc.gds
      203100  e48ef61abbda66b70dfb5f1136f6912e  bingol_urc.lef
    16747929  ae2eeb09e3af00269df9d413a53d1572  bingol_urc.v
    37706781  fc634559c76dae352b3b68f47d6bb65f  bingol_urc_pg.v
   242634132  ad8d4080e3095cc4decb82f3f0b9e422  bingol_urc.spef
     1013629  214953bb8b99e0232611a0f681fa56fd  bingol_urc_slow.lib
     1011514  5c79614ebbf99308eab53784d3b29a82  bingol_urc_fast.lib
      568836  03b560feb1fe9f51cc66f20bfdc18e54  bingol_urc_func.sdc
      569338  ddb8ed4096d9688527a3a96ff8644d73  bingol_urc_shift.sdc

   Built from commit 71fa01fcbc126a5d952e51b5308a3d01bbd904c9, with uncommitted
   changes to 1 tracked file(s): runs/clock_report.rst.

The one changed file is the clock report excerpt that ``make signoff``
writes into the checkout before the hand-off step. rel11g's checkout was then
moved to 71fa01f as well, and ``make handoff`` there (which reran no flow
stage, since no stage input changed) wrote the same nine checksums, line for
line (``diff`` of the two manifests' tables: no difference). These are the two
builds compared: rel11h is a clean clone of 71fa01f built from an empty
folder; rel11g is a clean clone of a94cb15 built from an empty folder up to
detailed routing, whose ECO and final stages ran at 98c9c19 and whose
hand-off ran at 71fa01f, with the same stage stamps as rel11h at every
stage. A third clean clone of 71fa01f (``rel11i``) ran beside the release
run up to the scan repair; its databases after synthesis, floorplan,
placement, the clock tree and the scan repair, and its scan chain list, had
the same MD5 as rel11h's and rel11g's. It was stopped there, because its
router (47 GB) could not run beside the release run's routers and sign-off
within the machine's 48 GB and this session's time.

Release bars
------------

``signoff run signoff/bingol_urc.toml --release -j 12 --out
build/signoff_release`` ran on the release run's results, from 19:16:31 to
19:51:02 UTC (34.5 min), in the clone mounted at a folder beside the lock so
that the lock is compared. It ended::

   SIGNOFF PASS bingol_urc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The two checks beyond the 28 of ``make signoff`` are the lock (2 of 2: no
locked file missing or changed, every locked limits file included) and the
record (18 of 18: each figure that ``make signoff`` wrote to runs/signoff.csv
measured again within its tolerance, for example setup slack 0.007722 ns and
power 112.45 mW, as recorded). Every other check passed with the same items as in ``make
signoff``. (An earlier ``--release`` run on rel11g's results at 98c9c19, at
14:37 UTC, had passed every check up to and including routing when it was
stopped; it left no verdict.)

Known weaknesses
----------------

- The two builds whose hand-off checksums agree are not both clean builds
  of 71fa01f: rel11g ran its stages up to detailed routing at a94cb15, its
  ECO and final stages at 98c9c19 and its hand-off at 71fa01f, each with
  the same stage stamps as rel11h. A third clean clone of 71fa01f matched
  rel11h only through the scan repair, since two routers of 47 GB cannot run
  at once on this machine.
- The date in the hand-off GDS and SPEF is that of the last commit that
  changed a build input, not the time of writing, so it does not tell when
  a view was written; the manifest names the commit.
- The router's last pass counted no violation where the sign-off's routing
  check found one (M4 spacing to a VDD strap). The ECO stage routes such
  nets again by name, so a change that moves the layout needs the list
  checked again against the sign-off.
- The reference model does not model the head's rate of MERGEs and finals
  (about 150 cycles a carrier against one partial every 94 cycles on a busy
  link). A case whose partials arrive back to back needs a FINAL_WAIT with
  that margin, or the model predicts a merged final where the RTL sends the
  own block alone.
- The surviving mutant in ``replay_seq`` (``take`` stuck at 1 in the logic of
  ``kind``, also a survivor in 1.0) lets the kind register follow a new
  request two cycles before the take. No bench run reaches a load or an
  offer inside those two cycles.
- A first-node replay of unsent blocks (REPLAY_UNSENT) is not checked again
  at the load for a block sent live since the scan. The head would drop such
  a repeat as an overlap. No bench run covers it.
- Margins: setup +7.7 ps at SS, hold +5.3 ps at FF, and the west side's latest sink is 4.9 ps inside
  350 ps at SS.

