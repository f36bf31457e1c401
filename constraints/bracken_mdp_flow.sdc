# CLOCKS
set period 952
create_clock -name core_clk -period $period [get_ports clk]
# The register clock is divided from clk outside the block and enters on its
# own port, so it is declared against clk to have both domains timed together.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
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
# The write-order logs have a typical view only, so they get 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# TRANSITION LIMITS
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# PORT GROUPS
set controller_in [get_ports -filter "direction == input" ctl_*]
set controller_out [get_ports -filter "direction == output" ctl_*]
set dfi_in [get_ports -filter "direction == input" dfi_*]
set dfi_out [get_ports -filter "direction == output" dfi_*]
set alert_in [get_ports alert_n*]
set axi_in [get_ports -filter "direction == input" s_axi_*]
set axi_out [get_ports -filter "direction == output" s_axi_*]
set reset_scan_in [get_ports {rst_n scan_in*}]
set scan_enable [get_ports scan_en]
set scan_out [get_ports scan_out*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 $controller_out
set_load 4 $dfi_out
set_load 10 $axi_out
set_load 10 $scan_out

# B0 MARGIN AT THE PORTS
# In shift mode every output carries 10 fF, and B0 allows 80 ps on data
# nets. The port drivers are sized for both here, because the B0 ECO would
# otherwise resize one driver for each of about 1,300 output ports, over its
# 4% of the top's instances.
set_load 10 $dfi_out
set_max_transition 80 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# CONTROLLER LINKS
set_input_delay {*}$core -max 430 $controller_in
set_input_delay {*}$core -min 0 $controller_in
set_output_delay {*}$core -max 430 $controller_out
set_output_delay {*}$core -min 0 $controller_out

# DFI
set_input_delay {*}$core -max 340 $dfi_in
set_input_delay {*}$core -min 0 $dfi_in
set_output_delay {*}$core -max 340 $dfi_out
set_output_delay {*}$core -min 0 $dfi_out

# ALERT
set_input_delay {*}$core -max 380 $alert_in
set_input_delay {*}$core -min 0 $alert_in

# REGISTER INTERFACE
set_input_delay {*}$axi -max 950 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set_output_delay {*}$axi -max 950 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# RESET AND SCAN
set_input_delay {*}$core -max 430 $reset_scan_in
set_input_delay {*}$core -min 0 $reset_scan_in
set_output_delay {*}$core -max 430 $scan_out
set_output_delay {*}$core -min 0 $scan_out

# SCAN ENABLE
# scan_en switches only between shift and capture at the tester's pace, so the
# flow gives it the whole period rather than a functional budget.
set_input_delay {*}$core -max 0 $scan_enable
set_input_delay {*}$core -min 0 $scan_enable
