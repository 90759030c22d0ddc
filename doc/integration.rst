Bingol-URC integration notes
============================

Bingol-URC is delivered as one flat hard block, ``bingol_urc``, for the ASAP7
platform. The die is 284.904 x 220.320 um and the core 280.584 x 216.000 um,
2.16 um inside the die edge on every side. The block contains ten SRAM macros
and routes and straps every layer from M1 to M7. These notes give what the
chip must provide around it and what the hand-off views contain. The ports
and registers are specified in *Bingol-URC interface*, and the sizes and
budgets are derived in *Bingol-URC specification*.

The figures below are those of release 1.2, commit b91a7dc (run rel12a:
``make signoff`` from a clean checkout of that commit with an empty build
folder), whose sign-off ended SIGNOFF PASS with 29 checks passed.
The releases and their commits are listed in *Bingol-URC releases*. What the
chip must still know about is listed under Known limits.


Changes in release 1.2
----------------------

The ports, registers, pins, outline, supply pins, clocks, port budgets and
function are those of release 1.1. The block's power grid joins the M1 and M2
rails with a V1 cut every 0.54 um instead of every 51 nm, and puts the M3 and
M4 pads of its M2 to M5 via stacks on the routing tracks; the M7 supply pins
are unchanged. The static IR drop inside the block rose to 2.54% on VDD and
2.82% on VSS (from 2.13% and 2.41%), which leaves less of the 3% budget to
the chip grid (see Power). The layout was built again from synthesis, so
every hand-off view but the LEF abstract is new: instance names, the
netlists, the timing models, the SPEF, the insertion delays and the scan
chain order differ from those of release 1.1. Replace all nine views
together.


Changes in release 1.1
----------------------

The ports, registers, pins, outline, supply pins, clocks and port budgets
are those of release 1.0, and so is the programming of a ring. One
behaviour at the ports has changed. After the head's output link breaks,
the head replays its recent finals on its other port, and in release 1.0 a
replay could catch a slot whose next block had just started and send a
final of that new timestamp with mask 00, ahead of the block's real final.
The sequencer now skips such a slot. In every testbench run of release 1.1,
each final of a carrier on a port is at least as new as the one before it,
and a repeated timestamp carries the same mask.

The clock tree's region balance now stops each delayed region 10 ps short of
its target, so the core's latest sink at SS stays inside 350 ps. The layout
was built again from synthesis, so every hand-off view is new.
Instance names, the netlist, the timing models, the insertion delays and the
scan chains differ from those of release 1.0, and the figures in these notes
are those of release 1.1. Replace all nine views together, and take the scan
chain order from the new netlist.
The GDS and the SPEF now carry the date of the last commit that changed a
build input instead of the time they were written, so a rebuild of the
release commit gives the manifest's checksums for every view.


Pins
----

Every signal pin sits on the die edge, 0.2 um deep, on a track of its own
layer, with the layers alternating from one pin to the next. The order along
each edge is set by flow/pins.tcl. The positions below are those of the LEF
abstract of the release run.

=====  =====  ==========  =====================  ============================================
Edge   Pins   Layers      Span along the edge    Contents
=====  =====  ==========  =====================  ============================================
East   522    M4, M6      y 6.144 to 128.160 um  east ring port with ``east_rx_clk`` and
                                                 ``east_rx_rst_n``, below the macro row
West   522    M4, M6      y 6.144 to 128.160 um  west ring port, the same
South  169    M5, M7      x 110.208 to 174.720   DFE port, ``core_clk`` on M7 at the centre
                          um                     (x 142.464 um), ``core_rst_n`` beside it
North  48     M5, M7      x 137.856 to 146.880   register ring, scan, ``reg_clk``,
                          um                     ``reg_rst_n``, ``ring_tx_rst_n``, and
                                                 ``ring_tx_clk`` on M7 at the centre
=====  =====  ==========  =====================  ============================================

The supply pins are described under Power.


Clocks
------

===============  ========  ======================================  =====  ================
Clock            Period    Source                                  Pin    Mean insertion
                                                                          delay, SS / FF
