source flow/kit.tcl

# Extraction of a routed level by the open timer, as sign-off extracts it:
# the kit's rules, with the kit's via resistances in ohms a cut.
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs [split $::env(BLOCK_LEFS) ,]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(DEF)
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $::env(SPEF_OUT)
puts "extracted: $::env(SPEF_OUT)"
