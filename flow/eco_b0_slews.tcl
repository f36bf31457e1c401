source flow/kit.tcl

# Transitions of a routed level in one mode at the slow corner, as sign-off
# times them: its DEF and SPEF, the mode's constraints with the B0 figures,
# and the partitions by their slow views. Each pin over its limit is printed
# as "slew PIN SLEW LIMIT".
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs [split $::env(BLOCK_LEFS) ,]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
foreach lib [concat $kit_slow_libs $kit_macro_libs [split $::env(BLOCK_LIBS) ,]] {
  if {$lib ne ""} {
    read_liberty $lib
  }
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc [split $::env(MODE_SDC) ,] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

with_output_to_variable report {report_check_types -max_slew -violators -digits 4}
set count 0
foreach line [split $report \n] {
  if {[regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin limit slew]} {
    puts "slew $pin $slew $limit"
    incr count
  }
}
puts "slews over the limit: $count"