===============  ========  ======================================  =====  ================
``core_clk``     0.941 ns  chip PLL, the same clock as the DFE     south  292.6 / 205.2 ps
``east_rx_clk``  2.56 ns   recovered by the east MAC               east   133.1 / 93.5 ps
``west_rx_clk``  2.56 ns   recovered by the west MAC               west   139.9 / 103.3 ps
``ring_tx_clk``  2.56 ns   ring reference, shared by both MACs     north  191.1 / 146.4 ps
``reg_clk``      10 ns     register ring                           north  122.7 / 84.5 ps
===============  ========  ======================================  =====  ================

The insertion delays are the mean clock arrival at the port registers in the
sign-off of the release run. Its clock report (``make clock-report``) gives
every group and clock of the routed database. The latest core sink is at
344.2 ps at SS and 259.4 ps at FF, and the core skew is 50.6 ps and 65.3 ps,
inside the specification's 350 ps and 80 ps (clock report of the release
run of 1.2).

The clocks are asynchronous to each other, and every crossing inside the
block is synchronised. The DFE must be clocked by the same PLL output as
``core_clk``, because its valid/ready interface is synchronous. A receive
clock may stop while its link is down, and the core side does not need it.
The block is timed with a setup uncertainty of 3% of each period (28.3 ps on
``core_clk``, 76.8 ps on the ring clocks, 300 ps on ``reg_clk``) and 10 ps
for hold, so the jitter of each clock at its pin must fit inside these. In
``shift`` mode every clock pin runs at 10 ns.


Port budgets
------------

The port delays count from the mean clock arrival at the block's registers,
not from the clock pin, so the chip must add the insertion delays above when
it times the paths to the block. The Liberty models of the hand-off do this.
Every input is timed with a ``BUFx4_ASAP7_75t_L`` driving it and every output
with 5 fF of load. The minimum delay is 0 on every port.

====================================  =================  ==================  ===============
Ports                                 Clock              Outside the block,  Left inside
                                                         in and out
====================================  =================  ==================  ===============
``east_rx_*``, ``west_rx_*``          own receive clock  1.15 ns             1.41 ns
``east_tx_*``, ``west_tx_*``          ``ring_tx_clk``    1.15 ns             1.41 ns
``dfe_*``                             ``core_clk``       612 ps              329 ps
``reg_in_*``, ``reg_out_*``,          ``reg_clk``        5 ns                5 ns
``reg_irq``
Reset pins                            own clock          30% of the period   70%
``scan_in``, ``scan_out``             chain clock        30% of the period   70%
``scan_en``                           ``core_clk``       30% of the period   70%
====================================  =================  ==================  ===============

Each port has a flop next to its pin, so the budgets are the whole of what the
neighbours may use. In the release run the port registers of each clock lie
within 38 ps of their mean arrival at every corner (``west_rx_clk`` at FF).
With the minimum delay at 0, the tightest hold path through a port is
``dfe_data[124]`` at FF, with 7.2 ps of slack. The reset pins are
timed only to their synchroniser, one period of their own clock, and not for
removal.

The neighbours must also meet the following:

* The ring MACs must not hold ``east_tx_ready`` or ``west_tx_ready`` low for
  more than 13 ring cycles in a row, nor for more than 13 of any 46 ring
  cycles. A longer stall can trip the far node's watchdog at the programmed D,
  and more frequent stalls can hold the head's final past the start of the
  next block of its carrier at the programmed FINAL_WAIT.
* Each crossing (both MACs and PHYs and the cable) should take at most
  26.7 ns, which the ring does not yet meet. With the measured hop of 110 ns
  the hand derivation covers every single break in a ring of eight, at any
  instant of the cut, only up to 3.4 ns per crossing. The ring of eight RTL
  nodes cuts each fibre at two instants of the block period, so its runs show
  where blocks are lost but give no coverage figure. With 10 carriers a cut of
  link 6 loses blocks from 14 ns per crossing on the eastbound fibre and from
  16 ns with both fibres cut. With 16 carriers a cut of both fibres of link 6
  loses blocks at 8.7 ns, the least latency that the ring of RTL nodes can
  run, because node 6's replay of the blocks in flight reaches the head after
  FINAL_WAIT. A repair of a link can lose one block, which leaves as an
  incomplete final. Blocks lost outside the coverage are counted, never
  combined with a newer block.
