# B0 TOP: INPUT HOLD FOR FLAT TIMING
# Read by the top's B0 ECO alone, after the flow's constraints and the aging
# guard; sign-off and the hand-off views keep A0's budgets. The top's own
# timing counts its core-clock input budgets from the mean clock arrival of
# its own registers, since the partitions are macros there. Timed flat, the
# same budgets count from the mean of every register of the block, and at SS
# the reference register lies 32.1 ps earlier (414.5 against 446.6 ps on the
# A0 top of commit 0b5306c), which left ctl_rp_ready_0 to
# u_retry0.u_walk.ready_q at -3.7 ps of flat hold. So the ECO repairs the
# top's own input paths for inputs arriving 32 ps earlier, as the C0 top's
# layout does with its own figure.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Inputs timed against core_clk whose fan-out reaches a register of the top
# itself, not a partition or an SRAM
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
set_input_delay {*}$core -min -32 $own_inputs
