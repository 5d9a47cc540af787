// Clock and reset root: scan muxes, clk_cfg divider and reset synchronizers
module kva_clock_root (
  input  logic clk_eng,
  input  logic clk_cxl,
  input  logic clk_scan,
  input  logic scan_mode,
  input  logic rst_eng_n,
  input  logic rst_cxl_n,
  output logic clk_eng_root,
  output logic clk_cxl_root,
  output logic clk_cfg,
  output logic clk_cfg_out,
  output logic rst_eng_sync_n,
  output logic rst_cxl_sync_n
);

  logic cxl_domain_reset_n;
  logic cfg_divider;
  logic cfg_divided;

  // Scan clock selection
  kva_clock_mux u_eng_mux (
    .clk_func (clk_eng),
    .clk_test (clk_scan),
    .sel      (scan_mode),
    .clk_out  (clk_eng_root)
  );

  kva_clock_mux u_cxl_mux (
    .clk_func (clk_cxl),
    .clk_test (clk_scan),
    .sel      (scan_mode),
    .clk_out  (clk_cxl_root)
  );

  // Reset synchronizers
  kva_reset_sync u_eng_reset_sync (
    .clk       (clk_eng_root),
    .rst_in_n  (rst_eng_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_eng_sync_n)
  );

  // An engine reset also resets the CXL side, so the host sees it as a CXL reset
  assign cxl_domain_reset_n = rst_cxl_n & rst_eng_n;

  kva_reset_sync u_cxl_reset_sync (
    .clk       (clk_cxl_root),
    .rst_in_n  (cxl_domain_reset_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_cxl_sync_n)
  );

  // clk_cfg divider
  // The divider stays low in reset and first rises on the third clk_eng edge after
  // the release. The generated clock is defined on the buffer output.
  always_ff @(posedge clk_eng_root or negedge rst_eng_sync_n) begin
    if (!rst_eng_sync_n) begin
      cfg_divider <= 1'b0;
    end else begin
      cfg_divider <= !cfg_divider;
    end
  end

  BUFx4_ASAP7_75t_R u_cfg_buffer (
    .A (cfg_divider),
    .Y (cfg_divided)
  );

  kva_clock_mux u_cfg_mux (
    .clk_func (cfg_divided),
    .clk_test (clk_scan),
    .sel      (scan_mode),
    .clk_out  (clk_cfg)
  );

  assign clk_cfg_out = cfg_divided;

endmodule
