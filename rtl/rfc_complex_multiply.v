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
    // A 16x16 product with its operand multiplexers does not leave margin in one cycle at the slow
    // corner, so each product is split on the low and high byte of b and the halves are added in
    // the second stage.
    wire signed [15:0] first_b = part ? b_q : b_i;
    wire signed [15:0] second_b = part ? b_i : b_q;
    wire signed [8:0]  first_b_low = {1'b0, first_b[7:0]};
    wire signed [7:0]  first_b_high = first_b[15:8];
    wire signed [8:0]  second_b_low = {1'b0, second_b[7:0]};
    wire signed [7:0]  second_b_high = second_b[15:8];

    // STAGE 1
    reg  signed [24:0] first_low;
    reg  signed [23:0] first_high;
    reg  signed [24:0] second_low;
    reg  signed [23:0] second_high;
    reg                product_part;

    always @(posedge clk) begin
        if (enable) begin
            first_low <= a_i * first_b_low;
            first_high <= a_i * first_b_high;
            second_low <= a_q * second_b_low;
            second_high <= a_q * second_b_high;
            product_part <= part;
        end
    end

    // STAGE 2
    wire signed [32:0] first_high_shifted = {first_high[23], first_high, 8'd0};
    wire signed [32:0] first_low_extended = {{8{first_low[24]}}, first_low};
    wire signed [32:0] second_high_shifted = {second_high[23], second_high, 8'd0};
    wire signed [32:0] second_low_extended = {{8{second_low[24]}}, second_low};

    always @(posedge clk) begin
        if (enable & product_part) begin
            product_q <= first_high_shifted + first_low_extended + second_high_shifted + second_low_extended;
        end
        if (enable & ~product_part) begin
            product_i <= first_high_shifted + first_low_extended - second_high_shifted - second_low_extended;
        end
    end

endmodule
