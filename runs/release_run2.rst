Second release run
==================

The first release run (runs/release_run.rst) ended SIGNOFF OPEN with two
items open: data slew on placement-repair nets, and the clock slew of one
``reg_clk`` synchroniser leaf. Both were traced on that run's databases to a
cause before routing, fixed in the placement stage (commit c8bde22), and the
whole flow was run again: ``make signoff`` from a clean clone of c8bde22 with
an empty build folder, on 8 flow threads and 12 sign-off cores, in
``/var/cache/bingol_urc/release2``.

Causes and fixes
----------------

Data slew. The first release run broke the 0.32 ns limit at 87 pins at FF,
all on three nets: ``net22318`` (a ``BUFx24`` driving 91 loads, 35 of the
pins), ``net21979`` (a ``BUFx10``, 84 loads, 32 pins) and ``net22378`` (a
``BUFx10``, 85 loads, 20 pins). Read on the placed database with placement
estimates and on the final database with the sign-off's FF parasitics:

============ ===== ===================== ====================
Net          Loads Worst load slew,      Worst load slew,
                   placed (estimate)     routed (FF, SPEF)
============ ===== ===================== ====================
net22318     91    140.0 ps              376.8 ps
net21979     84    157.1 ps              341.2 ps
net22378     85    146.4 ps              329.0 ps
net17255     95    155.4 ps              292.4 ps
net23551     104   119.5 ps              152.7 ps
============ ===== ===================== ====================

``net22318`` has 16.9 fF of wire against 48 to 81 fF of pin capacitance,
so the slew at its far loads comes from the routed wire's resistance, which
the Steiner estimate misses by a factor of up to 2.7. No slew margin in
placement repair covers that (the nets were under 0.16 ns estimated, against
a repair target of 0.288 ns), and the post-route ECO swaps flavours only; the
driver was already SLVT. Other nets of that size met the limit
(``net23551``, 104 loads, above), but no net of 48 loads or fewer broke it
in this run or in the closure pass.

The fix is flow/place_fanout.tcl, run before placement repair: each signal
net of more than 48 loads gets one level of buffers, over groups of up to 32
loads cut across the longer side of their box, each buffer at its group's
centre. The resizer's own fanout repair (``set_max_fanout 48``) was tried
first, in a placement of its own from synthesis: it put repeaters of 47 and
48 loads in series (277 ps of slew each), and the placed setup slack at SS
fell to -249.9 ps against -95.0 ps in the first release run. The split was
tried on that placement's global placement in a scratch session: 348 nets,
878 buffers, and repair_design then left -92.5 ps, as it did without the
split.

Clock slew. ``u_reg_ring.u_sync.stage1_reg[2]`` and its second stage
``sync_reg[0][2]`` sat at the north edge (144, 217 um). The other sinks of
their leaf, ``clknet_4_10__leaf_reg_clk``, were at x 200 to 204 um. The
scan hook had moved the first stage onto the second after global placement,
but left the inverter that restores the polarity of QN (``_128674_``) at
(173, 94 um), 125 um away, so placement repair put three repeaters on the
wire to it and back. The pair's own place came from global placement, which
sees no timing on the first stage. flow/scan_stitch.tcl now moves each
synchroniser pair, with the cells between its two stages, beside the nearest
flop of its clock that is not itself in a pair. In this run that moved 72
pairs and 73 cells between stages, the farthest pair by 58.6 um.

Both fixes change placement, so the route had to run again. The pending
rows of both items were removed in the same commit.

Run
---

The run was started from a clean clone of c8bde22 with an empty build
folder. Its results are added to this record when it ends.
