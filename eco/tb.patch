diff -ruN a/tb/dhr_tb_core.svh b/tb/dhr_tb_core.svh
--- a/tb/dhr_tb_core.svh	2026-12-26 01:09:30.600638007 +0000
+++ b/tb/dhr_tb_core.svh	2026-12-26 01:09:30.604652100 +0000
@@ -102,6 +102,9 @@
 longint last_response  [longint];
 longint ar_count_line  [longint];
 
+// Lines whose reads are held until the run releases them
+bit     held_lines     [longint];
+
 int l2_latency_min;
 int l2_latency_max;
 int arready_stall_percent;
@@ -243,6 +246,7 @@
 // ----------------------------------------------------------------------------
 
 bit dynamic_mode;
+int late_mode;
 bit expect_open;
 int expect_next;
 int expect_limit;
@@ -307,6 +311,10 @@
     int e;
     int b;
     logic [255:0] expected;
+    if (late_mode == 1) begin
+        late_accept(port, stage, slot, data);
+        return;
+    end
     if (!expect_open) begin
         error($sformatf("update %0d (stage %0d slot %0d) with nothing expected", port, stage, slot));
         return;
@@ -447,6 +455,8 @@
             ar_line[l2_arid]        = longint'(l2_araddr >> 5);
             ar_time[l2_arid]        = now;
             ar_ready_at[l2_arid]    = now + $urandom_range(l2_latency_min, l2_latency_max);
