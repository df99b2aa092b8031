# ----------------------------------------------------------------------------
# new_leaf.def.awk : hangs a new flop on a clock net of its own
# ----------------------------------------------------------------------------
BEGIN { pin = "( u_lane_errors.flags\\[11\\]$_SDFF_PP0_ CLK )" }
/^NETS / { nets = 1 }
nets && index($0, pin) {
    line = $0
    at = index(line, pin)
    $0 = substr(line, 1, at - 1) substr(line, at + length(pin))
}
/^END NETS/ { print "    - eco_bad_leaf " pin " + USE CLOCK ;" }
{ print }
