// Syndromes, correction and device blame of one half line per cycle.
module mdp_rd_ecc (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cfg_ecc_en,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [319:0] in_data,        // DRAM beat b at [40b+39:40b]
  output logic         half_valid,
  output logic         half_second,
  output logic [255:0] half_data,      // as received, controller beat layout
  output logic [63:0]  half_fix,       // codeword p: S0 at [16p+15:16p+8], device at [16p+7:16p]
  output logic [9:0]   half_blame,
  output logic         half_uncorrectable,
  output logic         busy
);

  // SYNDROMES
  // Codeword p takes device d's lanes from DRAM beats 2p and 2p+1.
  logic [79:0] symbols [4];
  logic [7:0]  s0 [4];
  logic [7:0]  s1 [4];

  for (genvar p = 0; p < 4; p++) begin : g_syndrome
    for (genvar d = 0; d < 10; d++) begin : g_symbol
      assign symbols[p][8*d +: 8] = {in_data[40*(2*p+1) + 4*d +: 4], in_data[40*(2*p) + 4*d +: 4]};
    end

    mdp_rd_syndrome u_syndrome (
      .symbols (symbols[p]),
      .s0      (s0[p]),
      .s1      (s1[p])
    );
  end

  // SYNDROME REGISTER
  // With ECC disabled the syndromes are cleared, which passes the data
  // unchanged and raises no flag.
  logic             syndrome_valid_q;
  logic             syndrome_second_q;
  logic [3:0][63:0] symbols_q;
  logic [3:0][7:0]  s0_q;
  logic [3:0][7:0]  s1_q;
  logic             syndrome_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      syndrome_valid_q <= 1'b0;
      syndrome_second_q <= 1'b0;
    end else begin
      syndrome_valid_q <= in_valid;
      syndrome_second_q <= !in_first;
    end
  end

  clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    for (int p = 0; p < 4; p++) begin
      symbols_q[p] <= symbols[p][63:0];
      s0_q[p] <= s0[p] & {8{cfg_ecc_en}};
      s1_q[p] <= s1[p] & {8{cfg_ecc_en}};
    end
  end

  // DECODE
  logic [9:0] blame [4];
  logic [3:0] uncorrectable;

  for (genvar p = 0; p < 4; p++) begin : g_decode
    mdp_rd_decode u_decode (
      .s0            (s0_q[p]),
      .s1            (s1_q[p]),
      .blame         (blame[p]),
      .uncorrectable (uncorrectable[p])
    );
  end

  // HALF REGISTER
  // The data stays as received. The error value and device of each codeword
  // go along, because a line found uncorrectable must leave uncorrected.
  logic [255:0] beats;
  logic [63:0]  fix;
  logic [9:0]   blame_any;
  logic         decode_clk;

  always_comb begin
    blame_any = '0;
    for (int p = 0; p < 4; p++) begin
      blame_any = blame_any | blame[p];
      fix[16*p +: 8] = blame[p][7:0];
      fix[16*p+8 +: 8] = s0_q[p];
      for (int d = 0; d < 8; d++) begin
        beats[32*(2*p) + 4*d +: 4] = symbols_q[p][8*d +: 4];
        beats[32*(2*p+1) + 4*d +: 4] = symbols_q[p][8*d+4 +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
      half_second <= 1'b0;
    end else begin
      half_valid <= syndrome_valid_q;
      half_second <= syndrome_second_q;
    end
  end

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (syndrome_valid_q),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    half_data <= beats;
    half_fix <= fix;
    half_blame <= blame_any;
    half_uncorrectable <= |uncorrectable;
  end

  assign busy = syndrome_valid_q || half_valid;

endmodule
