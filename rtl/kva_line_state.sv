// Valid, dirty and LRU flops of the bucket cache, set in place
// A dirty bit is only ever set on a valid line, and dropping a line clears both. The bits change
// only at the end of odd cycles, so the set of stage I is read and registered for stage T.
module kva_line_state
  import kva_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // set of the operation in stage I, bits seen in stage T
  input  logic             read,
  input  logic [SET_W-1:0] read_set,
  output logic [1:0]       read_valid,
  output logic [1:0]       read_dirty,
  output logic             read_lru,

  // set under the flush walk
  input  logic [SET_W-1:0] scan_set,
  output logic             scan_dirty,

  // changes from stage T
  input  logic [SET_W-1:0] change_set,
  input  logic             drop,
  input  logic             clean,
  input  logic             change_way,

  // changes from stage W
  input  logic [SET_W-1:0] write_set,
  input  logic             write_way,
  input  logic             touch,
  input  logic             install
);

  logic [1:0] valid_q [SETS];
  logic [1:0] dirty_q [SETS];
  logic       lru_q [SETS];

  assign scan_dirty = |dirty_q[scan_set];

  always_ff @(posedge clk) begin
    if (read) begin
      read_valid <= valid_q[read_set];
      read_dirty <= dirty_q[read_set];
      read_lru <= lru_q[read_set];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SETS; s++) begin
        valid_q[s] <= 2'b00;
        dirty_q[s] <= 2'b00;
        lru_q[s] <= 1'b0;
      end
    end else begin
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < 2; w++) begin
          if (install && write_set == s[SET_W-1:0] && write_way == w[0]) begin
            valid_q[s][w] <= 1'b1;
          end else if (drop && change_set == s[SET_W-1:0] && change_way == w[0]) begin
            valid_q[s][w] <= 1'b0;
          end

          if (touch && write_set == s[SET_W-1:0] && write_way == w[0]) begin
            dirty_q[s][w] <= 1'b1;
          end else if (install && write_set == s[SET_W-1:0] && write_way == w[0]) begin
            dirty_q[s][w] <= 1'b0;
          end else if ((drop || clean) && change_set == s[SET_W-1:0] && change_way == w[0]) begin
            dirty_q[s][w] <= 1'b0;
          end
        end

        if ((touch || install) && write_set == s[SET_W-1:0]) begin
          lru_q[s] <= !write_way;
        end
      end
    end
  end

endmodule
