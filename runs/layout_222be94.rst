Layout of 222be94
=================

Run rel24a is ``make signoff`` on 8 flow threads from a clean clone of 222be94 with an empty
build folder, started at 06:16 UTC. Its RTL is that of d2b390a: rel23a's RTL with the mend of
review finding C1. The flow differs from rel23a's in one rule of the tree stage. A flop on any
net that reaches flops' clock pins and feeds other clock buffers gets a leaf buffer of its
own, whatever the net's name. Before, only nets named ``clknet_*`` were looked at, and rel23a's
spare flop ``spare_41_flop_ring_tx_clk`` hung from ``net33610``, a net that the tree builder's
wire repair had cut from a branch behind the buffer ``wire33611``, and saw 125.3 ps of clock
slew at TT.

The run ended SIGNOFF FAIL with 28 checks passed and one failed, ``clocks``: 7 of 24,280
clock pins are over 60 ps of slew at TT, the worst 101.5 ps at
``u_history.g_wb[0].head_data[97]$_DFFE_PP_/CLK``. Setup, hold, ``rtl``, the mutation check and
the clock report are met.

===============================  ======================  ======================
Stage                            rel23a (75a2300)        rel24a (222be94)
===============================  ======================  ======================
Cells after synthesis            155,884                 157,697
Placement, ideal clocks, SS      -120.6 ps               -135.4 ps
After the tree's repair, SS      +0.11 ps                -7.1 ps, 1 endpoint
Hold buffers, tree stage         7,823                   7,189
Leaves split at the tree stage   54, 78 buffers          45, 55 buffers
Flops given a leaf buffer        not counted             5
Global route's repair            -2.5 ps, 10 ps margin   +3.9 ps in the repair's
                                                         figure, 10 ps margin
Detailed router                  103.7 min, 40.5 GB      110.3 min, 40.2 GB
Routed, before the ECO stage     -14.1 ps                -9.0 ps
Core skew on extracted wires     84.6 to 73.5 ps         74.1 to 71.4 ps
                                 (40 swaps)              (3 swaps)
After the ECO's flavour swaps    +5.2 ps (239 swaps)     +6.4 ps (112 swaps)
Setup, SS / TT / FF (func)       +5.2 / +134.8 / +173.9  +6.4 / +127.3 / +170.8
Hold, SS / TT / FF               +25.1 / +13.0 / +2.9    +28.9 / +14.0 / +5.0 ps
Clock report, SS latest / skew   334.4 / 73.5 ps         344.8 / 71.4 ps
Clock report, FF latest / skew   243.8 / 74.8 ps         251.3 / 65.0 ps
Clock slew at TT (limit 60 ps)   125.3 ps, 1 pin         101.5 ps, 7 pins
Cells placed, utilisation        167,332, 61.4%          167,706, 61.6%
IR drop, power at TT             1.85%, 116.4 mW         1.85%, 117.1 mW
===============================  ======================  ======================

The placed design starts 15 ps worse than rel23a's, and the tree stage's repair left
``u_align_w.learn_newer`` at -7.1 ps, the endpoint that also bound rel23a. The path runs from
the other aligner's command flops across the die into the compare of the learned final's
timestamp. Global route's repair and the ECO stage's swaps closed it. The tree stage gave five
flops a leaf buffer, all on ``clknet_*`` nets, so this run had no flop on a net renamed by the
wire repair, and this run does not show the rule at work.

The worst pin over the clock slew limit hangs from ``clknet_leaf_132p1_core_clk_ungated``, a
leaf part that the 45 um splitting made. Its BUFx12f (SLVT) driver sits at (171.4, 154.4) um
and drives 11 flops and one dummy load: four flops next to it and seven, with the dummy load,
at x = 148 to 150 um, 23 um away, the worst of them at (148.4, 162.5) um. Read at TT on the
sign-off's extraction (an OpenROAD session after the run), the buffer's input slew is 49.0 ps
and its output slew 10.8 ps, and the net holds 13.8 fF of wire, so the 101.5 ps at the far
flops comes from the routed wire of the part, not from the buffer. The route itself, the other
six pins' nets and why the buffer sits at one end of its flops were not read. No ECO was made.

The clock report (``make clock-report`` in the run's clone, runs/clock_report_222be94.rst)
passes at SS and FF, with the core's latest sink 5.2 ps inside 350 ps at SS.

Sign-off figures, from the run's report: bench 19 of 19, gatesim 24 of 24, coverage and the
mutation check pass on this commit's bench, ``rtl`` passes (7 of 7 items), shift setup +4.78 ns at SS, worst data setup +6.4 ps at SS and
hold +5.0 ps at FF. The sign-off command's last check ended 4,144 s after its start, with CI running beside it. The
release run was not made, and this commit is not released while review finding C2 is open.
