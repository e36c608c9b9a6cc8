// Configuration, status and counter registers of the packet port.
module rfc_registers #(
    parameter LANES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  test_enable,
    input  wire                  wake,
    // ACCESS FROM THE PARSER
    input  wire                  write,
    input  wire [7:0]            address,
    input  wire [15:0]           write_data,
    output reg  [15:0]           read_data,
    // EVENTS
    input  wire [1:0]            error_increment,
    input  wire                  drop_pulse,
    input  wire                  overrun_pulse,
    input  wire                  lost_report_pulse,
    input  wire                  kernel_loaded_pulse,
    input  wire                  window_loaded_pulse,
    input  wire                  tables_clear,
    // STATUS SOURCES
    input  wire                  bist_busy,
    input  wire                  bist_done,
    input  wire                  bist_fail,
    input  wire [31:0]           live_floor,
    input  wire [15:0]           merged_count,
    input  wire [15:0]           symbol_number,
    input  wire [80*2*LANES-1:0] committed_params,
    // CONFIGURATION
    output wire                  cancel,
    output wire                  report_enable,
    output wire                  bist_inject,
    output reg                   realign_pulse,
    output reg                   bist_request,
    output wire                  bist_request_next,
    output wire                  tables_valid,
    output wire [11:0]           tone_base,
    output wire [9:0]            frame_start,
    output wire [8:0]            win_len,
    output wire [4:0]            kernel_half,
    output wire [7:0]            thresh,
    output wire [15:0]           floor_min,
    output wire [2:0]            clip_shift,
    output wire [2:0]            smooth_shift,
    output wire [2:0]            gain_shift,
    output wire [1:0]            max_age,
    output wire [15:0]           refit_phase,
    output wire [3:0]            freq_shift
);

    localparam SLOTS = 2 * LANES;

    localparam [7:0] ADDRESS_ID = 8'h00;
    localparam [7:0] ADDRESS_CTRL = 8'h01;
    localparam [7:0] ADDRESS_STATUS = 8'h02;
    localparam [7:0] ADDRESS_TONE_BASE = 8'h03;
    localparam [7:0] ADDRESS_FRAME_START = 8'h04;
    localparam [7:0] ADDRESS_WIN_LEN = 8'h05;
    localparam [7:0] ADDRESS_KERNEL_HALF = 8'h06;
    localparam [7:0] ADDRESS_THRESH = 8'h07;
    localparam [7:0] ADDRESS_FLOOR_MIN = 8'h08;
    localparam [7:0] ADDRESS_CLIP_SHIFT = 8'h09;
    localparam [7:0] ADDRESS_SMOOTH_SHIFT = 8'h0A;
    localparam [7:0] ADDRESS_GAIN_SHIFT = 8'h0B;
    localparam [7:0] ADDRESS_MAX_AGE = 8'h0C;
    localparam [7:0] ADDRESS_REFIT_START = 8'h0D;
    localparam [7:0] ADDRESS_FREQ_SHIFT = 8'h0E;
    localparam [7:0] ADDRESS_PKT_ERRORS = 8'h10;
    localparam [7:0] ADDRESS_DROPS = 8'h11;
    localparam [7:0] ADDRESS_OVERRUNS = 8'h12;
    localparam [7:0] ADDRESS_LOST_REPORTS = 8'h13;
    localparam [7:0] ADDRESS_FLOOR_LO = 8'h14;
    localparam [7:0] ADDRESS_FLOOR_HI = 8'h15;
    localparam [7:0] ADDRESS_MERGED = 8'h16;
    localparam [7:0] ADDRESS_SYMBOL = 8'h17;

    // REGISTER CLOCK
    // The root gate is open in the cycle after a wake term: a write, a counter event or a table event
    // decoded one cycle ahead. A CTRL write that issues a command keeps it open for the clearing cycle.
    // The enable comes out of reset closed, because every register here has a reset value and no wake
    // term can be high in the first cycle after reset. A reset flop then needs no inverter, which
    // would keep the clock-tree stage from moving it beside its gate.
    reg  clock_enable;
    wire register_clk;
    wire ctrl_write = write & (address == ADDRESS_CTRL);
    wire command_next = ctrl_write & (write_data[4:2] != 3'd0);

    assign bist_request_next = ctrl_write & write_data[3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clock_enable <= 1'b0;
        end else begin
            clock_enable <= wake | command_next;
        end
    end

    rfc_clock_gate u_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_enable),
        .gated_clk   (register_clk)
    );

    // CONFIGURATION REGISTERS
    // Values are stored and read back as written. They are clipped into range where they are used.
    reg        cancel_bit;
    reg        report_bit;
    reg        inject_bit;
    reg [15:0] tone_base_value;
    reg [15:0] frame_start_value;
    reg [15:0] win_len_value;
    reg [15:0] kernel_half_value;
    reg [15:0] thresh_value;
    reg [15:0] floor_min_value;
    reg [15:0] clip_shift_value;
    reg [15:0] smooth_shift_value;
    reg [15:0] gain_shift_value;
    reg [15:0] max_age_value;
    reg [15:0] refit_start_value;
    reg [15:0] freq_shift_value;
    reg        clear_counters;

    always @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
            tone_base_value <= 16'd1560;
            frame_start_value <= 16'd640;
            win_len_value <= 16'd0;
            kernel_half_value <= 16'd16;
            thresh_value <= 16'd10;
            floor_min_value <= 16'd16;
            clip_shift_value <= 16'd2;
            smooth_shift_value <= 16'd3;
            gain_shift_value <= 16'd2;
            max_age_value <= 16'd3;
            refit_start_value <= 16'd16000;
            freq_shift_value <= 16'd7;
        end else begin
            if (write) begin
                case (address)
                    ADDRESS_TONE_BASE: tone_base_value <= write_data;
                    ADDRESS_FRAME_START: frame_start_value <= write_data;
                    ADDRESS_WIN_LEN: win_len_value <= write_data;
                    ADDRESS_KERNEL_HALF: kernel_half_value <= write_data;
                    ADDRESS_THRESH: thresh_value <= write_data;
                    ADDRESS_FLOOR_MIN: floor_min_value <= write_data;
                    ADDRESS_CLIP_SHIFT: clip_shift_value <= write_data;
                    ADDRESS_SMOOTH_SHIFT: smooth_shift_value <= write_data;
                    ADDRESS_GAIN_SHIFT: gain_shift_value <= write_data;
                    ADDRESS_MAX_AGE: max_age_value <= write_data;
                    ADDRESS_REFIT_START: refit_start_value <= write_data;
                    ADDRESS_FREQ_SHIFT: freq_shift_value <= write_data;
                    default: ;
                endcase
            end
        end
    end

    // CLIPPED VALUES
    wire [9:0] win_len_clipped = (win_len_value > 16'd256) ? 10'd256 : win_len_value[9:0];
    wire [9:0] frame_start_high = (frame_start_value > 16'd640) ? 10'd640 : frame_start_value[9:0];
    wire [9:0] frame_start_clipped = (frame_start_high < win_len_clipped) ? win_len_clipped : frame_start_high;

    assign cancel = cancel_bit;
    assign report_enable = report_bit;
    assign bist_inject = inject_bit;
    assign tone_base = (tone_base_value > 16'd3840) ? 12'd3840 : tone_base_value[11:0];
    assign win_len = win_len_clipped[8:0];
    assign frame_start = frame_start_clipped;
    assign kernel_half = (kernel_half_value > 16'd31) ? 5'd31 : kernel_half_value[4:0];
    assign thresh = (thresh_value > 16'd255) ? 8'd255 : ((thresh_value == 16'd0) ? 8'd1 : thresh_value[7:0]);
    assign floor_min = floor_min_value;
    assign clip_shift = (clip_shift_value > 16'd7) ? 3'd7 : clip_shift_value[2:0];
    assign smooth_shift = (smooth_shift_value > 16'd7) ? 3'd7 : smooth_shift_value[2:0];
    assign gain_shift = (gain_shift_value > 16'd7) ? 3'd7 : gain_shift_value[2:0];
    assign max_age = (max_age_value > 16'd3) ? 2'd3 : ((max_age_value == 16'd0) ? 2'd1 : max_age_value[1:0]);
    assign refit_phase = (refit_start_value > 16'd29000) ? 16'd29000 : refit_start_value;
    assign freq_shift = (freq_shift_value > 16'd15) ? 4'd15 : freq_shift_value[3:0];

    // CONTROL BITS AND TABLE FLAGS
    // These flops load together only when a CTRL write, a command pulse or a table event comes, so that
    // synthesis gates their clock as one group. Their next values are written as logic, since a hold
    // in each would give each flop an enable of its own.
    reg  kernel_loaded_bit;
    reg  window_loaded_bit;
    wire control_update = ctrl_write | realign_pulse | bist_request | clear_counters
                        | kernel_loaded_pulse | window_loaded_pulse | tables_clear;

    always @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
            cancel_bit <= 1'b1;
            report_bit <= 1'b1;
            inject_bit <= 1'b0;
            realign_pulse <= 1'b0;
            bist_request <= 1'b0;
            clear_counters <= 1'b0;
            kernel_loaded_bit <= 1'b0;
            window_loaded_bit <= 1'b0;
        end else if (control_update) begin
            realign_pulse <= ctrl_write & write_data[2];
            bist_request <= ctrl_write & write_data[3];
            clear_counters <= ctrl_write & write_data[4];
            cancel_bit <= (ctrl_write & write_data[0]) | (~ctrl_write & cancel_bit);
            report_bit <= (ctrl_write & write_data[1]) | (~ctrl_write & report_bit);
            inject_bit <= (ctrl_write & write_data[5]) | (~ctrl_write & inject_bit);
            kernel_loaded_bit <= ~tables_clear & (kernel_loaded_bit | kernel_loaded_pulse);
            window_loaded_bit <= ~tables_clear & (window_loaded_bit | window_loaded_pulse);
        end
    end

    assign tables_valid = kernel_loaded_bit & window_loaded_bit;

    // COUNTERS
    reg [15:0] packet_errors;
    reg [15:0] drops;
    reg [15:0] overruns;
    reg [15:0] lost_reports;

    wire [16:0] packet_errors_sum = {1'b0, packet_errors} + {15'd0, error_increment};
    wire [15:0] packet_errors_next = packet_errors_sum[16] ? 16'hFFFF : packet_errors_sum[15:0];

    always @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_errors <= 16'd0;
            drops <= 16'd0;
            overruns <= 16'd0;
            lost_reports <= 16'd0;
        end else if (clear_counters) begin
            // an event in the cycle of the clear counts after it
            packet_errors <= {14'd0, error_increment};
            drops <= {15'd0, drop_pulse};
            overruns <= {15'd0, overrun_pulse};
            lost_reports <= {15'd0, lost_report_pulse};
        end else begin
            if (error_increment != 2'd0) begin
                packet_errors <= packet_errors_next;
            end
            if (drop_pulse & (drops != 16'hFFFF)) begin
                drops <= drops + 16'd1;
            end
            if (overrun_pulse & (overruns != 16'hFFFF)) begin
                overruns <= overruns + 16'd1;
            end
            if (lost_report_pulse & (lost_reports != 16'hFFFF)) begin
                lost_reports <= lost_reports + 16'd1;
            end
        end
    end

    // ROOT CHECK
    wire counter_event = (error_increment != 2'd0) | drop_pulse | overrun_pulse | lost_report_pulse;

    always @(posedge clk or negedge rst_n) begin
        if (rst_n) begin
            assert (clock_enable | ~(write | control_update | counter_event));
        end
    end

    // ACTIVE COMPONENTS
    reg [3:0] active_count;
    integer s;

    always @(*) begin
        active_count = 4'd0;
        for (s = 0; s < SLOTS; s = s + 1) begin
            active_count = active_count + {3'd0, committed_params[80*s+79]};
        end
    end

    // READ MULTIPLEXER
    wire [15:0] ctrl_read = {10'd0, inject_bit, 3'd0, report_bit, cancel_bit};
    wire [15:0] status_read = {4'd0, active_count, 2'd0, bist_fail, bist_done, bist_busy,
                               window_loaded_bit, kernel_loaded_bit, tables_valid};
    // A free slot reads 0 in all its COMP registers
    wire [3:0]  slot_index = address[3:0];
    reg  [15:0] slot_frequency_high;
    reg  [15:0] slot_frequency_low;
    reg  [15:0] slot_amplitude_i;
    reg  [15:0] slot_amplitude_q;
    integer p;

    always @(*) begin
        slot_frequency_high = 16'd0;
        slot_frequency_low = 16'd0;
        slot_amplitude_i = 16'd0;
        slot_amplitude_q = 16'd0;
        for (p = 0; p < SLOTS; p = p + 1) begin
            if ((slot_index == p[3:0]) & committed_params[80*p+79]) begin
                slot_frequency_high = {1'b1, 8'd0, committed_params[80*p+72 +: 7]};
                slot_frequency_low = committed_params[80*p+56 +: 16];
                slot_amplitude_i = committed_params[80*p+40 +: 16];
                slot_amplitude_q = committed_params[80*p+24 +: 16];
            end
        end
    end

    always @(*) begin
        case (address)
            ADDRESS_ID: read_data = 16'h5243;
            ADDRESS_CTRL: read_data = ctrl_read;
            ADDRESS_STATUS: read_data = status_read;
            ADDRESS_TONE_BASE: read_data = tone_base_value;
            ADDRESS_FRAME_START: read_data = frame_start_value;
            ADDRESS_WIN_LEN: read_data = win_len_value;
            ADDRESS_KERNEL_HALF: read_data = kernel_half_value;
            ADDRESS_THRESH: read_data = thresh_value;
            ADDRESS_FLOOR_MIN: read_data = floor_min_value;
            ADDRESS_CLIP_SHIFT: read_data = clip_shift_value;
            ADDRESS_SMOOTH_SHIFT: read_data = smooth_shift_value;
            ADDRESS_GAIN_SHIFT: read_data = gain_shift_value;
            ADDRESS_MAX_AGE: read_data = max_age_value;
            ADDRESS_REFIT_START: read_data = refit_start_value;
            ADDRESS_FREQ_SHIFT: read_data = freq_shift_value;
            ADDRESS_PKT_ERRORS: read_data = packet_errors;
            ADDRESS_DROPS: read_data = drops;
            ADDRESS_OVERRUNS: read_data = overruns;
            ADDRESS_LOST_REPORTS: read_data = lost_reports;
            ADDRESS_FLOOR_LO: read_data = live_floor[15:0];
            ADDRESS_FLOOR_HI: read_data = live_floor[31:16];
            ADDRESS_MERGED: read_data = merged_count;
            ADDRESS_SYMBOL: read_data = symbol_number;
            default: begin
                if (address[7:4] == 4'h2) begin
                    read_data = slot_frequency_high;
                end else if (address[7:4] == 4'h3) begin
                    read_data = slot_amplitude_i;
                end else if (address[7:4] == 4'h4) begin
                    read_data = slot_amplitude_q;
                end else if (address[7:4] == 4'h5) begin
                    read_data = slot_frequency_low;
                end else begin
                    read_data = 16'd0;
                end
            end
        endcase
    end

endmodule
