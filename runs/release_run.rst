Release run
===========

The release run is ``make signoff`` from a clean clone with an empty build
folder, on 8 flow threads and 12 sign-off cores. It was made in two parts in
one clone, ``/var/cache/bingol_urc/release``.

First part
----------

``make signoff`` on a clean clone of commit 80d5395 ran from 00:55 to 03:51
(176 min). It was the first run of three changes, each with its cause in
runs/closure_pass.rst (*Probes on the closure pass after its run*):
synthesis without the FSM pass, a 10% slew margin at placement and global
route with 45% on the scan enable tree, and the clock balance on predicted
routed latency.

========================= ==================================================
Stage                     Result
========================= ==================================================
Synthesis                 131,850 cells, 30,462 um2 (2 min)
Placement                 137,032 standard cells placed, 55.4% of the core
Clock tree                23 min; balance: replay tap 11 delay buffers, east
                          5, west 7, aligner 1 (closure pass 13, 8, 5, 1)
Hold buffers              7,728 (7,064 after the tree, 148 in the scan
                          pass, 516 at global route); closure pass 7,318
Scan enable tree          1,293 buffers in 456 nets
Global route              22.58% of resources, no overflow (12 min)
Detailed route            0 violations after 8 iterations, 72 min, 46.8 GB
                          (iteration 0: 40,641)
ECO                       85 swaps; SS setup -27.9 to +3.0 ps
========================= ==================================================

Sign-off (``SIGNOFF FAIL``, 24 checks passed)::

   FAIL  slack        hold/func/FF: -0.004171 ns, u_history.g_wb[0].head_data[82]
                      to u_history.u_hist2.u_sram/wd_in[82]; 2 of 45043 endpoints miss
   FAIL  clocks       slew/func/TT: 100.55 ps (at most 60),
                      u_reg_ring.u_sync.stage1_reg[2]$_DFF_P_/CLK; 3 of 21747 pins over
   FAIL  electrical   slew/func/FF: 87 pins over; worst clone32810/A 0.3768 ns
                      (SS 16 pins, 0.3387 ns; TT 32 pins, 0.3521 ns)
   PASS  rtl, equiv, gatesim (24 of 24), bench (19 of 19), coverage, mutants,
         routing (6 of 6), drc, lvs, ir, power, placement, size, structure,
         crossings, macros, grid, parasitics, corners, sdc, constrained,
         exceptions, design, goals

The rtl check passed for the first time since the RTL changes after freeze,
and the clock report met both targets at both corners in every group (SS
328.7 ps and 48.7 ps, FF 236.0 ps and 42.0 ps).

The hold miss is on the write data of one history SRAM, whose pins need
hold at every corner, and the ECO stage did not repair hold. The slew misses
lie on three nets of the same kind, with 84, 85 and 91 loads (an earlier
version of this record said ten nets, a miscount). The worst, ``net22318``,
is a ``BUFx24`` from placement repair that drives 91 loads over 29 by 18 um.
Global-route repair with the 10% margin found 3 slew violations and left
this net; it was estimated at 140 ps after placement and came out at 377 ps
at FF once routed and extracted (measured after the run, see
runs/release_run2.rst). The clock
slew is at the ``reg_clk`` synchroniser of bit 2, whose two stages were placed
together at the top edge (x 144 um), 57 um from the other sinks of their
leaf. In the closure pass the same pair met the limit.

Second part
-----------

Commit 6700e96 gave the ECO stage a hold repair by flavour swaps (cells on
paths within 2 ps of hold go one step towards RVT where setup keeps 40 ps).
The slew misses and the clock slew need placement or new routing, so they
were listed in signoff/pending (6700e96, 593e6ac). A buffering ECO was tried
on a scratch copy of the routed database: ``repair_design`` inserted 10
buffers and detailed placement fitted them once the filler and decap cells
were removed, but the router took the whole block through track assignment
again (624,980 vertical wires) and reached 20 GB in iteration 0, with or
without the other nets marked do-not-touch, so it was stopped. It is not
part of the flow.

The clone was brought to 593e6ac and ``make signoff`` run again. The content
stamps showed synthesis, floorplan, placement, clock tree, scan repair and
routing up to date, because no input of theirs differs between 80d5395 and
593e6ac, so the ECO stage, the final stage and the sign-off steps ran.
The second part took 48 min (03:53 to 04:41). The ECO made 98 swaps: 85 to
SLVT for setup and slew as in the first part, and 13 towards RVT for hold.

