Closing run
===========

The closing run takes the four fixes that the second release run
(runs/release_run2.rst) asked for through the flow from the clock tree stage
on, and ends ``SIGNOFF PASS``. It ran in a clean clone,
``/var/cache/bingol_urc/release3``, whose build folder was a copy of the
second release run's. The content stamps found synthesis, floorplan and
placement up to date, since none of their inputs differs between c8bde22
and the fixes, and ran the clock tree stage and every stage after it. The
clone was at commit 2ecd7f4 when the clock tree stage started and was moved
to 60f5d1d while it ran; 60f5d1d changes only flow/eco.tcl, which the ECO
stage read later, so every stage ran on the inputs of 60f5d1d, and a
``make signoff`` at 60f5d1d in that clone finds every stage up to date.
``make signoff`` ran from 16:55 to 19:23 (148 min).

This is not a run from an empty build folder: the synthesis, floorplan and
placement databases are those of the second release run, made from an empty
build folder at c8bde22. A run of 60f5d1d from an empty build folder has not
been made.

========================= ==================================================
Stage                     Result
========================= ==================================================
Placement                 from the second release run: 348 nets split, 72
                          synchroniser pairs moved, placed setup at SS
                          -85.5 ps
Clock tree                24 min; 2 flops on nets above the leaves given a
                          leaf buffer (``u_history.u_hist2.rdata[90]``,
                          ``u_unpack_w.idle``); balance target 330.8 ps
                          (343.8 ps in the second release run); delay
                          buffers: east 5, west 7, aligner 2, replay 11
                          (6, 9, 3, 13)
Hold buffers              8,035 (7,084 after the tree, 415 in the scan pass,
                          536 at global route); second release run 8,253
Scan enable tree          1,286 buffers in 446 nets
Global route              22.75% of resources, no overflow (11 min)
Detailed route            0 violations, 66 min, 47.4 GB peak (iteration 0:
                          40,175, then 4,101, 2,080, 31, 8, 4, 4, 0)
ECO                       before: setup -22.81 ps, hold -0.35 ps on its own
                          extraction; 152 swaps (1 slew driver to SLVT, 124
                          cells to SLVT for setup, 27 towards RVT for hold);
                          after: setup +3.42 ps, hold +5.00 ps
Final                     138,182 standard cells, 55.6% of the core
========================= ==================================================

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
beyond a stock block (31,949 stock markers on 134 of 667 windows).

``make clock-report`` on this run's database (runs/clock_report.rst):

====== ============= =========== ========= ==============================
Corner Core earliest Core latest Core skew Groups over 350 ps or 80 ps
====== ============= =========== ========= ==============================
SS     286.3 ps      338.0 ps    51.8 ps   none
FF     194.8 ps      245.5 ps    50.7 ps   none
====== ============= =========== ========= ==============================

The regional gates' enables have at least +526.8 ps of setup and +159.3 ps
of hold at SS, and +684.3 ps and +95.7 ps at FF. SLVT cells are 6.1% (8,395
of 138,182). The scan shift simulation passed on all twelve chains and its
broken-chain run failed on chain 4 alone; the clock report's two
broken-input runs stopped as they must; the nine hand-off views were built.

The layout picture is runs/closing_run.png.

Before and after
----------------

=========================== ================ ================ ================ ================ ================
Class                       First pass       Closure pass     Release run      Second release   Closing run
=========================== ================ ================ ================ ================ ================
Router violations           4,410 (stopped)  0                0                0                0
Routing check               not reached      pass (probe)     pass             pass             pass
DRC beyond stock            M4, V4           none             none             none             none
LVS                         172 shorts       clean            clean            clean            clean
Setup at SS                 -14.4 ps         +3.25 ps         +3.0 ps          +3.0 ps          +3.4 ps
Hold, worst                 -6.0 ps at SS    met              +3.9 ps at FF    -0.055 ps at FF  +2.6 ps at FF
Netlist against RTL         pass             3 registers      pass             pass             pass
Slew over 0.32 ns           1,574 pins at FF 21 pins at FF    87 pins at FF    none (0.3187 ns) none (0.3008 ns)
Clock slew at TT            92.4 ps          met              100.55 ps        126.18 ps        51.35 ps
Core latency SS / FF        362.1 / 268.7 ps 366.9 / 251.7 ps 329.0 / 237.2 ps 354.2 / 259.1 ps 338.0 / 245.5 ps
Core skew SS / FF           64.0 / 60.7 ps   85.0 / 53.0 ps   46.3 / 43.2 ps   77.0 / 67.1 ps   51.8 / 50.7 ps
Hold buffers                15,695           7,318            7,728            8,253            8,035
Standard cells placed       143,151          135,596          137,032          138,421          138,182
Sign-off                    FAIL             not run in full  OPEN             FAIL             PASS
=========================== ================ ================ ================ ================ ================

Open and not run
----------------

- A ``make signoff`` of 60f5d1d from an empty build folder has not been
  made; the closing run reused the second release run's placement, as
  described above.
- ``signoff run signoff/bingol_urc.toml --release -j 12 --out
  build/signoff_release`` on this run's results (19:27 to 20:06) ended
  ``SIGNOFF PASS bingol_urc: 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults``: the release bars pass, the record
  check included. The v1.0 tag waits for the run from an empty build
  folder.
