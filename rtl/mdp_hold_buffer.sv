// Hold buffer of the lines in their alert window, with the replay read and launch.
module mdp_hold_buffer (
  input  logic         clk,
  input  logic         scan_en,

  // REPLAY READ
  input  logic         rp_read,
  input  logic [5:0]   rp_slot,

  // LINE WRITE
  input  logic [255:0] beat,
  input  logic         beat0_held,
  input  logic         beat1_held,
  input  logic         replay_held,
  input  logic [5:0]   line_slot,

  // LAUNCH
  input  logic         rp_launch,
  output logic [255:0] encoder_beat
);

  logic [5:0]   address;
  logic         write_enable;
  logic         chip_enable0;
  logic         chip_enable1;
  logic [255:0] read_data0;
  logic [255:0] read_data1;

  // MACRO PINS
  // rp_slot and rp_read cross from the top with a late input budget, so
  // every macro pin is one gate after them and a replay read wins over a line
  // write. The two never meet, because no line is taken during a walk and the
  // last replay read comes three cycles ahead of the first new line's write.
  assign address      = rp_read ? rp_slot : line_slot;
  assign write_enable = !rp_read;
  assign chip_enable0 = rp_read || beat0_held;
  assign chip_enable1 = rp_read || beat1_held;

  // Bytes 0 to 31
  sram_64x256 u_half0 (
    .clk          (clk),
    .chip_enable  (chip_enable0),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (beat),
    .read_data    (read_data0)
  );

  // Bytes 32 to 63
  sram_64x256 u_half1 (
    .clk          (clk),
    .chip_enable  (chip_enable1),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (beat),
    .read_data    (read_data1)
  );

  // LAUNCH
  // The first half of a launched line goes to the encoder straight from its
  // macro in the launch cycle. The second half is registered at the end of
  // that cycle, because the top may already read the next line in it. The
  // selects are all registered, so rp_launch only enables one clock gate.
  logic [255:0] launch_beat1;
  logic         launch_clk;

  clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (rp_launch),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    launch_beat1 <= read_data1;
  end

  always_comb begin
    if (beat0_held || beat1_held) begin
      encoder_beat = beat;
    end else if (replay_held) begin
      encoder_beat = launch_beat1;
    end else begin
      encoder_beat = read_data0;
    end
  end

endmodule
