Mapping the backlog fix onto spares (trial on rel13b's global route)
====================================================================

The metal-only ECO of release 1.4 maps the fix of eco/replay_unsent_load.patch
onto the spare cells of 1.3's final database (eco/eco_map.py). These trials
ran before 1.3's final database existed, on ``rel13b``'s global-route
database (5_1_grt.odb of a clean clone of a2093fc). rel13b and rel13c
(clean clone of 708a309, the flow of 1.3) wrote the same placement and
clock-tree databases (MD5 64b731c1... and e198783a...), so its cells and
spares are 1.3's up to global routing. Each figure below is a session of
its own on a copy: the edit applied by eco/eco_edit.tcl, then OpenSTA at
the slow corner with the platform's wire RC and parasitics estimated from
placement (``estimate_parasitics -placement``), the same estimate on the
unedited database for the base. The routed sign-off figure is the one that
counts; these serve to compare structures.

Where the fix enters
--------------------

Synthesis keeps no net that carries ``load_stale``. The script finds where
it enters by simulating the netlist twice with 512 random vectors, the
second time with new random slot states and final-sent bits: 169 nets
change only where ``load_stale`` changes, and one of them, ``_114273_``
(the output of AND5x1 ``_165198_``), is fed by logic that depends on the
slot states otherwise. It is zero wherever ``load_stale`` is set, so it is
``!load_stale & C``: the enable of the offer's load. Its path was the
base's critical one at this stage (``u_replay.ls_ts[8]``, -0.01 ps with
this estimate).

Structures tried
----------------

Worst setup slack over the design, estimated as above; the base read
-32.4 ps (total -397.5 ps) at a path elsewhere, and every figure below
is at ``u_replay.ls_ts[8]`` through the new logic.

== ================================================================ ======= ========
#  structure                                                        worst   total
                                                                    (ps)    (ps)
== ================================================================ ======= ========
1  32-way selection, dir at the first level, AND of N with the      -564.2  -32,184
   term after it (INV + AOI21); dir's existing nets took 16 loads
   each (slew 481 ps)
2  best_slot at the first four levels and dir at the fifth, a       -220.8  -8,619
   buffer per select polarity at each level of four gates or more
3  as 2, each select from the copy with the fewest buffers behind   -155.8  -4,375
   the register
4  term split by dir onto two other inputs of N's gate (state[1],   -66.9   -949
   !state[0]), which N implies and which come early: four levels,
   spares taken from the root down, each near its parent
5  as 4, one buffer for each tree's level (eight loads each)        -86.6   -1,485
6  as 4, select order by the base's arrivals, selects from the      -84.1   -1,340
   register's own output and a spare inverter
7  as 4, each select from the earliest copy by the base's           -37.7   -477
   arrivals (eco/eco_arrivals.tcl), order by arrival, one buffer
   per level
8  as 7, with a buffer for each tree at the first level (eight       -86.5   -1,407
   loads each)
== ================================================================ ======= ========

In 8 the two first-level buffers of one polarity sat at the two trees'
centres, so the register output that fed them carried two long wires
(16.2 fF and a 204 ps slew at ``best_slot[2]``'s QN, against 7.6 fF and
103 ps in 7); the script went back to 7.

The first run of 4 had the trees' polarity wrong (four inverting levels over
the registers' inverted outputs); the script's own check failed on it
(``_114273_ is not N & !(unsent & sent) after the edit``), and its timing
served only to judge the structure. Its leaves are now the sent bits
themselves: an existing inverter's output where there is one (16 of 32),
else a spare inverter beside the first-level gate.

Structure 7 is what eco/eco_map.py builds: 58 spares (30 selection gates,
16 leaf inverters, 6 buffers, 1 inverter for kind[0], NAND2, 2 NOR2, 2
AOI21) and 215 pin connections; 127 nets change. Its critical path, from
the session::

   u_replay.best_slot[2]$_SDFFE_PP0P_/QN   103.9  439.5
   _165098_/Y (INVx4, base)                  81.9  521.4
   spare_79_buf_3/Y (BUFx4f SLVT, 16 loads)  79.0  600.4
   spare_69_oai22_2/Y                         74.7  675.1
   spare_19_oai22_3/Y                         26.1  701.2
   spare_19_aoi22_1/Y                         46.0  747.2
   spare_79_aoi22_2/Y                         24.8  772.0
   spare_79_aoi21_1/Y                         41.6  813.6
   _165198_/Y (AND5x1, base)                  94.6  908.2
   ... u_replay.ls_ts[8] D                        1255.0 (required 1217.4)

What limits it: the term needs four selection levels after a best_slot
register and a gate into the load's AND5, and the base's own selection of
the slot state reaches the same gate at about the same time with 0 ps to
spare. The spares are x1 LVT cells.

Mechanics
---------

The whole ECO (eco/eco_layout.sh) ran on this database as a trial of its
stages: dump 11.9 s, arrivals 43.2 s, mapping with its check 46.6 s, edit
5.4 s (215 pins, 58 nets created, 127 nets changed, no instance changed),
routing of the 127 nets 185.7 s at 3.67 GB (router: 56, 3 and 0
violations; the check found no other net changed), and the flow's final
report and GDS. The finish step first stopped because the trial's work
folder had no fast SRAM views (the flow's build folder has them), and
passed once they were copied. ``signoff run signoff/bingol_urc_eco.toml
--only equiv`` on that layout against the patched RTL's synthesis (``make
eco-synth``) passed 6 of 6 items in 63 s.
