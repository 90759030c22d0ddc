First full pass
===============

This run took the frozen RTL from synthesis to GDS in a clean clone with an empty build folder,
then ran ``make signoff`` on it. Synthesis and placement ran at commit 3ef1c7d; the later commits
up to 3b8eadb changed only the steps after placement, so make restarted from the stage whose
inputs had changed. The flow runs on 8 threads.

.. image:: first_full_pass.png
   :width: 600

Stages
------

================================ ========== ==============================================
Stage                            Run time   Result
================================ ========== ==============================================
Synthesis, floorplan, placement  about 20   129,539 cells; placed WNS -43.7 ps, TNS -0.96 ns
                                 minutes    at SS with ideal clocks
Clock tree and functional repair 18.9 min   setup WNS +0.3 ps; 12,439 hold buffers, hold
                                            still -53.1 ps (TNS -7.6 ns)
Scan enable tree and shift hold  about 5    273 buffers on ``scan_en``, 2,552 hold cells,
                                 minutes    hold +15.0 ps with SE free
Global route and repair          25.2 min   no overflow, 20.9% of resources; setup
                                            +1.5 ps, 706 hold buffers, hold +15.0 ps
Detailed route, iterations 0, 1  69.8 min   42,149 violations after iteration 0, 4,410
                                            after iteration 1; 955 mm of wire, 1.48
                                            million vias; 46 GB at its peak
Fill, final report, GDS          about 10   143,151 standard cells besides fill and taps
                                 minutes
================================ ========== ==============================================

Clock tree
----------

The core clock enters at the centre of the south edge. flow/clock_trunk.tcl puts one BUFx16f
there, which drives about 90 um of trunk up the centre line to the taps at the height of the
core sinks' centre (142.5, 91.0 um): the four regional gates, swapped to ICGx4 SLVT, and the
ungated tap. The tree builder skips a net that a buffer already drives, so the ungated tap is
an AND2x6 with one input tied high. Trees are built only below the five taps and in the other
four domains, with BUFx12f SLVT.

The SRAM clock pins are taken off their nets before the tree is built, because the tree
builder makes a separate macro tree for them that clocked them up to 170 ps ahead of the flops.
After the tree, flow/clock_balance.tcl gives each SRAM a BUFx12f at its pin, fed from the net
above the nearest leaf of its region. It then adds delay buffers between the trunk and each
early region's gate until the midranges of the regions' late arrivals meet:

::

   Region clk_tap_ungated     322.4 to  383.3 ps
   Region u_cg_east.u_icg     239.0 to  262.3 ps
   Region u_cg_west.u_icg     248.5 to  284.3 ps
   Region u_cg_align.u_icg    302.0 to  353.7 ps
   Region u_cg_replay.u_icg   162.5 to  175.5 ps
   Region clk_tap_ungated     0 delay buffers, midrange  352.8 ps, target  352.8 ps
   Region u_cg_east.u_icg     7 delay buffers, midrange  353.0 ps, target  352.8 ps
   Region u_cg_west.u_icg     6 delay buffers, midrange  355.0 ps, target  352.8 ps
   Region u_cg_align.u_icg    1 delay buffers, midrange  343.2 ps, target  352.8 ps
   Region u_cg_replay.u_icg  12 delay buffers, midrange  346.6 ps, target  352.8 ps

These are placement estimates at SS. The ungated region sets the latency: its tree has 670
buffers for 8,800 sinks spread over the whole core, and its SRAM buffers are its latest sinks.
A stock tree without taps had spread from 111 to 465 ps on the trial placement.

Fixes made during the run
-------------------------

The first global route stalled for over 30 minutes in its extra iterations. The database showed
``scan_en`` as one net of 21,601 pins: both modes hold it constant, so the port buffering and
every repair had left it alone. The scan pass now buffers it at the port and repairs the net
with ``scan_en`` free, and global routing then took 84 s without overflow.

Functional hold repair after the tree stopped at -53.1 ps with 10,957 endpoints at first,
because only plain buffers were allowed. Most endpoints were scan inputs between regions and
the ``scan_in`` ports. The scan pass allows the kit's HB hold cells and closed hold in 99 s
with 2,552 of them.

Detailed routing
----------------

Each iteration of the detailed router took 30 to 40 minutes at 143,000 nets and up to 46 GB,
so a converged route did not fit into this pass. The flow settings stop it after iterations 0
and 1 (``DETAILED_ROUTE_END_ITERATION = 1``), which left 4,410 violations in the router's
report (3,461 in the sign-off's own checker, which leaves out markers at its tiles' edges):

