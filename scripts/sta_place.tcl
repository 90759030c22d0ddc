# Placement setup check

# Usage: RESULTS=build/flow/results openroad -exit -no_init -no_splash scripts/sta_place.tcl
set L /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach f [glob $L/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] { read_liberty $f }
}
read_liberty $L/fakeram_256x128.lib
read_liberty $L/fakeram7_64x256.lib
set results $::env(RESULTS)
read_db $results/asap7/bingol_urc/base/3_place.odb
read_sdc $results/asap7/bingol_urc/base/3_place.sdc
source /opt/orfs/flow/platforms/asap7/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout} -digits 1
