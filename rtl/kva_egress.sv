// Egress FIFO macros and the two CXL response lanes
module kva_egress
  import kva_pkg::*;
(
  input  logic                  clk_eng,
  input  logic                  clk_cxl,
  input  logic                  rst_cxl_n,
  input  logic                  cxl_run,

  // Engine write side
  input  logic [1:0]            write_enable,
  input  logic [1:0][6:0]       write_address,
  input  logic [1:0][RSP_W-1:0] write_data,
  input  logic [1:0][7:0]       write_gray,
  output logic [1:0][7:0]       read_gray,

  // Response ports
  output logic                  cxl_rsp0_valid,
  input  logic                  cxl_rsp0_ready,
  output logic [RSP_W-1:0]      cxl_rsp0_data,
  output logic                  cxl_rsp1_valid,
  input  logic                  cxl_rsp1_ready,
  output logic [RSP_W-1:0]      cxl_rsp1_data
);

  logic [1:0]             read_enable;
  logic [1:0][6:0]        read_address;
  logic [1:0][127:0]      write_word;
  logic [1:0][127:0]      read_word;
  logic [1:0]             lane_valid;
  logic [1:0]             lane_ready;
  logic [1:0][RSP_W-1:0]  lane_data;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign write_word[l] = {{(128 - RSP_W){1'b0}}, write_data[l]};

    // Two macros per lane
    for (genvar m = 0; m < 2; m++) begin : g_ram
      kva_fifo_ram u_ram (
        .write_clk     (clk_eng),
        .write_enable  (write_enable[l]),
        .write_address (write_address[l]),
        .write_data    (write_word[l][64*m +: 64]),
        .read_clk      (clk_cxl),
        .read_enable   (read_enable[l]),
        .read_address  (read_address[l]),
        .read_data     (read_word[l][64*m +: 64])
      );
    end

    kva_egress_lane u_lane (
      .clk_cxl      (clk_cxl),
      .rst_cxl_n    (rst_cxl_n),
      .cxl_run      (cxl_run),
      .write_gray   (write_gray[l]),
      .read_enable  (read_enable[l]),
      .read_address (read_address[l]),
      .read_data    (read_word[l][RSP_W-1:0]),
      .read_gray    (read_gray[l]),
      .rsp_valid    (lane_valid[l]),
      .rsp_ready    (lane_ready[l]),
      .rsp_data     (lane_data[l])
    );
  end

  assign cxl_rsp0_valid = lane_valid[0];
  assign cxl_rsp0_data = lane_data[0];
  assign lane_ready[0] = cxl_rsp0_ready;
  assign cxl_rsp1_valid = lane_valid[1];
  assign cxl_rsp1_data = lane_data[1];
  assign lane_ready[1] = cxl_rsp1_ready;

endmodule
