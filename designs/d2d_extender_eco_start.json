{
 "top": "d2d_extender",
 "files": [
  "build/eco_start/src/rtl/common/d2d_sync.sv",
  "build/eco_start/src/rtl/common/d2d_reset_sync.sv",
  "build/eco_start/src/rtl/common/d2d_clock_gate.sv",
  "build/eco_start/src/rtl/common/d2d_sram_64x64.sv",
  "build/eco_start/src/rtl/common/d2d_secded_enc.sv",
  "build/eco_start/src/rtl/common/d2d_secded_syndrome.sv",
  "build/eco_start/src/rtl/common/d2d_secded_dec.sv",
  "build/eco_start/src/rtl/common/d2d_secded_correct.sv",
  "build/eco_start/src/rtl/lane_group/d2d_preskew_lane.sv",
  "build/eco_start/src/rtl/lane_group/d2d_tx_framer.sv",
  "build/eco_start/src/rtl/lane_group/d2d_tx_path.sv",
  "build/eco_start/src/rtl/lane_group/d2d_rx_align_lane.sv",
  "build/eco_start/src/rtl/lane_group/d2d_rx_deskew_lane.sv",
  "build/eco_start/src/rtl/lane_group/d2d_rx_train.sv",
  "build/eco_start/src/rtl/lane_group/d2d_rx_setup.sv",
  "build/eco_start/src/rtl/lane_group/d2d_rx_control_decode.sv",
  "build/eco_start/src/rtl/lane_group/d2d_rx_timestamp.sv",
  "build/eco_start/src/rtl/lane_group/d2d_elastic_buffer.sv",
  "build/eco_start/src/rtl/lane_group/d2d_rx_decode.sv",
  "build/eco_start/src/rtl/lane_group/d2d_rx_monitor.sv",
  "build/eco_start/src/rtl/lane_group/d2d_rx_path.sv",
  "build/eco_start/src/rtl/lane_group/d2d_sched_counter.sv",
  "build/eco_start/src/rtl/lane_group/d2d_ring_node.sv",
  "build/eco_start/src/rtl/lane_group/d2d_lane_errors.sv",
  "build/eco_start/src/rtl/lane_group/d2d_lane_group.sv",
  "build/eco_start/src/rtl/top/d2d_core_reset.sv",
  "build/eco_start/src/rtl/top/d2d_relay.sv",
  "build/eco_start/src/rtl/top/d2d_timebase.sv",
  "build/eco_start/src/rtl/top/d2d_lock_fsm.sv",
  "build/eco_start/src/rtl/top/d2d_lock_ctrl.sv",
  "build/eco_start/src/rtl/top/d2d_cfg_decoder.sv",
  "build/eco_start/src/rtl/top/d2d_top_regs.sv",
  "build/eco_start/src/rtl/top/d2d_err_counter.sv",
  "build/eco_start/src/rtl/top/d2d_err_counters.sv",
  "build/eco_start/src/rtl/top/d2d_ring_return.sv",
  "build/eco_start/src/rtl/top/d2d_extender.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "phy_rx_clk_0",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "phy_rx_clk_1",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "phy_rx_clk_2",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "phy_rx_clk_3",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "phy_rx_clk_4",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "phy_rx_clk_5",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "phy_rx_clk_6",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "phy_rx_clk_7",
   "period_ns": 0.943,
   "target_ns": 0.943
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "phy_rx_rst_n_0",
   "active": "low",
   "sync": false
  },
  {
   "port": "phy_rx_rst_n_1",
   "active": "low",
   "sync": false
  },
  {
   "port": "phy_rx_rst_n_2",
   "active": "low",
   "sync": false
  },
  {
   "port": "phy_rx_rst_n_3",
   "active": "low",
   "sync": false
  },
  {
   "port": "phy_rx_rst_n_4",
   "active": "low",
   "sync": false
  },
  {
   "port": "phy_rx_rst_n_5",
   "active": "low",
   "sync": false
  },
  {
   "port": "phy_rx_rst_n_6",
   "active": "low",
   "sync": false
  },
  {
   "port": "phy_rx_rst_n_7",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "d2d_extender_tb",
  "files": [
   "build/eco_start/src/tb/d2d_ref_model.sv",
   "build/eco_start/src/tb/d2d_neighbour_die.sv",
   "build/eco_start/src/tb/d2d_extender_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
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
 "model": "build/eco_start/src/tb/d2d_ref_model.sv",
 "macros": [
  "fakeregfile_64x64",
  "d2d_lane_group"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/d2d_extender.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
