rtl/common/d2d_clock_gate.sv
rtl/common/d2d_reset_sync.sv
rtl/top/d2d_core_reset.sv
rtl/top/d2d_relay.sv
rtl/top/d2d_ring_return.sv
rtl/top/d2d_timebase.sv
rtl/top/d2d_cfg_decoder.sv
rtl/top/d2d_top_regs.sv
rtl/top/d2d_lock_fsm.sv
rtl/top/d2d_lock_ctrl.sv
rtl/top/d2d_err_counter.sv
rtl/top/d2d_err_counters.sv
rtl/top/d2d_extender.sv
tests/cases/top_ctrl/lane_group_stub.sv
tests/cases/top_ctrl/tb_top_ctrl.sv
