// Asynchronous FIFO with Gray-coded pointers and a registered read port.
module rfc_async_fifo #(
    parameter WIDTH = 17,
    parameter DEPTH_LOG2 = 3
) (
    input  wire             write_clk,
    input  wire             write_clear,
    input  wire             write_valid,
    input  wire [WIDTH-1:0] write_data,
    input  wire             read_clk,
    input  wire             read_rst_n,
    input  wire             read_enable,
    output reg              read_valid,
    output wire             read_valid_next,
    output reg  [WIDTH-1:0] read_data
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    // POINTERS
    reg  [WIDTH-1:0]      storage [0:DEPTH-1];
    reg  [DEPTH_LOG2:0]   write_binary;
    reg  [DEPTH_LOG2:0]   write_gray;
    reg  [DEPTH_LOG2:0]   read_binary;
    reg  [DEPTH_LOG2:0]   read_gray;
    wire [DEPTH_LOG2:0]   read_gray_synced;
    wire [DEPTH_LOG2:0]   write_gray_synced;

    // WRITE SIDE
    wire [DEPTH_LOG2:0]   write_binary_next = write_binary + 1'b1;
    wire [DEPTH_LOG2:0]   full_pattern = {~read_gray_synced[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_synced[DEPTH_LOG2-2:0]};
    wire                  full = (write_gray == full_pattern);
    wire                  write_accept = write_valid & ~full & ~write_clear;

    always @(posedge write_clk) begin
        if (write_accept) begin
            storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
        end
    end

    // The write side has no asynchronous reset. It clears while the read side is held in reset.
    always @(posedge write_clk) begin
        if (write_clear) begin
            write_binary <= {(DEPTH_LOG2+1){1'b0}};
            write_gray <= {(DEPTH_LOG2+1){1'b0}};
        end else if (write_accept) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end
    end

    // The core reads far faster than samples arrive, so the FIFO never fills
    always @(posedge write_clk) begin
        if (!write_clear) begin
            assert (!(write_valid & full));
        end
    end

    rfc_sync2 #(
        .WIDTH (DEPTH_LOG2 + 1)
    ) u_read_pointer_sync (
        .clk   (write_clk),
        .rst_n (1'b1),
        .d     (read_gray),
        .q     (read_gray_synced)
    );

    // READ SIDE
    // A word is read only when the synchronized write pointer has passed its entry, and only once
    // read_enable shows that the write side has been cleared since the read side's reset.
    wire [DEPTH_LOG2:0]   read_binary_next = read_binary + 1'b1;
    wire                  empty = (read_gray == write_gray_synced) | ~read_enable;

    assign read_valid_next = ~empty;

    rfc_sync2 #(
        .WIDTH (DEPTH_LOG2 + 1)
    ) u_write_pointer_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray),
        .q     (write_gray_synced)
    );

    // The valid flag and the pointer load as one gated group, in a cycle with a word and in the
    // cycle after it.
    wire                  read_update = ~empty | read_valid;
    wire [DEPTH_LOG2:0]   read_binary_step = empty ? read_binary : read_binary_next;

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= {(DEPTH_LOG2+1){1'b0}};
            read_gray <= {(DEPTH_LOG2+1){1'b0}};
            read_valid <= 1'b0;
        end else if (read_update) begin
            read_valid <= ~empty;
            read_binary <= read_binary_step;
            read_gray <= read_binary_step ^ (read_binary_step >> 1);
        end
    end

    always @(posedge read_clk) begin
        if (!empty) begin
            read_data <= storage[read_binary[DEPTH_LOG2-1:0]];
        end
    end

endmodule
