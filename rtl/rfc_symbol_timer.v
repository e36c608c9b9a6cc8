// Core-side symbol timer, refit start, and the enable flops of the unit root clock gates.
module rfc_symbol_timer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        symbol_start,
    input  wire [15:0] refit_phase,
    input  wire        refit_hold,
    output reg         refit_start,
    output wire        refit_start_next,
    output wire        symbol_started,
    input  wire        tone_model_wake,
    input  wire        refit_wake,
    input  wire        output_wake,
    input  wire        packet_wake,
    output reg         tone_model_enable,
    output reg         refit_enable,
    output reg         output_enable,
    output reg         packet_enable
);

    // SYMBOL TIMER
    // The timer stops at its largest value, and a refit starts at most once per symbol.
    // The lower four bits count in every cycle and take no gate. The upper twelve bits, the refit
    // start and its arming load as one gated group, only when the lower four wrap, at a symbol start
    // and around a refit start. Their next values are written as logic, so that the group shares
    // one enable.
    reg  [3:0]  timer_low;
    reg  [11:0] timer_high;
    reg         refit_armed;
    wire [15:0] timer = {timer_high, timer_low};
    wire        timer_running = (timer != 16'hFFFF);
    wire        timer_carry = timer_running & (timer_low == 4'hF);
    wire        timer_update = symbol_start | timer_carry | refit_start_next | refit_start;

    assign symbol_started = (timer == 16'd0);
    assign refit_start_next = refit_armed & ~symbol_start & ~refit_hold & (timer == refit_phase);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timer_low <= 4'hF;
        end else begin
            timer_low <= {4{~symbol_start}} & (timer_low + {3'd0, timer_running});
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timer_high <= 12'hFFF;
            refit_armed <= 1'b0;
            refit_start <= 1'b0;
        end else if (timer_update) begin
            timer_high <= {12{~symbol_start}} & (timer_high + {11'd0, timer_carry});
            refit_armed <= symbol_start | (refit_armed & ~refit_start_next);
            refit_start <= refit_start_next;
        end
    end

    // ROOT GATE ENABLES
    // Each wake input is high in the cycle before the unit needs a clock edge, so these flops open
    // the gate in time. They come out of reset open, so that every unit sees its first edges.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tone_model_enable <= 1'b1;
            refit_enable <= 1'b1;
            output_enable <= 1'b1;
            packet_enable <= 1'b1;
        end else begin
            tone_model_enable <= tone_model_wake;
            refit_enable <= refit_wake;
            output_enable <= output_wake;
            packet_enable <= packet_wake;
        end
    end

endmodule
