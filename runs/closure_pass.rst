Closure pass
============

This run took the RTL after freeze (commit cb24be3: the head's reverse hold,
the sent flag at stream issue and the replay request kept in the take cycle)
through the flow with every fix of ``runs/closure_probes.rst``, in the
project's build folder, from synthesis (stamps of an earlier start were
replaced when the RTL changed). The flow scripts are those of commit b11aa97.
The flow runs on 8 threads.

Stages
------

=================================== ========== ==========================================
Stage                               Run time   Result
=================================== ========== ==========================================
Synthesis                           2 min 38 s 131,602 cells, 16,427.5 um2 (18,012.5 um2
                                               with scan flops), 53.39% of the fixed core
Floorplan and placement             about 20   21,742 scan flops in 12 chains, two hops
                                    minutes    between regions; placed WNS -77.6 ps, TNS
                                               -11.0 ns at SS with ideal clocks
Clock tree and functional repair    34.2 min   setup WNS +0.3 ps; 6,479 hold buffers
                                               (12,439 in the first pass)
Scan enable tree and shift hold     about 5    274 hold buffers (2,552)
                                    minutes
Global route and repair             10.7 min   no overflow, 22.58% of resources, 1,277,551
                                               um; setup +0.035 ps, 565 hold buffers (706)
Detailed route to convergence       66.1 min   40,089 violations after iteration 0, 3,990
                                               after 1, 2,028 after 2, 50 after 3, none
                                               after 8; 1,036 mm, 1.48 million vias, peak
                                               47.0 GB
=================================== ========== ==========================================

Detailed routing
----------------

The router converged, where the first pass was stopped with 4,410 violations
after two iterations. Pin access took 8 s against 7 min 3 s, but the first
iteration was hardly cleaner than before, so the padding did not remove the
cause of the M2 violations that it was aimed at::

   Viol/Layer          M1     M2     V2     M3     V3     M4
   EOL                  0   2510      0    316      0     96
   Metal Spacing       97    947      0   1028      0    190
   Recheck             36   8086      0   4620      0    809
   Short                0   4074    144    701     20    337
   eolKeepOut           0  13836      0   1194      0    438

The peak of 47.0 GB is the same as before, as the probe of the memory's growth
predicted: the hold and clock cells that were saved are about 5% of the block.

Post-route ECO
--------------

The routed database, extracted, had setup WNS -11.2 ps and TNS -31.4 ps at
SS, hold +1.75 ps, and a few nets over the slew limit (332 ps against 320).
The first form of the ECO stage repaired setup to +3.3 ps with 11 cells
resized, 9 buffers on slew and 1 hold buffer, then placed the 21 cells and
sent 59 nets to the detailed router. The router's first pass over the block
counted 1,888,244 violations at 50%, and the stage was stopped after 20
minutes. The likely cause is that ``global_route -start_incremental`` in a
new session routes every net again and gives the router guides that the
existing wires no longer follow; it was not confirmed. The ECO stage now
swaps threshold-voltage flavours only, which needs no routing.

After the ECO the database was finished (fill, final report, GDS) with
``make run-final`` at commit 3acdc2b, because the stamps of mk/flow.mk, which
had just changed, would have sent ``make final`` back to synthesis.

Clock tree
----------

``make clock-report`` on the final database (runs/clock_report.rst):

============== ====================== ====================== ======================
Group          SS latest, skew (ps)   FF latest, skew (ps)   Delay buffers at tap
============== ====================== ====================== ======================
ungated        349.6, 67.7            251.7, 53.0            0
east side      356.4, 25.8            244.7, 24.4            8
west side      350.2, 43.3            247.7, 34.4            5
aligner        339.4, 31.2            242.4, 30.9            1
history/replay 366.9, 15.1            238.5, 14.7            13
core domain    366.9, 85.0            251.7, 53.0
============== ====================== ====================== ======================

