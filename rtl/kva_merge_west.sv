// West end of the merge chain: error responses and the egress FIFO write side
// Error tickets wait in a small queue and fill the slots that arrive empty from the
// first column stop, into the merge register. From there the pair is steered onto the
// two egress lanes, a lone response going to the emptier lane, and is written from the
// west register into the egress macros. While a CXL clear runs the responses are
// counted and dropped. The merge and west data registers run on clock gates that open
// only for a cycle with a response to move.
module kva_merge_west
  import kva_pkg::*;
#(
  parameter int ERROR_DEPTH = 4,
  parameter int COPIES = 2,
  parameter int SLOT_COPIES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_mode,
  input  logic                        cxl_blocked,
  input  logic                        pointer_clear,

  // Slots from the first column stop, with copies of their valids for the data selects
  input  logic [1:0]                  slot_valid,
  input  logic [SLOT_COPIES-1:0][1:0] slot_select,
  input  logic [1:0][RSP_W-1:0]       slot_data,

  // Error queue push from dispatch
  input  logic [1:0]                  error_push,
  input  logic [1:0][TICKET_W-1:0]    error_ticket,
  output logic [1:0]                  error_pop,

  // Egress FIFO write side
  output logic [1:0]                  write_enable,
  output logic [1:0][6:0]             write_address,
  output logic [1:0][RSP_W-1:0]       write_data,
  output logic [1:0][7:0]             write_gray,
  input  logic [1:0][7:0]             read_gray,
  output logic [1:0]                  arrival,
  output logic [7:0]                  occupancy
);

  localparam int EP_W = $clog2(ERROR_DEPTH);
  localparam int GROUP = (RSP_W + COPIES - 1) / COPIES;
  localparam int SLOT_GROUP = (RSP_W + SLOT_COPIES - 1) / SLOT_COPIES;

  // Error queue
  logic [ERROR_DEPTH-1:0][TICKET_W-1:0] error_entry;
  logic [EP_W-1:0]                      error_write;
  logic [EP_W-1:0]                      error_read;
  logic [EP_W:0]                        error_count;
  logic [EP_W:0]                        error_count_next;
  logic                                 error_one;
  logic                                 error_two;
  logic [TICKET_W-1:0]                  error_head0;
  logic [TICKET_W-1:0]                  error_head1;
  logic [RSP_W-1:0]                     error_response0;
  logic [RSP_W-1:0]                     error_response1;

  // Merge and steer
  logic [1:0]                           merged_valid;
  logic [1:0]                           merge_valid;
  logic [1:0][RSP_W-1:0]                merge_data;
  logic [1:0][COPIES-1:0]               first_select;
  logic                                 prefer_lane1;
  logic [1:0]                           west_valid;
  logic [1:0][RSP_W-1:0]                west_data;
  logic                                 merge_clk;
  logic                                 west_clk;

  // Egress pointers
  logic [1:0][7:0]                      write_pointer;
  logic [1:0][7:0]                      write_pointer_next;
  logic [1:0][7:0]                      lane_occupancy;
  logic [7:0]                           written_total;
  logic [7:0]                           read_total;
  logic [1:0][7:0]                      read_gray_eng;
  logic [1:0][7:0]                      read_binary;
  logic [1:0][7:0]                      read_seen;

  // Error queue storage
  assign error_head0 = error_entry[error_read];
  assign error_head1 = error_entry[error_read + EP_W'(1)];
  assign error_response0 = {error_head0[TAG_W-1:0], error_head0[TICKET_W-1:TAG_W], ST_ERROR, 64'd0};
  assign error_response1 = {error_head1[TAG_W-1:0], error_head1[TICKET_W-1:TAG_W], ST_ERROR, 64'd0};

  always_ff @(posedge clk) begin
    if (error_push[0]) begin
      error_entry[error_write] <= error_ticket[0];
    end
    if (error_push[1]) begin
      error_entry[error_write + EP_W'(error_push[0])] <= error_ticket[1];
    end
  end

  // Fill empty slots in order
  // The error counts are decoded into flags a cycle ahead, so that only the slot
  // valids from the column stop arrive late at the fill select.
  always_comb begin
    merged_valid = slot_valid;
    error_pop = 2'b00;
    if (!slot_valid[0] && error_one) begin
      merged_valid[0] = 1'b1;
      error_pop[0] = 1'b1;
      if (!slot_valid[1] && error_two) begin
        merged_valid[1] = 1'b1;
        error_pop[1] = 1'b1;
      end
    end else if (!slot_valid[1] && error_one) begin
      merged_valid[1] = 1'b1;
      error_pop[0] = 1'b1;
    end
  end

  assign error_count_next = error_count + (EP_W + 1)'(error_push[0]) + (EP_W + 1)'(error_push[1]) -
                            (EP_W + 1)'(error_pop[0]) - (EP_W + 1)'(error_pop[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_write <= '0;
      error_read <= '0;
      error_count <= '0;
      error_one <= 1'b0;
      error_two <= 1'b0;
    end else begin
      error_write <= error_write + EP_W'(error_push[0]) + EP_W'(error_push[1]);
      error_read <= error_read + EP_W'(error_pop[0]) + EP_W'(error_pop[1]);
      error_count <= error_count_next;
      error_one <= error_count_next >= (EP_W + 1)'(1);
      error_two <= error_count_next >= (EP_W + 1)'(2);
    end
  end

  // Merge register
  // The steer below sees only registers, and the pair crosses from the chain's end
  // to the egress macros in two cycles. Each egress lane's data select is decoded here
  // as well, in one copy for each group of its bits: lane 0 takes the first slot
  // whenever it is valid, and lane 1 takes it only when it comes alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= '0;
      first_select <= '0;
    end else begin
      merge_valid <= merged_valid;
      first_select[0] <= {COPIES{merged_valid[0]}};
      first_select[1] <= {COPIES{merged_valid[0] && !merged_valid[1]}};
    end
  end

  // Merge data loads in every cycle that may merge a response, a slot from the first stop
  // or a waiting error answer. An error answer takes the first empty slot, so the second
  // slot carries the second answer only when the first slot is empty too.
  kva_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (slot_valid != 2'b00 || error_one),
    .test_enable (scan_mode),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    for (int b = 0; b < RSP_W; b++) begin
      merge_data[0][b] <= slot_select[b / SLOT_GROUP][0] ? slot_data[0][b] : error_response0[b];
      if (slot_select[b / SLOT_GROUP][1]) begin
        merge_data[1][b] <= slot_data[1][b];
      end else if (slot_select[b / SLOT_GROUP][0]) begin
        merge_data[1][b] <= error_response0[b];
      end else begin
        merge_data[1][b] <= error_response1[b];
      end
    end
  end

  // West register
  // A lone response goes to the emptier lane. Both lanes load their data in every cycle
  // with a merged response, and the lane that stays empty is not written into its FIFO.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_valid <= '0;
    end else begin
      if (merge_valid == 2'b11) begin
        west_valid <= 2'b11;
      end else if (merge_valid != 2'b00) begin
        west_valid <= prefer_lane1 ? 2'b10 : 2'b01;
      end else begin
        west_valid <= 2'b00;
      end
    end
  end

  kva_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (merge_valid != 2'b00),
    .test_enable (scan_mode),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    for (int l = 0; l < 2; l++) begin
      for (int b = 0; b < RSP_W; b++) begin
        west_data[l][b] <= first_select[l][b / GROUP] ? merge_data[0][b] : merge_data[1][b];
      end
    end
  end

  assign arrival = west_valid;

  // Egress write
  for (genvar l = 0; l < 2; l++) begin : g_lane
    kva_sync #(
      .WIDTH (8)
    ) u_read_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (read_gray[l]),
      .q     (read_gray_eng[l])
    );

    for (genvar i = 0; i < 8; i++) begin : g_read_binary
      assign read_binary[l][i] = ^read_gray_eng[l][7:i];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_seen[l] <= '0;
      end else begin
        read_seen[l] <= read_binary[l];
      end
    end

    assign write_enable[l] = west_valid[l] && !cxl_blocked;
    assign write_address[l] = write_pointer[l][6:0];
    assign write_data[l] = west_data[l];

    always_comb begin
      if (pointer_clear || !rst_n) begin
        write_pointer_next[l] = '0;
      end else begin
        write_pointer_next[l] = write_pointer[l] + {7'd0, write_enable[l]};
      end
    end

    assign lane_occupancy[l] = write_pointer[l] - read_seen[l];

    // The pointer addresses the egress macros, so the reset clears it on the clock, as in
    // the ingress FIFO
    always_ff @(posedge clk) begin
      write_pointer[l] <= write_pointer_next[l];
      write_gray[l] <= write_pointer_next[l] ^ (write_pointer_next[l] >> 1);
    end
  end

  // Occupancy for the egress credits
  // Entries in the west register count as written even while a CXL clear drops
  // them, and the read pointers are summed a cycle late. Both only overstate the
  // occupancy, and it is not used during a clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_total <= '0;
      read_total <= '0;
      occupancy <= '0;
      prefer_lane1 <= 1'b0;
    end else begin
      if (pointer_clear) begin
        written_total <= '0;
      end else begin
        written_total <= written_total + {7'd0, write_enable[0]} + {7'd0, write_enable[1]};
      end
      read_total <= read_seen[0] + read_seen[1];
      occupancy <= written_total + {7'd0, west_valid[0]} + {7'd0, west_valid[1]} - read_total;
      prefer_lane1 <= lane_occupancy[1] < lane_occupancy[0];
    end
  end

endmodule
