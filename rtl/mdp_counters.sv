// Saturating event counters and status bits of the core domain.
module mdp_counters
  import mdp_regs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,

  input  logic                                 clear_req,
  output logic                                 clear_ack,

  input  logic [SUBCHANNELS-1:0]               corr_valid,
  input  logic [SUBCHANNELS-1:0][3:0]          corr_device,
  input  logic [SUBCHANNELS-1:0]               uncorr,
  input  logic [SUBCHANNELS-1:0]               overrun,
  input  logic [SUBCHANNELS-1:0]               proto_err,
  input  logic [CHANNELS-1:0]                  alert_event,
  input  logic [CHANNELS-1:0]                  walk_event,
  input  logic [CHANNELS-1:0]                  fatal,
  input  logic [CHANNELS-1:0]                  walk_active,

  output logic [COUNTERS-1:0][COUNT_WIDTH-1:0] counts,
  output logic [STATUS_WIDTH-1:0]              status
);

  function automatic logic [COUNT_WIDTH-1:0] saturating_increment(input logic [COUNT_WIDTH-1:0] value);
    return (&value) ? value : value + 1'b1;
  endfunction

  // EVENT REGISTERS
  // Partition events arrive late in the cycle, so they are registered before
  // the counter read-modify-write. The blamed device is stored one-hot to keep
  // its decoder out of the increment cycle.
  logic [SUBCHANNELS-1:0][DEVICES-1:0] corr_hit;
  logic [SUBCHANNELS-1:0]              uncorr_hit;
  logic [SUBCHANNELS-1:0]              overrun_hit;
  logic [SUBCHANNELS-1:0]              proto_hit;
  logic [CHANNELS-1:0]                 alert_hit;
  logic [CHANNELS-1:0]                 walk_hit;
  logic [COUNTERS-1:UNCORR_BASE]       single_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_hit <= '0;
      uncorr_hit <= '0;
      overrun_hit <= '0;
      proto_hit <= '0;
      alert_hit <= '0;
      walk_hit <= '0;
    end else begin
      for (int n = 0; n < SUBCHANNELS; n++)
        for (int d = 0; d < DEVICES; d++)
          corr_hit[n][d] <= corr_valid[n] & (corr_device[n] == 4'(d));
      uncorr_hit <= uncorr;
      overrun_hit <= overrun;
      proto_hit <= proto_err;
      alert_hit <= alert_event;
      walk_hit <= walk_event;
    end
  end

  assign single_hit[UNCORR_BASE +: SUBCHANNELS] = uncorr_hit;
  assign single_hit[OVERRUN_BASE +: SUBCHANNELS] = overrun_hit;
  assign single_hit[ALERTS_BASE +: CHANNELS] = alert_hit;
  assign single_hit[REPLAYS_BASE +: CHANNELS] = walk_hit;

  // COUNTER CLEAR
  // The acknowledge follows the request with no reset, so a request is seen
  // exactly once even when a core reset falls inside the handshake.
  logic clear;

  always_ff @(posedge clk) begin
    clear_ack <= clear_req;
    clear <= ~rst & clear_req & ~clear_ack;
  end

  logic zero;

  assign zero = rst | clear;

  // NEXT VALUES
  // The ten counters of a subchannel share one incrementer because a
  // subchannel reports at most one corrected line a cycle.
  logic [COUNTERS-1:0]                  count_enable;
  logic [COUNTERS-1:0][COUNT_WIDTH-1:0] count_next;

  for (genvar n = 0; n < SUBCHANNELS; n++) begin : g_corr
    logic [COUNT_WIDTH-1:0] selected;

    always_comb begin
      selected = '0;
      for (int d = 0; d < DEVICES; d++)
        selected |= counts[CORR_BASE + DEVICES * n + d] & {COUNT_WIDTH{corr_hit[n][d]}};
    end

    for (genvar d = 0; d < DEVICES; d++) begin : g_device
      assign count_enable[CORR_BASE + DEVICES * n + d] = zero | corr_hit[n][d];
      assign count_next[CORR_BASE + DEVICES * n + d] = zero ? '0 : saturating_increment(selected);
    end
  end

  for (genvar i = UNCORR_BASE; i < COUNTERS; i++) begin : g_single
    assign count_enable[i] = zero | single_hit[i];
    assign count_next[i] = zero ? '0 : saturating_increment(counts[i]);
  end

  // COUNTER STORAGE
  // Each counter has its own clock gate, which replaces a hold multiplexer on
  // every bit. Reset and clear open the gate.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    logic                   count_clk;
    logic [COUNT_WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (count_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      value <= count_next[i];
    end

    assign counts[i] = value;
  end

  // STATUS
  logic [SUBCHANNELS-1:0] protocol_seen;
  logic [SUBCHANNELS-1:0] overrun_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      protocol_seen <= '0;
      overrun_seen <= '0;
    end else begin
      protocol_seen <= protocol_seen | proto_hit;
      overrun_seen <= clear ? '0 : overrun_seen | overrun_hit;
    end
  end

  assign status = {walk_active, fatal, overrun_seen, protocol_seen};

endmodule
