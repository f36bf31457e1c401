proc env_or {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

# INPUTS
# Each level's sign-off folder holds its final netlist and one SPEF a corner.
# EXTRA_SDC is read after the mode's constraints.
set corner $::env(CORNER)
set mode $::env(MODE)
set top_out $::env(TOP_OUT)
set block_out $::env(BLOCK_OUT)
set report_file $::env(REPORT)
set summary_file $::env(SUMMARY)
set extra_sdc [env_or EXTRA_SDC ""]
set top bracken_mdp
set partition mdp_subch
set partitions {u_subch0 u_subch1 u_subch2 u_subch3}
set spef_corner [dict get {slow SS fast FF} $corner]
set sdc_file constraints/${top}_$mode.sdc

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAULT: $text"
}
proc finish {} {
  set name "$::corner $::mode"
  set summary [open $::summary_file a]
  if {[llength $::faults] > 0} {
    foreach text $::faults {
      puts $summary "flat $name FAIL: $text"
    }
  } else {
    puts $summary "flat $name PASS"
  }
  close $summary
  exit [expr {[llength $::faults] > 0}]
}

file mkdir [file dirname $report_file] [file dirname $summary_file]
close [open $summary_file w]
set inputs [list $top_out/layout/final.v $block_out/layout/final.v \
  $top_out/parasitics/$spef_corner.spef $block_out/parasitics/$spef_corner.spef $sdc_file]
if {$extra_sdc ne ""} {
  lappend inputs $extra_sdc
}
foreach file $inputs {
  if {![file exists $file]} {
    fault "$file is missing"
  }
}
if {[llength $faults] > 0} {
  finish
}

# LIBERTY
# The fakerams have a typical view only, which stands at both corners.
source flow/kit.tcl
set_thread_count [env_or THREADS 4]
foreach lib [concat [set kit_${corner}_libs] $kit_macro_libs] {
  read_liberty $lib
}

# NETLISTS
# The partition is defined once and its four instances link to it.
read_verilog $block_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design -hier $top

