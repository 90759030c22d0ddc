Bingol-URC specification
========================

Bingol-URC is one node of an uplink combining ring for a shared-cell radio
unit. It receives partial sums of antenna-carrier samples from one ring
neighbour, adds the samples of its own radio unit that carry the same block
timestamp, and sends the new partial sum on to the other neighbour. The head
node sends the final sum, which its link partner passes to the fronthaul. When
a link breaks, the node turns the ring round and replays its stored samples, so
that a block that was lost in flight still collects every contribution. The
block is laid out flat in ASAP7 as the level ``bingol_urc``, with a 941 ps core
clock and ten SRAM macros. The size is given in Size and lane count below.

Ports, packet format and registers are specified in *Bingol-URC interface*,
and what the chip must provide in *Bingol-URC integration notes*.


Data flow
---------

Sums travel in one direction at a time, the working direction. In direction E
they arrive on the west receive port and leave on the east transmit port.
Direction W is the mirror. Each direction has its own aligner, combiner and
align banks, and both directions share the local history.

In direction E the west receive port checks each header, and ``rx_unpack``
splits every 256-bit ring word into two 128-bit block words and writes them
into the align banks of direction E. The aligner starts a block as soon as its
header has passed, the local block with the same timestamp and carrier is
complete in the history, and the east packet buffer has room for a whole
packet. The combiner then adds the local words to the remote words as they
arrive (cut-through) and writes the sums into the packet buffer. The packet
buffer holds each packet until its last word is in, so a packet that ends in
error is never sent. The local ingress scales the DFE samples and writes them
into the history, which keeps the latest block of every carrier for the
combiners, for replay and for the head's merge.

=======================  =====================================  ==================================
Unit                     Modules                                Clock region
=======================  =====================================  ==================================
Ring receive             ``ring_rx``, ``rx_unpack``             unpack in its direction's side
Local ingress, history   ``local_ingress``, ``local_history``   ungated
Aligner, combiner        ``ts_aligner``, ``combiner``           aligner and combiner
Ring transmit            ``ring_tx``                            core side in its direction's side
Protection               ``protection_ctrl``, ``replay_seq``    ungated, replay in its own region
Register ring            ``reg_ring``, ``reg_file``             ``reg_file`` ungated
=======================  =====================================  ==================================

SRAMs, clock gates, synchronisers, reset synchronisers and clock-crossing
FIFOs are used only through the wrappers ``sram_256x128``, ``sram_64x256``,
``clock_gate``, ``sync_bits``, ``reset_sync`` and ``async_fifo``. The ring
ports receive on their own recovered clocks and transmit on ``ring_tx_clk``,
and ``reg_ring`` runs on ``reg_clk``. Everything else runs on ``core_clk``.


Rates and units
---------------

=============================  ==========================  ==============================
Quantity                       Value                       Derivation
=============================  ==========================  ==============================
Sample                         32 bits, I 15:0, Q 31:16    two's complement
Block                          256 samples, 64 words       one carrier, 128-bit words
Live traffic                   1.966 Gsample/s             16 carriers at 122.88 Msample/s
Block period of a carrier      2.083 us                    256 / 122.88 MHz
Mean spacing of blocks         130.2 ns                    2.083 us / 16
Core datapath, ``LANES`` = 4   4.25 Gsample/s              4 samples at 1.0625 GHz
One block through a stream     60.2 ns (F)                 64 cycles of 0.941 ns
Two streams of one direction   124 ns                      132 cycles, reads granted
One packet on a link           84.48 ns (P)                33 words of 2.56 ns
Link payload                   3.03 Gsample/s              256 samples per P
=============================  ==========================  ==============================

The link, not the core datapath, limits what a node can send. Live traffic
loads it to 65%, and the remaining 54% over live traffic is what replay uses.

The sums of consecutive streams in one direction follow each other within two
cycles when every read is granted (see Streams below). A head whose partials
all lack one member needs a MERGE and a final for every block, and the two
then take 128 to 132 cycles against the 138.4 cycles (130.2 ns) between
blocks. A MERGE that reads an align bank while an arriving packet writes it
loses cycles, up to 120 cycles for one stream in a trace of that case, and
the bench checks that the head keeps its rate there.


Size and lane count
-------------------

``LANES`` is 4, and only 4 is built. A single-port 128-bit bank delivers at
most four samples a cycle, so five lanes would add area without throughput.

The plan expected about 50,000 cells. The frozen RTL synthesises to 129,539
cells, ten of them macros, with 21,606 flops and 16,166.5 um2 of standard
cells (run first_full_pass, the same netlist as run trial_place). Scan flops,
the clock trees and hold repair bring the final layout to 143,151 standard
cells (run first_full_pass).

The table below splits the design by unit. It comes from run hier_synth, a
synthesis of the RTL of commit caef6a9 (rtl/ is unchanged up to 6766ded) with
the flow's own script, settings and cell list, every module kept as its own
level (``SYNTH_HIERARCHICAL=1``, ``SYNTH_MINIMUM_KEEP_SIZE=0``). Kept
boundaries stop optimisation across modules, so this run gives 143,213 cells
and 17,095.0 um2 of standard cells, 10.6% and 5.7% more than the flat netlist.
Use the shares, not the counts, for the flat design. Flops are counted before
scan insertion, and the area excludes the ten macros.

=============================================  =======  =====  ======  ============  ===============
Unit                                           Cells    Share  Flops   Area (um2)    Scales with
                                                                                     ``LANES``
=============================================  =======  =====  ======  ============  ===============
Local history, with its SRAM output registers  41,407   28.9%  5,464   4,807.9       no
Aligners, with their SRAM output registers     32,591   22.8%  4,256   3,770.1       bank data only
Ring transmit, both ports                      20,738   14.5%  3,930   2,630.3       no
Combiners                                      17,775   12.4%  3,030   2,188.8       yes
Ring receive and unpack, both ports            16,446   11.5%  3,526   2,083.8       no
Protection controller and replay sequencer     7,603    5.3%   507     784.3         no
Register ring and register file                4,440    3.1%   606     540.2         no
Local ingress                                  2,127    1.5%   374     277.3         yes
Top level, reset flops, clock gates            76       0.1%   24      12.2          no
Total standard cells                           143,203         21,717  17,095.0
=============================================  =======  =====  ======  ============  ===============

