source flow/kit.tcl

# PHYSICAL VIEWS
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs [split $::env(BLOCK_LEFS) ,]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(DEF)
set block [ord::get_db_block]

# PORTS LEFT OUT
# Ports that the reference does not have (the stitched scan outputs) are taken
# off this copy only. Their nets stay as internal wires.
foreach pattern [split $::env(DROP_PORTS) ,] {
  foreach bterm [$block getBTerms] {
    if {$pattern ne "" && [string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

write_verilog $::env(NETLIST)
