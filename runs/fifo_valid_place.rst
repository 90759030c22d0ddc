Placement with the receive FIFO's valid kept off the reset
=========================================================

This run placed the RTL of commit 1131a5c, in which the receive FIFO leaves the reader's own
reset out of ``rd_valid``. It was run with ``make -f mk/flow.mk place WORK_HOME=build/flow_run5``
(NUM_CORES=4).

Size
----

Synthesis gave 129,610 cells with 21,606 flops, and the outline from 53% and 1.3:1 is
280.6 x 216.0 um.

Timing
------

Placed setup at SS misses by 59.3 ps (93 endpoints, TNS -1.6 ns), the same in the func view with
``scan_en`` held at 0. The core reset no longer appears in any failing path. What remains:

- The west receive FIFO's flush synchroniser, placed near the west edge, through ``rd_valid``
  and the take decision into the 128 enables of the east unpack's word register (14 levels,
  139 um, -59.3 ps, 47 endpoints).
- Inside the history, the registered set request into ``apply_mask_or`` (15 levels, -45.2 ps).
- Inside the west aligner, the block table into the ``e1`` stage (16 levels, -45.0 ps).
- The history's ingress queue head into the SRAM write data (15 levels, -32.0 ps).

::

   worst slack max -59.3
   tns max -1648.5
   worst slack min -11.1

Fix
---

The unpack word register is read only in the cycle after a header or word is taken, so it now
loads in every cycle and the decision stays off its enables (commit caef6a9).
