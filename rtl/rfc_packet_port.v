// Packet parser for the tone-feedback stream: tone payload, register and table accesses, read responses.
module rfc_packet_port (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        hold,
    // WORDS FROM THE TONE INPUT
    input  wire        word_valid,
    input  wire [31:0] word_data,
    output wire        word_accept,
    // TONE MODEL
    output reg         tone_open,
    output reg         tone_impulse,
    output reg         tone_cut,
    output reg         tone_payload_valid,
    output reg  [29:0] tone_value,
    input  wire        tone_accept,
    input  wire        queue_empty,
    // REGISTERS
    output reg         reg_write,
    output reg  [7:0]  reg_address,
    output reg  [15:0] reg_write_data,
    input  wire [15:0] reg_read_data,
    output reg  [1:0]  error_increment,
    output reg         kernel_loaded,
    output reg         window_loaded,
    output wire        register_event_next,
    output wire        kernel_request_next,
    output wire        window_request_next,
    // KERNEL TABLE
    output reg         kernel_request,
    output reg         kernel_write,
    output reg  [8:0]  kernel_addr,
    output reg  [31:0] kernel_wdata,
    output reg  [31:0] kernel_wmask,
    input  wire        kernel_grant,
    input  wire [31:0] kernel_rdata,
    // WINDOW TABLE
    output reg         window_request,
    output reg         window_write,
    output reg  [7:0]  window_addr,
    output reg  [15:0] window_wdata,
    input  wire        window_grant,
    input  wire [15:0] window_rdata,
    // READ RESPONSES
    output reg         response_valid,
    output reg  [31:0] response_data,
    input  wire        response_ready,
    // ACTIVITY
    output wire        busy,
    output wire        idle
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] TONES = 3'd1;
    localparam [2:0] REG_WRITE = 3'd2;
    localparam [2:0] KERNEL_WRITE = 3'd3;
    localparam [2:0] WINDOW_WRITE = 3'd4;
    localparam [2:0] REG_READ = 3'd5;
    localparam [2:0] KERNEL_READ = 3'd6;
    localparam [2:0] WINDOW_READ = 3'd7;

    localparam [2:0] TAG_TONES = 3'd0;
    localparam [2:0] TAG_REG_WRITE = 3'd1;
    localparam [2:0] TAG_REG_READ = 3'd2;
    localparam [2:0] TAG_MEM_WRITE = 3'd3;
    localparam [2:0] TAG_MEM_READ = 3'd4;

    // STATE
    reg  [2:0]  state;
    reg  [10:0] remaining;
    reg  [9:0]  address;
    reg         kernel_half;
    reg         kernel_last;
    reg         window_last;
    reg         read_wait1;
    reg         read_wait2;
    reg         register_wait;
    reg         second_valid;
    reg  [31:0] second_data;

    // HEADER DECODE
    wire        is_header = word_data[31];
    wire [2:0]  tag = word_data[30:28];
    wire [11:0] length = word_data[27:16];
    wire [15:0] argument = word_data[15:0];
    wire [1:0]  table_select = argument[15:14];
    wire [9:0]  entry = argument[9:0];
    wire        high_argument_zero = (argument[15:8] == 8'd0);
    wire [11:0] kernel_end = {2'b00, entry} + {1'b0, length[11:1]};
    wire [11:0] window_end = {2'b00, entry} + length;
    wire        kernel_length_ok = ~length[0] & (length != 12'd0) & (length <= 12'd1024) & (kernel_end <= 12'd512);
    wire        window_length_ok = (length != 12'd0) & (length <= 12'd256) & (window_end <= 12'd256);
    wire        kernel_table = (table_select == 2'd1);
    wire        window_table = (table_select == 2'd2);
    wire        tones_ok = (tag == TAG_TONES) & (length == 12'd256) & ~queue_empty;
    wire        reg_write_ok = (tag == TAG_REG_WRITE) & (length != 12'd0) & (length <= 12'd64) & high_argument_zero;
    wire        reg_read_ok = (tag == TAG_REG_READ) & (length == 12'd0) & high_argument_zero;
    wire        kernel_write_ok = (tag == TAG_MEM_WRITE) & kernel_table & kernel_length_ok;
    wire        window_write_ok = (tag == TAG_MEM_WRITE) & window_table & window_length_ok;
    wire        kernel_read_ok = (tag == TAG_MEM_READ) & (length == 12'd0) & kernel_table & (entry < 10'd512);
    wire        window_read_ok = (tag == TAG_MEM_READ) & (length == 12'd0) & window_table & (entry < 10'd256);
    wire        read_header = reg_read_ok | kernel_read_ok | window_read_ok;
    wire        header_ok = tones_ok | reg_write_ok | kernel_write_ok | window_write_ok | read_header;

    // ACCEPT
    // A header waits until every action of the previous packet has been handed on, so a cut never
    // overtakes the payload before it. A read header also waits for a free response register.
    wire packet_open = (state == TONES) | (state == REG_WRITE) | (state == KERNEL_WRITE) | (state == WINDOW_WRITE);
    wire reading = (state == REG_READ) | (state == KERNEL_READ) | (state == WINDOW_READ);
    wire actions_done = ~tone_payload_valid & ~kernel_request & ~window_request;
    wire response_free = ~response_valid & ~second_valid;
    wire header_ready = actions_done & (response_free | ~read_header);
    wire tone_slot = ~tone_payload_valid | tone_accept;
    wire kernel_slot = ~kernel_request | kernel_grant;
    wire window_slot = ~window_request | window_grant;
    reg  payload_ready;

    always @(*) begin
        case (state)
            TONES: payload_ready = tone_slot;
            KERNEL_WRITE: payload_ready = kernel_slot;
            WINDOW_WRITE: payload_ready = window_slot;
            default: payload_ready = 1'b1;
        endcase
    end

    assign word_accept = ~reading & ~hold & (is_header ? header_ready : payload_ready);

    wire take_header = word_valid & word_accept & is_header;
    wire take_payload = word_valid & word_accept & ~is_header;
    wire last_payload = (remaining == 11'd1);

    // PARSER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            remaining <= 11'd0;
            address <= 10'd0;
            kernel_half <= 1'b0;
            tone_open <= 1'b0;
            tone_impulse <= 1'b0;
            tone_cut <= 1'b0;
            reg_write <= 1'b0;
            error_increment <= 2'd0;
            register_wait <= 1'b0;
        end else begin
            tone_open <= 1'b0;
            tone_cut <= 1'b0;
            reg_write <= 1'b0;
            error_increment <= 2'd0;

            if (take_header) begin
                tone_cut <= (state == TONES);
                error_increment <= {1'b0, packet_open} + {1'b0, ~header_ok};
                remaining <= length[10:0];
                address <= entry;
                kernel_half <= 1'b0;
                if (tones_ok) begin
                    state <= TONES;
                    tone_open <= 1'b1;
                    tone_impulse <= argument[0];
                end else if (reg_write_ok) begin
                    state <= REG_WRITE;
                end else if (reg_read_ok) begin
                    state <= REG_READ;
                end else if (kernel_write_ok) begin
                    state <= KERNEL_WRITE;
                end else if (window_write_ok) begin
                    state <= WINDOW_WRITE;
                end else if (kernel_read_ok) begin
                    state <= KERNEL_READ;
                end else if (window_read_ok) begin
                    state <= WINDOW_READ;
                end else begin
                    state <= IDLE;
                end
            end else if (take_payload & packet_open) begin
                remaining <= remaining - 11'd1;
                if (last_payload) begin
                    state <= IDLE;
                end
                if (state == REG_WRITE) begin
                    reg_write <= 1'b1;
                    address <= address + 10'd1;
                end
                if (state == KERNEL_WRITE) begin
                    kernel_half <= ~kernel_half;
                    if (kernel_half) begin
                        address <= address + 10'd1;
                    end
                end
                if (state == WINDOW_WRITE) begin
                    address <= address + 10'd1;
                end
            end else if (state == REG_READ) begin
                register_wait <= ~register_wait;
                if (register_wait) begin
                    state <= IDLE;
                end
            end else if (read_wait2) begin
                state <= IDLE;
            end
        end
    end

    always @(posedge clk) begin
        if (take_header) begin
            reg_address <= argument[7:0];
        end else if (take_payload & (state == REG_WRITE)) begin
            reg_address <= address[7:0];
            reg_write_data <= word_data[15:0];
        end
    end

    // TONE PAYLOAD
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tone_payload_valid <= 1'b0;
        end else if (take_payload & (state == TONES)) begin
            tone_payload_valid <= 1'b1;
        end else if (tone_accept) begin
            tone_payload_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (take_payload & (state == TONES)) begin
            tone_value <= word_data[29:0];
        end
    end

    // TABLE REQUESTS
    // A request stays up until it is granted. The loaded flag is raised by the grant of the last write.
    wire kernel_write_word = take_payload & (state == KERNEL_WRITE);
    wire window_write_word = take_payload & (state == WINDOW_WRITE);
    wire kernel_read_start = take_header & kernel_read_ok;
    wire window_read_start = take_header & window_read_ok;

    assign kernel_request_next = kernel_write_word | kernel_read_start;
    assign window_request_next = window_write_word | window_read_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kernel_request <= 1'b0;
            kernel_last <= 1'b0;
            kernel_loaded <= 1'b0;
            window_request <= 1'b0;
            window_last <= 1'b0;
            window_loaded <= 1'b0;
            read_wait1 <= 1'b0;
            read_wait2 <= 1'b0;
        end else begin
            kernel_loaded <= kernel_request & kernel_grant & kernel_last;
            window_loaded <= window_request & window_grant & window_last;
            read_wait1 <= (kernel_request & kernel_grant & ~kernel_write) | (window_request & window_grant & ~window_write);
            read_wait2 <= read_wait1;

            if (kernel_write_word | kernel_read_start) begin
                kernel_request <= 1'b1;
                kernel_last <= kernel_write_word & last_payload;
            end else if (kernel_grant) begin
                kernel_request <= 1'b0;
            end

            if (window_write_word | window_read_start) begin
                window_request <= 1'b1;
                window_last <= window_write_word & last_payload;
            end else if (window_grant) begin
                window_request <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (kernel_write_word) begin
            kernel_write <= 1'b1;
            kernel_addr <= address[8:0];
            kernel_wdata <= {word_data[15:0], word_data[15:0]};
            kernel_wmask <= kernel_half ? 32'h0000FFFF : 32'hFFFF0000;
        end else if (kernel_read_start) begin
            kernel_write <= 1'b0;
            kernel_addr <= entry[8:0];
        end
        if (window_write_word) begin
            window_write <= 1'b1;
            window_addr <= address[7:0];
            window_wdata <= word_data[15:0];
        end else if (window_read_start) begin
            window_write <= 1'b0;
            window_addr <= entry[7:0];
        end
    end

    // READ RESPONSES
    // A kernel read gives two words, the I half first. The Q half waits in a second register.
    wire [31:0] register_response = {3'b001, 2'd0, 1'b0, 2'b00, reg_address, reg_read_data};
    wire [31:0] kernel_response_i = {3'b001, 2'd1, 1'b1, 1'b0, kernel_addr, kernel_rdata[31:16]};
    wire [31:0] kernel_response_q = {3'b001, 2'd1, 1'b0, 1'b0, kernel_addr, kernel_rdata[15:0]};
    wire [31:0] window_response = {3'b001, 2'd2, 1'b0, 2'b00, window_addr, window_rdata};
    wire        kernel_data_ready = read_wait2 & (state == KERNEL_READ);
    wire        window_data_ready = read_wait2 & (state == WINDOW_READ);
    // A register read waits one cycle, so that it sees the count of a packet cut by its own header
    wire        register_data_ready = (state == REG_READ) & register_wait;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
            second_valid <= 1'b0;
        end else if (register_data_ready | kernel_data_ready | window_data_ready) begin
            response_valid <= 1'b1;
            second_valid <= kernel_data_ready;
        end else if (response_valid & response_ready) begin
            response_valid <= second_valid;
            second_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (register_data_ready) begin
            response_data <= register_response;
        end else if (kernel_data_ready) begin
            response_data <= kernel_response_i;
            second_data <= kernel_response_q;
        end else if (window_data_ready) begin
            response_data <= window_response;
        end else if (response_valid & response_ready) begin
            response_data <= second_data;
        end
    end

    // REGISTER EVENTS
    // The register write, the error count and the loaded flags of the next cycle wake the register file
    wire reg_write_next = take_payload & (state == REG_WRITE);
    wire error_next = take_header & (packet_open | ~header_ok);
    wire kernel_loaded_next = kernel_request & kernel_grant & kernel_last;
    wire window_loaded_next = window_request & window_grant & window_last;

    assign register_event_next = reg_write_next | error_next | kernel_loaded_next | window_loaded_next;

    // ACTIVITY
    // Memory BIST starts only between packets, so it cuts none and discards no word.
    assign idle = (state == IDLE) & ~tone_payload_valid & ~kernel_request & ~window_request & ~read_wait1 & ~read_wait2;
    assign busy = (state != IDLE) | tone_payload_valid | kernel_request | window_request | read_wait1 | read_wait2
                | response_valid | second_valid | tone_open | tone_cut | reg_write | (error_increment != 2'd0)
                | kernel_loaded | window_loaded;

endmodule
