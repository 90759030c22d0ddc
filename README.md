# Bingol-URC

Bingol-URC is one node of an uplink combining ring for a shared-cell radio unit. It takes
partial sums of antenna-carrier samples from one ring neighbour, adds the samples of its own
radio unit that carry the same block timestamp, and sends the new partial sum to the other
neighbour. The head node's sum goes to the fronthaul. When a link breaks, the protection
controller turns the ring round and replays the node's stored samples into the reverse sums.
The block is laid out flat in ASAP7 as `bingol_urc` at 1.0625 GHz (941 ps), with ten SRAM
macros and `LANES` = 4.

![Routed layout of run rel20b, commit b90795b](runs/release_1_6.png)

Releases are listed with their commits in doc/releases.rst. The figures below are those of run
rel20b: `make signoff` from a clean clone of commit b90795b with an empty build folder
(runs/release_1_6.rst) ended SIGNOFF PASS with 29 checks passed, the lock included, and its
clock report met 350 ps and 80 ps in every group at SS and FF, and `signoff run --release` on
its results ended SIGNOFF PASS with 30 checks passed (the record included), so b90795b is
release 1.6. It holds the repairs of the ring protocol, the ports and the shift constraints,
the head's final scheduling with FINAL_WAIT at 1960 cycles, the MERGE that sends the final on
the final port from either direction, and the head's mends after release 1.5: 64caeda (a cross
MERGE's final waits only for a running final issued past FINAL_WAIT) and 679b8a3 (no MERGE of a
block starts under its issued final). Main's constraints are those of b90795b; its RTL and flow
have changed since, as the next paragraph says.

Main's RTL has changed since release 1.6 and is not signed off. From c78b284 on it holds the
head's final-rate mends (the early send of a burst's finals and the combiners' two stream
slots, runs/repair_cases_rate.rst), from d8f947e the register stages that shorten the paths
they lengthened (runs/two_slot_place.rst), and from d2b390a the mend of review finding C1. Their
latest layout, run rel24a (`make signoff` from a clean clone of 222be94 with an empty build
folder, runs/layout_222be94.rst), ended SIGNOFF FAIL with 28 checks passed and one failed,
`clocks` (7 clock pins over 60 ps of slew at TT, the worst 101.5 ps), met setup (+6.4 ps at SS)
and hold (+5.0 ps at FF), and met the clock report (344.8 ps and 71.4 ps at
SS, 251.3 ps and 65.0 ps at FF). Its release run was not made, and the two-slot change is not
released while review finding C2 is open. The table below therefore gives release 1.6's layout
figures, and the rows of main name their run.

From 2f5da72 on, main's RTL also sends a burst's finals early enough for a link at the MAC
limit, and a MERGE sends its block's final whatever its mask once that final is due or sent
early (runs/head_burst_cases.rst). That RTL passes the bench (12 runs, 19 items) and coverage
(98.97% of lines, 98.31% of branches), misses the mutation figure (24 of 30), and has not been
laid out. Both misses are listed in signoff/pending, and its placement in CI (run ci1) read -102.7 ps at SS with ideal
clocks, against -135.4 ps for the RTL of rel24a.

![Routed layout of run rel24a, commit 222be94](runs/layout_222be94.png)

Release 1.5 is commit dc37f59 (runs/layout_dc37f59.rst), release 1.2 commit b91a7dc
(runs/release_1_2.rst), release 1.1 commit 71fa01f and release 1.0 commit 2a8f687. Release 1.3
was signed off at commit 0efab11 (run rel14c, not a clean build from an empty folder) but not
released, and release 1.4, its metal-only fix of the backlog repeat, was not built; that fix is
in the RTL since.

eco/ holds the metal-only ECO of release 1.4 on release 1.3's final database. The layout of the
repaired RTL does not need it, so it is outside the build and CI. It runs at commit d9f189a, where
`make eco-metal` follows the base's sign-off.

## Targets and measured figures

