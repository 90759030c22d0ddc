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

``signoff run --release`` was not run on rel19a, because rel19b holds the RTL of main.
