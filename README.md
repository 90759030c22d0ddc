# Bingol-URC

Bingol-URC is one node of an uplink combining ring for a shared-cell radio unit. It takes
partial sums of antenna-carrier samples from one ring neighbour, adds the samples of its own
radio unit that carry the same block timestamp, and sends the new partial sum to the other
neighbour. The head node's sum goes to the fronthaul. When a link breaks, the protection
controller turns the ring round and replays the node's stored samples into the reverse sums.
The block is laid out flat in ASAP7 as `bingol_urc` at 1.0625 GHz (941 ps), with ten SRAM
macros and `LANES` = 4.

![Routed layout of run rel19b, commit dc37f59](runs/layout_dc37f59.png)

Releases are listed with their commits in doc/releases.rst. The figures below are those of run
rel19b: `make signoff` from a clean clone of commit dc37f59 with an empty build folder
(runs/layout_dc37f59.rst) ended SIGNOFF PASS with 29 checks passed, the lock included, and its
clock report met 350 ps and 80 ps in every group at SS and FF, and `signoff run --release` on
its results ended SIGNOFF PASS with 30 checks passed (the record included), so dc37f59 is
release 1.5. It holds the
repairs of the ring protocol, the ports and the shift constraints (runs/protocol_repairs.rst),
the head's mends, the head's final scheduling with FINAL_WAIT at 1960 cycles, and the MERGE that
sends the final on the final port from either direction (runs/repair_cases_finals.rst). The RTL
of main has one change after it, 64caeda (a cross MERGE's final waits only for a running final
issued past FINAL_WAIT, which mends a loss on a cut of link 1 at 16 carriers), which has not
been laid out. The commits after 64caeda change README.md, runs/, doc/ and the mutant 15 proof
harness (tests/equiv) only.

Release 1.2 is commit b91a7dc (runs/release_1_2.rst), release 1.1 commit 71fa01f and release
1.0 commit 2a8f687. Release 1.3 was signed off at commit 0efab11 (run rel14c, not a clean build
from an empty folder) but not released, and release 1.4, its metal-only fix of the backlog
repeat, was not built; that fix is in the RTL since. Two earlier layouts of the repaired RTL
did not sign off: rel15a/rel15s (8536979, runs/repaired_layout.rst) on shift hold and the shift
mode's reset crossings, and rel18a/rel18s (4b8b120, runs/layout_4b8b120.rst) on the clock slew
at TT of one ring_tx_clk leaf, which the tree stage now splits (rel19a, a clean build of
3234144, SIGNOFF PASS).

eco/ holds the metal-only ECO of release 1.4 on release 1.3's final database. The layout of the
repaired RTL does not need it, so it is outside the build and CI. It runs at commit d9f189a, where
`make eco-metal` follows the base's sign-off.

## Targets and measured figures

