// CXL side of one egress lane: reads its FIFO and drives one response port
// The macro answers one cycle after a read, so a read is issued only when the
// output register and the skid register can take its data whatever the port does.
module kva_egress_lane
  import kva_pkg::*;
(
  input  logic             clk_cxl,
  input  logic             rst_cxl_n,
  input  logic             cxl_run,

  // FIFO read side
  input  logic [7:0]       write_gray,
  output logic             read_enable,
  output logic [6:0]       read_address,
  input  logic [RSP_W-1:0] read_data,
  output logic [7:0]       read_gray,

  // Response port
  output logic             rsp_valid,
  input  logic             rsp_ready,
  output logic [RSP_W-1:0] rsp_data
);

  logic [7:0]       write_gray_cxl;
  logic [7:0]       read_pointer;
  logic [7:0]       read_pointer_next;
  logic             read_pending;
  logic             skid_valid;
  logic [RSP_W-1:0] skid_data;
  logic             take;
  logic [1:0]       held;
  logic             available;
  logic             read_if_held;
  logic             read_if_taken;

  kva_sync #(
    .WIDTH (8)
  ) u_write_sync (
    .clk   (clk_cxl),
    .rst_n (rst_cxl_n),
    .d     (write_gray),
    .q     (write_gray_cxl)
  );

  // Read issue
  // Both outcomes of the port's ready are formed from registers, so the ready input
  // only selects between them.
  assign take = rsp_valid && rsp_ready;
  assign held = {1'b0, rsp_valid} + {1'b0, skid_valid} + {1'b0, read_pending};
  assign available = cxl_run && (write_gray_cxl != read_gray);
  assign read_if_held = available && (held <= 2'd1);
  assign read_if_taken = available && (held <= 2'd2);
  assign read_enable = take ? read_if_taken : read_if_held;
  assign read_address = read_pointer[6:0];
  assign read_pointer_next = read_pointer + 8'd1;

  always_ff @(posedge clk_cxl or negedge rst_cxl_n) begin
    if (!rst_cxl_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
      if (read_enable) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  // Output and skid registers
  always_ff @(posedge clk_cxl or negedge rst_cxl_n) begin
    if (!rst_cxl_n) begin
      rsp_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!rsp_valid || take) begin
      rsp_valid <= skid_valid || read_pending;
      skid_valid <= skid_valid && read_pending;
    end else begin
      skid_valid <= skid_valid || read_pending;
    end
  end

  always_ff @(posedge clk_cxl or negedge rst_cxl_n) begin
    if (!rst_cxl_n) begin
      rsp_data <= '0;
    end else if (!rsp_valid || take) begin
      if (skid_valid) begin
        rsp_data <= skid_data;
      end else if (read_pending) begin
        rsp_data <= read_data;
      end
    end
  end

  always_ff @(posedge clk_cxl) begin
    if (read_pending && ((skid_valid && (!rsp_valid || take)) || (rsp_valid && !take))) begin
      skid_data <= read_data;
    end
  end

endmodule
