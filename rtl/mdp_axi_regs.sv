// AXI4-Lite slave and configuration registers on the register clock.
module mdp_axi_regs
  import mdp_regs_pkg::*;
(
  input  logic                                     axi_clk,
  input  logic                                     rst,            // second reset stage low
  input  logic                                     port_hold,      // either reset stage low

  // Every field lies in the low byte of a word-aligned register, so the byte
  // offset, the upper data bytes and their strobes are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                     s_axi_awvalid,
  output logic                                     s_axi_awready,
  input  logic [11:0]                              s_axi_awaddr,
  input  logic                                     s_axi_wvalid,
  output logic                                     s_axi_wready,
  input  logic [31:0]                              s_axi_wdata,
  input  logic [3:0]                               s_axi_wstrb,
  output logic                                     s_axi_bvalid,
  input  logic                                     s_axi_bready,
  output logic [1:0]                               s_axi_bresp,
  input  logic                                     s_axi_arvalid,
  output logic                                     s_axi_arready,
  input  logic [11:0]                              s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                     s_axi_rvalid,
  input  logic                                     s_axi_rready,
  output logic [31:0]                              s_axi_rdata,
  output logic [1:0]                               s_axi_rresp,

  output logic                                     reg_ecc_en,
  output logic                                     reg_crc_en,
  output logic [5:0]                               reg_alert_window,
  output logic [3:0]                               reg_alert_filter,
  output logic [3:0]                               reg_retry_limit,
  output logic [4:0]                               reg_replay_latency,
  output logic [SUBCHANNELS-1:0][SKEW_BITS-1:0]    reg_skew0,
  output logic [SUBCHANNELS-1:0][SKEW_BITS-1:0]    reg_skew1,

  output logic                                     commit_req,
  input  logic                                     commit_ack,
  output logic                                     clear_req,
  input  logic                                     clear_ack,

  input  logic [COUNTERS-1:0][COUNT_WIDTH-1:0]     counts,
  input  logic [STATUS_WIDTH-1:0]                  status
);

  function automatic logic [SKEW_BITS-1:0] clamp_skew(input logic [2:0] value);
    return (value > 3'(SKEW_MAX)) ? SKEW_MAX : SKEW_BITS'(value);
  endfunction

  // WRITE CHANNEL
  // Ready rises in the cycle after both valids are seen, so the address and the
  // data are taken together. No path runs from an input port to an output port,
  // which the 950 ps budgets at both ends would not leave room for.
  logic write_armed;
  logic write_response;
  logic write_take;

  assign s_axi_awready = write_armed & ~port_hold;
  assign s_axi_wready = write_armed & ~port_hold;
  assign write_take = s_axi_awready & s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge axi_clk) begin
    if (rst) begin
      write_armed <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_armed <= s_axi_awvalid & s_axi_wvalid & ~write_armed & ~write_response & ~port_hold;
      if (write_take)
        write_response <= 1'b1;
      else if (s_axi_bvalid & s_axi_bready)
        write_response <= 1'b0;
    end
  end

  assign s_axi_bvalid = write_response & ~port_hold;
  assign s_axi_bresp = 2'b00;

  // REGISTER WRITES
  logic [9:0] write_word;
  logic       write_low_byte;

  assign write_word = s_axi_awaddr[11:2];
  assign write_low_byte = write_take & s_axi_wstrb[0];

  always_ff @(posedge axi_clk) begin
    if (rst) begin
      {reg_crc_en, reg_ecc_en} <= CONFIG_RESET;
      reg_alert_window <= ALERT_WINDOW_RESET;
      reg_alert_filter <= ALERT_FILTER_RESET;
      reg_retry_limit <= RETRY_LIMIT_RESET;
      reg_replay_latency <= REPLAY_LATENCY_RESET;
      reg_skew0 <= '0;
      reg_skew1 <= '0;
    end else if (write_low_byte) begin
      case (write_word)
        ADDR_CONFIG[11:2]:
          {reg_crc_en, reg_ecc_en} <= s_axi_wdata[1:0];
        ADDR_ALERT_WINDOW[11:2]:
          reg_alert_window <= (s_axi_wdata[5:0] < ALERT_WINDOW_MIN) ? ALERT_WINDOW_MIN : s_axi_wdata[5:0];
        ADDR_ALERT_FILTER[11:2]:
          reg_alert_filter <= (s_axi_wdata[3:0] == 4'd0) ? ALERT_FILTER_MIN : s_axi_wdata[3:0];
        ADDR_RETRY_LIMIT[11:2]:
          reg_retry_limit <= s_axi_wdata[3:0];
        ADDR_REPLAY_LATENCY[11:2]:
          reg_replay_latency <= (s_axi_wdata[4:0] < REPLAY_LATENCY_MIN) ? REPLAY_LATENCY_MIN : s_axi_wdata[4:0];
        default: ;
      endcase

      for (int n = 0; n < SUBCHANNELS; n++) begin
        if (write_word == ADDR_SKEW[11:2] + 10'(n)) begin
          reg_skew0[n] <= clamp_skew(s_axi_wdata[2:0]);
          reg_skew1[n] <= clamp_skew(s_axi_wdata[6:4]);
        end
      end
    end
  end

  // COMMIT AND CLEAR REQUESTS
  // Both are four-phase handshakes with the core domain. A request is raised
  // only while the acknowledge is low, and a write that arrives during the
  // return phase stays pending until the next round.
  logic commit_write;
  logic commit_pending;
  logic commit_pending_next;
  logic clear_write;
  logic clear_pending;
  logic clear_pending_next;

  assign commit_write = write_low_byte & (write_word == ADDR_COMMIT[11:2]) & s_axi_wdata[0];
  assign clear_write = write_low_byte & (write_word == ADDR_COUNTER_CLEAR[11:2]) & s_axi_wdata[0];
  assign commit_pending_next = commit_write | (commit_pending & ~(commit_req & commit_ack));
  assign clear_pending_next = clear_write | (clear_pending & ~(clear_req & clear_ack));

  always_ff @(posedge axi_clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
      commit_req <= 1'b0;
      clear_pending <= 1'b0;
      clear_req <= 1'b0;
    end else begin
      commit_pending <= commit_pending_next;
      commit_req <= ~commit_ack & (commit_req | commit_pending_next);
      clear_pending <= clear_pending_next;
      clear_req <= ~clear_ack & (clear_req | clear_pending_next);
    end
  end

  // READ CHANNEL
  logic read_response;
  logic read_take;

  assign s_axi_arready = ~read_response & ~port_hold;
  assign read_take = s_axi_arvalid & s_axi_arready;

  always_ff @(posedge axi_clk) begin
    if (rst)
      read_response <= 1'b0;
    else if (read_take)
      read_response <= 1'b1;
    else if (s_axi_rvalid & s_axi_rready)
      read_response <= 1'b0;
  end

  assign s_axi_rvalid = read_response & ~port_hold;
  assign s_axi_rresp = 2'b00;

  // READ MUX
  // Counters and status come from core-domain registers. The clocks share
  // rising edges, so this is a single-cycle path of the core clock. Only the ID
  // uses the upper half word, so a flag stands in for those bits.
  logic [5:0]  read_word;
  logic [15:0] read_value;
  logic        read_is_id;
  logic [15:0] read_low;
  logic        read_id;

  assign read_word = s_axi_araddr[7:2];

  always_comb begin
    read_value = '0;
    read_is_id = 1'b0;
    if (s_axi_araddr[11:8] == ADDR_COUNTERS[11:8]) begin
      if (read_word < 6'(COUNTERS))
        read_value = counts[read_word];
    end else if (s_axi_araddr[11:8] == 4'h0) begin
      case (read_word)
        ADDR_ID[7:2]: begin
          read_value = ID_VALUE[15:0];
          read_is_id = 1'b1;
        end
        ADDR_CONFIG[7:2]:       read_value[1:0] = {reg_crc_en, reg_ecc_en};
        ADDR_ALERT_WINDOW[7:2]: read_value[5:0] = reg_alert_window;
        ADDR_ALERT_FILTER[7:2]: read_value[3:0] = reg_alert_filter;
        ADDR_RETRY_LIMIT[7:2]:  read_value[3:0] = reg_retry_limit;
        ADDR_REPLAY_LATENCY[7:2]: read_value[4:0] = reg_replay_latency;
        ADDR_COMMIT[7:2]:       read_value[0] = commit_pending;
        ADDR_STATUS[7:2]:       read_value[STATUS_WIDTH-1:0] = status;
        ADDR_ALIGN_DEPTH[7:2]:  read_value = 16'(mdp_pkg::ALIGN_DEPTH);
        default: ;
      endcase

      for (int n = 0; n < SUBCHANNELS; n++) begin
        if (read_word == ADDR_SKEW[7:2] + 6'(n))
          read_value[6:0] = {3'(reg_skew1[n]), 1'b0, 3'(reg_skew0[n])};
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_take) begin
      read_low <= read_value;
      read_id <= read_is_id;
    end
  end

  assign s_axi_rdata = {read_id ? ID_VALUE[31:16] : 16'h0000, read_low};

endmodule
