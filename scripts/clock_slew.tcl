# Clock transitions of one sign-off configuration in one mode at one corner:
# the layout's DEF with sign-off's extraction of that corner, timed with the
# mode's constraints and propagated clocks. Every pin on a clock path is held
# to the limit that the constraints set for clock paths. Prints one line for
# each pin over its limit, the number of clock pins and the highest clock
# transition, and ends with a line that the driver (scripts/clock_slew.py)
# requires.
#
# Environment: DEF, BLOCK_LEFS and BLOCK_LIBS (comma lists, the libraries of
# this corner), CORNER (SS, TT or FF), SPEF, SDCS (comma list).

proc need {name} {
  if {![info exists ::env($name)]} {
    puts "clock slew error: $name is not set"
    exit 1
  }
  return $::env($name)
}
proc list_of {name} {
  return [lsearch -all -inline -not [split [need $name] ,] {}]
}

set corner [need CORNER]
set def_file [need DEF]
set spef_file [need SPEF]
set sdc_files [list_of SDCS]
set block_lefs [list_of BLOCK_LEFS]
set block_libs [list_of BLOCK_LIBS]
foreach file [concat [list $def_file $spef_file] $sdc_files $block_lefs $block_libs] {
  if {![file exists $file]} {
    puts "clock slew error: $file is missing"
    exit 1
  }
}
set kit_corner [dict get {SS slow TT typical FF fast} $corner]

source flow/kit.tcl
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs $block_lefs] {
  read_lef $lef
}
foreach lib [concat [set kit_${kit_corner}_libs] $kit_macro_libs $block_libs] {
  read_liberty $lib
}
read_def $def_file
read_spef $spef_file
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Pins over their limit, clock pins alone
with_output_to_variable text {report_check_types -max_slew -violators -digits 2}
set over 0
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit slew]} {
    if {[string first / $pin] < 0} {
      set clocked [expr {[llength [get_property [get_ports $pin] clocks]] > 0}]
    } else {
      set clocked [sta::is_clock [get_pins $pin]]
    }
    if {$clocked} {
      puts "clock slew over: $pin $slew $limit"
      incr over
    }
  }
}

# Clock pins and the highest transition among them
set count 0
set worst 0.0
set worst_pin ""
set clock_pins {}
foreach port [get_ports *] {
  if {[llength [get_property $port clocks]] > 0} {
    lappend clock_pins $port
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend clock_pins $pin
  }
}
foreach pin $clock_pins {
  incr count
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$count == 0} {
  puts "clock slew error: no clock pin found"
  exit 1
}
puts [format "clock slew done: %d clock pins, %d over, highest %.2f ps at %s" $count $over $worst $worst_pin]
