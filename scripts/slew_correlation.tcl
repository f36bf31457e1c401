source flow/common.tcl

# Transitions over a floor on one extraction of the final database, a line a
# pin, so that two extractions can be set side by side
set ::clock_tree_built 1
set_thread_count $::env(THREADS)
read_db $build/final.odb
read_timing_views slow
read_spef $::env(SPEF)
read_constraints
set_propagated_clock [all_clocks]
set_max_transition $::env(FLOOR) [current_design]
set_max_transition $::env(FLOOR) [all_outputs]
with_output_to_variable text {report_check_types -max_slew -violators -digits 2}
set out [open $::env(OUT) w]
set count 0
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit slew]} {
    continue
  }
  # Data pins alone: sign-off judges the clock's transitions at TT
  if {[string first / $pin] < 0} {
    set clocked [expr {[llength [get_property [get_ports $pin] clocks]] > 0}]
  } else {
    set clocked [sta::is_clock [get_pins $pin]]
  }
  if {!$clocked} {
    puts $out "$pin\t$slew"
    incr count
  }
}
close $out
if {$count == 0} {
  error "no pin over $::env(FLOOR) ps: the report was not read"
}
puts "slew correlation: $count pins over $::env(FLOOR) ps on $::env(SPEF)"
