// Paragonite-KVA top level: west region, column stops, regional gates and slices
// Requests enter the ingress FIFO on clk_cxl, are hashed and dispatched on clk_eng to
// the slice that owns their bucket, and their responses return along the merge chain
// of column stops to the egress FIFO. Everything outside the eight slices is here.
module kva_top
  import kva_pkg::*;
(
  // Clocks and resets
  input  logic         clk_eng,
  input  logic         clk_cxl,
  input  logic         clk_mc0,
  input  logic         clk_mc1,
  input  logic         clk_mc2,
  input  logic         clk_mc3,
  input  logic         clk_mc4,
  input  logic         clk_mc5,
  input  logic         clk_mc6,
  input  logic         clk_mc7,
  input  logic         clk_scan,
  output logic         clk_cfg_out,
  input  logic         rst_eng_n,
  input  logic         rst_cxl_n,
  input  logic         rst_mc0_n,
  input  logic         rst_mc1_n,
  input  logic         rst_mc2_n,
  input  logic         rst_mc3_n,
  input  logic         rst_mc4_n,
  input  logic         rst_mc5_n,
  input  logic         rst_mc6_n,
  input  logic         rst_mc7_n,

  // CXL request port
  output logic         cxl_req_ready,
  input  logic         cxl_req0_valid,
  input  logic [151:0] cxl_req0_data,
  input  logic         cxl_req1_valid,
  input  logic [151:0] cxl_req1_data,

  // CXL response port
  output logic         cxl_rsp0_valid,
  input  logic         cxl_rsp0_ready,
  output logic [87:0]  cxl_rsp0_data,
  output logic         cxl_rsp1_valid,
  input  logic         cxl_rsp1_ready,
  output logic [87:0]  cxl_rsp1_data,

  // Channel 0 line port
  output logic         mc0_req_valid,
  input  logic         mc0_req_ready,
  output logic         mc0_req_write,
  output logic         mc0_req_last,
  output logic [33:0]  mc0_req_addr,
  output logic [255:0] mc0_req_data,
  input  logic         mc0_rsp_valid,
  output logic         mc0_rsp_ready,
  input  logic [255:0] mc0_rsp_data,
  input  logic         mc0_rsp_last,

  // Channel 1 line port
  output logic         mc1_req_valid,
  input  logic         mc1_req_ready,
  output logic         mc1_req_write,
  output logic         mc1_req_last,
  output logic [33:0]  mc1_req_addr,
  output logic [255:0] mc1_req_data,
  input  logic         mc1_rsp_valid,
  output logic         mc1_rsp_ready,
  input  logic [255:0] mc1_rsp_data,
  input  logic         mc1_rsp_last,

  // Channel 2 line port
  output logic         mc2_req_valid,
  input  logic         mc2_req_ready,
  output logic         mc2_req_write,
  output logic         mc2_req_last,
  output logic [33:0]  mc2_req_addr,
  output logic [255:0] mc2_req_data,
  input  logic         mc2_rsp_valid,
  output logic         mc2_rsp_ready,
  input  logic [255:0] mc2_rsp_data,
  input  logic         mc2_rsp_last,

  // Channel 3 line port
  output logic         mc3_req_valid,
  input  logic         mc3_req_ready,
  output logic         mc3_req_write,
  output logic         mc3_req_last,
  output logic [33:0]  mc3_req_addr,
  output logic [255:0] mc3_req_data,
  input  logic         mc3_rsp_valid,
  output logic         mc3_rsp_ready,
  input  logic [255:0] mc3_rsp_data,
  input  logic         mc3_rsp_last,

  // Channel 4 line port
  output logic         mc4_req_valid,
  input  logic         mc4_req_ready,
  output logic         mc4_req_write,
  output logic         mc4_req_last,
  output logic [33:0]  mc4_req_addr,
  output logic [255:0] mc4_req_data,
  input  logic         mc4_rsp_valid,
  output logic         mc4_rsp_ready,
  input  logic [255:0] mc4_rsp_data,
  input  logic         mc4_rsp_last,

  // Channel 5 line port
  output logic         mc5_req_valid,
  input  logic         mc5_req_ready,
  output logic         mc5_req_write,
  output logic         mc5_req_last,
  output logic [33:0]  mc5_req_addr,
  output logic [255:0] mc5_req_data,
  input  logic         mc5_rsp_valid,
  output logic         mc5_rsp_ready,
  input  logic [255:0] mc5_rsp_data,
  input  logic         mc5_rsp_last,

  // Channel 6 line port
  output logic         mc6_req_valid,
  input  logic         mc6_req_ready,
  output logic         mc6_req_write,
  output logic         mc6_req_last,
  output logic [33:0]  mc6_req_addr,
  output logic [255:0] mc6_req_data,
  input  logic         mc6_rsp_valid,
  output logic         mc6_rsp_ready,
  input  logic [255:0] mc6_rsp_data,
  input  logic         mc6_rsp_last,

  // Channel 7 line port
  output logic         mc7_req_valid,
  input  logic         mc7_req_ready,
  output logic         mc7_req_write,
  output logic         mc7_req_last,
  output logic [33:0]  mc7_req_addr,
  output logic [255:0] mc7_req_data,
  input  logic         mc7_rsp_valid,
  output logic         mc7_rsp_ready,
  input  logic [255:0] mc7_rsp_data,
  input  logic         mc7_rsp_last,

  // AXI4-Lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // Scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [103:0] scan_in,
  output logic [103:0] scan_out
);

  localparam int SLICES = 8;
  localparam int COLUMNS = 4;

  // Responses a column stop can hold, one credit each
  // The response registers at the stop lengthen the credit loop by one cycle, so the
  // column gets one credit more than the 16 that its two slices could hold unanswered.
  localparam int RESPONSE_QUEUE_DEPTH = 17;

  // Copies of a stop's select registers, one for each quarter of the response bits
  localparam int STOP_COPIES = 4;

  // Clocks and resets
  logic clk_eng_root;
  logic clk_cxl_root;
  logic clk_cfg;
  logic rst_eng_sync_n;
  logic rst_cxl_sync_n;
  logic [COLUMNS-1:0] column_reset_n;

  // CXL reset handshake
  logic clear_request;
  logic cxl_run;
  logic engine_ack;
  logic cxl_blocked;
  logic pointer_clear;
  logic pipeline_busy;
  logic inflight_zero;
  logic force_open;
  logic [SLICES-1:0] channel_reset_seen;
  logic [SLICES-1:0] flush_done_status;
  logic [SLICES-1:0] gate_status;
  logic [SLICES-1:0] rst_mc_n;

  // Ingress and hash
  logic advance;
  logic [1:0] pair_valid;
  logic [149:0] pair_data0;
  logic [149:0] pair_data1;
  logic ingress_busy;
  logic [1:0] hash_busy;
  logic [1:0] lane_valid;
  logic [1:0] lane_error;
  logic [1:0][SLICES-1:0] lane_target;
  logic [1:0][SREQ_W-1:0] lane_request;
  logic [1:0][COLUMNS-1:0] lane_copy_column;
  logic [1:0][SLICES-1:0] lane_wake;
  logic [1:0] grant;

  // Dispatch
  logic [SLICES-1:0][1:0] req_valid;
  logic [COLUMNS-1:0][1:0][SREQ_W-1:0] column_data;
  logic [1:0] error_push;
  logic [1:0][TICKET_W-1:0] error_ticket;
  logic [1:0] error_pop;

  // Configuration
  logic [63:0] seed;
  logic [3:0] probe_limit;
  logic [7:0] idle_delay;
  logic [HOSTS-1:0][26:0] host_base;
  logic [HOSTS-1:0][4:0] host_size;
  logic [HOSTS-1:0] host_enable;
  logic flush_request;
  logic flush_busy;
  logic [SLICES-1:0] gate_open;

  // Merge chain, index COLUMNS is the empty east end
  logic [COLUMNS:0][1:0] chain_valid;
  logic [COLUMNS:0][STOP_COPIES-1:0][1:0] chain_select;
  logic [COLUMNS:0][1:0][RSP_W-1:0] chain_data;
  logic [COLUMNS-1:0] column_flush;

  // Slices and their status at the stops
  logic [SLICES-1:0] slice_clk;
  logic [SLICES-1:0] rsp_valid;
  logic [SLICES-1:0][RSP_W-1:0] rsp_data;
  logic [SLICES-1:0] idle_state;
  logic [SLICES-1:0] idle_flush_done;
  logic [SLICES-1:0] req_flush;
  logic [SLICES-1:0] response_arrived;
  logic [COLUMNS-1:0] response_forwarded;
  logic [SLICES-1:0] idle_state_seen;
  logic [SLICES-1:0] flush_done_seen;
  logic [SLICES-1:0] gate_enable;
  logic [SLICES-1:0][11:0] slice_scan_out;

  // Egress
  logic [1:0] arrival;
  logic [7:0] egress_occupancy;
  logic [1:0] egress_write_enable;
  logic [1:0][6:0] egress_write_address;
  logic [1:0][RSP_W-1:0] egress_write_data;
  logic [1:0][7:0] egress_write_gray;
  logic [1:0][7:0] egress_read_gray;

  // Clock root
  kva_clock_root u_clock_root (
    .clk_eng        (clk_eng),
    .clk_cxl        (clk_cxl),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .rst_eng_n      (rst_eng_n),
    .rst_cxl_n      (rst_cxl_n),
    .clk_eng_root   (clk_eng_root),
    .clk_cxl_root   (clk_cxl_root),
    .clk_cfg        (clk_cfg),
    .clk_cfg_out    (clk_cfg_out),
    .rst_eng_sync_n (rst_eng_sync_n),
    .rst_cxl_sync_n (rst_cxl_sync_n)
  );

  // Reset handshake and gate forcing
  kva_cxl_control u_cxl_control (
    .clk_cxl       (clk_cxl_root),
    .rst_cxl_n     (rst_cxl_sync_n),
    .engine_ack    (engine_ack),
    .clear_request (clear_request),
    .cxl_run       (cxl_run)
  );

  assign rst_mc_n = {rst_mc7_n, rst_mc6_n, rst_mc5_n, rst_mc4_n, rst_mc3_n, rst_mc2_n, rst_mc1_n, rst_mc0_n};
  assign pipeline_busy = ingress_busy || (hash_busy != 2'b00);

  kva_engine_control #(
    .SLICES (SLICES)
  ) u_engine_control (
    .clk_eng            (clk_eng_root),
    .rst_eng_n          (rst_eng_sync_n),
    .clear_request      (clear_request),
    .pipeline_busy      (pipeline_busy),
    .inflight_zero      (inflight_zero),
    .flush_busy         (flush_busy),
    .rst_mc_n           (rst_mc_n),
    .flush_done         (flush_done_seen),
    .gate_enable        (gate_enable),
    .cxl_blocked        (cxl_blocked),
    .pointer_clear      (pointer_clear),
    .engine_ack         (engine_ack),
    .force_open         (force_open),
    .channel_reset_seen (channel_reset_seen),
    .flush_done_status  (flush_done_status),
    .gate_status        (gate_status)
  );

  // Ingress FIFO and pair register
  kva_ingress u_ingress (
    .clk_cxl        (clk_cxl_root),
    .rst_cxl_n      (rst_cxl_sync_n),
    .cxl_run        (cxl_run),
    .cxl_req_ready  (cxl_req_ready),
    .cxl_req0_valid (cxl_req0_valid),
    .cxl_req0_data  (cxl_req0_data),
    .cxl_req1_valid (cxl_req1_valid),
    .cxl_req1_data  (cxl_req1_data),
    .clk_eng        (clk_eng_root),
    .rst_eng_n      (rst_eng_sync_n),
    .scan_mode      (scan_mode),
    .cxl_blocked    (cxl_blocked),
    .pointer_clear  (pointer_clear),
    .advance        (advance),
    .pair_valid     (pair_valid),
    .pair_data0     (pair_data0),
    .pair_data1     (pair_data1),
    .busy           (ingress_busy)
  );

  // Hash, one per request lane
  kva_hash #(
    .SLICES (SLICES)
  ) u_hash0 (
    .clk         (clk_eng_root),
    .rst_n       (rst_eng_sync_n),
    .advance     (advance),
    .grant       (grant[0]),
    .in_valid    (pair_valid[0]),
    .in_data     (pair_data0),
    .seed        (seed),
    .probe_limit (probe_limit),
    .host_base   (host_base),
    .host_size   (host_size),
    .host_enable (host_enable),
    .out_valid   (lane_valid[0]),
    .out_error   (lane_error[0]),
    .out_target  (lane_target[0]),
    .out_request (lane_request[0]),
    .out_column  (lane_copy_column[0]),
    .wake        (lane_wake[0]),
    .busy        (hash_busy[0])
  );

  kva_hash #(
    .SLICES (SLICES)
  ) u_hash1 (
    .clk         (clk_eng_root),
    .rst_n       (rst_eng_sync_n),
    .advance     (advance),
    .grant       (grant[1]),
    .in_valid    (pair_valid[1]),
    .in_data     (pair_data1),
    .seed        (seed),
    .probe_limit (probe_limit),
    .host_base   (host_base),
    .host_size   (host_size),
    .host_enable (host_enable),
    .out_valid   (lane_valid[1]),
    .out_error   (lane_error[1]),
    .out_target  (lane_target[1]),
    .out_request (lane_request[1]),
    .out_column  (lane_copy_column[1]),
    .wake        (lane_wake[1]),
    .busy        (hash_busy[1])
  );

  // Dispatch and credits
  kva_dispatch #(
    .SLICES           (SLICES),
    .COLUMNS          (COLUMNS),
    .REQUEST_CREDITS  (16),
    .RESPONSE_CREDITS (RESPONSE_QUEUE_DEPTH),
    .ERROR_CREDITS    (4),
    .EGRESS_CREDITS   (128)
  ) u_dispatch (
    .clk               (clk_eng_root),
    .rst_n             (rst_eng_sync_n),
    .test_enable       (scan_mode),
    .lane_valid        (lane_valid),
    .lane_error        (lane_error),
    .lane_target       (lane_target),
    .lane_request      (lane_request),
    .lane_copy_column  (lane_copy_column),
    .grant             (grant),
    .advance           (advance),
    .request_return    (response_arrived),
    .response_return   (response_forwarded),
    .error_pop         (error_pop),
    .egress_arrival    (arrival),
    .egress_occupancy  (egress_occupancy),
    .cxl_blocked       (cxl_blocked),
    .req_valid         (req_valid),
    .column_data       (column_data),
    .error_push        (error_push),
    .error_ticket      (error_ticket),
    .inflight_zero     (inflight_zero)
  );

  // Column stops, column c holds slices c and c + 4
  assign chain_valid[COLUMNS] = '0;
  assign chain_select[COLUMNS] = '0;
  assign chain_data[COLUMNS] = '0;

  // Each column releases the engine reset through a synchronizer of its own, placed at
  // its stop and slices. Assertion stays asynchronous everywhere, so only the release can
  // differ, by an edge or two, from the west region's. Nothing crosses into a column in
  // those edges: every credit and chain slot is idle, and the first request can reach a
  // stop only after the CXL clear handshake and the five dispatch stages, well over a
  // dozen cycles after the west region's release.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    kva_reset_sync u_reset_sync (
      .clk       (clk_eng_root),
      .rst_in_n  (rst_eng_n),
      .scan_mode (scan_mode),
      .rst_out_n (column_reset_n[c])
    );

    column_quiet_in_reset : assert property (@(posedge clk_eng_root) disable iff (!rst_eng_sync_n)
                                             !column_reset_n[c] |-> req_valid[c] == 2'b00 && req_valid[c + 4] == 2'b00 &&
                                             !lane_wake[0][c] && !lane_wake[0][c + 4] &&
                                             !lane_wake[1][c] && !lane_wake[1][c + 4]);

    kva_column_stop #(
      .QUEUE_DEPTH (RESPONSE_QUEUE_DEPTH),
      .COPIES      (STOP_COPIES)
    ) u_stop (
      .clk                (clk_eng_root),
      .rst_n              (column_reset_n[c]),
      .scan_mode          (scan_mode),
      .east_valid         (chain_valid[c + 1]),
      .east_select        (chain_select[c + 1]),
      .east_data          (chain_data[c + 1]),
      .west_valid         (chain_valid[c]),
      .west_select        (chain_select[c]),
      .west_data          (chain_data[c]),
      .rsp_valid          ({rsp_valid[c + 4], rsp_valid[c]}),
      .rsp_data           ({rsp_data[c + 4], rsp_data[c]}),
      .idle_state         ({idle_state[c + 4], idle_state[c]}),
      .idle_flush_done    ({idle_flush_done[c + 4], idle_flush_done[c]}),
      .flush_request      (flush_request),
      .req_flush          (column_flush[c]),
      .response_arrived   ({response_arrived[c + 4], response_arrived[c]}),
      .response_forwarded (response_forwarded[c]),
      .idle_state_seen    ({idle_state_seen[c + 4], idle_state_seen[c]}),
      .flush_done_seen    ({flush_done_seen[c + 4], flush_done_seen[c]})
    );

    assign req_flush[c] = column_flush[c];
    assign req_flush[c + 4] = column_flush[c];
  end

  // Idle monitors and regional gates
  // Each monitor stands with its column's stop, beside the gate and its enable flop, and
  // takes the column's reset like the stop whose responses it counts. No wake reaches it
  // while that reset is held (column_quiet_in_reset), and the forced opening and the
  // reset value keep the gate open across the edges by which the releases differ.
  for (genvar s = 0; s < SLICES; s++) begin : g_idle
    kva_idle_monitor u_idle (
      .clk         (clk_eng_root),
      .rst_n       (column_reset_n[s % COLUMNS]),
      .wake        ({lane_wake[1][s], lane_wake[0][s]}),
      .response    (response_arrived[s]),
      .idle_state  (idle_state_seen[s]),
      .idle_delay  (idle_delay),
      .force_open  (force_open),
      .gate_enable (gate_enable[s])
    );
  end

  assign gate_open = gate_status | {SLICES{scan_mode}};

  kva_clock_gate u_gate0 (
    .clk         (clk_eng_root),
    .enable      (gate_enable[0]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[0])
  );

  kva_clock_gate u_gate1 (
    .clk         (clk_eng_root),
    .enable      (gate_enable[1]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[1])
  );

  kva_clock_gate u_gate2 (
    .clk         (clk_eng_root),
    .enable      (gate_enable[2]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[2])
  );

  kva_clock_gate u_gate3 (
    .clk         (clk_eng_root),
    .enable      (gate_enable[3]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[3])
  );

  kva_clock_gate u_gate4 (
    .clk         (clk_eng_root),
    .enable      (gate_enable[4]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[4])
  );

  kva_clock_gate u_gate5 (
    .clk         (clk_eng_root),
    .enable      (gate_enable[5]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[5])
  );

  kva_clock_gate u_gate6 (
    .clk         (clk_eng_root),
    .enable      (gate_enable[6]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[6])
  );

  kva_clock_gate u_gate7 (
    .clk         (clk_eng_root),
    .enable      (gate_enable[7]),
    .test_enable (scan_mode),
    .gated_clk   (slice_clk[7])
  );

  // West end of the merge chain
  kva_merge_west #(
    .ERROR_DEPTH (4),
    .SLOT_COPIES (STOP_COPIES)
  ) u_merge_west (
    .clk           (clk_eng_root),
    .rst_n         (rst_eng_sync_n),
    .scan_mode     (scan_mode),
    .cxl_blocked   (cxl_blocked),
    .pointer_clear (pointer_clear),
    .slot_valid    (chain_valid[0]),
    .slot_select   (chain_select[0]),
    .slot_data     (chain_data[0]),
    .error_push    (error_push),
    .error_ticket  (error_ticket),
    .error_pop     (error_pop),
    .write_enable  (egress_write_enable),
    .write_address (egress_write_address),
    .write_data    (egress_write_data),
    .write_gray    (egress_write_gray),
    .read_gray     (egress_read_gray),
    .arrival       (arrival),
    .occupancy     (egress_occupancy)
  );

  // Egress FIFO and response ports
  kva_egress u_egress (
    .clk_eng        (clk_eng_root),
    .clk_cxl        (clk_cxl_root),
    .rst_cxl_n      (rst_cxl_sync_n),
    .cxl_run        (cxl_run),
    .write_enable   (egress_write_enable),
    .write_address  (egress_write_address),
    .write_data     (egress_write_data),
    .write_gray     (egress_write_gray),
    .read_gray      (egress_read_gray),
    .cxl_rsp0_valid (cxl_rsp0_valid),
    .cxl_rsp0_ready (cxl_rsp0_ready),
    .cxl_rsp0_data  (cxl_rsp0_data),
    .cxl_rsp1_valid (cxl_rsp1_valid),
    .cxl_rsp1_ready (cxl_rsp1_ready),
    .cxl_rsp1_data  (cxl_rsp1_data)
  );

  // Register block
  kva_axi_regs #(
    .SLICES (SLICES)
  ) u_axi_regs (
    .clk_cfg       (clk_cfg),
    .rst_n         (rst_eng_sync_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .seed          (seed),
    .probe_limit   (probe_limit),
    .idle_delay    (idle_delay),
    .host_base     (host_base),
    .host_size     (host_size),
    .host_enable   (host_enable),
    .flush_request (flush_request),
    .flush_busy    (flush_busy),
    .flush_done    (flush_done_status),
    .channel_reset (channel_reset_seen),
    .gate_open     (gate_open)
  );

  // Slices
  kva_slice u_slice0 (
    .clk_eng         (slice_clk[0]),
    .rst_eng_n       (column_reset_n[0]),
    .req_valid       (req_valid[0]),
    .req_data0       (column_data[0][0]),
    .req_data1       (column_data[0][1]),
    .req_flush       (req_flush[0]),
    .rsp_valid       (rsp_valid[0]),
    .rsp_data        (rsp_data[0]),
    .idle_state      (idle_state[0]),
    .idle_flush_done (idle_flush_done[0]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:0]),
    .scan_out        (slice_scan_out[0]),
    .clk_mc          (clk_mc0),
    .rst_mc_n        (rst_mc0_n),
    .mc_req_valid    (mc0_req_valid),
    .mc_req_ready    (mc0_req_ready),
    .mc_req_write    (mc0_req_write),
    .mc_req_last     (mc0_req_last),
    .mc_req_addr     (mc0_req_addr),
    .mc_req_data     (mc0_req_data),
    .mc_rsp_valid    (mc0_rsp_valid),
    .mc_rsp_ready    (mc0_rsp_ready),
    .mc_rsp_data     (mc0_rsp_data),
    .mc_rsp_last     (mc0_rsp_last)
  );

  kva_slice u_slice1 (
    .clk_eng         (slice_clk[1]),
    .rst_eng_n       (column_reset_n[1]),
    .req_valid       (req_valid[1]),
    .req_data0       (column_data[1][0]),
    .req_data1       (column_data[1][1]),
    .req_flush       (req_flush[1]),
    .rsp_valid       (rsp_valid[1]),
    .rsp_data        (rsp_data[1]),
    .idle_state      (idle_state[1]),
    .idle_flush_done (idle_flush_done[1]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:12]),
    .scan_out        (slice_scan_out[1]),
    .clk_mc          (clk_mc1),
    .rst_mc_n        (rst_mc1_n),
    .mc_req_valid    (mc1_req_valid),
    .mc_req_ready    (mc1_req_ready),
    .mc_req_write    (mc1_req_write),
    .mc_req_last     (mc1_req_last),
    .mc_req_addr     (mc1_req_addr),
    .mc_req_data     (mc1_req_data),
    .mc_rsp_valid    (mc1_rsp_valid),
    .mc_rsp_ready    (mc1_rsp_ready),
    .mc_rsp_data     (mc1_rsp_data),
    .mc_rsp_last     (mc1_rsp_last)
  );

  kva_slice u_slice2 (
    .clk_eng         (slice_clk[2]),
    .rst_eng_n       (column_reset_n[2]),
    .req_valid       (req_valid[2]),
    .req_data0       (column_data[2][0]),
    .req_data1       (column_data[2][1]),
    .req_flush       (req_flush[2]),
    .rsp_valid       (rsp_valid[2]),
    .rsp_data        (rsp_data[2]),
    .idle_state      (idle_state[2]),
    .idle_flush_done (idle_flush_done[2]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[35:24]),
    .scan_out        (slice_scan_out[2]),
    .clk_mc          (clk_mc2),
    .rst_mc_n        (rst_mc2_n),
    .mc_req_valid    (mc2_req_valid),
    .mc_req_ready    (mc2_req_ready),
    .mc_req_write    (mc2_req_write),
    .mc_req_last     (mc2_req_last),
    .mc_req_addr     (mc2_req_addr),
    .mc_req_data     (mc2_req_data),
    .mc_rsp_valid    (mc2_rsp_valid),
    .mc_rsp_ready    (mc2_rsp_ready),
    .mc_rsp_data     (mc2_rsp_data),
    .mc_rsp_last     (mc2_rsp_last)
  );

  kva_slice u_slice3 (
    .clk_eng         (slice_clk[3]),
    .rst_eng_n       (column_reset_n[3]),
    .req_valid       (req_valid[3]),
    .req_data0       (column_data[3][0]),
    .req_data1       (column_data[3][1]),
    .req_flush       (req_flush[3]),
    .rsp_valid       (rsp_valid[3]),
    .rsp_data        (rsp_data[3]),
    .idle_state      (idle_state[3]),
    .idle_flush_done (idle_flush_done[3]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:36]),
    .scan_out        (slice_scan_out[3]),
    .clk_mc          (clk_mc3),
    .rst_mc_n        (rst_mc3_n),
    .mc_req_valid    (mc3_req_valid),
    .mc_req_ready    (mc3_req_ready),
    .mc_req_write    (mc3_req_write),
    .mc_req_last     (mc3_req_last),
    .mc_req_addr     (mc3_req_addr),
    .mc_req_data     (mc3_req_data),
    .mc_rsp_valid    (mc3_rsp_valid),
    .mc_rsp_ready    (mc3_rsp_ready),
    .mc_rsp_data     (mc3_rsp_data),
    .mc_rsp_last     (mc3_rsp_last)
  );

  kva_slice u_slice4 (
    .clk_eng         (slice_clk[4]),
    .rst_eng_n       (column_reset_n[0]),
    .req_valid       (req_valid[4]),
    .req_data0       (column_data[0][0]),
    .req_data1       (column_data[0][1]),
    .req_flush       (req_flush[4]),
    .rsp_valid       (rsp_valid[4]),
    .rsp_data        (rsp_data[4]),
    .idle_state      (idle_state[4]),
    .idle_flush_done (idle_flush_done[4]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[59:48]),
    .scan_out        (slice_scan_out[4]),
    .clk_mc          (clk_mc4),
    .rst_mc_n        (rst_mc4_n),
    .mc_req_valid    (mc4_req_valid),
    .mc_req_ready    (mc4_req_ready),
    .mc_req_write    (mc4_req_write),
    .mc_req_last     (mc4_req_last),
    .mc_req_addr     (mc4_req_addr),
    .mc_req_data     (mc4_req_data),
    .mc_rsp_valid    (mc4_rsp_valid),
    .mc_rsp_ready    (mc4_rsp_ready),
    .mc_rsp_data     (mc4_rsp_data),
    .mc_rsp_last     (mc4_rsp_last)
  );

  kva_slice u_slice5 (
    .clk_eng         (slice_clk[5]),
    .rst_eng_n       (column_reset_n[1]),
    .req_valid       (req_valid[5]),
    .req_data0       (column_data[1][0]),
    .req_data1       (column_data[1][1]),
    .req_flush       (req_flush[5]),
    .rsp_valid       (rsp_valid[5]),
    .rsp_data        (rsp_data[5]),
    .idle_state      (idle_state[5]),
    .idle_flush_done (idle_flush_done[5]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[71:60]),
    .scan_out        (slice_scan_out[5]),
    .clk_mc          (clk_mc5),
    .rst_mc_n        (rst_mc5_n),
    .mc_req_valid    (mc5_req_valid),
    .mc_req_ready    (mc5_req_ready),
    .mc_req_write    (mc5_req_write),
    .mc_req_last     (mc5_req_last),
    .mc_req_addr     (mc5_req_addr),
    .mc_req_data     (mc5_req_data),
    .mc_rsp_valid    (mc5_rsp_valid),
    .mc_rsp_ready    (mc5_rsp_ready),
    .mc_rsp_data     (mc5_rsp_data),
    .mc_rsp_last     (mc5_rsp_last)
  );

  kva_slice u_slice6 (
    .clk_eng         (slice_clk[6]),
    .rst_eng_n       (column_reset_n[2]),
    .req_valid       (req_valid[6]),
    .req_data0       (column_data[2][0]),
    .req_data1       (column_data[2][1]),
    .req_flush       (req_flush[6]),
    .rsp_valid       (rsp_valid[6]),
    .rsp_data        (rsp_data[6]),
    .idle_state      (idle_state[6]),
    .idle_flush_done (idle_flush_done[6]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[83:72]),
    .scan_out        (slice_scan_out[6]),
    .clk_mc          (clk_mc6),
    .rst_mc_n        (rst_mc6_n),
    .mc_req_valid    (mc6_req_valid),
    .mc_req_ready    (mc6_req_ready),
    .mc_req_write    (mc6_req_write),
    .mc_req_last     (mc6_req_last),
    .mc_req_addr     (mc6_req_addr),
    .mc_req_data     (mc6_req_data),
    .mc_rsp_valid    (mc6_rsp_valid),
    .mc_rsp_ready    (mc6_rsp_ready),
    .mc_rsp_data     (mc6_rsp_data),
    .mc_rsp_last     (mc6_rsp_last)
  );

  kva_slice u_slice7 (
    .clk_eng         (slice_clk[7]),
    .rst_eng_n       (column_reset_n[3]),
    .req_valid       (req_valid[7]),
    .req_data0       (column_data[3][0]),
    .req_data1       (column_data[3][1]),
    .req_flush       (req_flush[7]),
    .rsp_valid       (rsp_valid[7]),
    .rsp_data        (rsp_data[7]),
    .idle_state      (idle_state[7]),
    .idle_flush_done (idle_flush_done[7]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[95:84]),
    .scan_out        (slice_scan_out[7]),
    .clk_mc          (clk_mc7),
    .rst_mc_n        (rst_mc7_n),
    .mc_req_valid    (mc7_req_valid),
    .mc_req_ready    (mc7_req_ready),
    .mc_req_write    (mc7_req_write),
    .mc_req_last     (mc7_req_last),
    .mc_req_addr     (mc7_req_addr),
    .mc_req_data     (mc7_req_data),
    .mc_rsp_valid    (mc7_rsp_valid),
    .mc_rsp_ready    (mc7_rsp_ready),
    .mc_rsp_data     (mc7_rsp_data),
    .mc_rsp_last     (mc7_rsp_last)
  );

  // Scan chains 64 to 71 stay low until the top's own chains are stitched
  assign scan_out = {8'd0, slice_scan_out[7], slice_scan_out[6], slice_scan_out[5], slice_scan_out[4],
                     slice_scan_out[3], slice_scan_out[2], slice_scan_out[1], slice_scan_out[0]};

endmodule
