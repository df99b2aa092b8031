# ----------------------------------------------------------------------------
# flat_crossings_1150.sdc : speed grade of 1,150 MHz, core period 869 ps
# ----------------------------------------------------------------------------

set core_period 869
source [file join [file dirname [info script]] modes flat_crossings.sdc]
