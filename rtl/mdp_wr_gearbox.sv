// Write gearbox: CRC and placement of each burst on the DFI phases from its start phase.
module mdp_wr_gearbox
  import mdp_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_hold,
  input  logic         scan_en,
  input  logic         cfg_crc_en,

  // ENCODED HALF LINE
  input  logic         half_valid,
  input  logic         half_second,
  input  logic [1:0]   half_phase,
  input  logic         half_rank,
  input  logic [319:0] half_phases,

  // DFI WRITE
  output logic [319:0] dfi_wrdata,
  output logic [3:0]   dfi_wrdata_en,
  output logic [7:0]   dfi_wrdata_cs,

  output logic         burst_overlap,
  output logic         busy
);

  // HALF LINE REGISTER
  logic         stage_valid;
  logic         stage_second;
  logic [1:0]   stage_phase;
  logic         stage_rank;
  logic [319:0] stage_data;
  logic         stage_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_valid  <= half_valid;
      stage_second <= half_second;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (half_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_phase <= half_phase;
    stage_rank  <= half_rank;
    stage_data  <= half_phases;
  end

  // CRC
  // crc_first holds the partial sum of a first half (see mdp_crc8) during the
  // cycle of its second half and is zero otherwise, so the second half carries
  // it on to the final value with no select in front of the XOR trees. The two
  // halves of a line are always in consecutive cycles.
  logic [79:0] crc_first;
  logic [79:0] crc_next;
  logic [79:0] crc_phase;
  logic        crc_clk;

  for (genvar d = 0; d < DEVICES; d++) begin : g_device
    logic [31:0] message;

    for (genvar q = 0; q < PHASES; q++) begin : g_phase
      assign message[8*q +: 4]   = stage_data[PHASE_BITS*q + 4*d +: 4];
      assign message[8*q+4 +: 4] = stage_data[PHASE_BITS*q + 40 + 4*d +: 4];
    end

    mdp_crc8 u_crc8 (
      .crc_in  (crc_first[8*d +: 8]),
      .message (message),
      .crc_out (crc_next[8*d +: 8])
    );

    assign crc_phase[4*d +: 4]      = crc_next[8*d +: 4];
    assign crc_phase[40 + 4*d +: 4] = crc_next[8*d+4 +: 4];
  end

  clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (stage_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc_first <= crc_next & {80{stage_valid && !stage_second}};
  end

  // PLACEMENT
  // Piece i of the insert (four data phases, then the CRC phase) belongs to
  // burst phase 4h+i. From start phase p it lands on phase p+i of the timeline
  // entry three cycles ahead of the output, or on phase p+i-4 of the entry
  // four cycles ahead.
  logic [PHASE_BITS-1:0] piece [5];
  logic [4:0]            piece_valid;
  logic [3:0]            start;
  logic [PHASE_BITS-1:0] near_data [PHASES];
  logic [PHASE_BITS-1:0] far_data [PHASES];
  logic [3:0]            near_en;
  logic [3:0]            far_en;

  for (genvar i = 0; i < PHASES; i++) begin : g_piece
    assign piece[i] = stage_data[PHASE_BITS*i +: PHASE_BITS];
  end
  assign piece[4] = crc_phase;

  assign piece_valid = {stage_valid && stage_second && cfg_crc_en, {4{stage_valid}}};

  for (genvar p = 0; p < PHASES; p++) begin : g_start
    assign start[p] = stage_phase == 2'(p);
  end

  always_comb begin
    for (int q = 0; q < PHASES; q++) begin
      near_data[q] = '0;
      far_data[q]  = '0;
      near_en[q]   = 1'b0;
      far_en[q]    = 1'b0;
      for (int p = 0; p < PHASES; p++) begin
        if (p <= q) begin
          near_data[q] = near_data[q] | (piece[q-p] & {PHASE_BITS{start[p] && piece_valid[q-p]}});
          near_en[q]   = near_en[q] | (start[p] && piece_valid[q-p]);
        end
        if (p >= q) begin
          far_data[q] = far_data[q] | (piece[q+4-p] & {PHASE_BITS{start[p] && piece_valid[q+4-p]}});
          far_en[q]   = far_en[q] | (start[p] && piece_valid[q+4-p]);
        end
      end
    end
  end

  // TIMELINE
  // Entry k goes out k cycles from now. Its data is zero wherever its enable
  // is low. A phase that is already taken keeps its contents, and the burst
  // that wanted it is reported as an overlap.
  logic [3:0]   ahead_en [1:4];
  logic [3:0]   ahead_rank [1:4];
  logic [319:0] ahead_data [1:4];
  logic         timeline_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_en[4]   <= '0;
      ahead_en[3]   <= '0;
      ahead_en[2]   <= '0;
      ahead_en[1]   <= '0;
      burst_overlap <= 1'b0;
    end else begin
      ahead_en[4]   <= far_en;
      ahead_en[3]   <= ahead_en[4] | near_en;
      ahead_en[2]   <= ahead_en[3];
      ahead_en[1]   <= ahead_en[2];
      burst_overlap <= |(ahead_en[4] & near_en);
    end
  end

  clock_gate u_timeline_gate (
    .clk         (clk),
    .enable      (stage_valid || |{ahead_en[1], ahead_en[2], ahead_en[3], ahead_en[4]}),
    .test_enable (scan_en),
    .gated_clk   (timeline_clk)
  );

  always_ff @(posedge timeline_clk) begin
    for (int q = 0; q < PHASES; q++) begin
      ahead_data[4][PHASE_BITS*q +: PHASE_BITS] <= far_data[q];
      ahead_rank[4][q] <= stage_rank;
      ahead_data[3][PHASE_BITS*q +: PHASE_BITS] <= ahead_en[4][q] ? ahead_data[4][PHASE_BITS*q +: PHASE_BITS] : near_data[q];
      ahead_rank[3][q] <= ahead_en[4][q] ? ahead_rank[4][q] : stage_rank;
    end
    ahead_data[2] <= ahead_data[3];
    ahead_rank[2] <= ahead_rank[3];
    ahead_data[1] <= ahead_data[2];
    ahead_rank[1] <= ahead_rank[2];
  end

  // DFI REGISTERS
  logic [3:0]   send_en;
  logic [3:0]   output_en;
  logic [319:0] output_data;
  logic [7:0]   output_cs;
  logic         output_clk;

  assign send_en = rst ? 4'h0 : ahead_en[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      output_en <= '0;
    end else begin
      output_en <= ahead_en[1];
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (|ahead_en[1] || |output_en || rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    for (int q = 0; q < PHASES; q++) begin
      output_data[PHASE_BITS*q +: PHASE_BITS] <= ahead_data[1][PHASE_BITS*q +: PHASE_BITS] & {PHASE_BITS{send_en[q]}};
      output_cs[2*q +: 2] <= !send_en[q] ? 2'b11 : ahead_rank[1][q] ? 2'b01 : 2'b10;
    end
  end

  assign dfi_wrdata    = output_data;
  assign dfi_wrdata_en = output_en & ~{4{port_hold}};
  assign dfi_wrdata_cs = output_cs | {8{port_hold}};

  assign busy = stage_valid || |{ahead_en[1], ahead_en[2], ahead_en[3], ahead_en[4], output_en};

endmodule
