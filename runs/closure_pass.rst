Closure pass
============

This run took the RTL after freeze (commit cb24be3: the head's reverse hold,
the sent flag at stream issue and the replay request kept in the take cycle)
through the flow with every fix of ``runs/closure_probes.rst``, in the
project's build folder, from synthesis (stamps of an earlier start were
replaced when the RTL changed). The flow scripts are those of commit b11aa97.
The flow runs on 8 threads.

Stages
------

=================================== ========== ==========================================
Stage                               Run time   Result
=================================== ========== ==========================================
Synthesis                           2 min 38 s 131,602 cells, 16,427.5 um2 (18,012.5 um2
                                               with scan flops), 53.39% of the fixed core
Floorplan and placement             about 20   21,742 scan flops in 12 chains, two hops
                                    minutes    between regions; placed WNS -77.6 ps, TNS
                                               -11.0 ns at SS with ideal clocks
Clock tree and functional repair    34.2 min   setup WNS +0.3 ps; 6,479 hold buffers
                                               (12,439 in the first pass)
Scan enable tree and shift hold     about 5    274 hold buffers (2,552)
                                    minutes
Global route and repair             10.7 min   no overflow, 22.58% of resources, 1,277,551
                                               um; setup +0.035 ps, 565 hold buffers (706)
=================================== ========== ==========================================

RUN-RESULTS-BELOW
