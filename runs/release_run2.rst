Second release run
==================

The first release run (runs/release_run.rst) ended SIGNOFF OPEN with two
items open: data slew on placement-repair nets, and the clock slew of one
``reg_clk`` synchroniser leaf. Both were traced on that run's databases to a
cause before routing, fixed in the placement stage (commit c8bde22), and the
whole flow was run again: ``make signoff`` from a clean clone of c8bde22 with
an empty build folder, on 8 flow threads and 12 sign-off cores, in
``/var/cache/bingol_urc/release2``.

Causes and fixes
----------------

Data slew. The first release run broke the 0.32 ns limit at 87 pins at FF,
all on three nets: ``net22318`` (a ``BUFx24`` driving 91 loads, 35 of the
pins), ``net21979`` (a ``BUFx10``, 84 loads, 32 pins) and ``net22378`` (a
``BUFx10``, 85 loads, 20 pins). Read on the placed database with placement
estimates and on the final database with the sign-off's FF parasitics:

============ ===== ===================== ====================
Net          Loads Worst load slew,      Worst load slew,
                   placed (estimate)     routed (FF, SPEF)
============ ===== ===================== ====================
net22318     91    140.0 ps              376.8 ps
net21979     84    157.1 ps              341.2 ps
net22378     85    146.4 ps              329.0 ps
net17255     95    155.4 ps              292.4 ps
net23551     104   119.5 ps              152.7 ps
============ ===== ===================== ====================

``net22318`` has 16.9 fF of wire against 48 to 81 fF of pin capacitance,
so the slew at its far loads comes from the routed wire's resistance, which
the Steiner estimate misses by a factor of up to 2.7. No slew margin in
placement repair covers that (the nets were under 0.16 ns estimated, against
a repair target of 0.288 ns), and the post-route ECO swaps flavours only; the
driver was already SLVT. Other nets of that size met the limit
(``net23551``, 104 loads, above), but no net of 48 loads or fewer broke it
in this run or in the closure pass.

The fix is flow/place_fanout.tcl, run before placement repair: each signal
net of more than 48 loads gets one level of buffers, over groups of up to 32
loads cut across the longer side of their box, each buffer at its group's
centre. The resizer's own fanout repair (``set_max_fanout 48``) was tried
first, in a placement of its own from synthesis: it put repeaters of 47 and
48 loads in series (277 ps of slew each), and the placed setup slack at SS
fell to -249.9 ps against -95.0 ps in the first release run. The split was
tried on that placement's global placement in a scratch session: 348 nets,
878 buffers, and repair_design then left -92.5 ps, as it did without the
split.

Clock slew. ``u_reg_ring.u_sync.stage1_reg[2]`` and its second stage
``sync_reg[0][2]`` sat at the north edge (144, 217 um). The other sinks of
their leaf, ``clknet_4_10__leaf_reg_clk``, were at x 200 to 204 um. The
scan hook had moved the first stage onto the second after global placement,
but left the inverter that restores the polarity of QN (``_128674_``) at
(173, 94 um), 125 um away, so placement repair put three repeaters on the
wire to it and back. The pair's own place came from global placement, which
sees no timing on the first stage. flow/scan_stitch.tcl now moves each
synchroniser pair, with the cells between its two stages, beside the nearest
flop of its clock that is not itself in a pair. In this run that moved 72
pairs and 73 cells between stages, the farthest pair by 58.6 um.

Both fixes change placement, so the route had to run again. The pending
rows of both items were removed in the same commit.

Run
---

``make signoff`` on a clean clone of c8bde22 with an empty build folder ran
from 14:09 to 16:53 (164 min).

========================= ==================================================
Stage                     Result
========================= ==================================================
Synthesis                 131,850 cells (2 min)
Placement                 348 nets of more than 48 loads split by 878
                          buffers; 72 synchroniser pairs moved (farthest
                          58.6 um); placed setup at SS -85.5 ps, TNS
                          -2,220.8 ps (first release run -95.0 ps,
                          -2,616.9 ps)
Clock tree                23 min; balance: replay tap 13 delay buffers, east
                          6, west 9, aligner 3 (first release run 11,
                          5, 7, 1)
Hold buffers              8,253 (7,216 after the tree, 523 in the scan pass,
                          514 at global route); first release run 7,728
Scan enable tree          1,286 buffers in 446 nets
Global route              22.76% of resources, no overflow (11 min)
Detailed route            0 violations, 62 min, 47.6 GB peak (iteration 0:
                          40,455, then 4,032, 2,074, 55, 5, 5, 0)
ECO                       121 swaps: 102 to SLVT for setup, 19 towards RVT
                          for hold
Final                     138,421 standard cells, 55.7% of the core
========================= ==================================================

