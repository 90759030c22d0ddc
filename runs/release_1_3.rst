Release 1.3 (signed off, not released)
======================================

Release 1.3 is to be the base for a metal-only fix: the function, RTL,
constraints, outline, pins, macro places and clock trunk of 1.2, with spare
cells placed in the base and a power grid with more margin for static IR
drop. The backlog repeat of a first node stays in its RTL, listed as open.

Its layout at commit 0efab11 ended SIGNOFF PASS with 29 checks passed (run
rel14c, below), with static IR drop of 1.69% and 1.81%, and its clock report
met 350 ps and 80 ps in every group at SS and FF. It is not a release by
doc/releases.rst: rel14c is not a clean build of 0efab11 from an empty
folder (its checkout moved from bb82805 to 0efab11 during detailed routing,
and the flow reran from global routing), and the detailed-route step peaked
0.05 GB over 1.2's figure. The first clean build, rel13c, stopped in the
flow's ECO stage on slew, which 0efab11 fixes.

Changes
-------

- Spare cells (flow/spares.tcl, run by flow/global_place.tcl after global
  placement and before the scan chains are stitched). The specification
  derives the mix, count and spread (*Spare cells*). Spare gates, their tie
  cells and tie nets are ``dont_touch``. Spare flops are sinks of their
  clock and take their place in its scan chain like any other flop.
