// Column stop of the merge chain for one north and one south slice
// Each cycle the stop passes two response slots westward. Slots that arrive empty
// from the east are filled from the two slices' response queues, the queue that
// waited last going first when only one slot is free. A response that meets an empty
// queue and a free slot goes straight into the slot, which shortens the credit loop.
// The stop also registers the slices' status outputs and drives their flush request.
module kva_column_stop
  import kva_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Slots from the east
  input  logic [1:0]            east_valid,
  input  logic [1:0][RSP_W-1:0] east_data,

  // Slots to the west
  output logic [1:0]            west_valid,
  output logic [1:0][RSP_W-1:0] west_data,

  // Slices, north at index 0 and south at index 1
  input  logic [1:0]            rsp_valid,
  input  logic [1:0][RSP_W-1:0] rsp_data,
  input  logic [1:0]            idle_state,
  input  logic [1:0]            idle_flush_done,
  input  logic                  flush_request,
  output logic                  req_flush,

  // Registered status
  output logic [1:0]            response_arrived,
  output logic [1:0]            response_forwarded,
  output logic [1:0]            idle_state_seen,
  output logic [1:0]            flush_done_seen
);

  logic [1:0]             queue_valid;
  logic [1:0][RSP_W-1:0]  queue_data;
  logic [1:0]             head_valid;
  logic [1:0][RSP_W-1:0]  head_data;
  logic [1:0]             pop;
  logic [1:0]             push;
  logic                   south_first;
  logic                   first;
  logic                   second;
  logic                   first_ready;
  logic                   second_ready;
  logic [1:0]             slot_empty;
  logic [1:0]             fill_valid;
  logic [1:0][RSP_W-1:0]  fill_data;
  logic [1:0]             out_valid;
  logic [1:0][RSP_W-1:0]  out_data;

  // Response queues
  for (genvar q = 0; q < 2; q++) begin : g_queue
    kva_response_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (push[q]),
      .push_data  (rsp_data[q]),
      .pop        (pop[q] && queue_valid[q]),
      .head_valid (queue_valid[q]),
      .head_data  (queue_data[q])
    );

    // Bypass of an empty queue
    assign head_valid[q] = queue_valid[q] || rsp_valid[q];
    assign head_data[q] = queue_valid[q] ? queue_data[q] : rsp_data[q];
    assign push[q] = rsp_valid[q] && !(pop[q] && !queue_valid[q]);
  end

  // Fill order
  assign first = south_first;
  assign second = !south_first;
  assign first_ready = head_valid[first];
  assign second_ready = head_valid[second];
  assign slot_empty = ~east_valid;

  always_comb begin
    fill_valid = 2'b00;
    fill_data[0] = head_data[second];
    fill_data[1] = head_data[second];
    pop = 2'b00;
    if (first_ready) begin
      fill_valid[0] = 1'b1;
      fill_data[0] = head_data[first];
      fill_valid[1] = second_ready;
    end else begin
      fill_valid[0] = second_ready;
    end

    // Empty slots take the fills in order
    out_valid = east_valid;
    out_data = east_data;
    if (slot_empty[0]) begin
      out_valid[0] = fill_valid[0];
      out_data[0] = fill_data[0];
      if (slot_empty[1]) begin
        out_valid[1] = fill_valid[1];
        out_data[1] = fill_data[1];
      end
    end else if (slot_empty[1]) begin
      out_valid[1] = fill_valid[0];
      out_data[1] = fill_data[0];
    end

    if (slot_empty != 2'b00) begin
      pop[first] = first_ready;
      pop[second] = second_ready && (!first_ready || (slot_empty == 2'b11));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= '0;
      south_first <= 1'b0;
      response_arrived <= '0;
      response_forwarded <= '0;
      idle_state_seen <= '0;
      flush_done_seen <= '0;
      req_flush <= 1'b0;
    end else begin
      west_valid <= out_valid;
      if (first_ready && second_ready && (slot_empty == 2'b01 || slot_empty == 2'b10)) begin
        south_first <= !south_first;
      end
      response_arrived <= rsp_valid;
      response_forwarded <= pop;
      idle_state_seen <= idle_state;
      flush_done_seen <= idle_flush_done;
      req_flush <= flush_request;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (out_valid[i]) begin
        west_data[i] <= out_data[i];
      end
    end
  end

endmodule