Wide data registers set the size, together with the load enables and read
multiplexers around them. The four 256-bit clock-crossing FIFOs, one in each
ring port, hold four words each, and the receive FIFOs an output word as
well. They take 4,726 flops and 24,330 cells, 17.0% of the design, counted
inside the ring transmit and receive rows. The history holds the 8-entry
ingress queue, two write-back queues of eight 128-bit words, the slot table
of 16 carriers and the output registers of its four banks. Each aligner keeps
a table of eight waiting blocks and the timestamp of the newest final of each
carrier, and each combiner a remote FIFO of eight 128-bit words. The estimate
of 50,000 cells was made before these queues were sized (see Memories
below). The flat netlist has about six cells for every flop.

Only the combiners and the ingress are built ``LANES`` wide, 19,902 cells or
13.9% of the design. Every SRAM word, ring word and queue stays 128 or 256
bits wide whatever the lane count. Three lanes would therefore save at most a
quarter of that share, about 5,000 cells or 3.5%, before the gearboxes that
they need wherever a 128-bit word meets a 96-bit lane (ingress to history,
history and align banks to the combiner, combiner to ring transmit). A block
would take 86 cycles (80.9 ns) instead of 64 (60.2 ns). The first stream,
the replay fill and the longest stream that a final may wait for would each
grow by about 21 ns, and all of it comes out of the ring-latency budget below,
so every break would be covered only for a shorter latency per crossing than
26.7 ns. ``LANES`` therefore stays 4.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Instances
     - Macro
     - Use and addressing
   * - ``u_align_e/u_bank0``, ``u_align_e/u_bank1``, and the same for
       ``u_align_w``
     - fakeram_256x128
     - Remote blocks of one direction, 8 blocks in two banks. Entry i of the
       aligner's table owns bank i mod 2 at rows (i/2) * 64 + w for block
       word w, and a header takes a free entry (Streams below).
   * - ``u_hist0`` to ``u_hist3``
     - fakeram_256x128
     - Local history, one slot per carrier. Word w of carrier c is in bank
       w mod 4 at row c * 16 + w/4.
   * - ``u_txbuf_e``, ``u_txbuf_w``
     - fakeram7_64x256
     - Packet buffer of one transmit port, a circular buffer of 64 ring
       words.

The history holds one block per carrier, so a block stays until the DFE
starts the next block of its carrier, 2.083 us after its first word or
2023.1 ns after it was complete. Its banks are interleaved by word, so two
streams that read one word a cycle never meet again once they start on
different cycles. Every SRAM output is registered at the macro, and the bank
multiplexer has its own register stage.

The remote buffer is the shallow one, as in the reduced remote buffer of the
ASTRON aligner (*Use dp_bsn_align_buffer.vhd for the circular buffer*,
description of the buffer entity), because the local block is always older
than the partial that must meet it. A partial waits in the align banks only
while its local block is late (at most LOCAL_WAIT), behind the stream in
progress, or at the head until its own packet has ended. New headers arrive at
most one per packet time, and a waiting partial holds its slot for at most
LOCAL_WAIT plus one stream (564.6 + 64 ns at the programmed 600 cycles), so at
most 7.4 more headers arrive meanwhile. Eight slots, two banks of four blocks,
are therefore enough, and LOCAL_WAIT must stay below (8 * 84.48 - 60.2 - 5) ns,
that is at most 648 cycles.

Each packet buffer is read toward the ring-clock FIFO with priority, at most
one word in 2.72 core cycles (one per 2.56 ns). The combiner writes one ring
word every second cycle, so the single port is busy at most 0.87 of the
cycles. A stream starts only when 33 words are free. The next packet can
therefore start filling once two words of the packet on the link have been
read (5.1 ns into it), and its 64-cycle fill ends before that packet's last
word leaves at 84.48 ns, so the link runs back to back. Without the room rule
a first node fed back to back by the DFE would gain 33 - 23.5 = 9.5 words per
block, and the fourth block would overwrite a packet on the link.

The queues between the memories are sized as follows.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Queue
     - Depth
     - Derivation
   * - Receive FIFO (``ring_rx``)
     - 4
     - The writer comes back to a slot 4 receive cycles after filling it and
       needs 2 of them to see it freed, so an entry must reach the output
       register within 5.12 ns of its write. It takes at most 3 core cycles
       (2.8 ns), because ``rx_unpack`` takes an entry every second cycle and
       a closed side gate opens 2 cycles after an entry is waiting.
   * - Transmit FIFO (``ring_tx``)
     - 4
     - A slot freed on the ring side is refilled within 5 core cycles
       (4.7 ns), less than the 2 ring cycles (5.09 ns with the ring clock
       0.5% fast) before the next word must have crossed the synchroniser.
       Reads therefore have priority at the packet buffer, and the free count
       is not registered.
   * - Remote FIFO (``combiner``)
     - 8 words
     - A stream from the align bank needs 7 words in flight to move one word
       a cycle, and one more covers a read that the bank refuses. A
       cut-through that overflows it restarts from the align bank.
   * - Ingress queue (``local_history``)
     - 8
     - Three entries are the credit in flight (the beat in the pin flops, the
       beat accepted in this cycle and the one accepted in the next). The
       other five hold the DFE's words while reads take their banks, and the
       queue catches up by writing two entries a cycle to different banks.
   * - Write-back queues (``local_history``), one per direction
     - 8
     - ``wb_ready`` falls once a queue holds three words, and the reads granted
       before that deliver at most five more, one per cycle of the 5-cycle
       lag from read grant to write-back, so 3 + 5 words fit. The third word
       absorbs a write-back that loses its bank to the first read of the next
       MERGE, which would otherwise stall that MERGE for three cycles. An RTL
       assertion checks that none is lost.


Clocks, resets and modes
------------------------

The core clock ``core_clk`` (0.941 ns) also times the DFE interface. The
receive clocks ``east_rx_clk`` and ``west_rx_clk`` (2.56 ns) are recovered by
the MACs, ``ring_tx_clk`` (2.56 ns) clocks both transmit ports, and ``reg_clk``
(10 ns) runs the register ring. All crossings are asynchronous. Data crosses in
Gray-pointer ``async_fifo`` instances, levels and toggles in two-flop
``sync_bits``, and register accesses in a four-phase request and acknowledge
handshake between ``reg_ring`` and ``reg_file``.

