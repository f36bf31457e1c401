// Write retry of one channel, with its ALERT_n filter, write-order log and replay sequencer.
module mdp_channel_retry (
  input  logic       clk,
  input  logic       rst,
  input  logic       port_hold_next,     // the top holds its ports low next cycle
  input  logic       scan_en,

  input  logic       alert_n,

  // LINE EVENTS FROM THE PARTITIONS
  input  logic       line0_valid,
  input  logic [5:0] line0_slot,
  input  logic [7:0] line0_tag,
  input  logic       line0_rank,
  input  logic       line1_valid,
  input  logic [5:0] line1_slot,
  input  logic [7:0] line1_tag,
  input  logic       line1_rank,

  // CONTROLLER REPLAY LINK
  output logic       ctl_rp_req,
  input  logic       ctl_rp_ack,
  output logic       ctl_rp_valid,
  input  logic       ctl_rp_ready,
  output logic [7:0] ctl_rp_tag,
  output logic       ctl_rp_rank,
  output logic       ctl_rp_subch,
  input  logic [1:0] ctl_rp_phase,

  // PARTITION REPLAY PORTS
  output logic [1:0] rp_read,
  output logic [5:0] rp_slot,
  output logic [1:0] rp_launch,
  output logic [1:0] rp_phase,
  output logic       rp_rank,
  output logic [1:0] rp_hold_next,
  output logic [1:0] rp_ack_open,
  output logic [1:0] credit,

  // COMMITTED CONFIGURATION
  input  logic [5:0] cfg_window,
  input  logic [3:0] cfg_filter,
  input  logic [3:0] cfg_retry_limit,
  input  logic [4:0] cfg_replay_latency,

  // STATUS
  output logic       alert_event,
  output logic       walk_event,
  output logic       fatal,
  output logic       walk_active,
  output logic       idle
);

  logic        queue_write;
  logic [6:0]  queue_address;
  logic [15:0] queue_entry;
  logic [7:0]  head;
  logic [7:0]  head_next;
  logic        queue_empty;
  logic        queue_empty_next;

  logic        walking;
  logic        log_read;
  logic [6:0]  log_read_address;
  // Entries use the low 16 bits of a log word, and the rest are written as zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] log_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [7:0]  tail;
  logic        retire_any;
  logic        delay_empty;
  logic        lines_open;
  logic [1:0]  replay_insert;
  logic [1:0]  insert;
  logic        quiet;

  logic        offer_taken;
  logic [5:0]  offer_slot;
  logic        launch_waiting;
  logic        launch_busy;

  // ALERT_N
  mdp_alert_filter u_alert (
    .clk         (clk),
    .rst         (rst),
    .alert_n     (alert_n),
    .cfg_filter  (cfg_filter),
    .alert_event (alert_event)
  );

  // WRITE QUEUE
  mdp_retry_queue u_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .line0_valid (line0_valid),
    .line0_slot  (line0_slot),
    .line0_tag   (line0_tag),
    .line0_rank  (line0_rank),
    .line1_valid (line1_valid),
    .line1_slot  (line1_slot),
    .line1_tag   (line1_tag),
    .line1_rank  (line1_rank),
    .port_busy   (walking),
    .log_write   (queue_write),
    .log_address (queue_address),
    .log_entry   (queue_entry),
    .head        (head),
    .empty       (queue_empty),
    .head_next   (head_next),
    .empty_next  (queue_empty_next)
  );

  // WRITE-ORDER LOG
  sram_128x64 u_log (
    .clk          (clk),
    .chip_enable  (queue_write || log_read),
    .write_enable (queue_write),
    .address      (log_read ? log_read_address : queue_address),
    .write_data   ({48'd0, queue_entry}),
    .read_data    (log_read_data)
  );

  // RETIREMENT
  // New lines enter their window only outside a request or walk, and
  // replayed lines after their launch. The two never meet, because ready
  // rises only in the cycle after the last launch.
  assign insert = ({line1_valid, line0_valid} & {2{lines_open}}) | replay_insert;

  mdp_retry_retire u_retire (
    .clk        (clk),
    .rst        (rst),
    .cfg_window (cfg_window),
    .clear      (alert_event),
    .insert     (insert),
    .credit     (credit),
    .tail       (tail),
    .retire_any (retire_any),
    .empty      (delay_empty)
  );

  // WALK SEQUENCER
  mdp_retry_walk u_walk (
    .clk              (clk),
    .rst              (rst),
    .port_hold_next   (port_hold_next),
    .scan_en          (scan_en),
    .alert_event      (alert_event),
    .cfg_retry_limit  (cfg_retry_limit),
    .ctl_rp_req       (ctl_rp_req),
    .ctl_rp_ack       (ctl_rp_ack),
    .ctl_rp_valid     (ctl_rp_valid),
    .ctl_rp_ready     (ctl_rp_ready),
    .ctl_rp_tag       (ctl_rp_tag),
    .ctl_rp_rank      (ctl_rp_rank),
    .ctl_rp_subch     (ctl_rp_subch),
    .offer_taken      (offer_taken),
    .offer_slot       (offer_slot),
    .launch_waiting   (launch_waiting),
    .rp_hold_next     (rp_hold_next),
    .rp_ack_open      (rp_ack_open),
    .walking          (walking),
    .log_read         (log_read),
    .log_read_address (log_read_address),
    .log_read_data    (log_read_data[15:0]),
    .head             (head),
    .head_next        (head_next),
    .tail             (tail),
    .queue_empty      (queue_empty),
    .queue_empty_next (queue_empty_next),
    .retire_any       (retire_any),
    .lines_open       (lines_open),
    .walk_event       (walk_event),
    .fatal            (fatal),
    .quiet            (quiet)
  );

  // LAUNCH DELAY LINE
  mdp_retry_launch u_launch (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cfg_latency   (cfg_replay_latency),
    .alert_event   (alert_event),
    .offer_shown   (ctl_rp_valid),
    .offer_taken   (offer_taken),
    .offer_subch   (ctl_rp_subch),
    .offer_slot    (offer_slot),
    .offer_rank    (ctl_rp_rank),
    .offer_phase   (ctl_rp_phase),
    .rp_read       (rp_read),
    .rp_slot       (rp_slot),
    .rp_launch     (rp_launch),
    .rp_phase      (rp_phase),
    .rp_rank       (rp_rank),
    .replay_insert (replay_insert),
    .waiting       (launch_waiting),
    .busy          (launch_busy)
  );

  // STATUS
  assign walk_active = ctl_rp_req;
  assign idle        = delay_empty && queue_empty && !line0_valid && !line1_valid && quiet && !launch_busy;

endmodule
