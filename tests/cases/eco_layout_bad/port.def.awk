# ----------------------------------------------------------------------------
# port.def.awk : moves one port of the ECO's layout by one track
# ----------------------------------------------------------------------------
/^PINS / { inside = 1 }
/^END PINS/ { inside = 0 }
inside && !done && /\+ PLACED \(/ {
    for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) += 144; break }
    done = 1
}
{ print }
