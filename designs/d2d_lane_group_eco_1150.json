{
 "top": "d2d_lane_group",
 "files": [
  "build/eco/src/rtl/common/d2d_sync.sv",
  "build/eco/src/rtl/common/d2d_reset_sync.sv",
  "build/eco/src/rtl/common/d2d_clock_gate.sv",
  "build/eco/src/rtl/common/d2d_sram_64x64.sv",
  "build/eco/src/rtl/common/d2d_secded_enc.sv",
  "build/eco/src/rtl/common/d2d_secded_syndrome.sv",
  "build/eco/src/rtl/common/d2d_secded_dec.sv",
  "build/eco/src/rtl/common/d2d_secded_correct.sv",
  "build/eco/src/rtl/lane_group/d2d_preskew_lane.sv",
  "build/eco/src/rtl/lane_group/d2d_tx_framer.sv",
  "build/eco/src/rtl/lane_group/d2d_tx_path.sv",
  "build/eco/src/rtl/lane_group/d2d_rx_align_lane.sv",
  "build/eco/src/rtl/lane_group/d2d_rx_deskew_lane.sv",
  "build/eco/src/rtl/lane_group/d2d_rx_train.sv",
  "build/eco/src/rtl/lane_group/d2d_rx_setup.sv",
  "build/eco/src/rtl/lane_group/d2d_rx_control_decode.sv",
  "build/eco/src/rtl/lane_group/d2d_rx_timestamp.sv",
  "build/eco/src/rtl/lane_group/d2d_elastic_buffer.sv",
  "build/eco/src/rtl/lane_group/d2d_rx_decode.sv",
  "build/eco/src/rtl/lane_group/d2d_rx_monitor.sv",
  "build/eco/src/rtl/lane_group/d2d_rx_path.sv",
  "build/eco/src/rtl/lane_group/d2d_sched_counter.sv",
  "build/eco/src/rtl/lane_group/d2d_ring_node.sv",
  "build/eco/src/rtl/lane_group/d2d_lane_errors.sv",
  "build/eco/src/rtl/lane_group/d2d_lane_group.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.869,
   "target_ns": 0.869
  },
  {
   "port": "phy_rx_clk",
   "period_ns": 0.869,
   "target_ns": 0.869
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "phy_rx_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "d2d_extender_tb",
  "files": [
   "build/eco/src/rtl/top/d2d_core_reset.sv",
   "build/eco/src/rtl/top/d2d_relay.sv",
   "build/eco/src/rtl/top/d2d_timebase.sv",
   "build/eco/src/rtl/top/d2d_lock_fsm.sv",
   "build/eco/src/rtl/top/d2d_lock_ctrl.sv",
   "build/eco/src/rtl/top/d2d_cfg_decoder.sv",
   "build/eco/src/rtl/top/d2d_top_regs.sv",
   "build/eco/src/rtl/top/d2d_err_counter.sv",
   "build/eco/src/rtl/top/d2d_err_counters.sv",
   "build/eco/src/rtl/top/d2d_ring_return.sv",
   "build/eco/src/rtl/top/d2d_extender.sv",
   "build/eco/src/tb/d2d_ref_model.sv",
   "build/eco/src/tb/d2d_neighbour_die.sv",
   "build/eco/src/tb/d2d_extender_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_lane_group_0",
  "plusargs": [
   "+test=workload",
   "+test=bringup",
   "+test=skew",
   "+test=drift",
   "+test=errors",
   "+test=phy_reset",
   "+test=core_reset",
   "+test=registers",
   "+test=window",
   "+test=disable",
   "+test=meetings",
   "+test=exchange"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "build/eco/src/tb/d2d_ref_model.sv",
 "macros": [
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/d2d_lane_group_1150.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
