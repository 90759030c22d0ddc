# Design repair after the timing repair of the global-route stage
#
# The stage repairs slew and capacitance first and timing second, and
# nothing checks the design rules after the timing repair. In the build of
# candidate cand12a the timing repair removed 8 buffers. One of them,
# place18202, drove 22 of the loads of a BUFx2 from placement repair, which
# then drove 36 AOI21 inputs 15 to 25 um away. Read again from that
# stage's database with global-route parasitics, the net reached 351.8 ps at
# 29 pins against the 320 ps limit; routed and extracted it reached 372.8 ps,
# and 339.9 ps at SS after the ECO stage's SLVT swap, which failed the
# sign-off's slew check at 17 pins. On the same database, repair_design
# with the stage's slew margin put two buffers on that net and left no pin
# over 288 ps.
#
# This hook runs at the end of the stage, after the timing repair, and
# repeats the stage's own sequence: repair_design, then detailed placement
# of the new cells and global routing of the nets that changed.
#
# Its slew margin is 25% (240 ps at the limit of 320 ps), not the flow's
# 10%. In the first build of release 1.3 (run rel13c) this repair left no
# pin over 288 ps by the global-route estimate, yet after detailed routing
# nine loads of net18773 (a BUFx10 SLVT driving 48 OA211 inputs up to
# 40 um away) read 321 to 327 ps at SS, and the ECO stage stopped on them.
# The routed slew was at least 13.5% over the estimate there, against 6% on
# the net of cand12a.
puts "Repair slew and capacitance after timing repair..."
estimate_parasitics -global_routing
set flow_slew_margin $::env(SLEW_MARGIN)
set ::env(SLEW_MARGIN) 25
repair_design_helper
set ::env(SLEW_MARGIN) $flow_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design_2.rpt
estimate_parasitics -global_routing

# Print what is left against the Liberty limits. The ECO stage stops on a
# pin over them once the routed wires are extracted.
puts "Pins over the slew limit after the second repair: [sta::max_slew_violation_count]"
puts "Pins over the capacitance limit after the second repair: [sta::max_capacitance_violation_count]"
