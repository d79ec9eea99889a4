// ----------------------------------------------------------------------------
// rebind_queue_equiv.sv : mask queue change against the leave-edge reference
// ----------------------------------------------------------------------------

module rebind_queue_equiv (
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire [1:0]   mask_write_valid,
    input  wire [11:0]  mask_write_index,
    input  wire [7:0]   mask_write_bits,

    input  wire         next_lane,
    input  wire [1:0]   head_leave,
    input  wire         room,
    input  wire         go_older,
    input  wire         go_younger,
    input  wire         older_marker,
    input  wire         younger_marker,
    input  wire [1:0]   older_stage,
    input  wire [5:0]   older_slot,
    input  wire [1:0]   younger_stage,
    input  wire [5:0]   younger_slot,

    input  wire [1:0]   compare_valid,
    input  wire [1:0]   compare_send_all
);

    // ------------------------------------------------------------------------
    // Clock and inputs
    // ------------------------------------------------------------------------
    // clk toggles on every solver step. The inputs change only at its rising
    // edges, as they would from the flops that drive them, so each clock
    // gate's latch sees one enable per cycle.
    reg        clk        = 1'b0;
    reg        reset_done = 1'b0;
    reg [51:0] inputs_before;

    wire [51:0] inputs = {reset_n, scan_en, mask_write_valid, mask_write_index, mask_write_bits,
                          next_lane, head_leave, room, go_older, go_younger, older_marker, younger_marker,
                          older_stage, older_slot, younger_stage, younger_slot, compare_valid, compare_send_all};

    always @($global_clock) begin
        clk           <= !clk;
        reset_done    <= reset_done || clk;
        inputs_before <= inputs;
    end

    always @(*) begin
        if (reset_done && !clk) begin
            assume (inputs == inputs_before);
        end
    end

    // First cycle in reset
    // The checks start on the falling edge after the first rising one, with
    // the reset taken and the first cycle's inputs still held.
    always @(*) begin
        if (!reset_done && !clk) begin
            assume (!reset_n);
        end
    end

    // ------------------------------------------------------------------------
    // Queue writer
    // ------------------------------------------------------------------------
    // expand never writes a lane's queue while it holds four entries, because
    // mask_count in dhr_mask_write counts the entries and the write in
    // flight. The rule is kept here with queued, the lane's entries plus a
    // removal that mask_pop has not yet taken off. Without it, a write to the
    // full queue at its head's leave edge is kept by the reference and
    // cleared one edge later by the patched queue.
    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : writer
            reg [2:0] queued;

            always @(posedge clk) begin
                if (!reset_n) begin
                    queued <= 3'd0;
                end else begin
                    queued <= queued + {2'd0, mask_write_valid[lane]} - {2'd0, reference_mask_pop[lane]};
                end
            end

            always @(*) begin
                if (reset_done && mask_write_valid[lane]) begin
                    assume (queued - {2'd0, reference_mask_pop[lane]} < 3'd4);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Reference and change
    // ------------------------------------------------------------------------
    wire [1:0] reference_send_all;
    wire [1:0] reference_mask_pop;
    wire [1:0] patched_send_all;
    wire [1:0] patched_mask_pop;

    dhr_rebind_leave_edge u_reference (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .mask_write_valid (mask_write_valid),
        .mask_write_index (mask_write_index),
        .mask_write_bits  (mask_write_bits),
        .next_lane        (next_lane),
        .head_leave       (head_leave),
        .room             (room),
        .go_older         (go_older),
        .go_younger       (go_younger),
        .older_marker     (older_marker),
        .younger_marker   (younger_marker),
        .older_stage      (older_stage),
        .older_slot       (older_slot),
        .younger_stage    (younger_stage),
        .younger_slot     (younger_slot),
        .compare_valid    (compare_valid),
        .compare_send_all (compare_send_all),
        .send_all         (reference_send_all),
        .mask_pop         (reference_mask_pop)
    );

    dhr_rebind u_patched (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .mask_write_valid (mask_write_valid),
        .mask_write_index (mask_write_index),
        .mask_write_bits  (mask_write_bits),
        .next_lane        (next_lane),
        .head_leave       (head_leave),
        .room             (room),
        .go_older         (go_older),
        .go_younger       (go_younger),
        .older_marker     (older_marker),
        .younger_marker   (younger_marker),
        .older_stage      (older_stage),
        .older_slot       (older_slot),
        .younger_stage    (younger_stage),
        .younger_slot     (younger_slot),
        .compare_valid    (compare_valid),
        .compare_send_all (compare_send_all),
        .send_all         (patched_send_all),
        .mask_pop         (patched_mask_pop)
    );

    // ------------------------------------------------------------------------
    // Register probes
    // ------------------------------------------------------------------------
    // Each probe is tied by name to the register of the same name in
    // u_reference or u_patched after flattening (register_probes.tcl), so the
    // invariants below can read the registers without changing either module.
    genvar entry;
    genvar stage;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : reference_lane
            wire [5:0]  mask_head;
            wire [1:0]  write_pointer;
            wire [1:0]  read_pointer;
            wire [3:0]  entry_valid;

            for (entry = 0; entry < 4; entry = entry + 1) begin : queue_entry
                wire [5:0] index;
                wire [3:0] mask;
            end
        end

        for (lane = 0; lane < 2; lane = lane + 1) begin : patched_lane
            wire [5:0]  mask_head;
            wire [1:0]  write_pointer;
            wire [1:0]  read_pointer;
            wire [3:0]  entry_valid;

            wire        leave_pending;
            wire        match_pending;

            for (entry = 0; entry < 4; entry = entry + 1) begin : queue_entry
                wire [5:0] index;
                wire [3:0] mask;
            end
        end

        for (stage = 0; stage < 4; stage = stage + 1) begin : reference_stage
            wire [63:0] shadow_valid;
            wire        enable_latch;
        end

        for (stage = 0; stage < 4; stage = stage + 1) begin : patched_stage
            wire [63:0] shadow_valid;
            wire        enable_latch;
        end
    endgenerate

    wire [3:0] reference_update_older_clear;
    wire [3:0] reference_update_younger_clear;
    wire [3:0] reference_older_stage_select;
    wire [7:0] reference_older_high_select;
    wire [7:0] reference_older_low_select;
    wire [3:0] reference_younger_stage_select;
    wire [7:0] reference_younger_high_select;
    wire [7:0] reference_younger_low_select;

    wire [3:0] patched_update_older_clear;
    wire [3:0] patched_update_younger_clear;
    wire [3:0] patched_older_stage_select;
    wire [7:0] patched_older_high_select;
    wire [7:0] patched_older_low_select;
    wire [3:0] patched_younger_stage_select;
    wire [7:0] patched_younger_high_select;
    wire [7:0] patched_younger_low_select;

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------
    // The change's queue registers lag the reference's by the pending step:
    // mask_head by leave_pending, the read pointer and the entry at it by
    // the pending removal. The reference's entries fill the ring from its
    // read pointer, and their number is queued less mask_pop. The compare
    // pair, the valid bits and the clock gates' latches are equal.
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : queue_invariant
            wire       pop       = patched_lane[lane].leave_pending && patched_lane[lane].match_pending;
            wire [2:0] entries   = writer[lane].queued - {2'd0, reference_mask_pop[lane]};
            wire [3:0] removed   = {3'd0, pop} << patched_lane[lane].read_pointer;

            always @(*) begin
                if (reset_done) begin
                    assert (patched_mask_pop[lane] == pop);
                    assert (reference_lane[lane].mask_head == patched_lane[lane].mask_head + {5'd0, patched_lane[lane].leave_pending});
                    assert (reference_lane[lane].read_pointer == patched_lane[lane].read_pointer + {1'b0, pop});
                    assert (reference_lane[lane].write_pointer == patched_lane[lane].write_pointer);
                    assert (reference_lane[lane].entry_valid == (patched_lane[lane].entry_valid & ~removed));
                    assert (entries <= 3'd4);
                    assert (reference_lane[lane].write_pointer == reference_lane[lane].read_pointer + entries[1:0]);
                end
            end

            for (entry = 0; entry < 4; entry = entry + 1) begin : ring
                wire [1:0] distance = entry - reference_lane[lane].read_pointer;

                always @(*) begin
                    if (reset_done) begin
                        assert (reference_lane[lane].entry_valid[entry] == ({1'b0, distance} < entries));
                        if (reference_lane[lane].entry_valid[entry]) begin
                            assert (reference_lane[lane].queue_entry[entry].index == patched_lane[lane].queue_entry[entry].index);
                            assert (reference_lane[lane].queue_entry[entry].mask == patched_lane[lane].queue_entry[entry].mask);
                        end
                    end
                end
            end
        end

        // Compare pair and valid bits
        for (stage = 0; stage < 4; stage = stage + 1) begin : valid_invariant
            always @(*) begin
                if (reset_done) begin
                    assert (reference_stage[stage].shadow_valid == patched_stage[stage].shadow_valid);
                    assert (reference_stage[stage].enable_latch == patched_stage[stage].enable_latch);
                end
            end
        end
    endgenerate

    always @(*) begin
        if (reset_done) begin
            assert (reference_update_older_clear == patched_update_older_clear);
            assert (reference_update_younger_clear == patched_update_younger_clear);
            assert (reference_older_stage_select == patched_older_stage_select);
            assert (reference_older_high_select == patched_older_high_select);
            assert (reference_older_low_select == patched_older_low_select);
            assert (reference_younger_stage_select == patched_younger_stage_select);
            assert (reference_younger_high_select == patched_younger_high_select);
            assert (reference_younger_low_select == patched_younger_low_select);
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    always @(*) begin
        if (reset_done) begin
            assert (patched_send_all == reference_send_all);
            assert (patched_mask_pop == reference_mask_pop);
        end
    end

endmodule
