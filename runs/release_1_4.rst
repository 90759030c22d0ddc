Release 1.4 (not built)
=======================

Release 1.4 is to be a metal-only ECO of the backlog fix
(eco/replay_unsent_load.patch) on the final database of release 1.3, made
on the spares placed in 1.3's base. It is not built: the ECO's route on
1.3's signed-off final database (run rel14c, runs/release_1_3.rst) had not
ended clean when it was stopped to give the cores to 1.3's release run, so
there is no ECO layout, sign-off, mask list or view of 1.4.

What the commit holds
---------------------

``make eco-metal`` (mk/eco.mk), which ``make signoff`` runs after the base's
sign-off:

- ``eco-layout`` runs eco/eco_layout.sh on the base's 6_final.odb: netlist
  dump (eco/eco_dump.tcl), the base's arrivals at the slow corner
  (eco/eco_arrivals.tcl), the mapping (eco/eco_map.py, with its own check
  by simulation), the pin edit (eco/eco_edit.tcl), the route of the changed
  nets (eco/eco_route.sh) in up to three rounds (eco/eco_avoid.py), and the
  flow's final report and GDS in a flow variant of its own. Each stage is
  timed, with its peak memory, into build/eco/layout. No flow stage runs on
  the ECO, the flavour swaps of the flow's ECO stage included.
- ``eco-map-bad`` runs the mapping with ``dir`` swapped in the new term and
  must see its check fail.
- ``eco-synth`` synthesises the patched copy with the flow's own settings;
  ``eco-signoff`` runs signoff/bingol_urc_eco.toml in the patched copy
  against that synthesis, the ECO's layout and the base for ``[frozen]``.
- ``eco-masks`` lists the masks that differ between the base's GDS and the
  ECO's, layer by layer (eco/mask_diff.py), and fails on any mask outside M1
  to M4 and V1 to V3; ``eco-masks-moved`` moves one cell in a copy of the
  ECO's GDS and must see base layers in the list.
- ``eco-clock-report`` and ``eco-handoff`` give the clock report and the
  nine hand-off views of the ECO's database.

How the fix is mapped
---------------------

Synthesis leaves no net that carries ``load_stale``. eco/eco_map.py finds
where it enters by simulating the placed netlist (eco/netsim.py, Liberty
functions, 512 random vectors): the nets that change only where
``load_stale`` changes when the slot states and final-sent bits are drawn
again, and among them the one net fed by logic that depends on those
registers otherwise. In 1.3 that is ``_114273_``, the output of the AND5
``_165198_``, which is zero wherever ``load_stale`` is set: the enable of
the offer's load, on the base's critical path. The new term therefore enters
on two other inputs of that AND5 (``state[1]`` and ``!state[0]``), split by
``dir``, so that it stays off the late path:

- two trees of 15 two-way selections (AOI22 or OAI22) on the ``best_slot``
  bits over the sent bits, east and west, the earliest bit first;
- ``kind == REPLAY_UNSENT`` with each ``dir`` from a NAND2 and two NOR2;
- an AOI21 on each of the two AND5 inputs.

Every other input is an existing net of the same function, the earliest
copy by the base's arrivals; each level with four gates or more takes its
select from a spare buffer. The mapping used 58 spares and 215 pin
connections, and changed 127 nets. Its check confirmed that the AND5's
output equals the old one and not the new term, and that it is the only
net through which the slot states, final-sent and sent bits reach the rest
of the logic as the patched check does. The trials that chose this
structure are in runs/eco_map_trial.rst (worst estimated setup slack
-37.7 ps against the base's -32.4 ps at global route).

On the layout of the first trial (rel13b's global-route database with the
edit routed), ``signoff run signoff/bingol_urc_eco.toml --only equiv``
against ``make eco-synth``'s netlist passed 6 of 6 items in 63 s.

The ECO on a routed database
----------------------------

Run eco_routed_trial ran eco/eco_layout.sh on rel13c's routed database
before its ECO stage (5_route_pre_eco.odb; rel13c's own ECO stage stopped on
slew), beside rel14c's detailed routing and a CI run:

========================= ============ ========== =========================
Stage                     time         peak       notes
========================= ============ ========== =========================
dump                      14.3 s       1.34 GB
arrivals                  43.7 s       2.03 GB
map and its check         76.2 s       0.63 GB    58 spares, 215 pins
edit                      9.5 s        1.10 GB    127 nets changed, no
                                                  instance changed
route of 127 nets         2025.5 s     12.35 GB   3 violations left
========================= ============ ========== =========================

The router went from 1,010 violations to 3 in five passes and held 3 to
its end; the script's check then failed on them, as it should. All three
were shorts on M2 at the pins of spares that the neighbouring wires, held
fixed, left no clean way to reach::

   Short  (108.535, 18.000) - (108.639, 18.018) M2  eco_backlog_sel1_w0 / split_net22618_124729  spare_3_aoi22_1
   Short  (119.691, 63.216) - (119.795, 63.234) M2  eco_backlog_sel2_e3 / net22872               spare_79_aoi22_3
   Short  (107.995, 78.210) - (108.032, 78.228) M2  _072915_ / eco_backlog_sel1_e1               spare_19_oai22_2

eco/eco_avoid.py named those three spares, and eco/eco_layout.sh now maps
again without the spares that a failed round names. The trial's time, 33.8
min for the route alone, is over the 30 minutes allowed for the whole ECO;
it ran beside two 8-thread runs on the 15 cores.

The second round of the trial, started with those three spares avoided,
mapped 58 spares without them (129 nets changed) and routed them clean: the router
went from 965 violations to 0 in 12 passes, and the check found no other
net changed. The route stage took 1,013.7 s (16.9 min) at 11.08 GB,
beside rel14c's detailed routing. eco/avoid_spares.txt now holds the three
names, and ``make eco-layout`` starts from them.

On 1.3's final database
-----------------------

Run eco14 copied rel14c's build folder (final database MD5 7c07354d...) and
ran ``make eco-layout`` in a checkout of 330649e at 21:10 UTC: dump 21.0 s,
arrivals 48.7 s, mapping 77.8 s (the same AND5, 58 spares, the three listed
spares avoided, check passed), edit 12.5 s (215 pins, 129 nets). The route
went from 934 violations to 2 in six passes and held 2 through pass 37,
when it was stopped by hand at 21:37 UTC, about 24 minutes in, so that
``signoff run --release`` on 1.3 had the cores. The final database differs
from the trial's by the flow ECO stage's 97 flavour swaps, which change no
wire, so the two violations lie elsewhere than the trial's three; the
router writes its report only at the end, so they are not known.

Not done
--------

- No finished ECO on 1.3's final database, so no ``[frozen]`` figures,
  mask list, nine views, clock report or ECO sign-off, and no ECO stage
  time. The route alone took 16.9 min in the clean trial round and was
  past 24 min on the final database, both beside other runs, against 30
  minutes allowed for the whole stage.
- ``make signoff`` from a clean clone of a commit with the ECO has not
  run.
- The one-moved-cell check of the mask list ran only on 1.2's GDS against
  itself: it named well, fin, Gate, GCut, Active, Nselect, Pselect, LIG,
  LISD, V0, M1, SDT and BOUNDARY (4 min 51 s).
- The timing of the mapped logic was estimated from placement only.