Figures come from run rel20b at commit b90795b (runs/release_1_6.rst, runs/signoff.csv,
runs/clock_report.rst), unless a row names another run. Release 1.5's figures are in
runs/layout_dc37f59.rst and release 1.2's in runs/release_1_2.rst.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Core clock, setup | 941 ps at SS, func and shift | +3.4 ps at SS, +131.6 ps at TT, +176.1 ps at FF (func); shift +4.96 ns at SS | `signoff` slack |
| Hold | 10 ps uncertainty, no negative slack, SS and FF | +17.9 ps at SS, +11.1 ps at TT, +6.1 ps at FF, both modes | `signoff` slack |
| Core insertion delay | at most 350 ps to every flop and SRAM clock pin, SS and FF | 336.7 ps at SS, 244.6 ps at FF | `make clock-report` |
| Core skew | at most 80 ps, SS and FF | 76.8 ps at SS, 64.0 ps at FF | `make clock-report` |
| Gate enables | no negative slack | setup +419.7 ps, hold +216.1 ps at SS; setup +619.4 ps, hold +131.0 ps at FF (worst gate) | `make clock-report` |
| Clock slew | 60 ps at TT | 51.9 ps at `u_reg_file.final_wait[18]$_SDFFE_PP0P_/CLK`; leaves wider than 70 um were split at the tree stage (45 um on main since 3b64c81); rel23a read 125.3 ps on one spare flop hung from a branch net, and from 222be94 every flop on a clock net above the leaves gets a leaf buffer (rel24a: 101.5 ps at `u_history.g_wb[0].head_data[97]$_DFFE_PP_/CLK` on a leaf part of the splitting, 7 pins over, from the part's routed wire; the route was not read) | `signoff` clocks |
| SLVT share | at most 35% of cells | 6.4% (9,616 of 150,175 standard cells) | `make clock-report` |
| Slew, capacitance | Liberty limits | met at every corner; worst slew 0.2652 ns at SS against 0.32 ns, capacitance 13.0 fF at FF against 23.04 fF; the ECO stage stops on a pin over either | `signoff` electrical |
| Static IR drop | at most 3% per rail | 1.69% on VDD (11.8 mV), 1.82% on VSS (12.7 mV), both at `u_align_e.u_bank1.u_sram` | `signoff` ir |
| Power | | 114.6 mW at TT on the workload, 63.2 mW of it in the SRAMs' typical views (an estimate) and 15.9 mW in the clock trees | `signoff` power |
| Detailed routing | no violations | router converged to 0 in 64.9 min at a peak of 36.6 GB; the ECO stage routes nothing; routing check passed (6 of 6); target of 22 GB missed (runs/router_memory.rst) | `signoff` routing |
| DRC | no class beyond a stock ASAP7 block | none beyond stock | `signoff` drc |
| LVS | clean | clean | `signoff` lvs |
| Netlist against RTL | equal | rtl and equiv pass | `signoff` rtl, equiv |
| Outline | fixed at RTL freeze, 284.904 x 220.320 um die | 280.584 x 216.000 um core, 58.0% utilisation | `signoff` placement |
| Cells | about 50,000 | 140,974 after synthesis, 150,175 standard cells placed; doc/plan.rst splits them by unit | `signoff` size, placement |
| Hold buffers | | 6,760 at the clock-tree stage, 366 in the scan repair and 429 at global route | flow logs |
| Scan chains | every flop but the synchronisers, by clock domain | 12 chains; all shift in simulation on the final database, and a broken copy fails on its chain alone | `make scan-flush`, `make scan-flush-bad` |
| Ingress rate per lane | at least 990 samples per thousand valid cycles | 1000 per lane, 4000 with 4 lanes | `signoff` bench, test=workload |
| Testbench and netlists | every run passes | 12 runs (19 items) on the RTL of main (05ab916, CI run ci1), with the order and mask of finals checked per carrier and port, the head's final rate at 16 carriers and the finals of back-to-back blocks under MAC stalls and late partials; gatesim 24 of 24 on release 1.6's synthesised and final netlists (rel20b), and on those of rel24a (222be94) | `signoff` bench, gatesim |
| Coverage | 90% of lines and branches | 98.97% of lines, 98.31% of branches (05ab916, CI run ci1) | `signoff` coverage |
| Mutants | 85% over all modules, 70% in control | missed on main: 24 of 30 (80%), 17 of 20 in control (85%, two more proved equivalent by the check), on 05ab916 (CI run ci1), listed in signoff/pending; survivors 2 and 15 are shown equivalent by `make mutant-proofs`, 27 (a cross packet's ok flag) cannot reach a port, and 21, 28 and 29 in the head's rules of 2f5da72 have no catching part yet. rel24a's bench on 222be94 passed the check (2 of 2 items) | `signoff` mutants, `make mutant-proofs` |
| Planted faults | each caught | 2 of 2 caught by the bench | `signoff` faults |
| Ring-latency coverage | every single break in a ring of eight | missed: 3.4 ns per crossing by hand with the measured hop of 110 ns and FINAL_WAIT 1960, for any instant of the cut; the ring of eight RTL nodes (RTL of 679b8a3, 10 carriers, two instants of the cut per fibre) loses blocks on link 6 from 14 ns (eastbound fibre) and 16 ns (both fibres), and with 16 carriers at 8.7 ns (both fibres) | `python3 scripts/ring_runs.py sweep` (run record *Ring of eight RTL nodes*) |
| Protocol models | no error, each under five minutes | protocol.m 2,638,413 states in 162 s, history_pipeline.m 398,371 states in 50 s | `make model`, commit bdb2591 |

## What is closed and what is open

Closed, with the run records that hold the failing runs and the figures:
- Layout of the repaired RTL with the head's mends: rel20b (b90795b) ended SIGNOFF PASS with 29
  checks, met the clock report, and its release run passed, so b90795b is release 1.6
  (runs/release_1_6.rst).
- Head finals (runs/repair_cases_finals.rst): a final past FINAL_WAIT goes ahead of the final
  replay, queued finals leave in the order in which their blocks completed, and the request of
  one carrier is cleared only by a final of that carrier. The specification's bound counts the
  stream in progress and the wait for packet-buffer room under MAC stalls, so FINAL_WAIT is 1960
  cycles and the integration notes limit the MAC to 13 low cycles in any 46. A MERGE that fills
  the mask sends the final on the final port from either direction, so a block takes one stream
  at the head. Once a final is issued, no MERGE
  of its block starts in either direction until it has left (679b8a3): on 926bfe1 a MERGE of the
  other direction could write the history under an issued final, which then left with the
  reverse partial's samples under a mask without them, or, on a claim in the issue cycle, a
  second final followed.
- Head's final rate (runs/repair_cases_rate.rst): the head sends the oldest owed final early
  when finals due closer than a packet time would queue past their slots' next blocks
  (98ff243), and each combiner holds two streams, so the next is taken and reads while the one
  before drains and a MERGE and a final take 128 to 132 cycles with every read granted
  (ddac75f to ee6f8e6, c78b284). The bench parts `burst_finals` (16 blocks back to back, both
  final ports, and the same blocks spread evenly) and `short_mask` (every partial one member
  short at 16 carriers) fail on 6fde609 and pass since c78b284 in the workload run; a part in
  the ports run merges eight non-filling partials back to back. Review finding C1 is mended by
  d2b390a: the early send also counts each pending MERGE that will not fill its mask, and while
  a final is past FINAL_WAIT no stream of a later block starts ahead of it. The `burst_short`
  parts (16 carriers back to back with every partial one member short, both working
  directions) fail on 846003b and pass since d2b390a in the workload run. rel24a lays out this
  RTL.
- Head finals of back-to-back blocks (runs/head_burst_cases.rst): on 222be94, with 16 blocks
  back to back, MAC stalls at the notes' limit lost 12 of 80 finals in every part, and partials
  one member short up to 870 ns late, or of every kind up to 1 us late, were left out of their
  finals or their blocks lost finals. From 2f5da72 the early send counts 126 cycles for each
  older owed final (the packet time at the MAC limit) and 6 for each MERGE between finals, a
  verdict lasts only while its slot owes a final, and a MERGE of a block whose final is due or
  sent early sends that final with the merged mask. Such a final waits while a partial of its
  block has ended good in either direction. The parts now in the workload, ports and races
  runs fail on 222be94's RTL and pass on 2f5da72's.
- First node's send delay (runs/first_node_delay.rst): 81.6 to 83.9 ns from completion to the
  header on the ring of RTL nodes (RTL of 222be94), for a block alone or the first of a burst,
  and 445.4 to 446.8 ns for the 16th of a burst. The specification's budget, its replay-window
  rule and the integration notes' REPLAY_WINDOW table use 83.9 ns.
- Ring protocol, ports and counters (runs/protocol_repairs.rst, runs/repair_cases_head.rst,
  runs/repair_cases_streams.rst): each repair has a bench part written before its fix and
  recorded failing. `scripts/repair_parts.py --rtl 3cb6252` fails 232 of 240 part runs on the
  RTL before the repairs.
- Shift mode: `scan_en` is left free in the shift constraints, so the gated regions are timed
  (runs/shift_constraints.rst).
- Clock tree: leaves whose flops spread over 70 um were split at the tree stage from release
  1.5 on (runs/layout_dc37f59.rst); main splits them over 45 um since 3b64c81 (rel23a, 54 leaves).
- Ring of eight RTL nodes (tb/ring_tb.sv, runs/ring_rtl.rst): the hop is 107.6 to 110.5 ns,
  and the specification's budget, the replay-window formula and the model use 110 ns.
- Bench: 12 runs (19 items) with the order and mask of finals checked per carrier and port,
  and the order of age across carriers in the ports run. The reference model and the RTL agree
  on a MERGE that fills a block's mask across the block's own FINAL_WAIT, and the specification
  states which MERGE may still send the final (runs/repair_cases_finals.rst).
- Mutants: the sign-off's mutation check on b1bc86d catches 27 of 30 over all modules and 20 of
  20 in control logic (two more proved equivalent by the check). It was 26 of 30 and 19 of 20
  on d8f947e, and 26 of 30 on edc9ed9 with other sites drawn. Of the survivors overall, 2 and
  15 are shown equivalent by `make mutant-proofs`, whose mutant-15 invariant now covers the two
  stream slots, and 26 is listed under Open. Mutant 22 (a command kind bit inverted where the
  east combiner's slot 1 arms its start check) is caught by the ports run's part
  `passed_final_slot_cases`. There a late partial passed as a final overlaps a MERGE at the
  head, so the combiner moves to its second slot, and the next late partial is taken into
  that slot with the other one idle. The mutant runs a start check on that PASS, which fails
  and drops the final. Coverage is 98.9% of lines and 98.3% of branches (c78b284 and
  d8f947e).
- CI (`bash .ci/run`, CI=true, empty HOME) on a clean clone of 05ab916, the last change to code,
  checks, bench cases or the pending list's keys: 11 passed, 0 failed in 3663 s (run ci1, beside
  rel24a's sign-off), the mutation check OPEN on its pending row. The commits after 05ab916
  change documents, run records and the pending list's reasons only.
- Comparison with the RTL: synthesis with `-nordff` (75a2300) keeps registers out of memory
  read ports, and `rtl` passes on rel23a's final netlist; without it, the two-slot combiner's
  netlists failed from ddac75f on (runs/rtl_compare.rst).
- Clock tree of main's layouts: the tree stage pads the core's early leaves (a0fe722), splits
  leaves wider than 45 um (3b64c81), and gives a leaf buffer to every flop on a clock net above
  the leaves, whatever the net's name (222be94). In rel24a it split 45 leaves with 55 buffers
  and buffered 5 flops, and the ECO stage's skew step took the core's extracted skew from 74.1
  ps to 71.4 ps at SS with 3 leaf buffer swaps. The clock report passes at SS and FF.

Open:
- Layout of main's RTL: rel24a (222be94, runs/layout_222be94.rst) ended SIGNOFF FAIL on
  `clocks`: 7 of 24,280 clock pins over 60 ps of slew at TT, the worst 101.5 ps on
  `clknet_leaf_132p1_core_clk_ungated`, a leaf part made by the 45 um splitting. Its buffer's output
  slew is 10.8 ps, so the slew comes from the part's routed wire to flops 23 um away; the route
  was not read, and no ECO was made. The RTL from 2f5da72 on is not laid out (signoff/pending, rows
  `layout` and `clock-slew`). Its timing is known only from CI's placement (-102.7 ps at SS with ideal clocks, run ci1), and the head's new rules
  add about 3,500 cells to each aligner in a placement of the aligner alone.
- The combiners' two stream slots and the early send were reviewed from the requirements and
  the specification after they had landed (doc/design_review.rst, C1 to C4). C2 is open: with
  two slots a final past FINAL_WAIT can wait 191 cycles under MAC stalls at the limit, one more
  than FINAL_WAIT 1960 leaves; not run. C1 is mended in the RTL and bench (see Head's final
  rate above) and laid out in rel24a, and C3 and C4 were wording of the specification, now
  corrected.
- The ring-latency coverage of every single break in a ring of eight is missed (run record
  *Ring of eight RTL nodes*). The hand derivation covers any instant of a cut only up to 3.4 ns
  per crossing, against 26.7 ns in the specification. The ring of RTL nodes cuts each fibre at
  two instants of the block period, so it shows losses rather than coverage: with 10 carriers a
  cut of link 6 loses blocks from 14 ns on the eastbound fibre and 16 ns with both, and with 16
  carriers a cut of both fibres of link 6 loses blocks at the least
  latency that the ring testbench runs (8.7 ns). Three changes were made against the link 6
  edge (run record, *Runs on 4b8b120*): the replay windows and the budget brought to the
  measured hop of 110 ns, the head's align-table and FINAL_WAIT mends (956a163,
  69de9ad), which ended the losses on links 0 and 1 at the instants swept, and the held final
  request (1840c92). None moved the edge, whose best figure is 16 ns on the eastbound fibre and
  20 ns with both (bae71a1 and 4b8b120, FINAL_WAIT 2060); FINAL_WAIT's lowering to 1960 cycles
  since brought it to 12 and 14 ns. The edge is set by the path: node 6's replay crosses seven links
  and six hops back to the head, which the hand derivation gives as 1793.1 + 15L ns against
  FINAL_WAIT's 1844.4 ns, so L <= 3.4 ns. A hop cannot be shorter than one packet time (84.5
  ns) while the packet buffer holds each packet to its end, and with that hop and FINAL_WAIT at
  its bound of 1968 cycles L would still be at most 24.3 ns, so 26.7 ns needs a history that
  keeps a block past the start of the next block of its carrier, or a shorter replay path; no
  RTL change was made for it. `make ring` fails 3 of its 12 runs with the same block counts on
  c78b284 as before (link 6 at 26.7 ns, a repair of link 5 with one incomplete final, and link
  6 with 16 carriers at 12 ns). On 05ab916, `scripts/ring_runs.py carriers16` (links 3 to 5,
  16 carriers, 20 ns, two instants of the cut per fibre) passes 18 of 18 runs; other instants of
  those cuts were not run. The ring testbench and the reference model still program
  REPLAY_WINDOW from a first-node send of 69.1 ns, about 15 ns below the integration notes'
  table.
- FINAL_WAIT's bound rests on the MAC limit of 13 low cycles in any 46, which the reference
  model does not model, and the bench part `late_count_cases` stalls outside that limit. The
  reference model has no early send, so some expected finals of the back-to-back parts are built
  from the specification's rule, and in one part the model sends a final without a partial that
  the rule carries.
- The head's rules of 2f5da72 were probed outside the bench (runs/head_burst_cases.rst and
  runs/mutants_repairs.rst). With 16 blocks about 130 cycles apart and swept partial lags, or
  with reverse partials 136 cycles apart, a final misses its window on main's RTL; these cases
  were not traced and are not in the bench. When the MAC does not stall, a burst's finals leave
  up to 36 cycles per older block earlier than the link needs. Under stalls, a partial that
  arrives later than about 940 cycles after the first block of a burst completes cannot be
  carried. The bench's early-send check leaves every early final at least 41 cycles, so a final
  up to 40 cycles too early would pass. None of the 600 ns lag parts is in the sign-off bench,
  and the sign-off bench takes about 50 s against the 40 s that tests/misses.txt sets.
