// Sizes and field arithmetic shared by the Bracken-MDP data path.
package mdp_pkg;

  // SIZES
  localparam int ALIGN_DEPTH = 6;           // rank alignment FIFO entries, 3 to 6
  localparam int DEVICES = 10;
  localparam int DATA_DEVICES = 8;
  localparam int PHASES = 4;                // DFI phases per cycle
  localparam int PHASE_BITS = 80;           // two DRAM beats of 40 bits

  // SYMBOL CODE
  localparam logic [7:0] FIELD_REDUCTION = 8'h1D;   // x^8 = x^4 + x^3 + x^2 + 1

  // With A the sum of the data symbols and B their sum weighted by alpha^d,
  // c9 = (A + B alpha^-8) / (1 + alpha) and c8 = A + c9. Both are therefore
  // fixed weighted sums of the data symbols. The weight of device d is
  // bits [8d+7:8d].
  localparam logic [8*DATA_DEVICES-1:0] CHECK8_WEIGHTS = 64'h8FC8_65BD_D1E7_FC7F;
  localparam logic [8*DATA_DEVICES-1:0] CHECK9_WEIGHTS = 64'h8EC9_64BC_D0E6_FD7E;

  // WRITE CRC
  localparam logic [7:0] CRC8_POLY = 8'h07;

  // FIELD ARITHMETIC
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] multiple;
    product = '0;
    multiple = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ multiple;
      end
      multiple = {multiple[6:0], 1'b0} ^ (multiple[7] ? FIELD_REDUCTION : 8'h00);
    end
    return product;
  endfunction

endpackage
