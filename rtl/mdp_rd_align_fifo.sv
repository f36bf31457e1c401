// Rank alignment FIFO that delays each read burst by the skew of its rank.
module mdp_rd_align_fifo #(
  parameter int DEPTH = mdp_pkg::ALIGN_DEPTH
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         burst_start,
  input  logic [2:0]   burst_skew,
  input  logic [319:0] write_data,
  output logic         collision,
  output logic         read_valid,
  output logic         read_first,
  output logic [319:0] read_data,
  output logic         busy
);

  // SCHEDULE
  // The slots are read in turn, one per cycle, by a one-hot pointer. A half
  // due s+1 cycles after its write goes into the slot that the pointer will
  // reach then, and the due vector marks the cycles, counted from now, that
  // already have a half.
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH:0]   due;
  logic [DEPTH-1:0] due_first;
  logic [DEPTH:0]   due_next;
  logic [DEPTH-1:0] due_first_next;
  logic             second_pending;
  logic             clash;
  logic             accept;
  logic             write;

  always_comb begin
    clash = 1'b0;
    for (int k = 1; k <= DEPTH; k++) begin
      if (k == int'(burst_skew) + 1 || k == int'(burst_skew) + 2) begin
        clash = clash | due[k];
      end
    end
  end

  assign accept = burst_start && !clash;
  assign collision = burst_start && clash;
  assign write = accept || second_pending;

  always_comb begin
    write_select = '0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int s = 0; s < DEPTH; s++) begin
        if (int'(burst_skew) == s) begin
          write_select[i] = read_select[(i + 2 * DEPTH - 1 - s) % DEPTH];
        end
      end
    end
  end

  always_comb begin
    due_next = due >> 1;
    due_first_next = due_first >> 1;
    for (int k = 0; k <= DEPTH; k++) begin
      if (accept && (k == int'(burst_skew) || k == int'(burst_skew) + 1)) begin
        due_next[k] = 1'b1;
      end
    end
    for (int k = 0; k < DEPTH; k++) begin
      if (accept && k == int'(burst_skew)) begin
        due_first_next[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= DEPTH'(1);
      due <= '0;
      due_first <= '0;
      second_pending <= 1'b0;
    end else begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      due <= due_next;
      due_first <= due_first_next;
      second_pending <= accept;
    end
  end

  // SLOTS
  logic [319:0] slot_data [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic         slot_clk;
    logic [319:0] data_q;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (write && write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= write_data;
    end

    assign slot_data[i] = data_q;
  end

  assign read_valid = due[0];
  assign read_first = due_first[0];

  always_comb begin
    read_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data = read_data | (slot_data[i] & {320{read_select[i]}});
    end
  end

  assign busy = (|due) || second_pending;

endmodule
