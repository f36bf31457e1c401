source flow/common.tcl

# One corner a session, so that no corner's delays leak into another's view
set corner $::env(CORNER)
set ::clock_tree_built 1
set_thread_count $::env(THREADS)
read_db $build/final.odb

# Kit, macros and partitions at this corner
read_timing_views $corner

# The timing view is written from the constraints without their driving
# cells, which would otherwise count into every arc of the model.
set views $build/views
file mkdir $views
set filtered [open $views/views_$corner.sdc w]
foreach file [split $::env(SDC) ,] {
  set constraints [open $file]
  foreach line [split [read $constraints] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $filtered $line
    }
  }
  close $constraints
}
close $filtered
read_sdc $views/views_$corner.sdc
set_propagated_clock [all_clocks]
source $kit_rc_script
extract_parasitics -for_timing -ext_model_file $kit_rcx_rules

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
