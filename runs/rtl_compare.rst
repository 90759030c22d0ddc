Comparison with the RTL after synthesis
=======================================

The layout of 0f4e98b (rel22a) failed the sign-off's ``rtl`` check: 5,370 of 24,105
registers and 554 SRAM inputs were not proved, starting in both combiners. Its ``equiv`` check,
synthesis against the final netlist, passed, so the difference was made in synthesis. The
comparisons below were run on synthesised netlists alone, each ``make synth`` in a clean clone
followed by ``signoff run --only rtl`` with a copy of the configuration whose ``files.odb``
names ``1_synth.odb``. That copy served only this search and is not part of the repository.

=========================================  ======  ===============================================
Netlist                                    rtl     Registers not proved
=========================================  ======  ===============================================
98ff243, early send, one-slot combiner     pass    none (353 s)
ddac75f, two stream slots                  fail    8,080 of 23,160
d122dd5                                    fail    8,104 of 23,246
68d6e0b, eight write-back entries          fail    8,452 of 23,531
78666a9                                    fail    8,447 of 23,530
c78b284                                    fail    7,231 of 23,845
846003b (main, rel22a's RTL)               fail    6,465 of 23,859
846003b, slot fields as packed arrays      fail    5,314 of 23,879
846003b, synthesis with -nordff            pass    none (605 s, 7 of 7 items)
=========================================  ======  ===============================================

The first failing netlist is that of the two-slot combiner. In every failing run the check
found no partner for registers whose names stand in both netlists, such as
``u_comb_w.check_wait[0]``, ``u_comb_w.inflight[1]`` and ``u_comb_e.remote_rd``, and the
netlist of 846003b held nine flops with generated names (23,877 flops in all). Synthesis maps
the design's small memories to flops: the combiners' remote FIFOs and slot fields, the
history's entry and write-back stores, the register ring's hold buffer and the clock-crossing
FIFO words. Without ``-nordff``, Yosys merges the registers next to their reads into the read
ports, and ``memory_map`` builds them again in other places and under other names. The
comparison is made register by register, so everything that such registers feed was left
unproved. Which merge broke the match was not traced further.

``synth -nordff`` keeps flip-flops out of memory read ports. With it the netlist of 846003b
has 23,868 flops, none of them with a generated name, and the check proves every register.
Two compare points, ``u_align_e.tail_replay`` and ``u_align_w.tail_replay``, rest on 20,000
random cycles instead of a proof, as the check's note says. Packing the slot fields did not
help. That change was not kept, because ``make xcheck`` stopped at elaboration on such arrays
when they were last packed (ee6f8e6).

The flow sets ``-nordff`` from 75a2300 on. Its effect on the layout is given in the layout's
own record.
