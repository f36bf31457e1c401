source flow/common.tcl

set out $::env(ECO_OUT)
file mkdir $out
file delete {*}[glob -nocomplain $out/eco_congestion_*.rpt $out/eco_drc_*.rpt]

# A0 DATABASE
# The routed A0 database with its extraction at both corners. The B0
# constraints are read after the parasitics, as sign-off reads them, because
# the port budgets count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
set_thread_count $::env(THREADS)
read_db $build/final.odb
read_timing_views {slow fast}
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
set block [db_block]

# CLOCK TREE
# Nets that carry a clock, found by the timer, and those the tree builder
# marked. They are kept from every repair, because the tree is frozen.
set clock_nets {}
foreach net [$block getNets] {
  set clocked [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[llength [get_property $pin clocks]] > 0} {
        set clocked 1
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[llength [get_property [get_ports [$bterm getName]] clocks]] > 0} {
      set clocked 1
    }
  }
  if {$clocked} {
    lappend clock_nets [$net getName]
  }
}
set clock_cells {}
foreach name $clock_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set clock_cells [[$iterm getInst] getName] 1
  }
}
puts "eco: [llength $clock_nets] clock nets reach [dict size $clock_cells] cells"

# LIMITS
# The transition limit of B0 and the nets of data over it, by net name, each
# with how far the layout's own timer may trust its reading of the net.
set slew_limit_b0 80.0

proc net_of {name} {
  set iterm [$::block findITerm $name]
  return [expr {$iterm eq "NULL" ? [[$::block findBTerm $name] getNet] : [$iterm getNet]}]
}

proc worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  foreach bterm [$net getBTerms] {
    set worst [expr {max($worst, [get_property [get_ports [$bterm getName]] slew_max])}]
  }
  return $worst
}

# Nets over a share of the limit as this session times them, at the flow's
# loads and at the 10 fF that shift mode puts on every output, where func
# gives the DFI outputs 4 fF. The flow's loads are read again after.
proc own_slew_nets {share} {
  set found [dict create]
  foreach load {flow shift} {
    set_max_transition [expr {$::slew_limit_b0 * $share}] [current_design]
    if {$load eq "shift"} {
      set_load 10 [all_outputs]
    }
    with_output_to_variable report {report_check_types -max_slew -violators -digits 1}
    foreach line [split $report \n] {
      if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
        set net [[net_of $name] getName]
        if {$net ni $::clock_nets} {
          dict set found $net 1.0
        }
      }
    }
    read_constraints
    set_propagated_clock [all_clocks]
  }
  return $found
}

# Nets over the limit as sign-off times them, in each mode at the slow
# corner, from a DEF of this layout. The layout's timer reads some long nets
# far lower (42 ps where sign-off reads 107 ps at one port), so each net
# gets the ratio of the two readings, by which its limit is tightened in the
# repair. This session reads its side at the heavier output load of shift
# mode. The DEF is extracted again by the open timer, as sign-off extracts
# it, because this layout's own extraction reads long port nets up to a
# quarter lower (62.8 ps where sign-off reads 82.2 ps at s_axi_rdata[19] of
# the B0 top).
proc signoff_slew_nets {def} {
  set found [dict create]
  set spef $::out/judged.spef
  exec env DEF=$def SPEF_OUT=$spef BLOCK_LEFS=$::env(BLOCK_LEFS) \
    $::env(TIMER) -no_splash -exit flow/eco_b0_rcx.tcl >@ stdout 2>@ stderr
  set_load 10 [all_outputs]
  foreach mode_sdc [split $::env(MODE_SDCS) " "] {
    set text [exec env DEF=$def SPEF=$spef MODE_SDC=$mode_sdc BLOCK_LEFS=$::env(BLOCK_LEFS) \
      BLOCK_LIBS=$::env(BLOCK_LIBS) $::env(TIMER) -no_splash -exit flow/eco_b0_slews.tcl 2>@ stderr]
    if {![regexp {slews over the limit: (\d+)} $text -> count]} {
      error "the sign-off timing of $mode_sdc ended early"
    }
    foreach line [split $text \n] {
      if {![regexp {^slew (\S+) ([\d.]+) ([\d.]+)$} $line -> name slew limit]} {
        continue
      }
      set net [net_of $name]
      if {[$net getName] in $::clock_nets} {
        continue
      }
      set trust [expr {min(1.0, [worst_slew $net] / ($slew * $::slew_limit_b0 / $limit))}]
      if {![dict exists $found [$net getName]] || $trust < [dict get $found [$net getName]]} {
        dict set found [$net getName] $trust
      }
    }
  }
  read_constraints
  set_propagated_clock [all_clocks]
  return $found
}

