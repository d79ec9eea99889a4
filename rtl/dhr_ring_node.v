// ----------------------------------------------------------------------------
// dhr_ring_node.v : register ring node and register map
// ----------------------------------------------------------------------------

module dhr_ring_node #(
    parameter NODE_ID = 6'h0D
) (
    input  wire         ring_clk,
    input  wire         ring_reset_n,
    input  wire         ring_reset_raw_n,

    // Ring ports
    input  wire         ring_in_valid,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output reg  [31:0]  ring_out_data,

    // Configuration registers
    output reg          dedupe_enable,
    output reg  [39:5]  heap_base,
    output reg  [5:0]   credits,
    output reg  [223:0] root_signature,
    output wire         config_write,

    // Command and snapshot writes
    output wire         command_write,
    output wire [3:0]   command_code,
    output wire [1:0]   command_stage,
    output wire         snapshot_write,

    // Status and counters
    input  wire         axi_error,
    input  wire         config_busy,
    input  wire         command_busy,
    input  wire         snapshot_busy,
    input  wire         core_ready,
    input  wire [383:0] counter_values
);

    // ------------------------------------------------------------------------
    // Register word addresses
    // ------------------------------------------------------------------------
    localparam [9:0] ADDRESS_ID           = 10'h000;
    localparam [9:0] ADDRESS_CONTROL      = 10'h001;
    localparam [9:0] ADDRESS_HEAP_BASE_LO = 10'h002;
    localparam [9:0] ADDRESS_HEAP_BASE_HI = 10'h003;
    localparam [9:0] ADDRESS_CREDITS      = 10'h004;
    localparam [9:0] ADDRESS_STATUS       = 10'h005;
    localparam [9:0] ADDRESS_COMMAND      = 10'h006;
    localparam [9:0] ADDRESS_SNAPSHOT     = 10'h007;
    localparam [5:0] BLOCK_ROOT_SIG       = 6'h01;
    localparam [5:0] BLOCK_COUNTER        = 6'h02;

    localparam [31:0] ID_VALUE = 32'h44485201;

    localparam [1:0] OP_WRITE         = 2'd1;
    localparam [1:0] OP_READ_REQUEST  = 2'd2;
    localparam [1:0] OP_READ_RESPONSE = 2'd3;

    integer r;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    reg        in_valid;
    reg [31:0] in_data;

    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= ring_in_valid;
        end
    end

    always @(posedge ring_clk) begin
        in_data <= ring_in_data;
    end

    // ------------------------------------------------------------------------
    // Packet state
    // ------------------------------------------------------------------------
    reg       expect_data;
    reg       packet_write;
    reg       packet_read;
    reg [9:0] packet_address;

    wire header_ours  = in_data[29:24] == NODE_ID;
    wire header_write = header_ours && in_data[31:30] == OP_WRITE;
    wire header_read  = header_ours && in_data[31:30] == OP_READ_REQUEST;
    wire header_valid = in_valid && !expect_data;
    wire data_valid   = in_valid && expect_data;

    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            expect_data    <= 1'b0;
            packet_write   <= 1'b0;
            packet_read    <= 1'b0;
            packet_address <= 10'd0;
        end else if (header_valid) begin
            expect_data    <= 1'b1;
            packet_write   <= header_write;
            packet_read    <= header_read;
            packet_address <= in_data[11:2];
        end else if (data_valid) begin
            expect_data    <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------
    wire       register_write = data_valid && packet_write;
    wire       in_root_sig    = packet_address[9:4] == BLOCK_ROOT_SIG;
    wire       in_counter     = packet_address[9:4] == BLOCK_COUNTER && packet_address[3:2] != 2'b11;
    wire [3:0] entry          = packet_address[3:0];

    wire write_control   = register_write && packet_address == ADDRESS_CONTROL;
    wire write_base_low  = register_write && packet_address == ADDRESS_HEAP_BASE_LO;
    wire write_base_high = register_write && packet_address == ADDRESS_HEAP_BASE_HI;
    wire write_credits   = register_write && packet_address == ADDRESS_CREDITS;
    wire write_root_sig  = register_write && in_root_sig;

    wire [15:0] root_sig_select = {15'd0, write_root_sig} << entry;

    assign command_write  = register_write && packet_address == ADDRESS_COMMAND;
    assign command_code   = in_data[3:0];
    assign command_stage  = in_data[5:4];
    assign snapshot_write = register_write && packet_address == ADDRESS_SNAPSHOT;
    assign config_write   = write_control || write_base_low || write_base_high || write_credits || write_root_sig;

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------
    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            dedupe_enable <= 1'b1;
            heap_base     <= 35'd0;
            credits       <= 6'd16;
        end else begin
            if (write_control) begin
                dedupe_enable <= in_data[0];
            end
            if (write_base_low) begin
                heap_base[31:5] <= in_data[31:5];
            end
            if (write_base_high) begin
                heap_base[39:32] <= in_data[7:0];
            end
            if (write_credits) begin
                credits <= in_data[5:0];
            end
        end
    end

    always @(posedge ring_clk) begin
        for (r = 0; r < 16; r = r + 1) begin
            if (!ring_reset_n) begin
                root_signature[14*r +: 14] <= 14'd0;
            end else if (root_sig_select[r]) begin
                root_signature[14*r +: 14] <= in_data[13:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (in_root_sig) begin
            read_value[13:0] = root_signature[14*entry +: 14];
        end else if (in_counter) begin
            read_value = counter_values[32*entry +: 32];
        end else begin
            case (packet_address)
                ADDRESS_ID:           read_value = ID_VALUE;
                ADDRESS_CONTROL:      read_value[0] = dedupe_enable;
                ADDRESS_HEAP_BASE_LO: read_value[31:5] = heap_base[31:5];
                ADDRESS_HEAP_BASE_HI: read_value[7:0] = heap_base[39:32];
                ADDRESS_CREDITS:      read_value[5:0] = credits;
                ADDRESS_STATUS:       read_value[4:0] = {core_ready, snapshot_busy, command_busy, config_busy, axi_error};
                default:              read_value = 32'd0;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    reg out_valid;

    always @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always @(posedge ring_clk) begin
        if (header_valid && header_read) begin
            ring_out_data <= {OP_READ_RESPONSE, in_data[29:0]};
        end else if (data_valid && packet_read) begin
            ring_out_data <= read_value;
        end else begin
            ring_out_data <= in_data;
        end
    end

    assign ring_out_valid = out_valid && ring_reset_raw_n;

endmodule
