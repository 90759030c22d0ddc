Placement with the overtake guard registered
============================================

This run placed the RTL of commit a0035e5: the per-unit core reset copies are kit flops, so
synthesis no longer merges them, and the history registers the reader pointers at its input and
works out each queue entry's hold a cycle ahead. It was run with
``make -f mk/flow.mk place WORK_HOME=build/flow_run4`` (NUM_CORES=4).

Size
----

Synthesis gave 129,821 cells with 21,606 flops. The outline from 53% and 1.3:1 is
280.7 x 216.0 um.

Timing
------

Placed setup at SS missed by 80.9 ps (316 endpoints, TNS -8.1 ns). Timed as sign-off times the
func mode, with ``scan_en`` held at 0, 228 endpoints fail and the worst is unchanged:

- From the receive ports' core reset copies, through the receive FIFO's flush into ``rd_valid``,
  into the 128-bit word register of the unpack unit across the die (16 levels, 237 um,
  -80.9 ps west and -55.9 ps east).
- ``u_align_e.dec_ptr`` into ``e1_head_mask`` inside the aligner (15 levels, -31.7 ps).

The other 88 endpoints start at the ``scan_en`` port, which the flow's SDC leaves free so that
shift paths get hold repair; sign-off holds it at 0 in func.

::

   worst slack max -80.9
   tns max -8136.6
   worst slack min -10.9

Fix
---

The receive FIFO leaves the reader's own reset out of ``rd_valid``; the reader is in reset in
the same cycle, and ``out_valid`` still clears at the next edge (commit 1131a5c).
