// Peak search of the refit over the held tone model, one entry per cycle.
module rfc_refit_search #(
    parameter LANES = 4
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    start,
    input  wire                    abort,          // the refit is abandoned; wins over start
    input  wire [2*LANES-1:0]      slot_active,
    input  wire [8*2*LANES-1:0]    slot_entry,
    input  wire [31:0]             held_power,     // smoothed power of the entry read two cycles ago
    input  wire [31:0]             present_power,  // squared magnitude, two cycles after issue
    output wire                    read_enable,
    output wire [7:0]              read_address,
    output wire                    issue_next,
    output reg                     done,
    output reg                     found,
    output reg  [7:0]              peak_entry,
    output reg  [31:0]             peak_metric,
    output reg  [31:0]             power_center,
    output reg  [31:0]             power_left,
    output reg  [31:0]             power_right
);

    localparam SLOTS = 2 * LANES;

    // SCAN
    // Every entry from 0 to 255 is read, so the neighbours of a peak at 1 or 254 are known.
    reg       scan_active;
    reg [8:0] scan_address;
    reg [5:1] stage_valid;

    assign read_enable = scan_active & ~scan_address[8];
    assign read_address = scan_address[7:0];
    assign issue_next = stage_valid[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_active <= 1'b0;
            scan_address <= 9'd0;
            stage_valid <= 5'd0;
        end else if (abort) begin
            scan_active <= 1'b0;
            stage_valid <= 5'd0;
        end else begin
            stage_valid <= {stage_valid[4:1], read_enable};
            if (start) begin
                scan_active <= 1'b1;
                scan_address <= 9'd0;
            end else if (read_enable) begin
                scan_address <= scan_address + 9'd1;
            end else begin
                scan_active <= 1'b0;
            end
        end
    end

    // METRIC
    reg  [31:0] held_power_delay1;
    reg  [31:0] held_power_delay2;
    reg  [7:0]  metric_entry;
    reg  [31:0] metric;
    reg  [31:0] metric_present;
    reg         metric_eligible;
    wire [31:0] smaller_power = (held_power_delay2 < present_power) ? held_power_delay2 : present_power;

    // EXCLUSION
    // An entry within 2 of an active slot's entry is not a candidate.
    reg     near_slot;
    integer slot_index;
    reg [8:0] entry_distance;

    always @(*) begin
        near_slot = 1'b0;
        for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin
            entry_distance = {1'b0, metric_entry} - {1'b0, slot_entry[8*slot_index +: 8]};
            if (slot_active[slot_index] && ((entry_distance <= 9'd2) || (entry_distance >= 9'h1FE))) begin
                near_slot = 1'b1;
            end
        end
    end

    wire in_range = (metric_entry != 8'd0) && (metric_entry != 8'd255);

    always @(posedge clk) begin
        if (stage_valid[2]) begin
            held_power_delay1 <= held_power;
        end
        if (stage_valid[3]) begin
            held_power_delay2 <= held_power_delay1;
        end
        if (stage_valid[4]) begin
            metric <= smaller_power;
            metric_present <= present_power;
            metric_eligible <= in_range & ~near_slot;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_entry <= 8'd0;
        end else if (start | abort) begin
            metric_entry <= 8'd0;
        end else if (stage_valid[4]) begin
            metric_entry <= metric_entry + 8'd1;
        end
    end

    // PEAK
    // Only a strictly larger metric replaces the peak, so the first of equal entries is kept.
    reg [7:0]  compare_entry;
    reg        capture_right;
    reg [31:0] previous_power;
    wire       better = metric_eligible & (~found | (metric > peak_metric));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_entry <= 8'd0;
            capture_right <= 1'b0;
            found <= 1'b0;
            done <= 1'b0;
        end else if (start | abort) begin
            compare_entry <= 8'd0;
            capture_right <= 1'b0;
            found <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= stage_valid[5] & (compare_entry == 8'd255);
            if (stage_valid[5]) begin
                compare_entry <= compare_entry + 8'd1;
                capture_right <= better;
                if (better) begin
                    found <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (stage_valid[5]) begin
            previous_power <= metric_present;
            if (capture_right) begin
                power_right <= metric_present;
            end
            if (better) begin
                peak_entry <= compare_entry;
                peak_metric <= metric;
                power_center <= metric_present;
                power_left <= previous_power;
            end
        end
    end

endmodule
