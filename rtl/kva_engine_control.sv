// Engine side of the CXL reset handshake, gate forcing and status for the registers
// When the CXL side asks for a clear, the engine stops reading the ingress FIFO, lets
// every operation already inside complete and discards its response. Once nothing is
// left in flight it clears its FIFO pointers and acknowledges. The regional gates are
// forced open during a flush, and the idle monitors hold them open after reset.
module kva_engine_control #(
  parameter int SLICES = 8
) (
  input  logic              clk_eng,
  input  logic              rst_eng_n,
  input  logic              clear_request,
  input  logic              pipeline_busy,
  input  logic              inflight_zero,
  input  logic              flush_busy,
  input  logic [SLICES-1:0] rst_mc_n,
  input  logic [SLICES-1:0] flush_done,
  input  logic [SLICES-1:0] gate_enable,
  output logic              cxl_blocked,
  output logic              pointer_clear,
  output logic              engine_ack,
  output logic              force_open,
  output logic [SLICES-1:0] channel_reset_seen,
  output logic [SLICES-1:0] flush_done_status,
  output logic [SLICES-1:0] gate_status
);

  logic              clear_seen;
  logic              draining;
  logic              drained;
  logic [SLICES-1:0] channel_reset_sync_n;
  logic [SLICES-1:0] channel_running;
  logic              cfg_phase;

  kva_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_clear_sync (
    .clk   (clk_eng),
    .rst_n (rst_eng_n),
    .d     (clear_request),
    .q     (clear_seen)
  );

  // Drain, acknowledge, normal
  // Blocking includes the raw synchronized request, so the ingress stops reading in
  // the same cycle that the request is first seen.
  assign drained = draining && !pipeline_busy && inflight_zero;
  assign pointer_clear = drained;
  assign cxl_blocked = draining || engine_ack || clear_seen;

  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      draining <= 1'b1;
      engine_ack <= 1'b0;
    end else begin
      if (!draining && !engine_ack && clear_seen) begin
        draining <= 1'b1;
      end
      if (drained) begin
        draining <= 1'b0;
        engine_ack <= 1'b1;
      end
      if (engine_ack && !clear_seen) begin
        engine_ack <= 1'b0;
      end
    end
  end

  // Gate forcing
  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      force_open <= 1'b1;
    end else begin
      force_open <= flush_busy;
    end
  end

  // Channel resets, raw into clk_eng
  // A channel counts as running once it has been seen out of reset since the
  // engine reset. A channel reset that outlasts rst_eng_n, as at power-up, then
  // sets no ERROR bit, since the engine reset has already ended every operation.
  kva_sync #(
    .WIDTH       (SLICES),
    .RESET_VALUE ({SLICES{1'b0}})
  ) u_channel_reset_sync (
    .clk   (clk_eng),
    .rst_n (rst_eng_n),
    .d     (rst_mc_n),
    .q     (channel_reset_sync_n)
  );

  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      channel_running <= '0;
    end else begin
      channel_running <= channel_running | channel_reset_sync_n;
    end
  end

  // Status toward clk_cfg
  // These registers change only on the clk_eng edges where clk_cfg falls, so the
  // register block never samples a value that moves at its own edge. cfg_phase
  // follows the divider in the clock root from the same reset.
  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      cfg_phase <= 1'b0;
      channel_reset_seen <= '0;
      flush_done_status <= '0;
      gate_status <= '1;
    end else begin
      cfg_phase <= !cfg_phase;
      if (cfg_phase) begin
        channel_reset_seen <= channel_running & ~channel_reset_sync_n;
        flush_done_status <= flush_done;
        gate_status <= gate_enable;
      end
    end
  end

endmodule
