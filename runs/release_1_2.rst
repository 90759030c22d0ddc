Release 1.2 candidate
=====================

Release 1.2 keeps the function, constraints, outline, pins, macro places and
clock trunk of 1.1. It changes the power grid in two places, the ECO stage,
and the bench and its proofs. It is not yet released: a release needs two
clean builds of one commit, run side by side, with equal checksums, and so
far one clean build of the candidate has run.

Changes
-------

- Power grid, for the routing marker of 1.1: the M3 and M4 pads of the M2 to
  M5 via stacks are put on the routing tracks (``-ongrid {M3 M4}``). In 1.1,
  seven rails in eight had an off-track M4 pad 6 to 18 nm from the wire on
  the next track, and the sign-off found an end-of-line marker beside one
  that the router had not counted (``runs/router_memory.rst``, The M4
  marker).
- Power grid, for the router's memory: the M1 and M2 rails are joined by one
  V1 cut every 0.54 um instead of every 51 nm, 295,514 cuts instead of
  4,417,132 (``runs/router_memory.rst``).
- ECO stage: the flavour swaps are applied after a check that each keeps the
  cell's outline, pins and metal obstructions, and no net is routed again.
  The flow holds no net name.
- Bench: two new parts catch two mutants that survived in 1.1, and proofs
  show the other three equivalent (``runs/mutants_1_2.rst``).

Candidate build
---------------

Run ``cand12a`` is ``make signoff`` from a clean clone of commit d95306d with
an empty build folder (8 flow threads, 12 sign-off cores), in
``/var/cache/bingol_urc/candC``, started at 00:29 UTC on 2026-12-24. For its
first hour the flow shared the machine with router probes, and for 30
minutes of its detailed routing with a CI run.

========================= ============================ ============================
Step                      1.2 candidate (``cand12a``)  1.1 release (``rel11h``)
========================= ============================ ============================
Synthesis to global       57 min (00:29 to 01:26)      53 min
route
Global route              12.2 min, 22.58% of          12 min, no overflow
                          resources, no overflow
Detailed route            58.1 min, peak 33.28 GB      60.7 min, 47.05 GB
                          (34.08 GB for the step), 0
                          violations
ECO stage                 5 min by its log times, no   50 min, router 42.4 min at
                          router; 117 swaps            47.8 GB; 55 swaps
Final stage               6 min (02:32 to 02:38)       9 min
========================= ============================ ============================

Detailed routing of ``cand12a``, from the router's lines::

   [INFO DRT-0033] V1 shape region query size = 621811.
   Completing 10% with 0 violations.      elapsed time = 00:01:52, memory = 10690.23 (MB).
   Completing 20% with 0 violations.      elapsed time = 00:03:54, memory = 18186.89 (MB).
   Completing 30% with 8030 violations.   elapsed time = 00:05:46, memory = 20824.29 (MB).
   Completing 90% with 20853 violations.  elapsed time = 00:22:28, memory = 29245.67 (MB).
   [INFO DRT-0199]   Number of violations = 39735.
   [INFO DRT-0267] cpu time = 03:11:55, elapsed time = 00:25:12, memory = 30426.20 (MB), peak = 31694.74 (MB)

Sign-off of the candidate
-------------------------

.. image:: release_1_2.png

The picture is the final layout of ``cand12a`` (``make picture
PICTURE_STAGE=6_final``).

``make signoff`` of ``cand12a`` ran from 00:29 to 03:15 UTC (2:45:38, peak
resident set 34.08 GB, the detailed router) and ended::

   SIGNOFF FAIL bingol_urc (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record

The sign-off passed the routing check (6 of 6), with the
stacks' pads on the tracks and no net routed again, and it passed slack, IR
drop, DRC, LVS and the other checks below. It failed ``electrical``:
17 pins over the slew limit at SS in both modes, all loads of one net::

   fail slew/func/SS: 17 pins over; worst _192220_/A2 0.3399 ns (at most 0.32), _192238_/A2 0.3399 ns (at most 0.32)

The net (``net18202``) is driven by ``place18203``, a BUFx2 from placement
repair, with 36 loads. The routed database already had 372.8 ps at
``_192220_/A2`` on the ECO stage's own extraction, and the ECO stage's swap
of the driver to SLVT brought it to 339.95 ps. The ECO stage printed the
violation and went on, since it only swaps flavours and cannot size or split
a driver. In 1.1 the worst slew was 0.2896 ns. The grid change also changed the
placement (7,217 hold buffers against 1.1's 7,157), and this net was not
traced back through placement in this run. The cause at placement
repair, and a check that stops the ECO stage on a slew left over the limit,
are open.

========================= ============================ ============================
Figure                    1.2 candidate (``cand12a``)  1.1 release (``rel11h``)
========================= ============================ ============================
Setup, func, SS/TT/FF     +4.8 / +125.5 / +171.1 ps    +7.7 / +141.6 / +178.5 ps
Hold, SS/TT/FF            +26.4 / +14.2 / +5.0 ps      +20.2 / +12.5 / +5.3 ps
Hold buffers              7,217                        7,157
Standard cells            136,301                      136,354
Core latency, SS          344.4 ps (ungated SRAMs),    345.1 ps (west_side),
                          skew 50.3 ps                 skew 53.9 ps
Core latency, FF          259.4 ps, skew 65.1 ps       250.1 ps, skew 56.4 ps
Slew, SS                  0.3399 ns, FAIL              0.2896 ns
IR drop, VDD / VSS        2.53% / 2.82%                2.13% / 2.41%
Routing check             pass, no net routed again    pass after two nets routed
                                                       again by name
Router violations         39,735, 3,668, 1,663, 31,    (``base11``) 39,743, 3,867,
                          4, 4, 0                      2,027, 42, 5, 4, 4, 0
Detailed route            58.1 min, 33.28 GB           60.7 min, 47.05 GB
ECO routing               none                         42.4 min, 47.8 GB
========================= ============================ ============================

``make clock-report`` on the candidate's routed database met 350 ps and 80 ps
in every group at SS and FF (east_side 331.6, west_side 323.9, align_combine
324.6, history_replay 310.0 and ungated 344.4 ps at SS). Static IR drop rose
from 2.13% on VDD and 2.41% on VSS in 1.1 to 2.53% (17.7 mV) and 2.82%
(19.7 mV), inside the 3% limit but with 0.18% left on VSS (the sign-off's
ir logs). The two grid changes were not measured apart, so which one adds
the drop is open. Power and clock slew are in the sign-off's report of the
run and were not copied here. The clocks check passed (34 of 34). The
sign-off's figures were not added to ``runs/signoff.csv``, which keeps
release 1.1's, since the candidate failed. ``signoff run --release`` was not run on the
candidate, since its sign-off failed.

Open
----

- The slew of ``net18202`` (above).
- IR drop rose by 0.4 points on each rail with the new grid, and the
  margin on VSS is 0.18%.
- The router's peak of 33.3 GB misses the target of 22 GB. What limits it is
  given in ``runs/router_memory.rst``.
- No second clean build of the candidate ran beside the first, so the
  checksums of two builds of one commit were not compared for 1.2.
