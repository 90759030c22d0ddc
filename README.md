# Bingol-URC

Bingol-URC is one node of an uplink combining ring for a shared-cell radio unit. It takes
partial sums of antenna-carrier samples from one ring neighbour, adds the samples of its own
radio unit that carry the same block timestamp, and sends the new partial sum to the other
neighbour. The head node's sum goes to the fronthaul. When a link breaks, the protection
controller turns the ring round and replays the node's stored samples into the reverse sums.
The block is laid out flat in ASAP7 as `bingol_urc` at 1.0625 GHz (941 ps), with ten SRAM
macros and `LANES` = 4.

![Routed layout of the release run of 1.1](runs/release_1_1.png)

Releases are listed with their commits in doc/releases.rst. The figures below are those of
release 1.1, commit 71fa01f: `make signoff` from a clean clone of that commit with an empty
build folder (run rel11h, runs/release_1_1.rst) ended SIGNOFF PASS with 28 checks passed, its
clock report met 350 ps and 80 ps in every group at SS and FF, and `signoff run --release` on
the same results ended SIGNOFF PASS with 30 checks passed (runs/release_1_1.rst, Release bars). The commits after 71fa01f
change only README.md, runs/ and doc/. Release 1.0 is commit 2a8f687 (runs/release_1_0.rst).

Release 1.2 is a candidate, not yet released (runs/release_1_2.rst). It changes the power grid
in two places, for the routing marker of 1.1 and for the detailed router's memory
(runs/router_memory.rst), applies the ECO stage's swaps without routing, and adds bench parts
and proofs for the mutants that survived in 1.1 (runs/mutants_1_2.rst). Its figures below name
their run: `base11` is 1.1's flow rebuilt through detailed routing at 8f6ad5b, and `cand12a` is
`make signoff` from a clean clone of d95306d.

## Targets and measured figures

Figures come from the release run of 1.1 (runs/release_1_1.rst, run rel11h at commit 71fa01f).
Release 1.0's figures are in runs/release_1_0.rst.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock, setup | 941 ps at SS, func and shift | +7.7 ps at SS, +141.6 ps at TT, +178.5 ps at FF (func); shift +5.85 ns at SS | `signoff` slack |
| Hold | 10 ps uncertainty, no negative slack, SS and FF | +20.2 ps at SS, +12.5 ps at TT, +5.3 ps at FF, both modes (`scan_in[7]` into `u_history.entry_data[3][101]`) | `signoff` slack |
| Core insertion delay | at most 350 ps to every flop and SRAM clock pin, SS and FF | 345.1 ps at SS (west_side), 250.1 ps at FF | `make clock-report` |
| Core skew | at most 80 ps, SS and FF | 53.9 ps at SS, 56.4 ps at FF | `make clock-report` |
| Gate enables | no negative slack | setup +475.6 ps, hold +218.8 ps at SS; setup +661.9 ps, hold +126.3 ps at FF (worst gate) | `make clock-report` |
| Clock slew | 60 ps at TT | 56.5 ps at `u_history.e_wb_ready$_SDFF_PP0_/CLK` | `signoff` clocks |
| SLVT share | at most 35% of cells | 6.6% (8,993 of 136,354 standard cells) | `make clock-report` |
| Slew, capacitance | Liberty limits | met at every corner; worst slew 0.2896 ns at SS against 0.32 ns, capacitance 11.3 fF against 23.04 fF | `signoff` electrical |
| Static IR drop | at most 3% per rail | 2.13% on VDD (14.9 mV), 2.41% on VSS (16.9 mV), both at `clkbuf_5_15__f_core_clk_ungated` | `signoff` ir |
| Power | | 112.4 mW at TT on the workload, 63.2 mW of it in the SRAMs' typical views (an estimate) and 15.0 mW in the clock trees | `signoff` power |
| Detailed routing | no violations | router converged to 0 (60.7 min, 47.05 GB); the ECO router routed two nets again to 0 in 42.4 min (47.8 GB); routing check passed (6 of 6); the 1.2 candidate (cand12a) routed to 0 in 58.1 min at 33.28 GB, routed nothing in its ECO stage, and passed the routing check with no net named in the flow | `signoff` routing |
| DRC | no class beyond a stock ASAP7 block | none beyond stock | `signoff` drc |
| LVS | clean | clean | `signoff` lvs |
| Netlist against RTL | equal | rtl and equiv pass | `signoff` rtl, equiv |
| Outline | fixed at RTL freeze, 284.904 x 220.320 um die | 280.584 x 216.000 um core | `signoff` placement |
| Cells | about 50,000 | 130,903 after synthesis, 136,354 standard cells placed; doc/plan.rst splits them by unit | `signoff` size, placement |
| Hold buffers | | 7,157 (8,035 in release 1.0) | flow logs |
| Scan chains | every flop but the synchronisers, by clock domain | 12 chains; all shift in simulation on the final database, and a broken copy fails on its chain alone | `make scan-flush`, `make scan-flush-bad` |
| Ingress rate per lane | at least 990 samples per thousand valid cycles | 1000 per lane, 4000 with 4 lanes | `signoff` bench, test=workload |
| Testbench and netlists | every run passes | 12 runs (19 items) on the RTL, with the order and mask of finals checked per carrier and port; gatesim 24 of 24 on the synthesised and final netlists | `signoff` bench, gatesim |
| Coverage | 90% of lines and branches | 97.9% of lines, 97.3% of branches | `signoff` coverage |
| Mutants | 85% over all modules, 70% in control | 27 of 30 (90%), 18 of 20 (90%); on the bench of c941562, 27 of 30 and 20 of 20, and the three survivors are shown equivalent by proofs (runs/mutants_1_2.rst) | `signoff` mutants, `make mutant-proofs` |
| Planted faults | each caught | replay_load_stale (the M4 fix removed) caught by the bench | `signoff` faults |
| Ring-latency coverage | every single break in a ring of eight | 26.7 ns per crossing by hand, 28.0 ns for every break of links 0 to 6 in the model | `python3 model/ring_coverage.py --workers 4`, commit 76e4608 |
| Protocol models | no error, each under five minutes | protocol.m 2,638,413 states in 162 s, history_pipeline.m 398,371 states in 50 s | `make model`, commit bdb2591 |

