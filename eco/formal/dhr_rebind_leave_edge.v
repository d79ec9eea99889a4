// ----------------------------------------------------------------------------
// dhr_rebind_leave_edge.v : removal at the leave edge, as routed in eco-10d
// ----------------------------------------------------------------------------

// dhr_rebind as routed in run eco-10d, whose mask queues take head_leave at
// the leave edge itself. It is kept as the reference of the queue
// equivalence proof and is not part of the block.

module dhr_rebind_leave_edge (
    input  wire         clk,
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
    input  wire [1:0]   compare_send_all,

    output wire [1:0]   send_all,
    output reg  [1:0]   mask_pop
);

    // ------------------------------------------------------------------------
    // Mask queues
    // ------------------------------------------------------------------------
    // Each lane queues the masks of its flagged markers in ROB order, so the
    // oldest entry belongs to the oldest flagged marker still in flight.
    // mask_head follows the lane's ROB head, and the entry matches when its
    // index equals mask_head. expand stops the lane before a fifth entry.
    wire [7:0] head_mask;

    genvar l;
    genvar e;
    generate
        for (l = 0; l < 2; l = l + 1) begin : rebind_lane
            reg  [5:0]  mask_head;
            reg  [1:0]  write_pointer;
            reg  [1:0]  read_pointer;
            reg  [3:0]  entry_valid;
            reg  [5:0]  entry_index [0:3];
            reg  [3:0]  entry_mask  [0:3];

            wire        head_marker = l ? (next_lane ? older_marker : younger_marker)
                                        : (next_lane ? younger_marker : older_marker);
            wire        match       = entry_valid[read_pointer] && (entry_index[read_pointer] == mask_head) && head_marker;
            wire        remove      = match && head_leave[l];

            always @(posedge clk) begin
                if (!reset_n) begin
                    mask_head     <= 6'd0;
                    write_pointer <= 2'd0;
                    read_pointer  <= 2'd0;
                    mask_pop[l]   <= 1'b0;
                end else begin
                    mask_head     <= mask_head + {5'd0, head_leave[l]};
                    write_pointer <= write_pointer + {1'b0, mask_write_valid[l]};
                    read_pointer  <= read_pointer + {1'b0, remove};
                    mask_pop[l]   <= remove;
                end
            end

            for (e = 0; e < 4; e = e + 1) begin : entry
                wire write = mask_write_valid[l] && (write_pointer == e);

                always @(posedge clk) begin
                    if (!reset_n) begin
                        entry_valid[e] <= 1'b0;
                    end else if (write) begin
                        entry_valid[e] <= 1'b1;
                    end else if (remove && (read_pointer == e)) begin
                        entry_valid[e] <= 1'b0;
                    end
                end

                always @(posedge clk) begin
                    if (write) begin
                        entry_index[e] <= mask_write_index[6*l +: 6];
                        entry_mask[e]  <= mask_write_bits[4*l +: 4];
                    end
                end
            end

            assign head_mask[4*l +: 4] = {4{match}} & entry_mask[read_pointer];
        end
    endgenerate

    wire [3:0] older_mask   = next_lane ? head_mask[7:4] : head_mask[3:0];
    wire [3:0] younger_mask = next_lane ? head_mask[3:0] : head_mask[7:4];

    // ------------------------------------------------------------------------
    // Clears and entries of the compare pair
    // ------------------------------------------------------------------------
    // Both load with the compare register, so they always belong to the pair
    // that it holds. The entries are kept here as one-hot stage, slot[5:3]
    // and slot[2:0] decodes, because the compare register's own outputs
    // reach this logic too late to read 256 bits in the compare cycle.
    reg  [3:0] update_older_clear;
    reg  [3:0] update_younger_clear;
    reg  [3:0] older_stage_select;
    reg  [7:0] older_high_select;
    reg  [7:0] older_low_select;
    reg  [3:0] younger_stage_select;
    reg  [7:0] younger_high_select;
    reg  [7:0] younger_low_select;

    always @(posedge clk) begin
        if (!reset_n) begin
            update_older_clear   <= 4'd0;
            update_younger_clear <= 4'd0;
            older_stage_select   <= 4'd0;
            older_high_select    <= 8'd0;
            older_low_select     <= 8'd0;
            younger_stage_select <= 4'd0;
            younger_high_select  <= 8'd0;
            younger_low_select   <= 8'd0;
        end else if (room) begin
            update_older_clear   <= {4{go_older}} & older_mask;
            update_younger_clear <= {4{go_younger}} & younger_mask;
            older_stage_select   <= 4'b0001 << older_stage;
            older_high_select    <= 8'b00000001 << older_slot[5:3];
            older_low_select     <= 8'b00000001 << older_slot[2:0];
            younger_stage_select <= 4'b0001 << younger_stage;
            younger_high_select  <= 8'b00000001 << younger_slot[5:3];
            younger_low_select   <= 8'b00000001 << younger_slot[2:0];
        end
    end

    // ------------------------------------------------------------------------
    // Shadow valid bits
    // ------------------------------------------------------------------------
    // The bits take the update of the compare pair when the compare register
    // is released, in the order older clear, older set, younger clear and
    // younger set. Until then they hold the state before the pair.
    wire [255:0] older_hit;
    wire [255:0] younger_hit;

    genvar s;
    genvar h;
    generate
        for (s = 0; s < 4; s = s + 1) begin : valid_stage
            wire        valid_clk;
            reg  [63:0] shadow_valid;
            wire [63:0] older_decode;
            wire [63:0] younger_decode;
            wire [63:0] after_older;
            wire [63:0] after_younger;

            for (h = 0; h < 8; h = h + 1) begin : row
                assign older_decode[8*h +: 8]   = {8{compare_valid[0] && older_stage_select[s] && older_high_select[h]}} & older_low_select;
                assign younger_decode[8*h +: 8] = {8{compare_valid[1] && younger_stage_select[s] && younger_high_select[h]}} & younger_low_select;
                assign older_hit[64*s + 8*h +: 8]   = {8{older_stage_select[s] && older_high_select[h]}} & older_low_select & shadow_valid[8*h +: 8];
                assign younger_hit[64*s + 8*h +: 8] = {8{younger_stage_select[s] && younger_high_select[h]}} & younger_low_select & shadow_valid[8*h +: 8];
            end

            assign after_older   = ({64{!update_older_clear[s]}} & shadow_valid) | older_decode;
            assign after_younger = ({64{!update_younger_clear[s]}} & after_older) | younger_decode;

            dhr_clock_gate u_gate (
                .clk         (clk),
                .enable      (room || !reset_n),
                .test_enable (scan_en),
                .gated_clk   (valid_clk)
            );

            always @(posedge valid_clk) begin
                if (!reset_n) begin
                    shadow_valid <= {64{1'b1}};
                end else begin
                    shadow_valid <= after_younger;
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Reads
    // ------------------------------------------------------------------------
    // The younger reads its bit after the older's clear and set.
    wire same_entry  = |(older_stage_select & younger_stage_select) && |(older_high_select & younger_high_select)
                         && |(older_low_select & younger_low_select);
    wire older_bit   = |older_hit && !(|(update_older_clear & older_stage_select));
    wire younger_bit = ((|younger_hit && !(|(update_older_clear & younger_stage_select))) || same_entry)
                         && !(|(update_younger_clear & younger_stage_select));

    assign send_all = compare_send_all | {!younger_bit, !older_bit};

endmodule
