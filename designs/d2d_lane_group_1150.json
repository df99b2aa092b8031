{
 "top": "d2d_lane_group",
 "files": [
  "rtl/common/d2d_sync.sv",
  "rtl/common/d2d_reset_sync.sv",
  "rtl/common/d2d_clock_gate.sv",
  "rtl/common/d2d_sram_64x64.sv",
  "rtl/common/d2d_secded_enc.sv",
  "rtl/common/d2d_secded_syndrome.sv",
  "rtl/common/d2d_secded_dec.sv",
  "rtl/common/d2d_secded_correct.sv",
  "rtl/lane_group/d2d_preskew_lane.sv",
  "rtl/lane_group/d2d_tx_framer.sv",
  "rtl/lane_group/d2d_tx_path.sv",
  "rtl/lane_group/d2d_rx_align_lane.sv",
  "rtl/lane_group/d2d_rx_deskew_lane.sv",
  "rtl/lane_group/d2d_rx_train.sv",
  "rtl/lane_group/d2d_rx_setup.sv",
  "rtl/lane_group/d2d_rx_control_decode.sv",
  "rtl/lane_group/d2d_rx_timestamp.sv",
  "rtl/lane_group/d2d_elastic_buffer.sv",
  "rtl/lane_group/d2d_rx_decode.sv",
  "rtl/lane_group/d2d_rx_monitor.sv",
  "rtl/lane_group/d2d_rx_path.sv",
  "rtl/lane_group/d2d_sched_counter.sv",
  "rtl/lane_group/d2d_ring_node.sv",
  "rtl/lane_group/d2d_lane_errors.sv",
  "rtl/lane_group/d2d_lane_group.sv"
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
   "rtl/top/d2d_core_reset.sv",
   "rtl/top/d2d_relay.sv",
   "rtl/top/d2d_timebase.sv",
   "rtl/top/d2d_lock_fsm.sv",
   "rtl/top/d2d_lock_ctrl.sv",
   "rtl/top/d2d_cfg_decoder.sv",
   "rtl/top/d2d_top_regs.sv",
   "rtl/top/d2d_err_counter.sv",
   "rtl/top/d2d_err_counters.sv",
   "rtl/top/d2d_ring_return.sv",
   "rtl/top/d2d_extender.sv",
   "tb/d2d_ref_model.sv",
   "tb/d2d_neighbour_die.sv",
   "tb/d2d_extender_tb.sv"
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
 "model": "tb/d2d_ref_model.sv",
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
