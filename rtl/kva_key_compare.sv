// Four-slot key compare with the slot forwarded from the write stage
// The slot that the write stage is writing in this cycle replaces the stale one read from the
// data macros. Its key comparison is done on registers, so only a single-bit select sits behind
// the macro outputs on the key path.
module kva_key_compare
  import kva_pkg::*;
(
  input  logic [LINE_W-1:0]  slots,
  input  logic [KEY_W-1:0]   key,
  input  logic               forward,
  input  logic [1:0]         forward_slot,
  input  logic [KEY_W-1:0]   forward_key,
  input  logic [VALUE_W-1:0] forward_value,
  output logic               match,
  output logic               full,
  output logic [1:0]         slot,
  output logic [VALUE_W-1:0] value
);

  logic [SLOTS-1:0]   replaced;
  logic [SLOTS-1:0]   equal;
  logic [SLOTS-1:0]   empty;
  logic [VALUE_W-1:0] slot_value [SLOTS];
  logic               forward_equal;

  assign forward_equal = forward_key == key;

  // Per-slot compare
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      replaced[i] = forward && forward_slot == i[1:0];
      if (replaced[i]) begin
        equal[i] = forward_equal;
        empty[i] = 1'b0;
        slot_value[i] = forward_value;
      end else begin
        equal[i] = slots[SLOT_W*i+VALUE_W +: KEY_W] == key;
        empty[i] = slots[SLOT_W*i+VALUE_W +: KEY_W] == '0;
        slot_value[i] = slots[SLOT_W*i +: VALUE_W];
      end
    end
  end

  // Lowest matching slot, else lowest empty slot
  always_comb begin
    slot = 2'd0;
    if (|equal) begin
      for (int i = SLOTS - 1; i >= 0; i--) begin
        if (equal[i]) begin
          slot = i[1:0];
        end
      end
    end else begin
      for (int i = SLOTS - 1; i >= 0; i--) begin
        if (empty[i]) begin
          slot = i[1:0];
        end
      end
    end
  end

  assign match = |equal;
  assign full = !(|equal) && !(|empty);
  assign value = slot_value[slot];

endmodule
