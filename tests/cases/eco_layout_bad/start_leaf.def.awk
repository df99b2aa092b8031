# ----------------------------------------------------------------------------
# start_leaf.def.awk : hangs a new lock register on a clock net of its own
# ----------------------------------------------------------------------------
BEGIN { pin = "( u_lock_ctrl.gen_group\\[3\\].u_lock_fsm.closing$_SDFFE_PP0P_ CLK )" }
/^NETS / { nets = 1 }
nets && index($0, pin) {
    line = $0
    at = index(line, pin)
    $0 = substr(line, 1, at - 1) substr(line, at + length(pin))
}
/^END NETS/ { print "    - eco_bad_leaf " pin " + USE CLOCK ;" }
{ print }
