# Mutant 10 induction

# Expose the state that the invariant reads
read_rtlil flat.il
expose ring_pair/w:u_original.a_valid ring_pair/w:u_original.a_pos ring_pair/w:u_original.job ring_pair/w:u_original.frame_mine_q ring_pair/w:u_original.frame_fifo_q ring_pair/w:u_original.access_state ring_pair/w:u_original.hold_wr ring_pair/w:u_original.hold_rd
expose ring_pair/w:u_original.hold[0] ring_pair/w:u_original.hold[1] ring_pair/w:u_original.hold[2] ring_pair/w:u_original.hold[3] ring_pair/w:u_original.hold[4] ring_pair/w:u_original.hold[5] ring_pair/w:u_original.hold[6] ring_pair/w:u_original.hold[7] ring_pair/w:u_mutant.hold[0] ring_pair/w:u_mutant.hold[1] ring_pair/w:u_mutant.hold[2] ring_pair/w:u_mutant.hold[3] ring_pair/w:u_mutant.hold[4] ring_pair/w:u_mutant.hold[5] ring_pair/w:u_mutant.hold[6] ring_pair/w:u_mutant.hold[7]
rename ring_pair ring_core

# Wrap the pair in the invariant
read_verilog -formal invariant.v
hierarchy -check -top ring_invariant
proc
flatten
chformal -lower
opt_clean
setundef -init -zero

# Prove equal outputs and equal registers
# Every register pair but the frame marks in the hold must match; the invariant covers those.
sat -tempinduct -set-init-zero -set-assumes -prove trigger 0 -prove invariant 1 -prove u_core.u_original.u_sync.stage1_reg u_core.u_mutant.u_sync.stage1_reg -prove u_core.u_original.a_data u_core.u_mutant.a_data -prove u_core.u_original.a_valid u_core.u_mutant.a_valid -prove u_core.u_original.a_pos u_core.u_mutant.a_pos -prove u_core.u_original.frame_mine_q u_core.u_mutant.frame_mine_q -prove u_core.u_original.frame_fifo_q u_core.u_mutant.frame_fifo_q -prove u_core.u_original.frame_decrement_q u_core.u_mutant.frame_decrement_q -prove u_core.u_original.req_write u_core.u_mutant.req_write -prove u_core.u_original.req_addr u_core.u_mutant.req_addr -prove u_core.u_original.req_wdata u_core.u_mutant.req_wdata -prove u_core.u_original.job u_core.u_mutant.job -prove u_core.u_original.req u_core.u_mutant.req -prove u_core.u_original.access_state u_core.u_mutant.access_state -prove u_core.u_original.resp_op u_core.u_mutant.resp_op -prove u_core.u_original.resp_data u_core.u_mutant.resp_data -prove u_core.u_original.resp_pos u_core.u_mutant.resp_pos -prove u_core.u_original.hold_wr u_core.u_mutant.hold_wr -prove u_core.u_original.hold_rd u_core.u_mutant.hold_rd -prove u_core.u_original.reg_out_data u_core.u_mutant.reg_out_data -prove u_core.u_original.reg_out_valid u_core.u_mutant.reg_out_valid -prove u_core.u_original.u_sync.sync_reg[0] u_core.u_mutant.u_sync.sync_reg[0] -maxsteps 4 -show trigger,invariant,rst,reg_in_valid,reg_in_data,ack,a_valid,a_pos,job,state,count,held,pending -verify ring_invariant