Figures come from run rel19b at commit dc37f59 (runs/layout_dc37f59.rst, runs/signoff.csv,
runs/clock_report.rst). Release 1.2's figures are in runs/release_1_2.rst.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock, setup | 941 ps at SS, func and shift | +3.2 ps at SS, +136.1 ps at TT, +174.0 ps at FF (func); shift +4.94 ns at SS | `signoff` slack |
| Hold | 10 ps uncertainty, no negative slack, SS and FF | +13.2 ps at SS, +13.6 ps at TT, +4.3 ps at FF, both modes | `signoff` slack |
| Core insertion delay | at most 350 ps to every flop and SRAM clock pin, SS and FF | 341.8 ps at SS, 249.8 ps at FF | `make clock-report` |
| Core skew | at most 80 ps, SS and FF | 66.0 ps at SS, 59.2 ps at FF | `make clock-report` |
| Gate enables | no negative slack | setup +488.5 ps, hold +233.0 ps at SS; setup +651.3 ps, hold +136.4 ps at FF (worst gate) | `make clock-report` |
| Clock slew | 60 ps at TT | 43.3 ps at `u_replay.ls_ts[9]$_SDFFE_PP0P_/CLK`; leaves wider than 70 um are split at the tree stage | `signoff` clocks |
| SLVT share | at most 35% of cells | 4.7% (7,069 of 149,862 standard cells) | `make clock-report` |
| Slew, capacitance | Liberty limits | met at every corner; worst slew 0.2787 ns at SS against 0.32 ns, capacitance 13.5 fF at FF against 23.04 fF; the ECO stage stops on a pin over either | `signoff` electrical |
| Static IR drop | at most 3% per rail | 1.69% on VDD (11.8 mV), 1.82% on VSS (12.7 mV), both at `u_align_e.u_bank1.u_sram` | `signoff` ir |
| Power | | 114.4 mW at TT on the workload, 63.2 mW of it in the SRAMs' typical views (an estimate) and 15.8 mW in the clock trees | `signoff` power |
| Detailed routing | no violations | router converged to 0 in 61.9 min at a peak of 36.7 GB; the ECO stage routes nothing; routing check passed (6 of 6); target of 22 GB missed (runs/router_memory.rst) | `signoff` routing |
| DRC | no class beyond a stock ASAP7 block | none beyond stock | `signoff` drc |
| LVS | clean | clean | `signoff` lvs |
| Netlist against RTL | equal | rtl and equiv pass | `signoff` rtl, equiv |
| Outline | fixed at RTL freeze, 284.904 x 220.320 um die | 280.584 x 216.000 um core, 58.0% utilisation | `signoff` placement |
| Cells | about 50,000 | 141,142 after synthesis, 149,862 standard cells placed; doc/plan.rst splits them by unit | `signoff` size, placement |
| Hold buffers | | 6,715 at the clock-tree stage and 617 at global route | flow logs |
| Scan chains | every flop but the synchronisers, by clock domain | 12 chains; all shift in simulation on the final database, and a broken copy fails on its chain alone | `make scan-flush`, `make scan-flush-bad` |
| Ingress rate per lane | at least 990 samples per thousand valid cycles | 1000 per lane, 4000 with 4 lanes | `signoff` bench, test=workload |
| Testbench and netlists | every run passes | 12 runs (19 items) on the RTL, with the order and mask of finals checked per carrier and port; gatesim 24 of 24 on the synthesised and final netlists | `signoff` bench, gatesim |
| Coverage | 90% of lines and branches | 98.8% of lines, 98.3% of branches | `signoff` coverage |
| Mutants | 85% over all modules, 70% in control | 28 of 30 (93.3%), 18 of 20 in control (90%, two more proved equivalent by the check); the two survivors overall are shown equivalent by `make mutant-proofs` | `signoff` mutants, `make mutant-proofs` |
| Planted faults | each caught | 2 of 2 caught by the bench | `signoff` faults |
| Ring-latency coverage | every single break in a ring of eight | missed: on a ring of eight RTL nodes with 10 carriers (4ae380a), link 6 covered to 12 ns per crossing (eastbound and both), link 5 to 28 ns (eastbound), every other link to 32 ns; with 16 carriers every link but 6 loses no block at 12 and 20 ns; 4.4 ns by hand with the measured hop of 110 ns and FINAL_WAIT 1960 | `python3 scripts/ring_runs.py sweep` (run record *Ring of eight RTL nodes*) |
| Protocol models | no error, each under five minutes | protocol.m 2,638,413 states in 162 s, history_pipeline.m 398,371 states in 50 s | `make model`, commit bdb2591 |

## What is closed and what is open

Closed toward the layout of dc37f59 (runs/repair_cases_finals.rst, runs/layout_dc37f59.rst):
- Clock leaves: the tree builder put up to 30 ring_tx_clk flops on one leaf over 78 to 111 um,
  and rel18s failed on 62.2 ps of clock slew at TT. The tree stage now splits every leaf whose
  flops spread over 70 um among copies of its buffer (3234144). rel19a, a clean build of
  3234144, ended SIGNOFF PASS with 29 checks and a worst clock slew of 46.3 ps.
- Head finals: a final past FINAL_WAIT goes ahead of the final replay, finals leave in the
  order their blocks completed, a final recorded for one carrier no longer clears the request
  of another, and while an overdue final waits for a MERGE of its block its direction starts
  no other stream. The specification's bound now counts the stream in progress and the wait
  for packet-buffer room with the MAC stalling, so FINAL_WAIT is 1960 cycles (was 2060), and
  the integration notes allow the MAC at most 13 low cycles in any 46. The bench parts
  `final_replay_due` (finals run), `final_replay_queue` (dup_replay) and `final_stall_due`
  (head) fail on 3234144 and pass now.
