source flow/common.tcl

load_stage gplace
if {[info exists place_max_transition]} {
  set_max_transition $place_max_transition [current_design]
}
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
hook placement_settings
estimate_parasitics -placement

# PORT BUFFERS AND DESIGN RULES
buffer_ports
repair_design
detailed_placement

# SETUP AT THE SLOW CORNER
estimate_parasitics -placement
repair_setup
detailed_placement
check_placement
estimate_parasitics -placement

save_stage place
write_verilog $build/place.v

source flow/report.tcl
