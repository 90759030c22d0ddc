Protocol models
===============

The protection protocol and the history access pipeline are checked with two
Murphi models in ``model/murphi/``. ``protocol.m`` models the packets on a small
ring, with breaks, turning, replay, contributor masks, the head's final rule
and the head's hold of reverse partials. ``history_pipeline.m`` models one
history slot cycle by cycle, with its four banks, the access priority, the read
latency, the write-back and ingress queues and the overtake guard, and beside
it the replay request handshake between ``protection_ctrl`` and
``replay_seq``. Both are written at the smallest sizes at which requests
collide.

You run both with ``make model``. It needs the Debian package ``rumur``. Each
model is translated with ``rumur --threads 2 --deadlock-detection off``,
compiled with ``cc -O2 -mcx16 -lpthread`` and run under a limit of five
minutes. The target fails when a model finds an error or runs past the limit,
and the logs are kept in ``build/model/``. The target is not part of CI.


Message model
-------------

The ring has three nodes and the fronthaul partner. Node 0 is the first node,
node 1 a member and node 2 the head, with sums travelling east. The partner
sits between the head and node 0. It passes finals to the fronthaul and
everything else on round the ring. It has the same watchdogs and
remote-failure flag as a node. There is one carrier and two block timestamps.
Every fibre is a FIFO of one packet. Idle packets are not queued. An idle packet
arrives when its fibre is empty and it would change the receiver.

The following events are nondeterministic:

* the DFE starting, completing or (at the member) dropping a block,
* one link breaking, on both fibres or on either one alone, and its repair,
* a watchdog expiring on a fibre that is down,
* LOCAL_WAIT, FINAL_WAIT and the reverse hold time expiring,
* the order in which nodes and the partner take packets.

Packets carry the mask and the contributions that they actually hold, counted
per node, so a double count or a lost sample shows as a difference from the
mask. A packet that a role does not expect is handled by the start rule of
the specification (Ring protocol), which drops and counts every such case.
The model asserts that a member never adds its own block to a partial that
already holds it.

The head holds a reverse partial (one that arrives on its east port) instead
of merging it while three conditions are met. Its working receive port is not
broken, ``head_mask`` holds only the own bit, and the hold time has not passed.
The held partial stays at the front of its fibre. The hold ends when a working
partial of the block has merged, after which the overlap rule drops a
duplicate, or when the working port breaks, or when the hold time expires. In
the RTL the hold time ends FINAL_WAIT - LOCAL_WAIT cycles after the block
completed. The model lets it expire at any moment while a partial is held, and
from then on holds nothing more in that block.

Checks:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Rule
   * - ownership
     - No node is counted twice in any packet, in the head's history block or
       in a final. A MERGE never takes a partial that overlaps ``head_mask``.
       This is also the check that no block is merged twice at the head.
   * - data
     - Every packet, and the head's block, holds exactly the contributions
       that its mask names.
   * - reverse hold
     - Once the head has merged a reverse partial with its working receive
       port up, a working partial of that block that it drops as an overlap
       holds no contribution that the head's block lacks, unless the hold time
       has passed.
   * - one final per block
     - A second final of one timestamp at the fronthaul must be identical to
       the first.
   * - order
     - Finals that reach the partner from one side arrive in timestamp order.
   * - no false break
     - A port is broken only on the link that broke.
   * - coverage
     - In the idle end state every timestamp has a final at the fronthaul, or
       a counter at the head accounts for it, or a final of it was lost on a
       broken fibre.
   * - progress
     - From every reachable state the idle end state can be reached. That
       state has every link repaired, every break cleared, nothing queued and
       every final sent. This excludes deadlock and livelock.

A working partial dropped as an overlap loses the samples that it alone
carries, so the final of that block leaves incomplete. The reverse hold check
is therefore the model's form of "no final is lost when a duplicate reverse
partial arrives before the working one".

Two assumptions keep the untimed model close to the ring. The DFEs start
block t before any DFE starts block t+1, because the radio units sample in
step. The replay window covers the block that the slot holds, which is what
REPLAY_WINDOW is sized for in the ring-latency budget.


Pipeline model
--------------

One slot of 8 words holds block T when checking starts. Word w is in bank
w mod 4. Each bank takes one access a cycle by fixed priority: reverse read,
working read, write-back, ingress write. Read data reaches the adder input 5
cycles after the grant (SRAM, output register, bank multiplexer register,
transport register, adder input), which is 6 cycles after a turn. The
write-back queue holds 8 words and the ingress queue 4. ``dfe_ready`` is a
flop that is low when fewer than two ingress entries are free. Each cycle the
working stream and the DFE may or may not move. A reverse READ stream requests
on the first cycle after it starts and may pause after that.

