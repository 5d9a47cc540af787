// Idle monitor and regional gate enable of one slice
// A request counts as outstanding from its wake until its response reaches the
// column stop. The gate may close only when nothing is outstanding, the slice reports
// idle and the programmed delay has run since the last wake or response. The wake
// goes straight into the enable flop, because it has a whole cycle to cross the spine,
// and the count and the delay take it one cycle later from a register beside them, which
// holds the gate open in that cycle. The delay starts from the reset value of IDLE_DELAY,
// so the gate stays open for that many cycles after reset while the slice's own
// synchronizers release.
module kva_idle_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] wake,
  input  logic       response,
  input  logic       idle_state,
  input  logic [7:0] idle_delay,
  input  logic       force_open,
  output logic       gate_enable
);

  logic [4:0] outstanding;
  logic [7:0] delay;
  logic [1:0] wake_seen;
  logic       hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_seen <= '0;
      outstanding <= '0;
      delay <= 8'd16;
    end else begin
      wake_seen <= wake;
      outstanding <= outstanding + {4'd0, wake_seen[0]} + {4'd0, wake_seen[1]} - {4'd0, response};
      if (wake_seen != 2'b00 || response) begin
        delay <= idle_delay;
      end else if (delay != '0) begin
        delay <= delay - 8'd1;
      end
    end
  end

  assign hold = (wake_seen != 2'b00) || (outstanding != '0) || !idle_state || (delay != '0);

  // Gate enable flop, placed beside the gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= force_open || (wake != 2'b00) || hold;
    end
  end

endmodule
