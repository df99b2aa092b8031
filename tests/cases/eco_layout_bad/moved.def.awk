# ----------------------------------------------------------------------------
# moved.def.awk : moves 301 cells of the ECO layout one site
# ----------------------------------------------------------------------------
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && moved < 301 && /\+ PLACED \(/ && $3 !~ /^FILLER/ {
    for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) += 54; break }
    moved++
}
{ print }
