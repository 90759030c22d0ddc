# Mutant 2 memory map

# Map the memories to flops
read_rtlil enable.il
memory -nomap
memory_map
opt_clean
rename -hide w:$*
write_rtlil flat.il
