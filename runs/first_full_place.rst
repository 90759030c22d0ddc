First placement of the full RTL
===============================

This run took the whole RTL, with LANES = 4, through synthesis, floorplan and placement with
``make place`` (NUM_CORES=4). It decides the area work and the lane count, because it is the
first count of the full design.

.. image:: first_full_place.png
   :width: 600

Size
----

Synthesis gave 154,776 cells against the planned 50,000, with 28,010 flops, 15,591 buffers from
ABC and 19,640 um2 of standard cells (21,682 um2 as scan flops). The core that 53% utilisation
and 1.3:1 give is 297.3 x 228.7 um, against 234 x 180 um in the First floorplan section of the
specification. After placement 148,024 standard cells remain, besides 9,145 taps and the 10
macros. The four FIFOs, the history, the two aligners
and the two combiners hold four fifths of the logic, and the FIFO memories are flops. The lane count
scales only the combiners and the ingress, about a fifth of the logic, so by this estimate
LANES = 3 alone would not bring the design near 50,000 cells, and the queue depths and widths must
come down.

::

   Chip area for module '\bingol_urc': 33682.659760
     of which used for sequential elements: 8168.590800 (24.25%)
   Design area 36029 um^2 53% utilization.

Timing
------

Placed setup at SS misses by 116.8 ps (924 endpoints, all in ``core_clk``). The worst path of 660
of them, and 85% of the TNS, starts at the core reset synchroniser ``u_rst_core``. One flop at the
south edge resets most of the core domain, so seven buffers and 101 um of wire take 766 ps before
the reset reaches the next-state logic. The remaining misses are the history write data
(``stage_out`` through the overtake guard and ``write_go`` into 512 ``wd_in`` pins, 18 levels,
-50.5 ps) and the aligner's mask match into the history (16:1 mux of ``slot_ts`` and a 32-bit
compare, 14 levels, -23.5 ps). No SRAM read, bank multiplexer or ring bus is among them. The fix
is in the RTL: register the core reset again in each unit, keep the reset out of the FIFO write
enable, and take ``write_go`` out of the history write-data select.

::

   worst slack max -116.8
   tns max -15018.5
   worst slack min -10.3

Fast-corner SRAM views
----------------------

OpenSTA warned in every step that the fakeram libraries already existed, because the same
typical-only files were read for both corners::

   [WARNING STA-1140] .../fakeram_256x128.lib line 1, library fakeram_256x128 already exists.

The arcs were the same either way (clock to ``rd_out`` 239.8 ps at both corners, with the 10%
derate). The flow now reads a copy of each view with the library renamed for the fast corner,
written under build/ at run time, and the warning is gone from every log of this run.

Results
-------

=========================== ================= ====================
Figure                      Specification     This run
=========================== ================= ====================
cells as placed             about 50,000      148,024
standard-cell area          about 8,000 um2   21,681 um2
core                        234 x 180 um      297.3 x 228.7 um
utilisation                 53%               53.0%
setup WNS, SS, placed       -47 ps or better  -116.8 ps
setup TNS                                     -15,018.5 ps
hold WNS, ideal clocks                        -10.3 ps
STA-1140 warnings a step                      2 before, 0 after
run time, synthesis                           3 min 39 s
run time, floorplan+place                     34 min
=========================== ================= ====================

The floorplan check passed every item, the check on a broken copy failed on 8 items as it should,
and the early sign-off gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc
passing.

Not checked
-----------

The clock tree, routing, overflow after global routing, DRC, the shift mode and the fast-corner
setup were not run. Hold is before the tree and before any repair. Every SRAM figure rests on the
typical-only fakeram views and is an estimate. The per-unit logic counts come from a separate
generic synthesis and are shares, not cell counts.
