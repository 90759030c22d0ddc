Placement after the first queue reductions
==========================================

This run repeats the first full placement on the RTL after the first cuts to FIFO depths and
queue widths, with ``make place`` from the top Makefile. It shows how far those cuts go and
which path now limits the clock. The metric reports of the flow are off from this run on
(SKIP_REPORT_METRICS), which took the whole run from synthesis to placement down to 21 minutes.

.. image:: reduced_queues_place.png
   :width: 600

Size
----

Synthesis gave 30,529 fewer cells and 7,361 fewer flops. Most came from the receive and transmit FIFOs,
the combiners and the ingress, while the history and the aligners grew by about 500 and 400 flops.
The design is still about 2.4 times the planned 50,000 cells.

::

   Chip area for module '\bingol_urc': 29617.347520
   core 277.668 x 213.840 um (aspect 1.298, utilisation 52.93%)

Timing
------

Placed setup at SS got worse, from -116.8 to -211.5 ps, and the TNS from -15.0 to -99.8 ns.
576 of the 660 failing endpoints are history SRAM pins (``ce_in``, ``wd_in``, ``addr_in``), and
all of them start at the west combiner's ``carrier`` register. That register is the reader
carrier of the overtake guard in the history. The guard compares it, and then ``write_go`` and
``wb_go`` select the bank request and gate 512 bits of write data, so the path has 20 levels and
897 ps of cells. The reset fan-out that dominated the first run now accounts for 84 endpoints.
The fix belongs in the RTL of the history: select the write data by the write-back grant alone,
and register the reader state before the guard.

::

   worst slack max -211.5
   tns max -99805.6
   worst slack min -11.0

Results
-------

=========================== ================= ====================
Figure                      First placement   This run
=========================== ================= ====================
cells as placed             148,024           119,931
flops                       28,010            20,649
standard-cell area          21,681 um2        17,335 um2
core                        297.3 x 228.7 um  277.7 x 213.8 um
setup WNS, SS, placed       -116.8 ps         -211.5 ps
setup TNS                   -15,018.5 ps      -99,805.6 ps
hold WNS, ideal clocks      -10.3 ps          -11.0 ps
placement overflow          0.0996            0.0995
run time, make place        38 min            21 min
=========================== ================= ====================

The floorplan check passed every item (utilisation 52.8%, aspect 1.298), the check on a broken
copy failed on 8 items as it should, and the early sign-off gave SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passing.

Not checked
-----------

As in the first run, nothing after placement was run. Hold is before the tree and any repair, and
every SRAM figure rests on the typical-only fakeram views and is an estimate.
