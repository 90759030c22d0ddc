# Mutant 2 design read

# Read the pair with the gate box
read_verilog icg_box.v
read_slang --top replay_pair --single-unit --ignore-timing --ignore-assertions -Irtl rtl/bingol_pkg.sv rtl/sync_bits.sv rtl/clock_gate.sv rtl/protection_ctrl.sv rtl/replay_seq.sv replay_seq_mutant.sv pair.sv

# Flatten and write
hierarchy -top replay_pair
proc
flatten
opt_expr
opt_clean
write_rtlil gated.il
