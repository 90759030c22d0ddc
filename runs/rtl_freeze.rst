RTL freeze
==========

The RTL is frozen at commit caef6a9 (*Load the unpack word register in every cycle*). Every file
under rtl/ is unchanged from that commit up to the first full pass, whose layout is built from
it. A later change to the RTL needs a reason from a report, a review or a failing test, and the
run record that makes the change names it.

The first full pass asked for no RTL change. Its placement missed setup by 43.7 ps before the
clock tree, and timing repair after the tree closed setup in the flow (WNS +0.3 ps with the
tree's latencies, placement parasitics), so no report line calls for restructuring logic.

Outline from the frozen netlist
-------------------------------

The outline is derived by flow/outline.tcl from the synthesised netlist of the frozen RTL, in the
clean-clone run of the first full pass (commit 3ef1c7d, build from an empty folder). Every plain
flop is counted at the area of its scan twin, because the flow swaps them all before
placement. The core area is the cell and macro area over the 53% utilisation, and the width is
the square root of the area times 1.3, rounded up to whole sites and rows.

::

   Outline derivation
     standard cells as synthesised     16166.5 um2
     with 21596 flops as scan flops       17740.8 um2
     macros                            14348.0 um2
     core at 53% utilisation          60545.0 um2
     core 280.584 x 216.000 um (aspect 1.299, utilisation 52.95%)

The die adds a 2.16 um margin on each side, so it is 284.904 x 220.320 um.

===================================================== ==============================
Item                                                  Value
===================================================== ==============================
Cells after synthesis                                 129,539, ten of them macros
Flops                                                 21,606, 21,596 of them scan flops
Standard-cell area with scan flops                    17,740.8 um2
Macros, eight fakeram_256x128 and two fakeram7_64x256 14,348.0 um2
Core                                                  280.584 x 216.000 um
Utilisation of the core by cells and macros           52.95%
===================================================== ==============================

Changes after freeze
--------------------

* ``ts_aligner.sv``, ``bingol_urc.sv``: the head holds a reverse partial of a block that completed
  before the current stretch of reverse sums began, until a working partial of that block has
  merged or FINAL_WAIT - LOCAL_WAIT after completion, while its working receive port is up.
  Asked for by the ring coverage sweep of the reference model (``model/ring_coverage.py``, one
  final lost at every latency for a break on link 0 or 1) and by the bench run ``dup_replay``,
  which fails on the frozen RTL with a final of mask 81 instead of ff.
* ``ts_aligner.sv``: a block is marked sent in the cycle after its stream is issued, not when the
  stream ends. Asked for by the bench run ``replay_pair``: with the transmit port held off, the
  backlog replay of the first node read the block as unsent 320 ns after its live stream was
  issued, and the block left twice (3749.8 and 3834.3 ns).
* ``protection_ctrl.sv``: a replay request raised in the cycle in which ``replay_seq`` takes the
  previous one stays pending for the next take. Asked for by the same run, burst 4: the backlog
  request that followed a turn by one cycle was cleared without being taken, and four blocks
  were never replayed.
* ``replay_seq.sv`` (release 1.1): the sequencer skips a slot whose block the ingress has
  replaced between the scan and the load, and marks it taken for the rest of the request. Asked
  for by the bench run ``finals``, part *east order history 147*, which fails on the RTL of
  release 1.0 with a final of carrier 0, timestamp 00030900 and mask 00 on the west port, sent
  while that block was still being written and about 100 ns ahead of its real final (mask ff).
  This is the RTL's form of case M4 of the design review.