- A MERGE that reads an align bank while an arriving packet writes it gets about one cycle in
  four of that bank: in a trace of the short-mask case, 14 of 192 streams took more than 66
  cycles, up to 120. The head keeps its rate there, with less margin than the 128 to 132
  cycles of granted reads suggest.
- With blocks due less than a packet time apart and partials still queued, the reference model
  and the RTL lose different blocks (seen at 66 to 72 cycles between expiries); the ports
  run's MERGE backlog part keeps its expiries after the backlog.
- The parts that check the head's final order against the old aligner: `final_replay_queue`
  and `final_stall_due` pass on 3234144's aligner at FINAL_WAIT 1960; `final_replay_due` and
  the ports run's `final_age_order_cases` fail there.
- The bench part `own_fill_due_cases` (head run) accepts either final where the reference
  model's stream times differ from the RTL's by tens of cycles, so its exact tries alone would
  not have caught the model's earlier error. The tries that accept either final do not read
  `cnt_drop`. The part `final_running_due_cases` covers the west final port only.
- A repair of a link loses one block in 43 of 144 repairs at 20 ns (on 4b8b120), each as an
  incomplete final with no block missing or combined twice; the specification says so
  (*First, turned and reverse nodes*).
- The reference model agrees with the ring of RTL nodes on links 0 to 5 with the ring's 10
  carriers (`--carriers 10`), but covers less on link 6 with both fibres (12 ns against 20 ns
  on bae71a1) and on link 7 (28 ns and 15 ns against 32 ns); those were not traced. Its first
  node and its head are 17 to 19 ns faster than the RTL's. In three directed runs the model
  still replays a slot that the RTL sees rewritten at the break.
