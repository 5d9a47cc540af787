// Response merge at the inner edge.
// The lanes answer without back-pressure, both in one cycle at times, so their
// responses are written into a 16-entry queue with two write ports and leave it one
// a cycle through the output register. At most 16 operations are in the slice, so
// the queue cannot overflow.
module kva_slice_response_queue
  import kva_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [LANES-1:0]             lane_rsp_valid,
  input  logic [LANES-1:0][RSP_W-1:0]  lane_rsp_data,

  output logic                         rsp_valid,
  output logic [RSP_W-1:0]             rsp_data,

  output logic                         empty
);

  localparam int ENTRIES = 16;
  localparam int INDEX_W = 4;
  localparam int COUNT_W = INDEX_W + 1;

  logic [RSP_W-1:0]   queue [ENTRIES];
  logic [COUNT_W-1:0] write_pointer;
  logic [COUNT_W-1:0] read_pointer;
  logic               queued;
  logic [INDEX_W-1:0] second_index;
  logic [1:0]         written;

  assign queued = write_pointer != read_pointer;

  // Lane 0 takes the first free entry, lane 1 the next one when both answer
  assign second_index = write_pointer[INDEX_W-1:0] + INDEX_W'(lane_rsp_valid[0]);

  always_comb begin
    written = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      written = written + 2'(lane_rsp_valid[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (lane_rsp_valid[0]) begin
      queue[write_pointer[INDEX_W-1:0]] <= lane_rsp_data[0];
    end
    if (LANES > 1 && lane_rsp_valid[LANES-1]) begin
      queue[second_index] <= lane_rsp_data[LANES-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      rsp_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + COUNT_W'(written);
      read_pointer <= read_pointer + COUNT_W'(queued);
      rsp_valid <= queued;
    end
  end

  always_ff @(posedge clk) begin
    if (queued) begin
      rsp_data <= queue[read_pointer[INDEX_W-1:0]];
    end
  end

  assign empty = !queued;

endmodule
