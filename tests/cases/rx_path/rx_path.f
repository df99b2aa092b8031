--timescale 1ps/1ps
rtl/common/d2d_sync.sv
rtl/common/d2d_reset_sync.sv
rtl/common/d2d_sram_64x64.sv
rtl/common/d2d_secded_syndrome.sv
rtl/common/d2d_secded_correct.sv
rtl/lane_group/d2d_rx_setup.sv
rtl/lane_group/d2d_rx_align_lane.sv
rtl/lane_group/d2d_rx_deskew_lane.sv
rtl/lane_group/d2d_rx_train.sv
rtl/lane_group/d2d_rx_control_decode.sv
rtl/lane_group/d2d_rx_timestamp.sv
rtl/lane_group/d2d_elastic_buffer.sv
rtl/lane_group/d2d_rx_decode.sv
rtl/lane_group/d2d_rx_monitor.sv
rtl/lane_group/d2d_rx_path.sv
tb/models/fakeregfile_64x64.sv
tests/cases/rx_path/tb_rx_path.sv
