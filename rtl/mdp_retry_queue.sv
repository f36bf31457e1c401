// Two-entry write queue in front of the port of the write-order log.
module mdp_retry_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // LINE EVENTS
  input  logic        line0_valid,
  input  logic [5:0]  line0_slot,
  input  logic [7:0]  line0_tag,
  input  logic        line0_rank,
  input  logic        line1_valid,
  input  logic [5:0]  line1_slot,
  input  logic [7:0]  line1_tag,
  input  logic        line1_rank,

  // LOG PORT
  input  logic        port_busy,          // a walk owns the log port
  output logic        log_write,
  output logic [6:0]  log_address,
  output logic [15:0] log_entry,          // tag, rank, subchannel, slot

  output logic [7:0]  head,               // wrap bit and log address
  output logic        empty,
  output logic [7:0]  head_next,
  output logic        empty_next
);

  logic [1:0]  count;
  logic [1:0]  kept;
  logic [2:0]  total;
  logic [15:0] entry0;
  logic [15:0] entry1;
  logic [15:0] incoming0;
  logic [15:0] incoming1;
  logic [15:0] entry0_next;
  logic [15:0] entry1_next;

  assign incoming0 = {line0_tag, line0_rank, 1'b0, line0_slot};
  assign incoming1 = {line1_tag, line1_rank, 1'b1, line1_slot};

  assign empty       = (count == 2'd0);
  assign log_write   = !empty && !port_busy;
  assign log_address = head[6:0];
  assign log_entry   = entry0;

  // OCCUPANCY
  // The even subchannel's line goes in first, so the log keeps the DRAM order
  // of the channel. At most one line a subchannel arrives every two cycles,
  // which keeps the total at two or less.
  assign kept  = count - {1'b0, log_write};
  assign total = {1'b0, kept} + {2'b0, line0_valid} + {2'b0, line1_valid};

  assign empty_next = (total == 3'd0);
  assign head_next  = log_write ? head + 8'd1 : head;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      head  <= '0;
    end else begin
      count <= (total > 3'd2) ? 2'd2 : total[1:0];
      head  <= head_next;
    end
  end

  // ENTRIES
  always_comb begin
    entry0_next = entry0;
    entry1_next = entry1;
    case (kept)
      2'd0: begin
        entry0_next = line0_valid ? incoming0 : incoming1;
        entry1_next = incoming1;
      end
      2'd1: begin
        entry0_next = log_write ? entry1 : entry0;
        entry1_next = line0_valid ? incoming0 : incoming1;
      end
      default: begin
      end
    endcase
  end

  logic entry_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (log_write || line0_valid || line1_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry0 <= entry0_next;
    entry1 <= entry1_next;
  end

endmodule
