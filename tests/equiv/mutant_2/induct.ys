# Mutant 2 induction

# Expose the state that the invariant reads
read_rtlil flat.il
expose replay_pair/w:u_original.g_original.u_replay.kind replay_pair/w:u_mutant.g_mutant.u_replay.kind replay_pair/w:u_original.g_original.u_replay.b_usable replay_pair/w:u_mutant.g_mutant.u_replay.b_usable replay_pair/w:u_original.g_original.u_replay.b_valid replay_pair/w:u_original.u_prot.replay_pending replay_pair/w:u_original.g_original.u_replay.replay_take replay_pair/w:u_original.u_prot.replay_kind replay_pair/w:u_original.u_prot.gate_replay replay_pair/w:u_original.g_original.u_replay.state
rename replay_pair replay_core

# Wrap the pair in the invariant
read_verilog -formal invariant.v
hierarchy -check -top replay_invariant
proc
flatten
chformal -lower
opt_clean
setundef -init -zero

# Prove equal outputs and equal registers
# Every register pair but kind and b_usable must match; the invariant covers those two.
sat -tempinduct -set-init-zero -set-assumes -prove trigger 0 -prove invariant 1 -prove u_core.u_original.g_original.u_replay.a_done u_core.u_mutant.g_mutant.u_replay.a_done -prove u_core.u_original.g_original.u_replay.a_final_sent u_core.u_mutant.g_mutant.u_replay.a_final_sent -prove u_core.u_original.g_original.u_replay.a_index u_core.u_mutant.g_mutant.u_replay.a_index -prove u_core.u_original.g_original.u_replay.a_last u_core.u_mutant.g_mutant.u_replay.a_last -prove u_core.u_original.g_original.u_replay.a_sent u_core.u_mutant.g_mutant.u_replay.a_sent -prove u_core.u_original.g_original.u_replay.a_usable u_core.u_mutant.g_mutant.u_replay.a_usable -prove u_core.u_original.g_original.u_replay.a_valid u_core.u_mutant.g_mutant.u_replay.a_valid -prove u_core.u_original.g_original.u_replay.b_age u_core.u_mutant.g_mutant.u_replay.b_age -prove u_core.u_original.g_original.u_replay.b_index u_core.u_mutant.g_mutant.u_replay.b_index -prove u_core.u_original.g_original.u_replay.b_last u_core.u_mutant.g_mutant.u_replay.b_last -prove u_core.u_original.g_original.u_replay.b_valid u_core.u_mutant.g_mutant.u_replay.b_valid -prove u_core.u_original.g_original.u_replay.best_age u_core.u_mutant.g_mutant.u_replay.best_age -prove u_core.u_original.g_original.u_replay.best_slot u_core.u_mutant.g_mutant.u_replay.best_slot -prove u_core.u_original.g_original.u_replay.best_valid u_core.u_mutant.g_mutant.u_replay.best_valid -prove u_core.u_original.g_original.u_replay.dir u_core.u_mutant.g_mutant.u_replay.dir -prove u_core.u_original.g_original.u_replay.feed_index u_core.u_mutant.g_mutant.u_replay.feed_index -prove u_core.u_original.g_original.u_replay.feeding u_core.u_mutant.g_mutant.u_replay.feeding -prove u_core.u_original.g_original.u_replay.ls_carrier u_core.u_mutant.g_mutant.u_replay.ls_carrier -prove u_core.u_original.g_original.u_replay.ls_final u_core.u_mutant.g_mutant.u_replay.ls_final -prove u_core.u_original.g_original.u_replay.ls_mask u_core.u_mutant.g_mutant.u_replay.ls_mask -prove u_core.u_original.g_original.u_replay.ls_ts u_core.u_mutant.g_mutant.u_replay.ls_ts -prove u_core.u_original.g_original.u_replay.ls_valid_e u_core.u_mutant.g_mutant.u_replay.ls_valid_e -prove u_core.u_original.g_original.u_replay.ls_valid_w u_core.u_mutant.g_mutant.u_replay.ls_valid_w -prove u_core.u_original.g_original.u_replay.replay_busy u_core.u_mutant.g_mutant.u_replay.replay_busy -prove u_core.u_original.g_original.u_replay.replay_take u_core.u_mutant.g_mutant.u_replay.replay_take -prove u_core.u_original.g_original.u_replay.skip_slot u_core.u_mutant.g_mutant.u_replay.skip_slot -prove u_core.u_original.g_original.u_replay.skip_valid u_core.u_mutant.g_mutant.u_replay.skip_valid -prove u_core.u_original.g_original.u_replay.start_time u_core.u_mutant.g_mutant.u_replay.start_time -prove u_core.u_original.g_original.u_replay.state u_core.u_mutant.g_mutant.u_replay.state -prove u_core.u_original.g_original.u_replay.taken u_core.u_mutant.g_mutant.u_replay.taken -prove u_core.u_original.u_prot.a_complete u_core.u_mutant.u_prot.a_complete -prove u_core.u_original.u_prot.a_done u_core.u_mutant.u_prot.a_done -prove u_core.u_original.u_prot.a_index u_core.u_mutant.u_prot.a_index -prove u_core.u_original.u_prot.a_last u_core.u_mutant.u_prot.a_last -prove u_core.u_original.u_prot.align_open u_core.u_mutant.u_prot.align_open -prove u_core.u_original.u_prot.b_age u_core.u_mutant.u_prot.b_age -prove u_core.u_original.u_prot.b_complete u_core.u_mutant.u_prot.b_complete -prove u_core.u_original.u_prot.b_index u_core.u_mutant.u_prot.b_index -prove u_core.u_original.u_prot.b_last u_core.u_mutant.u_prot.b_last -prove u_core.u_original.u_prot.best_age u_core.u_mutant.u_prot.best_age -prove u_core.u_original.u_prot.best_ok u_core.u_mutant.u_prot.best_ok -prove u_core.u_original.u_prot.best_slot u_core.u_mutant.u_prot.best_slot -prove u_core.u_original.u_prot.best_slot_q u_core.u_mutant.u_prot.best_slot_q -prove u_core.u_original.u_prot.best_ts_q u_core.u_mutant.u_prot.best_ts_q -prove u_core.u_original.u_prot.best_valid u_core.u_mutant.u_prot.best_valid -prove u_core.u_original.u_prot.break_e u_core.u_mutant.u_prot.break_e -prove u_core.u_original.u_prot.break_w u_core.u_mutant.u_prot.break_w -prove u_core.u_original.u_prot.cnt_break_e u_core.u_mutant.u_prot.cnt_break_e -prove u_core.u_original.u_prot.cnt_break_w u_core.u_mutant.u_prot.cnt_break_w -prove u_core.u_original.u_prot.east_count u_core.u_mutant.u_prot.east_count -prove u_core.u_original.u_prot.final_here_e u_core.u_mutant.u_prot.final_here_e -prove u_core.u_original.u_prot.final_here_w u_core.u_mutant.u_prot.final_here_w -prove u_core.u_original.u_prot.first_by_break u_core.u_mutant.u_prot.first_by_break -prove u_core.u_original.u_prot.gate_align u_core.u_mutant.u_prot.gate_align -prove u_core.u_original.u_prot.gate_east u_core.u_mutant.u_prot.gate_east -prove u_core.u_original.u_prot.gate_replay u_core.u_mutant.u_prot.gate_replay -prove u_core.u_original.u_prot.gate_west u_core.u_mutant.u_prot.gate_west -prove u_core.u_original.u_prot.head_node u_core.u_mutant.u_prot.head_node -prove u_core.u_original.u_prot.head_rev_break u_core.u_mutant.u_prot.head_rev_break -prove u_core.u_original.u_prot.link_down_e u_core.u_mutant.u_prot.link_down_e -prove u_core.u_original.u_prot.link_down_w u_core.u_mutant.u_prot.link_down_w -prove u_core.u_original.u_prot.pub_best_slot u_core.u_mutant.u_prot.pub_best_slot -prove u_core.u_original.u_prot.pub_best_valid u_core.u_mutant.u_prot.pub_best_valid -prove u_core.u_original.u_prot.pub_second_slot u_core.u_mutant.u_prot.pub_second_slot -prove u_core.u_original.u_prot.pub_second_valid u_core.u_mutant.u_prot.pub_second_valid -prove u_core.u_original.u_prot.replay_cancel u_core.u_mutant.u_prot.replay_cancel -prove u_core.u_original.u_prot.replay_dir u_core.u_mutant.u_prot.replay_dir -prove u_core.u_original.u_prot.replay_kind u_core.u_mutant.u_prot.replay_kind -prove u_core.u_original.u_prot.replay_pending u_core.u_mutant.u_prot.replay_pending -prove u_core.u_original.u_prot.replay_skip_slot u_core.u_mutant.u_prot.replay_skip_slot -prove u_core.u_original.u_prot.replay_skip_valid u_core.u_mutant.u_prot.replay_skip_valid -prove u_core.u_original.u_prot.replay_time u_core.u_mutant.u_prot.replay_time -prove u_core.u_original.u_prot.rev_active u_core.u_mutant.u_prot.rev_active -prove u_core.u_original.u_prot.rev_quiet u_core.u_mutant.u_prot.rev_quiet -prove u_core.u_original.u_prot.rfail_tx_e u_core.u_mutant.u_prot.rfail_tx_e -prove u_core.u_original.u_prot.rfail_tx_w u_core.u_mutant.u_prot.rfail_tx_w -prove u_core.u_original.u_prot.role_e u_core.u_mutant.u_prot.role_e -prove u_core.u_original.u_prot.role_w u_core.u_mutant.u_prot.role_w -prove u_core.u_original.u_prot.scan_index u_core.u_mutant.u_prot.scan_index -prove u_core.u_original.u_prot.second_age u_core.u_mutant.u_prot.second_age -prove u_core.u_original.u_prot.second_ok u_core.u_mutant.u_prot.second_ok -prove u_core.u_original.u_prot.second_slot u_core.u_mutant.u_prot.second_slot -prove u_core.u_original.u_prot.second_slot_q u_core.u_mutant.u_prot.second_slot_q -prove u_core.u_original.u_prot.second_ts_q u_core.u_mutant.u_prot.second_ts_q -prove u_core.u_original.u_prot.second_valid u_core.u_mutant.u_prot.second_valid -prove u_core.u_original.u_prot.settle_count u_core.u_mutant.u_prot.settle_count -prove u_core.u_original.u_prot.toggle_prev u_core.u_mutant.u_prot.toggle_prev -prove u_core.u_original.u_prot.turn_e u_core.u_mutant.u_prot.turn_e -prove u_core.u_original.u_prot.turn_w u_core.u_mutant.u_prot.turn_w -prove u_core.u_original.u_prot.turned u_core.u_mutant.u_prot.turned -prove u_core.u_original.u_prot.u_sync_rx.stage1_reg u_core.u_mutant.u_prot.u_sync_rx.stage1_reg -prove u_core.u_original.u_prot.u_sync_rx.sync_reg[0] u_core.u_mutant.u_prot.u_sync_rx.sync_reg[0] -prove u_core.u_original.u_prot.west_count u_core.u_mutant.u_prot.west_count -maxsteps 6 -show trigger,invariant,kind_original,kind_mutant,usable_original,usable_mutant,b_valid,pending,replay_take,replay_kind,gate_replay,rst,state,rst_d,rst_d2,idle,take -verify replay_invariant
