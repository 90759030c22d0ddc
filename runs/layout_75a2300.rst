Layout of 75a2300
=================

Run rel23a is ``make signoff`` on 8 flow threads from a clean clone of 75a2300 with an empty
build folder, started at 23:24 UTC. Its RTL is that of d8f947e, as in rel22a: the head's
final-rate mends with the register stages of the record *Placement of the two-slot
combiners*. The flow changes against rel22a are two:

- 3b64c81: the tree stage splits every leaf whose flops spread over more than 45 um (70 um
  before), against the clock slew that rel22a missed at TT on a 49 um leaf;
- 75a2300: synthesis runs with ``-nordff``, so that registers stay out of memory read ports
  and the sign-off's comparison with the RTL can pair them (runs/rtl_compare.rst).

The run ended SIGNOFF FAIL with 27 checks passed and one failed, ``clocks``, on the clock slew
of a single spare flop at TT. ``rtl`` passes on the final netlist (7 of 7 items), setup, hold
and the clock report are met, and the release run was not made.

===============================  ======================  ======================
Stage                            rel22a (0f4e98b)        rel23a (75a2300)
===============================  ======================  ======================
Cells after synthesis            156,407                 155,894
Placement, ideal clocks, SS      -64.3 ps                -120.6 ps
After the tree's repair, SS      +0.11 ps, 0 endpoints   +0.11 ps, 0 endpoints
Hold buffers, tree stage         7,246                   7,823
Leaves split at the tree stage   over 70 um              54 over 45 um, 78 buffers
Global route's repair            -9.8 ps, 10 ps margin   -2.5 ps, 10 ps margin
Detailed router                  80.8 min, 39.1 GB       103.7 min, 40.5 GB
Routed, before the ECO stage     -16.2 ps                -14.1 ps
Core skew on extracted wires     70.9 ps, no swaps       84.6 to 73.5 ps, 40 swaps
After the ECO's flavour swaps    +3.6 ps (109 swaps)     +5.2 ps (239 swaps)
Setup, SS / TT / FF (func)       +3.6 / +136.1 / +175.8  +5.2 / +134.8 / +173.9 ps
Hold, SS / TT / FF               +28.4 / +14.3 / +5.3    +25.1 / +13.0 / +2.9 ps
Clock report, SS latest / skew   329.8 / 70.9 ps         334.4 / 73.5 ps
Clock report, FF latest / skew   244.7 / 67.9 ps         243.8 / 74.8 ps
Clock slew at TT (limit 60 ps)   64.7 ps, 6 pins         125.3 ps, 1 pin
Sign-off ``rtl``                 5,370 registers fail    pass, 7 of 7 items
Cells placed, utilisation        166,833, 61.4%          167,332, 61.4%
IR drop, power at TT             1.85%, 115.9 mW         1.85%, 116.4 mW
===============================  ======================  ======================

The placed design starts 56 ps worse than rel22a's. Its worst paths run from the west
aligner's command flops (``u_align_w.cmd_carrier[1]``, 180 ps of slew on an SDFHx1 output
before placement's buffers) into ``u_align_e.learn_newer``, and from ``u_align_e.run_index``
into ``u_align_e.cmd_ts``. The tree stage's repair closed them to +0.11 ps in 458 s with 125
buffers and 617 resized cells. Whether the larger miss comes from ``-nordff`` or from the
placement itself was not traced.

The tree stage padded 34 early leaves with 44 delay buffers, then 4 more, and moved the
predicted core sinks from 225.3-309.4 ps to 250.3-309.4 ps. On extracted wires the core's
skew read 84.6 ps, so the ECO stage's skew step ran for the first time: two passes swapped
29 and 11 leaf buffers of the earliest sinks to a slower flavour (73.5 ps), and the setup
and hold passes then swapped 203 and 7 cells.

The clock report (``make clock-report`` in the run's clone, runs/clock_report_75a2300.rst)
passes at SS and FF. The leaf splitting at 45 um removed rel22a's slow west leaf, and no flop
on a leaf net is over the limit. The one pin over 60 ps is ``spare_41_flop_ring_tx_clk/CLK``
(125.3 ps at TT). That spare flop is not on a leaf: it hangs from ``net33610``, a branch net of
``ring_tx_clk`` that a repair buffer (``wire33611``, BUFx16f, at 234.8, 62.9 um) drives and
that feeds 15 leaf buffers, five of them added by the leaf splitting, and it sits 45 um from
that buffer at (280.4, 73.7) um. How the flop came to a branch net was not traced. The next
layout needs every spare flop on a leaf net, or a leaf buffer of its own, before routing, and
a check of clock slew at TT before sign-off. No
ECO was made on this database.

Sign-off figures, from the run's report: ``rtl`` proves every register (two compare points,
``tail_replay`` of each aligner, rest on 20,000 random cycles); bench 19 of 19, gatesim 24 of
24, coverage 98.9% of lines and 98.3% of branches, mutants 26 of 30 and 19 of 20 in control
on this commit's bench; shift setup +4.76 ns at SS; worst data slew 0.2761 ns at SS against
0.32 ns. The sign-off took 72 min, with CI running beside it.