Sign-off (``SIGNOFF FAIL``, 25 checks passed, failed: slack, clocks)::

   FAIL  slack        hold/func/FF and hold/shift/FF: -0.055 ps,
                      dfe_data[107] to u_ingress.pin_data[107]; 1 of 45043
                      endpoints miss
   FAIL  clocks       slew/func/TT and slew/shift/TT: 126.18 ps (at most 60),
                      u_history.u_hist2.rdata[90]$_DFFE_PP_/CLK; 1 of 21747
                      pins over
   PASS  electrical   13 of 13; worst slew 0.3187 ns at FF at _171711_/A2
                      (at most 0.32), capacitance 13.63 fF (at most 23.04)
   PASS  rtl, equiv, gatesim (24 of 24), bench (19 of 19), coverage (97.9%
         of lines, 97.1% of branches), mutants (27 of 30, 17 of 20), routing
         (6 of 6), drc, lvs, ir, power, placement, size, structure,
         crossings, macros, grid, parasitics, corners, sdc, design, goals
   N/A   lock (the clone has no lock folder beside it), frozen, antenna,
         rebuilt, levels, faults, record

Both fixes of this run held: no pin broke the data slew limit at any
corner, and the ``reg_clk`` synchronisers met the clock slew limit.

Worst paths of each mode (sign-off):

==================== =========== =================================================================
Check                Slack       Path
==================== =========== =================================================================
setup, func, SS      +3.0 ps     u_unpack_w.word_valid to u_align_w.cmd_mask[2]
setup, func, TT      +111.9 ps   dfe_data[124] to u_ingress.pin_data[124]
setup, func, FF      +154.2 ps   dfe_data[124] to u_ingress.pin_data[124]
hold, func, SS       +14.1 ps    scan_in[5] to u_replay.a_done[15]
hold, func, TT       +7.3 ps     dfe_data[91] to u_ingress.pin_data[91]
hold, func, FF       -0.055 ps   dfe_data[107] to u_ingress.pin_data[107]
setup, shift, SS     +5.81 ns    reg_in_data[0] to u_reg_ring.reg_out_data[6]
hold, shift, FF      -0.055 ps   as hold, func, FF
==================== =========== =================================================================

Power at TT on the workload is 112.8 mW (63.2 mW of it in the SRAMs'
typical views, so an estimate; 15.2 mW in the clock trees), and the static
drop 2.32% on VDD (16.3 mV) and 2.34% on VSS (16.4 mV). DRC has no class
beyond a stock block (31,876 stock markers on 134 of 667 windows).

``make clock-report`` on this run's database:

====== ================= ================= ========= ============================
Corner Core earliest     Core latest       Core skew Groups over 350 ps or 80 ps
====== ================= ================= ========= ============================
SS     277.3 ps          354.2 ps          77.0 ps   west side, 354.2 ps
FF     191.9 ps          259.1 ps          67.1 ps   none
====== ================= ================= ========= ============================

The scan shift simulation passed on all twelve chains and its broken-chain
run failed on chain 4 alone; the clock report's broken-input run stopped as
it must; the nine hand-off views were built.

Causes of the three misses
--------------------------

Hold. The ECO session reads one extraction for both corners and read this
path at +2.16 ps, above its hold margin of 2 ps, so it left the path alone;
the sign-off, with its own parasitics at FF, read -0.055 ps. The path has a
hold buffer in SLVT (``hold33917``, BUFx4) and the port buffer in LVT
(``input41``, BUFx2), both of which a swap towards RVT slows.

Clock slew. The tree builder left ``u_history.u_hist2.rdata[90]`` on
``clknet_5_26__leaf_core_clk_ungated``, a net above the leaves that feeds
six leaf buffers over 85 um, so the flop saw the slew of that long net.
It was the only flop so placed in the ``core_clk`` tree; one west-side flop
(``u_unpack_w.idle``) sat on such a net too and met the limit. The same flop
was also the latest sink of the ungated region at the estimate (364 to
374 ps), which set the balance's target.

Core latency at SS. The balance added delay buffers to each region while its
predicted routed latest was more than 10 ps before the target, so the west
side took a ninth buffer and was predicted at 346.1 ps against a target of
343.8 ps. Its tree then shrank by 4.4 ps once routed, where the predicted
share gave 12.5 ps, and its latest flop came out at 354.2 ps.

Fixes
-----

Four changes, each at the cause, went into one more run from the clock tree
stage on the same placement:

- 0b2c1e4: the ECO's hold margin is 5 ps, to cover the 2.2 ps between its
  extraction and the sign-off's at FF.
- a6b56e5: the balance adds a region's delay buffer only while the predicted
  latest stays at or below the target, taking the gain of the last buffer as
  the next step.
- 2ecd7f4: after the tree is built, each flop on a clock net that also feeds
  buffers gets a leaf buffer of its own at its pin.
- 60f5d1d: the ECO swaps to SLVT the drivers of pins within 10% of the slew
  limit, since the worst data slew of this run was 0.3187 ns against 0.32.
  On a scratch copy of this run's routed database the ECO then swapped two
  such drivers (one the BUFx10 that drives ``_171711_/A2``) and 190 cells in
  all (102 swaps in the setup passes, 95 towards RVT in the hold passes),
  and read +3.04 ps of setup and +3.20 ps of hold on its own extraction.

The ECO session's report after its swaps read -1,014.6 ps of setup (TNS
-53,609 ps) in this run, while a separate session on the swapped database
with the same extraction read +3.0 ps, as the sign-off did. With the hold
margin of 5 ps the scratch ECO's report after the swaps read +3.04 ps. The
cause of the in-session figure was not found.
