# ASAP7 files shared by synthesis and layout

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM
set kit_lef_dir $kit_dir/lef

# LIBERTY BY CORNER AND VT
proc kit_libs {corner vts} {
  global kit_lib_dir
  set files {}
  foreach vt $vts {
    foreach group {INVBUF SIMPLE AO OA} {
      # Some groups ship a later partial release beside the full one.
      lappend files [lindex [lsort [glob $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# LVT first: its library sets the units and gives the flops and clock cells
set kit_vts {LVT RVT SLVT}
set kit_slow_libs [kit_libs SS $kit_vts]
set kit_fast_libs [kit_libs FF $kit_vts]
set kit_typical_libs [kit_libs TT $kit_vts]

# The fakerams have one typical view, used at every corner
set kit_macro_names {fakeram7_64x256 fakeram7_128x64}
set kit_macro_libs {}
set kit_macro_lefs {}
foreach macro $kit_macro_names {
  lappend kit_macro_libs $kit_lib_dir/$macro.lib
  lappend kit_macro_lefs $kit_lef_dir/$macro.lef
}

set kit_tech_lef $kit_lef_dir/asap7_tech_1x_201209.lef
set kit_cell_lefs [list \
  $kit_lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# Layout of the cells, and the layer map of the platform's KLayout technology.
# The platform ships no layout for the fakerams, which stay empty cells.
set kit_cell_gds [list \
  $kit_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $kit_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $kit_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set kit_layer_map $kit_dir/KLayout/asap7.lyt
set kit_empty_cells {^fakeram7_}

set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_L
set kit_lockup_cell DLLx1_ASAP7_75t_L
set kit_fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set kit_tie_high {TIEHIx1_ASAP7_75t_L H}
set kit_tie_low {TIELOx1_ASAP7_75t_L L}
set kit_rc_script $kit_dir/setRC.tcl
set kit_rcx_rules $kit_dir/rcx_patterns.rules
set kit_tracks_script $kit_dir/openRoad/make_tracks.tcl

# CELLS KEPT OUT
# Flops without a scan twin, latches and the scan flops themselves stay out of
# synthesis, so that every flop is a DFFHQN that the scan step can swap. The
# small xp cells are barred as in the platform, to ease routing.
set kit_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*
}

# Layout may size the scan flops and the clock gates, but brings in no plain
# flop, latch or falling-edge scan flop.
set kit_dont_use_layout {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFF* DHLx* DLLx* SDFL*
}

# Flops and clock gates come from LVT alone
set kit_sequential_other_vt {
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
}

# Scan swap: plain flop, its scan twin
set kit_scan_pairs {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
