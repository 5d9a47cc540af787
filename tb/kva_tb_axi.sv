// AXI4-Lite master: one access at a time from the bench's command queue, on clk_cfg_out
module kva_tb_axi
  import kva_tb_pkg::*;
(
  input  logic        clock,
  input  logic        engine_reset_n,
  input  logic        check_unknown,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  bit busy = 1'b0;
  bit started = 1'b0;
  bit write = 1'b0;
  bit address_taken = 1'b0;
  bit data_taken = 1'b0;
  int unsigned cycles = 0;
  logic [11:0] address = '0;
  logic [31:0] data = '0;

  // Response stalled at the last edge
  bit write_stalled = 1'b0;
  bit read_stalled = 1'b0;
  logic [1:0] stalled_bresp = '0;
  logic [33:0] stalled_read = '0;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
  end

  function automatic void finish_access(int response, logic [31:0] read_data);
    axi_responses[axi_completed] = response;
    axi_read_data[axi_completed] = read_data;
    axi_completed++;
    busy = 1'b0;
    if (write && response == 0)
      mirror_write(address, data);
  endfunction

  // An engine reset ends the access in flight without a response
  always @(negedge engine_reset_n) begin
    if (models_live) begin
      started = 1'b1;
      write_stalled = 1'b0;
      read_stalled = 1'b0;
      if (busy)
        finish_access(-1, '0);
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      arvalid <= 1'b0;
      bready <= 1'b0;
      rready <= 1'b0;
    end
  end

  // Nothing is taken or judged before the power-up reset has acted
  always @(posedge clock iff started) begin
    if (check_unknown && engine_reset_n && $isunknown({awready, wready, arready, bvalid, rvalid, bresp, rresp}))
      fail($sformatf("AXI output unknown: awready %b wready %b arready %b bvalid %b rvalid %b bresp %b rresp %b",
                     awready, wready, arready, bvalid, rvalid, bresp, rresp));
    if (write_stalled && (bvalid !== 1'b1 || bresp !== stalled_bresp))
      fail("axi_bvalid withdrawn or axi_bresp changed before the response was taken");
    if (read_stalled && (rvalid !== 1'b1 || {rresp, rdata} !== stalled_read))
      fail("axi_rvalid withdrawn or read data changed before it was taken");
    write_stalled = bvalid === 1'b1 && !bready;
    stalled_bresp = bresp;
    read_stalled = rvalid === 1'b1 && !rready;
    stalled_read = {rresp, rdata};

    // The block takes one write and one read at a time, so no ready may rise again
    // before the access already taken has been answered
    if (busy && write && (address_taken && awready === 1'b1 || data_taken && wready === 1'b1))
      fail($sformatf("AXI write to %h still open while awready %b wready %b", address, awready, wready));
    if (busy && !write && address_taken && arready === 1'b1)
      fail($sformatf("AXI read of %h still open while arready is high", address));

    if (busy && write) begin
      cycles++;
      if (bvalid && bready) begin
        if (!(address_taken && data_taken))
          fail($sformatf("AXI write response to %h before its address and data were taken", address));
        bready <= 1'b0;
        finish_access(bresp, '0);
      end else begin
        if (awvalid && awready) begin
          address_taken = 1'b1;
          awvalid <= 1'b0;
        end
        if (wvalid && wready) begin
          data_taken = 1'b1;
          wvalid <= 1'b0;
        end
        bready <= chance(60);
      end
    end else if (busy) begin
      cycles++;
      if (rvalid && rready) begin
        if (!address_taken)
          fail($sformatf("AXI read data for %h before its address was taken", address));
        rready <= 1'b0;
        finish_access(rresp, rdata);
      end else begin
        if (arvalid && arready) begin
          address_taken = 1'b1;
          arvalid <= 1'b0;
        end
        rready <= chance(60);
      end
    end
    if (busy && cycles > 200) begin
      fail($sformatf("AXI access to %h not answered", address));
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      arvalid <= 1'b0;
      finish_access(-1, '0);
    end

    // Next access
    if (!busy && engine_reset_n && axi_commands.size() > 0) begin
      logic [44:0] command;
      command = axi_commands.pop_front();
      busy = 1'b1;
      write = command[44];
      address = command[43:32];
      data = command[31:0];
      address_taken = 1'b0;
      data_taken = 1'b0;
      cycles = 0;
      if (write) begin
        awvalid <= 1'b1;
        awaddr <= address;
        wvalid <= 1'b1;
        wdata <= data;
        wstrb <= 4'(random_below(16));
        bready <= chance(60);
      end else begin
        arvalid <= 1'b1;
        araddr <= address;
        rready <= chance(60);
      end
    end
  end

endmodule