Every clock has its own active-low reset port. It is asserted asynchronously
and released through a two-flop ``reset_sync`` in its own domain. Every
other flop is reset synchronously, if at all, and can be a scan flop. Each domain's reset
state is synchronised into the domains that it talks to, and no port accepts a
transfer while the logic behind it is in reset. Each ``async_fifo`` runs a
four-phase flush handshake when either of its sides is reset, so both sides
empty whatever the length of the reset.

The core reset synchroniser sits by the clock pin at the south edge. Every
core unit except the ingress takes its reset through a flop of its own
(``reset_pipe``, one kit flop per unit so that synthesis cannot merge them),
so its synchronous reset asserts and releases one cycle after the
synchroniser's output. The die-wide wire is then a flop-to-flop path. The
ingress keeps the synchroniser's output, so ``dfe_ready`` falls at the first
core edge of a reset.

What a reset of one domain alone does, and when each port takes its first
transfer after a reset ends, is specified in *Bingol-URC interface*, Resets.

The modes are ``func`` and ``shift``. In ``shift`` every clock pin runs at
10 ns and ``scan_en`` is 1, which holds every regional clock gate open through
its test enable. The scan chains are built by clock domain, the reset
synchroniser flops are not in any chain, and no chain ends on the first stage
of a synchroniser.


Core clock trunk and regions
----------------------------

``core_clk`` enters at the centre of the south edge. A planned trunk runs
north along the centre line and feeds one ungated branch and four branches
that each start at a ``clock_gate`` near the root.

.. list-table::
   :header-rows: 1
   :widths: 18 14 46 22

   * - Region
     - Gate
     - Contents
     - Open while
   * - ungated
     -
     - DFE registers, ``local_ingress``, ``local_history`` with its banks,
       ``protection_ctrl``, ``reg_file``, core-side FIFO pointers and the
       synchronisers into the core
     - always
   * - east side
     - ``u_cg_east``
     - ``u_unpack_e`` (reads the west receive FIFO), core side of the east
       transmit port with ``u_txbuf_e``
     - direction E works, is active as reverse, its aligner holds a stream,
       or it is not idle
   * - west side
     - ``u_cg_west``
     - the same for direction W
     - the same for direction W
   * - aligner and combiner
     - ``u_cg_align``
     - both aligners with their banks, both combiners
     - ``enable`` is 1, and until its streams have ended and its align
       tables are empty. Sums that arrive while it is closed are discarded.
   * - history and replay
     - ``u_cg_replay``
     - ``replay_seq``
     - a replay is pending or running

A side region is named after the edge its sums leave from, so in normal
operation the reverse side region and the replay region are off. The reverse
port still sends idle packets, because they are made on the ring-clock side.
A side region closes only at a packet boundary with its FIFOs and packet buffer
empty, so a closing gate never cuts a packet. Every gate is open while the core
is in reset and for 16 cycles after, so that the synchronous resets reach every
region. The FIFO pointers stay on the ungated branch, so a reset of a ring
domain alone always flushes both sides, and a gated consumer asserts its read
enable only while its clock runs.

The gate register in ``protection_ctrl`` holds one flop per gate and is loaded
every cycle through a decode of at most two gate levels. Each flop drives its
gate's enable with no logic after it, and a gate opens or closes at the edge
after its register changes. ``scan_en`` drives the test enables directly. A
gate near the root sees its clock 250 to 300 ps before the leaf flops do, and
the enable register sits next to the gates at leaf timing, so the enable path
has 941 - 300 - 28.2 = 613 ps less the gate's setup time.

The targets for every flop and SRAM clock pin of the core domain, gated or
not, are 350 ps of insertion delay and 80 ps of skew across the whole domain,
at SS and at FF, taken from the routed database.


Ring protocol
-------------

Everything below runs on ``core_clk``. The ``RING`` register gives the node
its index, the ring size (full mask ``(1 << ring_size) - 1``), the head, the
working direction and a configured role per direction (first, member or
head). For a direction d, rx_port(d) is its receive port and tx_port(d) its
transmit port (E: west receive to east transmit). Timestamps compare modulo
2^32, a slot being newer than T when ``slot_ts - T`` is positive as a signed
32-bit number. Each carrier's timestamps are compared only with that
carrier's, so the carriers need not share a time base.

Link watchdog and remote failure
................................

Each transmit port sends an idle packet when exactly IDLE_INTERVAL ring cycles
have passed without a word moving, so idle packets on a quiet link are
IDLE_INTERVAL + 1 cycles apart. A sum word that is ready goes first. Every
header that passes its check toggles ``pkt_seen`` of its receive port,
idle and sum packets alike. ``link_down`` of a port is set when ``pkt_seen``
has not changed for WATCHDOG (D) core cycles. ``rfail_rx`` is the remote-failure
flag of the last passing header. A port is broken while ``link_down`` or
``rfail_rx`` is set, and the break clears when packets without the flag arrive
again. Each transmit port carries, in every header that it sends, the
``link_down`` of the receive port on the same side and nothing else. A node
never sets the flag because sums are missing or because it received the flag.
When a break is declared on a receive port, a packet in progress from that port
ends as bad.

Roles
.....

Roles are recomputed every cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Direction
     - Role, first rule that applies
   * - working
     - HEAD if configured head. OFF if the reverse receive port is broken
       (the node has turned). FIRST if configured first or the working receive
       port is broken. Otherwise MEMBER.
   * - reverse
     - HEAD if configured head in the working direction. FIRST if the
       reverse receive port is broken. Otherwise MEMBER, which acts only when
       a sum arrives on the reverse receive port.

The head sends finals on tx_port(work), or on tx_port(rev) while its reverse
receive port is broken. Members pass finals on unchanged.

Streams
.......

Each direction's combiner reads, adds and sends or writes back one word a
cycle, and its words pass the adder one stream at a time. It has two stream
slots, so the next stream is taken while the last words of the one before
still drain, and with every read granted its first sum follows that
stream's last sum within two cycles. The next stream is taken once the one
before has passed its start check, has all its remote words in the combiner
and, for a partial, has ended good. Its own start check runs when the stream
before has at most four reads left, and its reads follow that stream's last
read. A stream that sends waits for a stream before it that sends on the same
port, and a final waits for a final before it.

