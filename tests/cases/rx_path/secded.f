--timescale 1ps/1ps
rtl/common/d2d_secded_enc.sv
rtl/common/d2d_secded_syndrome.sv
rtl/common/d2d_secded_correct.sv
rtl/common/d2d_secded_dec.sv
tests/cases/rx_path/tb_secded.sv
