// Carry-save adder that reduces three operands to a sum and a carry word of the same width.
module rfc_carry_save #(
  parameter WIDTH = 8
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  input  wire [WIDTH-1:0] c,
  output wire [WIDTH-1:0] sum,
  output wire [WIDTH-1:0] carry   // already shifted; bits above WIDTH are dropped
);

  wire [WIDTH-2:0] majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

  assign sum = a ^ b ^ c;
  assign carry = {majority, 1'b0};

endmodule
