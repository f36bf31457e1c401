set level $::env(LEVEL)
set build $::env(BUILD)

source flow/kit.tcl
source flow/$level.tcl
if {[info exists ::env(SETTINGS)]} {
  foreach file [split $::env(SETTINGS) ,] {
    source $file
  }
}

proc hook {name} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set file $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $file]} {
      uplevel #0 [list source $file]
    }
  }
}

proc read_physical_views {} {
  global kit_tech_lef kit_cell_lefs kit_macro_lefs
  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
  }
  foreach lef [split $::env(BLOCK_LEFS) ,] {
    if {$lef ne ""} {
      read_lef $lef
    }
  }
}

# The block views are named by corner, and the slow one stands in the list.
proc read_timing_views {{corners slow}} {
  global kit_macro_libs
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libs [concat [set ::kit_${corner}_libs] $kit_macro_libs]
    foreach lib [split $::env(BLOCK_LIBS) ,] {
      if {$lib ne ""} {
        lappend libs [string map [list _slow.lib _$corner.lib] $lib]
      }
    }
    foreach lib $libs {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

# Constraints that match nothing are counted while the SDC is read, so that a
# stale pattern stops the flow instead of leaving paths untimed.
set sdc_unmatched {}
proc read_constraints {} {
  global sdc_unmatched
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query sdc_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [sdc_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::sdc_unmatched "QUERY $args"
      }
      return $found
    }]
  }
  foreach file [split $::env(SDC) ,] {
    read_sdc $file
  }
  foreach query $queries {
    rename $query {}
    rename sdc_$query $query
  }
  source $::kit_rc_script
  set_dont_use [concat $::kit_dont_use_layout $::kit_sequential_other_vt]
}

# Hold repair, with the delay cells that a revision frees for it alone
proc repair_hold {margin args} {
  if {[info exists ::hold_cells]} {
    unset_dont_use [get_lib_cells $::hold_cells]
  }
  repair_timing -hold -hold_margin $margin {*}$args
  if {[info exists ::hold_cells]} {
    set_dont_use [get_lib_cells $::hold_cells]
  }
}

# Setup repair. Where it takes out the buffer between a port and its logic
# on a late path, a revision that keeps its port buffers puts one back. A
# port that a tie cell drives, or whose net reaches a clock pin, gets none,
# as the placement stage gives none. (A query of the timer here, for the
# port's clocks, changed later repairs and was left out.)
proc repair_setup {args} {
  repair_timing -setup {*}$args
  if {![info exists ::keep_port_buffers] || !$::keep_port_buffers} {
    return
  }
  set added 0
  foreach bterm [[db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    if {$clocked} {
      continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]
          || ([$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]])} {
        set buffered 1
      }
    }
    if {!$buffered} {
      insert_buffer -buffer_cell $::port_buffer_cell -net [get_nets [$net getName]] \
        -buffer_name port_buffer -net_name port_net
      incr added
    }
  }
  puts "port buffers put back: $added"
}

# Transition and load repair. A revision may repair for a larger output load
# than the constraints give, such as the 10 fF that shift mode puts on every
# output; the constraints are read again after.
proc repair_slews {margin} {
  if {[info exists ::repair_output_load]} {
    set_load $::repair_output_load [all_outputs]
  }
  set held [hold_tie_nets]
  repair_design -slew_margin $margin
  foreach net $held {
    $net setDoNotTouch 0
  }
  if {[info exists ::repair_output_load]} {
    read_constraints
    set_propagated_clock [all_clocks]
  }
}

