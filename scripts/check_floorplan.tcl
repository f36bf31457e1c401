set level $::env(LEVEL)
source flow/kit.tcl
foreach file [split $::env(SETTINGS) ,] {
  source $file
}

# TARGETS
# Floorplan and scan figures of the Bracken-MDP specification, sections
# Floorplan, Levels and Clocks, resets and modes
set targets {
  mdp_subch {
    utilization 0.46 utilization_tolerance 0.015 top_layer M6 supply_layer M6
    pin_layers {M3 M5} scan_chains 8 keepout 6.0 address_reach 8.0
  }
  bracken_mdp {
    aspect 2.4 aspect_tolerance 0.15 channel_max 12.0 band_min 3.0 strip_min 24.0
    top_layer M7 supply_layer M7 pin_layers {M3 M4 M5 M6} scan_chains 8 keepout 6.0
  }
}
set target [dict get $targets $level]
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}
proc to_um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}
proc block {} {
  return [ord::get_db_block]
}
proc layer_rank {name} {
  return [lsearch $::layer_order $name]
}

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs [split $::env(BLOCK_LEFS) ,]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}

proc macro_face {inst} {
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
  set distance [dict create west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

proc insts_of {master} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc port_side {bterm} {
  set die [[block] getDieArea]
  set box [$bterm getBBox]
  set distance [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
}

proc port_x {bterm} {
  set box [$bterm getBBox]
  return [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc port_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}

proc ports_like {pattern} {
  set found {}
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend found $bterm
    }
  }
  return $found
}

proc cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  return $area
}

# Core area less the macros and blocks with their halos
proc free_core_area {halo} {
  set core [[block] getCoreArea]
  set cx0 [to_um [$core xMin]]
  set cy0 [to_um [$core yMin]]
  set cx1 [to_um [$core xMax]]
  set cy1 [to_um [$core yMax]]
  set boxes {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {max($cx0, [to_um [$box xMin]] - $halo)}] [expr {max($cy0, [to_um [$box yMin]] - $halo)}] \
      [expr {min($cx1, [to_um [$box xMax]] + $halo)}] [expr {min($cy1, [to_um [$box yMax]] + $halo)}]]
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set covered 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x0 [lindex $xs $i]
      set x1 [lindex $xs [expr {$i + 1}]]
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {($x0 + $x1) / 2 > $bx0 && ($x0 + $x1) / 2 < $bx1 && ($y0 + $y1) / 2 > $by0 && ($y0 + $y1) / 2 < $by1} {
          set covered [expr {$covered + ($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return [expr {($cx1 - $cx0) * ($cy1 - $cy0) - $covered}]
}

# SETTINGS
set top_layer [lindex [split $routing_layers -] 1]
if {[layer_rank $top_layer] > [layer_rank [dict get $target top_layer]]} {
  fault "routing layers $routing_layers reach above [dict get $target top_layer]"
}
set clock_top [lindex [split $clock_routing_layers -] 1]
if {[layer_rank $clock_top] > [layer_rank [dict get $target top_layer]]} {
  fault "clock routing layers $clock_routing_layers reach above [dict get $target top_layer]"
}
if {$scan_chains != [dict get $target scan_chains]} {
  fault "settings ask for $scan_chains scan chains"
}
if {$pin_edge_keepout < [dict get $target keepout]} {
  fault "pin-edge keep-out of $pin_edge_keepout um is under [dict get $target keepout] um"
}
if {$level eq "mdp_subch"} {
  if {abs($target_utilization - [dict get $target utilization]) > 1e-6} {
    fault "settings aim at utilization $target_utilization"
  }
  if {$hold_buffer_orients ne {MY R180}} {
    fault "settings turn the hold-buffer macros $hold_buffer_orients"
  }
} else {
  if {$channel_width > [dict get $target channel_max]} {
    fault "settings ask for channels of $channel_width um"
  }
}

# UTILIZATION
# Measured on the scan netlist before placement adds its buffers
read_def $::env(SCAN_DEF)
set scan_area [cell_area]
set halo $macro_halo
if {$level eq "bracken_mdp"} {
  set halo $partition_halo
}
set utilization [expr {$scan_area / [free_core_area $halo]}]
puts [format "utilization %.4f (scan cells %.1f um2)" $utilization $scan_area]
if {$level eq "mdp_subch" && abs($utilization - [dict get $target utilization]) > [dict get $target utilization_tolerance]} {
  fault [format "utilization %.4f is not within %.3f of %.2f" $utilization \
    [dict get $target utilization_tolerance] [dict get $target utilization]]
}
odb::dbChip_destroy [[ord::get_db] getChip]

# PLACED DESIGN
read_def $::env(DEF)
set die [[block] getDieArea]
set die_width [to_um [$die dx]]
set die_height [to_um [$die dy]]

# ROUTING LAYERS AND SUPPLY PINS
foreach bterm [[block] getBTerms] {
  set layer [port_layer $bterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne [dict get $target supply_layer]} {
      fault "supply pin [$bterm getName] on $layer"
    }
  } elseif {$layer ni [dict get $target pin_layers]} {
    fault "pin [$bterm getName] on $layer"
  }
}
foreach net [[block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" \
          && [layer_rank [$layer getName]] > [layer_rank [dict get $target top_layer]]} {
        fault "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# KEEP-OUTS
# Every macro pin edge has a soft blockage at least the target deep over its
# whole length, and no cell stands on a macro or block.
proc keepout_in_front {inst depth} {
  set box [$inst getBBox]
  set reach [expr {round($depth * [[ord::get_db_tech] getDbUnitsPerMicron]) - 1}]
  switch [macro_face $inst] {
    east {set need [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]}
    west {set need [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]}
    north {set need [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]}
    south {set need [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]}
  }
  lassign $need x0 y0 x1 y1
  foreach blockage [[block] getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && [$area xMin] <= $x0 && [$area yMin] <= $y0 \
        && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      return 1
    }
  }
  return 0
}
set macro_master [expr {$level eq "mdp_subch" ? $hold_buffer_master : $log_master}]
foreach inst [insts_of $macro_master] {
  if {![keepout_in_front $inst [dict get $target keepout]]} {
    fault "no [dict get $target keepout] um soft blockage in front of [$inst getName]"
  }
}
set macro_boxes {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach macro $macro_boxes {
    lassign $macro name x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      fault "cell [$inst getName] stands on $name"
      break
    }
  }
}

# MACROS AND PINS
# Fins and gates run one way only, so no SRAM may be turned by 90 degrees.
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [string match fakeram* [$master getName]] \
      && [$inst getOrient] ni {R0 MX MY R180}} {
    fault "SRAM [$inst getName] is turned by 90 degrees ([$inst getOrient])"
  }
}

if {$level eq "mdp_subch"} {
  set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
    [insts_of $hold_buffer_master]]
  if {[llength $macros] != 2} {
    fault "[llength $macros] hold-buffer macros"
  } else {
    lassign $macros lower upper
    if {[$lower getOrient] ne "MY"} {
      fault "lower hold-buffer macro [$lower getName] is [$lower getOrient], not MY"
    }
    if {[$upper getOrient] ne "R180"} {
      fault "upper hold-buffer macro [$upper getName] is [$upper getOrient], not R180"
    }
    foreach inst $macros {
      if {[macro_face $inst] ne "east"} {
        fault "pins of [$inst getName] face [macro_face $inst]"
      }
      if {[to_um [[$inst getBBox] xMin]] > [to_um [[[block] getCoreArea] xMin]] + 0.5} {
        fault "[$inst getName] is not on the west side"
      }
    }
    set middle [to_um [expr {([[$lower getBBox] yMax] + [[$upper getBBox] yMin]) / 2}]]
    foreach inst $macros {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(addr_in|ce_in|we_in|clk)} $pin]} {
          set box [$iterm getBBox]
          set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
          if {abs($y - $middle) > [dict get $target address_reach]} {
            fault [format "pin %s/%s lies %.2f um from the stack middle" [$inst getName] $pin [expr {abs($y - $middle)}]]
          }
        }
      }
    }
  }

  # Pin sides: controller north, DFI south, the rest at the west end of the south edge
  set west_group {}
  foreach pattern {rp_* cfg_* sts_* scan_* clk rst_n} {
    lappend west_group {*}[ports_like $pattern]
  }
  foreach {pattern side} {ctl_wr_* north ctl_rd_* north ctl_rp_ack north dfi_* south} {
    foreach bterm [ports_like $pattern] {
      if {[port_side $bterm] ne $side} {
        fault "pin [$bterm getName] is on the [port_side $bterm] edge"
      }
    }
  }
  set dfi_west $die_width
  foreach bterm [ports_like dfi_*] {
    set dfi_west [expr {min($dfi_west, [port_x $bterm])}]
  }
  foreach bterm $west_group {
    if {[port_side $bterm] ne "south" || [port_x $bterm] > $dfi_west} {
      fault "pin [$bterm getName] is not at the west end of the south edge"
    }
  }
  foreach {west east} {ctl_wr_* ctl_rd_* dfi_wrdata* dfi_rddata*} {
    set west_max 0.0
    set east_min $die_width
    foreach bterm [ports_like $west] {
      set west_max [expr {max($west_max, [port_x $bterm])}]
    }
    foreach bterm [ports_like $east] {
      set east_min [expr {min($east_min, [port_x $bterm])}]
    }
    if {$west_max > $east_min} {
      fault "pins $west reach east of pins $east"
    }
  }
} else {
  set aspect [expr {$die_width / $die_height}]
  puts [format "aspect %.3f" $aspect]
  if {abs($aspect - [dict get $target aspect]) > [dict get $target aspect_tolerance]} {
    fault [format "die aspect %.3f" $aspect]
  }
  set boxes {}
  foreach name $partitions {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      fault "no partition $name"
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      fault "partition $name is [$inst getOrient]"
    }
    lappend boxes [$inst getBBox]
  }
  for {set index 0} {$index < [llength $boxes] - 1} {incr index} {
    set channel [to_um [expr {[[lindex $boxes [expr {$index + 1}]] xMin] - [[lindex $boxes $index] xMax]}]]
    puts [format "channel %d: %.3f um" $index $channel]
    if {$channel <= 0 || $channel > [dict get $target channel_max]} {
      fault [format "channel %d is %.3f um" $index $channel]
    }
  }
  foreach box $boxes {
    set band [to_um [expr {[$die yMax] - [$box yMax]}]]
    set strip [to_um [expr {[$box yMin] - [$die yMin]}]]
    if {$band < [dict get $target band_min] || $strip < [dict get $target strip_min]} {
      fault [format "band %.2f um and strip %.2f um" $band $strip]
    }
  }
  foreach {owner pair} $logs {
    set log {}
    foreach inst [insts_of $log_master] {
      if {[string match $owner* [$inst getName]]} {
        set log $inst
      }
    }
    if {$log eq ""} {
      fault "no log of $owner"
      continue
    }
    if {[macro_face $log] ne "east"} {
      fault "pins of [$log getName] face [macro_face $log]"
    }
    set west_box [[[block] findInst [lindex $pair 0]] getBBox]
    set east_box [[[block] findInst [lindex $pair 1]] getBBox]
    set centre [expr {([[$log getBBox] xMin] + [[$log getBBox] xMax]) / 2}]
    if {$centre < [$west_box xMax] || $centre > [$east_box xMin] || [[$log getBBox] yMax] > [$west_box yMin]} {
      fault "log [$log getName] is not in the strip below the channel of $pair"
    }
  }
  set strip_top [to_um [[[[block] findInst [lindex $partitions 0]] getBBox] yMin]]
  set first_channel [to_um [[[[block] findInst [lindex $partitions 1]] getBBox] xMin]]
  foreach inst [[block] getInsts] {
    if {[string match u_axi_regs.* [$inst getName]]} {
      set box [$inst getBBox]
      if {[to_um [$box xMax]] > $first_channel || [to_um [$box yMax]] > $strip_top} {
        fault "register [$inst getName] of the AXI slave is not at the west end of the strip"
      }
    }
  }
  foreach {pattern side} {ctl_* north dfi_* south alert_n* south s_axi_* west clk west axi_clk west rst_n west scan_* west} {
    foreach bterm [ports_like $pattern] {
      if {[port_side $bterm] ne $side} {
        fault "pin [$bterm getName] is on the [port_side $bterm] edge"
      }
    }
  }
}

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI and QN, across the
# buffers and inverters that placement put in, to the port or block pin where
# it leaves. Every flop must sit on exactly one chain.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

