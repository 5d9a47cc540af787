// Memory controller model of one channel line port
module kva_tb_channel
  import kva_tb_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic         clock,
  input  logic         channel_reset_n,
  input  logic         engine_reset_n,
  input  logic         check_unknown,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic         req_last,
  input  logic [33:0]  req_addr,
  input  logic [255:0] req_data,
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [255:0] rsp_data,
  output logic         rsp_last
);

  longint unsigned cycle = 0;

  // Fills in request order, with their data taken when the read arrived
  line_t fill_line [$];
  logic [511:0] fill_data [$];
  longint unsigned fill_due [$];
  longint unsigned last_due = 0;
  bit second_beat = 1'b0;

  // Write-back in progress
  bit writeback_open = 1'b0;
  line_t writeback_line = '0;
  logic [255:0] writeback_low = '0;

  // Request seen stalled at the last edge
  bit stalled = 1'b0;
  logic stalled_write = 1'b0;
  logic stalled_last = 1'b0;
  logic [33:0] stalled_addr = '0;
  logic [255:0] stalled_data = '0;
  bit channel_reset_seen = 1'b0;

  // Nothing is taken or judged before the power-up reset has acted
  bit started = 1'b0;

  // Write-back held whole across an engine reset, and one to be resent after a channel reset
  bit held_pending = 1'b0;
  line_t held_line = '0;
  logic [255:0] held_low = '0;
  bit resend_pending = 1'b0;
  line_t resend_line = '0;

  // A controller holding writes refuses write beats and still takes reads, so a
  // write-back can be held offered behind the fill reads that precede it
  logic ready_draw = 1'b0;
  bit hold_writes = 1'b0;
  assign req_ready = ready_draw && !(hold_writes && req_write === 1'b1);

  initial begin
    rsp_valid = 1'b0;
    rsp_data = '0;
    rsp_last = 1'b0;
  end

  always @(negedge channel_reset_n) begin
    if (models_live) begin
      started = 1'b1;
      channel_reset_seen = 1'b1;
      held_pending = 1'b0;
      channel_held_pending[INDEX] = 1'b0;
      if (engine_reset_n && (writeback_open || req_valid === 1'b1 && req_write === 1'b1)) begin
        resend_pending = 1'b1;
        resend_line = writeback_open ? writeback_line : req_addr;
        channel_resend_pending[INDEX] = 1'b1;
      end
      writeback_open = 1'b0;
    end
  end

  always @(negedge engine_reset_n) begin
    if (models_live) begin
      resend_pending = 1'b0;
      channel_resend_pending[INDEX] = 1'b0;
      if (channel_reset_n && !writeback_open && req_valid === 1'b1 && req_write === 1'b1) begin
        held_pending = 1'b1;
        held_line = req_addr;
        held_low = req_data;
        channel_held_pending[INDEX] = 1'b1;
      end
    end
  end

  always @(posedge clock) begin
    cycle++;
    channel_writeback_offered[INDEX] = req_valid === 1'b1 && req_write === 1'b1;
    if (check_unknown && channel_reset_n && $isunknown({req_valid, req_write, req_last, rsp_ready}))
      fail($sformatf("mc%0d control output unknown: valid %b write %b last %b rsp_ready %b", INDEX,
                     req_valid, req_write, req_last, rsp_ready));

    if (!channel_reset_n || !started) begin
      if (started && !channel_reset_n && rsp_ready)
        fail($sformatf("mc%0d_rsp_ready high while rst_mc%0d_n is asserted", INDEX, INDEX));
      fill_line.delete();
      fill_data.delete();
      fill_due.delete();
      last_due = 0;
      second_beat = 1'b0;
      writeback_open = 1'b0;
      stalled = 1'b0;
      channel_fills_open[INDEX] = 0;
      ready_draw <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_last <= 1'b0;
    end else begin

      // Source holds a stalled beat unchanged
      if (stalled && !channel_reset_seen) begin
        if (req_valid !== 1'b1)
          fail($sformatf("mc%0d_req_valid withdrawn before the beat was taken", INDEX));
        else if (req_write !== stalled_write || req_last !== stalled_last || req_addr !== stalled_addr ||
                 req_data !== stalled_data)
          fail($sformatf("mc%0d request beat changed while stalled", INDEX));
      end
      channel_reset_seen = 1'b0;

      // Request beat
      if (req_valid && req_ready) begin
        if (record_channel_order && !writeback_open)
          channel_order[INDEX].push_back({req_write, req_addr});
        if (req_addr[5:3] != INDEX[2:0])
          fail($sformatf("line %h on channel %0d", req_addr, INDEX));
        if (held_pending) begin
          if (!req_write || req_last || req_addr != held_line || req_data != held_low)
            fail($sformatf("channel %0d: write-back of line %h held at the engine reset did not go out intact",
                           INDEX, held_line));
          held_pending = 1'b0;
          channel_held_pending[INDEX] = 1'b0;
        end
        if (writeback_open) begin
          if (!req_write || !req_last || req_addr != writeback_line)
            fail($sformatf("channel %0d: beat (write %0d last %0d line %h) inside the write-back of line %h",
                           INDEX, req_write, req_last, req_addr, writeback_line));
          memory[writeback_line] = {req_data, writeback_low};
          writeback_open = 1'b0;
          channel_writes[INDEX]++;
          writes_total++;
          if (resend_pending && writeback_line == resend_line) begin
            resend_pending = 1'b0;
            channel_resend_pending[INDEX] = 1'b0;
          end
        end else if (req_write) begin
          if (req_last)
            fail($sformatf("channel %0d: write-back of line %h with one beat", INDEX, req_addr));
          writeback_open = 1'b1;
          writeback_line = req_addr;
          writeback_low = req_data;
        end else begin
          longint unsigned due;
          if (!req_last)
            fail($sformatf("channel %0d: fill read of line %h without last", INDEX, req_addr));
          if (req_data != 0)
            fail($sformatf("channel %0d: fill read of line %h with nonzero data", INDEX, req_addr));
          if (resend_pending)
            fail($sformatf("channel %0d: read of line %h before the write-back of line %h was resent",
                           INDEX, req_addr, resend_line));
          due = cycle + random_range(fill_latency_min, fill_latency_max);
          if (due < last_due)
            due = last_due;
          last_due = due;
          fill_line.push_back(req_addr);
          fill_data.push_back(memory_read(req_addr));
          fill_due.push_back(due);
          channel_reads[INDEX]++;
          reads_total++;
          channel_fills_open[INDEX]++;
          if (channel_fills_open[INDEX] > 48)
            fail($sformatf("channel %0d: read of line %h taken with %0d reads outstanding, above 48", INDEX,
                           req_addr, channel_fills_open[INDEX] - 1));
        end
      end else if (writeback_open && req_valid !== 1'b1) begin
        fail($sformatf("channel %0d: second beat of the write-back of line %h not offered at once",
                       INDEX, writeback_line));
      end
      stalled = req_valid === 1'b1 && !req_ready;
      stalled_write = req_write;
      stalled_last = req_last;
      stalled_addr = req_addr;
      stalled_data = req_data;

      // Fill beats, slots 0 and 1 first
      if (rsp_valid && rsp_ready) begin
        if (second_beat) begin
          void'(fill_line.pop_front());
          void'(fill_data.pop_front());
          void'(fill_due.pop_front());
          channel_fills_open[INDEX]--;
          second_beat = 1'b0;
        end else begin
          second_beat = 1'b1;
        end
        rsp_valid <= 1'b0;
      end
      if (!(rsp_valid && !rsp_ready)) begin
        if (fill_line.size() > 0 && fill_due[0] <= cycle && !channel_hold_fill[INDEX] &&
            !chance(fill_gap_percent)) begin
          rsp_valid <= 1'b1;
          rsp_last <= second_beat;
          rsp_data <= second_beat ? fill_data[0][511:256] : fill_data[0][255:0];
        end else begin
          rsp_valid <= 1'b0;
        end
      end

      ready_draw <= !channel_hold_ready[INDEX] && chance(channel_ready_percent[INDEX]);
      hold_writes <= channel_hold_writes[INDEX];
    end
  end

endmodule
