# Metal-only ECO, routing of the changed nets

# Read the scratch layout
# Every unchanged net is special in it, with its wires as special wires, so only the changed nets
# are routed and every other wire is held.
source $::env(SCRIPTS_DIR)/util.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_HOLD_DEF)

# Route on the lower layers only
# The layers above ECO_TOP_LAYER keep their masks.
set top $::env(ECO_TOP_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top -clock $::env(MIN_ROUTING_LAYER)-$top
global_route -verbose

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# End after a fixed number of rounds
# A marker against a held wire, which the router cannot move, would keep it going to its 64th
# round. The markers left are in the report, and sign-off's routing, drc and lvs judge them.
append_env_var route_args ECO_ROUTE_ROUNDS -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 {*}$route_args
write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb
write_def $::env(RESULTS_DIR)/6_0_eco_routed.def
puts "ECO: routed"
