Closure probes on the first full pass
=====================================

Before the second full pass, each class of violation of the first full pass
(``runs/first_full_pass.rst``) was traced to its cause on that run's own
databases, in scratch folders, at commit 6766ded plus the working changes that
this record describes. No database of these probes is kept.

Detailed routing memory
-----------------------

The router's memory grows with the share of the die that it has routed, not
with its thread count. The same global-routed database (``5_1_grt.odb``) was
routed for iteration 0 on 4 threads and compared with the 8-thread log of the
first pass.

======== ============ ========================= =========================
Threads  Pin access   10% of iteration 0        20% of iteration 0
======== ============ ========================= =========================
8        7 min 3 s    1 min 52 s, 15,390 MB     4 min 32 s, 28,856 MB
4        11 min 21 s  3 min 45 s, 13,479 MB     8 min 53 s, 26,926 MB
======== ============ ========================= =========================

Pin access itself peaked at 1.1 GB (647 unique instances, 503,679 cell
pins), and track assignment at 3.4 GB. The growth comes during routing, at
about 1.3 GB for each tenth of the die, so the peak of 46 GB follows the cell
and pin count of the block and cannot be bought back with fewer threads. The
second pass therefore keeps 8 threads and takes cells out where they serve no
function: hold buffers on scan hops (below) and clock tree cells.

Iteration 0 left 42,149 violations, 14,337 of them end-of-line keep-out and
4,234 shorts on M2, at the pins of abutting cells::

   Viol/Layer          M1     V1     M2     V2     M3
   EOL                  0      0   2541      0    368
   Metal Spacing       72      0   1089      0   1160
   Recheck             35      0   8164      0   5152
   Short                0      1   4234    152    734
   eolKeepOut           0      0  14337      0   1332

The second pass pads every cell by one site on each side in global and
detailed placement (``CELL_PAD_IN_SITES_*``), with the placement density
raised from 0.55 to 0.60 to hold the spread.

Hold buffers
------------

Of the 15,655 hold buffers in the first pass, 8,904 chains end at a scan
input (``SDFHx1/SI``), 803 at a data input, and the rest in the logic.
OpenSTA applies the scan flop's hold checks on SI in both modes, because it
ignores their ``when`` conditions on SE. A scan hop between two flops on one
leaf buffer has 13.3 ps of hold slack at FF with ideal clocks (clock to QN
26.0 ps, hold time 2.7 ps, uncertainty 10 ps), so the flow's margin of 15 ps
failed every such hop. The chains also ran in bands 1.08 um high across
columns 35 um wide, so neighbours in a chain crossed a leaf cluster every few
flops and saw the skew between leaves.

The second pass stitches each core chain from one region's flops (ungated
four chains, aligner and combiner three, the side regions and the history
and replay region one shared chain with two hops between regions), orders
each chain tile by tile in tiles of 6.48 um, about one leaf cluster, and
lowers the hold margin to 10 ps. The ECO stage repairs hold again on
extracted parasitics.

Clock tree
----------

The latest core sinks of the first pass were the four history SRAMs
(362.1 ps at SS, routed) and ungated flops on a leaf 81 um from the buffer
that fed it, which also fed two SRAM buffers. Stock tree settings and three
cluster settings were built on the first pass's placement, with the trunk of
``flow/clock_trunk.tcl``, and timed with estimated parasitics at SS (flops
only, before delay buffers):

================================ ============= ============= =========== =========
Tree settings                    Ungated (ps)  Aligner (ps)  West (ps)   Cells
================================ ============= ============= =========== =========
stock                            322.5-355.7   301.9-334.7   248.9-284.8 2,669
size 24, diameter 50 um          309.7-348.1   298.5-326.7   246.5-272.9 1,184
size 30, diameter 40 um          308.4-341.3   276.4-323.5   237.3-268.2 1,026
size 30, diameter 40, 100 um     274.6-328.4   276.8-315.0   227.8-259.2 1,000
between buffers
================================ ============= ============= =========== =========

``-balance_levels`` changed nothing. The second pass takes size 30 and
diameter 40 um, which gives the most even spreads for 14 ps less latency.
Each SRAM buffer's input now moves up the tree while the SRAM sees its clock
after the middle of its region's flops (one level for each history SRAM:
from about 378 ps to 323 to 340 ps), and the delay buffers at the taps align
each region's latest sink with the latest one of the slowest region instead
of aligning midranges.

The clock slew of 92.4 ps at TT on ``u_reg_ring.u_sync.stage1_reg[2]/CLK``
came from its placement: the flop sat at (167.4, 101.8) um, 80 um from the
rest of its leaf at about (140, 195) um, pulled towards the core reset
synchroniser that feeds it across the crossing. The scan stitch step now
puts each synchroniser's first stage onto its second stage before
legalisation.

ECO on the routed database
--------------------------

``flow/eco.tcl`` was run in its functional mode on the first pass's routed
database, with its routing step left out. The extracted parasitics gave the
same setup figures as sign-off (WNS -14.45 ps, TNS -114.3 ps against -14.4 ps
and -0.114 ns), and repair_timing closed setup to +4.0 ps with 44 cells swapped
to a faster threshold voltage and one pin swap, and hold with 2 buffers.
repair_design found the 15 scan enable nets with slew over 0.32 ns.
