// Hardened slice: request queue, update lanes, response merge and the line port to
// one channel controller. The inner edge runs on the regionally gated clk_eng, the
// outer edge on clk_mc, and two Gray-pointer FIFOs cross between them. In shift
// mode the clk_mc logic runs on clk_eng, which then carries clk_scan.
module kva_slice
  import kva_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                   clk_eng,
  input  logic                   rst_eng_n,
  input  logic [1:0]             req_valid,
  input  logic [SREQ_W-1:0]      req_data0,
  input  logic [SREQ_W-1:0]      req_data1,
  input  logic                   req_flush,
  output logic                   rsp_valid,
  output logic [RSP_W-1:0]       rsp_data,
  output logic                   idle_state,
  output logic                   idle_flush_done,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [11:0]            scan_in,
  output logic [11:0]            scan_out,

  input  logic                   clk_mc,
  input  logic                   rst_mc_n,
  output logic                   mc_req_valid,
  input  logic                   mc_req_ready,
  output logic                   mc_req_write,
  output logic                   mc_req_last,
  output logic [LINE_ADDR_W-1:0] mc_req_addr,
  output logic [BEAT_W-1:0]      mc_req_data,
  input  logic                   mc_rsp_valid,
  output logic                   mc_rsp_ready,
  input  logic [BEAT_W-1:0]      mc_rsp_data,
  input  logic                   mc_rsp_last
);

  localparam int REQUEST_W = 1 + LINE_ADDR_W + BEAT_W;
  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_LEVEL_W = 4;
  localparam int WB_COUNT_W = 2;

  // Clocks and resets
  logic eng_rst_n;
  logic mc_clk;
  logic mc_clk_gated;
  logic mc_rst_n;

  kva_reset_sync u_eng_reset_sync (
    .clk       (clk_eng),
    .rst_in_n  (rst_eng_n),
    .scan_mode (scan_mode),
    .rst_out_n (eng_rst_n)
  );

  kva_clock_mux u_mc_clock_mux (
    .clk_func (clk_mc),
    .clk_test (clk_eng),
    .sel      (scan_mode),
    .clk_out  (mc_clk)
  );

  kva_reset_sync u_mc_reset_sync (
    .clk       (mc_clk),
    .rst_in_n  (rst_mc_n),
    .scan_mode (scan_mode),
    .rst_out_n (mc_rst_n)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Request queue
  logic [LANES-1:0]             op_valid;
  logic [LANES-1:0]             op_ready;
  logic [LANES-1:0][SREQ_W-1:0] op_data;
  logic                         request_queue_empty;

  kva_slice_request_queue #(
    .LANES (LANES)
  ) u_request_queue (
    .clk       (clk_eng),
    .rst_n     (eng_rst_n),
    .req_valid (req_valid),
    .req_data0 (req_data0),
    .req_data1 (req_data1),
    .op_valid  (op_valid),
    .op_ready  (op_ready),
    .op_data   (op_data),
    .empty     (request_queue_empty)
  );

  // Lanes
  logic                              flush_request;
  logic [LANES-1:0]                  lane_rsp_valid;
  logic [LANES-1:0][RSP_W-1:0]       lane_rsp_data;
  logic [LANES-1:0]                  fill_req_valid;
  logic [LANES-1:0]                  fill_req_ready;
  logic [LANES-1:0][LINE_ADDR_W-1:0] fill_req_line;
  logic [LANES-1:0]                  fill_valid;
  logic [LANES-1:0]                  fill_ready;
  logic [LINE_W-1:0]                 fill_data;
  logic                              fill_error;
  logic [LANES-1:0]                  wb_valid;
  logic [LANES-1:0]                  wb_ready;
  logic [LANES-1:0][LINE_ADDR_W-1:0] wb_line;
  logic [LANES-1:0][LINE_W-1:0]      wb_data;
  logic [LANES-1:0]                  lane_flush_done;
  logic [LANES-1:0]                  lane_idle;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    kva_lane u_lane (
      .clk            (clk_eng),
      .rst_n          (eng_rst_n),
      .op_valid       (op_valid[lane]),
      .op_ready       (op_ready[lane]),
      .op_data        (op_data[lane]),
      .rsp_valid      (lane_rsp_valid[lane]),
      .rsp_data       (lane_rsp_data[lane]),
      .fill_req_valid (fill_req_valid[lane]),
      .fill_req_ready (fill_req_ready[lane]),
      .fill_req_line  (fill_req_line[lane]),
      .fill_valid     (fill_valid[lane]),
      .fill_ready     (fill_ready[lane]),
      .fill_data      (fill_data),
      .fill_error     (fill_error),
      .wb_valid       (wb_valid[lane]),
      .wb_ready       (wb_ready[lane]),
      .wb_line        (wb_line[lane]),
      .wb_data        (wb_data[lane]),
      .flush_req      (flush_request),
      .flush_done     (lane_flush_done[lane]),
      .idle           (lane_idle[lane])
    );
  end

  // Response merge
  logic response_queue_empty;

  kva_slice_response_queue #(
    .LANES (LANES)
  ) u_response_queue (
    .clk            (clk_eng),
    .rst_n          (eng_rst_n),
    .lane_rsp_valid (lane_rsp_valid),
    .lane_rsp_data  (lane_rsp_data),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .empty          (response_queue_empty)
  );

  // Line port, engine side
  logic                    link_request;
  logic                    eng_link_up;
  logic                    mc_link_ack;
  logic                    mc_link_fresh;
  logic                    mc_link_up;
  logic [WB_COUNT_W-1:0]   wb_count_gray;
  logic                    request_write;
  logic [REQUEST_W-1:0]    request_write_data;
  logic [FIFO_LEVEL_W-1:0] request_level;
  logic                    request_valid;
  logic [REQUEST_W-1:0]    request_read_data;
  logic                    request_read;
  logic                    fill_write;
  logic [BEAT_W-1:0]       fill_write_data;
  logic [FIFO_LEVEL_W-1:0] fill_level;
  logic                    fill_beat_valid;
  logic [BEAT_W-1:0]       fill_beat_data;
  logic                    fill_beat_read;
  logic                    line_port_busy;
  logic                    writebacks_owed;

  kva_line_port #(
    .LANES (LANES)
  ) u_line_port (
    .clk              (clk_eng),
    .rst_n            (eng_rst_n),
    .fill_req_valid   (fill_req_valid),
    .fill_req_ready   (fill_req_ready),
    .fill_req_line    (fill_req_line),
    .fill_valid       (fill_valid),
    .fill_ready       (fill_ready),
    .fill_data        (fill_data),
    .fill_error       (fill_error),
    .wb_valid         (wb_valid),
    .wb_ready         (wb_ready),
    .wb_line          (wb_line),
    .wb_data          (wb_data),
    .link_request     (link_request),
    .link_up          (eng_link_up),
    .mc_link_ack      (mc_link_ack),
    .mc_link_fresh    (mc_link_fresh),
    .mc_wb_count_gray (wb_count_gray),
    .request_write    (request_write),
    .request_data     (request_write_data),
    .request_level    (request_level),
    .fill_beat_valid  (fill_beat_valid),
    .fill_beat_data   (fill_beat_data),
    .fill_beat_read   (fill_beat_read),
    .busy             (line_port_busy),
    .writebacks_owed  (writebacks_owed)
  );

  // Crossings
  kva_gray_fifo #(
    .WIDTH (REQUEST_W),
    .DEPTH (FIFO_DEPTH)
  ) u_request_fifo (
    .write_clk      (clk_eng),
    .write_sync_clk (clk_eng),
    .write_rst_n    (eng_rst_n),
    .write_clear    (!eng_link_up),
    .write_enable   (request_write),
    .write_data     (request_write_data),
    .write_level    (request_level),
    .read_clk       (mc_clk_gated),
    .read_sync_clk  (mc_clk),
    .read_rst_n     (mc_rst_n),
    .read_clear     (!mc_link_up),
    .read_enable    (request_read),
    .read_valid     (request_valid),
    .read_data      (request_read_data)
  );

  kva_gray_fifo #(
    .WIDTH (BEAT_W),
    .DEPTH (FIFO_DEPTH)
  ) u_fill_fifo (
    .write_clk      (mc_clk_gated),
    .write_sync_clk (mc_clk),
    .write_rst_n    (mc_rst_n),
    .write_clear    (!mc_link_up),
    .write_enable   (fill_write),
    .write_data     (fill_write_data),
    .write_level    (fill_level),
    .read_clk       (clk_eng),
    .read_sync_clk  (clk_eng),
    .read_rst_n     (eng_rst_n),
    .read_clear     (!eng_link_up),
    .read_enable    (fill_beat_read),
    .read_valid     (fill_beat_valid),
    .read_data      (fill_beat_data)
  );

  // Line port, channel side
  kva_mc_side u_mc_side (
    .clk              (mc_clk),
    .rst_n            (mc_rst_n),
    .scan_mode        (scan_mode),
    .clk_gated        (mc_clk_gated),
    .eng_link_request (link_request),
    .eng_idle         (idle_state),
    .link_ack         (mc_link_ack),
    .link_fresh       (mc_link_fresh),
    .link_up          (mc_link_up),
    .wb_count_gray    (wb_count_gray),
    .request_valid    (request_valid),
    .request_data     (request_read_data),
    .request_read     (request_read),
    .fill_write       (fill_write),
    .fill_data        (fill_write_data),
    .fill_level       (fill_level),
    .mc_req_valid     (mc_req_valid),
    .mc_req_ready     (mc_req_ready),
    .mc_req_write     (mc_req_write),
    .mc_req_last      (mc_req_last),
    .mc_req_addr      (mc_req_addr),
    .mc_req_data      (mc_req_data),
    .mc_rsp_valid     (mc_rsp_valid),
    .mc_rsp_ready     (mc_rsp_ready),
    .mc_rsp_data      (mc_rsp_data),
    .mc_rsp_last      (mc_rsp_last)
  );

  // Idle and flush status
  logic flush_finished;

  // A write-back handed over in this cycle is not yet counted as owed
  assign flush_finished = (&lane_flush_done) && !writebacks_owed && !(|wb_valid);

  always_ff @(posedge clk_eng or negedge eng_rst_n) begin
    if (!eng_rst_n) begin
      flush_request <= 1'b0;
      idle_flush_done <= 1'b0;
      idle_state <= 1'b0;
    end else begin
      flush_request <= req_flush;
      idle_flush_done <= flush_request && req_flush && (idle_flush_done || flush_finished);
      idle_state <= (&lane_idle) && request_queue_empty && response_queue_empty && !line_port_busy;
    end
  end

endmodule
