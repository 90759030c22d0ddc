Layouts of b90795b and 7dbb8ec
==============================

Two builds were made from clean clones with empty build folders, each by ``make signoff`` on 8
flow threads. Run rel20b is commit b90795b, the RTL of main with the head's mends after release
1.5: 64caeda (a cross MERGE's final waits only for a running final issued past FINAL_WAIT) and
679b8a3 (no MERGE of a block starts under its issued final). Run rel20c is commit 7dbb8ec, the
same RTL with the spares placed to 21 um (e328af4) and the bench parts added since. rel20c ran
``make scan-repair`` first and waited for rel20b's detailed router to end before its own
``make signoff`` went on, so that the two routers did not overlap. An earlier build of 7a14dcb
(rel20a) was stopped during placement, when the MERGE under an issued final was found.

Both used the constraints, outline rules, pins, macro places and grid of release 1.5
(runs/layout_dc37f59.rst).

rel20b
------

rel20b started at 04:10 UTC and ended SIGNOFF PASS with 29 checks passed in 2 h 58 min.
Synthesis gave 140,974 cells. Placement gave -55.3 ps at SS with ideal clocks. The tree stage
split one ring_tx_clk leaf (30 flops over 118.1 um) and its repair inserted 6,760 hold buffers,
the scan repair 366 and global routing 429, where setup reached +0.072 ps. The detailed router
took 64.9 min, 0 violations, 36.6 GB. The ECO stage went from -16.0 ps to +3.4 ps with 189
flavour swaps.

===========================  ==================================
Check                        rel20b (b90795b)
===========================  ==================================
Setup, func, SS/TT/FF        +3.4 / +131.6 / +176.1 ps
Setup, shift, SS             +4.96 ns
Hold, SS/TT/FF               +17.9 / +11.1 / +6.1 ps
Clock slew at TT             51.9 ps (``u_reg_file.final_wait[18]``)
Clock report, SS             336.7 / 76.8 ps (latest / skew)
Clock report, FF             244.6 / 64.0 ps
Gate enables, worst          setup +419.7 ps, hold +216.1 ps at SS
SLVT share                   6.4% (9,616 of 150,175 cells)
IR drop, VDD / VSS           1.69% / 1.82%
Power at TT, workload        114.6 mW
Placed cells, utilisation    150,175, 58.0%
Bench, gatesim               19 of 19, 24 of 24
Coverage, lines/branches     98.8% / 98.3%
Mutants, all / control       28 of 30 / 18 of 20
Spare reach, worst           29.2 um (``u_rx_w``, tie high)
Router                       64.9 min, 36.6 GB
===========================  ==================================

``signoff run signoff/bingol_urc.toml --release -j 8`` on rel20b's results (07:18 to 08:05 UTC,
beside rel20c's router) ended SIGNOFF PASS with 30 checks passed, the record included (18 of
18), so b90795b is release 1.6 (doc/releases.rst). The picture (runs/release_1_6.png) is ``make
picture PICTURE_STAGE=6_final`` on rel20b's database, and runs/clock_report.rst and
runs/signoff.csv were written by the run.

The mutation check of rel20b reads the bench of b90795b, which does not yet hold the part that
catches the two ``run_overdue`` mutants (runs/mutants_repairs.rst). The spares of b90795b are
placed to 25 um, and the routed layout has them up to 29.2 um from the flops of ``u_rx_w``
(``make spare-report``).

rel20c
------

rel20c started at 05:16 UTC. Its spares were placed to 21 um: 103 groups (39 on the grid, 64 on
control flops) against rel20b's 87, with 294 spare flops against 254. Placement gave -56.0 ps at
SS. The tree stage split two leaves and inserted 7,245 hold buffers, the scan repair 435 and
global routing 685, where setup reached +0.039 ps. The detailed router took 71.3 min beside
rel20b's sign-off, 0 violations, 36.0 GB. The ECO stage went from -27.3 ps to +3.8 ps with 196
swaps, hold +5.4 ps.

The clock report then failed at SS:

===============  =======  ==========  ==========  =========
Group (SS)       Sinks    Earliest    Latest      Skew
===============  =======  ==========  ==========  =========
ungated          9,147    290.3 ps    330.8 ps    40.6 ps
east_side        780      250.4 ps    309.1 ps    58.7 ps
west_side        784      256.5 ps    314.4 ps    57.9 ps
core domain      19,221   250.4 ps    330.8 ps    80.5 ps, FAIL
===============  =======  ==========  ==========  =========

The east side's earliest flop came 22.7 ps earlier than in rel20b (273.1 ps), and the core
domain's skew went 0.5 ps over 80 ps. Whether the 40 extra spare flops, which are sinks of
their clocks, moved it was not traced. FF passed. The spare report of rel20c's final database
gave every control flop a spare of each kind within 23.5 um (``u_comb_e``, tie high), so the
21 um reach did what it was meant to. rel20c was stopped after the clock report and the spare
report, before its sign-off ended, and the 21 um reach was reverted (b8fd02e), so that main
builds the layout of rel20b.
