source flow/common.tcl

set_thread_count $::env(THREADS)
read_physical_views
read_timing_views
read_verilog [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$build/synth.v"}]
link_design $level
read_constraints

# OUTLINE
set block_master [[ord::get_db] findMaster $partition_master]
set block_width [to_um [$block_master getWidth]]
set block_height [to_um [$block_master getHeight]]
set count [llength $partitions]
set pitch [expr {ceil(($block_width + $channel_width) / $width_grid - 1e-9) * $width_grid}]
set west_edge [expr {ceil($side_margin / $width_grid - 1e-9) * $width_grid}]
set die_width [expr {2 * $west_edge + ($count - 1) * $pitch + $block_width}]
set die_height [expr {$south_strip + $block_height + $north_band}]
set core_box [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $kit_site
source $kit_tracks_script

# PARTITIONS
foreach name $partitions index [lsearch -all $partitions *] {
  set x [expr {$west_edge + $index * $pitch}]
  place_macro -macro_name $name -location [list $x $south_strip] -orientation R0
}

# WRITE-ORDER LOGS
# The orientation is the one that turns the pin edge to the face asked for.
set channel_centres {}
for {set index 0} {$index < $count - 1} {incr index} {
  set west_box [[[db_block] findInst [lindex $partitions $index]] getBBox]
  set east_box [[[db_block] findInst [lindex $partitions [expr {$index + 1}]]] getBBox]
  lappend channel_centres [expr {([to_um [$west_box xMax]] + [to_um [$east_box xMin]]) / 2.0}]
}
foreach {owner pair} $logs {
  set inst [lindex [macros_of $log_master $owner*] 0]
  set west_index [lsearch $partitions [lindex $pair 0]]
  set centre [lindex $channel_centres $west_index]
  foreach orient {R0 R90 R180 R270 MX MY MXR90 MYR90} {
    if {$orient in {R90 R270 MXR90 MYR90}} {
      set width [to_um [[$inst getMaster] getHeight]]
    } else {
      set width [to_um [[$inst getMaster] getWidth]]
    }
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation $orient \
      -location [list [expr {$centre - $width / 2.0}] [lindex $core_box 1]]
    if {[macro_pin_face $inst] eq $log_face} {
      break
    }
  }
  if {[macro_pin_face $inst] ne $log_face} {
    error "no orientation turns the pins of [$inst getName] to the $log_face"
  }
}

# KEEP-OUTS
foreach inst [macros_of $log_master] {
  add_pin_edge_keepout $inst $pin_edge_keepout
}

# WEST END
set region [odb::dbRegion_create [db_block] west_end]
odb::dbBox_create $region {*}[lmap value $west_end_box {to_dbu $value}]
set group [odb::dbGroup_create $region west_end]
set members 0
foreach inst [[db_block] getInsts] {
  foreach pattern $west_end_registers {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
      break
    }
  }
}
if {$members == 0} {
  error "no register matches the west end patterns $west_end_registers"
}

# PINS
# Ports of a subchannel follow the partition pin of the same name.
set placed {}
foreach name $partitions index [lsearch -all $partitions *] {
  set inst [[db_block] findInst $name]
  foreach pattern $subchannel_ports {
    foreach port [ports_matching $pattern] {
      if {![regexp "^(.*)_${index}(\\\[\[0-9\]+\\\])?\$" $port -> stem bit]} {
        continue
      }
      set iterm [$inst findITerm "$stem$bit"]
      if {$iterm eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set layer [pin_layer $iterm]
      set edge [expr {[to_um [$box yMin]] > $south_strip + $block_height / 2 ? "north" : "south"}]
      set y [expr {$edge eq "north" ? $die_height : 0}]
      place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
      lappend placed $port
    }
  }
}

foreach {edge patterns channels} $channel_pins {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[ports_matching $pattern]
  }
  set share [expr {int(ceil([llength $names] / double([llength $channels])))}]
  foreach channel $channels {
    set group [lrange $names 0 [expr {$share - 1}]]
    set names [lrange $names $share end]
    set centre [lindex $channel_centres $channel]
    set half [expr {$channel_width / 2.0 - 0.5}]
    spread_pins $group $edge [expr {$centre - $half}] [expr {$centre + $half}] $pin_layers
    lappend placed {*}$group
  }
}

set names {}
foreach pattern $west_pins {
  foreach port [ports_matching $pattern] {
    if {$port ni $names} {
      lappend names $port
    }
  }
}
spread_pins $names west {*}$west_pin_span $west_pin_layers
lappend placed {*}$names
check_all_ports_placed $placed

# TAPS
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# SIDE MARGINS
# The rows in the margins beside the outer partitions go, with their taps.
# They drew logic of the west end up beside u_subch0, and its wires crowded
# the corner where the strip meets that partition's west-end pins.
set margin_bottom [to_dbu $south_strip]
set margin_top [to_dbu [expr {$south_strip + $block_height}]]
set west_margin [to_dbu $west_edge]
set east_margin [to_dbu [expr {$west_edge + ($count - 1) * $pitch + $block_width}]]
foreach row [[db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $margin_bottom || [$box yMax] > $margin_top} {
    continue
  }
  if {[$box xMax] <= $west_margin || [$box xMin] >= $east_margin} {
    foreach inst [[db_block] getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] \
          && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbRow_destroy $row
  }
}

# REPORT
set report [open $build/floorplan.rpt w]
puts $report "die_um [format {%.3f %.3f} $die_width $die_height]"
puts $report "aspect [format %.3f [expr {$die_width / $die_height}]]"
puts $report "channel_um [format %.3f [expr {$pitch - $block_width}]]"
puts $report "core_free_um2 [format %.1f [core_area_less_macros $macro_halo]]"
puts $report "cell_area_um2 [format %.1f [scan_cell_area]]"
close $report

save_stage floorplan
