// ----------------------------------------------------------------------------
// dhr_tb_ring.svh : ring master, ring checker and register access
// ----------------------------------------------------------------------------

localparam logic [5:0] NODE_ID      = 6'h0D;
localparam int         RING_LATENCY = 2;

localparam logic [11:0] REG_ID           = 12'h000;
localparam logic [11:0] REG_CONTROL      = 12'h004;
localparam logic [11:0] REG_HEAP_BASE_LO = 12'h008;
localparam logic [11:0] REG_HEAP_BASE_HI = 12'h00C;
localparam logic [11:0] REG_CREDITS      = 12'h010;
localparam logic [11:0] REG_STATUS       = 12'h014;
localparam logic [11:0] REG_COMMAND      = 12'h018;
localparam logic [11:0] REG_SNAPSHOT     = 12'h01C;
localparam logic [11:0] REG_ROOT_SIG     = 12'h040;
localparam logic [11:0] REG_COUNTER      = 12'h080;

localparam int STATUS_AXI_ERROR     = 0;
localparam int STATUS_CONFIG_BUSY   = 1;
localparam int STATUS_COMMAND_BUSY  = 2;
localparam int STATUS_SNAPSHOT_BUSY = 3;
localparam int STATUS_CORE_READY    = 4;

// Register image as last written through the ring, for minimal rewrites
logic [31:0] ring_image [0:20];

longint ring_cycle;
longint ring_release_edge;
int     ring_responses;
logic [31:0] ring_response;

// Expected output of each input word, RING_LATENCY edges later
logic        ring_pipe_valid [0:RING_LATENCY-1];
logic [31:0] ring_pipe_data  [0:RING_LATENCY-1];
logic        ring_pipe_reply [0:RING_LATENCY-1];
bit          ring_expect_data;
bit          ring_reply_pending;
bit          ring_checks_armed;

