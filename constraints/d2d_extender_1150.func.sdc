# ----------------------------------------------------------------------------
# d2d_extender_1150.func.sdc : speed grade of 1,150 MHz, core period 869 ps
# ----------------------------------------------------------------------------

set core_period 869
source [file join [file dirname [info script]] modes d2d_extender.func.sdc]