# A cell that no library has is linked as an empty box, which no path crosses.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [llength [get_lib_cells -quiet -of_objects $cell]] == 0} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked] > 0} {
  fault "[llength $unlinked] cells are in no Liberty file, such as [lindex $unlinked 0]"
}
foreach inst $partitions {
  set cell [get_cells -quiet $inst]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $partition} {
    fault "$inst is not an instance of $partition"
  } elseif {[llength [get_cells -quiet $inst/*]] == 0} {
    fault "$inst is linked as an empty box"
  }
}
if {[llength $faults] > 0} {
  finish
}

# PARASITICS
read_spef $top_out/parasitics/$spef_corner.spef
foreach inst $partitions {
  read_spef -path $inst $block_out/parasitics/$spef_corner.spef
}

# Every net that joins two or more pins at its own level must have an entry
# in that level's SPEF. The annotation report below can't see a missing
# piece of a net that crosses a partition pin, since the other level's piece
# annotates the driver. The four partitions share one module and one SPEF, so
# the first stands for all.
proc spef_nets {file} {
  set names [dict create]
  set nets [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set name [lindex [split $line " "] 1]
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      dict set nets [string map {\\ {}} $name] 1
    } elseif {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names *$index $name
    }
  }
  close $handle
  return $nets
}
proc nets_without_entry {nets prefix entries} {
  set missing {}
  foreach net $nets {
    set local [string range [get_full_name $net] [string length $prefix] end]
    set pins [llength [get_pins -quiet -of_objects $net]]
    if {$prefix eq ""} {
      incr pins [llength [get_ports -quiet $local]]
    } else {
      incr pins [llength [get_pins -quiet $prefix$local]]
    }
    if {$pins >= 2 && ![dict exists $entries [string map {\\ {}} $local]]} {
      lappend missing [get_full_name $net]
    }
  }
  return $missing
}
set first [lindex $partitions 0]
set missing [concat \
  [nets_without_entry [get_nets *] "" [spef_nets $top_out/parasitics/$spef_corner.spef]] \
  [nets_without_entry [get_nets $first/*] $first/ [spef_nets $block_out/parasitics/$spef_corner.spef]]]
foreach net [lrange $missing 0 19] {
  puts "no SPEF entry for $net"
}
if {[llength $missing] > 0} {
  fault "[llength $missing] nets have no entry in their level's SPEF, such as [lindex $missing 0]"
}

# A driver of a net without loads (an unused input port, a spare output of a
# macro or an adder) has no wire in the SPEF and is left out. Any other
# driver without parasitics fails the run.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
set unloaded 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_ports -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_pins -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] == 0} {
    incr unloaded
    continue
  }
  with_output_to_variable net_text {report_net $net}
  if {![regexp {Number of loads: (\d+)} $net_text -> loads]} {
    fault "no load count for the net of $name"
  } elseif {$loads == 0} {
    incr unloaded
  } else {
    incr unannotated
    if {$unannotated <= 20} {
      puts "unannotated driver $name with $loads loads"
    }
  }
}
if {![regexp {Found (\d+) unannotated} $text -> listed]
    || ![regexp {Found (\d+) partially unannotated} $text -> partial]} {
  fault "the annotation report gave no count"
} elseif {$listed + $partial != $unannotated + $unloaded} {
  fault "the annotation report counted [expr {$listed + $partial}] drivers and listed [expr {$unannotated + $unloaded}]"
} elseif {$partial > 0} {
  fault "$partial drivers are annotated in part"
}
if {$unannotated > 0} {
  fault "$unannotated loaded nets have no parasitics"
}

# CONSTRAINTS
# With the tree built the port budgets count from the mean register arrival
# of the whole hierarchy, partitions included.
set ::clock_tree_built 1
source $sdc_file

# The top's constraints see each partition as a block and derate only the
# logs. The hold-buffer macros inside the partitions have a typical view only
# as well, so they get the same 10% here at both corners.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

if {$extra_sdc ne ""} {
  source $extra_sdc
}
set_propagated_clock [all_clocks]

# SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# Worst slack of the paths through the selection, or none
proc group_slack {selection delay} {
  set paths [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc ps {value} {
  return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

# BOUNDARY PATHS
# Paths through the partition pins, by interface. The replay path runs from
# the sequencer's slot register through the slot pins into the hold-buffer
# address, and the controller's acknowledge enters each partition on its
# north edge to load the hold register.
set partition_pins [get_pins -quiet u_subch*/* -filter "name != clk"]
set groups [list \
  replay [list -through [get_pins {u_subch*/rp_slot[*]}] \
    -to [get_pins {u_subch*/u_hold_buffer.*/addr_in[*]}]] \
  rp_ack [list -through [get_pins -quiet u_subch*/ctl_rp_ack]] \
  rp_other [list -through [get_pins -quiet u_subch*/rp_*]] \
  ctl_in [list -through [get_pins -quiet u_subch*/ctl_* -filter "direction == input"]] \
  ctl_out [list -through [get_pins -quiet u_subch*/ctl_* -filter "direction == output"]] \
  dfi_in [list -through [get_pins -quiet u_subch*/dfi_* -filter "direction == input"]] \
  dfi_out [list -through [get_pins -quiet u_subch*/dfi_* -filter "direction == output"]] \
  cfg [list -through [get_pins -quiet u_subch*/cfg_*]] \
  sts [list -through [get_pins -quiet u_subch*/sts_*]] \
  reset_scan [list -through [get_pins -quiet {u_subch*/rst_n u_subch*/scan_*}]] \
  boundary [list -through $partition_pins] \
]

foreach {name selection} $groups {
  foreach {option objects} $selection {
    if {[llength $objects] == 0} {
      fault "the $name paths have nothing for $option"
    }
  }
}

# REPORT
set report [open $report_file w]
puts $report "flat timing of $top, $corner corner ($spef_corner), mode $mode"
puts $report "setup WNS [ps $setup_wns] TNS [ps $setup_tns] hold WNS [ps $hold_wns] TNS [ps $hold_tns]"
puts $report "drivers without loads left unannotated: $unloaded"
set group_slacks {}
foreach {name selection} $groups {
  set setup [group_slack $selection max]
  set hold [group_slack $selection min]
  dict set group_slacks $name [list $setup $hold]
  if {$setup eq "" || $hold eq ""} {
    fault "no $name path was found"
  }
  puts $report [format "%-12s setup %8s hold %8s" $name [ps $setup] [ps $hold]]
}
close $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance} -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance} -digits 1 >> $report_file
foreach {name selection} $groups {
  if {$name eq "boundary"} {
    continue
  }
  set file [open $report_file a]
  puts $file "\n== $name"
  close $file
  report_checks {*}$selection -path_delay max -fields {slew capacitance} -digits 1 >> $report_file
  report_checks {*}$selection -path_delay min -digits 1 >> $report_file
}

