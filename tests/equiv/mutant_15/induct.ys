# Mutant 15 induction

# Free the FIFO state and the watched address
read_rtlil enable.il
expose -input tx_pair/w:u_tx.fifo_free tx_pair/w:u_tx.fifo_wr_flush tx_pair/w:u_tx.u_txbuf.u_sram.watched

# Expose the state that the invariant reads
expose tx_pair/w:u_tx.u_txbuf.u_sram.stale tx_pair/w:u_tx.pkt_active tx_pair/w:u_tx.end_wait tx_pair/w:u_tx.hdr_pending tx_pair/w:u_tx.pay_pending tx_pair/w:u_tx.p1_valid tx_pair/w:u_tx.ready_count tx_pair/w:u_tx.word_count tx_pair/w:u_tx.rd_addr tx_pair/w:u_tx.rd_index tx_pair/w:u_tx.base_addr tx_pair/w:u_tx.tx_room_reg tx_pair/w:pkt_start tx_pair/w:pkt_end tx_pair/w:pkt_ok tx_pair/w:u_comb.active tx_pair/w:u_comb.to_port tx_pair/w:u_comb.to_own tx_pair/w:u_comb.to_cross tx_pair/w:u_comb.port_cross tx_pair/w:u_comb.pair_count?0? tx_pair/w:u_comb.pair_count?1? tx_pair/w:u_comb.out_count?0? tx_pair/w:u_comb.out_count?1? tx_pair/w:u_comb.read_word?0? tx_pair/w:u_comb.read_word?1? tx_pair/w:u_comb.use_local tx_pair/w:u_comb.use_remote tx_pair/w:u_comb.release_seen tx_pair/w:u_comb.young tx_pair/w:u_comb.op_valid tx_pair/w:u_comb.op_slot tx_pair/w:u_comb.op_first tx_pair/w:u_comb.op_last tx_pair/w:u_comb.sum_valid tx_pair/w:u_comb.sum_slot tx_pair/w:u_comb.sum_first tx_pair/w:u_comb.sum_last tx_pair/w:u_comb.end_wait tx_pair/w:u_comb.check_wait tx_pair/w:u_comb.check_pending tx_pair/w:u_comb.check_fail tx_pair/w:u_comb.inflight tx_pair/w:u_comb.inflight_slot
rename tx_pair tx_core

# Wrap the pair in the invariant
read_verilog -formal invariant.v
hierarchy -check -top tx_invariant
proc
flatten
chformal -lower
memory -nomap
memory_map
opt_clean
setundef -init -zero

# Prove no second read before a write
sat -tempinduct -set-init-zero -set-assumes -prove-asserts -prove invariant 1 -maxsteps 3 -show invariant,room_rule,ring_ready,slot_rule,tx_room,stale,watched,ready_count,rd_addr,rd_index,base_addr,word_count,active,end_wait,hdr_pending,pay_pending,pkt_start,en_side,en_align,rst,comb_active,comb_end_wait,to_port,pair_count_0,pair_count_1,out_count_0,out_count_1,read_word_0,read_word_1,use_local,use_remote,release_seen,young,op_valid,op_slot,op_first,op_last,sum_valid,sum_slot,sum_first,sum_last,check_wait,check_pending,check_fail,inflight,inflight_slot,stream_abort,abort_all,cmd_valid,cmd_kind -verify tx_invariant
