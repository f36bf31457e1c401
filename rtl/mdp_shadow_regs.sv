// Core-domain shadows of the configuration registers.
module mdp_shadow_regs
  import mdp_regs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   path_idle,   // partitions and sequencers idle, no walk or launch

  input  logic                                   commit_req,
  output logic                                   commit_ack,

  input  logic                                   reg_ecc_en,
  input  logic                                   reg_crc_en,
  input  logic [5:0]                             reg_alert_window,
  input  logic [3:0]                             reg_alert_filter,
  input  logic [3:0]                             reg_retry_limit,
  input  logic [4:0]                             reg_replay_latency,
  input  logic [SUBCHANNELS-1:0][SKEW_BITS-1:0]  reg_skew0,
  input  logic [SUBCHANNELS-1:0][SKEW_BITS-1:0]  reg_skew1,

  output logic                                   cfg_ecc_en,
  output logic                                   cfg_crc_en,
  output logic [5:0]                             cfg_window,
  output logic [3:0]                             cfg_filter,
  output logic [3:0]                             cfg_retry_limit,
  output logic [4:0]                             cfg_replay_latency,
  output logic [SUBCHANNELS-1:0][SKEW_BITS-1:0]  cfg_skew0,
  output logic [SUBCHANNELS-1:0][SKEW_BITS-1:0]  cfg_skew1
);

  // COMMIT HANDSHAKE
  // The acknowledge is cleared by a core reset, so a request that the AXI side
  // has not yet seen acknowledged is served again once the path is idle.
  logic load;

  assign load = commit_req & ~commit_ack & path_idle;

  always_ff @(posedge clk) begin
    if (rst)
      commit_ack <= 1'b0;
    else if (commit_ack)
      commit_ack <= commit_req;
    else
      commit_ack <= load;
  end

  // SHADOWS
  // The shadows follow the AXI registers for as long as the core reset lasts.
  always_ff @(posedge clk) begin
    if (rst | load) begin
      cfg_ecc_en <= reg_ecc_en;
      cfg_crc_en <= reg_crc_en;
      cfg_window <= reg_alert_window;
      cfg_filter <= reg_alert_filter;
      cfg_retry_limit <= reg_retry_limit;
      cfg_replay_latency <= reg_replay_latency;
      cfg_skew0 <= reg_skew0;
      cfg_skew1 <= reg_skew1;
    end
  end

endmodule