# Setup at the slow corner, hold at both, and the nets over the transition
# limit as sign-off times them
proc b0_figures {when def} {
  set nets [signoff_slew_nets $def]
  set figures [list \
    setup_wns_ps [format %.1f [worst_slack -max -corner slow]] \
    hold_wns_slow_ps [format %.1f [worst_slack -min -corner slow]] \
    hold_wns_fast_ps [format %.1f [worst_slack -min -corner fast]] \
    data_slew_violations [dict size $nets] \
    capacitance_violations [sta::max_capacitance_violation_count]]
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $::out/${when}_limits.rpt
  set file [open $::out/eco.summary a]
  foreach {name value} $figures {
    puts "eco $when: $name $value"
    puts $file "${when}_$name $value"
  }
  foreach net [lrange [dict keys $nets] 0 19] {
    puts $file "${when}_data_slew_violator $net"
  }
  close $file
  return $figures
}
close [open $out/eco.summary w]
b0_figures a0 $build/final.def

# START STATE
# The fillers go first, so that new cells find room, and come back at the end.
remove_fillers

proc cell_states {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus] \
      [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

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

proc cell_changed {inst cells} {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    return 1
  }
  lassign [dict get $cells $name] master status location orient
  return [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] \
    || $orient ne [$inst getOrient]}]
}

set a0_cells [cell_states]

# ROUNDS
# Each round repairs what the last extraction shows, places and routes the
# changes and extracts again, until sign-off would find no net over the
# transition limit and hold is met. Transitions are repaired only on the
# nets that sign-off finds over the limit and on those that this session
# finds over 98% of it, because it reads short nets up to 2% lower. Their
# drivers are freed and may be resized, unless they are registers or part
# of the clock tree, and each net's limit is tightened by its trust. Every
# other cell is locked and kept, so the repairs add cells around it. Hold
# gets a small margin for the difference between this extraction and the
# sign-off one, and only ends that miss it get cells, so setup stays as it
# is.
set slew_margin_b0 5
set slew_share_b0 0.98
set trust_levels {1.0 0.85 0.7 0.55 0.4}
set buffer_steps_b0 {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set hold_margin_b0 5
set rounds_b0 6
foreach name $clock_nets {
  [$block findNet $name] setDoNotTouch 1
}

proc eco_round {round nets} {
  global block clock_cells clock_nets slew_margin_b0 slew_limit_b0 trust_levels buffer_steps_b0 \
    hold_margin_b0 routing_layers out kit_rcx_rules
  set round_cells [cell_states]
  set round_nets [dict create]
  foreach net [$block getNets] {
    dict set round_nets [$net getName] [net_pins $net]
  }

  set freed [dict create]
  foreach name [dict keys $nets] {
    foreach driver [[$block findNet $name] getITerms] {
      set cell [[$driver getInst] getName]
      if {[$driver isOutputSignal] && ![dict exists $clock_cells $cell]} {
        dict set freed $cell 1
      }
    }
  }
  foreach inst [$block getInsts] {
    set held [expr {![dict exists $freed [$inst getName]]}]
    $inst setDoNotTouch $held
    if {$held} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco round $round: [dict size $nets] nets to repair, [dict size $freed] drivers freed"

  # OUTPUT PORTS
  # The buffer that drives an output port steps from RVT to LVT, or else up
  # one size, and no buffer is added on the port's net. One added there
  # lands away from the pin, on the crowded rows at the edge, and leaves the
  # long wire to the port, so later rounds would add a chain of them.
  set stepped 0
  dict for {name trust} $nets {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]] == 0} {
      continue
    }
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || ![dict exists $freed [$inst getName]] \
          || ![regexp {^BUFx\d+[a-z]*_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
        continue
      }
      set index [lsearch -exact $buffer_steps_b0 [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""]]
      if {$index < 0} {
        continue
      }
      set next [lindex $buffer_steps_b0 [expr {$vt eq "R" ? $index : $index + 1}]]
      set master [[ord::get_db] findMaster ${next}_ASAP7_75t_[expr {$vt eq "R" ? "L" : $vt}]]
      if {$next ne "" && $master ne "NULL" && [$inst swapMaster $master]} {
        incr stepped
        dict unset nets $name
      }
    }
  }
  puts "eco round $round: $stepped port drivers stepped up"

  # TRANSITIONS
  # One repair for each level of trust, with only its nets open
  global_route -start_incremental
  set levels {}
  dict for {name trust} $nets {
    set level [lindex $trust_levels end]
    foreach step $trust_levels {
      if {$trust >= $step} {
        set level $step
        break
      }
    }
    dict lappend levels $level $name
  }
  foreach level $trust_levels {
    if {![dict exists $levels $level]} {
      continue
    }
    set open [dict create]
    foreach name [dict get $levels $level] {
      dict set open $name 1
    }
    foreach net [$block getNets] {
      $net setDoNotTouch [expr {![dict exists $open [$net getName]]}]
    }
    puts "eco round $round: [dict size $open] nets at a limit of [expr {$slew_limit_b0 * $level}] ps"
    set_max_transition [expr {$slew_limit_b0 * $level}] [current_design]
    set_load 10 [all_outputs]
    repair_design -slew_margin $slew_margin_b0 -feeder_margin $slew_margin_b0
    read_constraints
    set_propagated_clock [all_clocks]
  }
  foreach net [$block getNets] {
    $net setDoNotTouch [expr {[$net getName] in $clock_nets}]
  }

  # HOLD
  repair_timing -hold -hold_margin $hold_margin_b0 -hold_missed_only -skip_cell_moves

  # PLACEMENT
  # The locked cells get their own status back once the others are legal.
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $freed $name] && [dict exists $round_cells $name]} {
      $inst setPlacementStatus [lindex [dict get $round_cells $name] 1]
    }
    $inst setDoNotTouch 0
  }
  check_placement

  # CHANGED NETS
  # A net whose pins changed, or that reaches a cell that was resized or
  # moved, loses its wires and is routed again.
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $round_nets $name] || [dict get $round_nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[cell_changed [$iterm getInst] $round_cells]} {
        set changed 1
      }
    }
    if {!$changed} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco round $round: $rerouted nets to route"
  global_route -end_incremental -congestion_report_file $out/eco_congestion_$round.rpt

  # DETAILED ROUTE
  lassign [split $routing_layers -] bottom_layer top_layer
  detailed_route -output_drc $out/eco_drc_$round.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  extract_parasitics -ext_model_file $kit_rcx_rules
  write_spef $out/eco_round.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out/eco_round.spef
  }
  write_def $out/eco_round.def
  return $rerouted
}