- Head rate after a break at 16 carriers: a MERGE that fills the mask sends the final on the
  final port from either direction, through a register stage, and the combiners take the port
  in turn. The bench part `head_break_rate` (break run) fails on 3234144 and passes now;
  `scripts/ring_runs.py carriers16` (links 3 to 5, every fibre, 20 ns) goes from 14 of 18 runs
  failing to none. A cut of link 1 at 16 carriers still lost one or two blocks on dc37f59
  (ring run `link1_east_16_carriers_l20`); 64caeda, after the layout, mends it.
- Checks: rel19b's sign-off on dc37f59 passed the bench (19 of 19), gatesim (24 of 24),
  coverage (98.8% of lines, 98.3% of branches), mutants (28 of 30, 18 of 20 in control) and
  faults (2 of 2). `make bench` passes 19 of 19 and `make xcheck` passes on 64caeda. CI
  (`bash .ci/run`, CI=true, empty HOME) on a clean clone of 60ee076, the last commit that
  changes code or tests: 11 passed, 0 failed in 1781 s (the run on 4ae380a before it failed
  the mutant 15 proof, whose harness missed the combiner's new ports).
- Documents: the integration notes give the coverage of the ring of RTL nodes once, the
  coverage table's model column names its 90 ns hop, and the head's hold of reverse partials
  is described as the RTL and model do it now.

Closed toward the layout of 4b8b120 (runs/ring_rtl.rst, *The held final*; runs/layout_4b8b120.rst):
- A head final blocked by a MERGE of its slot in the other direction was dropped and found
  again by the slot scan about 90 cycles after FINAL_WAIT, after the next block had rewritten
  the slot, so the block had no final. It lost a block on link 6 at 28 and 30 ns and on a cut
  of link 6 made 2.5 us after a repair. The bench part `final_reverse_merge_cases` (finals run)
  fails on bae71a1 and passes since the request is kept and follows the slot's mask (1840c92);
  the final then starts 82 cycles after the MERGE's issue, and the specification's bound on
  FINAL_WAIT counted that MERGE (at most 2065 cycles, 2060 used; now 1960, above). The repair sweep on 4b8b120
  has no missing block.
- The aligners' slot lookups run for the header and the waiting entry in parallel (bae71a1),
  proved sequentially equivalent to 394d622 by `scripts/equiv_rev.sh` (3,985 cells), which
  fails with a wrong lookup swapped in. It removed the placed setup misses into `e1_*`
  (rel16a: -42.8 ps there).
- On 4b8b120 (checks on cc1ad8e, the same RTL and bench): `make bench` 19 of 19, `make xcheck`,
  `make mutant-proofs`, mutants 28 of 30 and 20 of 20, coverage 98.8% of lines and 98.1% of
  branches, faults 2 of 2. CI (`bash .ci/run`, CI=true, empty HOME) on a clean clone of
  4b8b120: 11 passed, 0 failed in 1780 s, and of c508f90, the last commit that changes code
  or flow: 11 passed, 0 failed in 1671 s.

Closed after release 1.3's layout, toward a layout of the repaired RTL (runs/protocol_repairs.rst):
- Faults of the ring protocol, the ports and the counters, each with a bench case written
  before its fix and recorded failing on 3cb6252 (runs/repair_cases_head.rst,
  runs/repair_cases_streams.rst): a first node's live order and lost pending blocks, the head's
  FINAL_WAIT final starved, a final lost or sent three times at a change of the final port, the
  head's rate (a MERGE that fills the mask now sends the final, 84.5 ns a block against 130.2 ns
  needed), a held reverse partial holding up others, the head's and the streams' counters, a
  bad end in the issue cycle, a break with a packet in progress, enable toggled in service,
  align slots held too long, a first node dropping finals, a turn on a rewritten slot, the
  backlog block sent twice (both timings of the earlier fix), idle spacing, a held register
  frame glued to the response and a register answer lost in a core reset. Each case is a part
  of one of the bench's twelve runs. `scripts/repair_parts.py --rtl 3cb6252` runs every part
  alone on the old RTL: 232 of 240 runs fail (each part at eight start phases), and the eight
  that pass are one part whose fault two sweep parts in the same run catch; on the current RTL
  all 240 pass.
- On cf02000, `make bench` passes 19 of 19 items, `make xcheck` and `make mutant-proofs` pass,
  the mutation check catches 28 of 30 and 20 of 20 (the two survivors proved equivalent,
  runs/mutants_repairs.rst), coverage is 98.6% of lines and 97.9% of branches, and the planted
  faults are caught (2 of 2: the 1.1 fix removed, and live requests formed during a replay).
