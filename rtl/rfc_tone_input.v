// Tone-feedback port register with a registered ready and a two-entry buffer behind it.
module rfc_tone_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hold,
    input  wire        tone_valid,
    input  wire [31:0] tone_data,
    output reg         tone_ready,
    output wire        word_valid,
    output wire [31:0] word_data,
    input  wire        word_accept,
    output wire        incoming
);

    // PORT REGISTER
    reg        port_valid;
    reg [31:0] port_data;

    assign incoming = tone_valid & tone_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= incoming;
        end
    end

    // The register loads only with a word, so that idle input cycles leave its clock gated
    always @(posedge clk) begin
        if (incoming) begin
            port_data <= tone_data;
        end
    end

    // BUFFER
    // The head is the oldest buffered word, else the port register. Ready rises only while the
    // buffer is empty, so it has room for the word taken in the cycle after ready falls.
    reg  [1:0]  count;
    reg  [31:0] entry0;
    reg  [31:0] entry1;
    wire        buffered = (count != 2'd0);
    wire        pop = word_valid & word_accept;
    wire        pop_buffer = pop & buffered;
    wire        push = port_valid & (buffered | ~word_accept);
    wire [1:0]  count_next = count + {1'b0, push} - {1'b0, pop_buffer};

    assign word_valid = buffered | port_valid;
    assign word_data = buffered ? entry0 : port_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
            tone_ready <= 1'b0;
        end else begin
            count <= count_next;
            tone_ready <= (count_next == 2'd0) & ~hold;
        end
    end

    always @(posedge clk) begin
        if (pop_buffer) begin
            entry0 <= (count == 2'd2) ? entry1 : port_data;
        end else if (push & (count == 2'd0)) begin
            entry0 <= port_data;
        end
        if (push & (count_next == 2'd2)) begin
            entry1 <= port_data;
        end
    end

    // BUFFER CHECK
    always @(posedge clk or negedge rst_n) begin
        if (rst_n) begin
            assert (!(push & (count == 2'd2) & ~pop_buffer));
        end
    end

endmodule