- ``make spare-report`` (scripts/spare_report.tcl, part of ``make
  signoff``) counts the spares by kind, gives their area share and, for each
  control unit, the largest distance from its flops to the nearest spare of
  each kind and to a spare flop of the flop's own clock. It stops with an
  error on a database without spares (tried on rel12a's final database).
- Power grid: the M5 straps of the core grid repeat every 7.2 um instead of
  10.8 um (runs/ir_grid_1_3.rst).
- Global-route stage: the second design repair (flow/grt_repair.tcl) takes
  a slew margin of 25% instead of the flow's 10% (below, Builds).

Spares on the placement of 1.2
------------------------------

Run spares_trial put the spares on a copy of rel12a's global placement
(3_3_place_gp.odb) and ran ``make spare-report``'s script on it. The 30 um
grid gave 39 groups outside the SRAMs' keep-out, and 44 more were put on
control flops that lay farther than 25 um from every group::

   Spares: 83 groups, 39 on the grid and 44 on control flops
   Spares: inv 249, nand2 166, nor2 166, aoi21 83, oai21 83, aoi22 249, oai22 249, xor2 83, buf 249, tiehi 83, tielo 83, flop 224
   Spare report: 1967 spare cells, 260.75 um2, 1.43% of 18284.6 um2 of standard cells (136898 cells)

A first version of the report counted only cells of LEF class CORE, so it
left out the tie cells (CORE_TIEHIGH and CORE_TIELOW) and read 1,801 spares
and 1.41%. It now counts every CORE class. The spare flops by clock were 77 on the ungated core clock, 59, 20, 13 and
18 behind the aligner, east, replay and west gates, 12 and 11 on the east
and west receive clocks, 11 on ``ring_tx_clk`` and 3 on ``reg_clk``. The
largest distance from a flop of each control unit to the nearest spare of a
kind, in um (Manhattan), before detailed placement:

==========  =====  ==========  ========================
Unit        Flops  Any gate    Spare flop of its clock
==========  =====  ==========  ========================
u_prot      326    23.5        23.9
u_replay    181    17.0        16.8
u_align_e   2211   22.9        22.7
u_align_w   2191   24.0        24.4
u_comb_e    1515   24.1        24.4
u_comb_w    1515   22.8        22.6
u_reg_ring  194    21.3        20.7
u_rx_e      1606   23.0        24.2
u_rx_w      1606   22.5        22.7
u_tx_e      1965   22.8        22.8
u_tx_w      1965   22.4        22.4
==========  =====  ==========  ========================

"Any gate" is the largest figure over the ten gate kinds (inverter, NAND2,
NOR2, AOI21, OAI21, AOI22, OAI22, XOR2, LVT buffer and SLVT buffer), which
differ by less than 0.5 um because every group holds every kind. The first
version of the spread used the grid and two groups at the medians of each
unit's flops. It left u_align_w at 53.7 um and u_rx_w at 49.0 um from the
nearest group, since their flops lie in the channels between SRAMs, and was
replaced by the placement on the farthest control flop.

Static IR drop
--------------

runs/ir_grid_1_3.rst measured the two grid changes of 1.2 apart, on grids
rebuilt on copies of rel12a's final database and solved by the sign-off's
own IR scripts with its own power. The rebuilt 1.2 grid read exactly the
sign-off's 2.54% and 2.82%.

==========================  =======  =======
Grid                        VDD      VSS
==========================  =======  =======
1.1 (run g11)               2.41%    2.54%
1.1 with 1.2's V1 pitch     2.54%    2.82%
1.1 with on-track pads      2.34%    2.54%
1.2 (run g12)               2.54%    2.82%
1.2, M5 every 7.2 um        1.69%    1.81%
==========================  =======  =======

The V1 pitch made the whole rise, and the drop sat in one 16 um channel of
cells between u_hist1 and u_hist2 that the 10.8 um pitch fed from a single
strap pair. M5 straps every 7.2 um give that channel two pairs without
adding a V1 cut, for 48,447 more V2 to V4 cuts and 704 more V5 cuts. Their
effect on the detailed router's memory and on routing was not measured.
These figures are on 1.2's placement. 1.3's own figure comes only from its
sign-off, which has not run.

Builds
------

The first build, ``rel13a``, was a clean clone of c6f3bb7 started with
``make signoff`` at 14:19 UTC. CI on another clean clone of the same commit
stopped in detailed placement, where flow/check_place.tcl found the spares'
supply pins open::

   Unconnected supply pin spare_40_oai22_inv 3 nand2 2 nor2 2 aoi21 1 oai21 1 aoi22 3 oai22 2/VDD
   Error: detail_place.tcl, 42 4142 supply pins are not connected

The stage's own ``global_connect`` cannot reach a cell once it is
``dont_touch``, and the name took the whole count dictionary instead of the
count. Commit a2093fc connects each new cell's VDD and VSS when it is made
and names it by group, kind and number, and rel13a was stopped by hand at
the same stage.

The second build, ``rel13b``, is a clean clone of a2093fc with an empty
build folder, started with ``make signoff`` at 14:41 UTC on 8 flow threads.
Its placement put 84 groups (39 on the grid, 45 on control flops) with
1,764 gates and 235 flops, and passed the placement checks. Against
rel12a at the same stage:

===============================  ==============  ==============
Figure, detailed placement       rel12a (1.2)    rel13b (1.3)
===============================  ==============  ==============
Instances after repair           135,513         137,855
Scan flops in the chains         21,737          21,972
Chain of ``ring_tx_clk``         628 flops       639 flops
Chain of ``reg_clk``             197 flops       202 flops
Setup WNS, estimated, worst      -70.2 ps        -69.8 ps
Setup TNS                        -3,684.4 ps     -2,062.1 ps
Hold WNS, estimated              -10.4 ps        -10.6 ps
===============================  ==============  ==============

It then passed the clock tree stage (25:07 min, against 24:35 in rel12a)
and the scan repair, and had started global routing when these figures were
read (15:38 UTC):

===============================  ==============  ==============
Figure, tree and scan repair     rel12a (1.2)    rel13b (1.3)
===============================  ==============  ==============
Hold buffers, tree stage         6,519           6,547
Hold buffers, scan repair        148             118
Hold WNS after scan repair       +10.0 ps        +10.0 ps
Latest flop, tree stage report   372.56 ps       373.95 ps
===============================  ==============  ==============

The latest flop is the tree stage's own ``report_clock_latency`` with
placement parasitics, not the clock report of a routed database.

That build had not ended when work stopped, which ends every run.

The third build, ``rel13c``, a clean clone of 708a309 (the flow of
a2093fc with later changes to the spare report and documents only) with an
empty build folder, started with ``make signoff`` at 16:28 UTC on
2026-12-24. Its placement, clock tree and global-route databases had the
MD5 of rel13b's (3_place.odb 64b731c1, 4_cts.odb e198783a, 5_1_grt.odb
533881f2), though the two clones lay in different folders. Its stages:

=========================== ======== ========= ========== ==================================
Stage                       ended    run time  peak       notes
=========================== ======== ========= ========== ==================================
Synthesis                   16:31    2.4 min   0.64 GB
Placement                   16:50    11.7 min  2.56 GB    global placement; spares and
                                     global               stitching in its hook
Clock tree                  17:15    24.9 min  2.82 GB
Scan repair                 17:19
Global route                17:34    14.7 min  4.28 GB    second repair: no pin over 288 ps
Detailed route              18:43    69.4 min  34.69 GB   router 66.9 min, peak 33.88 GB,
                                                          0 violations
ECO                         18:48    failed               97 swaps, then 9 pins over the
                                                          slew limit