# A revision may keep the nets that tie cells drive out of repair: a buffer
# there carries a constant that the layout's timer does not time, while
# sign-off times the buffer's output (the C0 top's tied AXI responses reached
# their ports at 92 ps through such buffers). Returns the nets it held.
proc hold_tie_nets {} {
  set held {}
  if {![info exists ::hold_tie_nets] || !$::hold_tie_nets} {
    return $held
  }
  foreach inst [[db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
  }
  return $held
}

proc load_stage {stage {corners slow}} {
  set_thread_count $::env(THREADS)
  read_db $::build/$stage.odb
  read_timing_views $corners
  read_constraints
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
}

# Clock arrival at a pin for one corner, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\([^ ]+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrives at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean clock arrival at the edge-triggered registers of a clock, blocks and
# macros left out
proc mean_register_arrival {clock corner} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[$master isBlock]} {
      continue
    }
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Latest clock tree path behind a clock pin in a block's Liberty view, at the
# smallest input slew of its table
proc view_clock_insertion {file pin} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  set at [string first "max_clock_tree_path" $text $start]
  if {$start < 0 || $at < 0} {
    error "$file has no clock tree path behind $pin"
  }
  regexp -start $at {cell_rise\([^)]*\)\s*\{\s*values\("([-0-9.]+)} $text -> value
  return $value
}

# Clock nets below a root net through plain buffers, root first
proc clock_buffer_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Hangs macro clock pins, taken off the clock before the tree was built, on a
# branch of their own: a chain of buffers from a tree net to the macros, with
# a buffer at least every step of wire. The net and the length of the chain
# are those that bring the macros closest to the given advance on the mean
# arrival of the registers that feed them. The last buffer, which drives the
# macros' clock pins, is end_cell where one is given. Returns the advance
# reached.
proc hang_early {iterms root advance corner buffer_cell step name {end_cell ""}} {
  set inputs {}
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && $pin ne $iterm} {
        lappend inputs [get_pins [$inst getName]/[[$pin getMTerm] getName]]
      }
    }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set sum 0.0
  set count 0
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      set sum [expr {$sum + [clock_arrival $pin $corner]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no register feeds the macros of $name"
  }
  set target [expr {$sum / $count - $advance}]
  set centre_x [expr {$sum_x / [llength $iterms]}]
  set centre_y [expr {$sum_y / [llength $iterms]}]

  # Tree nets by arrival at their driver, with the way to the macros. A
  # stage is first taken to add 28 ps.
  set stage_guess 28.0
  set ranked {}
  foreach net [clock_buffer_nets $root] {
    set at 0.0
    set place {}
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set place [list [$box xMin] [$box yMin]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set at [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner]
        set place [[$iterm getInst] getLocation]
      }
    }
    if {$place eq {} || $at > $target} {
      continue
    }
    lassign $place x y
    set reach [to_um [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]
    set least [expr {$reach < $step ? 1 : int(ceil($reach / $step)) + 1}]
    set stages [expr {max($least, int(round(($target - $at) / $stage_guess)))}]
    lappend ranked [list [expr {abs($at + $stage_guess * $stages - $target)}] $net $x $y $at $least $stages]
  }
  if {[llength $ranked] == 0} {
    error "no tree net below [$root getName] arrives before the target of $name"
  }

  # Each net is tried at the guessed length, then at the length that its
  # measured stage delay asks for and one stage either side of it.
  set best_error inf
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 5] {
    lassign $candidate guess net x y at least stages
    set tried {}
    set lengths [list $stages]
    while {[llength $lengths] > 0} {
      set lengths [lassign $lengths stages]
      if {$stages < $least || $stages in $tried} {
        continue
      }
      lappend tried $stages
      set chain [build_branch $iterms $net $x $y $centre_x $centre_y $stages $buffer_cell $name $end_cell]
      estimate_parasitics -placement
      set arrival 0.0
      foreach iterm $iterms {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrival [expr {$arrival + [clock_arrival $pin $corner] / [llength $iterms]}]
      }
      remove_branch $iterms $chain
      if {abs($arrival - $target) < $best_error} {
        set best_error [expr {abs($arrival - $target)}]
        set best [list $net $x $y $stages]
        set best_advance [expr {$target + $advance - $arrival}]
      }
      if {[llength $tried] == 1 && $arrival > $at} {
        set measured [expr {int(round(($target - $at) / (($arrival - $at) / $stages)))}]
        lappend lengths $measured [expr {$measured - 1}] [expr {$measured + 1}]
      }
    }
  }
  lassign $best net x y stages
  set chain [build_branch $iterms $net $x $y $centre_x $centre_y $stages $buffer_cell $name $end_cell]
  foreach inst $chain {
    set_dont_touch [get_cells [$inst getName]]
  }
  puts "hang_early: $name from [$net getName] through $stages buffers,\
 [format %.1f $best_advance] ps ahead of [format %.1f [expr {$target + $advance}]] ps"
  return $best_advance
}

