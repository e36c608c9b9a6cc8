`timescale 1ns/1ps

module rfc_power_top;

  localparam int SYMBOL_SAMPLES = 8832;

  rfc_tb bench ();

  // ACTIVITY WINDOW
  // The window opens and closes at symbol boundaries of the AFE sample stream, counted in
  // samples driven by the bench. The run ends when the window closes, because the activity
  // file is written only when the simulation ends.
  string   activity_file;
  int      from_symbol;
  int      to_symbol;
  realtime window_start;

  initial begin
    if (!$value$plusargs("activity=%s", activity_file)
        || !$value$plusargs("from_symbol=%d", from_symbol)
        || !$value$plusargs("to_symbol=%d", to_symbol)
        || from_symbol < 0 || to_symbol <= from_symbol) begin
      $display("POWER FAIL needs +activity=FILE +from_symbol=N +to_symbol=M with M above N");
      $finish;
    end

    wait (bench.samples_driven >= from_symbol * SYMBOL_SAMPLES);
    window_start = $realtime;
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);

    wait (bench.samples_driven >= to_symbol * SYMBOL_SAMPLES);
    if (bench.failed)
      $display("POWER FAIL bench failed inside the window");
    else
      $display("POWER WINDOW %0.3f %0.3f", window_start, $realtime);
    $finish;
  end

endmodule
