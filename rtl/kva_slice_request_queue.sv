// Request register at the inner edge and the request queue in front of the lanes.
// Requests are held in one 16-entry payload array, allocated from a free mask, and
// each lane keeps its own FIFO of entry numbers, so a stalled lane never holds up
// the other one. Each lane is fed from an operation register that reloads in the
// cycle its operation is taken. The top sends only against free entries, so the
// array cannot overflow.
module kva_slice_request_queue
  import kva_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [1:0]                     req_valid,
  input  logic [SREQ_W-1:0]              req_data0,
  input  logic [SREQ_W-1:0]              req_data1,

  output logic [LANES-1:0]               op_valid,
  input  logic [LANES-1:0]               op_ready,
  output logic [LANES-1:0][SREQ_W-1:0]   op_data,

  output logic                           empty
);

  localparam int ENTRIES = 16;
  localparam int INDEX_W = 4;
  localparam int COUNT_W = INDEX_W + 1;
  localparam int LANE_SELECT_BIT = SREQ_LINE_LSB + 6;

  // Request register
  logic              request_valid;
  logic [SREQ_W-1:0] request_data;
  logic              request_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= |req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|req_valid) begin
      request_data <= req_valid[1] ? req_data1 : req_data0;
    end
  end

  assign request_lane = (LANES > 1) ? request_data[LANE_SELECT_BIT] : 1'b0;

  // Entry allocation
  logic [SREQ_W-1:0]  payload [ENTRIES];
  logic [ENTRIES-1:0] free_mask;
  logic [INDEX_W-1:0] allocate_index;
  logic [ENTRIES-1:0] allocate_onehot;
  logic [ENTRIES-1:0] release_onehot;

  always_comb begin
    allocate_index = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (free_mask[entry]) begin
        allocate_index = INDEX_W'(entry);
      end
    end
  end

  assign allocate_onehot = request_valid ? (ENTRIES'(1) << allocate_index) : '0;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate_onehot[entry]) begin
        payload[entry] <= request_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_mask <= '1;
    end else begin
      free_mask <= (free_mask & ~allocate_onehot) | release_onehot;
    end
  end

  // Per-lane entry FIFOs and operation registers
  logic [LANES-1:0][ENTRIES-1:0] lane_release;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [INDEX_W-1:0] index_fifo [ENTRIES];
    logic [COUNT_W-1:0] write_pointer;
    logic [COUNT_W-1:0] read_pointer;
    logic               push;
    logic               queued;
    logic               load;
    logic [INDEX_W-1:0] head_index;

    assign push = request_valid && (request_lane == 1'(lane));
    assign queued = write_pointer != read_pointer;
    assign load = queued && (!op_valid[lane] || op_ready[lane]);
    assign head_index = index_fifo[read_pointer[INDEX_W-1:0]];
    assign lane_release[lane] = load ? (ENTRIES'(1) << head_index) : '0;

    always_ff @(posedge clk) begin
      if (push) begin
        index_fifo[write_pointer[INDEX_W-1:0]] <= allocate_index;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        op_valid[lane] <= 1'b0;
      end else begin
        write_pointer <= write_pointer + COUNT_W'(push);
        read_pointer <= read_pointer + COUNT_W'(load);
        if (load) begin
          op_valid[lane] <= 1'b1;
        end else if (op_ready[lane]) begin
          op_valid[lane] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        op_data[lane] <= payload[head_index];
      end
    end
  end

  always_comb begin
    release_onehot = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      release_onehot = release_onehot | lane_release[lane];
    end
  end

  assign empty = !request_valid && (&free_mask) && !(|op_valid);

  // The top never sends more requests than there are entries
  allocate_has_room : assert property (@(posedge clk) disable iff (!rst_n) request_valid |-> |free_mask);

endmodule
