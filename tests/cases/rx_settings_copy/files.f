// ----------------------------------------------------------------------------
// files.f : file list of the receive settings copy unit test
// ----------------------------------------------------------------------------
+libext+.sv
-y rtl/common
-y rtl/lane_group
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/models/fakeregfile_64x64.sv
tests/cases/rx_settings_copy/tb_rx_settings_copy.sv
