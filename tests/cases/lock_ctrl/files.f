--timescale 1ps/1ps
rtl/top/d2d_lock_fsm.sv
rtl/top/d2d_lock_ctrl.sv
tests/cases/lock_ctrl/tb_lock_ctrl.sv
