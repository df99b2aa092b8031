# ----------------------------------------------------------------------------
# uncertainty.sdc : clock margins wider than the layout keeps
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold  50  [all_clocks]
