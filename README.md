# Bingol-URC

Bingol-URC is one node of an uplink combining ring for a shared-cell radio unit. It takes
partial sums of antenna-carrier samples from one ring neighbour, adds the samples of its own
radio unit that carry the same block timestamp, and sends the new partial sum to the other
neighbour. The head node's sum goes to the fronthaul. When a link breaks, the protection
controller turns the ring round and replays the node's stored samples into the reverse sums.
The block is laid out flat in ASAP7 as `bingol_urc` at 1.0625 GHz (941 ps), with ten SRAM
macros and `LANES` = 4.

![Routed layout of the release run](runs/release_run.png)

The block is not signed off. The release run (runs/release_run.rst), `make signoff` from a
clean checkout, ends SIGNOFF OPEN: every check passes except two, and what they miss is listed
in signoff/pending. The data slew limit of 0.32 ns is broken on ten placement-repair nets (87
pins at FF, worst 0.377 ns), and the `reg_clk` clock slew limit of 60 ps at TT on one
synchroniser leaf (100.55 ps). Both need a change of placement and a new route. The clock
trunk meets 350 ps and 80 ps in every core group at SS and FF.

## Targets and measured figures

Figures come from the release run. Its first part was `make signoff` from a clean clone of
commit 80d5395 with an empty build folder (176 min). Its second part, after the ECO stage had
gained hold repair, was `make signoff` in the same clone at commit 593e6ac: the content stamps
found synthesis through routing unchanged, so the ECO, the final stage and every sign-off step
ran again. The sign-off and clock figures below are the second part's, the flow figures the
first part's.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock, setup | 941 ps at SS, func and shift | +3.0 ps at SS, +139.3 ps at TT, +180.9 ps at FF (func) | `signoff` slack |
| Hold | 10 ps uncertainty, no negative slack, SS and FF | +24.0 ps at SS, +13.6 ps at TT, +3.9 ps at FF, both modes (first part: -4.2 ps at FF on two SRAM write-data pins, repaired by the ECO's flavour swaps) | `signoff` slack |
| Core insertion delay | at most 350 ps to every flop and SRAM clock pin, SS and FF | 329.0 ps at SS, 237.2 ps at FF | `make clock-report` |
| Core skew | at most 80 ps, SS and FF | 46.3 ps at SS, 43.2 ps at FF | `make clock-report` |
| Gate enables | no negative slack | setup +529.9 ps, hold +158.6 ps at SS (worst gate); setup +677.6 ps, hold +94.5 ps at FF | `make clock-report` |
| Clock slew | 60 ps at TT | 100.55 ps at `u_reg_ring.u_sync.stage1_reg[2]/CLK`, 3 of 21,747 pins over (open) | `signoff` clocks |
| SLVT share | at most 35% of cells | 6.1% (8,354 of 137,032 standard cells) | `make clock-report` |
| Slew, capacitance | Liberty limits | capacitance met; slew over 0.32 ns at 16, 32 and 87 pins at SS, TT and FF, worst 0.377 ns (open) | `signoff` electrical |
| Static IR drop | at most 3% per rail | 2.43% on VDD (17.0 mV), 2.32% on VSS | `signoff` ir |
| Power | | 112.6 mW at TT on the workload, 63.2 mW of it in the SRAMs' typical views (an estimate) | `signoff` power |
| Detailed routing | no violations | router converged to 0 after 8 iterations (72 min, 46.8 GB); routing check passed | `signoff` routing |
| DRC | no class beyond a stock ASAP7 block | none beyond stock | `signoff` drc |
| LVS | clean | clean | `signoff` lvs |
| Netlist against RTL | equal | rtl and equiv pass | `signoff` rtl, equiv |
| Outline | fixed at RTL freeze, 284.904 x 220.320 um die | 280.584 x 216.000 um core, 55.4% utilisation with taps and macros | `signoff` placement |
| Cells | about 50,000 | 131,850 after synthesis, 137,032 standard cells placed; doc/plan.rst splits them by unit | `signoff` size, placement |
| Hold buffers | | 7,728 (7,318 in the closure pass, 15,695 in the first pass) | flow logs |
| Scan chains | every flop but the synchronisers, by clock domain | 12 chains; all shift in simulation on the final database, and a broken copy fails on its chain alone | `make scan-flush`, `make scan-flush-bad` |
| Ingress rate per lane | at least 990 samples per thousand valid cycles | 1000 per lane, 4000 with 4 lanes | `signoff` bench, test=workload |
| Testbench and netlists | every run passes | 12 runs (19 items) on the RTL; gatesim 24 of 24 on the synthesised and final netlists | `signoff` bench, gatesim |
| Coverage | 90% of lines and branches | 97.9% of lines, 97.1% of branches | `signoff` coverage |
| Mutants | 85% over all modules, 70% in control | 27 of 30 (90%), 17 of 20 (85%) | `signoff` mutants |
| Ring-latency coverage | every single break in a ring of eight | 26.7 ns per crossing by hand, 28.0 ns for every break of links 0 to 6 in the model | `python3 model/ring_coverage.py --workers 4`, commit 76e4608 |
| Protocol models | no error, each under five minutes | protocol.m 3,076,462 states in 188 s, history_pipeline.m 398,371 states in 50 s, with the head's reverse hold and the replay request handshake | `make model`, commit 15b0292 |

## What is closed and what is open

Closed:
- `make signoff` runs from a clean checkout to a verdict in about three hours on 8 flow
  threads, and every stage reruns only when the content of its inputs changes.
- Detailed routing converges with no router violations, and the routing, DRC and LVS checks
  pass.
- Setup and hold pass in both modes at SS, TT and FF. The ECO stage repairs setup and hold on
  extracted parasitics by flavour swaps.
- The final netlist matches the RTL. Synthesis keeps the state registers' encoding
  (`-nofsm`); with the FSM pass the rtl check had left 3 registers different.
- The core clock meets 350 ps and 80 ps in every group at SS and FF, after the third attempt:
  the regions are balanced on their latency as predicted after routing, from the shrink
  measured per region in the closure pass.
- The RTL changes after freeze, the bench runs that asked for them, and the Murphi models
  with the same changes.
- The trunk report, the hand-off views (9 views with a manifest) and the integration notes.

Open, each in signoff/pending with its figure and cause:
- Slew at 16, 32 and 87 pins at SS, TT and FF, worst 0.377 ns against 0.32 ns, on ten nets
  from placement repair (the worst a `BUFx24` driving 91 loads over 29 by 18 um). Global-route
  repair with a 10% margin passed them, and routing on M2 and M3 made them up to 30% slower.
  The ECO stage cannot add buffers: on a scratch copy the router then took the whole block
  through track assignment again, a full route.
- Clock slew at TT of 100.55 ps against 60 ps at the `reg_clk` synchroniser of bit 2, whose
  two stages were placed at the top edge, 57 um from the other sinks of their leaf.
- Size: 131,850 cells after synthesis against about 50,000 planned; doc/plan.rst gives the
  split by unit and why `LANES` stays 4.
- Release: `signoff run --release` on the release run ends SIGNOFF FAIL (26 checks passed,
  clocks and electrical failed, since the release bars admit no open item), so v1.0 is not
  tagged.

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
want results to outlive the checkout. In the release run `make signoff` took 176 min from a
clean checkout on 8 flow threads and 12 sign-off cores (detailed routing 72 min at up to
46.8 GB, the clock tree step 23 min, the sign-off steps about 50 min).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file; rtl/models/ holds simulation models of the two macros |
| tb/ | the top-level testbench, the four-state check and the scan shift testbench |
| model/ | the reference model, the case generator, the ring coverage sweep and the Murphi models |
| tests/cases/ | testbench vectors written by model/gen_cases.py |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS configuration and the project's hooks: outline, pins, macros, power grid, scan, clock trunk and balance, scan repair, post-route ECO |
| scripts/ | CI, stage stamps, the four-state check, the floorplan and scan check, the scan shift simulation, the clock report, the hand-off views, the layout picture |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | the specification (plan.rst), interface, integration notes, review table and protocol model results |
| runs/ | the table of runs and a record of each run that decided something |
