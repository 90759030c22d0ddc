Bingol-URC interface
====================

This is what you see at the ports and registers of ``bingol_urc``, with
``LANES`` = 4. Every output comes straight from a flop, and every input is
taken by a flop next to its pin with no logic in front. Control outputs take
the reset values given in the tables from the reset of their own clock
domain. Data outputs are not defined while their valid signal is 0.


Ports
-----

Clocks and resets
.................

==================  ===  =====  ===============================================
Port                Dir  Width  Meaning
==================  ===  =====  ===============================================
``core_clk``        in   1      core clock, 941 ps, also times the DFE interface
``core_rst_n``      in   1      core reset, active low
``east_rx_clk``     in   1      east receive clock, 2.56 ns
``east_rx_rst_n``   in   1      east receive reset, active low
``west_rx_clk``     in   1      west receive clock, 2.56 ns
``west_rx_rst_n``   in   1      west receive reset, active low
``ring_tx_clk``     in   1      clock of both transmit ports, 2.56 ns
``ring_tx_rst_n``   in   1      transmit reset, active low
``reg_clk``         in   1      register ring clock, 10 ns
``reg_rst_n``       in   1      register ring reset, active low
==================  ===  =====  ===============================================

Each reset is asserted asynchronously and released through two flops of its
own clock. What each reset does, and when each port takes its first transfer
after it, is given under Resets below.

Ring ports
..........

The west port has the same signals with the prefix ``west_``.

==================  ===  =====  ===============  =====  =============================================
Port                Dir  Width  Clock            Reset  Meaning
==================  ===  =====  ===============  =====  =============================================
``east_rx_data``    in   256    ``east_rx_clk``         ring word
``east_rx_valid``   in   1      ``east_rx_clk``         word present
``east_rx_sop``     in   1      ``east_rx_clk``         first word of a packet
``east_rx_eop``     in   1      ``east_rx_clk``         last word of a packet
``east_rx_error``   in   1      ``east_rx_clk``         packet bad, read with ``eop`` only
``east_tx_data``    out  256    ``ring_tx_clk``         ring word
``east_tx_valid``   out  1      ``ring_tx_clk``  0      word present
``east_tx_sop``     out  1      ``ring_tx_clk``  0      first word of a packet
``east_tx_eop``     out  1      ``ring_tx_clk``  0      last word of a packet
``east_tx_ready``   in   1      ``ring_tx_clk``         the MAC takes the word
==================  ===  =====  ===============  =====  =============================================

A receive port has no ready. It takes a word on every edge where valid is 1,
and words may come with gaps. A word with valid at 1 outside a packet and
without ``sop`` is ignored and not counted. The port takes nothing while its
own domain or the core is in reset, and a packet whose header was not taken
is dropped whole. A transmit word moves on an edge where valid and ready are
both 1. Once valid is 1, the word, ``sop`` and ``eop`` stay unchanged until
that edge. A packet is in the packet buffer as a whole before its first word
leaves, so it is sent without gaps while ready is 1. When exactly IDLE_INTERVAL ring cycles have
passed without a word moving on a transmit port, the next cycle carries an
idle packet, so idle packets on a quiet link are IDLE_INTERVAL + 1 cycles
apart. A sum word that is ready goes first, and the count restarts with every
word that moves.

DFE
...

===============  ===  =====  ===============  =====  ==================================================
Port             Dir  Width  Clock            Reset  Meaning
===============  ===  =====  ===============  =====  ==================================================
``dfe_data``     in   128    ``core_clk``            four samples, lane l in bits 32l+31 to 32l
``dfe_carrier``  in   4      ``core_clk``            carrier number, the same on every beat of a block
``dfe_sob``      in   1      ``core_clk``            first beat of a block
``dfe_ts``       in   32     ``core_clk``            block timestamp, read on the ``dfe_sob`` beat
``dfe_valid``    in   1      ``core_clk``            beat present
``dfe_ready``    out  1      ``core_clk``     0      the block takes the beat
===============  ===  =====  ===============  =====  ==================================================

Register ring and scan
......................

=================  ===  =====  ============  =====  =======================================================
Port               Dir  Width  Clock         Reset  Meaning
=================  ===  =====  ============  =====  =======================================================
``reg_in_data``    in   8      ``reg_clk``          frame byte from the previous node
``reg_in_valid``   in   1      ``reg_clk``          byte present
``reg_out_data``   out  8      ``reg_clk``          frame byte to the next node
``reg_out_valid``  out  1      ``reg_clk``   0      byte present
``reg_irq``        out  1      ``reg_clk``   core   interrupt, a level, 0 while the core is in reset
``scan_en``        in   1      every clock          shift enable, opens every regional clock gate
``scan_in``        in   12                          chain inputs
``scan_out``       out  12                          chain outputs, tied to 0 in the RTL
=================  ===  =====  ============  =====  =======================================================

