include = "signoff/bingol_urc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/bingol_urc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bingol_urc/base/6_final.odb"
gds = "build/flow/results/asap7/bingol_urc/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# functional and scan-shift modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains are stitched in placement, so the RTL leaves scan_in unread and ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; scan_en only opens the clock gates in the RTL"
