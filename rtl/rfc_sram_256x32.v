// Wrapper for one 256x32 single-port SRAM macro with its read register and BIST collar.
module rfc_sram_256x32 (
    input  wire          clk,
    input  wire          bist_clk,
    input  wire          rst_n,
    input  wire          men,
    input  wire          wen,
    input  wire [7:0]    addr,
    input  wire [31:0]   wdata,
    input  wire [31:0]   wmask,
    output reg  [31:0]   rdata,
    input  wire          bist_hold,
    input  wire          bist_en,
    input  wire          bist_men,
    input  wire          bist_wen,
    input  wire [8:0]    bist_addr,
    input  wire          bist_pattern,
    input  wire          bist_compare,
    input  wire          bist_expect,
    input  wire          bist_inject,
    input  wire          bist_clear,
    output reg           bist_fail
);

    // MACRO PINS
    wire [31:0] macro_dout;

    // The upper half of the BIST address space is outside this macro
    wire in_range = ~bist_addr[8];

    wire macro_men = men & ~bist_hold;

    // Address and strobes reach the pins only in a cycle with an access, and data and mask only in a
    // write, because the window's buses move with every sample while the macro is seldom used.
    wire macro_write = macro_men & wen;
    wire macro_ren = macro_men & ~wen;
    wire [7:0] macro_addr = addr & {8{macro_men}};
    wire [31:0] macro_din = wdata & {32{macro_write}};
    wire [31:0] macro_mask = wmask | {32{~macro_write}};

    wire macro_bist_men = bist_men & in_range;
    wire macro_bist_ren = ~bist_wen;
    wire [31:0] bist_data = {32{bist_pattern}};
    wire [31:0] bist_mask = {32{1'b1}};

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (macro_write),
        .A_REN       (macro_ren),
        .A_ADDR      (macro_addr),
        .A_DIN       (macro_din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (macro_mask),
        .A_BIST_CLK  (bist_clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (macro_bist_ren),
        .A_BIST_ADDR (bist_addr[7:0]),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   (bist_mask)
    );

    // READ REGISTER
    // The macro output goes straight into this register with no logic, because the read leaves little of the cycle.
    // It also captures BIST reads, so the unit clock must run while BIST runs.
    wire functional_read = macro_men & macro_ren & ~bist_en;
    wire bist_read = macro_bist_men & macro_bist_ren & bist_en;
    reg read_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= functional_read | bist_read;
        end
    end

    always @(posedge clk) begin
        if (read_pending) begin
            rdata <= macro_dout;
        end
    end

    // BIST COMPARE
    reg in_range_delay1;
    reg in_range_delay2;
    wire [31:0] expected = {32{bist_expect ^ bist_inject}};
    wire mismatch = |(rdata ^ expected);

    always @(posedge bist_clk) begin
        in_range_delay1 <= in_range;
        in_range_delay2 <= in_range_delay1;
    end

    always @(posedge bist_clk) begin
        if (bist_clear) begin
            bist_fail <= 1'b0;
        end else if (bist_compare & in_range_delay2 & mismatch) begin
            bist_fail <= 1'b1;
        end
    end

    // ENABLE CHECK
    // No access is allowed in the cycle before or after a change of A_BIST_EN.
    // The check is reset and idle in reset, so that values from before reset are never judged.
    reg bist_en_previous;
    reg access_previous;
    wire access_now = macro_men | macro_bist_men;

    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en_previous <= 1'b0;
            access_previous <= 1'b0;
        end else begin
            bist_en_previous <= bist_en;
            access_previous <= access_now;
        end
    end

    always @(posedge bist_clk) begin
        if (rst_n && bist_en_previous != bist_en) begin
            assert (!access_previous && !access_now);
        end
    end

endmodule