# Chain of buffers from a net, evenly from x y to the macro pins, the last
# one at the pins and of end_cell where one is given
proc build_branch {iterms net x y to_x to_y stages buffer_cell name {end_cell ""}} {
  set block [db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set end_master [[ord::get_db] findMaster [expr {$end_cell eq "" ? $buffer_cell : $end_cell}]]
  set chain {}
  set driven $net
  for {set index 0} {$index < $stages} {incr index} {
    set share [expr {$stages == 1 ? 1.0 : double($index) / ($stages - 1)}]
    set inst [odb::dbInst_create $block [expr {$index == $stages - 1 ? $end_master : $master}] ${name}_$index]
    $inst setLocation [expr {int($x + ($to_x - $x) * $share)}] [expr {int($y + ($to_y - $y) * $share)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $driven
    set driven [odb::dbNet_create $block ${name}_net_$index]
    $driven setSigType CLOCK
    [$inst findITerm Y] connect $driven
    lappend chain $inst
  }
  foreach iterm $iterms {
    $iterm connect $driven
  }
  global_connect
  return $chain
}

proc remove_branch {iterms chain} {
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

proc db_block {} {
  return [ord::get_db_block]
}

proc to_dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc to_um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Multiples of a grid around a value, so many on each side
proc grid_steps {value grid reach} {
  set below [expr {int(floor($value / $grid))}]
  set steps {}
  for {set step [expr {$below - $reach + 1}]} {$step <= $below + $reach} {incr step} {
    lappend steps [expr {$step * $grid}]
  }
  return $steps
}

proc macros_of {master_name {name_pattern *}} {
  set found {}
  foreach inst [[db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Ports whose names match a pattern, in bus order
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

# Spreads pins evenly along one edge, alternating between the given layers
proc spread_pins {names edge from to layers} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set die [[db_block] getDieArea]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      south {set location [list $along [to_um [$die yMin]]]}
      north {set location [list $along [to_um [$die yMax]]]}
      west {set location [list [to_um [$die xMin]] $along]}
      east {set location [list [to_um [$die xMax]] $along]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Cell area as it will stand once every flop is a scan flop
proc scan_cell_area {} {
  set db [ord::get_db]
  array set twin $::kit_scan_pairs
  set area 0.0
  foreach inst [[db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    if {[info exists twin([$master getName])]} {
      set master [$db findMaster $twin([$master getName])]
    }
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $area
}

# Side of a macro that holds its signal pins
proc macro_pin_face {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distance [dict create \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

# Area of a set of boxes {x0 y0 x1 y1}, overlaps counted once
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
      set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
          set area [expr {$area + ([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) \
            * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# Core area in um2 less the blocks and macros with their halos
proc core_area_less_macros {halo} {
  set core [[db_block] getCoreArea]
  set cx0 [to_um [$core xMin]]
  set cy0 [to_um [$core yMin]]
  set cx1 [to_um [$core xMax]]
  set cy1 [to_um [$core yMax]]
  set boxes {}
  foreach inst [[db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {max($cx0, [to_um [$box xMin]] - $halo)}]
    set y0 [expr {max($cy0, [to_um [$box yMin]] - $halo)}]
    set x1 [expr {min($cx1, [to_um [$box xMax]] + $halo)}]
    set y1 [expr {min($cy1, [to_um [$box yMax]] + $halo)}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  return [expr {($cx1 - $cx0) * ($cy1 - $cy0) - [union_area $boxes]}]
}

# Places pin groups {edge patterns from to ..}. From and to name the
# variables west, east and split of the caller, or packed: the end of the
# last packed group on that edge.
proc place_pin_groups {groups layers pitch} {
  upvar west west east east split split
  set placed {}
  array set packed_end [list north $west south $west west $west east $west]
  foreach {edge patterns from to} $groups {
    set names {}
    foreach pattern $patterns {
      foreach name [ports_matching $pattern] {
        if {$name ni $placed && $name ni $names} {
          lappend names $name
        }
      }
    }
    set start [expr {$from eq "packed" ? $packed_end($edge) : [set $from]}]
    if {$to eq "packed"} {
      set end [expr {$start + [llength $names] * $pitch}]
      set packed_end($edge) $end
    } else {
      set end [set $to]
    }
    spread_pins $names $edge $start $end $layers
    lappend placed {*}$names
  }
  check_all_ports_placed $placed
}

proc check_all_ports_placed {placed} {
  set missing {}
  foreach bterm [[db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] ports in no pin group, such as [lrange $missing 0 9]"
  }
}

# Routing layer of a pin of an instance
proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        return [$layer getName]
      }
    }
  }
  error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
}

# Soft blockage in front of the pin edge of a macro
proc add_pin_edge_keepout {inst depth} {
  set box [$inst getBBox]
  set reach [to_dbu $depth]
  switch [macro_pin_face $inst] {
    east {set region [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]}
    west {set region [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]}
    north {set region [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]}
    south {set region [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]}
  }
  set blockage [odb::dbBlockage_create [db_block] {*}$region]
  $blockage setSoft
}
