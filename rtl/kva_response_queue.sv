// Shared response queue of one column stop, with its oldest response in a head register
// Every registered slice response is written into storage, and the pointers decide
// whether it stays there, moves into the head register or leaves at once as the fill.
// The pointers are one-hot and kept in one copy for each group of response bits, so the
// storage read into the head register is an AND-OR of registers with no decode, and
// each pointer flop drives only its own group of the spread-out storage. The push valids
// and the storage flag come in the same copies, and the fill level is a thermometer
// code that shifts by the cycle's net change, with no adder.
module kva_response_queue
  import kva_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int COPIES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             push,
  input  logic [COPIES-1:0][1:0] push_select,
  input  logic [1:0][RSP_W-1:0]  push_data,
  input  logic                   take,
  output logic                   head_valid,
  output logic [COPIES-1:0]      head_select,
  output logic [RSP_W-1:0]       head_data
);

  localparam int GROUP = (RSP_W + COPIES - 1) / COPIES;

  logic [DEPTH-1:0][RSP_W-1:0]  entry;
  logic [COPIES-1:0][DEPTH-1:0] write_slot;
  logic [COPIES-1:0][DEPTH-1:0] read_slot;
  logic [DEPTH-1:0]             level;
  logic                         stored;
  logic [COPIES-1:0]            stored_select;
  logic [1:0]                   push_count;
  logic                         head_next;
  logic                         head_load;
  logic [1:0]                   leave;
  logic [DEPTH-1:0]             level_next;
  logic [RSP_W-1:0]             first_push;
  logic [RSP_W-1:0]             stored_data;
  logic [RSP_W-1:0]             head_source;

  function automatic logic [DEPTH-1:0] advance(logic [DEPTH-1:0] slot, logic [1:0] steps);
    case (steps)
      2'd0: return slot;
      2'd1: return {slot[DEPTH-2:0], slot[DEPTH-1]};
      default: return {slot[DEPTH-3:0], slot[DEPTH-1:DEPTH-2]};
    endcase
  endfunction

  // Storage write, two a cycle
  // Responses are written whether or not they stay, so that the write enables do not
  // wait for the stop's decision. The second push goes one slot on when the first is there.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int b = 0; b < RSP_W; b++) begin
        if (push_select[b / GROUP][0] && write_slot[b / GROUP][e]) begin
          entry[e][b] <= push_data[0][b];
        end else if (push_select[b / GROUP][1] && (push_select[b / GROUP][0] ? write_slot[b / GROUP][(e + DEPTH - 1) % DEPTH]
                                                                               : write_slot[b / GROUP][e])) begin
          entry[e][b] <= push_data[1][b];
        end
      end
    end
  end

  // Storage read at the oldest slot
  always_comb begin
    for (int b = 0; b < RSP_W; b++) begin
      stored_data[b] = 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        stored_data[b] = stored_data[b] | (read_slot[b / GROUP][e] & entry[e][b]);
      end
    end
  end

  // Order of the queue: head register, storage, then this cycle's pushes, north first.
  // A take removes the first of them, and the next one left moves into the head.
  assign push_count = {1'b0, push[0]} + {1'b0, push[1]};
  always_comb begin
    for (int b = 0; b < RSP_W; b++) begin
      first_push[b] = push_select[b / GROUP][0] ? push_data[0][b] : push_data[1][b];
    end
  end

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

  // Fill level of the storage, bit i set while it holds more than i responses
  always_comb begin
    case ({push_count, leave})
      {2'd2, 2'd0}: level_next = {level[DEPTH-3:0], 2'b11};
      {2'd1, 2'd0}, {2'd2, 2'd1}: level_next = {level[DEPTH-2:0], 1'b1};
      {2'd0, 2'd1}, {2'd1, 2'd2}: level_next = {1'b0, level[DEPTH-1:1]};
      {2'd0, 2'd2}: level_next = {2'b00, level[DEPTH-1:2]};
      default: level_next = level;
    endcase
  end

  // An empty head that fills from the pushes while the first push leaves takes the second
  always_comb begin
    for (int b = 0; b < RSP_W; b++) begin
      if (stored_select[b / GROUP]) begin
        head_source[b] = stored_data[b];
      end else if (take && !head_valid) begin
        head_source[b] = push_data[1][b];
      end else begin
        head_source[b] = first_push[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= head_source;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < COPIES; c++) begin
        write_slot[c] <= DEPTH'(1);
        read_slot[c] <= DEPTH'(1);
      end
      level <= '0;
      stored <= 1'b0;
      stored_select <= '0;
      head_valid <= 1'b0;
      head_select <= '0;
    end else begin
      for (int c = 0; c < COPIES; c++) begin
        write_slot[c] <= advance(write_slot[c], push_count);
        read_slot[c] <= advance(read_slot[c], leave);
      end
      level <= level_next;
      stored <= level_next[0];
      stored_select <= {COPIES{level_next[0]}};
      head_valid <= head_next;
      head_select <= {COPIES{head_next}};
    end
  end

  // Storage holds a response only behind a valid head, and the response credits keep
  // it from overflowing (see the depth in the column stop).
  head_before_storage : assert property (@(posedge clk) disable iff (!rst_n) stored |-> head_valid);
  storage_has_room : assert property (@(posedge clk) disable iff (!rst_n)
                                      !(level[DEPTH-1] && push_count != 2'd0) && !(level[DEPTH-2] && push_count == 2'd2));
  level_is_thermometer : assert property (@(posedge clk) disable iff (!rst_n)
                                          (level & (level + DEPTH'(1))) == '0);
  pointers_one_hot : assert property (@(posedge clk) disable iff (!rst_n)
                                      $onehot(write_slot[0]) && $onehot(read_slot[0]));

endmodule
