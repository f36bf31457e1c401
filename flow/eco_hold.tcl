source flow/common.tcl

# HOLD, TRANSITION AND SETUP ECO ON THE ROUTED DATABASE
# The route stage repairs on global routes, which read some ends better than
# the extraction of the routed wires does: hold on a few ends, and the
# transition of long nets to ports, which the extraction reads up to a
# quarter higher. This stage times the routed database with the final
# stage's extraction at both corners, with the constraints read after the
# parasitics as sign-off reads them, and in rounds:
# - takes out the buffers that tie cells drive;
# - steps up the buffer that drives each net over the transition limit (to
#   a lower threshold voltage, else one size up): most are the repeaters of
#   port nets, and a buffer added on such a net lands on the crowded rows at
#   the die's edge, away from its pin (at the C0 top such buffers left 5,507
#   routing violations there), while repair on extracted wires added nothing
#   to a repeater's net in six rounds;
# - repairs the nets that no buffer drives, with every other net held;
# - repairs setup on the failing paths alone, where the routed wires leave a
#   miss (at C0 top run 9, -2.9 ps on a scan output that the route stage had
#   left at -14.4 ps on global routes);
# - mends the ends under eco_hold_margin of hold with delay cells;
# then legalises the new and changed cells with every other cell locked,
# routes the changed nets again and extracts anew. A layout that meets both
# goes through unchanged. The database is written before the last
# extraction, as in the final stage.
set ::clock_tree_built 1
load_stage route {slow fast}
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [db_block]
set eco_rounds 6
set buffer_steps {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Whether a cell has the footprint and place that it had. The kit's cells of
# one function and size have the same layout at every threshold voltage, so
# a change of voltage alone keeps the cell's wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master {} base
  return $base
}

proc cell_kept {inst state} {
  lassign $state master location
  return [expr {[footprint $master] eq [footprint [[$inst getMaster] getName]]
    && $location eq [$inst getLocation]}]
}

proc drc_violations {file} {
  set count 0
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[string match "violation type*" $line]} {
      incr count
    }
  }
  close $report
  return $count
}

proc extracted_hold {} {
  extract_parasitics -ext_model_file $::kit_rcx_rules
  write_spef $::build/eco.spef
  read_spef $::build/eco.spef
  read_constraints
  set_propagated_clock [all_clocks]
  return [worst_slack -min]
}

# Nets of data pins over their transition limit on the extracted routes, at
# the larger output load that the tree and route stages repair for, against
# the stage's own limit (eco_max_transition) where the settings give one
proc data_slew_nets {} {
  if {[info exists ::repair_output_load]} {
    set_load $::repair_output_load [all_outputs]
  }
  stage_transition_limit
  with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
  if {[info exists ::repair_output_load] || [info exists ::eco_max_transition]} {
    read_constraints
    set_propagated_clock [all_clocks]
  }
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-([0-9.]+) \(VIOLATED\)} $line -> name excess]} {
      continue
    }
    if {[string first / $name] < 0} {
      if {[llength [get_property [get_ports $name] clocks]] > 0} {
        continue
      }
      set net [[$::block findBTerm $name] getNet]
    } else {
      if {[sta::is_clock [get_pins $name]]} {
        continue
      }
      set net [[$::block findITerm $name] getNet]
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] < $excess} {
      dict set nets $name $excess
    }
  }
  dict for {name excess} $nets {
    puts "data transition over the limit by $excess ps: $name"
  }
  return $nets
}

proc stage_transition_limit {} {
  if {[info exists ::eco_max_transition]} {
    set_max_transition $::eco_max_transition [current_design]
    set_max_transition $::eco_max_transition [all_outputs]
  }
}

# Buffers that a tie cell drives. The layout's timer leaves a constant net
# untimed, so repair may have put a buffer behind a tie cell on a long net
# to a port, whose output sign-off times (at C0 top run 13, two tied AXI
# read data bits through BUFx5 cells 45 um from their ports).
proc tie_buffers {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
          lappend found [[$load getInst] getName]
        }
      }
    }
  }
  return $found
}