* The fronthaul partner sits on the link between the head and node 0. It must
  take final sums from either of its ring ports and pass every other packet on
  round the ring, idle packets included. Each of its transmit ports must also
  send an idle packet after IDLE_INTERVAL quiet ring cycles, as a node's does,
  both on a quiet port and where it has taken a final off the ring. Without
  them, two finals taken back to back leave node 0 without a header for
  194 ns, longer than the 141.2 ns of a WATCHDOG of 150 cycles. A pure
  pass-through also leaves the head's reverse port silent after a cut between
  the partner and node 0, and the head then moves its finals into the broken
  path. It must keep the first final of each
  timestamp and carrier and drop a repeat, because the head sends its recent
  finals again when its output link breaks. Finals reach it in timestamp order
  along one path, but not across a change of the head's final port. It must
  run the same link watchdog as a node on both of its receive ports and write
  its own link state into the remote-failure flag of every header it sends, so
  that a break of one fibre next to it is found. Its pass-through latency
  counts in its crossing.
* The DFE must send every block as 64 beats in a row, one block per carrier
  every 2.083 us, and honour ``dfe_ready``. ``dfe_valid`` may be 0 between
  the beats of a block. It should spread the 16 blocks of a period evenly.
  Blocks sent back to back reduce the ring coverage, because the head sends
  the finals of a burst before FINAL_WAIT where they would otherwise queue
  past the next blocks of their carriers. The DFEs of all nodes must deliver
  the same timestamp within LOCAL_WAIT of each other.


Resets
------

Every clock has its own active-low reset, asserted asynchronously and
released inside the block through two flops of its clock. Hold each reset low
for at least 30 ns. The resets may be released in any order, and each may be
asserted alone while the others run. What a reset of one domain does at the
ports, and when each port takes its first transfer afterwards, is given in
*Bingol-URC interface*, Resets.

A reset of the core domain alone also resets the registers, so you must
program them again afterwards. A reset of ``reg_clk`` alone keeps them. At
power-up, use this order:

#. Start every clock.
#. Release ``reg_rst_n`` and ``core_rst_n``.
#. Program the registers with ``enable`` at 0, ``IDLE_INTERVAL`` and
   ``SHIFT`` included.
#. Release ``east_rx_rst_n``, ``west_rx_rst_n`` and ``ring_tx_rst_n``.
#. Set ``enable``, in the order given under Programming a ring.

``IDLE_INTERVAL`` crosses into ``ring_tx_clk`` through a plain two-flop
synchroniser per bit, which is why it is written before the transmit reset
is released.


Register-ring chain
-------------------

The block is one node of a daisy chain. ``reg_in_*`` comes from the previous
node and ``reg_out_*`` goes to the next, and the chain closes at the ring
master. To reach the node at position p (0 being the first node after the
master), the master sends a request with hop p. Each node forwards a frame two
``reg_clk`` cycles after it arrives, and the response returns to the master
round the rest of the chain. The master must keep one request outstanding at a
time and send each frame as seven bytes on consecutive cycles. A request to a
node whose core is in reset is answered when the core leaves reset.


Programming a ring
------------------

Number the nodes 0 to N - 1 in the direction of the sums, with node 0 first
and node N - 1 the head, whose working transmit port faces the fronthaul
partner. For sums travelling east, program every node with ``enable`` at 0 as
follows.

