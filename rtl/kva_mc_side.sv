// Channel side of the line port, on clk_mc.
// Request beats from the crossing FIFO are issued to the controller from an output
// register; a write-back is offered only once both of its beats are held here, so an
// engine reset can never cut it in half. Fill beats come in through an input register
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

  // Request issue
  logic                   out_stale;
  logic                   wb_partial;
  logic                   out_accept;
  logic                   out_done;
  logic                   out_free;
  logic                   entry_write;
  logic [LINE_ADDR_W-1:0] entry_line;
  logic [BEAT_W-1:0]      entry_data;
  logic [BEAT_W-1:0]      second_beat;
  logic [READ_COUNT_W-1:0] reads_outstanding;
  logic [READ_COUNT_W-1:0] reads_to_drop;
  logic                   read_room;

  assign {entry_write, entry_line, entry_data} = request_data;
  assign out_accept = mc_req_valid && mc_req_ready;
  assign out_done = out_accept && mc_req_last;
  assign out_free = (!mc_req_valid && !wb_partial) || out_done;

  // Reads stop well before the counter could wrap after repeated engine resets
  assign read_room = reads_outstanding[READ_COUNT_W-1:READ_COUNT_W-2] != 2'b11;
  assign request_read = link_up && request_valid && (wb_partial || (out_free && (entry_write || read_room)));

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      mc_req_valid <= 1'b0;
      mc_req_write <= 1'b0;
      mc_req_last <= 1'b0;
      wb_partial <= 1'b0;
      out_stale <= 1'b0;
    end else if (request_read && wb_partial) begin
      mc_req_valid <= 1'b1;
      wb_partial <= 1'b0;
    end else if (request_read) begin
      mc_req_valid <= !entry_write;
      mc_req_write <= entry_write;
      mc_req_last <= !entry_write;
      wb_partial <= entry_write;
      out_stale <= 1'b0;
    end else begin
      if (out_done) begin
        mc_req_valid <= 1'b0;
      end else if (out_accept) begin
        mc_req_last <= 1'b1;
      end
      // A lone first beat is dropped with the link, a whole write-back still goes out
      if (!link_up) begin
        wb_partial <= 1'b0;
        out_stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (request_read && !wb_partial) begin
      mc_req_addr <= entry_line;
      mc_req_data <= entry_data;
    end else if (out_accept && !mc_req_last) begin
      mc_req_data <= second_beat;
    end
    if (request_read && wb_partial) begin
      second_beat <= entry_data;
    end
  end

  // Write-back acknowledgements toward the engine side
  logic [WB_COUNT_W-1:0] wb_count;
  logic [WB_COUNT_W-1:0] wb_count_next;

  always_comb begin
    if (!link_up) begin
      wb_count_next = '0;
    end else begin
      wb_count_next = wb_count + WB_COUNT_W'(out_done && mc_req_write && !out_stale);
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
  logic                    read_issued;
  logic [READ_COUNT_W-1:0] outstanding_next;
  logic [READ_COUNT_W-1:0] drop_next;
  logic [FIFO_LEVEL_W:0]   level_ahead;

  assign rsp_accept = mc_rsp_valid && mc_rsp_ready;
  assign in_done = in_valid && in_last;
  assign discard = !link_up || (reads_to_drop != '0);
  assign fill_write = in_valid && !discard;
  assign read_issued = out_accept && !mc_req_write;

  always_comb begin
    outstanding_next = reads_outstanding + READ_COUNT_W'(read_issued) - READ_COUNT_W'(in_done);
    if (!link_up) begin
      drop_next = outstanding_next;
    end else begin
      drop_next = reads_to_drop + READ_COUNT_W'(read_issued && out_stale)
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

  assign active = request_valid || mc_req_valid || wb_partial || in_valid || mc_rsp_ready
               || (reads_outstanding != '0);

endmodule
