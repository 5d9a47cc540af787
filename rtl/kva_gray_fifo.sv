// Two-clock FIFO in flops with Gray-coded pointers.
// Storage and the write pointer live on the write clock, the read pointer on the
// read clock. Each side synchronizes the other side's Gray pointer on its own free
// clock, so a gated side still sees the other pointer move. Each side has a
// synchronous clear, and the surrounding link handshake makes sure both sides have
// cleared before either transfers again.
module kva_gray_fifo #(
  parameter int WIDTH = 256,
  parameter int DEPTH = 8,
  localparam int ADDR_W = $clog2(DEPTH),
  localparam int PTR_W = ADDR_W + 1
) (
  input  logic             write_clk,
  input  logic             write_sync_clk,
  input  logic             write_rst_n,
  input  logic             write_clear,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [PTR_W-1:0] write_level,

  input  logic             read_clk,
  input  logic             read_sync_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] binary;
    binary[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  logic [PTR_W-1:0] write_pointer;
  logic [PTR_W-1:0] write_pointer_gray;
  logic [PTR_W-1:0] read_pointer;
  logic [PTR_W-1:0] read_pointer_gray;
  logic [PTR_W-1:0] read_pointer_gray_synced;
  logic [PTR_W-1:0] write_pointer_gray_synced;
  logic [PTR_W-1:0] write_pointer_gray_seen;
  logic             write_taken;
  logic             read_taken;
  logic [PTR_W-1:0] write_pointer_next;
  logic [PTR_W-1:0] read_pointer_next;

  // Write side
  assign write_taken = write_enable && !write_clear;
  assign write_pointer_next = write_clear ? '0 : write_pointer + PTR_W'(write_taken);

  // The write pointer addresses the storage, so it has no asynchronous clear. A reset
  // that reaches the write enable late can then only write the word at the pointer,
  // which the reader cannot see yet. The pointer clears on the write clock, because
  // the reset drops the link and so raises write_clear.
  always_ff @(posedge write_clk) begin
    write_pointer <= write_pointer_next;
    write_pointer_gray <= to_gray(write_pointer_next);
  end

  always_ff @(posedge write_clk) begin
    if (write_taken) begin
      storage[write_pointer[ADDR_W-1:0]] <= write_data;
    end
  end

  kva_sync #(
    .WIDTH (PTR_W)
  ) u_read_pointer_sync (
    .clk   (write_sync_clk),
    .rst_n (write_rst_n),
    .d     (read_pointer_gray),
    .q     (read_pointer_gray_synced)
  );

  assign write_level = write_pointer - from_gray(read_pointer_gray_synced);

  // Read side
  assign read_taken = read_enable && !read_clear;
  assign read_pointer_next = read_clear ? '0 : read_pointer + PTR_W'(read_taken);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= to_gray(read_pointer_next);
    end
  end

  kva_sync #(
    .WIDTH (PTR_W)
  ) u_write_pointer_sync (
    .clk   (read_sync_clk),
    .rst_n (read_rst_n),
    .d     (write_pointer_gray),
    .q     (write_pointer_gray_synced)
  );

  // A reset on the write side moves its pointer and drops its link bit at the same
  // instant, and the two may come through their synchronizers a cycle apart. The
  // extra stage makes sure the link bit is seen first, so no stale word is read.
  always_ff @(posedge read_sync_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_pointer_gray_seen <= '0;
    end else begin
      write_pointer_gray_seen <= write_pointer_gray_synced;
    end
  end

  assign read_valid = write_pointer_gray_seen != read_pointer_gray;
  assign read_data = storage[read_pointer[ADDR_W-1:0]];

endmodule
