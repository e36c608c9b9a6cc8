// AFE sample capture, symbol counter with realignment, and the crossing into the core clock.
module rfc_afe_capture (
    input  wire        afe_clk,
    input  wire        afe_rst_n,
    input  wire        afe_valid,
    input  wire [15:0] afe_data,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        realign_request,
    output wire        sample_valid,
    output wire        sample_incoming,
    output wire [15:0] sample_data,
    output wire        sample_first,
    output wire        afe_running
);

    localparam [13:0] LAST_SAMPLE = 14'd8831;

    // PORT REGISTERS
    reg        port_valid;
    reg [15:0] port_data;

    always @(posedge afe_clk or negedge afe_rst_n) begin
        if (!afe_rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= afe_valid;
        end
    end

    always @(posedge afe_clk) begin
        if (afe_valid) begin
            port_data <= afe_data;
        end
    end

    // REALIGNMENT REQUEST, CORE SIDE
    // A request made while the previous one is still unacknowledged waits for the acknowledge.
    reg  realign_toggle;
    reg  realign_waiting;
    wire realign_acknowledge_synced;
    wire realign_outstanding = realign_toggle ^ realign_acknowledge_synced;
    wire realign_send = (realign_request | realign_waiting) & ~realign_outstanding;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            realign_toggle <= 1'b0;
            realign_waiting <= 1'b0;
        end else begin
            realign_toggle <= realign_toggle ^ realign_send;
            realign_waiting <= (realign_request | realign_waiting) & realign_outstanding;
        end
    end

    // CORE RESET INDICATION
    // The AFE side clears its FIFO pointers and realignment flag synchronously while it sees the
    // core in reset, because an asynchronous clear could split the symbol counter's next value. A
    // reset shorter than an afe_clk period must still be seen, so the indication stays low until
    // the clear has been seen back in the core, and the read side waits for the release after it.
    reg  core_alive;
    reg  write_cleared;
    wire write_running;
    wire write_running_synced;
    wire read_running = write_cleared & write_running_synced;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_cleared <= 1'b0;
            core_alive <= 1'b0;
        end else begin
            write_cleared <= write_cleared | ~write_running_synced;
            core_alive <= write_cleared;
        end
    end

    rfc_sync2 u_core_alive_sync (
        .clk   (afe_clk),
        .rst_n (1'b1),
        .d     (core_alive),
        .q     (write_running)
    );

    rfc_sync2 u_write_running_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (write_running),
        .q     (write_running_synced)
    );

    // REALIGNMENT, AFE SIDE
    // The request passes one stage more than the reset indication. The toggle and core_alive fall
    // together at a core reset, so the indication masks the request first and the fall of the
    // toggle makes no realignment.
    wire realign_toggle_early;
    reg  realign_toggle_synced;
    reg  realign_done;
    wire realign_pending = (realign_toggle_synced ^ realign_done) & write_running;

    rfc_sync2 u_realign_request_sync (
        .clk   (afe_clk),
        .rst_n (1'b1),
        .d     (realign_toggle),
        .q     (realign_toggle_early)
    );

    always @(posedge afe_clk) begin
        realign_toggle_synced <= realign_toggle_early;
        if (!write_running) begin
            realign_done <= 1'b0;
        end else if (port_valid & realign_pending) begin
            realign_done <= realign_toggle_synced;
        end
    end

    rfc_sync2 u_realign_acknowledge_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (realign_done),
        .q     (realign_acknowledge_synced)
    );

    // SYMBOL COUNTER
    // It is reset by the AFE reset alone and keeps counting through a core reset.
    // A symbol is 69 times 128 samples, so the lower seven bits wrap at its end by themselves and the
    // upper seven bits load only once in 128 samples.
    reg  [13:0] symbol_count;
    wire        first_sample = realign_pending | (symbol_count == 14'd0);
    wire        count_carry = (symbol_count[6:0] == 7'h7F);

    always @(posedge afe_clk or negedge afe_rst_n) begin
        if (!afe_rst_n) begin
            symbol_count <= 14'd0;
        end else if (port_valid) begin
            if (first_sample) begin
                symbol_count <= 14'd1;
            end else begin
                symbol_count[6:0] <= symbol_count[6:0] + 7'd1;
                if (count_carry) begin
                    symbol_count[13:7] <= (symbol_count == LAST_SAMPLE) ? 7'd0 : symbol_count[13:7] + 7'd1;
                end
            end
        end
    end

    // CROSSING TO THE CORE
    wire [16:0] fifo_read_data;

    rfc_async_fifo #(
        .WIDTH      (17),
        .DEPTH_LOG2 (3)
    ) u_fifo (
        .write_clk       (afe_clk),
        .write_clear     (~write_running),
        .write_valid     (port_valid),
        .write_data      ({first_sample, port_data}),
        .read_clk        (core_clk),
        .read_rst_n      (core_rst_n),
        .read_enable     (read_running),
        .read_valid      (sample_valid),
        .read_valid_next (sample_incoming),
        .read_data       (fifo_read_data)
    );

    assign sample_first = fifo_read_data[16];
    assign sample_data = fifo_read_data[15:0];

    // AFE RESET INDICATION
    reg afe_alive;

    always @(posedge afe_clk or negedge afe_rst_n) begin
        if (!afe_rst_n) begin
            afe_alive <= 1'b0;
        end else begin
            afe_alive <= 1'b1;
        end
    end

    rfc_sync2 u_afe_running_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (afe_alive),
        .q     (afe_running)
    );

endmodule
