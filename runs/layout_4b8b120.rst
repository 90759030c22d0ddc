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
stopped in clock-tree synthesis when the machine was stopped, and rel17a in its hold repair, once
the held final request was ready, so that rel18a had the machine.

Flow
----

=====================  ===========================================================
Stage                  Result (rel18a)
=====================  ===========================================================
Synthesis              138,626 cells, 31,199.3 um2, 2.9 min
Placement              worst setup -39.4 ps estimated, 9.9 min of global placement
Clock tree             setup -86.1 to +0.036 ps by repair, 6,568 hold buffers,
                       22.3 min
Scan repair            450 hold buffers
Global route           0 overflow, setup +0.107 ps after repair, 604 hold buffers,
                       18.1 min
Detailed route         0 violations, 59.0 min, peak 36.15 GB (rel15a: 35.19 GB)
ECO stage              stopped: two pins over the slew limit (below)
=====================  ===========================================================

The ECO stage stopped on its check of the Liberty limits after the swaps::

   clkbuf_leaf_13_west_rx_clk/A          320.00  321.34   -1.34 (VIOLATED)
   clkbuf_leaf_14_west_rx_clk/A          320.00  321.34   -1.34 (VIOLATED)

Both pins are loads of ``clknet_2_1_0_west_rx_clk``. Its driver, ``clkbuf_2_1_0_west_rx_clk``
(BUFx12f, already SLVT, at 51 um, 60 um), drives 13 leaf buffers at 4 to 33 um, 98 to 129 um
and a dummy load beside itself, so the wire is about 100 um long (22.4 fF of wire and 32.7 fF
of pins at SS). The slew at its output is 19.4 ps and at the far leaves 321.3 ps. The stage
never swaps clock drivers, and the tree builder placed the driver far from its leaves, which
only a new tree mends. On the routed database with the stage's own extraction, these swaps
were tried:

================================  ===============  =================  ==================
Swap                              Slew at leaf 13  Worst west_rx_clk  Other groups
                                                   hold
================================  ===============  =================  ==================
none                              321.34 ps        +7.75 ps           unchanged
dummy load to RVT                 321.30 ps        +7.75 ps           unchanged
leaves 13 and 14 to LVT           319.60 ps        +2.67 ps           unchanged
leaves 13 and 14 to RVT           318.03 ps        -12.91 ps          unchanged
leaves 13 to 22 to RVT            306.47 ps        -8.92 ps           unchanged
all 46 leaves to LVT              311.79 ps        +6.72 ps           unchanged
================================  ===============  =================  ==================

Swapping only some leaves delays their branches against the others and breaks hold on scan
hops between them. Swapping every leaf of the clock moves all branches together: the
clock's latency rises by 14 ps at SS, the worst slew at a flop's clock pin of west_rx_clk
from 39.9 ps to 41.4 ps at SS, and the worst hold is the input path to
``u_rx_w.in_data[30]``. The ECO stage now does this for any clock whose leaf input is over
the limit (c508f90). The make of rel18a ended there, and ``make signoff`` ran from a clean
clone of c508f90 with its build folder linked to rel18a's (run rel18s). c508f90 differs from
4b8b120 in the ECO stage, the records and the documents only, so every stage up to
detailed routing was up to date by the content of its inputs, and rel18s reran the ECO
stage, the final stage and the sign-off on rel18a's routed database.

Sign-off
--------

rel18s (``make signoff`` from a clean clone of c508f90 on rel18a's build folder, 19:01 to
19:47 UTC) reran the ECO stage, which now swapped the 46 leaf buffers of west_rx_clk and 137
other cells and took setup from -24.1 ps to +7.4 ps with no pin over the Liberty limits, and
the final stage. The clock report met 350 ps and 80 ps at SS and FF, the scan shift of all
twelve chains passed and its broken-chain run failed on chain 4 alone, and the hand-off views
and the spare report were written. The sign-off ended::

   SIGNOFF FAIL bingol_urc (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, record

The clocks check failed two items, the clock slew at TT in both modes::

   slew/func/TT   62.196 ps (at most 60), spare_41_flop_ring_tx_clk/CLK; 12 of 22344 pins over
   slew/shift/TT  62.196 ps (at most 60), spare_41_flop_ring_tx_clk/CLK; 12 of 22344 pins over

The 12 pins are sinks of ``clknet_leaf_11_ring_tx_clk``. Its leaf buffer
(``clkbuf_leaf_11_ring_tx_clk``, BUFx12f SLVT, at 231 um, 68 um) drives 30 flops from 202 um to
281 um, with 21.4 fF of wire and 13.9 fF of pins, and the flops at the east end (a spare flop
and seven of ``u_tx_e.tx_data``) see the slowest edges. The driver is already the fastest
flavour, and a flop of another flavour changes the pin load by 3%, so no swap mends it. Like
the west_rx_clk branch above, it is a cluster of the tree builder that spans too far, and the
mend is a tree that limits the span of a leaf net (or a buffer from the spares on the routed
database), which has not been built. rel15a's tree met the limit with 56.5 ps.
``signoff run --release`` was not run, since the sign-off failed.

================================  ==================  ==================
Figure                            rel18s              rel15a (rel15s)
================================  ==================  ==================
Setup, func SS / TT / FF          +7.4 / +140.6 /     +5.7 / +109.1 /
                                  +177.9 ps           +157.3 ps
Hold, func SS / TT / FF           +15.2 / +9.4 /      +28.3 / +11.9 /
                                  +1.2 ps             +1.0 ps
Shift setup at SS                 +4.75 ns            +4.04 ns
Static IR drop                    1.81%               1.82%
Power at TT on the workload       113.7 mW            112.4 mW
Clock slew at TT                  62.2 ps (60), FAIL  56.5 ps (60)
Core insertion, SS / FF           337.5 / 247.2 ps    332.9 / 243.7 ps
Core skew, SS / FF                75.4 / 65.0 ps      52.0 / 54.2 ps
Cells after synthesis             138,616             133,350
Standard cells placed             147,253             142,534
Utilisation                       57.4%               56.5%
Wire length                       1,130.8 mm          
Detailed-route peak               36.15 GB            35.19 GB
Spares                            2,136, 289.4 um2    2,046, 273.1 um2
================================  ==================  ==================

The spare report gives the largest distance from a control unit's flops to the nearest spare
of each kind. It is over the specification's 25 um for most kinds in ``u_prot`` (up to
28.1 um), and for some kinds in ``u_comb_e``, ``u_comb_w``, ``u_tx_e`` (up to 26.2 um).

runs/layout_4b8b120.png is the routed layout (``make picture PICTURE_STAGE=6_final`` in
rel18s's folder).

Not run or not checked: ``signoff run --release``, a second clean build of the same commit,
and a clean build of c508f90 from an empty folder (rel18s reused rel18a's databases up to
detailed routing).
