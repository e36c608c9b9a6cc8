// Status port: read responses and two-word ingress reports into the status output buffer.
module rfc_status_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hold,
    // READ RESPONSES
    input  wire        response_valid,
    input  wire [31:0] response_data,
    output wire        response_ready,
    // INGRESS REPORTS
    input  wire        report_enable,
    input  wire        boundary,
    input  wire [15:0] symbol_number,
    input  wire        report_due,
    input  wire        report_valid,
    input  wire [3:0]  report_active_count,
    input  wire        report_overrun,
    input  wire        report_ran,
    input  wire        report_stale,
    input  wire [31:0] report_floor,
    input  wire        tables_valid,
    output reg         lost_report_pulse,
    output wire        lost_report_next,
    // PORT
    output wire        stat_valid,
    output wire [31:0] stat_data,
    input  wire        stat_ready,
    output wire        idle
);

    // REPORT WORDS
    reg  [15:0] ended_symbol;
    wire [28:0] floor_saturated = (report_floor[31:29] != 3'd0) ? {29{1'b1}} : report_floor[28:0];
    wire [31:0] report_first = {3'b010, ended_symbol, report_active_count, report_overrun, report_ran, report_stale,
                                tables_valid, 5'd0};
    wire [31:0] report_second = {3'b011, floor_saturated};

    always @(posedge clk) begin
        if (boundary) begin
            ended_symbol <= symbol_number;
        end
    end

    // ARBITRATION
    // The second word of a report goes first, so a response never splits a report. Otherwise the
    // two kinds take turns. While hold is high only a pending second word is loaded.
    reg         report_pending;
    reg  [31:0] report_word1;
    reg  [31:0] report_word2;
    reg         second_pending;
    reg  [31:0] second_word;
    reg         report_turn;
    wire        buffer_ready;
    wire        new_report = report_valid & report_enable;
    wire        offer_second = second_pending;
    wire        offer_report = ~second_pending & ~hold & report_pending & (report_turn | ~response_valid);
    wire        offer_response = ~second_pending & ~hold & response_valid & ~offer_report;
    wire        load = buffer_ready & (offer_second | offer_report | offer_response);
    wire        load_report = buffer_ready & offer_report;
    wire [31:0] load_data = offer_second ? second_word : (offer_report ? report_word1 : response_data);

    assign response_ready = buffer_ready & offer_response;

    // The four flags load only while a report or a response is about, as one gated group. Their next
    // values are written as logic, since a hold in each would give each flop an enable of its own.
    wire load_second = buffer_ready & offer_second;
    wire flags_update = new_report | report_pending | second_pending | response_valid | lost_report_pulse;

    assign lost_report_next = new_report & report_pending & ~load_report;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_pending <= 1'b0;
            second_pending <= 1'b0;
            report_turn <= 1'b0;
            lost_report_pulse <= 1'b0;
        end else if (flags_update) begin
            lost_report_pulse <= lost_report_next;
            report_pending <= new_report | (report_pending & ~load_report);
            second_pending <= load_report | (second_pending & ~load_second);
            report_turn <= ~load_report & ((~load_second & response_ready) | report_turn);
        end
    end

    always @(posedge clk) begin
        if (new_report) begin
            report_word1 <= report_first;
            report_word2 <= report_second;
        end
        if (load_report) begin
            second_word <= report_word2;
        end
    end

    // OUTPUT BUFFER
    rfc_out_buffer #(
        .WIDTH (32)
    ) u_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (load),
        .in_data   (load_data),
        .in_ready  (buffer_ready),
        .out_valid (stat_valid),
        .out_data  (stat_data),
        .out_ready (stat_ready)
    );

    // A report is waiting from its boundary on, and a response from the cycle it is offered, because
    // the hold keeps both out of the buffer for a whole BIST run.
    assign idle = ~stat_valid & ~second_pending & ~report_pending & ~response_valid
                  & ~(report_enable & (boundary | report_due | report_valid));

endmodule
