// Line verdict and return gearbox of the controller read link.
module mdp_rd_return (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_hold,
  input  logic         scan_en,
  input  logic         half_valid,
  input  logic         half_second,
  input  logic [255:0] half_data,
  input  logic [63:0]  half_fix,
  input  logic [9:0]   half_blame,
  input  logic         half_uncorrectable,
  output logic         ctl_rd_valid,
  input  logic         ctl_rd_ready,
  output logic         ctl_rd_last,
  output logic [255:0] ctl_rd_data,
  output logic [5:0]   ctl_rd_err,
  output logic         corr_valid,
  output logic [3:0]   corr_device,
  output logic         uncorr,
  output logic         overrun,
  output logic         busy
);

  // LINE VERDICT
  // Half 0 waits here for one cycle because both beats carry the verdict,
  // which is formed when half 1 arrives.
  logic [255:0] waiting_data_q;
  logic [63:0]  waiting_fix_q;
  logic [9:0]   waiting_blame_q;
  logic         waiting_uncorrectable_q;
  logic [9:0]   blame;
  logic [44:0]  blame_pairs;
  logic         line_uncorrectable;
  logic         line_corrected;
  logic [3:0]   device;
  logic [5:0]   flags;

  assign blame = waiting_blame_q | half_blame;

  always_comb begin
    int n;
    n = 0;
    for (int i = 0; i < 10; i++) begin
      for (int j = i + 1; j < 10; j++) begin
        blame_pairs[n] = blame[i] & blame[j];
        n++;
      end
    end
  end

  always_comb begin
    device = '0;
    for (int i = 0; i < 10; i++) begin
      device = device | (blame[i] ? 4'(i) : 4'd0);
    end
  end

  assign line_uncorrectable = waiting_uncorrectable_q || half_uncorrectable || (|blame_pairs);
  assign line_corrected = (|blame) && !line_uncorrectable;
  assign flags = {line_uncorrectable, line_corrected, line_corrected ? device : 4'd0};

  // BEAT CONTROL
  // A line falls due when its half 1 is in the decode register. It is taken
  // only if no earlier beat is left for the next cycle, otherwise it is
  // dropped whole.
  logic out_valid;
  logic out_last;
  logic taken;
  logic line_due;
  logic accept;
  logic load_first;
  logic load_second;
  logic hold_second;

  assign ctl_rd_valid = out_valid;
  assign ctl_rd_last = out_last;
  assign taken = ctl_rd_valid && ctl_rd_ready;
  assign line_due = half_valid && half_second;
  assign accept = !out_valid || (out_last && taken);
  assign load_first = line_due && accept;
  assign load_second = out_valid && !out_last && taken;
  assign hold_second = out_valid && !out_last && !taken;

  // The hold clears the valid register rather than masking the port, to keep
  // the reset pin off the output path. The top masks the cycle in between.
  always_ff @(posedge clk) begin
    if (rst || port_hold) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= load_first || load_second || (out_valid && !taken);
      out_last <= load_second || (out_last && !taken);
    end
  end

  // EVENTS AND FLAGS
  // The flags are reset like the control state to keep the error port and
  // the blamed device known after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_rd_err <= '0;
      corr_valid <= 1'b0;
      uncorr <= 1'b0;
      overrun <= 1'b0;
    end else begin
      if (load_first) begin
        ctl_rd_err <= flags;
      end
      corr_valid <= load_first && line_corrected;
      uncorr <= load_first && line_uncorrectable;
      overrun <= line_due && !accept;
    end
  end

  // CORRECTION
  // A beat 1 follows its own line's registered verdict, and any other load is
  // a beat 0 that takes the verdict formed in this cycle. An uncorrectable
  // line leaves as received.
  logic [255:0] correction;
  logic [7:0]   error_value;
  logic         apply_correction;

  always_comb begin
    correction = '0;
    for (int p = 0; p < 4; p++) begin
      error_value = waiting_fix_q[16*p+8 +: 8];
      for (int d = 0; d < 8; d++) begin
        if (waiting_fix_q[16*p + d]) begin
          correction[32*(2*p) + 4*d +: 4] = error_value[3:0];
          correction[32*(2*p+1) + 4*d +: 4] = error_value[7:4];
        end
      end
    end
  end

  assign apply_correction = (out_valid && !out_last) ? !ctl_rd_err[5] : !line_uncorrectable;

  // DATA REGISTERS
  // While beat 0 is held this register keeps beat 1. The halves behind it
  // belong to lines that are dropped.
  logic waiting_clk;
  logic beat_clk;

  clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (half_valid && !hold_second),
    .test_enable (scan_en),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_data_q <= half_data;
    waiting_fix_q <= half_fix;
    waiting_blame_q <= half_blame;
    waiting_uncorrectable_q <= half_uncorrectable;
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (load_first || load_second),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    ctl_rd_data <= waiting_data_q ^ (correction & {256{apply_correction}});
  end

  assign corr_device = ctl_rd_err[3:0];
  assign busy = out_valid;

endmodule
