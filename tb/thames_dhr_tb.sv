// ----------------------------------------------------------------------------
// thames_dhr_tb.sv : self-checking top-level testbench of Thames-DHR
// ----------------------------------------------------------------------------

module thames_dhr_tb;

    real   period_ns;
    string test_name;
    int    seed;
    int    error_count;
    int    core_resets;
    int    ring_resets;
    bit    trace;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic         clk;
    logic         rst_n;
    logic         draw_valid;
    logic [127:0] draw_data;
    wire          draw_ready;
    logic         ring_clk;
    logic         ring_rst_n;
    logic         ring_in_valid;
    logic [31:0]  ring_in_data;
    wire          ring_out_valid;
    wire  [31:0]  ring_out_data;
    wire          l2_arvalid;
    wire  [39:0]  l2_araddr;
    wire  [5:0]   l2_arid;
    wire  [7:0]   l2_arlen;
    wire  [2:0]   l2_arsize;
    wire  [1:0]   l2_arburst;
    logic         l2_arready;
    logic         l2_rvalid;
    logic [255:0] l2_rdata;
    logic [5:0]   l2_rid;
    logic [1:0]   l2_rresp;
    logic         l2_rlast;
    wire          l2_rready;
    logic         notify_valid;
    logic         notify_start;
    logic [2:0]   notify_id;
    logic [39:0]  notify_base;
    logic [19:0]  notify_bytes;
    wire          notify_ready;
    wire  [1:0]   update_valid;
    wire  [3:0]   update_stage;
    wire  [11:0]  update_slot;
    wire  [511:0] update_data;
    logic [1:0]   update_credit;
    logic         test_mode;
    logic         scan_en;
    logic [15:0]  scan_in;
    wire  [15:0]  scan_out;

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

    `include "dhr_tb_vectors.svh"
    `include "dhr_tb_ring.svh"
    `include "dhr_tb_core.svh"
    `include "dhr_tb_runs.svh"

    function automatic void error(string text);
        error_count++;
        $display("ERROR clk edge %0d, %0t: %s", cycle + 1, $time, text);
        if (error_count >= 25) begin
            $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
            $finish;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Start-up
    // ------------------------------------------------------------------------

    task automatic initialize();
        cycle = 0;
        ring_cycle = 0;
        error_count = 0;
        core_resets = 0;
        ring_resets = 0;
        draw_valid = 0;
        draw_data = 0;
        ring_in_valid = 0;
        ring_in_data = 0;
        l2_arready = 0;
        l2_rvalid = 0;
        l2_rdata = 0;
        l2_rid = 0;
        l2_rresp = 0;
        l2_rlast = 1;
        notify_valid = 0;
        notify_start = 0;
        notify_id = 0;
        notify_base = 0;
        notify_bytes = 0;
        update_credit = 0;
        test_mode = 0;
        scan_en = 0;
        scan_in = 0;
        sending_draw = 0;
        sending_first = 0;
        core_checks_armed = 0;
        ring_checks_armed = 0;
        ring_packet_generation = 0;
        ring_responses = 0;
        ring_response = 0;
        ring_expect_data = 0;
        ring_reply_pending = 0;
        for (int i = 0; i < RING_LATENCY; i++) begin
            ring_pipe_valid[i] = 0;
            ring_pipe_data[i] = 0;
            ring_pipe_reply[i] = 0;
        end
        ring_image_defaults();
        for (int i = 0; i < 8; i++)
            open_write[i] = -1;
        for (int i = 0; i < 64; i++) begin
            ar_outstanding[i] = 0;
            ar_presented[i] = 0;
        end
        r_busy = 0;
        r_id = 0;
        ar_held_valid = 0;
        ar_held_address = 0;
        ar_held_id = 0;
        credit_limit = 16;
        credits_out = 0;
        clear_table();
        expect_open = 0;
        dynamic_mode = 0;
        expect_next = 0;
        expect_limit = 0;
        bind_next = 0;
        bind_limit = 0;
        suppressed_seen = 0;
        choice_open = 0;
        choice_count = 0;
        choice_taken = 0;
        last_activity = 0;
        first_update_time = -1;
        last_update_time = 0;
        reset_release_cycle = 0;
        core_release_edge = 0;
        ring_release_edge = 0;
        cnt_draws = 0;
        cnt_lookups = 0;
        cnt_updates = 0;
        cnt_errors = 0;
        cnt_ar = 0;
        l2_latency_min = 2;
        l2_latency_max = 24;
        arready_stall_percent = 0;
        arready_burst = 0;
        error_percent = 0;
        table_latency_min = 1;
        table_latency_max = 4;
    endtask

    initial begin
        clk = 0;
        period_ns = 1.176;
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        ring_clk = 0;
        #1.3;
        forever #2.5 ring_clk = ~ring_clk;
    end

    initial begin
        #(2_000_000.0);
        $display("BENCH FAIL: watchdog, run %s stopped at clk edge %0d", test_name, cycle);
        $finish;
    end

    initial begin
        initialize();
        period_ns = 1.176;
        seed = 1;
        test_name = "workload";
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("test=%s", test_name));
        void'($urandom(seed));
        trace = $test$plusargs("trace");
        rst_n = test_name != "reset_both" ? 1'b0 : 1'b1;
        ring_rst_n = rst_n;
        load_vectors(test_name);
        $display("run %s, seed %0d, clk period %0.3f ns, %0d segments, %0d draws",
                 test_name, seed, period_ns, segment_count, draw_total);
        main();
    end

    task automatic main();
        if (test_name != "reset_both") begin
            core_checks_armed = 1;
            ring_checks_armed = 1;
            #(25.0);
            ring_rst_n = 1;
            ring_release_edge = ring_cycle;
            #(3.3);
            rst_n = 1;
            note_core_release();
            repeat (4) @(negedge ring_clk);
            wait_config_idle();
        end
        case (test_name)
            "workload":      run_workload();
            "misses":        run_misses();
            "hazard":        run_hazard();
            "credits":       run_credits();
            "axi":           run_axi();
            "ring":          run_ring();
            "order":         run_order();
            "nonconforming": run_nonconforming();
            "config_gap":    run_config_gap();
            "reset_core":    run_reset_core();
            "reset_ring":    run_reset_ring();
            "reset_both":    run_reset_both();
            default:         error($sformatf("unknown run %s", test_name));
        endcase
        repeat (20) @(negedge clk);
        $display("FIGURE cycles %0d", cycle);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
        $finish;
    endtask

endmodule
