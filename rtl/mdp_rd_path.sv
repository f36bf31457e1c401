// Read path of one subchannel, from DFI read data to the controller link.
module mdp_rd_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_hold,
  input  logic         scan_en,

  // CONTROLLER READ LINK
  output logic         ctl_rd_valid,
  input  logic         ctl_rd_ready,
  output logic         ctl_rd_last,
  output logic [255:0] ctl_rd_data,
  output logic [5:0]   ctl_rd_err,
  input  logic [3:0]   ctl_rd_en,
  input  logic [7:0]   ctl_rd_cs,

  // DFI READ
  input  logic [319:0] dfi_rddata,
  input  logic [3:0]   dfi_rddata_valid,
  output logic [3:0]   dfi_rddata_en,
  output logic [7:0]   dfi_rddata_cs,

  // CONFIGURATION
  input  logic         cfg_ecc_en,
  input  logic [2:0]   cfg_skew0,
  input  logic [2:0]   cfg_skew1,

  // EVENTS
  output logic         corr_valid,
  output logic [3:0]   corr_device,
  output logic         uncorr,
  output logic         overrun,
  output logic         proto_err,
  output logic         idle
);

  // RANK TRACKER
  logic rank;
  logic rank_empty;
  logic rank_pop;

  mdp_rd_rank_tracker u_rank_tracker (
    .clk           (clk),
    .rst           (rst),
    .port_hold     (port_hold),
    .ctl_rd_en     (ctl_rd_en),
    .ctl_rd_cs     (ctl_rd_cs),
    .dfi_rddata_en (dfi_rddata_en),
    .dfi_rddata_cs (dfi_rddata_cs),
    .pop           (rank_pop),
    .rank          (rank),
    .empty         (rank_empty)
  );

  // CAPTURE AND REALIGNMENT
  logic         burst_start;
  logic [2:0]   burst_skew;
  logic         no_rank;
  logic [319:0] aligned_data;
  logic         capture_busy;

  mdp_rd_capture u_capture (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .cfg_skew0        (cfg_skew0),
    .cfg_skew1        (cfg_skew1),
    .rank             (rank),
    .rank_empty       (rank_empty),
    .rank_pop         (rank_pop),
    .burst_start      (burst_start),
    .burst_skew       (burst_skew),
    .no_rank          (no_rank),
    .aligned_data     (aligned_data),
    .busy             (capture_busy)
  );

  // ALIGNMENT FIFO
  logic         collision;
  logic         fifo_valid;
  logic         fifo_first;
  logic [319:0] fifo_data;
  logic         fifo_busy;

  mdp_rd_align_fifo u_align_fifo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .burst_start (burst_start),
    .burst_skew  (burst_skew),
    .write_data  (aligned_data),
    .collision   (collision),
    .read_valid  (fifo_valid),
    .read_first  (fifo_first),
    .read_data   (fifo_data),
    .busy        (fifo_busy)
  );

  // ECC
  logic         half_valid;
  logic         half_second;
  logic [255:0] half_data;
  logic [63:0]  half_fix;
  logic [9:0]   half_blame;
  logic         half_uncorrectable;
  logic         ecc_busy;

  mdp_rd_ecc u_ecc (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .cfg_ecc_en         (cfg_ecc_en),
    .in_valid           (fifo_valid),
    .in_first           (fifo_first),
    .in_data            (fifo_data),
    .half_valid         (half_valid),
    .half_second        (half_second),
    .half_data          (half_data),
    .half_fix           (half_fix),
    .half_blame         (half_blame),
    .half_uncorrectable (half_uncorrectable),
    .busy               (ecc_busy)
  );

  // RETURN GEARBOX
  logic return_busy;

  mdp_rd_return u_return (
    .clk                (clk),
    .rst                (rst),
    .port_hold          (port_hold),
    .scan_en            (scan_en),
    .half_valid         (half_valid),
    .half_second        (half_second),
    .half_data          (half_data),
    .half_fix           (half_fix),
    .half_blame         (half_blame),
    .half_uncorrectable (half_uncorrectable),
    .ctl_rd_valid       (ctl_rd_valid),
    .ctl_rd_ready       (ctl_rd_ready),
    .ctl_rd_last        (ctl_rd_last),
    .ctl_rd_data        (ctl_rd_data),
    .ctl_rd_err         (ctl_rd_err),
    .corr_valid         (corr_valid),
    .corr_device        (corr_device),
    .uncorr             (uncorr),
    .overrun            (overrun),
    .busy               (return_busy)
  );

  // PROTOCOL ERROR AND IDLE
  always_ff @(posedge clk) begin
    if (rst) begin
      proto_err <= 1'b0;
    end else begin
      proto_err <= no_rank || collision;
    end
  end

  assign idle = !(capture_busy || fifo_busy || ecc_busy || return_busy);

endmodule
