source flow/common.tcl

set_thread_count $::env(THREADS)
read_physical_views
read_timing_views
read_verilog [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$build/synth.v"}]
link_design $level
read_constraints

# OUTLINE
# The die keeps the first cut's aspect and is sized so that the scan netlist
# fills the target share of the core that the macros and halos leave.
set macro_master [[ord::get_db] findMaster $hold_buffer_master]
set macro_width [to_um [$macro_master getWidth]]
set macro_height [to_um [$macro_master getHeight]]
set stack_keepout [expr {($macro_width + $macro_halo) * (2 * $macro_height + $macro_halo)}]
set cell_area [scan_cell_area]
set core_needed [expr {$cell_area / $target_utilization + $stack_keepout}]
set aspect [expr {[lindex $outline_first_cut 1] / [lindex $outline_first_cut 0]}]
set core_width [expr {sqrt($core_needed / $aspect)}]

# Both sides move in coarse steps, so the nearby steps are tried and the one
# closest to the target utilization wins, within 3% of the aspect.
set best_error 1.0
foreach die_width [grid_steps [expr {$core_width + 2 * $core_margin}] $width_grid 2] {
  foreach die_height [grid_steps [expr {$aspect * $core_width + 2 * $core_margin}] $height_grid 2] {
    set core [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
    set error [expr {abs($cell_area / ($core - $stack_keepout) - $target_utilization)}]
    set skew [expr {abs($die_height / $die_width / $aspect - 1.0)}]
    if {$skew <= 0.03 && $error < $best_error} {
      set best_error $error
      set best [list $die_width $die_height]
    }
  }
}
lassign $best die_width die_height
set core_box [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $kit_site
source $kit_tracks_script

# HOLD-BUFFER STACK
set stack_west [lindex $core_box 0]
set stack_top [lindex $core_box 3]
set macros [macros_of $hold_buffer_master]
if {[llength $macros] != 2} {
  error "expected two $hold_buffer_master macros, found [llength $macros]"
}
# The upper macro goes first. Placing snaps each macro's pins onto the M4
# tracks, which can lift it past the core edge, so it is set a track lower
# until it stays inside. The lower one goes below it with a gap for the
# spacing of wide M4, since both macros block M4 up to their edges.
set m4_pitch 0.048
set macro_gap 0.072                    ;# um, wide M4 to any M4
lassign $macros lower upper
lassign $hold_buffer_orients lower_orient upper_orient
set y [expr {$stack_top - $macro_height}]
while 1 {
  $upper setPlacementStatus PLACED
  place_macro -macro_name [$upper getName] -orientation $upper_orient -location [list $stack_west $y]
  if {[to_um [[$upper getBBox] yMax]] <= $stack_top} {
    break
  }
  set y [expr {$y - $m4_pitch}]
}
set upper_bottom [to_um [[$upper getBBox] yMin]]
set y [expr {$upper_bottom - $macro_height - $m4_pitch}]
while 1 {
  $lower setPlacementStatus PLACED
  place_macro -macro_name [$lower getName] -orientation $lower_orient -location [list $stack_west $y]
  if {$upper_bottom - [to_um [[$lower getBBox] yMax]] >= $macro_gap} {
    break
  }
  set y [expr {$y - $m4_pitch}]
}

# KEEP-OUTS
# Rows are cut for the halo by the tap step. A soft blockage covers the strip
# in front of each pin edge, where the data pins fan out and hold cells go.
foreach inst $macros {
  add_pin_edge_keepout $inst $pin_edge_keepout
}

# PINS
set west $pin_corner_space
set east [expr {$die_width - $pin_corner_space}]
set split [expr {$die_width * $write_path_share}]
place_pin_groups $pin_groups $pin_layers $packed_pitch

# TAPS
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# REPORT
set free_core [core_area_less_macros $macro_halo]
set report [open $build/floorplan.rpt w]
puts $report "die_um [format {%.3f %.3f} $die_width $die_height]"
puts $report "core_free_um2 [format %.1f $free_core]"
puts $report "scan_cell_area_um2 [format %.1f $cell_area]"
puts $report "utilization [format %.4f [expr {$cell_area / $free_core}]]"
close $report

save_stage floorplan