Chains 0 to 7 run on ``core_clk``, chain 8 on ``east_rx_clk``, chain 9 on
``west_rx_clk``, chain 10 on ``ring_tx_clk`` and chain 11 on ``reg_clk``.


Ring packets
------------

A packet is one header word followed by ``length`` payload words. A sum packet
has 32 payload words, and payload word k holds samples 8k to 8k+7, sample j in
bits 32j+31 to 32j. Its low 128 bits are therefore block word 2k and its high
128 bits block word 2k+1. A sample has I in bits 15 to 0 and Q in bits 31 to
16, both two's complement. An idle packet is a header alone, with ``sop`` and
``eop`` on the same word, and carries timestamp 0, carrier 0 and mask 0.

=========  ==========  ===========================================================
Bits       Field       Meaning
=========  ==========  ===========================================================
1:0        ptype       0 idle, 1 sum, 2 and 3 fail the check
2          final       final sum from the head
3          rfail       remote failure, the sender's receive port on this link is down
7:4        carrier     carrier number
15:8       mask        bit k set when node k has contributed
21:16      length      payload words, 32 for a sum and 0 for an idle packet
23:22      reserved    0
55:24      ts          block timestamp
63:56      check       8'hA5 XOR bytes 0 to 6 of the header
255:64     reserved    0
=========  ==========  ===========================================================

A header passes when ``sop`` is set on it, the check byte matches, ptype is 0
or 1, length matches ptype and the reserved bits are 0. A failed header is
counted and its packet dropped. A sum packet is good when its header passes,
exactly 32 payload words follow with ``eop`` on the last, and ``error`` is 0 on
that word. A ``sop`` inside a packet ends the packet as bad and starts a new
one. If a receive FIFO is full, the packet is cut and ends as bad. The
transmit port writes the rfail bit into every header it sends, idle or sum,
and recomputes the check byte.


DFE interface
-------------

A beat moves on a ``core_clk`` edge where ``dfe_valid`` and ``dfe_ready`` are
both 1. A block is 64 beats of one carrier in a row, the first with
``dfe_sob``, and ``dfe_valid`` may be 0 between its beats. Beats of other
carriers must not come inside a block. Each of
these errors drops the block in progress and counts once in
``cnt_ingress_drop``:

* a beat whose carrier differs from the block's (the rest of the block up to
  the next ``dfe_sob`` is discarded),
* a ``dfe_sob`` before the 64th beat (the old block is dropped and the new one
  starts),
* beats with no block in progress (discarded, and counted once for all such
  beats up to the next ``dfe_sob``, whatever cycles with ``dfe_valid`` at 0
  come between).

An accepted ``dfe_sob`` starts overwriting the history slot of its carrier, and
the old block of that carrier is gone from then on. Accepted beats wait in an
8-entry queue in front of the history banks. ``dfe_ready`` is a flop loaded
every cycle from the queue's credit. It is 1 in a cycle when the queue held
at most 5 entries at the end of the cycle before, which leaves room for the
beat in the input flops and two more accepted beats. The queue fills when
reads and write-backs take the banks or when the overtake guard holds a write,
and it drains up to two entries a cycle. In the sustained workload at live
rate the block takes at least 990 samples per lane in every 1000 cycles in
which ``dfe_valid`` is 1. The figure holds with the 16 blocks of a period
spread evenly. Blocks sent back to back can take fewer while the overtake
guard holds them, and a burst whose blocks met partials of the same carrier
took 953 per 1000.

Each 16-bit component x is scaled with the shift s from the ``SHIFT``
register. For s > 0, y = (x + 2^(s-1)) >>> s with a 17-bit intermediate, and
for s = 0, y = x. The result is then saturated to -2^(15-s) to 2^(15-s) - 1.

=====  ===========  ===========  =============================================
s      x = 32767    x = -32768   eight nodes at full scale
=====  ===========  ===========  =============================================
0      32767        -32768       saturate in the combiner
3      4095         -4096        32,760 and -32,768, no saturation
=====  ===========  ===========  =============================================


Register ring
-------------

The register ring is a byte stream on ``reg_clk``. A frame is seven bytes on
seven consecutive cycles with ``reg_in_valid`` at 1, in the order hop, op,
addr, d0, d1, d2, d3 (data little-endian). A cycle with valid at 0 ends a
frame. A frame that ends before its op byte is forwarded as it is, whatever
its hop. A request for this node that ends before its seventh byte is
discarded without an answer. The bytes of every other frame are forwarded as
they arrive, so a short frame travels on as it is, and no node answers it.