## What is closed and what is open

Closed (runs/release_1_1.rst):
- Release 1.1: `make signoff` from a clean clone of 71fa01f with an empty build folder (run
  rel11h) ended SIGNOFF PASS, 28 checks passed, in 209 min, with the figures above;
  `make clock-report` on its routed database met 350 ps and 80 ps in every group at SS and FF;
  `signoff run --release` on the same results: SIGNOFF PASS, 30 checks passed (the lock and the record included).
- Case M4 of doc/design_review.rst. The bench checks the order and mask of finals per carrier
  on each port in every run, and 18 new parts of the finals run put a newer block of a carrier
  against a pending final replay. On the RTL of 1.0 the part *east order history 147* fails
  with a final of mask 00; `replay_seq` now skips a slot that the ingress has taken since its
  scan, every run passes, and the fix's removal is a planted fault that the bench catches. The
  Murphi model passes late partials as the RTL does, with an assertion in place of its cancel.
- The post-route ECO stage judges its candidates in name order: three sessions on release
  1.0's routed database wrote the same 153 swaps and database, two on the first 1.1 build's the
  same 106, and the clean builds rel11f, rel11g and rel11h the same 55. It prints the worst
  slack from a path search, leaves the clock network alone, may slow a launching flop for hold,
  and routes again the nets that it lists, with a rule check round each.
- The trunk target, which the first build of 1.1 missed at SS (358.2 ps in west_side): with the
  region balance's 10 ps guard (a94cb15) the core's latest sink is at 345.1 ps at SS and
  250.1 ps at FF, with 53.9 ps and 56.4 ps of skew (run rel11h).