# The buffer that drives a net, stronger by a number of steps: RVT to LVT,
# LVT to SLVT, and then one size up in SLVT. The steps of voltage keep the
# cell's layout, and so its wires: at C0 top run 7, 86 drivers sized up in
# one round moved onto the crowded rows at the south edge and left 2,656
# routing violations. One step for a net under 5 ps over its limit, two under
# 15 ps and three beyond (at top run 6, one step a round left a net over
# after six rounds). Returns 1 if it was stepped at all.
proc step_driver {net steps} {
  set stepped 0
  for {set step 0} {$step < $steps} {incr step} {
    if {![step_driver_once $net]} {
      break
    }
    incr stepped
  }
  return [expr {$stepped > 0}]
}

proc step_driver_once {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch] || ![regexp {^(BUF[^_]+)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> size vt]} {
      return 0
    }
    if {$vt eq "R"} {
      set next ${size}_ASAP7_75t_L
    } elseif {$vt eq "L"} {
      set next ${size}_ASAP7_75t_SL
    } else {
      set index [lsearch $::buffer_steps $size]
      if {$index < 0 || $index + 1 >= [llength $::buffer_steps]} {
        return 0
      }
      set next [lindex $::buffer_steps [expr {$index + 1}]]_ASAP7_75t_$vt
    }
    set master [[ord::get_db] findMaster $next]
    return [expr {$master ne "NULL" && [$inst swapMaster $master]}]
  }
  return 0
}

proc eco_round {round slew_nets tied} {
  global block build eco_hold_margin slew_margin routing_layers kit_fill_cells
  remove_fillers
  set known [dict create]
  foreach inst [$block getInsts] {
    dict set known [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }
  global_route -start_incremental

  # TIED NETS
  # The buffers behind tie cells go, so that each tie cell drives its loads
  # itself, as in the signed-off B0 top.
  foreach name $tied {
    set buffer [$block findInst $name]
    set in_net NULL
    set out_net NULL
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set in_net [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set out_net [$iterm getNet]
      }
    }
    set tie NULL
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie $iterm
      }
    }
    if {$tie eq "NULL" || $out_net eq "NULL"} {
      error "buffer $name behind a tie cell has no driver or no output net"
    }
    odb::dbInst_destroy $buffer
    $tie disconnect
    $tie connect $out_net
    if {[llength [$in_net getITerms]] == 0 && [llength [$in_net getBTerms]] == 0} {
      odb::dbNet_destroy $in_net
    }
  }
  if {[llength $tied] > 0} {
    puts "eco round $round: [llength $tied] buffers behind tie cells taken out: [lrange $tied 0 9]"
  }

  # TRANSITIONS
  set stepped 0
  set others {}
  dict for {name excess} $slew_nets {
    set net [$block findNet $name]
    if {[step_driver $net [expr {$excess < 5 ? 1 : ($excess < 15 ? 2 : 3)}]]} {
      incr stepped
    } else {
      lappend others $name
    }
  }
  if {[llength $others] > 0} {
    set open [dict create]
    foreach name $others {
      dict set open $name 1
    }
    set held {}
    foreach net [$block getNets] {
      if {![dict exists $open [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    # Repair works to the stage's limit too, or a net between it and the
    # constraints' limit is found again every round and never mended.
    stage_transition_limit
    repair_slews $slew_margin
    if {[info exists ::eco_max_transition]} {
      read_constraints
      set_propagated_clock [all_clocks]
    }
    foreach net $held {
      $net setDoNotTouch 0
    }
  }
  puts "eco round $round: $stepped drivers stepped up, [llength $others] other nets repaired: [lrange $others 0 9]"

  # SETUP
  # Only the failing paths, as at the tree stage
  if {[worst_slack -max] < 0} {
    repair_setup -few_cells
  }

  # HOLD
  repair_hold $eco_hold_margin -hold_missed_only -skip_cell_moves

  # PLACEMENT
  # Cells that kept their kind and place are locked while the new and the
  # resized ones are legalised, and get their status back after.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $known $name] && [cell_kept $inst [dict get $known $name]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # ROUTING
  # A net whose pins changed, or that reaches a new, resized or moved cell,
  # is routed again; repair has already taken the wires off most of them.
  set added 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $known $name]} {
      incr added
    } elseif {![cell_kept $inst [dict get $known $name]]} {
      incr changed
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    set again [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $known [$inst getName]] || ![cell_kept $inst [dict get $known [$inst getName]]]} {
        set again 1
      }
    }
    if {!$again} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  puts "eco round $round: $added new cells, $changed resized or moved (voltage swaps aside), $rerouted nets to route again"
  global_route -end_incremental -congestion_report_file $build/eco_congestion_$round.rpt
  lassign [split $routing_layers -] bottom_layer top_layer
  detailed_route -output_drc $build/eco_drc_$round.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1

  # Where the changed nets cannot be routed among the fixed wires (at C0 top
  # run 8, 1,672 violations on the crowded rows at the south edge), every
  # signal wire goes and the whole level is routed again.
  set violations [drc_violations $build/eco_drc_$round.rpt]
  if {$violations > 0} {
    puts "eco round $round: $violations routing violations among the fixed wires, every signal net routed again"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -congestion_report_file $build/eco_congestion_$round.rpt
    detailed_route -output_drc $build/eco_drc_$round.rpt -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer -verbose 1
    set violations [drc_violations $build/eco_drc_$round.rpt]
    if {$violations > 0} {
      error "round $round of the ECO left $violations routing violations"
    }
  }
  filler_placement $kit_fill_cells
  global_connect
  check_placement
  return [list $added $changed]
}

