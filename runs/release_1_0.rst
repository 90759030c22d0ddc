Release run 1.0
===============

The release run is ``make signoff`` from a clean clone of commit 2a8f687
with an empty build folder, on committed files only, in
``/var/cache/bingol_urc/release4`` (8 flow threads, 12 sign-off cores). It
ended ``SIGNOFF PASS``, and ``make clock-report`` from its routed database
meets 350 ps and 80 ps in every core group at SS and FF. Commit 2a8f687
holds the RTL, constraints, flow and sign-off settings of the closing run
(runs/closing_run.rst, commit 60f5d1d); the commits between the two change
only README.md, runs/ and doc/. Commit 2a8f687 is tagged v1.0.

``make signoff`` ran from 20:39:25 to 23:20:10 UTC (161 min; ``time -v``:
2:40:44 wall clock, 515% CPU, 47.7 GB peak resident set). The flow to GDS
took 128 min (to 22:47), and the sign-off steps, the clock report, the scan
shift simulation and the hand-off views 33 min beside each other.

Run
---

========================= ==================================================
Stage                     Result
========================= ==================================================
Synthesis                 131,850 cells, 21,747 registers (2 min)
Placement                 global placement 7.6 min; 348 nets of more than 48
                          loads split; 72 synchroniser pairs put beside a
                          flop of their clock (farthest 58.6 um); placed
                          setup at SS -85.5 ps, TNS -2,220.8 ps
Clock tree                22 min; 2 flops on nets above the leaves given a
                          leaf buffer; balance target 330.8 ps; delay
                          buffers: east 5, west 7, aligner 2, replay 11
Hold buffers              8,035 (7,084 after the tree, 415 in the scan pass,
                          536 at global route)
Scan enable tree          1,286 buffers in 446 nets
Global route              22.75% of resources, no overflow (10.5 min)
Detailed route            0 violations, 63 min, 46.6 GB peak (iteration 0:
                          40,175, then 4,101, 2,080, 31, 8, 4, 4, 0)
ECO                       before: setup -22.81 ps, hold -0.35 ps on its own
                          extraction; 151 swaps (1 slew driver to SLVT, 124
                          cells to SLVT for setup, 26 towards RVT for hold)
Final                     138,182 standard cells, 55.6% of the core
========================= ==================================================

The databases after synthesis, floorplan and placement have the same
checksums as those of the second release run, and those after the clock
tree, the scan repair and detailed routing the same as the closing run's;
the global-route database's checksum differs, while its log is the same
line for line. The routed database repeats at 8 threads. The ECO's hold
passes swapped 26 cells here against 27 in the closing run, on
byte-identical routed databases; the sign-off figures below are the same as
the closing run's to the last digit.

Sign-off (``SIGNOFF PASS bingol_urc: 27 passed; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record``)::

   PASS  slack        42 of 42; setup +3.4 ps at SS, hold +2.6 ps at FF
   PASS  clocks       34 of 34; clock slew 51.35 ps at TT (at most 60) at
                      u_align_w.entry_arrival[133]/CLK
   PASS  electrical   13 of 13; worst slew 0.3008 ns at FF at _171710_/B
                      (at most 0.32), capacitance 11.46 fF (at most 23.04)
   PASS  rtl, equiv, gatesim (24 of 24), bench (19 of 19), coverage (97.9%
         of lines, 97.1% of branches), mutants (27 of 30, 17 of 20), routing
         (6 of 6), drc, lvs, ir, power, placement, size, structure,
         crossings, macros, grid, parasitics, corners, sdc, constrained,
         exceptions, design, goals
   N/A   lock (the clone has no lock folder beside it), frozen, antenna,
         rebuilt, levels, faults, record

Worst paths of each mode (sign-off):

==================== =========== =================================================================
Check                Slack       Path
==================== =========== =================================================================
setup, func, SS      +3.4 ps     u_history.g_match[1].mask_or_request_carrier[1] to
                                 u_history.g_match[1].apply_sent
setup, func, TT      +142.2 ps   dfe_data[42] to u_ingress.pin_data[42]
setup, func, FF      +180.8 ps   dfe_data[42] to u_ingress.pin_data[42]
hold, func, SS       +18.8 ps    u_rx_e.u_fifo.rd_data[142] to u_rx_e.u_fifo.rd_data[48] (scan hop)
hold, func, TT       +11.2 ps    as hold, func, SS
hold, func, FF       +2.6 ps     scan_in[6] to u_history.entry_data[5][116]
setup, shift, SS     +5.83 ns    reg_in_data[0] to u_reg_ring.reg_out_data[2]
hold, shift, FF      +2.6 ps     as hold, func, FF
==================== =========== =================================================================

Power at TT on the workload is 112.8 mW (63.2 mW of it in the SRAMs'
typical views, so an estimate; 15.2 mW in the clock trees), and the static
drop 2.22% on VDD (15.6 mV) and 2.21% on VSS (15.5 mV). DRC has no class
beyond a stock block (31,949 stock markers). The router left 0 violations;
LVS found no short and no open in 140,296 nets.

