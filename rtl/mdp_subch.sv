// Subchannel partition: write path, hold buffer and read path of one 40-bit subchannel.
module mdp_subch (
  input  logic         clk,
  input  logic         rst_n,

  // SCAN
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,             // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // CONTROLLER WRITE LINK
  input  logic         ctl_wr_valid,
  output logic         ctl_wr_ready,
  input  logic [255:0] ctl_wr_data,
  input  logic [7:0]   ctl_wr_tag,
  input  logic         ctl_wr_rank,
  input  logic [1:0]   ctl_wr_phase,

  // CONTROLLER READ LINK
  output logic         ctl_rd_valid,
  input  logic         ctl_rd_ready,
  output logic         ctl_rd_last,
  output logic [255:0] ctl_rd_data,
  output logic [5:0]   ctl_rd_err,
  input  logic [3:0]   ctl_rd_en,
  input  logic [7:0]   ctl_rd_cs,

  // DFI
  output logic [319:0] dfi_wrdata,
  output logic [3:0]   dfi_wrdata_en,
  output logic [7:0]   dfi_wrdata_cs,
  input  logic [319:0] dfi_rddata,
  input  logic [3:0]   dfi_rddata_valid,
  output logic [3:0]   dfi_rddata_en,
  output logic [7:0]   dfi_rddata_cs,

  // REPLAY
  input  logic         rp_read,
  input  logic [5:0]   rp_slot,
  input  logic         rp_launch,
  input  logic [1:0]   rp_phase,
  input  logic         rp_rank,
  input  logic         rp_hold_next,
  input  logic         rp_ack_open,
  input  logic         ctl_rp_ack,          // the channel's replay acknowledge

  // CONFIGURATION
  input  logic         cfg_ecc_en,
  input  logic         cfg_crc_en,
  input  logic [2:0]   cfg_skew0,
  input  logic [2:0]   cfg_skew1,

  // STATUS
  output logic         sts_line_valid,
  output logic [5:0]   sts_line_slot,
  output logic [7:0]   sts_line_tag,
  output logic         sts_line_rank,
  output logic         sts_idle,
  output logic         sts_corr_valid,
  output logic [3:0]   sts_corr_device,
  output logic         sts_uncorr,
  output logic         sts_overrun,
  output logic         sts_proto_err
);

  // RESET PIPELINE
  // rst_n has passed the top's two stages, so these are stages 3 and 4.
  // Ready and valid outputs are held low until stage 4 lets go. The top holds
  // the same ports from its own first stage, so the hold here starts at stage
  // 3 and the rst_n pin reaches no output combinationally.
  logic reset_stage3;
  logic reset_stage4;
  logic rst;
  logic port_hold;

  always_ff @(posedge clk) begin
    reset_stage3 <= rst_n;
    reset_stage4 <= reset_stage3;
  end

  assign rst       = !reset_stage4;
  assign port_hold = !(reset_stage3 && reset_stage4);

  assign scan_out = '0;

  // INGRESS
  logic [255:0] beat;
  logic         beat0_held;
  logic         beat1_held;
  logic         replay_held;
  logic         half_valid;
  logic         half_second;
  logic [1:0]   half_phase;
  logic         half_rank;
  logic         burst_overlap;
  logic         beat_missing;
  logic         ingress_busy;
  logic         read_proto_err;
  logic         read_idle;
  logic         protocol_error;

  assign protocol_error = burst_overlap || read_proto_err;

  mdp_wr_ingress u_ingress (
    .clk            (clk),
    .rst            (rst),
    .port_hold      (port_hold),
    .scan_en        (scan_en),
    .ctl_wr_valid   (ctl_wr_valid),
    .ctl_wr_ready   (ctl_wr_ready),
    .ctl_wr_data    (ctl_wr_data),
    .ctl_wr_tag     (ctl_wr_tag),
    .ctl_wr_rank    (ctl_wr_rank),
    .ctl_wr_phase   (ctl_wr_phase),
    .rp_launch      (rp_launch),
    .rp_phase       (rp_phase),
    .rp_rank        (rp_rank),
    .rp_hold_next   (rp_hold_next),
    .rp_ack_open    (rp_ack_open),
    .ctl_rp_ack     (ctl_rp_ack),
    .beat           (beat),
    .beat0_held     (beat0_held),
    .beat1_held     (beat1_held),
    .replay_held    (replay_held),
    .line_slot      (sts_line_slot),
    .half_valid     (half_valid),
    .half_second    (half_second),
    .half_phase     (half_phase),
    .half_rank      (half_rank),
    .line_valid     (sts_line_valid),
    .line_tag       (sts_line_tag),
    .line_rank      (sts_line_rank),
    .protocol_error (protocol_error),
    .beat_missing   (beat_missing),
    .busy           (ingress_busy)
  );

  // HOLD BUFFER
  logic [255:0] encoder_beat;

  mdp_hold_buffer u_hold_buffer (
    .clk          (clk),
    .scan_en      (scan_en),
    .rp_read      (rp_read),
    .rp_slot      (rp_slot),
    .beat         (beat),
    .beat0_held   (beat0_held),
    .beat1_held   (beat1_held),
    .replay_held  (replay_held),
    .line_slot    (sts_line_slot),
    .rp_launch    (rp_launch),
    .encoder_beat (encoder_beat)
  );

  // ENCODER
  logic [319:0] half_phases;

  mdp_rs_encoder u_encoder (
    .ecc_en (cfg_ecc_en),
    .beat   (encoder_beat),
    .phases (half_phases)
  );

  // WRITE GEARBOX
  logic gearbox_busy;

  mdp_wr_gearbox u_gearbox (
    .clk           (clk),
    .rst           (rst),
    .port_hold     (port_hold),
    .scan_en       (scan_en),
    .cfg_crc_en    (cfg_crc_en),
    .half_valid    (half_valid),
    .half_second   (half_second),
    .half_phase    (half_phase),
    .half_rank     (half_rank),
    .half_phases   (half_phases),
    .dfi_wrdata    (dfi_wrdata),
    .dfi_wrdata_en (dfi_wrdata_en),
    .dfi_wrdata_cs (dfi_wrdata_cs),
    .burst_overlap (burst_overlap),
    .busy          (gearbox_busy)
  );

  // READ PATH
  mdp_rd_path u_rd_path (
    .clk              (clk),
    .rst              (rst),
    .port_hold        (port_hold),
    .scan_en          (scan_en),
    .ctl_rd_valid     (ctl_rd_valid),
    .ctl_rd_ready     (ctl_rd_ready),
    .ctl_rd_last      (ctl_rd_last),
    .ctl_rd_data      (ctl_rd_data),
    .ctl_rd_err       (ctl_rd_err),
    .ctl_rd_en        (ctl_rd_en),
    .ctl_rd_cs        (ctl_rd_cs),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_rddata_en    (dfi_rddata_en),
    .dfi_rddata_cs    (dfi_rddata_cs),
    .cfg_ecc_en       (cfg_ecc_en),
    .cfg_skew0        (cfg_skew0),
    .cfg_skew1        (cfg_skew1),
    .corr_valid       (sts_corr_valid),
    .corr_device      (sts_corr_device),
    .uncorr           (sts_uncorr),
    .overrun          (sts_overrun),
    .proto_err        (read_proto_err),
    .idle             (read_idle)
  );

  // STATUS
  assign sts_proto_err = beat_missing || protocol_error;
  assign sts_idle      = !(ingress_busy || gearbox_busy) && read_idle;

endmodule
