# Bingol-URC

Bingol-URC is one node of an uplink combining ring for a shared-cell radio unit. It takes
partial sums of antenna-carrier samples from one ring neighbour, adds the samples of its own
radio unit that carry the same block timestamp, and sends the new partial sum to the other
neighbour. The head node's sum goes to the fronthaul. When a link breaks, the protection
controller turns the ring round and replays the node's stored samples into the reverse sums.
The block is laid out flat in ASAP7 as `bingol_urc` at 1.0625 GHz (941 ps), with ten SRAM
macros and `LANES` = 4.

![Routed layout](runs/closure_pass.png)

The block is not signed off. The closure pass (runs/closure_pass.rst) took the RTL after
freeze through a converged detailed route and a post-route ECO. Its full `signoff run` passed
the function, timing, clock, power and IR checks and failed rtl and electrical; it was stopped
in its routing check, which found wire patches lost by the ECO session. With that fixed and the
final stage rerun, DRC and LVS pass, and the routing check was still running when the session
stopped, so the run has no final verdict. The clock trunk meets its targets at FF but not at SS
(366.9 ps and 85.0 ps against 350 and 80). Every miss that sign-off reported is listed in
signoff/pending with its figure and cause.

## Targets and measured figures

Layout, timing and clock figures come from the closure pass (runs/closure_pass.rst): the flow
scripts of commit 3acdc2b on the RTL of commit cb24be3, routed to convergence and repaired by
the ECO stage, then `signoff run signoff/bingol_urc.toml -j 12 --record` (stopped in its
routing check) and `make clock-report` on that database. The ECO's swaps were then applied as
commit e550a94 does, the final stage was rerun, and `signoff run --only drc,lvs,routing` gave
the DRC and LVS rows. Every sign-off run was started by hand, not through `make signoff`.
Function figures come from the first sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup | 941 ps at SS, func and shift | met at SS, TT and FF in both modes after the ECO (ECO's extracted view: -11.2 ps before, +3.25 ps after 65 SLVT swaps) | closure_pass, `signoff` slack |
| Hold | 10 ps uncertainty, no negative slack, SS and FF | met in both modes at every corner (ECO's extracted view +1.75 ps) | closure_pass, `signoff` slack |
| Core insertion delay | at most 350 ps to every flop and SRAM clock pin, SS and FF | 366.9 ps at SS (history and replay region, behind 13 delay buffers), 251.7 ps at FF | closure_pass, `make clock-report` |
| Core skew | at most 80 ps, SS and FF | 85.0 ps at SS, 53.0 ps at FF | closure_pass, `make clock-report` |
| Gate enables | no negative slack | setup +483 ps, hold +158 ps at SS (worst gate); setup +660 ps, hold +95 ps at FF | closure_pass, `make clock-report` |
| Clock slew | 60 ps at TT | met (the register-ring synchroniser's 92.4 ps of the first pass is gone) | closure_pass, `signoff` clocks |
| SLVT share | at most 35% of cells | 6.3% (8,564 of 135,596 standard cells) | closure_pass, `make clock-report` |
| Slew, capacitance | Liberty limits | capacitance met; slew met at SS and TT, 21 pins at FF up to 0.330 ns against 0.32 | closure_pass, `signoff` electrical |
| Static IR drop | at most 3% per rail | pass | closure_pass, `signoff` ir |
| Detailed routing | no violations | router converged to 0 violations after 8 iterations (66 min, 47.0 GB); sign-off's routing check had not finished when the session stopped, and its first tiles gave 27, 16 and 2 markers (end-of-line keep-out, min width) after the ECO fix | closure_pass |
| DRC | no class beyond a stock ASAP7 block | no class beyond a stock block (on the deck's 134 sampled windows), after the ECO fix; the first finish had four new classes from wires that the ECO session had re-encoded | closure_pass, `signoff run --only drc,lvs,routing` at e550a94 |
| LVS | clean | clean (no shorts or opens traced, every shape of the database in the GDS), after the ECO fix | closure_pass, same run |
| Netlist against RTL | equal | equiv (final against synthesis) passes; rtl (final against RTL) fails: 3 registers differ, 5,066 unmatched | closure_pass, `signoff` equiv and rtl |
| Outline | fixed at RTL freeze, 284.904 x 220.320 um die | 280.584 x 216.000 um core, 53.39% from the synthesised netlist | closure_pass, runs/rtl_freeze.rst |
| Cells | about 50,000 | 131,602 after synthesis, 135,596 standard cells placed (143,151 in the first pass); doc/plan.rst splits them by unit | closure_pass |
| Hold buffers | | 7,318 (15,695 in the first pass) | closure_pass |
| Scan chains | every flop but the synchronisers, by clock domain | 12 chains, 21,742 scan flops, two hops between core regions; all shift in simulation, and a broken copy fails on its chain alone | `make scan-flush`, closure_pass |
| Ingress rate per lane | at least 990 samples per thousand valid cycles | 4000 with 4 lanes, 1000 per lane | closure_pass, bench test=workload |
| Testbench and netlists | every run passes | 12 runs (19 items) on the RTL; gatesim 24 of 24 on the synthesised and final netlists | closure_pass, `signoff` bench and gatesim |
| Coverage | 90% of lines and branches | 97.9% of lines, 97.1% of branches | closure_pass |
| Mutants | 85% over all modules, 70% in control | 27 of 30 (90%), 17 of 20 (85%) | closure_pass |
| Ring-latency coverage | every single break in a ring of eight | 26.7 ns per crossing by hand, 28.0 ns for every break of links 0 to 6 in the model | `python3 model/ring_coverage.py --workers 4`, commit 76e4608 |
| Protocol models | no error, each under five minutes | protocol.m 2,970,396 states, history_pipeline.m 398,359 states (models not changed since; the head's reverse hold is not in them) | `make model` |

## What is closed and what is open

Closed:
- The RTL changes after freeze, each asked for by a failing run: the head holds a duplicate
  replay until the working partial has merged (dup_replay, both directions), a block is marked
  sent when its stream is issued, and a replay request raised in the take cycle is kept
  (replay_pair). All twelve bench runs pass on the RTL and gatesim on both netlists.
- Detailed routing converges: no router violations after 8 iterations, where the first pass
  was stopped after two with 4,410.
- Setup and hold pass in both modes at SS, TT and FF on the routed and repaired database.
- DRC has no class beyond a stock block and LVS is clean, where the first pass had 27 markers
  and 172 shorts.
- The scan ports are buffered, the scan enable tree meets the slew limit at SS and TT, and the
  register-ring synchroniser's clock slew is met (its first stage now sits on its second).
- Hold buffers halved (15,695 to 7,318) by stitching each core chain inside one region in
  tiles of a leaf cluster and lowering the hold margin to 10 ps; clock tree cells fell from
  2,669 to about 1,000 with wider clusters.
- The SRAM clock pins are no longer the latest core sinks, and the core clock meets 350 ps and
  80 ps at FF; the gate enables have their slack reported at both corners.
- Flow stages rerun on a change of their inputs' content; CI runs its independent steps side
  by side; the ECO stage repairs on extracted parasitics.
- Coverage, mutants (27 of 30), crossings, equiv, placement, macros, grid, power, IR, corners,
  parasitics, SDC, constrained, exceptions and size pass.

Open, each with its figure and cause in signoff/pending where sign-off checks it:
- Core clock at SS: 366.9 ps and 85.0 ps against 350 and 80. The taps were balanced on
  estimated parasitics, and routing shortened the wire-bound trees by up to 19 ps but not the
  delay-buffer chains at the taps (runs/closure_pass.rst). Not a sign-off check, so it has no
  pending row; the clock report carries it.
- rtl: the final netlist differs from the RTL in 3 registers of protection_ctrl with 5,066
  registers unmatched, while equiv and gatesim pass. Cause not found.
- Electrical: 21 pins over the slew limit at FF (0.330 ns against 0.32).
- Routing: sign-off's routing check had not finished on the repaired database when the session stopped (its first tiles gave 27, 16 and 2 markers), so the run has no sign-off verdict, and runs/signoff.csv was not rewritten.
- Size: 131,602 cells after synthesis against about 50,000 planned; doc/plan.rst gives the
  split by unit and why `LANES` stays 4.
- The Murphi models do not contain the head's reverse hold, and `make model` was not rerun.
- A buffering ECO on the routed database did not route (the router counted 1.9 million
  violations), so the ECO swaps flavours only and cannot add buffers.
- The release run from a clean checkout and the v1.0 tag have not been made.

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
want results to outlive the checkout. In the closure pass the flow took about 2 h 50 min on
8 threads (detailed routing 66 min at up to 47 GB, the clock tree step 34 min), and the
sign-off had run for more than an hour on 12 cores without finishing its routing check.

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
