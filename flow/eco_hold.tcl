source flow/common.tcl

# HOLD ECO ON THE ROUTED DATABASE
# The route stage repairs hold on global routes, which read some ends better
# than the extraction of the routed wires does. This stage times the routed
# database with the final stage's extraction at both corners and mends the
# ends under eco_hold_margin with delay cells, every other cell locked in
# place, and routes the changed nets again. A layout that meets the margin
# goes through unchanged. The database is written before the last
# extraction, as in the final stage.
set ::clock_tree_built 1
load_stage route {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [db_block]

proc extracted_hold {} {
  extract_parasitics -ext_model_file $::kit_rcx_rules
  write_spef $::build/eco.spef
  read_spef $::build/eco.spef
  return [worst_slack -min]
}

set before [extracted_hold]
set summary [open $build/eco.summary w]
puts $summary "hold_wns_before_ps [format %.1f $before]"
puts "eco hold: hold WNS [format %.1f $before] ps on the extracted routes, margin $eco_hold_margin ps"

if {$before < $eco_hold_margin} {
  # The fillers go, so that the delay cells find room, and come back after.
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set known [dict create]
  foreach inst [$block getInsts] {
    dict set known [$inst getName] 1
  }

  global_route -start_incremental
  repair_hold $eco_hold_margin -hold_missed_only -skip_cell_moves
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Every net that reaches a new cell is routed again; repair has already
  # taken the wires off most of them.
  set added 0
  set rerouted 0
  foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]]} {
      continue
    }
    incr added
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts "eco hold: $added delay cells, $rerouted nets to route again"
  global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
  lassign [split $routing_layers -] bottom_layer top_layer
  detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

  filler_placement $kit_fill_cells
  global_connect
  check_placement
  save_stage eco
  set after [extracted_hold]
  puts $summary "hold_cells_added $added"
  puts $summary "hold_wns_after_ps [format %.1f $after]"
  puts "eco hold: hold WNS [format %.1f $after] ps after the ECO"
} else {
  puts $summary "hold_cells_added 0"
  file copy -force $build/route.odb $build/eco.odb
}
close $summary
file delete $build/eco.spef
