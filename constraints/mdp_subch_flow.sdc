# CLOCKS
set period 952
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# MODE
# scan_en is left free for placement and repair, so the scan paths get their
# hold fixed together with the functional ones. Sign-off holds it in each mode.

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The hold-buffer macros have a typical view only, so they get 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# TRANSITION LIMITS
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# PORT GROUPS
set controller_in [get_ports -filter "direction == input" ctl_*]
set controller_out [get_ports -filter "direction == output" ctl_*]
set dfi_in [get_ports -filter "direction == input" dfi_*]
set dfi_out [get_ports -filter "direction == output" dfi_*]
set replay_in [get_ports rp_*]
set config_in [get_ports cfg_*]
set status_out [get_ports sts_*]
set reset_scan_in [get_ports {rst_n scan_in*}]
set scan_enable [get_ports scan_en]
set scan_out [get_ports scan_out*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 $controller_out
set_load 4 $dfi_out
set_load 10 $status_out
set_load 10 $scan_out

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# CONTROLLER LINKS
set_input_delay {*}$core -max 470 $controller_in
set_input_delay {*}$core -min 0 $controller_in
set_output_delay {*}$core -max 470 $controller_out
set_output_delay {*}$core -min 0 $controller_out

# DFI
set_input_delay {*}$core -max 390 $dfi_in
set_input_delay {*}$core -min 0 $dfi_in
set_output_delay {*}$core -max 390 $dfi_out
set_output_delay {*}$core -min 0 $dfi_out

# REPLAY
set_input_delay {*}$core -max 480 $replay_in
set_input_delay {*}$core -min 0 $replay_in

# CONFIGURATION AND STATUS
set half_period [expr {$period / 2.0}]
set_input_delay {*}$core -max $half_period $config_in
set_input_delay {*}$core -min 0 $config_in
set_output_delay {*}$core -max $half_period $status_out
set_output_delay {*}$core -min 0 $status_out

# RESET AND SCAN
# The reset pin and the scan ports come from registers at the top, so they
# split the period at the pin like the configuration and status.
set_input_delay {*}$core -max $half_period $reset_scan_in
set_input_delay {*}$core -min 0 $reset_scan_in
set_output_delay {*}$core -max $half_period $scan_out
set_output_delay {*}$core -min 0 $scan_out

# SCAN ENABLE
# scan_en reaches the pin through the top's own buffer tree, which takes up to
# about 400 ps to the far partition. The partition's tree gets the rest of the
# period, so that the two trees are built to one budget.
set_input_delay {*}$core -max 400 $scan_enable
set_input_delay {*}$core -min 0 $scan_enable