FF meets both targets. SS misses both, and the cause is the balance, not the
trees: the taps were balanced on estimated parasitics, where every region's
latest sink came to 368 ps, and routing took 18.6 ps off the ungated tree,
whose delay is mostly wire, but only 2 ps off the history and replay region,
whose delay is mostly its 13 delay buffers at the tap. The SRAMs are no longer
the latest sinks (320.4 to 341.1 ps at SS, against 362.1 ps in the first
pass), and the gate enables keep 483 ps of setup and 158 ps of hold slack at
SS. The fix for the next run is to trim the balance after routing: the delay
buffers can change threshold-voltage flavour in the ECO stage without new
routing, which moves each by a few ps.

Sign-off
--------

``signoff run signoff/bingol_urc.toml -j 12 --record`` on the final database
(started by hand at commit 3acdc2b, not through ``make signoff``)::

   PASS  size, structure, bench (19 of 19), design, placement, grid, coverage,
         equiv, mutants (27 of 30, 17 of 20), macros, gatesim (24 of 24),
         crossings, power, parasitics, corners, constrained, exceptions, sdc, ir
   FAIL  lvs          gds/wires: 26 wires, vias or pins of the database are
                      missing from the GDS (all on M2)
   FAIL  drc          rule/V1.M2.EN.2: 31906, rule/M3.S.6: 2765, rule/M2.S.6:
                      392, rule/V1.S.3: 17; "stock blocks have none"
   FAIL  rtl          registers: 5069 of 21761 registers' next states differ
                      from the RTL (3 differ, 5,066 unmatched)
   FAIL  electrical   slew/func/FF: 21 pins over; worst place23775/A 0.3299 ns
   FAIL  slack, clocks   only their first-pass pending rows, under which
                      nothing fails any more

The routing check re-checks the block in tiles with the router's own rules,
and splits a tile that gives more than 10,000 markers. It was still running
one tile at a time when this record was written (tiles 13, 17 and 21 split in
four, each part with about 12,000 markers), so the run has no final verdict
and runs/signoff.csv was not rewritten. Tile 17 alone gave 10,000 ``Min Area``
markers (8,782 on M2, on pads of about 28 by 18 nm at vias, for example on
``west_tx_data[237]``) and 2,062 ``Corner Spacing``. The router's last
iteration reported none of these, and the first pass's routing check had no
``Min Area`` either, so the steps after routing are the suspects: the ECO
session, which writes the database after extracting it, the fill and the final
report.

The cause was then found in the ECO session. Extraction re-encodes the routed
wires in the database, and the session wrote its database after extracting:
``west_tx_data[237]`` has 30 wire items with a patch in ``5_route_pre_eco.odb``
and 13 without it in ``5_4_eco.odb`` and ``6_1_fill.odb``. The ECO stage now
chooses its swaps on extracted parasitics without writing that database, and
``flow/eco_apply.tcl`` applies the list to the routed database in a session of
its own (the net keeps its 30 items). The sign-off run above was stopped in its
routing check, the 65 swaps were applied to the routed database that way, and
the final stage was run again from it.

``signoff run signoff/bingol_urc.toml --only drc,lvs,routing -j 12`` on that
final database: LVS clean (7 of 8 items, the eighth being its stale pending
row), DRC with no class beyond a stock block on the 134 windows that the deck
ran (32,192 markers in 17 classes that stock blocks break too), so the four new
DRC classes and the 26 missing GDS shapes also came from the re-encoded wires.
The routing check was still running when the session stopped; its first tiles
gave 27, 16 and 2 markers (end-of-line keep-out, min width, metal spacing).

========================= ===================== ==========================
Class                     First pass            Closure pass
========================= ===================== ==========================
Router violations         4,410 (stopped)       0 (converged)
Setup at SS (func)        -14.4 ps              met
Hold at SS                -6.0 ps (scan_in[0])  met
Slew over the limit       1,008 pins SS, 1,574  none at SS and TT, 21 pins
                          FF                    at FF
