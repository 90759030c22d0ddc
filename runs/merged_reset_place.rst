Placement with one registered core reset per unit
=================================================

This run placed the RTL of commit e2ce55c, in which every core unit except the ingress takes the
core reset through a flop of its own in the top level, and the history steers its write data by
bank. It was run with ``make -f mk/flow.mk place WORK_HOME=build/flow_run3`` (NUM_CORES=4).

Size
----

Synthesis gave 128,684 cells, 4,437 more than the previous run, mostly from the aligners'
newest-final table. The outline from 53% and 1.3:1 is 279.7 x 215.2 um.

Timing
------

Placed setup at SS missed by 125.2 ps (911 endpoints, TNS -21.7 ns). Two causes remain:

- Synthesis merged the fourteen inferred copies of the core reset into one flop at (161, 98),
  which again drove both unpack units across the die (-94.2 ps into ``u_unpack_w.word_data``).
  The ``keep`` attribute on the process did not survive mapping.
- The combiners' packet carrier still reached the history's ``ce_in`` and ``addr_in`` through the
  overtake guard (23 levels, -125.2 ps), now that the write data no longer did.

::

   worst slack max -125.2
   tns max -21727.0
   worst slack min -10.4

Fix
---

reset_pipe instantiates a kit flop for each unit's copy, which the merge leaves alone (commit
1f58e9b). The history registers the reader pointers at its input and computes each queue entry's
hold a cycle ahead (commit a0035e5). Both go into the next run. Hold, the clock tree and routing
were not run.
