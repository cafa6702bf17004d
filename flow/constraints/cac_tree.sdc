# Clock tree limits

# Hold every clock tree pin to the kit's clock slew limit
# The tree is built and repaired for it at the slow corner, and scripts/check_clock_slew.tcl measures
# it at each corner and mode on the final layout.
set_max_transition -clock_path 60 [all_clocks]
