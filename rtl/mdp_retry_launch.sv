// Launch delay line of one channel, from the replay handshake to the hold-buffer read and launch.
module mdp_retry_launch (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic [4:0] cfg_latency,        // committed REPLAY_LATENCY, 7 to 31
  input  logic       alert_event,

  // HANDOUT
  input  logic       offer_shown,        // an offer is on the link
  input  logic       offer_taken,        // and the controller takes it in this cycle
  input  logic       offer_subch,
  input  logic [5:0] offer_slot,
  input  logic       offer_rank,
  input  logic [1:0] offer_phase,

  // PARTITION REPLAY PORTS
  output logic [1:0] rp_read,
  output logic [5:0] rp_slot,
  output logic [1:0] rp_launch,
  output logic [1:0] rp_phase,
  output logic       rp_rank,

  // DELAY LINE
  output logic [1:0] replay_insert,
  output logic       waiting,            // a line waits for its hold-buffer read
  output logic       busy                // a line waits, launches or enters its window
);

  // A line taken in cycle H is read at stage 0 in H+Q-6, so the line holds
  // Q-6 stages at most, 25 for the largest latency.
  localparam int STAGES = 25;

  logic [1:0] stage_read  [STAGES];      // one bit a subchannel
  logic       stage_mark  [STAGES];
  logic [5:0] stage_slot  [STAGES];
  logic [1:0] stage_phase [STAGES];
  logic       stage_rank  [STAGES];
  logic       launch_mark;

  logic [4:0] entry_stage;
  logic [1:0] incoming;
  logic [STAGES-1:0] occupied;

  // ENTRY POSITION
  // A taken offer is written at stage Q-7. Nothing is ever written above it,
  // and a commit waits until the line is empty, so the stage above the entry
  // is always empty and the entry takes the offer alone.
  assign entry_stage = cfg_latency - 5'd7;
  assign incoming    = offer_taken ? (offer_subch ? 2'b10 : 2'b01) : 2'b00;

  always_comb begin
    for (int k = 0; k < STAGES; k++) begin
      occupied[k] = |stage_read[k];
    end
  end

  assign waiting = |occupied;
  assign busy    = waiting || (|rp_launch) || (|replay_insert);

  // READ AND MARK BITS
  // An alert clears every mark, also that of a line taken in the alert's
  // cycle. Such a line is still read and launched, but it gets no place in
  // the window's delay line and the next walk hands it out again.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < STAGES; k++) begin
        stage_read[k] <= '0;
        stage_mark[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < STAGES - 1; k++) begin
        if (entry_stage == 5'(k)) begin
          stage_read[k] <= incoming;
          stage_mark[k] <= !alert_event;
        end else begin
          stage_read[k] <= stage_read[k + 1];
          stage_mark[k] <= stage_mark[k + 1] && !alert_event;
        end
      end
      if (entry_stage == 5'(STAGES - 1)) begin
        stage_read[STAGES - 1] <= incoming;
        stage_mark[STAGES - 1] <= !alert_event;
      end else begin
        stage_read[STAGES - 1] <= '0;
        stage_mark[STAGES - 1] <= 1'b0;
      end
    end
  end

  // LINE FIELDS
  // The fields shift only while an offer is up or a line waits. The entry
  // stage loads the offer in every such cycle, taken or not, and its read
  // bits tell which.
  logic line_clk;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (offer_shown || waiting),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    for (int k = 0; k < STAGES - 1; k++) begin
      if (entry_stage == 5'(k)) begin
        stage_slot[k]  <= offer_slot;
        stage_phase[k] <= offer_phase;
        stage_rank[k]  <= offer_rank;
      end else begin
        stage_slot[k]  <= stage_slot[k + 1];
        stage_phase[k] <= stage_phase[k + 1];
        stage_rank[k]  <= stage_rank[k + 1];
      end
    end
    stage_slot[STAGES - 1]  <= offer_slot;
    stage_phase[STAGES - 1] <= offer_phase;
    stage_rank[STAGES - 1]  <= offer_rank;

    rp_phase <= stage_phase[0];
    rp_rank  <= stage_rank[0];
  end

  // HOLD-BUFFER READ
  assign rp_read = stage_read[0];
  assign rp_slot = stage_slot[0];

  // LAUNCH AND RETIREMENT MARK
  // A launched line enters the window's delay line in the next cycle, as a
  // new line does in the cycle after its second beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      rp_launch     <= '0;
      launch_mark   <= 1'b0;
      replay_insert <= '0;
    end else begin
      rp_launch     <= stage_read[0];
      launch_mark   <= stage_mark[0] && !alert_event;
      replay_insert <= rp_launch & {2{launch_mark && !alert_event}};
    end
  end

endmodule
