Releases
========

A release is one commit on main from which ``make signoff``, run in a clean
checkout with an empty build folder, ended SIGNOFF PASS, on whose results
``signoff run --release`` passed as well, and whose routed database meets the
trunk targets of ``make clock-report`` (350 ps of insertion delay and 80 ps of
skew in every core group at SS and FF). You rebuild a release with ``git
checkout COMMIT`` and ``make signoff``. Tags are not relied on, because a copy
of the repository does not always carry them, so this table is the list of
releases. Commits after a release commit that change only documents and run
records belong to that release.

.. list-table::
   :header-rows: 1
   :widths: 8 10 12 14 20 40

   * - Release
     - Commit
     - Date
     - Status
     - Sign-off run
     - Changes
   * - 1.0
     - 2a8f687
     - 2026-12-22
     - released
     - release_1_0 (runs/release_1_0.rst)
     - First release. ``make signoff`` 20:39 to 23:20 UTC, SIGNOFF PASS with
       27 checks, ``signoff run --release`` SIGNOFF PASS with 28, and the
       trunk report within 350 ps and 80 ps at SS and FF.
   * - 1.1
     - 71fa01f
     - 2026-12-23
     - released
     - release_1_1 (runs/release_1_1.rst)
     - Functional change for review case M4: the replay sequencer skips a
       slot whose block the ingress has replaced since its scan. The
       testbench checks the order and mask of finals per carrier and port,
       and the finals run has 18 new parts. The post-route ECO stage judges
       its candidates in name order, so it gives the same swaps from the
       same database, leaves the clock network alone, may slow a launching
       flop for hold, and routes listed nets again with a rule check. The
       clock tree's region balance stops each delayed region 10 ps short of
       its target. The protocol model passes late partials as the RTL does.
       The hand-off GDS and SPEF carry the date of the last commit that
       changed a build input. The layout was rebuilt from synthesis.
       ``make signoff`` (run rel11h) 15:43 to 19:12 UTC, SIGNOFF PASS with 28
       checks, ``signoff run --release`` SIGNOFF PASS with 30, and the trunk
       report within 350 ps and 80 ps at SS and FF.

   * - 1.2
     - b91a7dc
     - 2026-12-24
     - released
     - rel12a, rel12b (runs/release_1_2.rst)
     - Power grid: the M3 and M4 pads of the M2 to M5 via stacks sit on the
       routing tracks, and the M1 and M2 rails are joined by a V1 cut every
       0.54 um. The global-route stage repairs slew again after its timing
       repair. The ECO stage swaps flavours only, routes nothing and stops
       on a pin over the Liberty limits. Two bench parts and three mutant
       proofs. The layout was rebuilt from synthesis. ``make signoff`` (run
       rel12a) 03:53 to 07:16 UTC, SIGNOFF PASS with 29 checks (the lock
       compared); a second clean clone (rel12b) built side by side gave the
       same final database and hand-off checksums; ``signoff run --release``
       SIGNOFF PASS with 30, and the trunk
       report within 350 ps and 80 ps at SS and FF.
   * - 1.3
     - 0efab11
     - 
     - not released
     - rel14c (runs/release_1_3.rst)
     - Spare cells in the base, M5 straps every 7.2 um, and a 25% slew
       margin for the global-route stage's second repair. rel14c ended
       SIGNOFF PASS with 29 checks and its trunk report within 350 ps and
       80 ps, but it is not a clean build of 0efab11 from an empty folder
       (it reran from global routing after its checkout moved from
       bb82805), and the detailed-route step peaked 0.05 GB over 1.2's.
       The clean build of 708a309 (rel13c) stopped on slew in the ECO
       stage.
   * - 1.5
     - dc37f59
     - 2026-12-26
     - released
     - rel19b (runs/layout_dc37f59.rst)
     - The RTL repairs of the ring protocol, the ports and the shift
       constraints, the head's final scheduling (FINAL_WAIT 1960) and the
       MERGE that sends the final on the final port from either direction.
       The tree stage splits clock leaves wider than 70 um. The layout was
       rebuilt from synthesis. ``make signoff`` (run rel19b) 23:25 to 02:22
       UTC, SIGNOFF PASS with 29 checks; ``signoff run --release`` SIGNOFF
       PASS with 30, and the trunk report within 350 ps and 80 ps at SS and
       FF.
   * - 1.6
     - b90795b
     - 2026-12-26
     - released
     - rel20b (runs/release_1_6.rst)
     - The head's mends after 1.5: a cross MERGE's final waits only for a
       running final issued past FINAL_WAIT, and no MERGE of a block starts
       in either direction under its issued final, which could put the
       reverse partial's samples into a final whose mask did not list them.
       The flow, constraints, outline and grid are those of 1.5. The layout
       was rebuilt from synthesis. ``make signoff`` (run rel20b) 04:10 to
       07:09 UTC, SIGNOFF PASS with 29 checks; ``signoff run --release``
       SIGNOFF PASS with 30, and the trunk report within 350 ps and 80 ps at
       SS and FF.

Release 1.1 keeps the outline, pins, macro places, power grid, clock trunk and
flow settings of release 1.0, but for the guard of the region balance, which
the first build of 1.1 called for (runs/release_1_1.rst, Trunk report of the
first build). The fix adds a few gates to ``replay_seq``, and
the layout was built again from synthesis rather than patched into the routed
database of 1.0. No tool here computes a functional patch, and the scripted
flow rebuilds the whole design from committed files in about three and a
half hours (209 min in rel11h, 203 min in rel12a),
with every sign-off check run on the result. Release 1.0 stays buildable from
its own commit.

Release 1.2 keeps the function, constraints, outline, pins, macro places and
clock trunk of release 1.1. Its grid changes and flow fixes change the
placement and routing, so the layout was built again from synthesis, and
every hand-off view but the LEF abstract is new (runs/release_1_2.rst).
