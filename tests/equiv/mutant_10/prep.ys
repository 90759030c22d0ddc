# Mutant 10 design read

# Read the pair
read_slang --top ring_pair --single-unit --ignore-timing --ignore-assertions -Irtl rtl/sync_bits.sv rtl/reg_ring.sv reg_ring_mutant.sv ring_pair.sv

# Flatten and write
hierarchy -top ring_pair
proc
flatten
opt_expr
opt_clean
write_rtlil gated.il