- Mutant 26 (`to_cross[0]` of the west combiner stuck at 1 where the cross packet's ok flag is
  formed) survives on b1bc86d, and no stimulus can show it at the ports. An abort ends a
  stream's packet only once that packet has started on the own port, so `end_abort & to_cross`
  is always 0 and `cross_ok` is always 1 in the RTL. The mutant clears `cross_ok` while an
  own-port stream in slot 0 ends on abort, but the east transmit port reads `cross_ok` only
  with `cross_end`, which a cross stream raises at its normal end alone. A turn aborts both
  slots and `stream_abort` names only the newest stream, so the two would meet only if a stream
  were taken behind a running cross stream. The aligner never hands a cross stream over to the
  older slot, and it issues nothing behind one until that stream has ended. The same reading
  shows that an aborted cross stream would leave its packet open in the other direction's
  ring_tx, with `tx_room` held low. Cross streams run only at the head, which is never turned,
  never cuts through and starts a stream only after its packet ended good, so by this reading
  the open packet is not reached either. Neither reading was proved. Control survivor 101 of
  d8f947e's draw (the drain record's `merge_written` inverted) was not traced. A combiner
  reading found that `merge_done` would end a final MERGE still waiting for its release; a
  MERGE starts only after its packet ended good and is released from its first cycle, so by
  that reading it cannot happen, which was not proved.