* COMBINE adds a remote partial to the own history block and sends it with
  the own bit added to the mask.
* LOCAL sends the own history block alone (first node, replay, head final).
* PASS sends the remote block with the mask and flags given.
* MERGE (head only) adds a remote partial, after its packet ended good, to the
  head's history block and writes the sum back. The partial's mask is then
  added to ``head_mask``. A MERGE that makes ``head_mask`` full, or whose
  block's final may leave now (past FINAL_WAIT or sent early, see the final
  rule below), also sends the sum as the final with the merged mask on the
  final port, in either direction, so a block takes one stream at the head.
  A MERGE that fills the mask while a block of another timestamp that
  completed earlier still owes its final only merges, and the full final
  then leaves in its turn.
  In the other direction it leaves the final to the final port's direction
  while that direction runs its final replay or has a final of another block
  waiting or running past FINAL_WAIT. Any other MERGE sends nothing.

A stream that sends starts only when its packet buffer has room for a whole
packet (33 words). A MERGE of the other direction writes the final port's
buffer through one register stage, and the two combiners take that port in
turn, each waiting for at most the other's stream in progress. A final past
FINAL_WAIT keeps the port, and such a MERGE that has not started waits for it.
A MERGE of the final's own block that was claimed before the final was
issued is the exception, because it sends that final itself.
A COMBINE starts at the header when the combiner is free
and there is room, and otherwise later from the align bank. A stream that
starts from the align bank before its packet has ended reads each word only
after it has been written, so back-to-back packets lose a few cycles rather
than a packet time. If a packet that is being sent ends bad, ``ring_tx``
discards it and the node sends its own block alone for that timestamp, if the
slot still holds it. Remote partials are served in arrival order, except
that no partial waits behind a reverse partial that the head holds. While
seven of the eight entries of a direction are taken, the head releases the
newest partial that it holds. A header that arrives while 8 blocks wait in its
direction is dropped. A header takes the first free entry after the last one
taken, on the other bank where one is free. While a stream still reads from an
align bank, the other bank is the one that the stream does not read, because a
read gets only about one cycle in four of a bank that an arriving packet
writes. A waiting entry is never written.

Start rule for a remote sum
...........................

For a sum with timestamp T, carrier c, mask m and final flag f:

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Role
     - Condition
     - Action and counter
   * - any
     - f = 1
     - HEAD drops it (``cnt_drop``), every other role passes it unchanged
   * - OFF, FIRST
     - f = 0
     - drop (``cnt_drop``)
   * - MEMBER
     - slot c complete with T
     - COMBINE
   * - MEMBER
     - slot c newer than T
     - PASS without the own bit (``cnt_late_local``)
   * - MEMBER
     - slot c older, writing or empty
     - wait up to LOCAL_WAIT from the header, then the rows above, or PASS
       without the own bit (``cnt_missing_local``)
   * - HEAD
     - T not newer than the newest final of carrier c that has left
     - drop at once (``cnt_drop``)
   * - HEAD
     - otherwise
     - wait in the align bank until the packet ends, drop it if it ended bad
       (``cnt_rx_err``)
   * - HEAD
     - slot c complete with T
     - drop if m overlaps ``head_mask`` (``cnt_overlap``), otherwise MERGE.
       The MERGE sends the final if ``head_mask`` becomes full or the
       block's final may leave now.
   * - HEAD
     - slot c newer than T
     - if this direction's transmit port is the final port, PASS as a final
       with mask m (``cnt_late_local``), otherwise drop (``cnt_drop`` and
       ``cnt_late_local``)
   * - HEAD
     - slot c older, writing or empty
     - wait up to LOCAL_WAIT, then as newer, counted in
       ``cnt_missing_local`` instead of ``cnt_late_local``

Only one MERGE of a given timestamp and carrier runs at a time. A second
partial of the same block waits in its align bank until the history has
written the first MERGE's last write-back into its bank, not merely until the
word was presented. Its start rule (overlap, full mask, newest final) is then
decided against the mask that the first MERGE added. A MERGE of another block
starts right behind it, and the final of the first MERGE's block waits in the
same way.
Direction E goes first if both become ready in the same cycle.

The head sends a final (LOCAL of slot c with ``head_mask`` and the final flag)
when the mask becomes full, or FINAL_WAIT cycles after the block completed if
no final has been sent by then (``cnt_final_incomplete`` if the mask is not
full). A final never starts while a MERGE of its slot is running. It waits for
the MERGE and carries the mask that results. A final goes ahead of the
partials that wait in its direction, and finals leave in the order in which
their blocks completed, so it waits for at most the stream in progress.
While any block that owes a final is past FINAL_WAIT, the final port's
direction starts no MERGE, passed partial or replayed final of a block that is
not yet due, and due finals therefore leave one behind the other.
The final port sends at most one final a packet time, 90 cycles, or up to
125.1 cycles (46 ring cycles) with the MAC at its limit of 13 low cycles in any
46, so blocks that complete closer together than that, as in a burst from the DFE,
would queue their finals past the next blocks of their slots. The head
therefore sends the oldest block that still owes a final early, as soon as any
block that owes one has an age plus its lead of at least FINAL_WAIT. The lead
counts 126 cycles for each older block that owes a final, and 6 cycles for each
MERGE in the final port's direction that waits or runs for a block that owes a
final and will not fill its mask, at most one fewer than the older blocks. Such
a MERGE between two finals holds the second back by 6 cycles, because the two
streams take 132 cycles, and the MERGE just ahead of a final is the stream in
progress that FINAL_WAIT allows for. Blocks that complete at least 126 cycles
apart with full partials, or at least 132 cycles apart, never trigger this, and
their finals leave at FINAL_WAIT. When the MAC does not stall, a burst's finals
therefore leave up to 36 cycles per older block earlier than the link needs.
Past FINAL_WAIT, and while the head sends a block's final early, a MERGE of
that block sends the final itself whatever its mask, so the block takes one
stream. Such a final does not leave while a partial of its block waits in
either direction with its packet ended good. That partial is decided first,
and its MERGE sends the final, or, when both directions hold one, the second
MERGE does. While the final waits for a MERGE of its block
its direction starts no other stream. A partial that ends after the final is
issued waits, in either direction, and is dropped once the final has left.
Once the final is issued, it is taken with the mask it has, and no MERGE
of its block starts in either direction until it has left, because the MERGE
would write the history before the final reads it. A MERGE claimed in the
cycle in which the other direction issues the final is withdrawn. A head with
a ring size of 1
sends each final at once.

