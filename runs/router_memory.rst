Detailed routing memory
=======================

The detailed router of release 1.1 peaked at 47.05 GB on a machine of 48 GiB,
and the ECO stage's second router at 47.8 GB with swap in use. This record
reads the router's own memory lines, tests the reading on copies of 1.1's
global-routed database one change at a time, and gives the fix that release
1.2 takes.

The database
------------

Release 1.1's flow was rebuilt through global routing from commit 8f6ad5b,
whose stage inputs equal those of 71fa01f (run ``base11``, 21:49 to 22:50 UTC
on 2026-12-23), and its detailed route ran with the flow's own script and
settings. It reproduced 1.1's routing: the same M4 marker at (153.903,
123.402) um that the sign-off found in 1.1 (below, *The M4 marker*). When it
starts, the router holds:

============================== ===============================================
Instances                      145,158: 136,338 standard cells, 16 tie cells,
                               8,794 tap cells, 10 SRAM macros (fill cells
                               come after routing)
Unique instances               650 (636 pin-access patterns, 493,034 cell pins)
Nets                           138,477 signal and clock nets, 2 supply nets
Guides                         1,354,776
GCell grid                     499 x 386 cells of 0.57 um
Region query, largest layers   V1 4,743,429 shapes, M1 2,882,001, M2 173,358
Threads                        8
============================== ===============================================

Memory by phase
---------------

From the router's DRT-0267 lines and its progress lines (run ``base11``):

================================= ========== ==================== ============
Phase                             Elapsed    Memory after (MB)    Peak (MB)
================================= ========== ==================== ============
Reading the design, pin access    9 s        2,099                2,242
Guides                            2 s        2,585                2,584
Track assignment                  22 s       4,126                4,341
Data preparation                  1 s        4,368                4,368
Iteration 0 (39,743 violations)   23.2 min   42,781               43,973
Iteration 1 (3,867)               24.0 min   41,872               45,862
Iteration 2 (2,027)               10.3 min   41,040               45,862
Iteration 3 (42)                  3.5 min    40,556               45,862
Iterations 4 to 7 (5, 4, 4, 0)    0.6 min    40,495               45,862
Whole router                      61.7 min   40,495               45,862
================================= ========== ==================== ============

The flow's own figure for the step is 1:03:45 and 46,962,176 KB. Within
iteration 0 the memory climbs by 11 to 13 GB for each tenth of the work
until the first violations are reported, and slowly after that::

   Completing 10% with 0 violations.      elapsed time = 00:01:43, memory = 15685.76 (MB).
   Completing 20% with 0 violations.      elapsed time = 00:03:37, memory = 28700.10 (MB).
   Completing 30% with 7906 violations.   elapsed time = 00:05:08, memory = 32925.06 (MB).
   Completing 50% with 7906 violations.   elapsed time = 00:09:17, memory = 35195.62 (MB).
   Completing 80% with 21071 violations.  elapsed time = 00:17:14, memory = 41489.82 (MB).
   Completing 100% with 25943 violations. elapsed time = 00:23:08, memory = 42778.59 (MB).

Reading
-------

The router works in clips of 7 GCells (3.99 um), 72 x 56 = 4,032 of them in a
pass. The log shows no batches, but the counts fit batches of one quarter of
the clips (about 1,008) whose violations are reported together when the batch
ends: no violation is counted up to 20%, and the count then steps at 30%, 60%,
80% and 100%. Up to the first step each finished clip adds about 28 MB, so a
clip's content is held until its batch ends. An earlier probe on the first
full pass found the same growth with 4 threads as with 8 (26.9 and 28.9 GB at
20% of iteration 0), so the thread count does not set it. What a clip holds
is therefore the lever, and the largest fixed content in each clip is the
supply grid's V1 cuts: the M1 to M2 rail connection placed a cut every 51 nm
along every rail, 4.4 million cuts, 1,100 for each clip. After the first
batch the memory grows by about another 10 GB over the pass, and the process
does not hand it back between iterations.

Probes
------

Each probe ran the flow's router settings on a copy of ``base11``'s
global-routed database with one change, at 8 threads, for iterations 0 and 1
or until its trend was clear. ``gc2`` shared the machine with a whole-die rule
check for its first 5 minutes and ``both`` with a placement run, so their
times are upper bounds.

======================== ========= ========= ========= ========= ========================
Change                   10%       20%       50%       Peak      Time and result
======================== ========= ========= ========= ========= ========================
none (``base11``)        15.7 GB   28.7 GB   35.2 GB   45.9 GB   iteration 0 23.2 min,
                                                                 39,743 violations
