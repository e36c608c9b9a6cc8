// Complex multiply on two multipliers, real part and imaginary part issued in turn, two pipeline stages each.
module rfc_complex_multiply (
    input  wire               clk,
    input  wire               enable,
    input  wire               part,        // 0: a_i b_i - a_q b_q, 1: a_i b_q + a_q b_i
    input  wire signed [15:0] a_i,
    input  wire signed [15:0] a_q,
    input  wire signed [15:0] b_i,
    input  wire signed [15:0] b_q,
    output reg  signed [32:0] product_i,   // last real part, two cycles after its issue
    output reg  signed [32:0] product_q    // last imaginary part, two cycles after its issue
);

    // OPERANDS
    // A 16x16 product with its operand multiplexers and a carry-propagate adder missed the core
    // clock at the slow corner (first layout: -2.322 ns from the held tone model's read data),
    // so the first stage keeps each product in carry-save form and the second stage does all
    // the carry propagation.
    wire signed [15:0] first_b = part ? b_q : b_i;
    wire signed [15:0] second_b = part ? b_i : b_q;
    wire        [32:0] first_sum_next;
    wire        [32:0] first_carry_next;
    wire        [32:0] second_sum_next;
    wire        [32:0] second_carry_next;

    rfc_carry_save_multiply #(
        .A_WIDTH (16),
        .B_WIDTH (16),
        .WIDTH   (33)
    ) u_first (
        .a     (a_i),
        .b     (first_b),
        .sum   (first_sum_next),
        .carry (first_carry_next)
    );

    rfc_carry_save_multiply #(
        .A_WIDTH (16),
        .B_WIDTH (16),
        .WIDTH   (33)
    ) u_second (
        .a     (a_q),
        .b     (second_b),
        .sum   (second_sum_next),
        .carry (second_carry_next)
    );

    // STAGE 1
    reg  [32:0] first_sum;
    reg  [32:0] first_carry;
    reg  [32:0] second_sum;
    reg  [32:0] second_carry;
    reg         product_part;

    always @(posedge clk) begin
        if (enable) begin
            first_sum <= first_sum_next;
            first_carry <= first_carry_next;
            second_sum <= second_sum_next;
            second_carry <= second_carry_next;
            product_part <= part;
        end
    end

    // STAGE 2
    // Each product is its sum word plus its carry word modulo 2^33, which holds the sum or
    // difference of two 16x16 products exactly.
    always @(posedge clk) begin
        if (enable & product_part) begin
            product_q <= first_sum + first_carry + second_sum + second_carry;
        end
        if (enable & ~product_part) begin
            product_i <= first_sum + first_carry - second_sum - second_carry;
        end
    end

endmodule