The head sends exactly one final per timestamp and carrier. Each aligner keeps,
per carrier, the timestamp of the newest final that has left the node, whether
it was a final from the slot or a partial passed as a final. A final from the
slot has left once its stream has started with the block still in the slot.
Each aligner learns the other's finals as they leave, and a slot final that
the other aligner has issued holds back a final of the same carrier until it
has ended. A slot whose
timestamp is not newer than that gets no final, and a partial that is not
newer is dropped (start rule above). A late or missing partial leaves as a
final only on the final port. On the other port it is dropped, because its
words are only in that direction's align bank. If the ingress starts a new
block in a head slot that has had no final of its own, ``cnt_final_lost``
counts it. This includes a block closed without a final because a passed
final had the same or a newer timestamp.

Finals arrive at the fronthaul partner in timestamp order along one path.
When the final port changes, a final sent on the new port can overtake an
older one still travelling on the old path, so the order across a change of
final port is free, and the partner must accept it.

When the head's final port moves to the reverse port, ``replay_seq`` sends
again on the new port, oldest first, the final of every slot that has sent
one, still holds that block and completed within REPLAY_WINDOW before the
change. Each replayed final takes priority over new finals once it is
offered, except over a final past FINAL_WAIT. This recovers finals lost on the
broken output link. The replay can also repeat a final that was first sent
on the new port after the change. The partner keeps the first final of each
timestamp and carrier and drops a repeat. The protocol model also cancels a pending final replay once
a newer final of the same carrier has left first, because the replay would
then arrive out of order on its path. The RTL has no such cancel, which is an
open point.

First, turned and reverse nodes
...............................

A first node sends LOCAL with its own bit for every block that completes. A
member that becomes first because its working receive port broke first sends,
oldest first and ahead of live blocks, every complete block that finished
within REPLAY_WINDOW before the break and has not been sent in that direction
(the backlog). The working transmit port of a first node carries each block
(carrier and timestamp) at most once, live or in the backlog. A block that
completes in the cycle in which the break is declared is both a live block and
part of the backlog, and it must still leave only once.

A node whose reverse receive port breaks has turned. It stops sending in the
working direction and drops working partials. A working stream in progress
finishes. It opens the reverse side region and the replay region, and replays
on the reverse transmit port, oldest first and ahead of live blocks, every
complete block that finished within REPLAY_WINDOW before the break was
declared, whether it was sent or not (``cnt_replay`` counts each block). It
then sends live blocks in the reverse direction as first.

The first replayed sample reaches the reverse adder at most 8 cycles after the
break register is set. ``protection_ctrl`` keeps the oldest slot of the window
ready on the ungated branch every cycle, and the reverse read has first
priority on the history.

======  ====================================================================
Edge    Step after the break register is set
======  ====================================================================
1       turn pulse, gate registers set, first read request granted
2       SRAM read
3       SRAM output register at the macro
4       bank multiplexer register, read data valid
5       transport register toward the reverse combiner
6       adder input register
7, 8    spare
======  ====================================================================

A member that receives a sum on its reverse receive port opens its reverse
side region and combines its own block into every reverse partial, by the
start rule as MEMBER, whether it sent that block before or not. The head
merges reverse partials as it merges working ones.

A repair can leave one block incomplete. Roles return to those of the intact
ring in the cycle in which the clear is seen, and the block that completes at
the nodes beside the link at that moment (the one that the DFEs deliver as
the link comes back) can be sent toward the head both by the node that was first
and by the member before it. Where both partials carry the first node's bit, the
head merges one and drops the other (``cnt_overlap``). The block then leaves
the head after FINAL_WAIT as an incomplete final with the head's bit and the
bits of one side of the link, which the partner receives like a block outside
coverage, and is counted in ``cnt_final_incomplete``. The two nodes beside the
link also see the clear at different times. After a cut of the fibre toward the
head, the member after the link sees it first, so a block that completes
between the two clears is first at neither node and only its reverse partial
reaches the head. It leaves the same way, without an overlap. No block is
combined twice and none goes missing. In the ring of eight RTL nodes at 20 ns
per crossing, 43 of 144 repairs lost exactly one block each, every one as an
incomplete final, with no missing block and no wrong sum (*Ring of eight RTL
nodes*, Repairs and The held final).

Changes from the architecture plan
..................................

The rules above differ from the architecture plan in these places, each for a
case that the plan got wrong:

* The watchdog counts packets of any type. If only sums counted on a port that
  should bring sums, the node after a new first node would time out before the
  first node's own block arrives (its last sum arrived 90 ns and one link after
  the new first node's last one, while the new first node needs 144 ns and one
  link to deliver its own block), and it would declare a false break and flag
  its neighbour.
* Only the node's own watchdog sets the remote-failure flag. If a received
  flag or missing sums also set it, both ends of a link would flag each other
  for ever, even after a repair or a reset of one node.
* The head merges from the align bank after the packet has ended good. A
  cut-through write-back would already have replaced the head's own samples
  when an error shows at the end of the packet.
* Two merges of one block never overlap. A second partial that starts a cycle
  after the first would read each word before the first has written it back
  (at least five cycles after its read) and lose one side's samples under a
  full mask.
* When the head's own output link breaks, the head keeps its role and sends
  finals on its other port. Turning would send finals into the broken link and
  replay blocks that already hold the upstream samples.
* A member passes a partial on without its own bit after LOCAL_WAIT. A local
  block that never arrives would otherwise hold every partial behind it until
  the align banks overflow, and the receive port cannot hold its neighbour off.
* Overtake guard. An ingress write of word w of slot c waits, with
  ``dfe_ready`` falling once the ingress queue fills, while a stream of either
  direction is active on slot c for an older block and has not passed word w,
  and while either write-back queue holds a word of slot c. A read-only stream
  has passed word w once its read of w is granted. A MERGE has passed it only
  once the write-back of w has been presented, so the guard follows the oldest
  word not yet written back, not the read pointer. A write-back waits in the
  same way for the other direction's stream on the slot. The ingress writes one
  word a cycle and would otherwise overtake a cut-through reader (0.735 words a
  cycle) and mix the next block into the sum under the node's own bit. The
  guard is registered from the readers' pointers, so it acts on pointers two
  cycles old, and the words of a new block also wait until two cycles after
  their ``dfe_sob``.
