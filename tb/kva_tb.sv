// Top-level testbench of kva_top
module kva_tb;
  import kva_tb_pkg::*;
  import kva_tb_tests::*;

  // Ports of the design
  // The inputs that the testbench drives itself hold idle levels from time zero: clocks
  // low, resets released until the start-up pulse, scan off unless the test sets shift mode
  logic         clk_eng = 1'b0;
  logic         clk_cxl = 1'b0;
  logic         clk_mc [8] = '{default: 1'b0};
  logic         clk_scan = 1'b0;
  logic         clk_cfg_out;
  logic         rst_eng_n = 1'b1;
  logic         rst_cxl_n = 1'b1;
  logic [7:0]   rst_mc_n = '1;
  logic         cxl_req_ready;
  logic         cxl_req0_valid;
  logic [151:0] cxl_req0_data;
  logic         cxl_req1_valid;
  logic [151:0] cxl_req1_data;
  logic         cxl_rsp0_valid;
  logic         cxl_rsp0_ready;
  logic [87:0]  cxl_rsp0_data;
  logic         cxl_rsp1_valid;
  logic         cxl_rsp1_ready;
  logic [87:0]  cxl_rsp1_data;
  logic         mc_req_valid [8];
  logic         mc_req_ready [8];
  logic         mc_req_write [8];
  logic         mc_req_last [8];
  logic [33:0]  mc_req_addr [8];
  logic [255:0] mc_req_data [8];
  logic         mc_rsp_valid [8];
  logic         mc_rsp_ready [8];
  logic [255:0] mc_rsp_data [8];
  logic         mc_rsp_last [8];
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [103:0] scan_in = '0;
  logic [103:0] scan_out;

  kva_top dut (
    .clk_eng          (clk_eng),
    .clk_cxl          (clk_cxl),
    .clk_mc0          (clk_mc[0]),
    .clk_mc1          (clk_mc[1]),
    .clk_mc2          (clk_mc[2]),
    .clk_mc3          (clk_mc[3]),
    .clk_mc4          (clk_mc[4]),
    .clk_mc5          (clk_mc[5]),
    .clk_mc6          (clk_mc[6]),
    .clk_mc7          (clk_mc[7]),
    .clk_scan         (clk_scan),
    .clk_cfg_out      (clk_cfg_out),
    .rst_eng_n        (rst_eng_n),
    .rst_cxl_n        (rst_cxl_n),
    .rst_mc0_n        (rst_mc_n[0]),
    .rst_mc1_n        (rst_mc_n[1]),
    .rst_mc2_n        (rst_mc_n[2]),
    .rst_mc3_n        (rst_mc_n[3]),
    .rst_mc4_n        (rst_mc_n[4]),
    .rst_mc5_n        (rst_mc_n[5]),
    .rst_mc6_n        (rst_mc_n[6]),
    .rst_mc7_n        (rst_mc_n[7]),
    .cxl_req_ready    (cxl_req_ready),
    .cxl_req0_valid   (cxl_req0_valid),
    .cxl_req0_data    (cxl_req0_data),
    .cxl_req1_valid   (cxl_req1_valid),
    .cxl_req1_data    (cxl_req1_data),
    .cxl_rsp0_valid   (cxl_rsp0_valid),
    .cxl_rsp0_ready   (cxl_rsp0_ready),
    .cxl_rsp0_data    (cxl_rsp0_data),
    .cxl_rsp1_valid   (cxl_rsp1_valid),
    .cxl_rsp1_ready   (cxl_rsp1_ready),
    .cxl_rsp1_data    (cxl_rsp1_data),
    .mc0_req_valid    (mc_req_valid[0]),
    .mc0_req_ready    (mc_req_ready[0]),
    .mc0_req_write    (mc_req_write[0]),
    .mc0_req_last     (mc_req_last[0]),
    .mc0_req_addr     (mc_req_addr[0]),
    .mc0_req_data     (mc_req_data[0]),
    .mc0_rsp_valid    (mc_rsp_valid[0]),
    .mc0_rsp_ready    (mc_rsp_ready[0]),
    .mc0_rsp_data     (mc_rsp_data[0]),
    .mc0_rsp_last     (mc_rsp_last[0]),
    .mc1_req_valid    (mc_req_valid[1]),
    .mc1_req_ready    (mc_req_ready[1]),
    .mc1_req_write    (mc_req_write[1]),
    .mc1_req_last     (mc_req_last[1]),
    .mc1_req_addr     (mc_req_addr[1]),
    .mc1_req_data     (mc_req_data[1]),
    .mc1_rsp_valid    (mc_rsp_valid[1]),
    .mc1_rsp_ready    (mc_rsp_ready[1]),
    .mc1_rsp_data     (mc_rsp_data[1]),
    .mc1_rsp_last     (mc_rsp_last[1]),
    .mc2_req_valid    (mc_req_valid[2]),
    .mc2_req_ready    (mc_req_ready[2]),
    .mc2_req_write    (mc_req_write[2]),
    .mc2_req_last     (mc_req_last[2]),
    .mc2_req_addr     (mc_req_addr[2]),
    .mc2_req_data     (mc_req_data[2]),
    .mc2_rsp_valid    (mc_rsp_valid[2]),
    .mc2_rsp_ready    (mc_rsp_ready[2]),
    .mc2_rsp_data     (mc_rsp_data[2]),
    .mc2_rsp_last     (mc_rsp_last[2]),
    .mc3_req_valid    (mc_req_valid[3]),
    .mc3_req_ready    (mc_req_ready[3]),
    .mc3_req_write    (mc_req_write[3]),
    .mc3_req_last     (mc_req_last[3]),
    .mc3_req_addr     (mc_req_addr[3]),
    .mc3_req_data     (mc_req_data[3]),
    .mc3_rsp_valid    (mc_rsp_valid[3]),
    .mc3_rsp_ready    (mc_rsp_ready[3]),
    .mc3_rsp_data     (mc_rsp_data[3]),
    .mc3_rsp_last     (mc_rsp_last[3]),
    .mc4_req_valid    (mc_req_valid[4]),
    .mc4_req_ready    (mc_req_ready[4]),
    .mc4_req_write    (mc_req_write[4]),
    .mc4_req_last     (mc_req_last[4]),
    .mc4_req_addr     (mc_req_addr[4]),
    .mc4_req_data     (mc_req_data[4]),
    .mc4_rsp_valid    (mc_rsp_valid[4]),
    .mc4_rsp_ready    (mc_rsp_ready[4]),
    .mc4_rsp_data     (mc_rsp_data[4]),
    .mc4_rsp_last     (mc_rsp_last[4]),
    .mc5_req_valid    (mc_req_valid[5]),
    .mc5_req_ready    (mc_req_ready[5]),
    .mc5_req_write    (mc_req_write[5]),
    .mc5_req_last     (mc_req_last[5]),
    .mc5_req_addr     (mc_req_addr[5]),
    .mc5_req_data     (mc_req_data[5]),
    .mc5_rsp_valid    (mc_rsp_valid[5]),
    .mc5_rsp_ready    (mc_rsp_ready[5]),
    .mc5_rsp_data     (mc_rsp_data[5]),
    .mc5_rsp_last     (mc_rsp_last[5]),
    .mc6_req_valid    (mc_req_valid[6]),
    .mc6_req_ready    (mc_req_ready[6]),
    .mc6_req_write    (mc_req_write[6]),
    .mc6_req_last     (mc_req_last[6]),
    .mc6_req_addr     (mc_req_addr[6]),
    .mc6_req_data     (mc_req_data[6]),
    .mc6_rsp_valid    (mc_rsp_valid[6]),
    .mc6_rsp_ready    (mc_rsp_ready[6]),
    .mc6_rsp_data     (mc_rsp_data[6]),
    .mc6_rsp_last     (mc_rsp_last[6]),
    .mc7_req_valid    (mc_req_valid[7]),
    .mc7_req_ready    (mc_req_ready[7]),
    .mc7_req_write    (mc_req_write[7]),
    .mc7_req_last     (mc_req_last[7]),
    .mc7_req_addr     (mc_req_addr[7]),
    .mc7_req_data     (mc_req_data[7]),
    .mc7_rsp_valid    (mc_rsp_valid[7]),
    .mc7_rsp_ready    (mc_rsp_ready[7]),
    .mc7_rsp_data     (mc_rsp_data[7]),
    .mc7_rsp_last     (mc_rsp_last[7]),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)

  );

  // Clocks of the port models
  // In shift mode every flop of the design runs on clk_scan, so the models run on it too,
  // while the functional clock ports keep toggling and must reach no flop
  logic model_clk_eng;
  logic model_clk_cxl;
  logic model_clk_cfg;
  logic model_clk_mc [8];

  assign model_clk_eng = scan_mode ? clk_scan : clk_eng;
  assign model_clk_cxl = scan_mode ? clk_scan : clk_cxl;
  assign model_clk_cfg = scan_mode ? clk_scan : clk_cfg_out;

  for (genvar channel = 0; channel < 8; channel++) begin : g_model_clock
    assign model_clk_mc[channel] = scan_mode ? clk_scan : clk_mc[channel];
  end

  // Models around the design

  kva_tb_cxl u_cxl (
    .clock          (model_clk_cxl),
    .cxl_reset_n    (rst_cxl_n),
    .engine_reset_n (rst_eng_n),
    .check_unknown  (check_outputs),
    .req_ready  (cxl_req_ready),
    .req0_valid (cxl_req0_valid),
    .req0_data  (cxl_req0_data),
    .req1_valid (cxl_req1_valid),
    .req1_data  (cxl_req1_data),
    .rsp0_valid (cxl_rsp0_valid),
    .rsp0_ready (cxl_rsp0_ready),
    .rsp0_data  (cxl_rsp0_data),
    .rsp1_valid (cxl_rsp1_valid),
    .rsp1_ready (cxl_rsp1_ready),
    .rsp1_data  (cxl_rsp1_data)
  );

  for (genvar channel = 0; channel < 8; channel++) begin : g_channel
    kva_tb_channel #(
      .INDEX (channel)
    ) u_channel (
      .clock           (model_clk_mc[channel]),
      .channel_reset_n (rst_mc_n[channel]),
      .engine_reset_n  (rst_eng_n),
      .check_unknown   (check_outputs),
      .req_valid (mc_req_valid[channel]),
      .req_ready (mc_req_ready[channel]),
      .req_write (mc_req_write[channel]),
      .req_last  (mc_req_last[channel]),
      .req_addr  (mc_req_addr[channel]),
      .req_data  (mc_req_data[channel]),
      .rsp_valid (mc_rsp_valid[channel]),
      .rsp_ready (mc_rsp_ready[channel]),
      .rsp_data  (mc_rsp_data[channel]),
      .rsp_last  (mc_rsp_last[channel])
    );
  end

  // AXI4-Lite master
  kva_tb_axi u_axi (
    .clock          (model_clk_cfg),
    .engine_reset_n (rst_eng_n),
    .check_unknown  (check_outputs),
    .awvalid        (axi_awvalid),
    .awready        (axi_awready),
    .awaddr         (axi_awaddr),
    .wvalid         (axi_wvalid),
    .wready         (axi_wready),
    .wdata          (axi_wdata),
    .wstrb          (axi_wstrb),
    .bvalid         (axi_bvalid),
    .bready         (axi_bready),
    .bresp          (axi_bresp),
    .arvalid        (axi_arvalid),
    .arready        (axi_arready),
    .araddr         (axi_araddr),
    .rvalid         (axi_rvalid),
    .rready         (axi_rready),
    .rdata          (axi_rdata),
    .rresp          (axi_rresp)
  );

  // Clocks, started once the test has chosen the periods
  initial begin
    wait (clocks_configured);
    forever begin
      #(eng_half_ps / 1000.0) clk_eng = 1'b1;
      #(eng_half_ps / 1000.0) clk_eng = 1'b0;
    end
  end

  initial begin
    wait (clocks_configured);
    #0.25;
    forever begin
      #(cxl_half_ps / 1000.0) clk_cxl = 1'b1;
      #(cxl_half_ps / 1000.0) clk_cxl = 1'b0;
    end
  end

  initial begin
    wait (clocks_configured);
    #1.0;
    forever begin
      #(scan_half_ps / 1000.0) clk_scan = 1'b1;
      #(scan_half_ps / 1000.0) clk_scan = 1'b0;
    end
  end

  for (genvar channel = 0; channel < 8; channel++) begin : g_clock
    initial begin
      wait (clocks_configured);
      #(mc_phase_ps[channel] / 1000.0);
      forever begin
        #(mc_half_ps[channel] / 1000.0) clk_mc[channel] = 1'b1;
        #(mc_half_ps[channel] / 1000.0) clk_mc[channel] = 1'b0;
      end
    end
  end

  // Levels from the test tasks to the ports, and outputs back to them
  logic check_outputs = 1'b0;

  // Design assertions
  // The design's assertions are held off until the power-up reset has been asserted, like the
  // testbench's own checks. In the top's netlist the slices' clock comes out of clock gate and mux
  // cells in their random start state and can give an edge at time zero, while the slices'
  // synchronized resets also start released, so the assertions would judge a random state. The
  // control stays here because the simulator takes it in modules only, not in the test class.
  initial begin
    $assertoff;
    do
      @(levels_changed);
    while (!models_live);
    $asserton;
  end

  // The test tasks announce every change of these levels with an event, because the
  // simulator does not wake a process on a variable written from a class
  always @(levels_changed) begin
    rst_eng_n = reset_engine_n;
    rst_cxl_n = reset_cxl_n;
    rst_mc_n = reset_channel_n;
    check_outputs = xcheck;
    scan_mode = shift_mode;
  end

  // Copies for the test tasks, procedural so that they wake the tasks
  always @(model_clk_eng)
    engine_clock = model_clk_eng;

  always @(model_clk_cxl)
    cxl_clock = model_clk_cxl;

  always @(model_clk_cfg)
    config_clock = model_clk_cfg;

  always @(cxl_req_ready)
    request_ready = cxl_req_ready;

  for (genvar channel = 0; channel < 8; channel++) begin : g_view
    always @(mc_req_valid[channel])
      channel_request_valid[channel] = mc_req_valid[channel];
  end

  // clk_cfg_out: low in reset, first rise at the third clk_eng edge after release, then
  // a toggle at every clk_eng edge; the AXI readies low in reset. In shift mode the divider
  // runs on clk_scan and the reset synchronizer passes rst_eng_n straight through, so the
  // first rise comes at the first clk_scan edge.
  int unsigned edges_since_release = 0;
  int unsigned first_rise_edge;
  bit engine_reset_seen = 1'b0;

  always @(negedge rst_eng_n) begin
    if (models_live) begin
      engine_reset_seen = 1'b1;
      edges_since_release = 0;
    end
  end

  always @(posedge model_clk_eng) begin
    logic level_before;
    logic level_after;
    level_before = clk_cfg_out;
    first_rise_edge = scan_mode ? 1 : 3;
    #0.001;
    level_after = clk_cfg_out;
    if (engine_reset_seen && !rst_eng_n) begin
      if (level_after !== 1'b0)
        fail("clk_cfg_out not low while rst_eng_n is asserted");
      if (axi_awready === 1'b1 || axi_wready === 1'b1 || axi_arready === 1'b1)
        fail("an AXI ready is high while rst_eng_n is asserted");
    end else if (engine_reset_seen) begin
      edges_since_release++;
      if (check_outputs && $isunknown(level_after))
        fail("clk_cfg_out unknown");
      if (check_outputs && $isunknown(scan_out))
        fail($sformatf("scan_out unknown: %h", scan_out));
      if (edges_since_release < first_rise_edge && level_after !== 1'b0)
        fail($sformatf("clk_cfg_out high at clock edge %0d after the reset release", edges_since_release));
      else if (edges_since_release == first_rise_edge && level_after !== 1'b1)
        fail($sformatf("clk_cfg_out did not rise at clock edge %0d after the reset release", first_rise_edge));
      else if (edges_since_release > first_rise_edge && level_after === level_before)
        fail("clk_cfg_out did not toggle at a clock edge");
    end
  end

  // Shift mode: the channel ports come from flops on clk_scan, so they move only at its rising
  // edges, or when a reset is asserted
  for (genvar channel = 0; channel < 8; channel++) begin : g_scan_check
    always @(mc_req_valid[channel], mc_req_write[channel], mc_req_last[channel], mc_req_addr[channel],
             mc_req_data[channel], mc_rsp_ready[channel]) begin
      if (scan_mode && models_live && rst_eng_n && rst_mc_n[channel] && clk_scan !== 1'b1)
        fail($sformatf("mc%0d port changed with clk_scan low in shift mode", channel));
    end
  end

  initial
    kva_tb_test::main();

endmodule