==================  ===============================================================
Field or register   Value
==================  ===============================================================
node_index          the node's number
ring_size - 1       N - 1
head_index          N - 1
work_dir            0
role_east           0 on node 0, 2 on node N - 1, 1 on every other node
role_west           only the working direction's role is used, write the same value
``SHIFT``           the smallest s with 2^s >= N, so 3 for a ring of eight
``WATCHDOG``        150
``IDLE_INTERVAL``   8
``LOCAL_WAIT``      600
``FINAL_WAIT``      1960
``REPLAY_WINDOW``   by position, see below
==================  ===============================================================

The replay window of node k, in nanoseconds, is
83.9 + k(110 + L) + 84.5 + 2L + 141.2 + 3.8 + 20, where 83.9 ns is the first
node's send delay (*Bingol-URC specification*, Ring-latency budget) and L is
the latency of one crossing. It is programmed in core cycles (divide by 0.941
and round down). For a ring of eight with L = 26.7 ns this gives:

====  ====  ====  ====  ====  ====  ====  =============================
0     1     2     3     4     5     6     node
411   556   701   846   992   1137  1282  ``REPLAY_WINDOW`` in cycles
====  ====  ====  ====  ====  ====  ====  =============================

The head never turns. Its window selects the finals that it sends again on its
other port when its output link breaks, counted from each block's completion.
A lost final completed up to FINAL_WAIT plus D + P + 2L + 3.8 ns before the
break is declared, about 2,270 cycles, which is longer than a block stays in
the history (2,150 cycles), so leave the head at its reset value of 4000, which
takes every final that its slots still hold. Clear the counters by writing
each of them, set ``IRQ_ENABLE``, then set ``enable``, starting at the head and
going back to node 0, so that no partial reaches a node that is not yet
enabled.


Scan
----

The block has twelve scan chains, stitched during placement by clock domain
and location. In the RTL ``scan_in`` is unused and ``scan_out`` is tied to 0,
so take the chain order from the netlist and the placed database. The
lengths change with every run.

=======  ===============  =============================
Chains   Clock            Flops in the release run
=======  ===============  =============================
0 to 7   ``core_clk``     1,699 to 2,478 each
8        ``east_rx_clk``  1,329
9        ``west_rx_clk``  1,329
10       ``ring_tx_clk``  628
11       ``reg_clk``      197
=======  ===============  =============================

These are 21,737 scan flops. The flops of the five reset synchronisers are in
no chain, and every synchroniser's first stage is followed by its second in
the chain, so no chain ends on a first stage. Every scan flop shifts through
an inverting output, so a chain of odd length returns its pattern inverted.
The lengths are those that the scan shift simulation (``make scan-flush``)
found in the final database of the release run, where it passed on all
twelve chains.

=========  ============================================================
Mode       Settings
=========  ============================================================
``func``   ``scan_en`` held at 0, ``scan_in`` ignored, each ``scan_out``
           follows the last flop of its chain
``shift``  ``scan_en`` at 1, which also holds every regional clock gate
           open, every clock pin at 10 ns, every reset pin held high
=========  ============================================================

No separate capture mode is defined. A capture cycle with ``scan_en`` at 0
is timed as ``func``. Every scan port, like every other port, meets a buffer
inside the block before any logic.


Power
-----

The block has one supply pair. VDD and VSS each have 13 pins on M7, stripes
0.544 um wide on a 21.6 um pitch that run north to south over the whole core
(y 2.151 to 218.169 um). Connect the chip grid to them from M8. Inside the
block the grid is built by flow/pdn.tcl:

======  ===========  ===========  ===============================================
Layer   Width        Pitch        Use
======  ===========  ===========  ===============================================
M1, M2  0.018 um     0.54 um      rails along the standard-cell rows, joined
                                  by a V1 cut every 0.54 um
M5      0.12 um      10.8 um      straps, and 5.4 um straps over the SRAMs that
                                  tie their M4 supply pins
M6      0.288 um     10.8 um      straps
M7      0.544 um     21.6 um      straps and block pins
======  ===========  ===========  ===============================================