# CLOCK ARRIVALS
# Insertion delay of core_clk at the register clock pins of each partition
# and of the top and at the SRAM clock pins, and the skew within each group. The figures are reported, not judged.
proc core_clk_arrival {pin} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq "core_clk"} {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        return $arrival
      }
    }
  }
  return ""
}
proc group_of {name} {
  if {[regexp {^(u_subch[0-9])/(.*)$} $name -> partition rest]} {
    if {[string match {u_hold_buffer*u_macro/*} $rest]} {
      return "hold-buffer SRAMs"
    }
    return "$partition registers"
  }
  if {[string match {u_retry*u_log*} $name]} {
    return "log SRAMs"
  }
  return "top registers"
}
set arrivals [dict create]
set seen [dict create]
set clock_pins [all_registers -edge_triggered -clock_pins]
foreach pattern {u_subch*/u_hold_buffer*u_macro/clk u_retry*u_log*u_macro/clk} {
  lappend clock_pins {*}[get_pins -quiet $pattern]
}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set arrival [core_clk_arrival $pin]
  if {$arrival ne ""} {
    dict lappend arrivals [group_of $name] $arrival
  }
}
set clock_lines {}
foreach group [concat [lmap name $partitions {string cat $name " registers"}] \
    {{top registers} {hold-buffer SRAMs} {log SRAMs}}] {
  if {![dict exists $arrivals $group]} {
    fault "no core_clk arrival at the $group"
    continue
  }
  set values [dict get $arrivals $group]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  lappend clock_lines [format "%-22s %6d  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps" \
    $group [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}
set file [open $report_file a]
puts $file "\n== core_clk arrival (insertion delay) by group"
foreach line $clock_lines {
  puts $file $line
}
close $file

# SUMMARY
# The worst path across the partition pins for setup and for hold, named by
# its interface, and the replay path on its own
proc worst_interface {index} {
  set worst ""
  set worst_name ""
  dict for {name slacks} $::group_slacks {
    set slack [lindex $slacks $index]
    if {$name ni {boundary replay} && $slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
      set worst_name $name
    }
  }
  set all [lindex [dict get $::group_slacks boundary] $index]
  if {$all ne "" && ($worst eq "" || $all < $worst)} {
    return "[ps $all] (other)"
  }
  return "[ps $worst] ($worst_name)"
}
lassign [dict get $group_slacks replay] replay_setup replay_hold
set summary [open $summary_file a]
puts $summary "flat $corner $mode: setup WNS [ps $setup_wns] TNS [ps $setup_tns], hold WNS [ps $hold_wns] TNS [ps $hold_tns] (ps)"
foreach line $clock_lines {
  puts $summary "flat $corner $mode clock: $line"
}
puts $summary "flat $corner $mode: across partition pins setup [worst_interface 0] hold [worst_interface 1],\
 replay path setup [ps $replay_setup] hold [ps $replay_hold]"
close $summary
if {$setup_wns < 0} {
  fault "setup WNS [ps $setup_wns] ps"
}
if {$hold_wns < 0} {
  fault "hold WNS [ps $hold_wns] ps"
}
finish
