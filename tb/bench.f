rtl/common/d2d_sync.sv
rtl/common/d2d_reset_sync.sv
rtl/common/d2d_clock_gate.sv
rtl/common/d2d_sram_64x64.sv
rtl/common/d2d_secded_enc.sv
rtl/common/d2d_secded_syndrome.sv
rtl/common/d2d_secded_dec.sv
rtl/common/d2d_secded_correct.sv
tb/models/fakeregfile_64x64.sv
rtl/lane_group/d2d_preskew_lane.sv
rtl/lane_group/d2d_tx_framer.sv
rtl/lane_group/d2d_tx_path.sv
rtl/lane_group/d2d_rx_align_lane.sv
rtl/lane_group/d2d_rx_deskew_lane.sv
rtl/lane_group/d2d_rx_train.sv
rtl/lane_group/d2d_rx_setup.sv
rtl/lane_group/d2d_rx_control_decode.sv
rtl/lane_group/d2d_rx_timestamp.sv
rtl/lane_group/d2d_elastic_buffer.sv
rtl/lane_group/d2d_rx_decode.sv
rtl/lane_group/d2d_rx_monitor.sv
rtl/lane_group/d2d_rx_path.sv
rtl/lane_group/d2d_sched_counter.sv
rtl/lane_group/d2d_ring_node.sv
rtl/lane_group/d2d_lane_errors.sv
rtl/lane_group/d2d_lane_group.sv
rtl/top/d2d_core_reset.sv
rtl/top/d2d_relay.sv
rtl/top/d2d_timebase.sv
rtl/top/d2d_lock_fsm.sv
rtl/top/d2d_lock_ctrl.sv
rtl/top/d2d_cfg_decoder.sv
rtl/top/d2d_top_regs.sv
rtl/top/d2d_err_counter.sv
rtl/top/d2d_err_counters.sv
rtl/top/d2d_ring_return.sv
rtl/top/d2d_extender.sv
tb/d2d_ref_model.sv
tb/d2d_neighbour_die.sv
tb/d2d_extender_tb.sv
