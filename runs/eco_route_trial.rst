ECO routing trial
=================

A metal-only ECO must reroute only the nets whose connections changed, on M2
to M4, and leave every other wire of the block as it is, clock and supply
wires included. The detailed router has no region mode and, on the whole
database, moves neighbours and clock wires, so eco/eco_route.tcl routes the
changed nets in a scratch session in which every other net is held. This
record is its trial on a copy of release 1.2's final database (run
``rel12a``, 6_final.odb).

Method
------

eco/eco_route.sh runs eco/eco_route.tcl as four OpenROAD sessions of 4
threads each. The input database (``ECO_IN``) already carries the new
connections, and ``ECO_NETS`` names the changed nets.

========== ================================================================
Stage      Work
========== ================================================================
def        checks that each changed net is an ordinary signal net and
           writes the input as DEF into the scratch folder (``ECO_WORK``)
route      reads the platform's LEFs and that DEF. Every other net is made
           special, with its routed segments, vias and patches as fixed
           special wires, and the changed nets lose their wires. Global and
           detailed routing then see only the changed nets, on M2 to M4,
           with the platform's layer adjustment of 0.25, the flow's tracks
           (carried by the DEF) and the flow's router settings (``-or_seed
           7 -droute_end_iter 64``). The new wires are saved as wire
           operations.
splice     reads the input database, replaces the changed nets' wires with
           the saved operations and writes ``ECO_OUT``
check      reads ``ECO_IN`` and ``ECO_OUT`` side by side and stops with an
           error unless every other net's shapes (wires and special wires)
           are equal, the changed nets equal the routing session's wires,
           use only M1 to M4 and V1 to V3 with M1 only on their own pins,
           join all their pins, and the router left 0 violations
========== ================================================================

The scratch session is read from DEF because the same session read from the
.odb crashes (*ECOs (seen on sky130hd)* in ``signoff help closing``). No GDS
is streamed from the scratch DEF, so the LEF paths of the flow's klayout.lyt
do not come into it.

The patches that the router adds for minimum area are RECT entries of a wire.
The path iterator of the Tcl API skips them and the decoder cannot return
their offsets from Tcl, so the script reads them from the raw wire data,
where each is the opcode 0x0e followed by three operands. Without them a
held net would lose 226,409 patch shapes in this database.

Commands
--------

The trial changes the copy with eco/eco_route_trial.tcl and routes it::

   R=build/h2/run
   TRIAL_IN=build/h2/rel12_final.odb TRIAL_OUT=$R/eco_in.odb \
     TRIAL_NETS=$R/eco_nets.txt openroad -no_init -exit eco/eco_route_trial.tcl
   ECO_IN=$R/eco_in.odb ECO_NETS=$R/eco_nets.txt ECO_OUT=$R/eco_out.odb \
     /usr/bin/time -v eco/eco_route.sh

The trial script swaps the nets on A and B of nine gates, a NAND2x1, a NOR2x1
and an AND2x2 near each point of a 3 x 3 grid over the die (``_235215_`` at
(47.95, 37.26) um to ``_185491_`` at (232.90, 176.31) um). These gates are
symmetric, so the logic is kept. It also moves ``_209559_/A2``, a load of the
placement buffer ``place19188``, from the buffer's output ``net19187`` to its
input ``_044767_``, 0.27 um away. The buffer does not invert, so that load
sees the same logic a buffer delay earlier. 20 nets changed, with 3 to 44
pins each.

Results
-------

From ``eco_route.sh`` and ``/usr/bin/time -v`` in the run folder
build/h2/run:

============================== =============================================
Stage                          Wall time and peak memory
============================== =============================================
def                            4.6 s, 0.55 GB
route                          334.2 s, 8.46 GB
splice                         3.8 s, 0.54 GB
check                          80.8 s, 1.38 GB
Whole script                   7 min 03 s, 8.46 GB
============================== =============================================

Within the route stage, holding 138,410 nets with 2,880,615 shapes took
about 35 s, global routing 1 s and detailed routing 4 min 13 s (peak 8.27 GB
by the router's own count). The routing stays within the target of 30
minutes and 22 GB, and far under the ECO router that ran on the whole
database (42.4 min at 47.8 GB for two nets)::

   eco_route route: 138410 nets held with 2880615 shapes as special wires, 20 nets left to route
   [INFO GRT-0018] Total wirelength: 905 um
   [INFO DRT-0199]   Number of violations = 71.
   [INFO DRT-0199]   Number of violations = 0.
   eco_route check: 138412 other nets compared, 2958168 shapes, 0 differ
   eco_route check: changed nets use only M1 to M4 and V1 to V3, M1 only on their pins, and join their pins
   eco_route check: router's violations: 0
   eco_route check: passed

================================ ===========================================
Figure                           Value
================================ ===========================================
Nets routed                      20 (706 um, 1,318 vias)
Router's violations              71 after iteration 0, 0 after iteration 1
Other nets compared              138,412, two supply nets included
Other nets changed               0
================================ ===========================================

A first run of the same trial, in build/h2/trial, gave
the same counts.

Negative cases
--------------

To see that the comparison fails, the trial script was run with
``TRIAL_DAMAGE=1`` on the routed output. It deletes the wire of the held net
nearest the die's centre, ``_102885_``, and the check stage was run alone on
that copy::

   TRIAL_DAMAGE=1 TRIAL_IN=$R/eco_out.odb TRIAL_OUT=$R/eco_out_damaged.odb \
     TRIAL_NETS=$R/eco_nets.txt openroad -no_init -exit eco/eco_route_trial.tcl
   ECO_IN=$R/eco_in.odb ECO_NETS=$R/eco_nets.txt ECO_OUT=$R/eco_out_damaged.odb \
     ECO_WORK=$R/damaged_work ECO_STAGES=check eco/eco_route.sh

::

   eco_route check: 138412 other nets compared, 2958168 shapes, 1 differ
   Error: eco_route.tcl, 464 other nets' wiring changed: _102885_
   eco_route: stage check failed (status 1)

The checks on the changed nets were tried once by giving the input database
as the output. The first faults it listed were old wires that differ from
the routing session's, M1 off the nets' pins and swapped nets left in two
parts.

What failed on the way
----------------------

``detailed_route -bottom_routing_layer`` is refused by this OpenROAD
(DRT-0509), so the layers are set by ``set_routing_layers`` alone, which
both routers read. The Tcl API's dbWire has no wire type and its bounding box
comes back as an object that Tcl cannot use, so neither is used.

Not checked
-----------

The sign-off's DRC, LVS, extraction and timing were not run on the trial's
output, and no GDS was written from it. The router's own checks and the
spacing between the new wires and the held ones rest on the router's count
of 0 violations, which was judged with the held nets as special wires. Timing
of the moved load and of the swapped inputs was not looked at, and the
swapped gates' pins differ slightly in delay. Antenna rules were not checked
on the new wires. Only connections were changed, so a real ECO with new
spare cells or a net needing M5 and above has not been tried.
