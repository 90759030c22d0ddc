# Power grid, M1 to M7

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: rails on M1 and M2, straps on M5, M6 and M7, pins on M7
#
# The M5 straps repeat every 7.2 um. The 2 um halos of the history SRAMs
# leave a 16 um channel of cells between u_hist1 and u_hist2 that a 10.8 um
# pitch fed from a single strap pair, so its rails ran up to 7.7 um to the
# strap and set the worst static drop of both nets.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 7.2 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 2.0

# Join the M1 and M2 rails with a cut every 0.54 um. The default array put
# one every 51 nm, 4.4 million V1 cuts, and the detailed router loads every
# cut into each worker that covers it. On a copy of the global-routed design
# without these cuts, its memory at 40% of the first pass fell from 33.0 to
# 19.4 GB.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}

# Put the stack's M3 and M4 pads on the routing tracks. Rails repeat every
# 0.27 um and M4 tracks every 0.048 um, so seven rails in eight had an
# off-track M4 pad 6 to 18 nm from the wire on the next track, and the
# router left an end-of-line keep-out marker beside one that its own passes
# had not counted.
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants 45 nm between V6 cuts, and pdngen's default array
# puts them 34 nm apart, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: their supply pins run east-west on M4, so M5 straps cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x256} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