- The shift mode's constraints leave `scan_en` free: held at 1, OpenSTA passed no clock through
  the four regional gates, so 16,320 endpoints were unconstrained in the shift mode of the
  sign-off and of the hand-off SDC; free, none is (runs/shift_constraints.rst).
- A ring of eight RTL nodes (tb/ring_tb.sv, `make ring`, runs/ring_rtl.rst) measures the hop,
  the coverage of single breaks and the cost of repairs. The hop is 107.6 to 110.5 ns, so the
  model, the replay-window formula and the specification's budget now use 110 ns. Two losses
  that it showed at the head have bench cases and mends (cf02000): the reverse align table
  overflowing with held partials on a cut of link 0 or 1, and a FINAL_WAIT final held behind a
  MERGE that started after the wait.
- CI (`bash .ci/run`, CI=true, empty HOME) on a clean clone of cf02000, the last commit that
  changes code: 11 passed, 0 failed in 1711 s.
- The interface, specification and integration notes state the points that a reader had to
  guess (DFE valid gaps and stray beats, short register frames, resets, counters, per-carrier
  time bases, the final replay's repeat, the partner's idle packets).

Closed after release 1.2, toward releases 1.3 and 1.4 (runs/release_1_3.rst, runs/release_1_4.rst):
- The flow of 1.3 rebuilds the same databases in two clean clones: rel13b (a2093fc) and rel13c
  (708a309) wrote placement, clock-tree and global-route databases of equal MD5, and rel14c
  (bb82805) the same synthesis to clock-tree databases.
- The slew stop of rel13c's ECO stage (nine loads of one BUFx10 SLVT net at 321 to 327 ps at
  SS after routing, though the global-route repair had left none over 288 ps by its estimate)
  is traced and fixed in 0efab11: that repair now takes a 25% slew margin, and on the same
  placement it split the net (run rel14c).
- The backlog fix is mapped onto spares by script (eco/eco_map.py): the point where
  `load_stale` enters the logic is found by simulating the placed netlist, the term enters on two
  early inputs of the load's AND5 split by `dir`, and 58 spares with 215 pin connections give the
  patched function, which the script checks on the edited netlist. Eight structures were tried
  on 1.3's global-route database; the one kept estimated -37.7 ps worst setup slack against the
  base's -32.4 ps there, and its layout passed `equiv` against the patched RTL's synthesis (6
  of 6, runs/eco_map_trial.rst).
- `make eco-metal` runs the ECO after the base's sign-off: layout (eco/eco_layout.sh, each
  stage timed), the mapping's broken-edit run, the patched synthesis and the ECO's sign-off, the
  mask list from the two GDS files (eco/mask_diff.py) with its one-moved-cell run, the clock
  report and the hand-off views of the ECO. The mask list named 13 base masks for one moved cell
  on 1.2's GDS.
- Release 1.3's layout (run rel14c at 0efab11, runs/release_1_3.rst): SIGNOFF PASS with 29 checks
  (lock 2 of 2); setup +3.4 ps at SS, hold +4.9 ps at FF; static IR drop 1.69% on VDD and 1.81%
  on VSS (1.2: 2.54% and 2.82%); `make clock-report` met 350 ps and 80 ps in every group at SS
  (latest 339.9 ps, skew 59.2 ps) and FF (256.9 ps, 71.0 ps) (runs/clock_report_1_3.rst);
  1,999 spares, 266.9 um2 (1.39% of the cell area) and 4.28 uW of leakage at TT; scan shift,
  hand-off views and spare report passed; `signoff run --release` on the same results: SIGNOFF
  PASS with 30 checks, the record included (21:37 to 22:17 UTC).
- CI (`bash .ci/run`, CI=true, empty HOME) on a clean clone of 0efab11, the last commit that
  changes the flow: 13 passed, 0 failed in 1861 s.
- The backlog repeat of a first node has a bench case, written before its fix. It is a second
  part of the break run, in which a block completes in the cycle in which the break is declared
  and its live stream is issued after the replay scan has read its slot and before the load. The
  bench fails a run when the first node's working transmit port carries a block twice, a rule
  that the specification now states. On the RTL of 1.2 the run fails (`make eco-bench-base`);
  with the fix in eco/replay_unsent_load.patch it passes (`make eco-bench`), and the fix's
  removal is the planted fault of the ECO's configuration (runs/backlog_repeat.rst).