=======  =============================================
op       Meaning
=======  =============================================
8'h01    write request
8'h02    read request
8'h81    write done, data as written
8'h82    read data
8'h8F    no such register, data 0 for a read and as written for a write
=======  =============================================

A node that receives a request with hop not 0 forwards it with hop decreased
by one. With hop 0 it performs the access and sends the response frame (hop
0, op with bit 7 set, addr, data) in place of the request. Responses and all
other frames pass unchanged. Forwarded bytes leave two ``reg_clk`` cycles
after they arrive. A response leaves once ``reg_file`` has acknowledged, and a
request waits while the core is in reset. The ring master must keep at most one
request outstanding. A frame that arrives while this node's response is pending
is held and forwarded after it. ``reg_irq`` is 1 while any bit is set in both
``IRQ_STATUS`` and ``IRQ_ENABLE``, synchronised to ``reg_clk``.


Register map
------------

Registers are 32 bits wide at word addresses. Writes to read-only (RO)
registers have no effect and are answered with 8'h81. A write of any value
clears a WC counter.

=========  =================  ======  ===============  ===========================================
Address    Name               Access  Reset            Fields
=========  =================  ======  ===============  ===========================================
0x00       ``ID``             RO      32'hB1C0_0004    32'hB1C0_0000 + ``LANES``
0x01       ``RING``           RW      0                see below
0x02       ``SHIFT``          RW      0                2:0 shift s
0x03       ``WATCHDOG``       RW      2000             19:0 D in core cycles
0x04       ``IDLE_INTERVAL``  RW      64               11:0 quiet ring cycles before each idle packet
0x05       ``REPLAY_WINDOW``  RW      4000             19:0 core cycles
0x06       ``LOCAL_WAIT``     RW      600              15:0 core cycles
0x07       ``FINAL_WAIT``     RW      1500             19:0 core cycles
0x08       ``STATUS``         RO                       see below
0x09       ``IRQ_STATUS``     W1C     0                3:0 interrupt events
0x0A       ``IRQ_ENABLE``     RW      0                3:0 enables, as ``IRQ_STATUS``
0x10-0x1F  counters           WC      0                15:0 count, a write of any value clears
=========  =================  ======  ===============  ===========================================

Every other address answers 8'h8F. The reset values of the timers are not the
values that a ring needs, which *Bingol-URC integration notes* gives.

=====  ==============  ==========================================================
Bits   ``RING`` field  Meaning
=====  ==============  ==========================================================
2:0    node_index      this node's bit in the mask
6:4    ring_size - 1   full mask is (1 << ring_size) - 1
10:8   head_index      index of the head node, stored and read back only
12     work_dir        0 sums travel east (west receive to east transmit)
17:16  role_east       configured role when work_dir is 0: 0 first, 1 member,
                       2 head, 3 acts as member
19:18  role_west       the same when work_dir is 1
24     enable          1 combines and forwards sums, opens the aligner region
=====  ==============  ==========================================================

The other bits read as 0. Only the role field of the working direction is
used, and the node is the head when that field is 2, whatever head_index
holds. With enable at 0 both roles are OFF and the aligner and combiner region
stops once its streams have ended, so received sums are neither combined nor
forwarded, and nothing counts them but the header check in the receive port.
The transmit ports still send idle packets, and the watchdogs, breaks and
``STATUS`` still follow the links.

=====  =====================================================================
Bits   ``STATUS`` (live values)
=====  =====================================================================
0      break_e, the east receive port is broken
1      break_w, the west receive port is broken
2      link_down_e
3      link_down_w
4      rfail_rx_e, the last header on the east port carried rfail
5      rfail_rx_w
6      turned, the node has turned
7      first_work, the node is first in the working direction
11:8   gate enables, east side, west side, aligner and combiner, replay
=====  =====================================================================

``IRQ_STATUS`` bit 0 is set when break_e rises, bit 1 when break_w rises,
bit 2 when either falls and bit 3 when a counter reaches 16'hFFFF.

Counters count events in the core domain and stop at 16'hFFFF. The suffix
``_e`` names the east receive port, except for ``cnt_align_overflow_e``, which
belongs to the eastbound aligner fed by the west port. The counters without a
suffix are shared by the two directions, and an event of each direction in
the same cycle adds 2.

