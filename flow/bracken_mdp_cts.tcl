source flow/common.tcl

load_stage place {slow fast}
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_wire_rc -clock -layer $clock_wire_layer
hook placement_settings
estimate_parasitics -placement
set block [db_block]
set clock_net [[$block findBTerm clk] getNet]

# PARTITION AND LOG CLOCK PINS
# Both come off the clock while the register trees are built, and hang on the
# trunk below.
set partition_clocks {}
foreach name $partitions {
  set iterm [[$block findInst $name] findITerm $partition_clock_pin]
  $iterm disconnect
  lappend partition_clocks $iterm
}
set log_clocks [dict create]
foreach {owner pair} $logs {
  set iterm [[lindex [macros_of $log_master $owner*] 0] findITerm $log_clock_pin]
  $iterm disconnect
  dict set log_clocks $owner $iterm
}

# REGISTER TREES
# core_clk and axi_clk, each from its west pin
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -max_slew $clock_slew -max_skew $clock_skew
set_wire_rc -clock -layer $clock_wire_layer
set register_roots {}
foreach port {clk axi_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    dict set register_roots $port [$iterm getInst]
  }
}

# TRUNK
# A stage is a run of buffers from a node to the next, one every trunk step
# and one at the end, set back off any macro that a place falls on.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {BLOCK}} {
    set box [$inst getBBox]
    lappend macro_boxes [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  }
}
proc off_macros {x y back_x back_y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 1.0 && $x < $x1 + 1.0 && $y > $y0 - 1.0 && $y < $y1 + 1.0} {
      if {$back_x < $x} {
        set x [expr {$x0 - 1.0}]
      } elseif {$back_x > $x} {
        set x [expr {$x1 + 1.0}]
      } elseif {$back_y < $y} {
        set y [expr {$y0 - 1.0}]
      } else {
        set y [expr {$y1 + 1.0}]
      }
    }
  }
  return [list $x $y]
}
set trunk_cells {}
set trunk_nets {}
proc trunk_stage {net from to cell name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $::trunk_step)))}]
  set master [[ord::get_db] findMaster $cell]
  for {set index 1} {$index <= $count} {incr index} {
    # Along x first, then along y
    set reach [expr {$length * $index / $count}]
    set along_x [expr {min($reach, abs($x1 - $x0))}]
    set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along_x}]
    set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($reach - $along_x)}]
    if {$index < $count} {
      lassign [off_macros $x $y $x0 $y0] x y
    }
    set inst [odb::dbInst_create [db_block] $master ${name}_$index]
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create [db_block] ${name}_${index}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend ::trunk_cells [$inst getName]
    lappend ::trunk_nets [$net getName]
  }
  return $net
}

set pin_box [[$block findBTerm clk] getBBox]
set root [list [expr {[to_um [$pin_box xMax]] + 2.0}] [to_um [$pin_box yMin]]]
set taps {}
foreach iterm $partition_clocks {
  set box [$iterm getBBox]
  lappend taps [list [to_um [$box xMin]] [expr {[to_um [$box yMin]] - $tap_rise}]]
}
set pair_nodes {}
for {set index 0} {$index < [llength $taps]} {incr index 2} {
  set west [lindex $taps $index 0]
  set east [lindex $taps [expr {$index + 1}] 0]
  lappend pair_nodes [list [expr {($west + $east) / 2.0}] $trunk_y]
}
set centre [list [expr {([lindex $pair_nodes 0 0] + [lindex $pair_nodes end 0]) / 2.0}] $trunk_y]

set root_net [trunk_stage $clock_net $root $root $trunk_buffer clock_trunk_root]

