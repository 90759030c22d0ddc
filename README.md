# Bingol-URC

Bingol-URC is one node of an uplink combining ring for a shared-cell radio unit. It takes
partial sums of antenna-carrier samples from one ring neighbour, adds the samples of its own
radio unit that carry the same block timestamp, and sends the new partial sum to the other
neighbour. The head node's sum goes to the fronthaul. When a link breaks, the protection
controller turns the ring round and replays the node's stored samples into the reverse sums.
The block is laid out flat in ASAP7 as `bingol_urc` at 1.0625 GHz (941 ps), with ten SRAM
macros and `LANES` = 4.

![Routed layout](runs/first_full_pass.png)

The design has been through one full pass from RTL to GDS, and `make signoff` has reached a
verdict on it. It is not signed off: the verdict is SIGNOFF FAIL, with 20 checks passing and gatesim, routing, drc, lvs, slack, clocks and electrical failing. gatesim failed on a testbench fault (it judged the transmit and register-ring outputs before the reset had acted); with the testbench fixed, `signoff run --only bench,gatesim` passes all 24 items on the same netlists. Every other miss is listed in signoff/pending. The RTL is frozen at commit caef6a9 (see
runs/rtl_freeze.rst).

## Targets and measured figures

Layout and sign-off figures come from run first_full_pass (runs/first_full_pass.rst), which
built commit 237cc11 in stages (synthesis and placement at 3ef1c7d, later stages as their scripts were committed; no stage's inputs changed after it ran, save the balance script's net names, which a step after final now renames) from an empty build folder. Function figures come from the runs named
in the last column on the same RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 941 ps | func: -14.4 ps at SS (22 endpoints into the history SRAM write data, TNS -0.114 ns), +151.9 ps at FF | first_full_pass |
| Hold at FF | 10 ps uncertainty, no negative slack | +3.3 ps at FF in both modes; -6.0 ps at SS on the `scan_in[0]` port path | first_full_pass |
| Scan shift | 100 MHz on every clock pin | setup +5.89 ns at SS; every chain shifts in simulation | first_full_pass |
| Core insertion delay | at most 350 ps to every flop and SRAM clock pin, SS and FF | 362.1 ps at SS (the ungated history SRAMs, 12.1 ps over), 268.7 ps at FF | first_full_pass, `make clock-report` |
| Core skew | at most 80 ps, SS and FF | 64.0 ps at SS, 60.7 ps at FF | first_full_pass, `make clock-report` |
| SLVT share | at most 35% of cells | 5.9% (8,418 of 143,151 standard cells) | first_full_pass, `make clock-report` |
| Static IR drop | at most 3% per rail, 4 mW per 256x128 and 3 mW per 64x256 macro | 2.70% (18.9 mV), grid fed at its M7 block pins | first_full_pass |
| Power, workload | | 118.0 mW at TT on the workload (63.2 mW in the macros, 21.1 mW in the clock) | first_full_pass |
| Routing layers | M1 to M7 | signals on M2 to M7, 955 mm; 3,461 router violations and 172 LVS shorts left (detailed routing stopped after two iterations) | first_full_pass |
| Outline | about 1.3:1 at 53% utilisation | 280.58 x 216.00 um core, aspect 1.299, 52.95% from the frozen netlist | first_full_pass, runs/rtl_freeze.rst |
| Cells | about 50,000 | 129,539 after synthesis, 143,151 placed in the final layout | first_full_pass |
| Scan chains | every flop but the synchronisers, by clock domain | 12 chains, 21,596 scan flops; all shift in simulation | `make scan-flush`, first_full_pass |
| Ingress rate per lane | at least 990 samples per thousand valid cycles | 4000 with 4 lanes, 1000 per lane | bench, test=workload |
| First replayed sample after a break | at most 8 core cycles | RTL assertion holds in all 12 bench runs; 6 cycles in the pipeline model | bench, test=replay; `make model` |
| Coverage | 90% of lines and branches | 97.8% of lines, 97.1% of branches | first_full_pass |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 26 of 30, 17 of 20 | first_full_pass |
| Ring-latency coverage | every single break in a ring of eight | hand derivation 29.2 ns per crossing; the model covers links 2 to 6 to 21 ns and loses a final on links 0, 1 and 7 (open) | `python3 model/ring_coverage.py --workers 4` |
| Protocol models | no error, each under five minutes | protocol.m 2,970,396 states, history_pipeline.m 398,359 states, no error | `make model` |

## What is closed and what is open

Closed:
- The RTL of every unit in the plan, with all ten macros at their sizes, lints and passes all
  twelve testbench runs, and the workload meets the throughput goal. The RTL is frozen.