- The ECO's sign-off configuration (signoff/bingol_urc_eco.toml) reads a patched copy of the
  sources that make writes in build/eco/src. Its bench, design and faults checks pass there, and
  CI runs its bench and the failing run without the fix.
- Spare cells: groups of gates, buffers in LVT and SLVT, tie cells and spare scan flops on every
  clock that has control logic are placed after global placement and sized in the specification
  (*Spare cells*). On 1.2's placement they came to 83 groups, 1,743 gates and 224 flops,
  260.8 um2 or 1.43% of the standard-cell area, with every control flop within 24.4 um of each
  kind (run spares_trial). `make spare-report` gives these figures from a database, and stopped
  with an error on 1.2's final database, which has no spares.
- Static IR drop, measured on grids rebuilt on copies of 1.2's final database with the
  sign-off's own power and scripts (runs/ir_grid_1_3.rst): the V1 cut pitch of 1.2 made the
  whole rise of the grid (2.41%/2.54% to 2.54%/2.82% on VDD/VSS), and the on-track pads made
  none. The worst drop sat in a 16 um channel between two history SRAMs, fed from one M5 strap
  pair. M5 straps every 7.2 um read 1.69% on VDD and 1.81% on VSS (run m5p72), with no more V1
  cuts, and are in the flow.
- Metal-only ECO routing: eco/eco_route.sh routes only the changed nets in a scratch session
  from the DEF with every other net held, splices their wires into the database and stops if any
  other net changed. On a copy of 1.2's final database with 20 nets changed it took 7 min 03 s
  at a peak of 8.46 GB, with 0 violations and 138,412 other nets unchanged
  (runs/eco_route_trial.rst).
- CI (`bash .ci/run`, CI=true, empty HOME) on clean clones of a2093fc (11 passed, 0 failed in
  2111 s) and of 9c7f982, the last commit that changes code (13 passed, 0 failed in 2101 s, the
  ECO bench and its run without the fix included).

Closed in release 1.2 (runs/release_1_2.rst, runs/router_memory.rst, runs/mutants_1_2.rst):
- Release 1.2: `make signoff` from a clean clone of b91a7dc with an empty build folder (run
  rel12a) ended SIGNOFF PASS, 29 checks passed with the lock compared, in 3:22:37 at a peak of
  34.38 GB, with the figures above; `make clock-report` on its routed database met 350 ps and
  80 ps in every group at SS and FF; `signoff run --release` on the same results: SIGNOFF
  PASS, 30 checks passed (lock 2 of 2, record 18 of 18), in 39.7 min.
- Two clean builds of one commit side by side: rel12b, a second clean clone of b91a7dc built
  with `make signoff` from an empty folder (05:00 to 08:13 UTC, 3:13:14, peak 32.58 GB), was
  started 66 min after rel12a so that its detailed router began after rel12a's ended. It
  ended SIGNOFF PASS (29) with every stage's database, the final database (MD5 4143ef6b) and
  all nine hand-off checksums equal to rel12a's. This closes the open item of 1.1, whose two
  matching builds were not both clean builds of its commit.
- Router memory, read from the router's own lines on 1.1's rebuilt flow (base11: 61.7 min, peak
  45.9 GB) and tested by three one-change probes on copies of its global-routed database. Each
  routing clip holds its content until its batch of about 1,008 clips ends, and the largest
  fixed content was the grid's 4.4 million V1 cuts. With one cut every 0.54 um, the router of
  rel12a peaked at 33.58 GB and the ECO stage runs no router (1.1: 47.05 GB and 47.8 GB).
- The M4 marker of 1.1 came from off-track M4 pads in the M2 to M5 via stacks, one of which sat
  6 nm below the wire on the next track. The stacks' M3 and M4 pads are now on the routing
  tracks; the routing check passes and no net name is written in the flow.
- The candidate's slew failure (cand12a, one net at 0.3399 ns against 0.32 ns at SS): the
  global-route stage's timing repair removed a buffer and left a BUFx2 with 36 loads at
  351.8 ps, and no design repair followed. `repair_design` now runs again after it, and the
  ECO stage stops on any pin over the Liberty slew or capacitance limit; that stop was seen to
  fail the stage on the candidate's routed database.