set def $build/final.def
for {set round 1} {$round <= $rounds_b0} {incr round} {
  set judged [signoff_slew_nets $def]
  set hold_wns [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
  puts "eco round $round: [dict size $judged] nets over the transition limit, hold WNS [format %.1f $hold_wns] ps"
  if {[dict size $judged] == 0 && $hold_wns >= 0} {
    break
  }
  set nets [own_slew_nets $slew_share_b0]
  dict for {net trust} $judged {
    if {![dict exists $nets $net] || $trust < [dict get $nets $net]} {
      dict set nets $net $trust
    }
  }
  eco_round $round $nets
  set def $out/eco_round.def
}
file delete $out/eco_round.spef $out/eco_round.def $out/judged.spef

# FILLERS
filler_placement $kit_fill_cells
global_connect
check_placement
foreach name $clock_nets {
  [$block findNet $name] setDoNotTouch 0
}

# CELLS TOUCHED
# Against A0, fillers aside
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $a0_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $a0_cells $name] a0_master status location orient
  if {$a0_master ne [$master getName]} {
    incr resized
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set file [open $out/eco.summary a]
puts $file "rounds [expr {$round - 1}]"
puts $file "cells_added $added"
puts $file "cells_resized $resized"
puts $file "cells_moved $moved"
close $file

# DATABASES
# They are written before the last extraction, as in the final stage.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# CHECKS
set wiring_faults [check_wiring]
drt::check_drc -output_file $out/final_drc.rpt
set markers 0
set report [open $out/final_drc.rpt]
foreach line [split [read $report] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $report

# PARASITICS AND TIMING
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $out/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}
b0_figures b0 $out/final.def
set build $out
set stage final
source flow/report.tcl
set summary [open $out/final.summary a]
puts $summary "drc_markers $markers"
puts $summary "wiring_faults $wiring_faults"
close $summary

# GDS
# The partitions' own GDS goes in first, as in the final stage.
set lefs [concat $kit_tech_lef $kit_cell_lefs $kit_macro_lefs [split $::env(BLOCK_LEFS) ,]]
set streams [concat [split $::env(BLOCK_GDS) ,] $kit_cell_gds]
exec env EMPTY_CELLS=$kit_empty_cells python3 flow/merge_gds.py $level $out/final.def $out/final.gds \
  $kit_layer_map {*}[lsearch -all -inline -not $lefs {}] {*}[lsearch -all -inline -not $streams {}] >@ stdout 2>@ stderr
