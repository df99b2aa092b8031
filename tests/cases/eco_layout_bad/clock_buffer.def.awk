# ----------------------------------------------------------------------------
# clock_buffer.def.awk : adds a buffer to a clock net
# ----------------------------------------------------------------------------
/^COMPONENTS / {
    print
    print "    - eco_bad_clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 54000 54000 ) N ;"
    next
}
/^NETS / { nets = 1 }
nets && !done && /\+ USE CLOCK/ {
    sub(/\+ USE CLOCK/, "( eco_bad_clock_buffer A ) + USE CLOCK")
    done = 1
}
{ print }