- Mutants: two survivors of 1.1 are caught by new parts of the ports and races runs; the other
  three are shown equivalent by 1-induction proofs in Yosys (`make mutant-proofs`, each with a
  wrong mutant that fails to prove).
- CI (`bash .ci/run`, CI=true, empty HOME) on clean clones of b91a7dc (11 passed, 0 failed in
  1851 s) and of 83b6f55, the release's first documents commit (11 passed, 0 failed in 1601 s).

Closed in earlier releases (runs/release_1_1.rst, runs/release_1_0.rst):
- Release 1.1 (run rel11h, SIGNOFF PASS with 28 checks, `signoff run --release` with 30) and
  release 1.0 (run release_1_0).
- Case M4 of doc/design_review.rst. The bench checks the order and mask of finals per carrier
  on each port in every run, and 18 parts of the finals run put a newer block of a carrier
  against a pending final replay. `replay_seq` skips a slot that the ingress has taken since
  its scan, and the fix's removal is a planted fault that the bench catches.
- The post-route ECO stage judges its candidates in name order, so the same routed database
  gives the same swaps (rel12a: 138), leaves the clock network alone and may slow a launching
  flop for hold.
- The trunk target: the region balance stops each delayed region 10 ps short of its target.
- The GDS and the SPEF carry the date of the last commit that changed a build input, so two
  builds of one commit can give the same checksums for all nine hand-off views.
- Releases are listed by commit in doc/releases.rst, since tags may not reach a copy.

Open:
- The RTL of main is not laid out as it stands: rel19b (dc37f59) is signed off, and 64caeda
  after it changes the head's final-port rule, so the next layout takes main as a whole.
- Two control mutants survive in rel19b's mutation check, both on `run_overdue` in the west
  aligner (`issue_request` stuck at 0, and the issue OR stuck at 1): no bench part shows an
  overdue final that has started its stream losing the port to a cross stream. They need a
  better bench part; the check still scores 18 of 20 (90%) in control. A part tried against
  them (a due final waiting for room under MAC stalls while a reverse MERGE fills another
  block's mask) changed only the order of two finals under either mutant, so it was not kept.
  That try also found the reference model and the RTL disagreeing when a reverse MERGE fills
  a block's mask within a few cycles of its own FINAL_WAIT: the RTL sends the final across
  with a full mask, the model expects an incomplete final. Which one is right was not settled.
- The mutant 15 proof covers the transmit pair's own streams only: its harness ties the
  combiner's cross-port inputs low, so packets that cross from the other combiner are outside
  the proof.
- The ring-latency coverage of every single break in a ring of eight is missed, and it is less
  than before (runs/ring_rtl.rst, *Runs on dc37f59 and 4ae380a*). With 10 carriers, the sweep
  of 4ae380a covers links 0 to 4 and 7 to 32 ns per crossing, the top of the sweep, link 5 to
  28 ns (eastbound fibre) and link 6 only to 12 ns (eastbound fibre and both; bae71a1 reached
  16 and 20 ns), because FINAL_WAIT is now 94 ns shorter and node 6's replayed partials reach
  the head after it. With 16 carriers every link but 6 loses no block at 12 and 20 ns; link 6
  loses blocks with both fibres cut even at 8.7 ns, the least latency the ring testbench runs.
  The hand derivation covers 4.4 ns. `make ring` fails 3 of its 12 runs (link 6 at 26.7 ns,
  a repair of link 5 with one incomplete final, and link 6 with 16 carriers at 12 ns).
- FINAL_WAIT's bound holds for finals of blocks that complete at least 125 cycles apart, as
  with the DFE's even spacing; a burst of blocks from the DFE can still lose a final. It also
  rests on a new limit for the neighbours' MACs (at most 13 low cycles in any 46), which the
  reference model does not model; the bench's `late_count_cases` part stalls outside it.
- The bench parts `final_replay_queue` and `final_stall_due` also pass on the aligner of
  3234144 once FINAL_WAIT is 1960, so only `final_replay_due` still catches the old order
  there, and no part checks that finals leave oldest first on its own.
- A repair of a link loses one block in 43 of 144 repairs at 20 ns on 4b8b120, each as an
  incomplete final with no block missing or combined twice, and the specification says so
  (*First, turned and reverse nodes*), with the link 0 case in which the block is first at
  neither node beside the link.
- The reference model agrees with the ring of RTL nodes on links 0 to 5 when it runs the
  ring's 10 carriers (`--carriers 10`), but covers less on link 6 with both fibres (12 ns
  against 20 ns) and on link 7 (28 ns and 15 ns against 32 ns); those were not traced. Its
  first node and its head are 17 to 19 ns faster than the RTL's. In three directed runs the
  model still replays a slot that the RTL sees rewritten at the break.
