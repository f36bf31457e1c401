source flow/common.tcl

load_stage scan
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
hook placement_settings

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

source flow/checks.tcl
save_stage gplace
