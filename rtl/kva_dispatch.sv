// Dispatch of the hash stage-2 pair to the slices, the error queue and the credits
// A request leaves against three credits: its slice's request queue entry, an entry
// of its column stop's response queue, and an egress FIFO entry. Error requests take
// an error queue entry instead of the first two. Lane 0 goes first, and a pair whose
// two requests target one slice takes two cycles. Whenever part of the pair must
// wait, the whole pipeline behind it holds. The request itself reaches the slices
// through copies of the stage-2 register placed along the spine, one at column 0,
// one at column 1 and one shared by columns 2 and 3, and only the valids come from
// the arbitration.
module kva_dispatch
  import kva_pkg::*;
#(
  parameter int SLICES = 8,
  parameter int COLUMNS = 4,
  parameter int REQUEST_CREDITS = 16,
  parameter int RESPONSE_CREDITS = 16,
  parameter int ERROR_CREDITS = 4,
  parameter int EGRESS_CREDITS = 128
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // Hash stage-2 register of both lanes
  input  logic [1:0]                    lane_valid,
  input  logic [1:0]                    lane_error,
  input  logic [1:0][SLICES-1:0]        lane_target,
  input  logic [1:0][SREQ_W-1:0]        lane_request,
  input  logic [1:0][COLUMNS-1:0]       lane_copy_column,
  output logic [1:0]                    grant,
  output logic                          advance,

  // Credit returns
  input  logic [SLICES-1:0]             request_return,
  input  logic [COLUMNS-1:0]            response_return,
  input  logic [1:0]                    error_pop,
  input  logic [1:0]                    egress_arrival,
  input  logic [7:0]                    egress_occupancy,
  input  logic                          cxl_blocked,

  // Dispatch register, valids by slice and request copies by column
  output logic [SLICES-1:0][1:0]        req_valid,
  output logic [COLUMNS-1:0][1:0][SREQ_W-1:0] column_data,

  // Error queue push
  output logic [1:0]                    error_push,
  output logic [1:0][TICKET_W-1:0]      error_ticket,

  output logic                          inflight_zero
);

  localparam int RQ_W = $clog2(REQUEST_CREDITS + 1);
  localparam int RS_W = $clog2(RESPONSE_CREDITS + 1);
  localparam int ER_W = $clog2(ERROR_CREDITS + 1);

  // Columns 2 and 3 share the last copy
  localparam int COPIES = (COLUMNS < 3) ? COLUMNS : 3;

  function automatic int copy_of(int column);
    return (column < COPIES - 1) ? column : COPIES - 1;
  endfunction

  // Credit state
  logic [SLICES-1:0][RQ_W-1:0] request_credit;
  logic [COLUMNS-1:0][RS_W-1:0] response_credit;
  logic [COLUMNS-1:0]          column_ready1;
  logic [COLUMNS-1:0]          column_ready2;
  logic [COLUMNS-1:0][1:0]     column_take;
  logic [COLUMNS-1:0][3:0]     column_above;
  logic [SLICES-1:0]           slice_ready;
  logic [SLICES-1:0]           request_return_r;
  logic [SLICES-1:0]           slice_take;
  logic [ER_W-1:0]             error_credit;
  logic [1:0]                  error_pop_r;
  logic                        error_ready1;
  logic                        error_ready2;
  logic [7:0]                  inflight;
  logic [7:0]                  outstanding;
  logic                        egress_ready1;
  logic                        egress_ready2;

  // Arbitration
  logic [1:0][COLUMNS-1:0]     lane_column;
  logic                        slice_ok0;
  logic                        slice_ok1;
  logic                        same_slice;
  logic                        same_column;
  logic                        lane1_turn;
  logic                        pass0;
  logic                        pass1;
  logic [1:0]                  dispatched;
  logic [1:0]                  error_taken;
  logic [ER_W:0]               error_sum;
  logic [3:0]                  below_limit;

  // Two-by-eight arbitration
  // Slice s stands in column s mod COLUMNS.
  assign lane_column[0] = lane_target[0][COLUMNS-1:0] | lane_target[0][SLICES-1:COLUMNS];
  assign lane_column[1] = lane_target[1][COLUMNS-1:0] | lane_target[1][SLICES-1:COLUMNS];
  assign same_slice = (lane_target[0] & lane_target[1]) != '0;
  assign same_column = (lane_column[0] & lane_column[1]) != '0;
  assign slice_ok0 = ((lane_target[0] & slice_ready) != '0) && ((lane_column[0] & column_ready1) != '0);

  always_comb begin
    if (grant[0] && !lane_error[0] && same_column) begin
      slice_ok1 = ((lane_target[1] & slice_ready) != '0) && ((lane_column[1] & column_ready2) != '0);
    end else begin
      slice_ok1 = ((lane_target[1] & slice_ready) != '0) && ((lane_column[1] & column_ready1) != '0);
    end
  end

  assign pass0 = lane_error[0] ? error_ready1 : slice_ok0;
  assign grant[0] = lane_valid[0] && pass0 && (cxl_blocked || egress_ready1);

  always_comb begin
    if (lane_error[1]) begin
      pass1 = (grant[0] && lane_error[0]) ? error_ready2 : error_ready1;
    end else begin
      pass1 = slice_ok1;
    end
  end

  assign lane1_turn = !lane_valid[0] || (grant[0] && (lane_error[0] || lane_error[1] || !same_slice));
  assign grant[1] = lane_valid[1] && lane1_turn && pass1 &&
                    (cxl_blocked || (grant[0] ? egress_ready2 : egress_ready1));

  assign advance = !(lane_valid[0] && !grant[0]) && !(lane_valid[1] && !grant[1]);

  // Valids, one register a column on the way to its slices
  // They take no reset, because they stand far from the west region's reset synchronizer and
  // its release would have to reach them within a cycle. With the hash's valids cleared, the
  // grants are low, so every clock edge of the engine reset loads zeros, and the slices are
  // held in their own reset until well after the first.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      req_valid[s][0] <= grant[0] && !lane_error[0] && lane_target[0][s];
      req_valid[s][1] <= grant[1] && !lane_error[1] && lane_target[1][s];
    end
  end

  // Request copies
  // A copy loads its lane's stage-2 request on every edge at which that request is live
  // and bound for one of its columns, granted or not. The slice reads the bus only when
  // its valid is set, and a valid set at an edge always finds the copy loaded from the
  // same stage-2 request at that edge. The enable comes from the hash's own column
  // register and not from the arbitration, so that it has the whole cycle to reach the
  // copy and the arbitration keeps to the west region.
  logic [COPIES-1:0][1:0]             copy_load;
  logic [COPIES-1:0][1:0]             copy_clk;
  logic [COPIES-1:0][1:0][SREQ_W-1:0] copy_data;

  always_comb begin
    copy_load = '0;
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (lane_copy_column[l][c]) begin
          copy_load[copy_of(c)][l] = 1'b1;
        end
      end
    end
  end

  for (genvar g = 0; g < COPIES; g++) begin : g_copy
    for (genvar l = 0; l < 2; l++) begin : g_lane
      kva_clock_gate u_gate (
        .clk         (clk),
        .enable      (copy_load[g][l]),
        .test_enable (test_enable),
        .gated_clk   (copy_clk[g][l])
      );

      always_ff @(posedge copy_clk[g][l]) begin
        copy_data[g][l] <= lane_request[l];
      end
    end
  end

  // Each column's bus is a constant pick of one copy. Written as a loop over copy_of in an
  // always_comb, the simulator's coverage build never updated it from the gated copies.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column_data
    assign column_data[c] = copy_data[copy_of(c)];
  end

  assign error_taken[0] = grant[0] && lane_error[0];
  assign error_taken[1] = grant[1] && lane_error[1];
  assign error_push = error_taken;
  assign error_ticket[0] = lane_request[0][SREQ_TICKET_LSB +: TICKET_W];
  assign error_ticket[1] = lane_request[1][SREQ_TICKET_LSB +: TICKET_W];

  // Slice and column credits
  // Request credits come back through a register here, because they are plentiful.
  // Response credits bound the rate of a busy column, so their return from the
  // stop's register goes straight into the count. The ready flags are formed for
  // the next cycle, with the late take count selecting among compares made early.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_take[s] = (grant[0] && !lane_error[0] && lane_target[0][s]) ||
                      (grant[1] && !lane_error[1] && lane_target[1][s]);
    end
    for (int c = 0; c < COLUMNS; c++) begin
      column_take[c] = {1'b0, slice_take[c]} + {1'b0, slice_take[c + COLUMNS]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_return_r <= '0;
      for (int s = 0; s < SLICES; s++) begin
        request_credit[s] <= RQ_W'(REQUEST_CREDITS);
      end
      slice_ready <= '1;
    end else begin
      request_return_r <= request_return;
      for (int s = 0; s < SLICES; s++) begin
        request_credit[s] <= request_credit[s] + RQ_W'(request_return_r[s]) - RQ_W'(slice_take[s]);
        if (slice_take[s]) begin
          slice_ready[s] <= request_credit[s] + RQ_W'(request_return_r[s]) >= RQ_W'(2);
        end else begin
          slice_ready[s] <= request_credit[s] + RQ_W'(request_return_r[s]) >= RQ_W'(1);
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      for (int n = 0; n < 4; n++) begin
        column_above[c][n] = response_credit[c] + RS_W'(response_return[c]) >= RS_W'(n + 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < COLUMNS; c++) begin
        response_credit[c] <= RS_W'(RESPONSE_CREDITS);
      end
      column_ready1 <= '1;
      column_ready2 <= '1;
    end else begin
      for (int c = 0; c < COLUMNS; c++) begin
        response_credit[c] <= response_credit[c] + RS_W'(response_return[c]) - RS_W'(column_take[c]);
        column_ready1[c] <= column_above[c][column_take[c]];
        column_ready2[c] <= column_above[c][column_take[c] + 2'd1];
      end
    end
  end

  // Error queue credits
  assign error_sum = (ER_W + 1)'(error_credit) + (ER_W + 1)'(error_pop_r[0]) + (ER_W + 1)'(error_pop_r[1]) -
                     (ER_W + 1)'(error_taken[0]) - (ER_W + 1)'(error_taken[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pop_r <= '0;
      error_credit <= ER_W'(ERROR_CREDITS);
      error_ready1 <= 1'b1;
      error_ready2 <= 1'b1;
    end else begin
      error_pop_r <= error_pop;
      error_credit <= error_sum[ER_W-1:0];
      error_ready1 <= error_sum >= (ER_W + 1)'(1);
      error_ready2 <= error_sum >= (ER_W + 1)'(2);
    end
  end

  // Egress credits
  // Outstanding counts requests in flight plus the entries held in both egress
  // FIFOs. The occupancy is registered against read pointers that only lag, so
  // the count errs on the safe side. While a CXL clear runs it is not used.
  assign dispatched = {1'b0, grant[0]} + {1'b0, grant[1]};
  assign outstanding = inflight + egress_occupancy;

  // Limits are compared before the late dispatch count selects among them
  assign below_limit[0] = outstanding <= 8'(EGRESS_CREDITS - 1);
  assign below_limit[1] = outstanding <= 8'(EGRESS_CREDITS - 2);
  assign below_limit[2] = outstanding <= 8'(EGRESS_CREDITS - 3);
  assign below_limit[3] = outstanding <= 8'(EGRESS_CREDITS - 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight <= '0;
      egress_ready1 <= 1'b1;
      egress_ready2 <= 1'b1;
    end else begin
      inflight <= inflight + {6'd0, dispatched} - {7'd0, egress_arrival[0]} - {7'd0, egress_arrival[1]};
      egress_ready1 <= below_limit[dispatched];
      egress_ready2 <= below_limit[dispatched + 2'd1];
    end
  end

  assign inflight_zero = inflight == '0;

endmodule
