IR drop of the power grid for 1.3
=================================

Release 1.2 reads a static IR drop of 2.54% on VDD and 2.82% on VSS against
the 3% limit. The next release must read at most 2.5% on each rail, and its
detailed router must stay at or below 34.4 GB. This record measures the two
grid changes of 1.2 apart, finds where the drop sits, and gives the grid
change that 1.3 takes.

Every run here rebuilds the grid on a copy of ``rel12a``'s final database
(``signoff/bingol_urc/layout/final.odb``). The VDD and VSS special wiring and
pins are removed, the grid commands are sourced and ``pdngen`` is run. The
sign-off's own IR scripts then run on the copy, with only the database path
and the output folder changed, so the cell powers, layer resistances and M7
sources are those of the release. Each run is a folder under
``build/h3/runs`` and is made by ``build/h3/build_grid.sh NAME`` from
``build/h3/grids/NAME.tcl``. Each IR run takes about 1 min on one thread and
2 GB (2 min with the 1.1 grid).

Calibration
-----------

The rebuilt 1.2 grid (run ``g12``) has exactly the cut and wire counts of the
final database, and its voltage files are byte-equal to the sign-off's::

   [INFO PSM-0040] All shapes on net VSS are connected.
   Worstcase IR drop: 1.97e-02 V
   Percentage drop  : 2.82 %

The two changes apart
---------------------

The 1.1 grid is commit 71fa01f's ``flow/pdn.tcl``. Change (a) is the V1 cut
pitch of 0.54 um on the M1 to M2 rail connection, and change (b) the
on-grid M3 and M4 pads of the M2 to M5 stacks.

=================== ====== ============ ============ ==============================
Grid                Run    VDD          VSS          Worst instance, location (um)
=================== ====== ============ ============ ==============================
1.1                 g11    2.41% (16.90 2.54% (17.81 VDD ``clkbuf_leaf_124_core_clk_
                           mV)          mV)          ungated`` (149.256, 216.810),
                                                     VSS ``clkload5`` (135.162,
                                                     147.960), in every run
1.1 and (a)         g11a   2.54% (17.76 2.82% (19.72
                           mV)          mV)
1.1 and (b)         g11b   2.34% (16.39 2.54% (17.80
                           mV)          mV)
1.2, (a) and (b)    g12    2.54% (17.76 2.82% (19.71
                           mV)          mV)
=================== ====== ============ ============ ==============================

Change (a) adds the whole rise that the grid makes, 0.86 mV on VDD and 1.91
mV on VSS. Change (b) lowers VDD by 0.51 mV without (a) and changes nothing
with it. Note that the 1.1 grid reads 2.41% and 2.54% on the 1.2 database,
not the 2.13% and 2.41% of 1.1's sign-off on its own database, so part of
the rise between the releases comes with the 1.2 placement and was not
analysed further. Reverting (a) alone would leave VSS at 2.54%, over the
target, and would bring back the 4.4 million V1 cuts.

Where the drop sits
-------------------

Every instance within 2 mV of the worst on either rail lies in one channel
of cells, x = 134.45 to 150.45 um, between the SRAMs ``u_history.u_hist1``
and ``u_history.u_hist2`` (macro row at y = 134.1 to 218.1 um) once their
2 um halos are taken off. The core M5 straps stop at the halos, and at the
10.8 um pitch this 16 um channel holds a single strap pair (VSS at x =
142.80 um, VDD at 142.99 um). The M1 and M2 rails of the channel are
therefore fed from one side only, over up to 7.7 um, and the channel's
whole current goes up one M5 strap. The 8 um channels between the other
SRAM pairs each hold one pair.

The breakdown below follows the worst instance to the M7 straps. The grid
netlist was written by ``write_pg_spice`` with the sign-off's setup, each
resistor's drop was taken as its current from the sign-off's current file
times its resistance, and the path of least total drop was found
(``build/h3/worst.py``). Its length equals the worst drop to within 0.01
mV, so the path follows the current.

=========== ============= ============= ============= ===========================
Part        g12 VSS (mV)  g11 VSS (mV)  g12 VDD (mV)  Note
=========== ============= ============= ============= ===========================
M1 rail     3.93          4.39          2.32          VSS path runs 7.6 um west
V1          0.13          1.94          0.03          to east along the rails to
M2 rail     7.47          3.28          3.35          the stack at x = 142.86 um
V2, V3, V4  1.39          1.39          0.90
M5          2.75          2.76          6.80          VDD: 8.6 um of the one strap
V5          0.30          0.30          0.33          down to the M6 at y = 208.26
M6          3.47          3.47          3.64
V6          0.28          0.28          0.39
M7          0.00          0.00          0.00          sources cover the straps
Total       19.71         17.81         17.76
=========== ============= ============= ============= ===========================