=======  ==========================  ==========================================================
Address  Counter                     Counts
=======  ==========================  ==========================================================
0x10     ``cnt_ingress_drop``        DFE blocks dropped
0x11     ``cnt_rx_hdr_err_e``        failed headers on the east port
0x12     ``cnt_rx_hdr_err_w``        failed headers on the west port
0x13     ``cnt_rx_err_e``            sum packets from the east port that ended bad
0x14     ``cnt_rx_err_w``            the same for the west port
0x15     ``cnt_align_overflow_e``    headers dropped with 8 blocks waiting, eastbound
0x16     ``cnt_align_overflow_w``    the same, westbound
0x17     ``cnt_late_local``          partials passed without the own bit, slot already newer
0x18     ``cnt_missing_local``       partials passed without the own bit after LOCAL_WAIT
0x19     ``cnt_drop``                partials dropped by role or at the head, finals at the head
0x1A     ``cnt_overlap``             partials dropped at the head for an overlapping mask
0x1B     ``cnt_final_incomplete``    finals sent with an incomplete mask
0x1C     ``cnt_break_e``             breaks declared on the east port
0x1D     ``cnt_break_w``             breaks declared on the west port
0x1E     ``cnt_replay``              blocks sent by a replay: a turn, a new first node's
                                     backlog or the head's final replay
0x1F     ``cnt_final_lost``          head slots rewritten without a final of their own
=======  ==========================  ==========================================================

``cnt_late_local`` and ``cnt_missing_local`` count a partial when its pass
starts, even if the packet then ends bad and is discarded.

At the head, ``cnt_drop`` also counts a partial whose timestamp is not newer
than the last final of its carrier, and a late or missing partial that
arrives on the direction whose transmit port is not the final port (which
also counts in ``cnt_late_local`` or ``cnt_missing_local``).
``cnt_final_lost`` also counts a block that was closed without a final
because a partial of the same or a newer timestamp had already left as the
final.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Two partials of one block at the head, one from each direction
     - The second waits in its align bank until the first MERGE's last
       write-back has been written into the history bank. If both are ready
       in the same cycle, direction E goes first. The final follows the
       second MERGE if the mask is then full.
   * - FINAL_WAIT expires while a MERGE of the same slot runs
     - The final waits for the MERGE and carries the merged mask.
   * - A partial reaches the head after a final of its timestamp and carrier,
       or of a newer one, has left
     - Dropped at once and counted in ``cnt_drop``. One final leaves per
       timestamp and carrier.
   * - A late or missing partial at the head
     - It leaves as the final if it arrived on the direction whose transmit
       port is the final port. On the other direction it is dropped.
   * - The head's final port changes while finals are on the old path
     - The head sends again, on the new port, the finals that its slots still
       hold within REPLAY_WINDOW. Finals from the two ports can reach the
       partner out of timestamp order, and a repeat is the partner's to drop.
   * - Ingress write against a stream on the same slot
     - The write of word w waits while a stream of either direction is active
       on that slot for an older block and has not passed word w (for a
       MERGE, the oldest word not yet written back), and while a write-back
       of that slot is queued. ``dfe_ready`` falls once the ingress queue
       fills.
   * - Write-back against the other direction's stream on the same slot
     - The write-back of word w waits while that stream has not passed
       word w.
   * - History bank accesses in one cycle
     - Fixed priority per bank: reverse-direction read, working-direction
       read, write-backs (reverse then working), ingress write. A read is
       granted in the cycle of its request, and its data arrives exactly 3
       cycles later. A loser tries again next cycle.
   * - Packet buffer read and write in one cycle
     - The read toward the ring FIFO goes first, and the write takes the next
       free cycle. Reads never come in two cycles running.
   * - Align bank write and read in one cycle
     - The write from the receive port goes first, because the port cannot
       wait. A stream from the bank never reads a word before it is written.
   * - Remote headers of one direction
     - Served in arrival order. A header that finds 8 blocks waiting is
       dropped and counted.
   * - Idle packet and sum word ready in the same ring cycle
     - The sum word goes first.
   * - Break declared on a port with a packet in progress
     - The packet ends as bad. At the turned node a working stream already
       running finishes, and later working partials are dropped.
   * - ``dfe_sob`` inside a block
     - The old block is dropped and counted, and the new block starts.
   * - Events of both directions on a shared counter in the same cycle
     - Both are counted.
   * - Register read and counter increment in the same cycle
     - The read returns the value before the increment.
   * - Counter write (clear) and increment in the same cycle
     - The counter holds the increment, so no event is lost.
   * - ``IRQ_STATUS`` write-one-to-clear and a new event of the same bit
     - The bit stays set.
   * - Frames arriving while a response is pending
     - Held and forwarded after the response. One frame fits, which the
       one-outstanding-request rule ensures.
   * - A request with hop 0 while this node is busy with another access
     - Passed on unchanged and unanswered.
   * - ``SHIFT`` write while a block is being taken
     - The new shift applies from the beat after the write, so one block can
       carry two scalings. Write ``SHIFT`` with ``enable`` at 0.
   * - ``IDLE_INTERVAL`` write while ``ring_tx_clk`` runs out of reset
     - The value reaches the transmit ports through a two-flop synchroniser
       per bit, so one idle packet can come at a spacing that is neither the
       old nor the new one. Write it before ``ring_tx_rst_n`` is released.
   * - A register access and the start of a core reset
     - The access is answered. A request that ``reg_file`` had not yet
       answered is carried out after the reset, on the reset values. A read
       returns a value from before or after the reset, and a write can be
       lost to the reset.


