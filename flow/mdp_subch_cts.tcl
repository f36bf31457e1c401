source flow/common.tcl

load_stage place {slow fast}
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
hook placement_settings
estimate_parasitics -placement

# HOLD-BUFFER CLOCK PINS
# The macros come off the clock while the tree is built, because the builder
# would balance them against the registers.
set clock_net [[[db_block] findBTerm clk] getNet]
set macro_clocks {}
foreach inst [macros_of $hold_buffer_master] {
  set iterm [$inst findITerm $macro_clock_pin]
  $iterm disconnect
  lappend macro_clocks $iterm
}

# REGISTER TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -max_slew $clock_slew -max_skew $clock_skew
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# EARLY BRANCH
set advance [hang_early $macro_clocks $clock_net $macro_clock_advance slow \
  $macro_clock_buffer $macro_clock_step hold_buffer_clock $macro_clock_end_buffer]
detailed_placement

# SCAN ORDER
if {[info exists scan_order] && $scan_order eq "leaf"} {
  source flow/scan_leaf.tcl
}

# PORT BUDGETS ON THE TREE
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# SETUP AND HOLD AT BOTH CORNERS
repair_slews $slew_margin
if {![info exists tree_setup_on_miss] || [worst_slack -max] < 0} {
  repair_setup {*}[expr {[info exists tree_setup_options] ? $tree_setup_options : {}}]
}
repair_hold $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

save_stage cts
set stage cts
source flow/report.tcl
