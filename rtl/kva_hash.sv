// Hash stages 1 and 2 of one request lane
// Stage 1 mixes the key with the seed (one 64-bit add) and looks up the host's table
// base, size and enable. Stage 2 folds the mix, masks the bucket to the table size,
// adds the table's line base and forms the slice request. The stage-2 register holds
// its request until dispatch takes it, and its wake register tells the target slice's
// idle monitor one cycle ahead of the dispatch register.
module kva_hash
  import kva_pkg::*;
#(
  parameter int SLICES = 8,
  parameter int COLUMNS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  advance,
  input  logic                  grant,

  // Pair register lane
  input  logic                  in_valid,
  input  logic [149:0]          in_data,

  // Configuration
  input  logic [63:0]           seed,
  input  logic [3:0]            probe_limit,
  input  logic [HOSTS-1:0][26:0] host_base,
  input  logic [HOSTS-1:0][4:0] host_size,
  input  logic [HOSTS-1:0]      host_enable,

  // Hash stage 2 register
  output logic                  out_valid,
  output logic                  out_error,
  output logic [SLICES-1:0]     out_target,
  output logic [SREQ_W-1:0]     out_request,
  output logic [COLUMNS-1:0]    out_column,
  output logic [SLICES-1:0]     wake,
  output logic                  busy
);

  // Request fields
  logic [KEY_W-1:0]      in_key;
  logic [VALUE_W-1:0]    in_operand;
  logic [TICKET_W-1:0]   in_ticket;
  logic [HOST_W-1:0]     in_host;
  logic [OPCODE_W-1:0]   in_opcode;
  logic [63:0]           seed_copy;
  logic [63:0]           mixed_key;
  logic [63:0]           stage1_sum;
  logic                  in_error;
  logic [4:0]            in_size;
  logic [19:0]           in_mask;

  // Stage 1 register
  logic                  s1_valid;
  logic                  s1_error;
  logic [63:0]           s1_sum;
  logic [KEY_W-1:0]      s1_key;
  logic [VALUE_W-1:0]    s1_operand;
  logic [TICKET_W-1:0]   s1_ticket;
  logic                  s1_upsert;
  logic [26:0]           s1_base;
  logic [6:0]            s1_base_top_next;
  logic [19:0]           s1_mask;
  logic [PROBE_W-1:0]    s1_probe;

  // Stage 2 logic
  logic [63:0]           folded;
  logic [26:0]           bucket;
  logic [20:0]           line_low;
  logic [LINE_ADDR_W-1:0] line;
  logic [2:0]            target_slice;
  logic [SLICES-1:0]     target;
  logic [SREQ_W-1:0]     request;

  assign in_operand = in_data[REQ_OPERAND_LSB +: VALUE_W];
  assign in_key = in_data[REQ_KEY_LSB +: KEY_W];
  assign in_ticket = in_data[REQ_TAG_LSB +: TICKET_W];
  assign in_host = in_data[REQ_HOST_LSB +: HOST_W];
  assign in_opcode = in_data[REQ_OPCODE_LSB +: OPCODE_W];

  // Seed copy beside the adder
  // The seed is static during traffic. A write takes effect for requests that reach
  // the hash after its response, which is many cycles after this register follows it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_copy <= '0;
    end else begin
      seed_copy <= seed;
    end
  end

  // Stage 1: mix and host lookup
  assign mixed_key = in_key ^ seed_copy;
  assign stage1_sum = mixed_key + (mixed_key << 21);
  assign in_error = (in_key == '0) || in_opcode[1] || !host_enable[in_host];

  // Bucket mask for bits 26:7, since a table holds 2^7 to 2^27 buckets
  assign in_size = host_size[in_host];

  always_comb begin
    for (int i = 0; i < 20; i++) begin
      in_mask[i] = in_size > 5'(i + 7);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      s1_error <= in_error;
      s1_sum <= stage1_sum;
      s1_key <= in_key;
      s1_operand <= in_operand;
      s1_ticket <= in_ticket;
      s1_upsert <= in_opcode[0];
      s1_base <= host_base[in_host];
      s1_base_top_next <= host_base[in_host][26:20] + 7'd1;
      s1_mask <= in_mask;
      s1_probe <= probe_limit[PROBE_W-1:0] - 3'd1;
    end
  end

  // Stage 2: fold, bucket and line
  // The table base is 8 KiB aligned, so line bits 6:0 equal the bucket's and the
  // target slice comes from the fold alone.
  assign folded = s1_sum ^ (s1_sum >> 29);
  assign bucket = {folded[26:7] & s1_mask, folded[6:0]};

  // Line add, base plus bucket modulo 2^34
  // Bits 6:0 need no add, and the top seven bits of the base take a carry from
  // the low twenty, so their incremented value is prepared in stage 1.
  assign line_low = {1'b0, s1_base[19:0]} + {1'b0, bucket[26:7]};
  assign line[6:0] = bucket[6:0];
  assign line[26:7] = line_low[19:0];
  assign line[33:27] = line_low[20] ? s1_base_top_next : s1_base[26:20];
  assign target_slice = folded[5:3];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      target[s] = target_slice == s[2:0];
    end
  end

  always_comb begin
    request = '0;
    request[SREQ_OPERAND_LSB +: VALUE_W] = s1_operand;
    request[SREQ_KEY_LSB +: KEY_W] = s1_key;
    request[SREQ_TICKET_LSB +: TICKET_W] = s1_ticket;
    request[SREQ_OPCODE_LSB +: OPCODE_W] = {1'b0, s1_upsert};
    request[SREQ_PROBE_LSB +: PROBE_W] = s1_probe;
    request[SREQ_LINE_LSB +: LINE_ADDR_W] = line;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      wake <= '0;
    end else begin
      if (advance) begin
        out_valid <= s1_valid;
      end else if (grant) begin
        out_valid <= 1'b0;
      end
      wake <= (advance && s1_valid && !s1_error) ? target : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s1_valid) begin
      out_error <= s1_error;
      out_target <= target;
      out_request <= request;
    end
  end

  // Column of the live stage-2 request, for the enables of dispatch's request copies
  // It stays set while the request waits for its grant, so that the copies need nothing
  // from the arbitration.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_column <= '0;
    end else if (advance) begin
      out_column <= (s1_valid && !s1_error) ? (target[COLUMNS-1:0] | target[SLICES-1:COLUMNS]) : '0;
    end
  end

  assign busy = s1_valid || out_valid;

endmodule