* The replay window is measured from each block's completion, not from when it
  was sent, so it must include the time that a block takes to reach this node
  (see below).


Ring-latency budget
-------------------

A lost block must be found, replayed and merged at the head before the head's
history slot is rewritten. The longest path is a break on the link into the
head. In a ring of eight with node 0 first and node 7 the head, the partial of
block T crosses six links to node 6 and is lost on the seventh. Node 6 finds the
break after D, turns, and replays T westward over seven crossings, through
node 0 and the fronthaul partner, to the head.

L is the latency of one crossing, from the transmit pins of one node to the
receive pins of the next, with both MACs and PHYs and the cable (the partner's
pass-through counts in its crossing). A cut-through hop takes about 110 ns from
header in to header out (107.6 to 110.5 ns on a ring of RTL nodes), one packet
time plus the FIFO, adder and packet buffer pipeline, and a store-and-forward
hop 145 ns (P + F). The figures below assume
D = 150 cycles, an idle interval of 8 ring cycles and FINAL_WAIT = 1960 cycles,
derived after the table. Times start when T completes in the history of every node, the DFEs of the
ring being aligned.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Step, both fibres of link 6 to 7 cut
     - Time (ns)
   * - Node 0 streams T into its packet buffer and its header leaves
       (worst of 128 blocks on the ring of RTL nodes, RTL of 222be94, run
       record *First node's send delay*)
     - 83.9
   * - Six cut-through hops to node 6, six crossings
     - 660 + 6L
   * - The tail of T is cut just before node 7, at most P + L after T left
       node 6, and the last packet from node 7 needs one more crossing back, so
       it reaches node 6 at most P + 2L after T left node 6
     - 84.5 + 2L
   * - Watchdog, synchroniser and break register (D and 4 cycles)
     - 141.2 + 3.8
   * - Eight-cycle replay start and the 64-cycle buffer fill
     - 67.8
   * - Six cut-through hops back (nodes 5 to 0), seven crossings
     - 660 + 7L
   * - The head takes the tail and starts the MERGE (8 cycles)
     - 84.5 + 7.5
   * - Total
     - 1793.1 + 15L

The MERGE must start before FINAL_WAIT expires at 1844.4 ns, so
15L <= 51.3 ns and **L <= 3.4 ns**. This is the hand derivation. It takes
every step at its worst phase. A hop cannot be shorter than one packet time
(84.5 ns), because the packet buffer holds each packet to its end and the
ring port has no way to abort a packet once it has started. With that hop and
FINAL_WAIT at its bound of 1968 cycles below, L would still be at most
24.3 ns, so 26.7 ns needs a history that keeps a block past the start of the
next block of its carrier, or a shorter replay path than this protocol has. The coverage of the ring of RTL nodes is given
in the integration notes (Port budgets). When only
the fibre from node 6 to node 7 fails, node 7 finds the break after D and node 6
learns it from the flag in node 7's next idle header, within 8 + 4 ring cycles
(30.7 ns), one crossing and one synchroniser later. That replaces 84.5 + 2L with
2L + 34.5 ns, so it never binds. Each nanosecond added to D costs 1/15 ns of L,
and each nanosecond added to the cut-through hop costs 12/15 ns.

The other breaks are shorter. For a break on the link from node k to k + 1, the
replay from node k takes 2k + 2 crossings and 2k hops. The new first node k + 1
sends its backlog to the head over the crossings that the working path had
left, seven in all with the detection. The rows for links 0 to 5 were derived
with the earlier send delay of 60.2 ns, the P + L term and a FINAL_WAIT of
2060 cycles, and have not been recomputed.

===========  ==================  ================================  ======================
Link cut     Largest L (ns)      Binding path                      Back-to-back DFE (ns)
===========  ==================  ================================  ======================
0 to 1       148                 backlog of new first node         83 (estimate)
1 to 2       148                 backlog of new first node         83 (estimate)
2 to 3       148                 backlog of new first node         83 (estimate)
3 to 4       111                 replay from node 3, one fibre     60 (estimate)
4 to 5       74                  replay from node 4, one fibre     31 (estimate)
5 to 6       49                  replay from node 5                11 (estimate)
6 to 7       3.4                 replay from node 6                not covered
7 to 0       no limit            partials unaffected               no limit
===========  ==================  ================================  ======================

The timers follow from the same figures.

* The longest gap between headers on a healthy link is a sum packet and one
  idle interval, (33 + 8) * 2.56 = 105.0 ns. D = 150 cycles (141.2 ns) leaves
  34 ns for the neighbour's MAC holding ``tx_ready`` low and for two cycles of
  synchroniser jitter. An idle interval of 8 ring cycles costs at most one word
  (2.56 ns) of delay to a packet and a ninth of an otherwise empty link.
* The final must start before the next block of its carrier begins, 2150
  cycles after completion. Its expiry is registered a cycle late, and it then
  waits for the stream in progress on its port (S1, from either direction),
  which may have been issued in that cycle, and for room for its own packet.
  A stream that sends finds room once the link has read 33 words since the previous sending stream started, at
  most 46 ring cycles (125.1 cycles) with a MAC stall of 13 ring cycles. The
  stream before S1 started at least 69 cycles before S1 was issued, so S1
  starts at most 56 cycles and the final at most 1 + 56 + 125 = 182 cycles
  after FINAL_WAIT (170 were measured in the RTL under such stalls). A MERGE
  of its own block in the other direction holds it for 82 cycles from the
  MERGE's issue, which does not bind. FINAL_WAIT is therefore at most
  2150 - 182 = 1968 cycles, and 1960 is used. With the combiners' two
  stream slots the stream before S1 can start 60 cycles, not 69, before S1
  is issued, which gives 191 cycles and leaves a final under stalls at the
  MAC limit one cycle late (review finding C2, open). In a burst the early
  send issues the oldest final in time for a queue whose finals each take
  126 cycles of the link, the packet time at the MAC limit, and each later
  final follows within a packet time when no MERGE comes between, so every
  final starts within 1 + 56 + 125 = 182 cycles of its own FINAL_WAIT with
  or without stalls. When every partial of a burst is one member short, the
  early send also counts the MERGEs that wait between the finals, and the
  next burst's MERGEs wait behind the finals that are past FINAL_WAIT
  (review finding C1). In the workload run's back-to-back bursts with mask
  7d partials, on adee46d, the latest final's header leaves 46 cycles inside
  its window.
* The replay window of the node at position k (k crossings after the first
  node) must reach back to the oldest block that can have been lost, which
  completed 83.9 + k(110 + L) + P + 2L + D + 3.8 ns before the declaration. At
  most 45 ns may be added. The head's window for its final replay adds
  P + MERGE + S - 110 ns (111 ns), because a final leaves after the last
  partial has ended, merged and been filled, not after a hop. A block that completed before T did so at least
  130.2 ns earlier, so it can join the window only when the break was declared
  early enough to pay for its 84.5 ns on the link. For node 6 at L = 26.7 ns
  this is 1187 ns, and with 20 ns of margin 1282 cycles are programmed.
* T is the oldest block in the window and leaves first. Each later block
  leaves one packet time after the one before, 45.7 ns earlier relative to its
  own completion, so T is the worst case. The backlog of about eight blocks at
  node 6 clears after about 1.9 us, since every block of backlog takes
  1/(1/84.48 - 1/130.2) = 240.6 ns of link time to catch up.

These figures assume that the DFE spreads the 16 blocks of a period evenly. If
it sends them back to back, one every 64 cycles, the first node's link drains
them at one per 84.48 ns and block j of the burst leaves j * 24.26 ns late (j
from 0), the 16th by 363.8 ns. The 16th leaves at most 447 ns after its own
completion (*First node's send delay*), well inside the history, and the room
rule keeps the packet buffer within 64
words. For the ring budget, though, the replay window must grow by the same
363.8 ns, and the older blocks it then holds go ahead of a lost block. In the
worst case (the sixth block of a burst, 121.3 ns late with four older blocks of
84.48 ns ahead of it) a lost block loses 459 ns more, which gives the last
column of the table.

Outside this coverage nothing is combined wrongly. The head sends a block
whose partial is too late as a final with the mask that it has, counted in
``cnt_final_incomplete``, and drops the late partial. A member whose local
block has been replaced passes the partial on without its own bit
(``cnt_late_local``). A block is never combined with a newer one, because the
start rule compares timestamps and the overtake guard keeps a started stream
on its own block. A break on the link from the head to its partner loses the
finals that the head sends into it before the break is declared, at most
D + P + 2L + 3.8 ns of them (two or three blocks). The head sends them again
on its other port (the final replay above), which the coverage sweep does not
include.

The reference model computes the same figures by simulation, sweeping a break
on every link, both fibres or one, and the phase of the break within a block
(``python3 model/ring_coverage.py --workers 4``, model of commit 76e4608, DFE at
live rate, head final replay on as in the RTL). Its figures rest on a hop of
90 ns, and with the measured hop of 110 ns and 16 carriers the model loses
finals on link 5 at every latency, so the model no longer gives the
coverage.

==================================================  ===============  ================================
Figure                                              Hand derivation  Reference model, hop of 90 ns
==================================================  ===============  ================================
Largest L with every break of links 0 to 6 covered  3.4 ns           28.0 ns
Largest L with breaks on links 2 to 6 covered       3.4 ns           28 ns
First-node queueing, 16 blocks back to back         363.8 ns         363.8 ns
==================================================  ===============  ================================

The model found two cases that the hand derivation left out. A break on link 0
or 1 lost one final at any latency: the turned node replayed a block whose
partial had already crossed the link, the replayed reverse partial reached the
head first by the shorter path and was merged, and the complete working partial
was then dropped as an overlap. The head now holds such a reverse partial until
a working partial of its block has merged, or until FINAL_WAIT - LOCAL_WAIT
cycles after the block completed (start rule above), and the model does the
same. The head releases the newest held partial while seven entries of its
reverse align bank are taken, so held partials no longer fill it. With the hop
of 110 ns the model loses no final on link 0 or 1 up to 64 ns per crossing. A break on the head's output link lost
finals in the model only because the model had no final replay, which the RTL
has. With the replay window corrected as above, the model
covers links 2 to 6 to 28 ns, where it lost the first final at 22 ns before.


Other margins
-------------

The DFE interface has 941 - 612 = 329 ps inside the block, or 300.8 ps after
the setup uncertainty, for the path from pin to flop and its setup, or from the
``dfe_ready`` flop to its pin. Every DFE input is captured by a flop next to its
pin, and ``dfe_ready`` comes straight from a flop.

The SRAM figures rest on the typical-only macro model and are estimates. A
fakeram_256x128 read takes 218 ps from the clock (240 ps with the 10% derate),
so the output register at the macro has 941 - 28.2 - 240 - 80 = 593 ps left for
the wire and its setup after uncertainty and skew. The bank multiplexer gets a
cycle of its own. Inputs need 50 ps of setup (55 ps derated).

The hold margin of the flow's repairs is 10 ps on top of the 10 ps hold
uncertainty. It covers the change from the estimated parasitics of placement
and global routing to the extracted ones, which the post-route ECO cannot
repair with new buffers (it swaps threshold-voltage flavours only). A scan hop
between two flops on one leaf buffer has 13.3 ps of hold slack at FF (clock to
QN 26.0 ps, hold time 2.7 ps, uncertainty 10 ps), so a margin of 15 ps gave
every hop a hold buffer, and 10 ps gives none to a hop inside a leaf cluster.
In the closure pass the extracted hold slack was +1.75 ps with this margin,
and the flow inserted 7,318 hold buffers against 15,695 with 15 ps and the
earlier chain order.


Spare cells
-----------

A fix found after the base layers are committed reaches the layout through
the metal layers only, on spare cells that the base already holds. The
spares are sized from the first such fix, the second load check of a first
node's backlog replay in ``replay_seq`` (see *First, turned and reverse
nodes*), with an allowance for one fix of the same size in every other
control unit.

The fix adds one term to ``load_stale``: the sent bit of the loaded slot in
the replay direction, for an unsent replay. That is a 32-to-1 selection on
``dir`` and ``best_slot``, a decode of the replay kind and one more OR term.
Synthesised alone, with and without the fix, and mapped to generic NAND,
NOR, AOI, OAI and XOR gates, ``replay_seq`` grows from 1,852 to 1,902 cells
(run spares_size), so a fix is taken as 50 gates. About 36 of them are the
selection, which spares build as a tree of AOI22 and OAI22 gates with
inverters on the select lines.

The allowance is one fix of 50 gates in each of the eleven control units:
``protection_ctrl``, ``replay_seq``, the two aligners, the two combiners,
``reg_ring``, the two receive ports and the two transmit ports. That is 550
gates. A spare is only of use near the logic that it joins, so reach sets
the count rather than the allowance. Every flop of a control unit must have
a spare group within 25 um (Manhattan) when the spares are placed, and a
spare flop of its own clock within 25 um.

Each group holds the gates below, and its inputs are tied low through tie
cells of its own, one for every 16 pins. The gates are LVT, as is most of
the logic, and the buffers also come in SLVT for a path near its limit. The
spare gates and their tie cells and nets are ``dont_touch``, so that no
repair step removes or resizes them.

=====================  ====================================  =====
Kind                   Cell                                  Count
=====================  ====================================  =====
Inverter               ``INVx1_ASAP7_75t_L``                 3
NAND2                  ``NAND2x1_ASAP7_75t_L``               2
NOR2                   ``NOR2x1_ASAP7_75t_L``                2
AOI21, OAI21           ``AOI21x1``, ``OAI21x1`` (LVT)        1 each
AOI22, OAI22           ``AOI22x1``, ``OAI22x1`` (LVT)        3 each
XOR2                   ``XOR2x1_ASAP7_75t_L``                1
Buffer                 ``BUFx2`` and ``BUFx4f`` (LVT),       3
                       ``BUFx4f`` (SLVT)
Tie high, tie low      ``TIEHIx1``, ``TIELOx1`` (LVT)        1 each
=====================  ====================================  =====

Groups are placed after global placement (``flow/spares.tcl``). A grid of
30 um over the rows, outside a 4 um keep-out round each SRAM, gives the
first groups. A group is then added on the control flop that lies farthest
from every group, until none is farther than 25 um. So the groups are
densest where control logic is spread between the SRAMs. Detailed placement
then legalises each group's cells round its site.

A group also gets a spare scan flop (``SDFHx1_ASAP7_75t_L``, as the design's
flops) on each clock that has a flop within 15 um of it, and more are added
until every control flop has a spare flop of its own clock within 25 um.
The clocks are the ungated core clock, the four regional gates, both
receive clocks, ``ring_tx_clk`` and ``reg_clk``. A fix in the register ring
or a port therefore never takes a core flop, which would make an
unsynchronised crossing. Spare flops are clock sinks of their clock and sit
in its scan chain from the base on, with D tied low, so that a fix adds no
sink to a tree and no flop to a chain. They are not ``dont_touch``, because
a ``dont_touch`` sink stops the clock tree builder.

On the placement of release 1.2 (run spares_trial, a copy of rel12a's
global placement), this gave 83 groups: 39 on the grid and 44 on control
flops. They hold 1,743 spare gates (spare tie cells included) and 224 spare
flops, 260.8 um2 or 1.43% of the standard-cell area, with 299 tie cells for
their inputs. ``make spare-report`` reports the count, the area share and, for each control
unit, the largest distance from any of its flops to the nearest spare of
each kind, from the database of a run.

First floorplan
---------------

The outline is a rectangle about 1.3 times wider, east to west, than it is
tall, sized at 53% utilisation. Utilisation is the scan-inserted
standard-cell area plus the macro area, over the core area. The macros take
8 * 16.72 * 84.0 + 2 * 33.25 * 46.8 = 14,348 um2. The plan's estimate of
8,000 um2 for the standard cells gave a core of 22,348 / 0.53 = 42,166 um2,
or 234 x 180 um. The flow recomputes the outline from the scan-inserted area
of every synthesis. In run reduced_queues_place, 17,080 um2 of standard cells
gave (17,080 + 14,348) / 0.53 = 59,298 um2, a core of 277.7 x 213.8 um.
The outline was fixed at RTL freeze at 280.584 x 216.000 um. The combiners'
second stream slots and the head's final queue raised the placed standard
cells from 18,669 um2 (54.5%, RTL of release 1.6) to 21,425 um2 (59.0%, RTL
of c78b284), both in the placement that CI runs, and ``make check-floorplan``
expects the placed utilisation within 4 points of 59%.

::

   north   reg ring, scan, ring_tx_clk and ring_tx_rst_n pins
   +----------------------------------------------------------------------+
   | [Aw0][Aw1]      [H0][H1]  pins  [H2][H3]       [Ae0][Ae1]            |
   |                      replay_seq                                      |
   | [TXw] west TX FIFO   westbound | eastbound   east TX FIFO [TXe]      |
   | west ports     unpack, aligners, combiners        east ports         |
   |                protection_ctrl, reg_file                             |
   |                DFE registers, ingress, clock root                    |
   +----------------------------------------------------------------------+
   south   DFE pins, core_clk and core_rst_n at the centre

The eight 256x128 macros form one row flush with the north edge. The history
banks sit at the centre, between the two directions that read them and above
the ingress that writes them. Each direction's align banks sit at the end of
the row on the side where its sums leave, above that direction's packet
buffer. The macro pins are all on the west edge on M4, so a macro whose pins
must face east is mirrored (MY), and no macro is rotated. Each pair of align or
history banks faces its pins into a shared channel of at least 10 um. The row
is 133.8 um of macros, 40 um of channels and a gap of at least 20 um at the
centre for the north pins, which leaves about 40 um of the width for spacing.

Receive data crosses the die in its own ring clock to the FIFO on its
direction's side, so the two 256-bit receive buses cross at the centre, and
transmit data leaves each packet buffer through its FIFO in ``ring_tx_clk``.
Long buses therefore run in the 2.56 ns clocks, and the core clock tree stays
compact. The ring pins
are spread along the east and west edges on M4 and M6 (522 on each edge), the
DFE pins along the middle of the south edge on M5 and M7, and the register
ring and scan pins in the north gap. Routing uses M1 to M7.
