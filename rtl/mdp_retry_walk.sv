// Replay request, log walk, retry count and fatal status of one channel.
module mdp_retry_walk (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_hold_next,     // the top holds its ports low next cycle
  input  logic        scan_en,

  input  logic        alert_event,
  input  logic [3:0]  cfg_retry_limit,

  // CONTROLLER REPLAY LINK
  output logic        ctl_rp_req,
  input  logic        ctl_rp_ack,
  output logic        ctl_rp_valid,
  input  logic        ctl_rp_ready,
  output logic [7:0]  ctl_rp_tag,
  output logic        ctl_rp_rank,
  output logic        ctl_rp_subch,

  // HANDOUT
  output logic        offer_taken,        // the controller takes the offer in this cycle
  output logic [5:0]  offer_slot,
  input  logic        launch_waiting,     // a line handed out waits for its launch

  output logic [1:0]  rp_hold_next,       // one copy a subchannel
  output logic [1:0]  rp_ack_open,

  // LOG
  output logic        walking,            // the log port belongs to the walk
  output logic        log_read,
  output logic [6:0]  log_read_address,
  input  logic [15:0] log_read_data,      // tag, rank, subchannel, slot
  input  logic [7:0]  head,
  input  logic [7:0]  head_next,
  input  logic [7:0]  tail,
  input  logic        queue_empty,
  input  logic        queue_empty_next,

  // DELAY LINE
  input  logic        retire_any,
  output logic        lines_open,         // new lines enter their window

  // STATUS
  output logic        walk_event,
  output logic        fatal,
  output logic        quiet               // no request, walk or restart
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    ACKED,
    WALK,
    RESTART,
    STOPPED
  } state_t;

  // After an alert in cycle D during a walk the timer runs to D+6, the log is
  // read then and the first offer of the restart is valid in D+8.
  localparam logic [2:0] RESTART_DELAY = 3'd5;

  state_t     state;
  logic       req_q;
  logic       hold_q;
  logic       ack_q;
  logic       ready_q;
  logic       shown_q;
  logic [7:0] read_next;
  logic       log_data_valid;
  logic       offer_valid;
  logic       offer_next;
  logic       offer_last;
  logic [2:0] restart_timer;
  logic [3:0] retry_count;

  logic       handshake;
  logic       log_empty;
  logic       ack_now;
  logic       restart_due;
  logic       start_ready;
  logic       fatal_start;
  logic       start;
  logic       empty_end;
  logic       start_read;
  logic       step;
  logic       step_read;
  logic       walk_end;
  logic       last_taken;
  logic       request_next;
  logic       acked_next;
  logic       empty_next;
  logic       hold_next;

  // REGISTERED CONTROLLER INPUTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q   <= 1'b0;
      ready_q <= 1'b0;
      shown_q <= 1'b0;
    end else begin
      ack_q   <= ctl_rp_ack;
      ready_q <= ctl_rp_ready;
      shown_q <= ctl_rp_valid;
    end
  end

  // WALK START
  // An empty walk has no line to blame, so it is neither counted nor refused.
  assign handshake   = shown_q && ready_q;
  assign log_empty   = queue_empty && (tail == head);
  assign ack_now     = (state == REQUEST) && ack_q;
  assign restart_due = (state == RESTART) && !alert_event && (restart_timer == 3'd0);
  assign start_ready = queue_empty && (ack_now || state == ACKED || restart_due);
  assign empty_end   = start_ready && log_empty;
  assign fatal_start = start_ready && !log_empty && (retry_count >= cfg_retry_limit);
  assign start       = start_ready && !fatal_start;
  assign start_read  = start && !log_empty;

  // WALK STEP
  // A step loads the offer from the log's read data and reads the next
  // entry. It runs once after the first log read of a walk and then in the
  // cycle after each handshake.
  assign step      = (state == WALK) && log_data_valid && (!offer_valid || handshake)
                     && !alert_event;
  assign step_read = step && (read_next != head);
  assign walk_end  = (state == WALK) && handshake && offer_last;

  // REQUEST FALL
  // The request must be low in the cycle of walk_end or empty_end, so its
  // register falls one cycle ahead: when the newest entry is taken at the
  // port, or when an empty walk can start in the next cycle. No line retires
  // while a request waits, so the tail stays as it is. A restart always finds
  // the entries that it handed out still in the log, so only a first walk
  // can be empty.
  assign offer_taken = ctl_rp_valid && ctl_rp_ready;
  assign last_taken  = (state == WALK) && offer_taken && offer_last && !alert_event;

  assign request_next = ((state == IDLE) && alert_event) || ((state == REQUEST) && !ack_q)
                        || (walk_end && alert_event);
  assign acked_next   = ((state == REQUEST) && ack_q) || (state == ACKED);
  assign empty_next   = !start_ready && queue_empty_next && (tail == head_next)
                        && ((request_next && ctl_rp_ack) || acked_next);

  assign walking          = (state == WALK);
  assign log_read         = start_read || step_read;
  assign log_read_address = start_read ? tail[6:0] : read_next[6:0];

  // CONTROLLER OUTPUTS
  // The request and the offer leave straight from registers, because their
  // pins lie on the north edge across the partitions. Both registers take the
  // top's port hold one cycle ahead, so the ports are low from the first edge
  // that samples the reset.
  assign ctl_rp_req = req_q;

  always_comb begin
    offer_next = offer_valid;
    if (state == WALK) begin
      if (walk_end || alert_event) begin
        offer_next = 1'b0;
      end else if (step) begin
        offer_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || port_hold_next) begin
      ctl_rp_valid <= 1'b0;
    end else begin
      ctl_rp_valid <= offer_next && !offer_taken;
    end
  end

  // PARTITION HOLD
  // Each partition registers the hold next to its ctl_wr_ready. The
  // acknowledge is late and enters each partition on its north edge, so the
  // hold leaves here in two parts: the hold of the next cycle without the
  // acknowledge, and whether an acknowledge in this cycle starts one. Lines
  // handed out keep ctl_wr_ready low up to the cycle of the last launch.
  assign hold_next    = start_ready ? !empty_end : (ack_now || (hold_q && !walk_end));
  assign rp_hold_next = {2{hold_next || launch_waiting}};
  assign rp_ack_open  = {2{request_next}};

  // DELAY LINE
  assign lines_open = (state == IDLE) && !alert_event;

  // STATUS
  assign fatal = (state == STOPPED);
  assign quiet = (state == IDLE) || (state == STOPPED);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= IDLE;
      req_q          <= 1'b0;
      hold_q         <= 1'b0;
      read_next      <= '0;
      log_data_valid <= 1'b0;
      offer_valid    <= 1'b0;
      offer_last     <= 1'b0;
      restart_timer  <= '0;
      retry_count    <= '0;
      walk_event     <= 1'b0;
    end else begin
      walk_event <= start;

      offer_valid <= offer_next;
      hold_q      <= hold_next;

      case (state)
        IDLE: begin
          if (alert_event) begin
            state <= REQUEST;
            req_q <= 1'b1;
          end
        end

        REQUEST: begin
          if (ack_q && !start_ready) begin
            state <= ACKED;
          end
        end

        WALK: begin
          if (walk_end) begin
            offer_last <= 1'b0;
            // An alert in the cycle after the last handshake is a new request.
            state      <= alert_event ? REQUEST : IDLE;
            req_q      <= alert_event;
          end else if (alert_event) begin
            state          <= RESTART;
            restart_timer  <= RESTART_DELAY;
            offer_last     <= 1'b0;
            log_data_valid <= 1'b0;
          end else if (step) begin
            offer_last  <= !step_read;
            if (step_read) begin
              read_next <= read_next + 8'd1;
            end else begin
              log_data_valid <= 1'b0;
            end
          end
        end

        RESTART: begin
          if (alert_event) begin
            restart_timer <= RESTART_DELAY;
          end else if (restart_timer != 3'd0) begin
            restart_timer <= restart_timer - 3'd1;
          end
        end

        default: begin
        end
      endcase

      if (last_taken || empty_next || port_hold_next) begin
        req_q <= 1'b0;
      end

      // walk start, empty walk or fatal status
      if (start_ready) begin
        if (fatal_start) begin
          state <= STOPPED;
          req_q <= 1'b0;
        end else if (empty_end) begin
          state <= IDLE;
          req_q <= 1'b0;
        end else begin
          state          <= WALK;
          log_data_valid <= 1'b1;
          read_next      <= tail + 8'd1;
        end
      end

      // Walks are counted while the oldest unretired entry stays the same.
      if (retire_any) begin
        retry_count <= '0;
      end else if (start_read) begin
        retry_count <= retry_count + 4'd1;
      end
    end
  end

  // OFFER
  logic offer_clk;

  clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    ctl_rp_tag   <= log_read_data[15:8];
    ctl_rp_rank  <= log_read_data[7];
    ctl_rp_subch <= log_read_data[6];
    offer_slot   <= log_read_data[5:0];
  end

endmodule
