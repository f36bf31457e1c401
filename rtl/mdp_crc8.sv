// CRC-8 of one device over one half of its 64-bit burst, in DDR5's order.
//
// The device's data bits are D[4 * beat + lane], and the CRC is
// D(x) * x^8 mod (x^8 + x^2 + x + 1), which a serial register forms with
// D[63] first. The gearbox sees the low half (D[31:0]) one cycle before the
// high half (D[63:32]), so the two halves are combined linearly:
//
//   CRC = D_high(x) * x^40 + D_low(x) * x^8   (mod the polynomial)
//
// With crc_out = crc_in * x^-32 + message * x^40, the low half (crc_in = 0)
// gives D_low * x^40, and the high half in the next cycle, with that value as
// crc_in, gives D_high * x^40 + D_low * x^8, the whole CRC. One function thus
// serves both cycles, with no select in front of the XOR trees.
module mdp_crc8
  import mdp_pkg::CRC8_POLY;
(
  input  logic [7:0]  crc_in,
  input  logic [31:0] message,   // bit i is the coefficient of x^i
  output logic [7:0]  crc_out
);

  // x^k mod the polynomial, for a residue r: multiply by x k times
  function automatic logic [7:0] times_x(input logic [7:0] r, input int k);
    for (int i = 0; i < k; i++) begin
      r = {r[6:0], 1'b0} ^ (r[7] ? CRC8_POLY : 8'h00);
    end
    return r;
  endfunction

  // r * x^-k: x^8 = x^2 + x + 1, so an odd residue plus the polynomial is a
  // multiple of x, and dividing by x is a shift with x^7 for the lost x^8
  function automatic logic [7:0] divide_x(input logic [7:0] r, input int k);
    for (int i = 0; i < k; i++) begin
      r = r[0] ? ({1'b1, r[7:1]} ^ {1'b0, CRC8_POLY[7:1]}) : {1'b0, r[7:1]};
    end
    return r;
  endfunction

  // Inputs that feed bit b of the result, with crc_in above the message
  function automatic logic [39:0] taps(input logic [2:0] b);
    logic [7:0] response;
    taps = '0;
    for (int i = 0; i < 40; i++) begin
      if (i < 32) begin
        response = times_x(8'h01, i + 40);
      end else begin
        response = divide_x(8'(1) << (i - 32), 32);
      end
      taps[i] = response[b];
    end
  endfunction

  // Each bit is a parity over fixed taps, which gives a balanced XOR tree.
  for (genvar b = 0; b < 8; b++) begin : g_bit
    localparam logic [39:0] TAPS = taps(3'(b));

    assign crc_out[b] = ^({crc_in, message} & TAPS);
  end

endmodule
