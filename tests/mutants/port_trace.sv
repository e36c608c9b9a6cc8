// Port trace of the mutant trace check (scripts/mutant_trace.sh). Bound into the top, it writes
// every output port of rfc at each falling edge of core_clk, with the time, to the file that
// +port_trace=FILE names, so that two runs of the bench can be compared cycle by cycle. The
// outputs change only on rising edges of core_clk, so each line holds one cycle's settled values.
module rfc_port_trace (
    input wire        core_clk,
    input wire        fft_valid,
    input wire [15:0] fft_data,
    input wire        tone_ready,
    input wire        stat_valid,
    input wire [31:0] stat_data,
    input wire        mbist_done,
    input wire        mbist_fail,
    input wire [7:0]  scan_out
);

    integer trace = 0;
    string  name;

    initial begin
        if (!$value$plusargs("port_trace=%s", name)) begin
            $fatal(1, "port_trace: no +port_trace=FILE");
        end
        trace = $fopen(name, "w");
        if (trace == 0) begin
            $fatal(1, "port_trace: cannot open %s", name);
        end
    end

    always @(negedge core_clk) begin
        $fwrite(trace, "%0t %b %h %b %b %h %b %b %h\n", $time, fft_valid, fft_data, tone_ready,
                stat_valid, stat_data, mbist_done, mbist_fail, scan_out);
    end

    final begin
        $fclose(trace);
    end

endmodule

bind rfc rfc_port_trace u_port_trace (
    .core_clk   (core_clk),
    .fft_valid  (fft_valid),
    .fft_data   (fft_data),
    .tone_ready (tone_ready),
    .stat_valid (stat_valid),
    .stat_data  (stat_data),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .scan_out   (scan_out)
);
