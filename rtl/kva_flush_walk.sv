// Flush walk over the sets of one lane
// The walk stops on each set that holds a dirty line until a flush read has cleaned it, then
// moves on. It reports done once the last set is clean and no write-back is owed. The dirty bits
// of a set are registered before they are used, so each set takes two cycles at least.
module kva_flush_walk
  import kva_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             flush_req,
  output logic             flush_done,

  output logic [SET_W-1:0] set,
  input  logic             set_dirty,
  output logic             want,
  input  logic             issued,
  input  logic             resolved,

  input  logic             writeback_owed,
  output logic             active
);

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_SCAN,
    WALK_DRAIN,
    WALK_DONE
  } walk_state_t;

  walk_state_t      state_q;
  logic [SET_W-1:0] set_q;
  logic             reading_q;
  logic             dirty_q;
  logic             checked_q;
  logic             settled;

  assign set = set_q;
  assign settled = state_q == WALK_SCAN && checked_q && !reading_q;
  assign want = settled && dirty_q;
  assign flush_done = state_q == WALK_DONE;
  assign active = state_q == WALK_SCAN || state_q == WALK_DRAIN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= WALK_IDLE;
      set_q <= '0;
      reading_q <= 1'b0;
      dirty_q <= 1'b0;
      checked_q <= 1'b0;
    end else begin
      dirty_q <= set_dirty;
      checked_q <= !(settled && !dirty_q) && !resolved;

      if (issued) begin
        reading_q <= 1'b1;
      end else if (resolved) begin
        reading_q <= 1'b0;
      end

      unique case (state_q)
        WALK_IDLE: begin
          if (flush_req) begin
            state_q <= WALK_SCAN;
            set_q <= '0;
            checked_q <= 1'b0;
          end
        end
        WALK_SCAN: begin
          if (settled && !dirty_q) begin
            if (&set_q) begin
              state_q <= WALK_DRAIN;
            end else begin
              set_q <= set_q + 1'b1;
            end
          end
        end
        WALK_DRAIN: begin
          if (!writeback_owed) begin
            state_q <= WALK_DONE;
          end
        end
        WALK_DONE: begin
          if (!flush_req) begin
            state_q <= WALK_IDLE;
          end
        end
      endcase
    end
  end

endmodule
