// Read enables to the DFI and the rank of every read burst in flight.
module mdp_rd_rank_tracker (
  input  logic       clk,
  input  logic       rst,
  input  logic       port_hold,
  input  logic [3:0] ctl_rd_en,
  input  logic [7:0] ctl_rd_cs,
  output logic [3:0] dfi_rddata_en,
  output logic [7:0] dfi_rddata_cs,
  input  logic       pop,
  output logic       rank,
  output logic       empty
);

  localparam int ENTRIES = 32;
  localparam int POINTER_WIDTH = $clog2(ENTRIES);

  // ENABLE FORWARDING
  logic [3:0] enable_q;
  logic [7:0] select_q;

  // The hold clears the enable register rather than masking the port, to
  // keep the reset pin off the DFI output path. The top masks the cycle in
  // between.
  always_ff @(posedge clk) begin
    if (rst || port_hold) begin
      enable_q <= '0;
    end else begin
      enable_q <= ctl_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_q <= '1;
    end else begin
      select_q <= ctl_rd_cs;
    end
  end

  assign dfi_rddata_en = enable_q;
  assign dfi_rddata_cs = select_q;

  // BURST START
  // Enabled phases are counted modulo 8 because a burst may follow the
  // previous one without a gap. An idle phase restarts the count.
  logic [2:0] phase_count;
  logic [2:0] position [4];
  logic       start;
  logic       start_rank;

  always_comb begin
    position[0] = phase_count;
    for (int p = 1; p < 4; p++) begin
      position[p] = dfi_rddata_en[p-1] ? position[p-1] + 3'd1 : 3'd0;
    end
  end

  always_comb begin
    start = 1'b0;
    start_rank = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (dfi_rddata_en[p] && position[p] == 3'd0) begin
        start = 1'b1;
        start_rank = ~dfi_rddata_cs[2*p+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_count <= '0;
    end else begin
      phase_count <= dfi_rddata_en[3] ? position[3] + 3'd1 : 3'd0;
    end
  end

  // RANK QUEUE
  logic [ENTRIES-1:0]     rank_store;
  logic [POINTER_WIDTH:0] write_pointer;
  logic [POINTER_WIDTH:0] read_pointer;
  logic                   full;
  logic                   push;

  assign empty = write_pointer == read_pointer;
  assign full = write_pointer == {~read_pointer[POINTER_WIDTH], read_pointer[POINTER_WIDTH-1:0]};
  assign push = start && !full;
  assign rank = rank_store[read_pointer[POINTER_WIDTH-1:0]];

  always_ff @(posedge clk) begin
    if (push) begin
      rank_store[write_pointer[POINTER_WIDTH-1:0]] <= start_rank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop && !empty) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

endmodule