- The mutant 15 proof covers the transmit pair's own streams only: its harness ties the
  combiner's cross-port inputs low.
- No bench case reaches replay_seq's load check of an unsent replay any more, since live
  requests wait for the replay; whether the check can still act was not shown.
- Size: 140,974 cells after synthesis in release 1.6 and 157,697 for the RTL of 222be94 (rel24a)
  against about 50,000 planned; doc/plan.rst gives the split by unit of release 1.6 and why
  `LANES` stays 4.
- The router's target of 22 GB is missed: rel20b's router peaked at 36.6 GB and rel22a's at
  39.1 GB, rel23a's at 40.5 GB and rel24a's at 40.2 GB. About 1,008 clips
  are held at once whatever the thread count (runs/router_memory.rst), and two routers do not
  fit side by side in the machine's 47 GB.
- Case R1 of doc/design_review.rst is open in part, through the link 6 coverage above.
- The margins are thin: setup +3.4 ps at SS, hold +6.1 ps at FF, and the core's skew 3.2 ps
  inside 80 ps at SS (rel20b); in rel24a setup +6.4 ps at SS, hold +5.0 ps at FF and the core's latest sink 5.2 ps inside
  350 ps at SS.
- Spare cells are placed within the specification's 25 um of every control flop, but in the
  routed layout of rel20b they lie up to 29.2 um from the flops of `u_rx_w` (tie high), since
  legalisation and the later moves of the flops add the rest. rel20c placed them to 21 um and kept every control flop within
  23.5 um, but its clock report failed at SS on 80.5 ps of core skew, so the change was
  reverted (runs/release_1_6.rst); whether the extra spare flops moved the tree was not traced.
