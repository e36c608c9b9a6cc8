// Weisshorn-RFC receive RFI canceller, top level.
module rfc #(
    parameter LANES = 3
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        afe_clk,
    input  wire        afe_rst_n,
    input  wire        afe_valid,
    input  wire [15:0] afe_data,
    output wire        fft_valid,
    output wire [15:0] fft_data,
    input  wire        fft_ready,
    input  wire        tone_valid,
    input  wire [31:0] tone_data,
    output wire        tone_ready,
    output wire        stat_valid,
    output wire [31:0] stat_data,
    input  wire        stat_ready,
    input  wire        mbist_start,
    output wire        mbist_done,
    output wire        mbist_fail,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam SLOTS = 2 * LANES;
    localparam PARAMS = 80 * SLOTS;

    // TEST
    // Scan chains are stitched after synthesis, so their outputs are tied low here. The gates' test
    // enable is scan_en alone, so that a capture cycle in test_mode clocks each group by its own enable.
    wire test_enable = scan_en;

    assign scan_out = 8'd0;

    // RESETS
    // The FIFO pointers on both sides follow the core reset alone. An AFE reset leaves them running,
    // and the core drops what it reads while it sees the AFE reset, so afe_rst_n resets no core
    // register. The AFE side learns of a core reset through the capture's reset indication.
    wire core_rst_sync_n;
    wire afe_rst_sync_n;

    rfc_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_sync_n)
    );

    rfc_reset_sync u_afe_reset (
        .clk       (afe_clk),
        .rst_n_in  (afe_rst_n),
        .test_mode (test_mode),
        .rst_n_out (afe_rst_sync_n)
    );

    // WIRES
    wire              sample_valid;
    wire [15:0]       sample_data;
    wire              sample_first;
    wire              afe_running;

    wire [15:0]       symbol_number;
    wire              boundary;
    wire              boundary_next;
    wire              store_valid;
    wire              store_arm;
    wire              drop_pulse;
    wire              refit_start;
    wire              refit_start_next;
    wire              symbol_started;

    wire              stream_valid;
    wire [15:0]       stream_data;
    wire              stream_first;
    wire              stream_last;
    wire              stream_arm;
    wire              stream_ready;
    wire              output_idle;
    wire              queue_push;
    wire              queue_push_next;
    wire [15:0]       queue_number;
    wire              queue_empty;

    wire              path_valid;
    wire [15:0]       path_data;
    wire              path_last;
    wire              path_ready;
    wire              fft_last;
    wire              fft_last_accept = fft_valid & fft_ready & fft_last;

    wire              word_valid;
    wire [31:0]       word_data;
    wire              word_accept;
    wire              tone_incoming;

    wire              tone_open;
    wire              tone_impulse;
    wire              tone_cut;
    wire              tone_payload_valid;
    wire [29:0]       tone_value;
    wire              tone_accept;
    wire              tone_busy;
    wire              tone_clearing;

    wire              reg_write;
    wire [7:0]        reg_address;
    wire [15:0]       reg_write_data;
    wire [15:0]       reg_read_data;
    wire [1:0]        error_increment;
    wire              kernel_loaded;
    wire              window_loaded;
    wire              register_event_next;
    wire              kernel_request_next;
    wire              window_request_next;

    wire              kernel_request;
    wire              kernel_write;
    wire [8:0]        kernel_addr;
    wire [31:0]       kernel_wdata;
    wire [31:0]       kernel_wmask;
    wire              kernel_grant;
    wire [31:0]       kernel_rdata;
    wire              window_request;
    wire              window_write;
    wire [7:0]        window_addr;
    wire [15:0]       window_wdata;
    wire              window_grant;
    wire [15:0]       window_rdata;

    wire              response_valid;
    wire [31:0]       response_data;
    wire              response_ready;
    wire              packet_busy;
    wire              packet_idle;
    wire              status_idle;
    wire              lost_report_pulse;
    wire              lost_report_next;

    wire              cancel;
    wire              report_enable;
    wire              bist_inject;
    wire              realign_pulse;
    wire              bist_request;
    wire              bist_request_next;
    wire              tables_valid;
    wire [11:0]       tone_base;
    wire [9:0]        frame_start;
    wire [8:0]        win_len;
    wire [4:0]        kernel_half;
    wire [7:0]        thresh;
    wire [15:0]       floor_min;
    wire [2:0]        clip_shift;
    wire [2:0]        smooth_shift;
    wire [2:0]        gain_shift;
    wire [1:0]        max_age;
    wire [15:0]       refit_phase;
    wire [3:0]        freq_shift;
    wire              tone_merging;

    wire              copy_request;
    wire              copy_done;
    wire              copy_active;
    wire              held_men;
    wire              held_wen;
    wire [7:0]        held_addr;
    wire [31:0]       held_wdata;
    wire [63:0]       held_rdata;
    wire [15:0]       merged_count;
    wire [31:0]       live_floor;
    wire [15:0]       live_symbol;
    wire [31:0]       held_floor;
    wire [15:0]       held_symbol;

    wire              refit_busy;
    wire              refit_multiply_busy;
    wire [PARAMS-1:0] arm_params_a;
    wire [PARAMS-1:0] arm_params_b;
    wire [PARAMS-1:0] committed_params;
    wire              report_due;
    wire              report_valid;
    wire [3:0]        report_active_count;
    wire              report_overrun;
    wire              report_ran;
    wire              report_stale;
    wire [31:0]       report_floor;
    wire              overrun_pulse;
    wire              output_busy;

    wire              bist_pending;
    wire              bist_active;
    wire              bist_wake;
    wire              bist_end_pulse;
    wire              bist_end_next;
    wire              bist_done;
    wire              bist_fail_result;
    wire              bist_hold;
    wire              bist_en;
    wire              bist_men;
    wire              bist_wen;
    wire [8:0]        bist_addr;
    wire              bist_pattern;
    wire              bist_compare;
    wire              bist_expect;
    wire              bist_clear;
    wire              buffer_bist_fail;
    wire              tone_bist_fail;
    wire              refit_bist_fail;
    wire              output_bist_fail;
    wire              bist_fail_any = buffer_bist_fail | tone_bist_fail | refit_bist_fail | output_bist_fail;

    // UNIT CLOCKS
    // Every unit clock runs while memory BIST is pending or running, because the wrapper read registers
    // and the BIST collars sit on them. A handshake or pulse between units counts only in a cycle whose
    // closing edge reaches both, so requests, valids, readies and pulses are qualified by the enables.
    // The refit engine reaches the held macro through the tone model, whose clock it therefore keeps.
    // Each wake holds the next cycle's pulses and requests and the cycle after each pulse, so that a
    // unit is never closed in the cycle after it has started work. The output clock runs while an arm
    // drains, since a sample can be offered in any cycle of it. A copy that the boundary cuts runs to
    // its end, and its done pulse must reach the refit engine.
    wire bist_clocks = bist_pending | bist_wake;
    wire tone_model_wake = tone_busy | packet_busy | word_valid | queue_push_next | copy_request | refit_busy
                         | bist_end_pulse | bist_clocks;
    wire refit_wake = refit_busy | refit_multiply_busy | refit_start_next | refit_start | boundary_next | boundary | kernel_request_next
                    | kernel_request | copy_active | bist_clocks;
    wire output_wake = output_busy | ~output_idle | stream_valid | path_valid | window_request_next | window_request
                     | bist_clocks;
    wire packet_wake = packet_busy | word_valid | tone_incoming | bist_clocks;
    wire tone_model_enable;
    wire refit_enable;
    wire output_enable;
    wire packet_enable;
    wire tone_model_clk;
    wire refit_clk;
    wire output_clk;
    wire packet_clk;

    rfc_symbol_timer u_symbol_timer (
        .clk               (core_clk),
        .rst_n             (core_rst_sync_n),
        .symbol_start      (boundary),
        .refit_phase       (refit_phase),
        .refit_hold        (bist_active),
        .refit_start       (refit_start),
        .refit_start_next  (refit_start_next),
        .symbol_started    (symbol_started),
        .tone_model_wake   (tone_model_wake),
        .refit_wake        (refit_wake),
        .output_wake       (output_wake),
        .packet_wake       (packet_wake),
        .tone_model_enable (tone_model_enable),
        .refit_enable      (refit_enable),
        .output_enable     (output_enable),
        .packet_enable     (packet_enable)
    );

    rfc_clock_gate u_tone_model_gate (
        .clk         (core_clk),
        .enable      (tone_model_enable),
        .test_enable (test_enable),
        .gated_clk   (tone_model_clk)
    );

    rfc_clock_gate u_refit_gate (
        .clk         (core_clk),
        .enable      (refit_enable),
        .test_enable (test_enable),
        .gated_clk   (refit_clk)
    );

    rfc_clock_gate u_output_gate (
        .clk         (core_clk),
        .enable      (output_enable),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    rfc_clock_gate u_packet_gate (
        .clk         (core_clk),
        .enable      (packet_enable),
        .test_enable (test_enable),
        .gated_clk   (packet_clk)
    );

    // ROOT CHECKS
    // No unit holds work, or is offered a pulse, a word or a request, while its root gate is closed
    wire tone_model_work = tone_busy | tone_open | tone_cut | tone_payload_valid | queue_push | copy_request | held_men
                         | bist_end_pulse;
    wire refit_work = refit_busy | refit_multiply_busy | refit_start | boundary | kernel_request | copy_done | bist_end_pulse;
    wire output_work = output_busy | stream_valid | path_valid | window_request;
    wire packet_work = packet_busy | word_valid;

    always @(posedge core_clk or negedge core_rst_sync_n) begin
        if (core_rst_sync_n) begin
            assert (tone_model_enable | ~tone_model_work);
            assert (refit_enable | ~refit_work);
            assert (output_enable | ~output_work);
            assert (packet_enable | ~packet_work);
        end
    end

    // AFE CAPTURE
    wire              sample_incoming;

    rfc_afe_capture u_afe_capture (
        .afe_clk         (afe_clk),
        .afe_rst_n       (afe_rst_sync_n),
        .afe_valid       (afe_valid),
        .afe_data        (afe_data),
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_sync_n),
        .realign_request (realign_pulse),
        .sample_valid    (sample_valid),
        .sample_incoming (sample_incoming),
        .sample_data     (sample_data),
        .sample_first    (sample_first),
        .afe_running     (afe_running)
    );

    // SAMPLE BUFFER
    // A sample that reaches the core in the cycle in which BIST starts is dropped with the run,
    // because the report of a boundary that it made would wait through the whole run.
    rfc_sample_buffer u_sample_buffer (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .test_enable      (test_enable),
        .sample_valid     (sample_valid),
        .sample_incoming  (sample_incoming),
        .sample_data      (sample_data),
        .sample_first     (sample_first),
        .afe_running      (afe_running),
        .input_hold       (tone_clearing | bist_end_pulse | bist_wake),
        .bist_active      (bist_active),
        .bist_wake        (bist_clocks),
        .output_hold      (bist_pending),
        .symbol_number    (symbol_number),
        .boundary         (boundary),
        .boundary_next    (boundary_next),
        .store_valid      (store_valid),
        .store_arm        (store_arm),
        .drop_pulse       (drop_pulse),
        .out_valid        (stream_valid),
        .out_data         (stream_data),
        .out_first        (stream_first),
        .out_last         (stream_last),
        .out_arm          (stream_arm),
        .out_ready        (stream_ready & output_enable),
        .port_last_accept (fft_last_accept),
        .output_idle      (output_idle),
        .queue_push       (queue_push),
        .queue_push_next  (queue_push_next),
        .queue_number     (queue_number),
        .bist_hold        (bist_hold),
        .bist_en          (bist_en),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_addr        (bist_addr),
        .bist_pattern     (bist_pattern),
        .bist_compare     (bist_compare),
        .bist_expect      (bist_expect),
        .bist_clear       (bist_clear),
        .bist_fail        (buffer_bist_fail)
    );

    // OUTPUT PATH
    // The lane roots sit on core_clk and follow the output root through its wake term and enable.
    rfc_output_path #(
        .LANES (LANES)
    ) u_output_path (
        .clk            (output_clk),
        .core_clk       (core_clk),
        .rst_n          (core_rst_sync_n),
        .test_enable    (test_enable),
        .unit_wake      (output_wake),
        .unit_enable    (output_enable),
        .busy           (output_busy),
        .in_valid       (stream_valid & output_enable),
        .in_data        (stream_data),
        .in_first       (stream_first),
        .in_last        (stream_last),
        .in_arm         (stream_arm),
        .in_ready       (stream_ready),
        .arm_params_a   (arm_params_a),
        .arm_params_b   (arm_params_b),
        .cancel_enable  (cancel),
        .tables_valid   (tables_valid),
        .frame_start    (frame_start),
        .win_len        (win_len),
        .out_valid      (path_valid),
        .out_data       (path_data),
        .out_last       (path_last),
        .out_ready      (path_ready & output_enable),
        .window_request (window_request & output_enable & packet_enable),
        .window_write   (window_write),
        .window_addr    (window_addr),
        .window_wdata   (window_wdata),
        .window_grant   (window_grant),
        .window_rdata   (window_rdata),
        .bist_hold      (bist_hold),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_wen       (bist_wen),
        .bist_addr      (bist_addr),
        .bist_pattern   (bist_pattern),
        .bist_compare   (bist_compare),
        .bist_expect    (bist_expect),
        .bist_inject    (bist_inject),
        .bist_clear     (bist_clear),
        .bist_fail      (output_bist_fail)
    );

    // FFT PORT
    rfc_out_buffer #(
        .WIDTH (17)
    ) u_fft_buffer (
        .clk       (core_clk),
        .rst_n     (core_rst_sync_n),
        .in_valid  (path_valid & output_enable),
        .in_data   ({path_last, path_data}),
        .in_ready  (path_ready),
        .out_valid (fft_valid),
        .out_data  ({fft_last, fft_data}),
        .out_ready (fft_ready)
    );

    // TONE FEEDBACK
    // The ports and the parser are held from the cycle in which the BIST start condition holds, so
    // that no word is taken, parsed or offered at the edge at which a run starts.
    rfc_tone_input u_tone_input (
        .clk         (core_clk),
        .rst_n       (core_rst_sync_n),
        .hold        (tone_clearing | bist_wake | bist_end_pulse),
        .tone_valid  (tone_valid),
        .tone_data   (tone_data),
        .tone_ready  (tone_ready),
        .word_valid  (word_valid),
        .word_data   (word_data),
        .word_accept (word_accept & packet_enable),
        .incoming    (tone_incoming)
    );

    rfc_packet_port u_packet_port (
        .clk                (packet_clk),
        .rst_n              (core_rst_sync_n),
        .hold               (tone_clearing | bist_wake | bist_end_pulse),
        .word_valid         (word_valid),
        .word_data          (word_data),
        .word_accept        (word_accept),
        .tone_open          (tone_open),
        .tone_impulse       (tone_impulse),
        .tone_cut           (tone_cut),
        .tone_payload_valid (tone_payload_valid),
        .tone_value         (tone_value),
        .tone_accept        (tone_accept & tone_model_enable),
        .queue_empty        (queue_empty),
        .reg_write          (reg_write),
        .reg_address        (reg_address),
        .reg_write_data     (reg_write_data),
        .reg_read_data      (reg_read_data),
        .error_increment    (error_increment),
        .kernel_loaded      (kernel_loaded),
        .window_loaded      (window_loaded),
        .register_event_next (register_event_next),
        .kernel_request_next (kernel_request_next),
        .window_request_next (window_request_next),
        .kernel_request     (kernel_request),
        .kernel_write       (kernel_write),
        .kernel_addr        (kernel_addr),
        .kernel_wdata       (kernel_wdata),
        .kernel_wmask       (kernel_wmask),
        .kernel_grant       (kernel_grant),
        .kernel_rdata       (kernel_rdata),
        .window_request     (window_request),
        .window_write       (window_write),
        .window_addr        (window_addr),
        .window_wdata       (window_wdata),
        .window_grant       (window_grant),
        .window_rdata       (window_rdata),
        .response_valid     (response_valid),
        .response_data      (response_data),
        .response_ready     (response_ready),
        .busy               (packet_busy),
        .idle               (packet_idle)
    );

    // An overrun is counted two cycles after its boundary, in the cycle after the timer reads 0
    wire register_wake = register_event_next | boundary_next | symbol_started | lost_report_next | bist_end_next;

    rfc_registers #(
        .LANES (LANES)
    ) u_registers (
        .clk                 (core_clk),
        .rst_n               (core_rst_sync_n),
        .test_enable         (test_enable),
        .wake                (register_wake),
        .write               (reg_write & packet_enable),
        .address             (reg_address),
        .write_data          (reg_write_data),
        .read_data           (reg_read_data),
        .error_increment     (error_increment & {2{packet_enable}}),
        .drop_pulse          (drop_pulse),
        .overrun_pulse       (overrun_pulse & refit_enable),
        .lost_report_pulse   (lost_report_pulse),
        .kernel_loaded_pulse (kernel_loaded & packet_enable),
        .window_loaded_pulse (window_loaded & packet_enable),
        .tables_clear        (bist_end_pulse),
        .bist_busy           (bist_pending | bist_active),
        .bist_done           (bist_done),
        .bist_fail           (bist_fail_result),
        .live_floor          (live_floor),
        .merged_count        (merged_count),
        .symbol_number       (symbol_number),
        .committed_params    (committed_params),
        .cancel              (cancel),
        .report_enable       (report_enable),
        .bist_inject         (bist_inject),
        .realign_pulse       (realign_pulse),
        .bist_request        (bist_request),
        .bist_request_next   (bist_request_next),
        .tables_valid        (tables_valid),
        .tone_base           (tone_base),
        .frame_start         (frame_start),
        .win_len             (win_len),
        .kernel_half         (kernel_half),
        .thresh              (thresh),
        .floor_min           (floor_min),
        .clip_shift          (clip_shift),
        .smooth_shift        (smooth_shift),
        .gain_shift          (gain_shift),
        .max_age             (max_age),
        .refit_phase         (refit_phase),
        .freq_shift          (freq_shift)
    );

    // STATUS PORT
    rfc_status_port u_status_port (
        .clk                 (core_clk),
        .rst_n               (core_rst_sync_n),
        .hold                (bist_wake),
        .response_valid      (response_valid & packet_enable),
        .response_data       (response_data),
        .response_ready      (response_ready),
        .report_enable       (report_enable),
        .boundary            (boundary),
        .symbol_number       (symbol_number),
        .report_due          (report_due & refit_enable),
        .report_valid        (report_valid & refit_enable),
        .report_active_count (report_active_count),
        .report_overrun      (report_overrun),
        .report_ran          (report_ran),
        .report_stale        (report_stale),
        .report_floor        (report_floor),
        .tables_valid        (tables_valid),
        .lost_report_pulse   (lost_report_pulse),
        .lost_report_next    (lost_report_next),
        .stat_valid          (stat_valid),
        .stat_data           (stat_data),
        .stat_ready          (stat_ready),
        .idle                (status_idle)
    );

    // TONE MODEL
    rfc_tone_model u_tone_model (
        .clk           (tone_model_clk),
        .bist_clk      (tone_model_clk),
        .rst_n         (core_rst_sync_n),
        .busy          (tone_busy),
        .tone_open     (tone_open),
        .tone_impulse  (tone_impulse),
        .tone_valid    (tone_payload_valid & tone_model_enable & packet_enable),
        .tone_value    (tone_value),
        .tone_accept   (tone_accept),
        .tone_cut      (tone_cut),
        .queue_push    (queue_push),
        .queue_number  (queue_number),
        .queue_empty   (queue_empty),
        .smooth_shift  (smooth_shift),
        .clip_shift    (clip_shift),
        .floor_min     (floor_min),
        .clear_start   (bist_end_pulse),
        .clearing      (tone_clearing),
        .copy_request  (copy_request),
        .copy_done     (copy_done),
        .copying       (copy_active),
        .merging       (tone_merging),
        .held_men      (held_men),
        .held_wen      (held_wen),
        .held_addr     (held_addr),
        .held_wdata    (held_wdata),
        .held_rdata    (held_rdata),
        .merged_count  (merged_count),
        .live_floor    (live_floor),
        .live_symbol   (live_symbol),
        .held_floor    (held_floor),
        .held_symbol   (held_symbol),
        .bist_hold     (bist_hold),
        .bist_en       (bist_en),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_addr     (bist_addr),
        .bist_pattern  (bist_pattern),
        .bist_compare  (bist_compare),
        .bist_expect   (bist_expect),
        .bist_clear    (bist_clear),
        .bist_fail     (tone_bist_fail)
    );

    // REFIT ENGINE
    rfc_refit_engine #(
        .LANES (LANES)
    ) u_refit_engine (
        .clk                 (refit_clk),
        .bist_clk            (refit_clk),
        .rst_n               (core_rst_sync_n),
        .busy                (refit_busy),
        .multiply_busy       (refit_multiply_busy),
        .refit_start         (refit_start),
        .boundary            (boundary),
        .symbol_number       (symbol_number),
        .store_valid         (store_valid),
        .store_arm           (store_arm),
        .release_all         (bist_end_pulse),
        .tone_base           (tone_base),
        .frame_start         (frame_start),
        .kernel_half         (kernel_half),
        .thresh              (thresh),
        .gain_shift          (gain_shift),
        .max_age             (max_age),
        .freq_shift          (freq_shift),
        .tables_valid        (tables_valid),
        .merged_count        (merged_count),
        .merging             (tone_merging),
        .copy_request        (copy_request),
        .copy_done           (copy_done),
        .held_men            (held_men),
        .held_wen            (held_wen),
        .held_addr           (held_addr),
        .held_wdata          (held_wdata),
        .held_rdata          (held_rdata),
        .held_floor          (held_floor),
        .held_symbol         (held_symbol),
        .kernel_request      (kernel_request & refit_enable & packet_enable),
        .kernel_write        (kernel_write),
        .kernel_addr         (kernel_addr),
        .kernel_wdata        (kernel_wdata),
        .kernel_wmask        (kernel_wmask),
        .kernel_grant        (kernel_grant),
        .kernel_rdata        (kernel_rdata),
        .arm_params_a        (arm_params_a),
        .arm_params_b        (arm_params_b),
        .committed_params    (committed_params),
        .report_due          (report_due),
        .report_valid        (report_valid),
        .report_active_count (report_active_count),
        .report_overrun      (report_overrun),
        .report_ran          (report_ran),
        .report_stale        (report_stale),
        .report_floor        (report_floor),
        .overrun_pulse       (overrun_pulse),
        .bist_hold           (bist_hold),
        .bist_en             (bist_en),
        .bist_men            (bist_men),
        .bist_wen            (bist_wen),
        .bist_addr           (bist_addr),
        .bist_pattern        (bist_pattern),
        .bist_compare        (bist_compare),
        .bist_expect         (bist_expect),
        .bist_clear          (bist_clear),
        .bist_fail           (refit_bist_fail)
    );

    // MEMORY BIST
    rfc_mbist u_mbist (
        .clk              (core_clk),
        .rst_n            (core_rst_sync_n),
        .test_enable      (test_enable),
        .mbist_start      (mbist_start),
        .register_request (bist_request),
        .register_request_next (bist_request_next),
        .output_idle      (output_idle),
        .status_idle      (status_idle),
        .packet_idle      (packet_idle),
        .pending          (bist_pending),
        .active           (bist_active),
        .wake             (bist_wake),
        .end_pulse        (bist_end_pulse),
        .end_pulse_next   (bist_end_next),
        .done             (bist_done),
        .fail             (bist_fail_result),
        .bist_hold        (bist_hold),
        .bist_en          (bist_en),
        .bist_men         (bist_men),
        .bist_wen         (bist_wen),
        .bist_addr        (bist_addr),
        .bist_pattern     (bist_pattern),
        .bist_compare     (bist_compare),
        .bist_expect      (bist_expect),
        .bist_clear       (bist_clear),
        .bist_fail        (bist_fail_any)
    );

    assign mbist_done = bist_done;
    assign mbist_fail = bist_fail_result;

endmodule
