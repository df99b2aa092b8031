# ----------------------------------------------------------------------------
# swap_scan_in.awk : swaps two scan inputs of one partition
# ----------------------------------------------------------------------------

# Bits 1 and 0 of the scan_in bus of u_lane_group_3 are the last two nets
# of its concatenation. Swapping them crosses top chains 12 and 13, both on
# core_clk, at the partition.
/^ *d2d_lane_group u_lane_group_3 / {
    partition = 1
}

partition && /\.scan_in\(\{/ {
    collecting = 1
    count = 0
}

collecting {
    line[count++] = $0
    if ($0 ~ /\}\)/) {
        if (count == 4) {
            match(line[2], /^ +/)
            indent = substr(line[2], 1, RLENGTH)
            match(line[2], /[^ ,]+/)
            bit1 = substr(line[2], RSTART, RLENGTH)
            match(line[3], /[^ }]+/)
            bit0 = substr(line[3], RSTART, RLENGTH)
            tail = substr(line[3], RSTART + RLENGTH)
            line[2] = indent bit0 ","
            line[3] = indent bit1 tail
        }
        for (number = 0; number < count; number++)
            print line[number]
        collecting = 0
        partition = 0
    }
    next
}

{
    print
}
