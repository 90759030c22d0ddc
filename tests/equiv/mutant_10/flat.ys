# Mutant 10 memory map

# Map the hold memories to flops
read_rtlil enable.il
memory -nomap -nordff
memory_map
opt_clean
rename -hide w:$*
write_rtlil flat.il
