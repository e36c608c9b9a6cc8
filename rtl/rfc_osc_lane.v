// Oscillator lane that synthesizes two component slots in alternate cycles with one multiplier pair.
module rfc_osc_lane (
  input  wire               clk,            // lane clock from its root gate
  input  wire               rst_n,
  input  wire               second_cycle,   // high in the second cycle of a sample slot
  input  wire               step,           // a sample was accepted at the end of the last first cycle, held two cycles
  input  wire               load,           // in the cycle after sample 0 is accepted: load the parameters
  input  wire [79:0]        even_params,    // slot 2i: active, frequency word, amplitude I, amplitude Q, start phase
  input  wire [79:0]        odd_params,     // slot 2i+1, same fields
  output reg  signed [17:0] lane_sum        // sum of both slots, held in the sixth and seventh cycles after the accept
);

  // PARAMETER FIELDS
  wire        even_active = even_params[79];
  wire [22:0] even_frequency = even_params[78:56];
  wire [15:0] even_amplitude_i = even_params[55:40];
  wire [15:0] even_amplitude_q = even_params[39:24];
  wire [23:0] even_start = even_params[23:0];

  wire        odd_active = odd_params[79];
  wire [22:0] odd_frequency = odd_params[78:56];
  wire [15:0] odd_amplitude_i = odd_params[55:40];
  wire [15:0] odd_amplitude_q = odd_params[39:24];
  wire [23:0] odd_start = odd_params[23:0];

  // SLOT STATE
  // A slot that is not active gets zero amplitude, so it adds nothing to the sum.
  reg [22:0] even_delta;
  reg [22:0] odd_delta;
  reg [31:0] even_amplitude;
  reg [31:0] odd_amplitude;

  always @(posedge clk) begin
    if (load) begin
      even_delta <= even_frequency;
      odd_delta <= odd_frequency;
      even_amplitude <= even_active ? {even_amplitude_i, even_amplitude_q} : 32'd0;
      odd_amplitude <= odd_active ? {odd_amplitude_i, odd_amplitude_q} : 32'd0;
    end
  end

  // PHASE ACCUMULATION
  // Each theta holds phi + n d at the lookup of its slot. The even one advances right after
  // its lookup and the odd one as the next sample arrives, so no adder sits before the table.
  reg [23:0] even_theta;
  reg [23:0] odd_theta;
  wire advance_even = step & ~second_cycle;
  wire advance_odd = step & second_cycle;

  always @(posedge clk) begin
    if (load) begin
      even_theta <= even_start;
    end else if (advance_even) begin
      even_theta <= even_theta + {1'b0, even_delta};
    end
  end

  always @(posedge clk) begin
    if (load) begin
      odd_theta <= odd_start;
    end else if (advance_odd) begin
      odd_theta <= odd_theta + {1'b0, odd_delta};
    end
  end

  // TABLE STAGE
  // The even slot is looked up two cycles after the accept and the odd slot one cycle later.
  // The index register has a reset only so that synthesis keeps it in front of the table; merged into
  // the table as a read register it would move the index selection into the table's cycle.
  reg [9:0] table_index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_index <= 10'd0;
    end else if (!second_cycle) begin
      table_index <= odd_theta[23:14];
    end else if (load) begin
      table_index <= even_start[23:14];
    end else begin
      table_index <= even_theta[23:14];
    end
  end

  wire signed [15:0] table_sine;
  wire signed [15:0] table_cosine;

  rfc_sine_table u_table (
    .index  (table_index),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  reg signed [15:0] sine;
  reg signed [15:0] cosine;

  always @(posedge clk) begin
    sine <= table_sine;
    cosine <= table_cosine;
  end

  // BOOTH DIGITS
  // The amplitudes are known a cycle early, so their radix-4 digits are encoded beside the table.
  // The Q digits carry the opposite sign, so that every partial product is added.
  wire [15:0] amplitude_i = second_cycle ? odd_amplitude[31:16] : even_amplitude[31:16];
  wire [15:0] amplitude_q = second_cycle ? odd_amplitude[15:0] : even_amplitude[15:0];
  wire [16:0] window_i = {amplitude_i, 1'b0};
  wire [16:0] window_q = {amplitude_q, 1'b0};
  reg [7:0] one_i;
  reg [7:0] two_i;
  reg [7:0] negative_i;
  reg [7:0] one_q;
  reg [7:0] two_q;
  reg [7:0] negative_q;

  genvar digit;
  generate
    for (digit = 0; digit < 8; digit = digit + 1) begin : digits
      wire [2:0] bits_i = window_i[2*digit+2:2*digit];
      wire [2:0] bits_q = window_q[2*digit+2:2*digit];

      always @(posedge clk) begin
        one_i[digit] <= bits_i[1] ^ bits_i[0];
        two_i[digit] <= (bits_i == 3'b011) | (bits_i == 3'b100);
        negative_i[digit] <= bits_i[2];
        one_q[digit] <= bits_q[1] ^ bits_q[0];
        two_q[digit] <= (bits_q == 3'b011) | (bits_q == 3'b100);
        negative_q[digit] <= ~bits_q[2];
      end
    end
  endgenerate

  // MULTIPLY STAGE
  // Piece k sums the partial products of digits 2k and 2k+1 of both amplitudes. The +1 of each
  // negative partial product is collected in sign_sum and added in the sum stage.
  wire [17:0] cosine_once = {cosine[15], cosine[15], cosine};
  wire [17:0] cosine_twice = {cosine[15], cosine, 1'b0};
  wire [17:0] sine_once = {sine[15], sine[15], sine};
  wire [17:0] sine_twice = {sine[15], sine, 1'b0};
  reg [83:0] pieces;
  reg [15:0] sign_sum;

  genvar piece;
  generate
    for (piece = 0; piece < 4; piece = piece + 1) begin : products
      wire [20:0] row [0:3];
      wire [20:0] partial_sum [0:1];
      wire [20:0] partial_carry [0:1];
      genvar half;

      for (half = 0; half < 2; half = half + 1) begin : rows
        localparam POSITION = 2 * piece + half;
        wire [17:0] magnitude_i = one_i[POSITION] ? cosine_once : (two_i[POSITION] ? cosine_twice : 18'd0);
        wire [17:0] magnitude_q = one_q[POSITION] ? sine_once : (two_q[POSITION] ? sine_twice : 18'd0);
        wire [17:0] selected_i = magnitude_i ^ {18{negative_i[POSITION]}};
        wire [17:0] selected_q = magnitude_q ^ {18{negative_q[POSITION]}};

        assign row[2*half] = {{3{selected_i[17]}}, selected_i} << (2 * half);
        assign row[2*half+1] = {{3{selected_q[17]}}, selected_q} << (2 * half);

        always @(posedge clk) begin
          sign_sum[2*POSITION] <= negative_i[POSITION] ^ negative_q[POSITION];
          sign_sum[2*POSITION+1] <= negative_i[POSITION] & negative_q[POSITION];
        end
      end

      rfc_carry_save #(.WIDTH(21)) u_add_0 (.a(row[0]), .b(row[1]), .c(row[2]), .sum(partial_sum[0]), .carry(partial_carry[0]));
      rfc_carry_save #(.WIDTH(21)) u_add_1 (.a(partial_sum[0]), .b(partial_carry[0]), .c(row[3]), .sum(partial_sum[1]), .carry(partial_carry[1]));

      always @(posedge clk) begin
        pieces[21*piece +: 21] <= partial_sum[1] + partial_carry[1];
      end
    end
  endgenerate

  // SUM STAGE
  // The even value is added in units of 2^15 before the shift, which gives the same result as adding it after.
  // It is cleared after use, so the even sum adds zero and needs no select.
  wire [32:0] piece_0 = {{12{pieces[20]}}, pieces[20:0]};
  wire [32:0] piece_1 = {{8{pieces[41]}}, pieces[41:21], 4'd0};
  wire [32:0] piece_2 = {{4{pieces[62]}}, pieces[62:42], 8'd0};
  wire [32:0] piece_3 = {pieces[83:63], 12'd0};
  wire [32:0] signs = {17'd0, sign_sum};
  reg signed [16:0] even_value;
  wire [32:0] carried = {even_value[16], even_value, 15'd0};
  wire [32:0] total_sum [0:3];
  wire [32:0] total_carry [0:3];

  rfc_carry_save #(.WIDTH(33)) u_total_0 (.a(piece_0), .b(piece_1), .c(piece_2), .sum(total_sum[0]), .carry(total_carry[0]));
  rfc_carry_save #(.WIDTH(33)) u_total_1 (.a(piece_3), .b(carried), .c(signs), .sum(total_sum[1]), .carry(total_carry[1]));
  rfc_carry_save #(.WIDTH(33)) u_total_2 (.a(total_sum[0]), .b(total_carry[0]), .c(total_sum[1]), .sum(total_sum[2]), .carry(total_carry[2]));
  rfc_carry_save #(.WIDTH(33)) u_total_3 (.a(total_sum[2]), .b(total_carry[2]), .c(total_carry[1]), .sum(total_sum[3]), .carry(total_carry[3]));

  wire [32:0] total = total_sum[3] + total_carry[3];

  always @(posedge clk) begin
    if (second_cycle) begin
      even_value <= 17'd0;
    end else begin
      even_value <= total[31:15];
    end
  end

  always @(posedge clk) begin
    if (second_cycle) begin
      lane_sum <= total[32:15];
    end
  end

endmodule
