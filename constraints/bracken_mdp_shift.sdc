# CLOCKS
create_clock -name core_clk -period 10000 [get_ports clk]
# The tester drives both clock ports with the same 100 MHz shift clock, so the
# register clock follows clk one to one in this mode.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# MODE
# Shift mode holds scan_en high, so every flop loads from its scan input and
# the clock gates are open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The write-order logs have a typical view only, so they get 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# TRANSITION LIMITS
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# REGISTER INTERFACE
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi -max 3000 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 3000 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# ALL OTHER PORTS
set core_in [get_ports -filter "direction == input" {ctl_* dfi_* alert_n* rst_n scan_en scan_in*}]
set core_out [get_ports -filter "direction == output" {ctl_* dfi_* scan_out*}]
set_input_delay {*}$core -max 3000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 3000 $core_out
set_output_delay {*}$core -min 0 $core_out
