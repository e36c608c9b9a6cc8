`timescale 1ns/1ps

module rfc_tb;

  // CONSTANTS
  localparam real AFE_PERIOD_NS = 28.306;
  localparam real AFE_PHASE_NS = 17.494;              // 28.306 ns times the golden ratio's fraction
  localparam int SYMBOL_SAMPLES = 8832;
  localparam int FRAME_SAMPLES = 8192;
  localparam int EXTENDED_SYMBOL_CYCLES = 30000;
  localparam int POWER_ON_CORE_CYCLES = 16;
  localparam int POWER_ON_AFE_CYCLES = 8;
  localparam int BIST_REQUEST_CYCLES = 4;
  localparam int DONE_DROP_CYCLES = 20;
  localparam int TONE_WAIT_CYCLES = 60000;
  localparam int QUIET_CYCLES = 2000;
  localparam int LISTED_BIST_CYCLES = 12000;         // per run of faults.txt, for the watchdog
  localparam logic [31:0] ORPHAN_WORD = 32'h0000_5a5a;   // payload word, bit 31 clear
  localparam logic [15:0] PROBE_SAMPLE = 16'h5a5a;
  localparam logic [31:0] REG_READ_HEADER = 32'ha000_0000;
  localparam int REFIT_LIMIT_CYCLES = 11000;
  localparam int REFIT_START_RESET = 16000;
  localparam int REFIT_START_MAX = 29000;
  localparam int PROBE_DELAY_CYCLES = 64;
  localparam int START_LIMIT_CYCLES = 64;             // the latency limit's margin over one extended symbol
  localparam int ORDER_SEARCH = 8;
  localparam int PROBE_ENTRY = 421;                    // kernel entry that no case reads
  localparam logic [31:0] PROBE_HEADER = 32'hc000_4000 | 32'(PROBE_ENTRY);
  localparam int SLOTS = 6;
  localparam logic [31:0] TONES_HEADER = 32'h8100_0000;
  localparam logic [31:0] FLAT_TONE_WORD = 32'h1f40_0000;     // I = 16,000, Q = 0
  localparam int WORST_FLOOR = 65535;
  localparam int WORST_THRESH = 255;

  localparam int EVENT_CORE_RESET = 0;
  localparam int EVENT_AFE_RESET = 1;
  localparam int EVENT_BIST = 2;
  localparam int EVENT_STALL = 3;
  localparam int EVENT_TONE_STALL = 4;

  typedef string string_list[$];

  // PORTS
  logic        core_clk = 1'b0;
  logic        afe_clk = 1'b0;
  logic        power_on = 1'b0;
  logic        core_release = 1'b0;
  logic        core_pulse = 1'b0;      // power-on release of core_rst_n, see POWER-ON PULSES
  logic        afe_pulse = 1'b0;       // the same for afe_rst_n
  logic        pulses_done = 1'b0;
  int          core_reset_fired = 0;
  int          core_reset_served = 0;
  wire         core_rst_n = ((core_release || !power_on) && (core_reset_fired == core_reset_served)) || core_pulse;
  logic        afe_rst_n = 1'b1;
  logic        afe_valid = 1'b0;
  logic [15:0] afe_data = 16'h0000;
  wire         fft_valid;
  wire  [15:0] fft_data;
  logic        fft_ready_drive = 1'b1;
  wire         fft_ready;
  logic        tone_valid = 1'b0;
  logic [31:0] tone_data = 32'h0000_0000;
  wire         tone_ready;
  wire         stat_valid;
  wire  [31:0] stat_data;
  logic        stat_ready = 1'b1;
  logic        mbist_start = 1'b0;
  wire         mbist_done;
  wire         mbist_fail;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;
  wire         rule_violation;

  rfc dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .afe_clk     (afe_clk),
    .afe_rst_n   (afe_rst_n || afe_pulse),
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

  rfc_port_rules rules (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fft_valid  (fft_valid),
    .fft_data   (fft_data),
    .fft_ready  (fft_ready),
    .tone_ready (tone_ready),
    .stat_valid (stat_valid),
    .stat_data  (stat_data),
    .stat_ready (stat_ready),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .scan_out   (scan_out),
    .violation  (rule_violation)
  );

  // RUN SETTINGS
  string test_name = "";
  string case_dir = "";
  real   core_period_ns = 8.333;
  int    seed = 1;
  logic  random_ready = 1'b0;      // backpressure: random fft_ready, stat_ready and tone gaps
  logic  follow_tone_ready = 1'b0; // config: an FFT whose fft_ready follows tone_ready
  logic  follow_during_bist = 1'b0; // bist: the same from each mbist_start request until mbist_done
  logic  bist_follow = 1'b0;
  logic  measure_figures = 1'b0;   // full: symbol_cycles and latency figures
  logic  refit_probe = 1'b0;       // most runs: refit_cycles figure, see REFIT PROBE
  logic  worst_refit = 1'b0;       // full: worst_refit_cycles figure, see WORST-CASE REFIT
  logic  setup_done = 1'b0;
  logic  failed = 1'b0;

  assign fft_ready = fft_ready_drive && (!(follow_tone_ready || bist_follow) || tone_ready);

  // CASE DATA
  int          afe_lines[$];        // sample, or -1 for a cycle with afe_valid low
  logic [15:0] afe_samples[$];      // samples alone, by their index in the stream
  int          afe_sample_total = 0;
  int          block_at[$];
  int          block_first[$];
  int          block_length[$];
  logic [31:0] tone_words[$];
  int          file_blocks = 0;
  int          startup_blocks = 0;
  int          event_index[$];
  int          event_kind[$];
  int          event_argument[$];
  int          core_reset_events = 0;
  int          fft_symbol_number[$];
  int          fft_first_sample[$];  // AFE sample index of each expected symbol's sample 0
  int          fft_frame_start[$];   // FRAME_START and WIN_LEN as sampled at its output start
  int          fft_win_len[$];
  logic        fft_fold[$];          // tables_valid at its output start
  logic        fft_subtract[$];      // an oscillator sum was subtracted
  logic [15:0] fft_samples[$];
  logic [31:0] expected_responses[$];
  logic [31:0] expected_reports[$];
  string       expect_key[$];
  longint      expect_value[$];
  int          own_read_expect[$];   // expect entry of each read that the bench adds at the end
  int          listed_run[$];        // faults.txt: BIST runs that the bench adds at the end
  string       listed_macro[$];
  int          listed_address[$];
  int          listed_bit[$];
  int          listed_value[$];
  realtime     capture_time[];

  // FAILURE
  function automatic void fail(string reason);
    if (!failed && !rule_violation)
      $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  // TEXT PARSING
  function automatic logic is_space(byte character);
    return character == " " || character == "\t" || character == "\n" || character == "\r";
  endfunction

  function automatic string trim(string text);
    int first = 0;
    int last = text.len() - 1;
    while (first <= last && is_space(text[first]))
      first++;
    while (last >= first && is_space(text[last]))
      last--;
    if (first > last)
      return "";
    return text.substr(first, last);
  endfunction

  function automatic string_list split(string text);
    string_list tokens;
    int start = -1;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || is_space(text[i])) begin
        if (start >= 0)
          tokens.push_back(text.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
    return tokens;
  endfunction

  function automatic logic parse_hex(string text, int digits, output logic [31:0] value);
    value = 32'h0;
    if (text.len() != digits)
      return 1'b0;
    for (int i = 0; i < digits; i++) begin
      byte character = text[i];
      int nibble;
      if (character >= "0" && character <= "9")
        nibble = int'(character) - 48;
      else if (character >= "a" && character <= "f")
        nibble = int'(character) - 87;
      else if (character >= "A" && character <= "F")
        nibble = int'(character) - 55;
      else
        return 1'b0;
      value = (value << 4) | nibble;
    end
    return 1'b1;
  endfunction

  function automatic logic parse_decimal(string text, output longint value);
    int i = 0;
    logic negative = 1'b0;
    value = 0;
    if (text.len() > 0 && text[0] == "-") begin
      negative = 1'b1;
      i = 1;
    end
    if (i >= text.len() || text.len() - i > 18)
      return 1'b0;
    for (; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9")
        return 1'b0;
      value = value * 10 + longint'(text[i]) - 48;
    end
    if (negative)
      value = -value;
    return 1'b1;
  endfunction

  function automatic int open_case(string name, logic required);
    int handle = $fopen({case_dir, name}, "r");
    if (handle == 0 && required)
      fail($sformatf("cannot open %s%s", case_dir, name));
    return handle;
  endfunction

  function automatic logic next_line(int handle, inout int number, output string text);
    string raw;
    if ($fgets(raw, handle) == 0)
      return 1'b0;
    number++;
    text = trim(raw);
    return 1'b1;
  endfunction

  function automatic void bad_line(string file, int number, string text, string why);
    fail($sformatf("%s%s line %0d: %s: \"%s\"", case_dir, file, number, why, text));
  endfunction

  // KEYS OF EXPECT.TXT
  // A register name below is read by the bench with REG_READ after every expected output
  // has arrived. output_symbols, discarded_symbols (cut by a core reset), reports,
  // read_responses, bist_runs and bist_fail_runs are counted at the ports.
  function automatic int register_address(string key);
    case (key)
      "id":           return 'h00;
      "ctrl":         return 'h01;
      "status":       return 'h02;
      "tone_base":    return 'h03;
      "frame_start":  return 'h04;
      "win_len":      return 'h05;
      "kernel_half":  return 'h06;
      "thresh":       return 'h07;
      "floor_min":    return 'h08;
      "clip_shift":   return 'h09;
      "smooth_shift": return 'h0a;
      "gain_shift":   return 'h0b;
      "max_age":      return 'h0c;
      "refit_start":  return 'h0d;
      "pkt_errors":   return 'h10;
      "drops":        return 'h11;
      "overruns":     return 'h12;
      "lost_reports": return 'h13;
      "floor_lo":     return 'h14;
      "floor_hi":     return 'h15;
      "merged":       return 'h16;
      "symbol":       return 'h17;
      default:        return -1;
    endcase
  endfunction

  function automatic logic bench_key(string key);
    return key == "output_symbols" || key == "discarded_symbols" || key == "reports"
        || key == "read_responses" || key == "bist_runs" || key == "bist_fail_runs";
  endfunction

  // CASE LOADING
  task automatic load_afe();
    int handle = open_case("afe.txt", 1'b1);
    int number = 0;
    string text;
    logic [31:0] value;
    if (handle == 0)
      return;
    while (next_line(handle, number, text)) begin
      if (text.len() == 0 || text[0] == "#")
        continue;
      if (text == "-") begin
        afe_lines.push_back(-1);
        continue;
      end
      if (!parse_hex(text, 4, value)) begin
        bad_line("afe.txt", number, text, "not a 4-digit hex sample or -");
        return;
      end
      afe_lines.push_back(int'(value[15:0]));
      afe_samples.push_back(value[15:0]);
      afe_sample_total++;
    end
    $fclose(handle);
  endtask

  task automatic load_tone();
    int handle = open_case("tone.txt", 1'b1);
    int number = 0;
    string text;
    string_list tokens;
    logic [31:0] value;
    longint index;
    if (handle == 0)
      return;
    while (next_line(handle, number, text)) begin
      if (text.len() == 0 || text[0] == "#")
        continue;
      if (text[0] == "@") begin
        tokens = split(text.substr(1, text.len() - 1));
        if (tokens.size() != 1 || !parse_decimal(tokens[0], index) || index < 0) begin
          bad_line("tone.txt", number, text, "block line is not \"@ <sample index>\"");
          return;
        end
        block_at.push_back(int'(index));
        block_first.push_back(tone_words.size());
        block_length.push_back(0);
        continue;
      end
      if (block_at.size() == 0 || !parse_hex(text, 8, value)) begin
        bad_line("tone.txt", number, text, "not an 8-digit hex word inside a block");
        return;
      end
      tone_words.push_back(value);
      block_length[block_length.size() - 1]++;
    end
    $fclose(handle);
    file_blocks = block_at.size();
    while (startup_blocks < file_blocks && block_at[startup_blocks] == 0)
      startup_blocks++;
  endtask

  task automatic load_events();
    int handle = open_case("events.txt", 1'b1);
    int number = 0;
    string text;
    string_list tokens;
    longint index;
    longint argument;
    int kind;
    if (handle == 0)
      return;
    while (next_line(handle, number, text)) begin
      if (text.len() == 0 || text[0] == "#")
        continue;
      tokens = split(text);
      if (tokens.size() != 3 || !parse_decimal(tokens[0], index) || !parse_decimal(tokens[2], argument)
          || index < 0 || argument < 0 || argument > 64'd1000000000) begin
        bad_line("events.txt", number, text, "not \"<sample index> <event> <argument>\"");
        return;
      end
      case (tokens[1])
        "core_reset": kind = EVENT_CORE_RESET;
        "afe_reset":  kind = EVENT_AFE_RESET;
        "bist":       kind = EVENT_BIST;
        "stall":      kind = EVENT_STALL;
        "tone_stall": kind = EVENT_TONE_STALL;
        default: begin
          bad_line("events.txt", number, text, "unknown event");
          return;
        end
      endcase
      if (kind != EVENT_BIST && argument == 0) begin
        bad_line("events.txt", number, text, "zero length");
        return;
      end
      if (event_index.size() > 0 && index < longint'(event_index[event_index.size() - 1])) begin
        bad_line("events.txt", number, text, "sample index lower than the previous event's");
        return;
      end
      event_index.push_back(int'(index));
      event_kind.push_back(kind);
      event_argument.push_back(int'(argument));
      if (kind == EVENT_CORE_RESET)
        core_reset_events++;
    end
    $fclose(handle);
  endtask

  // A symbol line gives the symbol number, the AFE sample index of its sample 0, and the
  // output settings that the model sampled at its output start:
  // "# symbol N first_sample S frame_start F win_len W fold 0|1 subtract 0|1".
  task automatic load_fft();
    int handle = open_case("fft.txt", 1'b1);
    int number = 0;
    string text;
    string_list tokens;
    logic [31:0] value;
    longint symbol;
    longint fields[5];
    if (handle == 0)
      return;
    while (next_line(handle, number, text)) begin
      if (text.len() == 0)
        continue;
      if (text[0] == "#") begin
        tokens = split(text.substr(1, text.len() - 1));
        if (tokens.size() > 0 && tokens[0] == "symbol") begin
          if (tokens.size() != 12 || !parse_decimal(tokens[1], symbol) || tokens[2] != "first_sample"
              || tokens[4] != "frame_start" || tokens[6] != "win_len" || tokens[8] != "fold" || tokens[10] != "subtract"
              || !parse_decimal(tokens[3], fields[0]) || !parse_decimal(tokens[5], fields[1])
              || !parse_decimal(tokens[7], fields[2]) || !parse_decimal(tokens[9], fields[3])
              || !parse_decimal(tokens[11], fields[4])) begin
            bad_line("fft.txt", number, text, "symbol line is not \"# symbol N first_sample S frame_start F win_len W fold B subtract B\"");
            return;
          end
          if (fields[0] < 0 || fields[1] < fields[2] || fields[1] > 640 || fields[2] < 0 || fields[2] > 256
              || fields[3] < 0 || fields[3] > 1 || fields[4] < 0 || fields[4] > 1) begin
            bad_line("fft.txt", number, text, "symbol settings out of range");
            return;
          end
          if (fft_samples.size() != fft_symbol_number.size() * SYMBOL_SAMPLES) begin
            bad_line("fft.txt", number, text, "previous symbol does not hold 8832 samples");
            return;
          end
          fft_symbol_number.push_back(int'(symbol));
          fft_first_sample.push_back(int'(fields[0]));
          fft_frame_start.push_back(int'(fields[1]));
          fft_win_len.push_back(int'(fields[2]));
          fft_fold.push_back(fields[3] == 1);
          fft_subtract.push_back(fields[4] == 1);
        end
        continue;
      end
      if (fft_symbol_number.size() == 0 || !parse_hex(text, 4, value)) begin
        bad_line("fft.txt", number, text, "not a 4-digit hex sample inside a symbol");
        return;
      end
      fft_samples.push_back(value[15:0]);
    end
    $fclose(handle);
    if (fft_samples.size() != fft_symbol_number.size() * SYMBOL_SAMPLES)
      fail($sformatf("%sfft.txt: last symbol does not hold 8832 samples", case_dir));
    foreach (fft_first_sample[i])
      if (fft_first_sample[i] + SYMBOL_SAMPLES > afe_sample_total)
        fail($sformatf("%sfft.txt: symbol %0d runs past the %0d AFE samples", case_dir, fft_symbol_number[i],
                       afe_sample_total));
  endtask

  task automatic load_stat();
    int handle = open_case("stat.txt", 1'b1);
    int number = 0;
    string text;
    logic [31:0] value;
    if (handle == 0)
      return;
    while (next_line(handle, number, text)) begin
      if (text.len() == 0 || text[0] == "#")
        continue;
      if (!parse_hex(text, 8, value)) begin
        bad_line("stat.txt", number, text, "not an 8-digit hex status word");
        return;
      end
      case (value[31:29])
        3'b001: expected_responses.push_back(value);
        3'b010, 3'b011: expected_reports.push_back(value);
        default: begin
          bad_line("stat.txt", number, text, "bits 31:29 name no status word");
          return;
        end
      endcase
    end
    $fclose(handle);
  endtask

  task automatic load_expect();
    int handle = open_case("expect.txt", 1'b0);
    int number = 0;
    string text;
    string_list tokens;
    longint value;
    if (handle == 0)
      return;
    while (next_line(handle, number, text)) begin
      if (text.len() == 0 || text[0] == "#")
        continue;
      tokens = split(text);
      if (tokens.size() != 2 || !parse_decimal(tokens[1], value)) begin
        bad_line("expect.txt", number, text, "not \"<key> <decimal value>\"");
        return;
      end
      if (register_address(tokens[0]) < 0 && !bench_key(tokens[0])) begin
        bad_line("expect.txt", number, text, "unknown key");
        return;
      end
      expect_key.push_back(tokens[0]);
      expect_value.push_back(value);
    end
    $fclose(handle);
  endtask

  // MACROS
  // Wrapper paths under the top, as faults.txt names them, with each macro's words and bits
  function automatic logic macro_size(string macro, output int words, output int bits);
    words = 0;
    bits = 0;
    for (int m = 0; m < 5; m++)
      if (macro == $sformatf("u_sample_buffer.g_macro[%0d].u_arm_a", m)
          || macro == $sformatf("u_sample_buffer.g_macro[%0d].u_arm_b", m)) begin
        words = 512;
        bits = 64;
      end
    case (macro)
      "u_tone_model.u_live", "u_tone_model.u_held": begin
        words = 256;
        bits = 64;
      end
      "u_refit_engine.u_kernel": begin
        words = 512;
        bits = 32;
      end
      "u_output_path.u_window.u_sram": begin
        words = 256;
        bits = 32;
      end
      default: ;
    endcase
    return words > 0;
  endfunction

  // Each line of faults.txt is one BIST run that the bench requests after the case's own
  // outputs and reads: its number counted from the start of the run, and a macro with the
  // address, bit and value of one stuck bit, or "none". The SRAM models of tb/ read the same
  // file. A run with a stuck bit must end with mbist_fail, a run without one must pass.
  task automatic load_faults();
    int handle = open_case("faults.txt", 1'b0);
    int number = 0;
    string text;
    string_list tokens;
    longint values[4];
    int words;
    int bits;
    if (handle == 0)
      return;
    while (next_line(handle, number, text)) begin
      if (text.len() == 0 || text[0] == "#")
        continue;
      tokens = split(text);
      if (tokens.size() != 5 || !parse_decimal(tokens[0], values[0]) || !parse_decimal(tokens[2], values[1])
          || !parse_decimal(tokens[3], values[2]) || !parse_decimal(tokens[4], values[3])) begin
        bad_line("faults.txt", number, text, "not \"<BIST run> <macro or none> <address> <bit> <0 or 1>\"");
        return;
      end
      if (listed_run.size() > 0 ? values[0] != longint'(listed_run[listed_run.size() - 1]) + 1 : values[0] < 1) begin
        bad_line("faults.txt", number, text, "BIST runs are not numbered one after another");
        return;
      end
      if (tokens[1] != "none") begin
        if (!macro_size(tokens[1], words, bits)) begin
          bad_line("faults.txt", number, text, "no such macro");
          return;
        end
        if (values[1] < 0 || values[1] >= words || values[2] < 0 || values[2] >= bits
            || values[3] < 0 || values[3] > 1) begin
          bad_line("faults.txt", number, text, "address, bit or value outside the macro");
          return;
        end
      end
      listed_run.push_back(int'(values[0]));
      listed_macro.push_back(tokens[1]);
      listed_address.push_back(int'(values[1]));
      listed_bit.push_back(int'(values[2]));
      listed_value.push_back(int'(values[3]));
    end
    $fclose(handle);
  endtask

  // The bench ends every run by reading each register that expect.txt names, in one block
  // sent after all expected outputs have arrived.
  task automatic add_final_reads();
    block_at.push_back(-1);
    block_first.push_back(tone_words.size());
    block_length.push_back(0);
    foreach (expect_key[i]) begin
      int address = register_address(expect_key[i]);
      if (address >= 0) begin
        tone_words.push_back(REG_READ_HEADER | 32'(address));
        block_length[block_length.size() - 1]++;
        own_read_expect.push_back(i);
      end
    end
  endtask

  // SETUP
  // Runs differ only in their case files, except that backpressure drives fft_ready low in
  // one cycle of four (at most three in a row), stat_ready low in one of two (at most eight)
  // and leaves one idle cycle in four between tone words (at most three), config ties
  // fft_ready to tone_ready and ends with the report order case, full prints the figures and
  // ends with the worst-case refit, impulse ends with a refit copy cut by the boundary and stall
  // with a refit search cut by it, and bist needs a passing and a failing BIST result and ties
  // fft_ready to tone_ready from each mbist_start request until mbist_done rises, so that the
  // wait for the output symbol hangs if a stalled status port stalls the tone port. Runs with
  // a continuous AFE stream and no BIST or deliberate refit conflict probe every refit, and a
  // run with faults.txt ends with the BIST runs that it lists. The runs malformed, bist, realign
  // and afe_reset end with a late case of their own (LATE CASES).
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME plusarg");
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.333;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    case (test_name)
      "full", "partial", "idle", "impulse", "stall", "malformed", "core_reset", "afe_reset",
      "realign": ;
      "bist": follow_during_bist = 1'b1;
      "config": follow_tone_ready = 1'b1;
      "backpressure": random_ready = 1'b1;
      default: fail($sformatf("unknown test \"%s\"", test_name));
    endcase
    measure_figures = test_name == "full";
    refit_probe = test_name inside {"full", "partial", "idle", "impulse", "backpressure", "stall", "core_reset"};
    worst_refit = test_name == "full";
    order_run = test_name == "config";
    copy_cut_run = test_name == "impulse";
    search_cut_run = test_name == "stall";
    case_dir = {"tests/cases/", test_name, "/"};
    random_state = 32'h9e37_79b9 ^ (32'(seed) * 32'h0001_0dcd);
    if (random_state == 0)
      random_state = 1;

    if (!failed) load_afe();
    if (!failed) load_tone();
    if (!failed) load_events();
    if (!failed) load_fft();
    if (!failed) load_stat();
    if (!failed) load_expect();
    if (!failed) load_faults();
    if (!failed) predict_restarts();
    start_check = core_reset_events == 0 && listed_run.size() == 0;
    foreach (event_kind[i])
      if (event_kind[i] == EVENT_BIST)
        start_check = 1'b0;
    if (!failed) begin
      add_final_reads();
      capture_time = new[afe_sample_total];
      foreach (capture_time[i])
        capture_time[i] = -1.0;
      $display("rfc_tb: test %s, core period %0.3f ns, %0d AFE samples, %0d tone blocks, %0d events, %0d output symbols, %0d read responses, %0d report words expected",
               test_name, core_period_ns, afe_sample_total, file_blocks, event_index.size(),
               fft_symbol_number.size(), expected_responses.size(), expected_reports.size());
      setup_done = 1'b1;
    end
  end

  // Both resets fall 1 ns after the start, so that asynchronous resets act before the first edge.
  initial begin
    #1;
    power_on = 1'b1;
  end

  // POWER-ON PULSES
  // A run that starts from random values can start a synchronized reset low. The simulator then
  // applies it only at clock edges, which flops behind a closed clock gate never see, while the
  // level holds them in silicon. So each reset is released for two edges of its synchronizer's
  // clock and asserted again, and every synchronized reset falls: core alone, AFE alone, then both
  // for the FIFO resets. The core runs a few cycles only in the last pulse, from a clean state.
  // The bench reads the FFT, status and BIST ports only after the pulses, since a flop behind a
  // synchronized reset that started low keeps its random value until a clock edge.
  initial begin
    wait (setup_done);
    @(posedge core_clk);
    @(negedge core_clk);
    core_pulse = 1'b1;
    repeat (2) @(posedge core_clk);
    @(negedge core_clk);
    core_pulse = 1'b0;

    @(negedge afe_clk);
    afe_pulse = 1'b1;
    repeat (2) @(posedge afe_clk);
    @(negedge afe_clk);
    afe_pulse = 1'b0;

    @(negedge afe_clk);
    core_pulse = 1'b1;
    afe_pulse = 1'b1;
    repeat (2) @(posedge afe_clk);
    @(negedge afe_clk);
    core_pulse = 1'b0;
    afe_pulse = 1'b0;
    pulses_done = 1'b1;
  end

  // CLOCKS
  realtime core_high_ns;
  realtime core_low_ns;

  initial begin
    wait (setup_done);
    core_high_ns = $rtoi(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    wait (setup_done);
    #(AFE_PHASE_NS);
    forever begin
      afe_clk = 1'b1;
      #(AFE_PERIOD_NS / 2.0) afe_clk = 1'b0;
      #(AFE_PERIOD_NS / 2.0);
    end
  end

  // RANDOM PATTERNS
  // A local generator keeps the ready patterns the same in every simulator.
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // AFE SIDE
  int       afe_line = 0;
  int       samples_driven = 0;
  int       driven_index = -1;
  logic     capture_due = 1'b0;
  logic     probe_due = 1'b0;
  int       afe_reset_left = 0;
  int       events_fired = 0;
  int       core_reset_length = 0;
  logic     afe_done = 1'b0;
  logic     startup_done = 1'b0;
  int       power_on_afe_left = POWER_ON_AFE_CYCLES + 1;

  // power-on assertion, between clock edges
  initial begin
    wait (setup_done);
    #1;
    afe_rst_n = 1'b0;
  end

  // The AFE inputs are driven from an always block. Verilator runs a nonblocking assignment
  // in an initial block as a blocking one, which races the flops that sample these inputs.
  always @(posedge afe_clk) begin
    if (pulses_done && power_on_afe_left > 0) begin
      power_on_afe_left--;
      if (power_on_afe_left == 1) begin
        // probe in the first cycle after release, as after every AFE reset
        afe_rst_n <= 1'b1;
        afe_valid <= 1'b1;
        afe_data <= PROBE_SAMPLE;
      end else if (power_on_afe_left == 0)
        afe_valid <= 1'b0;
    end else if (startup_done)
      afe_edge();
  end

  task automatic afe_edge();
    // capture of the sample driven at the previous edge
    if (capture_due) begin
      capture_time[driven_index] = $realtime;
      if (refit_probe && !cut_active && driven_index % SYMBOL_SAMPLES == 0)
        schedule_probe();
    end
    capture_due = 1'b0;

    if (afe_reset_left > 0) begin
      afe_reset_left--;
      if (afe_reset_left > 0)
        return;
      afe_rst_n <= 1'b1;
      probe_due = 1'b1;
    end

    // Events fire in file order at the first edge at which the number of samples driven
    // has reached their index. An AFE reset holds back the events behind it until it ends.
    while (events_fired < event_index.size() && event_index[events_fired] <= samples_driven) begin
      int kind = event_kind[events_fired];
      if (kind == EVENT_CORE_RESET) begin
        core_reset_length = event_argument[events_fired];
        core_reset_fired++;
      end
      events_fired++;
      if (kind == EVENT_AFE_RESET) begin
        afe_rst_n <= 1'b0;
        afe_valid <= 1'b0;
        afe_reset_left = event_argument[events_fired - 1];
        return;
      end
    end

    // The sample stream resumes in the first cycle after an AFE reset ends. Where the file
    // has no sample there, the bench offers a probe sample that the AFE side, still held by
    // its reset synchronizer, must ignore: taken, it would shift every later symbol.
    if (afe_line < afe_lines.size() && afe_lines[afe_line] >= 0) begin
      afe_valid <= 1'b1;
      afe_data <= 16'(afe_lines[afe_line]);
      driven_index = samples_driven;
      samples_driven++;
      capture_due = 1'b1;
    end else if (probe_due) begin
      afe_valid <= 1'b1;
      afe_data <= PROBE_SAMPLE;
    end else
      afe_valid <= 1'b0;
    probe_due = 1'b0;
    if (afe_line < afe_lines.size())
      afe_line++;
    else
      afe_done = 1'b1;
  endtask

  // CORE SIDE STATE
  longint unsigned cycle = 0;
  logic     in_reset = 1'b1;
  int       reset_left = POWER_ON_CORE_CYCLES;
  logic     release_now = 1'b0;

  int       block_pointer = 0;
  int       word_pointer = 0;
  logic     tone_presenting = 1'b0;
  logic     tone_is_orphan = 1'b0;
  int       tone_wait = 0;
  int       tone_gap_run = 0;
  longint unsigned tone_hold_until = 0;
  int       tone_word_cycles = 1;      // cycles from one tone word to the next, at least
  longint unsigned tone_word_hold = 0;
  logic     final_reads_enabled = 1'b0;

  int       events_served = 0;
  int       stall_left = 0;
  int       ready_low_run = 0;
  int       stat_low_run = 0;
  int       bist_pulse_left = 0;
  int       bist_events = 0;
  logic     expect_done_drop = 1'b0;
  longint unsigned done_drop_deadline = 0;
  logic     done_before = 1'b0;
  int       bist_pass_count = 0;
  int       bist_fail_count = 0;
  int       own_bist_requests = 0;   // requests the bench adds, served with the events
  logic     last_bist_fail = 1'b0;
  longint unsigned done_rise_cycle = 0;
  realtime  done_rise_time = 0.0;
  int       case_bist_runs = 0;      // results before the listed runs, for expect.txt
  int       case_bist_fail_runs = 0;
  int       case_output_symbols = 0;
  int       case_reports = 0;

  int       output_symbol = 0;       // next expected symbol of fft.txt
  int       frame_index = 0;
  int       discarded_symbols = 0;
  int       mismatch_sample = -1;
  logic [15:0] mismatch_got;
  logic [15:0] mismatch_expected;
  logic     mismatch_unlisted = 1'b0;
  logic     mismatch_order = 1'b0;       // the sample is not its own AFE sample
  int       mismatch_source = 0;         // offset of the AFE sample that it equals, or 0
  int       order_checked_samples = 0;
  int       order_checked_symbols = 0;
  logic     start_check = 1'b0;
  int       start_wait = 0;
  logic     start_due = 1'b0;
  int       start_wait_worst = 0;
  int       starts_checked = 0;
  longint unsigned symbol_first_cycle = 0;
  longint unsigned last_handshake_cycle = 0;
  logic     symbol_ready_high = 1'b0;
  int       worst_symbol_cycles = 0;
  int       measured_symbols = 0;
  real      worst_latency_cycles = 0.0;

  int       responses_received = 0;
  int       own_responses_received = 0;
  int       report_words_received = 0;
  logic     report_second_due = 1'b0;

  // CORE SIDE
  always @(posedge core_clk) begin
    cycle++;
    core_reset_control();
    check_release_ready();
    receive_fft();
    check_start();
    receive_status();
    watch_bist();
    send_tone();
    serve_events();
    drive_inputs();
  end

  task automatic core_reset_control();
    if (core_reset_fired != core_reset_served) begin
      core_release <= 1'b0;
      core_reset_served <= core_reset_fired;
      reset_left = core_reset_length;
      in_reset = 1'b1;
    end
    if (!core_rst_n && frame_index > 0) begin
      discarded_symbols++;
      frame_index = 0;
      mismatch_sample = -1;
      mismatch_unlisted = 1'b0;
      mismatch_order = 1'b0;
    end
    if (!core_rst_n) begin
      report_second_due = 1'b0;
      refit_start_register = REFIT_START_RESET;
      track_left = 0;
      probe_times.delete();
      probe_boundary_times.delete();
      probe_presenting = 1'b0;
      probe_outstanding = 1'b0;
    end
    release_now = 1'b0;
    if (in_reset && pulses_done) begin
      if (reset_left > 0)
        reset_left--;
      if (reset_left == 0) begin
        core_release <= 1'b1;
        in_reset = 1'b0;
        release_now = 1'b1;
      end
    end
  endtask

  // TONE READY AFTER RELEASE
  // The bench raises core_rst_n just after a core_clk rising edge, and the next rising edge is
  // the first one counted. tone_ready must be high after exactly RELEASE_READY_EDGES edges and
  // low after every edge before (interface note, Samples, and integration notes, Resets). Every
  // release after the power-on pulses is judged, the power-on release included, because the
  // pulses have made every synchronized reset act by then. An mbist_start high at the release or
  // in the tone-model clear can start BIST before tone_ready rises, so a late rise is then not
  // judged. An early rise always fails, because BIST only holds tone_ready low.
  localparam int RELEASE_READY_EDGES = 259;   // synchronizer 2, tone-model clear 256, ready register 1

  logic    release_watch = 1'b0;
  int      release_edges = 0;
  logic    release_bist = 1'b0;
  realtime release_time = 0.0;

  task automatic check_release_ready();
    if (!pulses_done)
      return;
    if (!core_rst_n) begin
      release_watch = 1'b1;
      release_edges = 0;
      release_bist = 1'b0;
      release_time = $realtime;
      return;
    end
    if (!release_watch)
      return;
    if (mbist_start)
      release_bist = 1'b1;

    // tone_ready as left by the last edge counted
    if (tone_ready) begin
      release_watch = 1'b0;
      if (release_edges != RELEASE_READY_EDGES)
        fail($sformatf("tone_ready rose %0d core_clk edges after core_rst_n rose at %0.3f ns, not %0d",
                       release_edges, release_time, RELEASE_READY_EDGES));
      else
        $display("rfc_tb: tone_ready rose %0d core_clk edges after core_rst_n rose at %0.3f ns",
                 release_edges, release_time);
      return;
    end
    if (release_edges == RELEASE_READY_EDGES) begin
      release_watch = 1'b0;
      if (release_bist)
        $display("rfc_tb: tone_ready after core_rst_n rose at %0.3f ns not judged, mbist_start was high",
                 release_time);
      else
        fail($sformatf("tone_ready still low %0d core_clk edges after core_rst_n rose at %0.3f ns",
                       RELEASE_READY_EDGES, release_time));
      return;
    end
    release_edges++;
  endtask

  // FFT OUTPUT
  function automatic void fft_mismatch_fail();
    if (mismatch_order && mismatch_source != 0)
      fail($sformatf("fft symbol %0d (output symbol %0d) sample %0d: out of order, got %04h, which is input sample %0d of the symbol",
                     fft_symbol_number[output_symbol], output_symbol, mismatch_sample, mismatch_got,
                     mismatch_sample + mismatch_source));
    else if (mismatch_order)
      fail($sformatf("fft symbol %0d (output symbol %0d) sample %0d: got %04h, not its input sample %04h, with no subtraction and outside the frame end",
                     fft_symbol_number[output_symbol], output_symbol, mismatch_sample, mismatch_got,
                     mismatch_expected));
    else if (mismatch_unlisted)
      fail($sformatf("fft output symbol %0d sample %0d: got %04h after the %0d expected symbols",
                     output_symbol, mismatch_sample, mismatch_got, fft_symbol_number.size()));
    else
      fail($sformatf("fft symbol %0d (output symbol %0d) sample %0d: got %04h, expected %04h",
                     fft_symbol_number[output_symbol], output_symbol, mismatch_sample,
                     mismatch_got, mismatch_expected));
  endfunction

  task automatic receive_fft();
    logic [15:0] expected;
    if (frame_index > 0 && !fft_ready)
      symbol_ready_high = 1'b0;
    if (!(pulses_done && core_rst_n && fft_valid && fft_ready))
      return;

    if (frame_index == 0) begin
      symbol_first_cycle = cycle;
      symbol_ready_high = 1'b1;
    end else if (symbol_ready_high && cycle - last_handshake_cycle > 2) begin
      if (mismatch_sample >= 0)
        fft_mismatch_fail();
      else
        fail($sformatf("fft output symbol %0d sample %0d: gap of %0d cycles with fft_ready high",
                       output_symbol, frame_index, cycle - last_handshake_cycle));
    end
    last_handshake_cycle = cycle;

    if (output_symbol < fft_symbol_number.size()) begin
      check_order();
      expected = fft_samples[output_symbol * SYMBOL_SAMPLES + frame_index];
      if (fft_data !== expected && mismatch_sample < 0) begin
        mismatch_sample = frame_index;
        mismatch_got = fft_data;
        mismatch_expected = expected;
      end
      if (measure_figures)
        measure_latency();
    end else if (late_active) begin
      receive_late_sample();
    end else if (tail_active || order_active || cut_active) begin
      // outputs after the case are not judged
    end else if (mismatch_sample < 0) begin
      mismatch_sample = frame_index;
      mismatch_got = fft_data;
      mismatch_unlisted = 1'b1;
    end

    // A symbol that a later core reset may still cut is judged when it is complete.
    if (mismatch_sample >= 0 && core_reset_fired == core_reset_events)
      fft_mismatch_fail();

    frame_index++;
    if (frame_index == SYMBOL_SAMPLES) begin
      if (mismatch_sample >= 0)
        fft_mismatch_fail();
      if (output_symbol < fft_symbol_number.size() && !fft_subtract[output_symbol])
        order_checked_symbols++;
      if (symbol_ready_high && output_symbol < fft_symbol_number.size()) begin
        measured_symbols++;
        if (int'(cycle - symbol_first_cycle) + 2 > worst_symbol_cycles)
          worst_symbol_cycles = int'(cycle - symbol_first_cycle) + 2;
      end
      output_symbol++;
      frame_index = 0;
    end
  endtask

  // ORDER AND START
  // In a symbol without subtraction every sample outside the frame end must be its own
  // input sample, whatever the model says, so a sample that overtakes another in the window
  // pipeline shows here as the input of a neighbour.
  function automatic logic in_frame_end(int symbol, int index);
    int first = fft_frame_start[symbol] + FRAME_SAMPLES - fft_win_len[symbol];
    return fft_fold[symbol] && index >= first && index < first + fft_win_len[symbol];
  endfunction

  task automatic check_order();
    int first = fft_first_sample[output_symbol];
    if (fft_subtract[output_symbol] || in_frame_end(output_symbol, frame_index))
      return;
    order_checked_samples++;
    if (fft_data === afe_samples[first + frame_index] || mismatch_sample >= 0)
      return;
    mismatch_sample = frame_index;
    mismatch_got = fft_data;
    mismatch_expected = afe_samples[first + frame_index];
    mismatch_order = 1'b1;
    mismatch_source = 0;
    for (int offset = 1; offset <= ORDER_SEARCH && mismatch_source == 0; offset++)
      for (int sign = -1; sign <= 1; sign += 2) begin
        int index = frame_index + sign * offset;
        if (mismatch_source == 0 && first + index >= 0 && first + index < afe_sample_total
            && fft_data === afe_samples[first + index])
          mismatch_source = sign * offset;
      end
  endtask

  // The first sample of every expected symbol must leave within START_LIMIT_CYCLES cycles
  // with fft_ready high after the later of two events: the capture of the flagged sample
  // that ends the symbol, and the last sample of the symbol before it. A symbol whose last
  // sample stays in the window pipeline never frees its arm, and the next one then waits.
  // Runs with a core reset or BIST leave this out, because both hold the output back.
  task automatic check_start();
    int boundary_index;
    if (!start_check || !core_rst_n || output_symbol >= fft_symbol_number.size() || frame_index != 0) begin
      start_wait = 0;
      start_due = 1'b0;
      return;
    end
    boundary_index = fft_first_sample[output_symbol] + SYMBOL_SAMPLES;
    if (boundary_index >= afe_sample_total || capture_time[boundary_index] < 0.0)
      return;
    if (!start_due)
      starts_checked++;
    start_due = 1'b1;
    if (fft_ready)
      start_wait++;
    if (start_wait > start_wait_worst)
      start_wait_worst = start_wait;
    if (start_wait > START_LIMIT_CYCLES)
      fail($sformatf("fft symbol %0d (output symbol %0d) not started %0d cycles with fft_ready high after its boundary (AFE sample %0d) and the end of the symbol before",
                     fft_symbol_number[output_symbol], output_symbol, START_LIMIT_CYCLES, boundary_index));
  endtask

  // In the sustained run every symbol follows the first with no gap, so output symbol n
  // carries AFE samples from 8832 x (n - 1) on.
  task automatic measure_latency();
    longint afe_index = (longint'(fft_symbol_number[output_symbol]) - 1) * SYMBOL_SAMPLES + longint'(frame_index);
    real latency;
    if (afe_index < 0 || afe_index >= longint'(afe_sample_total) || capture_time[afe_index] < 0.0) begin
      fail($sformatf("fft symbol %0d sample %0d: AFE sample %0d was not captured before its output",
                     fft_symbol_number[output_symbol], frame_index, afe_index));
      return;
    end
    latency = ($realtime - capture_time[afe_index]) / core_period_ns;
    if (latency > worst_latency_cycles)
      worst_latency_cycles = latency;
  endtask

  // STATUS OUTPUT
  task automatic receive_status();
    logic [31:0] word;
    logic [31:0] expected;
    if (!(pulses_done && core_rst_n && stat_valid && stat_ready))
      return;
    word = stat_data;
    case (word[31:29])
      3'b001: begin
        if (report_second_due)
          fail($sformatf("read response %08h between the two words of a report", word));
        else if (probe_outstanding && word[28:27] == 2'd1 && word[25:16] == 10'(PROBE_ENTRY))
          receive_probe(word);
        else if (responses_received < expected_responses.size()) begin
          expected = expected_responses[responses_received];
          if (word !== expected)
            fail($sformatf("read response %0d: got %08h, expected %08h", responses_received, word, expected));
          responses_received++;
        end else if (own_responses_received < own_read_expect.size()) begin
          check_own_response(word);
          own_responses_received++;
        end else if (tail_active && tail_values.size() < tail_reads.size()) begin
          if (word[28:16] !== 13'(tail_reads[tail_values.size()]))
            fail($sformatf("read response %08h for register %02h", word, tail_reads[tail_values.size()]));
          tail_values.push_back(word[15:0]);
        end else if (cut_active && cut_values.size() < cut_reads.size()) begin
          if (word[28:16] !== 13'(cut_reads[cut_values.size()]))
            fail($sformatf("read response %08h for register %02h", word, cut_reads[cut_values.size()]));
          cut_values.push_back(word[15:0]);
        end else if (late_active && late_values.size() < late_reads.size())
          receive_late_response(word);
        else if (order_active)
          receive_order_response(word);
        else
          fail($sformatf("read response %08h beyond the %0d expected", word, expected_responses.size()));
      end
      3'b010, 3'b011: begin
        if (word[29] != report_second_due)
          fail($sformatf("report word %08h out of pairing (%s word expected)", word,
                         report_second_due ? "second" : "first"));
        else if (tail_active && report_words_received >= expected_reports.size()) begin
          receive_tail_report(word);
          report_words_received++;
          report_second_due = !report_second_due;
        end else if (cut_active && report_words_received >= expected_reports.size()) begin
          cut_reports.push_back(word);
          report_words_received++;
          report_second_due = !report_second_due;
        end else if (order_active && report_words_received >= expected_reports.size()) begin
          report_words_received++;
          report_second_due = !report_second_due;
        end else if (late_active && report_words_received >= expected_reports.size()) begin
          receive_late_report(word);
          report_words_received++;
          report_second_due = !report_second_due;
        end else if (report_words_received >= expected_reports.size())
          fail($sformatf("report word %08h beyond the %0d expected", word, expected_reports.size()));
        else begin
          expected = expected_reports[report_words_received];
          if (word !== expected && !word[29])
            fail($sformatf("report %0d word 0: got %08h (symbol %0d), expected %08h (symbol %0d)",
                           report_words_received / 2, word, word[28:13], expected, expected[28:13]));
          else if (word !== expected)
            fail($sformatf("report %0d word 1: got %08h, expected %08h", report_words_received / 2,
                           word, expected));
          report_words_received++;
          report_second_due = !report_second_due;
        end
      end
      default: fail($sformatf("status word %08h of no known kind", word));
    endcase
  endtask

  task automatic check_own_response(logic [31:0] word);
    int entry = own_read_expect[own_responses_received];
    int address = register_address(expect_key[entry]);
    if (word[28:16] !== 13'(address))
      fail($sformatf("read response %08h for register %02h (expect.txt %s)", word, address, expect_key[entry]));
    else if (longint'(word[15:0]) != expect_value[entry])
      fail($sformatf("expect.txt %s: register %02h reads %0d, expected %0d", expect_key[entry], address,
                     word[15:0], expect_value[entry]));
  endtask

  // MEMORY BIST
  task automatic watch_bist();
    if (expect_done_drop && !mbist_done)
      expect_done_drop = 1'b0;
    if (expect_done_drop && cycle > done_drop_deadline)
      fail("mbist_done still high after a new BIST request");
    if (pulses_done && core_rst_n && mbist_done && !done_before) begin
      if (mbist_fail)
        bist_fail_count++;
      else
        bist_pass_count++;
      last_bist_fail = mbist_fail;
      done_rise_cycle = cycle;
      done_rise_time = $realtime;
      // A BIST request waits until the symbol being output has been taken whole.
      if (frame_index > 0)
        fail($sformatf("BIST ran while output symbol %0d was sent up to sample %0d", output_symbol, frame_index));
      bist_follow <= 1'b0;
    end
    done_before = core_rst_n && mbist_done;
  endtask

  // TONE FEEDBACK
  function automatic logic block_eligible(int block);
    if (block_at[block] < 0)
      return final_reads_enabled;
    if (block < startup_blocks)
      return 1'b1;
    return samples_driven >= block_at[block];
  endfunction

  task automatic send_tone();
    logic idle;
    if (tone_presenting && tone_valid && tone_ready && core_rst_n) begin
      if (tone_is_orphan)
        tone_is_orphan = 1'b0;
      else if (probe_presenting) begin
        probe_presenting = 1'b0;
        probe_outstanding = 1'b1;
      end else begin
        track_packet(tone_data);
        word_pointer++;
        if (word_pointer == block_length[block_pointer]) begin
          block_pointer++;
          word_pointer = 0;
        end
      end
      tone_presenting = 1'b0;
      tone_wait = 0;
      tone_word_hold = cycle + longint'(tone_word_cycles) - 1;
    end
    while (block_pointer < block_at.size() && block_length[block_pointer] == 0)
      block_pointer++;

    // After every core reset the first cycle carries a payload word with no packet open,
    // which the parser must take only after the tone-model clear and then drop.
    if (release_now) begin
      tone_presenting = 1'b1;
      tone_is_orphan = 1'b1;
      tone_valid <= 1'b1;
      tone_data <= ORPHAN_WORD;
      return;
    end
    if (in_reset) begin
      tone_presenting = 1'b0;
      tone_is_orphan = 1'b0;
      tone_valid <= 1'b0;
      return;
    end
    if (!startup_done && block_pointer >= startup_blocks && !tone_presenting)
      startup_done = 1'b1;

    if (tone_presenting) begin
      tone_wait++;
      if (tone_wait > TONE_WAIT_CYCLES)
        fail($sformatf("tone word %08h not taken within %0d cycles", tone_data, TONE_WAIT_CYCLES));
      return;
    end

    if (probe_now()) begin
      tone_presenting = 1'b1;
      probe_presenting = 1'b1;
      tone_valid <= 1'b1;
      tone_data <= PROBE_HEADER;
      return;
    end

    idle = cycle < tone_hold_until || cycle < tone_word_hold || block_pointer >= block_at.size()
        || !block_eligible(block_pointer);
    if (!idle && random_ready && tone_gap_run < 3 && next_random() % 4 == 0) begin
      tone_gap_run++;
      idle = 1'b1;
    end else if (!idle)
      tone_gap_run = 0;
    if (idle) begin
      tone_valid <= 1'b0;
      return;
    end
    tone_presenting = 1'b1;
    tone_valid <= 1'b1;
    tone_data <= tone_words[block_first[block_pointer] + word_pointer];
  endtask

  // WORST-CASE REFIT
  // After the full run's case, with six components active, the bench sets a kernel span of
  // 31, a fixed floor of 65,535 (FLOOR_MIN with CLIP_SHIFT and SMOOTH_SHIFT 0), THRESH 255 and
  // GAIN_SHIFT 7, and continues the AFE stream with zeros for two symbols. Every TONES packet
  // of that tail carries I = 16,000 on every entry. The refit of the second tail symbol then
  // moves each amplitude by at most 256 in each part, so that all six stay below the
  // threshold T of 255 x 65,535 and are released, and it finds six new components, whose
  // metric 16,000^2 is above T. Read-back before and after shows it: every slot is active
  // both times, with an amplitude under 2,800 before, and after it a squared amplitude of at
  // least T and a frequency word on the grid of new components (a multiple of 256). Outputs
  // of the tail are not judged.
  logic        tail_active = 1'b0;
  int          tail_reads[$];
  logic [15:0] tail_values[$];
  int          tail_target_symbol = 0;
  logic        tail_report_seen = 1'b0;
  int          tail_refits = 0;
  int          worst_refit_cycles = 0;

  task automatic add_block(int at, logic [31:0] words[$]);
    block_at.push_back(at);
    block_first.push_back(tone_words.size());
    block_length.push_back(words.size());
    foreach (words[i])
      tone_words.push_back(words[i]);
  endtask

  // COMP_FREQ_HI, COMP_AI, COMP_AQ and COMP_FREQ_LO of every slot
  task automatic read_slots(int at);
    logic [31:0] words[$];
    for (int slot = 0; slot < SLOTS; slot++)
      for (int base = 'h20; base <= 'h50; base += 'h10) begin
        words.push_back(REG_READ_HEADER | 32'(base + slot));
        tail_reads.push_back(base + slot);
      end
    add_block(at, words);
  endtask

  task automatic wait_tail(int values, string what);
    int waited = 0;
    while (!failed && (tail_values.size() < values || block_pointer < block_at.size())) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4 * EXTENDED_SYMBOL_CYCLES) begin
        fail($sformatf("worst-case refit: %s not read back", what));
        return;
      end
    end
  endtask

  function automatic longint squared(logic [15:0] value_i, logic [15:0] value_q);
    return longint'(signed'(value_i)) ** 2 + longint'(signed'(value_q)) ** 2;
  endfunction

  task automatic run_worst_refit();
    logic [31:0] words[$];
    int queued;
    int next_flag;
    int tail_end;
    int first_after;
    longint power;
    longint threshold = longint'(WORST_THRESH) * longint'(WORST_FLOOR);

    // numbers of output symbols still waiting for feedback, and the next boundary
    queued = case_output_symbols;
    foreach (tone_words[i])
      if (tone_words[i][31:28] == 4'h8)
        queued--;
    queued = queued > 3 ? 3 : queued;
    next_flag = ((samples_driven + SYMBOL_SAMPLES - 1) / SYMBOL_SAMPLES) * SYMBOL_SAMPLES;
    tail_target_symbol = next_flag / SYMBOL_SAMPLES + 1;
    tail_end = next_flag + SYMBOL_SAMPLES + 1300;
    tail_active = 1'b1;

    // slots at the end of the case
    read_slots(samples_driven);
    wait_tail(4 * SLOTS, "slots before the tail");
    for (int slot = 0; slot < SLOTS && !failed; slot++) begin
      if (!tail_values[4 * slot][15])
        fail($sformatf("worst-case refit: slot %0d is free at the end of the case", slot));
      power = squared(tail_values[4 * slot + 1], tail_values[4 * slot + 2]);
      if (power >= 64'd2800 * 64'd2800)
        fail($sformatf("worst-case refit: slot %0d has a squared amplitude of %0d before the tail", slot, power));
    end
    if (failed)
      return;
    first_after = tail_values.size();

    // KERNEL_HALF to GAIN_SHIFT, feedback of every queued output symbol, read-back after the commit
    words = '{32'h9006_0006, 32'd31, 32'(WORST_THRESH), 32'(WORST_FLOOR), 32'd0, 32'd0, 32'd7};
    add_block(samples_driven, words);
    words = '{TONES_HEADER};
    for (int entry = 0; entry < 256; entry++)
      words.push_back(FLAT_TONE_WORD);
    for (int i = 0; i <= queued; i++)
      add_block(next_flag + 1000, words);
    read_slots(next_flag + SYMBOL_SAMPLES + 300);

    // zeros up to the read-back
    for (int i = afe_sample_total; i < tail_end; i++)
      afe_lines.push_back(0);
    capture_time = new[tail_end](capture_time);
    for (int i = afe_sample_total; i < tail_end; i++)
      capture_time[i] = -1.0;
    afe_sample_total = tail_end;
    afe_done = 1'b0;

    wait_tail(8 * SLOTS, "slots after the tail");
    if (failed)
      return;
    if (!tail_report_seen)
      fail($sformatf("worst-case refit: no report of symbol %0d", tail_target_symbol));
    if (tail_refits != 1)
      fail($sformatf("worst-case refit: %0d refits measured in the tail, not one", tail_refits));
    for (int slot = 0; slot < SLOTS && !failed; slot++) begin
      int base = first_after + 4 * slot;
      power = squared(tail_values[base + 1], tail_values[base + 2]);
      if (!tail_values[base][15] || power < threshold || tail_values[base + 3][7:0] != 8'd0)
        fail($sformatf("worst-case refit: slot %0d not a new component (%s, squared amplitude %0d, frequency %02h%04h)",
                       slot, tail_values[base][15] ? "active" : "free", power, tail_values[base][6:0],
                       tail_values[base + 3]));
    end
    if (!failed)
      $display("rfc_tb: worst-case refit of symbol %0d: six slots updated, released and found again with K = 31",
               tail_target_symbol);
  endtask

  task automatic receive_tail_report(logic [31:0] word);
    if (word[29] || word[28:13] != 16'(tail_target_symbol))
      return;
    tail_report_seen = 1'b1;
    if (word[12:9] != 4'(SLOTS) || word[8] || !word[7] || word[6])
      fail($sformatf("worst-case refit: report %08h of symbol %0d, not six components from a refit that ran in time",
                     word, tail_target_symbol));
  endtask

  // REFIT PROBE
  // The refit's end is seen at the ports through a kernel MEM_READ, which waits with tone_ready
  // low until the refit ends. In a run with a continuous AFE stream and no AFE reset the sample
  // 8,832 x k carries the first-sample flag. From its capture at the AFE input the bench counts
  // REFIT_START core cycles to the refit start, and offers the read PROBE_DELAY_CYCLES later. The
  // measure runs to the read response, so it includes the crossing of the flagged sample and the
  // read, about ten cycles more than the refit itself. A refit that does not run answers at once.
  // A refit is left unprobed when a case block is due before the limit, so that no block waits.
  int          refit_start_register = REFIT_START_RESET;
  logic [7:0]  track_tag = 8'd0;
  int          track_left = 0;
  int          track_index = 0;
  logic [15:0] track_argument = 16'd0;
  logic [15:0] probe_kernel_i = 16'd0;
  logic [15:0] probe_kernel_q = 16'd0;
  logic        probe_kernel_known = 1'b0;
  realtime     probe_times[$];           // refit start times, estimated
  realtime     probe_boundary_times[$];  // the boundary after each
  realtime     probe_start = 0.0;
  realtime     probe_boundary = 0.0;
  logic        probe_presenting = 1'b0;
  logic        probe_outstanding = 1'b0;
  int          refits_measured = 0;
  int          probes_skipped = 0;
  int          refit_cycles_worst = 0;

  // Register writes and kernel writes of the tone stream, as far as the probe needs them
  task automatic track_packet(logic [31:0] word);
    int length;
    if (word[31]) begin
      track_tag = 8'(word[30:28]);
      length = int'(word[27:16]);
      track_argument = word[15:0];
      track_index = 0;
      track_left = 0;
      if (track_tag == 1 && length >= 1 && length <= 64 && word[15:8] == 8'd0)
        track_left = length;
      if (track_tag == 3 && word[15:14] == 2'd1 && length >= 2 && length <= 1024 && length % 2 == 0
          && int'(word[9:0]) + length / 2 <= 512)
        track_left = length;
      return;
    end
    if (track_left == 0)
      return;
    if (track_tag == 1 && ((int'(track_argument[7:0]) + track_index) & 255) == 'h0d)
      refit_start_register = int'(word[15:0]);
    if (track_tag == 3 && int'(track_argument[9:0]) + track_index / 2 == PROBE_ENTRY) begin
      if (track_index % 2 == 0)
        probe_kernel_i = word[15:0];
      else begin
        probe_kernel_q = word[15:0];
        probe_kernel_known = 1'b1;
      end
    end
    track_index++;
    track_left--;
  endtask

  task automatic schedule_probe();
    int refit_start = refit_start_register > REFIT_START_MAX ? REFIT_START_MAX : refit_start_register;
    probe_times.push_back($realtime + real'(refit_start) * core_period_ns);
    probe_boundary_times.push_back($realtime + real'(SYMBOL_SAMPLES) * AFE_PERIOD_NS);
  endtask

  function automatic logic probe_now();
    int window_samples = $rtoi($ceil(real'(REFIT_LIMIT_CYCLES) * core_period_ns / AFE_PERIOD_NS));
    if (cut_active || probe_times.size() == 0
        || $realtime < probe_times[0] + real'(PROBE_DELAY_CYCLES) * core_period_ns)
      return 1'b0;
    probe_start = probe_times.pop_front();
    probe_boundary = probe_boundary_times.pop_front();
    if (afe_done || probe_outstanding || word_pointer != 0 || !startup_done
        || (block_pointer < block_at.size() && block_at[block_pointer] >= 0
            && block_at[block_pointer] <= samples_driven + window_samples)) begin
      probes_skipped++;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic receive_probe(logic [31:0] word);
    int cycles;
    if (word[26]) begin
      cycles = $rtoi($ceil(($realtime - probe_start) / core_period_ns));
      refits_measured++;
      if (tail_active) begin
        tail_refits++;
        worst_refit_cycles = cycles;
      end else if (cycles > refit_cycles_worst)
        refit_cycles_worst = cycles;
      $display("rfc_tb: refit from %0.0f ns answered after %0d cycles", probe_start, cycles);
      if (cycles > REFIT_LIMIT_CYCLES)
        fail($sformatf("refit from %0.0f ns still running after %0d cycles (limit %0d)", probe_start, cycles,
                       REFIT_LIMIT_CYCLES));
      if ($realtime >= probe_boundary)
        fail($sformatf("refit from %0.0f ns still running at the next boundary", probe_start));
      if (probe_kernel_known && word[15:0] !== probe_kernel_i)
        fail($sformatf("kernel entry %0d read during a refit: I half %04h, written %04h", PROBE_ENTRY,
                       word[15:0], probe_kernel_i));
    end else begin
      if (probe_kernel_known && word[15:0] !== probe_kernel_q)
        fail($sformatf("kernel entry %0d read during a refit: Q half %04h, written %04h", PROBE_ENTRY,
                       word[15:0], probe_kernel_q));
      probe_outstanding = 1'b0;
    end
  endtask

  // EVENTS AND READY INPUTS
  task automatic serve_events();
    while (events_served < events_fired) begin
      int argument = event_argument[events_served];
      case (event_kind[events_served])
        EVENT_STALL:
          if (argument > stall_left)
            stall_left = argument;
        EVENT_TONE_STALL:
          tone_hold_until = cycle + longint'(argument);
        EVENT_BIST:
          request_bist();
        default: ;
      endcase
      events_served++;
    end
    if (own_bist_requests > 0) begin
      request_bist();
      own_bist_requests--;
    end
  endtask

  task automatic request_bist();
    bist_pulse_left = BIST_REQUEST_CYCLES;
    bist_events++;
    if (follow_during_bist)
      bist_follow <= 1'b1;
    if (mbist_done) begin
      expect_done_drop = 1'b1;
      done_drop_deadline = cycle + longint'(BIST_REQUEST_CYCLES) + longint'(DONE_DROP_CYCLES);
    end
  endtask

  task automatic drive_inputs();
    logic ready = 1'b1;
    if (stall_left > 0) begin
      ready = 1'b0;
      stall_left--;
    end
    if (random_ready) begin
      if (ready_low_run < 3 && next_random() % 4 == 0) begin
        ready = 1'b0;
        ready_low_run++;
      end else
        ready_low_run = 0;
      if (stat_low_run < 8 && next_random() % 2 == 0) begin
        stat_ready <= 1'b0;
        stat_low_run++;
      end else begin
        stat_ready <= 1'b1;
        stat_low_run = 0;
      end
    end
    fft_ready_drive <= ready;
    if (order_active)
      stat_ready <= order_stat_ready();
    if (late_active)
      stat_ready <= late_stat_ready;

    if (bist_pulse_left > 0) begin
      mbist_start <= 1'b1;
      bist_pulse_left--;
    end else
      mbist_start <= 1'b0;
  endtask

  // RUN CONTROL
  function automatic string progress();
    return $sformatf("AFE samples %0d of %0d, tone blocks %0d of %0d, events %0d of %0d, output symbols %0d of %0d (at sample %0d), read responses %0d of %0d, report words %0d of %0d, bench reads %0d of %0d",
                     samples_driven, afe_sample_total, block_pointer, file_blocks, events_fired,
                     event_index.size(), output_symbol, fft_symbol_number.size(), frame_index,
                     responses_received, expected_responses.size(), report_words_received,
                     expected_reports.size(), own_responses_received, own_read_expect.size());
  endfunction

  function automatic logic inputs_finished();
    return afe_done && events_fired == event_index.size() && events_served == events_fired
        && block_pointer >= file_blocks && !tone_presenting && !probe_outstanding;
  endfunction

  function automatic logic outputs_finished();
    return output_symbol == fft_symbol_number.size() && frame_index == 0
        && responses_received == expected_responses.size()
        && report_words_received == expected_reports.size();
  endfunction

  initial begin
    wait (setup_done);
    while (!(inputs_finished() && outputs_finished()))
      repeat (64) @(posedge core_clk);
    final_reads_enabled = 1'b1;
    while (own_responses_received < own_read_expect.size() || block_pointer < block_at.size())
      repeat (16) @(posedge core_clk);
    repeat (QUIET_CYCLES) @(posedge core_clk);
    if (!outputs_finished())
      fail($sformatf("output after the expected end: %s", progress()));
    case_bist_runs = bist_pass_count + bist_fail_count;
    case_bist_fail_runs = bist_fail_count;
    case_output_symbols = output_symbol;
    case_reports = report_words_received / 2;
    if (!failed) run_listed_bist();
    if (!failed && worst_refit) run_worst_refit();
    if (!failed && order_run) run_order_case();
    if (!failed && copy_cut_run) run_copy_cut();
    if (!failed && search_cut_run) run_search_cut();
    if (!failed) run_late_case();
    finish_run();
  end

  // LISTED BIST RUNS
  // The request goes out once the previous run's result has been seen, and mbist_done must
  // fall and rise again for each run.
  task automatic run_listed_bist();
    int results;
    if (listed_run.size() == 0)
      return;
    if (listed_run[0] != case_bist_runs + 1) begin
      fail($sformatf("faults.txt begins at BIST run %0d, but the case ended after %0d BIST runs",
                     listed_run[0], case_bist_runs));
      return;
    end
    foreach (listed_run[i]) begin
      results = bist_pass_count + bist_fail_count;
      own_bist_requests++;
      while (bist_pass_count + bist_fail_count == results)
        @(posedge core_clk);
      if (last_bist_fail !== (listed_macro[i] != "none")) begin
        if (listed_macro[i] == "none")
          fail($sformatf("BIST run %0d with no stuck bit ended with mbist_fail high", listed_run[i]));
        else
          fail($sformatf("BIST run %0d ended with mbist_fail low, with bit %0d of %s address %0d stuck at %0d",
                         listed_run[i], listed_bit[i], listed_macro[i], listed_address[i], listed_value[i]));
        return;
      end
      $display("rfc_tb: BIST run %0d, stuck bit in %s: mbist_fail %b", listed_run[i], listed_macro[i], last_bist_fail);
    end
  endtask

  task automatic finish_run();
    longint measured;
    foreach (expect_key[i]) begin
      if (register_address(expect_key[i]) >= 0)
        continue;
      case (expect_key[i])
        "output_symbols":    measured = longint'(case_output_symbols);
        "discarded_symbols": measured = longint'(discarded_symbols);
        "reports":           measured = longint'(case_reports);
        "read_responses":    measured = longint'(responses_received);
        "bist_runs":         measured = longint'(case_bist_runs);
        "bist_fail_runs":    measured = longint'(case_bist_fail_runs);
        default:             measured = -1;
      endcase
      if (measured != expect_value[i])
        fail($sformatf("expect.txt %s: measured %0d, expected %0d", expect_key[i], measured, expect_value[i]));
    end
    if (test_name == "bist" && (bist_pass_count == 0 || bist_fail_count == 0))
      fail($sformatf("BIST run ended with %0d passing and %0d failing BIST results, not one of each",
                     bist_pass_count, bist_fail_count));
    if (bist_pass_count + bist_fail_count < bist_events)
      fail($sformatf("%0d mbist_start requests but %0d BIST results", bist_events,
                     bist_pass_count + bist_fail_count));
    if (measure_figures) begin
      if (measured_symbols == 0)
        fail("no output symbol was sent with fft_ready high throughout");
      $display("FIGURE symbol_cycles %0d", worst_symbol_cycles);
      $display("FIGURE latency_over_symbol_cycles %0d",
               $rtoi($ceil(worst_latency_cycles - real'(EXTENDED_SYMBOL_CYCLES))));
    end
    if (refit_probe) begin
      if (refits_measured == 0)
        fail("no refit was measured");
      $display("rfc_tb: %0d refits measured, %0d not probed (a tone block due, or the AFE stream ended)",
               refits_measured, probes_skipped);
      $display("FIGURE refit_cycles %0d", refit_cycles_worst);
    end
    if (worst_refit)
      $display("FIGURE worst_refit_cycles %0d", worst_refit_cycles);
    report_order_summary();
    $display("rfc_tb: %0d samples of %0d symbols without subtraction matched their input samples",
             order_checked_samples, order_checked_symbols);
    if (start_check)
      $display("rfc_tb: %0d output starts checked, at most %0d cycles with fft_ready high after their boundary or the symbol before",
               starts_checked, start_wait_worst);
    if (!failed && !rule_violation) begin
      $display("rfc_tb: %0d output symbols, %0d discarded at a reset, %0d read responses, %0d reports, %0d BIST results",
               output_symbol, discarded_symbols, responses_received, report_words_received / 2,
               bist_pass_count + bist_fail_count);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // REPORT ORDER
  // A report falls due within REPORT_DUE_CYCLES of the AFE edge that takes the first sample of
  // the next symbol. From then on at most one read response word may enter the status output
  // buffer ahead of it, so at the port a report follows at most the words that the buffer held
  // at that point and one more read response. The buffer can hold a second word only if the
  // word on the port was not taken at the edge before. The bench finds the first samples as the
  // AFE symbol counter does: every 8,832 samples from the first, and from each sample at which
  // an AFE reset or a realignment restarts the count (the first sample after the reset, and
  // sample 0 of each symbol in fft.txt). Every report must follow a first sample found so.
  localparam int REPORT_DUE_CYCLES = 13;

  int      order_restarts[$];          // sample indices that restart the symbol count, ascending
  int      order_restart_pointer = 0;
  int      order_watched = 0;          // next sample whose capture is looked for
  int      order_count = 0;            // samples since the last first sample, modulo a symbol
  realtime order_due_time = 0.0;
  logic    order_open = 1'b0;          // a first sample seen and its report not yet taken
  logic    order_counting = 1'b0;      // the due point has passed
  int      order_held = 0;             // words in the buffer at the due point, at most
  int      order_responses = 0;        // read response words taken since the due point
  logic    order_stalled = 1'b0;       // a word was offered and not taken at the previous edge
  int      order_judged = 0;
  int      order_judged_full = 0;      // reports due while the buffer held two words
  int      order_worst = 0;            // most read responses ahead of a report, past the held words

  task automatic predict_restarts();
    int restarts[$];
    foreach (event_kind[i])
      if (event_kind[i] == EVENT_AFE_RESET)
        restarts.push_back(event_index[i]);
    foreach (fft_first_sample[i])
      restarts.push_back(fft_first_sample[i]);
    restarts.sort();
    foreach (restarts[i])
      if (order_restarts.size() == 0 || restarts[i] != order_restarts[order_restarts.size() - 1])
        order_restarts.push_back(restarts[i]);
  endtask

  always @(posedge core_clk)
    if (setup_done)
      watch_report_order();

  task automatic watch_report_order();
    logic restart;

    // first samples among the captured ones
    while (order_watched < afe_sample_total && capture_time[order_watched] >= 0.0) begin
      while (order_restart_pointer < order_restarts.size() && order_restarts[order_restart_pointer] < order_watched)
        order_restart_pointer++;
      restart = order_restart_pointer < order_restarts.size() && order_restarts[order_restart_pointer] == order_watched;
      if (order_count == 0 || restart) begin
        order_count = 0;
        order_due_time = capture_time[order_watched] + real'(REPORT_DUE_CYCLES) * core_period_ns;
        order_open = 1'b1;
        order_counting = 1'b0;
      end
      order_count = (order_count + 1) % SYMBOL_SAMPLES;
      order_watched++;
    end

    if (!(pulses_done && core_rst_n)) begin
      order_open = 1'b0;
      order_stalled = 1'b0;
      return;
    end

    // due point
    if (order_open && !order_counting && $realtime >= order_due_time) begin
      order_counting = 1'b1;
      order_held = !stat_valid ? 0 : (order_stalled ? 2 : 1);
      order_responses = 0;
    end

    // words taken
    if (stat_valid && stat_ready) begin
      if (stat_data[31:29] == 3'b001 && order_counting)
        order_responses++;
      if (stat_data[31:29] == 3'b010)
        judge_report_order(stat_data);
    end
    order_stalled = stat_valid && !stat_ready;
  endtask

  task automatic judge_report_order(logic [31:0] word);
    int extra;
    if (!order_open) begin
      fail($sformatf("report %08h (symbol %0d) with no first sample found since the last report", word, word[28:13]));
      return;
    end
    extra = order_counting ? order_responses - order_held : 0;
    if (extra > 1)
      fail($sformatf("report %08h (symbol %0d) behind %0d read response words taken after it fell due, with at most %0d words in the buffer then",
                     word, word[28:13], order_responses, order_held));
    if (extra > order_worst)
      order_worst = extra;
    order_judged++;
    if (order_counting && order_held == 2)
      order_judged_full++;
    order_open = 1'b0;
  endtask

  // REPORT ORDER CASE
  // After the config run's case the AFE stream goes on with zeros over two more boundaries, and
  // a block of kernel MEM_READs is sent across each. stat_ready is low from 20 samples before
  // the first sample of the next symbol to 20 after it, so that two read responses fill the
  // buffer and a third waits while the report falls due. It is then high in one cycle of four,
  // so that the report's first word enters the buffer behind a stalled word and its second word
  // has to wait. Both reports must be judged with the buffer full at their due point.
  localparam int ORDER_BOUNDARIES = 2;
  localparam int ORDER_READS = 32;             // kernel MEM_READs across each boundary
  localparam int ORDER_LEAD_SAMPLES = 40;      // reads start this many samples before the first sample
  localparam int ORDER_STALL_SAMPLES = 20;
  localparam int ORDER_PULSE_CYCLES = 32;
  localparam int ORDER_END_SAMPLES = 64;
  localparam logic [31:0] KERNEL_READ_HEADER = 32'hc000_4000;

  logic order_run = 1'b0;
  logic order_active = 1'b0;
  int   order_firsts[$];                       // first samples of the boundaries in the case
  int   order_stall_pointer = 0;
  int   order_pulse_left = 0;
  int   order_words = 0;                       // read response words of the case taken

  function automatic int order_entry(int word_number);
    return (word_number / 2) % 64;
  endfunction

  task automatic run_order_case();
    logic [31:0] words[$];
    int first;
    int tail_end;
    int waited = 0;
    int judged_before = order_judged;
    int full_before = order_judged_full;

    // next first sample with room for the reads ahead of it
    first = afe_sample_total + (SYMBOL_SAMPLES - order_count) % SYMBOL_SAMPLES;
    if (first - afe_sample_total < ORDER_LEAD_SAMPLES)
      first += SYMBOL_SAMPLES;
    for (int i = 0; i < ORDER_BOUNDARIES; i++)
      order_firsts.push_back(first + i * SYMBOL_SAMPLES);
    tail_end = order_firsts[ORDER_BOUNDARIES - 1] + ORDER_END_SAMPLES;

    // reports on, refit start well away from the boundaries
    words = '{32'h9001_0001, 32'h0000_0003, 32'h9001_000d, 32'(REFIT_START_RESET)};
    add_block(samples_driven, words);
    for (int boundary = 0; boundary < ORDER_BOUNDARIES; boundary++) begin
      words.delete();
      for (int i = 0; i < ORDER_READS; i++)
        words.push_back(KERNEL_READ_HEADER | 32'(order_entry(2 * (boundary * ORDER_READS + i))));
      add_block(order_firsts[boundary] - ORDER_LEAD_SAMPLES, words);
    end

    // zeros past the last boundary
    for (int i = afe_sample_total; i < tail_end; i++)
      afe_lines.push_back(0);
    capture_time = new[tail_end](capture_time);
    for (int i = afe_sample_total; i < tail_end; i++)
      capture_time[i] = -1.0;
    afe_sample_total = tail_end;
    afe_done = 1'b0;
    order_active = 1'b1;

    while (!failed && (order_words < 2 * ORDER_READS * ORDER_BOUNDARIES || block_pointer < block_at.size()
                       || order_judged - judged_before < ORDER_BOUNDARIES)) begin
      @(posedge core_clk);
      waited++;
      if (waited > (ORDER_BOUNDARIES + 1) * EXTENDED_SYMBOL_CYCLES) begin
        fail($sformatf("report order case: %0d of %0d read response words and %0d of %0d reports after %0d cycles",
                       order_words, 2 * ORDER_READS * ORDER_BOUNDARIES, order_judged - judged_before,
                       ORDER_BOUNDARIES, waited));
        return;
      end
    end
    repeat (QUIET_CYCLES) @(posedge core_clk);
    if (!failed && order_judged_full - full_before < ORDER_BOUNDARIES)
      fail($sformatf("report order case: %0d of %0d reports fell due with two words in the buffer",
                     order_judged_full - full_before, ORDER_BOUNDARIES));
  endtask

  function automatic logic order_stat_ready();
    logic ready = 1'b1;
    if (order_stall_pointer < order_firsts.size()) begin
      if (samples_driven >= order_firsts[order_stall_pointer] + ORDER_STALL_SAMPLES) begin
        order_stall_pointer++;
        order_pulse_left = ORDER_PULSE_CYCLES;
      end else if (samples_driven >= order_firsts[order_stall_pointer] - ORDER_STALL_SAMPLES)
        ready = 1'b0;
    end
    if (order_pulse_left > 0) begin
      ready = order_pulse_left % 4 == 0;
      order_pulse_left--;
    end
    return ready;
  endfunction

  task automatic receive_order_response(logic [31:0] word);
    logic [31:0] expected = {3'b001, 2'd1, order_words % 2 == 0, 10'(order_entry(order_words)), 16'h0000};
    if (order_words >= 2 * ORDER_READS * ORDER_BOUNDARIES)
      fail($sformatf("read response %08h beyond the report order case's reads", word));
    else if (word[31:16] !== expected[31:16])
      fail($sformatf("report order case: read response %0d is %08h, expected kernel entry %0d, %s half",
                     order_words, word, order_entry(order_words), order_words % 2 == 0 ? "I" : "Q"));
    order_words++;
  endtask

  task automatic report_order_summary();
    $display("rfc_tb: %0d reports judged against the report order, %0d of them due with a full status buffer; at most %0d read response words went ahead of a report besides those buffered",
             order_judged, order_judged_full, order_worst);
  endtask

  // REFIT CUT BY THE BOUNDARY
  // After the impulse run's case and after the stall run's, the AFE stream goes on with zeros
  // over three boundaries. Each tail answers the output symbols still queued with impulse-flagged
  // packets, and then the bench reads every slot's COMP registers, OVERRUNS, MERGED, the floor and
  // TONE_BASE early in each tail symbol. A TONES packet of a tail that is not impulse-flagged
  // carries I = 16,000 at three model entries and zeros elsewhere. The cases' kernel is exactly 1
  // at offset 0 and 0 elsewhere at fraction 0, so a refit that runs to its end finds exactly these
  // three components, each on its entry's tone, and leaves the other components as they are,
  // since their entries hold zeros. Outputs of the tails are not judged.
  //
  // Copy cut (impulse run): THRESH 2 and REFIT_START 29,000, and the tail's tone words go one
  // every four cycles. The packet of the first tail symbol starts at symbol-timer phase about
  // 28,850, so its merge ends near 29,870 and the refit's copy, which waits for it, is cut by the
  // boundary. That symbol's report has overrun and ran set, and the previous parameters stand.
  // The next symbol's feedback is impulse-flagged and its refit starts at 25,000. MERGED has not
  // moved since the cut copy, so that refit does not run, its report has ran clear and the floor
  // of the cut copy, and the parameters stand again.
  //
  // Search cut (stall run): THRESH 1, FLOOR_MIN 0, MAX_AGE 3 and REFIT_START 28,200, with
  // feedback after each output. The first tail refit creates components and is cut during its
  // search. The next refit starts at 20,000 and ends in time, with the three components added.
  localparam int CUT_SYMBOLS = 4;                  // watchdog allowance
  localparam int CUT_PEAKS[3] = '{120, 190, 230};
  localparam int CUT_READ_SAMPLES = 300;           // reads after a boundary
  localparam int CUT_FEEDBACK_SAMPLES = 5300;      // feedback after the output, at about 18,000 cycles
  localparam int CUT_END_SAMPLES = 400;
  localparam int COPY_CUT_SAMPLES = 8495;          // feedback at about 28,850 cycles
  localparam int COPY_CUT_WORD_CYCLES = 4;
  localparam int COPY_CUT_NEXT_START = 25000;
  localparam int SEARCH_CUT_START = 28200;
  localparam int SEARCH_CUT_NEXT_START = 20000;
  localparam int PEAK_LOW = 15900;                 // bounds of a new amplitude
  localparam int PEAK_HIGH = 16100;
  localparam int SNAPSHOT_REGISTERS = 4 * SLOTS + 5;
  localparam int SNAPSHOT_OVERRUNS = 4 * SLOTS;
  localparam int SNAPSHOT_MERGED = 4 * SLOTS + 1;
  localparam int SNAPSHOT_FLOOR_LO = 4 * SLOTS + 2;
  localparam int SNAPSHOT_FLOOR_HI = 4 * SLOTS + 3;
  localparam int SNAPSHOT_TONE_BASE = 4 * SLOTS + 4;

  typedef logic [31:0] word_list[$];

  logic        copy_cut_run = 1'b0;
  logic        search_cut_run = 1'b0;
  logic        cut_active = 1'b0;
  int          cut_reads[$];
  logic [15:0] cut_values[$];
  logic [31:0] cut_reports[$];                     // both words of each report

  function automatic logic is_peak(int entry);
    foreach (CUT_PEAKS[i])
      if (CUT_PEAKS[i] == entry)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic word_list tones_packet(logic impulse);
    word_list words = '{TONES_HEADER | 32'(impulse)};
    for (int entry = 0; entry < 256; entry++)
      words.push_back(!impulse && is_peak(entry) ? FLAT_TONE_WORD : 32'h0000_0000);
    return words;
  endfunction

  // settings, then the queued output symbols answered
  task automatic begin_cut(word_list words, output int first_flag);
    int queued = case_output_symbols;
    word_list packet = tones_packet(1'b1);
    foreach (tone_words[i])
      if (tone_words[i][31:28] == 4'h8)
        queued--;
    queued = queued > 4 ? 4 : queued;
    for (int i = 0; i < queued; i++)
      foreach (packet[j])
        words.push_back(packet[j]);
    add_block(samples_driven, words);
    first_flag = ((samples_driven + SYMBOL_SAMPLES - 1) / SYMBOL_SAMPLES) * SYMBOL_SAMPLES;
    cut_active = 1'b1;
  endtask

  // COMP registers of every slot, then OVERRUNS, MERGED, FLOOR_LO, FLOOR_HI and TONE_BASE
  task automatic read_snapshot(int at, word_list words);
    int addresses[$];
    for (int slot = 0; slot < SLOTS; slot++)
      for (int base = 'h20; base <= 'h50; base += 'h10)
        addresses.push_back(base + slot);
    addresses.push_back('h12);
    addresses.push_back('h16);
    addresses.push_back('h14);
    addresses.push_back('h15);
    addresses.push_back('h03);
    foreach (addresses[i]) begin
      words.push_back(REG_READ_HEADER | 32'(addresses[i]));
      cut_reads.push_back(addresses[i]);
    end
    add_block(at, words);
  endtask

  task automatic extend_stream(int last);
    for (int i = afe_sample_total; i < last; i++)
      afe_lines.push_back(0);
    capture_time = new[last](capture_time);
    for (int i = afe_sample_total; i < last; i++)
      capture_time[i] = -1.0;
    afe_sample_total = last;
    afe_done = 1'b0;
  endtask

  task automatic wait_snapshot(string what, int number);
    int waited = 0;
    while (!failed && cut_values.size() < (number + 1) * SNAPSHOT_REGISTERS) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2 * EXTENDED_SYMBOL_CYCLES) begin
        fail($sformatf("%s: registers of tail symbol %0d not read back: %s", what, number, progress()));
        return;
      end
    end
  endtask

  function automatic logic [15:0] snapshot(int number, int index);
    return cut_values[number * SNAPSHOT_REGISTERS + index];
  endfunction

  function automatic logic slot_active(int number, int slot);
    logic [15:0] value = snapshot(number, 4 * slot);
    return value[15];
  endfunction

  function automatic int active_slots(int number);
    int count = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_active(number, slot))
        count++;
    return count;
  endfunction

  function automatic int slot_frequency(int number, int slot);
    logic [15:0] high = snapshot(number, 4 * slot);
    return int'({high[6:0], snapshot(number, 4 * slot + 3)});
  endfunction

  function automatic logic [31:0] report_word(int symbol, int active, logic overrun, logic ran);
    return {3'b010, 16'(symbol), 4'(active), overrun, ran, 1'b0, 1'b1, 5'd0};
  endfunction

  function automatic logic [31:0] floor_word(int number);
    logic [31:0] floor = {snapshot(number, SNAPSHOT_FLOOR_HI), snapshot(number, SNAPSHOT_FLOOR_LO)};
    return {3'b011, floor > 32'h1fff_ffff ? 29'h1fff_ffff : floor[28:0]};
  endfunction

  task automatic check_report(string what, int symbol, logic [31:0] first, logic floor_known, logic [31:0] second);
    int index = -1;
    for (int i = 0; i + 1 < cut_reports.size(); i += 2)
      if (cut_reports[i][28:13] == 16'(symbol))
        index = i;
    if (index < 0)
      fail($sformatf("%s: no report of symbol %0d", what, symbol));
    else if (cut_reports[index] !== first)
      fail($sformatf("%s: report of symbol %0d word 0: got %08h, expected %08h", what, symbol,
                     cut_reports[index], first));
    else if (floor_known && cut_reports[index + 1] !== second)
      fail($sformatf("%s: report of symbol %0d word 1: got %08h, expected %08h", what, symbol,
                     cut_reports[index + 1], second));
  endtask

  task automatic check_counter(string what, int number, int index, int added);
    logic [15:0] expected = snapshot(0, index) + 16'(added);
    if (snapshot(number, index) !== expected)
      fail($sformatf("%s: register %02h reads %0d in tail symbol %0d, expected %0d", what, cut_reads[index],
                     snapshot(number, index), number, expected));
  endtask

  task automatic check_slots_stand(string what, int number);
    for (int index = 0; index < 4 * SLOTS; index++)
      if (snapshot(number, index) !== snapshot(0, index)) begin
        fail($sformatf("%s: register %02h reads %04h in tail symbol %0d, %04h before", what, cut_reads[index],
                       snapshot(number, index), number, snapshot(0, index)));
        return;
      end
  endtask

  task automatic run_copy_cut();
    string what = "refit copy cut";
    word_list words;
    int flag;
    int symbol;
    int active;

    // reports on, THRESH 2, REFIT_START 29,000
    words = '{32'h9001_0001, 32'h0000_0003, 32'h9001_0007, 32'd2, 32'h9001_000d, 32'(REFIT_START_MAX)};
    begin_cut(words, flag);
    symbol = flag / SYMBOL_SAMPLES + 1;
    tone_word_cycles = COPY_CUT_WORD_CYCLES;
    read_snapshot(flag + CUT_READ_SAMPLES, '{});
    add_block(flag + COPY_CUT_SAMPLES, tones_packet(1'b0));
    read_snapshot(flag + SYMBOL_SAMPLES + CUT_READ_SAMPLES, '{32'h9001_000d, 32'(COPY_CUT_NEXT_START)});
    add_block(flag + SYMBOL_SAMPLES + CUT_FEEDBACK_SAMPLES, tones_packet(1'b1));
    read_snapshot(flag + 2 * SYMBOL_SAMPLES + CUT_READ_SAMPLES, '{});
    extend_stream(flag + 2 * SYMBOL_SAMPLES + CUT_END_SAMPLES);

    wait_snapshot(what, 0);
    if (failed)
      return;
    active = active_slots(0);

    // copy cut by the boundary
    wait_snapshot(what, 1);
    if (failed)
      return;
    check_report(what, symbol, report_word(symbol, active, 1'b1, 1'b1), 1'b0, 32'h0);
    if (!failed) check_slots_stand(what, 1);
    if (!failed) check_counter(what, 1, SNAPSHOT_OVERRUNS, 1);
    if (!failed) check_counter(what, 1, SNAPSHOT_MERGED, 1);
    if (failed)
      return;

    // next refit, with MERGED as at the cut copy
    wait_snapshot(what, 2);
    if (failed)
      return;
    check_report(what, symbol + 1, report_word(symbol + 1, active, 1'b0, 1'b0), 1'b1, floor_word(1));
    if (!failed) check_slots_stand(what, 2);
    if (!failed) check_counter(what, 2, SNAPSHOT_OVERRUNS, 1);
    if (!failed) check_counter(what, 2, SNAPSHOT_MERGED, 1);
    tone_word_cycles = 1;
    if (!failed)
      $display("rfc_tb: refit copy of symbol %0d cut by the boundary, refit of symbol %0d not run, %0d components standing",
               symbol, symbol + 1, active);
  endtask

  task automatic run_search_cut();
    string what = "refit search cut";
    word_list words;
    int flag;
    int symbol;
    int active;
    int tone_base;
    int found[$];

    // reports on, THRESH to REFIT_START
    words = '{32'h9001_0001, 32'h0000_0003, 32'h9007_0007, 32'd1, 32'd0, 32'd2, 32'd3, 32'd2, 32'd3,
              32'(SEARCH_CUT_START)};
    begin_cut(words, flag);
    symbol = flag / SYMBOL_SAMPLES + 1;
    read_snapshot(flag + CUT_READ_SAMPLES, '{});
    add_block(flag + CUT_FEEDBACK_SAMPLES, tones_packet(1'b0));
    read_snapshot(flag + SYMBOL_SAMPLES + CUT_READ_SAMPLES, '{32'h9001_000d, 32'(SEARCH_CUT_NEXT_START)});
    add_block(flag + SYMBOL_SAMPLES + CUT_FEEDBACK_SAMPLES, tones_packet(1'b0));
    read_snapshot(flag + 2 * SYMBOL_SAMPLES + CUT_READ_SAMPLES, '{});
    extend_stream(flag + 2 * SYMBOL_SAMPLES + CUT_END_SAMPLES);

    // components of the case, clear of the peaks
    wait_snapshot(what, 0);
    if (failed)
      return;
    active = active_slots(0);
    tone_base = int'(snapshot(0, SNAPSHOT_TONE_BASE));
    if (active > SLOTS - 3)
      fail($sformatf("%s: %0d components at the end of the case leave no room for three", what, active));
    for (int slot = 0; slot < SLOTS && !failed; slot++) begin
      int entry = (slot_frequency(0, slot) + 1024) / 2048 - tone_base;
      if (slot_active(0, slot))
        foreach (CUT_PEAKS[i])
          if (entry >= CUT_PEAKS[i] - 2 && entry <= CUT_PEAKS[i] + 2)
            fail($sformatf("%s: slot %0d at entry %0d hides the peak at entry %0d", what, slot, entry, CUT_PEAKS[i]));
    end
    if (failed)
      return;

    // search cut by the boundary
    wait_snapshot(what, 1);
    if (failed)
      return;
    check_report(what, symbol, report_word(symbol, active, 1'b1, 1'b1), 1'b1, floor_word(1));
    if (!failed) check_slots_stand(what, 1);
    if (!failed) check_counter(what, 1, SNAPSHOT_OVERRUNS, 1);
    if (failed)
      return;

    // next refit in time
    wait_snapshot(what, 2);
    if (failed)
      return;
    check_report(what, symbol + 1, report_word(symbol + 1, active + 3, 1'b0, 1'b1), 1'b1, floor_word(2));
    if (!failed) check_counter(what, 2, SNAPSHOT_OVERRUNS, 1);
    for (int slot = 0; slot < SLOTS && !failed; slot++) begin
      int frequency = slot_frequency(2, slot);
      int entry = frequency / 2048 - tone_base;
      longint power = squared(snapshot(2, 4 * slot + 1), snapshot(2, 4 * slot + 2));
      if (slot_active(0, slot)) begin
        for (int index = 4 * slot; index < 4 * slot + 4; index++)
          if (snapshot(2, index) !== snapshot(0, index))
            fail($sformatf("%s: register %02h of a component of the case reads %04h, %04h before", what,
                           cut_reads[index], snapshot(2, index), snapshot(0, index)));
      end else if (!slot_active(2, slot)) begin
        for (int index = 4 * slot; index < 4 * slot + 4; index++)
          if (snapshot(2, index) !== 16'h0000)
            fail($sformatf("%s: register %02h of free slot %0d reads %04h", what, cut_reads[index], slot,
                           snapshot(2, index)));
      end else if (frequency % 2048 != 0 || !is_peak(entry) || entry inside {found})
        fail($sformatf("%s: slot %0d has frequency %06h, not the tone of a peak entry", what, slot, frequency));
      else if (power < longint'(PEAK_LOW) * PEAK_LOW || power > longint'(PEAK_HIGH) * PEAK_HIGH)
        fail($sformatf("%s: slot %0d at entry %0d has a squared amplitude of %0d", what, slot, entry, power));
      else
        found.push_back(entry);
    end
    if (!failed && found.size() != 3)
      fail($sformatf("%s: %0d of the three peaks found", what, found.size()));
    if (!failed)
      $display("rfc_tb: refit search of symbol %0d cut by the boundary, refit of symbol %0d added entries %0d, %0d and %0d to %0d components",
               symbol, symbol + 1, found[0], found[1], found[2], active);
  endtask

  // LATE CASES
  // Some runs end with a case of their own once everything above is done. Reads, reports and
  // output symbols after the run's case are collected here and judged by the case. The cases set
  // the bench's inputs at falling edges of core_clk or afe_clk, so that the next rising edge
  // takes them in a known cycle.
  localparam int PKT_ERRORS_ADDRESS = 'h10;
  localparam int SYMBOL_ADDRESS = 'h17;
  localparam logic [31:0] CTRL_WRITE_HEADER = 32'h9001_0001;
  localparam int RESET_GAP = 2;                  // lines after an AFE reset: the probe, then none
  localparam int REPORT_WAIT_CYCLES = 100;

  logic        late_active = 1'b0;
  logic        late_stat_ready = 1'b1;
  int          late_reads[$];                    // bits 28:16 of each response due
  logic [15:0] late_values[$];
  longint unsigned late_value_cycles[$];         // handshake of each response
  logic [31:0] late_reports[$];                  // first word of each report
  realtime     late_report_times[$];
  logic [15:0] late_outputs[$];                  // output samples, in whole symbols
  realtime     late_output_times[$];             // handshake of sample 0 of each output symbol
  realtime     first_core_edge = -1.0;

  always @(posedge core_clk)
    if (first_core_edge < 0.0)
      first_core_edge = $realtime;

  task automatic run_late_case();
    case (test_name)
      "malformed": run_clear_case();
      "bist": begin
        run_bist_start_case();
        if (!failed) run_table_read_case();
        if (!failed) run_report_sweep();
      end
      "realign":   run_realign_reset_case();
      "afe_reset": run_lead_case();
      default: ;
    endcase
  endtask

  function automatic real late_case_ns();
    case (test_name)
      "malformed": return real'(QUIET_CYCLES) * core_period_ns;
      "bist":      return real'((2 * (BIST_START_DELAYS + BIST_EDGE_DELAYS) + 3) * SYMBOL_SAMPLES) * AFE_PERIOD_NS + bist_tail_ns();
      "realign":   return real'((REALIGN_ROUNDS + 1) * (SYMBOL_SAMPLES + 400)) * AFE_PERIOD_NS;
      "afe_reset": return real'((LEAD_TRIALS + 2) * (SYMBOL_SAMPLES + 50)) * AFE_PERIOD_NS;
      default:     return 0.0;
    endcase
  endfunction

  // tone words
  task automatic late_block(int at, logic [31:0] words[$]);
    foreach (words[i]) begin
      if (words[i][31:28] == 4'ha)
        late_reads.push_back(int'(words[i][7:0]));
      if (words[i][31:28] == 4'hc && words[i][15:14] == 2'd1) begin
        late_reads.push_back(int'({2'd1, 1'b1, words[i][9:0]}));
        late_reads.push_back(int'({2'd1, 1'b0, words[i][9:0]}));
      end
      if (words[i][31:28] == 4'hc && words[i][15:14] == 2'd2)
        late_reads.push_back(int'({2'd2, 1'b0, words[i][9:0]}));
    end
    add_block(at, words);
  endtask

  function automatic string response_name(int code);
    logic [12:0] fields = 13'(code);
    case (fields[12:11])
      2'd0:    return $sformatf("register %02h", fields[9:0]);
      2'd1:    return $sformatf("kernel entry %0d, %s half", fields[9:0], fields[10] ? "I" : "Q");
      default: return $sformatf("window entry %0d", fields[9:0]);
    endcase
  endfunction

  task automatic late_wait_block(int cycles, string what);
    int waited = 0;
    while (!failed && (block_pointer < block_at.size() || tone_presenting)) begin
      @(negedge core_clk);
      waited++;
      if (waited > cycles)
        fail($sformatf("%s: tone words not taken within %0d cycles", what, cycles));
    end
  endtask

  task automatic late_wait_values(int count, int cycles, string what);
    int waited = 0;
    while (!failed && late_values.size() < count) begin
      @(negedge core_clk);
      waited++;
      if (waited > cycles)
        fail($sformatf("%s: no read response within %0d cycles", what, cycles));
    end
  endtask

  // AFE stream
  // Sample i is i times 40,503 modulo 2^16, so no two samples within 65,536 of each other are
  // equal, and an output sample from a neighbour shows its offset.
  task automatic late_samples(int count);
    int total = afe_sample_total + count;
    for (int i = afe_sample_total; i < total; i++) begin
      logic [15:0] value = 16'(i * 40503);
      afe_lines.push_back(int'(value));
      afe_samples.push_back(value);
    end
    capture_time = new[total](capture_time);
    for (int i = afe_sample_total; i < total; i++)
      capture_time[i] = -1.0;
    afe_sample_total = total;
    afe_done = 1'b0;
  endtask

  task automatic late_gap(int lines);
    for (int i = 0; i < lines; i++)
      afe_lines.push_back(-1);
    afe_done = 1'b0;
  endtask

  // An AFE reset of whole afe_clk cycles, once the stream has reached its end so far
  task automatic late_afe_reset(int cycles);
    event_index.push_back(afe_sample_total);
    event_kind.push_back(EVENT_AFE_RESET);
    event_argument.push_back(cycles);
    late_gap(RESET_GAP);
    order_restarts.push_back(afe_sample_total);
  endtask

  task automatic late_wait_capture(int index, string what);
    realtime limit = $realtime + 2.0 * real'(SYMBOL_SAMPLES) * AFE_PERIOD_NS;
    while (!failed && capture_time[index] < 0.0) begin
      @(negedge afe_clk);
      if ($realtime > limit)
        fail($sformatf("%s: AFE sample %0d not taken", what, index));
    end
  endtask

  function automatic real core_phase(realtime time_ns);
    real cycles = (time_ns - first_core_edge) / core_period_ns;
    return cycles - $floor(cycles);
  endfunction

  // collection
  task automatic receive_late_sample();
    if (frame_index == 0)
      late_output_times.push_back($realtime);
    late_outputs.push_back(fft_data);
  endtask

  task automatic receive_late_response(logic [31:0] word);
    int address = late_reads[late_values.size()];
    if (word[28:16] !== 13'(address))
      fail($sformatf("read response %08h for %s", word, response_name(address)));
    late_values.push_back(word[15:0]);
    late_value_cycles.push_back(cycle);
  endtask

  task automatic receive_late_report(logic [31:0] word);
    if (word[29])
      return;
    late_reports.push_back(word);
    late_report_times.push_back($realtime);
    if (realign_first >= 0)
      judge_realign_report(word);
  endtask

  function automatic int late_report_after(realtime time_ns);
    foreach (late_report_times[i])
      if (late_report_times[i] > time_ns)
        return i;
    return -1;
  endfunction

  function automatic int late_output_after(realtime time_ns);
    foreach (late_output_times[i])
      if (late_output_times[i] > time_ns)
        return i;
    return -1;
  endfunction

  // The first output symbol to start after the time given, within the latency limit's margin
  task automatic late_wait_output(realtime after, output int symbol);
    realtime limit = after + real'(START_LIMIT_CYCLES) * core_period_ns;
    symbol = late_output_after(after);
    while (!failed && symbol < 0 && $realtime <= limit) begin
      @(negedge core_clk);
      symbol = late_output_after(after);
    end
    if (symbol >= 0 && late_output_times[symbol] > limit)
      symbol = -1;
  endtask

  task automatic late_wait_report(realtime after, string what, output int report);
    int waited = 0;
    report = late_report_after(after);
    while (!failed && report < 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > REPORT_WAIT_CYCLES)
        fail($sformatf("%s: no report within %0d cycles", what, REPORT_WAIT_CYCLES));
      report = late_report_after(after);
    end
  endtask

  // With no subtraction every sample outside the frame end is its own input sample. The frame
  // settings are the case's last.
  task automatic judge_late_output(int symbol, int first, string what);
    int waited = 0;
    int settings = fft_symbol_number.size() - 1;
    while (!failed && late_outputs.size() < (symbol + 1) * SYMBOL_SAMPLES) begin
      @(negedge core_clk);
      waited++;
      if (waited > EXTENDED_SYMBOL_CYCLES)
        fail($sformatf("%s: output symbol not complete", what));
    end
    for (int i = 0; i < SYMBOL_SAMPLES && !failed; i++) begin
      logic [15:0] got = late_outputs[symbol * SYMBOL_SAMPLES + i];
      int source = 0;
      if (in_frame_end(settings, i) || got === afe_samples[first + i])
        continue;
      for (int offset = -ORDER_SEARCH; offset <= ORDER_SEARCH; offset++)
        if (offset != 0 && first + i + offset >= 0 && first + i + offset < afe_sample_total
            && got === afe_samples[first + i + offset])
          source = offset;
      if (source != 0)
        fail($sformatf("%s: output sample %0d is input sample %0d of the symbol, %0d from its own", what, i,
                       i + source, source));
      else
        fail($sformatf("%s: output sample %0d is %04h, not its input sample %04h", what, i, got,
                       afe_samples[first + i]));
    end
  endtask

  // COUNTER CLEAR CASE
  // A REG_WRITE of CTRL with clear_counters, one header with tag 6 in the next cycle and a read of
  // PKT_ERRORS, then the same with two such headers. Packets are parsed in order, so every
  // rejection after the clear counts, in whatever cycle it falls (interface note, Registers).
  localparam logic [31:0] CLEAR_WORD = 32'h0000_0013;        // cancel, report, clear_counters
  localparam logic [31:0] BAD_TAG_HEADER = 32'he000_0000;

  task automatic run_clear_case();
    logic [31:0] words[$];
    string headers;
    late_active = 1'b1;
    for (int errors = 1; errors <= 2; errors++) begin
      words = '{CTRL_WRITE_HEADER, CLEAR_WORD};
      for (int i = 0; i < errors; i++)
        words.push_back(BAD_TAG_HEADER);
      words.push_back(REG_READ_HEADER | 32'(PKT_ERRORS_ADDRESS));
      late_block(samples_driven, words);
    end
    late_wait_values(2, QUIET_CYCLES, "counter clear case");
    for (int errors = 1; errors <= 2 && !failed; errors++) begin
      if (errors == 1)
        headers = "one header";
      else
        headers = "two headers";
      if (late_values[errors - 1] != 16'(errors))
        fail($sformatf("counter clear case: PKT_ERRORS reads %0d after a clear and %s with tag 6 in the cycles right behind it, expected %0d",
                       late_values[errors - 1], headers, errors));
    end
    if (!failed)
      $display("rfc_tb: counter clear case: headers rejected in the cycles after a clear counted");
  endtask

  // BIST START CASE
  // Each round waits for an output symbol sent whole, whose number then waits in the
  // symbol-number queue. With stat_ready low, four REG_READs are taken and their responses
  // wait, mbist_start is raised, and stat_ready rises 100 cycles later, so that BIST starts as
  // the last response leaves. A TONES header follows 0 to 4 cycles after stat_ready rises, one
  // delay a round, and in three more rounds 0 to 2 cycles after the last response leaves, with
  // its payload and a read of PKT_ERRORS. A packet whose words were all taken
  // before the run was parsed before it and is accepted. Otherwise its header is parsed after the
  // run, which clears the queue, so the header is rejected and the port goes on taking words
  // (interface note, Conflicts). At least one round must meet the run with its packet cut. A
  // response still waiting when the rest of the start condition holds must go out first, so all
  // four must be taken before the run.
  localparam int BIST_START_DELAYS = 5;
  localparam int BIST_EDGE_DELAYS = 3;
  localparam int BIST_START_READS = 4;
  localparam int BIST_START_HOLD_CYCLES = 100;
  localparam int BIST_START_WATCH_CYCLES = 4000;   // from mbist_done to the read response
  localparam int BIST_MARCH_CYCLES = 5120;         // March C-, ten accesses on each of 512 addresses

  // The run lasts at least BIST_MARCH_CYCLES, so a response taken later than that before
  // mbist_done rises was held into the run or past it.
  task automatic judge_responses_before_run(int first, int last, string what);
    string when;
    for (int i = first; i < last && !failed; i++) begin
      if (i >= late_values.size())
        late_wait_values(i + 1, BIST_START_WATCH_CYCLES, what);
      if (failed || late_value_cycles[i] + BIST_MARCH_CYCLES <= done_rise_cycle)
        continue;
      if (late_value_cycles[i] > done_rise_cycle)
        when = $sformatf("%0d cycles after", late_value_cycles[i] - done_rise_cycle);
      else
        when = $sformatf("only %0d cycles before", done_rise_cycle - late_value_cycles[i]);
      fail($sformatf("%s: response %0d of %0d (%s) taken %s mbist_done rose, so BIST started while it waited",
                     what, i - first + 1, last - first, response_name(late_reads[i]), when));
    end
  endtask

  task automatic run_bist_start_case();
    logic [31:0] words[$];
    int errors;
    int symbols;
    int results;
    int waited;
    int tones_block;
    int taken;
    int ready_low;
    int rejected = 0;
    int delay;
    int responses;
    string after;
    int first_read;
    string what;
    late_active = 1'b1;
    late_samples((2 * (BIST_START_DELAYS + BIST_EDGE_DELAYS) + 2) * SYMBOL_SAMPLES);
    late_block(samples_driven, '{REG_READ_HEADER | 32'(PKT_ERRORS_ADDRESS)});
    late_wait_values(1, QUIET_CYCLES, "BIST start case");
    errors = late_values[0];

    for (int round = 0; round < BIST_START_DELAYS + BIST_EDGE_DELAYS && !failed; round++) begin
      delay = round < BIST_START_DELAYS ? round : round - BIST_START_DELAYS;
      after = round < BIST_START_DELAYS ? "stat_ready rose" : "the last response left";
      // an output symbol sent whole
      symbols = late_output_times.size();
      waited = 0;
      while (!failed && !(late_output_times.size() > symbols && frame_index == 0)) begin
        @(negedge core_clk);
        waited++;
        if (waited > 3 * EXTENDED_SYMBOL_CYCLES)
          fail("BIST start case: no output symbol");
      end

      // reads behind a stalled status port, then the request
      what = $sformatf("BIST start case, header %0d cycles after %s", delay, after);
      late_stat_ready = 1'b0;
      words.delete();
      for (int i = 0; i < BIST_START_READS; i++)
        words.push_back(REG_READ_HEADER | 32'(SYMBOL_ADDRESS));
      first_read = late_reads.size();
      late_block(samples_driven, words);
      late_wait_block(BIST_START_HOLD_CYCLES, "BIST start case, reads with stat_ready low");
      results = bist_pass_count + bist_fail_count;
      own_bist_requests++;
      repeat (BIST_START_HOLD_CYCLES) @(negedge core_clk);

      // stat_ready, and the header delay cycles after it
      late_stat_ready = 1'b1;
      tone_hold_until = cycle + 1 + longint'(delay);
      if (round >= BIST_START_DELAYS) begin
        tone_hold_until = '1;
        responses = 0;
        waited = 0;
        while (!failed && responses < BIST_START_READS) begin
          @(negedge core_clk);
          if (stat_valid && stat_ready && stat_data[31:29] == 3'b001)
            responses++;
          waited++;
          if (waited > BIST_START_HOLD_CYCLES)
            fail($sformatf("BIST start case: %0d of %0d responses left in %0d cycles after stat_ready rose",
                           responses, BIST_START_READS, BIST_START_HOLD_CYCLES));
        end
        tone_hold_until = cycle + 1 + longint'(delay);
      end
      words = '{TONES_HEADER};
      for (int entry = 0; entry < 256; entry++)
        words.push_back(FLAT_TONE_WORD);
      tones_block = block_at.size();
      late_block(samples_driven, words);
      late_block(samples_driven, '{REG_READ_HEADER | 32'(PKT_ERRORS_ADDRESS)});

      waited = 0;
      while (!failed && bist_pass_count + bist_fail_count == results) begin
        @(negedge core_clk);
        waited++;
        if (waited > LISTED_BIST_CYCLES)
          fail($sformatf("BIST start case, header %0d cycles after %s: no BIST result", delay, after));
      end
      if (!failed && last_bist_fail)
        fail($sformatf("BIST start case, header %0d cycles after %s: mbist_fail high", delay, after));
      taken = block_pointer > tones_block ? 257 : (block_pointer == tones_block ? word_pointer : 0);
      judge_responses_before_run(first_read, first_read + BIST_START_READS, what);

      // the port goes on after the run
      waited = 0;
      ready_low = 0;
      while (!failed && late_values.size() < late_reads.size()) begin
        @(negedge core_clk);
        waited++;
        ready_low = tone_ready ? 0 : ready_low + 1;
        if (waited > BIST_START_WATCH_CYCLES) begin
          taken = block_pointer > tones_block ? 257 : (block_pointer == tones_block ? word_pointer : 0);
          fail($sformatf("BIST start case, header %0d cycles after %s: no response to the read behind the TONES packet %0d cycles after mbist_done, tone_ready low for the last %0d cycles, %0d of the packet's 257 words taken",
                         delay, after, BIST_START_WATCH_CYCLES, ready_low, taken));
        end
      end
      if (taken < 257) begin
        errors++;
        rejected++;
        if (!failed && late_values[late_values.size() - 1] != 16'(errors))
          fail($sformatf("BIST start case, header %0d cycles after %s: PKT_ERRORS reads %0d, expected %0d, since a header parsed after the run is rejected (%0d of the packet's 257 words taken before it)",
                         delay, after, late_values[late_values.size() - 1], errors, taken));
        if (!failed)
          $display("rfc_tb: BIST start case, header %0d cycles after %s: rejected after the run", delay, after);
      end else begin
        if (!failed && late_values[late_values.size() - 1] != 16'(errors))
          fail($sformatf("BIST start case, header %0d cycles after %s: PKT_ERRORS reads %0d, expected %0d, since a packet taken whole before the run is accepted",
                         delay, after, late_values[late_values.size() - 1], errors));
        if (!failed)
          $display("rfc_tb: BIST start case, header %0d cycles after %s: packet accepted before the run", delay, after);
      end
    end
    if (!failed && rejected == 0)
      fail("BIST start case: no round met the run with its packet cut");
  endtask

  // BIST START BEHIND TABLE READS
  // Once the stream has ended and its last symbol is out, the reads of the BIST start case are
  // repeated with kernel and window MEM_READs, which answer through the table read stages. With
  // stat_ready low the reads are taken until one waits in the parser, mbist_start is raised, and
  // stat_ready rises BIST_START_HOLD_CYCLES later. Every response must be taken before the run.
  localparam int TABLE_KERNEL_READS = 3;           // two words each
  localparam int TABLE_WINDOW_READS = 4;
  localparam logic [31:0] WINDOW_READ_HEADER = 32'hc000_8000;

  function automatic int first_sample_before(int index);
    int restart = 0;
    foreach (order_restarts[i])
      if (order_restarts[i] <= index)
        restart = order_restarts[i];
    return restart + (index - restart) / SYMBOL_SAMPLES * SYMBOL_SAMPLES;
  endfunction

  // The last whole symbol starts within START_LIMIT_CYCLES of its boundary and takes two cycles
  // a sample.
  task automatic late_wait_quiet(string what);
    int waited = 0;
    int last_first;
    while (!failed && samples_driven < afe_sample_total) begin
      @(negedge afe_clk);
      waited++;
      if (waited > 2 * SYMBOL_SAMPLES)
        fail($sformatf("%s: AFE stream not driven to its end", what));
    end
    last_first = first_sample_before(afe_sample_total - 1);
    waited = 0;
    while (!failed && (frame_index != 0 || $realtime < capture_time[last_first]
                       + real'(START_LIMIT_CYCLES + 2 * SYMBOL_SAMPLES) * core_period_ns)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2 * EXTENDED_SYMBOL_CYCLES)
        fail($sformatf("%s: output symbol not complete", what));
    end
  endtask

  task automatic late_wait_tone_ready(int cycles, string what);
    int waited = 0;
    while (!failed && !tone_ready) begin
      @(negedge core_clk);
      waited++;
      if (waited > cycles)
        fail($sformatf("%s: tone_ready low for %0d cycles", what, cycles));
    end
  endtask

  task automatic late_wait_bist(int results, string what);
    int waited = 0;
    while (!failed && bist_pass_count + bist_fail_count == results) begin
      @(negedge core_clk);
      waited++;
      if (waited > LISTED_BIST_CYCLES)
        fail($sformatf("%s: no BIST result", what));
    end
    if (!failed && last_bist_fail)
      fail($sformatf("%s: mbist_fail high", what));
  endtask

  task automatic run_table_read_case();
    logic [31:0] words[$];
    string what;
    int first_read;
    int results;
    late_active = 1'b1;
    late_wait_quiet("BIST start behind table reads");
    for (int table_number = 1; table_number <= 2 && !failed; table_number++) begin
      words.delete();
      if (table_number == 1) begin
        what = "BIST start behind kernel reads";
        for (int i = 0; i < TABLE_KERNEL_READS; i++)
          words.push_back(KERNEL_READ_HEADER | 32'(PROBE_ENTRY + i));
      end else begin
        what = "BIST start behind window reads";
        for (int i = 0; i < TABLE_WINDOW_READS; i++)
          words.push_back(WINDOW_READ_HEADER | 32'(i));
      end

      // reads behind a stalled status port, then the request
      late_wait_tone_ready(QUIET_CYCLES, what);
      late_stat_ready = 1'b0;
      first_read = late_reads.size();
      late_block(samples_driven, words);
      late_wait_block(BIST_START_HOLD_CYCLES, what);
      results = bist_pass_count + bist_fail_count;
      own_bist_requests++;
      repeat (BIST_START_HOLD_CYCLES) @(negedge core_clk);
      late_stat_ready = 1'b1;

      late_wait_bist(results, what);
      judge_responses_before_run(first_read, late_reads.size(), what);
      if (!failed)
        $display("rfc_tb: %s: %0d responses taken before the run", what, late_reads.size() - first_read);
    end
  endtask

  // BIST START AT A REPORT
  // Each trial makes a boundary with CTRL.realign and raises mbist_start so that it is first
  // sampled a set number of core_clk edges after the afe_clk edge that takes the flagged sample,
  // one edge later in each trial. The gap before that sample puts the edge near the middle of a
  // core cycle, so the sample reaches the core in the same cycle of every trial. An early request
  // starts the run before the sample arrives, and the boundary is dropped with it. A later one
  // meets the report on its way, which must then be offered within REPORT_DUE_CYCLES of the edge,
  // ahead of the run. Where the run starts in the very cycle in which the sample arrives, the
  // boundary may stand and its report follow the run, so one late report is let through, in the
  // trial right after the last one without a report and right after the run. The sweep must see
  // both outcomes, report numbers must go up by one, and SYMBOL must read one above the last
  // report after the last run (interface note, Conflicts).
  localparam int SWEEP_FIRST = -4;               // edges from the flagged sample to the request
  localparam int SWEEP_LAST = 13;
  localparam int SWEEP_SAMPLES = 32;             // from the flagged sample on
  localparam int SWEEP_GAP_CHOICES = 16;         // gap lengths past REALIGN_GAP tried for the phase
  localparam real SWEEP_PHASE = 0.5;             // of a core cycle, after a core_clk edge
  localparam logic [31:0] SWEEP_CTRL = 32'h0000_0006;   // report, realign
  localparam int SWEEP_NONE = 0;
  localparam int SWEEP_ON_TIME = 1;
  localparam int SWEEP_LATE = 2;

  realtime request_edge_time = 0.0;              // core_clk edge that first samples mbist_start high
  logic    request_before = 1'b0;

  always @(posedge core_clk) begin
    if (mbist_start && !request_before)
      request_edge_time = $realtime;
    request_before = mbist_start;
  end

  // watchdog allowance of the quiet wait, table reads and sweep
  function automatic real bist_tail_ns();
    real trial_ns = real'(LISTED_BIST_CYCLES) * core_period_ns
                  + real'(REALIGN_GAP + SWEEP_GAP_CHOICES + SWEEP_SAMPLES) * AFE_PERIOD_NS;
    return real'(SWEEP_LAST - SWEEP_FIRST + 4) * trial_ns + real'(4 * SYMBOL_SAMPLES) * AFE_PERIOD_NS;
  endfunction

  // rising edges of core_clk in (from, to], negative when to is earlier
  function automatic int core_edges(realtime from, realtime to);
    return int'($floor((to - first_core_edge) / core_period_ns + 0.001))
         - int'($floor((from - first_core_edge) / core_period_ns + 0.001));
  endfunction

  function automatic real distance_to_phase(realtime time_ns);
    real offset = core_phase(time_ns) - SWEEP_PHASE;
    return offset < 0.0 ? -offset : offset;
  endfunction

  task automatic run_report_sweep();
    string what = "BIST start at a report";
    string trial;
    string result;
    int gap;
    int flagged;
    realtime flagged_edge;
    realtime candidate;
    realtime target;
    int results;
    int waited;
    int report;
    int taken;
    int after_done;
    int outcome;
    int previous = SWEEP_NONE;
    int counts[3] = '{0, 0, 0};
    int number = -1;
    int symbol_read;

    for (int edges = SWEEP_FIRST; edges <= SWEEP_LAST && !failed; edges++) begin
      if (edges < 0)
        trial = $sformatf("%s, mbist_start sampled %0d core_clk edges before the flagged sample", what, -edges);
      else
        trial = $sformatf("%s, mbist_start sampled %0d core_clk edges after the flagged sample", what, edges);

      // boundary by realignment, with its edge near mid-cycle
      late_wait_tone_ready(QUIET_CYCLES, trial);
      late_wait_block(QUIET_CYCLES, trial);
      @(negedge afe_clk);
      gap = REALIGN_GAP;
      flagged_edge = $realtime + AFE_PERIOD_NS / 2.0 + real'(afe_lines.size() + gap - afe_line + 1) * AFE_PERIOD_NS;
      for (int lines = REALIGN_GAP + 1; lines < REALIGN_GAP + SWEEP_GAP_CHOICES; lines++) begin
        candidate = $realtime + AFE_PERIOD_NS / 2.0 + real'(afe_lines.size() + lines - afe_line + 1) * AFE_PERIOD_NS;
        if (distance_to_phase(candidate) < distance_to_phase(flagged_edge)) begin
          gap = lines;
          flagged_edge = candidate;
        end
      end
      late_block(afe_sample_total, '{CTRL_WRITE_HEADER, SWEEP_CTRL});
      late_gap(gap);
      flagged = afe_sample_total;
      order_restarts.push_back(flagged);
      late_samples(SWEEP_SAMPLES);

      // request timed from that edge; mbist_start goes high at the edge after the bench counts it
      target = first_core_edge + core_high_ns
             + real'(core_edges(first_core_edge, flagged_edge) + edges - 2) * core_period_ns;
      if ($realtime > target) begin
        fail($sformatf("%s: request due before the bench could time it", trial));
        break;
      end
      while ($realtime < target - 0.001)
        @(negedge core_clk);
      results = bist_pass_count + bist_fail_count;
      own_bist_requests++;
      late_wait_bist(results, trial);
      if (failed)
        break;
      if (capture_time[flagged] < 0.0 || core_edges(flagged_edge, capture_time[flagged]) != 0
          || core_edges(flagged_edge, request_edge_time) != edges) begin
        fail($sformatf("%s: flagged sample taken at %0.3f ns and mbist_start sampled at %0.3f ns, not as timed from %0.3f ns",
                       trial, capture_time[flagged], request_edge_time, flagged_edge));
        break;
      end

      // report of that boundary
      late_wait_tone_ready(QUIET_CYCLES, trial);
      report = late_report_after(flagged_edge);
      outcome = SWEEP_NONE;
      if (!failed && report >= 0) begin
        taken = core_edges(flagged_edge, late_report_times[report]);
        after_done = core_edges(done_rise_time, late_report_times[report]);
        outcome = taken <= REPORT_DUE_CYCLES + 1 ? SWEEP_ON_TIME : SWEEP_LATE;
        if (report + 1 < late_reports.size())
          fail($sformatf("%s: %0d reports of one boundary", trial, late_reports.size() - report));
        else if (number >= 0 && late_reports[report][28:13] != 16'(number + 1))
          fail($sformatf("%s: report %08h of symbol %0d after the report of symbol %0d", trial, late_reports[report],
                         late_reports[report][28:13], number));
        number = int'(late_reports[report][28:13]);
      end
      if (!failed && outcome == SWEEP_LATE
          && (previous != SWEEP_NONE || edges == SWEEP_FIRST || after_done > REPORT_DUE_CYCLES + 1))
        fail($sformatf("%s: report %08h of symbol %0d taken %0d cycles after that sample's edge and %0d cycles after mbist_done rose; it was due before the run",
                       trial, late_reports[report], number, taken, after_done));
      if (!failed && outcome == SWEEP_NONE && previous != SWEEP_NONE)
        fail($sformatf("%s: no report of the boundary, though an earlier request let the report through", trial));
      counts[outcome]++;
      previous = outcome;
      if (outcome == SWEEP_NONE)
        result = "boundary dropped with the run";
      else if (outcome == SWEEP_ON_TIME)
        result = $sformatf("report of symbol %0d taken %0d cycles after that sample's edge", number, taken);
      else
        result = $sformatf("report of symbol %0d taken %0d cycles after mbist_done rose", number, after_done);
      if (!failed)
        $display("rfc_tb: %s: %s", trial, result);
    end

    if (!failed && (counts[SWEEP_NONE] == 0 || counts[SWEEP_ON_TIME] == 0))
      fail($sformatf("%s: %0d trials dropped the boundary and %0d sent the report before the run, so the sweep does not cross the report",
                     what, counts[SWEEP_NONE], counts[SWEEP_ON_TIME]));

    // SYMBOL after the last run
    if (!failed) begin
      late_block(samples_driven, '{REG_READ_HEADER | 32'(SYMBOL_ADDRESS)});
      late_wait_values(late_reads.size(), QUIET_CYCLES, what);
    end
    if (!failed) begin
      symbol_read = int'(late_values[late_values.size() - 1]);
      if (symbol_read != ((number + 1) & 16'hffff))
        fail($sformatf("%s: SYMBOL reads %0d after the last run, expected %0d, one above the last report", what,
                       symbol_read, (number + 1) & 16'hffff));
    end
    if (!failed)
      $display("rfc_tb: %s: %0d trials dropped the boundary, %0d sent the report first and %0d after the run",
               what, counts[SWEEP_NONE], counts[SWEEP_ON_TIME], counts[SWEEP_LATE]);
  endtask

  // AFE RESET AFTER REALIGNMENT
  // Each round is a REG_WRITE of CTRL = 0x0007 (realign, with cancel and report), one of
  // CTRL = 0x0002 so that the symbol judged below is output without subtraction, and an AFE reset
  // 200 samples after the realigned first sample. The two rounds follow an odd and an even number
  // of realignments in the run. The first sample taken after the reset is a boundary, the next
  // one comes a symbol later with the symbol number one up, and the symbol in between is output
  // from that sample on (plan, Reset of one domain alone).
  localparam int REALIGN_ROUNDS = 2;
  localparam int REALIGN_GAP = 80;               // lines without a sample while the request crosses
  localparam int REALIGN_LEAD_SAMPLES = 200;
  localparam int REALIGN_RESET_CYCLES = 5;

  int          realign_first = -1;               // first sample taken after the round's reset
  int          realign_reports = 0;              // reports from its capture to the next boundary
  logic [15:0] realign_number = 16'd0;           // symbol that the reset cuts
  realtime     realign_time = 0.0;
  int          realign_count = 0;

  // REG_WRITEs of the case's tone stream that set CTRL.realign
  function automatic int case_realignments();
    int count = 0;
    int left = 0;
    int address = 0;
    int end_word = file_blocks < block_first.size() ? block_first[file_blocks] : tone_words.size();
    for (int i = 0; i < end_word; i++) begin
      logic [31:0] word = tone_words[i];
      if (word[31]) begin
        left = word[30:28] == 3'd1 && word[27:16] >= 1 && word[27:16] <= 64 && word[15:8] == 8'd0
             ? int'(word[27:16]) : 0;
        address = int'(word[7:0]);
      end else if (left > 0) begin
        if (address == 1 && word[2])
          count++;
        address = (address + 1) & 255;
        left--;
      end
    end
    return count;
  endfunction

  function automatic logic realign_window();
    return capture_time[realign_first] >= 0.0 && capture_time[realign_first + SYMBOL_SAMPLES] < 0.0;
  endfunction

  // Reports are judged as they are offered as well, ahead of the report order check.
  always @(negedge core_clk)
    if (late_active && realign_first >= 0 && stat_valid && stat_data[31:29] == 3'b010 && realign_window()
        && stat_data[28:13] != realign_number)
      fail($sformatf("AFE reset after %0d realignments: report %08h of symbol %0d offered %0d cycles after the first sample taken after the reset, which ends symbol %0d; the next boundary is due a symbol later",
                     realign_count, stat_data, stat_data[28:13],
                     $rtoi(($realtime - capture_time[realign_first]) / core_period_ns), realign_number));

  task automatic judge_realign_report(logic [31:0] word);
    if (!realign_window())
      return;
    realign_reports++;
    if (realign_reports == 1) begin
      realign_time = $realtime;
      if (word[28:13] != realign_number)
        fail($sformatf("AFE reset after %0d realignments: report %08h of symbol %0d at the first sample taken after the reset, expected symbol %0d, the one that the reset cut",
                       realign_count, word, word[28:13], realign_number));
    end else
      fail($sformatf("AFE reset after %0d realignments: report %08h of symbol %0d %0d cycles after the report of symbol %0d, which the first sample taken after the reset ended; the next boundary is due a symbol later",
                     realign_count, word, word[28:13], $rtoi(($realtime - realign_time) / core_period_ns),
                     realign_number));
  endtask

  task automatic run_realign_reset_case();
    int firsts[$];
    int counts[$];
    int realigned;
    int report;
    int symbol;
    string what;
    late_active = 1'b1;
    realign_count = case_realignments();
    for (int round = 0; round < REALIGN_ROUNDS && !failed; round++) begin
      // writes once the stream so far has been driven, with no sample while they cross
      late_block(afe_sample_total, '{CTRL_WRITE_HEADER, 32'h0000_0007, CTRL_WRITE_HEADER, 32'h0000_0002});
      late_gap(REALIGN_GAP);
      realigned = afe_sample_total;
      order_restarts.push_back(realigned);
      late_samples(REALIGN_LEAD_SAMPLES);
      late_afe_reset(REALIGN_RESET_CYCLES);
      realign_first = afe_sample_total;
      late_samples(SYMBOL_SAMPLES + 100);
      realign_count++;
      what = $sformatf("AFE reset after %0d realignments", realign_count);

      late_wait_capture(realigned, what);
      late_wait_report(capture_time[realigned], what, report);
      if (failed)
        break;
      realign_number = late_reports[report][28:13] + 16'd1;
      realign_reports = 0;

      late_wait_capture(realign_first + SYMBOL_SAMPLES, what);
      late_wait_report(capture_time[realign_first + SYMBOL_SAMPLES], what, report);
      if (!failed && realign_reports == 0)
        fail($sformatf("%s: no report of the boundary at the first sample taken", what));
      if (!failed && late_reports[report][28:13] != realign_number + 16'd1)
        fail($sformatf("%s: report %08h of symbol %0d at the boundary a symbol after the reset, expected symbol %0d",
                       what, late_reports[report], late_reports[report][28:13], realign_number + 16'd1));
      firsts.push_back(realign_first);
      counts.push_back(realign_count);
    end

    for (int round = 0; round < firsts.size() && !failed; round++) begin
      what = $sformatf("AFE reset after %0d realignments", counts[round]);
      late_wait_output(capture_time[firsts[round] + SYMBOL_SAMPLES], symbol);
      if (symbol < 0)
        fail($sformatf("%s: the symbol from the first sample taken was not output", what));
      else
        judge_late_output(symbol, firsts[round], what);
    end
    if (!failed)
      $display("rfc_tb: AFE reset after %0d and %0d realignments: one boundary each, at the first sample taken",
               counts[0], counts[REALIGN_ROUNDS - 1]);
  endtask

  // AFE RESET AFTER A FLAGGED SAMPLE
  // afe_rst_n falls AFE_RESET_LEAD afe_clk periods after the rising edge of afe_clk that takes
  // the first sample of a symbol, which ends a whole symbol. At two periods the sample has been
  // in the crossing FIFO for one period. The core empties the FIFO read side only once it sees
  // the AFE-reset indication, so the symbol that the sample ends is full: it is output with its
  // report, and only the symbol that the sample starts is discarded (plan, Reset of one domain
  // alone). Successive flagged samples are 8,845 afe_clk cycles apart, which moves each one by
  // 0.19 of a core cycle against core_clk. A REG_WRITE of CTRL = 0x0002 first turns subtraction
  // off, so that the output can be compared with the input.
  localparam real AFE_RESET_LEAD = 2.0;          // afe_clk periods
  localparam int LEAD_TRIALS = 5;
  localparam int LEAD_RESET_CYCLES = 5;
  localparam int LEAD_GAP = 12;                  // lines after the flagged sample: the reset, two ignored edges

  task automatic run_lead_case();
    int firsts[$];
    int flagged[$];
    int numbers[$];
    int report;
    int symbol;
    real phase;
    string what;
    late_active = 1'b1;
    late_block(samples_driven, '{CTRL_WRITE_HEADER, 32'h0000_0002});
    late_wait_block(QUIET_CYCLES, "AFE reset lead case");

    // a count restarted by an AFE reset, then whole symbols each ended by a flagged sample
    late_afe_reset(LEAD_RESET_CYCLES);
    firsts.push_back(afe_sample_total);
    for (int trial = 0; trial < LEAD_TRIALS; trial++) begin
      late_samples(SYMBOL_SAMPLES);
      flagged.push_back(afe_sample_total);
      late_samples(1);
      late_gap(LEAD_GAP);
      firsts.push_back(afe_sample_total);
      order_restarts.push_back(afe_sample_total);
    end
    late_samples(1);

    for (int trial = 0; trial < LEAD_TRIALS && !failed; trial++) begin
      late_wait_capture(firsts[trial], "AFE reset lead case");
      late_wait_report(capture_time[firsts[trial]], "AFE reset lead case", report);
      if (failed)
        break;
      numbers.push_back(int'(late_reports[report][28:13]) + 1);

      late_wait_capture(flagged[trial], "AFE reset lead case");
      if (failed || capture_time[flagged[trial]] + AFE_RESET_LEAD * AFE_PERIOD_NS < $realtime) begin
        fail($sformatf("AFE reset lead case: AFE sample %0d taken before the bench could time the reset", flagged[trial]));
        break;
      end
      #(capture_time[flagged[trial]] + AFE_RESET_LEAD * AFE_PERIOD_NS - $realtime);
      afe_rst_n = 1'b0;
      repeat (LEAD_RESET_CYCLES) @(negedge afe_clk);
      afe_rst_n = 1'b1;

      phase = core_phase(capture_time[flagged[trial]]);
      what = $sformatf("AFE reset %0.2f afe_clk periods after the first sample of a symbol (AFE sample %0d, taken %0.2f of a core cycle after a core_clk edge)",
                       AFE_RESET_LEAD, flagged[trial], phase);
      late_wait_capture(firsts[trial + 1], what);
      report = late_report_after(capture_time[flagged[trial]]);
      if (!failed && (report < 0 || late_report_times[report] > capture_time[firsts[trial + 1]]
                      || late_reports[report][28:13] != 16'(numbers[trial])))
        fail($sformatf("%s: no report of symbol %0d, which that sample ends, before the first sample after the reset",
                       what, numbers[trial]));
      late_wait_output(capture_time[flagged[trial]], symbol);
      if (!failed && symbol < 0)
        fail($sformatf("%s: symbol %0d, which that sample ends, not output", what, numbers[trial]));
      if (!failed)
        judge_late_output(symbol, firsts[trial], what);
      if (!failed)
        $display("rfc_tb: %s: symbol %0d output with its report", what, numbers[trial]);
    end
  endtask

  // WATCHDOG
  initial begin
    realtime limit_ns;
    wait (setup_done);
    limit_ns = 200_000.0 + real'(afe_lines.size() + 64) * AFE_PERIOD_NS
             + real'(4 * EXTENDED_SYMBOL_CYCLES + QUIET_CYCLES) * core_period_ns;
    foreach (event_kind[i]) begin
      case (event_kind[i])
        EVENT_AFE_RESET: limit_ns += real'(event_argument[i]) * AFE_PERIOD_NS;
        EVENT_BIST:      limit_ns += real'(2 * EXTENDED_SYMBOL_CYCLES) * core_period_ns;
        default:         limit_ns += real'(event_argument[i]) * core_period_ns;
      endcase
    end
    limit_ns += real'(listed_run.size() * LISTED_BIST_CYCLES) * core_period_ns;
    if (worst_refit)
      limit_ns += real'(3 * SYMBOL_SAMPLES) * AFE_PERIOD_NS;
    if (order_run)
      limit_ns += real'((ORDER_BOUNDARIES + 1) * SYMBOL_SAMPLES) * AFE_PERIOD_NS;
    if (copy_cut_run || search_cut_run)
      limit_ns += real'(CUT_SYMBOLS * SYMBOL_SAMPLES) * AFE_PERIOD_NS;
    limit_ns += late_case_ns();
    #(limit_ns);
    fail($sformatf("watchdog after %0.0f ns: %s", limit_ns, progress()));
  end

endmodule
