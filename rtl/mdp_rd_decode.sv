// Error location and class of one read codeword.
module mdp_rd_decode (
  input  logic [7:0] s0,
  input  logic [7:0] s1,
  output logic [9:0] blame,          // one-hot device of a correctable error
  output logic       uncorrectable
);

  function automatic logic [7:0] alpha_power(input int power);
    logic [7:0] value;
    value = 8'h01;
    for (int n = 0; n < power; n++) begin
      value = mdp_pkg::gf_mul(value, 8'h02);
    end
    return value;
  endfunction

  // ERROR LOCATION
  // Every device is compared at once, which is shallower than a log table.
  logic [9:0] hit;
  logic       s0_zero;
  logic       s1_zero;

  for (genvar j = 0; j < 10; j++) begin : g_device
    localparam logic [7:0] WEIGHT = alpha_power(j);

    assign hit[j] = s1 == mdp_pkg::gf_mul(s0, WEIGHT);
  end

  assign s0_zero = s0 == 8'h00;
  assign s1_zero = s1 == 8'h00;
  assign blame = s0_zero ? 10'b0 : hit;
  assign uncorrectable = s0_zero ? !s1_zero : !(|hit);

endmodule
