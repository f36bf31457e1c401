// Retirement delay line, log tail and credit return of one channel.
module mdp_retry_retire (
  input  logic       clk,
  input  logic       rst,
  input  logic [5:0] cfg_window,
  input  logic       clear,              // alert detected in this cycle
  input  logic [1:0] insert,             // a line of the subchannel enters its window
  output logic [1:0] credit,
  output logic [7:0] tail,               // wrap bit and log address
  output logic       retire_any,
  output logic       empty
);

  localparam int STAGES = 63;

  logic [1:0] stage [STAGES];
  logic [5:0] window;
  logic [5:0] entry_stage;
  logic [1:0] retire;
  logic [STAGES-1:0] occupied;

  // ENTRY POSITION
  // A line seen in cycle A+1 is written at stage ALERT_WINDOW-1, reaches
  // stage 0 in A+ALERT_WINDOW+1 and returns its credit in A+ALERT_WINDOW+2.
  // Lines already inside keep their place when the window changes.
  assign window      = (cfg_window < 6'd8) ? 6'd8 : cfg_window;
  assign entry_stage = window - 6'd1;

  // RETIREMENT
  assign retire     = stage[0] & {2{!clear}};
  assign retire_any = |retire;

  always_comb begin
    for (int k = 0; k < STAGES; k++) begin
      occupied[k] = |stage[k];
    end
  end

  assign empty = !(|occupied);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= '0;
      tail   <= '0;
      for (int k = 0; k < STAGES; k++) begin
        stage[k] <= '0;
      end
    end else begin
      credit <= retire;
      tail   <= tail + {7'd0, retire[0]} + {7'd0, retire[1]};

      // DELAY LINE
      for (int k = 0; k < STAGES - 1; k++) begin
        if (clear) begin
          stage[k] <= '0;
        end else if (entry_stage == 6'(k)) begin
          stage[k] <= stage[k + 1] | insert;
        end else begin
          stage[k] <= stage[k + 1];
        end
      end
      if (clear) begin
        stage[STAGES - 1] <= '0;
      end else if (entry_stage == 6'(STAGES - 1)) begin
        stage[STAGES - 1] <= insert;
      end else begin
        stage[STAGES - 1] <= '0;
      end
    end
  end

endmodule