- No bench case reaches replay_seq's load check of an unsent replay any more, since live
  requests now wait for the replay, so its removal is no longer a caught fault; whether the
  check can still act was not shown.
- The mutation check counts two survivors overall (28 of 30), proved equivalent by `make
  mutant-proofs`.
- Release 1.4 is not built: no `[frozen]` figures, mask list, views or ECO sign-off exist
  (runs/release_1_4.rst). The fix it carried is now in the RTL.
- Release 1.3 is signed off but not released. Its clean build rel13c (708a309) stopped in the
  flow's ECO stage on slew (above). rel14c, moved from bb82805 to 0efab11 during detailed routing
  and rerun from global routing in its folder, ended SIGNOFF PASS with 29 checks, but it is not
  a clean build of 0efab11 from an empty folder, so doc/releases.rst lists 1.3 as not released.
- Router memory of 1.3: rel14c's detailed-route step peaked at 34.43 GB against 1.2's 34.38 GB,
  0.05 GB over the limit of 1.2's figure (rel13c, before the slew fix: 34.69 GB). The denser M5
  straps add 48,447 V2 to V4 cuts, which the router holds in every clip; a grid with extra straps
  only where the drop sat was not tried.
- Spare cells lie up to 27.6 um from the flops of `u_prot` in rel19b, beyond the
  specification's 25 um reach; other units reach up to 26.8 um.
- The router's target of 22 GB is missed: rel19b's router peaked at 36.7 GB, rel12a's at
  33.58 GB and cand12a's at
  33.28 GB. About 1,008 clips are held at once whatever the thread count, and about 10 GB more
  builds up over the first pass. Halving the GCells kept a probe under 20 GB to mid-pass but
  doubled the pass time and left six times the violations (runs/router_memory.rst). Two
  routers do not fit side by side in the machine's 47 GB, so the two release builds were
  started an hour apart.
- The power grid changed for the router's memory as well as for the marker's cause, though
  only the marker's cause was to change it. Static IR drop rose to 2.54% on VDD and 2.82% on
  VSS (rel12a), from 2.13% and 2.41%; the two grid changes were not measured apart. The grid
  of 1.3 brought it to 1.69% and 1.82% (rel19b).
- Case R1 of doc/design_review.rst is open in part: on the ring of eight RTL nodes a cut of
  link 6 is covered only to 12 ns (run record *Ring of eight RTL nodes*).
- Size: 141,142 cells after synthesis against about 50,000 planned; doc/plan.rst gives the
  split by unit and why `LANES` stays 4.
- The margins are thin: setup +3.2 ps at SS, hold +4.3 ps at FF, and the core's latest clock
  pin is 8.2 ps inside 350 ps at SS (rel19b).
- The release databases of 1.2, 1.1 and 1.0 were not compared with each other by the layout
  comparison script; 1.1 was compared with 1.0 only through its first build.

## Using the repository