=========================== ======== ========= ========== ==================================

The router's passes read 40,170, 3,867, 1,825, 15 and 0 violations
(rel12a: 40,430, 3,540, 1,826, 34, 0). Its step peaked at 34,691,724 KB
against rel12a's 34,382,752 KB, 0.9% more, so the limit of 1.2's 34.4 GB
for the step is missed by 0.3 GB; the router's own peak line read
33,878.64 MB against 33,576.91 MB. The denser M5 straps add 48,447 V2 to
V4 cuts, which the router holds as fixed content of each clip
(runs/router_memory.rst), and no other input of the step changed.

The flow's ECO stage swapped 97 cells (90 to SLVT for setup, 7 slower for
hold; worst setup +4.8 ps and hold +5.5 ps after them) and then stopped, as
its rule says, on pins over the Liberty slew limit once the routed wires
were extracted::

   _147280_/C                            320.00  327.04   -7.04 (VIOLATED)
   ...
   _230908_/C                            320.00  321.30   -1.30 (VIOLATED)
   ECO: 9 pins over the slew limit, 0 pins over the capacitance limit
   Error: eco.tcl, 220 ECO: pins over the Liberty limits remain after the swaps

All nine are loads of ``net18773``, which ``place18774``, a BUFx10 in SLVT,
drove to 48 OA211 inputs up to 40 um away; an SLVT driver has no faster
flavour to swap to. The global-route stage's second repair had left no pin
over 288 ps (its 10% margin) by the global-route estimate, so the routed
slew on this net was at least 13.5% over the estimate, against 6% on the
net of cand12a in 1.2. Commit 0efab11 gives that repair a margin of 25%
(240 ps); on the same placement it split ``net18773`` (7 pins left on it
after the stage, 49 before) and one other net.

Run ``rel14c``, a clean clone of bb82805 (the flow of 1.3 with the ECO's
scripts), had reached detailed routing, with synthesis, floorplan,
placement and clock-tree databases of the same MD5 as rel13c's (1_synth.odb
8ef9d20b, 2_floorplan.odb 48d139ef, 3_place.odb 64b731c1, 4_cts.odb
e198783a). It
was stopped at 19:20 UTC, its checkout moved to 0efab11, and ``make
signoff`` started again in the same build folder. The stamps kept synthesis
to scan repair, whose inputs had not changed, and the flow reran from
global routing.

The build with the fix (rel14c)
------------------------------

rel14c's flow reran from global routing at 19:21 UTC on 2026-12-24:

=========================== ======== ========= ========== ==================================
Stage                       ended    run time  peak       notes
=========================== ======== ========= ========== ==================================
Global route                19:37    15.8 min  4.28 GB    746 hold buffers (rel13c 746,
                                                          rel12a 550); the second repair
                                                          put 2 buffers on 2 nets
Detailed route              20:41    63.8 min  34.43 GB   router 61.5 min, peak 33.63 GB,
                                                          0 violations
ECO                         20:46                         97 swaps; worst setup +3.4 ps,
                                                          hold +5.1 ps; no pin over the
                                                          slew or capacitance limit
Final                       20:52    4.5 min   4.40 GB    GDS written
=========================== ======== ========= ========== ==================================

The router's passes read 40,241, 3,737, 1,800, 16 and 0 violations. The
step's peak, 34,432,444 KB, is 49,692 KB (0.14%) over rel12a's 34,382,752
KB, so the limit of 1.2's figure for the step is missed by 0.05 GB; the
router's own peak line read 33,625.43 MB against rel12a's 33,576.91 MB.
The final database's MD5 is 7c07354d44bf7b9223983bc1342ca057.

``make spare-report`` on the final database (inside ``make signoff``)::

   Spare report: 1999 spare cells, 266.92 um2, 0.62% of 42844.8 um2 of standard cells (398936 cells)

The report's denominator counts the filler and tap cells of the final
database; against the 136,898 logic cells' 18,284.6 um2 of the trial the
share would be 1.46%. There are 1,764 spare gates (84 TIEHI and 84 TIELO
among them), 235 spare flops (79 on
the ungated core clock, 62, 20, 15 and 19 behind the aligner, east, replay
and west gates, 13 and 11 on the receive clocks, 11 on ``ring_tx_clk`` and
5 on ``reg_clk``). After detailed placement three
distances exceed the specification's 25 um reach: u_comb_w's nearest
NOR2 (25.4 um) and TIELO (26.1 um), and u_rx_w's TIEHI (25.1 um); u_rx_w's
TIELO is at 25.0 um, and every other kind of every unit, spare flops
included, lies within 24.8 um.

