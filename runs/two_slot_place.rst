Placement of the two-slot combiners
===================================

The two-slot combiners and the head's final queue (RTL of 7aab1d6) missed setup at placement by
229.1 ps at SS, against 55.3 ps for release 1.6. The RTL changes below shorten the paths that the
two slots lengthened, and keep every port and every cycle of the design as it was: the logs of
all 12 bench runs are identical to those of 7aab1d6, and the ring runs lose the same blocks.

Each placement was run with ``make place FLOW_CORES=5`` in its own build folder and timed with
``scripts/sta_place.tcl`` (``RESULTS=build/flow/results openroad -exit -no_init -no_splash
scripts/sta_place.tcl``; SS, ideal clocks, placement parasitics).

Cause
-----

The worst paths of 7aab1d6 started in the combiners:

- ``rem_count`` through the remote claim, the read slot multiplexers and ``rd_req``, then the
  history's ``read_busy`` and ``wb_go`` into the write data select of every bank (25 levels,
  -229.1 ps), and the same grant into the enables of the write-back store and head (1,696 and
  256 endpoints, -121.0 ps).
- ``active`` through ``stream_settled``, the aligner's ``run_handoff`` and issue priority into
  the command registers (-95.3 ps).
- The other aligner's ``tail_valid`` through the pending final multiplexer across the die into
  the 32-bit compare of ``learn_newer`` (-117.7 ps).

Fix
---

=========  ===================================================================================
Commit     Change
=========  ===================================================================================
3ae5b44    The bank write data is chosen by the write-back heads' valid and guard flops alone.
070b1ba    ``remote_claimable`` and the slot part of ``stream_settled`` are flops loaded from
           the next state.
8857cb7    ``learn_newer`` reads the other aligner's command flops, since a final leaves from
           the run and never from the tail.
85a1a6a    ``wait_carrier`` is a flop beside ``dec_ptr``, so the slot lookups of the decision
           pipeline start from flops.
b665377    ``older_reading`` and ``read_slot`` are flops, the write-back store writes every
           input, and the head loads whenever it is free.
d8f947e    The start check's result joins those flops after them, not ahead of them.
=========  ===================================================================================

Commit efb6278 also split the pending final into its tail and run records for the other
aligner's compares (-50.1 to -25.5 ps on ``cmd_ts``). It was reverted in fc28048, because
``pending_carrier`` then fed only ``queued_carrier`` and the mutation check caught 25 of 30.

Results
-------

==================================  ==========  ==========  ==========  ==========
Figure at placement, SS             7aab1d6     070b1ba     efb6278     d8f947e
==================================  ==========  ==========  ==========  ==========
Worst slack                         -229.1 ps   -93.6 ps    -76.5 ps    -64.3 ps
Total negative slack                -244.9 ns   -23.0 ns    -3.5 ns     -6.7 ns
Failing endpoints                   3,272       1,376       216         430
Cells after synthesis               156,496     157,030     156,802     156,417
==================================  ==========  ==========  ==========  ==========

Placement varies from run to run by some tens of picoseconds on the same kind of path, so the
columns compare the groups of paths rather than single endpoints. Placed utilisation stays 59%.

::

   worst slack max -64.3
   tns max -6706.7

What remains
------------

The worst slack of d8f947e is 9 ps short of release 1.6 at placement, and these paths remain:

- ``u_align_w.run_index`` through ``release_remote`` and the issue priority into ``run_overdue``,
  ``run_valid`` and ``run_start`` (-64.3 to -50.5 ps), inside the aligner.
- The history's ingress queue head (``entry_out``) into the write data of banks 2 and 3
  (-52.1 ps), which the two slots did not change.
- ``learn_newer`` of both aligners (-50.4 ps), now on the path that release 1.6 had.
- The write-back head (174 endpoints, -37.8 ps) and ``cmd_ts`` (-42.5 ps), the latter gained
  back by the reverted split.

The clock tree, global route and their repair were not run.
