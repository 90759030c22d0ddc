# Bingol-URC

Bingol-URC is one node of an uplink combining ring for a shared-cell radio unit. It takes
partial sums of antenna-carrier samples from one ring neighbour, adds the samples of its own
radio unit that carry the same block timestamp, and sends the new partial sum to the other
neighbour. The head node's sum goes to the fronthaul. When a link breaks, the protection
controller turns the ring round and replays the node's stored samples into the reverse sums.
The block is laid out flat in ASAP7 as `bingol_urc` at 1.0625 GHz (941 ps), with ten SRAM
macros and `LANES` = 4.

![Routed layout of the release run](runs/release_1_0.png)

The block is signed off. The release run (runs/release_1_0.rst) is `make signoff` from a
clean checkout of commit 2a8f687 with an empty build folder: it ends SIGNOFF PASS with 27
checks passed, and `make clock-report` from its routed database meets 350 ps and 80 ps in
every core group at SS and FF. `signoff run --release` on the same results ends SIGNOFF PASS (28 passed).
Commit 2a8f687 is tagged v1.0. The commits after it change README.md, runs/ and doc/, and
add the commit line to the hand-off manifest (scripts/handoff_manifest.tcl, mk/handoff.mk).

## Targets and measured figures

Figures come from the release run, commit 2a8f687 (v1.0), 161 min from an empty build
folder. The closing run (runs/closing_run.rst, commit 60f5d1d, the same RTL, constraints and
flow) gave the same sign-off figures.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock, setup | 941 ps at SS, func and shift | +3.4 ps at SS, +142.2 ps at TT, +180.8 ps at FF (func) | `signoff` slack |
| Hold | 10 ps uncertainty, no negative slack, SS and FF | +18.8 ps at SS, +11.2 ps at TT, +2.6 ps at FF, both modes | `signoff` slack |
| Core insertion delay | at most 350 ps to every flop and SRAM clock pin, SS and FF | 338.0 ps at SS, 245.5 ps at FF | `make clock-report` |
| Core skew | at most 80 ps, SS and FF | 51.8 ps at SS, 50.7 ps at FF | `make clock-report` |
| Gate enables | no negative slack | setup +526.8 ps, hold +159.3 ps at SS; setup +684.3 ps, hold +95.7 ps at FF (worst gate) | `make clock-report` |
| Clock slew | 60 ps at TT | 51.35 ps at `u_align_w.entry_arrival[133]/CLK` | `signoff` clocks |
| SLVT share | at most 35% of cells | 6.1% (8,397 of 138,182 standard cells) | `make clock-report` |
| Slew, capacitance | Liberty limits | met at every corner; worst slew 0.3008 ns at FF against 0.32 ns | `signoff` electrical |
| Static IR drop | at most 3% per rail | 2.22% on VDD (15.6 mV), 2.21% on VSS (15.5 mV) | `signoff` ir |
| Power | | 112.8 mW at TT on the workload, 63.2 mW of it in the SRAMs' typical views (an estimate) | `signoff` power |
| Detailed routing | no violations | router converged to 0 (63 min, 46.6 GB); routing check passed | `signoff` routing |
| DRC | no class beyond a stock ASAP7 block | none beyond stock | `signoff` drc |
| LVS | clean | clean | `signoff` lvs |
| Netlist against RTL | equal | rtl and equiv pass | `signoff` rtl, equiv |
| Outline | fixed at RTL freeze, 284.904 x 220.320 um die | 280.584 x 216.000 um core, 55.6% utilisation with taps and macros | `signoff` placement |
| Cells | about 50,000 | 131,850 after synthesis, 138,182 standard cells placed; doc/plan.rst splits them by unit | `signoff` size, placement |
| Hold buffers | | 8,035 (the same in the closing run; 8,253 in the second release run, 15,695 in the first pass) | flow logs |
| Scan chains | every flop but the synchronisers, by clock domain | 12 chains; all shift in simulation on the final database, and a broken copy fails on its chain alone | `make scan-flush`, `make scan-flush-bad` |
| Ingress rate per lane | at least 990 samples per thousand valid cycles | 1000 per lane, 4000 with 4 lanes | `signoff` bench, test=workload |
| Testbench and netlists | every run passes | 12 runs (19 items) on the RTL; gatesim 24 of 24 on the synthesised and final netlists | `signoff` bench, gatesim |
| Coverage | 90% of lines and branches | 97.9% of lines, 97.1% of branches | `signoff` coverage |
| Mutants | 85% over all modules, 70% in control | 27 of 30 (90%), 17 of 20 (85%) | `signoff` mutants |
| Ring-latency coverage | every single break in a ring of eight | 26.7 ns per crossing by hand, 28.0 ns for every break of links 0 to 6 in the model | `python3 model/ring_coverage.py --workers 4`, commit 76e4608 |
| Protocol models | no error, each under five minutes | protocol.m 3,076,462 states in 188 s, history_pipeline.m 398,371 states in 50 s, with the head's reverse hold and the replay request handshake | `make model`, commit 15b0292 |

