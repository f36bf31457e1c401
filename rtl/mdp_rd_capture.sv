// DFI read capture and realignment of each burst to phase 0.
module mdp_rd_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [319:0] dfi_rddata,
  input  logic [3:0]   dfi_rddata_valid,
  input  logic [2:0]   cfg_skew0,
  input  logic [2:0]   cfg_skew1,
  input  logic         rank,
  input  logic         rank_empty,
  output logic         rank_pop,
  output logic         burst_start,     // half 0 on aligned_data
  output logic [2:0]   burst_skew,
  output logic         no_rank,         // with burst_start
  output logic [319:0] aligned_data,
  output logic         busy
);

  // CAPTURE REGISTER
  logic [3:0]   valid_q;
  logic [319:0] data_q;
  logic [319:0] previous_q;
  logic         data_clk;
  logic         previous_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= dfi_rddata_valid;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|dfi_rddata_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= dfi_rddata;
  end

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (|valid_q),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_q <= data_q;
  end

  // BURST START
  // Valid phases are counted modulo 8 because the next burst may begin in
  // the phase after the last one ends. An idle phase restarts the count, to
  // keep a burst cut short by a reset from shifting the framing of later ones.
  logic [2:0] phase_count;
  logic [2:0] position [4];
  logic       start;
  logic [1:0] start_phase;

  always_comb begin
    position[0] = phase_count;
    for (int p = 1; p < 4; p++) begin
      position[p] = valid_q[p-1] ? position[p-1] + 3'd1 : 3'd0;
    end
  end

  always_comb begin
    start = 1'b0;
    start_phase = 2'd0;
    for (int p = 0; p < 4; p++) begin
      if (valid_q[p] && position[p] == 3'd0) begin
        start = 1'b1;
        start_phase = 2'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_count <= '0;
    end else begin
      phase_count <= valid_q[3] ? position[3] + 3'd1 : 3'd0;
    end
  end

  // RANK AND SKEW
  logic       start_q;
  logic       no_rank_q;
  logic [1:0] first_phase_q;
  logic [2:0] skew_q;

  assign rank_pop = start;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
      no_rank_q <= 1'b0;
      first_phase_q <= '0;
      skew_q <= '0;
    end else begin
      start_q <= start;
      no_rank_q <= start && rank_empty;
      if (start) begin
        first_phase_q <= start_phase;
        skew_q <= (rank && !rank_empty) ? cfg_skew1 : cfg_skew0;
      end
    end
  end

  assign burst_start = start_q;
  assign burst_skew = skew_q;
  assign no_rank = no_rank_q;

  // REALIGNMENT
  // Half 0 is aligned in the cycle after the start is seen and half 1 in the
  // cycle after that, both from the previous and the current capture.
  always_comb begin
    case (first_phase_q)
      2'd0: aligned_data = previous_q;
      2'd1: aligned_data = {data_q[79:0], previous_q[319:80]};
      2'd2: aligned_data = {data_q[159:0], previous_q[319:160]};
      default: aligned_data = {data_q[239:0], previous_q[319:240]};
    endcase
  end

  assign busy = (|valid_q) || (phase_count != 3'd0) || start_q;

endmodule