set summary [open $build/eco.summary w]
set hold [extracted_hold]
set setup [worst_slack -max]
set slew_nets [data_slew_nets]
set tied [tie_buffers]
puts $summary "tie_buffers_before [llength $tied]"
puts $summary "setup_wns_before_ps [format %.1f $setup]"
puts $summary "hold_wns_before_ps [format %.1f $hold]"
puts $summary "data_slew_nets_before [dict size $slew_nets]"
set added 0
set changed 0
set round 0
while {$hold < $eco_hold_margin || $setup < 0 || [dict size $slew_nets] > 0 || [llength $tied] > 0} {
  incr round
  puts "eco round $round: setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps on the extracted routes (hold margin $eco_hold_margin ps),\
 [dict size $slew_nets] data nets over their transition limit"
  if {$round > $eco_rounds} {
    close $summary
    error "the hold and transition ECO did not converge in $eco_rounds rounds"
  }
  lassign [eco_round $round $slew_nets $tied] round_added round_changed
  incr added $round_added
  incr changed $round_changed
  save_stage eco
  set hold [extracted_hold]
  set setup [worst_slack -max]
  set slew_nets [data_slew_nets]
  set tied [tie_buffers]
}
if {$round == 0} {
  file copy -force $build/route.odb $build/eco.odb
  file mtime $build/eco.odb [clock seconds]
}
puts "eco: $round rounds, $added new cells, $changed resized or moved; setup WNS [format %.1f $setup] ps, hold WNS [format %.1f $hold] ps,\
 [dict size $slew_nets] data nets over their transition limit"
puts $summary "rounds $round"
puts $summary "cells_added $added"
puts $summary "cells_changed $changed"
puts $summary "setup_wns_after_ps [format %.1f $setup]"
puts $summary "hold_wns_after_ps [format %.1f $hold]"
puts $summary "data_slew_nets_after [dict size $slew_nets]"
puts $summary "tie_buffers_after [llength $tied]"
close $summary
file delete $build/eco.spef
