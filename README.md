# Bingol-URC

Bingol-URC is one node of an uplink combining ring for a shared-cell radio unit. It takes
partial sums of antenna-carrier samples from one ring neighbour, adds the samples of its own
radio unit that carry the same block timestamp, and sends the new partial sum to the other
neighbour. The head node's sum goes to the fronthaul. When a link breaks, the protection
controller turns the ring round and replays the node's stored samples into the reverse sums.
The block is laid out flat in ASAP7 as `bingol_urc` at 1.0625 GHz (941 ps), with ten SRAM
macros and `LANES` = 4.

![Routed layout of the release run of 1.1](runs/release_1_1.png)

Releases are listed with their commits in doc/releases.rst. Release 1.0 (commit 2a8f687) is
the last release whose `make signoff` ran from a clean checkout and met every target. Release 1.1
is a candidate at commit 98c9c19: its figures below come from a build that ran from a clean
checkout of a94cb15 through detailed routing, and from the ECO stage on of 98c9c19, whose flow
differs from a94cb15's only in that stage (runs/release_1_1.rst): SIGNOFF PASS, 28 checks passed, and the trunk report within 350 ps and 80 ps at SS and FF. A clean-checkout
`make signoff` of 98c9c19 has not run. The commits after 98c9c19 change only README.md, runs/
and doc/.

## Targets and measured figures

Figures come from the run of release 1.1 (runs/release_1_1.rst, run rel11g at commit 98c9c19).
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
| Detailed routing | no violations | router converged to 0 (55.9 min, 46.1 GB in run rel11f of a94cb15); the ECO router routed two nets again to 0 in 31.7 min; routing check passed (6 of 6) | `signoff` routing |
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
| Mutants | 85% over all modules, 70% in control | 27 of 30 (90%), 18 of 20 (90%) | `signoff` mutants |
| Planted faults | each caught | replay_load_stale (the M4 fix removed) caught by the bench | `signoff` faults |
| Ring-latency coverage | every single break in a ring of eight | 26.7 ns per crossing by hand, 28.0 ns for every break of links 0 to 6 in the model | `python3 model/ring_coverage.py --workers 4`, commit 76e4608 |
| Protocol models | no error, each under five minutes | protocol.m 2,638,413 states in 162 s, history_pipeline.m 398,371 states in 50 s | `make model`, commit bdb2591 |

## What is closed and what is open

Closed (runs/release_1_1.rst):
- Case M4 of doc/design_review.rst. The bench checks the order and mask of finals per carrier
  on each port in every run, and 18 new parts of the finals run put a newer block of a carrier
  against a pending final replay. On the RTL of 1.0 the part *east order history 147* fails
  with a final of mask 00; `replay_seq` now skips a slot that the ingress has taken since its
  scan, every run passes, and the fix's removal is a planted fault that the bench catches. The
  Murphi model passes late partials as the RTL does, with an assertion in place of its cancel.
- The post-route ECO stage judges its candidates in name order: three sessions on release
  1.0's routed database wrote the same 153 swaps and database, two on the first 1.1 build's the
  same 106, and the two clean builds of a94cb15 the same 55. It prints the worst slack from a
  path search, leaves the clock network alone, may slow a launching flop for hold, and routes
  again the nets that it lists, with a rule check round each.
- The trunk target, which the first build of 1.1 missed at SS (358.2 ps in west_side): with the
  region balance's 10 ps guard (a94cb15) the core's latest sink is at 345.1 ps at SS and
  250.1 ps at FF, with 53.9 ps and 56.4 ps of skew (run rel11g at 98c9c19).
- Two clean-checkout builds of a94cb15 (rel11f and rel11g) had the same databases after every
  stage and the same final database; their hand-off views had the same MD5 but for the GDS and
  the SPEF, which differ only in the dates that their writers put in.
- The sign-off of the candidate (run rel11g at 98c9c19): SIGNOFF PASS, 28 checks passed, with the
  figures above; `make signoff` there took 72 min from the ECO stage on. The clean build of
  a94cb15 (rel11f) had failed only its routing check, on one M4 marker that the ECO now routes
  again.
- Releases are listed by commit in doc/releases.rst, since tags may not reach a copy.
- CI (`bash .ci/run`, CI=true, empty HOME) on a clean clone of a94cb15: 9 passed, 0 failed in
  1481 s. The commits after it change the ECO stage, which CI does not run, and documents.

Open:
- A clean-checkout `make signoff` of 98c9c19, and so the release of 1.1. The clean build of
  a94cb15 (rel11f) ended SIGNOFF FAIL on one routing marker, M4 spacing between `_123336_` and
  VDD, where the router had counted none; 98c9c19 routes that net again in the ECO stage, and
  its figures come from the second clean build of a94cb15 moved to 98c9c19 (rel11g). The first
  rerun of rel11f for the fix, at a6a13d9, started again from synthesis (a change to
  mk/flow.mk is hashed with synthesis) and was stopped, with rel11f's results lost.
- The release bars: `signoff run --release` on rel11g's results was started at 14:37 UTC and had
  not ended at this commit.
- The hand-off manifest's MD5 of the GDS and the SPEF changes from build to build with the
  dates written into them (GDS BGNLIB and BGNSTR records, the SPEF's `*DATE` line).
- Case R1 of doc/design_review.rst is open in part (a break on link 0 still loses a final
  from 32 ns).
- Size: 130,903 cells after synthesis against about 50,000 planned; doc/plan.rst gives the
  split by unit and why `LANES` stays 4.
- The margins are thin: setup +7.7 ps at SS, hold +5.3 ps at FF, and the west side's latest sink is 4.9 ps inside 350 ps at SS.
- The reference model does not model the head's rate of MERGEs, one surviving mutant in
  `replay_seq` is reached by no run, and a first node's replay of unsent blocks is not
  checked again at its load (runs/release_1_1.rst, Known weaknesses).

## Using the repository

The project needs the machine's tools on the path: `signoff` (the sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, Yosys with read_slang, Verilator,
Icarus Verilog, Python 3 with NumPy, and xvfb-run for the layout picture. `make model` also needs
rumur (Debian package `rumur`), which CI does not run.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: the bench, mutants and coverage, and the four-state reset check side by side with the flow through placement, then early sign-off on the placed database, the floorplan and scan check with its broken-input run, and the scan shift simulation on the placed design with its broken-chain run; it ends with a line `ci: N passed, M failed` |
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

`build/` holds every result and is never committed. Make it a link to a cache folder if you
want results to outlive the checkout. In the clean build of a94cb15 (rel11f) `make signoff`
took 149 min on 8 flow threads and 12 sign-off cores, with a second build beside it for part
of the time (detailed routing 55.9 min at 46.1 GB; the process peaked at 47.2 GB). Detailed
routing, and the ECO stage's routing of listed nets, need nearly all of the machine's 48 GB:
run nothing large beside them.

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
| signoff/ | the sign-off configuration, the locked limits and the list of open items (pending) |
| doc/ | the specification (plan.rst), interface, integration notes, review table, protocol model results and the list of releases |
| runs/ | the table of runs and a record of each run that decided something |