``make clock-report`` on this run's database (runs/clock_report.rst, which
this run wrote):

====== ============= =========== ========= ==============================
Corner Core earliest Core latest Core skew Groups over 350 ps or 80 ps
====== ============= =========== ========= ==============================
SS     286.3 ps      338.0 ps    51.8 ps   none
FF     194.8 ps      245.5 ps    50.7 ps   none
====== ============= =========== ========= ==============================

The regional gates' enables have at least +526.8 ps of setup and +159.3 ps
of hold at SS, and +684.3 ps and +95.7 ps at FF. SLVT cells are 6.1% (8,397
of 138,182). The scan shift simulation passed on all twelve chains
(``scan_flush: 12 passed, 0 failed``) and its broken-chain run failed on
chain 4 alone; the clock report's two broken-input runs stopped as they
must; the nine hand-off views were built with their manifest.

The layout picture is runs/release_1_0.png (``make picture
PICTURE_STAGE=6_final`` on this run's database; it is byte-identical to
runs/closing_run.png).

Release bars
------------

``signoff run signoff/bingol_urc.toml --release -j 12 --out
build/signoff_release`` on this run's results (23:25 to 00:02 UTC, 37 min)
ended ``SIGNOFF PASS bingol_urc: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults``. Its record check passed, 18 of 18
items; the lock check is not
applicable in the clone, which has no lock folder beside it. ``signoff
lock`` in the working checkout, which has one, ended LOCK PASS (0 of 1 locked
files missing or changed).

Hand-off manifest
-----------------

The manifest that ``make signoff`` wrote at 2a8f687 lists the nine views
with their sizes and MD5 checksums, but not the commit that built them,
which the hand-off list asks for. scripts/handoff_manifest.tcl writes that
line since commit 2361e0a (with mk/handoff.mk, commits 1e4cbce, 01b4f58 and
2361e0a; a folder outside any git checkout stops it with ``handoff: FAILED,
the commit of ... could not be read``). In the release run's folder, moved
to 2361e0a, ``make handoff`` rewrote only the manifest from the same views::

   194285812  6162fe9f1f17d7e0c4d9b9ca16ff3732  bingol_urc.gds
      203100  e48ef61abbda66b70dfb5f1136f6912e  bingol_urc.lef
    16939185  a7f1cff91e0cdb1d76dad4ef3add85f1  bingol_urc.v
    38021971  80c313b7b3f08e754c615b44cce3e07f  bingol_urc_pg.v
   247210059  0ceeb5090bbed8309b84a6ee3595a2ad  bingol_urc.spef
     1015244  5d55ba4f0f3d5de5fd08f6a277c3439f  bingol_urc_slow.lib
     1011155  2ab5e05d3de933579950c7f7bcd3aac0  bingol_urc_fast.lib
      580592  f401770b4d9fd5d9511daa04baa8ff8f  bingol_urc_func.sdc
      583684  104325f3ddf6aecc6a0dea71e1effaec  bingol_urc_shift.sdc

   Built from commit 2361e0ae3504f5826a0d1c0484d8bece01d1fce2, with
   uncommitted changes to 1 tracked file(s): runs/clock_report.rst.

The one uncommitted file is the clock report excerpt that ``make signoff``
writes into runs/. The views themselves were built at 2a8f687; v1.0's own
``make handoff`` writes no commit line.

Known weaknesses seen in this run
---------------------------------

- The ECO session's own report after its swaps read -719.75 ps of setup on
  one endpoint (TNS -719.75 ps). A separate session that read the same
  routed database, extracted it the same way and applied the 151 swaps of
  5_4_eco_swaps.txt at once read +3.42 ps, as the sign-off did (+3.417 ps).
  A second probe ran flow/eco.tcl with a report after each pass (same
  database, 8 threads): ``report_worst_slack -max`` read +3.42 ps after the
  setup passes, -384.30 ps after the first hold pass and +3.42 ps again
  after the second, while ``report_checks -path_delay max`` in the state
  that read -384.30 ps found +3.42 ps as the worst path of every group. The
  large figures therefore come from the worst-slack figure that the session
  keeps across ``swapMaster`` calls, not from any path; a report that
  searches the paths gives the true worst. The ECO stage's after-report is
  not a check; the sign-off's slack is. flow/eco.tcl is unchanged in v1.0.
- The ECO's hold passes are not repeatable to the cell: on byte-identical
  routed databases the first hold pass swapped 23 cells in this run, 24 in
  the closing run and 25 in the probe above. The final sign-off slacks of
  the two runs were the same. The hold passes choose cells by the pins'
  setup slack in that session, which may read the same kept figures.
- Margins are thin: setup +3.4 ps at SS, hold +2.6 ps at FF.

CI
--

``bash .ci/run`` with CI=true and an empty HOME on a clean clone of commit
0837cb1 (the record of this run) and an empty build folder, 00:15 to 00:43
UTC: ``ci: 9 passed, 0 failed in 1710 s``. The four-state reset check
passed and its run without a reset failed as it must.
