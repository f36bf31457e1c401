source flow/common.tcl

set ::clock_tree_built 1
load_stage cts {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
hook routing_settings

# GLOBAL ROUTE
# Overflow stops the stage, so that a congested placement is read before it
# goes on to detailed routing.
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# Setup keeps a margin for what detailed routing adds. Hold keeps a smaller
# margin than at the tree stage, whose repair already covered the rest.
global_route -start_incremental
repair_slews $slew_margin
repair_setup -setup_margin $route_setup_margin
repair_hold $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repair.rpt
estimate_parasitics -global_routing

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check finds nothing
# and no diode is needed. A violation stops the stage.
set antennas [check_antennas -report_file $build/route_antennas.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations on the global routes"
}

# DETAILED ROUTE
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# FILLERS
# Every gap in the rows gets a filler, and the taps stay where they are.
filler_placement $kit_fill_cells
global_connect
check_placement

save_stage route

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file $kit_rcx_rules
set stage route
source flow/report.tcl