+            if (held_lines.exists(longint'(l2_araddr >> 5)))
+                ar_ready_at[l2_arid] = NEVER;
             ar_inject[l2_arid]      = $urandom_range(0, 99) < error_percent;
             if (ar_count_line.exists(longint'(l2_araddr >> 5)))
                 ar_count_line[longint'(l2_araddr >> 5)]++;
diff -ruN a/tb/dhr_tb_late.svh b/tb/dhr_tb_late.svh
--- a/tb/dhr_tb_late.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/dhr_tb_late.svh	2026-12-26 01:09:30.604835934 +0000
@@ -0,0 +1,1033 @@
+// ----------------------------------------------------------------------------
+// dhr_tb_late.svh : shadow-set invalidation cases and workload
+// ----------------------------------------------------------------------------
+
+localparam int LATE_BINDINGS  = 16384;
+localparam int LATE_BRANCHES  = 32;
+localparam int LATE_ZERO_LINE = 480;
+localparam int LATE_STREAM    = 24;
+
+localparam logic [3:0] LATE_FLAG_ORDER [12] = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h0, 4'h3, 4'hC, 4'h0,
+                                                 4'h5, 4'hA, 4'hF, 4'h0};
+
+// ----------------------------------------------------------------------------
+// Image and bindings of the draws built by the cases
+// ----------------------------------------------------------------------------
+
+logic [39:0] late_heap_base;
+logic [13:0] late_root [0:15];
+bit          late_dedupe;
+int          late_credits;
+
+longint late_line      [0:LATE_BINDINGS-1];
+int     late_entry     [0:LATE_BINDINGS-1];
+bit     late_first     [0:LATE_BINDINGS-1];
+int     late_draw      [0:LATE_BINDINGS-1];
+int     late_total;
+
+logic [3:0] late_flags      [0:MAX_DRAWS-1];
+bit         late_draw_dedupe [0:MAX_DRAWS-1];
+longint     late_first_sent [0:MAX_DRAWS-1];
+int         late_draw_sent  [0:MAX_DRAWS-1];
+
+// ----------------------------------------------------------------------------
+// Valid-bit reference, one set per open outcome
+// ----------------------------------------------------------------------------
+
+// A ring clear may be taken by any marker from the first candidate draw up
+// to the first draw whose header transfers after command_busy reads clear.
+// Each branch holds the valid bits of one choice, and observed updates prune
+// the branches that cannot explain them.
+logic [255:0] branch_valid    [0:LATE_BRANCHES-1];
+logic [3:0]   branch_pending  [0:LATE_BRANCHES-1];
+logic [3:0]   branch_apply    [0:LATE_BRANCHES-1];
+int           branch_first    [0:LATE_BRANCHES-1][0:3];
+longint       branch_deadline [0:LATE_BRANCHES-1][0:3];
+int           branch_taken    [0:LATE_BRANCHES-1][0:3];
+bit           branch_alive    [0:LATE_BRANCHES-1];
+int           branch_count;
+
+int late_next;
+int late_marker_done;
+int late_suppressed;
+
+function automatic void branch_copy(int from, int to);
+    branch_valid[to]   = branch_valid[from];
+    branch_pending[to] = branch_pending[from];
+    branch_apply[to]   = branch_apply[from];
+    branch_alive[to]   = branch_alive[from];
+    for (int s = 0; s < 4; s++) begin
+        branch_first[to][s]    = branch_first[from][s];
+        branch_deadline[to][s] = branch_deadline[from][s];
+        branch_taken[to][s]    = branch_taken[from][s];
+    end
+endfunction
+
+function automatic bit branch_same(int a, int b);
+    if (branch_valid[a] !== branch_valid[b] || branch_pending[a] !== branch_pending[b])
+        return 0;
+    for (int s = 0; s < 4; s++)
+        if (branch_pending[a][s] && (branch_first[a][s] != branch_first[b][s]
+                                     || branch_deadline[a][s] != branch_deadline[b][s]))
+            return 0;
+    return 1;
+endfunction
+
+// Drop dead and repeated branches
+function automatic void branch_compact();
+    int kept;
+    bit repeated;
+    kept = 0;
+    for (int h = 0; h < branch_count; h++) begin
+        if (!branch_alive[h])
+            continue;
+        repeated = 0;
+        for (int k = 0; k < kept && !repeated; k++)
+            repeated = branch_same(k, h);
+        if (repeated)
+            continue;
+        if (kept != h)
+            branch_copy(h, kept);
+        kept++;
+    end
+    branch_count = kept;
+endfunction
+
+function automatic void late_reference_reset();
+    branch_count       = 1;
+    branch_valid[0]    = '1;
+    branch_pending[0]  = 0;
+    branch_apply[0]    = 0;
+    branch_alive[0]    = 1;
+    for (int s = 0; s < 4; s++) begin
+        branch_first[0][s]    = 0;
+        branch_deadline[0][s] = NEVER;
+        branch_taken[0][s]    = -1;
+    end
+endfunction
+
+function automatic logic [255:0] late_data(int b);
+    return heap_data(late_line[b], 0);
+endfunction
+
+// Clears of the marker of binding b: its header bits and any ring clear that
+// this marker may or must take
+function automatic void late_marker(int b);
+    int d;
+    int n;
+    if (!late_first[b] || late_marker_done >= b)
+        return;
+    late_marker_done = b;
+    d = late_draw[b];
+    for (int h = 0; h < branch_count; h++)
+        branch_apply[h] = 0;
+    for (int s = 0; s < 4; s++) begin
+        n = branch_count;
+        for (int h = 0; h < n; h++) begin
+            if (!branch_pending[h][s] || d < branch_first[h][s])
+                continue;
+            if (header_time[d] > branch_deadline[h][s])
+                branch_apply[h][s] = 1;
+            else if (branch_count < LATE_BRANCHES) begin
+                branch_copy(h, branch_count);
+                branch_apply[branch_count][s] = 1;
+                branch_count++;
+            end else
+                error("bench: too many open outcomes of ring clears");
+        end
+    end
+    for (int h = 0; h < branch_count; h++) begin
+        for (int s = 0; s < 4; s++) begin
+            if (branch_apply[h][s])
+                branch_taken[h][s] = d;
+            if (branch_apply[h][s] || late_flags[d][s])
+                branch_valid[h][s * 64 +: 64] = '0;
+        end
+        branch_pending[h] &= ~branch_apply[h];
+    end
+    branch_compact();
+endfunction
+
+function automatic bit late_allows(int h, int b, bit sent);
+    int e;
+    bit same;
+    e    = late_entry[b];
+    same = table_data[e] === late_data(b);
+    if (sent)
+        return !late_draw_dedupe[late_draw[b]] || !same || !branch_valid[h][e];
+    return late_draw_dedupe[late_draw[b]] && same && branch_valid[h][e];
+endfunction
+
+function automatic int late_choices(int b, bit sent);
+    int n = 0;
+    for (int h = 0; h < branch_count; h++)
+        n += int'(late_allows(h, b, sent));
+    return n;
+endfunction
+
+// Keep the branches that allow the outcome, then the binding sets its bit
+function automatic void late_decide(int b, bit sent);
+    for (int h = 0; h < branch_count; h++) begin
+        branch_alive[h] = late_allows(h, b, sent);
+        branch_valid[h][late_entry[b]] = 1'b1;
+    end
+    branch_compact();
+    if (sent) begin
+        table_data[late_entry[b]] = late_data(b);
+        late_draw_sent[late_draw[b]]++;
+        if (late_first[b])
+            late_first_sent[late_draw[b]] = cycle + 1;
+    end else
+        late_suppressed++;
+    late_next++;
+endfunction
+
+function automatic string late_text(int b);
+    return $sformatf("binding %0d of draw %0d (stage %0d slot %0d line %0d, flags %b, %0d outcomes open)",
+                     b, late_draw[b], late_entry[b] / 64, late_entry[b] % 64, late_line[b],
+                     late_flags[late_draw[b]], branch_count);
+endfunction
+
+function automatic void late_accept(int port, int stage, int slot, logic [255:0] data);
+    int b;
+    while (late_next < late_total) begin
+        b = late_next;
+        if (header_time[late_draw[b]] < 0) begin
+            error($sformatf("update %0d (stage %0d slot %0d) ahead of the header of draw %0d",
+                            port, stage, slot, late_draw[b]));
+            return;
+        end
+        late_marker(b);
+        if (stage * 64 + slot == late_entry[b] && data === late_data(b) && late_choices(b, 1) > 0) begin
+            late_decide(b, 1);
+            return;
+        end
+        if (late_choices(b, 0) > 0) begin
+            late_decide(b, 0);
+            continue;
+        end
+        error($sformatf("update %0d is stage %0d slot %0d data %h..., which %s can neither send nor suppress",
+                        port, stage, slot, data[63:0], late_text(b)));
+        late_next++;
+        return;
+    end
+    error($sformatf("update %0d (stage %0d slot %0d) after the last binding", port, stage, slot));
+endfunction
+
+// Bindings left when the block is idle must all be suppressible
+function automatic void late_drain(bit report);
+    int b;
+    while (late_next < late_total) begin
+        b = late_next;
+        if (header_time[late_draw[b]] < 0)
+            return;
+        late_marker(b);
+        if (late_choices(b, 0) == 0) begin
+            if (report)
+                error($sformatf("missing update for %s", late_text(b)));
+            return;
+        end
+        late_decide(b, 0);
+    end
+endfunction
+
+// ----------------------------------------------------------------------------
+// Draw building and sending
+// ----------------------------------------------------------------------------
+
+// Appends a draw to the beat memory and its bindings
+function automatic int late_build(int indices [$], logic [3:0] flags = 0, int gap = 0);
+    int           k;
+    int           arguments;
+    int           bindings;
+    int           padded [18];
+    logic [127:0] beat;
+    logic [13:0]  root;
+    k         = draw_total;
+    arguments = indices.size();
+    for (int i = 0; i < 18; i++)
+        padded[i] = i < arguments ? indices[i] : 0;
+    bindings = 0;
+    for (int r = 0; r < arguments; r++) begin
+        for (int j = 0; j <= int'(late_root[r][11:6]); j++) begin
+            root = late_root[r];
+            late_line[late_total]  = longint'((late_heap_base >> 5) + 40'(padded[r]) + 40'(j)) & 64'h7_FFFF_FFFF;
+            late_entry[late_total] = int'(root[13:12]) * 64 + (int'(root[5:0]) + j) % 64;
+            late_first[late_total] = bindings == 0;
+            late_draw[late_total]  = k;
+            late_total++;
+            bindings++;
+        end
+    end
+    beat = {32'(padded[1]), 32'(padded[0]), 40'd0, flags, 4'(arguments - 1), 16'(k)};
+    beat_mem[beat_count] = {1'b0, 11'(bindings), 2'b00, arguments <= 2, 1'b1, 16'(gap), beat};
+    draw_first_beat[k] = beat_count;
+    beat_count++;
+    for (int m = 1; m < (arguments <= 2 ? 1 : 1 + (arguments + 1) / 4); m++) begin
+        beat = {32'(padded[4 * m + 1]), 32'(padded[4 * m]), 32'(padded[4 * m - 1]), 32'(padded[4 * m - 2])};
+        beat_mem[beat_count] = {1'b0, 11'd0, 2'b00, m == (arguments + 1) / 4, 1'b0, 16'd0, beat};
+        beat_count++;
+    end
+    draw_bindings[k]    = bindings;
+    header_time[k]      = -1;
+    late_flags[k]       = flags;
+    late_draw_dedupe[k] = late_dedupe;
+    late_first_sent[k]  = -1;
+    late_draw_sent[k]   = 0;
+    draw_total++;
+    return k;
+endfunction
+
+task automatic late_send(int first, int count = 1);
+    bit ok;
+    send_draws(first, count, ok);
+endtask
+
+// Builds and sends one draw at once
+task automatic late_draw_now(int indices [$], logic [3:0] flags = 0, output int k);
+    k = late_build(indices, flags);
+    late_send(k);
+endtask
+
+task automatic late_configure(logic [39:0] heap_base, logic [13:0] root [16], bit dedupe = 1,
+                              int credits = 16);
+    late_heap_base = heap_base;
+    for (int r = 0; r < 16; r++)
+        late_root[r] = root[r];
+    late_dedupe  = dedupe;
+    late_credits = credits;
+    if (ring_image[1] !== {31'd0, dedupe})           ring_write(REG_CONTROL, {31'd0, dedupe});
+    if (ring_image[2] !== {heap_base[31:5], 5'd0})   ring_write(REG_HEAP_BASE_LO, {heap_base[31:5], 5'd0});
+    if (ring_image[3] !== {24'd0, heap_base[39:32]}) ring_write(REG_HEAP_BASE_HI, {24'd0, heap_base[39:32]});
+    if (ring_image[4] !== 32'(credits))              ring_write(REG_CREDITS, 32'(credits));
+    for (int r = 0; r < 16; r++)
+        if (ring_image[5 + r] !== {18'd0, root[r]})
+            ring_write(REG_ROOT_SIG + 12'(4 * r), {18'd0, root[r]});
+    wait_config_idle();
+    credit_limit = effective_credits(credits);
+endtask
+
+// ----------------------------------------------------------------------------
+// L2 lines held back, and quiescence
+// ----------------------------------------------------------------------------
+
+task automatic late_hold(longint line);
+    held_lines[line] = 1;
+endtask
+
+task automatic late_release(longint line);
+    held_lines.delete(line);
+    for (int i = 0; i < 64; i++)
+        if (ar_outstanding[i] && !ar_presented[i] && ar_line[i] == line)
+            ar_ready_at[i] = cycle + 1;
+endtask
+
+// A block idle for 400 cycles with bindings left has lost them
+task automatic late_quiesce(int timeout = 30000);
+    longint start;
+    bit     idle;
+    start = cycle;
+    forever begin
+        @(negedge clk);
+        idle = outstanding_reads() == 0 && !r_busy && credits_out == 0 && rst_n;
+        if (idle && cycle - last_activity >= 48) begin
+            if (late_mode == 1)
+                late_drain(0);
+            if (late_next >= late_total)
+                return;
+        end
+        if (cycle - start > timeout || (idle && cycle - last_activity >= 400)) begin
+            if (late_mode == 1)
+                late_drain(1);
+            if (late_next < late_total)
+                error($sformatf("stalled with %0d bindings left, next %s", late_total - late_next, late_text(late_next)));
+            else
+                error($sformatf("not idle: %0d reads and %0d credits outstanding", outstanding_reads(), credits_out));
+            return;
+        end
+    end
+endtask
+
+// ----------------------------------------------------------------------------
+// Ring clears
+// ----------------------------------------------------------------------------
+
+longint late_command_start;
+int     late_command_stage;
+bit     late_command_open;
+
+// First draw whose marker may still be emitted: the draw at the oldest
+// undecided binding, or the next one when its marker has been taken
+function automatic int late_open_draw();
+    if (late_next >= late_total)
+        return draw_total;
+    if (late_marker_done >= 0 && late_draw[late_marker_done] == late_draw[late_next])
+        return late_draw[late_next] + 1;
+    return late_draw[late_next];
+endfunction
+
+// Writes command 2 and opens its clear in every branch. first_draw is the
+// earliest draw that may take it, -1 for the bench's own bound.
+task automatic late_command(int stage, int first_draw = -1);
+    int first;
+    first = first_draw >= 0 ? first_draw : late_open_draw();
+    late_command_stage = stage;
+    late_command_open  = 1;
+    @(negedge ring_clk);
+    late_command_start = cycle + 1;
+    for (int h = 0; h < branch_count; h++)
+        if (!branch_pending[h][stage]) begin
+            branch_pending[h][stage]  = 1;
+            branch_first[h][stage]    = first;
+            branch_deadline[h][stage] = NEVER;
+        end
+    ring_command(2, stage);
+endtask
+
+// Sets the earliest candidate of the open clear once the bench knows it
+function automatic void late_command_first(int stage, int first);
+    for (int h = 0; h < branch_count; h++)
+        if (branch_pending[h][stage] && branch_first[h][stage] < first)
+            branch_first[h][stage] = first;
+endfunction
+
+// Polls command_busy, then the next header must take the clear at the latest
+task automatic late_command_done();
+    wait_command_idle();
+    for (int h = 0; h < branch_count; h++)
+        for (int s = 0; s < 4; s++)
+            if (branch_pending[h][s] && branch_deadline[h][s] == NEVER)
+                branch_deadline[h][s] = cycle;
+    late_command_open = 0;
+endtask
+
+task automatic late_clear(int stage);
+    late_command(stage);
+    late_command_done();
+endtask
+
+// Core reset: draws in flight, masks and a captured clear are lost, every
+// valid bit is set, and a command still open may run again. The command is
+// looked at after the reset, since another thread may write it meanwhile.
+task automatic late_core_reset();
+    bit open;
+    int stage;
+    core_reset();
+    open  = late_command_open;
+    stage = late_command_stage;
+    late_next        = late_total;
+    late_marker_done = late_total - 1;
+    late_reference_reset();
+    if (open) begin
+        branch_copy(0, 1);
+        branch_pending[1][stage]  = 1;
+        branch_first[1][stage]    = draw_total;
+        branch_deadline[1][stage] = NEVER;
+        branch_count = 2;
+    end
+    foreach (held_lines[line])
+        held_lines.delete(line);
+endtask
+
+// ----------------------------------------------------------------------------
+// Cases
+// ----------------------------------------------------------------------------
+
+int late_case_errors;
+
+task automatic late_case_begin(string name);
+    late_case_errors = error_count;
+    $display("late case %s: start at clk edge %0d", name, cycle);
+endtask
+
+task automatic late_case_end(string name);
+    late_quiesce();
+    $display("late case %s: %s, %0d errors, %0d bindings suppressed so far", name,
+             error_count == late_case_errors ? "pass" : "FAIL", error_count - late_case_errors, late_suppressed);
+endtask
+
+// One of four values, so that a value can be given twice the weight
+function automatic int pick(int a, int b, int c, int d);
+    case ($urandom_range(0, 3))
+        0:       return a;
+        1:       return b;
+        2:       return c;
+        default: return d;
+    endcase
+endfunction
+
+// Signature of one descriptor per stage at slot 5, then single slots
+function automatic void stage_probe_root(output logic [13:0] root [16]);
+    for (int r = 0; r < 16; r++)
+        root[r] = root_entry(r % 4, r < 4 ? 5 : 16 + r, 1);
+endfunction
+
+// Header bits taken at emission, with argument 0 of eight descriptors and
+// with one-binding draws two to a cycle
+task automatic late_rebind_source();
+    logic [13:0] root [16];
+    int          indices [$];
+    int          k;
+    int          first;
+    logic [3:0]  flags;
+    late_case_begin("rebind_source");
+    root[0] = root_entry(0, 0, 8);
+    root[1] = root_entry(1, 8, 1);
+    root[2] = root_entry(2, 16, 3);
+    root[3] = root_entry(3, 24, 2);
+    for (int r = 4; r < 16; r++)
+        root[r] = root_entry(r % 4, 30 + 2 * r, 1 + r % 3);
+    late_configure(0, root);
+    indices = {}; 
+    for (int r = 0; r < 16; r++)
+        indices.push_back(20 * r);
+    late_draw_now(indices, 0, k);
+    late_quiesce();
+
+    // Back to back with unchanged values, so only flagged stages are sent
+    first = draw_total;
+    foreach (LATE_FLAG_ORDER[i]) begin
+        indices = {};
+        for (int r = 0; r < 1 + i % 4; r++)
+            indices.push_back(20 * r);
+        void'(late_build(indices, LATE_FLAG_ORDER[i]));
+    end
+    late_send(first, draw_total - first);
+    late_quiesce();
+
+    // Random arguments, values and flags
+    first = draw_total;
+    for (int i = 0; i < 60; i++) begin
+        int arguments;
+        arguments = $urandom_range(1, 7);
+        indices = {};
+        for (int r = 0; r < arguments; r++)
+            indices.push_back(20 * r + ($urandom_range(0, 4) == 0 ? 7 : 0));
+        flags = $urandom_range(0, 2) == 0 ? 4'($urandom_range(1, 15)) : 4'd0;
+        void'(late_build(indices, flags, pick(0, 0, 0, 1)));
+    end
+    late_send(first, draw_total - first);
+    late_quiesce();
+
+    // One-binding and two-binding draws, two markers to a cycle
+    stage_probe_root(root);
+    late_configure(0, root);
+    late_draw_now('{100, 101, 102, 103}, 0, k);
+    late_quiesce();
+    for (int round = 0; round < 3; round++) begin
+        first = draw_total;
+        for (int i = 0; i < 48; i++) begin
+            indices = {100};
+            if ($urandom_range(0, 2) == 0)
+                indices.push_back(101);
+            if ($urandom_range(0, 5) == 0)
+                indices[0] = 104;
+            flags = $urandom_range(0, 1) ? 4'($urandom_range(1, 15)) : 4'd0;
+            void'(late_build(indices, flags));
+        end
+        void'(late_build('{100, 101, 102, 103}));
+        late_send(first, draw_total - first);
+        late_quiesce();
+    end
+    late_case_end("rebind_source");
+endtask
+
+// Lanes slip apart while one lane drains waiters, with flagged draws behind
+task automatic late_lane_slip();
+    logic [13:0] root [16];
+    int          line;
+    int          k;
+    int          first;
+    int          indices [$];
+    late_case_begin("lane_slip");
+    root[0] = root_entry(0, 40, 1);
+    for (int r = 1; r < 16; r++)
+        root[r] = root_entry(r % 4, 2 * r, 2);
+    late_configure(0, root);
+    late_draw_now('{300, 302, 302, 302, 302}, 0, k);
+    late_quiesce();
+    for (int trial = 0; trial < 18; trial++) begin
+        int drain;
+        drain = 4 + trial / 2;
+        line  = 1200 + 4 * trial;
+        l2_latency_min = trial % 2 ? 6 : 2;
+        l2_latency_max = l2_latency_min;
+
+        // Cache one line of the pair, so one lane hits and the other waits
+        late_draw_now('{line + 1 - 2 * (trial % 2)}, 0, k);
+        late_quiesce();
+        first = draw_total;
+        indices = {300};
+        for (int r = 0; r < drain; r++)
+            indices.push_back(line - trial % 2);
+        void'(late_build(indices));
+        for (int i = 0; i < 12; i++) begin
+            indices = {300};
+            if (i % 2)
+                indices.push_back(302);
+            void'(late_build(indices, 4'(1 << (i % 4)) | (i % 5 == 4 ? 4'hF : 4'h0)));
+        end
+        void'(late_build('{300, 302, 302, 302}));
+        late_send(first, draw_total - first);
+        late_quiesce();
+    end
+    l2_latency_min = 2;
+    l2_latency_max = 24;
+    late_case_end("lane_slip");
+endtask
+
+// Marker in each pair position, same-slot pairs, slots bound twice and slots
+// that the flagged draw left out, with and without a credit stall
+task automatic late_pairs();
+    logic [13:0] root [16];
+    int          indices [$];
+    int          k;
+    int          first;
+    logic [3:0]  flags;
+    late_case_begin("pairs");
+    root[0] = root_entry(0, 7, 1);
+    root[1] = root_entry(0, 7, 1);
+    root[2] = root_entry(0, 8, 1);
+    root[3] = root_entry(1, 7, 1);
+    root[4] = root_entry(0, 7, 2);
+    root[5] = root_entry(0, 9, 1);
+    for (int r = 6; r < 16; r++)
+        root[r] = root_entry(r % 4, 20 + r, 1);
+    late_configure(0, root);
+    late_draw_now('{310, 310, 311, 310, 310, 312}, 0, k);
+    late_quiesce();
+
+    // A flagged draw that binds slot 7 alone, then slots 8 and 9 unchanged
+    late_draw_now('{310}, 4'h1, k);
+    late_draw_now('{310, 310, 311, 310, 310, 312}, 0, k);
+    late_draw_now('{310, 310, 311, 310, 310, 312}, 0, k);
+    late_quiesce();
+
+    // Slot 7 twice in one draw with one value after a clear, then the
+    // younger of a same-slot pair flagged against the older's set
+    late_draw_now('{310, 310}, 4'h1, k);
+    first = draw_total;
+    void'(late_build('{310, 310, 311}));
+    void'(late_build('{310}, 4'h1));
+    void'(late_build('{310, 310}, 4'h1));
+    void'(late_build('{310}));
+    late_send(first, draw_total - first);
+    late_quiesce();
+
+    for (int variant = 0; variant < 3; variant++) begin
+        if (variant > 0) begin
+            late_configure(0, root, 1, variant);
+            table_latency_min = 1;
+            table_latency_max = variant == 1 ? 8 : 3;
+        end
+        first = draw_total;
+        for (int i = 0; i < 90; i++) begin
+            int arguments;
+            arguments = $urandom_range(1, 6);
+            indices = {};
+            for (int r = 0; r < arguments; r++)
+                indices.push_back(pick(310, 310, 310, 311));
+            flags = $urandom_range(0, 2) == 0 ? 4'(pick(1, 2, 3, 15)) : 4'd0;
+            void'(late_build(indices, flags, pick(0, 0, 0, 2)));
+        end
+        late_send(first, draw_total - first);
+        late_quiesce();
+    end
+    table_latency_min = 1;
+    table_latency_max = 4;
+    late_configure(0, root);
+    late_case_end("pairs");
+endtask
+
+// Ring clear of a stage whose draw waits behind a held miss, with the write
+// swept across the emission of that draw's marker
+task automatic late_ring_clear();
+    logic [13:0] root [16];
+    int          held;
+    int          draw_a;
+    int          draw_b;
+    int          k;
+    int          offset;
+    int          taken_a;
+    int          taken_b;
+    longint      write_edge;
+    late_case_begin("ring_clear");
+    root[0] = root_entry(0, 60, 1);
+    root[1] = root_entry(2, 0, 4);
+    root[2] = root_entry(2, 4, 4);
+    for (int r = 3; r < 16; r++)
+        root[r] = root_entry(r % 4, 20 + r, 1);
+    late_configure(0, root);
+    late_draw_now('{400, 404, 408}, 0, k);
+    late_quiesce();
+    taken_a = 0;
+    taken_b = 0;
+    for (int trial = 0; trial < 37; trial++) begin
+        offset = trial - 12;
+        held   = 2000 + 2 * trial;
+        late_hold(held);
+        late_draw_now('{held}, 0, k);
+        draw_a = late_build('{400, 404, 408});
+        draw_b = late_build('{400, 404, 408});
+        fork
+            begin
+                repeat (offset > 0 ? offset : 0) @(negedge clk);
+                late_send(draw_a);
+            end
+            begin
+                repeat (offset < 0 ? -offset : 0) @(negedge clk);
+                late_command(2, draw_a);
+                write_edge = late_command_start;
+                late_command_done();
+            end
+        join
+
+        // A marker emitted before the write cannot take the clear
+        if (header_time[draw_a] + 1 < write_edge)
+            late_command_first(2, draw_b);
+        late_send(draw_b);
+        repeat (10) @(negedge clk);
+        late_release(held);
+        late_quiesce();
+        if (branch_count == 1 && branch_taken[0][2] == draw_a)
+            taken_a++;
+        else if (branch_count == 1 && branch_taken[0][2] == draw_b)
+            taken_b++;
+    end
+    $display("late ring_clear: clear taken by the draw behind the miss in %0d trials, by the next draw in %0d",
+             taken_a, taken_b);
+    late_case_end("ring_clear");
+endtask
+
+// Each stage alone, two stages without a draw between, a command written
+// while command_busy is set, and a clear with a flag on one marker
+task automatic late_ring_stage();
+    logic [13:0] root [16];
+    int          probe [$];
+    int          k;
+    int          first;
+    late_case_begin("ring_stage");
+    for (int r = 0; r < 16; r++)
+        root[r] = root_entry(r % 4, r < 4 ? 0 : 40 + r, r < 4 ? 4 : 1);
+    late_configure(0, root);
+    probe = '{500, 520, 540, 560};
+    late_draw_now(probe, 0, k);
+    late_quiesce();
+    for (int s = 0; s < 4; s++) begin
+        late_clear(s);
+        late_draw_now(probe, 0, k);
+        late_quiesce();
+        if (late_draw_sent[k] != 4)
+            error($sformatf("clear of stage %0d: the next draw sent %0d bindings, expected 4", s, late_draw_sent[k]));
+        late_draw_now(probe, 0, k);
+        late_quiesce();
+    end
+
+    // Commands for stages 1 and 3, no draw between
+    late_clear(1);
+    late_clear(3);
+    late_draw_now(probe, 0, k);
+    late_quiesce();
+
+    // The second command finds command_busy set and is ignored
+    late_command(0);
+    ring_command(2, 2);
+    late_command_done();
+    late_draw_now(probe, 0, k);
+    late_quiesce();
+
+    // Clear and flag of one stage on one marker, and of two stages
+    late_clear(1);
+    late_draw_now(probe, 4'h2, k);
+    late_draw_now(probe, 0, k);
+    late_quiesce();
+    late_clear(1);
+    late_draw_now(probe, 4'h8, k);
+    late_draw_now(probe, 0, k);
+    late_quiesce();
+
+    // Flagged draws sent while the command crosses
+    for (int offset = 0; offset < 24; offset += 2) begin
+        first = draw_total;
+        void'(late_build(probe, 4'h4));
+        void'(late_build(probe));
+        fork
+            begin
+                repeat (offset) @(negedge clk);
+                late_send(first);
+            end
+            begin
+                late_command(offset % 8 < 4 ? 2 : 0, first);
+                late_command_done();
+            end
+        join
+        late_send(first + 1);
+        late_quiesce();
+    end
+    late_case_end("ring_stage");
+endtask
+
+// Core reset with masks queued, with a clear pending or open, and a clear
+// written in each ring cycle of the walker
+task automatic late_reset_core();
+    logic [13:0] root [16];
+    int          zeros [$];
+    int          probe [$];
+    int          k;
+    int          first;
+    late_case_begin("reset_core");
+    stage_probe_root(root);
+    late_configure(0, root);
+    probe = '{100, 101, 102, 103};
+    zeros = '{LATE_ZERO_LINE, LATE_ZERO_LINE + 1, LATE_ZERO_LINE + 2, LATE_ZERO_LINE + 3};
+
+    // Masks of 100 draws queued behind a held miss
+    late_draw_now(probe, 0, k);
+    late_quiesce();
+    late_hold(2200);
+    first = late_build('{2200});
+    for (int i = 0; i < 100; i++)
+        void'(late_build('{100}, 4'(1 + i % 15)));
+    late_send(first, draw_total - first);
+    repeat (40) @(negedge clk);
+    late_core_reset();
+    late_draw_now(zeros, 0, k);
+    late_quiesce();
+    late_draw_now(zeros, 4'h4, k);
+    late_draw_now(zeros, 0, k);
+    late_quiesce();
+
+    // A captured clear waiting for a marker is lost
+    late_hold(2202);
+    late_draw_now('{2202}, 0, k);
+    repeat (10) @(negedge clk);
+    late_clear(3);
+    repeat (10) @(negedge clk);
+    late_core_reset();
+    late_draw_now(zeros, 0, k);
+    late_quiesce();
+
+    // A clear still crossing at the reset may run again
+    for (int trial = 0; trial < 6; trial++) begin
+        fork
+            late_command(1);
+            begin
+                repeat (2 + 3 * trial) @(negedge clk);
+                late_core_reset();
+            end
+        join
+        late_command_done();
+        late_draw_now(zeros, 0, k);
+        late_quiesce();
+    end
+
+    // A clear written in each ring cycle of the walker and just after it
+    for (int trial = 0; trial < 20; trial++) begin
+        late_core_reset();
+        repeat (trial) @(negedge ring_clk);
+        late_clear(trial % 4);
+        late_draw_now(zeros, 0, k);
+        late_quiesce();
+        if (late_draw_sent[k] != 1)
+            error($sformatf("clear of stage %0d written %0d ring cycles after a core reset: %0d bindings sent, expected 1",
+                            trial % 4, trial, late_draw_sent[k]));
+    end
+    late_case_end("reset_core");
+endtask
+
+// 144 one-binding draws with cycling masks behind a held miss
+task automatic late_backlog();
+    logic [13:0] root [16];
+    int          probe [$];
+    int          k;
+    int          first;
+    late_case_begin("backlog");
+    stage_probe_root(root);
+    late_configure(0, root);
+    probe = '{110, 111, 112, 113};
+    late_draw_now(probe, 0, k);
+    late_quiesce();
+    late_hold(2300);
+    first = late_build('{2300});
+    for (int i = 0; i < 144; i++)
+        void'(late_build('{110}, i % 5 == 4 ? 4'h0 : 4'(1 << (i % 4))));
+    void'(late_build(probe));
+    fork
+        late_send(first, draw_total - first);
+        begin
+            repeat (400) @(negedge clk);
+            late_release(2300);
+        end
+    join
+    late_quiesce();
+    late_draw_now(probe, 0, k);
+    late_quiesce();
+    late_case_end("backlog");
+endtask
+
+// ----------------------------------------------------------------------------
+// Workload with invalidations
+// ----------------------------------------------------------------------------
+
+function automatic int late_stream_cycles(int first, int count);
+    longint start;
+    longint finish;
+    int     steady;
+    int     last;
+    steady = first + 4;
+    last   = first + count - 1;
+    start  = late_first_sent[steady];
+    finish = late_first_sent[last];
+    if (start < 0 || finish < 0) begin
+        error("measured draws lack their first update");
+        return 0;
+    end
+    return int'((finish - start + (last - steady) - 1) / (last - steady));
+endfunction
+
+task automatic late_workload();
+    logic [13:0] root [16];
+    int          indices [$];
+    int          first;
+    int          k;
+    int          cycles;
+    int          latency;
+    int          worst;
+    int          reads_before;
+    late_case_begin("workload");
+    for (int r = 0; r < 16; r++)
+        root[r] = root_entry(r / 4, (r % 4) * 16, 4);
+    late_configure(40'hC3_5A00_0000, root);
+    $display("FIGURE late_workload_start_ns %0d", int'($realtime));
+
+    // Warm-up over the 256 lines of the working set
+    for (int base = 0; base < 256; base += 64) begin
+        indices = {};
+        for (int r = 0; r < 16; r++)
+            indices.push_back(base + 4 * r);
+        late_draw_now(indices, 0, k);
+    end
+    late_quiesce();
+
+    // All-hit stream, every binding changed
+    reads_before = cnt_ar;
+    first = draw_total;
+    for (int d = 0; d < LATE_STREAM; d++) begin
+        indices = {};
+        for (int r = 0; r < 16; r++)
+            indices.push_back(64 * ((d + r) % 4) + 4 * r);
+        void'(late_build(indices));
+    end
+    late_send(first, LATE_STREAM);
+    late_quiesce();
+    cycles = late_stream_cycles(first, LATE_STREAM);
+    $display("FIGURE late_hit_draw_cycles %0d", cycles);
+    if (cycles > HIT_DRAW_CYCLES_LIMIT)
+        error($sformatf("a 64-binding all-hit draw takes %0d cycles, more than %0d", cycles, HIT_DRAW_CYCLES_LIMIT));
+
+    // All-hit stream of unchanged values, every draw flagged for all stages
+    first = draw_total;
+    for (int d = 0; d < LATE_STREAM; d++)
+        void'(late_build(indices, 4'hF));
+    late_send(first, LATE_STREAM);
+    late_quiesce();
+    for (int d = first; d < first + LATE_STREAM; d++)
+        if (late_draw_sent[d] != 64)
+            error($sformatf("flagged draw %0d sent %0d of 64 bindings", d, late_draw_sent[d]));
+    cycles = late_stream_cycles(first, LATE_STREAM);
+    $display("FIGURE late_flagged_draw_cycles %0d", cycles);
+    if (cycles > HIT_DRAW_CYCLES_LIMIT)
+        error($sformatf("a flagged 64-binding draw takes %0d cycles, more than %0d", cycles, HIT_DRAW_CYCLES_LIMIT));
+    if (cnt_ar != reads_before)
+        error($sformatf("%0d gathers in the all-hit streams", cnt_ar - reads_before));
+
+    // Ring clears of all four stages, then the same draw again
+    for (int s = 0; s < 4; s++)
+        late_clear(s);
+    late_draw_now(indices, 0, k);
+    late_quiesce();
+    $display("FIGURE late_bindings_after_clear %0d", late_draw_sent[k]);
+    if (late_draw_sent[k] != 64)
+        error($sformatf("the draw after clears of all stages sent %0d of 64 bindings", late_draw_sent[k]));
+    late_draw_now(indices, 0, k);
+    late_quiesce();
+    if (late_draw_sent[k] != 0)
+        error($sformatf("the second draw after the clears sent %0d bindings, expected none", late_draw_sent[k]));
+    $display("FIGURE late_workload_end_ns %0d", int'($realtime));
+
+    // Idle latency, first binding changed or unchanged and flagged
+    worst = 0;
+    for (int trial = 0; trial < 8; trial++) begin
+        if (trial % 2 == 0)
+            indices[0] = (indices[0] + 64) % 256;
+        late_quiesce();
+        k = late_build(indices, trial % 2 ? 4'h1 : 4'h0);
+        first_update_time = -1;
+        late_send(k);
+        for (int i = 0; i < 400 && first_update_time < 0; i++)
+            @(negedge clk);
+        latency = first_update_time < 0 ? 400 : int'(first_update_time - header_time[k]);
+        $display("idle hit draw %0d (%s): first update %0d cycles after the header", k,
+                 trial % 2 ? "unchanged, flagged" : "changed", latency);
+        worst = latency > worst ? latency : worst;
+    end
+    $display("FIGURE late_hit_latency_cycles %0d", worst);
+    if (worst > HIT_LATENCY_CYCLES_LIMIT)
+        error($sformatf("hit latency of %0d cycles, more than %0d", worst, HIT_LATENCY_CYCLES_LIMIT));
+    late_case_end("workload");
+endtask
+
+// ----------------------------------------------------------------------------
+// Counterexamples of the pipeline model
+// ----------------------------------------------------------------------------
+
+// Cases E1 to E3 as the reference model gives them in the run's vectors.
+// A core reset sets every valid bit and zeroes the shadow and the table,
+// which is where the model starts, and a second one leaves the state that
+// the bench's own reference expects. The bench's own draws follow the
+// loaded ones in the beat memory.
+task automatic late_model_cases();
+    late_case_begin("model_rules");
+    late_core_reset();
+    late_mode = 0;
+    run_segments(0, segment_count - 1);
+    check_counters("late model cases");
+    late_core_reset();
+    late_mode = 1;
+    late_case_end("model_rules");
+endtask
+
+// ----------------------------------------------------------------------------
+// Run
+// ----------------------------------------------------------------------------
+
+function automatic bit late_selected(string name);
+    string chosen;
+    if (!$value$plusargs("late_case=%s", chosen))
+        return 1;
+    return chosen == name;
+endfunction
+
+task automatic late_start(int mode);
+    late_mode        = mode;
+    late_next        = late_total;
+    late_marker_done = late_total - 1;
+    late_reference_reset();
+endtask
+
+task automatic run_late();
+    late_total      = 0;
+    late_suppressed = 0;
+    late_start(1);
+    if (late_selected("rebind_source")) late_rebind_source();
+    if (late_selected("lane_slip"))     late_lane_slip();
+    if (late_selected("pairs"))         late_pairs();
+    if (late_selected("ring_clear"))    late_ring_clear();
+    if (late_selected("ring_stage"))    late_ring_stage();
+    if (late_selected("reset_core"))    late_reset_core();
+    if (late_selected("backlog"))       late_backlog();
+    if (late_selected("workload"))      late_workload();
+    if (late_selected("model_rules"))   late_model_cases();
+    late_quiesce();
+    check_counters("end of late");
+endtask
diff -ruN a/tb/thames_dhr_tb.sv b/tb/thames_dhr_tb.sv
--- a/tb/thames_dhr_tb.sv	2026-12-26 01:09:30.600761137 +0000
+++ b/tb/thames_dhr_tb.sv	2026-12-26 01:09:30.605266721 +0000
@@ -102,6 +102,7 @@
     `include "dhr_tb_ring.svh"
     `include "dhr_tb_core.svh"
     `include "dhr_tb_runs.svh"
+    `include "dhr_tb_late.svh"
 
     function automatic void error(string text);
         error_count++;
@@ -172,6 +173,7 @@
         clear_table();
         expect_open = 0;
         dynamic_mode = 0;
+        late_mode = 0;
         expect_next = 0;
         expect_limit = 0;
         bind_next = 0;
@@ -262,6 +264,7 @@
             "reset_core":    run_reset_core();
             "reset_ring":    run_reset_ring();
             "reset_both":    run_reset_both();
+            "late":          run_late();
             default:         error($sformatf("unknown run %s", test_name));
         endcase
         repeat (20) @(negedge clk);
