// Tone model: merges tone feedback into the live macro and copies it to the held macro for the refit.
module rfc_tone_model (
    input  wire        clk,
    input  wire        bist_clk,
    input  wire        rst_n,
    output wire        busy,

    // TONES PACKETS
    input  wire        tone_open,
    input  wire        tone_impulse,
    input  wire        tone_valid,
    input  wire [29:0] tone_value,
    output wire        tone_accept,
    input  wire        tone_cut,

    // SYMBOL-NUMBER QUEUE
    input  wire        queue_push,
    input  wire [15:0] queue_number,
    output wire        queue_empty,

    // CONFIGURATION
    input  wire [2:0]  smooth_shift,
    input  wire [2:0]  clip_shift,
    input  wire [15:0] floor_min,

    // CLEAR
    input  wire        clear_start,
    output wire        clearing,

    // REFIT SIDE
    output wire        merging,
    input  wire        copy_request,
    output reg         copy_done,
    output wire        copying,
    input  wire        held_men,
    input  wire        held_wen,
    input  wire [7:0]  held_addr,
    input  wire [31:0] held_wdata,
    output wire [63:0] held_rdata,

    // STATUS
    output reg  [15:0] merged_count,
    output reg  [31:0] live_floor,
    output reg  [15:0] live_symbol,
    output reg  [31:0] held_floor,
    output reg  [15:0] held_symbol,

    // BIST
    input  wire        bist_hold,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire [8:0]  bist_addr,
    input  wire        bist_pattern,
    input  wire        bist_compare,
    input  wire        bist_expect,
    input  wire        bist_clear,
    output wire        bist_fail
);

    // CLEAR SEQUENCE
    // The clear starts by itself when reset is released, so both macros hold zeros before the first merge.
    reg       clear_active;
    reg [7:0] clear_address;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_active <= 1'b1;
            clear_address <= 8'd0;
        end else if (clear_start) begin
            clear_active <= 1'b1;
            clear_address <= 8'd0;
        end else if (clear_active) begin
            clear_address <= clear_address + 8'd1;
            if (clear_address == 8'd255) begin
                clear_active <= 1'b0;
            end
        end
    end

    assign clearing = clear_active;

    // SYMBOL-NUMBER QUEUE
    reg [15:0] queue_entry0;  // oldest
    reg [15:0] queue_entry1;
    reg [15:0] queue_entry2;
    reg [15:0] queue_entry3;
    reg [2:0]  queue_count;

    wire queue_pop = tone_open & (queue_count != 3'd0);
    wire queue_shift = queue_pop | (queue_push & (queue_count == 3'd4));
    wire [2:0] queue_count_after_pop = queue_count - {2'd0, queue_pop};
    wire [2:0] queue_write_index = queue_shift ? queue_count - 3'd1 : queue_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 3'd0;
        end else if (clear_start) begin
            queue_count <= 3'd0;
        end else if (queue_push & (queue_count_after_pop != 3'd4)) begin
            queue_count <= queue_count_after_pop + 3'd1;
        end else begin
            queue_count <= queue_count_after_pop;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_entry0 <= 16'd0;
            queue_entry1 <= 16'd0;
            queue_entry2 <= 16'd0;
            queue_entry3 <= 16'd0;
        end else begin
            if (queue_shift) begin
                queue_entry0 <= queue_entry1;
                queue_entry1 <= queue_entry2;
                queue_entry2 <= queue_entry3;
            end
            if (queue_push & (queue_write_index == 3'd0)) begin
                queue_entry0 <= queue_number;
            end
            if (queue_push & (queue_write_index == 3'd1)) begin
                queue_entry1 <= queue_number;
            end
            if (queue_push & (queue_write_index == 3'd2)) begin
                queue_entry2 <= queue_number;
            end
            if (queue_push & (queue_write_index == 3'd3)) begin
                queue_entry3 <= queue_number;
            end
        end
    end

    assign queue_empty = (queue_count == 3'd0);

    // PACKET STATE
    reg        packet_open;
    reg        packet_impulse;
    reg [15:0] packet_number;
    reg [8:0]  word_count;
    reg        phase;  // merge reads in phase 0, writes in phase 1
    reg        copy_active;

    wire pipe_busy;
    wire merge_open = packet_open & ~packet_impulse;
    wire first_word = (word_count == 9'd0);
    wire merge_ready = merge_open & ~phase & ~copy_active & ~clear_active & ~(first_word & pipe_busy);
    wire impulse_ready = packet_open & packet_impulse & ~clear_active;
    wire merge_fire = tone_valid & merge_ready;
    wire word_fire = tone_valid & tone_accept;
    wire last_word = (word_count == 9'd255);

    assign tone_accept = merge_ready | impulse_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_open <= 1'b0;
            packet_impulse <= 1'b0;
            packet_number <= 16'd0;
            word_count <= 9'd0;
        end else if (clear_start) begin
            packet_open <= 1'b0;
            word_count <= 9'd0;
        end else if (tone_open) begin
            packet_open <= 1'b1;
            packet_impulse <= tone_impulse;
            packet_number <= queue_entry0;
            word_count <= 9'd0;
        end else if (tone_cut) begin
            packet_open <= 1'b0;
        end else if (word_fire) begin
            word_count <= word_count + 9'd1;
            if (last_word) begin
                packet_open <= 1'b0;
            end
        end
    end

    // MERGE SETTINGS
    // Sampled with the first word, when the previous packet has left the pipeline.
    wire [38:0] floor_shifted = {7'd0, live_floor} << clip_shift;
    wire [31:0] floor_shifted_saturated = (floor_shifted[38:32] != 7'd0) ? 32'hFFFFFFFF : floor_shifted[31:0];
    wire [31:0] clip_value = (floor_shifted_saturated > {16'd0, floor_min}) ? floor_shifted_saturated : {16'd0, floor_min};

    reg [2:0]  merge_shift;
    reg [31:0] merge_clip;
    reg [15:0] merge_number;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_shift <= 3'd0;
            merge_clip <= 32'd0;
            merge_number <= 16'd0;
        end else if (merge_fire & first_word) begin
            merge_shift <= smooth_shift;
            merge_clip <= clip_value;
            merge_number <= packet_number;
        end
    end

    // MERGE PIPELINE
    // Every stage holds a word for two cycles, so a word is read in phase 0 and written back in
    // phase 1, seven cycles later, and reads and writes never meet on the single-port macro.
    reg               stage_a_valid;
    reg               stage_a_last;
    reg        [7:0]  stage_a_entry;
    reg signed [15:0] stage_a_i;
    reg signed [15:0] stage_a_q;
    reg               stage_b_valid;
    reg               stage_b_last;
    reg        [7:0]  stage_b_entry;
    reg        [15:0] stage_b_i;
    reg        [15:0] stage_b_q;
    reg        [31:0] stage_b_power;
    reg               stage_c_valid;
    reg               stage_c_last;
    reg        [7:0]  stage_c_entry;
    reg        [15:0] stage_c_i;
    reg        [15:0] stage_c_q;
    reg        [31:0] stage_c_power;
    reg signed [32:0] stage_c_difference;
    reg               stage_d_valid;
    reg               stage_d_last;
    reg        [7:0]  stage_d_entry;
    reg        [15:0] stage_d_i;
    reg        [15:0] stage_d_q;
    reg        [31:0] stage_d_power;
    reg        [31:0] clipped_hold;
    reg               add_pending;
    reg               add_last;
    reg               finish_pending;

    wire [63:0] live_rdata;
    wire signed [15:0] word_i = {tone_value[29], tone_value[29:15]};
    wire signed [15:0] word_q = {tone_value[14], tone_value[14:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_a_valid <= 1'b0;
            stage_b_valid <= 1'b0;
            stage_c_valid <= 1'b0;
            stage_d_valid <= 1'b0;
        end else if (clear_start) begin
            stage_a_valid <= 1'b0;
            stage_b_valid <= 1'b0;
            stage_c_valid <= 1'b0;
            stage_d_valid <= 1'b0;
        end else if (~phase) begin
            stage_a_valid <= merge_fire;
            stage_b_valid <= stage_a_valid;
            stage_c_valid <= stage_b_valid;
            stage_d_valid <= stage_c_valid;
        end
    end

    // SQUARES
    // One multiplier squares I in phase 1 and Q in phase 0. Tone values have 15 bits, so the
    // square is taken modulo 2^29, which holds every square exactly. The product is kept in
    // carry-save form for a cycle, since a split product with its adder missed the core clock
    // at the slow corner after placement (-0.096 ns, first layout's placement).
    wire signed [14:0] square_operand = phase ? stage_a_i[14:0] : stage_a_q[14:0];
    wire        [28:0] square_sum_next;
    wire        [28:0] square_carry_next;
    reg         [28:0] square_sum;
    reg         [28:0] square_carry;
    reg         [28:0] square_i;
    reg         [28:0] square_q;
    wire        [28:0] square_full = square_sum + square_carry;

    rfc_carry_save_multiply #(
        .A_WIDTH (15),
        .B_WIDTH (15),
        .WIDTH   (29)
    ) u_square (
        .a     (square_operand),
        .b     (square_operand),
        .sum   (square_sum_next),
        .carry (square_carry_next)
    );

    always @(posedge clk) begin
        if (merge_open | pipe_busy) begin
            square_sum <= square_sum_next;
            square_carry <= square_carry_next;
            if (phase) begin
                square_q <= square_full;
            end else begin
                square_i <= square_full;
            end
        end
    end

    // SMOOTHED POWER
    wire signed [32:0] stage_c_step = stage_c_difference >>> merge_shift;
    wire        [32:0] smoothed_sum = {1'b0, stage_c_power} + stage_c_step;
    wire        [31:0] smoothed_power = smoothed_sum[31:0];
    wire        [29:0] word_power = {1'b0, square_i} + {1'b0, square_q};

    // Each stage loads only behind a valid word, so the live macro's write data stays still between merges
    always @(posedge clk) begin
        if (~phase & merge_fire) begin
            stage_a_last <= last_word;
            stage_a_entry <= word_count[7:0];
            stage_a_i <= word_i;
            stage_a_q <= word_q;
        end
        if (~phase & stage_a_valid) begin
            stage_b_last <= stage_a_last;
            stage_b_entry <= stage_a_entry;
            stage_b_i <= stage_a_i;
            stage_b_q <= stage_a_q;
            stage_b_power <= live_rdata[31:0];
        end
        if (~phase & stage_b_valid) begin
            stage_c_last <= stage_b_last;
            stage_c_entry <= stage_b_entry;
            stage_c_i <= stage_b_i;
            stage_c_q <= stage_b_q;
            stage_c_power <= stage_b_power;
            stage_c_difference <= {3'd0, word_power} - {1'b0, stage_b_power};
        end
        if (~phase & stage_c_valid) begin
            stage_d_last <= stage_c_last;
            stage_d_entry <= stage_c_entry;
            stage_d_i <= stage_c_i;
            stage_d_q <= stage_c_q;
            stage_d_power <= smoothed_power;
        end
    end

    wire merge_read = merge_fire;
    wire merge_write = phase & stage_d_valid;

    // NOISE FLOOR
    // The clipped power is registered in the write cycle and added in the next one, because
    // the compare, the selection and the 40-bit sum together missed the slow corner by over
    // 1 ns. The live floor then loads a cycle after the last add.
    reg  [39:0] clipped_sum;
    wire [31:0] clipped_power = (stage_d_power < merge_clip) ? stage_d_power : merge_clip;

    always @(posedge clk) begin
        if (merge_write) begin
            clipped_hold <= clipped_power;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_pending <= 1'b0;
            add_last <= 1'b0;
        end else if (clear_start) begin
            add_pending <= 1'b0;
            add_last <= 1'b0;
        end else begin
            add_pending <= merge_write;
            add_last <= merge_write & stage_d_last;
        end
    end

    always @(posedge clk) begin
        if (merge_fire & first_word) begin
            clipped_sum <= 40'd0;
        end else if (add_pending) begin
            clipped_sum <= clipped_sum + {8'd0, clipped_hold};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finish_pending <= 1'b0;
        end else if (clear_start) begin
            finish_pending <= 1'b0;
        end else begin
            finish_pending <= add_last;
        end
    end

    assign pipe_busy = stage_a_valid | stage_b_valid | stage_c_valid | stage_d_valid | add_pending
                       | finish_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            live_floor <= 32'd0;
            live_symbol <= 16'd0;
            merged_count <= 16'd0;
        end else if (clear_start) begin
            live_floor <= 32'd0;
            live_symbol <= 16'd0;
        end else if (finish_pending) begin
            live_floor <= clipped_sum[39:8];
            live_symbol <= merge_number;
            merged_count <= merged_count + 16'd1;
        end
    end

    // LIVE TO HELD COPY
    // The copy starts only while no merge is in progress, and merges wait while it runs.
    reg       copy_served;
    reg [8:0] copy_address;
    reg       copy_read_delay1;
    reg       copy_read_delay2;
    reg [7:0] copy_address_delay1;
    reg [7:0] copy_address_delay2;

    wire merge_in_progress = merge_open | pipe_busy;

    assign merging = merge_in_progress;
    wire copy_start = copy_request & ~copy_served & ~copy_active & ~merge_in_progress & ~clear_active & ~clear_start;
    wire copy_read = copy_active & ~copy_address[8];
    wire copy_write = copy_read_delay2;
    wire copy_finish = copy_active & copy_address[8] & ~copy_read_delay1 & ~copy_read_delay2;

    assign copying = copy_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_active <= 1'b0;
            copy_served <= 1'b0;
            copy_done <= 1'b0;
            copy_address <= 9'd0;
            copy_read_delay1 <= 1'b0;
            copy_read_delay2 <= 1'b0;
        end else if (clear_start) begin
            copy_active <= 1'b0;
            copy_served <= 1'b0;
            copy_done <= 1'b0;
            copy_read_delay1 <= 1'b0;
            copy_read_delay2 <= 1'b0;
        end else begin
            copy_done <= copy_finish;
            copy_read_delay1 <= copy_read;
            copy_read_delay2 <= copy_read_delay1;
            if (copy_start) begin
                copy_active <= 1'b1;
                copy_address <= 9'd0;
            end else if (copy_finish) begin
                copy_active <= 1'b0;
            end else if (copy_read) begin
                copy_address <= copy_address + 9'd1;
            end
            if (copy_finish) begin
                copy_served <= 1'b1;
            end else if (~copy_request) begin
                copy_served <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        copy_address_delay1 <= copy_address[7:0];
        copy_address_delay2 <= copy_address_delay1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_floor <= 32'd0;
            held_symbol <= 16'd0;
        end else if (clear_start) begin
            held_floor <= 32'd0;
            held_symbol <= 16'd0;
        end else if (copy_start) begin
            held_floor <= live_floor;
            held_symbol <= live_symbol;
        end
    end

    // LIVE MACRO
    wire        live_men = clear_active | copy_read | merge_read | merge_write;
    wire        live_wen = clear_active | merge_write;
    wire [7:0]  live_addr = clear_active ? clear_address : (copy_active ? copy_address[7:0] : (merge_write ? stage_d_entry : word_count[7:0]));
    wire [63:0] live_wdata = clear_active ? 64'd0 : {stage_d_i, stage_d_q, stage_d_power};
    wire        live_bist_fail;

    rfc_sram_256x64 u_live (
        .clk          (clk),
        .bist_clk     (bist_clk),
        .rst_n        (rst_n),
        .men          (live_men),
        .wen          (live_wen),
        .addr         (live_addr),
        .wdata        (live_wdata),
        .wmask        ({64{1'b1}}),
        .rdata        (live_rdata),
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
        .bist_fail    (live_bist_fail)
    );

    // HELD MACRO
    // The refit owns the port except while the model clears or copies.
    wire        own_access = clear_active | copy_active;
    wire        held_macro_men = own_access ? (clear_active | copy_write) : held_men;
    wire        held_macro_wen = own_access ? (clear_active | copy_write) : held_wen;
    wire [7:0]  held_macro_addr = clear_active ? clear_address : (copy_active ? copy_address_delay2 : held_addr);
    wire [63:0] held_macro_wdata = clear_active ? 64'd0 : (copy_active ? live_rdata : {held_wdata, 32'd0});
    wire [63:0] held_macro_wmask = own_access ? {64{1'b1}} : {{32{1'b1}}, 32'd0};
    wire        held_bist_fail;

    rfc_sram_256x64 u_held (
        .clk          (clk),
        .bist_clk     (bist_clk),
        .rst_n        (rst_n),
        .men          (held_macro_men),
        .wen          (held_macro_wen),
        .addr         (held_macro_addr),
        .wdata        (held_macro_wdata),
        .wmask        (held_macro_wmask),
        .rdata        (held_rdata),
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
        .bist_fail    (held_bist_fail)
    );

    assign bist_fail = live_bist_fail | held_bist_fail;

    assign busy = clear_active | copy_active | packet_open | pipe_busy | copy_done;

    // ACCESS CHECKS
    // A merge and the copy never meet on the live macro, merge reads and writes alternate, no
    // pending add meets the first word's clear of the floor's sum, and the live floor never loads
    // while an add is still pending.
    // The checks wait for reset, since the datapath registers have none.
    always @(posedge clk or negedge rst_n) begin
        if (rst_n) begin
            assert (!(copy_active && (merge_read || merge_write)));
            assert (!(merge_read && merge_write));
            assert (!(stage_c_valid && smoothed_sum[32]));
            assert (!(add_pending && merge_fire && first_word));
            assert (!(finish_pending && add_pending));
        end
    end

endmodule
