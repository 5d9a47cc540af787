// CXL controller model: request lanes from the bench queue, response lanes into the scoreboard
module kva_tb_cxl
  import kva_tb_pkg::*;
(
  input  logic         clock,
  input  logic         cxl_reset_n,
  input  logic         engine_reset_n,
  input  logic         check_unknown,
  input  logic         req_ready,
  output logic         req0_valid,
  output logic [151:0] req0_data,
  output logic         req1_valid,
  output logic [151:0] req1_data,
  input  logic         rsp0_valid,
  output logic         rsp0_ready,
  input  logic [87:0]  rsp0_data,
  input  logic         rsp1_valid,
  output logic         rsp1_ready,
  input  logic [87:0]  rsp1_data
);

  bit reset_seen = 1'b0;
  bit started = 1'b0;
  bit stalled [2] = '{default: 1'b0};
  logic [87:0] stalled_data [2] = '{default: '0};

  // Last response taken on each lane since the last reset
  bit taken_known [2] = '{default: 1'b0};
  logic [87:0] taken_data [2] = '{default: '0};

  initial begin
    req0_valid = 1'b0;
    req1_valid = 1'b0;
    req0_data = '0;
    req1_data = '0;
    rsp0_ready = 1'b0;
    rsp1_ready = 1'b0;
  end

  always @(negedge cxl_reset_n or negedge engine_reset_n) begin
    if (models_live) begin
      started = 1'b1;
      reset_seen = 1'b1;
    end
  end

  function automatic void check_response_lane(int lane, logic valid, logic ready, logic [87:0] data);
    if (check_unknown && cxl_reset_n && engine_reset_n && $isunknown(valid))
      fail($sformatf("cxl_rsp%0d_valid unknown", lane));
    if (stalled[lane] && !reset_seen) begin
      if (valid !== 1'b1)
        fail($sformatf("cxl_rsp%0d_valid withdrawn before the response was taken", lane));
      else if (data !== stalled_data[lane])
        fail($sformatf("cxl_rsp%0d_data changed while stalled", lane));
    end
    stalled[lane] = valid === 1'b1 && !ready;
    stalled_data[lane] = data;

    // The response registers load only with a new response, so between responses a lane
    // keeps showing the last one taken
    if (reset_seen)
      taken_known[lane] = 1'b0;
    if (valid !== 1'b1 && taken_known[lane] && data !== taken_data[lane])
      fail($sformatf("cxl_rsp%0d_data changed to %h with valid low after response %h", lane, data,
                     taken_data[lane]));
    if (valid === 1'b1 && ready) begin
      taken_known[lane] = 1'b1;
      taken_data[lane] = data;
      respond(data);
    end
  endfunction

  // Nothing is taken or judged before the power-up reset has acted
  always @(posedge clock iff started) begin
    bit take0;
    bit take1;
    bit free0;
    bit free1;
    cxl_cycles++;
    if (check_unknown && cxl_reset_n && engine_reset_n && $isunknown(req_ready))
      fail("cxl_req_ready unknown");
    if ((!cxl_reset_n || !engine_reset_n) && req_ready === 1'b1)
      fail($sformatf("cxl_req_ready high while a reset is asserted (rst_cxl_n %b rst_eng_n %b)", cxl_reset_n, engine_reset_n));
    if (req_ready !== 1'b1)
      cxl_ready_low_cycles++;

    // Requests taken at this edge, lane 0 first
    take0 = req_ready === 1'b1 && req0_valid;
    take1 = req_ready === 1'b1 && req1_valid;
    if (take0) begin
      accept(req0_data);
      lanes_loaded--;
    end
    if (take1) begin
      accept(req1_data);
      lanes_loaded--;
    end

    // Responses
    check_response_lane(0, rsp0_valid, rsp0_ready, rsp0_data);
    check_response_lane(1, rsp1_valid, rsp1_ready, rsp1_data);
    reset_seen = 1'b0;

    // Next requests: a paired entry takes both lanes of one beat
    free0 = take0 || !req0_valid;
    free1 = take1 || !req1_valid;
    if (free0)
      req0_valid <= 1'b0;
    if (free1)
      req1_valid <= 1'b0;
    if (request_queue.size() > 0 && request_paired[0]) begin
      if (free0 && free1 && request_queue.size() > 1 && chance(request_valid_percent)) begin
        req0_valid <= 1'b1;
        req0_data <= request_queue.pop_front();
        lanes_loaded++;
        void'(request_paired.pop_front());
        req1_valid <= 1'b1;
        req1_data <= request_queue.pop_front();
        lanes_loaded++;
        void'(request_paired.pop_front());
      end
    end else begin
      if (free0 && request_queue.size() > 0 && chance(request_valid_percent)) begin
        req0_valid <= 1'b1;
        req0_data <= request_queue.pop_front();
        lanes_loaded++;
        void'(request_paired.pop_front());
      end
      if (free1 && request_queue.size() > 0 && !request_paired[0] && chance(request_valid_percent)) begin
        req1_valid <= 1'b1;
        req1_data <= request_queue.pop_front();
        lanes_loaded++;
        void'(request_paired.pop_front());
      end
    end

    rsp0_ready <= !response_hold[0] && chance(response_ready_percent);
    rsp1_ready <= !response_hold[1] && chance(response_ready_percent);
  end

endmodule
