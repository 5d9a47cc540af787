// Channel side of the line port, on clk_mc.
// Request beats from the crossing FIFO are issued to the controller from an offer
// register with one word behind it; a write-back is offered only once both of its
// beats are held here, so an engine reset can never cut it in half. Fill beats come in through an input register
// and go to the crossing FIFO, except the beats of reads issued before an engine
// reset, which are counted and dropped. Everything but the synchronizers and the
// gate enable runs on a clock gated from the slice's synchronized idle state.
module kva_mc_side
  import kva_pkg::*;
#(
  localparam int REQUEST_W = 1 + LINE_ADDR_W + BEAT_W,
  localparam int FIFO_LEVEL_W = 4,
  localparam int WB_COUNT_W = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,
  output logic                    clk_gated,

  // Link handshake with the engine side
  input  logic                    eng_link_request,
  input  logic                    eng_idle,
  output logic                    link_ack,
  output logic                    link_fresh,
  output logic                    link_up,
  output logic [WB_COUNT_W-1:0]   wb_count_gray,

  // Request FIFO, read side
  input  logic                    request_valid,
  input  logic [REQUEST_W-1:0]    request_data,
  output logic                    request_read,

  // Fill FIFO, write side
  output logic                    fill_write,
  output logic [BEAT_W-1:0]       fill_data,
  input  logic [FIFO_LEVEL_W-1:0] fill_level,

  // Controller
  output logic                    mc_req_valid,
  input  logic                    mc_req_ready,
  output logic                    mc_req_write,
  output logic                    mc_req_last,
  output logic [LINE_ADDR_W-1:0]  mc_req_addr,
  output logic [BEAT_W-1:0]       mc_req_data,
  input  logic                    mc_rsp_valid,
  output logic                    mc_rsp_ready,
  input  logic [BEAT_W-1:0]       mc_rsp_data,
  input  logic                    mc_rsp_last
);

  localparam int READ_COUNT_W = 6;
  localparam int FIFO_DEPTH = 8;

  // Synchronizers and gate enable, on the free clock
  logic request_synced;
  logic idle_synced;
  logic gate_open;
  logic active;

  // The request copy starts high after a channel reset, so a fresh side waits to
  // see the engine drop its request before it acknowledges again.
  kva_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (eng_link_request),
    .q     (request_synced)
  );

  kva_sync #(
    .WIDTH (1)
  ) u_idle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (eng_idle),
    .q     (idle_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_open <= 1'b1;
    end else begin
      gate_open <= active || !idle_synced || !link_up;
    end
  end

  kva_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_mode),
    .gated_clk   (clk_gated)
  );

  // Link handshake, gated clock
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      link_ack <= 1'b0;
      link_fresh <= 1'b1;
    end else if (!request_synced) begin
      link_ack <= 1'b0;
      link_fresh <= 1'b0;
    end else if (!link_fresh) begin
      link_ack <= 1'b1;
    end
  end

  assign link_up = link_ack && request_synced;

  // Request issue: the offer register toward the controller and one word behind
  // it. The pop decision looks at registers only, which keeps mc_req_ready off
  // the FIFO pointers; the second beat of a write-back waits in the word behind.
  logic                    offer_full;
  logic                    offer_stale;
  logic                    offer_accept;
  logic                    offer_done;
  logic                    offer_full_next;
  logic                    offer_write_next;
  logic                    offer_last_next;
  logic                    next_full;
  logic                    next_full_next;
  logic                    offer_valid_next;
  logic                    next_write;
  logic [LINE_ADDR_W-1:0]  next_line;
  logic [BEAT_W-1:0]       next_data;
  logic                    whole_wb;
  logic                    load_offer;
  logic                    take_next;
  logic                    entry_write;
  logic [LINE_ADDR_W-1:0]  entry_line;
  logic [BEAT_W-1:0]       entry_data;
  logic [READ_COUNT_W-1:0] reads_outstanding;
  logic [READ_COUNT_W-1:0] reads_to_drop;
  logic                    read_room;

  assign {entry_write, entry_line, entry_data} = request_data;
  assign offer_accept = mc_req_valid && mc_req_ready;
  assign offer_done = offer_accept && mc_req_last;
  assign whole_wb = offer_full && mc_req_write && !mc_req_last && next_full;

  // Reads stop well before the counter could wrap after repeated engine resets
  assign read_room = reads_outstanding[READ_COUNT_W-1:READ_COUNT_W-2] != 2'b11;
  assign request_read = link_up && request_valid && !next_full && (entry_write || read_room);
  assign load_offer = request_read && (!offer_full || offer_done);
  assign take_next = offer_done && next_full && link_up;

  // Control state after this edge, worked out for both values of mc_req_ready so
  // that the late input only selects between the two at the registers.
  function automatic logic [4:0] issue_state(input logic accept);
    logic done;
    logic full;
    logic write;
    logic last;
    logic behind;
    done = accept && mc_req_last;
    full = offer_full;
    write = mc_req_write;
    last = mc_req_last;
    if (request_read && (!offer_full || done)) begin
      full = 1'b1;
      write = entry_write;
      last = !entry_write;
    end else if (done && next_full && link_up) begin
      full = 1'b1;
      write = next_write;
      last = !next_write;
    end else if (done) begin
      full = 1'b0;
    end else if (accept) begin
      last = 1'b1;
    end else if (!link_up && !mc_req_valid) begin
      // A lone first beat is dropped with the link, a whole write-back still goes out
      full = 1'b0;
    end

    if (request_read && offer_full && !done) begin
      behind = 1'b1;
    end else if ((done && link_up) || (accept && !mc_req_last) || (!link_up && !whole_wb)) begin
      behind = 1'b0;
    end else begin
      behind = next_full;
    end
    return {full, write, last, behind, full && (!write || last || behind)};
  endfunction

  logic [4:0] state_held;
  logic [4:0] state_taken;

  // always_comb, because the function reads module signals that a continuous
  // assignment would not wake on in an event-driven simulator
  always_comb begin
    state_held = issue_state(1'b0);
    state_taken = issue_state(mc_req_valid);
  end

  assign {offer_full_next, offer_write_next, offer_last_next, next_full_next, offer_valid_next}
    = mc_req_ready ? state_taken : state_held;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      offer_full <= 1'b0;
      next_full <= 1'b0;
      mc_req_valid <= 1'b0;
      mc_req_write <= 1'b0;
      mc_req_last <= 1'b0;
      offer_stale <= 1'b0;
    end else begin
      offer_full <= offer_full_next;
      next_full <= next_full_next;
      mc_req_valid <= offer_valid_next;
      mc_req_write <= offer_write_next;
      mc_req_last <= offer_last_next;
      if (load_offer || take_next) begin
        offer_stale <= 1'b0;
      end else if (!link_up) begin
        offer_stale <= 1'b1;
      end
    end
  end

  // Offer data: what an accepted beat would load and what a held one would load
  // are both formed from registers, and mc_req_ready only picks one at the end
  logic                   taken_from_fifo;
  logic                   taken_new_line;
  logic                   taken_load;
  logic                   held_load;
  logic [BEAT_W-1:0]      data_taken;
  logic [BEAT_W-1:0]      data_held;
  logic [LINE_ADDR_W-1:0] line_taken;
  logic [LINE_ADDR_W-1:0] line_held;

  assign held_load = request_read && !offer_full;
  assign taken_from_fifo = request_read && mc_req_last;
  assign taken_new_line = taken_from_fifo || (next_full && mc_req_last && link_up);
  assign taken_load = taken_from_fifo || (next_full && (link_up || !mc_req_last));

  assign data_held = held_load ? entry_data : mc_req_data;
  assign line_held = held_load ? entry_line : mc_req_addr;
  assign data_taken = !mc_req_valid ? data_held
                    : !taken_load ? mc_req_data
                    : taken_from_fifo ? entry_data : next_data;
  assign line_taken = !mc_req_valid ? line_held
                    : !taken_new_line ? mc_req_addr
                    : taken_from_fifo ? entry_line : next_line;

  always_ff @(posedge clk_gated) begin
    mc_req_data <= mc_req_ready ? data_taken : data_held;
    mc_req_addr <= mc_req_ready ? line_taken : line_held;

    // The word behind also loads when the popped word goes straight to the offer,
    // where next_full stays low, so that mc_req_ready does not reach these enables
    if (request_read && offer_full) begin
      next_write <= entry_write;
      next_line <= entry_line;
      next_data <= entry_data;
    end
  end

  // Write-back acknowledgements toward the engine side. Accepted transfers are
  // counted a cycle later, off the path from mc_req_ready.
  logic [WB_COUNT_W-1:0] wb_count;
  logic [WB_COUNT_W-1:0] wb_count_next;
  logic                  wb_finished;
  logic                  read_issued;
  logic                  read_issued_stale;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      wb_finished <= 1'b0;
      read_issued <= 1'b0;
      read_issued_stale <= 1'b0;
    end else begin
      wb_finished <= offer_done && mc_req_write && !offer_stale;
      read_issued <= offer_accept && !mc_req_write;
      read_issued_stale <= offer_accept && !mc_req_write && offer_stale;
    end
  end

  always_comb begin
    if (!link_up) begin
      wb_count_next = '0;
    end else begin
      wb_count_next = wb_count + WB_COUNT_W'(wb_finished);
    end
  end

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      wb_count <= '0;
      wb_count_gray <= '0;
    end else begin
      wb_count <= wb_count_next;
      wb_count_gray <= wb_count_next ^ (wb_count_next >> 1);
    end
  end

  // Fill beats: input register, then the crossing FIFO or the floor
  logic                    in_valid;
  logic                    in_last;
  logic                    rsp_accept;
  logic                    in_done;
  logic                    discard;
  logic [READ_COUNT_W-1:0] outstanding_next;
  logic [READ_COUNT_W-1:0] drop_next;
  logic [FIFO_LEVEL_W:0]   level_ahead;

  assign rsp_accept = mc_rsp_valid && mc_rsp_ready;
  assign in_done = in_valid && in_last;
  assign discard = !link_up || (reads_to_drop != '0);
  assign fill_write = in_valid && !discard;

  always_comb begin
    outstanding_next = reads_outstanding + READ_COUNT_W'(read_issued) - READ_COUNT_W'(in_done);
    if (!link_up) begin
      drop_next = outstanding_next;
    end else begin
      drop_next = reads_to_drop + READ_COUNT_W'(read_issued_stale)
                - READ_COUNT_W'(in_done && (reads_to_drop != '0));
    end
  end

  // A beat taken now is written one cycle later, so ready looks two beats ahead
  assign level_ahead = (FIFO_LEVEL_W + 1)'(fill_level) + (FIFO_LEVEL_W + 1)'(fill_write)
                     + (FIFO_LEVEL_W + 1)'(rsp_accept);

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_last <= 1'b0;
      reads_outstanding <= '0;
      reads_to_drop <= '0;
      mc_rsp_ready <= 1'b0;
    end else begin
      in_valid <= rsp_accept;
      in_last <= rsp_accept && mc_rsp_last;
      reads_outstanding <= outstanding_next;
      reads_to_drop <= drop_next;
      mc_rsp_ready <= (outstanding_next != '0) && (level_ahead < (FIFO_LEVEL_W + 1)'(FIFO_DEPTH));
    end
  end

  always_ff @(posedge clk_gated) begin
    if (rsp_accept) begin
      fill_data <= mc_rsp_data;
    end
  end

  assign active = request_valid || offer_full || next_full || in_valid || mc_rsp_ready
               || read_issued || wb_finished || (reads_outstanding != '0);

endmodule
