Layouts of 3234144 and dc37f59
==============================

Two builds were made from clean clones with empty build folders, each by ``make signoff`` on 8
flow threads. Run rel19a is commit 3234144, the RTL of 4b8b120 with the clock leaves split as
below, and checks the clock change alone. Run rel19b is commit dc37f59, the RTL with the head's
final scheduling and the MERGE that sends the final on the final port from either direction.
Both used the constraints, outline rules, pins, macro places, grid and spares of rel18a
(runs/layout_4b8b120.rst).

Clock leaves
------------

rel18s failed sign-off on clock slew at TT, 62.2 ps against 60 ps at 12 flops of
``clknet_leaf_11_ring_tx_clk``. The tree builder had put 30 flops on that leaf over 79 by 19 um,
although its cluster diameter is 40 um. The ring transmit flops lie in a row near the transmit
pins, and four ring_tx_clk leaves of rel18a held 22 to 30 flops over 78 to 111 um (half
perimeter of the flops' box, from the tree stage's database). The driver was already an SLVT
BUFx12f, so no swap could mend it.

After the tree is built, ``flow/clock_balance.tcl`` now splits every leaf net whose flops and
dummy loads spread over 70 um of half perimeter: the net is cut at the median of its longer side
until each part is within 70 um, and each part gets a copy of the leaf buffer on the same input
net, at the centre of its flops, so that every flop keeps its tree level. The copies are named
``clkbuf_leaf_<n>p<k>_<clock>``, which the ECO stage's leaf pattern takes as leaves of that
clock.

=============================  =========================  =========================
Figure                         rel18a / rel18s (4b8b120)  rel19a (3234144)
=============================  =========================  =========================
Leaves split                   none                       5 (ring_tx_clk), 11 buffers
Worst clock slew at TT         62.2 ps, FAIL              46.3 ps
Clock report SS, latest/skew   337.5 / 75.4 ps            339.0 / 74.6 ps
Clock report FF, latest/skew   247.2 / 65.0 ps            248.6 / 65.3 ps
=============================  =========================  =========================

rel19a
------

rel19a started at 22:03 UTC and ended SIGNOFF PASS with 29 checks passed in 2 h 43 min. Its
placement is that of rel18a (worst setup -39.4 ps at SS with ideal clocks). The tree stage's
repair reached +0.036 ps with 6,598 hold buffers, global routing +0.065 ps with no overflow, and
the detailed router took 58.8 min, 0 violations, 36.4 GB. The ECO stage went from -28.2 ps to
+5.5 ps with 344 flavour swaps, the 46 leaf buffers of west_rx_clk among them (as in rel18s).

===================  ==================================================
Check                rel19a (3234144)
===================  ==================================================
Setup, func          +5.5 / +137.0 / +176.4 ps at SS / TT / FF
Hold, func           +21.9 / +9.9 / +1.6 ps at SS / TT / FF
IR drop              1.81% (VSS), 1.69% (VDD), limit 3%
Power                113.77 mW
Cells after synth    138,616
Clock slew           46.3 ps worst
===================  ==================================================

``signoff run --release`` was not run on rel19a, because rel19b holds the newer RTL.

rel19b
------

rel19b started at 23:25 UTC, while rel19a was in detailed routing, and ended SIGNOFF PASS with
29 checks passed in 2 h 57 min. Its two routers did not overlap. Synthesis gave 141,142 cells,
2,516 more than rel18a; the cross-port stream adds about 183 flops a direction.

Placement gave -56.6 ps at SS with ideal clocks, the worst paths into the address and write
data of ``u_history.u_hist0.u_sram`` (the history write-back group of earlier builds) and one
new path into ``u_align_w.learn_newer`` (-45.9 ps). The tree stage's repair reached +0.130 ps,
with 6,715 hold buffers, after splitting two leaves (ring_tx_clk 90.1 um, reg_clk 88.4 um).
Global routing gave +0.190 ps with no overflow. The detailed router took 61.9 min, 0
violations, 36.7 GB. The ECO stage went from -15.9 ps to +3.2 ps with 159 flavour swaps and
touched no clock.

======================  ===============================  ===============================
Check                   rel19a (3234144)                 rel19b (dc37f59)
======================  ===============================  ===============================
Setup, func, SS/TT/FF   +5.5 / +137.0 / +176.4 ps        +3.2 / +136.1 / +174.0 ps
Hold, SS/TT/FF          +21.9 / +9.9 / +1.6 ps           +13.2 / +13.6 / +4.3 ps
Clock slew at TT        46.3 ps                          43.3 ps (``u_replay.ls_ts[9]``)
Clock report, SS        339.0 / 74.6 ps                  341.8 / 66.0 ps
Clock report, FF        248.6 / 65.3 ps                  249.8 / 59.2 ps
IR drop, VDD / VSS      1.69% / 1.81%                    1.69% / 1.82%
Power at TT, workload   113.8 mW                         114.4 mW
Placed cells            147,316                          149,862
Utilisation             57.4%                            58.0%
Mutants, all / control  28 of 30 / 20 of 20              28 of 30 / 18 of 20 (two proved
                                                         equivalent by the check)
Coverage, lines/branch  98.8% / 98.1%                    98.8% / 98.3%
Router                  58.8 min, 36.4 GB                61.9 min, 36.7 GB
======================  ===============================  ===============================

The clock report of rel19b is in runs/clock_report.rst and its figures in runs/signoff.csv,
both written by the run. The picture (runs/layout_dc37f59.png) is ``make picture
PICTURE_STAGE=6_final`` on rel19b's database.

``signoff run signoff/bingol_urc.toml --release -j 8`` on rel19b's results (02:25 to 03:11 UTC)
ended SIGNOFF PASS with 30 checks passed, the record included, so dc37f59 is release 1.5
(doc/releases.rst).

Not met or not run: the spare cells lie up to 27.6 um from the flops of ``u_prot`` against the
specification's 25 um reach (spare report of rel19b); the hold margin at FF is 4.3 ps; the
router's peak stays near 37 GB; commit 64caeda, which follows dc37f59 and changes the head's
final-port rule, has not been laid out.
