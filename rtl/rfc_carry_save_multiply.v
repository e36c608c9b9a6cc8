// Signed multiply to carry-save form: a sum and a carry word whose sum is a * b modulo 2^WIDTH.
// The partial products are reduced by a tree of carry-save adders, with no carry propagation,
// so that the adder that completes the product can sit in the next pipeline stage.
module rfc_carry_save_multiply #(
  parameter A_WIDTH = 16,
  parameter B_WIDTH = 16,
  parameter WIDTH = 33       // at least A_WIDTH + B_WIDTH - 1
) (
  input  wire signed [A_WIDTH-1:0] a,
  input  wire signed [B_WIDTH-1:0] b,
  output wire        [WIDTH-1:0]   sum,
  output wire        [WIDTH-1:0]   carry
);

  // ROWS
  // b = -b[top] 2^top + sum of b[j] 2^j below it. Row j adds a 2^j for each set bit below the
  // top; the top bit subtracts a 2^top as its complement plus a row of 2^top. The tree below
  // takes 17 rows, so B_WIDTH is at most 16 and rows past the correction are zero.
  localparam TOP = B_WIDTH - 1;

  wire [WIDTH-1:0] a_extended = {{(WIDTH - A_WIDTH){a[A_WIDTH-1]}}, a};
  wire [WIDTH-1:0] row [0:16];

  genvar j;
  generate
    for (j = 0; j < 17; j = j + 1) begin : g_row
      if (j < TOP) begin : g_plain
        assign row[j] = b[j] ? (a_extended << j) : {WIDTH{1'b0}};
      end else if (j == TOP) begin : g_top
        assign row[j] = b[TOP] ? (~a_extended << TOP) : {WIDTH{1'b0}};
      end else if (j == TOP + 1) begin : g_correction
        assign row[j] = {{(WIDTH - 1){1'b0}}, b[TOP]} << TOP;
      end else begin : g_zero
        assign row[j] = {WIDTH{1'b0}};
      end
    end
  endgenerate

  // REDUCTION
  // Six levels of three-to-two adders take 17 words to 12, 8, 6, 4, 3 and 2.
  wire [WIDTH-1:0] sum_1 [0:4];
  wire [WIDTH-1:0] carry_1 [0:4];
  wire [WIDTH-1:0] sum_2 [0:3];
  wire [WIDTH-1:0] carry_2 [0:3];
  wire [WIDTH-1:0] sum_3 [0:1];
  wire [WIDTH-1:0] carry_3 [0:1];
  wire [WIDTH-1:0] sum_4 [0:1];
  wire [WIDTH-1:0] carry_4 [0:1];
  wire [WIDTH-1:0] sum_5;
  wire [WIDTH-1:0] carry_5;

  genvar k;
  generate
    for (k = 0; k < 5; k = k + 1) begin : g_level_1
      rfc_carry_save #(.WIDTH(WIDTH)) u_add (.a(row[3 * k]), .b(row[3 * k + 1]), .c(row[3 * k + 2]),
        .sum(sum_1[k]), .carry(carry_1[k]));
    end
  endgenerate

  rfc_carry_save #(.WIDTH(WIDTH)) u_add_2_0 (.a(sum_1[0]), .b(carry_1[0]), .c(sum_1[1]), .sum(sum_2[0]), .carry(carry_2[0]));
  rfc_carry_save #(.WIDTH(WIDTH)) u_add_2_1 (.a(carry_1[1]), .b(sum_1[2]), .c(carry_1[2]), .sum(sum_2[1]), .carry(carry_2[1]));
  rfc_carry_save #(.WIDTH(WIDTH)) u_add_2_2 (.a(sum_1[3]), .b(carry_1[3]), .c(sum_1[4]), .sum(sum_2[2]), .carry(carry_2[2]));
  rfc_carry_save #(.WIDTH(WIDTH)) u_add_2_3 (.a(carry_1[4]), .b(row[15]), .c(row[16]), .sum(sum_2[3]), .carry(carry_2[3]));

  rfc_carry_save #(.WIDTH(WIDTH)) u_add_3_0 (.a(sum_2[0]), .b(carry_2[0]), .c(sum_2[1]), .sum(sum_3[0]), .carry(carry_3[0]));
  rfc_carry_save #(.WIDTH(WIDTH)) u_add_3_1 (.a(carry_2[1]), .b(sum_2[2]), .c(carry_2[2]), .sum(sum_3[1]), .carry(carry_3[1]));

  rfc_carry_save #(.WIDTH(WIDTH)) u_add_4_0 (.a(sum_3[0]), .b(carry_3[0]), .c(sum_3[1]), .sum(sum_4[0]), .carry(carry_4[0]));
  rfc_carry_save #(.WIDTH(WIDTH)) u_add_4_1 (.a(carry_3[1]), .b(sum_2[3]), .c(carry_2[3]), .sum(sum_4[1]), .carry(carry_4[1]));

  rfc_carry_save #(.WIDTH(WIDTH)) u_add_5 (.a(sum_4[0]), .b(carry_4[0]), .c(sum_4[1]), .sum(sum_5), .carry(carry_5));

  rfc_carry_save #(.WIDTH(WIDTH)) u_add_6 (.a(sum_5), .b(carry_5), .c(carry_4[1]), .sum(sum), .carry(carry));

endmodule
