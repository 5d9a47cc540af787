// Engine side of the line port.
// Fill requests and write-backs of the lanes are merged into one ordered stream of
// request beats toward the clk_mc side, and fill beats coming back are paired into
// lines and handed to the lane that asked, in request order. Every write-back is
// kept in a small ring until the clk_mc side reports that the controller took both
// beats. The link handshake with the clk_mc side clears both ends of the crossing
// FIFOs after either reset; after a channel reset the unacknowledged write-backs
// are sent again first, and every fill still owed ends with fill_error.
module kva_line_port
  import kva_pkg::*;
#(
  parameter int LANES = 2,
  localparam int REQUEST_W = 1 + LINE_ADDR_W + BEAT_W,
  localparam int FIFO_LEVEL_W = 4,
  localparam int WB_COUNT_W = 2
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // Lanes
  input  logic [LANES-1:0]                    fill_req_valid,
  output logic [LANES-1:0]                    fill_req_ready,
  input  logic [LANES-1:0][LINE_ADDR_W-1:0]   fill_req_line,
  output logic [LANES-1:0]                    fill_valid,
  input  logic [LANES-1:0]                    fill_ready,
  output logic [LINE_W-1:0]                   fill_data,
  output logic                                fill_error,
  input  logic [LANES-1:0]                    wb_valid,
  output logic [LANES-1:0]                    wb_ready,
  input  logic [LANES-1:0][LINE_ADDR_W-1:0]   wb_line,
  input  logic [LANES-1:0][LINE_W-1:0]        wb_data,

  // Link handshake with the clk_mc side
  output logic                                link_request,
  output logic                                link_up,
  input  logic                                mc_link_ack,
  input  logic                                mc_link_fresh,
  input  logic [WB_COUNT_W-1:0]               mc_wb_count_gray,

  // Request FIFO, write side
  output logic                                request_write,
  output logic [REQUEST_W-1:0]                request_data,
  input  logic [FIFO_LEVEL_W-1:0]             request_level,

  // Fill FIFO, read side
  input  logic                                fill_beat_valid,
  input  logic [BEAT_W-1:0]                   fill_beat_data,
  output logic                                fill_beat_read,

  output logic                                busy,
  output logic                                writebacks_owed
);

  localparam int FIFO_DEPTH = 8;
  localparam int WB_SLOTS = 2;
  localparam int ORDER_DEPTH = 16;
  localparam int ORDER_INDEX_W = 4;
  localparam int ORDER_COUNT_W = ORDER_INDEX_W + 1;

  // Link handshake
  logic                  ack_synced;
  logic                  fresh_synced;
  logic [WB_COUNT_W-1:0] wb_count_gray_synced;

  // Both copies start high after an engine reset, so the link stays down until
  // the real state of the clk_mc side has arrived.
  kva_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b11)
  ) u_link_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({mc_link_ack, mc_link_fresh}),
    .q     ({ack_synced, fresh_synced})
  );

  kva_sync #(
    .WIDTH (WB_COUNT_W)
  ) u_wb_count_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mc_wb_count_gray),
    .q     (wb_count_gray_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_request <= 1'b0;
      link_up <= 1'b0;
    end else if (!link_request) begin
      if (!ack_synced && !fresh_synced) begin
        link_request <= 1'b1;
      end
    end else if (fresh_synced || (link_up && !ack_synced)) begin
      link_request <= 1'b0;
      link_up <= 1'b0;
    end else if (ack_synced) begin
      link_up <= 1'b1;
    end
  end

  // Transfers stop in the very cycle the clk_mc side is seen to drop the link
  logic link_live;

  assign link_live = link_up && ack_synced && !fresh_synced;

  // Write-back acknowledgements. A channel reset clears the count together with
  // the acknowledge bit, and the two may arrive a cycle apart, so the count takes
  // one more stage and is only believed while the link is live.
  logic [WB_COUNT_W-1:0] wb_count_gray_held;
  logic [WB_COUNT_W-1:0] wb_count_received;
  logic [WB_COUNT_W-1:0] wb_count_seen;
  logic [WB_COUNT_W-1:0] wb_acknowledged;

  assign wb_count_received = {wb_count_gray_held[1], ^wb_count_gray_held};
  assign wb_acknowledged = link_live ? wb_count_received - wb_count_seen : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_count_gray_held <= '0;
      wb_count_seen <= '0;
    end else begin
      wb_count_gray_held <= wb_count_gray_synced;
      wb_count_seen <= link_up ? wb_count_received : '0;
    end
  end

  // Write-back ring: allocate, send and acknowledge pointers
  logic [WB_COUNT_W-1:0]  allocate_pointer;
  logic [WB_COUNT_W-1:0]  send_pointer;
  logic [WB_COUNT_W-1:0]  acknowledge_pointer;
  logic                   send_second_beat;
  logic [LINE_ADDR_W-1:0] slot_line [WB_SLOTS];
  logic [LINE_W-1:0]      slot_data [WB_SLOTS];
  logic                   ring_full;
  logic                   send_pending;
  logic                   wb_lane;
  logic                   wb_accept;
  logic                   send_beat;
  logic                   fifo_room;

  assign ring_full = (allocate_pointer - acknowledge_pointer) == WB_COUNT_W'(WB_SLOTS);
  assign send_pending = send_pointer != allocate_pointer;
  assign writebacks_owed = allocate_pointer != acknowledge_pointer;
  assign fifo_room = request_level != FIFO_LEVEL_W'(FIFO_DEPTH);

  // Round robin between the lanes
  if (LANES > 1) begin : gen_wb_pick
    logic wb_turn;

    assign wb_lane = wb_valid[1] && (!wb_valid[0] || wb_turn);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        wb_turn <= 1'b0;
      end else if (wb_accept) begin
        wb_turn <= !wb_lane;
      end
    end
  end else begin : gen_wb_single
    assign wb_lane = 1'b0;
  end

  assign wb_accept = wb_valid[wb_lane] && !ring_full;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      wb_ready[lane] = !ring_full && (wb_lane == 1'(lane));
    end
  end

  always_ff @(posedge clk) begin
    if (wb_accept) begin
      slot_line[allocate_pointer[0]] <= wb_line[wb_lane];
      slot_data[allocate_pointer[0]] <= wb_data[wb_lane];
    end
  end

  assign send_beat = link_up && send_pending && fifo_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_pointer <= '0;
      send_pointer <= '0;
      acknowledge_pointer <= '0;
      send_second_beat <= 1'b0;
    end else begin
      allocate_pointer <= allocate_pointer + WB_COUNT_W'(wb_accept);
      acknowledge_pointer <= acknowledge_pointer + wb_acknowledged;
      if (!link_up) begin
        send_pointer <= acknowledge_pointer;
        send_second_beat <= 1'b0;
      end else if (send_beat) begin
        send_pointer <= send_pointer + WB_COUNT_W'(send_second_beat);
        send_second_beat <= !send_second_beat;
      end
    end
  end

  // Fill requests wait behind every write-back not yet sent, which keeps each
  // lane's write-back ahead of its later fills on the port.
  logic                          fill_lane;
  logic                          fill_send;
  logic                          fill_open;
  logic                          abandon;
  logic [LANES-1:0]              order_lane [ORDER_DEPTH];
  logic [ORDER_COUNT_W-1:0]      order_write_pointer;
  logic [ORDER_COUNT_W-1:0]      order_read_pointer;
  logic [ORDER_COUNT_W-1:0]      order_count;
  logic                          order_full;
  logic                          order_pop;

  if (LANES > 1) begin : gen_fill_pick
    logic fill_turn;

    assign fill_lane = fill_req_valid[1] && (!fill_req_valid[0] || fill_turn);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_turn <= 1'b0;
      end else if (fill_send) begin
        fill_turn <= !fill_lane;
      end
    end
  end else begin : gen_fill_single
    assign fill_lane = 1'b0;
  end

  assign order_count = order_write_pointer - order_read_pointer;
  assign order_full = order_count == ORDER_COUNT_W'(ORDER_DEPTH);
  assign fill_open = link_up && !abandon && !send_pending && !wb_accept && fifo_room && !order_full;
  assign fill_send = fill_open && fill_req_valid[fill_lane];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fill_req_ready[lane] = fill_open && (fill_lane == 1'(lane));
    end
  end

  always_ff @(posedge clk) begin
    if (fill_send) begin
      order_lane[order_write_pointer[ORDER_INDEX_W-1:0]] <= LANES'(1) << fill_lane;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_write_pointer <= '0;
      order_read_pointer <= '0;
    end else begin
      order_write_pointer <= order_write_pointer + ORDER_COUNT_W'(fill_send);
      order_read_pointer <= order_read_pointer + ORDER_COUNT_W'(order_pop);
    end
  end

  // Request beats toward the channel
  assign request_write = send_beat || fill_send;

  always_comb begin
    if (send_pending) begin
      request_data = {1'b1, slot_line[send_pointer[0]],
                      send_second_beat ? slot_data[send_pointer[0]][LINE_W-1:BEAT_W]
                                       : slot_data[send_pointer[0]][BEAT_W-1:0]};
    end else begin
      request_data = {1'b0, fill_req_line[fill_lane], {BEAT_W{1'b0}}};
    end
  end

  // Fill lines toward the lanes
  logic             second_half;
  logic             present_free;
  logic             take_first;
  logic             take_second;
  logic             load_error;
  logic [LANES-1:0] head_lane;

  assign head_lane = order_lane[order_read_pointer[ORDER_INDEX_W-1:0]];
  assign present_free = !(|fill_valid) || (|(fill_valid & fill_ready));
  assign take_first = link_live && !abandon && fill_beat_valid && !second_half && present_free;
  assign take_second = link_live && !abandon && fill_beat_valid && second_half;
  assign load_error = (abandon || !link_up) && (order_count != '0) && present_free;
  assign order_pop = take_second || load_error;
  assign fill_beat_read = take_first || take_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      abandon <= 1'b0;
      fill_valid <= '0;
      fill_error <= 1'b0;
    end else begin
      if (!link_up) begin
        second_half <= 1'b0;
      end else if (fill_beat_read) begin
        second_half <= !second_half;
      end

      // Fills owed when the link drops are ended with an error, oldest first
      abandon <= (abandon || !link_up) && (order_count != ORDER_COUNT_W'(order_pop));

      if (order_pop) begin
        fill_valid <= head_lane;
        fill_error <= load_error;
      end else begin
        fill_valid <= fill_valid & ~fill_ready;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      fill_data[BEAT_W-1:0] <= fill_beat_data;
    end
    if (take_second) begin
      fill_data[LINE_W-1:BEAT_W] <= fill_beat_data;
    end
  end

  assign busy = writebacks_owed || (order_count != '0) || (|fill_valid) || second_half;

endmodule
