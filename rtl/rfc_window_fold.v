// Receive window that stores the prefix and folds it onto the frame end.
module rfc_window_fold (
  input  wire        clk,
  input  wire        core_clk,         // ungated, for the root check
  input  wire        rst_n,
  input  wire        unit_enable,      // clk runs in this cycle
  input  wire        second_cycle,     // high in the second cycle of a sample slot
  input  wire        sample_accept,    // a sample is accepted in this first cycle
  input  wire        sample_counted,   // a sample was accepted at the end of the last first cycle
  input  wire        sample_first,     // with sample_accept: sample 0 of a symbol, sample the settings
  input  wire        tables_valid,
  input  wire [9:0]  frame_start,
  input  wire [8:0]  win_len,
  input  wire [21:0] difference,       // x - S before saturation, or x, held in the seventh and eighth cycles after the accept
  input  wire        plain_sample,     // with difference: bits 15:0 hold x and the upper bits are stale
  input  wire        difference_valid, // difference holds a sample
  output wire [15:0] folded,           // output sample, in the ninth cycle after the accept
  // PACKET ACCESS
  input  wire        window_request,
  input  wire        window_write,
  input  wire [7:0]  window_addr,
  input  wire [15:0] window_wdata,
  output wire        window_grant,
  output wire [15:0] window_rdata,     // two cycles after a granted read
  // BIST
  input  wire        bist_hold,
  input  wire        bist_en,
  input  wire        bist_men,
  input  wire        bist_wen,
  input  wire [8:0]  bist_addr,
  input  wire        bist_pattern,
  input  wire        bist_compare,
  input  wire        bist_expect,
  input  wire        bist_inject,
  input  wire        bist_clear,
  output wire        bist_fail
);

  // SYMBOL SETTINGS
  // Out-of-range register values are clipped here: W to 256, F into W..640.
  wire [8:0] length_clipped = (win_len > 9'd256) ? 9'd256 : win_len;
  wire [9:0] start_limited = (frame_start > 10'd640) ? 10'd640 : frame_start;
  wire [9:0] start_clipped = (start_limited < {1'b0, length_clipped}) ? {1'b0, length_clipped} : start_limited;

  reg       fold_enable;
  reg [8:0] window_length;
  reg [9:0] prefix_start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_enable <= 1'b0;
      window_length <= 9'd0;
      prefix_start <= 10'd0;
    end else if (sample_accept & sample_first) begin
      fold_enable <= tables_valid;
      window_length <= length_clipped;
      prefix_start <= start_clipped - {1'b0, length_clipped};
    end
  end

  // SAMPLE COUNT
  reg [13:0] count;

  // The upper ten bits load only when the lower four wrap or a symbol starts
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 14'd0;
    end else if (sample_accept) begin
      count[3:0] <= sample_first ? 4'd0 : count[3:0] + 4'd1;
      if (sample_first | (count[3:0] == 4'hF)) begin
        count[13:4] <= sample_first ? 10'd0 : count[13:4] + 10'd1;
      end
    end
  end

  // CLASSIFICATION
  // The frame end lies exactly 8,192 samples after the prefix, so bit 13 of the count tells the two apart.
  wire [13:0] offset = {1'b0, count[12:0]} - {4'd0, prefix_start};
  wire in_window = fold_enable & ~offset[13] & (offset[12:9] == 4'd0) & (offset[8:0] < window_length);
  wire is_prefix = sample_counted & in_window & ~count[13];
  wire is_frame_end = sample_counted & in_window & count[13];

  // SATURATION
  // The corrected sample x' is saturated here, in the cycle where it is stored and folded.
  wire in_range = plain_sample | (difference[21:15] == 7'h00) | (difference[21:15] == 7'h7f);
  wire [15:0] corrected = in_range ? difference[15:0] : (difference[21] ? 16'h8000 : 16'h7fff);

  // SAMPLE STAGES
  // Each stage holds one sample for a whole slot and advances at the end of a first cycle.
  // The range flags load only in a first cycle in which one of them changes, as one gated group.
  reg       prefix_2;
  reg       prefix_3;
  reg       prefix_4;
  reg       frame_end_2;
  reg       frame_end_3;
  reg       frame_end_4;
  reg       frame_end_5;
  reg [7:0] index_2;
  reg [7:0] index_3;
  reg [7:0] index_4;
  reg [15:0] corrected_5;
  wire prefix_change = (is_prefix ^ prefix_2) | (prefix_2 ^ prefix_3) | (prefix_3 ^ prefix_4);
  wire frame_end_change = (is_frame_end ^ frame_end_2) | (frame_end_2 ^ frame_end_3) | (frame_end_3 ^ frame_end_4) | (frame_end_4 ^ frame_end_5);
  wire range_update = ~second_cycle & (prefix_change | frame_end_change);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefix_2 <= 1'b0;
      prefix_3 <= 1'b0;
      prefix_4 <= 1'b0;
      frame_end_2 <= 1'b0;
      frame_end_3 <= 1'b0;
      frame_end_4 <= 1'b0;
      frame_end_5 <= 1'b0;
    end else if (range_update) begin
      prefix_2 <= is_prefix;
      prefix_3 <= prefix_2;
      prefix_4 <= prefix_3;
      frame_end_2 <= is_frame_end;
      frame_end_3 <= frame_end_2;
      frame_end_4 <= frame_end_3;
      frame_end_5 <= frame_end_4;
    end
  end

  always @(posedge clk) begin
    if (!second_cycle & difference_valid) begin
      corrected_5 <= corrected;
    end
  end

  // An entry index is carried only for prefix and frame-end samples, the only ones that reach the macro.
  always @(posedge clk) begin
    if (!second_cycle & (is_prefix | is_frame_end)) begin
      index_2 <= offset[7:0];
    end
  end

  always @(posedge clk) begin
    if (!second_cycle & (prefix_2 | frame_end_2)) begin
      index_3 <= index_2;
    end
  end

  always @(posedge clk) begin
    if (!second_cycle & (prefix_3 | frame_end_3)) begin
      index_4 <= index_3;
    end
  end

  // MACRO ACCESS
  // The output reads frame-end entries and stores prefix samples in second cycles; packets take the first cycles.
  // A read and a store never meet, because a frame-end sample never directly follows a prefix sample.
  // The macro inputs change only for a packet access or a sample in the prefix and frame-end ranges,
  // so that the macro's input pins keep still between them.
  wire read_now = second_cycle & frame_end_3;
  wire store_now = second_cycle & prefix_4;
  wire packet_now = ~second_cycle & window_request;

  wire        macro_men = read_now | store_now | packet_now;
  wire        macro_wen = store_now | (packet_now & window_write);
  wire [7:0]  macro_addr = packet_now ? window_addr : (prefix_4 ? index_4 : index_3);
  wire [31:0] macro_wmask = {{16{packet_now}}, {16{~packet_now}}};
  wire [31:0] macro_wdata = {window_wdata, corrected & {16{prefix_4}}};
  wire [31:0] macro_rdata;

  // BIST runs on this unit's clock.
  rfc_sram_256x32 u_sram (
    .clk          (clk),
    .bist_clk     (clk),
    .rst_n        (rst_n),
    .men          (macro_men),
    .wen          (macro_wen),
    .addr         (macro_addr),
    .wdata        (macro_wdata),
    .wmask        (macro_wmask),
    .rdata        (macro_rdata),
    .bist_hold    (bist_hold),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_inject  (bist_inject),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  assign window_grant = packet_now;
  assign window_rdata = macro_rdata[31:16];

  // FOLD
  // Entry bits 15:0 hold p(i) and bits 31:16 the coefficient c(i), an unsigned Q1.15 value.
  // p(i) - x' is formed for the unsaturated sample and for both limits, and the saturation only selects.
  // The coefficient is encoded into radix-4 digits as it is read, so the next cycle holds only the partial products.
  // The sample and its saturation enter the fold arithmetic only for frame-end samples, so that the
  // adders and the distance select keep still for the others.
  wire [15:0] fold_input = difference[15:0] & {16{frame_end_4}};
  wire        fold_in_range = in_range | ~frame_end_4;
  wire        fold_negative = difference[21] & frame_end_4;
  wire [16:0] stored = {macro_rdata[15], macro_rdata[15:0]};
  wire [16:0] minus_sample = stored - {fold_input[15], fold_input};
  wire [16:0] minus_maximum = stored - 17'd32767;
  wire [16:0] minus_minimum = stored + 17'd32768;
  // A coefficient written above 32,767 is clipped to it here, where it is used.
  wire [15:0] coefficient = macro_rdata[31] ? 16'h7fff : macro_rdata[31:16];
  wire [18:0] coefficient_window = {2'b00, coefficient, 1'b0};
  reg [16:0] distance;
  reg [8:0] one;
  reg [8:0] two;
  reg [8:0] negative;

  always @(posedge clk) begin
    if (second_cycle & frame_end_4) begin
      distance <= fold_in_range ? minus_sample : (fold_negative ? minus_minimum : minus_maximum);
    end
  end

  genvar digit;
  generate
    for (digit = 0; digit < 9; digit = digit + 1) begin : digits
      wire [2:0] bits = coefficient_window[2*digit+2:2*digit];

      always @(posedge clk) begin
        if (second_cycle & frame_end_4) begin
          one[digit] <= bits[1] ^ bits[0];
          two[digit] <= (bits == 3'b011) | (bits == 3'b100);
          negative[digit] <= bits[2];
        end
      end
    end
  endgenerate

  // PRODUCT
  // Digits 0 to 4 and 5 to 8 are summed apart and joined in the saturation stage.
  wire [18:0] distance_once = {distance[16], distance[16], distance};
  wire [18:0] distance_twice = {distance[16], distance, 1'b0};
  wire [26:0] row [0:8];
  wire [26:0] signs_low;
  wire [23:0] signs_high;

  generate
    for (digit = 0; digit < 9; digit = digit + 1) begin : rows
      localparam SHIFT = (digit < 5) ? 2 * digit : 2 * digit - 10;
      wire [18:0] magnitude = one[digit] ? distance_once : (two[digit] ? distance_twice : 19'd0);
      wire [18:0] selected = magnitude ^ {19{negative[digit]}};

      assign row[digit] = {{8{selected[18]}}, selected} << SHIFT;
    end
  endgenerate

  assign signs_low = {18'd0, negative[4], 1'b0, negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};
  assign signs_high = {17'd0, negative[8], 1'b0, negative[7], 1'b0, negative[6], 1'b0, negative[5]};

  // Both sums are reduced in carry-save form, so each has a single carry chain.
  wire [26:0] low_sum [0:3];
  wire [26:0] low_carry [0:3];
  wire [23:0] high_sum [0:2];
  wire [23:0] high_carry [0:2];

  rfc_carry_save #(.WIDTH(27)) u_low_0 (.a(row[0]), .b(row[1]), .c(row[2]), .sum(low_sum[0]), .carry(low_carry[0]));
  rfc_carry_save #(.WIDTH(27)) u_low_1 (.a(row[3]), .b(row[4]), .c(signs_low), .sum(low_sum[1]), .carry(low_carry[1]));
  rfc_carry_save #(.WIDTH(27)) u_low_2 (.a(low_sum[0]), .b(low_carry[0]), .c(low_sum[1]), .sum(low_sum[2]), .carry(low_carry[2]));
  rfc_carry_save #(.WIDTH(27)) u_low_3 (.a(low_sum[2]), .b(low_carry[2]), .c(low_carry[1]), .sum(low_sum[3]), .carry(low_carry[3]));

  rfc_carry_save #(.WIDTH(24)) u_high_0 (.a(row[5][23:0]), .b(row[6][23:0]), .c(row[7][23:0]), .sum(high_sum[0]), .carry(high_carry[0]));
  rfc_carry_save #(.WIDTH(24)) u_high_1 (.a(high_sum[0]), .b(high_carry[0]), .c(row[8][23:0]), .sum(high_sum[1]), .carry(high_carry[1]));
  rfc_carry_save #(.WIDTH(24)) u_high_2 (.a(high_sum[1]), .b(high_carry[1]), .c(signs_high), .sum(high_sum[2]), .carry(high_carry[2]));

  reg [26:0] product_low;
  reg [23:0] product_high;

  always @(posedge clk) begin
    if (!second_cycle & frame_end_4) begin
      product_low <= low_sum[3] + low_carry[3];
      product_high <= high_sum[2] + high_carry[2];
    end
  end

  // SATURATION
  // The sample is added in units of 2^15 before the shift, which gives the same result as adding it after.
  wire [33:0] low_extended = {{7{product_low[26]}}, product_low};
  wire [33:0] high_extended = {product_high, 10'd0};
  wire [15:0] fold_sample = corrected_5 & {16{frame_end_5}};
  wire [33:0] sample_scaled = {{3{fold_sample[15]}}, fold_sample, 15'd0};
  wire [33:0] total_sum;
  wire [33:0] total_carry;

  rfc_carry_save #(.WIDTH(34)) u_total (.a(low_extended), .b(high_extended), .c(sample_scaled), .sum(total_sum), .carry(total_carry));

  wire [33:0] total = total_sum + total_carry;
  wire fits = (total[33:30] == 4'b0000) | (total[33:30] == 4'b1111);
  wire [15:0] saturated = fits ? total[30:15] : (total[33] ? 16'h8000 : 16'h7fff);

  assign folded = frame_end_5 ? saturated : corrected_5;

  // ROOT CHECK
  // No group of this unit loads while clk is stopped.
  wire range_load = ~second_cycle & (is_prefix | is_frame_end | prefix_2 | frame_end_2 | prefix_3 | frame_end_3);
  wire fold_load = frame_end_4;
  wire loading = sample_accept | range_update | range_load | fold_load | (~second_cycle & difference_valid) | packet_now;

  always @(posedge core_clk) begin
    if (rst_n) begin
      assert (unit_enable | ~loading);
    end
  end

endmodule