The model starts either as a member or as the head. At a member both streams
are READ streams (cut-through, align bank or replay). At the head both are
MERGE streams of partials A and B, and the second is held until the first's
last write-back has landed. Meanwhile the DFE may write block T+1 into the
same slot, subject to the overtake guard.

A third start state checks the replay request handshake with the slot idle.
In any cycle a request may be raised (a turn, a node becoming first by a
break, or a break of the head's reverse port), three at most. The two
registers follow ``protection_ctrl`` and ``replay_seq``. ``replay_seq`` takes
``replay_pending`` in a cycle in which ``replay_take`` is low, and
``replay_take`` is the take of the cycle before. ``replay_pending`` is set by
a request and kept while ``replay_pending`` and ``replay_take`` are both high,
which is the case for a request raised in the cycle of a take. A take copies
the request fields as they stand in its cycle, before a request of the same
cycle has written them, so such a request is served only by the next take.
The handshake shares no state with the slot, which is why it has a start
state of its own rather than multiplying the slot's states.

Checks:

* No read reaches the adder with a word of a newer block than its stream's.
* No write-back lands on a word of a newer block.
* After both MERGEs, every word of block T holds the own block, A and B, each
  exactly once.
* The first word of a replay reaches the adder within 8 cycles of the turn.
* Neither queue overflows.
* From every state the pipeline can drain, with the ingress block written.
* No replay request is lost. A request that has been raised and not yet taken
  by a later take is still pending.
* No replay request is taken twice. Every take serves a request raised since
  the take before.
* From every state the handshake can settle with no request pending.


Changes after freeze
--------------------

Three RTL changes were made after the freeze (*RTL freeze*, Changes after
freeze). Each is in the model whose abstraction reaches it, and no further.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Change
     - Message model
     - Pipeline model
   * - The head holds a duplicate reverse partial (``ts_aligner``,
       ``bingol_urc``)
     - Modelled, with the reverse hold check.
     - Outside. The model has no masks, and it already runs the two MERGEs of
       a block in either order.
   * - A block is marked sent in the cycle after its stream is issued
       (``ts_aligner``)
     - Outside. A node's own block is sent in one step that also sets its sent
       flag, so the model already behaves as the changed RTL. There is no
       interval between issue and end in which a backlog could read the flag.
     - Outside. The model has no sent flags and no transmit port.
   * - A replay request raised in the take cycle stays pending
       (``protection_ctrl``)
     - Outside. The model is untimed, and a replay is a flag set in the same
       step as the role change, with no request register for a second request
       to meet.
     - Modelled, as the replay request handshake.


Left out
--------

The message model has one carrier, two timestamps and three nodes, so it does
not show queueing between carriers, the 8-block align queue or the replay of
more than one block. Bad packet ends, resets and the register ring are not
modelled, nor are counters other than those the coverage check needs. Breaks
of the link between the partner and node 0 are left out, and only the member
drops a block, both to keep the run under five minutes. With a single break
that link carries no sums, and a missing block at the head or the first node is
covered by a late DFE. Only one break happens in a run. The coverage check
accepts any final lost on a broken fibre, so it cannot show whether such a
final could have been replayed.

The reverse hold is modelled without the condition that the block completed
before the current stretch of reverse sums began. The model holds every
reverse partial that meets the other conditions. A stretch is defined by a
quiet time of FINAL_WAIT - LOCAL_WAIT, which an untimed model cannot measure,
and the condition only decides whether live reverse partials wait. That every
duplicate meets it rests on the DFEs being aligned, so that the head has
completed a block long before a replay of it can arrive, and on one break per
run. The model does not check that argument. The model also lets FINAL_WAIT
expire while a partial is held, which the RTL cannot, since the hold ends
LOCAL_WAIT earlier. That can only make a final poorer. Held partials fill the
head's reverse align bank in the RTL, and the ring coverage sweep loses a final
from 32 ns per crossing when that bank overflows. The model's fibre of one
packet cannot show that.

The reverse hold check covers working partials dropped after a reverse merge
made with the working receive port up and before the hold time. It does not
cover a working partial that overlaps another working partial, a reverse
partial merged while the working port is declared broken, or a reverse partial
dropped as an overlap. The first two appear in the model only in orders that
the link timing excludes (see Findings).

The pipeline model has one slot and no final send, so the rule that a final
waits for a running MERGE is not checked there. A MERGE issues a read only when
the write-back queue has room for every word in flight. This is how the model
stalls the combiner, because the specification does not say how. The replay
request handshake is modelled as its two registers only. The request fields,
``replay_cancel``, the sequencer's scan and restart and the skip slot are not
in it, and a take does not start the slot's reverse READ, because the first
block after a turn is read through the aligner's turn path and not through
``replay_seq``.


Results
-------

These are the figures of ``make model`` run from the repository top at commit
bdb2591, after the late-partial rule of release 1.1. The previous figures are
those of the release 1.0 model, run the same way on the same machine just
before the change. The message model took 190 s to translate, compile and
check, and the whole target 277 s before the change.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 12 12 14

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
     - Previous states
   * - ``protocol.m``
     - 2,638,413
     - 13,027,939
     - 162
     - no error
     - 3,076,462 (179 s)
   * - ``history_pipeline.m``
     - 398,371
     - 3,187,314
     - 50
     - no error
     - 398,359 (49 s)

The pipeline model was not changed, and its figures are from the run before
the change.


Mutant runs
-----------

Each new check was run on a copy of its model with one line put back to the
rule before the change, or changed to a wrong rule that the check must catch.
You make a copy by changing the line shown, then translate, compile and run it
with the options of ``make model``. With two threads the first counterexample
found can differ from run to run.

.. list-table::
   :header-rows: 1
   :widths: 22 34 30 14

   * - Copy of
     - Line changed
     - Failure
     - States
   * - ``protocol.m``
     - the side test of ``PASS_FINAL, WAIT`` in ``Start`` becomes ``if false then``
     - "passed final ahead of an owed final replay"
     - 84,164
   * - ``protocol.m``
     - the hold condition in ``Decide`` becomes ``if false then``
     - reverse hold check
     - 114,877
   * - ``protocol.m``
     - the overlap test in ``Decide`` applies only to ``d = EAST``
     - invariant "head block matches its mask"
     - 85,918
   * - ``history_pipeline.m``
     - ``replay_pending := raise | (replay_pending & !replay_take)``
     - invariant "no replay request is lost"
     - 42
   * - ``history_pipeline.m``
     - ``replay_pending := raise | replay_pending``
     - "replay request taken twice"
     - 111

Without the hold, the trace is the duplicate replay that the ring coverage
sweep found.

::

   Assertion failed: protocol_nohold.m:328.7-329.76: working partial dropped after a reverse merge loses a contribution
   (DFEs start and complete T)
   Rule "send own block", n: 0, d: EAST fired.
   Rule "sum arrives", n: 1, s: WEST fired.
   Rule "link breaks", k: 0, kind: 0 fired.
   Rule "watchdog expires", e: 0, s: EAST fired.
   Rule "send own block", n: 0, d: WEST fired.
   Rule "partner forwards", s: EAST fired.
   Rule "sum arrives", n: 2, s: EAST fired.
   Rule "sum arrives", n: 2, s: WEST fired.

Node 0 sends {0} of T, node 1 combines it into {0, 1}, and both fibres of link
0 break. Node 0 turns and replays {0} westward, and the head merges it. The
head then drops {0, 1} as an overlap, so node 1's samples are lost. An earlier
run of the same edit stopped on a break of link 1 instead (127,275 states), in
which node 0 passes node 1's live reverse partial without its own bit and node
1 combines {0, 1} after a repair. Both end in the same drop.

The second copy skips the overlap test for reverse partials, as a faulty hold
release would. The head merged the working partial {0} (node 1 had not started
T and passed it on after LOCAL_WAIT), node 0 then replayed {0} after a break on
link 0, and the head merged it a second time. This shows that the data check
catches a block merged twice.

With the rule before the change, the request raised in the take cycle is
cleared one cycle later without a take:

::

   invariant "no replay request is lost" failed
   Startstate "replay requests" fired.
   Rule "request clock", raise: true fired.
   replay_pending:true
   requests_left:2
   request_open:true
   Rule "request clock", raise: true fired.
   replay_take:true
   requests_left:1
   Rule "request clock", raise: false fired.
   replay_pending:false
   replay_take:false

With ``replay_pending`` never cleared, ``replay_seq`` takes the single request
again two cycles after the first take.

On the updated models every check passes (Results).


Findings
--------

The first version of the message model followed the start rule and the final
rule as written. It found the following, and each fix below is in the model as
it stands.

A head block whose final has already left as a passed partial. The member's
local wait expired, and the partial {0} reached the head while the head's own
block T was still being written. The head's local wait expired, and {0} left
as the final of T. The head's block then completed, and the final wait sent
{2} as a second final of T (57,650 states, 1 second). The same happens when
the head holds block T-1 and passes a partial of T. Its final wait then sends
T-1 after T, or T twice. The fix is that the head keeps, per carrier, the
timestamp of the newest final that has left it. A block that completes with a
timestamp not newer than that is closed without a final and counted in
``cnt_final_lost``, also when the passed final had the same timestamp.

A late partial after the final. The final wait sent {2} for T, the ingress
started T+1, and the partial {0} of T then arrived. The slot was newer, so
{0} left as a second final of T. The fix is that the head drops every partial
whose timestamp is not newer than its newest final (``cnt_drop``). This also
covers a partial that arrives after an incomplete final while the slot still
holds T.

Order across the two final paths. A final of T left on the east port, the
fibre from the partner to the head then broke, and the head sent the final of
T+1 on the west port. That one crossed the two members and reached the
fronthaul first (355,002 states, 7 seconds). Finals therefore arrive in
timestamp order only along one path. Order across a change of final port is
free, and the fronthaul partner must accept it.

Final replay at the head. The head does not turn when its own output link
breaks, so no replay covers a final that was lost on that link. The model
therefore sends the head's last final again on the new final port when the
port changes, if the slot still holds that block and the final came from the
slot. The fronthaul partner keeps the first final of each timestamp and
carrier and drops a repeat. The replay is dropped when the head's next block
starts, because the slot then no longer holds the final.

The first version of the model also passed a late partial as a final on the
new final port when it arrived on the other side, and then a replay still owed
would follow the newer final on that path (case M4 of the design review). The
model cancelled the replay in that case. The RTL passes a late partial as a
final only when it travels toward the final port and drops and counts it on
the other side, because only the bank of its own direction holds its words.
The model now does the same, and the cancel has become the assertion "passed
final ahead of an owed final replay". It holds over the whole state space, so
with the RTL's rule a passed final never meets an owed replay. With the old
rule the assertion fails after 84,164 states (Mutant runs).

The RTL's sequencer reads the slot again when it loads the chosen final, some
cycles after its scan. Up to release 1.0 it offered whatever the slot held
then, so a block that the ingress had started in between left as a final of
mask 00 ahead of the real final of that timestamp (the bench run ``finals``,
part *east order history 147*). Since release 1.1 it skips such a slot, which
is the model's drop at the start of the next block.

Duplicate replay at the head. This one was found by the ring coverage sweep of
the reference model, and the message model now shows it too (Mutant runs).
Both fibres of link 0 break just after the partial {0} of block T has crossed
it. Node 0 declares the break and replays T on its reverse port, because its
replay window reaches back past T. The replay needs one crossing to the head
and the working partial {0..6} six hops, so the head merged {0} first and then
dropped the complete partial as an overlap. A break on link 1 does the same
with {0, 1}. The fix is that the head holds a reverse partial while its working
receive port is up, if the block completed before the current stretch of
reverse sums began and ``head_mask`` holds only the own bit. The hold ends
when a working partial of the block has merged, or FINAL_WAIT - LOCAL_WAIT
cycles after the block completed. In the first case the held duplicate is
dropped by the overlap rule, or, where the working partial's MERGE filled the
mask and sent the final, as not newer than that final (counted in
``cnt_drop``). A
stretch of sums begins with a sum that arrives after a quiet of
FINAL_WAIT - LOCAL_WAIT cycles, so that live reverse partials after a break
are not held. The head, in the RTL and in the model, releases the newest held
partial while seven entries of its reverse align bank are taken, so held
partials do not fill that bank.

Scope of the reverse hold check. Two wider forms of the check failed on the
model with the hold, each in an order that the link timing excludes, and the
check was narrowed to the case that the hold is meant for.

* Every overlap drop of a working partial (170,664 states). Both fibres of
  link 0 broke before node 0 had sent T. Node 1 became first and sent {1},
  which the head merged. Node 0 sent {0} only after the fibre into node 1 was
  repaired, and node 1, a member again, combined it into {0, 1}, which the
  head dropped. In the ring node 0 sends its block within 83.9 ns of completion,
  so it cannot still hold the block once a break has been declared and
  repaired.
* Every overlap drop after a reverse merge (50,124 states). The fibre from
  node 1 to the head broke and the head declared it. After the repair, node 1
  combined {0, 1} before it had seen the head's remote-failure flag, then saw
  it, turned and replayed {1}. The head merged {1} because its working port was
  still declared broken, and then dropped {0, 1}. In the ring node 1 learns
  the flag from the head's next idle header, within 30.7 ns and one crossing
  of the declaration, so it sends no working partial while the head's port is
  broken.

The watchdog rule of the specification, which counts packets of any type and
sets the flag from the own watchdog only, gave no false break on any
neighbouring link, and every break cleared after its repair.

The pipeline model passed with the rules as written except for one. Three
variants, each with one rule removed, gave these counterexamples:

* Guard on the read pointer. At the head, a MERGE read word 0 in cycle 1. The
  DFE started T+1 in cycle 4, and the guard let the ingress write word 0 in
  cycle 5 because the reader had passed it. The write-back of word 0 left the
  adder in cycle 6 and landed on block T+1 in cycle 7, which put T's samples
  into the newer block (1,526 states). A MERGE stream must therefore hold the
  guard at its oldest word that has not been written back, not at its read
  pointer. The model uses that rule.
* No overtake guard. A cut-through stream that was waiting on remote data
  read word 0 in cycle 4, after the ingress had written word 0 of T+1 in
  cycle 3 (92,894 states).
* No hold of the second MERGE. With both MERGEs running, the final block
  lacked one partial in some words (934,059 states).

The check that the first replay word reaches the adder within 8 cycles held
in every state. In the model it always arrives after 6 cycles, because the
reverse read wins every bank that it asks for.


Testbench cases
---------------

The counterexamples in Findings became the cases below, apart from the two
traces that only narrowed the reverse hold check. Case 10 is also the trace of
the mutant run without the hold. The link 1 trace of an earlier run of that
mutant, with a repair within a block, has no case. The sent flag at issue and
the request kept in the take cycle come from the bench run ``replay_pair``
(*RTL freeze*), not from a model.

.. list-table::
   :header-rows: 1
   :widths: 6 54 40

   * - Case
     - Scenario
     - Expected outcome
   * - 1
     - Head DFE late by more than LOCAL_WAIT. The partial of T reaches the head
       while its own block T is still being written, then the block completes.
     - One final of T with the partial's mask, none with the head's bit.
       ``cnt_missing_local`` is 1.
   * - 2
     - Head DFE late by a whole block. Partials of T and T+1 pass as finals
       while the head still holds T-1 or writes T.
     - Finals of T and T+1 once each, in order. No final of the head's late
       blocks, and each of those is counted in ``cnt_final_lost``.
   * - 3
     - FINAL_WAIT expires at the head with an incomplete mask, then the
       missing partial arrives, once while the slot holds T and once after
       T+1 has started.
     - One final of T. The late partial is dropped and counted in
       ``cnt_drop``.
   * - 4
     - Only the fibre from the partner to the head fails while a final is on
       the head's east link.
     - The following finals leave on the west port and reach the fronthaul.
       Finals from each port are in timestamp order.
   * - 5
     - Both fibres of the head's output link fail just after a final left
       east, and the slot still holds the block.
     - The head sends the same final on the west port, and the partner
       passes one of the two to the fronthaul.
   * - 6
     - At the head, the DFE starts T+1 of a carrier while a MERGE of T is
       running, at every offset from the MERGE's first read.
     - No ingress write lands before the write-back of that word.
       ``dfe_ready`` falls meanwhile. Block T+1 is intact, and T's final is
       counted in ``cnt_final_lost`` if it was not sent.
   * - 7
     - A cut-through stream of T is overtaken by the DFE's block T+1 at 1 word
       a cycle.
     - Every word that is read belongs to T, and ``dfe_ready`` is low until
       the reader has passed each word.
   * - 8
     - Two partials of one block reach the head one cycle apart.
     - The second waits until the first's last write-back. The final holds
       both partials and the own block once.
   * - 9
     - A break is declared at every cycle offset in both directions.
     - The first replay word reaches the reverse adder 6 cycles after the
       break register is set.
   * - 10
     - At the head, the reverse partial {0} of T arrives 415 ns after T
       completed and the working partial {0..6} 749 ns after (break on link 0,
       L = 20 ns), and the same for link 1 and other latencies.
     - One final of T with the full mask. The reverse partial is dropped.
