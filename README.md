# Bingol-URC

Bingol-URC is one node of an uplink combining ring for a shared-cell radio unit. It takes
partial sums of antenna-carrier samples from one ring neighbour, adds the samples of its own
radio unit that carry the same block timestamp, and sends the new partial sum to the other
neighbour. The head node's sum goes to the fronthaul. When a link breaks, the protection
controller turns the ring round and replays the node's stored samples into the reverse sums.
The block is laid out flat in ASAP7 as `bingol_urc` at 1.0625 GHz (941 ps), with ten SRAM
macros and `LANES` = 4.

![Placed layout with placement density](runs/place.png)

The design is synthesised and placed on its floorplan, and it is not signed off. The clock
tree, routing, GDS, the power and IR-drop analysis and the whole `signoff run` have not been
run yet.

## Targets and measured figures

Every figure comes from commit caef6a9, whose RTL, constraints and flow are unchanged in the
commits after it. Placement figures are from run trial_place (runs/trial_place.rst), the flow
part of a clean-clone CI run that ended `ci: 7 passed, 0 failed`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 941 ps; at placement within about 5% (WNS no worse than -47 ps) | WNS -26.6 ps, TNS -0.27 ns, 31 endpoints, ideal clocks | trial_place |
| Hold | 10 ps uncertainty, no negative slack at FF | -12.0 ps before the clock tree and any hold repair | trial_place |
| Setup uncertainty, OCV | 3% of each period; 5% derate, 10% on the SRAMs | set in constraints/func.sdc and shift.sdc; the sdc check of `signoff run --early` passes | trial_place |
| Port budgets | ring 1.15 ns, DFE 612 ps, register ring 5 ns | set from the mean clock arrival; the early sdc and constrained checks pass | trial_place |
| Core insertion delay and skew | at most 350 ps and 80 ps, SS and FF | not measured: no clock tree yet | |
| Outline | about 1.3:1 at 53% utilisation | 280.58 x 216.00 um core, aspect 1.299, 52.8% | trial_place |
| Routing layers | M1 to M7 | M1 to M7 in the flow settings, held by `make check-floorplan` | trial_place |
| SLVT share | at most 35% of cells | 4.9% of placed cells | trial_place |
| Static IR drop | at most 3% per rail | not run | |
| Cells | about 50,000 | 129,539 after synthesis, 125,094 placed | trial_place |
| Ingress rate per lane | at least 990 samples per thousand valid cycles | 4000 with 4 lanes, 1000 per lane | bench, test=workload |
| First replayed sample after a break | at most 8 core cycles | RTL assertion holds in all 12 bench runs; 6 cycles in the pipeline model | bench, test=replay; `make model` |
| Coverage | 90% of lines and branches | 97.8% of lines, 97.1% of branches | `signoff run --only coverage` |
| Mutants | 26 of 30 over all modules, 14 of 20 in control | 25 of 30 (open), 17 of 20 | `signoff run --only mutants` |
| Ring-latency coverage | every single break in a ring of eight | hand derivation 29.2 ns per crossing; the model covers links 2 to 6 to 21 ns and loses a final on links 0, 1 and 7 (open) | `python3 model/ring_coverage.py --workers 4` |
| Protocol models | no error, each under five minutes | protocol.m 2,970,396 states, history_pipeline.m 398,359 states, no error | `make model` |

`LANES` is 4. The first full synthesis gave 154,776 cells, and the count is set by the four
256-bit clock-crossing FIFOs, the history and the two aligners, while the lane count scales only
the combiners and the ingress. Three lanes would have saved a few percent and added a gearbox, so
the count of run first_full_place decided to keep four (see the specification, *Size and lane
count*).

## What is closed and what is open

Closed:
- The RTL of every unit in the plan, with all ten macros at their sizes, lints and passes all
  twelve testbench runs, and the workload meets the throughput goal.
- The four-state reset check (`make xcheck`) finds no unknown control output after reset, only
  idle packets on the reverse link, and fails as it should on a run without a reset.
- The Murphi models of the messages and of the history pipeline run without error, and their
  findings are in the specification and the testbench.
- Constraints for func and shift, the flow through placement with its own floorplan, macro and
  pin placement, power grid and scan hooks, and the floorplan and scan check with its
  broken-input run. Placed WNS at SS is inside the 47 ps allowed at this stage.

Open:
- Mutants: the all-modules draw catches 25 of 30 against 26. The survivors and their reasons are
  listed in signoff/pending.
- Ring-latency coverage: a break on link 0 or 1 loses one final at any latency through a duplicate
  replay, the head's output link loses finals without final replay in the model, and the replay
  window is a few ns short for links 2 to 6 above 21 ns.
- Size: 129,539 cells against the planned 50,000.
- Not built yet: the planned clock trunk (a stock tree on an earlier placement gave 615 ps of
  insertion delay and 440 ps of skew), hold repair including the shift mode, routing, GDS,
  hand-off views, power, IR drop, the trunk report and `make signoff`. The flow SDC leaves
  `scan_en` free in func, which sets false core-to-ring-clock paths into the scan enables after
  the clock tree.
- The RTL is not frozen.

## Using the repository

The project needs the machine's tools on the path: `signoff` (the sign-off command),
OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, Yosys with read_slang, Verilator,
Icarus Verilog, Python 3 with NumPy, and xvfb-run for the layout picture. `make model` also needs
rumur (Debian package `rumur`), which CI does not run.

| Command | What it does |
|---|---|
| `make ci` | the test command of CI: lock, design and bench, then mutants and coverage through `signoff`, the four-state reset check, the flow through placement, early sign-off on the placed database, and the floorplan and scan check with its broken-input run; it ends with a line `ci: N passed, M failed` |
| `make bench` | `signoff run signoff/bingol_urc.toml --only lock,design,bench` |
| `make place` | synthesis, floorplan and placement in build/flow |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make picture` | the placement picture (`DENSITY=1` adds the density map) |
| `make model` | the two Murphi models |
| `make cases` | regenerates tests/cases from the reference model |
| `make xcheck` | the four-state reset check in Icarus, and its run without a reset, which must fail |

`build/` holds every result and is never committed. Make it a link to a cache folder if you
want results to outlive the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the RTL, one module per file; rtl/models/ holds simulation models of the two macros |
| tb/ | the top-level testbench and the four-state check |
| model/ | the reference model, the case generator, the ring coverage sweep and the Murphi models |
| tests/cases/ | testbench vectors written by model/gen_cases.py |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS configuration and the project's hooks |
| scripts/ | CI, the four-state check, the floorplan and scan check, the layout picture |
| signoff/ | the sign-off configuration, the locked limits and the open items |
| doc/ | the specification (plan.rst), interface, integration notes, review table and protocol model results |
| runs/ | the table of runs and a record of each run that decided something |
