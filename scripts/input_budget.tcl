source flow/common.tcl

# MEASUREMENT
# One corner a session. The top's routed database with its own extraction, and
# the partitions as their views of that corner.
set corner $::env(CORNER)
set ::clock_tree_built 1
set_thread_count $::env(THREADS)
read_db $build/final.odb
read_timing_views $corner
if {[info exists ::env(DRIVERLESS)]} {
  set filtered [open $::env(DRIVERLESS) w]
  foreach file [split $::env(SDC) ,] {
    set handle [open $file]
    foreach line [split [read $handle] \n] {
      if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $filtered $line
      }
    }
    close $handle
  }
  close $filtered
  set ::env(SDC) $::env(DRIVERLESS)
}
read_constraints
set_propagated_clock [all_clocks]
read_spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/final.spef"}]
set scene [[lindex [sta::scenes] 0] name]

proc early_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set least inf
  foreach {all early late} [regexp -all -inline {[rf] (-?[0-9.]+):(-?[0-9.]+)} $text] {
    set least [expr {min($least, $early)}]
  }
  if {$least == inf} {
    error "no arrival at [get_full_name $pin]"
  }
  return $least
}

# Pads in front of a pin are skipped: the arrival is taken where the first hold
# buffer of the chain picks the signal up.
proc unpadded_pin {iterm} {
  set net [$iterm getNet]
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  while {$net ne "NULL"} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {} || ![regexp {^hold[0-9]+$} [$driver getName]]} {
      break
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set pin [get_pins [$driver getName]/[[$input getMTerm] getName]]
        set net [$input getNet]
      }
    }
  }
  return $pin
}

# The least hold slack of the paths that the arguments select, or "none"
proc least_hold_slack {selection} {
  with_output_to_variable text [concat report_checks -path_delay min -format end -digits 3 $selection]
  set least none
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} [string trim $line] -> required arrival slack]} {
      set least [expr {$least eq "none" ? $slack : min($least, $slack)}]
    }
  }
  return $least
}

# PARTITION ALONE
# The early arrival at the register that its port budgets count from, less
# the delay of the driving cell on its clock port, which the top replaces with
# its own tree; and the latest clock path behind the clock pin in this
# partition's view of the corner, which the top's tree is balanced to.
if {$level eq "mdp_subch"} {
  set reference [lindex [at_mean_arrival core_clk] end]
  with_output_to_variable text [list report_arrival -digits 3 $reference]
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrives at the reference register"
  }
  # The same register with no driving cell on the clock port: a session of
  # its own reads the constraints without their driving cells, as the views
  # are written.
  set view $build/views/${level}_$corner.lib
  set insertion [view_clock_insertion $view clk]
  if {[info exists ::env(DRIVERLESS)]} {
    puts "input budget $corner: reference early [format %.1f $early] ps without driving cells,\
 view insertion [format %.1f $insertion] ps ([file tail $view]), credit [format %.1f [expr {$insertion - $early}]] ps"
    exit 0
  }
  puts "input budget $corner: partition registers mean [format %.1f [mean_register_arrival core_clk $scene]] ps,\
 reference early [format %.1f $early] ps ([get_full_name $reference])"
  # Each input port's least hold slack, with the port's minimum input delay
  # as the constraints give it
  if {[info exists ::env(SLACKS)]} {
    set slacks [open $::env(SLACKS) w]
    foreach port [get_ports -filter "direction == input"] {
      set name [get_full_name $port]
      if {$name eq "clk"} {
        continue
      }
      puts $slacks "$name [least_hold_slack [list -from $port]]"
    }
    close $slacks
  }
  exit 0
}

set top_mean [mean_register_arrival core_clk $scene]
set groups {
  ctl_in {ctl_*}
  dfi_in {dfi_*}
  rp_in {rp_*}
  cfg_in {cfg_*}
  rst_scan_in {rst_n scan_in*}
  scan_en {scan_en}
}
set block [db_block]
set result [dict create]
# Each partition input pin's least hold slack in the top, with the delay of
# the top's hold cells in front of it
if {[info exists ::env(SLACKS)]} {
  set slacks [open $::env(SLACKS) w]
}
foreach name $partitions {
  set inst [$block findInst $name]
  set clock_pin [get_pins $name/$partition_clock_pin]
  set pin_arrival [clock_arrival $clock_pin $scene]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name eq $partition_clock_pin} {
      continue
    }
    set group ""
    foreach {group_name patterns} $groups {
      foreach pattern $patterns {
        if {[string match $pattern $pin_name]} {
          set group $group_name
          break
        }
      }
      if {$group ne ""} {
        break
      }
    }
    if {$group eq ""} {
      error "input $pin_name of $name is in no group"
    }
    set padded [early_arrival [get_pins $name/$pin_name]]
    set unpadded [early_arrival [unpadded_pin $iterm]]
    dict lappend result $group [list [expr {$unpadded - $top_mean}] [expr {$padded - $top_mean}] $name/$pin_name]
    if {[info exists slacks]} {
      puts $slacks "$name/$pin_name [least_hold_slack [list -to [get_pins $name/$pin_name]]] [format %.3f [expr {$padded - $unpadded}]] [format %.3f [expr {$unpadded - $top_mean}]]"
    }
  }
  with_output_to_variable text [list report_arrival -digits 3 $clock_pin]
  regexp {r (-?[0-9.]+):(-?[0-9.]+)} $text -> pin_early pin_late
  puts "input budget $corner: $name clock pin [format %.1f $pin_arrival] ps, early $pin_early late $pin_late"
}
if {[info exists slacks]} {
  close $slacks
}
puts "input budget $corner: top registers mean [format %.1f $top_mean] ps"
foreach {group patterns} $groups {
  set rows [lsort -real -index 0 [dict get $result $group]]
  lassign [lindex $rows 0] unpadded padded pin
  set padded_least [lindex [lsort -real -index 1 $rows] 0 1]
  set values [lmap row $rows {format %.1f [lindex $row 0]}]
  set count [llength $values]
  puts "input budget $corner: $group unpadded percentiles 0/1/5/10/25/50: [lmap share {0 0.01 0.05 0.10 0.25 0.50} {lindex $values [expr {int($share * ($count - 1))}]}]"
  foreach row [lrange $rows 0 5] {
    puts "input budget $corner: $group early pin [lindex $row 2] [format %.1f [lindex $row 0]]"
  }
  puts "input budget $corner: $group [llength $rows] pins, least unpadded arrival [format %.1f $unpadded] ps ($pin),\
 least padded [format %.1f $padded_least] ps, after the top registers' mean"
}