Static IR drop at sign-off: 1.69% on VDD (11.8 mV) and 1.81% on VSS
(12.7 mV), against 2.54% and 2.82% in 1.2, as the probe on 1.2's placement
had read.

Sign-off of rel14c
------------------

``make signoff`` went on in rel14c's folder after the final stage: the
clock report at SS and FF and its broken-input run, the spare report, the
scan shift of all twelve chains and its broken-chain run (11 passed, chain 4
failed, as expected), the nine hand-off views, and the sign-off, which ended
at 21:36 UTC::

   SIGNOFF PASS bingol_urc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``signoff run signoff/bingol_urc.toml --release -j 12 --out
build/signoff_release`` then ran in rel14c's folder on the same results
from 21:37 to 22:17 UTC and ended::

   SIGNOFF PASS bingol_urc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the record check measuring again the figures that ``make signoff``
wrote to rel14c's runs/signoff.csv.

The ECO step that ``make signoff`` runs after it (``make eco-metal``) was
stopped by hand, because rel14c's checkout (0efab11) predates the list of
spares to avoid (runs/release_1_4.rst). The clock report of rel14c is
runs/clock_report_1_3.rst (generated by ``make clock-report``).

runs/release_1_3.png is the routed layout of rel14c (``make picture
PICTURE_STAGE=6_final`` in its folder).

1.3 (rel14c) against 1.2 (rel12a), from the two sign-offs' figures and
clock reports:

=================================  ======================  ======================
Figure                             1.2 (rel12a)            1.3 (rel14c)
=================================  ======================  ======================
Cells after synthesis              130,903                 130,903
Standard cells placed              136,303                 138,887
Standard-cell area                 18,953.5 um2            19,256.9 um2
Utilisation                        55.37%                  55.87%
Spare cells                        none                    1,999 (1,764 gates,
                                                           235 flops), 266.9 um2,
                                                           1.39% of the cell area
Spare leakage at TT                none                    4.28 uW (gates 3.67,
                                                           flops 0.61) of 1.526 mW
Spare flops' power at TT           none                    217.1 uW (their clock
                                                           pins)
Hold buffers, global route         550                     746
Setup, func, SS / TT / FF          +8.6 / +127.1 /         +3.4 / +136.1 /
                                   +172.3 ps               +176.4 ps
Hold, func, SS / TT / FF           +26.5 / +14.7 / +5.6    +26.7 / +14.3 / +4.9
                                   ps                      ps
Setup, shift, SS                   +5.81 ns                +5.84 ns
Core latest sink, SS / FF          344.2 / 259.4 ps        339.9 / 256.9 ps
Core skew, SS / FF                 50.6 / 65.3 ps          59.2 / 71.0 ps
Clock slew (TT)                    55.2 ps                 49.0 ps
Static IR drop, VDD / VSS          2.54% / 2.82%           1.69% / 1.81%
Wire length                        1,033,936 um            1,036,956 um
Vias                               1,483,022               1,505,644
Detailed route, step               71.7 min, 34.38 GB      63.8 min, 34.43 GB
Router's own peak                  33.58 GB                33.63 GB
Router violations                  0                       0
Power at TT (workload)             112.54 mW               112.76 mW
Leakage at TT                      1.521 mW                1.526 mW
DRC markers of stock rules         31,829                  39,526
Flow ECO stage swaps               138                     97
=================================  ======================  ======================

The spares' leakage is the sum of the ``leakage_w`` column of the sign-off's
power/instances.tsv over the instances whose names begin with ``spare_``
(2,306 rows: the 1,999 spares and 307 tie drivers of their inputs, whose
leakage is 0.001 uW). Leakage at SS is about seven times that at TT. The
stock DRC markers are those that the sign-off does not judge; they rose with
the cell count and the denser M5. The worst setup slack of 1.3 is thinner
than 1.2's, at +3.4 ps.

Not done and not checked
------------------------

- No clean build of 0efab11 from an empty folder has run, so 1.3 is not
  released by doc/releases.rst; rel14c's stages up to scan repair equal
  rel13c's by MD5, and the later ones ran from the commit's own inputs.
- The detailed-route step's peak is 0.05 GB over 1.2's 34.38 GB (the
  router's own peak 0.05 GB over too). No grid with fewer added cuts was
  tried: the extra M5 straps could be limited to where the drop sat.
- Three spare distances after legalisation lie 0.1 to 1.1 um beyond the
  specification's 25 um reach (above).
