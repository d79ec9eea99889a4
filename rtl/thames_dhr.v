// ----------------------------------------------------------------------------
// thames_dhr.v : descriptor-heap resolver top level
// ----------------------------------------------------------------------------

module thames_dhr #(
    parameter MSHR_ENTRIES = 16
) (
    // core clock and reset
    input  wire         clk,
    input  wire         rst_n,

    // draw intake
    input  wire         draw_valid,
    input  wire [127:0] draw_data,
    output wire         draw_ready,

    // register ring
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_in_valid,
    input  wire [31:0]  ring_in_data,
    output wire         ring_out_valid,
    output wire [31:0]  ring_out_data,

    // L2 read port
    output wire         l2_arvalid,
    output wire [39:0]  l2_araddr,
    output wire [5:0]   l2_arid,
    output wire [7:0]   l2_arlen,
    output wire [2:0]   l2_arsize,
    output wire [1:0]   l2_arburst,
    input  wire         l2_arready,
    input  wire         l2_rvalid,
    input  wire [255:0] l2_rdata,
    input  wire [5:0]   l2_rid,
    input  wire [1:0]   l2_rresp,
    input  wire         l2_rlast,
    output wire         l2_rready,

    // heap-write notifications
    input  wire         notify_valid,
    input  wire         notify_start,
    input  wire [2:0]   notify_id,
    input  wire [39:0]  notify_base,
    input  wire [19:0]  notify_bytes,
    output wire         notify_ready,

    // resource-table updates
    output wire [1:0]   update_valid,
    output wire [3:0]   update_stage,
    output wire [11:0]  update_slot,
    output wire [511:0] update_data,
    input  wire [1:0]   update_credit,

    // scan
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Unit signals
    // ------------------------------------------------------------------------
    wire [39:5]  cfg_heap_base;
    wire [223:0] cfg_root_sig;
    wire [5:0]   cfg_credits;
    wire         cfg_dedupe_enable;
    wire         cfg_loaded;
    wire         cfg_pending;
    wire         cfg_apply;
    wire         cmd_valid;
    wire [3:0]   cmd_code;
    wire [1:0]   cmd_stage;
    wire         axi_error_sticky;
    wire [23:0]  count_event;

    wire [1:0]   bind_valid;
    wire [1:0]   bind_ready;
    wire [69:0]  bind_line;
    wire [11:0]  bind_rob_index;
    wire [1:0]   result_valid;
    wire [11:0]  result_rob_index;
    wire [511:0] result_data;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    wire core_reset_raw_n;
    wire core_reset_n;
    wire ring_reset_raw_n;
    wire ring_reset_n;

    dhr_reset_sync u_core_reset_sync (
        .clk         (clk),
        .reset_pin_n (rst_n),
        .test_mode   (test_mode),
        .reset_raw_n (core_reset_raw_n),
        .reset_n     (core_reset_n)
    );

    dhr_reset_sync u_ring_reset_sync (
        .clk         (ring_clk),
        .reset_pin_n (ring_rst_n),
        .test_mode   (test_mode),
        .reset_raw_n (ring_reset_raw_n),
        .reset_n     (ring_reset_n)
    );

    // ------------------------------------------------------------------------
    // Ring node (ring_clk)
    // ------------------------------------------------------------------------
    wire         ring_dedupe_enable;
    wire [39:5]  ring_heap_base;
    wire [5:0]   ring_credits;
    wire [223:0] ring_root_signature;
    wire         ring_config_write;
    wire         ring_command_write;
    wire [3:0]   ring_command_code;
    wire [1:0]   ring_command_stage;
    wire         ring_snapshot_write;
    wire         ring_axi_error;
    wire         ring_config_busy;
    wire         ring_command_busy;
    wire         ring_snapshot_busy;
    wire         ring_core_ready;
    wire [383:0] ring_counter_values;

    dhr_ring_node u_ring_node (
        .ring_clk         (ring_clk),
        .ring_reset_n     (ring_reset_n),
        .ring_reset_raw_n (ring_reset_raw_n),
        .ring_in_valid    (ring_in_valid),
        .ring_in_data     (ring_in_data),
        .ring_out_valid   (ring_out_valid),
        .ring_out_data    (ring_out_data),
        .dedupe_enable    (ring_dedupe_enable),
        .heap_base        (ring_heap_base),
        .credits          (ring_credits),
        .root_signature   (ring_root_signature),
        .config_write     (ring_config_write),
        .command_write    (ring_command_write),
        .command_code     (ring_command_code),
        .command_stage    (ring_command_stage),
        .snapshot_write   (ring_snapshot_write),
        .axi_error        (ring_axi_error),
        .config_busy      (ring_config_busy),
        .command_busy     (ring_command_busy),
        .snapshot_busy    (ring_snapshot_busy),
        .core_ready       (ring_core_ready),
        .counter_values   (ring_counter_values)
    );

    // ------------------------------------------------------------------------
    // Configuration and command crossing
    // ------------------------------------------------------------------------
    dhr_config_cdc u_config_cdc (
        .ring_clk            (ring_clk),
        .ring_reset_n        (ring_reset_n),
        .clk                 (clk),
        .reset_n             (core_reset_n),
        .scan_en             (scan_en),
        .ring_dedupe_enable  (ring_dedupe_enable),
        .ring_heap_base      (ring_heap_base),
        .ring_credits        (ring_credits),
        .ring_root_signature (ring_root_signature),
        .config_write        (ring_config_write),
        .command_write       (ring_command_write),
        .command_code        (ring_command_code),
        .command_stage       (ring_command_stage),
        .config_busy         (ring_config_busy),
        .command_busy        (ring_command_busy),
        .axi_error           (ring_axi_error),
        .core_ready          (ring_core_ready),
        .cfg_heap_base       (cfg_heap_base),
        .cfg_root_sig        (cfg_root_sig),
        .cfg_credits         (cfg_credits),
        .cfg_dedupe_enable   (cfg_dedupe_enable),
        .cfg_loaded          (cfg_loaded),
        .cfg_pending         (cfg_pending),
        .cfg_apply           (cfg_apply),
        .cmd_valid           (cmd_valid),
        .cmd_code            (cmd_code),
        .cmd_stage           (cmd_stage),
        .axi_error_sticky    (axi_error_sticky)
    );

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------
    dhr_counters u_counters (
        .clk            (clk),
        .reset_n        (core_reset_n),
        .ring_clk       (ring_clk),
        .ring_reset_n   (ring_reset_n),
        .scan_en        (scan_en),
        .count_event    (count_event),
        .snapshot_write (ring_snapshot_write),
        .snapshot_busy  (ring_snapshot_busy),
        .counter_values (ring_counter_values)
    );

    // ------------------------------------------------------------------------
    // Intake, expand, reorder, dedupe and emission
    // ------------------------------------------------------------------------
    wire         draw_ready_q;
    wire [1:0]   update_valid_q;
    wire         shadow_clear_busy;

    wire [1:0]   arg_valid;
    wire [31:0]  arg0_index;
    wire [3:0]   arg0_position;
    wire         arg0_last;
    wire [31:0]  arg1_index;
    wire [3:0]   arg1_position;
    wire         arg1_last;
    wire [1:0]   arg_pop;
    wire [15:0]  header_draw_id;
    wire [3:0]   header_arg_count_minus_one;
    wire [3:0]   header_rebind_all;

    wire [1:0]   table_write;
    wire [3:0]   table_stage;
    wire [11:0]  table_slot;
    wire [1:0]   table_marker;
    wire [1:0]   table_send_all;
    wire [13:0]  rob_count;

    wire [1:0]   head_valid;
    wire [511:0] head_data;
    wire [3:0]   head_stage;
    wire [11:0]  head_slot;
    wire [1:0]   head_marker;
    wire [1:0]   head_send_all;
    wire [1:0]   head_leave;

    wire [1:0]   pair_valid;
    wire [1:0]   pair_changed;
    wire [3:0]   pair_stage;
    wire [11:0]  pair_slot;
    wire [511:0] pair_data;
    wire         pair_accept;

    dhr_intake u_intake (
        .clk                        (clk),
        .reset_n                    (core_reset_n),
        .scan_en                    (scan_en),
        .draw_valid                 (draw_valid),
        .draw_data                  (draw_data),
        .draw_ready                 (draw_ready_q),
        .cfg_loaded                 (cfg_loaded),
        .shadow_clear_busy          (shadow_clear_busy),
        .arg_valid                  (arg_valid),
        .arg0_index                 (arg0_index),
        .arg0_position              (arg0_position),
        .arg0_last                  (arg0_last),
        .arg1_index                 (arg1_index),
        .arg1_position              (arg1_position),
        .arg1_last                  (arg1_last),
        .arg_pop                    (arg_pop),
        .header_draw_id             (header_draw_id),
        .header_arg_count_minus_one (header_arg_count_minus_one),
        .header_rebind_all          (header_rebind_all)
    );

    dhr_expand u_expand (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .scan_en           (scan_en),
        .arg_valid         (arg_valid),
        .arg0_index        (arg0_index),
        .arg0_position     (arg0_position),
        .arg1_index        (arg1_index),
        .arg1_position     (arg1_position),
        .arg_pop           (arg_pop),
        .cfg_heap_base     (cfg_heap_base),
        .cfg_root_sig      (cfg_root_sig),
        .cfg_dedupe_enable (cfg_dedupe_enable),
        .cfg_pending       (cfg_pending),
        .cfg_apply         (cfg_apply),
        .bind_valid        (bind_valid),
        .bind_ready        (bind_ready),
        .bind_line         (bind_line),
        .bind_rob_index    (bind_rob_index),
        .table_write       (table_write),
        .table_stage       (table_stage),
        .table_slot        (table_slot),
        .table_marker      (table_marker),
        .table_send_all    (table_send_all),
        .rob_count         (rob_count)
    );

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : reorder
            dhr_rob u_rob (
                .clk              (clk),
                .reset_n          (core_reset_n),
                .scan_en          (scan_en),
                .table_write      (table_write[lane]),
                .table_index      (bind_rob_index[6*lane +: 6]),
                .table_stage      (table_stage[2*lane +: 2]),
                .table_slot       (table_slot[6*lane +: 6]),
                .table_marker     (table_marker[lane]),
                .table_send_all   (table_send_all[lane]),
                .result_valid     (result_valid[lane]),
                .result_rob_index (result_rob_index[6*lane +: 6]),
                .result_data      (result_data[256*lane +: 256]),
                .head_leave       (head_leave[lane]),
                .head_valid       (head_valid[lane]),
                .head_data        (head_data[256*lane +: 256]),
                .head_stage       (head_stage[2*lane +: 2]),
                .head_slot        (head_slot[6*lane +: 6]),
                .head_marker      (head_marker[lane]),
                .head_send_all    (head_send_all[lane]),
                .rob_count        (rob_count[7*lane +: 7])
            );
        end
    endgenerate

    dhr_dedupe u_dedupe (
        .clk               (clk),
        .reset_n           (core_reset_n),
        .scan_en           (scan_en),
        .head_valid        (head_valid),
        .head_data         (head_data),
        .head_stage        (head_stage),
        .head_slot         (head_slot),
        .head_marker       (head_marker),
        .head_send_all     (head_send_all),
        .head_leave        (head_leave),
        .shadow_clear_busy (shadow_clear_busy),
        .pair_valid        (pair_valid),
        .pair_changed      (pair_changed),
        .pair_stage        (pair_stage),
        .pair_slot         (pair_slot),
        .pair_data         (pair_data),
        .pair_accept       (pair_accept),
        .draw_event        (count_event[1:0])
    );

    dhr_emitter u_emitter (
        .clk                (clk),
        .reset_n            (core_reset_n),
        .scan_en            (scan_en),
        .pair_valid         (pair_valid),
        .pair_changed       (pair_changed),
        .pair_stage         (pair_stage),
        .pair_slot          (pair_slot),
        .pair_data          (pair_data),
        .pair_accept        (pair_accept),
        .cfg_credits        (cfg_credits),
        .update_valid       (update_valid_q),
        .update_stage       (update_stage),
        .update_slot        (update_slot),
        .update_data        (update_data),
        .update_credit      (update_credit),
        .sent_event         (count_event[17:16]),
        .suppressed_event   (count_event[19:18]),
        .credit_stall_event (count_event[21:20])
    );

    // ------------------------------------------------------------------------
    // Cache, miss tracking and heap-write hazard
    // ------------------------------------------------------------------------
    wire [1:0]                 lookup_valid;
    wire [69:0]                lookup_line;
    wire [11:0]                lookup_rob_index;
    wire [3:0]                 tag_enable;
    wire [3:0]                 tag_write;
    wire [23:0]                tag_address;
    wire [27:0]                tag_write_data;
    wire                       fill_request;
    wire                       fill_keep;
    wire [34:0]                fill_line;
    wire [255:0]               fill_data;
    wire                       fill_victim_way;
    wire [3:0]                 fill_write;
    wire [5:0]                 fill_address;
    wire                       cache_flush;
    wire [1:0]                 lane_valid;
    wire [1:0]                 lane_hit;
    wire [69:0]                lane_line;
    wire [11:0]                lane_rob_index;
    wire                       mshr_room;
    wire [1:0]                 drain_valid;
    wire [11:0]                drain_rob_index;
    wire                       drain_zero;
    wire [1:0]                 drain_taken;
    wire [MSHR_ENTRIES-1:0]    entry_allocate0;
    wire [MSHR_ENTRIES-1:0]    entry_allocate1;
    wire [MSHR_ENTRIES-1:0]    entry_free;
    wire [MSHR_ENTRIES*35-1:0] entry_line;
    wire [MSHR_ENTRIES-1:0]    entry_overlap_clear;
    wire [MSHR_ENTRIES-1:0]    entry_start_meets;
    wire                       l2_arvalid_reg;
    wire                       l2_rready_reg;
    wire                       notify_ready_reg;

    dhr_lane_arbiter u_lane_arbiter (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .bind_valid           (bind_valid),
        .bind_ready           (bind_ready),
        .bind_line            (bind_line),
        .bind_rob_index       (bind_rob_index),
        .lookup_valid         (lookup_valid),
        .lookup_line          (lookup_line),
        .lookup_rob_index     (lookup_rob_index),
        .tag_enable           (tag_enable),
        .tag_write            (tag_write),
        .tag_address          (tag_address),
        .tag_write_data       (tag_write_data),
        .fill_request         (fill_request),
        .fill_line            (fill_line),
        .fill_victim_way      (fill_victim_way),
        .fill_write           (fill_write),
        .fill_address         (fill_address),
        .mshr_room            (mshr_room),
        .drain_want           (drain_valid),
        .count_bank_conflicts (count_event[23:22])
    );

    dhr_lookup u_lookup (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .scan_en              (scan_en),
        .lookup_valid         (lookup_valid),
        .lookup_line          (lookup_line),
        .lookup_rob_index     (lookup_rob_index),
        .tag_enable           (tag_enable),
        .tag_write            (tag_write),
        .tag_address          (tag_address),
        .tag_write_data       (tag_write_data),
        .fill_index           (fill_line[6:0]),
        .fill_victim_way      (fill_victim_way),
        .fill_write           (fill_write),
        .fill_address         (fill_address),
        .fill_keep            (fill_keep),
        .fill_data            (fill_data),
        .cache_flush          (cache_flush),
        .lane_valid           (lane_valid),
        .lane_hit             (lane_hit),
        .lane_line            (lane_line),
        .lane_rob_index       (lane_rob_index),
        .drain_valid          (drain_valid),
        .drain_rob_index      (drain_rob_index),
        .drain_zero           (drain_zero),
        .drain_taken          (drain_taken),
        .result_valid         (result_valid),
        .result_rob_index     (result_rob_index),
        .result_data          (result_data),
        .count_lookups        (count_event[3:2]),
        .count_hits           (count_event[5:4])
    );

    dhr_miss_tracker #(
        .MSHR_ENTRIES         (MSHR_ENTRIES)
    ) u_miss_tracker (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .scan_en              (scan_en),
        .lane_valid           (lane_valid),
        .lane_hit             (lane_hit),
        .lane_line            (lane_line),
        .lane_rob_index       (lane_rob_index),
        .mshr_room            (mshr_room),
        .entry_allocate0      (entry_allocate0),
        .entry_allocate1      (entry_allocate1),
        .entry_free           (entry_free),
        .entry_line           (entry_line),
        .entry_overlap_clear  (entry_overlap_clear),
        .entry_start_meets    (entry_start_meets),
        .fill_request         (fill_request),
        .fill_keep            (fill_keep),
        .fill_line            (fill_line),
        .fill_data            (fill_data),
        .drain_valid          (drain_valid),
        .drain_rob_index      (drain_rob_index),
        .drain_zero           (drain_zero),
        .drain_taken          (drain_taken),
        .l2_arvalid           (l2_arvalid_reg),
        .l2_araddr            (l2_araddr),
        .l2_arid              (l2_arid),
        .l2_arlen             (l2_arlen),
        .l2_arsize            (l2_arsize),
        .l2_arburst           (l2_arburst),
        .l2_arready           (l2_arready),
        .l2_rvalid            (l2_rvalid),
        .l2_rdata             (l2_rdata),
        .l2_rid               (l2_rid),
        .l2_rresp             (l2_rresp),
        .l2_rready            (l2_rready_reg),
        .cmd_valid            (cmd_valid),
        .cmd_code             (cmd_code),
        .axi_error_sticky     (axi_error_sticky),
        .count_misses         (count_event[7:6]),
        .count_merges         (count_event[9:8]),
        .count_refetches      (count_event[13:12]),
        .count_errors         (count_event[15:14])
    );

    dhr_hazard #(
        .MSHR_ENTRIES         (MSHR_ENTRIES)
    ) u_hazard (
        .clk                  (clk),
        .reset_n              (core_reset_n),
        .scan_en              (scan_en),
        .notify_valid         (notify_valid),
        .notify_start         (notify_start),
        .notify_id            (notify_id),
        .notify_base          (notify_base),
        .notify_bytes         (notify_bytes),
        .notify_ready         (notify_ready_reg),
        .cmd_valid            (cmd_valid),
        .cmd_code             (cmd_code),
        .lane_line            (lane_line),
        .entry_allocate0      (entry_allocate0),
        .entry_allocate1      (entry_allocate1),
        .entry_free           (entry_free),
        .entry_line           (entry_line),
        .entry_overlap_clear  (entry_overlap_clear),
        .entry_start_meets    (entry_start_meets),
        .cache_flush          (cache_flush),
        .count_gathers_held   (count_event[11:10])
    );


    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------
    // Valid and ready fall with the reset pin, ahead of the synchronizer.
    assign draw_ready   = draw_ready_q && core_reset_raw_n;
    assign update_valid = update_valid_q & {2{core_reset_raw_n}};
    assign l2_arvalid   = l2_arvalid_reg && core_reset_raw_n;
    assign l2_rready    = l2_rready_reg && core_reset_raw_n;
    assign notify_ready = notify_ready_reg && core_reset_raw_n;

    // The flow stitches the chains and drives these.
    assign scan_out = 16'b0;

endmodule
