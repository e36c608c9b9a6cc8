`timescale 1ns/1ps

module rfc_xcheck_top;

    localparam real CORE_HALF_NS = 4.1665;
    localparam real AFE_HALF_NS = 14.153;
    localparam [31:0] STATUS_READ = 32'ha000_0002;
    localparam [15:0] STATUS_RESPONSE = 16'h2002;
    localparam integer RESET_CYCLES = 12;
    localparam integer OUTPUT_SAMPLES = 64;
    localparam integer PHASE_LIMIT_CYCLES = 75000;   // two and a half symbol periods

    // In a scanned netlist scan_out shows the last flop of each chain, which can be a data flop
    // without reset, so the netlist run sets this to 0 and leaves scan_out out of the check.
    parameter CHECK_SCAN_OUT = 1;

    // PORTS
    reg         core_clk = 1'b0;
    reg         afe_clk = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         afe_rst_n = 1'b0;
    reg         afe_valid = 1'b0;
    reg  [15:0] afe_data = 16'h0000;
    wire        fft_valid;
    wire [15:0] fft_data;
    reg         fft_ready = 1'b1;
    reg         tone_valid = 1'b0;
    reg  [31:0] tone_data = 32'h0000_0000;
    wire        tone_ready;
    wire        stat_valid;
    wire [31:0] stat_data;
    reg         stat_ready = 1'b1;
    reg         mbist_start = 1'b0;
    wire        mbist_done;
    wire        mbist_fail;
    reg         scan_en = 1'b0;
    reg         test_mode = 1'b0;
    reg  [7:0]  scan_in = 8'h00;
    wire [7:0]  scan_out;

    rfc dut (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .afe_clk     (afe_clk),
        .afe_rst_n   (afe_rst_n),
        .afe_valid   (afe_valid),
        .afe_data    (afe_data),
        .fft_valid   (fft_valid),
        .fft_data    (fft_data),
        .fft_ready   (fft_ready),
        .tone_valid  (tone_valid),
        .tone_data   (tone_data),
        .tone_ready  (tone_ready),
        .stat_valid  (stat_valid),
        .stat_data   (stat_data),
        .stat_ready  (stat_ready),
        .mbist_start (mbist_start),
        .mbist_done  (mbist_done),
        .mbist_fail  (mbist_fail),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // CLOCKS
    always #(CORE_HALF_NS) core_clk = ~core_clk;

    initial begin
        #(7.3);
        forever #(AFE_HALF_NS) afe_clk = ~afe_clk;
    end

    // SAMPLE STREAM
    integer seed = 1;

    always @(posedge afe_clk) begin
        afe_valid <= 1'b1;
        afe_data <= $random(seed);
    end

    // CHECKS
    // Outputs are sampled on the falling edge, half a cycle after the flops that drive them.
    reg [8*12-1:0] phase = "power-on";
    reg            checking = 1'b0;
    integer        unknowns = 0;
    integer        output_samples = 0;
    reg            status_seen = 1'b0;
    reg  [15:0]    status_word = 16'h0000;
    integer        phase_cycles = 0;
    integer        phase_unknowns = 0;
    wire [7:0]     scan_out_checked = CHECK_SCAN_OUT ? scan_out : 8'h00;

    always @(negedge core_clk) begin
        if (checking) begin
            if (^{fft_valid, tone_ready, stat_valid, mbist_done, mbist_fail, scan_out_checked} === 1'bx) begin
                unknowns = unknowns + 1;
                if (unknowns <= 10)
                    $display("XCHECK unknown control output after %0s at %0t: fft_valid %b tone_ready %b stat_valid %b mbist_done %b mbist_fail %b scan_out %b",
                             phase, $time, fft_valid, tone_ready, stat_valid, mbist_done, mbist_fail, scan_out);
            end
            if (fft_valid === 1'b1 && ^fft_data === 1'bx) begin
                unknowns = unknowns + 1;
                if (unknowns <= 10)
                    $display("XCHECK unknown fft_data %h with fft_valid after %0s at %0t", fft_data, phase, $time);
            end
            if (stat_valid === 1'b1 && ^stat_data === 1'bx) begin
                unknowns = unknowns + 1;
                if (unknowns <= 10)
                    $display("XCHECK unknown stat_data %h with stat_valid after %0s at %0t", stat_data, phase, $time);
            end
        end
    end

    always @(posedge core_clk) begin
        phase_cycles <= phase_cycles + 1;
        if (core_rst_n && fft_valid === 1'b1 && fft_ready)
            output_samples <= output_samples + 1;
        if (core_rst_n && stat_valid === 1'b1 && stat_ready && stat_data[31:16] === STATUS_RESPONSE) begin
            status_seen <= 1'b1;
            status_word <= stat_data[15:0];
        end
    end

    // START-UP BLOCK
    // The full-load case's start-up block writes the registers and loads the kernel and window
    // tables, so that after each reset the window is applied and the output leaves pass-through.
    reg [31:0]    startup_words [0:4095];
    integer       startup_length = 0;
    integer       case_file;
    integer       scanned;
    integer       block_index;
    reg           block_open = 1'b0;
    reg           block_done = 1'b0;
    reg [8*64:1]  token;
    reg [8*256:1] rest_of_line;
    reg [31:0]    word;

    initial begin
        case_file = $fopen("tests/cases/full/tone.txt", "r");
        if (case_file == 0) begin
            $display("XCHECK FAIL cannot open tests/cases/full/tone.txt");
            $finish;
        end
        while (!block_done && $fscanf(case_file, "%s", token) == 1) begin
            if (token == "#")
                scanned = $fgets(rest_of_line, case_file);
            else if (token == "@") begin
                scanned = $fscanf(case_file, "%d", block_index);
                if (block_open || block_index != 0)
                    block_done = 1'b1;
                block_open = 1'b1;
            end else if (block_open && $sscanf(token, "%h", word) == 1 && startup_length < 4096) begin
                startup_words[startup_length] = word;
                startup_length = startup_length + 1;
            end else begin
                $display("XCHECK FAIL unexpected text %0s in tests/cases/full/tone.txt", token);
                $finish;
            end
        end
        $fclose(case_file);
        if (startup_length == 0) begin
            $display("XCHECK FAIL no start-up block in tests/cases/full/tone.txt");
            $finish;
        end
    end

    // TONE WORDS
    task send_word(input [31:0] value);
        begin
            tone_valid <= 1'b1;
            tone_data <= value;
            @(posedge core_clk);
            while (tone_ready !== 1'b1)
                @(posedge core_clk);
            tone_valid <= 1'b0;
            tone_data <= 32'h0000_0000;
        end
    endtask

    task load_startup;
        integer i;
        begin
            @(posedge core_clk);
            while (tone_ready !== 1'b1)
                @(posedge core_clk);
            for (i = 0; i < startup_length; i = i + 1)
                send_word(startup_words[i]);
        end
    endtask

    // REGISTER READ
    task read_status;
        begin
            @(posedge core_clk);
            send_word(STATUS_READ);
        end
    endtask

    // PHASES
    // Each reset is released and the start-up block sent, then the phase lasts until STATUS has
    // been read back with tables_valid set and output samples have been taken, so that data
    // outputs are checked while they are valid.
    task settle;
        begin
            output_samples = 0;
            status_seen = 1'b0;
            phase_cycles = 0;
            load_startup;
            read_status;
            while ((output_samples < OUTPUT_SAMPLES || !status_seen) && phase_cycles < PHASE_LIMIT_CYCLES)
                @(posedge core_clk);
            if (output_samples < OUTPUT_SAMPLES || !status_seen || status_word[0] !== 1'b1) begin
                unknowns = unknowns + 1;
                $display("XCHECK no traffic after %0s: %0d output samples, STATUS %0s %h, in %0d cycles",
                         phase, output_samples, status_seen ? "read" : "not read", status_word, phase_cycles);
            end else
                $display("XCHECK %0s: tables loaded and %0d samples out within %0d cycles, %0d unknown outputs",
                         phase, OUTPUT_SAMPLES, phase_cycles, unknowns - phase_unknowns);
        end
    endtask

    task pulse_reset(input core, input afe);
        begin
            phase_unknowns = unknowns;
            @(posedge core_clk);
            #(1.1);
            if (core)
                core_rst_n = 1'b0;
            if (afe)
                afe_rst_n = 1'b0;
            repeat (RESET_CYCLES) @(posedge afe_clk);
            #(2.9);
            core_rst_n = 1'b1;
            afe_rst_n = 1'b1;
        end
    endtask

    initial begin
        repeat (2) @(posedge core_clk);
        checking = 1'b1;
        repeat (RESET_CYCLES) @(posedge afe_clk);
        core_rst_n = 1'b1;
        afe_rst_n = 1'b1;
        settle;

        phase = "core_rst_n";
        pulse_reset(1'b1, 1'b0);
        settle;

        phase = "afe_rst_n";
        pulse_reset(1'b0, 1'b1);
        settle;

        phase = "both resets";
        pulse_reset(1'b1, 1'b1);
        settle;

        if (unknowns == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL %0d unknown or missing outputs", unknowns);
        $finish;
    end

endmodule
