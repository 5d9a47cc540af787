// Unsigned 64-bit add that sticks at all ones on overflow
module kva_saturating_add
  import kva_pkg::*;
(
  input  logic [VALUE_W-1:0] augend,
  input  logic [VALUE_W-1:0] addend,
  output logic [VALUE_W-1:0] sum
);

  logic [VALUE_W:0] total;

  assign total = {1'b0, augend} + {1'b0, addend};
  assign sum = total[VALUE_W] ? '1 : total[VALUE_W-1:0];

endmodule
