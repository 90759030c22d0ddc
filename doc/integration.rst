Bingol-URC integration notes
============================

Bingol-URC is delivered as one flat hard block, ``bingol_urc``, for the ASAP7
platform. These notes give what the chip must provide around it. The ports and
registers are specified in *Bingol-URC interface*, and the sizes and budgets
are derived in *Bingol-URC specification*.


Clocks
------

===============  ==========  =======================================  ======================
Clock            Period      Source                                   Pin
===============  ==========  =======================================  ======================
``core_clk``     0.941 ns    chip PLL, the same clock as the DFE      south edge, centre
``east_rx_clk``  2.56 ns     recovered by the east MAC                east edge
``west_rx_clk``  2.56 ns     recovered by the west MAC                west edge
``ring_tx_clk``  2.56 ns     ring reference, shared by both MACs      north edge, centre
``reg_clk``      10 ns       register ring                            north edge
===============  ==========  =======================================  ======================

The clocks are asynchronous to each other, and every crossing inside the block
is synchronised. The DFE must be clocked by the same PLL output as
``core_clk``, because its valid/ready interface is synchronous. In ``shift``
mode every clock pin runs at 10 ns.


Resets
------

Every clock has its own active-low reset, asserted asynchronously and released
inside the block through two flops of its clock. The resets may be released in
any order, and each may be asserted alone while the others run. Hold each reset
low for at least 30 ns. The clock-crossing FIFOs flush on a reset of any
length, but the core reset state reaches the register ring as a level through
a two-flop synchroniser on ``reg_clk``, and 30 ns is three of its cycles. A
receive clock can stop while its link is down, and the block does not need it
to run for the core side to work.

``dfe_ready`` falls at the first ``core_clk`` edge after ``core_rst_n`` falls.
The rest of the core enters and leaves reset one cycle after the ingress,
because each unit takes the reset through a flop of its own, and the first DFE
beat can move at the fourth ``core_clk`` edge after ``core_rst_n`` rises.

A reset of the core domain alone also resets the registers, so you must
program them again afterwards. A reset of ``reg_clk`` alone keeps them. At
power-up, start the clocks, release ``reg_rst_n`` and ``core_rst_n``, program
the registers with ``enable`` at 0, release the receive and transmit resets,
and then set ``enable``.


Pins and port budgets
---------------------

====================  ===========================  =========  ======================================
Interface             Edge                         Layers     Budget to the clock at the port flops
====================  ===========================  =========  ======================================
East ring port        east, spread along the edge  M4, M6     1.15 ns in and out, own clocks
West ring port        west, spread along the edge  M4, M6     1.15 ns in and out, own clocks
DFE and ``core_clk``  south, middle                M5, M7     612 ps in and out
Register ring         north, centre gap            M5, M7     5 ns in and out
Scan                  north, centre gap            M5, M7     30% of the 10 ns shift period
====================  ===========================  =========  ======================================

Each reset pin sits with the clock pin of its domain, and has 30% of that
clock's period. The east and west ring ports take the receive data on their own
recovered clocks and drive transmit data on ``ring_tx_clk``. Each port has a
flop next to its pin, so the budgets are the whole of what the neighbours may
use.

The neighbours must also meet the following:

* The ring MACs must not hold ``east_tx_ready`` or ``west_tx_ready`` low for
  more than 13 ring cycles in a row. A longer stall can trip the far node's
  watchdog at the programmed D.
* For every single break in a ring of eight to be covered, each crossing
  (both MACs and PHYs and the cable) must take at most 29 ns. With longer links
  a break near the head loses blocks, which are counted.
* The fronthaul partner sits on the link between the head and node 0. It must
  take final sums from either of its ring ports and pass every other packet on
  round the ring, idle packets included. It must keep the first final of each
  timestamp and carrier and drop a repeat, because the head sends its recent
  finals again when its output link breaks. Finals reach it in timestamp order
  along one path, but not across a change of the head's final port. It must
  run the same link watchdog as a node on both of its receive ports and write
  its own link state into the remote-failure flag of every header it sends, so
  that a break of one fibre next to it is found. Its pass-through latency
  counts in its crossing.
