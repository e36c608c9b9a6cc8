// Core-side symbol timer, refit start, and the enable flops of the unit root clock gates.
module rfc_symbol_timer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        symbol_start,
    input  wire [15:0] refit_phase,
    input  wire        refit_hold,
    output reg         refit_start,
    output wire        refit_start_next,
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
    // Its upper twelve bits load only when the lower four wrap, so that they take one clock in sixteen.
    reg [15:0] timer;
    reg        refit_armed;
    wire       timer_running = (timer != 16'hFFFF);
    wire       timer_carry = timer_running & (timer[3:0] == 4'hF);

    assign refit_start_next = refit_armed & ~symbol_start & ~refit_hold & (timer == refit_phase);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            timer <= 16'hFFFF;
            refit_armed <= 1'b0;
            refit_start <= 1'b0;
        end else begin
            refit_start <= refit_start_next;
            if (symbol_start) begin
                timer <= 16'd0;
                refit_armed <= 1'b1;
            end else begin
                if (timer_running) begin
                    timer[3:0] <= timer[3:0] + 4'd1;
                end
                if (timer_carry) begin
                    timer[15:4] <= timer[15:4] + 12'd1;
                end
                if (refit_start_next) begin
                    refit_armed <= 1'b0;
                end
            end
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
