// Output path that subtracts the oscillator sum from each buffered sample and applies the receive window.
module rfc_output_path #(
  parameter LANES = 4,
  parameter SLOTS = 2 * LANES
) (
  input  wire                clk,
  input  wire                core_clk,         // ungated, for the lane roots and the root checks
  input  wire                rst_n,
  input  wire                test_enable,
  input  wire                unit_wake,        // clk runs in the next cycle
  input  wire                unit_enable,      // clk runs in this cycle
  output wire                busy,             // a sample is between in and out
  // SAMPLE STREAM
  input  wire                in_valid,         // low while clk stops
  input  wire [15:0]         in_data,
  input  wire                in_first,
  input  wire                in_last,
  input  wire                in_arm,
  output reg                 in_ready,         // registered; high only in the first cycle of a sample slot
  input  wire [80*SLOTS-1:0] arm_params_a,
  input  wire [80*SLOTS-1:0] arm_params_b,
  input  wire                cancel_enable,
  input  wire                tables_valid,
  input  wire [9:0]          frame_start,
  input  wire [8:0]          win_len,
  output wire                out_valid,
  output wire [15:0]         out_data,
  output wire                out_last,
  input  wire                out_ready,
  // PACKET ACCESS
  input  wire                window_request,
  input  wire                window_write,
  input  wire [7:0]          window_addr,
  input  wire [15:0]         window_wdata,
  output wire                window_grant,
  output wire [15:0]         window_rdata,
  // BIST
  input  wire                bist_hold,
  input  wire                bist_en,
  input  wire                bist_men,
  input  wire                bist_wen,
  input  wire [8:0]          bist_addr,
  input  wire                bist_pattern,
  input  wire                bist_compare,
  input  wire                bist_expect,
  input  wire                bist_inject,
  input  wire                bist_clear,
  output wire                bist_fail
);

  // Samples leave the pipeline nine cycles after their accept and wait in the output queue.
  // The queue holds every sample in flight, so the pipeline never stalls.
  localparam DEPTH = 6;

  // SAMPLE SLOTS
  // A sample is accepted only in the first cycle of a two-cycle slot.
  reg second_cycle;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_cycle <= 1'b0;
    end else begin
      second_cycle <= ~second_cycle;
    end
  end

  // INPUT
  reg [2:0] outstanding;
  reg [2:0] read_pointer;
  wire accept = in_valid & in_ready;
  wire take = out_valid & out_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= second_cycle & ((outstanding != DEPTH) | take);
    end
  end

  // The sample count and the read pointer load only on an accept or a take, as one gated group.
  // Their next values are written as logic, since a hold in each would give each its own enable.
  wire       read_update = accept | take;
  wire [2:0] outstanding_next = outstanding + {2'd0, accept} - {2'd0, take};
  wire [2:0] read_advanced = (read_pointer == DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
  wire [2:0] read_pointer_next = ({3{take}} & read_advanced) | ({3{~take}} & read_pointer);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
      read_pointer <= 3'd0;
    end else if (read_update) begin
      outstanding <= outstanding_next;
      read_pointer <= read_pointer_next;
    end
  end

  assign busy = outstanding != 3'd0;

  // SYMBOL SETTINGS
  // in_arm comes with sample 0; the arm is kept for the parameter load a cycle later.
  reg arm;
  reg cancel;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm <= 1'b0;
      cancel <= 1'b0;
    end else if (accept & in_first) begin
      arm <= in_arm;
      cancel <= cancel_enable & tables_valid;
    end
  end

  wire [80*SLOTS-1:0] params = arm ? arm_params_b : arm_params_a;
  wire [SLOTS-1:0] active_a;
  wire [SLOTS-1:0] active_b;

  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : slots
      assign active_a[slot] = arm_params_a[80*slot+79];
      assign active_b[slot] = arm_params_b[80*slot+79];
    end
  endgenerate

  // SAMPLE STAGES
  // Stage k holds a sample from the end of cycle 2k-2 to the end of cycle 2k after its accept.
  // The last flag is kept only for accepted samples, so that it does not follow the input between samples.
  reg        valid_1;
  reg        valid_2;
  reg        valid_3;
  reg        valid_4;
  reg        valid_5;
  reg        first_1;
  reg        first_2;
  reg        last_1;
  reg        last_2;
  reg        last_3;
  reg        last_4;
  reg        last_5;
  reg        cancel_2;
  reg        cancel_3;
  reg [21:0] difference_4;
  reg        plain_4;

  // The stage flags change only around the start and end of a symbol and around a gap in the samples,
  // so they load only in a first cycle in which one of them changes, as one gated group.
  wire valid_change = (accept ^ valid_1) | (valid_1 ^ valid_2) | (valid_2 ^ valid_3) | (valid_3 ^ valid_4) | (valid_4 ^ valid_5);
  wire first_change = (accept & in_first) | first_1 | first_2;
  wire last_change = ((accept & in_last) ^ last_1) | (last_1 ^ last_2) | (last_2 ^ last_3) | (last_3 ^ last_4) | (last_4 ^ last_5);
  wire cancel_change = (cancel ^ cancel_2) | (cancel_2 ^ cancel_3);
  wire flags_update = ~second_cycle & (valid_change | first_change | last_change | cancel_change);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      first_1 <= 1'b0;
      first_2 <= 1'b0;
      last_1 <= 1'b0;
      last_2 <= 1'b0;
      last_3 <= 1'b0;
      last_4 <= 1'b0;
      last_5 <= 1'b0;
      cancel_2 <= 1'b0;
      cancel_3 <= 1'b0;
    end else if (flags_update) begin
      valid_1 <= accept;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      first_1 <= accept & in_first;
      first_2 <= first_1;
      last_1 <= accept & in_last;
      last_2 <= last_1;
      last_3 <= last_2;
      last_4 <= last_3;
      last_5 <= last_4;
      cancel_2 <= cancel;
      cancel_3 <= cancel_2;
    end
  end

  // SAMPLE DELAY
  // Stages 1 to 3 keep their samples in three registers written in turn, so that a sample is written
  // once rather than shifted twice. The register whose turn comes next holds the stage 3 sample.
  // The turn advances in every first cycle while a sample is in stages 0 to 3, which gives each sample
  // its three turns between its write and its read. The stage 4 register loads in the same cycles.
  reg [2:0]  delay_turn;
  reg [15:0] delay_0;
  reg [15:0] delay_1;
  reg [15:0] delay_2;
  wire       stage_advance = ~second_cycle & (accept | valid_1 | valid_2 | valid_3);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_turn <= 3'b001;
    end else if (stage_advance) begin
      delay_turn <= {delay_turn[1:0], delay_turn[2]};
    end
  end

  always @(posedge clk) begin
    if (accept & delay_turn[0]) begin
      delay_0 <= in_data;
    end
  end

  always @(posedge clk) begin
    if (accept & delay_turn[1]) begin
      delay_1 <= in_data;
    end
  end

  always @(posedge clk) begin
    if (accept & delay_turn[2]) begin
      delay_2 <= in_data;
    end
  end

  wire [15:0] sample_3 = ({16{delay_turn[0]}} & delay_0) | ({16{delay_turn[1]}} & delay_1) | ({16{delay_turn[2]}} & delay_2);

  // OSCILLATORS
  wire [21:0] oscillator_sum;
  wire [21:0] oscillator_carry;
  wire        oscillator_used;

  rfc_osc_bank #(
    .LANES (LANES),
    .SLOTS (SLOTS)
  ) u_bank (
    .clk              (clk),
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .unit_wake        (unit_wake),
    .unit_enable      (unit_enable),
    .second_cycle     (second_cycle),
    .offered_active   (in_arm ? active_b : active_a),
    .accept_first     (accept & in_first),
    .step             (valid_1),
    .params           (params),
    .sum_symbol_start (valid_2 & first_2 & ~second_cycle),
    .sum_word         (oscillator_sum),
    .carry_word       (oscillator_carry),
    .sum_used         (oscillator_used)
  );

  // SUBTRACT
  // x - S is x + ~sum + ~carry + 2; one 1 enters as the free carry bit, the other as the carry input.
  // With no lane in use the sum is zero and x passes, so the sample is kept out of the subtractor then.
  wire [21:0] sample_extended = {{6{sample_3[15]}}, sample_3};
  wire        subtract = cancel_3 & oscillator_used;
  wire [21:0] subtract_input = sample_extended & {22{subtract}};
  wire [21:0] difference_sum;
  wire [21:0] difference_carry;

  rfc_carry_save #(.WIDTH(22)) u_subtract (
    .a     (subtract_input),
    .b     (~oscillator_sum),
    .c     (~oscillator_carry),
    .sum   (difference_sum),
    .carry (difference_carry)
  );

  wire [21:0] difference = difference_sum + {difference_carry[21:1], 1'b1} + 22'd1;

  // Without a subtraction the register holds x itself, so its upper bits keep their value and the
  // window is told that the sample fits.
  always @(posedge clk) begin
    if (stage_advance) begin
      difference_4[15:0] <= subtract ? difference[15:0] : sample_3;
      plain_4 <= ~subtract;
    end
  end

  always @(posedge clk) begin
    if (stage_advance & subtract) begin
      difference_4[21:16] <= difference[21:16];
    end
  end

  // WINDOW
  wire [15:0] folded;

  rfc_window_fold u_window (
    .clk              (clk),
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .unit_enable      (unit_enable),
    .second_cycle     (second_cycle),
    .sample_accept    (accept),
    .sample_counted   (valid_1),
    .sample_first     (in_first),
    .tables_valid     (tables_valid),
    .frame_start      (frame_start),
    .win_len          (win_len),
    .difference       (difference_4),
    .plain_sample     (plain_4),
    .difference_valid (valid_4),
    .folded           (folded),
    .window_request   (window_request),
    .window_write     (window_write),
    .window_addr      (window_addr),
    .window_wdata     (window_wdata),
    .window_grant     (window_grant),
    .window_rdata     (window_rdata),
    .bist_hold        (bist_hold),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_addr        (bist_addr),
    .bist_pattern     (bist_pattern),
    .bist_compare     (bist_compare),
    .bist_expect      (bist_expect),
    .bist_inject      (bist_inject),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail)
  );

  // OUTPUT QUEUE
  // Each word leaves at most every other cycle, the rate that the FFT side is specified for.
  // The write pointer, the queue count and the cooldown flag change in nearly every cycle of clk
  // while samples pass, so they have no load enable and no gate of their own.
  reg [16:0] entry [0:DEPTH-1];
  reg [2:0]  write_pointer;
  reg [2:0]  queued;
  reg        cooldown;
  wire       push = valid_5 & second_cycle;
  wire       queue_change = push | take | cooldown;
  wire [2:0] write_advanced = (write_pointer == DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
  wire [2:0] write_pointer_next = ({3{push}} & write_advanced) | ({3{~push}} & write_pointer);
  wire [2:0] queued_next = queued + {2'd0, push} - {2'd0, take};

  always @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= {last_5, folded};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      queued <= 3'd0;
      cooldown <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      queued <= queued_next;
      cooldown <= take;
    end
  end

  assign out_valid = (queued != 3'd0) & ~cooldown;
  assign out_data = entry[read_pointer][15:0];
  assign out_last = entry[read_pointer][16];

  // ROOT CHECK
  // No group of this unit loads while clk is stopped.
  wire loading = read_update | queue_change | flags_update | stage_advance;

  always @(posedge core_clk) begin
    if (rst_n) begin
      assert (unit_enable | ~loading);
    end
  end

endmodule