Resets
------

Each reset pin is asserted asynchronously and released through two flops of
its own clock. Count the rising edges of a clock from the one after its reset
pin rises. The logic behind a port is in reset at edges 1 and 2 and runs from
edge 3. Every core unit except the ingress takes the core reset through one
more flop, so it enters and leaves reset one ``core_clk`` edge later than the
ingress. The resets may be released in any order. Hold every reset low for
at least 30 ns. The clock-crossing FIFOs flush on a reset of any length, but
the first transfers given below assume that the flush handshake has finished
inside the reset, and the core reset takes up to three ``reg_clk`` cycles to
reach ``reg_ring``.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Reset alone
     - Effect
     - First transfer after it ends
   * - ``core_rst_n``
     - All core logic resets, including every register of the register map
       and the history, whose blocks are lost. ``dfe_ready`` is 0 from the
       first ``core_clk`` edge after the pin falls. Both receive FIFOs flush,
       the receive ports drop words until the flush has finished, and a
       packet cut by the reset is dropped whole without a count. A packet in
       flight on a transmit port ends within a few ring cycles with an
       ``eop`` word of zeros without ``sop``, which the neighbour drops as a
       short packet. The
       transmit ports then send idle packets with rfail clear until the core
       runs. A register request waits until ``reg_ring`` sees the core out of
       reset. ``reg_irq`` falls two or three ``reg_clk`` edges after the
       interrupt register in the core is reset.
     - ``dfe_ready`` is loaded at edge 3 and the first beat moves at edge 4.
       A receive header that arrives 4 or more receive cycles after the core
       units leave reset is taken (5 if a synchroniser resolves late). A
       waiting register request goes to ``reg_file`` once the end of the core
       reset has passed the two-flop synchroniser in ``reg_clk``.
   * - ``east_rx_rst_n``, ``west_rx_rst_n``
     - That ``ring_rx`` resets and its FIFO flushes on both sides. A block
       being unpacked ends as bad and counts in ``cnt_rx_err_e`` or
       ``cnt_rx_err_w``. Words on the port are ignored during the reset.
       The port's remote-failure flag clears until the next header passes.
     - A word on the pins at edge 3 is taken, so a packet whose ``sop``
       comes at edge 3 or later is received whole. A packet that began
       earlier is dropped.
   * - ``ring_tx_rst_n``
     - Both transmit ports set ``valid``, ``sop`` and ``eop`` to 0 at the
       first ``ring_tx_clk`` edge after the pin falls. A packet on the link
       stops without ``eop``, and the neighbour ends it as bad at its next
       ``sop``. Both transmit FIFOs flush, and each packet buffer drops the
       packet that it is reading into the FIFO and keeps every other
       committed packet. That can be the packet after the one on the link,
       whose first words had already entered the FIFO, so a port can lose
       both.
     - ``valid`` can rise at edge 3 at the earliest. The first word is an
       idle header or the first word of a whole committed packet, never the
       rest of a cut one.
   * - ``reg_rst_n``
     - ``reg_ring`` resets and ``reg_out_valid`` is 0 from the first
       ``reg_clk`` edge after the pin falls, which cuts a frame being
       forwarded. An access in progress is abandoned without an answer.
       ``reg_file`` finishes its side, so a write may or may not have taken
       effect, and every register keeps its value. ``reg_irq`` is not reset.
     - A frame whose hop byte is on the pins at edge 3 or later is taken
       whole. A request with hop 0 that arrives while ``reg_file`` finishes
       the abandoned access waits for it and is then answered. A frame that
       began earlier is lost, and its remaining bytes travel on as a short
       frame that no node answers.

At power-up every output is unknown until its own reset has acted, and
``reg_irq`` until the core reset has. The four-state reset check (``make
xcheck``) holds every control output to a known value after reset.