- Earlier releases: release 1.3 (0efab11, run rel14c) is signed off but not released, since
  rel14c was not a clean build from an empty folder, and release 1.4, its metal-only fix of the
  backlog repeat, was not built; that fix is in the RTL since. The release databases of 1.2, 1.1
  and 1.0 were not compared with each other by the layout comparison script.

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
| `make bench-misses` | the runs listed in tests/misses.txt, bench runs and runs of the ring of eight RTL nodes, each a known miss that fails while its fault stands; it fails while any of them does and passes on an empty list |
| `make ring` | twelve fixed runs of a ring of eight RTL nodes (tb/ring_tb.sv) with cuts and a repair, ending `RING PASS` or `RING FAIL`; `scripts/ring_runs.py hop`, `sweep` and `repair` give the hop, the coverage table and the repair table (runs/ring_rtl.rst), and `carriers16` cuts links 3 to 5 with 16 carriers; not run in CI |
| `make ring-link6` | eight runs of the ring of eight RTL nodes with 16 carriers that cut link 6, the eastbound fibre or both, at 20 and 26.7 ns per crossing (runs/head_burst_cases.rst); not run in CI |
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
| tests/misses.txt | bench and ring runs that fail while their fault stands (`make bench-misses`): the cuts of link 6 with 16 carriers (runs/head_burst_cases.rst) |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS configuration and the project's hooks: outline, pins, macros, power grid, scan, clock trunk and balance, scan repair, post-route ECO |
| scripts/ | CI, stage stamps, the four-state check, the floorplan and scan check, the scan shift simulation, the clock report, the hand-off views, the layout picture, the comparison of two final layouts, the project's own bench runs, the ring runs and the repair parts |
| signoff/ | the sign-off configuration, the locked limits and the pending list (signoff/pending), which names the mutation figure and missing layout of main's RTL, the link 6 coverage and the FINAL_WAIT bound under stalls |
| eco/ | the metal-only ECO of the backlog fix on release 1.3's final database: the fix and bench case as patches, its planted fault and known misses, the netlist simulation and mapping onto spares, the pin edit, the ECO routing, the layout script, the mask comparison, its sign-off configuration and make file (eco/eco.mk). The fix is now in the RTL, so the next layout does not need the ECO; it is outside the build and CI and runs at commit d9f189a (`make eco-metal` there) |
| doc/ | the specification (plan.rst), interface, integration notes, review table, protocol model results and the list of releases |
| runs/ | the table of runs and a record of each run that decided something |
