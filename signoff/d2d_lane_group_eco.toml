# ----------------------------------------------------------------------------
# d2d_lane_group_eco.toml : sign-off configuration of the ECO partition
# ----------------------------------------------------------------------------
include = "signoff/d2d_lane_group.limits.toml"
design  = "designs/d2d_lane_group_eco.json"

# ============================================================================
# Function
# ============================================================================
# The design and bench files are the patched copies under build/eco/src,
# written by make eco-src. Mutants and coverage keep the defaults of the
# base partition, which sets neither.

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
