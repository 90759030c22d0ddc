# Mutant 15 design read

# Read the pair with the gate box and the watch model
read_verilog icg_box.v
read_verilog -formal watch_ram.v
read_slang --top tx_pair --single-unit --ignore-timing --ignore-assertions -Irtl rtl/bingol_pkg.sv rtl/sync_bits.sv rtl/async_fifo.sv rtl/sram_64x256.sv rtl/combiner.sv rtl/ring_tx.sv tx_pair.sv

# Flatten and write
hierarchy -top tx_pair
proc
flatten

# Map the combiner's slot arrays to flops
# Their write ports run on the gated clock. As flops they move onto the align
# enable with the rest, while a memory would write on every step of the proof.
memory_collect
memory_map

opt_expr
opt_clean
write_rtlil gated.il
