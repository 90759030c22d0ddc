Hierarchical synthesis of the frozen RTL
========================================

This run synthesised the RTL of commit caef6a9 (exported with git archive;
rtl/ is unchanged up to 6766ded) with the flow's own synthesis and the
project's settings, every module kept as its own level, to split the size by
unit for the specification (Size and lane count).

::

   make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk \
     WORK_HOME=$PWD/build/hier_synth FLOW_VARIANT=hier SYNTH_HIERARCHICAL=1 \
     SYNTH_MINIMUM_KEEP_SIZE=0 NUM_CORES=4 \
     DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*" \
     VERILOG_FILES="<the 20 files of design.json at caef6a9>" synth

The fast-corner SRAM libraries were made in the run's own WORK_HOME with the
rule of mk/flow.mk. Synthesis took 2 min 49 s.

=======================  ==============  ===============
Figure                   Flat            This run
                         (first_full_pass)
=======================  ==============  ===============
cells, with 10 macros    129,539         143,213
flops                    21,606          21,717
standard-cell area       16,166.5 um2    17,095.0 um2
=======================  ==============  ===============

Kept boundaries stop optimisation across modules, so the totals are 10.6%
(cells) and 5.7% (area) above the flat netlist. Only the shares are used.
Nothing after synthesis was run.
