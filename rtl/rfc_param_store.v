// Committed component parameters, their copies stored with each arm, and the start-phase advance.
module rfc_param_store #(
    parameter LANES = 4
) (
    input  wire                    clk,
    input  wire                    rst_n,
    output wire                    busy,

    // BOUNDARY
    input  wire                    boundary,
    input  wire                    commit,
    input  wire                    store_valid,
    input  wire                    store_arm,
    input  wire                    release_all,

    // WORKING COPY
    input  wire [2*LANES-1:0]      work_active,
    input  wire [8*2*LANES-1:0]    work_entry,
    input  wire [4*2*LANES-1:0]    work_fine,
    input  wire [23*2*LANES-1:0]   work_freq,
    input  wire [16*2*LANES-1:0]   work_amplitude_i,
    input  wire [16*2*LANES-1:0]   work_amplitude_q,
    input  wire [24*2*LANES-1:0]   work_phase,

    // COMMITTED
    output reg  [2*LANES-1:0]      committed_active,
    output reg  [8*2*LANES-1:0]    committed_entry,
    output reg  [4*2*LANES-1:0]    committed_fine,
    output reg  [23*2*LANES-1:0]   committed_freq,
    output reg  [16*2*LANES-1:0]   committed_amplitude_i,
    output reg  [16*2*LANES-1:0]   committed_amplitude_q,
    output reg  [24*2*LANES-1:0]   committed_phase,
    output reg  [3:0]              active_count,
    output wire [80*2*LANES-1:0]   committed_params,
    output reg  [80*2*LANES-1:0]   arm_params_a,
    output reg  [80*2*LANES-1:0]   arm_params_b
);

    localparam SLOTS = 2 * LANES;
    localparam [3:0] SLOT_LAST = SLOTS[3:0] - 4'd1;

    // BOUNDARY SEQUENCE
    // The commit lands at the boundary, the arm store one cycle later.
    reg        store_pending;
    reg        store_arm_pending;
    reg        store_valid_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_pending <= 1'b0;
            store_arm_pending <= 1'b0;
            store_valid_pending <= 1'b0;
        end else begin
            store_pending <= boundary;
            if (boundary) begin
                store_arm_pending <= store_arm;
                store_valid_pending <= store_valid;
            end
        end
    end

    // PHASE ADVANCE
    // One slot a cycle through one adder, slot 0 with the arm store and the others after it. The
    // store reads the phases before the advance, and nothing reads them again until the next refit
    // loads its working copy, hundreds of cycles later. The step over a symbol is
    // 8,832 x freq = 128 x 69 x freq, so bits 6:0 of a phase never change.
    reg         advance_active;
    reg  [3:0]  advance_slot;
    reg  [16:0] advance_freq;
    reg  [16:0] advance_phase;
    integer     advance_index;

    always @(*) begin
        advance_freq = 17'd0;
        advance_phase = 17'd0;
        for (advance_index = 0; advance_index < SLOTS; advance_index = advance_index + 1) begin
            if ({28'd0, advance_slot} == advance_index) begin
                advance_freq = advance_freq | committed_freq[23*advance_index +: 17];
                advance_phase = advance_phase | committed_phase[24*advance_index+7 +: 17];
            end
        end
    end

    wire [16:0] advanced_phase = advance_phase + advance_freq + {advance_freq[14:0], 2'd0} + {advance_freq[10:0], 6'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            advance_active <= 1'b0;
            advance_slot <= 4'd0;
        end else if (release_all) begin
            advance_active <= 1'b0;
            advance_slot <= 4'd0;
        end else if (boundary) begin
            advance_active <= 1'b1;
            advance_slot <= 4'd0;
        end else if (advance_active) begin
            advance_slot <= advance_slot + 4'd1;
            if (advance_slot == SLOT_LAST) begin
                advance_active <= 1'b0;
            end
        end
    end

    assign busy = store_pending | advance_active;

    // SLOTS
    // A free slot holds zeros in every field, so its parameter word is zero and its phase stays at
    // zero without masking.
    genvar slot;
    generate
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin : slot_store
            assign committed_params[80*slot +: 80] = {committed_active[slot], committed_freq[23*slot +: 23], committed_amplitude_i[16*slot +: 16], committed_amplitude_q[16*slot +: 16], committed_phase[24*slot +: 24]};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    committed_active[slot] <= 1'b0;
                    committed_entry[8*slot +: 8] <= 8'd0;
                    committed_fine[4*slot +: 4] <= 4'd0;
                    committed_freq[23*slot +: 23] <= 23'd0;
                    committed_amplitude_i[16*slot +: 16] <= 16'd0;
                    committed_amplitude_q[16*slot +: 16] <= 16'd0;
                    committed_phase[24*slot +: 24] <= 24'd0;
                end else if (release_all) begin
                    committed_active[slot] <= 1'b0;
                    committed_entry[8*slot +: 8] <= 8'd0;
                    committed_fine[4*slot +: 4] <= 4'd0;
                    committed_freq[23*slot +: 23] <= 23'd0;
                    committed_amplitude_i[16*slot +: 16] <= 16'd0;
                    committed_amplitude_q[16*slot +: 16] <= 16'd0;
                    committed_phase[24*slot +: 24] <= 24'd0;
                end else if (boundary & commit) begin
                    committed_active[slot] <= work_active[slot];
                    committed_entry[8*slot +: 8] <= work_entry[8*slot +: 8];
                    committed_fine[4*slot +: 4] <= work_fine[4*slot +: 4];
                    committed_freq[23*slot +: 23] <= work_freq[23*slot +: 23];
                    committed_amplitude_i[16*slot +: 16] <= work_amplitude_i[16*slot +: 16];
                    committed_amplitude_q[16*slot +: 16] <= work_amplitude_q[16*slot +: 16];
                    committed_phase[24*slot +: 24] <= work_phase[24*slot +: 24];
                end else if (advance_active && (advance_slot == slot)) begin
                    committed_phase[24*slot+7 +: 17] <= advanced_phase;
                end
            end

            // FREE SLOT CHECK
            always @(posedge clk or negedge rst_n) begin
                if (rst_n && !committed_active[slot]) begin
                    assert (committed_params[80*slot +: 80] == 80'd0);
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    arm_params_a[80*slot +: 80] <= 80'd0;
                    arm_params_b[80*slot +: 80] <= 80'd0;
                end else if (store_pending & store_valid_pending) begin
                    if (store_arm_pending) begin
                        arm_params_b[80*slot +: 80] <= committed_params[80*slot +: 80];
                    end else begin
                        arm_params_a[80*slot +: 80] <= committed_params[80*slot +: 80];
                    end
                end
            end
        end
    endgenerate

    // ACTIVE COUNT
    integer count_index;

    always @(*) begin
        active_count = 4'd0;
        for (count_index = 0; count_index < SLOTS; count_index = count_index + 1) begin
            active_count = active_count + {3'd0, committed_active[count_index]};
        end
    end

endmodule