In the release run of 1.2 the block draws 112.5 mW at TT on the sustained workload,
63.2 mW of it in the macros and 15.0 mW in the clock trees. The static IR
drop inside the block, fed at its M7 pins, is 2.54% (17.8 mV) on VDD and
2.82% (19.7 mV) on VSS, against the specification's 3% per rail. The worst
VDD point lies at a leaf buffer of the ungated core tree
(``clkbuf_leaf_124_core_clk_ungated``) at (149.3, 216.8) um, at the north
edge of the core, and the worst VSS point at a clock load cell
(``clkload5``) at (135.2, 148.0) um, near its centre. The analysis takes 4 mW for each 256x128 macro and
3 mW for each 64x256 macro, and the macro figures rest on a typical-only
model, so all of these are estimates. The drops of the chip grid and the block grid add. If the
chip holds the whole path from its supply to the cells to 3%, its own grid
may drop at most 0.46% (3.2 mV) on VDD and 0.18% (1.3 mV) on VSS at the
block's pins.


Keep-outs
---------

The LEF abstract obstructs M1 to M7 and the threshold-voltage layers over the
whole outline, so the chip may route across the block only on M8 and M9, and
must place nothing inside it. Reach each pin from outside the outline on its
own layer. Inside the block, the macros have a 2 um halo without rows, and
the channels between the paired SRAMs carry soft placement blockages. These
concern only the block's own flow.


Spare cells and metal-only fixes
--------------------------------

From release 1.3 the block holds groups of spare cells, placed after global
placement by ``flow/spares.tcl`` and sized in the specification (*Spare
cells*). A group's cells are named ``spare_G_KIND_N`` (for example
``spare_12_aoi22_3``), its spare flops ``spare_G_flop_CLOCK`` after the
clock net that they were put on, and its tie cells and tie nets
``spare_G_tie_N`` and ``spare_G_tied_N``. Every spare input is tied low.
``make spare-report`` lists the spares by kind and gives, for each control
unit, the largest distance from its flops to the nearest spare of each kind.

A later fix uses them as follows; the backlog fix of release 1.4 is the
worked example (``make eco-metal``, mk/eco.mk).

1. Write the RTL and bench change as a patch in eco/, and check it with
   ``make eco-bench`` on a patched copy. The released RTL stays as it is,
   so that ``make`` rebuilds the base database.
