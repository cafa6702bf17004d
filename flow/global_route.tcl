# Timing repair after global routing

# Repair slew, capacitance and fanout on the routed estimate
# The flow's own repair at this stage is skipped (SKIP_INCREMENTAL_REPAIR), because its hold
# repair kept inserting buffers for hundreds of rounds on one scan input that they did not move.
# Hold is repaired after the clock tree instead, since a hold round on
# the global routes took minutes.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Repair setup
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Report the result on the new routes
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
