# FLOORPLAN
# Partitions in a row from west to east, a band for the controller port
# buffers above them and a strip for the DFI buffers and the replay logic
# below. Sizes are snapped up to whole rows.
set partition_master mdp_subch
set partitions {u_subch0 u_subch1 u_subch2 u_subch3}
set channel_width 10.0                 ;# um between partitions, at most 12
set side_margin 5.0                    ;# um west and east of the outer partitions
set north_band 3.24                    ;# um, 12 rows
set south_strip 24.3                   ;# um, 90 rows
set core_margin 0.54                   ;# um between die and core, two rows
set width_grid 1.728                   ;# um, common step of the site and the vertical tracks
set partition_halo 1.08                ;# um of rows cut around each partition

# WRITE-ORDER LOGS
# Each log lies in the strip below the channel between its two partitions,
# with its pins facing east, towards the west-end pins of the second one, and
# a soft keep-out in front of them. The logs stand upright because a fakeram
# turned by 90 degrees puts its M4 pins across the M4 tracks and inside its
# own M4 obstruction, where the router finds no access to them.
set log_master fakeram7_128x64
set logs {
  u_retry0 {u_subch0 u_subch1}
  u_retry1 {u_subch2 u_subch3}
}
set log_face east
set macro_halo 1.08                    ;# um of rows cut around each log
set pin_edge_keepout 6.0               ;# um of soft blockage in front of each pin edge

# WEST END
# Registers of the AXI slave, the register file and its reset stages are
# held to the west end of the strip, next to their pins. Their logic follows.
set west_end_registers {u_axi_regs.* axi_stage*}
set west_end_box {0.54 0.54 45.0 24.3}  ;# um

# PINS
# A port of subchannel N lies straight above or below the pin of the same
# name on u_subchN, on the same layer. The credit returns and the replay and
# alert ports come from the sequencers and lie at the ends of the channels
# above them. The rest are spread in groups.
set subchannel_ports {ctl_wr_* ctl_rd_* dfi_*}
set pin_layers {M3 M5}
set west_pin_layers {M4 M6}
set west_pins {clk axi_clk rst_n s_axi_* scan_*}
set west_pin_span {1.0 23.0}           ;# um, along the west edge of the strip
# Edge, ports, channels: the ports in bus order are shared out over the
# channels listed, counted from the west (0 lies between u_subch0 and u_subch1).
set channel_pins {
  north {ctl_rp_*_0* ctl_wr_credit_0 ctl_wr_credit_1} {0}
  north {ctl_rp_*_1* ctl_wr_credit_2 ctl_wr_credit_3} {2}
  south {alert_n*} {0 2}
}
set routing_layers M2-M7
set clock_routing_layers M4-M7

# POWER GRID
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set strap_m7 {-width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0}
set cut_pitch_m6_m7 {0.078 0.078}

# SCAN
set scan_chains 8
set scan_band 5.4
set scan_head_clock axi_clk            ;# its flops open the last chain

# CLOCK TREE
# The partitions' clock pins hang on a trunk of our own along the strip: root
# at the west pin, a centre node, one node between the pins of each pair of
# partitions and a tap at each pin, so that every tap sees the same wire and
# cells. The registers of the top get their own tree, delayed to the
# partitions' mean register arrival, and each log hangs on a branch from the
# node of its pair, about 40 ps ahead of the registers that feed it.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_slew 60                      ;# ps at every clock pin
set clock_skew 25                      ;# ps within each register tree
set clock_wire_layer M5
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set clock_port_buffer BUFx4_ASAP7_75t_L  ;# by the axi_clk pin, ahead of its register tree
set trunk_y 12.0                       ;# um, middle of the strip
set trunk_step 60.0                    ;# um of wire between trunk buffers
set trunk_layers M5-M6
set tap_rise 2.0                       ;# um between a tap buffer and its pin
set partition_clock_pin clk
set log_clock_pin clk
set log_clock_advance 40               ;# ps at the slow corner
set log_clock_buffer BUFx12f_ASAP7_75t_L
set log_clock_step 30.0                ;# um of wire a buffer of the early branch
set delay_buffer BUFx4_ASAP7_75t_L     ;# to delay a register tree's root
set delay_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set scan_enable_buffer BUFx6f_ASAP7_75t_L
# Hold kept in hand at both corners at the tree stage. Global routes read
# the top's partition-to-top and shift paths up to about 10 ps worse than
# the placement estimate, and at 10 ps the route stage's setup repair left
# 1,227 ends missing hold, which took 2,695 buffers there.
set hold_margin 15
set route_setup_margin 10              ;# ps kept in hand on global routes
# Just under zero, so that the repair mends only what fails on global routes.
# At zero it pads every end that meets hold narrowly against crosstalk, which
# no limit asks for, and that took over 2,000 buffers at the input ports.
set route_hold_margin -0.1
# Shift mode loads every output with 10 fF, the DFI outputs too, where the
# flow constraints give 4 fF, so the port buffers keep a share of the slew
# limit in hand for the difference.
set slew_margin 30                     ;# percent of the slew limits kept in hand

# PLACEMENT
set tap_distance 25.0
set place_density 0.55

# REPORTS
# The replay path from the log's read data to the partitions' slot pins, whose
# timing view holds the rest of the path to the hold-buffer address
set named_paths {
  replay {-to [get_pins {u_subch*/rp_slot[*]}]}
}
