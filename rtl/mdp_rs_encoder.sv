// RS(10,8) encoder for the four codewords of one controller beat.
module mdp_rs_encoder
  import mdp_pkg::*;
(
  input  logic         ecc_en,
  input  logic [255:0] beat,
  output logic [319:0] phases    // four DFI phases, check devices filled in
);

  // Data bits that feed bit b of a check symbol, symbol d at [8d+7:8d]
  function automatic logic [63:0] check_taps(input logic [63:0] weights, input logic [2:0] b);
    logic [7:0] product;
    check_taps = '0;
    for (int d = 0; d < DATA_DEVICES; d++) begin
      for (int i = 0; i < 8; i++) begin
        product = gf_mul(8'(1) << i, weights[8*d +: 8]);
        check_taps[8*d+i] = product[b];
      end
    end
  endfunction

  // Codeword q is DRAM beats 2q and 2q+1 of the half line, which make up
  // DFI phase q of the half.
  for (genvar q = 0; q < PHASES; q++) begin : g_codeword
    logic [31:0] even_beat;
    logic [31:0] odd_beat;
    logic [63:0] symbols;
    logic [7:0]  check8;
    logic [7:0]  check9;

    assign even_beat = beat[64*q +: 32];
    assign odd_beat  = beat[64*q+32 +: 32];

    for (genvar d = 0; d < DATA_DEVICES; d++) begin : g_symbol
      assign symbols[8*d +: 8] = {odd_beat[4*d +: 4], even_beat[4*d +: 4]};
    end

    for (genvar b = 0; b < 8; b++) begin : g_bit
      localparam logic [63:0] TAPS8 = check_taps(CHECK8_WEIGHTS, 3'(b));
      localparam logic [63:0] TAPS9 = check_taps(CHECK9_WEIGHTS, 3'(b));

      assign check8[b] = ecc_en && ^(symbols & TAPS8);
      assign check9[b] = ecc_en && ^(symbols & TAPS9);
    end

    assign phases[PHASE_BITS*q +: PHASE_BITS] = {
      check9[7:4], check8[7:4], odd_beat,
      check9[3:0], check8[3:0], even_beat
    };
  end

endmodule
