# ----------------------------------------------------------------------------
# top_files.toml.awk : points the extender's ECO run at another DEF
# ----------------------------------------------------------------------------
/^\[files\]/ { files = 1 }
files && /^def / { $0 = "def   = \"build/d2d_extender_eco/final.def\""; files = 0 }
{ print }
