Trial placement of the full design
==================================

This run is the flow part of a complete CI run (``bash .ci/run`` with CI=true and an empty HOME)
on a clean clone of commit caef6a9, which ended ``ci: 7 passed, 0 failed``. It placed the RTL
in which the unpack word register loads in every cycle. The figures in the README come from it.

.. image:: place.png
   :width: 600

Size
----

Synthesis gave 129,539 cells with 21,606 flops, and 125,094 standard cells are placed besides
taps and the ten macros. The scan-inserted standard cells take 17,638 um2 and the macros
14,348 um2, which is 52.8% of the 280.58 x 216.00 um core (aspect 1.299). SLVT cells are 4.9% of
the placed cells.

::

   Outline derivation
     core at 53% utilisation          60545.0 um2
     core 280.584 x 216.000 um (aspect 1.299, utilisation 52.95%)

Timing
------

Placed setup at SS, with scan flops, clock gates, 5% OCV and 3% uncertainty, misses by 26.6 ps
(31 endpoints, TNS -0.27 ns), inside the 47 ps allowed at this stage. The func view with
``scan_en`` held at 0 gives the same figures. The remaining paths are inside the aligner (block
table into the ``e1`` stage, 16 levels, -26.6 ps) and from the combiner's remote count into the
history's write data (16 levels, 207 um, -13.3 ps). Hold (-12.0 ps) is before the clock tree and
any hold repair.

::

   worst slack max -26.6
   tns max -268.9
   worst slack min -12.0

Checks
------

``make check-floorplan`` passed every item, ``make check-floorplan-bad`` failed the broken copy
as intended, and ``signoff run --early`` on the placed database gave SIGNOFF PARTIAL with lock,
placement (taps of 125,094 cells), constrained, exceptions and sdc passing.

Not run
-------

Clock tree, hold repair, routing, GDS and the whole ``signoff run``. An exploratory stock clock
tree on the previous placement (fifo_valid_place, not committed as a stage) gave up to 615 ps of
core insertion delay at SS and 440 ps of skew, against 350 and 80 ps, so the planned trunk is
still to be built.