function automatic logic [31:0] ring_header(logic [1:0] op, logic [11:0] address,
                                             logic [5:0] node = NODE_ID, logic [11:0] reserved = 0);
    return {op, node, reserved, address[11:2], 2'b00};
endfunction

task automatic ring_image_defaults();
    for (int i = 0; i < 21; i++)
        ring_image[i] = 0;
    ring_image[1] = 32'h1;
    ring_image[4] = 32'd16;
endtask

function automatic int image_slot(logic [11:0] address);
    case (address)
        REG_CONTROL:      return 1;
        REG_HEAP_BASE_LO: return 2;
        REG_HEAP_BASE_HI: return 3;
        REG_CREDITS:      return 4;
        default:          return (address >= REG_ROOT_SIG && address < REG_ROOT_SIG + 64) ? 5 + int'((address - REG_ROOT_SIG) >> 2) : -1;
    endcase
endfunction

// ----------------------------------------------------------------------------
// Checker: every word leaves after RING_LATENCY cycles, changed only as a
// read response of this node
// ----------------------------------------------------------------------------

always @(posedge ring_clk) begin
    logic        out_valid_expected;
    logic [31:0] out_data_expected;
    logic        out_reply;
    logic        in_valid;
    logic [31:0] in_data;
    ring_cycle++;
    in_valid = ring_in_valid;
    in_data  = ring_in_data;
    if (trace && (in_valid || ring_out_valid))
        $display("trace ring %0d: in %b %h out %b %h", ring_cycle, in_valid, in_data, ring_out_valid, ring_out_data);

    // Words sampled in reset and at the two edges after the release are dropped
    if (!ring_rst_n || ring_cycle <= ring_release_edge + 2) begin
        if (ring_checks_armed && ring_out_valid !== 1'b0)
            error($sformatf("ring_out_valid is %b %s", ring_out_valid,
                            ring_rst_n ? "just after the ring reset" : "while ring_rst_n is low"));
        if (!ring_rst_n)
            ring_release_edge = NEVER - 8;
        for (int i = 0; i < RING_LATENCY; i++)
            ring_pipe_valid[i] = 0;
        ring_expect_data   = 0;
        ring_reply_pending = 0;
    end else if (ring_checks_armed) begin
        out_valid_expected = ring_pipe_valid[RING_LATENCY-1];
        out_data_expected  = ring_pipe_data[RING_LATENCY-1];
        out_reply          = ring_pipe_reply[RING_LATENCY-1];
        if (ring_out_valid !== out_valid_expected)
            error($sformatf("ring_out_valid %b, expected %b (ring cycle %0d)",
                            ring_out_valid, out_valid_expected, ring_cycle));
        else if (out_valid_expected && out_reply) begin
            ring_response = ring_out_data;
            ring_responses++;
        end else if (out_valid_expected && ring_out_data !== out_data_expected)
            error($sformatf("ring_out_data %h, expected %h (ring cycle %0d)",
                            ring_out_data, out_data_expected, ring_cycle));
        for (int i = RING_LATENCY - 1; i > 0; i--) begin
            ring_pipe_valid[i] = ring_pipe_valid[i-1];
            ring_pipe_data[i]  = ring_pipe_data[i-1];
            ring_pipe_reply[i] = ring_pipe_reply[i-1];
        end
        ring_pipe_valid[0] = in_valid;
        ring_pipe_data[0]  = in_data;
        ring_pipe_reply[0] = 0;
        if (in_valid) begin
            if (!ring_expect_data) begin
                if (in_data[31:30] == 2'd2 && in_data[29:24] == NODE_ID) begin
                    ring_pipe_data[0]  = {2'd3, in_data[29:0]};
                    ring_reply_pending = 1;
                end else
                    ring_reply_pending = 0;
                ring_expect_data = 1;
            end else begin
                ring_pipe_reply[0] = ring_reply_pending;
                ring_reply_pending = 0;
                ring_expect_data   = 0;
            end
        end
    end
end

// ----------------------------------------------------------------------------
// Master
// ----------------------------------------------------------------------------

// Words of a packet cut by a ring reset are not sent after it
int ring_packet_generation;

task automatic ring_word(logic [31:0] word, int gap = 0);
    repeat (gap) begin
        @(negedge ring_clk);
        ring_in_valid = 0;
        ring_in_data  = $urandom;
    end
    @(negedge ring_clk);
    if (ring_resets != ring_packet_generation || !ring_rst_n) begin
        ring_in_valid = 0;
        return;
    end
    ring_in_valid = 1;
    ring_in_data  = word;
endtask

task automatic ring_release();
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data  = 0;
endtask

task automatic ring_write(logic [11:0] address, logic [31:0] value, int gap = 0);
    int slot;
    ring_packet_generation = ring_resets;
    ring_word(ring_header(2'd1, address), gap);
    ring_word(value, gap);
    ring_release();
    slot = image_slot(address);
    if (slot >= 0)
        ring_image[slot] = value;
endtask

task automatic ring_read(logic [11:0] address, output logic [31:0] value, input int gap = 0,
                         input logic [11:0] reserved = 0);
    int responses_before;
    int generation;
    responses_before = ring_responses;
    generation = ring_resets;
    ring_packet_generation = generation;
    ring_word(ring_header(2'd2, address, NODE_ID, reserved), gap);
    ring_word($urandom, gap);
    ring_release();
    for (int i = 0; i < RING_LATENCY + 4 && ring_responses == responses_before; i++)
        @(negedge ring_clk);
    if (ring_responses == responses_before) begin
        value = 32'hDEAD_DEAD;
        if (ring_resets == generation)
            error($sformatf("no read response for register %h", address));
    end else
        value = ring_response;
endtask

task automatic ring_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask))
        error($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
endtask

task automatic read_status(output logic [31:0] value);
    ring_read(REG_STATUS, value);
endtask

// Status bits can lag a write by a few ring cycles, so polling starts late
task automatic wait_status_clear(int bit_index, string what, bit need_ready = 1, int limit = 0);
    logic [31:0] value;
    longint      start;
    start = ring_cycle;
    repeat (8) @(negedge ring_clk);
    for (int i = 0; i < 400; i++) begin
        read_status(value);
        if (!value[bit_index] && (!need_ready || value[STATUS_CORE_READY])) begin
            if (limit > 0 && ring_cycle - start > limit)
                error($sformatf("STATUS %s clear only %0d ring cycles after the write or reset, more than %0d",
                                what, ring_cycle - start, limit));
            return;
        end
    end
    error($sformatf("STATUS %s stays set (STATUS %h)", what, value));
endtask

// The handshake takes about 15 ring cycles, and the image request after a
// core reset adds as much again, so 200 is a generous bound. With no write
// and no reset, the bit then stays clear.
localparam int CONFIG_BUSY_LIMIT = 200;

task automatic wait_config_idle();
    logic [31:0] value;
    wait_status_clear(STATUS_CONFIG_BUSY, "config_busy", 1, CONFIG_BUSY_LIMIT);
    for (int i = 0; i < 4; i++) begin
        ring_read(REG_STATUS, value, i & 1);
        if (value[STATUS_CONFIG_BUSY])
            error($sformatf("STATUS config_busy set again with no write or reset (STATUS %h)", value));
    end
endtask

task automatic wait_command_idle();
    wait_status_clear(STATUS_COMMAND_BUSY, "command_busy", 0);
endtask

task automatic wait_snapshot_idle();
    wait_status_clear(STATUS_SNAPSHOT_BUSY, "snapshot_busy", 0);
endtask

task automatic ring_command(int code, int stage = 0);
    ring_write(REG_COMMAND, {26'd0, 2'(stage), 4'(code)});
endtask

// ----------------------------------------------------------------------------
// Configuration image of a segment
// ----------------------------------------------------------------------------

task automatic write_config(int s, bit only_changes = 1);
    logic [31:0] wanted [0:20];
    logic [39:0] base;
    base = seg_heap_base(s);
    wanted[1] = {31'd0, seg_dedupe(s)};
    wanted[2] = {base[31:5], 5'd0};
    wanted[3] = {24'd0, base[39:32]};
    wanted[4] = {26'd0, 6'(seg_credits(s))};
    for (int r = 0; r < 16; r++)
        wanted[5 + r] = {18'd0, seg_root(s, r)};
    if (!only_changes || wanted[1] !== ring_image[1]) ring_write(REG_CONTROL, wanted[1]);
    if (!only_changes || wanted[2] !== ring_image[2]) ring_write(REG_HEAP_BASE_LO, wanted[2]);
    if (!only_changes || wanted[3] !== ring_image[3]) ring_write(REG_HEAP_BASE_HI, wanted[3]);
    if (!only_changes || wanted[4] !== ring_image[4]) ring_write(REG_CREDITS, wanted[4]);
    for (int r = 0; r < 16; r++)
        if (!only_changes || wanted[5 + r] !== ring_image[5 + r])
            ring_write(REG_ROOT_SIG + 12'(4 * r), wanted[5 + r]);
endtask

// ----------------------------------------------------------------------------
// Counters
// ----------------------------------------------------------------------------

logic [31:0] counter_value [0:11];

task automatic snapshot_counters(int last = 11);
    ring_write(REG_SNAPSHOT, 32'h1);
    wait_snapshot_idle();
    for (int c = 0; c <= last; c++)
        ring_read(REG_COUNTER + 12'(4 * c), counter_value[c]);
endtask