GCells halved to 0.285   18.6 GB   24.5 GB   28.5 GB   stopped   50% at 17.7 min against
um (``gc2``)                                                     9.3; 48,223 violations at
                                                                 50% against 7,906
Supply V1 cuts removed   9.8 GB    17.0 GB   21.4 GB   31.9 GB   iteration 0 22.8 min,
(``dropv1``)                                                     39,763 violations;
                                                                 iteration 1 3,903
Both changes (``both``)  13.2 GB   15.9 GB   19.4 GB   stopped   50% at 15.2 min; 47,751
                                                                 violations at 50%
======================== ========= ========= ========= ========= ========================

Halving the GCells in the database before routing gives 16,000 smaller clips
and a smaller first batch, but the router took twice as long and left six
times the violations at mid-pass, so it was stopped at 50%. With both
changes the memory stayed under 20 GB to mid-pass, at the slow pace and the
many violations of the smaller clips. Removing the
supply V1 cuts (as a diagnosis only, since the M2 rails then float) cut the
peak through iteration 1 from 45.9 to 31.9 GB at the same speed, with the
violations within 1% of the unchanged run, because the rails cover the cuts
and the router's paths do not change.

Fix
---

Release 1.2 places one V1 cut every 0.54 um along the rails
(``add_pdn_connect -cut_pitch``), 295,514 cuts instead of 4,417,132. The rails
carry only the current of the cells beside each cut, so the drop along them
stays small, and the sign-off measures IR drop again on the new grid. In
the candidate build ``cand12a`` (``runs/release_1_2.rst``), which also puts
the via stacks' pads on the tracks, the router held 621,811 V1 shapes and
peaked at 33.28 GB (34.08 GB for the step) in 58.1 min, against 45.86 GB
and 61.7 min for ``base11``, and it counted 39,735 violations after
iteration 0 and 0 at the end. In the release run ``rel12a`` (commit b91a7dc,
the same grid) the router peaked at 33.58 GB (34.38 GB for the step) in
69.1 min, with 40,430 violations after iteration 0 and 0 after iteration 4;
its first two passes ran beside another build's clock tree and global
route.

What limits it
--------------

The target of 22 GB is missed by three attempts: the candidate's 33.3 GB
(33.6 GB in the release run),
the halved GCells' 28.5 GB at mid-pass, and both changes together at 19.4 GB
at mid-pass but about twice the pass time and six times the violations. The
remaining memory is the rest of each clip's content, held for about 1,008
clips at once, and some 10 GB that builds up over the first pass and is not
returned. The largest fixed part left in a clip is the cells' own M1 shapes
(2.88 million in the region query), which no probe here removed. The installed router
offers no setting for the number of clips held at once, and the thread count
does not change it. Fewer threads would therefore not help, and were not
taken.

ECO routing
-----------

Release 1.1's ECO stage routed two nets again, and its router took as much
memory as the first route (42.4 min, 47.8 GB), as the clips of the whole die
would under the reading above. The
installed router has no incremental or region-limited mode (``detailed_route``
takes no such option). The ECO stage's swaps change only the threshold
voltage of a cell, and ``flow/eco_apply.tcl`` now checks for each swap that
the outline, the pins and the metal obstructions stay as they were, so no
net needs routing again and the stage runs no router. A whole-die
``drt::check_drc`` to look for markers after routing was tried on
``base11``'s routed database: it had reached 25.5 GB after 5 minutes and was
stopped, and the sign-off notes that a bare run of that check reports false
markers at its tiles' edges, so the stage does not run it. The sign-off's
routing check remains the check of the routed design.

The M4 marker
-------------

``base11``'s routed database has the marker that the sign-off found in
1.1, from a check of a 12 um box round it::

   violation type: Lef58EolKeepOut
           srcs: net:_123336_ net:VDD
           bbox = (153.9030, 123.4020) - (153.9040, 123.4080) on Layer M4

The VDD shape is the M4 pad of a via stack from the M2 rail at y = 123.390 um
to an M5 strap, 104 nm long (x 153.800 to 153.904 um) and 24 nm wide (y
123.378 to 123.402 um). M4 tracks lie at 0.012 + k x 0.048 um, here at
123.372 and 123.420 um, so the pad sits 18 nm off the lower track and its top
edge 6 nm below the wire on the upper track. The rails repeat every 0.27 um,
which is not a multiple of 0.048 um, so seven rails in eight have such an
off-track pad. The router ended with no violation beside it and the
sign-off's check found one, at the pad's end. Release 1.2 builds these
stacks with ``-ongrid {M3 M4}``, which puts the M3 and M4 pads on the
routing tracks; at this rail the M4 pad is now centred on the 123.372 um
track. No net name is listed in the flow.
