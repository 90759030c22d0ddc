Layout of edc9ed9
=================

Run rel21c is ``make signoff`` from a clean clone of commit edc9ed9 with an
empty build folder, on 8 flow threads, started at 11:09 UTC. Its RTL holds the
head's final-rate mends: the early send of a burst's finals (98ff243) and the
combiners' two stream slots (ddac75f to ee6f8e6, c78b284). The constraints,
outline, pins, macro places, grid and flow settings are those of release 1.6
(runs/release_1_6.rst). An earlier build of c78b284 (rel21b) was stopped in
placement when the mutation check failed on that commit's bench, and a build
of 98ff243 (rel21a, the early send alone) was stopped at the tree stage once
both mends were merged.

Setup at the slow corner is missed. The mends lengthened paths that cross from
the combiners into the history and the aligners:

===============================  ======================  ======================
Stage, SS setup                  release 1.6 (rel20b)    rel21c (edc9ed9)
===============================  ======================  ======================
Cells after synthesis            140,974                 156,496
Placement, ideal clocks          -55.3 ps                -229.1 ps
After the tree's repair          -48 ps, 559 endpoints   -71.9 ps, 1,675
Global route's repair            +0.072 ps               -72.2 ps, 791
Detailed router                  64.9 min, 36.6 GB       75.3 min, 39.4 GB
Routed, before the ECO stage     -16.0 ps                -93.0 ps
After the ECO's flavour swaps    +3.4 ps (189 swaps)     -75.5 ps (878 swaps)
Hold after the ECO, worst        +6.1 ps at FF           +1.3 ps
Clock report, SS latest / skew   336.7 / 76.8 ps         328.7 / 90.5 ps (FAIL)
Clock report, FF latest / skew   244.6 / 64.0 ps         241.5 / 75.3 ps
===============================  ======================  ======================

The router converged to 0 violations (54,750 after its first pass, 45,404 in
release 1.6). The clock report fails at SS on the core's skew: the west side's
flops arrive from 238.2 ps and the ungated branch's up to 328.7 ps, 90.5 ps
apart against 80 ps (``make clock-report`` in the run's clone). The run's sign-off stopped when the machine's disk filled, after equiv,
crossings, coverage, lvs and gatesim (24 of 24) had passed, so it gave no
verdict; with -75.5 ps of setup at SS it could not have passed.

The tree stage's setup repair took 1,862 s (167 s in release 1.6). The worst
path at placement, read with OpenSTA on ``3_place.odb`` with the SS views and
placement parasitics, runs from ``u_comb_e.rem_count[1]`` through the
combiner's read request (the remote FIFO count against the reads in flight,
the choice of the slot that reads), the history's bank arbitration and
write-back grant, into the write data of ``u_history.u_hist3.u_sram``: 25
levels and 1091.8 ps against 862.7 ps required. The next group starts at
``u_comb_e.active[0]`` and runs through the aligner's hand-over of the running
stream and its issue choice into ``u_align_e.replace_ts`` (-73.0 ps at
placement), and a third through the other direction's pending final into
``u_align_e.learn_newer``, the endpoint that the repairs report last.

The RTL needs register stages on these paths before the layout is built
again. Those added since (3ae5b44 to d8f947e) are in the record *Placement of
the two-slot combiners*. Nothing of this run is a release.
