# TIMING
# Setup is judged at the slow corner and hold at the fast one, once both are loaded.
if {![info exists stage]} {
  set stage place
}
set corners [lmap scene [sta::scenes] {$scene name}]
proc at_corner {corner} {
  return [expr {[llength $::corners] > 1 ? [list -corner $corner] : {}}]
}
set setup_corner [lindex $corners 0]
set hold_corner [lindex $corners end]
set timing_report $build/${stage}_timing.rpt
set setup_wns [worst_slack -max {*}[at_corner $setup_corner]]
set setup_tns [total_negative_slack -max {*}[at_corner $setup_corner]]
set hold_wns [worst_slack -min {*}[at_corner $hold_corner]]
set hold_tns [total_negative_slack -min {*}[at_corner $hold_corner]]
set file [open $timing_report w]
foreach corner $corners {
  puts $file "corner $corner: setup WNS [format %.1f [worst_slack -max {*}[at_corner $corner]]]\
 TNS [format %.1f [total_negative_slack -max {*}[at_corner $corner]]]\
 hold WNS [format %.1f [worst_slack -min {*}[at_corner $corner]]]\
 TNS [format %.1f [total_negative_slack -min {*}[at_corner $corner]]]"
}
close $file
report_checks -path_delay max -group_path_count 30 -format end -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 >> $timing_report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing_report

# NAMED PATHS
# A named path of the settings is reported whatever its slack, so its margin
# is seen before it fails.
set named_report $build/${stage}_named_paths.rpt
set named_slack {}
close [open $named_report w]
foreach {name selection} $named_paths {
  set paths [eval find_timing_paths $selection -path_delay max -group_path_count 1]
  set slack [expr {[llength $paths] > 0 ? [[lindex $paths 0] slack] : "none"}]
  set file [open $named_report a]
  puts $file "== $name: slack [expr {$slack eq "none" ? $slack : [format %.1f [sta::time_sta_ui $slack]]}]"
  close $file
  eval report_checks $selection -path_delay max -format full_clock_expanded \
    -fields {{slew capacitance fanout}} -digits 1 >> $named_report
  dict set named_slack $name $slack
}

# CELLS
set cells 0
set cell_area 0.0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [[db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set free_core [core_area_less_macros $macro_halo]

# SUMMARY
set summary [open $build/$stage.summary w]
puts $summary "setup_corner $setup_corner"
puts $summary "setup_wns_ps [format %.1f $setup_wns]"
puts $summary "setup_tns_ps [format %.1f $setup_tns]"
puts $summary "hold_corner $hold_corner"
puts $summary "hold_wns_ps [format %.1f $hold_wns]"
puts $summary "hold_tns_ps [format %.1f $hold_tns]"
foreach {name slack} $named_slack {
  puts $summary "${name}_slack_ps [expr {$slack eq "none" ? $slack : [format %.1f [sta::time_sta_ui $slack]]}]"
}
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "placed_utilization [format %.4f [expr {$cell_area / $free_core}]]"
foreach vt {L R SL} {
  puts $summary "vt_${vt}_share [format %.4f [expr {[dict get $vt_count $vt] / double($cells)}]]"
}
close $summary

hook placement_reports

# CONGESTION
# A trial global route of a design not yet routed, for its overflow
if {$stage in {place cts}} {
  global_route -allow_congestion -verbose
}
