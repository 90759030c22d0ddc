First node's send delay
=======================

The ring-latency budget of the specification starts its clock when block T
completes in the history, and its first step is node 0 sending T. That step
was written as 68 cycles of fill and two ring cycles, 69.1 ns, and the
replay-window formula of the integration notes starts from the same figure.
This run measured the step on the ring of RTL nodes, for blocks spread
evenly and for a DFE that sends the 16 carriers of a period back to back.

Node 0 is first, node 7 the head, every crossing 20 ns, ``tx_ready`` at 1 on
every port, and node 0's ring clock runs at nominal frequency. The delay is
taken per block from the core cycle in which its slot becomes complete
(``complete`` of ``local_history``) to the ring cycle in which its sum header
leaves the east transmit pins, on the same pin convention as the hop figures
of *Ring of eight RTL nodes*. The RTL is that of 222be94. The bench is that
of 8515040, which is 222be94 with the print of these figures and the
``+block_spacing`` plusarg added to ``tb/ring_tb.sv``.

::

   verilator <options and sources of scripts/ring_runs.py build> -j 2   # into build/ring/obj
   build/ring/obj/ring +latency=20 +carriers=16 +periods=8
   build/ring/obj/ring +latency=20 +carriers=16 +periods=8 +block_spacing=60

``+block_spacing=60`` starts carrier j of a period 60 ns after carrier j - 1,
less than the 64 cycles (60.2 ns) that a block takes, so the DFE sends the
16 blocks back to back. Both runs ended ``RING PASS`` with 128 complete
blocks, no counts at any node and ``dfe_ready`` never low.

Results
-------

Evenly spread, the delay was 81.6 to 83.9 ns for all 128 blocks. The first
block of a burst meets the same idle link. Each later block leaves 24.3 ns
later against its own completion, because the link takes 84.48 ns a packet
and the DFE delivers one block every 60.2 ns.

::

   first node: completion in the history to header out, ns
     carrier  0  8 blocks  min   81.6  max   83.9
     carrier  1  8 blocks  min  104.9  max  107.2
     ...
     carrier 14  8 blocks  min  420.2  max  423.5
     carrier 15  8 blocks  min  445.4  max  446.8
     last DFE beat to completion  min 3.8  max 4.7
   FIGURE first_send_ns min 81.6 max 446.8 blocks 128

=========================================  ==============  ===========
Delay from completion to header out (ns)   Min             Max
=========================================  ==============  ===========
Evenly spread, 128 blocks                  81.6            83.9
Back to back, block 1 of 16 (8 blocks)     81.6            83.9
Back to back, block 16 of 16 (8 blocks)    445.4           446.8
=========================================  ==============  ===========

The minimum and maximum of block 16 lie 363.8 and 362.9 ns above those of
block 1, as the specification's queueing of 15 * 24.26 = 363.8 ns gives.

Runs of 4 periods of each kind gave figures inside these ranges. From the
last DFE beat at the pins the delays are 3.8 ns longer (4.7 ns for some
blocks of a burst).

In a trace of carrier 3 (``+trace=3 +trace_carrier=3``, two periods, blocks
spread evenly) the aligner issued the LOCAL stream about 7 ns after
completion, reckoned from the DFE start, and the header left 75.9 and
76.4 ns after the issue. The old figure left out the issue, and the pipeline
and crossing behind the fill take about 7 ns more than it allowed. Where
exactly those 76 ns go was not traced.

Documents
---------

The worst figure, 83.9 ns, replaces 69.1 ns in the budget, and the figures
that rest on it follow.

===================================================  ================  ================
Figure                                               Before            After
===================================================  ================  ================
First node's send in the budget                      69.1 ns           83.9 ns
Total of the link 6 path                             1778.3 + 15L ns   1793.1 + 15L ns
Largest L, hand derivation                           4.4 ns            3.4 ns
Largest L with a hop of one packet, FINAL_WAIT 1968  25.3 ns           24.3 ns
16th block of a burst, after its completion          424 ns            447 ns
``REPLAY_WINDOW`` of nodes 0 to 6 (cycles)           395 540 685 831   411 556 701 846
                                                     976 1121 1266     992 1137 1282
===================================================  ================  ================

Not checked
-----------

Only node 0's east port was measured, at one crossing latency and with
``tx_ready`` at 1. The budget's replay start at node 6 (72 cycles, 67.8 ns)
holds a fill of the same kind and was not measured. The rows of the budget
for links 0 to 5 and the reference model's send delay were not recomputed.
The specification's replay-window rule under the timers starts from 83.9 ns
too, which gives node 6 1187 ns and 1282 cycles (1172 ns and 1266 cycles
before). The ring testbench and the model still program ``REPLAY_WINDOW`` from 69.1 ns, so the
ring runs keep their earlier windows.
