`timescale 1ns/1ps

module rfc_scan_top;

    localparam integer CHAINS = 8;
    localparam real HALF_PERIOD_NS = 20.0;     // 25 MHz shift
    localparam real AFE_OFFSET_NS = 7.0;
    localparam integer RESET_CYCLES = 4;
    localparam integer MARGIN = 16;
    localparam integer DEPTH = 65536;

    // PORTS
    reg                core_clk = 1'b0;
    reg                afe_clk = 1'b0;
    reg                core_rst_n = 1'b0;
    reg                afe_rst_n = 1'b0;
    wire               fft_valid;
    wire [15:0]        fft_data;
    wire               tone_ready;
    wire               stat_valid;
    wire [31:0]        stat_data;
    wire               mbist_done;
    wire               mbist_fail;
    reg                scan_en = 1'b1;
    reg                test_mode = 1'b1;
    reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0]  scan_out;

    rfc dut (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .afe_clk     (afe_clk),
        .afe_rst_n   (afe_rst_n),
        .afe_valid   (1'b0),
        .afe_data    (16'h0000),
        .fft_valid   (fft_valid),
        .fft_data    (fft_data),
        .fft_ready   (1'b0),
        .tone_valid  (1'b0),
        .tone_data   (32'h0000_0000),
        .tone_ready  (tone_ready),
        .stat_valid  (stat_valid),
        .stat_data   (stat_data),
        .stat_ready  (1'b0),
        .mbist_start (1'b0),
        .mbist_done  (mbist_done),
        .mbist_fail  (mbist_fail),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // CHAIN TABLE
    // Three words per chain from the netlist trace: length, inversion and clock (1 for afe_clk).
    reg [31:0]    chain_table [0:3*CHAINS-1];
    reg [8*512:1] table_file;
    integer       length [0:CHAINS-1];
    reg           inverted [0:CHAINS-1];
    reg           on_afe [0:CHAINS-1];
    integer       longest = 0;
    integer       zero_cycles;
    integer       random_cycles;
    integer       total_cycles;

    initial begin : chains
        integer i;
        for (i = 0; i < 3 * CHAINS; i = i + 1)
            chain_table[i] = 32'hxxxx_xxxx;
        if (!$value$plusargs("chains=%s", table_file)) begin
            $display("SCAN FAIL no +chains=FILE");
            $finish;
        end
        $readmemh(table_file, chain_table);
        for (i = 0; i < CHAINS; i = i + 1) begin
            if (^{chain_table[3 * i], chain_table[3 * i + 1], chain_table[3 * i + 2]} === 1'bx) begin
                $display("SCAN FAIL chain %0d missing from %0s", i, table_file);
                $finish;
            end
            length[i] = chain_table[3 * i];
            inverted[i] = chain_table[3 * i + 1][0];
            on_afe[i] = chain_table[3 * i + 2][0];
            if (length[i] < 1) begin
                $display("SCAN FAIL chain %0d has length %0d", i, length[i]);
                $finish;
            end
            if (length[i] > longest)
                longest = length[i];
        end

        // All zeros, then the random pattern, then all ones, each long enough to fill the
        // longest chain, and the ones twice as long so that a full chain of them is seen.
        zero_cycles = longest + MARGIN;
        random_cycles = 2 * longest + MARGIN;
        total_cycles = zero_cycles + random_cycles + 2 * longest + MARGIN;
        if (total_cycles > DEPTH) begin
            $display("SCAN FAIL chains of %0d flops need more than %0d cycles of history", longest, DEPTH);
            $finish;
        end
    end

    // CLOCKS
    // Both clocks run at the shift rate, with edges apart so that the two domains never
    // share a time step.
    reg running = 1'b1;

    always #(HALF_PERIOD_NS) core_clk = running & ~core_clk;

    initial begin
        #(AFE_OFFSET_NS);
        forever #(HALF_PERIOD_NS) afe_clk = running & ~afe_clk;
    end

    // PATTERN
    // One 31-bit LFSR per chain, each from its own seed.
    reg [30:0] lfsr [0:CHAINS-1];

    initial begin : seeds
        integer chain;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            lfsr[chain] = 31'h0ace_1357 ^ (31'h0123_4567 * (chain + 1));
    end

    function pattern_bit;
        input integer chain;
        input integer cycle;
        begin
            if (cycle < zero_cycles)
                pattern_bit = 1'b0;
            else if (cycle < zero_cycles + random_cycles)
                pattern_bit = lfsr[chain][30];
            else
                pattern_bit = 1'b1;
        end
    endfunction

    // SHIFT AND COMPARE
    // Each domain counts its own rising edges. On the falling edge after edge n, scan_out
    // holds the bit applied before edge n - length + 1, and the bit for edge n + 1 is applied.
    reg             shifting = 1'b0;
    reg [CHAINS-1:0] history [0:DEPTH-1];
    integer         core_edges = 0;
    integer         afe_edges = 0;
    integer         compared [0:CHAINS-1];
    integer         mismatches [0:CHAINS-1];
    integer         unknowns [0:CHAINS-1];
    integer         first_error [0:CHAINS-1];
    reg             core_done = 1'b0;
    reg             afe_done = 1'b0;

    initial begin : counters
        integer chain;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            compared[chain] = 0;
            mismatches[chain] = 0;
            unknowns[chain] = 0;
            first_error[chain] = -1;
        end
    end

    task step;
        input afe;
        input integer edges;
        integer chain;
        integer applied;
        reg     expected;
        reg     observed;
        begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (on_afe[chain] == afe) begin
                    applied = edges - length[chain];
                    if (edges > 0 && applied >= 0) begin
                        expected = history[applied][chain] ^ inverted[chain];
                        observed = scan_out[chain];
                        compared[chain] = compared[chain] + 1;
                        if (observed !== 1'b0 && observed !== 1'b1) begin
                            unknowns[chain] = unknowns[chain] + 1;
                            if (first_error[chain] < 0)
                                first_error[chain] = edges;
                        end else if (observed !== expected) begin
                            mismatches[chain] = mismatches[chain] + 1;
                            if (first_error[chain] < 0)
                                first_error[chain] = edges;
                        end
                    end
                    if (edges < total_cycles) begin
                        history[edges][chain] = pattern_bit(chain, edges);
                        scan_in[chain] = history[edges][chain];
                        if (edges >= zero_cycles)
                            lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
                    end
                end
            end
        end
    endtask

    always @(posedge core_clk)
        if (shifting)
            core_edges = core_edges + 1;

    always @(posedge afe_clk)
        if (shifting)
            afe_edges = afe_edges + 1;

    always @(negedge core_clk)
        if (shifting && !core_done) begin
            step(1'b0, core_edges);
            core_done = core_edges >= total_cycles;
        end

    always @(negedge afe_clk)
        if (shifting && !afe_done) begin
            step(1'b1, afe_edges);
            afe_done = afe_edges >= total_cycles;
        end

    // SEQUENCE
    // test_mode and scan_en are high throughout. In test_mode the reset ports reach the flops
    // past their synchronizers, so the resets are pulsed once to clear the flops and then held
    // high while shifting.
    initial begin : shift_run
        integer chain;
        integer failures;
        #1;
        repeat (RESET_CYCLES) @(posedge core_clk);
        #(HALF_PERIOD_NS / 2);
        core_rst_n = 1'b1;
        afe_rst_n = 1'b1;
        shifting = 1'b1;
        step(1'b0, 0);
        step(1'b1, 0);

        wait (core_done && afe_done);
        running = 1'b0;
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (mismatches[chain] != 0 || unknowns[chain] != 0 || compared[chain] != total_cycles - length[chain] + 1)
                failures = failures + 1;
            $display("SCAN chain %0d %0s length %0d compared %0d mismatches %0d unknown %0d first %0d",
                     chain, on_afe[chain] ? "afe_clk" : "core_clk", length[chain], compared[chain],
                     mismatches[chain], unknowns[chain], first_error[chain]);
        end
        $display("SCAN pattern %0d zeros, %0d random, %0d ones", zero_cycles, random_cycles,
                 total_cycles - zero_cycles - random_cycles);
        if (failures == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL %0d chains", failures);
        $finish;
    end

endmodule
