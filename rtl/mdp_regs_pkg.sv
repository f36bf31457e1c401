// Register map of the AXI4-Lite slave.
package mdp_regs_pkg;

  // BLOCK SIZE
  localparam int SUBCHANNELS = 4;
  localparam int CHANNELS = 2;
  localparam int DEVICES = mdp_pkg::DEVICES;

  // OFFSETS
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_ALERT_WINDOW = 12'h008;
  localparam logic [11:0] ADDR_ALERT_FILTER = 12'h00C;
  localparam logic [11:0] ADDR_RETRY_LIMIT = 12'h010;
  localparam logic [11:0] ADDR_COMMIT = 12'h014;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h018;
  localparam logic [11:0] ADDR_REPLAY_LATENCY = 12'h01C;
  localparam logic [11:0] ADDR_SKEW = 12'h020;          // SKEW_N at ADDR_SKEW + 4N
  localparam logic [11:0] ADDR_STATUS = 12'h030;
  localparam logic [11:0] ADDR_ALIGN_DEPTH = 12'h034;
  localparam logic [11:0] ADDR_COUNTERS = 12'h100;      // CORR_0_0

  // COUNTER BLOCK
  // Word k of the block lies at ADDR_COUNTERS + 4k, so CORR_N_d is word 10N + d.
  localparam int CORR_BASE = 0;
  localparam int UNCORR_BASE = 40;
  localparam int OVERRUN_BASE = 44;
  localparam int ALERTS_BASE = 48;
  localparam int REPLAYS_BASE = 50;
  localparam int COUNTERS = 52;
  localparam int COUNT_WIDTH = 16;
  localparam int STATUS_WIDTH = 12;

  // SKEW FIELDS
  // A stored skew is at most ALIGN_DEPTH-1 and keeps only the bits it needs.
  // It is widened to three bits at the register and at the partition pins.
  localparam int SKEW_BITS = $clog2(mdp_pkg::ALIGN_DEPTH);
  localparam logic [SKEW_BITS-1:0] SKEW_MAX = SKEW_BITS'(mdp_pkg::ALIGN_DEPTH - 1);

  // VALUES
  localparam logic [31:0] ID_VALUE = 32'h4D44_5001;
  localparam logic [1:0] CONFIG_RESET = 2'b11;          // {CRC_EN, ECC_EN}
  localparam logic [5:0] ALERT_WINDOW_RESET = 6'd48;
  localparam logic [5:0] ALERT_WINDOW_MIN = 6'd8;
  localparam logic [3:0] ALERT_FILTER_RESET = 4'd2;
  localparam logic [3:0] ALERT_FILTER_MIN = 4'd1;
  localparam logic [3:0] RETRY_LIMIT_RESET = 4'd3;
  localparam logic [4:0] REPLAY_LATENCY_RESET = 5'd16;
  localparam logic [4:0] REPLAY_LATENCY_MIN = 5'd7;

endpackage