Unbuffered scan ports     8                     0
Clock slew at TT          92.4 ps (limit 60)    met
Core latency SS / FF      362.1 / 268.7 ps      366.9 / 251.7 ps
Core skew SS / FF         64.0 / 60.7 ps        85.0 / 53.0 ps
Hold buffers              15,695                7,318
Standard cells            143,151               135,596
DRC classes beyond stock  M4, V4 (27 markers)   none (after the ECO fix)
LVS                       172 shorts            clean (after the ECO fix)
netlist against RTL       pass                  fail (3 registers differ)
========================= ===================== ==========================

Not run or not checked in the closure pass itself: ``make signoff`` as one
command from a clean checkout, and the release run. The Murphi models were not
rerun after the RTL change.

Probes on the closure pass after its run
----------------------------------------

Each was run on the closure pass's databases (flow 3acdc2b, ECO fix e550a94)
in scratch folders, and each led to a change at commit 4370cb4.

- Routing check. ``signoff run signoff/bingol_urc.toml --only routing,antenna
  -j 4`` on the final database: ``PASS routing, 6 of 6 items passed, 846 s``
  (wire length 1.0365e6 um; antenna not applicable, the kit has no antenna
  rules). With the DRC and LVS run above, every layout check of the closure
  pass passes. A bare ``drt::check_drc`` on one 49 um strip of
  ``5_2_route.odb``, with the database's own 0.57 um grid, gave 268 markers
  where the router's last iteration gave none; the sign-off's check, which
  checks in 17 and 21 um tiles and leaves out markers at tile edges, gave
  none, so the bare figure is not a finding.
- Netlist against the RTL. ``points.txt`` of the rtl check lists
  ``u_prot.role_e[0..2]``, ``u_prot.role_w[0..3]``, ``u_prot.replay_kind`` and
  ``u_reg_ring.access_state[0..4]`` as having no partner: synthesis's FSM
  pass had recoded these state registers (``role_e`` and ``role_w`` are two
  bits in the RTL), and the 5,066 unmatched registers are those whose next
  state the recoded registers feed. Synthesis with ``SYNTH_ARGS = -noabc
  -nofsm`` keeps the RTL's encoding (two bits each, ``access_state`` three),
  and ``signoff run --only rtl`` on that synthesised netlist passed.
- Slew at FF. The 21 pins lie on two nets: ``net23777``, a ``BUFx10`` (SLVT)
  from placement repair driving 75 loads over about 20 um (0.316 ns at SS and
  TT, 0.330 ns at FF), and a ``scan_en`` leaf, a ``BUFx24`` driving 72 scan
  enables of ``u_comb_w`` (0.325 ns at FF after a repair with a 30% margin on
  placement estimates). ``SLEW_MARGIN = 10`` now applies at placement and
  global route, and the scan enable tree is repaired with 45%.
- Clock trim by flavour. A trim of the history and replay tap by swapping its
  13 delay buffers to a faster flavour was written and run on the routed
  database: every buffer of the trunk and of the balance chains is already
  SLVT (``BUFx4f_ASAP7_75t_SL``, ``BUFx16f_ASAP7_75t_SL``), so no swap was
  possible, and removing a buffer needs new routing. The trim was not kept.
- Clock balance on predicted routed latency. The balance log of the closure
  pass (estimated parasitics) and its clock report (routed and extracted, SS)
  give each region's shrink through routing: ungated 368.2 to 349.6 ps, east
  367.7 to 356.4, west 362.7 to 350.2, aligner and combiner 361.1 to 339.4,
  history and replay 369.1 to 366.9. Against each region's tree delay below
  its tap (routed: 245.1, 146.1, 152.3, 212.7 and 108.9 ps) that is 7.6, 7.7,
  8.2, 10.2 and 2.0%. ``flow/clock_balance.tcl`` now predicts each region's
  routed latest sink with these shares and balances on the prediction, which
  should give the history and replay region one or two delay buffers fewer.
  This is the third attempt on the core insertion delay (first pass 362.1 ps,
  closure pass 366.9 ps).