2. Map the new logic onto spares by script on the base's final database
   (eco/eco_map.py for the backlog fix). Reuse every net whose function is
   unchanged and map only the new logic. Net and gate names differ between
   two syntheses, so find the nets by function: eco/netsim.py simulates the
   placed netlist from its Liberty functions with random register values,
   and a net is known by its signature. Never add, remove, move or resize a
   cell, because each of these changes a base layer. A spare flop already
   sits on its clock's tree and in its scan chain, so use only its D and QN
   pins (QN also feeds the next flop's scan input). Check the edited
   netlist against the patched function before routing; eco/eco_map.py does
   so and stops on a mismatch (``make eco-map-bad`` shows it failing on an
   edit with ``dir`` swapped).
3. Apply the pin connections with eco/eco_edit.tcl, which lifts and restores
   the spares' and tie nets' ``dont_touch``, writes the list of nets whose
   connections changed, and stops if any instance was added, removed, moved
   or given another master.
4. Route the changed nets with ``eco/eco_route.sh`` (``ECO_IN``,
   ``ECO_NETS``, ``ECO_OUT``). It routes them on M2 to M4 in a scratch
   session with every other net held, splices their wires into the database
   and stops if any other net changed (runs/eco_route_trial.rst). Then run
   the flow's final report and GDS on the result. eco/eco_layout.sh does
   steps 2 to 4 and this, each stage timed, into build/eco/layout.
5. Sign the result off with signoff/bingol_urc_eco.toml (``make
   eco-signoff``), against the patched RTL's synthesis (``make eco-synth``).
   Its ``[frozen]`` table holds the base layers, the clock tree, the pins and
   outline, and V4 and every layer above it. ``make eco-masks`` lists the
   masks that differ from the base, read from the two GDS files layer by
   layer, and fails on any mask outside M1 to M4 and V1 to V3.

Known limits
------------

The sign-off of the release run of 1.2 ended SIGNOFF PASS: every check that applies
passed. Setup and hold are met in both modes at SS, TT and FF, with a worst
setup slack of +8.6 ps at SS and a worst hold slack of +5.6 ps at FF (from
``u_comb_e.pkt_word[31]`` into the east transmit SRAM's ``wd_in[159]``); the
tightest port path is ``dfe_data[124]`` at FF with +7.2 ps. The margins are
thin: a chip that times the block flat should expect hold inside it to
differ by a few ps from the block's own figure. The worst data slew is
0.2855 ns at FF against 0.32 ns, and the worst clock slew 55.2 ps at TT
against 60 ps. The core's latest sink at SS is 344.2 ps, 5.8 ps inside the
specification's 350 ps. The static IR drop on VSS leaves 0.18% of the 3%
budget to the chip grid. The routing check, DRC, LVS and the
gate-level simulation of all twelve testbench runs on the synthesised and the
final netlist pass.

These figures come from ``make signoff`` in a clean checkout of commit
b91a7dc with an empty build folder.


Hand-off views
--------------

``make handoff`` builds the views from the final database into
``build/handoff`` (mk/handoff.mk and scripts/handoff_*.tcl). Views of any
other database, given with ``ODB=``, go to ``build/handoff_dev`` and may lack
the GDS and the SPEF. The views are made in five OpenROAD sessions on two
threads each (the layout views, the SDC of each mode and the Liberty model of
each corner), and a failing session stops the target with the tail of its
log.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - File
     - How it is made
     - What it leaves out
   * - ``bingol_urc.gds``
     - a copy of the flow's final GDS
     - the SRAM layouts: the platform has none, so the fakeram cells in it
       are empty
   * - ``bingol_urc.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
     - every shape inside the block: M1 to M7 are obstructed in full
   * - ``bingol_urc.v``
     - ``write_verilog`` without the physical-only cells (30 masters in the
       release run)
     - taps, fill and other cells without logic, and the supply pins
   * - ``bingol_urc_pg.v``
     - ``write_verilog -include_pwr_gnd``
     - nothing: every instance with its supply pins
   * - ``bingol_urc.spef``
     - ``extract_parasitics`` with the platform's rule file, which has one
       process corner, written only from a routed database
     - corner variation of the wires: the same SPEF serves slow and fast
   * - ``bingol_urc_slow.lib``, ``bingol_urc_fast.lib``
     - ``write_timing_model`` in one session per corner, slow from the SS
       cells and fast from the FF cells, with constraints/func.sdc,
       propagated clocks, ``scan_en`` held at 0 and the SPEF
     - the ``shift`` mode, the delay of an input driver (``set_driving_cell``
       is removed first), and any corner spread of the SRAMs
   * - ``bingol_urc_func.sdc``, ``bingol_urc_shift.sdc``
     - ``write_sdc`` after reading constraints/func.sdc or shift.sdc with
       propagated clocks, both corners and the SPEF, as in the flow
     - the project's comments. Port delays refer to the register clock pin
       nearest the mean arrival
   * - ``manifest.txt``
     - scripts/handoff_manifest.tcl: size and MD5 checksum of every view,
       with these notes
     - the target fails if a view is missing or empty

The per-region latency and skew report is not a hand-off view of this target.
``make clock-report`` writes it from the routed database at SS and FF.

The SRAMs have a typical view only, which both corners use with a derate of
10%. The SRAM arcs of the Liberty models, the SRAM timing in every SDC-based
analysis, the macro power and the IR drop are therefore estimates.

The views in build/handoff of the release run were built by ``make
signoff`` from the final database of commit b91a7dc (release 1.2). Their
manifest.txt names that commit and lists the nine views with the size and
MD5 checksum of each (runs/release_1_2.rst, Release builds). The GDS and
the SPEF carry the date of the last commit that changed a build input, not
the time they were written, so two builds of one commit give the same
checksums for all nine views: two clean builds of b91a7dc, run side by
side, did.
