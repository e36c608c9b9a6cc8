// March C- memory BIST controller driving the collar of every SRAM wrapper.
module rfc_mbist (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_enable,
    // REQUESTS
    input  wire       mbist_start,
    input  wire       register_request,
    input  wire       register_request_next,
    // START CONDITIONS
    input  wire       output_idle,
    input  wire       status_idle,
    input  wire       packet_idle,
    // RUN STATE
    output reg        pending,
    output reg        active,
    output wire       wake,
    output reg        end_pulse,
    output wire       end_pulse_next,
    output reg        done,
    output reg        fail,
    // BIST bus
    output reg        bist_hold,
    output reg        bist_en,
    output reg        bist_men,
    output reg        bist_wen,
    output reg  [8:0] bist_addr,
    output reg        bist_pattern,
    output reg        bist_compare,
    output reg        bist_expect,
    output reg        bist_clear,
    input  wire       bist_fail
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] QUIET = 3'd1;
    localparam [2:0] ENTER = 3'd2;
    localparam [2:0] MARCH = 3'd3;
    localparam [2:0] DRAIN = 3'd4;
    localparam [2:0] LEAVE = 3'd5;
    localparam [2:0] FINISH = 3'd6;

    // REQUEST
    reg start_port;
    reg start_port_previous;
    wire request = (start_port & ~start_port_previous) | register_request;
    wire request_next = (mbist_start & ~start_port) | register_request_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_port <= 1'b0;
            start_port_previous <= 1'b0;
        end else begin
            start_port <= mbist_start;
            start_port_previous <= start_port;
        end
    end

    // SEQUENCER STATE
    reg  [2:0] state;
    reg  [2:0] element;
    reg        second_op;
    reg  [1:0] step;
    reg        pending_previous;
    wire       start_ready = pending & pending_previous & output_idle & status_idle & packet_idle;

    // Units keep their clocks from the cycle before the run until the cycle after it
    assign wake = start_ready | active;

    // BIST CLOCK
    // The root gate opens in the cycle after a request and stays open while a run is pending or
    // active, and for the cycle after it, in which the end pulse clears and the done flags load.
    reg  run_enable;
    wire run_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_enable <= 1'b0;
        end else begin
            run_enable <= request_next | request | pending | active;
        end
    end

    rfc_clock_gate u_gate (
        .clk         (clk),
        .enable      (run_enable),
        .test_enable (test_enable),
        .gated_clk   (run_clk)
    );

    // RUN FLAGS
    // The flags load in every cycle in which the root clock runs. Their next values hold them while
    // no request, run or end is about, so they need no enable of their own. A run starts no earlier
    // than the second cycle of pending.
    wire finish = (state == FINISH);
    wire take_request = request & ~pending & ~active;
    wire end_run = ~take_request & ~start_ready & finish;
    wire run_update = request | pending | active | end_pulse | finish;

    assign end_pulse_next = finish;

    always @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
            pending_previous <= 1'b0;
            active <= 1'b0;
            end_pulse <= 1'b0;
            done <= 1'b0;
            fail <= 1'b0;
        end else begin
            end_pulse <= finish;
            pending <= take_request | (pending & ~start_ready);
            pending_previous <= pending;
            active <= (~take_request & start_ready) | (active & ~take_request & ~start_ready & ~finish);
            done <= ~take_request & (done | end_run);
            fail <= ~take_request & ((end_run & bist_fail) | (~end_run & fail));
        end
    end

    // ROOT CHECK
    always @(posedge clk or negedge rst_n) begin
        if (rst_n) begin
            assert (run_enable | ~(run_update | (state != IDLE)));
        end
    end

    // MARCH C- ELEMENTS
    // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
    wire       descending = (element == 3'd3) | (element == 3'd4);
    wire       single_op = (element == 3'd0) | (element == 3'd5);
    wire       last_address = descending ? (bist_addr == 9'd0) : (bist_addr == 9'd511);
    wire       address_done = single_op | second_op;
    wire       element_done = address_done & last_address;
    wire       march_done = element_done & (element == 3'd5);
    wire [2:0] next_element = element_done ? (element + 3'd1) : element;
    wire       next_second = ~address_done;
    wire       next_descending = (next_element == 3'd3) | (next_element == 3'd4);
    reg  [8:0] next_address;

    always @(*) begin
        if (element_done) begin
            next_address = next_descending ? 9'd511 : 9'd0;
        end else if (address_done) begin
            next_address = descending ? (bist_addr - 9'd1) : (bist_addr + 9'd1);
        end else begin
            next_address = bist_addr;
        end
    end

    wire next_write = (next_element == 3'd0) | next_second;
    wire next_write_value = (next_element == 3'd1) | (next_element == 3'd3);
    wire next_read_value = (next_element == 3'd2) | (next_element == 3'd4);
    wire next_pattern = next_write ? next_write_value : next_read_value;

    // SEQUENCER
    // Compare and expected value follow a read by two cycles, when its data sits in the wrapper register.
    reg compare_delay;
    reg expect_delay;

    always @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            element <= 3'd0;
            second_op <= 1'b0;
            step <= 2'd0;
            bist_hold <= 1'b0;
            bist_en <= 1'b0;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_addr <= 9'd0;
            bist_pattern <= 1'b0;
            bist_compare <= 1'b0;
            bist_expect <= 1'b0;
            bist_clear <= 1'b0;
            compare_delay <= 1'b0;
            expect_delay <= 1'b0;
        end else begin
            compare_delay <= bist_men & ~bist_wen;
            expect_delay <= bist_pattern;
            bist_compare <= compare_delay;
            bist_expect <= expect_delay;
            bist_clear <= 1'b0;

            case (state)
                IDLE: begin
                    if (start_ready) begin
                        state <= QUIET;
                        bist_hold <= 1'b1;
                        bist_clear <= 1'b1;
                        step <= 2'd0;
                    end
                end
                // Functional enables are low for two cycles before A_BIST_EN rises
                QUIET: begin
                    step <= step + 2'd1;
                    if (step == 2'd1) begin
                        state <= ENTER;
                        bist_en <= 1'b1;
                    end
                end
                ENTER: begin
                    state <= MARCH;
                    element <= 3'd0;
                    second_op <= 1'b0;
                    bist_addr <= 9'd0;
                    bist_men <= 1'b1;
                    bist_wen <= 1'b1;
                    bist_pattern <= 1'b0;
                end
                MARCH: begin
                    if (march_done) begin
                        state <= DRAIN;
                        bist_men <= 1'b0;
                        step <= 2'd0;
                    end else begin
                        element <= next_element;
                        second_op <= next_second;
                        bist_addr <= next_address;
                        bist_wen <= next_write;
                        bist_pattern <= next_pattern;
                    end
                end
                // The last compare lands two cycles after the last read
                DRAIN: begin
                    step <= step + 2'd1;
                    if (step == 2'd2) begin
                        state <= LEAVE;
                        bist_en <= 1'b0;
                    end
                end
                LEAVE: begin
                    state <= FINISH;
                end
                FINISH: begin
                    state <= IDLE;
                    bist_hold <= 1'b0;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