# CLOCK PORTS
# Each clock port drives one buffer by its pin, locked there for the rest of
# the flow: core_clk the trunk's root, which also drives the register tree,
# and axi_clk a buffer of its own ahead of its register tree. The
# constraints' driving cell then sees a short wire. Left placed, the root
# was moved 45 um east of the pin by transition repair, and the port, the
# root and the register tree's first delay buffer beside it shared 7 fF of
# wire: 68.5 ps on their clock pins at the slow corner in sign-off's
# extraction of the A0 top, over the constraints' 60 ps.
proc hold_by_pin {inst} {
  set block [db_block]
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      break
    }
  }
  if {![info exists box] || $y < [$box yMin] || $y >= [$box yMax]} {
    error "no row under [$inst getName]"
  }
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
  # Rightwards along the row to the first place clear of fixed cells
  set fixed {}
  foreach other [$block getInsts] {
    if {[$other isFixed] && $other ne $inst} {
      set other_box [$other getBBox]
      if {[$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
        lappend fixed [list [$other_box xMin] [$other_box xMax]]
      }
    }
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $fixed {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set x [expr {[$box xMin] + (($x1 - [$box xMin] + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  if {$x + $width > [$box xMax]} {
    error "no place in the row under [$inst getName]"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus LOCKED
}
set root_inst [$block findInst clock_trunk_root_1]
hold_by_pin $root_inst
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne $root_inst} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
set axi_net [[$block findBTerm axi_clk] getNet]
set axi_pin [[$block findBTerm axi_clk] getBBox]
set axi_loads [$axi_net getITerms]
set axi_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_port_buffer] clock_port_axi_clk]
$axi_buffer setLocation [to_dbu [expr {[to_um [$axi_pin xMax]] + 2.0}]] [$axi_pin yMin]
set axi_port_net [odb::dbNet_create $block clock_port_axi_clk_net]
$axi_port_net setSigType CLOCK
foreach iterm $axi_loads {
  $iterm disconnect
  $iterm connect $axi_port_net
}
[$axi_buffer findITerm A] connect $axi_net
[$axi_buffer findITerm Y] connect $axi_port_net
hold_by_pin $axi_buffer
lappend trunk_cells clock_port_axi_clk
set centre_net [trunk_stage $root_net $root $centre $trunk_buffer clock_trunk_centre]
set pair_nets {}
foreach node $pair_nodes index [lsearch -all $pair_nodes *] {
  lappend pair_nets [trunk_stage $centre_net $centre $node $trunk_buffer clock_trunk_pair$index]
}
foreach iterm $partition_clocks tap $taps index [lsearch -all $taps *] {
  set pair [expr {$index / 2}]
  set name [[$iterm getInst] getName]
  set tap_net [trunk_stage [lindex $pair_nets $pair] [lindex $pair_nodes $pair] $tap $tap_buffer clock_tap_$name]
  $iterm connect $tap_net
}
global_connect
set_net_routing -layers $trunk_layers [get_nets $trunk_nets]
estimate_parasitics -placement

# TAP BALANCE
set tap_arrivals {}
foreach iterm $partition_clocks {
  lappend tap_arrivals [clock_arrival [get_pins [[$iterm getInst] getName]/$partition_clock_pin] slow]
}
set tap_mean [expr {[tcl::mathop::+ {*}$tap_arrivals] / [llength $tap_arrivals]}]
puts "trunk: taps at [lmap value $tap_arrivals {format %.1f $value}] ps, spread\
 [format %.1f [expr {[tcl::mathfunc::max {*}$tap_arrivals] - [tcl::mathfunc::min {*}$tap_arrivals]}]] ps"

# REGISTER TREES TO THE PARTITIONS
# The partitions' registers lie behind their pins by the latest clock tree
# path of their views. The trunk is mostly wire and the register trees are
# mostly cells, so the two drift apart from the slow to the fast corner.
# Each register tree of the top gets delay buffers at its root, as many as
# keep the larger of its lateness at the slow corner and its earliness at the
# fast one smallest. The axi_clk tree is held to the core registers.
set targets {}
foreach corner {slow fast} {
  set sum 0.0
  foreach iterm $partition_clocks {
    set sum [expr {$sum + [clock_arrival [get_pins [[$iterm getInst] getName]/$partition_clock_pin] $corner]}]
  }
  set view [string map [list _slow.lib _$corner.lib] [lindex [split $::env(BLOCK_LIBS) ,] 0]]
  dict set targets $corner [expr {$sum / [llength $partition_clocks] + [view_clock_insertion $view $partition_clock_pin]}]
}
puts "trunk: partition registers at [format %.1f [dict get $targets slow]] ps slow,\
 [format %.1f [dict get $targets fast]] ps fast"

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}
# With an offset window in the settings, the core registers are held to it
# instead, after the measured gap between the placement estimate and the
# routed layout has been added to the estimate.
proc balance_cost {clock targets} {
  estimate_parasitics -placement
  set late [expr {[mean_register_arrival $clock slow] - [dict get $targets slow]}]
  set early [expr {[dict get $targets fast] - [mean_register_arrival $clock fast]}]
  if {$clock eq "core_clk" && [info exists ::tree_offset_window]} {
    set slow_offset [expr {$late + [dict get $::tree_estimate_gap slow]}]
    set fast_offset [expr {-$early + [dict get $::tree_estimate_gap fast]}]
    return [expr {max($slow_offset - [lindex [dict get $::tree_offset_window slow] 1],
      [lindex [dict get $::tree_offset_window fast] 0] - $fast_offset)}]
  }
  return [expr {max($late, $early)}]
}
foreach {port clock} {clk core_clk axi_clk axi_clk} {
  if {$clock eq "axi_clk"} {
    set targets [dict create slow [mean_register_arrival core_clk slow] fast [mean_register_arrival core_clk fast]]
  }
  set root_name [[dict get $register_roots $port] getName]
  set cost [balance_cost $clock $targets]
  set added {}
  while 1 {
    lassign [[$block findInst $root_name] getLocation] x y
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $root_name/A] \
      -buffer_name ${clock}_delay -net_name ${clock}_delay_net -location [list [to_um $x] [to_um $y]]
    set new_name [[net_driver [[[$block findInst $root_name] findITerm A] getNet]] getName]
    set next [balance_cost $clock $targets]
    if {$next >= $cost} {
      remove_buffers [get_cells $new_name]
      break
    }
    set cost $next
    set root_name $new_name
    lappend added $root_name
  }

  # The last delay buffer takes the size that keeps the cost smallest.
  if {[llength $added] > 0} {
    set last [$block findInst $root_name]
    set best_size [[$last getMaster] getName]
    foreach size $delay_sizes {
      $last swapMaster [[ord::get_db] findMaster $size]
      set next [balance_cost $clock $targets]
      if {$next < $cost} {
        set cost $next
        set best_size $size
      }
    }
    $last swapMaster [[ord::get_db] findMaster $best_size]
  }

  # With tree_longer_chain in the settings, one more delay buffer is tried
  # ahead of the chain, at each size, and kept where it lowers the cost: the
  # loop above stops at the first buffer that does not help at the plain
  # size, and on the first C0 top whose trunk root drives its register tree
  # it stopped at eight buffers and a cost of 5.4 ps, where nine with the
  # last a BUFx6f met the window.
  if {[info exists ::tree_longer_chain] && $::tree_longer_chain} {
    lassign [[$block findInst $root_name] getLocation] x y
    insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins $root_name/A] \
      -buffer_name ${clock}_delay -net_name ${clock}_delay_net -location [list [to_um $x] [to_um $y]]
    set new_name [[net_driver [[[$block findInst $root_name] findITerm A] getNet]] getName]
    set longer [$block findInst $new_name]
    set longer_cost inf
    foreach size $delay_sizes {
      $longer swapMaster [[ord::get_db] findMaster $size]
      set next [balance_cost $clock $targets]
      if {$next < $longer_cost} {
        set longer_cost $next
        set longer_size $size
      }
    }
    if {$longer_cost < $cost} {
      $longer swapMaster [[ord::get_db] findMaster $longer_size]
      set cost $longer_cost
      set root_name $new_name
      lappend added $root_name
    } else {
      remove_buffers [get_cells $new_name]
    }
  }
  lappend trunk_cells {*}$added
  balance_cost $clock $targets
  puts "trunk: $clock registers at [format %.1f [mean_register_arrival $clock slow]] ps slow,\
 [format %.1f [mean_register_arrival $clock fast]] ps fast, after [llength $added] delay buffers"
}

# SCAN ENABLE
# Each partition's scan_en pin gets a buffer of its own next to it, so that
# the pins see a short wire and the top's own enables form the rest of the tree.
foreach name $partitions {
  set pin [get_pins $name/scan_en]
  set box [[[$block findInst $name] findITerm scan_en] getBBox]
  insert_buffer -buffer_cell $scan_enable_buffer -load_pins $pin \
    -buffer_name ${name}_scan_en -net_name ${name}_scan_en_net \
    -location [list [to_um [$box xMin]] [expr {[to_um [$box yMin]] - $tap_rise}]]
}

# LOG BRANCHES
# Each log hangs below the node of its pair of partitions.
foreach {owner pair} $logs {
  set index [expr {[lsearch $partitions [lindex $pair 0]] / 2}]
  hang_early [list [dict get $log_clocks $owner]] [lindex $pair_nets $index] \
    $log_clock_advance slow $log_clock_buffer $log_clock_step ${owner}_log_clock
}
foreach name $trunk_cells {
  set_dont_touch [get_cells $name]
}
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
