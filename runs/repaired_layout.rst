Layout of the repaired RTL
==========================

Run rel15a is ``make signoff`` from a clean clone of 8536979 with an empty build folder, started at
10:49:49 UTC on 8 flow threads. Its RTL holds the repairs of the ring protocol, the ports and the
counters (runs/protocol_repairs.rst) and the shift constraints that leave ``scan_en`` free
(runs/shift_constraints.rst); its flow, outline, pins, macro places, grid and spares are those of
release 1.3. The flow reached its final database at 13:19 UTC. By then the commit's own planted
fault of the backlog fix was known to pass the bench (no case reaches replay_seq's load check any
more), so its sign-off would fail on that alone; the make was stopped, and ``make signoff`` ran
instead from a clean clone of 3f3e601 with its build folder linked to rel15a's (run rel15s, 13:20
to 14:02 UTC). 3f3e601 differs from 8536979 in the bench, the records and the planted fault only,
and every flow stage was up to date by the content of its inputs, so rel15s judged rel15a's
databases without rebuilding them.

Flow
----

=====================  ===========================================================
Stage                  Result
=====================  ===========================================================
Synthesis              133,350 cells, 30,648.5 um2, 2.5 min
Placement              worst setup -22.7 ps estimated, 10.4 min of global placement
Clock tree             setup -61.4 to +0.04 ps by repair, 7,147 hold buffers, 29.7 min
Scan repair            308 hold buffers
Global route           0 overflow, setup +0.16 ps after repair, 496 hold buffers, 14.4 min
Detailed route         0 violations, 64.5 min, peak 35.19 GB (1.2's step: 34.38 GB)
ECO stage              -8.5 ps to +5.7 ps by 65 swaps, no pin over the slew or
                       capacitance limit
Final                  142,534 placed standard cells, 56.5% utilisation
=====================  ===========================================================

Sign-off
--------

rel15s ended SIGNOFF FAIL with 27 checks passed and two failed, both from the new shift
constraints:

* slack: shift hold -41.8 ps at SS (-40.7 ps at FF) on paths from the ``scan_en`` port into 31 to 61
  scan flops' SE pins, which the flow's shift repair leaves out.
* crossings: the five reset ports into their reset_sync stages were unlisted in the shift mode,
  once its regional clocks were timed.

Both are mended on main (9c6a429 holds the scan flops' SE pins at 1, d71aa2b lists the shift
mode's reset crossings). ``signoff run --only crossings,slack,sdc,constrained,exceptions`` from a
clean clone of d71aa2b on the same databases (run rel15t) passed crossings (13 of 13), slack
(42 of 42), exceptions (3 of 3), constrained (19 of 19) and sdc (24 of 24). The flow's scan-repair stage reads the shift constraints, so that layout is not the
layout of d71aa2b; it shows the constraints only.

================================  ==================  ==================
Figure                            rel15a (rel15s)     1.3 (rel14c)
================================  ==================  ==================
Setup, func SS / TT / FF          +5.7 / +109.1 /     +3.4 ps at SS
                                  +157.3 ps
Hold, func SS / TT / FF           +28.3 / +11.9 /     +4.9 ps at FF
                                  +1.0 ps
Shift setup at SS                 +4.04 ns
Static IR drop                    1.82%               1.69% / 1.81%
Power at TT on the workload       112.4 mW            
Clock slew                        56.5 ps (60)        
Core insertion SS / FF            332.9 / 243.7 ps    339.9 / 256.9 ps
Largest group skew SS / FF        52.0 / 54.2 ps      59.2 / 71.0 ps
Spares                            2,046, 273.1 um2    1,999, 266.9 um2
Gate-level bench                  24 of 24            
Mutants, all / control            28 of 30, 20 of 20  
================================  ==================  ==================

The project's own steps of ``make signoff`` passed: the clock report at SS and FF within 350 ps and
80 ps in every group, its two broken-input runs, the spare report, the scan shift through all 12
chains and its broken-chain run (chain 4 alone failed), and the nine hand-off views. Three spare
distances lie beyond the 25 um reach (u_rx_e up to 26.6 um, u_align_e 25.7 um, u_tx_w 25.1 um).

Hold at FF is +1.0 ps, on ``dfe_data[127]`` into ``u_ingress.pin_data[127]``, an input port
path. The detailed-route step peaked at 35.19 GB, 0.8 GB over 1.2's step.

Not run
-------

``signoff run --release`` was not run, since the sign-off failed. The head's two mends for the
losses that the ring of RTL nodes showed (cf02000) came after rel15a, so the RTL of main is not
laid out yet, and the next layout also reruns from the scan-repair stage for the new shift
constraints.
