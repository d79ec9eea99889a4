diff -ruN a/rtl/dhr_dedupe.v b/rtl/dhr_dedupe.v
--- a/rtl/dhr_dedupe.v	2026-12-26 13:04:16.651711134 +0000
+++ b/rtl/dhr_dedupe.v	2026-12-26 13:04:16.656500569 +0000
@@ -15,6 +15,11 @@
     input  wire [1:0]   head_send_all,
     output wire [1:0]   head_leave,
 
+    input  wire [1:0]   mask_write_valid,
+    input  wire [11:0]  mask_write_index,
+    input  wire [7:0]   mask_write_bits,
+    output wire [1:0]   mask_pop,
+
     output reg          shadow_clear_busy,
 
     output wire [1:0]   pair_valid,
@@ -269,8 +274,37 @@
         end
     end
 
-    assign pair_changed[0] = compare_valid[0] && (compare_send_all[0] || (old_value0 != new_value0));
-    assign pair_changed[1] = compare_valid[1] && (compare_send_all[1] || (old_value1 != new_value1));
+    // ------------------------------------------------------------------------
+    // Rebind masks and valid bits
+    // ------------------------------------------------------------------------
+    wire [1:0] rebind_send_all;
+
+    dhr_rebind u_rebind (
+        .clk              (clk),
+        .reset_n          (reset_n),
+        .scan_en          (scan_en),
+        .mask_write_valid (mask_write_valid),
+        .mask_write_index (mask_write_index),
+        .mask_write_bits  (mask_write_bits),
+        .next_lane        (next_lane),
+        .head_leave       (head_leave),
+        .room             (room),
+        .go_older         (go_older),
+        .go_younger       (go_younger),
+        .older_marker     (older_marker),
+        .younger_marker   (younger_marker),
+        .older_stage      (older_stage),
+        .older_slot       (older_slot),
+        .younger_stage    (younger_stage),
+        .younger_slot     (younger_slot),
+        .compare_valid    (compare_valid),
+        .compare_send_all (compare_send_all),
+        .send_all         (rebind_send_all),
+        .mask_pop         (mask_pop)
+    );
+
+    assign pair_changed[0] = compare_valid[0] && (rebind_send_all[0] || (old_value0 != new_value0));
+    assign pair_changed[1] = compare_valid[1] && (rebind_send_all[1] || (old_value1 != new_value1));
     assign pair_valid      = compare_valid;
     assign pair_stage      = compare_stage;
     assign pair_slot       = compare_slot;
diff -ruN a/rtl/dhr_expand.v b/rtl/dhr_expand.v
--- a/rtl/dhr_expand.v	2026-12-26 13:04:16.651831690 +0000
+++ b/rtl/dhr_expand.v	2026-12-26 13:04:16.656826920 +0000
@@ -31,7 +31,17 @@
     output wire [1:0]   table_marker,
     output wire [1:0]   table_send_all,
 
-    input  wire [13:0]  rob_count
+    input  wire [13:0]  rob_count,
+
+    input  wire [3:0]   head_rebind_all,
+    input  wire [3:0]   port_rebind_all,
+    input  wire         cmd_valid,
+    input  wire [3:0]   cmd_code,
+    input  wire [1:0]   cmd_stage,
+    output wire [1:0]   mask_write_valid,
+    output wire [11:0]  mask_write_index,
+    output wire [7:0]   mask_write_bits,
+    input  wire [1:0]   mask_pop
 );
 
     // ------------------------------------------------------------------------