- Repeatable builds: rel11h and rel11g (a clean clone of a94cb15 through detailed routing, with
  the ECO and final stages at 98c9c19 and the hand-off at 71fa01f, every stage stamp equal to
  rel11h's) had the same databases after every stage, the same final database and the same
  MD5 for all nine hand-off views. Since 71fa01f the GDS and the SPEF carry the date of the last
  commit that changed a build input instead of their time of writing.
- Releases are listed by commit in doc/releases.rst, since tags may not reach a copy.
- CI (`bash .ci/run`, CI=true, empty HOME) on a clean clone of caee665 (the release's first
  documents commit, whose build inputs are 71fa01f's): 9 passed, 0 failed in 1811 s.

Closed for the 1.2 candidate (runs/router_memory.rst, runs/mutants_1_2.rst, runs/release_1_2.rst):
- The detailed router's memory is read from its own lines on 1.1's rebuilt flow (base11: 61.7
  min, peak 45.9 GB, 46.96 GB for the step) and tested by three probes on copies of its
  global-routed database. Each routing clip holds its content until its batch of about 1,008
  clips ends, and the largest fixed content was the grid's 4.4 million V1 cuts. With one cut
  every 0.54 um, the candidate's router peaked at 33.3 GB (cand12a).
- The M4 marker of 1.1 came from off-track M4 pads in the M2 to M5 via stacks, one of which sat
  6 nm below the wire on the next track. The stacks' M3 and M4 pads are now put on the routing
  tracks, and no net name is written in the flow.
- The ECO stage applies its threshold-voltage swaps after a check that each keeps the cell's
  outline, pins and metal obstructions, and routes nothing.
- Mutants: two survivors of 1.1 are caught by new parts of the ports and races runs; the other
  three are shown equivalent by 1-induction proofs in Yosys (`make mutant-proofs`, each with a
  wrong mutant that fails to prove).
- CI on a clean clone of d3c43d8: 11 passed, 0 failed in 1821 s.

Open:
- The two builds whose hand-off checksums agree are not both clean builds of 71fa01f (see
  above). A third clean clone of 71fa01f matched rel11h through the scan repair and was stopped
  there: two routers of 47 GB do not fit side by side in the machine's 48 GB.
- Case R1 of doc/design_review.rst is open in part (a break on link 0 still loses a final
  from 32 ns).
- Size: 130,903 cells after synthesis against about 50,000 planned; doc/plan.rst gives the
  split by unit and why `LANES` stays 4.
- The margins are thin: setup +7.7 ps at SS, hold +5.3 ps at FF, and the west side's latest
  sink is 4.9 ps inside 350 ps at SS.
- The 1.2 candidate's sign-off (cand12a, `make signoff` 00:29 to 03:15 UTC on 2026-12-24,
  SIGNOFF FAIL with 27 passed) failed one check, electrical: 17 loads of one net
  (`net18202`, a BUFx2 from placement repair with 36 loads) reach 0.3399 ns at SS against
  0.32 ns. The ECO stage, which only swaps flavours, printed the violation and went on. Its
  other checks, routing included, passed (runs/release_1_2.rst).
- With the 1.2 candidate's grid, static IR drop rose to 2.53% on VDD and 2.82% on VSS
  (cand12a), from 2.13% and 2.41%, which leaves 0.18% to the 3% limit on VSS.
- Release 1.2 is not released: the two clean builds of one commit side by side, with equal
  checksums, have not run, and neither have the release bars of the candidate.
- The router's target of 22 GB is missed: the candidate peaked at 33.3 GB. About 1,008 clips
  are held at once whatever the thread count, and about 10 GB more builds up over the first
  pass. Halving the GCells kept a probe under 20 GB to mid-pass but doubled the pass time and
  left six times the violations (runs/router_memory.rst).
- The sign-off's mutants check still counts three survivors (27 of 30). The proof for the
  register ring's mutant assumes the interface's rule of one frame held behind a pending
  response, stated on two internal signals.
- The reference model does not model the head's rate of MERGEs, and a first node's replay of
  unsent blocks is not checked again at its load (runs/release_1_1.rst, Known weaknesses).
- The record compares 1.1 with 1.0 by the first build's layout comparison; the release
  database was not compared with 1.0's, whose build is no longer on the machine.

## Using the repository

The project needs the machine's tools on the path: `signoff` (the sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, Yosys with read_slang, Verilator,
Icarus Verilog, Python 3 with NumPy, and xvfb-run for the layout picture. `make model` also needs
rumur (Debian package `rumur`), which CI does not run.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: the bench, mutants and coverage, and the four-state reset check and the mutant proofs with their broken-input run side by side with the flow through placement, then early sign-off on the placed database, the floorplan and scan check with its broken-input run, and the scan shift simulation on the placed design with its broken-chain run; it ends with a line `ci: N passed, M failed` |
| `make signoff` | the whole flow to GDS, then the clock report at both corners and its broken-input run, the scan shift simulation and its broken-chain run, the hand-off views and `signoff run signoff/bingol_urc.toml`; it fails if any of them failed |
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
| `make mutant-proofs` | equivalence proofs in Yosys for the three mutants that no bench run can catch, each with a wrong mutant that must fail to prove |
| `make mutant-proofs-bad` | the proofs with every wrong mutant swapped in, which must fail |

`build/` holds every result and is never committed. Make it a link to a cache folder if you
want results to outlive the checkout. In the release run of 71fa01f (rel11h) `make signoff`
took 209 min on 8 flow threads and 12 sign-off cores: 53 min to global route, detailed routing
60.7 min at 47.05 GB, the ECO stage 50 min (its router 42.4 min at 47.8 GB), the final stage
9 min and the sign-off steps 37 min. With the grid of the 1.2 candidate, detailed routing
peaked at 33.3 GB (cand12a) and the ECO stage runs no router: a second detailed route does not
fit beside it in the machine's 48 GB.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file; rtl/models/ holds simulation models of the two macros |
| tb/ | the top-level testbench, the four-state check and the scan shift testbench |
| model/ | the reference model, the case generator, the ring coverage sweep and the Murphi models |
| tests/cases/ | testbench vectors written by model/gen_cases.py |
| tests/faults/ | planted faults that the sign-off's faults check applies to a copy |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS configuration and the project's hooks: outline, pins, macros, power grid, scan, clock trunk and balance, scan repair, post-route ECO |
| scripts/ | CI, stage stamps, the four-state check, the floorplan and scan check, the scan shift simulation, the clock report, the hand-off views, the layout picture, the comparison of two final layouts |
| signoff/ | the sign-off configuration and the locked limits; no item is pending |
| doc/ | the specification (plan.rst), interface, integration notes, review table, protocol model results and the list of releases |
| runs/ | the table of runs and a record of each run that decided something |
