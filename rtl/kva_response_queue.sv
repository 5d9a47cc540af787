// Response queue of one slice at its column stop; credits keep it from overflowing
module kva_response_queue
  import kva_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [RSP_W-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [RSP_W-1:0] head_data
);

  localparam int P_W = $clog2(DEPTH);

  logic [DEPTH-1:0][RSP_W-1:0] entry;
  logic [P_W-1:0]              write_index;
  logic [P_W-1:0]              read_index;
  logic [P_W:0]                count;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + P_W'(1);
      end
      if (pop) begin
        read_index <= read_index + P_W'(1);
      end
      count <= count + (P_W + 1)'(push) - (P_W + 1)'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_data = entry[read_index];

endmodule
