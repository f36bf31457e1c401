// Syndromes S0 and S1 of one read codeword.
module mdp_rd_syndrome (
  input  logic [79:0] symbols,   // device d at [8d+7:8d]
  output logic [7:0]  s0,
  output logic [7:0]  s1
);

  function automatic logic [7:0] alpha_power(input int power);
    logic [7:0] value;
    value = 8'h01;
    for (int n = 0; n < power; n++) begin
      value = mdp_pkg::gf_mul(value, 8'h02);
    end
    return value;
  endfunction

  // Symbol bits that feed bit b of S1, the sum of symbol d times alpha^d
  function automatic logic [79:0] s1_taps(input logic [2:0] b);
    logic [7:0] term;
    s1_taps = '0;
    for (int d = 0; d < 10; d++) begin
      for (int i = 0; i < 8; i++) begin
        term = mdp_pkg::gf_mul(8'(1 << i), alpha_power(d));
        s1_taps[8*d+i] = term[b];
      end
    end
  endfunction

  for (genvar b = 0; b < 8; b++) begin : g_bit
    localparam logic [79:0] S0_TAPS = {10{8'(1 << b)}};
    localparam logic [79:0] S1_TAPS = s1_taps(3'(b));

    assign s0[b] = ^(symbols & S0_TAPS);
    assign s1[b] = ^(symbols & S1_TAPS);
  end

endmodule
