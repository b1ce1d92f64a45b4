# A0 FLOW CONSTRAINTS
source [file join [file dirname [info script]] kielce_ic.flow.sdc]

# B0 LIMITS
# The specification's B0 section doubles the hold uncertainty to 10 ps and lowers the data-net
# transition limit to 120 ps. The clock-path limit of 100 ps set above stays as it is, and scan_en
# and scan_in stay free, so that the ECO repairs shift paths as well as functional ones.
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 120 [current_design]
