// Shared response queue of one column stop: two pushes and one pop a cycle
// Credits held by dispatch keep it from overflowing.
module kva_response_queue
  import kva_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            push,
  input  logic [1:0][RSP_W-1:0] push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [RSP_W-1:0]      head_data
);

  localparam int P_W = $clog2(DEPTH);

  logic [DEPTH-1:0][RSP_W-1:0] entry;
  logic [P_W-1:0]              write_index;
  logic [P_W-1:0]              second_index;
  logic [P_W-1:0]              read_index;
  logic [P_W:0]                count;

  // The second push takes the next entry when both arrive together
  assign second_index = write_index + P_W'(push[0]);

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push[0] && write_index == P_W'(e)) begin
        entry[e] <= push_data[0];
      end else if (push[1] && second_index == P_W'(e)) begin
        entry[e] <= push_data[1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      write_index <= write_index + P_W'(push[0]) + P_W'(push[1]);
      if (pop) begin
        read_index <= read_index + P_W'(1);
      end
      count <= count + (P_W + 1)'(push[0]) + (P_W + 1)'(push[1]) - (P_W + 1)'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_data = entry[read_index];

endmodule
