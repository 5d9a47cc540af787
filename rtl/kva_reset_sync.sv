// Reset synchronizer: asserts asynchronously, releases after two clock edges
module kva_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic reset_stage1;
  logic reset_stage2;
  logic scan_mode_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // Scan bypass as kit cells, so that case analysis on scan_mode cuts the
  // raw reset path; a synthesized mux gets folded into the reset logic.
  INVx1_ASAP7_75t_R u_bypass_inv (
    .A  (scan_mode),
    .Y  (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass_mux (
    .A1 (reset_stage2),
    .A2 (scan_mode_n),
    .B1 (rst_in_n),
    .B2 (scan_mode),
    .Y  (rst_out_n)
  );

endmodule