On VSS the M1 and M2 rails carry 11.5 mV (58%) of the 19.7 mV. With the
dense V1 array of 1.1 the rails act as one conductor. With a cut every 0.54
um the current stays longer on the M2 rail, and the rail part rises from 9.6
to 11.5 mV. On VDD the single M5 strap of the channel carries 6.8 mV (38%),
and the rails 5.7 mV. Both parts have one cause, the single strap pair of
the channel.

The change
----------

The fix puts more M5 straps into the channel and adds no V1 cut. Two
variants were measured, and the recommended grid (``pdn_recommended.tcl``)
was built and run again as its own check (run ``recommended``, equal counts
and voltage files to ``m5p72``):

========================== ====== ======= ======= ===============================
Grid                       Run    VDD     VSS     Worst instance
========================== ====== ======= ======= ===============================
1.2                        g12    2.54%   2.82%   channel cells (above)
M5 pitch 5.4 um            m5p54  1.69%   1.81%   ``u_align_e.u_bank1.u_sram``
                                                  (274.384, 176.016), both rails
M5 pitch 7.2 um            m5p72  1.69%   1.81%   as ``m5p54``
========================== ====== ======= ======= ===============================

With either pitch the worst node moves to the SRAM ``u_align_e.u_bank1``,
which reads 11.83 mV and 12.70 mV in every run including ``g12``, so its
drop does not depend on the core M5 pitch. The channel's own worst falls
as follows:

============ ============================ ============================
Run          VDD, channel                 VSS, channel
============ ============================ ============================
g12          17.76 mV (2.54%)             19.71 mV (2.82%)
m5p72        9.80 mV (1.40%)              11.54 mV (1.65%)
m5p54        6.82 mV (0.97%)              7.53 mV (1.08%)
============ ============================ ============================

At 7.2 um the channel holds two pairs (x = 139.2 and 146.4 um), which leaves
4.8 um and 3.7 um of rail at its ends, and each 8 um channel keeps one
pair. Three M5 pitches make one M7 pitch of 21.6 um, so the pattern of
straps repeats with the M7 straps. On ``clkload5`` the rail part falls from 11.5 to 6.2 mV and
the M5 part from 2.8 to 1.6 mV.

Counts of the supply shapes on both nets, from ``build/h3/count.tcl``:

========== ========== ========== ========== ========== ======= ======== ====== ====
Run        V1 cuts    V2 cuts    V3 cuts    V4 cuts    V5 cuts V6 cuts  M3     M5
                                                                        pads   wires
========== ========== ========== ========== ========== ======= ======== ====== ====
g11        4,417,132  44,739     29,826     43,266     2,368   14,560   14,913 136
g12        295,514    44,739     29,826     43,266     2,368   14,560   14,913 136
m5p72      295,514    65,502     43,668     57,108     3,072   14,560   21,834 172
m5p54      295,514    88,350     58,900     72,340     3,840   14,560   29,450 204
========== ========== ========== ========== ========== ======= ======== ====== ====

The M1, M2, M6 and M7 wires are 3,091, 3,091, 40 and 26 in every run. The
V6 cut pitch of 0.078 um and the on-grid M3 and M4 pads are kept. The 7.2
um pitch adds 48,447 cuts on V2 to V4, 704 on V5, 6,921 M3 pads (with
their M4 pads) and 36 M5 strap pieces to 1.2, about half of what the 5.4 um
pitch adds, and the channel reads 1.65% on VSS.
The 5.4 um pitch gains nothing at the rail's worst node, which is set by
the SRAM.

Recommended ``flow/pdn.tcl``
----------------------------

Only the M5 line of the core grid changes::

   # Put the M5 straps every 7.2 um. The 2 um halos of the history SRAMs leave
   # a 16 um channel of cells between u_hist1 and u_hist2 that the 10.8 um
   # pitch fed from a single strap pair, so rails ran up to 7.7 um to it from
   # one side and set the worst IR drop. At 7.2 um that channel gets two pairs
   # and each 8 um channel keeps one.
   add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 7.2 -offset 0.3

Not measured
------------

- The router's memory was not measured by a router run. The V1 count is
  unchanged. The 1.2 change removed 4.1 million V1 cuts for 13.4 GB, and
  the same rate for the 48,447 new cuts on V2 to V4 would give about 0.2 GB,
  under the 0.8 GB left to 34.4 GB. Cuts and pads on other layers may not
  weigh the same in the router, and the extra stacks also take M3 and M4
  tracks beside each rail crossing, which can change routing time and
  violations.
- The new grid was built on the final database, not in the flow's
  floorplan stage. For the 1.2 grid both give the same counts.
- No rule check of the new grid and no timing were run.
- The drop of ``u_align_e.u_bank1.u_sram`` (1.81% VSS), now the worst, was
  not broken down.
- The 1.3 placement will differ, and the channel's 1.65% leaves 0.85 points
  to the target on VSS.
