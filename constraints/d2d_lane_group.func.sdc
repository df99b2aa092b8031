# ----------------------------------------------------------------------------
# d2d_lane_group.func.sdc : speed grade of 1,060 MHz, core period 943 ps
# ----------------------------------------------------------------------------

set core_period 943
source [file join [file dirname [info script]] modes d2d_lane_group.func.sdc]