* The DFE must send every block as 64 beats in a row, one block per carrier
  every 2.083 us, and honour ``dfe_ready``. It should spread the 16 blocks of a
  period evenly. Blocks sent back to back are combined correctly, but reduce
  the ring coverage near the head. The DFEs of all nodes must deliver the same
  timestamp within LOCAL_WAIT of each other.


Register-ring chain
-------------------

The block is one node of a daisy chain. ``reg_in_*`` comes from the previous
node and ``reg_out_*`` goes to the next, and the chain closes at the ring
master. To reach the node at position p (0 being the first node after the
master), the master sends a request with hop p. Each node forwards a frame two
``reg_clk`` cycles after it arrives, and the response returns to the master
round the rest of the chain. The master must keep one request outstanding at a
time and send each frame as seven bytes on consecutive cycles. A request to a
node whose core is in reset is answered when the core leaves reset.


Programming a ring
------------------

Number the nodes 0 to N - 1 in the direction of the sums, with node 0 first
and node N - 1 the head, whose working transmit port faces the fronthaul
partner. For sums travelling east, program every node with ``enable`` at 0 as
follows.

==================  ===============================================================
Field or register   Value
==================  ===============================================================
node_index          the node's number
ring_size - 1       N - 1
head_index          N - 1
work_dir            0
role_east           0 on node 0, 2 on node N - 1, 1 on every other node
role_west           only the working direction's role is used, write the same value
``SHIFT``           the smallest s with 2^s >= N, so 3 for a ring of eight
``WATCHDOG``        150
``IDLE_INTERVAL``   8
``LOCAL_WAIT``      600
``FINAL_WAIT``      2060
``REPLAY_WINDOW``   by position, see below
==================  ===============================================================

The replay window of node k, in nanoseconds, is
60.2 + k(90 + L) + 84.5 + L + 141.2 + 3.8 + 20, where L is the latency of one
crossing, and it is programmed in core cycles (divide by 0.941). For a ring of
eight with L = 29.2 ns this gives:

====  ====  ====  ====  ====  ====  ====  =============================
0     1     2     3     4     5     6     node
360   487   613   740   867   993   1120  ``REPLAY_WINDOW`` in cycles
====  ====  ====  ====  ====  ====  ====  =============================

The head never turns. Its window selects the finals that it sends again on its
other port when its output link breaks, counted from each block's completion.
A lost final completed up to FINAL_WAIT plus D + P + 2L + 3.8 ns before the
break is declared, about 2,370 cycles, which is longer than a block stays in
the history (2,150 cycles), so leave the head at its reset value of 4000, which
takes every final that its slots still hold. Clear the counters by writing
each of them, set ``IRQ_ENABLE``, then set ``enable``, starting at the head and
going back to node 0, so that no partial reaches a node that is not yet
enabled.


Scan
----

In ``shift`` mode, drive every clock pin at 10 ns, hold ``scan_en`` at 1,
which also holds every regional clock gate open, and hold every reset pin
high. The chains and their clocks are listed in *Bingol-URC interface*.
They are stitched during placement, by clock domain and location, so in the
RTL ``scan_in`` is unused and ``scan_out`` is tied to 0. Use the netlist and
the placed database for the chain order and lengths, which change with every
run. In run first_full_place the eight ``core_clk`` chains held 2,668 to 2,676
flops each, the two receive chains 2,638 each, the ``ring_tx_clk`` chain 1,154
and the ``reg_clk`` chain 199. The reset synchroniser flops are not in any
chain, and every synchroniser's first stage is followed by its second in the
chain, so no chain ends on a first stage.


Power
-----

The block has one supply pair, VDD and VSS, with a power grid on M1 to M7 fed
at the block's pins on the top layer. The static IR drop must stay within 3%
of the supply on each rail. The analysis takes 4 mW for each of the eight
256x128 macros and 3 mW for each of the two 64x256 macros, 38 mW in all. These
macro figures rest on a typical-only model and are estimates. The standard-cell
power comes from the activity of the sustained workload.


Hand-off views
--------------

The Makefile builds the hand-off views from the routed database: the GDS, the
LEF abstract, a Liberty timing model, the netlist, the SPEF, and the
constraints of both modes (``func`` and ``shift``). It also writes the trunk
report, with insertion delay and skew for each clock region and for the whole
core domain at SS and FF. Timing in the Liberty model rests on the
typical-only SRAM model.
