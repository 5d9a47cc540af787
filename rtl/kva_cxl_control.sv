// CXL side of the reset handshake with the engine
// After its reset the CXL side holds clear_request high until the engine has drained
// every operation accepted before the reset and cleared its FIFO pointers (engine_ack
// rises). It then lowers the request and waits for the acknowledge to fall before it
// opens the ports, so both sides start from empty FIFOs.
module kva_cxl_control (
  input  logic clk_cxl,
  input  logic rst_cxl_n,
  input  logic engine_ack,
  output logic clear_request,
  output logic cxl_run
);

  logic ack_seen;

  kva_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (clk_cxl),
    .rst_n (rst_cxl_n),
    .d     (engine_ack),
    .q     (ack_seen)
  );

  // Request, wait for the acknowledge to fall, run
  always_ff @(posedge clk_cxl or negedge rst_cxl_n) begin
    if (!rst_cxl_n) begin
      clear_request <= 1'b1;
      cxl_run <= 1'b0;
    end else begin
      if (clear_request && ack_seen) begin
        clear_request <= 1'b0;
      end
      if (!clear_request && !ack_seen) begin
        cxl_run <= 1'b1;
      end
    end
  end

endmodule
