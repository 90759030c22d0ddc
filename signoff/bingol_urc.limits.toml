# Bingol-URC, flat in ASAP7: the specification's limits
kind = "block"
kit = "asap7"

# planned size about 50,000 cells; a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# functional clocks: 3% of each period for setup, 10 ps for hold
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.0283]

[[timing.clock]]
name = "east_rx_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.0768]

[[timing.clock]]
name = "west_rx_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.0768]

[[timing.clock]]
name = "ring_tx_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.0768]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# scan shift: 100 MHz on every clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# ring ports: 1.15 ns to their own clocks
[[timing.port]]
name = "east_rx_*"
modes = ["func"]
input_ns = [0.0, 1.15]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "east_tx_*"
modes = ["func"]
input_ns = [0.0, 1.15]
output_ns = [0.0, 1.15]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "west_rx_*"
modes = ["func"]
input_ns = [0.0, 1.15]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "west_tx_*"
modes = ["func"]
input_ns = [0.0, 1.15]
output_ns = [0.0, 1.15]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# DFE: 612 ps in and out, to the core clock at the interface flops
[[timing.port]]
name = "dfe_*"
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# register ring: 5 ns in and out
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# every other port, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x256 = 3.0

# sustained ingress rate, in proportion to the lane count
[[goal]]
figure = "ingress_rate_per_lane"
value = "bench_ingress_samples_per_kcycle / bench_lanes"
min = 990

# outline fixed at RTL freeze: 53% utilisation of the frozen netlist, 1.3:1,
# die 284.904 x 220.320 um
[[goal]]
figure = "die_area_um2"
min = 62700
max = 62840
