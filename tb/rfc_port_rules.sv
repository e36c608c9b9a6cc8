`timescale 1ns/1ps

module rfc_port_rules (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fft_valid,
  input  logic [15:0] fft_data,
  input  logic        fft_ready,
  input  logic        tone_ready,
  input  logic        stat_valid,
  input  logic [31:0] stat_data,
  input  logic        stat_ready,
  input  logic        mbist_done,
  input  logic        mbist_fail,
  input  logic [7:0]  scan_out,
  output logic        violation
);

  localparam int CLEAR_CYCLES = 256;
  localparam int BIST_CYCLES = 5000;    // March C- is 10 accesses on each of 512 addresses

  initial violation = 1'b0;

  function automatic void report(string rule);
    if (!violation)
      $display("BENCH FAIL port rule: %s (at %0.3f ns)", rule, $realtime);
    violation = 1'b1;
    $finish;
  endfunction

  // OFFERED WORDS HELD UNTIL TAKEN
  fft_held : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      fft_valid && !fft_ready |=> fft_valid && $stable(fft_data))
    else report("fft_valid withdrawn or fft_data changed before the sample was taken");

  stat_held : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      stat_valid && !stat_ready |=> stat_valid && $stable(stat_data))
    else report("stat_valid withdrawn or stat_data changed before the word was taken");

  // QUIET IN RESET
  // Outputs are judged from the second edge in reset, so that a netlist started from
  // random values has been reset first.
  logic reset_acted = 1'b0;

  always @(posedge core_clk)
    if (!core_rst_n)
      reset_acted <= 1'b1;

  reset_quiet : assert property (@(posedge core_clk)
      !core_rst_n && reset_acted |-> !tone_ready && !fft_valid && !stat_valid)
    else report("tone_ready, fft_valid or stat_valid high while core_rst_n is low");

  // BIST RESULT
  fail_with_done : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      mbist_fail |-> mbist_done)
    else report("mbist_fail high without mbist_done");

  fail_steady : assert property (@(posedge core_clk) disable iff (!core_rst_n)
      mbist_done && $past(mbist_done) |-> $stable(mbist_fail))
    else report("mbist_fail changed while mbist_done stayed high");

  // WINDOWED RULES
  longint unsigned cycle = 0;
  longint unsigned last_active_cycle = 0;
  int unsigned cycles_since_release = 0;
  logic reset_seen = 1'b0;          // first edge in reset passed
  logic done_before = 1'b0;

  always @(posedge core_clk) begin
    cycle++;

    // No control output may be unknown once reset has acted. A two-state simulator never
    // sees an unknown value, so this rule only acts in a four-state one. The parity form
    // is used because some simulators misread $isunknown of a concatenation in a condition.
    if (reset_seen) begin
      if ((^{fft_valid, stat_valid, tone_ready, mbist_done, mbist_fail, scan_out}) === 1'bx)
        report($sformatf("unknown value on a control output (fft_valid %b, stat_valid %b, tone_ready %b, mbist_done %b, mbist_fail %b, scan_out %b)",
                         fft_valid, stat_valid, tone_ready, mbist_done, mbist_fail, scan_out));
      if (fft_valid && (^fft_data) === 1'bx)
        report("unknown value on fft_data while fft_valid is high");
      if (stat_valid && (^stat_data) === 1'bx)
        report("unknown value on stat_data while stat_valid is high");
    end

    // tone-model clear after release
    if (!core_rst_n) begin
      reset_seen = 1'b1;
      cycles_since_release = 0;
    end else begin
      if (cycles_since_release <= CLEAR_CYCLES)
        cycles_since_release++;
      if (cycles_since_release <= CLEAR_CYCLES && (tone_ready || fft_valid || stat_valid))
        report($sformatf("tone_ready, fft_valid or stat_valid high %0d cycles after core_rst_n rose, within the tone-model clear",
                         cycles_since_release));
    end

    // ports quiet while BIST runs
    if (core_rst_n && mbist_done && !done_before && cycle - last_active_cycle < longint'(BIST_CYCLES))
      report($sformatf("tone_ready, fft_valid or stat_valid high %0d cycles before mbist_done rose, while BIST ran",
                       cycle - last_active_cycle));
    if (tone_ready || fft_valid || stat_valid)
      last_active_cycle = cycle;
    done_before = mbist_done;
  end

endmodule
