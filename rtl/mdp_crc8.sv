// CRC-8 of one device, advanced over 32 message bits at once.
module mdp_crc8
  import mdp_pkg::CRC8_POLY;
(
  input  logic [7:0]  crc_in,
  input  logic [31:0] message,   // bit 0 enters first
  output logic [7:0]  crc_out
);

  function automatic logic [7:0] advance(input logic [7:0] crc_start, input logic [31:0] bits);
    logic [7:0] crc;
    crc = crc_start;
    for (int i = 0; i < 32; i++) begin
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? CRC8_POLY : 8'h00);
    end
    return crc;
  endfunction

  // Inputs that feed bit b of the result, with crc_in above the message
  function automatic logic [39:0] taps(input logic [2:0] b);
    logic [7:0] response;
    taps = '0;
    for (int i = 0; i < 40; i++) begin
      if (i < 32) begin
        response = advance(8'h00, 32'(1) << i);
      end else begin
        response = advance(8'(1) << (i - 32), 32'h0);
      end
      taps[i] = response[b];
    end
  endfunction

  // Each bit is a parity over fixed taps, which gives a balanced XOR tree
  // rather than the 32-step chain of the serial form.
  for (genvar b = 0; b < 8; b++) begin : g_bit
    localparam logic [39:0] TAPS = taps(3'(b));

    assign crc_out[b] = ^({crc_in, message} & TAPS);
  end

endmodule
