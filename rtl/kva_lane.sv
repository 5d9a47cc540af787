// Update lane: bucket cache, key compare and merge, in-flight table and line traffic
// One operation issues every two cycles and passes I (tag read), T (tag compare), R (slot read),
// C1 (key compare), C2 (add) and W (slot write and response). Data macros are read on even
// cycles and written on odd ones, and W forwards its slot to the C1 of the next operation.
// Misses wait in the in-flight table, and victim reads, installs and flush reads take issue
// slots of their own.
module kva_lane
  import kva_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         op_valid,
  output logic         op_ready,
  input  logic [186:0] op_data,

  output logic         rsp_valid,
  output logic [87:0]  rsp_data,

  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [33:0]  fill_req_line,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [511:0] fill_data,
  input  logic         fill_error,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [33:0]  wb_line,
  output logic [511:0] wb_data,

  input  logic         flush_req,
  output logic         flush_done,

  output logic         idle
);

  // Operation payload without the line: probes left, upsert, ticket, key, operand
  localparam int DATA_W = PROBE_W + 1 + TICKET_W + KEY_W + VALUE_W;
  localparam int DATA_KEY_LSB = VALUE_W;
  localparam int DATA_TICKET_LSB = VALUE_W + KEY_W;
  localparam int DATA_UPSERT = DATA_TICKET_LSB + TICKET_W;
  localparam int DATA_PROBES_LSB = DATA_UPSERT + 1;

  typedef enum logic [2:0] {
    KIND_OPERATION,
    KIND_ERROR,
    KIND_EVICT,
    KIND_FLUSH,
    KIND_INSTALL
  } kind_t;

  typedef enum logic [2:0] {
    PICK_NONE,
    PICK_REPROBE,
    PICK_NEW,
    PICK_REPLAY,
    PICK_ERROR,
    PICK_EVICT,
    PICK_INSTALL,
    PICK_FLUSH
  } pick_t;

  // Cycle parity
  logic phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  // Stage registers, declared ahead of the decision that reads them
  pick_t                  pick_q;
  logic [2:0]             pick_entry_q;
  logic [2:0]             slice_bits_q;

  logic                   t_valid_q;
  kind_t                  tr_kind_q;
  logic                   tr_replay_q;
  logic [2:0]             tr_entry_q;
  logic [LINE_ADDR_W-1:0] tr_line_q;
  logic                   tr_way_q;
  logic                   tr_fill_error_q;
  logic [DATA_W-1:0]      tr_data_q;

  logic                   r_valid_q;
  logic                   r_way_q;

  logic                   c1_valid_q;
  logic                   c2_valid_q;
  kind_t                  c_kind_q;
  logic                   c_way_q;
  logic [LINE_ADDR_W-1:0] c_line_q;
  logic                   c_fill_error_q;
  logic [DATA_W-1:0]      c_data_q;

  logic                   k_match_q;
  logic                   k_full_q;
  logic [1:0]             k_slot_q;
  logic [VALUE_W-1:0]     k_value_q;

  logic                   w_write_q;
  logic                   w_respond_q;
  logic                   w_install_q;
  logic                   w_fill_error_q;
  logic [SET_W-1:0]       w_set_q;
  logic                   w_way_q;
  logic [1:0]             w_slot_q;
  logic [KEY_W-1:0]       w_key_q;
  logic [VALUE_W-1:0]     w_value_q;
  logic [STATUS_W-1:0]    w_status_q;
  logic [TICKET_W-1:0]    w_ticket_q;

  logic                   install_busy_q;
  logic                   wb_busy_q;
  logic                   wb_valid_q;
  logic [LINE_ADDR_W-1:0] wb_line_q;
  logic [LINE_W-1:0]      wb_data_q;
  logic                   fill_req_valid_q;
  logic [LINE_ADDR_W-1:0] fill_req_line_q;
  logic                   flush_first_q;

  // Set index and tag of the lines in flight
  logic [SET_W-1:0]       i_set;
  logic [SET_W-1:0]       tr_set;
  logic [CACHE_TAG_W-1:0] tr_tag;
  logic [SET_W-1:0]       c_set;

  assign tr_set = {tr_line_q[10:7], tr_line_q[2:0]};
  assign tr_tag = {tr_line_q[LINE_ADDR_W-1:11], tr_line_q[6]};
  assign c_set = {c_line_q[10:7], c_line_q[2:0]};

  // Macro outputs
  logic [63:0]            tag_read;
  logic [LINE_W-1:0]      data_read;

  // Table, fill queue, line state and flush walk connections
  logic                   table_conflict;
  logic                   table_replay_valid;
  logic [2:0]             table_replay_entry;
  logic                   table_replay_error;
  logic                   table_fetch_valid;
  logic [2:0]             table_fetch_entry;
  logic [SET_W-1:0]       table_fetch_set;
  logic [LINE_ADDR_W-1:0] table_read_line;
  logic [DATA_W-1:0]      table_read_data;
  logic                   table_free_one;
  logic                   table_free_two;
  logic                   table_empty;

  logic [2:0]             fill_push_id;
  logic                   fill_head_valid;
  logic [2:0]             fill_head_id;
  logic [SET_W-1:0]       fill_head_set;
  logic                   fill_head_way;
  logic [CACHE_TAG_W-1:0] fill_head_tag;
  logic                   fill_pending;
  logic [2:0]             fill_pending_id;
  logic                   fill_same_line;
  logic                   fill_ending;
  logic                   fill_queue_empty;

  logic [1:0]             set_valid;
  logic [1:0]             set_dirty;
  logic                   set_lru;
  logic                   scan_dirty;

  logic [SET_W-1:0]       walk_set;
  logic                   walk_want;
  logic                   walk_active;

  // C1 compare, needed early by the issue decision

  logic                   forward;
  logic                   compare_match;
  logic                   compare_full;
  logic [1:0]             compare_slot;
  logic [VALUE_W-1:0]     compare_value;
  logic                   reprobe;

  assign forward = w_write_q && w_set_q == c_set && w_way_q == c_way_q;

  kva_key_compare u_compare (
    .slots         (data_read),
    .key           (c_data_q[DATA_KEY_LSB +: KEY_W]),
    .forward       (forward),
    .forward_slot  (w_slot_q),
    .forward_key   (w_key_q),
    .forward_value (w_value_q),
    .match         (compare_match),
    .full          (compare_full),
    .slot          (compare_slot),
    .value         (compare_value)
  );

  assign reprobe = c1_valid_q && c_kind_q == KIND_OPERATION && compare_full
                   && c_data_q[DATA_PROBES_LSB +: PROBE_W] != '0;

  // Issue decision, in odd cycles for the next even one

  logic  t_unparked;
  logic  install_want;
  logic  replay_allowed;
  logic  fetch_ready;
  logic  fetch_clear;
  logic  flush_ready;
  logic  flush_clear;
  logic  new_room;
  pick_t pick;
  logic  decide;

  assign decide = phase_q;
  assign t_unparked = t_valid_q && tr_kind_q == KIND_OPERATION && !tr_replay_q;
  assign install_want = fill_valid && !install_busy_q;

  // Ready entries on a line being fetched join that fill in this cycle, so none may replay
  assign replay_allowed = table_replay_valid && !(t_valid_q && tr_kind_q == KIND_EVICT);
  assign fetch_ready = table_fetch_valid && !wb_busy_q && !fill_req_valid_q;
  // A victim or flush read may only pass T when no older operation on its set is still
  // between T and W, because its dirty and LRU bits would be stale and the data not yet written.
  assign fetch_clear = !(t_valid_q && tr_set == table_fetch_set) && !(c1_valid_q && c_set == table_fetch_set);
  assign flush_ready = walk_want && !wb_busy_q;
  assign flush_clear = !(t_valid_q && tr_set == walk_set) && !(c1_valid_q && c_set == walk_set);

  // Every operation in the pipeline without an entry must find one if it parks
  assign new_room = table_free_two || (table_free_one && !t_unparked);

  // A blocked victim or flush read holds the slot empty, so that its set drains
  always_comb begin
    pick = PICK_NONE;
    if (reprobe) begin
      pick = PICK_REPROBE;
    end else if (install_want) begin
      pick = PICK_INSTALL;
    end else if (replay_allowed) begin
      pick = table_replay_error ? PICK_ERROR : PICK_REPLAY;
    end else if (flush_ready && (flush_first_q || !fetch_ready)) begin
      if (flush_clear) begin
        pick = PICK_FLUSH;
      end
    end else if (fetch_ready) begin
      if (fetch_clear) begin
        pick = PICK_EVICT;
      end
    end else if (op_valid && new_room) begin
      pick = PICK_NEW;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_q <= PICK_NONE;
    end else if (decide) begin
      pick_q <= pick;
    end else begin
      pick_q <= PICK_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      pick_entry_q <= replay_allowed ? table_replay_entry : table_fetch_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_first_q <= 1'b0;
    end else if (decide && pick == PICK_FLUSH) begin
      flush_first_q <= 1'b0;
    end else if (decide && pick == PICK_EVICT && walk_active) begin
      flush_first_q <= 1'b1;
    end
  end

  assign op_ready = pick_q == PICK_NEW;

  // Stage I: source select and tag read

  kind_t                  i_kind;
  logic                   i_replay;
  logic [LINE_ADDR_W-1:0] i_line;
  logic                   i_way;
  logic [DATA_W-1:0]      i_data;
  logic [DATA_W-1:0]      new_data;
  logic [DATA_W-1:0]      reprobe_data;
  logic [LINE_ADDR_W-1:0] i_line_reprobe;
  logic [LINE_ADDR_W-1:0] probe_line;
  logic                   i_load_data;

  assign new_data = {op_data[SREQ_PROBE_LSB +: PROBE_W], op_data[SREQ_OPCODE_LSB],
                     op_data[SREQ_TICKET_LSB-1+TICKET_W:0]};
  assign reprobe_data = {c_data_q[DATA_PROBES_LSB +: PROBE_W] - 1'b1, c_data_q[DATA_UPSERT:0]};
  assign i_line_reprobe = {c_line_q[LINE_ADDR_W-1:3], c_line_q[2:0] + 3'd1};

  always_comb begin
    i_kind = KIND_OPERATION;
    i_replay = 1'b0;
    i_line = op_data[SREQ_LINE_LSB +: LINE_ADDR_W];
    i_way = fill_head_way;
    i_data = new_data;
    unique case (pick_q)
      PICK_REPROBE: begin
        i_line = i_line_reprobe;
        i_data = reprobe_data;
      end
      PICK_REPLAY: begin
        i_replay = 1'b1;
        i_line = table_read_line;
        i_data = table_read_data;
      end
      PICK_ERROR: begin
        i_kind = KIND_ERROR;
        i_replay = 1'b1;
        i_line = table_read_line;
        i_data = table_read_data;
      end
      PICK_EVICT: begin
        i_kind = KIND_EVICT;
        i_line = table_read_line;
      end
      PICK_INSTALL: begin
        i_kind = KIND_INSTALL;
        i_line = {fill_head_tag[CACHE_TAG_W-1:1], fill_head_set[6:3], fill_head_tag[0], slice_bits_q,
                  fill_head_set[2:0]};
      end
      PICK_FLUSH: begin
        i_kind = KIND_FLUSH;
        i_line = {{(CACHE_TAG_W-1){1'b0}}, walk_set[6:3], 1'b0, slice_bits_q, walk_set[2:0]};
      end
      default: begin
      end
    endcase
  end

  assign i_set = {i_line[10:7], i_line[2:0]};

  // Only new operations and reprobes compare their line with the table
  assign probe_line = (pick_q == PICK_REPROBE) ? i_line_reprobe : op_data[SREQ_LINE_LSB +: LINE_ADDR_W];

  assign i_load_data = pick_q == PICK_REPROBE || pick_q == PICK_NEW || pick_q == PICK_REPLAY
                       || pick_q == PICK_ERROR;

  // Slice bits of this lane, for the line address of write-backs
  always_ff @(posedge clk) begin
    if (op_ready) begin
      slice_bits_q <= op_data[SREQ_LINE_LSB+3 +: 3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_valid_q <= 1'b0;
    end else begin
      t_valid_q <= pick_q != PICK_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_q != PICK_NONE) begin
      tr_kind_q <= i_kind;
      tr_replay_q <= i_replay;
      tr_entry_q <= pick_entry_q;
      tr_line_q <= i_line;
      tr_way_q <= i_way;
      tr_fill_error_q <= fill_error;
    end
  end

  always_ff @(posedge clk) begin
    if (i_load_data) begin
      tr_data_q <= i_data;
    end
  end

  // Tag macro: read in I, written in T by an install
  logic        tag_enable;
  logic        tag_write;
  logic [6:0]  tag_address;
  logic [63:0] tag_write_data;

  assign tag_write = t_valid_q && tr_kind_q == KIND_INSTALL && !tr_fill_error_q;
  assign tag_enable = (pick_q != PICK_NONE && pick_q != PICK_ERROR) || tag_write;
  assign tag_address = tag_write ? tr_set : i_set;
  assign tag_write_data = tr_way_q ? {8'd0, tr_tag, tag_read[31:0]}
                                   : {tag_read[63:32], 8'd0, tr_tag};

  kva_sram_tag u_tag (
    .clk          (clk),
    .chip_enable  (tag_enable),
    .write_enable (tag_write),
    .address      (tag_address),
    .write_data   (tag_write_data),
    .read_data    (tag_read)
  );

  // Stage T: tag compare, parking, victim choice

  logic [CACHE_TAG_W-1:0] way0_tag;
  logic [CACHE_TAG_W-1:0] way1_tag;
  logic [CACHE_TAG_W-1:0] writeback_tag;
  logic                   hit0;
  logic                   hit1;
  logic                   hit;
  logic                   t_operation;
  logic                   park;
  logic                   release_entry;
  logic                   victim;
  logic                   evict;
  logic                   evict_writeback;
  logic                   flush;
  logic                   flush_way;
  logic                   flush_writeback;
  logic                   t_go;
  logic                   t_way;
  logic                   writeback_way;

  assign way0_tag = tag_read[CACHE_TAG_W-1:0];
  assign way1_tag = tag_read[32 +: CACHE_TAG_W];
  assign hit0 = set_valid[0] && way0_tag == tr_tag;
  assign hit1 = set_valid[1] && way1_tag == tr_tag;
  assign hit = hit0 || hit1;

  assign t_operation = t_valid_q && tr_kind_q == KIND_OPERATION;
  assign park = t_operation && (table_conflict || !hit);
  assign release_entry = t_valid_q && tr_replay_q && (tr_kind_q == KIND_ERROR || !park);

  // An invalid way goes first, else the least recently used one
  assign victim = !set_valid[0] ? 1'b0 : (!set_valid[1] ? 1'b1 : set_lru);
  assign evict = t_valid_q && tr_kind_q == KIND_EVICT;
  assign evict_writeback = evict && set_dirty[victim];

  assign flush = t_valid_q && tr_kind_q == KIND_FLUSH;
  assign flush_way = !set_dirty[0];
  assign flush_writeback = flush && |set_dirty;

  assign t_go = (t_operation && !park)
                || (t_valid_q && (tr_kind_q == KIND_ERROR || tr_kind_q == KIND_INSTALL))
                || evict_writeback || flush_writeback;

  always_comb begin
    unique case (tr_kind_q)
      KIND_EVICT: t_way = victim;
      KIND_FLUSH: t_way = flush_way;
      KIND_INSTALL: t_way = tr_way_q;
      default: t_way = hit1;
    endcase
  end

  assign writeback_way = evict ? victim : flush_way;
  assign writeback_tag = writeback_way ? way1_tag : way0_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= t_go;
    end
  end

  always_ff @(posedge clk) begin
    if (t_valid_q) begin
      r_way_q <= t_way;
    end
  end

  // The victim line is gone from the moment it is chosen, so later operations on it park
  kva_line_state u_line_state (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (pick_q != PICK_NONE),
    .read_set   (i_set),
    .read_valid (set_valid),
    .read_dirty (set_dirty),
    .read_lru   (set_lru),
    .scan_set   (walk_set),
    .scan_dirty (scan_dirty),
    .change_set (tr_set),
    .drop       (evict),
    .clean      (flush_writeback),
    .change_way (writeback_way),
    .write_set  (w_set_q),
    .write_way  (w_way_q),
    .touch      (w_write_q),
    .install    (w_install_q && !w_fill_error_q)
  );

  kva_inflight_table #(
    .DATA_W (DATA_W)
  ) u_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .probe           (pick_q != PICK_NONE),
    .probe_line      (probe_line),
    .probe_replay    (i_replay),
    .probe_fetch     (pick_q == PICK_EVICT),
    .lookup_replay   (tr_replay_q),
    .lookup_entry    (tr_entry_q),
    .lookup_conflict (table_conflict),
    .park            (park),
    .park_line       (tr_line_q),
    .park_wait       (fill_pending),
    .park_fetch      (!fill_ending && !hit),
    .park_fill       (fill_pending_id),
    .park_fill_line  (fill_same_line),
    .park_data       (tr_data_q),
    .release_entry   (release_entry),
    .fill_start      (evict),
    .fill_start_id   (fill_push_id),
    .fill_end        (w_install_q),
    .fill_end_id     (fill_head_id),
    .fill_end_error  (w_fill_error_q),
    .replay_valid    (table_replay_valid),
    .replay_entry    (table_replay_entry),
    .replay_error    (table_replay_error),
    .issue_replay    (decide && !reprobe && !install_want && replay_allowed),
    .fetch_valid     (table_fetch_valid),
    .fetch_entry     (table_fetch_entry),
    .fetch_set       (table_fetch_set),
    .read_entry      (pick_entry_q),
    .read_line       (table_read_line),
    .read_data       (table_read_data),
    .free_one        (table_free_one),
    .free_two        (table_free_two),
    .empty           (table_empty)
  );

  kva_fill_queue u_fill_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .push             (evict),
    .push_set         (tr_set),
    .push_way         (victim),
    .push_tag         (tr_tag),
    .push_id          (fill_push_id),
    .pop              (w_install_q),
    .head_valid       (fill_head_valid),
    .head_id          (fill_head_id),
    .head_set         (fill_head_set),
    .head_way         (fill_head_way),
    .head_tag         (fill_head_tag),
    .lookup_set       (tr_set),
    .lookup_tag       (tr_tag),
    .lookup_pending   (fill_pending),
    .lookup_id        (fill_pending_id),
    .lookup_same_line (fill_same_line),
    .lookup_ending    (fill_ending),
    .empty            (fill_queue_empty)
  );

  kva_flush_walk u_flush_walk (
    .clk            (clk),
    .rst_n          (rst_n),
    .flush_req      (flush_req),
    .flush_done     (flush_done),
    .set            (walk_set),
    .set_dirty      (scan_dirty),
    .want           (walk_want),
    .issued         (decide && pick == PICK_FLUSH),
    .resolved       (flush),
    .writeback_owed (wb_busy_q),
    .active         (walk_active)
  );

  // Fill request and write-back line of a victim or flush read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_req_valid_q <= 1'b0;
    end else if (evict) begin
      fill_req_valid_q <= 1'b1;
    end else if (fill_req_ready) begin
      fill_req_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (evict) begin
      fill_req_line_q <= tr_line_q;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_writeback || flush_writeback) begin
      wb_line_q <= {writeback_tag[CACHE_TAG_W-1:1], tr_line_q[10:7], writeback_tag[0], slice_bits_q,
                    tr_line_q[2:0]};
    end
  end

  assign fill_req_valid = fill_req_valid_q;
  assign fill_req_line = fill_req_line_q;

  // Stage R: data read

  logic                 data_read_enable;
  logic                 data_write;
  logic [7:0]           data_address;
  logic [SLOTS-1:0]     data_enable;
  logic [SLOT_W-1:0]    data_write_slot [SLOTS];

  assign data_read_enable = r_valid_q && (tr_kind_q == KIND_OPERATION || tr_kind_q == KIND_EVICT
                                          || tr_kind_q == KIND_FLUSH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid_q <= 1'b0;
    end else begin
      c1_valid_q <= r_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid_q) begin
      c_kind_q <= tr_kind_q;
      c_way_q <= r_way_q;
      c_line_q <= tr_line_q;
      c_fill_error_q <= tr_fill_error_q;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid_q && (tr_kind_q == KIND_OPERATION || tr_kind_q == KIND_ERROR)) begin
      c_data_q <= tr_data_q;
    end
  end

  // Stage C1: key compare, write-back capture

  logic c1_operation;
  logic c1_capture;

  assign c1_operation = c1_valid_q && c_kind_q == KIND_OPERATION;
  assign c1_capture = c1_valid_q && (c_kind_q == KIND_EVICT || c_kind_q == KIND_FLUSH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid_q <= 1'b0;
    end else begin
      c2_valid_q <= c1_valid_q && !reprobe && !c1_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_operation) begin
      k_match_q <= compare_match;
      k_full_q <= compare_full;
      k_slot_q <= compare_slot;
      k_value_q <= compare_value;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_capture) begin
      wb_data_q <= data_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid_q <= 1'b0;
    end else if (c1_capture) begin
      wb_valid_q <= 1'b1;
    end else if (wb_ready) begin
      wb_valid_q <= 1'b0;
    end
  end

  // Write-back buffer is claimed at the issue decision and freed at its transfer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_busy_q <= 1'b0;
    end else if (decide && (pick == PICK_EVICT || pick == PICK_FLUSH)) begin
      wb_busy_q <= 1'b1;
    end else if ((evict && !evict_writeback) || (flush && !flush_writeback)) begin
      wb_busy_q <= 1'b0;
    end else if (wb_valid_q && wb_ready) begin
      wb_busy_q <= 1'b0;
    end
  end

  assign wb_valid = wb_valid_q;
  assign wb_line = wb_line_q;
  assign wb_data = wb_data_q;

  // Stage C2: add and merge

  logic               c2_operation;
  logic               c2_update;
  logic [VALUE_W-1:0] c_operand;
  logic [VALUE_W-1:0] saturated;
  logic [VALUE_W-1:0] new_value;
  logic [STATUS_W-1:0] status;

  assign c2_operation = c2_valid_q && c_kind_q == KIND_OPERATION;
  assign c2_update = c2_operation && !k_full_q;
  assign c_operand = c_data_q[VALUE_W-1:0];

  kva_saturating_add u_add (
    .augend (k_value_q),
    .addend (c_operand),
    .sum    (saturated)
  );

  assign new_value = (k_match_q && !c_data_q[DATA_UPSERT]) ? saturated : c_operand;

  always_comb begin
    if (c_kind_q == KIND_ERROR) begin
      status = ST_ERROR;
    end else if (k_full_q) begin
      status = ST_FULL;
    end else if (k_match_q) begin
      status = ST_UPDATED;
    end else begin
      status = ST_INSERTED;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_write_q <= 1'b0;
      w_respond_q <= 1'b0;
      w_install_q <= 1'b0;
    end else begin
      w_write_q <= c2_update;
      w_respond_q <= c2_valid_q && (c_kind_q == KIND_OPERATION || c_kind_q == KIND_ERROR);
      w_install_q <= c2_valid_q && c_kind_q == KIND_INSTALL;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_valid_q) begin
      w_set_q <= c_set;
      w_way_q <= c_way_q;
      w_slot_q <= k_slot_q;
      w_key_q <= c_data_q[DATA_KEY_LSB +: KEY_W];
      w_value_q <= c2_update ? new_value : '0;
      w_status_q <= status;
      w_ticket_q <= c_data_q[DATA_TICKET_LSB +: TICKET_W];
      w_fill_error_q <= c_fill_error_q;
    end
  end

  // Stage W: slot write or line install, response

  assign data_write = w_write_q || (w_install_q && !w_fill_error_q);
  assign data_address = phase_q ? {w_set_q, w_way_q} : {tr_set, r_way_q};

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      data_enable[i] = data_read_enable || (w_write_q && w_slot_q == i[1:0])
                       || (w_install_q && !w_fill_error_q);
      data_write_slot[i] = w_install_q ? fill_data[SLOT_W*i +: SLOT_W] : {w_key_q, w_value_q};
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    kva_sram_data u_data (
      .clk          (clk),
      .chip_enable  (data_enable[i]),
      .write_enable (data_write),
      .address      (data_address),
      .write_data   (data_write_slot[i]),
      .read_data    (data_read[SLOT_W*i +: SLOT_W])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      install_busy_q <= 1'b0;
    end else if (decide && !reprobe && install_want) begin
      install_busy_q <= 1'b1;
    end else if (w_install_q) begin
      install_busy_q <= 1'b0;
    end
  end

  assign fill_ready = w_install_q;
  assign rsp_valid = w_respond_q;
  assign rsp_data = {w_ticket_q[TAG_W-1:0], w_ticket_q[TICKET_W-1:TAG_W], w_status_q, w_value_q};

  assign idle = pick_q == PICK_NONE && !t_valid_q && !r_valid_q && !c1_valid_q && !c2_valid_q
                && !w_write_q && !w_respond_q && !w_install_q && table_empty && fill_queue_empty
                && !fill_req_valid_q && !wb_busy_q && !walk_active;

  // Checks on the miss path
  assert property (@(posedge clk) disable iff (!rst_n) evict |-> !hit);

  // Installs and write-backs rebuild the line from set, tag and slice bits, which must lose nothing
  assert property (@(posedge clk) disable iff (!rst_n)
                   evict |-> {tr_tag[CACHE_TAG_W-1:1], tr_set[6:3], tr_tag[0], slice_bits_q, tr_set[2:0]} == tr_line_q);
  assert property (@(posedge clk) disable iff (!rst_n) decide && pick == PICK_INSTALL |-> fill_head_valid);

endmodule
