// Refit engine: updates, releases and searches the ingress components on the held tone model once per symbol.
module rfc_refit_engine #(
    parameter LANES = 4
) (
    input  wire                    clk,
    input  wire                    bist_clk,
    input  wire                    rst_n,
    output wire                    busy,
    output wire                    multiply_busy,     // the serial multiply still shifts

    // SYMBOL TIMING
    input  wire                    refit_start,
    input  wire                    boundary,
    input  wire [15:0]             symbol_number,
    input  wire                    store_valid,
    input  wire                    store_arm,
    input  wire                    release_all,

    // CONFIGURATION
    input  wire [11:0]             tone_base,
    input  wire [9:0]              frame_start,
    input  wire [4:0]              kernel_half,
    input  wire [7:0]              thresh,
    input  wire [2:0]              gain_shift,
    input  wire [1:0]              max_age,
    input  wire [3:0]              freq_shift,
    input  wire                    tables_valid,
    input  wire [15:0]             merged_count,

    // TONE MODEL
    input  wire                    merging,
    output wire                    copy_request,
    input  wire                    copy_done,
    output wire                    held_men,
    output wire                    held_wen,
    output wire [7:0]              held_addr,
    output wire [31:0]             held_wdata,
    input  wire [63:0]             held_rdata,
    input  wire [31:0]             held_floor,
    input  wire [15:0]             held_symbol,

    // KERNEL TABLE ACCESS
    input  wire                    kernel_request,
    input  wire                    kernel_write,
    input  wire [8:0]              kernel_addr,
    input  wire [31:0]             kernel_wdata,
    input  wire [31:0]             kernel_wmask,
    output wire                    kernel_grant,
    output wire [31:0]             kernel_rdata,

    // PARAMETERS
    output wire [80*2*LANES-1:0]   arm_params_a,
    output wire [80*2*LANES-1:0]   arm_params_b,
    output wire [80*2*LANES-1:0]   committed_params,

    // REPORT
    output wire                    report_due,
    output reg                     report_valid,
    output reg  [3:0]              report_active_count,
    output reg                     report_overrun,
    output reg                     report_ran,
    output reg                     report_stale,
    output reg  [31:0]             report_floor,
    output reg                     overrun_pulse,

    // BIST
    input  wire                    bist_hold,
    input  wire                    bist_en,
    input  wire                    bist_men,
    input  wire                    bist_wen,
    input  wire [8:0]              bist_addr,
    input  wire                    bist_pattern,
    input  wire                    bist_compare,
    input  wire                    bist_expect,
    input  wire                    bist_clear,
    output wire                    bist_fail
);

    localparam SLOTS = 2 * LANES;
    localparam [3:0] SLOT_COUNT = SLOTS[3:0];  // slot pointers and counters are four bits wide

    // STATES
    localparam [3:0] STATE_IDLE = 4'd0;
    localparam [3:0] STATE_COPY = 4'd1;
    localparam [3:0] STATE_AGE = 4'd2;
    localparam [3:0] STATE_THRESHOLD = 4'd3;
    localparam [3:0] STATE_LOAD = 4'd4;
    localparam [3:0] STATE_UPDATE = 4'd5;
    localparam [3:0] STATE_COMPONENT = 4'd6;
    localparam [3:0] STATE_CHECK = 4'd7;
    localparam [3:0] STATE_RELEASE = 4'd8;
    localparam [3:0] STATE_SEARCH = 4'd9;
    localparam [3:0] STATE_FRACTION = 4'd10;
    localparam [3:0] STATE_PLACE = 4'd11;
    localparam [3:0] STATE_DONE = 4'd12;
    localparam [3:0] STATE_FREQUENCY = 4'd13;
    localparam [3:0] STATE_WAIT = 4'd14;

    // Fraction levels: midpoints between eighths of the neighbour power ratio
    localparam [11:0] LEVEL_CONSTANT0 = 12'd3600;
    localparam [11:0] LEVEL_CONSTANT1 = 12'd300;
    localparam [11:0] LEVEL_CONSTANT2 = 12'd77;
    localparam [11:0] LEVEL_CONSTANT3 = 12'd26;

    reg [3:0] state;
    wire running = (state != STATE_IDLE) && (state != STATE_DONE);

    // SATURATION
    function [15:0] saturate;
        input [19:0] value;
        begin
            if (value[19] && (value[18:15] != 4'hF)) begin
                saturate = 16'h8000;
            end else if (!value[19] && (value[18:15] != 4'h0)) begin
                saturate = 16'h7FFF;
            end else begin
                saturate = value[15:0];
            end
        end
    endfunction

    // SAMPLED CONFIGURATION
    // Values written out of range are clipped here, and a register written during a refit takes
    // effect at the next one.
    reg [11:0] used_tone_base;
    reg [9:0]  used_frame_start;
    reg [4:0]  used_kernel_half;
    reg [7:0]  used_thresh;
    reg [2:0]  used_gain_shift;
    reg [1:0]  used_max_age;
    reg [3:0]  used_freq_shift;

    // A merge in progress at the start is waited for and counts as a move of the merged count,
    // since the copy that follows takes it in.
    reg  [15:0] last_merged;
    wire start_accepted = refit_start & ((state == STATE_IDLE) | boundary);
    wire merged_moved = (merged_count != last_merged);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            used_tone_base <= 12'd0;
            used_frame_start <= 10'd0;
            used_kernel_half <= 5'd0;
            used_thresh <= 8'd1;
            used_gain_shift <= 3'd0;
            used_max_age <= 2'd1;
            used_freq_shift <= 4'd0;
        end else if (start_accepted) begin
            used_tone_base <= (tone_base > 12'd3840) ? 12'd3840 : tone_base;
            used_frame_start <= (frame_start > 10'd640) ? 10'd640 : frame_start;
            used_kernel_half <= kernel_half;
            used_thresh <= (thresh == 8'd0) ? 8'd1 : thresh;
            used_gain_shift <= gain_shift;
            used_max_age <= (max_age == 2'd0) ? 2'd1 : max_age;
            used_freq_shift <= freq_shift;
        end
    end

    // HELD COPY
    // The held floor and symbol number stay in the tone model, which clears them with its macros.
    // Merges wait while the copy runs, so the merged count is the same at its start and its end.
    wire [15:0] age_full = symbol_number - held_symbol;
    wire        age_stale = (age_full == 16'd0) || (age_full > {14'd0, used_max_age});
    reg  [1:0]  age;
    reg  [39:0] threshold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_merged <= 16'd0;
            age <= 2'd1;
        end else begin
            if (copy_done) begin
                last_merged <= merged_count;
            end
            if (state == STATE_AGE) begin
                age <= age_full[1:0];
            end
        end
    end

    assign copy_request = (state == STATE_COPY);

    // SERIAL MULTIPLIER
    // Shift-and-add for the threshold and the fraction levels, one multiplier bit per cycle.
    reg  [43:0] serial_multiplicand;
    reg  [11:0] serial_multiplier;
    reg  [43:0] serial_product;
    reg         serial_load;
    reg  [43:0] serial_load_value;
    reg  [11:0] serial_load_constant;
    wire        serial_busy = (serial_multiplier != 12'd0);

    assign multiply_busy = serial_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            serial_multiplicand <= 44'd0;
            serial_multiplier <= 12'd0;
            serial_product <= 44'd0;
        end else if (serial_load) begin
            serial_multiplicand <= serial_load_value;
            serial_multiplier <= serial_load_constant;
            serial_product <= 44'd0;
        end else if (serial_busy) begin
            if (serial_multiplier[0]) begin
                serial_product <= serial_product + serial_multiplicand;
            end
            serial_multiplicand <= {serial_multiplicand[42:0], 1'b0};
            serial_multiplier <= {1'b0, serial_multiplier[11:1]};
        end
    end

    // WORKING COPY
    reg  [SLOTS-1:0]    work_active;
    reg  [SLOTS-1:0]    work_marked;
    reg  [8*SLOTS-1:0]  work_entry;
    reg  [4*SLOTS-1:0]  work_fine;
    reg  [23*SLOTS-1:0] work_freq;
    reg  [16*SLOTS-1:0] work_amplitude_i;
    reg  [16*SLOTS-1:0] work_amplitude_q;
    reg  [24*SLOTS-1:0] work_phase;

    wire [SLOTS-1:0]    committed_active;
    wire [8*SLOTS-1:0]  committed_entry;
    wire [4*SLOTS-1:0]  committed_fine;
    wire [23*SLOTS-1:0] committed_freq;
    wire [16*SLOTS-1:0] committed_amplitude_i;
    wire [16*SLOTS-1:0] committed_amplitude_q;
    wire [24*SLOTS-1:0] committed_phase;

    // SLOT READ
    // One registered pointer selects the slot read in every state. The fields are gathered by
    // AND-OR from a decoded pointer, since most of them are not a power of two wide.
    // Only the four low bits of delta are kept: freq = 2,048 x tone + (delta >>> 4) with
    // delta >>> 4 in -1,024 .. 1,023, so the low 11 bits of freq are delta >>> 4 itself.
    reg  [3:0]  slot_pointer;
    reg         read_marked;
    reg  [7:0]  read_entry;
    reg  [3:0]  read_fine;
    reg  [22:0] read_freq;
    reg  [15:0] read_amplitude_i;
    reg  [15:0] read_amplitude_q;
    reg  [23:0] read_phase;
    integer     read_index;

    always @(*) begin
        read_marked = 1'b0;
        read_entry = 8'd0;
        read_fine = 4'd0;
        read_freq = 23'd0;
        read_amplitude_i = 16'd0;
        read_amplitude_q = 16'd0;
        read_phase = 24'd0;
        for (read_index = 0; read_index < SLOTS; read_index = read_index + 1) begin
            if ({28'd0, slot_pointer} == read_index) begin
                read_marked = read_marked | work_marked[read_index];
                read_entry = read_entry | work_entry[8*read_index +: 8];
                read_fine = read_fine | work_fine[4*read_index +: 4];
                read_freq = read_freq | work_freq[23*read_index +: 23];
                read_amplitude_i = read_amplitude_i | work_amplitude_i[16*read_index +: 16];
                read_amplitude_q = read_amplitude_q | work_amplitude_q[16*read_index +: 16];
                read_phase = read_phase | work_phase[24*read_index +: 24];
            end
        end
    end

    wire [15:0] active_padded = {{(16-SLOTS){1'b0}}, work_active};

    // Kernel fraction from the fine offset: clip((delta + 2,048) >>> 12, -4, 3), formed as
    // (delta >>> 12) plus its bit 11, which are bits 10:8 and 7 of freq.
    wire [3:0] read_fraction_wide = {read_freq[10], read_freq[10:8]} + {3'd0, read_freq[7]};
    wire [2:0] read_fraction = (read_fraction_wide == 4'd4) ? 3'd3 : read_fraction_wide[2:0];

    // COMPLEX MULTIPLIER
    // Operands come from the operand registers unless the read data of a macro feeds it directly.
    // The selects are registered one cycle ahead, because they fan out to every operand bit.
    reg  [31:0] operand_a;  // I in 31:16, Q in 15:0
    reg  [31:0] operand_b;
    reg  [7:0]  sequence_count;
    reg  [6:1]  image_valid;
    reg  [3:0]  check_count;
    wire        search_issue_next;
    reg         select_held_a;
    reg         select_kernel_b;
    reg         select_swapped_b;
    reg         select_part;
    wire        in_component = (state == STATE_COMPONENT);
    wire        in_frequency = (state == STATE_FREQUENCY);
    wire        component_read_next = in_component && ((sequence_count == 8'd1) || (sequence_count == 8'd2));
    wire        component_imaginary_next = in_component && ((sequence_count == 8'd0) || (sequence_count == 8'd2) || (sequence_count == 8'd6));
    wire        frequency_imaginary_next = in_frequency && (sequence_count == 8'd0);
    wire        check_issue_next = (state == STATE_CHECK) && (check_count < SLOT_COUNT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_held_a <= 1'b0;
            select_kernel_b <= 1'b0;
            select_swapped_b <= 1'b0;
            select_part <= 1'b0;
        end else begin
            select_held_a <= component_read_next | search_issue_next;
            select_kernel_b <= component_read_next | image_valid[1] | image_valid[2];
            select_swapped_b <= search_issue_next;
            select_part <= component_imaginary_next | frequency_imaginary_next | image_valid[2] | search_issue_next | check_issue_next;
        end
    end

    wire [31:0] held_pair = held_rdata[63:32];
    wire [31:0] kernel_pair;
    wire [31:0] swapped_pair = {held_pair[15:0], held_pair[31:16]};
    wire [31:0] multiply_a = select_held_a ? held_pair : operand_a;
    wire [31:0] multiply_b = select_kernel_b ? kernel_pair : (select_swapped_b ? swapped_pair : operand_b);
    wire signed [32:0] product_i;
    wire signed [32:0] product_q;

    rfc_complex_multiply u_multiply (
        .clk       (clk),
        .enable    (running),
        .part      (select_part),
        .a_i       (multiply_a[31:16]),
        .a_q       (multiply_a[15:0]),
        .b_i       (multiply_b[31:16]),
        .b_q       (multiply_b[15:0]),
        .product_i (product_i),
        .product_q (product_q)
    );

    wire [15:0] product_i_shift14 = saturate({product_i[32], product_i[32:14]});
    wire [15:0] product_q_shift14 = saturate({product_q[32], product_q[32:14]});
    wire [15:0] product_i_shift15 = saturate({{2{product_i[32]}}, product_i[32:15]});
    wire [15:0] product_q_shift15 = saturate({{2{product_q[32]}}, product_q[32:15]});
    wire [31:0] product_power = product_q[31:0];

    // SINE TABLE
    reg  [9:0]  rotation_index;
    wire [15:0] sine;
    wire [15:0] cosine;

    rfc_sine_table u_sine (
        .index  (rotation_index),
        .sine   (sine),
        .cosine (cosine)
    );

    // COMPONENT SEQUENCE
    // Shared by the update of an active slot and the placing of a new one: read R and W, form E,
    // rotate it with the true age and subtract its image over the kernel span. The multiplier
    // forms F x freq in counts 0 and 1, on the low 15 and the high 8 bits of the frequency word.
    reg         component_new;
    reg  [3:0]  current_slot;
    reg  [7:0]  current_entry;
    reg  [2:0]  current_fraction;
    reg  [3:0]  current_fine;
    reg  [22:0] current_freq;
    reg  [23:0] current_phase;
    reg  [15:0] current_amplitude_i;
    reg  [15:0] current_amplitude_q;
    reg  [16:0] symbol_step;   // phase step over a symbol, bits 23:7; bits 6:0 are zero
    reg  [23:0] phase_offset;

    wire [2:0]  new_fraction;
    wire [7:0]  new_entry;
    wire [11:0] tone_index = used_tone_base + {4'd0, new_entry};
    wire [22:0] new_freq = {tone_index, 11'd0} + {{12{new_fraction[2]}}, new_fraction, 8'd0};
    wire [22:0] component_freq = (state == STATE_PLACE) ? new_freq : read_freq;
    wire        component_load = (state == STATE_UPDATE) | (state == STATE_PLACE);

    // 8,832 = 128 x (64 + 4 + 1)
    wire [16:0] step_high = current_freq[16:0] + {current_freq[14:0], 2'd0} + {current_freq[10:0], 6'd0};
    wire [16:0] age_step = (age == 2'd1) ? symbol_step : ((age == 2'd2) ? {symbol_step[15:0], 1'b0} : symbol_step + {symbol_step[15:0], 1'b0});
    wire [23:0] frame_advance = product_i[23:0] + {product_q[8:0], 15'd0};
    wire [23:0] psi = phase_offset + frame_advance;
    wire [13:0] unused_psi_fraction = psi[13:0];  // the table index truncates the phase

    always @(posedge clk) begin
        if (in_component) begin
            if (sequence_count == 8'd0) begin
                symbol_step <= step_high;
            end
            if (sequence_count == 8'd1) begin
                phase_offset <= {current_phase[23:7] - age_step, current_phase[6:0]};
            end
            if (sequence_count == 8'd3) begin
                rotation_index <= psi[23:14];
            end
        end
    end

    wire [15:0] negative_sine = 16'd0 - sine;

    // OPERAND REGISTERS
    // E takes its real part in count 4 and its imaginary part in count 5, as the products arrive.
    // The frequency step squares the amplitude before this refit in its count 1 and forms the
    // cross product with D in count 2.
    always @(posedge clk) begin
        if (component_load) begin
            operand_a <= {6'd0, used_frame_start, 16'd0};
            operand_b <= {1'b0, component_freq[14:0], 8'd0, component_freq[22:15]};
        end else if (in_component && (sequence_count == 8'd4)) begin
            operand_a[31:16] <= product_i_shift14;
            operand_b <= {cosine, negative_sine};
        end else if (in_component && (sequence_count == 8'd5)) begin
            operand_a[15:0] <= product_q_shift14;
        end else if (in_frequency && (sequence_count == 8'd0)) begin
            operand_a <= {read_amplitude_q, read_amplitude_i};
            operand_b <= {read_amplitude_i, read_amplitude_q};
        end else if (in_frequency && (sequence_count == 8'd1)) begin
            operand_a <= {current_amplitude_q, current_amplitude_i};
        end else if (check_issue_next) begin
            operand_a <= {read_amplitude_i, read_amplitude_q};
            operand_b <= {read_amplitude_q, read_amplitude_i};
        end
    end

    // IMAGE SUBTRACTION
    // One entry every two cycles: kernel read, real and imaginary products two and three cycles
    // later, held read with the imaginary product, subtract two cycles after that and write back.
    reg        image_issuing;
    reg [7:0]  image_next;
    reg [7:0]  image_last;
    reg [7:0]  image_read_index;
    reg [7:0]  image_write_index;
    reg [31:0] image_wdata;

    wire [8:0] span_low = {1'b0, current_entry} - {4'd0, used_kernel_half};
    wire [8:0] span_high = {1'b0, current_entry} + {4'd0, used_kernel_half};
    wire [7:0] image_first = span_low[8] ? 8'd0 : span_low[7:0];
    wire [7:0] image_final = span_high[8] ? 8'd255 : span_high[7:0];
    wire       image_issue = image_issuing & ~sequence_count[0];
    wire [5:0] image_offset = image_next[5:0] - current_entry[5:0];

    wire [15:0] image_step_i = product_i_shift14;
    wire [15:0] image_step_q = product_q_shift14;
    wire [15:0] residual_i = held_rdata[63:48];
    wire [15:0] residual_q = held_rdata[47:32];
    wire [15:0] image_new_i = saturate({{4{residual_i[15]}}, residual_i} - {{4{image_step_i[15]}}, image_step_i});
    wire [15:0] image_new_q = saturate({{4{residual_q[15]}}, residual_q} - {{4{image_step_q[15]}}, image_step_q});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            image_valid <= 6'd0;
            image_issuing <= 1'b0;
        end else if (state != STATE_COMPONENT) begin
            image_valid <= 6'd0;
            image_issuing <= 1'b0;
        end else begin
            image_valid <= {image_valid[5:1], image_issue};
            if (sequence_count == 8'd5) begin
                image_issuing <= 1'b1;
            end else if (image_issue & (image_next == image_last)) begin
                image_issuing <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if ((state == STATE_COMPONENT) && (sequence_count == 8'd0)) begin
            image_next <= image_first;
            image_last <= image_final;
            image_read_index <= image_first;
            image_write_index <= image_first;
        end else begin
            if (image_issue) begin
                image_next <= image_next + 8'd1;
            end
            if (image_valid[3]) begin
                image_read_index <= image_read_index + 8'd1;
            end
            if (image_valid[6]) begin
                image_write_index <= image_write_index + 8'd1;
            end
        end
        if (image_valid[5]) begin
            image_wdata <= {image_new_i, image_new_q};
        end
    end

    wire component_finished = (sequence_count >= 8'd11) & ~image_issuing & (image_valid == 6'd0);

    // FREQUENCY STEP
    // Step 9 for an updated slot, after its image subtraction. The squared amplitude lands in
    // count 3, where L and the shift are found, and the cross product in count 4, where it is
    // shifted and clipped. Counts 5 and 6 move delta and the frequency word, count 7 writes.
    reg         frequency_weak;
    reg  [4:0]  frequency_shift;
    reg  [13:0] frequency_move;
    reg  [14:0] frequency_delta;
    reg  [4:0]  power_log;
    integer     power_index;

    always @(*) begin
        power_log = 5'd0;
        for (power_index = 0; power_index < 32; power_index = power_index + 1) begin
            if (product_power[power_index]) begin
                power_log = power_index[4:0];
            end
        end
    end

    wire        power_zero = (product_power == 32'd0);
    wire        power_small = (power_log < {1'b0, used_freq_shift});
    wire signed [32:0] cross_shifted = product_i >>> frequency_shift;
    wire        cross_high = (cross_shifted > 33'sd4096);
    wire        cross_low = (cross_shifted < -33'sd4096);
    wire [13:0] cross_clipped = cross_high ? 14'd4096 : (cross_low ? 14'h3000 : cross_shifted[13:0]);
    wire [14:0] current_delta = {current_freq[10:0], current_fine};
    wire [15:0] delta_sum = {current_delta[14], current_delta} + {{2{frequency_move[13]}}, frequency_move};
    wire        delta_high = ~delta_sum[15] & delta_sum[14];
    wire        delta_low = delta_sum[15] & ~delta_sum[14];
    wire [14:0] delta_clipped = delta_high ? 15'h3FFF : (delta_low ? 15'h4000 : delta_sum[14:0]);

    // The low 11 bits of freq are delta >>> 4, so freq + (delta' >>> 4) - (delta >>> 4) keeps the
    // tone T = freq[22:11] + freq[10] and takes delta' >>> 4 as its low bits.
    wire [11:0] freq_tone = current_freq[22:11] + {11'd0, current_freq[10]} - {11'd0, frequency_delta[14]};
    wire [22:0] freq_moved = {freq_tone, frequency_delta[14:4]};

    always @(posedge clk) begin
        if (in_frequency) begin
            if (sequence_count == 8'd3) begin
                frequency_weak <= power_zero | power_small;
                frequency_shift <= power_log - {1'b0, used_freq_shift};
            end
            if (sequence_count == 8'd4) begin
                frequency_move <= frequency_weak ? 14'd0 : cross_clipped;
            end
            if (sequence_count == 8'd5) begin
                frequency_delta <= delta_clipped;
            end
        end
    end

    // AMPLITUDE UPDATE
    // D waits in the current amplitude; the amplitude before this refit is read from its slot.
    wire signed [15:0] rotated_i = current_amplitude_i;
    wire signed [15:0] rotated_q = current_amplitude_q;
    wire signed [15:0] gained_i = rotated_i >>> used_gain_shift;
    wire signed [15:0] gained_q = rotated_q >>> used_gain_shift;
    wire [15:0] updated_i = saturate({{4{read_amplitude_i[15]}}, read_amplitude_i} + {{4{gained_i[15]}}, gained_i});
    wire [15:0] updated_q = saturate({{4{read_amplitude_q[15]}}, read_amplitude_q} + {{4{gained_q[15]}}, gained_q});

    // SEARCH
    reg         release_apply;
    wire        search_start = (state == STATE_RELEASE) & ~release_apply & ~(|work_marked) & ~(&work_active);
    wire        search_after_component = (state == STATE_COMPONENT) & component_finished & component_new & ~(&work_active);
    wire        search_read;
    wire [7:0]  search_address;
    wire        search_done;
    wire        search_found;
    wire [7:0]  peak_entry;
    wire [31:0] peak_metric;
    wire [31:0] power_center;
    wire [31:0] power_left;
    wire [31:0] power_right;

    rfc_refit_search #(
        .LANES (LANES)
    ) u_search (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (search_start | search_after_component),
        .abort         (boundary | release_all),
        .slot_active   (work_active),
        .slot_entry    (work_entry),
        .held_power    (held_rdata[31:0]),
        .present_power (product_power),
        .read_enable   (search_read),
        .read_address  (search_address),
        .issue_next    (search_issue_next),
        .done          (search_done),
        .found         (search_found),
        .peak_entry    (peak_entry),
        .peak_metric   (peak_metric),
        .power_center  (power_center),
        .power_left    (power_left),
        .power_right   (power_right)
    );

    wire peak_accepted = search_found & ({8'd0, peak_metric} > threshold);

    // FRACTION
    reg  [1:0]  level_index;
    reg  [2:0]  level;
    wire        right_larger = (power_right > power_left);
    wire [31:0] neighbour_power = right_larger ? power_right : power_left;
    wire [43:0] center_scaled = {8'd0, power_center, 4'd0};
    wire        level_reached = (serial_product >= center_scaled);
    wire [2:0]  negative_level = 3'd0 - level;
    reg  [11:0] next_level_constant;

    assign new_fraction = right_larger ? level : negative_level;
    assign new_entry = peak_entry + {7'd0, right_larger & (level == 3'd4)};

    always @(*) begin
        case (level_index)
            2'd0: next_level_constant = LEVEL_CONSTANT1;
            2'd1: next_level_constant = LEVEL_CONSTANT2;
            default: next_level_constant = LEVEL_CONSTANT3;
        endcase
    end

    // SLOT CHOICE
    // A new component fills the free slot of the lowest half-used lane, else the lowest free slot.
    reg [3:0] place_slot;
    reg [3:0] lowest_free;
    integer   place_lane;
    integer   place_index;

    always @(*) begin
        lowest_free = 4'd0;
        for (place_index = SLOTS - 1; place_index >= 0; place_index = place_index - 1) begin
            if (!work_active[place_index]) begin
                lowest_free = place_index[3:0];
            end
        end
        place_slot = lowest_free;
        for (place_lane = LANES - 1; place_lane >= 0; place_lane = place_lane - 1) begin
            if (work_active[2*place_lane] ^ work_active[2*place_lane+1]) begin
                place_slot = {place_lane[2:0], work_active[2*place_lane]};
            end
        end
    end

    // RELEASE
    // The lowest marked slot is freed and, if another lane is then half used, the active slot of
    // the lowest such lane moves into it, mark included, until no slot is marked. Each release
    // takes two cycles: the slots are chosen in the first and the move is made in the second.
    reg  [3:0]       release_slot;
    reg  [3:0]       move_source;
    reg              move_found;
    reg  [3:0]       release_target;
    reg              release_move;
    integer          release_index;
    integer          move_lane;
    wire [SLOTS-1:0] lowest_marked = work_marked & (~work_marked + {{(SLOTS-1){1'b0}}, 1'b1});
    wire [SLOTS-1:0] active_after_release = work_active & ~lowest_marked;

    always @(*) begin
        release_slot = 4'd0;
        for (release_index = SLOTS - 1; release_index >= 0; release_index = release_index - 1) begin
            if (work_marked[release_index]) begin
                release_slot = release_index[3:0];
            end
        end
        move_source = 4'd0;
        move_found = 1'b0;
        for (move_lane = LANES - 1; move_lane >= 0; move_lane = move_lane - 1) begin
            if ((move_lane[2:0] != release_slot[3:1]) && (active_after_release[2*move_lane] ^ active_after_release[2*move_lane+1])) begin
                move_source = {move_lane[2:0], ~active_after_release[2*move_lane]};
                move_found = 1'b1;
            end
        end
    end

    wire release_step = (state == STATE_RELEASE) & release_apply;

    // CHECK
    // Step 11 for every updated slot: the squared new amplitude against the threshold.
    wire [3:0] check_slot = check_count - 4'd3;
    wire       check_mark = (state == STATE_CHECK) && (check_count >= 4'd3);
    wire       below_threshold = ({8'd0, product_power} < threshold);

    // SLOT REGISTERS
    // The load of the working copy is a registered flag, because it enables every slot register.
    wire component_write = (in_component && (sequence_count == 8'd10) && component_new) || (in_frequency && (sequence_count == 8'd7));
    reg  load_working;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_working <= 1'b0;
        end else begin
            load_working <= (state == STATE_THRESHOLD) & ~serial_busy & ~boundary & ~release_all;
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : slot_work
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    work_active[slot] <= 1'b0;
                    work_marked[slot] <= 1'b0;
                    work_entry[8*slot +: 8] <= 8'd0;
                    work_fine[4*slot +: 4] <= 4'd0;
                    work_freq[23*slot +: 23] <= 23'd0;
                    work_amplitude_i[16*slot +: 16] <= 16'd0;
                    work_amplitude_q[16*slot +: 16] <= 16'd0;
                    work_phase[24*slot +: 24] <= 24'd0;
                end else if (release_all) begin
                    // The next refit reloads every field from the committed set before any commit.
                    work_active[slot] <= 1'b0;
                    work_marked[slot] <= 1'b0;
                end else if (load_working) begin
                    work_active[slot] <= committed_active[slot];
                    work_marked[slot] <= 1'b0;
                    work_entry[8*slot +: 8] <= committed_entry[8*slot +: 8];
                    work_fine[4*slot +: 4] <= committed_fine[4*slot +: 4];
                    work_freq[23*slot +: 23] <= committed_freq[23*slot +: 23];
                    work_amplitude_i[16*slot +: 16] <= committed_amplitude_i[16*slot +: 16];
                    work_amplitude_q[16*slot +: 16] <= committed_amplitude_q[16*slot +: 16];
                    work_phase[24*slot +: 24] <= committed_phase[24*slot +: 24];
                end else if (component_write && (current_slot == slot)) begin
                    work_fine[4*slot +: 4] <= current_fine;
                    work_freq[23*slot +: 23] <= current_freq;
                    work_amplitude_i[16*slot +: 16] <= current_amplitude_i;
                    work_amplitude_q[16*slot +: 16] <= current_amplitude_q;
                    if (component_new) begin
                        work_active[slot] <= 1'b1;
                        work_marked[slot] <= 1'b0;
                        work_entry[8*slot +: 8] <= current_entry;
                        work_phase[24*slot +: 24] <= 24'd0;
                    end
                end else if (check_mark && (check_slot == slot)) begin
                    work_marked[slot] <= work_active[slot] & below_threshold;
                end else if (release_step && (release_target == slot)) begin
                    work_active[slot] <= release_move;
                    work_marked[slot] <= release_move & read_marked;
                    work_entry[8*slot +: 8] <= release_move ? read_entry : 8'd0;
                    work_fine[4*slot +: 4] <= release_move ? read_fine : 4'd0;
                    work_freq[23*slot +: 23] <= release_move ? read_freq : 23'd0;
                    work_amplitude_i[16*slot +: 16] <= release_move ? read_amplitude_i : 16'd0;
                    work_amplitude_q[16*slot +: 16] <= release_move ? read_amplitude_q : 16'd0;
                    work_phase[24*slot +: 24] <= release_move ? read_phase : 24'd0;
                end else if (release_step && release_move && (slot_pointer == slot)) begin
                    work_active[slot] <= 1'b0;
                    work_marked[slot] <= 1'b0;
                    work_entry[8*slot +: 8] <= 8'd0;
                    work_fine[4*slot +: 4] <= 4'd0;
                    work_freq[23*slot +: 23] <= 23'd0;
                    work_amplitude_i[16*slot +: 16] <= 16'd0;
                    work_amplitude_q[16*slot +: 16] <= 16'd0;
                    work_phase[24*slot +: 24] <= 24'd0;
                end
            end
        end
    endgenerate

    // CONTROL
    reg work_ready;
    reg ran;
    reg stale;

    always @(*) begin
        serial_load = 1'b0;
        serial_load_value = {12'd0, held_floor};
        serial_load_constant = {4'd0, used_thresh};
        if ((state == STATE_AGE) && !age_stale) begin
            serial_load = 1'b1;
        end
        if ((state == STATE_SEARCH) && search_done && peak_accepted) begin
            serial_load = 1'b1;
            serial_load_value = {12'd0, neighbour_power};
            serial_load_constant = LEVEL_CONSTANT0;
        end
        if ((state == STATE_FRACTION) && !serial_busy && (level_index != 2'd3)) begin
            serial_load = 1'b1;
            serial_load_value = {12'd0, neighbour_power};
            serial_load_constant = next_level_constant;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            slot_pointer <= 4'd0;
            check_count <= 4'd0;
            release_apply <= 1'b0;
            release_target <= 4'd0;
            release_move <= 1'b0;
            sequence_count <= 8'd0;
            level_index <= 2'd0;
            level <= 3'd0;
            threshold <= 40'd0;
            work_ready <= 1'b0;
            ran <= 1'b0;
            stale <= 1'b0;
            component_new <= 1'b0;
            current_slot <= 4'd0;
            current_entry <= 8'd0;
            current_fraction <= 3'd0;
            current_fine <= 4'd0;
            current_freq <= 23'd0;
            current_phase <= 24'd0;
            current_amplitude_i <= 16'd0;
            current_amplitude_q <= 16'd0;
        end else if (release_all) begin
            state <= STATE_IDLE;
            work_ready <= 1'b0;
            ran <= 1'b0;
            stale <= 1'b0;
        end else if (boundary) begin
            // A refit still running here is abandoned; the report counts it as an overrun.
            work_ready <= 1'b0;
            stale <= 1'b0;
            ran <= 1'b0;
            if (start_accepted) begin
                state <= tables_valid ? STATE_WAIT : STATE_DONE;
            end else begin
                state <= STATE_IDLE;
            end
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (refit_start) begin
                        ran <= 1'b0;
                        state <= tables_valid ? STATE_WAIT : STATE_DONE;
                    end
                end
                STATE_WAIT: begin
                    if (!merging) begin
                        ran <= merged_moved;
                        state <= merged_moved ? STATE_COPY : STATE_DONE;
                    end
                end
                STATE_COPY: begin
                    if (copy_done) begin
                        state <= STATE_AGE;
                    end
                end
                STATE_AGE: begin
                    if (age_stale) begin
                        stale <= 1'b1;
                        state <= STATE_DONE;
                    end else begin
                        state <= STATE_THRESHOLD;
                    end
                end
                STATE_THRESHOLD: begin
                    if (!serial_busy) begin
                        threshold <= serial_product[39:0];
                        state <= STATE_LOAD;
                    end
                end
                STATE_LOAD: begin
                    slot_pointer <= 4'd0;
                    state <= STATE_UPDATE;
                end
                STATE_UPDATE: begin
                    if (slot_pointer == SLOT_COUNT) begin
                        slot_pointer <= 4'd0;
                        check_count <= 4'd0;
                        state <= STATE_CHECK;
                    end else if (active_padded[slot_pointer]) begin
                        component_new <= 1'b0;
                        current_slot <= slot_pointer;
                        current_entry <= read_entry;
                        current_fraction <= read_fraction;
                        current_fine <= read_fine;
                        current_freq <= read_freq;
                        current_phase <= read_phase;
                        sequence_count <= 8'd0;
                        state <= STATE_COMPONENT;
                    end else begin
                        slot_pointer <= slot_pointer + 4'd1;
                    end
                end
                STATE_COMPONENT: begin
                    sequence_count <= sequence_count + 8'd1;
                    if (sequence_count == 8'd9) begin
                        current_amplitude_i <= product_i_shift15;
                        current_amplitude_q <= product_q_shift15;
                    end
                    if (component_finished) begin
                        if (!component_new) begin
                            sequence_count <= 8'd0;
                            state <= STATE_FREQUENCY;
                        end else if (&work_active) begin
                            work_ready <= 1'b1;
                            state <= STATE_DONE;
                        end else begin
                            state <= STATE_SEARCH;
                        end
                    end
                end
                STATE_FREQUENCY: begin
                    sequence_count <= sequence_count + 8'd1;
                    if (sequence_count == 8'd6) begin
                        current_fine <= frequency_delta[3:0];
                        current_freq <= freq_moved;
                        current_amplitude_i <= updated_i;
                        current_amplitude_q <= updated_q;
                    end
                    if (sequence_count == 8'd7) begin
                        slot_pointer <= slot_pointer + 4'd1;
                        state <= STATE_UPDATE;
                    end
                end
                STATE_CHECK: begin
                    check_count <= check_count + 4'd1;
                    slot_pointer <= slot_pointer + 4'd1;
                    if (check_count == SLOT_COUNT + 4'd2) begin
                        release_apply <= 1'b0;
                        state <= STATE_RELEASE;
                    end
                end
                STATE_RELEASE: begin
                    release_apply <= ~release_apply & (|work_marked);
                    if (!release_apply) begin
                        release_target <= release_slot;
                        release_move <= move_found;
                        slot_pointer <= move_source;
                    end
                    if (!release_apply && !(|work_marked)) begin
                        if (&work_active) begin
                            work_ready <= 1'b1;
                            state <= STATE_DONE;
                        end else begin
                            state <= STATE_SEARCH;
                        end
                    end
                end
                STATE_SEARCH: begin
                    if (search_done) begin
                        if (peak_accepted) begin
                            level_index <= 2'd0;
                            level <= 3'd0;
                            state <= STATE_FRACTION;
                        end else begin
                            work_ready <= 1'b1;
                            state <= STATE_DONE;
                        end
                    end
                end
                STATE_FRACTION: begin
                    if (!serial_busy) begin
                        level <= level + {2'd0, level_reached};
                        level_index <= level_index + 2'd1;
                        if (level_index == 2'd3) begin
                            state <= STATE_PLACE;
                        end
                    end
                end
                STATE_PLACE: begin
                    component_new <= 1'b1;
                    current_slot <= place_slot;
                    current_entry <= new_entry;
                    current_fraction <= new_fraction;
                    current_fine <= 4'd0;
                    current_freq <= new_freq;
                    current_phase <= 24'd0;
                    sequence_count <= 8'd0;
                    state <= STATE_COMPONENT;
                end
                default: begin
                    state <= state;
                end
            endcase
        end
    end

    // HELD PORT
    wire component_model_read = (state == STATE_COMPONENT) && (sequence_count == 8'd0);

    assign held_men = component_model_read | image_valid[3] | image_valid[6] | search_read;
    assign held_wen = image_valid[6];
    assign held_addr = image_valid[6] ? image_write_index : (image_valid[3] ? image_read_index : (search_read ? search_address : current_entry));
    assign held_wdata = image_wdata;

    // KERNEL TABLE
    // The packet port reaches the table only while no refit runs, so a refit sees the table as it
    // was at its start.
    wire       component_kernel_read = component_model_read | image_issue;
    wire [8:0] component_kernel_addr = component_model_read ? {current_fraction, 6'd32} : {current_fraction, image_offset};
    wire       packet_allowed = ~running & ~start_accepted;
    wire       kernel_men = running ? component_kernel_read : kernel_grant;
    wire       kernel_wen = running ? 1'b0 : kernel_write;
    wire [8:0] kernel_address = running ? component_kernel_addr : kernel_addr;

    assign kernel_grant = kernel_request & packet_allowed;

    rfc_sram_512x32 u_kernel (
        .clk          (clk),
        .bist_clk     (bist_clk),
        .rst_n        (rst_n),
        .men          (kernel_men),
        .wen          (kernel_wen),
        .addr         (kernel_address),
        .wdata        (kernel_wdata),
        .wmask        (kernel_wmask),
        .rdata        (kernel_pair),
        .bist_hold    (bist_hold),
        .bist_en      (bist_en),
        .bist_men     (bist_men),
        .bist_wen     (bist_wen),
        .bist_addr    (bist_addr),
        .bist_pattern (bist_pattern),
        .bist_compare (bist_compare),
        .bist_expect  (bist_expect),
        .bist_inject  (1'b0),
        .bist_clear   (bist_clear),
        .bist_fail    (bist_fail)
    );

    assign kernel_rdata = kernel_pair;

    // PARAMETER STORE
    wire commit = (state == STATE_DONE) & work_ready;
    wire store_busy;
    wire [3:0] active_count;

    rfc_param_store #(
        .LANES (LANES)
    ) u_params (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .busy                  (store_busy),
        .boundary              (boundary),
        .commit                (commit),
        .store_valid           (store_valid),
        .store_arm             (store_arm),
        .release_all           (release_all),
        .work_active           (work_active),
        .work_entry            (work_entry),
        .work_fine             (work_fine),
        .work_freq             (work_freq),
        .work_amplitude_i      (work_amplitude_i),
        .work_amplitude_q      (work_amplitude_q),
        .work_phase            (work_phase),
        .committed_active      (committed_active),
        .committed_entry       (committed_entry),
        .committed_fine        (committed_fine),
        .committed_freq        (committed_freq),
        .committed_amplitude_i (committed_amplitude_i),
        .committed_amplitude_q (committed_amplitude_q),
        .committed_phase       (committed_phase),
        .active_count          (active_count),
        .committed_params      (committed_params),
        .arm_params_a          (arm_params_a),
        .arm_params_b          (arm_params_b)
    );

    // REPORT
    // Flags of the refit for the symbol that ends at the boundary, sent after the commit. The floor
    // is the held floor of the last copy, which is zero after a reset and after memory BIST.
    reg report_pending;
    reg pending_overrun;
    reg pending_ran;
    reg pending_stale;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_pending <= 1'b0;
            pending_overrun <= 1'b0;
            pending_ran <= 1'b0;
            pending_stale <= 1'b0;
            report_valid <= 1'b0;
            overrun_pulse <= 1'b0;
            report_active_count <= 4'd0;
            report_overrun <= 1'b0;
            report_ran <= 1'b0;
            report_stale <= 1'b0;
            report_floor <= 32'd0;
        end else begin
            report_pending <= boundary;
            if (boundary) begin
                pending_overrun <= running;
                pending_ran <= ran;
                pending_stale <= stale;
            end
            report_valid <= report_pending;
            overrun_pulse <= report_pending & pending_overrun;
            if (report_pending) begin
                report_active_count <= active_count;
                report_overrun <= pending_overrun;
                report_ran <= pending_ran;
                report_stale <= pending_stale;
                report_floor <= held_floor;
            end
        end
    end

    assign busy = running | store_busy | report_pending | report_valid;
    assign report_due = report_pending;

    // RESIDUAL UPDATE CHECK
    // Every write-back of the image subtraction must follow the held read of the same entry
    // within six cycles, counting both.
    reg [5:1] read_history_valid;
    reg [7:0] read_history_address1;
    reg [7:0] read_history_address2;
    reg [7:0] read_history_address3;
    reg [7:0] read_history_address4;
    reg [7:0] read_history_address5;
    wire      model_read = held_men & ~held_wen & (state == STATE_COMPONENT);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_history_valid <= 5'd0;
        end else begin
            read_history_valid <= {read_history_valid[4:1], model_read};
        end
    end

    always @(posedge clk) begin
        read_history_address1 <= held_addr;
        read_history_address2 <= read_history_address1;
        read_history_address3 <= read_history_address2;
        read_history_address4 <= read_history_address3;
        read_history_address5 <= read_history_address4;
    end

    wire update_read_seen = (read_history_valid[1] && (read_history_address1 == held_addr))
        || (read_history_valid[2] && (read_history_address2 == held_addr))
        || (read_history_valid[3] && (read_history_address3 == held_addr))
        || (read_history_valid[4] && (read_history_address4 == held_addr))
        || (read_history_valid[5] && (read_history_address5 == held_addr));

    always @(posedge clk or negedge rst_n) begin
        if (rst_n && held_men && held_wen) begin
            assert (update_read_seen);
        end
    end

    // LOAD FLAG CHECK
    always @(posedge clk or negedge rst_n) begin
        if (rst_n) begin
            assert (load_working == (state == STATE_LOAD));
        end
    end

endmodule
