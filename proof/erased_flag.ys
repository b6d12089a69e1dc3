read_verilog -sv cells.v
read_slang --top scmb --single-unit --compat vcs --ignore-timing --ignore-assertions scmb_pkg.sv scmb_sync.sv scmb_reset_sync.sv scmb_clock_gate.sv scmb_sram_256x64.sv scmb_through_bus.sv scmb_ring_node.sv scmb_config_cdc.sv scmb_ingress.sv scmb_coreset_buffer.sv scmb_gather.sv scmb_scheduler.sv scmb_crossbar.sv scmb_lane.sv scmb_hyp_table.sv scmb_release.sv scmb.sv
hierarchy -top erased_flag
proc
flatten

# probes of the checks
connect -nounset -set accept_beat dut.u_ingress.accept_beat
connect -nounset -set accept_half dut.u_ingress.accept_half
connect -nounset -set pin_valid dut.u_ingress.pin_valid
connect -nounset -set pin_first dut.u_ingress.pin_first
connect -nounset -set pin_half dut.u_ingress.pin_half
connect -nounset -set fifo_count dut.u_ingress.fifo_count
connect -nounset -set wr_beat dut.u_ingress.wr_beat
connect -nounset -set wr_half dut.u_ingress.wr_half
connect -nounset -set occupied dut.u_ingress.occupied
connect -nounset -set a_ready dut.u_ingress.a_ready
connect -nounset -set complete dut.u_ingress.complete
connect -nounset -set pass_half dut.u_ingress.pass_half
connect -nounset -set occasion_last dut.u_ingress.occasion_last
connect -nounset -set a_beats dut.u_ingress.a_beats
connect -nounset -set cfg dut.cfg
connect -nounset -set ring_cfg dut.ring_cfg
connect -nounset -set cfg_load dut.cfg_load
connect -nounset -set rst dut.rst
connect -nounset -set layout_busy dut.layout_busy
connect -nounset -set state dut.u_scheduler.state
connect -nounset -set pass_active dut.u_scheduler.pass_active
connect -nounset -set start_ok dut.u_scheduler.start_ok
connect -nounset -set primed dut.u_scheduler.primed
connect -nounset -set gather_ready dut.u_scheduler.gather_ready
connect -nounset -set row_last dut.u_scheduler.row_last
connect -nounset -set row_valid dut.u_scheduler.row_valid
connect -nounset -set win_last dut.u_gather.win_last
connect -nounset -set win_valid dut.u_gather.win_valid
connect -nounset -set mid_last dut.u_crossbar.mid_last
connect -nounset -set lane_last dut.u_crossbar.lane_last
connect -nounset -set lane_pass_end dut.u_crossbar.lane_pass_end
connect -nounset -set end_pipe dut.u_hyp_table.end_pipe
connect -nounset -set cce_used dut.u_scheduler.cce_used
connect -nounset -set any_used dut.u_scheduler.any_used
connect -nounset -set build_state dut.u_scheduler.build_state
connect -nounset -set build_mask dut.u_scheduler.build_mask
connect -nounset -set build_mask_valid dut.u_scheduler.build_mask_valid
connect -nounset -set build_mask_e dut.u_scheduler.build_mask_e
connect -nounset -set build_e dut.u_scheduler.build_e
connect -nounset -set after_valid dut.u_scheduler.after_valid
connect -nounset -set after_e dut.u_scheduler.after_e
connect -nounset -set next_valid dut.u_scheduler.next_valid
connect -nounset -set next_mask dut.u_scheduler.next_mask
connect -nounset -set block0 dut.u_scheduler.block0
connect -nounset -set block1 dut.u_scheduler.block1
connect -nounset -set block2 dut.u_scheduler.block2
connect -nounset -set s1_valid dut.u_gather.s1_valid
connect -nounset -set s2_valid dut.u_gather.s2_valid
connect -nounset -set s3_valid dut.u_gather.s3_valid
connect -nounset -set s4_valid dut.u_gather.s4_valid
connect -nounset -set s5_valid dut.u_gather.s5_valid
connect -nounset -set s5_count dut.u_gather.s5_count
connect -nounset -set cur_valid dut.u_gather.cur_valid
connect -nounset -set cur_started dut.u_gather.cur_started
connect -nounset -set read_left dut.u_gather.read_left
connect -nounset -set b_time dut.u_ingress.b_time
connect -nounset -set wr_pop dut.u_ingress.pop
connect -nounset -set pass_done dut.u_ingress.pass_done
connect -nounset -set last_seen_1 dut.u_ingress.last_seen_1
connect -nounset -set last_seen_2 dut.u_ingress.last_seen_2
connect -nounset -set last_half_1 dut.u_ingress.last_half_1
connect -nounset -set last_half_2 dut.u_ingress.last_half_2
connect -nounset -set rd_en dut.u_gather.rd_en
connect -nounset -set gather_active dut.u_gather.phase_active
connect -nounset -set gather_last_1 dut.u_gather.last_1
connect -nounset -set gather_last_2 dut.u_gather.last_2
connect -nounset -set slot_ready dut.u_gather.slot_ready
connect -nounset -set issue dut.u_scheduler.issue
connect -nounset -set last_row dut.u_scheduler.last_row
connect -nounset -set busy dut.u_gather.busy
connect -nounset -set cur_window dut.u_gather.cur_window
connect -nounset -set cur_last dut.u_gather.cur_last
connect -nounset -set cur_done dut.u_gather.cur_done
connect -nounset -set go_a dut.u_scheduler.go_a
connect -nounset -set window_1 dut.u_gather.window_1
connect -nounset -set window_2 dut.u_gather.window_2
connect -nounset -set coarse_enable dut.coarse_enable
connect -nounset -set gather_go dut.u_gather.go
connect -nounset -set stream_started dut.u_gather.stream_started
connect -nounset -set take_cur dut.u_gather.take_cur
connect -nounset -set s1_cce dut.u_gather.s1_cce
connect -nounset -set s2_cce dut.u_gather.s2_cce
connect -nounset -set s2_first dut.u_gather.s2_first
connect -nounset -set s2_last dut.u_gather.s2_last
connect -nounset -set s3_first dut.u_gather.s3_first
connect -nounset -set s3_last dut.u_gather.s3_last
connect -nounset -set s4_first dut.u_gather.s4_first
connect -nounset -set s4_last dut.u_gather.s4_last
connect -nounset -set s5_first dut.u_gather.s5_first
connect -nounset -set s5_last dut.u_gather.s5_last
connect -nounset -set cce_rest dut.u_scheduler.cce_rest
connect -nounset -set cce_window dut.u_scheduler.cce_window
connect -nounset -set next_first dut.u_scheduler.next_first
connect -nounset -set after_first dut.u_scheduler.after_first
connect -nounset -set block_pop dut.u_scheduler.pop
connect -nounset -set emit dut.u_scheduler.emit
connect -nounset -set reload dut.u_scheduler.reload
opt_clean

# free inputs in place of the ring domain, the lanes, the release unit and the table entries
cutpoint w:dut.ring_cfg w:dut.commit_req w:dut.snap_req w:dut.ring_rst w:dut.any_live w:dut.rel_busy
cutpoint w:dut.u_hyp_table.route_valid w:dut.u_hyp_table.match_valid w:dut.u_hyp_table.part_valid
cutpoint w:dut.u_hyp_table.merge_hit w:dut.u_hyp_table.rel_valid
opt_clean
dffunmap