The project needs the machine's tools on the path: `signoff` (the sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, Yosys with read_slang, Verilator,
Icarus Verilog, Python 3 with NumPy, and xvfb-run for the layout picture. `make model` also needs
rumur (Debian package `rumur`), which CI does not run.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: the bench, mutants and coverage, and the four-state reset check and the mutant proofs with their broken-input run side by side with the flow through placement, then early sign-off on the placed database, the floorplan and scan check with its broken-input run, and the scan shift simulation on the placed design with its broken-chain run; it ends with a line `ci: N passed, M failed` |
| `make signoff` | the whole flow to GDS, then the clock report at both corners and its broken-input run, the spare report, the scan shift simulation and its broken-chain run, the hand-off views and `signoff run signoff/bingol_urc.toml`; it fails if any of them failed |
| `make bench` | `signoff run signoff/bingol_urc.toml --only lock,design,bench` |
| `make place`, `make cts`, `make scan-repair`, `make route`, `make eco`, `make final` | the flow up to each stage in build/flow; a stage reruns only when the content of its inputs (RTL, constraints, settings, its hook scripts) or of an earlier stage has changed |
| `make clock-report` | insertion delay and skew of each core group (flops and SRAM pins apart), the gate enables' slack, the other clocks and the SLVT share, at SS and FF from the routed database, with a generated excerpt in runs/clock_report.rst |
| `make clock-report-bad` | the report on an unknown corner and on a copy with a gate's output cut, which must both stop it |
| `make scan-flush` | shifts a pattern through all twelve scan chains of a database (`ODB=`, default the final one) in Verilator |
| `make scan-flush-bad` | the same on a copy with two scan inputs of chain 4 swapped, which must fail on chain 4 alone |
| `make handoff` | GDS, LEF, netlists, SPEF, a Liberty model per corner and the SDC of both modes in build/handoff |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make picture` | a picture of a stage (`PICTURE_STAGE=6_final`; `DENSITY=1` adds the density map) |
| `make model` | the two Murphi models |
| `make cases` | regenerates tests/cases from the reference model |
| `make xcheck` | the four-state reset check in Icarus, and its run without a reset, which must fail |
| `make mutant-proofs` | equivalence proofs in Yosys for the two mutants that no bench run can catch, each with a wrong mutant that must fail to prove |
| `make mutant-proofs-bad` | the proofs with every wrong mutant swapped in, which must fail |
| `make spare-report` | the spare cells of a database (`ODB=`, default the final one) by kind, their area share, and the largest distance from each control unit's flops to the nearest spare of each kind |
| `make bench-misses` | the bench runs listed in tests/misses.txt, each a known miss that fails while its fault stands; it fails while any of them does (the list is empty at present) |
| `make ring` | twelve fixed runs of a ring of eight RTL nodes (tb/ring_tb.sv) with cuts and a repair, ending `RING PASS` or `RING FAIL`; `scripts/ring_runs.py hop`, `sweep` and `repair` give the hop, the coverage table and the repair table (runs/ring_rtl.rst), and `carriers16` cuts links 3 to 5 with 16 carriers; not run in CI |
| `scripts/repair_parts.py` | runs every bench part of the protocol repairs as a run of its own, on the work tree or with `--rtl COMMIT` on that commit's RTL (runs/protocol_repairs.rst) |

`build/` holds every result and is never committed. Make it a link to a cache folder if you
want results to outlive the checkout. In the release run of b91a7dc (rel12a) `make signoff`
took 3:22:37 on 8 flow threads and 12 sign-off cores, beside a second build: 61.5 min to
global route, detailed routing 69.1 min at a peak of 33.58 GB, the ECO stage 6 min with no
router, the final stage 6.4 min and the clock report, scan shift, hand-off and sign-off 57 min.
A second detailed route does not fit beside the first in the machine's 47 GB; with rel12a's
sign-off beside rel12b's detailed route, 13 GB of swap was in use when read at 06:59 UTC.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file; rtl/models/ holds simulation models of the two macros |
| tb/ | the top-level testbench, the ring of eight RTL nodes, the four-state check, the scan shift testbench and the two cell models of the project's own bench runs |
| model/ | the reference model, the case generator, the ring coverage sweep and the Murphi models |
| tests/cases/ | testbench vectors written by model/gen_cases.py |
| tests/faults/ | planted faults that the sign-off's faults check applies to a copy |
| tests/misses.txt | bench runs that fail while their fault stands (`make bench-misses`); empty at present |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS configuration and the project's hooks: outline, pins, macros, power grid, scan, clock trunk and balance, scan repair, post-route ECO |
| scripts/ | CI, stage stamps, the four-state check, the floorplan and scan check, the scan shift simulation, the clock report, the hand-off views, the layout picture, the comparison of two final layouts, the project's own bench runs, the ring runs and the repair parts |
| signoff/ | the sign-off configuration and the locked limits; no item is pending |
| eco/ | the metal-only ECO of the backlog fix on release 1.3's final database: the fix and bench case as patches, its planted fault and known misses, the netlist simulation and mapping onto spares, the pin edit, the ECO routing, the layout script, the mask comparison, its sign-off configuration and make file (eco/eco.mk). The fix is now in the RTL, so the next layout does not need the ECO; it is outside the build and CI and runs at commit d9f189a (`make eco-metal` there) |
| doc/ | the specification (plan.rst), interface, integration notes, review table, protocol model results and the list of releases |
| runs/ | the table of runs and a record of each run that decided something |
