# ----------------------------------------------------------------------------
# cut_register.sed : cuts one scan chain at a new lock register
# ----------------------------------------------------------------------------
/\\u_lock_ctrl\.gen_group\[3\]\.u_lock_fsm\.closing\$_SDFFE_PP0P_ /,/;/ s/\.SI([^)]*)/.SI(1'b0)/
