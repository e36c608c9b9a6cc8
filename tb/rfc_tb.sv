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
  // fft_ready to tone_ready, full prints the figures and ends with the worst-case refit, and
  // bist needs a passing and a failing BIST result and ties fft_ready to tone_ready from each
  // mbist_start request until mbist_done rises, so that the wait for the output symbol hangs
  // if a stalled status port stalls the tone port. Runs with a continuous AFE stream and no
  // BIST or deliberate refit conflict probe every refit, and a run with faults.txt ends with
  // the BIST runs that it lists.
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
      if (refit_probe && driven_index % SYMBOL_SAMPLES == 0)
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
  int       own_bist_requests = 0;   // requests of the listed runs, served with the events
  logic     last_bist_fail = 1'b0;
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
    end else if (tail_active) begin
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
        end else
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

    idle = cycle < tone_hold_until || block_pointer >= block_at.size() || !block_eligible(block_pointer);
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
    if (probe_times.size() == 0 || $realtime < probe_times[0] + real'(PROBE_DELAY_CYCLES) * core_period_ns)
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
    #(limit_ns);
    fail($sformatf("watchdog after %0.0f ns: %s", limit_ns, progress()));
  end

endmodule
