// AXI4-Lite register block on clk_cfg
// One write and one read are taken at a time. A write is performed once both its
// address and data are held, and its response is given in the next cycle. A read
// address is registered and decoded in the following cycle. The flush sequence
// also lives here: it raises the flush request until every slice reports done and
// then waits for the done flags to fall before it reports idle.
module kva_axi_regs
  import kva_pkg::*;
#(
  parameter int SLICES = 8
) (
  input  logic                   clk_cfg,
  input  logic                   rst_n,

  // AXI4-Lite
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [11:0]            axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [31:0]            axi_wdata,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [11:0]            axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [31:0]            axi_rdata,
  output logic [1:0]             axi_rresp,

  // Configuration
  output logic [63:0]            seed,
  output logic [3:0]             probe_limit,
  output logic [7:0]             idle_delay,
  output logic [HOSTS-1:0][26:0] host_base,
  output logic [HOSTS-1:0][4:0]  host_size,
  output logic [HOSTS-1:0]       host_enable,

  // Flush, channel errors and gates
  output logic                   flush_request,
  output logic                   flush_busy,
  input  logic [SLICES-1:0]      flush_done,
  input  logic [SLICES-1:0]      channel_reset,
  input  logic [SLICES-1:0]      gate_open
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Word addresses
  localparam logic [9:0] A_SEED_LO = 10'h000;
  localparam logic [9:0] A_SEED_HI = 10'h001;
  localparam logic [9:0] A_PROBE_LIMIT = 10'h002;
  localparam logic [9:0] A_IDLE_DELAY = 10'h003;
  localparam logic [9:0] A_FLUSH = 10'h004;
  localparam logic [9:0] A_ERROR = 10'h005;
  localparam logic [9:0] A_GATE = 10'h006;

  // Write channel state
  logic              aw_held;
  logic              w_held;
  logic [9:0]        write_word;
  logic [31:0]       write_value;
  logic              write_now;
  logic              write_host_map;
  logic [3:0]        write_host;
  logic [1:0]        write_field;
  logic [1:0]        write_status;

  // Read channel state
  logic              ar_held;
  logic [9:0]        read_word;
  logic              read_host_map;
  logic [3:0]        read_host;
  logic [1:0]        read_field;
  logic [31:0]       read_value;
  logic [1:0]        read_status;

  // Registers
  logic [SLICES-1:0] channel_error;
  logic              flush_draining;

  // Write address and data capture
  assign write_now = aw_held && w_held && !axi_bvalid;

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else begin
      if (axi_awvalid && axi_awready) begin
        aw_held <= 1'b1;
        axi_awready <= 1'b0;
      end
      if (axi_wvalid && axi_wready) begin
        w_held <= 1'b1;
        axi_wready <= 1'b0;
      end
      if (write_now) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
        axi_bvalid <= 1'b1;
        axi_bresp <= write_status;
      end
      if (axi_bvalid && axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      if (!aw_held && !w_held && !axi_bvalid && !axi_awready && !axi_wready) begin
        axi_awready <= 1'b1;
        axi_wready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (axi_awvalid && axi_awready) begin
      write_word <= axi_awaddr[11:2];
    end
    if (axi_wvalid && axi_wready) begin
      write_value <= axi_wdata;
    end
  end

  // Write decode and legality
  assign write_host_map = write_word[9:6] == 4'b0001;
  assign write_host = write_word[5:2];
  assign write_field = write_word[1:0];

  always_comb begin
    write_status = RESP_DECERR;
    if (write_host_map) begin
      write_status = RESP_OKAY;
      if (write_field == 2'd2 && (write_value[4:0] < 5'd7 || write_value[4:0] > 5'd27)) begin
        write_status = RESP_SLVERR;
      end
    end else begin
      case (write_word)
        A_SEED_LO, A_SEED_HI, A_FLUSH, A_ERROR, A_GATE: begin
          write_status = RESP_OKAY;
        end
        A_PROBE_LIMIT: begin
          write_status = (write_value[3:0] >= 4'd1 && write_value[3:0] <= 4'd8) ? RESP_OKAY : RESP_SLVERR;
        end
        A_IDLE_DELAY: begin
          write_status = (write_value[7:0] >= 8'd4) ? RESP_OKAY : RESP_SLVERR;
        end
        default: begin
          write_status = RESP_DECERR;
        end
      endcase
    end
  end

  // Register update
  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      seed <= '0;
      probe_limit <= 4'd8;
      idle_delay <= 8'd16;
      for (int h = 0; h < HOSTS; h++) begin
        host_base[h] <= '0;
        host_size[h] <= 5'd7;
      end
      host_enable <= '0;
    end else if (write_now && write_status == RESP_OKAY) begin
      if (write_word == A_SEED_LO) begin
        seed[31:0] <= write_value;
      end
      if (write_word == A_SEED_HI) begin
        seed[63:32] <= write_value;
      end
      if (write_word == A_PROBE_LIMIT) begin
        probe_limit <= write_value[3:0];
      end
      if (write_word == A_IDLE_DELAY) begin
        idle_delay <= write_value[7:0];
      end
      if (write_host_map) begin
        case (write_field)
          2'd0: host_base[write_host][18:0] <= write_value[31:13];
          2'd1: host_base[write_host][26:19] <= write_value[7:0];
          2'd2: host_size[write_host] <= write_value[4:0];
          default: host_enable[write_host] <= write_value[0];
        endcase
      end
    end
  end

  // Channel errors, write one to clear
  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      channel_error <= '0;
    end else if (write_now && write_word == A_ERROR) begin
      channel_error <= (channel_error & ~write_value[SLICES-1:0]) | channel_reset;
    end else begin
      channel_error <= channel_error | channel_reset;
    end
  end

  // Flush sequence
  // A write of 1 while a flush runs is ignored.
  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
      flush_draining <= 1'b0;
    end else begin
      if (write_now && write_word == A_FLUSH && write_value[0] && !flush_busy) begin
        flush_request <= 1'b1;
      end
      if (flush_request && (&flush_done)) begin
        flush_request <= 1'b0;
        flush_draining <= 1'b1;
      end
      if (flush_draining && !(|flush_done)) begin
        flush_draining <= 1'b0;
      end
    end
  end

  assign flush_busy = flush_request || flush_draining;

  // Read channel
  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      ar_held <= 1'b0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
    end else begin
      if (axi_arvalid && axi_arready) begin
        ar_held <= 1'b1;
        axi_arready <= 1'b0;
      end
      if (ar_held) begin
        ar_held <= 1'b0;
        axi_rvalid <= 1'b1;
        axi_rresp <= read_status;
      end
      if (axi_rvalid && axi_rready) begin
        axi_rvalid <= 1'b0;
        axi_arready <= 1'b1;
      end
      if (!ar_held && !axi_rvalid && !axi_arready) begin
        axi_arready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (axi_arvalid && axi_arready) begin
      read_word <= axi_araddr[11:2];
    end
  end

  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      axi_rdata <= '0;
    end else if (ar_held) begin
      axi_rdata <= read_value;
    end
  end

  // Read decode
  assign read_host_map = read_word[9:6] == 4'b0001;
  assign read_host = read_word[5:2];
  assign read_field = read_word[1:0];

  always_comb begin
    read_value = '0;
    read_status = RESP_OKAY;
    if (read_host_map) begin
      case (read_field)
        2'd0: read_value[31:13] = host_base[read_host][18:0];
        2'd1: read_value[7:0] = host_base[read_host][26:19];
        2'd2: read_value[4:0] = host_size[read_host];
        default: read_value[0] = host_enable[read_host];
      endcase
    end else begin
      case (read_word)
        A_SEED_LO: read_value = seed[31:0];
        A_SEED_HI: read_value = seed[63:32];
        A_PROBE_LIMIT: read_value[3:0] = probe_limit;
        A_IDLE_DELAY: read_value[7:0] = idle_delay;
        A_FLUSH: read_value[0] = flush_busy;
        A_ERROR: read_value[SLICES-1:0] = channel_error;
        A_GATE: read_value[SLICES-1:0] = gate_open;
        default: read_status = RESP_DECERR;
      endcase
    end
  end

endmodule