Sign-off (``SIGNOFF OPEN``, 25 checks passed, open: clocks, electrical)::

   OPEN  electrical   slew/func/FF: 87 pins over; worst clone32810/A 0.3768 ns
                      (SS 16 pins, 0.3387 ns; TT 32 pins, 0.3521 ns)
   OPEN  clocks       slew/func/TT: 100.55 ps (at most 60),
                      u_reg_ring.u_sync.stage1_reg[2]$_DFF_P_/CLK; 3 of 21747 pins over
   PASS  slack        42 of 42 items
   PASS  rtl, equiv, gatesim (24 of 24), bench (19 of 19), coverage, mutants
         (27 of 30, 17 of 20), routing (6 of 6), drc, lvs, ir, power,
         placement, size, structure, crossings, macros, grid, parasitics,
         corners, sdc, constrained, exceptions, design, goals
   N/A   lock (the clone has no lock folder beside it; signoff lock in the
         working checkout gave LOCK PASS), frozen, antenna, rebuilt, levels,
         faults, record

Worst paths of each mode (sign-off, second part):

==================== =========== =================================================================
Check                Slack       Path
==================== =========== =================================================================
setup, func, SS      +3.0 ps     u_history.g_match[1].mask_or_request_carrier[0] to
                                 u_history.g_match[1].apply_sent
setup, func, TT      +139.3 ps   dfe_data[49] to u_ingress.pin_data[49]
hold, func, SS       +24.0 ps    u_history.g_wb[0].data_store[3][25] to data_store[2][25]/SI
hold, func, FF       +3.9 ps     dfe_data[69] to u_ingress.pin_data[69]
setup, shift, SS     +5.85 ns    reg_in_data[0] to u_reg_ring.reg_out_data[6]
hold, shift, FF      +3.9 ps     as hold, func, FF
==================== =========== =================================================================

Power at TT on the workload is 112.6 mW (63.2 mW of it in the SRAMs' typical
views, so an estimate), and the static drop 2.43% on VDD (17.0 mV) and 2.32%
on VSS. DRC has no class beyond a stock block (31,735 stock markers).

``make clock-report`` on the second part's database (runs/clock_report.rst):

====== =================== ========= ====================================
Corner Core latest sink    Core skew Groups over 350 ps or 80 ps
====== =================== ========= ====================================
SS     329.0 ps            46.3 ps   none
FF     237.2 ps            43.2 ps   none
====== =================== ========= ====================================

The scan shift simulation and its broken-chain run, the clock report's
broken-input run and the nine hand-off views all passed or were built in both
parts.

Before and after
----------------

=========================== ================ ================ ================
Class                       First pass       Closure pass     Release run
=========================== ================ ================ ================
Router violations           4,410 (stopped)  0                0
Routing check               not reached      pass (probe)     pass
DRC beyond stock            M4, V4           none             none
LVS                         172 shorts       clean            clean
Setup at SS                 -14.4 ps         +3.25 ps         +3.0 ps
Hold                        -6.0 ps at SS    met              +3.9 ps at FF
Netlist against RTL         pass             3 registers      pass
Slew over 0.32 ns           1,574 pins at FF 21 pins at FF    87 pins at FF
Clock slew at TT            92.4 ps          met              100.55 ps
Core latency SS / FF        362.1 / 268.7 ps 366.9 / 251.7 ps 329.0 / 237.2 ps
Core skew SS / FF           64.0 / 60.7 ps   85.0 / 53.0 ps   46.3 / 43.2 ps
Hold buffers                15,695           7,318            7,728
Standard cells placed       143,151          135,596          137,032
=========================== ================ ================ ================

Open and not run
----------------

The slew and clock slew misses stand in signoff/pending. Each needs a change
before routing (for the nets, a fanout or wire-length bound in placement
repair, or a buffering ECO that routes only the changed nets; for the
synchroniser, a placement bound that keeps both stages near the rest of the
``reg_clk`` leaf), and then a full route, which did not fit after this run.
``signoff run signoff/bingol_urc.toml --release -j 12`` on the second part's
results (05:20) ended ``SIGNOFF FAIL bingol_urc (not signed off): 26 passed;
failed: clocks, electrical``. The release bars admit no open item, so the two
pending items fail there, and the block has no release. The v1.0 tag was
therefore not made. The run was not repeated at the commit that records it,
which changes only documents.
