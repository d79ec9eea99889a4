// ----------------------------------------------------------------------------
// scan_shift_tb.v : shift-mode testbench for the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

    localparam CLK_HALF_PERIOD      = 5.0;
    localparam RING_CLK_HALF_PERIOD = 5.0;
    localparam RING_CLK_OFFSET      = 3.0;

    reg          clk;
    reg          ring_clk;
    reg  [15:0]  scan_in;
    wire [15:0]  scan_out;

    reg  [15:0]  pattern [0:65535];
    integer      cycles;
    integer      core_cycle;
    integer      ring_cycle;
    integer      samples;
    reg [1023:0] pattern_file;
    reg [1023:0] sample_file;

    // ------------------------------------------------------------------------
    // Netlist in shift mode
    // ------------------------------------------------------------------------

    // Both resets are held inactive, and test_mode keeps the internal resets
    // released in any case. Every functional input is held low.
    thames_dhr dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .draw_valid    (1'b0),
        .draw_data     (128'd0),
        .draw_ready    (),
        .ring_clk      (ring_clk),
        .ring_rst_n    (1'b1),
        .ring_in_valid (1'b0),
        .ring_in_data  (32'd0),
        .ring_out_valid(),
        .ring_out_data (),
        .l2_arvalid    (),
        .l2_araddr     (),
        .l2_arid       (),
        .l2_arlen      (),
        .l2_arsize     (),
        .l2_arburst    (),
        .l2_arready    (1'b0),
        .l2_rvalid     (1'b0),
        .l2_rdata      (256'd0),
        .l2_rid        (6'd0),
        .l2_rresp      (2'd0),
        .l2_rlast      (1'b0),
        .l2_rready     (),
        .notify_valid  (1'b0),
        .notify_start  (1'b0),
        .notify_id     (3'd0),
        .notify_base   (40'd0),
        .notify_bytes  (20'd0),
        .notify_ready  (),
        .update_valid  (),
        .update_stage  (),
        .update_slot   (),
        .update_data   (),
        .update_credit (2'd0),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever #(CLK_HALF_PERIOD) clk = ~clk;
    end

    initial begin
        ring_clk = 1'b0;
        #(RING_CLK_OFFSET);
        forever #(RING_CLK_HALF_PERIOD) ring_clk = ~ring_clk;
    end

    // ------------------------------------------------------------------------
    // Pattern in, samples out
    // ------------------------------------------------------------------------

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)
            || !$value$plusargs("pattern=%s", pattern_file)
            || !$value$plusargs("samples=%s", sample_file)) begin
            $display("scan_shift_tb: +cycles, +pattern and +samples are required");
            $finish;
        end
        $readmemh(pattern_file, pattern, 0, cycles - 1);
        samples = $fopen(sample_file, "w");
        core_cycle = 0;
        ring_cycle = 0;
        scan_in = pattern[0];
    end

    // Bit t of a chain is applied on the falling edge before rising edge t,
    // and the sample taken on falling edge t shows the chain after edge t-1.
    always @(negedge clk) begin
        core_cycle = core_cycle + 1;
        $fwrite(samples, "clk %0d %b\n", core_cycle, scan_out);
        scan_in[13:0] = pattern[core_cycle % cycles][13:0];
    end

    always @(negedge ring_clk) begin
        ring_cycle = ring_cycle + 1;
        $fwrite(samples, "ring_clk %0d %b\n", ring_cycle, scan_out);
        scan_in[15:14] = pattern[ring_cycle % cycles][15:14];
    end

    always @(core_cycle or ring_cycle) begin
        if (core_cycle >= cycles && ring_cycle >= cycles) begin
            $fwrite(samples, "done\n");
            $fclose(samples);
            $finish;
        end
    end

endmodule
