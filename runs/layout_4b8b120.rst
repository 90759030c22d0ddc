Layout of 4b8b120
=================

Run rel18a is ``make signoff`` from a clean clone of 4b8b120 with an empty build folder, started
at 16:30:51 UTC on 8 flow threads. Its RTL holds the protocol repairs, the head's mends of
cf02000, the slot lookups of bae71a1 and the held final request of 1840c92. The constraints
are those of d71aa2b (the scan flops' SE pins held at 1 in the shift mode), and the flow,
outline, pins, macro places, grid and spares are those of rel15a (runs/repaired_layout.rst).

Placed timing
-------------

The first clean build of the head's mends (rel16a, 394d622) placed with a worst setup of
-42.8 ps and a TNS of -1,324.7 ps at SS with ideal clocks, against rel15a's -22.7 ps and
-211.5 ps. Its worst 60 endpoints were ``e1_slot_state``, ``e1_done_time``, ``e1_slot_ts``
and ``e1_head_mask`` of both aligners. Each path ran from ``entry_state`` through the OR of
the waiting entries (``any_wait``, 225 ps), chose the carrier of the header or of the
waiting entry, fanned it out to 62 select inputs and then went through the 16-way slot
lookups::

   u_align_e.entry_state[6]  ->  any_wait  296.8 ps  ->  p_carrier  489.1 ps
     ->  buffers (fanout 15, 32)  721.3 ps  ->  16-way lookup  913.2 ps   slack -42.8 ps

In bae71a1 each lookup runs for both sources, and the source is chosen at the register. The
aligner of bae71a1 is proved sequentially equivalent to that of 394d622 with
``scripts/equiv_rev.sh 394d622 ts_aligner`` (3,985 equivalence cells, 46 s); with the waiting
entry's ``slot_state`` lookup replaced by the header's, the same script fails with 2
unproven cells. The change adds about 3,500 cells after synthesis.

=====================  ================  =================  =================
Placed, SS, ideal      rel16a (394d622)  rel17a (bae71a1)   rel18a (4b8b120)
=====================  ================  =================  =================
Cells after synthesis  134,859           138,392            138,626
Worst setup            -42.8 ps          -65.5 ps           -39.4 ps
TNS                    -1,324.7 ps       -6,114.6 ps        -2,334.3 ps
Worst group            ``e1_*`` of both  ``cmd_ts`` from    history write-back
                       aligners          ``run_index`` (W)  store from
                                         and the history    ``stream_abort``
                                         banks from
                                         ``rem_count``
=====================  ================  =================  =================

The ``e1_*`` group left the worst list in both later builds (at most -16.6 ps in rel17a).
The other groups move by 20 to 40 ps from one placement to the next: they are the long
paths from a combiner's read request through the history's bank arbitration into the
write-back queue and the bank write data, and from a stream's issue condition into the
command registers. The clock-tree stage's repair closes them: rel17a from -93.7 ps to
+0.057 ps, rel18a from -86.1 ps to +0.036 ps (rel15a: -61.4 ps to +0.044 ps). rel16a was
stopped in clock-tree synthesis at the end of a session, and rel17a in its hold repair, once
the held final request was ready, so that rel18a had the machine.
