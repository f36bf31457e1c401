source flow/common.tcl

set ::clock_tree_built 1
# A revision with a hold ECO after routing takes its database.
load_stage [expr {[info exists final_from] ? $final_from : "route"}] {slow fast}
set_propagated_clock [all_clocks]

# DATABASES
# They are written before extraction, which drops the router's patches.
save_stage final
write_def $build/final.def
write_verilog $build/final.v

# CHECKS
check_placement
set wiring_faults [check_wiring]
drt::check_drc -output_file $build/final_drc.rpt
set markers 0
set report [open $build/final_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $report

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build/final.spef
read_spef $build/final.spef
# The constraints are read again with the parasitics in, as sign-off reads
# them, since the port budgets count from the register nearest the mean
# clock arrival: read before, the C0 top's scan outputs read 22 ps worse.
read_constraints
set_propagated_clock [all_clocks]
set stage final
source flow/report.tcl
set summary [open $build/final.summary a]
puts $summary "drc_markers $markers"
puts $summary "wiring_faults $wiring_faults"
close $summary

# GDS
# The partitions' own GDS goes in first, so that the top takes their cells
# as they were streamed.
set lefs [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs [split $::env(BLOCK_LEFS) ,]]
set streams [concat [split $::env(BLOCK_GDS) ,] $kit_cell_gds]
exec env EMPTY_CELLS=$kit_empty_cells python3 flow/merge_gds.py $level $build/final.def $build/final.gds \
  $kit_layer_map {*}[lsearch -all -inline -not $lefs {}] {*}[lsearch -all -inline -not $streams {}] >@ stdout 2>@ stderr