- Function checks of the sign-off: design, bench, coverage and mutants pass, gatesim passes on
  the synthesised and the final netlist after the testbench fix, and so do equiv
  (final netlist against synthesis), rtl (final netlist against the RTL), structure, crossings
  and size.
- The flow from RTL to GDS: floorplan, macros, pins and power grid from the project's hooks,
  scan flops and twelve chains, the planned clock trunk with four regional gates and an
  ungated tap, trees below each tap and in the other four domains, SRAM clocks hung on their
  regions' trees, region balancing, the scan enable tree, functional and shift hold repair,
  routing on M2 to M7, fill and GDS. Placement, macros, grid, corners and IR drop pass.
- Clock tree after routing: core skew 64.0 ps at SS and 60.7 ps at FF (target 80), core
  insertion delay 268.7 ps at FF, SLVT 5.9% of cells.
- Scan shift simulation: all twelve chains of the final layout shift a pattern back after
  exactly their length, and a copy with two scan inputs swapped fails on that chain alone.
- Hand-off views: GDS, LEF, two netlists, SPEF, Liberty per corner and SDC of both modes.
- CI runs coverage and mutants, and the scan shift simulation of the placed design.

Open, each with its figure in signoff/pending:
- Detailed routing is unfinished: it was stopped after two iterations, which leaves 3,461
  violations in the router's checker, 172 shorts in LVS and 27 markers of the kit's DRC deck.
- Setup at SS misses by 14.4 ps on 22 endpoints into the history SRAM write data, and hold at
  SS by 6.0 ps on the `scan_in[0]` port path. Timing repair last ran at global route.
- Electrical: the `scan_en` tree breaks the slew limit at 1,008 pins (0.40 ns against 0.32),
  and eight scan ports have no buffer. One reg_clk flop's clock pin has 92 ps of slew at TT.
- Core insertion delay at SS is 362.1 ps against 350, set by the four history SRAMs.
- Size: 129,539 cells after synthesis and 143,151 placed, against about 50,000 planned. The size
  check passes against its ceiling.
- Ring-latency coverage: a break on link 0 or 1 loses one final at any latency through a
  duplicate replay, the head's output link loses finals without final replay in the model, and
  the replay window is a few ns short for links 2 to 6 above 21 ns.
- A reading of replay_seq suggests that a second protection request in the cycle after a take
  waits one cycle and may then be lost if the controller clears it. It is neither simulated nor
  tested.
- The flow's stage targets follow the files of ORFS, not the project's hook scripts, so a
  changed hook reruns nothing by itself.

## Using the repository

The project needs the machine's tools on the path: `signoff` (the sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, Yosys with read_slang, Verilator,
Icarus Verilog, Python 3 with NumPy, and xvfb-run for the layout picture. `make model` also needs
rumur (Debian package `rumur`), which CI does not run.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: lock, design and bench, then mutants and coverage through `signoff`, the four-state reset check, the flow through placement, early sign-off on the placed database, the floorplan and scan check with its broken-input run, and the scan shift simulation on the placed design with its broken-chain run; it ends with a line `ci: N passed, M failed` |
| `make signoff` | the whole flow to GDS, then the clock report at both corners, the scan shift simulation and its broken-chain run, the hand-off views and `signoff run signoff/bingol_urc.toml`; it fails if any of them failed |
| `make bench` | `signoff run signoff/bingol_urc.toml --only lock,design,bench` |
| `make place`, `make cts`, `make route`, `make final` | the flow up to each stage in build/flow |
| `make clock-report` | insertion delay and skew of every region and clock, and the SLVT share, at SS and FF from the routed database |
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
want results to outlive the checkout. A whole `make signoff` from an empty build folder takes
about 3.5 hours (2 h 20 min of flow, 69.8 min of it in detailed routing at up to 46 GB, then 35 minutes of sign-off on 12 cores) on 8 threads.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file; rtl/models/ holds simulation models of the two macros |
| tb/ | the top-level testbench, the four-state check and the scan shift testbench |
| model/ | the reference model, the case generator, the ring coverage sweep and the Murphi models |
| tests/cases/ | testbench vectors written by model/gen_cases.py |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS configuration and the project's hooks: outline, pins, macros, power grid, scan, clock trunk and balance, scan repair |
| scripts/ | CI, the four-state check, the floorplan and scan check, the scan shift simulation, the clock report, the hand-off views, the layout picture |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | the specification (plan.rst), interface, integration notes, review table and protocol model results |
| runs/ | the table of runs and a record of each run that decided something |
