// Two-entry output buffer whose ready input reaches only its load enables.
module rfc_out_buffer #(
    parameter WIDTH = 16
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output wire             in_ready,
    output wire             out_valid,
    output wire [WIDTH-1:0] out_data,
    input  wire             out_ready
);

    // ENTRIES
    // Entry 0 drives the port. Entry 1 takes a word that arrives while entry 0 is stalled.
    reg             valid0;
    reg [WIDTH-1:0] data0;
    reg             valid1;
    reg [WIDTH-1:0] data1;

    wire take_in = in_valid & ~valid1;
    wire load0 = ~valid0 | out_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid0 <= 1'b0;
            valid1 <= 1'b0;
        end else if (load0) begin
            valid0 <= valid1 | take_in;
            valid1 <= 1'b0;
        end else begin
            valid1 <= valid1 | take_in;
        end
    end

    // The port register is reset so that the output is known from reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data0 <= {WIDTH{1'b0}};
        end else if (load0 & valid1) begin
            data0 <= data1;
        end else if (load0 & take_in) begin
            data0 <= in_data;
        end
    end

    always @(posedge clk) begin
        if (~load0 & take_in) begin
            data1 <= in_data;
        end
    end

    assign in_ready = ~valid1;
    assign out_valid = valid0;
    assign out_data = data0;

endmodule
