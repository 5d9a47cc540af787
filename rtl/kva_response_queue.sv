// Shared response queue of one column stop, with its oldest response in a head register
// Every registered slice response is written into storage, and the pointers decide
// whether it stays there, moves into the head register or leaves at once as the fill.
// The stop fills from the head register, or from the slice responses while the head is
// empty, so the storage read and the pointers never drive the stop's west register.
module kva_response_queue
  import kva_pkg::*;
#(
  parameter int DEPTH = 15
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            push,
  input  logic [1:0][RSP_W-1:0] push_data,
  input  logic                  take,
  output logic                  head_valid,
  output logic [RSP_W-1:0]      head_data
);

  localparam int P_W = $clog2(DEPTH);

  logic [DEPTH-1:0][RSP_W-1:0] entry;
  logic [P_W-1:0]              write_index;
  logic [P_W-1:0]              second_index;
  logic [P_W-1:0]              read_index;
  logic [P_W:0]                count;
  logic                        stored;
  logic [1:0]                  push_count;
  logic                        head_next;
  logic                        head_load;
  logic [1:0]                  leave;
  logic [P_W:0]                count_next;
  logic [RSP_W-1:0]            first_push;
  logic [RSP_W-1:0]            head_source;

  function automatic logic [P_W-1:0] wrap(logic [P_W:0] index);
    return (index >= (P_W + 1)'(DEPTH)) ? P_W'(index - (P_W + 1)'(DEPTH)) : P_W'(index);
  endfunction

  // Storage write, two a cycle
  // Responses are written whether or not they stay, so that the write enables do not
  // wait for the stop's decision.
  assign second_index = wrap({1'b0, write_index} + (P_W + 1)'(push[0]));

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push[0] && write_index == P_W'(e)) begin
        entry[e] <= push_data[0];
      end else if (push[1] && second_index == P_W'(e)) begin
        entry[e] <= push_data[1];
      end
    end
  end

  // Order of the queue: head register, storage, then this cycle's pushes, north first.
  // A take removes the first of them, and the next one left moves into the head.
  assign push_count = {1'b0, push[0]} + {1'b0, push[1]};
  assign first_push = push[0] ? push_data[0] : push_data[1];

  always_comb begin
    if (head_valid) begin
      head_next = !take || stored || push_count != 2'd0;
    end else if (take) begin
      head_next = push_count == 2'd2;
    end else begin
      head_next = push_count != 2'd0;
    end
  end

  assign head_load = head_next && (take || !head_valid);
  assign leave = {1'b0, take && !head_valid} + {1'b0, head_load};
  assign count_next = count + (P_W + 1)'(push_count) - (P_W + 1)'(leave);

  // An empty head that fills from the pushes while the first push leaves takes the second
  always_comb begin
    if (stored) begin
      head_source = entry[read_index];
    end else if (take && !head_valid) begin
      head_source = push_data[1];
    end else begin
      head_source = first_push;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= head_source;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      stored <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      write_index <= wrap({1'b0, write_index} + (P_W + 1)'(push_count));
      read_index <= wrap({1'b0, read_index} + (P_W + 1)'(leave));
      count <= count_next;
      stored <= count_next != '0;
      head_valid <= head_next;
    end
  end

  // Storage holds a response only behind a valid head, and the response credits keep
  // it from overflowing (see the depth in the column stop).
  head_before_storage : assert property (@(posedge clk) disable iff (!rst_n) stored |-> head_valid);
  storage_has_room : assert property (@(posedge clk) disable iff (!rst_n)
                                      count + (P_W + 1)'(push_count) <= (P_W + 1)'(DEPTH));

endmodule
