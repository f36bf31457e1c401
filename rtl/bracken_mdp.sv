// Top level of the two-channel DDR5 data path.
module bracken_mdp
  import mdp_regs_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic           clk,
  input  logic           axi_clk,
  input  logic           rst_n,
  input  logic           s_axi_aresetn,

  // SCAN
  input  logic           scan_en,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out,

  // AXI4-LITE
  input  logic           s_axi_awvalid,
  output logic           s_axi_awready,
  input  logic [11:0]    s_axi_awaddr,
  input  logic           s_axi_wvalid,
  output logic           s_axi_wready,
  input  logic [31:0]    s_axi_wdata,
  input  logic [3:0]     s_axi_wstrb,
  output logic           s_axi_bvalid,
  input  logic           s_axi_bready,
  output logic [1:0]     s_axi_bresp,
  input  logic           s_axi_arvalid,
  output logic           s_axi_arready,
  input  logic [11:0]    s_axi_araddr,
  output logic           s_axi_rvalid,
  input  logic           s_axi_rready,
  output logic [31:0]    s_axi_rdata,
  output logic [1:0]     s_axi_rresp,

  // SUBCHANNEL 0
  input  logic           ctl_wr_valid_0,
  output logic           ctl_wr_ready_0,
  input  logic [255:0]   ctl_wr_data_0,
  input  logic [7:0]     ctl_wr_tag_0,
  input  logic           ctl_wr_rank_0,
  input  logic [1:0]     ctl_wr_phase_0,
  output logic           ctl_wr_credit_0,

  output logic           ctl_rd_valid_0,
  input  logic           ctl_rd_ready_0,
  output logic           ctl_rd_last_0,
  output logic [255:0]   ctl_rd_data_0,
  output logic [5:0]     ctl_rd_err_0,
  input  logic [3:0]     ctl_rd_en_0,
  input  logic [7:0]     ctl_rd_cs_0,

  output logic [319:0]   dfi_wrdata_0,
  output logic [3:0]     dfi_wrdata_en_0,
  output logic [7:0]     dfi_wrdata_cs_0,
  input  logic [319:0]   dfi_rddata_0,
  input  logic [3:0]     dfi_rddata_valid_0,
  output logic [3:0]     dfi_rddata_en_0,
  output logic [7:0]     dfi_rddata_cs_0,

  // SUBCHANNEL 1
  input  logic           ctl_wr_valid_1,
  output logic           ctl_wr_ready_1,
  input  logic [255:0]   ctl_wr_data_1,
  input  logic [7:0]     ctl_wr_tag_1,
  input  logic           ctl_wr_rank_1,
  input  logic [1:0]     ctl_wr_phase_1,
  output logic           ctl_wr_credit_1,

  output logic           ctl_rd_valid_1,
  input  logic           ctl_rd_ready_1,
  output logic           ctl_rd_last_1,
  output logic [255:0]   ctl_rd_data_1,
  output logic [5:0]     ctl_rd_err_1,
  input  logic [3:0]     ctl_rd_en_1,
  input  logic [7:0]     ctl_rd_cs_1,

  output logic [319:0]   dfi_wrdata_1,
  output logic [3:0]     dfi_wrdata_en_1,
  output logic [7:0]     dfi_wrdata_cs_1,
  input  logic [319:0]   dfi_rddata_1,
  input  logic [3:0]     dfi_rddata_valid_1,
  output logic [3:0]     dfi_rddata_en_1,
  output logic [7:0]     dfi_rddata_cs_1,

  // SUBCHANNEL 2
  input  logic           ctl_wr_valid_2,
  output logic           ctl_wr_ready_2,
  input  logic [255:0]   ctl_wr_data_2,
  input  logic [7:0]     ctl_wr_tag_2,
  input  logic           ctl_wr_rank_2,
  input  logic [1:0]     ctl_wr_phase_2,
  output logic           ctl_wr_credit_2,

  output logic           ctl_rd_valid_2,
  input  logic           ctl_rd_ready_2,
  output logic           ctl_rd_last_2,
  output logic [255:0]   ctl_rd_data_2,
  output logic [5:0]     ctl_rd_err_2,
  input  logic [3:0]     ctl_rd_en_2,
  input  logic [7:0]     ctl_rd_cs_2,

  output logic [319:0]   dfi_wrdata_2,
  output logic [3:0]     dfi_wrdata_en_2,
  output logic [7:0]     dfi_wrdata_cs_2,
  input  logic [319:0]   dfi_rddata_2,
  input  logic [3:0]     dfi_rddata_valid_2,
  output logic [3:0]     dfi_rddata_en_2,
  output logic [7:0]     dfi_rddata_cs_2,

  // SUBCHANNEL 3
  input  logic           ctl_wr_valid_3,
  output logic           ctl_wr_ready_3,
  input  logic [255:0]   ctl_wr_data_3,
  input  logic [7:0]     ctl_wr_tag_3,
  input  logic           ctl_wr_rank_3,
  input  logic [1:0]     ctl_wr_phase_3,
  output logic           ctl_wr_credit_3,

  output logic           ctl_rd_valid_3,
  input  logic           ctl_rd_ready_3,
  output logic           ctl_rd_last_3,
  output logic [255:0]   ctl_rd_data_3,
  output logic [5:0]     ctl_rd_err_3,
  input  logic [3:0]     ctl_rd_en_3,
  input  logic [7:0]     ctl_rd_cs_3,

  output logic [319:0]   dfi_wrdata_3,
  output logic [3:0]     dfi_wrdata_en_3,
  output logic [7:0]     dfi_wrdata_cs_3,
  input  logic [319:0]   dfi_rddata_3,
  input  logic [3:0]     dfi_rddata_valid_3,
  output logic [3:0]     dfi_rddata_en_3,
  output logic [7:0]     dfi_rddata_cs_3,

  // CHANNEL 0 REPLAY
  output logic           ctl_rp_req_0,
  input  logic           ctl_rp_ack_0,
  output logic           ctl_rp_valid_0,
  input  logic           ctl_rp_ready_0,
  output logic [7:0]     ctl_rp_tag_0,
  output logic           ctl_rp_rank_0,
  output logic           ctl_rp_subch_0,
  input  logic [1:0]     ctl_rp_phase_0,

  // CHANNEL 1 REPLAY
  output logic           ctl_rp_req_1,
  input  logic           ctl_rp_ack_1,
  output logic           ctl_rp_valid_1,
  input  logic           ctl_rp_ready_1,
  output logic [7:0]     ctl_rp_tag_1,
  output logic           ctl_rp_rank_1,
  output logic           ctl_rp_subch_1,
  input  logic [1:0]     ctl_rp_phase_1,

  // ALERT
  input  logic [1:0]     alert_n
);

  // CORE RESET PIPELINES
  // Every core register leaves reset after four stages. The registers, shadows
  // and counters at the west end use the stages below. Each subchannel and
  // each replay sequencer has its own copy of all four, placed next to the
  // ports that it holds, so that no hold net crosses the die. The copies are
  // equal registers, which the register policy of synthesis keeps.
  logic core_stage1;
  logic core_stage2;
  logic core_stage3;
  logic core_stage4;
  logic core_rst;

  always_ff @(posedge clk) begin
    core_stage1 <= rst_n;
    core_stage2 <= core_stage1;
    core_stage3 <= core_stage2;
    core_stage4 <= core_stage3;
  end

  assign core_rst = ~core_stage4;

  // SUBCHANNEL RESET STAGES
  // Stage 2 is the partition's rst_n, which adds stages 3 and 4 of its own.
  logic [SUBCHANNELS-1:0] subch_stage1;
  logic [SUBCHANNELS-1:0] subch_stage2;
  logic [SUBCHANNELS-1:0] subch_stage3;
  logic [SUBCHANNELS-1:0] subch_stage4;
  logic [SUBCHANNELS-1:0] subch_hold;

  always_ff @(posedge clk) begin
    subch_stage1 <= {SUBCHANNELS{rst_n}};
    subch_stage2 <= subch_stage1;
    subch_stage3 <= subch_stage2;
    subch_stage4 <= subch_stage3;
  end

  assign subch_hold = ~(subch_stage1 & subch_stage2 & subch_stage3 & subch_stage4);

  // REPLAY RESET STAGES
  // The replay link leaves from registers, which load the hold one cycle
  // ahead, from the reset pin and the first three stages.
  logic [CHANNELS-1:0] replay_stage1;
  logic [CHANNELS-1:0] replay_stage2;
  logic [CHANNELS-1:0] replay_stage3;
  logic [CHANNELS-1:0] replay_stage4;
  logic [CHANNELS-1:0] replay_rst;
  logic [CHANNELS-1:0] replay_hold;
  logic [CHANNELS-1:0] replay_hold_next;

  always_ff @(posedge clk) begin
    replay_stage1 <= {CHANNELS{rst_n}};
    replay_stage2 <= replay_stage1;
    replay_stage3 <= replay_stage2;
    replay_stage4 <= replay_stage3;
  end

  assign replay_rst       = ~replay_stage4;
  assign replay_hold      = ~(replay_stage1 & replay_stage2 & replay_stage3 & replay_stage4);
  assign replay_hold_next = ~({CHANNELS{rst_n}} & replay_stage1 & replay_stage2 & replay_stage3);

  // AXI RESET PIPELINE
  logic axi_stage1;
  logic axi_stage2;
  logic axi_rst;
  logic axi_hold;

  always_ff @(posedge axi_clk) begin
    axi_stage1 <= s_axi_aresetn;
    axi_stage2 <= axi_stage1;
  end

  assign axi_rst = ~axi_stage2;
  assign axi_hold = ~(axi_stage1 & axi_stage2);

  // PARTITION SIGNALS
  logic [SUBCHANNELS-1:0]                      wr_ready;
  logic [SUBCHANNELS-1:0]                      rd_valid;
  logic [SUBCHANNELS-1:0][3:0]                 wrdata_en;
  logic [SUBCHANNELS-1:0][3:0]                 rddata_en;
  logic [SUBCHANNELS-1:0]                      line_valid;
  logic [SUBCHANNELS-1:0][5:0]                 line_slot;
  logic [SUBCHANNELS-1:0][7:0]                 line_tag;
  logic [SUBCHANNELS-1:0]                      line_rank;
  logic [SUBCHANNELS-1:0]                      subch_idle;
  logic [SUBCHANNELS-1:0]                      corr_valid;
  logic [SUBCHANNELS-1:0][3:0]                 corr_device;
  logic [SUBCHANNELS-1:0]                      uncorr;
  logic [SUBCHANNELS-1:0]                      overrun;
  logic [SUBCHANNELS-1:0]                      proto_err;
  logic [SUBCHANNELS-1:0]                      rp_read;
  logic [SUBCHANNELS-1:0]                      rp_launch;
  logic [SUBCHANNELS-1:0]                      credit;
  logic [2:0][7:0]                             scan_link;  // chains between partitions

  // SEQUENCER SIGNALS
  logic [CHANNELS-1:0][5:0]                    rp_slot;
  logic [CHANNELS-1:0][1:0]                    rp_phase;
  logic [CHANNELS-1:0]                         rp_rank;
  logic [SUBCHANNELS-1:0]                      rp_hold_next;
  logic [SUBCHANNELS-1:0]                      rp_ack_open;
  logic [CHANNELS-1:0]                         rp_req;
  logic [CHANNELS-1:0]                         rp_valid;
  logic [CHANNELS-1:0]                         alert_event;
  logic [CHANNELS-1:0]                         walk_event;
  logic [CHANNELS-1:0]                         fatal;
  logic [CHANNELS-1:0]                         walk_active;
  logic [CHANNELS-1:0]                         retry_idle;

  // CONFIGURATION
  logic                                        reg_ecc_en;
  logic                                        reg_crc_en;
  logic [5:0]                                  reg_alert_window;
  logic [3:0]                                  reg_alert_filter;
  logic [3:0]                                  reg_retry_limit;
  logic [4:0]                                  reg_replay_latency;
  logic [SUBCHANNELS-1:0][SKEW_BITS-1:0]       reg_skew0;
  logic [SUBCHANNELS-1:0][SKEW_BITS-1:0]       reg_skew1;
  logic                                        cfg_ecc_en;
  logic                                        cfg_crc_en;
  logic [5:0]                                  cfg_window;
  logic [3:0]                                  cfg_filter;
  logic [3:0]                                  cfg_retry_limit;
  logic [4:0]                                  cfg_replay_latency;
  logic [SUBCHANNELS-1:0][SKEW_BITS-1:0]       cfg_skew0;
  logic [SUBCHANNELS-1:0][SKEW_BITS-1:0]       cfg_skew1;
  logic                                        commit_req;
  logic                                        commit_ack;
  logic                                        clear_req;
  logic                                        clear_ack;
  logic                                        path_idle;

  logic [COUNTERS-1:0][COUNT_WIDTH-1:0]        counts;
  logic [STATUS_WIDTH-1:0]                     status;

  // PARTITIONS
  mdp_subch u_subch0 (
    .clk              (clk),
    .rst_n            (subch_stage2[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_link[0]),

    .ctl_wr_valid     (ctl_wr_valid_0),
    .ctl_wr_ready     (wr_ready[0]),
    .ctl_wr_data      (ctl_wr_data_0),
    .ctl_wr_tag       (ctl_wr_tag_0),
    .ctl_wr_rank      (ctl_wr_rank_0),
    .ctl_wr_phase     (ctl_wr_phase_0),

    .ctl_rd_valid     (rd_valid[0]),
    .ctl_rd_ready     (ctl_rd_ready_0),
    .ctl_rd_last      (ctl_rd_last_0),
    .ctl_rd_data      (ctl_rd_data_0),
    .ctl_rd_err       (ctl_rd_err_0),
    .ctl_rd_en        (ctl_rd_en_0),
    .ctl_rd_cs        (ctl_rd_cs_0),

    .dfi_wrdata       (dfi_wrdata_0),
    .dfi_wrdata_en    (wrdata_en[0]),
    .dfi_wrdata_cs    (dfi_wrdata_cs_0),
    .dfi_rddata       (dfi_rddata_0),
    .dfi_rddata_valid (dfi_rddata_valid_0),
    .dfi_rddata_en    (rddata_en[0]),
    .dfi_rddata_cs    (dfi_rddata_cs_0),

    .rp_read          (rp_read[0]),
    .rp_slot          (rp_slot[0]),
    .rp_launch        (rp_launch[0]),
    .rp_phase         (rp_phase[0]),
    .rp_rank          (rp_rank[0]),
    .rp_hold_next     (rp_hold_next[0]),
    .rp_ack_open      (rp_ack_open[0]),
    .ctl_rp_ack       (ctl_rp_ack_0),

    .cfg_ecc_en       (cfg_ecc_en),
    .cfg_crc_en       (cfg_crc_en),
    .cfg_skew0        (3'(cfg_skew0[0])),
    .cfg_skew1        (3'(cfg_skew1[0])),

    .sts_line_valid   (line_valid[0]),
    .sts_line_slot    (line_slot[0]),
    .sts_line_tag     (line_tag[0]),
    .sts_line_rank    (line_rank[0]),
    .sts_idle         (subch_idle[0]),
    .sts_corr_valid   (corr_valid[0]),
    .sts_corr_device  (corr_device[0]),
    .sts_uncorr       (uncorr[0]),
    .sts_overrun      (overrun[0]),
    .sts_proto_err    (proto_err[0])
  );

  mdp_subch u_subch1 (
    .clk              (clk),
    .rst_n            (subch_stage2[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[0]),
    .scan_out         (scan_link[1]),

    .ctl_wr_valid     (ctl_wr_valid_1),
    .ctl_wr_ready     (wr_ready[1]),
    .ctl_wr_data      (ctl_wr_data_1),
    .ctl_wr_tag       (ctl_wr_tag_1),
    .ctl_wr_rank      (ctl_wr_rank_1),
    .ctl_wr_phase     (ctl_wr_phase_1),

    .ctl_rd_valid     (rd_valid[1]),
    .ctl_rd_ready     (ctl_rd_ready_1),
    .ctl_rd_last      (ctl_rd_last_1),
    .ctl_rd_data      (ctl_rd_data_1),
    .ctl_rd_err       (ctl_rd_err_1),
    .ctl_rd_en        (ctl_rd_en_1),
    .ctl_rd_cs        (ctl_rd_cs_1),

    .dfi_wrdata       (dfi_wrdata_1),
    .dfi_wrdata_en    (wrdata_en[1]),
    .dfi_wrdata_cs    (dfi_wrdata_cs_1),
    .dfi_rddata       (dfi_rddata_1),
    .dfi_rddata_valid (dfi_rddata_valid_1),
    .dfi_rddata_en    (rddata_en[1]),
    .dfi_rddata_cs    (dfi_rddata_cs_1),

    .rp_read          (rp_read[1]),
    .rp_slot          (rp_slot[0]),
    .rp_launch        (rp_launch[1]),
    .rp_phase         (rp_phase[0]),
    .rp_rank          (rp_rank[0]),
    .rp_hold_next     (rp_hold_next[1]),
    .rp_ack_open      (rp_ack_open[1]),
    .ctl_rp_ack       (ctl_rp_ack_0),

    .cfg_ecc_en       (cfg_ecc_en),
    .cfg_crc_en       (cfg_crc_en),
    .cfg_skew0        (3'(cfg_skew0[1])),
    .cfg_skew1        (3'(cfg_skew1[1])),

    .sts_line_valid   (line_valid[1]),
    .sts_line_slot    (line_slot[1]),
    .sts_line_tag     (line_tag[1]),
    .sts_line_rank    (line_rank[1]),
    .sts_idle         (subch_idle[1]),
    .sts_corr_valid   (corr_valid[1]),
    .sts_corr_device  (corr_device[1]),
    .sts_uncorr       (uncorr[1]),
    .sts_overrun      (overrun[1]),
    .sts_proto_err    (proto_err[1])
  );

  mdp_subch u_subch2 (
    .clk              (clk),
    .rst_n            (subch_stage2[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[1]),
    .scan_out         (scan_link[2]),

    .ctl_wr_valid     (ctl_wr_valid_2),
    .ctl_wr_ready     (wr_ready[2]),
    .ctl_wr_data      (ctl_wr_data_2),
    .ctl_wr_tag       (ctl_wr_tag_2),
    .ctl_wr_rank      (ctl_wr_rank_2),
    .ctl_wr_phase     (ctl_wr_phase_2),

    .ctl_rd_valid     (rd_valid[2]),
    .ctl_rd_ready     (ctl_rd_ready_2),
    .ctl_rd_last      (ctl_rd_last_2),
    .ctl_rd_data      (ctl_rd_data_2),
    .ctl_rd_err       (ctl_rd_err_2),
    .ctl_rd_en        (ctl_rd_en_2),
    .ctl_rd_cs        (ctl_rd_cs_2),

    .dfi_wrdata       (dfi_wrdata_2),
    .dfi_wrdata_en    (wrdata_en[2]),
    .dfi_wrdata_cs    (dfi_wrdata_cs_2),
    .dfi_rddata       (dfi_rddata_2),
    .dfi_rddata_valid (dfi_rddata_valid_2),
    .dfi_rddata_en    (rddata_en[2]),
    .dfi_rddata_cs    (dfi_rddata_cs_2),

    .rp_read          (rp_read[2]),
    .rp_slot          (rp_slot[1]),
    .rp_launch        (rp_launch[2]),
    .rp_phase         (rp_phase[1]),
    .rp_rank          (rp_rank[1]),
    .rp_hold_next     (rp_hold_next[2]),
    .rp_ack_open      (rp_ack_open[2]),
    .ctl_rp_ack       (ctl_rp_ack_1),

    .cfg_ecc_en       (cfg_ecc_en),
    .cfg_crc_en       (cfg_crc_en),
    .cfg_skew0        (3'(cfg_skew0[2])),
    .cfg_skew1        (3'(cfg_skew1[2])),

    .sts_line_valid   (line_valid[2]),
    .sts_line_slot    (line_slot[2]),
    .sts_line_tag     (line_tag[2]),
    .sts_line_rank    (line_rank[2]),
    .sts_idle         (subch_idle[2]),
    .sts_corr_valid   (corr_valid[2]),
    .sts_corr_device  (corr_device[2]),
    .sts_uncorr       (uncorr[2]),
    .sts_overrun      (overrun[2]),
    .sts_proto_err    (proto_err[2])
  );

  mdp_subch u_subch3 (
    .clk              (clk),
    .rst_n            (subch_stage2[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_link[2]),
    .scan_out         (scan_out),

    .ctl_wr_valid     (ctl_wr_valid_3),
    .ctl_wr_ready     (wr_ready[3]),
    .ctl_wr_data      (ctl_wr_data_3),
    .ctl_wr_tag       (ctl_wr_tag_3),
    .ctl_wr_rank      (ctl_wr_rank_3),
    .ctl_wr_phase     (ctl_wr_phase_3),

    .ctl_rd_valid     (rd_valid[3]),
    .ctl_rd_ready     (ctl_rd_ready_3),
    .ctl_rd_last      (ctl_rd_last_3),
    .ctl_rd_data      (ctl_rd_data_3),
    .ctl_rd_err       (ctl_rd_err_3),
    .ctl_rd_en        (ctl_rd_en_3),
    .ctl_rd_cs        (ctl_rd_cs_3),

    .dfi_wrdata       (dfi_wrdata_3),
    .dfi_wrdata_en    (wrdata_en[3]),
    .dfi_wrdata_cs    (dfi_wrdata_cs_3),
    .dfi_rddata       (dfi_rddata_3),
    .dfi_rddata_valid (dfi_rddata_valid_3),
    .dfi_rddata_en    (rddata_en[3]),
    .dfi_rddata_cs    (dfi_rddata_cs_3),

    .rp_read          (rp_read[3]),
    .rp_slot          (rp_slot[1]),
    .rp_launch        (rp_launch[3]),
    .rp_phase         (rp_phase[1]),
    .rp_rank          (rp_rank[1]),
    .rp_hold_next     (rp_hold_next[3]),
    .rp_ack_open      (rp_ack_open[3]),
    .ctl_rp_ack       (ctl_rp_ack_1),

    .cfg_ecc_en       (cfg_ecc_en),
    .cfg_crc_en       (cfg_crc_en),
    .cfg_skew0        (3'(cfg_skew0[3])),
    .cfg_skew1        (3'(cfg_skew1[3])),

    .sts_line_valid   (line_valid[3]),
    .sts_line_slot    (line_slot[3]),
    .sts_line_tag     (line_tag[3]),
    .sts_line_rank    (line_rank[3]),
    .sts_idle         (subch_idle[3]),
    .sts_corr_valid   (corr_valid[3]),
    .sts_corr_device  (corr_device[3]),
    .sts_uncorr       (uncorr[3]),
    .sts_overrun      (overrun[3]),
    .sts_proto_err    (proto_err[3])
  );

  // REPLAY SEQUENCERS
  mdp_channel_retry u_retry0 (
    .clk                (clk),
    .rst                (replay_rst[0]),
    .port_hold_next     (replay_hold_next[0]),
    .scan_en            (scan_en),

    .alert_n            (alert_n[0]),

    .line0_valid        (line_valid[0]),
    .line0_slot         (line_slot[0]),
    .line0_tag          (line_tag[0]),
    .line0_rank         (line_rank[0]),
    .line1_valid        (line_valid[1]),
    .line1_slot         (line_slot[1]),
    .line1_tag          (line_tag[1]),
    .line1_rank         (line_rank[1]),

    .ctl_rp_req         (rp_req[0]),
    .ctl_rp_ack         (ctl_rp_ack_0),
    .ctl_rp_valid       (rp_valid[0]),
    .ctl_rp_ready       (ctl_rp_ready_0),
    .ctl_rp_tag         (ctl_rp_tag_0),
    .ctl_rp_rank        (ctl_rp_rank_0),
    .ctl_rp_subch       (ctl_rp_subch_0),
    .ctl_rp_phase       (ctl_rp_phase_0),

    .rp_read            (rp_read[1:0]),
    .rp_slot            (rp_slot[0]),
    .rp_launch          (rp_launch[1:0]),
    .rp_phase           (rp_phase[0]),
    .rp_rank            (rp_rank[0]),
    .rp_hold_next       (rp_hold_next[1:0]),
    .rp_ack_open        (rp_ack_open[1:0]),
    .credit             (credit[1:0]),

    .cfg_window         (cfg_window),
    .cfg_filter         (cfg_filter),
    .cfg_retry_limit    (cfg_retry_limit),
    .cfg_replay_latency (cfg_replay_latency),

    .alert_event        (alert_event[0]),
    .walk_event         (walk_event[0]),
    .fatal              (fatal[0]),
    .walk_active        (walk_active[0]),
    .idle               (retry_idle[0])
  );

  mdp_channel_retry u_retry1 (
    .clk                (clk),
    .rst                (replay_rst[1]),
    .port_hold_next     (replay_hold_next[1]),
    .scan_en            (scan_en),

    .alert_n            (alert_n[1]),

    .line0_valid        (line_valid[2]),
    .line0_slot         (line_slot[2]),
    .line0_tag          (line_tag[2]),
    .line0_rank         (line_rank[2]),
    .line1_valid        (line_valid[3]),
    .line1_slot         (line_slot[3]),
    .line1_tag          (line_tag[3]),
    .line1_rank         (line_rank[3]),

    .ctl_rp_req         (rp_req[1]),
    .ctl_rp_ack         (ctl_rp_ack_1),
    .ctl_rp_valid       (rp_valid[1]),
    .ctl_rp_ready       (ctl_rp_ready_1),
    .ctl_rp_tag         (ctl_rp_tag_1),
    .ctl_rp_rank        (ctl_rp_rank_1),
    .ctl_rp_subch       (ctl_rp_subch_1),
    .ctl_rp_phase       (ctl_rp_phase_1),

    .rp_read            (rp_read[3:2]),
    .rp_slot            (rp_slot[1]),
    .rp_launch          (rp_launch[3:2]),
    .rp_phase           (rp_phase[1]),
    .rp_rank            (rp_rank[1]),
    .rp_hold_next       (rp_hold_next[3:2]),
    .rp_ack_open        (rp_ack_open[3:2]),
    .credit             (credit[3:2]),

    .cfg_window         (cfg_window),
    .cfg_filter         (cfg_filter),
    .cfg_retry_limit    (cfg_retry_limit),
    .cfg_replay_latency (cfg_replay_latency),

    .alert_event        (alert_event[1]),
    .walk_event         (walk_event[1]),
    .fatal              (fatal[1]),
    .walk_active        (walk_active[1]),
    .idle               (retry_idle[1])
  );

  // REGISTERS
  mdp_axi_regs u_axi_regs (
    .axi_clk            (axi_clk),
    .rst                (axi_rst),
    .port_hold          (axi_hold),

    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),

    .reg_ecc_en         (reg_ecc_en),
    .reg_crc_en         (reg_crc_en),
    .reg_alert_window   (reg_alert_window),
    .reg_alert_filter   (reg_alert_filter),
    .reg_retry_limit    (reg_retry_limit),
    .reg_replay_latency (reg_replay_latency),
    .reg_skew0          (reg_skew0),
    .reg_skew1          (reg_skew1),

    .commit_req         (commit_req),
    .commit_ack         (commit_ack),
    .clear_req          (clear_req),
    .clear_ack          (clear_ack),

    .counts             (counts),
    .status             (status)
  );

  // SHADOWS
  // A commit lands only while no line is in flight anywhere in the block.
  assign path_idle = &subch_idle & &retry_idle & ~|walk_active;

  mdp_shadow_regs u_shadow_regs (
    .clk                (clk),
    .rst                (core_rst),
    .path_idle          (path_idle),

    .commit_req         (commit_req),
    .commit_ack         (commit_ack),

    .reg_ecc_en         (reg_ecc_en),
    .reg_crc_en         (reg_crc_en),
    .reg_alert_window   (reg_alert_window),
    .reg_alert_filter   (reg_alert_filter),
    .reg_retry_limit    (reg_retry_limit),
    .reg_replay_latency (reg_replay_latency),
    .reg_skew0          (reg_skew0),
    .reg_skew1          (reg_skew1),

    .cfg_ecc_en         (cfg_ecc_en),
    .cfg_crc_en         (cfg_crc_en),
    .cfg_window         (cfg_window),
    .cfg_filter         (cfg_filter),
    .cfg_retry_limit    (cfg_retry_limit),
    .cfg_replay_latency (cfg_replay_latency),
    .cfg_skew0          (cfg_skew0),
    .cfg_skew1          (cfg_skew1)
  );

  // COUNTERS AND STATUS
  mdp_counters u_counters (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),

    .clear_req        (clear_req),
    .clear_ack        (clear_ack),

    .corr_valid       (corr_valid),
    .corr_device      (corr_device),
    .uncorr           (uncorr),
    .overrun          (overrun),
    .proto_err        (proto_err),
    .alert_event      (alert_event),
    .walk_event       (walk_event),
    .fatal            (fatal),
    .walk_active      (walk_active),

    .counts           (counts),
    .status           (status)
  );

  // PORT HOLD
  // Stage 1 is seen only here, so the top holds every core-domain ready and
  // valid from the first edge that samples the reset. The credits come from
  // the sequencers and take the hold of their replay stages.
  assign ctl_wr_ready_0 = wr_ready[0] & ~subch_hold[0];
  assign ctl_wr_credit_0 = credit[0] & ~replay_hold[0];
  assign ctl_rd_valid_0 = rd_valid[0] & ~subch_hold[0];
  assign dfi_wrdata_en_0 = wrdata_en[0] & ~{4{subch_hold[0]}};
  assign dfi_rddata_en_0 = rddata_en[0] & ~{4{subch_hold[0]}};

  assign ctl_wr_ready_1 = wr_ready[1] & ~subch_hold[1];
  assign ctl_wr_credit_1 = credit[1] & ~replay_hold[0];
  assign ctl_rd_valid_1 = rd_valid[1] & ~subch_hold[1];
  assign dfi_wrdata_en_1 = wrdata_en[1] & ~{4{subch_hold[1]}};
  assign dfi_rddata_en_1 = rddata_en[1] & ~{4{subch_hold[1]}};

  assign ctl_wr_ready_2 = wr_ready[2] & ~subch_hold[2];
  assign ctl_wr_credit_2 = credit[2] & ~replay_hold[1];
  assign ctl_rd_valid_2 = rd_valid[2] & ~subch_hold[2];
  assign dfi_wrdata_en_2 = wrdata_en[2] & ~{4{subch_hold[2]}};
  assign dfi_rddata_en_2 = rddata_en[2] & ~{4{subch_hold[2]}};

  assign ctl_wr_ready_3 = wr_ready[3] & ~subch_hold[3];
  assign ctl_wr_credit_3 = credit[3] & ~replay_hold[1];
  assign ctl_rd_valid_3 = rd_valid[3] & ~subch_hold[3];
  assign dfi_wrdata_en_3 = wrdata_en[3] & ~{4{subch_hold[3]}};
  assign dfi_rddata_en_3 = rddata_en[3] & ~{4{subch_hold[3]}};

  // The replay link holds itself, from registers.
  assign ctl_rp_req_0 = rp_req[0];
  assign ctl_rp_valid_0 = rp_valid[0];

  assign ctl_rp_req_1 = rp_req[1];
  assign ctl_rp_valid_1 = rp_valid[1];

endmodule
