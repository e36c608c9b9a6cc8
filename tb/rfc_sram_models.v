`timescale 1ns/1ps

// SRAM MODEL WITH STUCK BITS
// This replaces the kit's functional model of the single-port macros and behaves as it does.
// A bench run may list stuck bits in tests/cases/TEST/faults.txt, each for one memory BIST
// run counted from the start of the run, one macro (its wrapper's path under the top), one
// address and one bit. That bit then reads its stuck value from the first A_BIST_CLK edge of
// the BIST run, where A_BIST_EN is first seen high after a low, until the next run.
module rfc_sram_model #(
    parameter WIDTH = 64,
    parameter ADDRESS_BITS = 9
) (
    input  wire                    A_CLK,
    input  wire                    A_MEN,
    input  wire                    A_WEN,
    input  wire                    A_REN,
    input  wire [ADDRESS_BITS-1:0] A_ADDR,
    input  wire [WIDTH-1:0]        A_DIN,
    input  wire                    A_DLY,
    output wire [WIDTH-1:0]        A_DOUT,
    input  wire [WIDTH-1:0]        A_BM,
    input  wire                    A_BIST_CLK,
    input  wire                    A_BIST_EN,
    input  wire                    A_BIST_MEN,
    input  wire                    A_BIST_WEN,
    input  wire                    A_BIST_REN,
    input  wire [ADDRESS_BITS-1:0] A_BIST_ADDR,
    input  wire [WIDTH-1:0]        A_BIST_DIN,
    input  wire [WIDTH-1:0]        A_BIST_BM
);

    reg [WIDTH-1:0] memory [0:(1 << ADDRESS_BITS) - 1];
    reg [WIDTH-1:0] read_data;

    // PORT SELECT
    wire                    bist = A_BIST_EN;
    wire [ADDRESS_BITS-1:0] address = bist ? A_BIST_ADDR : A_ADDR;
    wire [WIDTH-1:0]        data_in = bist ? A_BIST_DIN : A_DIN;
    wire [WIDTH-1:0]        mask = bist ? A_BIST_BM : A_BM;
    wire                    enable = bist ? A_BIST_MEN : A_MEN;
    wire                    write = bist ? A_BIST_WEN : A_WEN;
    wire                    read = bist ? A_BIST_REN : A_REN;
    wire                    clock = bist ? A_BIST_CLK : A_CLK;
    wire [WIDTH-1:0]        merged = (memory[address] & ~mask) | (data_in & mask);

    // STUCK BITS OF THIS MACRO
    int   fault_run[$];
    int   fault_address[$];
    int   fault_bit[$];
    logic fault_value[$];
    int   bist_run = 0;
    string path;
    logic [WIDTH-1:0] stuck_mask = '0;
    logic [WIDTH-1:0] stuck_value = '0;
    logic [ADDRESS_BITS-1:0] stuck_address = '0;
    logic stuck = 1'b0;

    // A netlist names the instance with an escaped identifier, so backslashes and spaces are
    // dropped before the instance path is compared. A flattened netlist may also prefix the
    // name (u_u_sample_buffer...), so the wrapper's path is matched anywhere in the path.
    function automatic string plain_path(string path);
        string result = "";
        for (int i = 0; i < path.len(); i++)
            if (path[i] != "\\" && path[i] != " ")
                result = {result, path.substr(i, i)};
        return result;
    endfunction

    function automatic logic contains(string text, string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    initial begin
        string test;
        string line;
        string macro;
        int handle;
        int run;
        int location;
        int bit_index;
        int value;
        path = plain_path($sformatf("%m"));
        if ($value$plusargs("test=%s", test)) begin
            handle = $fopen({"tests/cases/", test, "/faults.txt"}, "r");
            if (handle != 0) begin
                while ($fgets(line, handle) != 0) begin
                    if ($sscanf(line, "%d %s %d %d %d", run, macro, location, bit_index, value) != 5)
                        continue;
                    if (!contains(path, {macro, ".u_macro."}))
                        continue;
                    fault_run.push_back(run);
                    fault_address.push_back(location);
                    fault_bit.push_back(bit_index);
                    fault_value.push_back(value != 0);
                end
                $fclose(handle);
            end
        end
    end

    // Each BIST run selects its own stuck bit, if any. A run is counted at the first clock edge
    // that sees A_BIST_EN high after a low, not at an edge of A_BIST_EN: from random starts the
    // netlist's A_BIST_EN can rise at time 0, before reset has acted, which counted one run too
    // many. The BIST clock runs for two cycles with A_BIST_EN low before each run.
    logic bist_en_seen = 1'b1;

    always @(posedge A_BIST_CLK) begin
        if (A_BIST_EN && !bist_en_seen) begin
            bist_run = bist_run + 1;
            stuck = 1'b0;
            stuck_mask = '0;
            stuck_value = '0;
            foreach (fault_run[i]) begin
                if (fault_run[i] == bist_run) begin
                    stuck = 1'b1;
                    stuck_address = ADDRESS_BITS'(fault_address[i]);
                    stuck_mask[fault_bit[i]] = 1'b1;
                    stuck_value[fault_bit[i]] = fault_value[i];
                    $display("rfc_sram_model: BIST run %0d, %s bit %0d at address %0d stuck at %0d",
                             bist_run, path, fault_bit[i], fault_address[i], fault_value[i]);
                end
            end
        end
        bist_en_seen <= A_BIST_EN;
    end

    function automatic [WIDTH-1:0] read_word(input [WIDTH-1:0] word, input [ADDRESS_BITS-1:0] at);
        read_word = word;
        if (stuck && at == stuck_address)
            read_word = (word & ~stuck_mask) | (stuck_value & stuck_mask);
    endfunction

    // ACCESS
    always @(posedge clock) begin
        if (enable && write) begin
            memory[address] <= merged;
            if (read)
                read_data <= read_word(merged, address);
        end else if (enable && read) begin
            read_data <= read_word(memory[address], address);
        end
    end

    assign A_DOUT = read_data;

endmodule

// MACROS
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    rfc_sram_model #(.WIDTH(64), .ADDRESS_BITS(9)) u_model (.*);

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    rfc_sram_model #(.WIDTH(64), .ADDRESS_BITS(8)) u_model (.*);

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM
);

    rfc_sram_model #(.WIDTH(32), .ADDRESS_BITS(9)) u_model (.*);

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM
);

    rfc_sram_model #(.WIDTH(32), .ADDRESS_BITS(8)) u_model (.*);

endmodule
