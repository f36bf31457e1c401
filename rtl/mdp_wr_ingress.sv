// Write link handshake, beat register and hold-buffer slot ring of one subchannel.
module mdp_wr_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_hold,
  input  logic         scan_en,

  // CONTROLLER WRITE LINK
  input  logic         ctl_wr_valid,
  output logic         ctl_wr_ready,
  input  logic [255:0] ctl_wr_data,
  input  logic [7:0]   ctl_wr_tag,
  input  logic         ctl_wr_rank,
  input  logic [1:0]   ctl_wr_phase,

  // REPLAY
  input  logic         rp_launch,
  input  logic [1:0]   rp_phase,
  input  logic         rp_rank,
  input  logic         rp_hold_next,
  input  logic         rp_ack_open,
  input  logic         ctl_rp_ack,

  // BEAT REGISTER
  output logic [255:0] beat,
  output logic         beat0_held,        // beat 0 of a line, taken last cycle
  output logic         beat1_held,        // beat 1 of a line, taken last cycle
  output logic         replay_held,       // beat 1 of a line launched last cycle
  output logic [5:0]   line_slot,

  // ENCODER INPUT
  output logic         half_valid,
  output logic         half_second,
  output logic [1:0]   half_phase,
  output logic         half_rank,

  // LINE EVENTS AND ERRORS
  output logic         line_valid,
  output logic [7:0]   line_tag,
  output logic         line_rank,
  input  logic         protocol_error,    // burst overlap or a read-side error
  output logic         beat_missing,
  output logic         busy
);

  logic       stopped;
  logic       rp_hold;
  logic       beat_taken;
  logic       beat0_taken;
  logic       beat1_taken;
  logic [5:0] next_slot;
  logic [1:0] line_phase;
  logic       line_cut;

  // HANDSHAKE
  // A line boundary is any cycle without a beat 0 pending, and only there
  // may a hold or a protocol error take ready away. Every protocol error of
  // the subchannel stops writes, the read-side ones included. Ready comes
  // from registers of this partition alone, so the replay hold of the next
  // cycle is formed and registered here, with the controller's acknowledge
  // taken straight from the north edge.
  assign ctl_wr_ready = !port_hold && (beat0_held || !(rp_hold || stopped));
  assign beat_taken   = ctl_wr_valid && ctl_wr_ready;
  assign beat0_taken  = beat_taken && !beat0_held;
  assign beat1_taken  = beat_taken && beat0_held;
  assign line_cut     = beat0_held && !beat1_taken && !port_hold;

  // LINE STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      beat0_held   <= 1'b0;
      beat1_held   <= 1'b0;
      replay_held  <= 1'b0;
      beat_missing <= 1'b0;
      stopped      <= 1'b0;
      rp_hold      <= 1'b0;
      next_slot    <= '0;
      line_slot    <= '0;
      line_tag     <= '0;
      line_rank    <= 1'b0;
      line_phase   <= '0;
    end else begin
      beat0_held   <= beat0_taken;
      beat1_held   <= beat1_taken;
      replay_held  <= rp_launch;
      beat_missing <= line_cut;
      stopped      <= stopped || line_cut || protocol_error;
      rp_hold      <= rp_hold_next || (rp_ack_open && ctl_rp_ack);

      if (beat1_taken) begin
        next_slot <= next_slot + 6'd1;
      end

      if (rp_launch) begin
        line_rank  <= rp_rank;
        line_phase <= rp_phase;
      end else if (beat0_taken) begin
        line_slot  <= next_slot;
        line_tag   <= ctl_wr_tag;
        line_rank  <= ctl_wr_rank;
        line_phase <= ctl_wr_phase;
      end
    end
  end

  // BEAT REGISTER
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_taken),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= ctl_wr_data;
  end

  // ENCODER INPUT
  // The first half is encoded while beat 1 is on the link, so a line whose
  // beat 1 never comes is dropped before it reaches the gearbox.
  assign half_valid  = beat1_taken || rp_launch || beat1_held || replay_held;
  assign half_second = beat1_held || replay_held;
  assign half_phase  = rp_launch ? rp_phase : line_phase;
  assign half_rank   = rp_launch ? rp_rank : line_rank;

  // LINE EVENTS
  assign line_valid = beat1_held;
  assign busy       = beat0_held || beat1_held || replay_held;

endmodule
