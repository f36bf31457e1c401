# FLOORPLAN
set outline_first_cut {85.0 132.0}     ;# um, the aspect is kept when resized
set target_utilization 0.46            ;# scan cells over the core less macros and halos
set core_margin 1.08                   ;# um between die and core on every side
set width_grid 1.728                   ;# um, common step of the site and the vertical tracks
set height_grid 0.54                   ;# um, two rows
set write_path_share 0.62              ;# of the die width, from the west edge

# HOLD-BUFFER MACROS
# The stack sits in the north-west corner, next to the controller's write pins
# that feed it, and leaves the south-west corner to the replay and status logic.
set hold_buffer_master fakeram7_64x256
set hold_buffer_orients {MY R180}      ;# lower, upper
set macro_halo 2.0                     ;# um of rows cut around each macro
set pin_edge_keepout 6.0               ;# um of soft blockage in front of each pin edge

# PINS
# Group: edge, port patterns, from, to. The anchors are west and east (the
# die corners less the corner space) and split (the east end of the write
# path). A group that ends at packed is set at the packed pitch, and one that
# starts at packed follows the last such group on its edge.
set pin_layers {M3 M5}
set pin_groups {
  north {ctl_wr_* ctl_rp_ack}              west   split
  north {ctl_rd_*}                         split  east
  south {scan_in* scan_en rst_n clk rp_* cfg_* sts_* scan_out*} west packed
  south {dfi_wrdata*}                      packed split
  south {dfi_rddata*}                      split  east
}
set packed_pitch 0.144                 ;# um between pins of a packed group
set pin_corner_space 1.0               ;# um kept free at each corner
set routing_layers M2-M6
set clock_routing_layers M4-M6

# POWER GRID
set rail_width 0.018
set strap_m5 {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set strap_m6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# SCAN
set scan_chains 8
set scan_band 5.4                      ;# um, height of one pass of a chain's snake

# PLACEMENT
set tap_distance 25.0                  ;# um
set place_density 0.62

# CLOCK TREE
# The hold-buffer macros hang on an early branch of their own, so that their
# 50 ps input hold is met with few hold cells.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_slew 60                      ;# ps at every clock pin
set clock_skew 25                      ;# ps
set clock_wire_layer M5
set macro_clock_pin clk
set macro_clock_advance 40             ;# ps at the slow corner
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_step 30.0              ;# um of wire a buffer of the early branch
# The branch's last buffer drives both macros' clock pins, 25 fF each. A
# BUFx12f gave them 62.9 ps at the slow corner on the routed A0 partition,
# over the constraints' 60 ps on clock paths, and a BUFx16f 51.8 ps.
set macro_clock_end_buffer BUFx16f_ASAP7_75t_L
set hold_margin 10                     ;# ps kept in hand at both corners
set route_setup_margin 10              ;# ps kept in hand on global routes
set route_hold_margin 5
set slew_margin 0                      ;# percent of the slew limits kept in hand

# REPORTS
# The replay path: log read data through the top into the hold-buffer address
set named_paths {
  replay {-from [get_ports {rp_slot* rp_read}] -to [get_pins */addr_in*]}
}
