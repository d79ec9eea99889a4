// ----------------------------------------------------------------------------
// thames_dhr_xprop_tb.v : four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module thames_dhr_xprop_tb;

    // ------------------------------------------------------------------------
    // Timing
    // ------------------------------------------------------------------------
    parameter  real CLK_PERIOD      = 1.176;
    parameter  real RING_PERIOD     = 5.0;
    localparam real RESET_FALL      = 3.0;
    localparam      RESET_CYCLES    = 4;
    localparam      IDLE_CYCLES     = 300;
    localparam      TAIL_CYCLES     = 200;
    localparam real WATCHDOG_NS     = 20000.0;

    // The ring clock starts on an odd picosecond, so its edges never meet
    // the core clock edges, which fall on even ones.
    localparam real RING_OFFSET     = 1.001;

    localparam [5:0]  NODE_ID       = 6'h0D;
    localparam [31:0] ID_VALUE      = 32'h44485201;
    localparam [39:0] HEAP_BASE     = 40'h00_0004_0000;
    localparam [31:0] DRAW_INDEX    = 32'd3;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------
    reg          clk;
    reg          rst_n;
    reg          draw_valid;
    reg  [127:0] draw_data;
    wire         draw_ready;
    reg          ring_clk;
    reg          ring_rst_n;
    reg          ring_in_valid;
    reg  [31:0]  ring_in_data;
    wire         ring_out_valid;
    wire [31:0]  ring_out_data;
    wire         l2_arvalid;
    wire [39:0]  l2_araddr;
    wire [5:0]   l2_arid;
    wire [7:0]   l2_arlen;
    wire [2:0]   l2_arsize;
    wire [1:0]   l2_arburst;
    reg          l2_arready;
    reg          l2_rvalid;
    reg  [255:0] l2_rdata;
    reg  [5:0]   l2_rid;
    reg  [1:0]   l2_rresp;
    reg          l2_rlast;
    wire         l2_rready;
    reg          notify_valid;
    reg          notify_start;
    reg  [2:0]   notify_id;
    reg  [39:0]  notify_base;
    reg  [19:0]  notify_bytes;
    wire         notify_ready;
    wire [1:0]   update_valid;
    wire [3:0]   update_stage;
    wire [11:0]  update_slot;
    wire [511:0] update_data;
    reg  [1:0]   update_credit;
    reg          test_mode;
    reg          scan_en;
    reg  [15:0]  scan_in;
    wire [15:0]  scan_out;

    thames_dhr dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .draw_valid     (draw_valid),
        .draw_data      (draw_data),
        .draw_ready     (draw_ready),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .l2_arvalid     (l2_arvalid),
        .l2_araddr      (l2_araddr),
        .l2_arid        (l2_arid),
        .l2_arlen       (l2_arlen),
        .l2_arsize      (l2_arsize),
        .l2_arburst     (l2_arburst),
        .l2_arready     (l2_arready),
        .l2_rvalid      (l2_rvalid),
        .l2_rdata       (l2_rdata),
        .l2_rid         (l2_rid),
        .l2_rresp       (l2_rresp),
        .l2_rlast       (l2_rlast),
        .l2_rready      (l2_rready),
        .notify_valid   (notify_valid),
        .notify_start   (notify_start),
        .notify_id      (notify_id),
        .notify_base    (notify_base),
        .notify_bytes   (notify_bytes),
        .notify_ready   (notify_ready),
        .update_valid   (update_valid),
        .update_stage   (update_stage),
        .update_slot    (update_slot),
        .update_data    (update_data),
        .update_credit  (update_credit),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    initial begin
        clk = 1'b0;
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    initial begin
        ring_clk = 1'b0;
        #(RING_OFFSET);
        forever begin
            ring_clk = 1'b1;
            #(RING_PERIOD / 2.0);
            ring_clk = 1'b0;
            #(RING_PERIOD / 2.0);
        end
    end

    // ------------------------------------------------------------------------
    // Inputs at start
    // ------------------------------------------------------------------------
    // Data lines whose valid is low are driven X on purpose, so that any
    // path from them into control logic shows up at the outputs.
    initial begin
        rst_n         = 1'b1;
        ring_rst_n    = 1'b1;
        draw_valid    = 1'b0;
        draw_data     = {128{1'bx}};
        ring_in_valid = 1'b0;
        ring_in_data  = {32{1'bx}};
        l2_arready    = 1'b0;
        l2_rvalid     = 1'b0;
        l2_rdata      = {256{1'bx}};
        l2_rid        = {6{1'bx}};
        l2_rresp      = {2{1'bx}};
        l2_rlast      = 1'bx;
        notify_valid  = 1'b0;
        notify_start  = 1'bx;
        notify_id     = {3{1'bx}};
        notify_base   = {40{1'bx}};
        notify_bytes  = {20{1'bx}};
        update_credit = 2'b00;
        test_mode     = 1'b0;
        scan_en       = 1'b0;
        scan_in       = 16'h0000;
    end

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------
    reg     core_check;
    reg     ring_check;
    integer failures;
    integer clk_edges;
    integer ring_edges;

    initial begin
        core_check = 1'b0;
        ring_check = 1'b0;
        failures   = 0;
        clk_edges  = 0;
        ring_edges = 0;
    end

    `include "xprop_checks.vh"

    always @(posedge clk) begin
        if (core_check) begin
            check_clk_outputs;
            if (failures != 0) begin
                $fatal(1, "xprop: FAIL %0d unknown outputs at clk edge %0d, %0.3f ns", failures, clk_edges, $realtime);
            end
        end
    end

    always @(posedge ring_clk) begin
        if (ring_check) begin
            check_ring_outputs;
            if (failures != 0) begin
                $fatal(1, "xprop: FAIL %0d unknown outputs at ring_clk edge %0d, %0.3f ns", failures, ring_edges, $realtime);
            end
        end
    end

    task stop;
        input [8*64-1:0] reason;
        begin
            $fatal(1, "xprop: FAIL %0s at %0.3f ns", reason, $realtime);
        end
    endtask

    // ------------------------------------------------------------------------
    // L2 responder
    // ------------------------------------------------------------------------
    // Every AR request is held off for two cycles to exercise the hold
    // select, and each read returns one known line four cycles later.
    reg [5:0]  read_id      [0:15];
    reg [39:0] read_address [0:15];
    integer    read_head;
    integer    read_tail;
    integer    ar_wait;

    initial begin
        read_head = 0;
        read_tail = 0;
        ar_wait   = 0;
    end

    always @(posedge clk) begin
        if (l2_arvalid === 1'b1 && l2_arready === 1'b1) begin
            read_id[read_tail % 16]      = l2_arid;
            read_address[read_tail % 16] = l2_araddr;
            read_tail                    = read_tail + 1;
        end
    end

    always @(negedge clk) begin
        if (l2_arvalid === 1'b1 && l2_arready !== 1'b1) begin
            ar_wait = ar_wait + 1;
        end else begin
            ar_wait = 0;
        end
        l2_arready = (l2_arvalid === 1'b1) && (ar_wait > 2);
    end

    initial begin
        forever begin
            @(negedge clk);
            if (read_head != read_tail) begin
                repeat (4) @(negedge clk);
                l2_rvalid = 1'b1;
                l2_rid    = read_id[read_head % 16];
                l2_rdata  = {8{read_address[read_head % 16][31:0]}};
                l2_rresp  = 2'b00;
                l2_rlast  = 1'b1;
                @(posedge clk);
                while (l2_rready !== 1'b1) begin
                    @(posedge clk);
                end
                read_head = read_head + 1;
                @(negedge clk);
                l2_rvalid = 1'b0;
                l2_rid    = {6{1'bx}};
                l2_rdata  = {256{1'bx}};
                l2_rresp  = {2{1'bx}};
                l2_rlast  = 1'bx;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Resource table
    // ------------------------------------------------------------------------
    // Each update is taken and its credit returned two cycles later.
    reg [1:0] credit_delay [0:1];
    integer   updates_seen;

    initial begin
        credit_delay[0] = 2'b00;
        credit_delay[1] = 2'b00;
        updates_seen    = 0;
    end

    always @(posedge clk) begin
        update_credit   <= credit_delay[1];
        credit_delay[1] <= credit_delay[0];
        credit_delay[0] <= {update_valid[1] === 1'b1, update_valid[0] === 1'b1};
        updates_seen    <= updates_seen + (update_valid[1] === 1'b1) + (update_valid[0] === 1'b1);
    end

    // ------------------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------------------
    reg        out_expect_data;
    reg        out_response;
    reg [31:0] response_header;
    reg [31:0] response_value;
    integer    responses;

    initial begin
        out_expect_data = 1'b0;
        out_response    = 1'b0;
        responses       = 0;
    end

    always @(posedge ring_clk) begin
        if (ring_rst_n !== 1'b1) begin
            out_expect_data = 1'b0;
        end else if (ring_out_valid === 1'b1) begin
            if (!out_expect_data) begin
                out_expect_data = 1'b1;
                out_response    = ring_out_data[31:30] == 2'd3 && ring_out_data[29:24] == NODE_ID;
                response_header = ring_out_data;
            end else begin
                out_expect_data = 1'b0;
                if (out_response) begin
                    response_value = ring_out_data;
                    responses      = responses + 1;
                end
            end
        end
    end

    task ring_word;
        input [31:0] word;
        begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = word;
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data  = {32{1'bx}};
        end
    endtask

    task ring_packet;
        input [1:0]  op;
        input [5:0]  node;
        input [11:0] address;
        input [31:0] data;
        begin
            ring_word({op, node, 12'h000, address[11:2], 2'b00});
            ring_word(data);
        end
    endtask

    task ring_write;
        input [11:0] address;
        input [31:0] value;
        begin
            ring_packet(2'd1, NODE_ID, address, value);
        end
    endtask

    task ring_read;
        input  [11:0] address;
        output [31:0] value;
        integer       before;
        integer       waited;
        begin
            before = responses;
            ring_packet(2'd2, NODE_ID, address, 32'h0000_0000);
            waited = 0;
            while (responses == before && waited < 20) begin
                @(posedge ring_clk);
                waited = waited + 1;
            end
            if (responses == before) begin
                stop("no ring read response");
            end
            if (response_header[11:2] !== address[11:2]) begin
                stop("ring read response for another address");
            end
            value = response_value;
        end
    endtask

    task wait_status_clear;
        input integer bit_index;
        reg   [31:0]  status;
        integer       reads;
        begin
            ring_read(12'h014, status);
            reads = 1;
            while (status[bit_index] !== 1'b0 && reads < 40) begin
                ring_read(12'h014, status);
                reads = reads + 1;
            end
            if (status[bit_index] !== 1'b0) begin
                stop("STATUS busy bit stuck");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Draw and notification access
    // ------------------------------------------------------------------------
    task wait_high;
        input integer       limit;
        input [8*64-1:0]    reason;
        input integer       which;
        integer             waited;
        begin
            waited = 0;
            while (waited < limit &&
                   !((which == 0 && draw_ready === 1'b1) ||
                     (which == 1 && notify_ready === 1'b1) ||
                     (which == 2 && update_valid !== 2'b00))) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (waited == limit) begin
                stop(reason);
            end
        end
    endtask

    task draw_beat;
        input [127:0] beat;
        begin
            @(negedge clk);
            draw_valid = 1'b1;
            draw_data  = beat;
            @(posedge clk);
            wait_high(200, "draw_ready low", 0);
            @(negedge clk);
            draw_valid = 1'b0;
            draw_data  = {128{1'bx}};
        end
    endtask

    task notify;
        input        start;
        input [2:0]  id;
        input [39:0] base;
        input [19:0] bytes;
        begin
            @(negedge clk);
            notify_valid = 1'b1;
            notify_start = start;
            notify_id    = id;
            notify_base  = base;
            notify_bytes = bytes;
            @(posedge clk);
            wait_high(50, "notify_ready low", 1);
            @(negedge clk);
            notify_valid = 1'b0;
            notify_start = 1'bx;
            notify_id    = {3{1'bx}};
            notify_base  = {40{1'bx}};
            notify_bytes = {20{1'bx}};
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    reg [31:0] value;
    integer    sent_before;

    initial begin
        #(WATCHDOG_NS);
        stop("watchdog");
    end

    // Both pins fall together and each is held for its own minimum length.
    initial begin
        #(RESET_FALL);
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #0.001;
        core_check = 1'b1;
        ring_check = 1'b1;
    end

    initial begin
        #(RESET_FALL + RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
    end

    initial begin
        #(RESET_FALL + RESET_CYCLES * RING_PERIOD);
        ring_rst_n = 1'b1;
    end

    initial begin
        @(posedge rst_n);
        @(posedge ring_rst_n);

        // idle after release
        wait_high(300, "draw_ready never rose after reset", 0);
        repeat (IDLE_CYCLES) @(posedge clk);

        // ring registers
        ring_read(12'h000, value);
        if (value !== ID_VALUE) begin
            stop("ID read back wrong");
        end
        ring_packet(2'd1, 6'h01, 12'h004, 32'h0000_0000);
        ring_write(12'h008, HEAP_BASE[31:0]);
        ring_write(12'h010, 32'd12);
        ring_read(12'h010, value);
        if (value !== 32'd12) begin
            stop("CREDITS read back wrong");
        end
        wait_status_clear(1);

        // cache flush command
        ring_write(12'h018, 32'h0000_0001);
        wait_status_clear(2);

        // heap-write notification
        notify(1'b1, 3'd2, 40'h00_0008_0000, 20'd64);
        repeat (4) @(posedge clk);
        notify(1'b0, 3'd2, 40'h00_0000_0000, 20'd0);
        repeat (4) @(posedge clk);

        // one-binding draw that misses, then hits
        sent_before = updates_seen;
        draw_beat({32'd0, DRAW_INDEX, 40'd0, 4'd0, 4'd0, 16'h0001});
        wait_high(100, "no update for the missing draw", 2);
        repeat (20) @(posedge clk);
        if (updates_seen != sent_before + 1) begin
            stop("missing draw sent other than one update");
        end
        draw_beat({32'd0, DRAW_INDEX, 40'd0, 4'd0, 4'd0, 16'h0002});
        repeat (40) @(posedge clk);

        // two-binding draw on both lanes, both missing
        ring_write(12'h040, 32'h0000_0040);
        wait_status_clear(1);
        sent_before = updates_seen;
        draw_beat({32'd0, DRAW_INDEX + 32'd2, 40'd0, 4'd0, 4'd0, 16'h0003});
        wait_high(100, "no update for the two-binding draw", 2);
        repeat (20) @(posedge clk);
        if (updates_seen != sent_before + 2) begin
            stop("two-binding draw sent other than two updates");
        end

        // the same draw, hitting, with dedupe off
        ring_write(12'h004, 32'h0000_0000);
        wait_status_clear(1);
        sent_before = updates_seen;
        draw_beat({32'd0, DRAW_INDEX + 32'd2, 40'd0, 4'd0, 4'd0, 16'h0004});
        wait_high(100, "no update for the hitting draw", 2);
        repeat (20) @(posedge clk);
        if (updates_seen != sent_before + 2) begin
            stop("hitting draw sent other than two updates");
        end

        // counter snapshot
        ring_write(12'h01C, 32'h0000_0000);
        wait_status_clear(3);
        ring_read(12'h084, value);
        ring_read(12'h0A0, value);

        // idle to the end
        repeat (TAIL_CYCLES) @(posedge clk);
        report_outputs;
        $finish;
    end

endmodule
