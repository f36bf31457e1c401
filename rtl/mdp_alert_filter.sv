// ALERT_n sampler and low-pulse filter of one channel.
module mdp_alert_filter (
  input  logic       clk,
  input  logic       rst,
  input  logic       alert_n,
  input  logic [3:0] cfg_filter,
  output logic       alert_event
);

  logic       sample;
  logic       fired;
  logic [3:0] low_count;
  logic [4:0] threshold;
  logic       reached;

  // A filter of 0 counts as 1. The compare is at least, not equal, so that
  // a filter lowered during a pulse still fires.
  assign threshold = (cfg_filter == 4'd0) ? 5'd1 : {1'b0, cfg_filter};
  assign reached   = ({1'b0, low_count} + 5'd1) >= threshold;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample      <= 1'b1;
      fired       <= 1'b0;
      low_count   <= '0;
      alert_event <= 1'b0;
    end else begin
      sample      <= alert_n;
      alert_event <= 1'b0;

      // one event per low pulse
      if (sample) begin
        fired     <= 1'b0;
        low_count <= '0;
      end else if (!fired) begin
        if (reached) begin
          fired       <= 1'b1;
          alert_event <= 1'b1;
        end else begin
          low_count <= low_count + 4'd1;
        end
      end
    end
  end

endmodule