# The scan inputs, block pins and output ports that a net reaches through repeaters
proc chain_step {net} {
  set nets [list $net]
  set seen [dict create]
  set flops {}
  set ends {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend flops $inst
      } elseif {[[$inst getMaster] isBlock] && [$iterm isInputSignal]} {
        lappend ends "[$inst getName]/$pin"
      } elseif {[$iterm isInputSignal] && ([is_repeater $inst] || ([string match DLL* [[$inst getMaster] getName]] && $pin eq "D"))} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend ends [$port getName]
      }
    }
  }
  return [list $flops $ends]
}

set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain < [dict get $target scan_chains]} {incr chain} {
  set bterm [[block] findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fault "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  if {$level eq "mdp_subch"} {
    set expected "scan_out\[$chain\]"
  } else {
    set expected "u_subch0/scan_in\[$chain\]"
  }
  while 1 {
    lassign [chain_step $net] flops ends
    if {[llength $flops] > 1} {
      fault "scan chain $chain forks after $length flops"
    }
    if {[llength $flops] == 0} {
      set end [expr {$expected in $ends ? $expected : "nothing"}]
      break
    }
    set next [lindex $flops 0]
    if {[dict exists $on_chain [$next getName]]} {
      fault "flop [$next getName] is on chains [dict get $on_chain [$next getName]] and $chain"
      set end loop
      break
    }
    dict set on_chain [$next getName] $chain
    incr length
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "an open QN"
      break
    }
  }
  lappend lengths $length
  puts "scan chain $chain: $length flops, ends at $end"
  if {$end ne $expected} {
    fault "scan chain $chain ends at $end, not $expected"
  }
}
set flops 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    fault "flop [$inst getName] is no scan flop"
  } elseif {[string match SDF* $master]} {
    incr flops
    if {![dict exists $on_chain [$inst getName]]} {
      fault "scan flop [$inst getName] is on no chain"
    }
  }
}
if {[llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > 0.02 * $longest + 1} {
    fault "scan chains of $shortest to $longest flops are not balanced"
  }
}

if {[llength $faults] > 0} {
  puts "floorplan check: [llength $faults] faults"
  exit 1
}
puts "floorplan check: passed"