## What is closed and what is open

Closed (release run, commit 2a8f687, v1.0):
- `make signoff` from a clean checkout with an empty build folder ends SIGNOFF PASS: setup
  and hold in both modes at SS, TT and FF, clock slew, data slew and capacitance, routing,
  DRC, LVS, IR drop, power, the netlists against the RTL, gate-level simulation and every
  other check that applies; `signoff run --release` ends SIGNOFF PASS too.
- The core clock meets 350 ps and 80 ps in every group at SS and FF (`make clock-report`).
- Detailed routing converges with no router violations. The ECO stage repairs setup, hold and
  slew margin on extracted parasitics by flavour swaps.
- Nets of more than 48 loads are split before placement repair; the synchroniser pairs sit
  beside a flop of their clock; flops that the tree builder leaves above the leaves get a leaf
  buffer; the balance never delays a region past the slowest one.
- Every stage reruns only when the content of its inputs changes.
- The RTL changes after freeze, the bench runs that asked for them, and the Murphi models
  with the same changes.
- The trunk report, the hand-off views (9 views with a manifest) and the integration notes.
- CI (`bash .ci/run`, CI=true, empty HOME) on a clean clone of 0837cb1: 9 passed, 0 failed
  in 1710 s.

Open:
- Case R1 of doc/design_review.rst is open in part (a break on link 0 still loses a final from
  32 ns), and case M4 is fixed in the Murphi model but not in the RTL.
- Size: 131,850 cells after synthesis against about 50,000 planned; doc/plan.rst gives the
  split by unit and why `LANES` stays 4.
- The hold slack at FF is +2.6 ps and the setup slack at SS +3.4 ps: the margins are thin.
- The hand-off manifest of v1.0 lists each view's checksum but not the commit; the script
  writes the commit since 2361e0a, and the release run's views were listed again with it
  (runs/release_1_0.rst).
- The ECO stage's own report after its swaps is not reliable: `report_worst_slack` read
  -719.75 ps of setup in the release run, where `report_checks` in such a state, a fresh
  session with the same swaps and the sign-off all read +3.4 ps (runs/release_1_0.rst). Its
  hold passes swapped 23, 24 and 25 cells in three sessions on the same routed database.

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
want results to outlive the checkout. In the release run `make signoff` took 161 min from a
clean checkout on 8 flow threads and 12 sign-off cores (detailed routing 63 min at up to
46.6 GB, the clock tree step 22 min, the sign-off steps 33 min). Detailed routing needs
nearly all of the machine's 48 GB: run nothing large beside it.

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
| signoff/ | the sign-off configuration and the locked limits |
| doc/ | the specification (plan.rst), interface, integration notes, review table and protocol model results |
| runs/ | the table of runs and a record of each run that decided something |