::

   2220 Lef58EolKeepOut
    936 Recheck
    496 Lef58SpacingEndOfLine
    427 Metal Spacing
    252 Short (171 on M2, 71 on M3, 10 on M4)
     74 Lef58CutSpacingTable
      5 Cut Short

The shorts are what LVS reports as 172 shorts between nets. Routing is light (20.9% of the
global router's resources, M5 to M7 below 14%), so the violations are those of an unfinished
search and not of congestion. The next pass lets the router converge. On this machine that
needed 40 GB of swap besides the 48 GB of memory.

Clock tree after routing
------------------------

``make clock-report`` extracts the routed database and reads each corner alone:

::

   Clock tree at SS, 6_final.odb, parasitics extracted from the routed database
   group             sinks      min     mean      max     skew  early min
   ungated            9132    300.5    311.5    362.1     61.6      258.6
   east_side           760    327.8    339.7    351.8     24.0      283.6
   west_side           760    319.8    339.2    357.7     37.9      275.5
   align_combine      7290    298.1    313.7    346.5     48.4      255.8
   history_replay      181    334.4    340.0    348.1     13.7      290.2
   core_domain       18123    298.1    315.0    362.1     64.0      255.8

   Clock tree at FF, 6_final.odb, parasitics extracted from the routed database
   core_domain       18123    208.0    219.9    268.7     60.7      180.5

   SLVT cells 8418 of 143151 standard cells (5.9%), limit 35%: met

At SS the latest sinks are the four history SRAMs on the ungated branch (362 ps), 12 ps over the
350 ps target. Skew is 64.0 ps at SS and 60.7 ps at FF, inside 80 ps. A trial on the earlier
placement fed the SRAM buffers from two levels above the nearest leaf instead of one, and
brought the ungated region's latest sink from 355 to 349 ps at placement. It is not in this
pass.

Sign-off
--------

``make signoff`` ran the clock report, the scan shift simulation of the final layout and its
broken-chain run, the hand-off views and ``signoff run`` on 12 cores, which took 35 minutes and
ended:

::

   SIGNOFF FAIL bingol_urc (not signed off): 20 passed; failed: gatesim, routing, drc, lvs,
   slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
   record

The lock check reads N/A in the clean clone, which has no copy of the locked files beside it; in
the working checkout it passes. Every failed item is in signoff/pending with its figure.

============================== ======================================================
Check                          Result
============================== ======================================================
design, bench, coverage,       pass (coverage 97.8% of lines, 97.1% of branches;
mutants                        mutants 26 of 30 and 17 of 20)
size, structure, crossings,    pass (129,529 cells after synthesis by the check's
equiv, rtl                     count, 8,507 crossings under ten entries)
placement, macros, grid        pass (143,151 placed cells, 56.1% utilisation)
power, ir                      pass (118.0 mW at TT, IR drop 2.70%, 18.9 mV)
corners, parasitics, sdc,      pass
constrained, exceptions
slack                          setup func SS -14.4 ps on 22 endpoints; hold SS -6.0 ps
                               on the scan_in[0] port path, both modes; FF passes
clocks                         92.4 ps of slew at TT on one reg_clk flop (limit 60)
electrical                     scan_en tree slew up to 0.42 ns at 1,008 to 1,574 pins;
                               eight scan ports without a buffer
routing, drc, lvs              3,461 router violations, 27 DRC markers on M4 and V4,
                               172 shorts, all from the unfinished detailed route
gatesim                        every run failed at 1.9 ns: the testbench judged the
                               transmit headers before the reset had acted
============================== ======================================================

The scan shift simulation passed all twelve chains of the final layout (2,260 to 2,266 flops in
each core chain, 1,329, 1,329, 628 and 199 in the others), and its run with two scan inputs of
chain 4 swapped failed on chain 4 alone. The hand-off views were written: GDS, LEF, two
netlists, SPEF, one Liberty model per corner and the SDC of both modes.

The gate-level failure was the testbench's. Its transmit and register-ring monitors now judge
nothing until their reset has been asserted for two cycles, because a gate-level start is
random. With that change ``signoff run --only bench,gatesim`` on the same netlists passed all 24
items (12 runs on the synthesised and 12 on the final netlist, from three random starts and from
all ones), and the bench still passes all 12 runs.

Next pass
---------

Let the detailed router converge, repair timing on the routed database, buffer the scan ports
and rebuild the scan enable tree against routed slews, feed the SRAM clock buffers from higher
in the tree.
