# C0 TOP: PORT BUDGETS OF THE LAYOUT
# Read by the C0 top's layout alone, after the flow's constraints and the
# aging guard; sign-off and the hand-off views keep A0's budgets. The top's
# own timing counts its core-clock port budgets from the mean clock arrival
# of its own registers, since the partitions are macros there. Timed flat,
# the same budgets count from the mean of every register of the block, which
# at the slow corner lies 24.9 ps earlier (456.2 against 481.1 ps on C0
# partition run 17 and top run 14; 0.1 ps at the fast corner). So the layout
# repairs the top's own input paths for inputs arriving 25 ps earlier, and
# its core-clock outputs for a capture 25 ps earlier (Bracken-MDP
# specification, C0 input budgets).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Inputs timed against core_clk whose fan-out reaches a register of the top
# itself: a sequential cell of the kit, not a partition or an SRAM. The
# register interface counts from axi_clk, whose registers are all the top's,
# and keeps its budgets.
set own_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {[llength [get_property $port clocks]] > 0 || [string match s_axi_* $name]} {
    continue
  }
  foreach end [get_fanout -from $port -endpoints_only] {
    set cell [get_cells -quiet -of_objects $end]
    if {[llength $cell] == 1 && [string match *_ASAP7_75t_* [get_property $cell ref_name]]
        && [get_property [get_property $cell liberty_cell] is_sequential]} {
      lappend own_inputs $port
      break
    }
  }
}
if {[llength $own_inputs] == 0} {
  error "no input port of the top reaches a register of the top"
}
set_input_delay {*}$core -min -25 $own_inputs

# Core-clock outputs: A0's maximum delays and 25 ps
set_output_delay {*}$core -max [expr {430 + 25}] [get_ports -filter "direction == output" ctl_*]
set_output_delay {*}$core -max [expr {340 + 25}] [get_ports -filter "direction == output" dfi_*]
set_output_delay {*}$core -max [expr {430 + 25}] [get_ports scan_out*]
