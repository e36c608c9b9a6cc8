`timescale 1ns/1ps

module rfc_xcheck_top;

    localparam real CORE_HALF_NS = 4.1665;
    localparam real AFE_HALF_NS = 14.153;
    localparam [31:0] ID_READ = 32'ha000_0000;
    localparam [31:0] ID_RESPONSE = 32'h2000_5243;
    localparam integer RESET_CYCLES = 12;
    localparam integer OUTPUT_SAMPLES = 64;
    localparam integer PHASE_LIMIT_CYCLES = 75000;   // two and a half symbol periods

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
    integer        responses = 0;
    integer        phase_cycles = 0;

    always @(negedge core_clk) begin
        if (checking) begin
            if (^{fft_valid, tone_ready, stat_valid, mbist_done, mbist_fail, scan_out} === 1'bx) begin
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
        if (core_rst_n && stat_valid === 1'b1 && stat_ready && stat_data === ID_RESPONSE)
            responses <= responses + 1;
    end

    // REGISTER READ
    task read_id;
        begin
            @(posedge core_clk);
            while (tone_ready !== 1'b1)
                @(posedge core_clk);
            tone_valid <= 1'b1;
            tone_data <= ID_READ;
            @(posedge core_clk);
            while (tone_ready !== 1'b1)
                @(posedge core_clk);
            tone_valid <= 1'b0;
            tone_data <= 32'h0000_0000;
        end
    endtask

    // PHASES
    // Each reset is released, then the phase lasts until the ID register has been read back and
    // output samples have been taken, so that data outputs are checked while they are valid.
    task settle;
        begin
            output_samples = 0;
            responses = 0;
            phase_cycles = 0;
            read_id;
            while ((output_samples < OUTPUT_SAMPLES || responses < 1) && phase_cycles < PHASE_LIMIT_CYCLES)
                @(posedge core_clk);
            if (output_samples < OUTPUT_SAMPLES || responses < 1) begin
                unknowns = unknowns + 1;
                $display("XCHECK no traffic after %0s: %0d output samples, %0d read responses in %0d cycles",
                         phase, output_samples, responses, phase_cycles);
            end else
                $display("XCHECK %0s: first output after %0d cycles, no unknown output", phase, phase_cycles);
        end
    endtask

    task pulse_reset(input core, input afe);
        begin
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
