# Words: key=value pairs from tools/flow.mk
foreach word $argv {
  regexp {^([a-z_]+)=(.*)$} $word -> key value
  set arg($key) $value
}
set top $arg(top)
set out $arg(out)

source flow/kit.tcl

# LIBRARIES
read_liberty {*}$kit_slow_libs
if {$arg(block_libs) ne ""} {
  read_liberty {*}[split $arg(block_libs) ,]
}
read_liberty {*}$kit_macro_libs
set_dont_use [concat $kit_dont_use $kit_sequential_other_vt]

read_lef $kit_tech_lef
read_lef {*}$kit_cell_lefs {*}$kit_macro_lefs
flow_source $kit_rc_script

set_thread_count $arg(threads)
set_tie_cells -high $kit_tie_high -low $kit_tie_low -per_port

# REGISTERS
# Registers keep their names, their polarity and their twins, so that the
# sign-off check of the RTL pairs every flop with its source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# SOURCES
read_rtl -top $top -include rtl {*}[split $arg(rtl) ,]
foreach block [split $arg(blocks) ,] {
  if {$block ne ""} {
    read_rtl -blackbox $block
  }
}
read_sdc -read_dir /opt/signoff $arg(sdc)

synthesize -effort high -stages $out/synth_stages

# RESULTS
write_netlist $out/synth.v
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
