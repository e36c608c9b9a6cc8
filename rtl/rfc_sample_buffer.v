// Two-arm sample buffer: symbol capture, arm states, drops and the output read sequence.
module rfc_sample_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    // SAMPLES FROM THE AFE CROSSING
    input  wire        sample_valid,
    input  wire        sample_incoming,
    input  wire [15:0] sample_data,
    input  wire        sample_first,
    input  wire        afe_running,
    // CONTROL
    input  wire        input_hold,
    input  wire        bist_active,
    input  wire        bist_wake,
    input  wire        output_hold,
    // SYMBOL EVENTS
    output reg  [15:0] symbol_number,
    output reg         boundary,
    output wire        boundary_next,
    output reg         store_valid,
    output reg         store_arm,
    output reg         drop_pulse,
    // OUTPUT STREAM
    output reg         out_valid,
    output reg  [15:0] out_data,
    output reg         out_first,
    output reg         out_last,
    output reg         out_arm,
    input  wire        out_ready,
    input  wire        port_last_accept,
    output wire        output_idle,
    output reg         queue_push,
    output wire        queue_push_next,
    output reg  [15:0] queue_number,
    // MEMORY BIST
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

    localparam [1:0] FREE = 2'd0;
    localparam [1:0] FILLING = 2'd1;
    localparam [1:0] FULL = 2'd2;
    localparam [1:0] DRAINING = 2'd3;

    localparam [13:0] LAST_SAMPLE = 14'd8831;
    localparam [11:0] LAST_WORD = 12'd2207;

    // STATE
    reg  [1:0]  arm_state_a;
    reg  [1:0]  arm_state_b;
    reg  [15:0] started_number;
    reg  [15:0] arm_number_a;
    reg  [15:0] arm_number_b;
    reg         older_full_arm;
    reg         symbol_open;
    reg         symbol_complete;
    reg         symbol_dropping;
    reg         fill_arm;
    reg  [13:0] sample_index;
    reg         draining;
    reg         drain_arm;
    reg         reading;
    reg  [11:0] read_word;
    reg         read_pipe1;
    reg         read_pipe2;
    reg         read_pipe3;
    reg         word_valid;
    reg  [1:0]  serial_index;
    reg  [15:0] held_sample;
    reg         first_pending;
    reg         final_word;
    reg         write_enable;
    reg         read_enable;
    wire        write_clk;
    wire        read_clk;

    // CAPTURE DECISIONS
    // Every flagged sample is a boundary. It ends the open symbol, whose arm becomes full if it holds
    // all 8,832 samples and is freed otherwise, and starts the next symbol. Samples are taken only
    // while the AFE-reset indication is clear, so that no symbol starts in the cycle in which that
    // indication frees the filling arm.
    wire sample_taken = sample_valid & afe_running & ~input_hold & ~bist_active;
    wire start_symbol = sample_taken & sample_first;
    wire append_sample = sample_taken & ~sample_first & symbol_open & ~symbol_complete;
    wire complete_symbol = append_sample & (sample_index == LAST_SAMPLE);
    wire filling = symbol_open & ~symbol_dropping;
    wire end_full = start_symbol & filling & symbol_complete;

    // The loss of the AFE is taken in a cycle in which both root clocks run, which is at most one
    // cycle after the indication falls, because it opens both roots for the next cycle.
    wire lost_condition = ~afe_running & filling & ~bist_active;
    wire lost_afe = lost_condition & write_enable & read_enable;
    wire release_fill = (start_symbol & filling & ~symbol_complete) | lost_afe;
    wire drain_done = draining & port_last_accept;
    wire free_a_after = (arm_state_a == FREE) | (release_fill & ~fill_arm) | (drain_done & ~drain_arm);
    wire free_b_after = (arm_state_b == FREE) | (release_fill & fill_arm) | (drain_done & drain_arm);
    wire take_a = start_symbol & free_a_after;
    wire take_b = start_symbol & ~free_a_after & free_b_after;
    wire drop_symbol = start_symbol & ~free_a_after & ~free_b_after;
    wire write_word = append_sample & ~symbol_dropping & (sample_index[1:0] == 2'd3);
    wire [11:0] write_index = sample_index[13:2];

    assign boundary_next = start_symbol;

    // OUTPUT START AND END
    wire full_a = (arm_state_a == FULL);
    wire full_b = (arm_state_b == FULL);
    wire start_output = ~draining & ~output_hold & ~bist_active & (full_a | full_b);
    wire start_arm = (full_a & full_b) ? older_full_arm : full_b;

    assign queue_push_next = start_output;
    assign output_idle = ~draining;

    // READ SEQUENCE
    // The read of the next word is requested when sample 2 of the current word is loaded. Sample 3 is
    // kept aside then, because the arm read register is overwritten four cycles later.
    wire        load_stage = ~out_valid | out_ready;
    wire        sample_ready = (serial_index == 2'd3) | word_valid;
    wire        load_sample = reading & load_stage & sample_ready;
    wire        last_of_word = (serial_index == 2'd3);
    wire        more_words = (read_word != LAST_WORD);
    wire        read_next = load_sample & (serial_index == 2'd2) & more_words;
    wire        last_sample = last_of_word & final_word;
    wire        read_now = start_output | read_next;
    wire [11:0] read_index = start_output ? 12'd0 : (read_word + 12'd1);
    wire        read_arm = start_output ? start_arm : drain_arm;
    wire [63:0] rdata_arm_a [0:4];
    wire [63:0] rdata_arm_b [0:4];
    reg  [63:0] arm_read_a;
    reg  [63:0] arm_read_b;
    wire [63:0] current_word = drain_arm ? arm_read_b : arm_read_a;
    wire [15:0] current_sample = last_of_word ? held_sample : current_word[serial_index*16 +: 16];

    // ARM STATES
    // The next states are written as logic, in the order of precedence of the events, since a hold
    // in each would give each flop an enable of its own.
    wire release_a = release_fill & ~fill_arm;
    wire release_b = release_fill & fill_arm;
    wire end_full_a = end_full & ~fill_arm;
    wire end_full_b = end_full & fill_arm;
    wire start_a = start_output & ~start_arm;
    wire start_b = start_output & start_arm;
    wire done_a = drain_done & ~drain_arm;
    wire done_b = drain_done & drain_arm;
    wire to_full_a = ~release_a & end_full_a;
    wire to_full_b = ~release_b & end_full_b;
    wire to_drain_a = ~release_a & ~end_full_a & start_a;
    wire to_drain_b = ~release_b & ~end_full_b & start_b;
    wire keep_a = ~release_a & ~end_full_a & ~start_a & ~done_a;
    wire keep_b = ~release_b & ~end_full_b & ~start_b & ~done_b;
    wire [1:0] event_next_a = ({2{to_full_a}} & FULL) | ({2{to_drain_a}} & DRAINING) | ({2{keep_a}} & arm_state_a);
    wire [1:0] event_next_b = ({2{to_full_b}} & FULL) | ({2{to_drain_b}} & DRAINING) | ({2{keep_b}} & arm_state_b);
    wire [1:0] arm_next_a = ({2{take_a}} & FILLING) | ({2{~take_a & ~bist_active}} & event_next_a);
    wire [1:0] arm_next_b = ({2{take_b}} & FILLING) | ({2{~take_b & ~bist_active}} & event_next_b);
    wire older_set = end_full & ~full_a & ~full_b;

    // The arm states load only at the events that move them, as one gated group
    wire arm_update = bist_active | start_symbol | release_fill | end_full | start_output | drain_done;

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_state_a <= FREE;
            arm_state_b <= FREE;
            older_full_arm <= 1'b0;
        end else if (arm_update) begin
            arm_state_a <= arm_next_a;
            arm_state_b <= arm_next_b;
            older_full_arm <= (older_set & fill_arm) | (~older_set & older_full_arm);
        end
    end

    always @(posedge write_clk) begin
        if (take_a) begin
            arm_number_a <= started_number + 16'd1;
        end
        if (take_b) begin
            arm_number_b <= started_number + 16'd1;
        end
    end

    // SYMBOL CAPTURE
    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_index <= 14'd0;
            started_number <= 16'd0;
            symbol_number <= 16'd0;
        end else begin
            if (boundary) begin
                symbol_number <= started_number;
            end
            if (start_symbol) begin
                started_number <= started_number + 16'd1;
            end

            // The upper ten bits of the index load only when the lower four wrap
            if (!bist_active) begin
                if (start_symbol) begin
                    sample_index <= 14'd1;
                end else begin
                    if (append_sample) begin
                        sample_index[3:0] <= sample_index[3:0] + 4'd1;
                    end
                    if (append_sample & (sample_index[3:0] == 4'hF)) begin
                        sample_index[13:4] <= sample_index[13:4] + 10'd1;
                    end
                end
            end
        end
    end

    // CAPTURE FLAGS
    // The flags load only at a symbol's first or last sample, a BIST run, a lost AFE or a pulse to end,
    // as one gated group. Their next values are written as logic, since a hold in each would give each
    // flop an enable of its own.
    wire capture_update = start_symbol | complete_symbol | bist_active | lost_afe | boundary | drop_pulse;
    wire open_start = ~bist_active & start_symbol;
    wire open_keep = ~bist_active & ~start_symbol;

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_open <= 1'b0;
            symbol_complete <= 1'b0;
            symbol_dropping <= 1'b0;
            fill_arm <= 1'b0;
            boundary <= 1'b0;
            store_valid <= 1'b0;
            store_arm <= 1'b0;
            drop_pulse <= 1'b0;
        end else if (capture_update) begin
            boundary <= boundary_next;
            drop_pulse <= drop_symbol;
            store_valid <= (boundary_next & end_full) | (~boundary_next & store_valid);
            store_arm <= (boundary_next & fill_arm) | (~boundary_next & store_arm);
            symbol_open <= ~bist_active & (start_symbol | symbol_open);
            symbol_complete <= (bist_active & symbol_complete) | (open_keep & (symbol_complete | complete_symbol));
            symbol_dropping <= (bist_active & symbol_dropping) | (open_start & drop_symbol)
                             | (open_keep & (symbol_dropping | lost_afe));
            fill_arm <= (open_start & take_b) | (~open_start & fill_arm);
        end
    end

    // OUTPUT SEQUENCE
    // The upper eight bits of the word count load only when the lower four wrap
    wire read_carry = start_output | (read_word[3:0] == 4'hF);

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= 12'd0;
        end else if (read_now) begin
            read_word[3:0] <= read_index[3:0];
            if (read_carry) begin
                read_word[11:4] <= read_index[11:4];
            end
        end
    end

    // The sequence flags load only in a cycle in which one of them can change, as one gated group. Their
    // next values are written as logic, since a hold in each would give each flop an enable of its own.
    wire sequence_pipe = read_pipe1 | read_pipe2 | read_pipe3 | queue_push;
    wire sequence_stop = drain_done | (bist_active & (draining | reading | out_valid));
    wire sequence_update = start_output | load_sample | (out_valid & out_ready) | sequence_pipe | sequence_stop;
    wire sequence_start = ~bist_active & start_output;
    wire sequence_step = ~bist_active & ~start_output & load_sample;
    wire sequence_keep = ~sequence_start & ~sequence_step;
    wire out_load = ~bist_active & load_stage;

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            draining <= 1'b0;
            drain_arm <= 1'b0;
            reading <= 1'b0;
            read_pipe1 <= 1'b0;
            read_pipe2 <= 1'b0;
            read_pipe3 <= 1'b0;
            word_valid <= 1'b0;
            serial_index <= 2'd0;
            first_pending <= 1'b0;
            final_word <= 1'b0;
            queue_push <= 1'b0;
            out_valid <= 1'b0;
        end else if (sequence_update) begin
            queue_push <= start_output;
            read_pipe1 <= read_now;
            read_pipe2 <= read_pipe1;
            read_pipe3 <= read_pipe2;
            word_valid <= ~read_now & (read_pipe3 | word_valid);
            draining <= sequence_start | (~bist_active & ~start_output & draining & ~drain_done);
            drain_arm <= (sequence_start & start_arm) | (~sequence_start & drain_arm);
            reading <= sequence_start | (~bist_active & ~start_output & reading & ~(load_sample & last_sample));
            serial_index <= ({2{sequence_step}} & (serial_index + 2'd1)) | ({2{sequence_keep}} & serial_index);
            first_pending <= sequence_start | (sequence_keep & first_pending);
            final_word <= (sequence_step & (serial_index == 2'd2) & ~more_words) | (~sequence_start & final_word);
            out_valid <= (out_load & load_sample) | (~bist_active & ~load_stage & out_valid);
        end
    end

    always @(posedge read_clk) begin
        if (load_sample & (serial_index == 2'd2)) begin
            held_sample <= current_word[63:48];
        end
    end

    // The stream register is reset so that the output path sees known values from reset
    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= 16'd0;
            out_first <= 1'b0;
            out_last <= 1'b0;
            out_arm <= 1'b0;
        end else if (out_load & load_sample) begin
            out_data <= current_sample;
            out_first <= first_pending;
            out_last <= last_sample;
            out_arm <= drain_arm;
        end
    end

    always @(posedge read_clk) begin
        if (start_output) begin
            queue_number <= start_arm ? arm_number_b : arm_number_a;
        end
    end

    // MACRO CONTROL
    // Enables, write flags and addresses come straight from flops decoded a cycle ahead.
    reg [4:0]  macro_men_a;
    reg [4:0]  macro_men_b;
    reg        macro_wen_a;
    reg        macro_wen_b;
    reg [8:0]  macro_addr_a;
    reg [8:0]  macro_addr_b;
    reg [63:0] macro_wdata_a;
    reg [63:0] macro_wdata_b;

    wire write_a = write_word & ~fill_arm;
    wire write_b = write_word & fill_arm;
    wire read_a = read_now & ~read_arm;
    wire read_b = read_now & read_arm;
    wire [4:0] write_select = 5'd1 << write_index[11:9];
    wire [4:0] read_select = 5'd1 << read_index[11:9];

    // An arm is never written and read in the same cycle
    always @(posedge clk or negedge rst_n) begin
        if (rst_n) begin
            assert (!(write_a & read_a));
            assert (!(write_b & read_b));
        end
    end

    // The strobes load only around an access; a write flag is never set without its enable.
    wire macro_update = write_word | read_now | (macro_men_a != 5'd0) | (macro_men_b != 5'd0);

    always @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_men_a <= 5'd0;
            macro_men_b <= 5'd0;
            macro_wen_a <= 1'b0;
            macro_wen_b <= 1'b0;
        end else if (macro_update) begin
            macro_men_a <= ({5{write_a}} & write_select) | ({5{read_a}} & read_select);
            macro_men_b <= ({5{write_b}} & write_select) | ({5{read_b}} & read_select);
            macro_wen_a <= write_a;
            macro_wen_b <= write_b;
        end
    end

    always @(posedge read_clk) begin
        if (write_a | read_a) begin
            macro_addr_a <= write_a ? write_index[8:0] : read_index[8:0];
        end
        if (write_b | read_b) begin
            macro_addr_b <= write_b ? write_index[8:0] : read_index[8:0];
        end
    end

    // WORD PACKING
    // Each arm has a packing register of its own beside its stack, so that only a register's
    // output runs to the arm's macros. Each sample goes straight into its quarter of the filling
    // arm's register. A symbol's first sample loads both registers, since its arm is decided in
    // the same cycle; the other arm is then neither filling nor written until its next symbol.
    // Samples reach the core at least two cycles apart, so the next word's first sample lands only
    // after the macro has taken the word. A dropped symbol loads neither register.
    wire pack_sample = append_sample & ~symbol_dropping;
    wire pack_first = pack_sample & (sample_index[1:0] == 2'd0);
    wire pack_second = pack_sample & (sample_index[1:0] == 2'd1);
    wire pack_third = pack_sample & (sample_index[1:0] == 2'd2);
    wire [3:0] pack_load_a = {write_a, pack_third & ~fill_arm, pack_second & ~fill_arm, start_symbol | (pack_first & ~fill_arm)};
    wire [3:0] pack_load_b = {write_b, pack_third & fill_arm, pack_second & fill_arm, start_symbol | (pack_first & fill_arm)};

    always @(posedge write_clk) begin
        if (pack_load_a[0]) begin
            macro_wdata_a[15:0] <= sample_data;
        end
        if (pack_load_a[1]) begin
            macro_wdata_a[31:16] <= sample_data;
        end
        if (pack_load_a[2]) begin
            macro_wdata_a[47:32] <= sample_data;
        end
        if (pack_load_a[3]) begin
            macro_wdata_a[63:48] <= sample_data;
        end
    end

    always @(posedge write_clk) begin
        if (pack_load_b[0]) begin
            macro_wdata_b[15:0] <= sample_data;
        end
        if (pack_load_b[1]) begin
            macro_wdata_b[31:16] <= sample_data;
        end
        if (pack_load_b[2]) begin
            macro_wdata_b[47:32] <= sample_data;
        end
        if (pack_load_b[3]) begin
            macro_wdata_b[63:48] <= sample_data;
        end
    end

    // A packing register loads only while its own arm fills, apart from a symbol's first sample
    always @(posedge clk or negedge rst_n) begin
        if (rst_n) begin
            assert (!((pack_load_a != 4'd0) & ~start_symbol & ~(filling & ~fill_arm)));
            assert (!((pack_load_b != 4'd0) & ~start_symbol & ~(filling & fill_arm)));
        end
    end

    // ARM CLOCKS
    // An arm is clocked in the cycle of each access and in the cycle after a read, when its wrapper
    // captures the data and clears its read flag, and all through memory BIST.
    reg  arm_enable_a;
    reg  arm_enable_b;
    wire arm_clk_a;
    wire arm_clk_b;
    wire read_capture_a = (macro_men_a != 5'd0) & ~macro_wen_a;
    wire read_capture_b = (macro_men_b != 5'd0) & ~macro_wen_b;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arm_enable_a <= 1'b0;
            arm_enable_b <= 1'b0;
        end else begin
            arm_enable_a <= write_a | read_a | read_capture_a | bist_wake;
            arm_enable_b <= write_b | read_b | read_capture_b | bist_wake;
        end
    end

    rfc_clock_gate u_arm_gate_a (
        .clk         (clk),
        .enable      (arm_enable_a),
        .test_enable (test_enable),
        .gated_clk   (arm_clk_a)
    );

    rfc_clock_gate u_arm_gate_b (
        .clk         (clk),
        .enable      (arm_enable_b),
        .test_enable (test_enable),
        .gated_clk   (arm_clk_b)
    );

    // MACROS
    // Each arm takes its write data from its own packing register, whose outputs keep still while
    // the other arm is filled.
    wire [4:0]  fail_a;
    wire [4:0]  fail_b;
    wire [4:0]  rdata_load_a;
    wire [4:0]  rdata_load_b;

    genvar m;
    generate
        for (m = 0; m < 5; m = m + 1) begin : g_macro
            rfc_sram_512x64 u_arm_a (
                .clk          (arm_clk_a),
                .bist_clk     (arm_clk_a),
                .rst_n        (rst_n),
                .men          (macro_men_a[m]),
                .wen          (macro_wen_a),
                .addr         (macro_addr_a),
                .wdata        (macro_wdata_a),
                .wmask        ({64{1'b1}}),
                .rdata        (rdata_arm_a[m]),
                .rdata_load   (rdata_load_a[m]),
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
                .bist_fail    (fail_a[m])
            );

            rfc_sram_512x64 u_arm_b (
                .clk          (arm_clk_b),
                .bist_clk     (arm_clk_b),
                .rst_n        (rst_n),
                .men          (macro_men_b[m]),
                .wen          (macro_wen_b),
                .addr         (macro_addr_b),
                .wdata        (macro_wdata_b),
                .wmask        ({64{1'b1}}),
                .rdata        (rdata_arm_b[m]),
                .rdata_load   (rdata_load_b[m]),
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
                .bist_fail    (fail_b[m])
            );
        end
    endgenerate

    assign bist_fail = |{fail_a, fail_b};

    // ARM READ REGISTERS
    // Each arm selects the wrapper register that loaded in the previous cycle into its own register
    // beside its stack, so that one 64-bit word at a time travels from an arm to the output register.
    reg  [4:0]  loaded_a;
    reg  [4:0]  loaded_b;
    wire        arm_load_a = read_pipe3 & ~drain_arm;
    wire        arm_load_b = read_pipe3 & drain_arm;
    wire [63:0] selected_a = ({64{loaded_a[0]}} & rdata_arm_a[0]) | ({64{loaded_a[1]}} & rdata_arm_a[1])
                           | ({64{loaded_a[2]}} & rdata_arm_a[2]) | ({64{loaded_a[3]}} & rdata_arm_a[3])
                           | ({64{loaded_a[4]}} & rdata_arm_a[4]);
    wire [63:0] selected_b = ({64{loaded_b[0]}} & rdata_arm_b[0]) | ({64{loaded_b[1]}} & rdata_arm_b[1])
                           | ({64{loaded_b[2]}} & rdata_arm_b[2]) | ({64{loaded_b[3]}} & rdata_arm_b[3])
                           | ({64{loaded_b[4]}} & rdata_arm_b[4]);

    always @(posedge arm_clk_a or negedge rst_n) begin
        if (!rst_n) begin
            loaded_a <= 5'd0;
        end else begin
            loaded_a <= rdata_load_a;
        end
    end

    always @(posedge arm_clk_b or negedge rst_n) begin
        if (!rst_n) begin
            loaded_b <= 5'd0;
        end else begin
            loaded_b <= rdata_load_b;
        end
    end

    always @(posedge read_clk) begin
        if (arm_load_a) begin
            arm_read_a <= selected_a;
        end
    end

    always @(posedge read_clk) begin
        if (arm_load_b) begin
            arm_read_b <= selected_b;
        end
    end

    // Exactly one wrapper of the draining arm loaded in the cycle before its arm register loads
    always @(posedge clk or negedge rst_n) begin
        if (rst_n) begin
            assert (!arm_load_a || ((loaded_a != 5'd0) && ((loaded_a & (loaded_a - 5'd1)) == 5'd0)));
            assert (!arm_load_b || ((loaded_b != 5'd0) && ((loaded_b & (loaded_b - 5'd1)) == 5'd0)));
        end
    end

    // ROOT CLOCKS
    // Each root enable is decoded a cycle ahead as the OR of every load below its root, the clearing
    // cycle after each pulse included. The read root also covers the loads that follow the output's
    // ready and the FFT's acceptance, since it runs all through a drain, and the arm states and
    // macro strobes, which move at samples too.
    wire write_wake = sample_incoming | start_symbol | lost_condition | bist_wake;
    wire read_wake = sample_incoming | write_word | start_symbol | lost_condition | draining | full_a | full_b
                   | out_valid | read_pipe1 | read_pipe2 | bist_wake;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            read_enable <= 1'b0;
        end else begin
            write_enable <= write_wake;
            read_enable <= read_wake;
        end
    end

    rfc_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    rfc_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (test_enable),
        .gated_clk   (read_clk)
    );

    // No register below a root or an arm gate loads while that gate is closed
    wire index_load = ~bist_active & (start_symbol | append_sample);
    wire write_loads = capture_update | index_load | start_symbol | boundary | take_a | take_b
                     | (pack_load_a != 4'd0) | (pack_load_b != 4'd0);
    wire read_loads = arm_update | read_now | sequence_update | load_sample | start_output | arm_load_a | arm_load_b
                    | macro_update | write_a | read_a | write_b | read_b;
    wire bist_loads = bist_men | bist_clear | bist_compare;
    wire arm_loads_a = (macro_men_a != 5'd0) | (rdata_load_a != 5'd0) | bist_loads;
    wire arm_loads_b = (macro_men_b != 5'd0) | (rdata_load_b != 5'd0) | bist_loads;

    always @(posedge clk or negedge rst_n) begin
        if (rst_n) begin
            assert (write_enable || !write_loads);
            assert (read_enable || !read_loads);
            assert (arm_enable_a || !arm_loads_a);
            assert (arm_enable_b || !arm_loads_b);
        end
    end

endmodule
