// Oscillator bank of gated lanes and the sum of their active slots.
module rfc_osc_bank #(
  parameter LANES = 4,
  parameter SLOTS = 2 * LANES
) (
  input  wire                clk,
  input  wire                core_clk,          // ungated, for the lane roots
  input  wire                rst_n,
  input  wire                test_enable,
  input  wire                unit_wake,         // clk runs in the next cycle
  input  wire                unit_enable,       // clk runs in this cycle
  input  wire                second_cycle,      // high in the second cycle of a sample slot
  input  wire [SLOTS-1:0]    offered_active,    // with accept_first: active bits of its symbol
  input  wire                accept_first,      // sample 0 is accepted in this cycle
  input  wire                step,              // a sample was accepted at the end of the last first cycle, held two cycles
  input  wire [80*SLOTS-1:0] params,            // parameters of that symbol, from the cycle after its accept
  input  wire                sum_symbol_start,  // sample 0 reaches the sum in the next cycle
  output wire [21:0]         sum_word,          // oscillator sum in carry-save form, sum_word + carry_word
  output wire [21:0]         carry_word,        // both in the sixth and seventh cycles after the accept
  output wire                sum_used           // a lane adds to the sum of this symbol
);

  // LANE ACTIVITY AND PARAMETER LOAD
  // symbol_active follows the symbol whose samples enter the lanes; sum_active follows the symbol at the sum.
  // Each lane has its own load strobe, which also keeps lanes that the symbol does not use from loading.
  // These bits load only at a symbol start or to end a strobe, as one gated group. Their next values are
  // written as logic, since a hold in each would give each flop an enable of its own.
  reg [LANES-1:0] symbol_active;
  reg [LANES-1:0] sum_active;
  reg [LANES-1:0] lane_load;
  reg [LANES-1:0] lane_enable;
  wire [LANES-1:0] offered_lanes;
  wire [LANES-1:0] symbol_active_next = ({LANES{accept_first}} & offered_lanes) | ({LANES{~accept_first}} & symbol_active);
  wire [LANES-1:0] sum_active_next = ({LANES{sum_symbol_start}} & symbol_active) | ({LANES{~sum_symbol_start}} & sum_active);
  wire [LANES-1:0] lane_load_next = {LANES{accept_first}} & offered_lanes;
  wire activity_update = accept_first | sum_symbol_start | (lane_load != {LANES{1'b0}});

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_active <= {LANES{1'b0}};
      sum_active <= {LANES{1'b0}};
      lane_load <= {LANES{1'b0}};
    end else if (activity_update) begin
      symbol_active <= symbol_active_next;
      sum_active <= sum_active_next;
      lane_load <= lane_load_next;
    end
  end

  // LANE ROOT ENABLES
  // Each lane gate is a root on the ungated clock, with its enable flop beside it. A lane is clocked
  // in a cycle in which clk runs and the lane loads its parameters or either symbol uses it. The
  // activity bits change only on clk edges, and while clk stops their next values equal their
  // present ones, so the next values give the lane's demand one cycle early.
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= {LANES{1'b0}};
    end else begin
      lane_enable <= {LANES{unit_wake}} & (symbol_active_next | sum_active_next | lane_load_next);
    end
  end

  // ROOT CHECKS
  // No lane group loads while its root is closed, and the activity bits only while clk runs.
  wire [LANES-1:0] lane_demand = {LANES{unit_enable}} & (symbol_active | sum_active | lane_load);

  always @(posedge core_clk) begin
    if (rst_n) begin
      assert ((lane_demand & ~lane_enable) == {LANES{1'b0}});
      assert (unit_enable | ~activity_update);
    end
  end

  // LANES
  // A gated lane keeps its last sum, so the sum masks lanes that the symbol does not use.
  wire [21:0] masked [0:LANES-1];
  wire [21:0] reduced_sum [0:LANES-1];
  wire [21:0] reduced_carry [0:LANES-1];

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
      wire lane_clk;
      wire [17:0] lane_sum;

      assign offered_lanes[lane] = offered_active[2*lane] | offered_active[2*lane+1];

      rfc_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (lane_enable[lane]),
        .test_enable (test_enable),
        .gated_clk   (lane_clk)
      );

      // The slot select and step reach a lane only while its clock runs, because they would otherwise
      // keep switching its multiplier inputs and the latches of its register gates.
      rfc_osc_lane u_lane (
        .clk          (lane_clk),
        .rst_n        (rst_n),
        .second_cycle (second_cycle & lane_enable[lane]),
        .step         (step & lane_enable[lane]),
        .load         (lane_load[lane]),
        .even_params  (params[80*(2*lane) +: 80]),
        .odd_params   (params[80*(2*lane+1) +: 80]),
        .lane_sum     (lane_sum)
      );

      assign masked[lane] = sum_active[lane] ? {{4{lane_sum[17]}}, lane_sum} : 22'd0;

      // SUM
      if (lane == 0) begin : first
        assign reduced_sum[lane] = masked[lane];
        assign reduced_carry[lane] = 22'd0;
      end else begin : later
        rfc_carry_save #(.WIDTH(22)) u_add (
          .a     (reduced_sum[lane-1]),
          .b     (reduced_carry[lane-1]),
          .c     (masked[lane]),
          .sum   (reduced_sum[lane]),
          .carry (reduced_carry[lane])
        );
      end
    end
  endgenerate

  assign sum_word = reduced_sum[LANES-1];
  assign carry_word = reduced_carry[LANES-1];
  assign sum_used = |sum_active;

endmodule
