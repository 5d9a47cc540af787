// Ingress FIFO between the CXL request port and the engine pipeline
// Each accepted beat writes one entry pair (per lane a valid bit and the 152-bit
// request) into six register-file macros on clk_cxl. The engine side reads the head
// pair on clk_eng and loads the pair register one edge later. The read is issued
// before the pipeline knows whether it will advance, so a stalled read is simply
// issued again for the same entry on the next edge. The pair data runs on a clock gate
// that opens only behind a read.
module kva_ingress (
  // CXL side
  input  logic         clk_cxl,
  input  logic         rst_cxl_n,
  input  logic         cxl_run,
  output logic         cxl_req_ready,
  input  logic         cxl_req0_valid,
  input  logic [151:0] cxl_req0_data,
  input  logic         cxl_req1_valid,
  input  logic [151:0] cxl_req1_data,

  // Engine side
  input  logic         clk_eng,
  input  logic         rst_eng_n,
  input  logic         scan_mode,
  input  logic         cxl_blocked,
  input  logic         pointer_clear,
  input  logic         advance,
  output logic [1:0]   pair_valid,
  output logic [149:0] pair_data0,
  output logic [149:0] pair_data1,
  output logic         busy
);

  localparam int ENTRY_W = 153;

  // CXL side state
  logic [7:0]   write_pointer;
  logic [7:0]   write_gray;
  logic [7:0]   read_gray_cxl;
  logic [7:0]   read_binary_cxl;
  logic [7:0]   read_seen_cxl;
  logic [7:0]   write_count;
  logic         accept;
  logic [191:0] write_word0;
  logic [191:0] write_word1;

  // Engine side state
  logic [7:0]   read_pointer;
  logic [7:0]   read_pointer_next;
  logic [7:0]   read_gray;
  logic [7:0]   write_gray_eng;
  logic [7:0]   write_binary_eng;
  logic [7:0]   write_seen;
  logic         read_pending;
  logic         capture;
  logic         head_available;
  logic         next_available;
  logic         read_enable;
  logic [6:0]   read_address;
  logic [191:0] read_word0;
  logic [191:0] read_word1;
  logic         pair_clk;

  // Request write
  assign accept = cxl_req_ready && (cxl_req0_valid || cxl_req1_valid);
  assign write_word0 = {{(192 - ENTRY_W){1'b0}}, cxl_req0_valid, cxl_req0_data};
  assign write_word1 = {{(192 - ENTRY_W){1'b0}}, cxl_req1_valid, cxl_req1_data};

  // Read pointer from the engine
  kva_sync #(
    .WIDTH (8)
  ) u_read_sync (
    .clk   (clk_cxl),
    .rst_n (rst_cxl_n),
    .d     (read_gray),
    .q     (read_gray_cxl)
  );

  for (genvar i = 0; i < 8; i++) begin : g_read_binary
    assign read_binary_cxl[i] = ^read_gray_cxl[7:i];
  end

  // The decoded pointer is registered, and a late pointer only understates the room
  always_ff @(posedge clk_cxl or negedge rst_cxl_n) begin
    if (!rst_cxl_n) begin
      read_seen_cxl <= '0;
    end else begin
      read_seen_cxl <= read_binary_cxl;
    end
  end

  assign write_count = write_pointer - read_seen_cxl;

  // Write pointer
  // The pointer addresses the macros, so the reset clears it on the clock and never
  // between edges. A reset that reaches the write enable late can then only write the
  // entry at the pointer, which the engine cannot see yet.
  always_ff @(posedge clk_cxl) begin
    if (!rst_cxl_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (accept) begin
      write_pointer <= write_pointer + 8'd1;
      write_gray <= (write_pointer + 8'd1) ^ ((write_pointer + 8'd1) >> 1);
    end
  end

  // Ready
  always_ff @(posedge clk_cxl or negedge rst_cxl_n) begin
    if (!rst_cxl_n) begin
      cxl_req_ready <= 1'b0;
    end else begin
      if (accept) begin
        cxl_req_ready <= cxl_run && (write_count < 8'd127);
      end else begin
        cxl_req_ready <= cxl_run && (write_count < 8'd128);
      end
    end
  end

  // Entry storage, three macros per lane
  for (genvar m = 0; m < 3; m++) begin : g_lane0_ram
    kva_fifo_ram u_ram (
      .write_clk     (clk_cxl),
      .write_enable  (accept),
      .write_address (write_pointer[6:0]),
      .write_data    (write_word0[64*m +: 64]),
      .read_clk      (clk_eng),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_word0[64*m +: 64])
    );
  end

  for (genvar m = 0; m < 3; m++) begin : g_lane1_ram
    kva_fifo_ram u_ram (
      .write_clk     (clk_cxl),
      .write_enable  (accept),
      .write_address (write_pointer[6:0]),
      .write_data    (write_word1[64*m +: 64]),
      .read_clk      (clk_eng),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_word1[64*m +: 64])
    );
  end

  // Write pointer into the engine
  // The extra register after the synchronizer makes a pointer jump from a CXL reset
  // arrive no earlier than the clear request, which stops the reads first.
  kva_sync #(
    .WIDTH (8)
  ) u_write_sync (
    .clk   (clk_eng),
    .rst_n (rst_eng_n),
    .d     (write_gray),
    .q     (write_gray_eng)
  );

  for (genvar i = 0; i < 8; i++) begin : g_write_binary
    assign write_binary_eng[i] = ^write_gray_eng[7:i];
  end

  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      write_seen <= '0;
    end else begin
      write_seen <= write_binary_eng;
    end
  end

  // Head read
  assign capture = read_pending && advance;
  assign read_pointer_next = read_pointer + 8'd1;
  assign head_available = write_seen != read_pointer;
  assign next_available = write_seen != read_pointer_next;
  assign read_enable = !cxl_blocked && (capture ? next_available : head_available);
  assign read_address = capture ? read_pointer_next[6:0] : read_pointer[6:0];

  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
      if (pointer_clear) begin
        read_pointer <= '0;
        read_gray <= '0;
      end else if (capture) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  // Pair register
  always_ff @(posedge clk_eng or negedge rst_eng_n) begin
    if (!rst_eng_n) begin
      pair_valid <= '0;
    end else if (advance) begin
      pair_valid[0] <= capture && read_word0[152];
      pair_valid[1] <= capture && read_word1[152];
    end
  end

  // A capture needs a pending read, whose register opens the gate well ahead of the edge
  kva_clock_gate u_pair_gate (
    .clk         (clk_eng),
    .enable      (read_pending),
    .test_enable (scan_mode),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (capture && read_word0[152]) begin
      pair_data0 <= read_word0[149:0];
    end
    if (capture && read_word1[152]) begin
      pair_data1 <= read_word1[149:0];
    end
  end

  assign busy = read_pending || (pair_valid != 2'b00);

endmodule