@@ -89,9 +99,12 @@
     assign lane_open[0] = (!bind_valid[0] || bind_ready[0]) && ({1'b0, rob_count[6:0]} + {7'd0, bind_valid[0]} < 8'd64);
     assign lane_open[1] = (!bind_valid[1] || bind_ready[1]) && ({1'b0, rob_count[13:7]} + {7'd0, bind_valid[1]} < 8'd64);
 
+    // A lane also closes while its mask queue in dedupe is full.
+    wire [1:0] lane_open_held;
+
     wire lane_b0 = binding[0];
-    wire emit0   = arg_valid[0] && !(hold_draw && first0) && lane_open[lane_b0];
-    wire emit1   = emit0 && exists1 && !(hold_draw && first1) && lane_open[!lane_b0];
+    wire emit0   = arg_valid[0] && !(hold_draw && first0) && lane_open_held[lane_b0];
+    wire emit1   = emit0 && exists1 && !(hold_draw && first1) && lane_open_held[!lane_b0];
 
     // ------------------------------------------------------------------------
     // Cursor advance
@@ -126,6 +139,31 @@
     end
 
     // ------------------------------------------------------------------------
+    // Rebind masks
+    // ------------------------------------------------------------------------
+    dhr_mask_write u_mask_write (
+        .clk              (clk),
+        .reset_n          (reset_n),
+        .emit0            (emit0),
+        .emit1            (emit1),
+        .first0           (first0),
+        .first1           (first1),
+        .binding          (binding),
+        .rob_index1       (rob_index1),
+        .head_rebind_all  (head_rebind_all),
+        .port_rebind_all  (port_rebind_all),
+        .cmd_valid        (cmd_valid),
+        .cmd_code         (cmd_code),
+        .cmd_stage        (cmd_stage),
+        .lane_open        (lane_open),
+        .mask_pop         (mask_pop),
+        .lane_open_held   (lane_open_held),
+        .mask_write_valid (mask_write_valid),
+        .mask_write_index (mask_write_index),
+        .mask_write_bits  (mask_write_bits)
+    );
+
+    // ------------------------------------------------------------------------
     // Lane registers
     // ------------------------------------------------------------------------
     // Fields: send_all, marker, stage, slot, ROB index, line.
diff -ruN a/rtl/dhr_intake.v b/rtl/dhr_intake.v
--- a/rtl/dhr_intake.v	2026-12-26 13:04:16.651937067 +0000
+++ b/rtl/dhr_intake.v	2026-12-26 13:04:16.656963005 +0000
@@ -22,6 +22,8 @@
     output wire [3:0]   arg1_position,
     output wire         arg1_last,
     input  wire [1:0]   arg_pop,
+    output wire [3:0]   head_rebind_all,
+    output wire [3:0]   port_rebind_all,
 
     output reg  [15:0]  header_draw_id,
     output reg  [3:0]   header_arg_count_minus_one,
@@ -84,6 +86,9 @@
     assign arg1_position = last0 ? 4'd0 : position_after;
     assign arg1_last     = last0 ? (port_beat[19:16] == 4'd0) : (position_after == count_minus_one);
 
+    assign head_rebind_all = head_beat[23:20];
+    assign port_rebind_all = port_beat[23:20];
+
     // ------------------------------------------------------------------------
     // Consumption
     // ------------------------------------------------------------------------
diff -ruN a/rtl/dhr_mask_write.v b/rtl/dhr_mask_write.v
--- a/rtl/dhr_mask_write.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/dhr_mask_write.v	2026-12-26 13:04:16.657086416 +0000
@@ -0,0 +1,107 @@
+// ----------------------------------------------------------------------------
+// dhr_mask_write.v : rebind mask capture and write registers
+// ----------------------------------------------------------------------------
+
+module dhr_mask_write (
+    input  wire         clk,
+    input  wire         reset_n,
+
+    input  wire         emit0,
+    input  wire         emit1,
+    input  wire         first0,
+    input  wire         first1,
+    input  wire [6:0]   binding,
+    input  wire [5:0]   rob_index1,
+
+    input  wire [3:0]   head_rebind_all,
+    input  wire [3:0]   port_rebind_all,
+    input  wire         cmd_valid,
+    input  wire [3:0]   cmd_code,
+    input  wire [1:0]   cmd_stage,
+
+    input  wire [1:0]   lane_open,
+    input  wire [1:0]   mask_pop,
+    output wire [1:0]   lane_open_held,
+
+    output reg  [1:0]   mask_write_valid,
+    output reg  [11:0]  mask_write_index,
+    output reg  [7:0]   mask_write_bits
+);
+
+    localparam [3:0] CODE_INVALIDATE = 4'd2;
+    localparam [2:0] QUEUE_DEPTH     = 3'd4;
+
+    // ------------------------------------------------------------------------
+    // Mask of each marker
+    // ------------------------------------------------------------------------
+    // A marker takes its mask from the header beat that the window reads as
+    // the marker is emitted. The header register is not used, because it
+    // loads when argument 0 is consumed, which can be cycles later. A ring
+    // clear waits in pending_clear until a marker is emitted. The older
+    // marker of that cycle takes it, and a clear captured on the same edge
+    // stays for the next marker.
+    reg  [3:0] pending_clear;
+
+    wire       marker_emitted = (emit0 && first0) || (emit1 && first1);
+    wire [3:0] clear_captured = {4{cmd_valid && (cmd_code == CODE_INVALIDATE)}} & (4'b0001 << cmd_stage);
+    wire [3:0] mask0          = head_rebind_all | pending_clear;
+    wire [3:0] mask1          = port_rebind_all | ({4{!first0}} & pending_clear);
+
+    always @(posedge clk) begin
+        if (!reset_n) begin
+            pending_clear <= 4'd0;
+        end else begin
+            pending_clear <= ({4{!marker_emitted}} & pending_clear) | clear_captured;
+        end
+    end
+
+    // ------------------------------------------------------------------------
+    // Mask write registers
+    // ------------------------------------------------------------------------
+    // The write is registered beside expand, so that its wires to the queues
+    // in dedupe get a cycle of their own. Lane selection follows the lane
+    // registers of expand. Only flagged markers are written.
+    genvar lane;
+    generate
+        for (lane = 0; lane < 2; lane = lane + 1) begin : lane_write
+            wire       takes_b0 = binding[0] == lane;
+            wire       load     = takes_b0 ? emit0 : emit1;
+            wire [3:0] mask     = takes_b0 ? mask0 : mask1;
+            wire       flagged  = load && (takes_b0 ? first0 : first1) && (mask != 4'd0);
+
+            always @(posedge clk) begin
+                if (!reset_n) begin
+                    mask_write_valid[lane] <= 1'b0;
+                end else begin
+                    mask_write_valid[lane] <= flagged;
+                end
+            end
+
+            always @(posedge clk) begin
+                mask_write_index[6*lane +: 6] <= takes_b0 ? binding[6:1] : rob_index1;
+                mask_write_bits[4*lane +: 4]  <= mask;
+            end
+
+            // Flagged markers in flight
+            // The count falls one edge after the queue removes an entry, so
+            // it never reads below the entries and the write in flight.
+            reg  [2:0] mask_count;
+            reg        mask_full;
+
+            wire [2:0] count_next = mask_count + {2'd0, flagged} - {2'd0, mask_pop[lane]};
+
+            always @(posedge clk) begin
+                if (!reset_n) begin
+                    mask_count <= 3'd0;
+                    mask_full  <= 1'b0;
+                end else begin
+                    mask_count <= count_next;
+                    mask_full  <= count_next == QUEUE_DEPTH;
+                end
+            end
+
+            assign lane_open_held[lane] = lane_open[lane] && !mask_full;
+        end
+    endgenerate
+
+endmodule
diff -ruN a/rtl/dhr_rebind.v b/rtl/dhr_rebind.v
--- a/rtl/dhr_rebind.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/dhr_rebind.v	2026-12-26 13:04:23.449865164 +0000
@@ -0,0 +1,215 @@
+// ----------------------------------------------------------------------------
+// dhr_rebind.v : rebind masks and shadow valid bits
+// ----------------------------------------------------------------------------
+
+module dhr_rebind (
+    input  wire         clk,
+    input  wire         reset_n,
+    input  wire         scan_en,
+
+    input  wire [1:0]   mask_write_valid,
+    input  wire [11:0]  mask_write_index,
+    input  wire [7:0]   mask_write_bits,
+
+    input  wire         next_lane,
+    input  wire [1:0]   head_leave,
+    input  wire         room,
+    input  wire         go_older,
+    input  wire         go_younger,
+    input  wire         older_marker,
+    input  wire         younger_marker,
+    input  wire [1:0]   older_stage,
+    input  wire [5:0]   older_slot,
+    input  wire [1:0]   younger_stage,
+    input  wire [5:0]   younger_slot,
+
+    input  wire [1:0]   compare_valid,
+    input  wire [1:0]   compare_send_all,
+
+    output wire [1:0]   send_all,
+    output wire [1:0]   mask_pop
+);
+
+    // ------------------------------------------------------------------------
+    // Mask queues
+    // ------------------------------------------------------------------------
+    // Each lane queues the masks of its flagged markers in ROB order, so the
+    // oldest entry belongs to the oldest flagged marker still in flight.
+    // mask_head follows the lane's ROB head, and the entry matches when its
+    // index equals mask_head. expand stops the lane before a fifth entry.
+    //
+    // head_leave settles late in its cycle and reaches only leave_pending,
+    // one flop per lane. The lane's head step and the removal of the matched
+    // entry are applied one edge later, from leave_pending and
+    // match_pending. Until then the match reads mask_head and the read
+    // pointer with the pending step added (head_index, head_pointer), so
+    // the match, head_mask and mask_pop are those of an update at the leave
+    // edge itself.
+    wire [7:0] head_mask;
+
+    genvar l;
+    genvar e;
+    generate
+        for (l = 0; l < 2; l = l + 1) begin : rebind_lane
+            reg  [5:0]  mask_head;
+            reg  [1:0]  write_pointer;
+            reg  [1:0]  read_pointer;
+            reg  [3:0]  entry_valid;
+            reg  [5:0]  entry_index [0:3];
+            reg  [3:0]  entry_mask  [0:3];
+            reg         leave_pending;
+            reg         match_pending;
+
+            // The removal of the previous cycle: its marker left at the
+            // last edge while its entry matched.
+            wire        pop          = leave_pending && match_pending;
+            wire [5:0]  head_index   = mask_head + {5'd0, leave_pending};
+            wire [1:0]  head_pointer = read_pointer + {1'b0, pop};
+
+            wire        head_marker = l ? (next_lane ? older_marker : younger_marker)
+                                        : (next_lane ? younger_marker : older_marker);
+            wire        match       = entry_valid[head_pointer] && (entry_index[head_pointer] == head_index) && head_marker;
+
+            always @(posedge clk) begin
+                if (!reset_n) begin
+                    mask_head     <= 6'd0;
+                    write_pointer <= 2'd0;
+                    read_pointer  <= 2'd0;
+                    leave_pending <= 1'b0;
+                    match_pending <= 1'b0;
+                end else begin
+                    mask_head     <= head_index;
+                    write_pointer <= write_pointer + {1'b0, mask_write_valid[l]};
+                    read_pointer  <= head_pointer;
+                    leave_pending <= head_leave[l];
+                    match_pending <= match;
+                end
+            end
+
+            for (e = 0; e < 4; e = e + 1) begin : entry
+                wire write = mask_write_valid[l] && (write_pointer == e);
+
+                always @(posedge clk) begin
+                    if (!reset_n) begin
+                        entry_valid[e] <= 1'b0;
+                    end else if (write) begin
+                        entry_valid[e] <= 1'b1;
+                    end else if (pop && (read_pointer == e)) begin
+                        entry_valid[e] <= 1'b0;
+                    end
+                end
+
+                always @(posedge clk) begin
+                    if (write) begin
+                        entry_index[e] <= mask_write_index[6*l +: 6];
+                        entry_mask[e]  <= mask_write_bits[4*l +: 4];
+                    end
+                end
+            end
+
+            assign head_mask[4*l +: 4] = {4{match}} & entry_mask[head_pointer];
+            assign mask_pop[l]         = pop;
+        end
+    endgenerate
+
+    wire [3:0] older_mask   = next_lane ? head_mask[7:4] : head_mask[3:0];
+    wire [3:0] younger_mask = next_lane ? head_mask[3:0] : head_mask[7:4];
+
+    // ------------------------------------------------------------------------
+    // Clears and entries of the compare pair
+    // ------------------------------------------------------------------------
+    // Both load with the compare register, so they always belong to the pair
+    // that it holds. The entries are kept here as one-hot stage, slot[5:3]
+    // and slot[2:0] decodes, because the compare register's own outputs
+    // reach this logic too late to read 256 bits in the compare cycle.
+    reg  [3:0] update_older_clear;
+    reg  [3:0] update_younger_clear;
+    reg  [3:0] older_stage_select;
+    reg  [7:0] older_high_select;
+    reg  [7:0] older_low_select;
+    reg  [3:0] younger_stage_select;
+    reg  [7:0] younger_high_select;
+    reg  [7:0] younger_low_select;
+
+    always @(posedge clk) begin
+        if (!reset_n) begin
+            update_older_clear   <= 4'd0;
+            update_younger_clear <= 4'd0;
+            older_stage_select   <= 4'd0;
+            older_high_select    <= 8'd0;
+            older_low_select     <= 8'd0;
+            younger_stage_select <= 4'd0;
+            younger_high_select  <= 8'd0;
+            younger_low_select   <= 8'd0;
+        end else if (room) begin
+            update_older_clear   <= {4{go_older}} & older_mask;
+            update_younger_clear <= {4{go_younger}} & younger_mask;
+            older_stage_select   <= 4'b0001 << older_stage;
+            older_high_select    <= 8'b00000001 << older_slot[5:3];
+            older_low_select     <= 8'b00000001 << older_slot[2:0];
+            younger_stage_select <= 4'b0001 << younger_stage;
+            younger_high_select  <= 8'b00000001 << younger_slot[5:3];
+            younger_low_select   <= 8'b00000001 << younger_slot[2:0];
+        end
+    end
+
+    // ------------------------------------------------------------------------
+    // Shadow valid bits
+    // ------------------------------------------------------------------------
+    // The bits take the update of the compare pair when the compare register
+    // is released, in the order older clear, older set, younger clear and
+    // younger set. Until then they hold the state before the pair.
+    wire [255:0] older_hit;
+    wire [255:0] younger_hit;
+
+    genvar s;
+    genvar h;
+    generate
+        for (s = 0; s < 4; s = s + 1) begin : valid_stage
+            wire        valid_clk;
+            reg  [63:0] shadow_valid;
+            wire [63:0] older_decode;
+            wire [63:0] younger_decode;
+            wire [63:0] after_older;
+            wire [63:0] after_younger;
+
+            for (h = 0; h < 8; h = h + 1) begin : row
+                assign older_decode[8*h +: 8]   = {8{compare_valid[0] && older_stage_select[s] && older_high_select[h]}} & older_low_select;
+                assign younger_decode[8*h +: 8] = {8{compare_valid[1] && younger_stage_select[s] && younger_high_select[h]}} & younger_low_select;
+                assign older_hit[64*s + 8*h +: 8]   = {8{older_stage_select[s] && older_high_select[h]}} & older_low_select & shadow_valid[8*h +: 8];
+                assign younger_hit[64*s + 8*h +: 8] = {8{younger_stage_select[s] && younger_high_select[h]}} & younger_low_select & shadow_valid[8*h +: 8];
+            end
+
+            assign after_older   = ({64{!update_older_clear[s]}} & shadow_valid) | older_decode;
+            assign after_younger = ({64{!update_younger_clear[s]}} & after_older) | younger_decode;
+
+            dhr_clock_gate u_gate (
+                .clk         (clk),
+                .enable      (room || !reset_n),
+                .test_enable (scan_en),
+                .gated_clk   (valid_clk)
+            );
+
+            always @(posedge valid_clk) begin
+                if (!reset_n) begin
+                    shadow_valid <= {64{1'b1}};
+                end else begin
+                    shadow_valid <= after_younger;
+                end
+            end
+        end
+    endgenerate
+
+    // ------------------------------------------------------------------------
+    // Reads
+    // ------------------------------------------------------------------------
+    // The younger reads its bit after the older's clear and set.
+    wire same_entry  = |(older_stage_select & younger_stage_select) && |(older_high_select & younger_high_select)
+                         && |(older_low_select & younger_low_select);
+    wire older_bit   = |older_hit && !(|(update_older_clear & older_stage_select));
+    wire younger_bit = ((|younger_hit && !(|(update_older_clear & younger_stage_select))) || same_entry)
+                         && !(|(update_younger_clear & younger_stage_select));
+
+    assign send_all = compare_send_all | {!younger_bit, !older_bit};
+
+endmodule
diff -ruN a/rtl/thames_dhr.v b/rtl/thames_dhr.v
--- a/rtl/thames_dhr.v	2026-12-26 13:04:16.652779905 +0000
+++ b/rtl/thames_dhr.v	2026-12-26 13:04:16.658098520 +0000
@@ -218,6 +218,8 @@
     wire [15:0]  header_draw_id;
     wire [3:0]   header_arg_count_minus_one;
     wire [3:0]   header_rebind_all;
+    wire [3:0]   head_rebind_all;
+    wire [3:0]   port_rebind_all;
 
     wire [1:0]   table_write;
     wire [3:0]   table_stage;
@@ -225,6 +227,10 @@
     wire [1:0]   table_marker;
     wire [1:0]   table_send_all;
     wire [13:0]  rob_count;
+    wire [1:0]   mask_write_valid;
+    wire [11:0]  mask_write_index;
+    wire [7:0]   mask_write_bits;
+    wire [1:0]   mask_pop;
 
     wire [1:0]   head_valid;
     wire [511:0] head_data;
@@ -260,7 +266,9 @@
         .arg_pop                    (arg_pop),
         .header_draw_id             (header_draw_id),
         .header_arg_count_minus_one (header_arg_count_minus_one),
-        .header_rebind_all          (header_rebind_all)
+        .header_rebind_all          (header_rebind_all),
+        .head_rebind_all            (head_rebind_all),
+        .port_rebind_all            (port_rebind_all)
     );
 
     dhr_expand u_expand (
@@ -287,7 +295,16 @@
         .table_slot        (table_slot),
         .table_marker      (table_marker),
         .table_send_all    (table_send_all),
-        .rob_count         (rob_count)
+        .rob_count         (rob_count),
+        .head_rebind_all   (head_rebind_all),
+        .port_rebind_all   (port_rebind_all),
+        .cmd_valid         (cmd_valid),
+        .cmd_code          (cmd_code),
+        .cmd_stage         (cmd_stage),
+        .mask_write_valid  (mask_write_valid),
+        .mask_write_index  (mask_write_index),
+        .mask_write_bits   (mask_write_bits),
+        .mask_pop          (mask_pop)
     );
 
     genvar lane;
@@ -329,6 +346,10 @@
         .head_marker       (head_marker),
         .head_send_all     (head_send_all),
         .head_leave        (head_leave),
+        .mask_write_valid  (mask_write_valid),
+        .mask_write_index  (mask_write_index),
+        .mask_write_bits   (mask_write_bits),
+        .mask_pop          (mask_pop),
         .shadow_clear_busy (shadow_clear_busy),
         .pair_valid        (pair_valid),
         .pair_changed      (pair_changed),
