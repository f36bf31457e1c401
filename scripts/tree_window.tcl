# SESSION
# One corner a session, so that no other corner's views or delays reach the
# arrivals. The make rule runs the sessions and gives the verdict of both.
set corner $::env(CORNER)
set summary_file $::env(SUMMARY)
set faults {}

proc note {text} {
  puts $text
  set handle [open $::summary_file a]
  puts $handle $text
  close $handle
}

proc fault {text} {
  lappend ::faults $text
  note "tree window $::corner FAIL: $text"
}

proc finish {} {
  exit [expr {[llength $::faults] > 0}]
}

file mkdir [file dirname $summary_file]
close [open $summary_file w]

# INPUT FILES
# The partition views stand in BLOCK_LIBS under their slow names.
set views {}
foreach lib [split $::env(BLOCK_LIBS) ,] {
  if {$lib ne ""} {
    lappend views [string map [list _slow.lib _$corner.lib] $lib]
  }
}
set settings_files {}
if {[info exists ::env(SETTINGS)]} {
  set settings_files [lsearch -all -inline -not -exact [split $::env(SETTINGS) ,] ""]
}
if {[llength $settings_files] == 0} {
  fault "no settings file is given"
}
if {[llength $views] == 0} {
  fault "no partition view is given"
}
foreach file [concat $::env(BUILD)/final.odb $::env(BUILD)/final.spef [split $::env(SDC) ,] $views $settings_files] {
  if {![file exists $file]} {
    fault "$file is missing"
  }
}
if {[llength $faults] > 0} {
  finish
}

# The level's settings and those of SETTINGS are read by the common flow file.
source flow/common.tcl

# WINDOW
set window {}
if {![info exists tree_offset_window]} {
  fault "the settings set no tree_offset_window"
} elseif {[catch {dict get $tree_offset_window $corner} window]} {
  fault "tree_offset_window has no $corner window"
  set window {}
} elseif {[llength $window] != 2 || ![string is double -strict [lindex $window 0]]
    || ![string is double -strict [lindex $window 1]] || [lindex $window 0] > [lindex $window 1]} {
  fault "the $corner window {$window} is not a low and a high bound in ps"
  set window {}
}

# DESIGN AT THIS CORNER
# The flow's constraints with the tree built, so that every clock propagates
# through the routed tree and its extracted wires.
set measured [catch {
  set_thread_count $::env(THREADS)
  read_db $build/final.odb
  read_timing_views $corner
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $build/final.spef
  set block [db_block]
  if {[llength $sdc_unmatched] > 0} {
    fault "[llength $sdc_unmatched] constraints match nothing, such as [lindex $sdc_unmatched 0]"
  }
  set scenes [lmap scene [sta::scenes] {$scene name}]
  if {[llength $scenes] != 1} {
    error "[llength $scenes] corners are loaded"
  }
  set scene [lindex $scenes 0]

  # PARASITICS
  # A driver without loads (such as unused read data of a log) has no wire in
  # the SPEF. Any other driver without parasitics means that the SPEF is not
  # of this database, and its arrivals would be estimates.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated} $text -> listed]
      || ![regexp {Found (\d+) partially unannotated} $text -> partial]} {
    error "the annotation report gave no count"
  }
  set names [lsearch -all -inline -not -glob [lmap line [split $text \n] {string trim $line}] {Found *}]
  set names [lsearch -all -inline -not -exact $names ""]
  set loaded 0
  foreach name $names {
    set term [expr {[string match */* $name] ? [$block findITerm $name] : [$block findBTerm $name]}]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    if {$term eq "NULL" || ($net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
      incr loaded
    }
  }
  if {[llength $names] != $listed + $partial} {
    fault "the annotation report counted [expr {$listed + $partial}] drivers and listed [llength $names]"
  }
  if {$partial > 0 || $loaded > 0} {
    fault "[expr {$partial + $loaded}] loaded nets lack parasitics in [file tail $build/final.spef]"
  }

  # TOP REGISTERS
  set top [mean_register_arrival core_clk $scene]

  # PARTITIONS
  # Each partition's registers lie behind its clock pin by the clock tree of
  # its own view at this corner.
  if {[llength $partitions] == 0} {
    error "the settings name no partitions"
  }
  set partition_sum 0.0
  set pin_arrivals {}
  foreach name $partitions {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fault "the top has no partition $name"
      continue
    }
    set master [[$inst getMaster] getName]
    set view [lsearch -inline -glob $views */${master}_$corner.lib]
    if {$view eq ""} {
      fault "no $corner view of $master is given for $name"
      continue
    }
    if {[catch {view_clock_insertion $view $partition_clock_pin} insertion]
        || ![string is double -strict $insertion]} {
      fault "the $corner view of $name ([file tail $view]) gives no clock insertion behind $partition_clock_pin"
      continue
    }
    set arrival [clock_arrival [get_pins $name/$partition_clock_pin] $scene]
    lappend pin_arrivals $arrival
    set partition_sum [expr {$partition_sum + $arrival + $insertion}]
    note [format "tree window %s: %s clock pin %.1f ps, view insertion %.1f ps, registers %.1f ps" \
      $corner $name $arrival $insertion [expr {$arrival + $insertion}]]
  }
} message]
if {$measured != 0} {
  fault "the $corner session stopped: $message"
  finish
}
if {[llength $pin_arrivals] != [llength $partitions]} {
  finish
}
note [format "tree window %s: partition clock pins spread %.1f ps" $corner \
  [expr {[tcl::mathfunc::max {*}$pin_arrivals] - [tcl::mathfunc::min {*}$pin_arrivals]}]]

# OFFSET
# Negative when the top's registers are clocked ahead of the partitions'
set partition_mean [expr {$partition_sum / [llength $partitions]}]
set offset [expr {$top - $partition_mean}]
set figures [format "offset %.1f ps (top %.1f ps, partitions %.1f ps)" $offset $top $partition_mean]
if {$window eq ""} {
  note "tree window $corner: $figures, window none: FAIL"
} else {
  lassign $window low high
  set bounds [format {[%.1f, %.1f]} $low $high]
  if {$offset < $low || $offset > $high} {
    fault [format "the %s tree offset %.1f ps lies outside %s" $corner $offset $bounds]
  }
  note "tree window $corner: $figures, window $bounds: [expr {[llength $faults] > 0 ? "FAIL" : "PASS"}]"
}
finish
