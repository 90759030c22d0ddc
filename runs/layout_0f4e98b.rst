Layout of 0f4e98b
=================

Run rel22a is ``make signoff`` on 8 flow threads from a clean clone of a0fe722 with an empty
build folder, started at 16:44 UTC. Its RTL is that of d8f947e: the head's final-rate mends
(the early send of a burst's finals and the combiners' two stream slots) with the register
stages of the record *Placement of the two-slot combiners*. At about 17:54, during global
routing, the clone was moved to 0f4e98b, whose only change to the build's inputs is the ECO stage's
script (``flow/eco.tcl``); the stamps of the earlier stages hash the same inputs at both
commits, so the run is the build of 0f4e98b. The flow changes against release 1.6:

- a0fe722: the tree stage pads the core's early clock leaves to within 60 ps of the core's
  latest sink (predicted, routed), and the global-route repair works to 10 ps of setup slack;
- 0f4e98b: the ECO stage slows the leaf buffers of the core's earliest sinks by flavour while
  the core's skew on extracted wires is over 72 ps (it read 70.9 ps and swapped none).

The run ended SIGNOFF FAIL with 26 checks passed and two failed, ``rtl`` and ``clocks``. Setup,
hold and the clock report are met; the release run was not made.

===============================  ======================  ======================
Stage                            release 1.6 (rel20b)    rel22a (0f4e98b)
===============================  ======================  ======================
Cells after synthesis            140,974                 156,407
Placement, ideal clocks, SS      -55.3 ps                -64.3 ps
After the tree's repair, SS      -48 ps, 559 endpoints   +0.11 ps, 0 endpoints
Hold buffers, tree stage         6,760                   7,246
Global route's repair            +0.072 ps               -9.8 ps in its log, 10 ps margin
Detailed router                  64.9 min, 36.6 GB       80.8 min, 39.1 GB, 0 violations
Routed, before the ECO stage     -16.0 ps                -16.2 ps
After the ECO's flavour swaps    +3.4 ps (189 swaps)     +3.6 ps (109 swaps)
Clock report, SS latest / skew   336.7 / 76.8 ps         329.8 / 70.9 ps
Clock report, FF latest / skew   244.6 / 64.0 ps         244.7 / 67.9 ps
===============================  ======================  ======================

The tree stage's padding added 17 delay buffers in front of leaf buffers in two passes (11,
then 6) and moved the predicted core sinks from 236.2-307.9 ps to 247.0-307.9 ps. Its setup
repair took 343 s (1,862 s in rel21c). The clock report (``make clock-report`` in the run's
clone, runs/clock_report_0f4e98b.rst) passes at SS and FF; the west side's flops arrive from
258.9 ps at SS, against 238.2 ps in rel21c.

Sign-off figures
----------------

===========================  ==================================
Check                        rel22a (0f4e98b)
===========================  ==================================
Setup, func, SS/TT/FF        +3.6 / +136.1 / +175.8 ps
Setup, shift, SS             +4.82 ns
Hold, SS/TT/FF               +28.4 / +14.3 / +5.3 ps
Clock slew at TT             64.7 ps at ``spare_30_flop_u_cg_west_gclk/CLK``, FAIL
SLVT share                   4.6% (7,692 of 166,833 cells)
IR drop                      1.85% (12.9 mV)
Power at TT, workload        115.9 mW, 17.6 mW in the clock trees
Placed cells, utilisation    166,833, 61.4%
Bench, gatesim               19 of 19, 24 of 24
Coverage, lines/branches     98.9% / 98.3%
Mutants, all / control       86.7% / 95%
Router                       80.8 min, 39.1 GB, 0 violations
===========================  ==================================

Failures
--------

``clocks``: six clock pins of one leaf of the west side read over 60 ps of slew at TT, up to
64.7 ps at ``spare_30_flop_u_cg_west_gclk/CLK``; the others are flops of
``u_unpack_w.word_data``. Read again on the final database with the TT views and extracted
wires, the leaf buffer ``clkbuf_leaf_16_u_cg_west.gclk`` (BUFx12f, 31 sinks over 27 x 22 um)
has 9.5 ps at its input, from the padding buffer in front of it, and 24.0 ps at its output;
the slew grows along the routed leaf net to 63 to 65 ps at its far sinks. The same reading of
the tree database with placement estimates gave under 52 ps on that leaf, so the routed leaf
net is what misses, and the padding buffer is not. The tree stage splits leaves by the span of
their flops only (70 um), and nothing after it checks clock slew at TT.

``rtl``: the comparison of the final netlist with the RTL left 5,370 of 24,105 registers and
554 of 1,642 macro inputs unproved. The points it names first are registers of ``u_comb_e``
(``check_fail``, ``end_wait``, ``inflight``, ``read_word``) and the state registers of
``u_prot`` (``role_e``, ``role_w``, ``replay_kind``); the reading of the RTL that the report
comes from runs Yosys's coarse synthesis, FSM pass included. Registers of the same name in both
designs (``u_comb_e.read_word``, ``u_align_w.scan_carrier``, ``u_reg_ring.access_state``) are
listed as having no partner. The equiv check (synthesis netlist against the final netlist)
passed, and so did gatesim on both netlists, so the difference lies between the RTL and the
synthesis netlist as the check reads them. Release 1.6's RTL passed this check; which change
since then it turns on was not found. The closure pass saw the same pattern (3 registers
different, 5,066 unmatched) when synthesis recoded those state registers, but this run's
synthesis does not run the FSM pass. Run again alone on rel22a's results (``signoff run --only
rtl -v``, 427 s), the check passes ports, outputs (529 of 529), clocks and resets (23,815
registers) and fails registers and macros with the same counts.

Checks
------

CI on a clean clone of 0f4e98b (``CI=true``, empty HOME, run ciB, beside rel22a's sign-off):
11 passed, 0 failed in 2,781 s. CI on a clean clone of a0fe722 (run ciA, beside rel22a's
synthesis and placement): 11 passed, 0 failed in 2,220 s.

The picture (runs/layout_0f4e98b.png) is ``make picture PICTURE_STAGE=6_final`` on rel22a's
database. Nothing of this run is a release.
