// ----------------------------------------------------------------------------
// dhr_tb_runs.svh : run sequences selected by +test
// ----------------------------------------------------------------------------

localparam logic [31:0] ID_VALUE = 32'h4448_5201;

// ----------------------------------------------------------------------------
// Traffic settings per run and segment knob
// ----------------------------------------------------------------------------

task automatic set_knobs(int s);
    int knob;
    knob = seg_knob(s) & 15;
    l2_latency_min        = 2;
    l2_latency_max        = 24;
    arready_stall_percent = 10;
    arready_burst         = 0;
    error_percent         = 0;
    table_latency_min     = 1;
    table_latency_max     = 4;
    case (test_name)
        "workload": begin
            l2_latency_min = 8;
            l2_latency_max = 20;
            arready_stall_percent = 0;
            table_latency_max = 2;
        end
        "misses", "hazard": begin
            if (knob == KNOB_FIXED) begin
                l2_latency_min = test_name == "misses" ? 12 : 6;
                l2_latency_max = l2_latency_min;
                arready_stall_percent = 0;
            end else if (knob == KNOB_LONG_FIXED) begin
                l2_latency_min = 20;
                l2_latency_max = 20;
                arready_stall_percent = 0;
            end else begin
                l2_latency_max = 30;
                arready_stall_percent = 20;
            end
        end
        "credits": begin
            if (knob == KNOB_FIXED) begin
                table_latency_min = 1;
                table_latency_max = 20;
            end else if (knob == KNOB_SLOW_TABLE) begin
                table_latency_min = 30;
                table_latency_max = 50;
            end else if (knob == KNOB_LONG_FIXED) begin
                table_latency_min = 6;
                table_latency_max = 6;
            end
        end
        "order", "config_gap": begin
            if (knob == KNOB_SLOW_TABLE) begin
                table_latency_min = 10;
                table_latency_max = 14;
            end else if (knob == KNOB_FIXED) begin
                l2_latency_min = 4;
                l2_latency_max = 8;
                arready_stall_percent = 0;
            end
        end
        "axi": begin
            if (knob == KNOB_RANDOM) begin
                l2_latency_min = 1;
                l2_latency_max = 40;
                arready_stall_percent = 50;
                error_percent = 6;
            end else if (knob == KNOB_LONG_FIXED) begin
                l2_latency_min = 25;
                l2_latency_max = 25;
                arready_burst = 12;
                error_percent = 3;
            end else begin
                l2_latency_min = 5;
                l2_latency_max = 5;
                arready_stall_percent = 0;
            end
        end
        default: ;
    endcase
endtask

function automatic int effective_credits(int credits);
    return credits == 0 ? 1 : credits;
endfunction

// ----------------------------------------------------------------------------
// Segments
// ----------------------------------------------------------------------------

task automatic open_segment(int s);
    dynamic_mode = (seg_flags(s) & FLAG_DYNAMIC) != 0;
    if (!expect_open) begin
        expect_next = seg_first_expect(s);
        bind_next   = seg_first_binding(s);
    end
    expect_limit = seg_first_expect(s) + seg_expects(s);
    bind_limit   = seg_first_binding(s) + seg_bindings(s);
    expect_open  = 1;
endtask

task automatic prepare_segment(int s);
    bit overlap;
    overlap = (seg_flags(s) & FLAG_OVERLAP) != 0;
    if (!overlap)
        wait_quiesce();
    set_knobs(s);
    write_config(s);
    if (overlap)
        credit_limit = credit_limit > effective_credits(seg_credits(s)) ? credit_limit
                                                                       : effective_credits(seg_credits(s));
    else begin
        wait_config_idle();
        credit_limit = effective_credits(seg_credits(s));
    end
    open_segment(s);
endtask

task automatic play_segment(int s);
    bit ok;
    prepare_segment(s);
    send_draws(seg_first_draw(s), seg_draws(s), ok);
endtask

task automatic run_segments(int first, int last);
    for (int s = first; s <= last; s++) begin
        if (seg_reset(s) && s > 0) begin
            wait_quiesce();
            core_reset();
        end
        play_segment(s);
    end
    wait_quiesce();
endtask

// ----------------------------------------------------------------------------
// Quiescence: every expected update seen, no read or credit outstanding
// ----------------------------------------------------------------------------

// Binding numbers run from zero after each core reset, as the lookup count does
function automatic bit static_updates_due();
    return expect_next < expect_limit && expect_binding(expect_next) < (cnt_lookups & 32'hF_FFFF);
endfunction

task automatic wait_quiesce(int timeout = 30000);
    longint start;
    bit     complete;
    start = cycle;
    forever begin
        @(negedge clk);
        complete = !expect_open || (dynamic_mode ? bind_next >= bind_limit : !static_updates_due());
        if (outstanding_reads() == 0 && !r_busy && credits_out == 0 && cycle - last_activity >= 48 && rst_n) begin
            if (!complete && dynamic_mode)
                complete = drain_suppressed(0);
            if (complete)
                return;
        end
        if (cycle - start > timeout) begin
            if (dynamic_mode)
                void'(drain_suppressed(1));
            else if (static_updates_due())
                error($sformatf("stalled with %0d updates missing, next is binding %0d (stage %0d slot %0d line %h)",
                                expect_limit - expect_next, expect_binding(expect_next),
                                expect_stage(expect_next), expect_slot(expect_next), expect_line(expect_next)));
            else
                error($sformatf("not idle: %0d reads and %0d credits outstanding", outstanding_reads(), credits_out));
            return;
        end
    end
endtask

// ----------------------------------------------------------------------------
// Counters against the bench's own counts
// ----------------------------------------------------------------------------

task automatic check_counters(string where);
    longint span;
    snapshot_counters();
    span = cycle - reset_release_cycle;
    if (counter_value[0] != cnt_draws)
        error($sformatf("%s: draws counter %0d, %0d draws accepted", where, counter_value[0], cnt_draws));
    if (counter_value[1] != cnt_lookups)
        error($sformatf("%s: lookups counter %0d, expected %0d", where, counter_value[1], cnt_lookups));
    if (counter_value[2] + counter_value[3] + counter_value[4] != counter_value[1])
        error($sformatf("%s: hits %0d + misses %0d + merges %0d differ from lookups %0d", where,
                        counter_value[2], counter_value[3], counter_value[4], counter_value[1]));
    if (counter_value[3] + counter_value[6] != cnt_ar)
        error($sformatf("%s: misses %0d + refetches %0d differ from %0d reads issued", where,
                        counter_value[3], counter_value[6], cnt_ar));
    if (counter_value[5] > counter_value[3])
        error($sformatf("%s: gathers_held %0d above misses %0d", where, counter_value[5], counter_value[3]));
    if (counter_value[7] != cnt_errors)
        error($sformatf("%s: errors counter %0d, %0d error responses sent", where, counter_value[7], cnt_errors));
    if (counter_value[8] != cnt_updates)
        error($sformatf("%s: updates_sent %0d, %0d updates received", where, counter_value[8], cnt_updates));
    if (counter_value[9] != cnt_lookups - cnt_updates)
        error($sformatf("%s: updates_suppressed %0d, expected %0d", where, counter_value[9], cnt_lookups - cnt_updates));
    if (longint'(counter_value[10]) > span || longint'(counter_value[11]) > 2 * span)
        error($sformatf("%s: credit_stalls %0d or bank_conflicts %0d beyond %0d cycles", where,
                        counter_value[10], counter_value[11], span));
    $display("counters at %s: draws %0d lookups %0d hits %0d misses %0d merges %0d held %0d refetches %0d errors %0d sent %0d suppressed %0d credit_stalls %0d bank_conflicts %0d",
             where, counter_value[0], counter_value[1], counter_value[2], counter_value[3], counter_value[4],
             counter_value[5], counter_value[6], counter_value[7], counter_value[8], counter_value[9],
             counter_value[10], counter_value[11]);
endtask

// ----------------------------------------------------------------------------
// Workload: sustained all-hit stream and idle hit latency
// ----------------------------------------------------------------------------

// Time of the first update of draw k, or -1 when its first binding was not sent
function automatic longint first_update_of(int k, int s);
    for (int e = seg_first_expect(s); e < seg_first_expect(s) + seg_expects(s); e++)
        if (expect_binding(e) == (draw_number[k] & 32'hF_FFFF))
            return e < expect_next ? expect_time[e] : -1;
    return -1;
endfunction

localparam int HIT_DRAW_CYCLES_LIMIT    = 32;
localparam int HIT_LATENCY_CYCLES_LIMIT = 8;

task automatic run_workload();
    int     first;
    int     count;
    int     steady;
    int     last;
    int     latency;
    int     worst;
    int     draw_cycles;
    int     reads_before;
    longint start;
    longint finish;
    bit     ok;
    run_segments(0, 0);
    $display("FIGURE workload_start_ns %0d", int'($realtime));

    // Sustained all-hit stream
    reads_before = cnt_ar;
    run_segments(1, 1);
    if (cnt_ar != reads_before)
        error($sformatf("%0d gathers in the all-hit stream", cnt_ar - reads_before));
    first  = seg_first_draw(1);
    count  = seg_draws(1);
    steady = first + 4;
    last   = first + count - 1;
    start  = first_update_of(steady, 1);
    finish = first_update_of(last, 1);
    if (start < 0 || finish < 0)
        error("measured draws lack their first update");
    draw_cycles = int'((finish - start + (last - steady) - 1) / (last - steady));
    $display("FIGURE hit_draw_cycles %0d", draw_cycles);
    if (draw_cycles > HIT_DRAW_CYCLES_LIMIT)
        error($sformatf("a 64-binding all-hit draw takes %0d cycles, more than %0d",
                        draw_cycles, HIT_DRAW_CYCLES_LIMIT));

    run_segments(2, 2);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    prepare_segment(3);
    worst = 0;
    for (int k = seg_first_draw(3); k < seg_first_draw(3) + seg_draws(3); k++) begin
        wait_quiesce();
        first_update_time = -1;
        send_draw(k, ok);
        for (int i = 0; i < 400 && first_update_time < 0; i++)
            @(negedge clk);
        if (first_update_time < 0)
            error($sformatf("no update after the header of idle draw %0d", k));
        latency = int'(first_update_time - header_time[k]);
        $display("idle hit draw %0d: first update %0d cycles after the header", k, latency);
        worst = latency > worst ? latency : worst;
    end
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst > HIT_LATENCY_CYCLES_LIMIT)
        error($sformatf("hit latency of %0d cycles, more than %0d", worst, HIT_LATENCY_CYCLES_LIMIT));
    wait_quiesce();
    check_counters("end of workload");
endtask

// ----------------------------------------------------------------------------
// Misses and merges
// ----------------------------------------------------------------------------

task automatic run_misses();
    longint elapsed [0:1];
    int     start;
    int     lost;
    bit     ok;
    run_segments(0, 2);
    prepare_segment(3);
    for (int i = 0; i < 2; i++) begin
        wait_quiesce();
        start = expect_next;
        send_draw(seg_first_draw(3) + i, ok);
        for (int t = 0; t < 2000 && expect_next < start + 64; t++)
            @(negedge clk);
        elapsed[i] = last_update_time - header_time[seg_first_draw(3) + i];
    end
    lost = int'(elapsed[1] - elapsed[0]);
    $display("draw of 64 hits: %0d cycles; with a miss at its head: %0d cycles", elapsed[0], elapsed[1]);
    $display("FIGURE miss_head_cycles_lost %0d", lost);
    if (lost > l2_latency_max + 16)
        error($sformatf("a miss at the head of 63 hits costs %0d cycles, more than the L2 latency %0d + 16",
                        lost, l2_latency_max));
    run_segments(4, segment_count - 1);
    check_counters("end of misses");
endtask

// ----------------------------------------------------------------------------
// Heap-write hazards
// ----------------------------------------------------------------------------

task automatic notify_range(int variant, longint line, output longint base, output int bytes);
    case (variant)
        0: begin base = line << 5;        bytes = 32; end
        1: begin base = (line << 5) + 4;  bytes = 1;  end
        2: begin base = (line << 5) - 16; bytes = 64; end
        default: begin base = (line << 5) + 31; bytes = 2; end
    endcase
endtask

task automatic hazard_case(int c, int first_draw, int first_binding);
    int     offset;
    int     width;
    int     id;
    longint line;
    longint base;
    int     bytes;
    longint start_edge;
    longint end_edge;
    bit     first_done;
    bit     second_done;
    bit     ok;
    offset = c / 3 - 4;
    width  = c % 3 == 0 ? 1 : (c % 3 == 1 ? 3 : 10);
    id     = c % 8;
    line   = bind_line(first_binding + 3 * c);
    notify_range(c % 4, line, base, bytes);
    start_edge  = -1;
    end_edge    = -1;
    first_done  = 0;
    second_done = 0;
    wait_quiesce();
    fork
        begin
            if (offset < 0)
                repeat (-offset) @(negedge clk);
            send_draw(first_draw + 3 * c, ok);
            first_done = 1;
        end
        begin
            if (offset > 0)
                repeat (offset) @(negedge clk);
            send_notify(1, id, base, bytes, start_edge, width == 1);
            repeat (width - 2) @(negedge clk);
            send_notify(0, id, 0, 0, end_edge);
        end
        begin
            wait (start_edge >= 0 && first_done);
            send_draw(first_draw + 3 * c + 1, ok);
            second_done = 1;
        end
        begin
            wait (end_edge >= 0 && second_done);
            repeat (2) @(negedge clk);
            send_draw(first_draw + 3 * c + 2, ok);
        end
    join
endtask

// A gather issued again with no waiter left still caches its line, so a
// lookup after it returns must hit
task automatic drain_case(int k, int first_draw, int first_binding, bit lookup_in_write);
    longint line;
    longint start_edge;
    longint end_edge;
    int     waiters;
    int     offset;
    int     gathers;
    bit     ok;
    line   = bind_line(first_binding + 33 * k);
    offset = k % 16;
    wait_quiesce();
    send_draw(first_draw + 3 * k, ok);
    for (int i = 0; i < 400 && !(last_response.exists(line) && last_response[line] > header_time[first_draw + 3 * k]); i++)
        @(negedge clk);
    repeat (offset) @(negedge clk);
    waiters = bind_next - first_binding - 33 * k;
    gathers = line_gathers(line);
    send_notify(1, k % 8, line << 5, 32, start_edge);
    $display("drain case %0d: start %0d cycles after the fill, %0d of 16 waiters out", k,
             start_edge - last_response[line], waiters);
    if (lookup_in_write) begin
        fork
            send_draw(first_draw + 3 * k + 1, ok);
            begin
                repeat (8) @(negedge clk);
                send_notify(0, k % 8, 0, 0, end_edge);
            end
        join
    end else begin
        repeat (8) @(negedge clk);
        send_notify(0, k % 8, 0, 0, end_edge);
        wait_quiesce();
        if (line_gathers(line) > gathers) begin
            gathers = line_gathers(line);
            send_draw(first_draw + 3 * k + 1, ok);
            wait_quiesce();
            if (line_gathers(line) > gathers)
                error($sformatf("line %h gathered again after its refetch was cached (drain case %0d)", line, k));
        end else
            send_draw(first_draw + 3 * k + 1, ok);
    end
    repeat (2) @(negedge clk);
    send_draw(first_draw + 3 * k + 2, ok);
endtask

function automatic int line_gathers(longint line);
    return ar_count_line.exists(line) ? int'(ar_count_line[line]) : 0;
endfunction

// Rounds with at most this many distinct lines in the range allocate all of
// them before the end, and each counts once in gathers_held
localparam int HELD_COUNTED_LINES = 8;

function automatic int held_round_lines(int n);
    logic [95:0] entry;
    int          trigger;
    longint      first_line;
    longint      last_line;
    int          count;
    int          first;
    entry      = notify_mem[n];
    trigger    = int'(entry[95:80]);
    first_line = longint'(entry[39:0]) >> 5;
    last_line  = (longint'(entry[39:0]) + longint'(entry[59:40]) - 1) >> 5;
    first      = seg_first_binding(3) + draw_number[trigger] - draw_number[seg_first_draw(3)];
    count      = 0;
    for (int b = first; b < first + draw_bindings[trigger] + draw_bindings[trigger + 1]; b++)
        if (bind_line(b) >= first_line && bind_line(b) <= last_line)
            count++;
    return count;
endfunction

// Misses held by one write: the write ends a fixed time after the round's
// first header, whether or not its draws have been taken
task automatic held_round(int n);
    logic [95:0] start_entry;
    logic [95:0] end_entry;
    int          trigger;
    longint      edge_time;
    bit          ok;
    start_entry = notify_mem[n];
    end_entry   = notify_mem[n + 1];
    trigger     = int'(start_entry[95:80]);
    wait_quiesce();
    send_notify(1, int'(start_entry[62:60]), longint'(start_entry[39:0]), int'(start_entry[59:40]), edge_time);
    fork
        send_draws(trigger, 2, ok);
        begin
            wait (header_time[trigger] >= 0);
            repeat (int'(end_entry[79:64])) @(negedge clk);
            send_notify(0, int'(end_entry[62:60]), 0, 0, edge_time);
        end
    join
endtask

task automatic play_notifications(int last_draw);
    logic [95:0] entry;
    longint      edge_time;
    int          trigger;
    for (int n = 0; n < notify_count; n++) begin
        entry   = notify_mem[n];
        trigger = int'(entry[95:80]);
        if (trigger > last_draw)
            break;
        // Copy-engine writes run on their own time, never waiting long on draws
        for (int i = 0; i < 200 && header_time[trigger] < 0; i++)
            @(negedge clk);
        repeat (int'(entry[79:64])) @(negedge clk);
        send_notify(entry[63], int'(entry[62:60]), longint'(entry[39:0]), int'(entry[59:40]), edge_time);
    end
endtask

task automatic run_hazard();
    bit          ok;
    bit          counting;
    int          lines;
    int          held_expected;
    logic [31:0] held_before;
    prepare_segment(0);
    for (int c = 0; c < seg_draws(0) / 3; c++)
        hazard_case(c, seg_first_draw(0), seg_first_binding(0));
    prepare_segment(1);
    for (int k = 0; k < seg_draws(1) / 3; k++)
        drain_case(k, seg_first_draw(1), seg_first_binding(1), k < seg_draws(1) / 6);
    prepare_segment(2);
    fork
        send_draws(seg_first_draw(2), seg_draws(2), ok);
        play_notifications(seg_first_draw(2) + seg_draws(2) - 1);
    join
    wait_quiesce();
    check_counters("after random notifications");
    prepare_segment(3);
    counting = 0;
    held_expected = 0;
    for (int n = 0; n < notify_count; n++) begin
        if (int'(notify_mem[n][95:80]) < seg_first_draw(3) || !notify_mem[n][63])
            continue;
        lines = held_round_lines(n);
        if (!counting && lines <= HELD_COUNTED_LINES) begin
            wait_quiesce();
            snapshot_counters(5);
            held_before = counter_value[5];
            counting = 1;
        end
        if (counting)
            held_expected += lines;
        held_round(n);
    end
    wait_quiesce();
    check_counters("end of hazard");
    if (counter_value[5] - held_before != held_expected)
        error($sformatf("gathers_held rose by %0d over the counted held rounds, expected %0d",
                        counter_value[5] - held_before, held_expected));
endtask

// ----------------------------------------------------------------------------
// Credits, AXI errors, order and dedupe
// ----------------------------------------------------------------------------

task automatic run_credits();
    run_segments(0, segment_count - 1);
    check_counters("end of credits");
endtask

task automatic run_order();
    int first;
    first = 0;
    while (first < segment_count && (seg_flags(first) & FLAG_BOUNDARY) == 0)
        first++;
    run_segments(0, first - 1);
    check_counters("end of order vectors");
    boundary_image_trials(first);
    order_config_boundary();

    // The gap trials run here, from a core reset and with vectors of their
    // own, because the late change's bench already has the twelve runs that
    // sign-off allows.
    wait_quiesce();
    core_reset();
    load_vectors("config_gap");
    run_config_gap();
endtask

task automatic run_axi();
    logic [31:0] status;
    int          reads_before;
    run_segments(0, 1);
    read_status(status);
    if (cnt_errors > 0 && !status[STATUS_AXI_ERROR])
        error($sformatf("STATUS axi_error clear after %0d error responses", cnt_errors));
    reads_before = cnt_ar;
    run_segments(2, 2);
    if (cnt_ar == reads_before)
        error("a line that returned an error was served without a new read");
    check_counters("end of axi");
    ring_command(3);
    wait_command_idle();
    read_status(status);
    if (status[STATUS_AXI_ERROR])
        error("STATUS axi_error still set after the clear command");
endtask

// ----------------------------------------------------------------------------
// Configuration change at a draw boundary
// ----------------------------------------------------------------------------

localparam int BOUNDARY_TRIALS = 4;

function automatic logic [13:0] root_entry(int stage, int slot, int count);
    return {2'(stage), 6'(count - 1), 6'(slot)};
endfunction

// Heap base 0, 16 credits and dedupe off, so that every binding is sent
task automatic boundary_configure(logic [13:0] root [16]);
    logic [31:0] wanted [1:20];
    logic [11:0] address;
    wanted[1] = 32'h0;
    wanted[2] = 32'h0;
    wanted[3] = 32'h0;
    wanted[4] = 32'd16;
    for (int r = 0; r < 16; r++)
        wanted[5 + r] = {18'd0, root[r]};
    for (int i = 1; i <= 20; i++) begin
        address = i < 5 ? 12'(4 * i) : REG_ROOT_SIG + 12'(4 * (i - 5));
        if (wanted[i] !== ring_image[i])
            ring_write(address, wanted[i]);
    end
    wait_config_idle();
    credit_limit = 16;
endtask

// Appends a draw to the beat memory and its updates to the expected stream,
// each binding under root and numbered on from number
function automatic int boundary_build(int indices [$], logic [13:0] root [16], int number);
    int           k;
    int           arguments;
    int           bindings;
    int           padded [18];
    logic [127:0] beat;
    k         = draw_total;
    arguments = indices.size();
    for (int i = 0; i < 18; i++)
        padded[i] = i < arguments ? indices[i] : 0;

    bindings = 0;
    for (int r = 0; r < arguments; r++) begin
        for (int j = 0; j <= int'(root[r][11:6]); j++) begin
            expect_mem[expect_limit] = {20'(number + bindings), root[r][13:12], 6'(int'(root[r][5:0]) + j),
                                        1'b0, 35'(padded[r] + j)};
            expect_limit++;
            bindings++;
        end
    end

    beat = {32'(padded[1]), 32'(padded[0]), 44'd0, 4'(arguments - 1), 16'(k)};
    draw_first_beat[k] = beat_count;
    beat_mem[beat_count] = {1'b0, 11'(bindings), 2'b00, arguments <= 2, 1'b1, 16'd0, beat};
    beat_count++;
    for (int m = 1; m <= (arguments + 1) / 4; m++) begin
        beat = {32'(padded[4 * m + 1]), 32'(padded[4 * m]), 32'(padded[4 * m - 1]), 32'(padded[4 * m - 2])};
        beat_mem[beat_count] = {1'b0, 11'd0, 2'b00, m == (arguments + 1) / 4, 1'b0, 16'd0, beat};
        beat_count++;
    end
    draw_bindings[k] = bindings;
    draw_number[k]   = number;
    header_time[k]   = -1;
    draw_total++;
    return k;
endfunction

// Offers beats [first, last] of draw k. With keep set, draw_valid stays high
// after the last beat for a draw that follows at once.
task automatic send_beats(int k, int first, int last, bit keep);
    for (int b = draw_first_beat[k] + first; b <= draw_first_beat[k] + last; b++) begin
        @(negedge clk);
        draw_valid    = 1;
        draw_data     = beat_mem[b][127:0];
        sending_draw  = k;
        sending_first = beat_mem[b][144];
        do
            @(posedge clk);
        while (draw_ready !== 1'b1 || !rst_n);
    end
    if (!keep)
        draw_idle();
endtask

// Draw A has 1023 bindings, and its first binding leaves expand before the
// new image is staged. Its last beat is sent only after config_busy reads
// clear, with draw B right behind it, so B's header transfers while A's last
// beat waits in the skid register. A's last binding is then the older of its
// cycle and B's first the younger, and B must still take the new image while
// every binding of A keeps the old one. A is odd-sized, so each trial moves
// B's first binding to the other lane.
task automatic order_config_boundary();
    logic [13:0] old_root [16];
    logic [13:0] new_root [16];
    int          zeros [$];
    int          draw_a;
    int          draw_b;
    int          number;
    int          lane;
    int          lane_one;
    longint      staged_edge;
    bit          staged;
    bit          ok;
    for (int r = 0; r < 16; r++) begin
        old_root[r] = root_entry(0, 0, r == 15 ? 63 : 64);
        zeros.push_back(0);
    end
    new_root    = old_root;
    new_root[0] = root_entry(1, 0, 64);

    // Lines 0 to 63 cached, so that A runs at two bindings a cycle
    boundary_configure(old_root);
    dynamic_mode = 0;
    expect_open  = 1;
    expect_next  = expect_total;
    expect_limit = expect_total;
    send_draw(boundary_build('{0}, old_root, cnt_lookups), ok);
    wait_quiesce();

    lane_one = 0;
    for (int trial = 0; trial < BOUNDARY_TRIALS; trial++) begin
        boundary_configure(old_root);
        expect_next  = expect_total;
        expect_limit = expect_total;
        number = cnt_lookups;
        draw_a = boundary_build(zeros, old_root, number);
        draw_b = boundary_build('{0}, new_root, number + draw_bindings[draw_a]);
        staged = 0;
        staged_edge = NEVER;
        fork
            begin
                send_beats(draw_a, 0, 3, 0);
                wait (staged);
                send_beats(draw_a, 4, 4, 1);
                send_draw(draw_b, ok);
            end
            begin
                wait (header_time[draw_a] >= 0);

                // Only ROOT_SIG[0] changes, so exactly one new image crosses
                ring_write(REG_ROOT_SIG, {18'd0, new_root[0]});
                wait_config_idle();
                staged_edge = cycle;
                staged = 1;
            end
        join
        wait_quiesce();
        lane = (number + draw_bindings[draw_a]) % 2;
        lane_one += lane;
        $display("configuration boundary trial %0d: header of B at edge %0d, image read clear at edge %0d, first binding of B on lane %0d",
                 trial, header_time[draw_b], staged_edge, lane);
        if (header_time[draw_b] <= staged_edge)
            error($sformatf("boundary trial %0d: the header of B transferred before config_busy read clear", trial));
    end
    $display("configuration boundary: %0d of %0d trials start the draw after the image on lane 1",
             lane_one, BOUNDARY_TRIALS);
    if (lane_one == 0)
        error("no trial started the draw after the boundary on lane 1");
    check_counters("end of order");
endtask

// Draw B sent across an image change, from the vectors. A has run under the
// old image. B's header is offered a set number of cycles after the first
// register write and may take any image from the old to the new one, each
// with its own block of expected updates, but only the new one once
// config_busy has read clear. C follows under the new image. The trial
// kind is in the upper bits of the segment knob.
task automatic boundary_image_trial(int s, output int next, output int taken, output int images,
                                    output longint offset);
    int     choice;
    int     last;
    int     c;
    int     draw_b;
    longint write_edge;
    longint clear_edge;
    bit     ok;
    choice = s + 1;
    last   = choice;
    while (last + 1 < segment_count && (seg_flags(last + 1) & FLAG_ALTERNATIVE) != 0)
        last++;
    c    = last + 1;
    next = c + 1;
    if ((seg_flags(choice) & FLAG_CHOICE) == 0 || last - choice + 1 > MAX_CHOICES || c >= segment_count) begin
        error($sformatf("bench: segment %0d does not start a boundary trial", s));
        next = segment_count;
        return;
    end

    prepare_segment(s);
    send_draws(seg_first_draw(s), seg_draws(s), ok);
    open_choice(choice, last);

    draw_b     = seg_first_draw(choice);
    write_edge = -1;
    clear_edge = NEVER;
    fork
        begin
            @(negedge ring_clk);
            write_edge = cycle;
            write_config(c);
            wait_status_clear(STATUS_CONFIG_BUSY, "config_busy", 1, CONFIG_BUSY_LIMIT);
            clear_edge = cycle;
        end
        begin
            wait (write_edge >= 0);
            send_draw(draw_b, ok);
        end
    join

    prepare_segment(c);
    send_draws(seg_first_draw(c), seg_draws(c), ok);
    wait_quiesce();
    if (choice_open)
        error($sformatf("boundary segment %0d: no update of draw B", s));
    taken  = choice_taken;
    images = choice_count;
    offset = header_time[draw_b] - write_edge;
    if (header_time[draw_b] > clear_edge && taken != images - 1)
        error($sformatf("boundary segment %0d: draw B took image %0d of %0d with its header at edge %0d, after config_busy read clear at edge %0d",
                        s, taken, images, header_time[draw_b], clear_edge));
    $display("boundary segment %0d: B at %0d cycles after the write, image %0d of %0d, read clear %0d cycles after the write",
             s, offset, taken, images, clear_edge - write_edge);
endtask

// Expected blocks of a draw that may take the image of any segment in
// [choice, last]
task automatic open_choice(int choice, int last);
    choice_count = last - choice + 1;
    for (int i = 0; i < choice_count; i++) begin
        choice_first[i] = seg_first_expect(choice + i);
        choice_end[i]   = seg_first_expect(choice + i) + seg_expects(choice + i);
    end
    choice_open  = 1;
    choice_taken = 0;
    expect_limit = choice_end[choice_count - 1];
endtask

task automatic boundary_image_trials(int first);
    int     s;
    int     next;
    int     kind;
    int     taken;
    int     images;
    longint offset;
    int     trials    [1:3];
    int     old_taken [1:3];
    int     new_taken [1:3];
    longint last_old  [1:3];
    longint first_new [1:3];
    for (int k = 1; k <= 3; k++) begin
        trials[k]    = 0;
        old_taken[k] = 0;
        new_taken[k] = 0;
        last_old[k]  = -1;
        first_new[k] = NEVER;
    end
    s = first;
    while (s < segment_count) begin
        kind = seg_knob(s) >> 4;
        boundary_image_trial(s, next, taken, images, offset);
        s = next;
        if (kind < 1 || kind > 3)
            continue;
        trials[kind]++;
        if (taken == 0) begin
            old_taken[kind]++;
            last_old[kind] = offset > last_old[kind] ? offset : last_old[kind];
        end else if (taken == images - 1) begin
            new_taken[kind]++;
            first_new[kind] = offset < first_new[kind] ? offset : first_new[kind];
        end
    end
    choice_count = 0;

    // Each kind sweeps B's header across the image load, so some trials
    // must take the old image and some the new one
    for (int k = 1; k <= 3; k++) begin
        $display("boundary kind %0d: %0d trials, old image in %0d (latest header %0d cycles after the write), new image in %0d (earliest %0d cycles)",
                 k, trials[k], old_taken[k], last_old[k], new_taken[k], first_new[k]);
        if (trials[k] == 0 || old_taken[k] == 0 || new_taken[k] == 0)
            error($sformatf("boundary kind %0d: the trials do not straddle the image load", k));
    end
    check_counters("end of boundary trials");
endtask

// ----------------------------------------------------------------------------
// Configuration written inside a draw
// ----------------------------------------------------------------------------

localparam int GAP_WRITE_CYCLES = 20;
localparam int GAP_HOLD_CYCLES  = 400;

// W under the old image, then draw D, whose header beat transfers alone.
// The heap base and CONTROL are written while D waits for its second beat,
// which is offered GAP_HOLD_CYCLES after the header, and N follows D at
// once under the new image. config_busy covers the write and the crossing
// only, so it must read clear while D still waits. D may take any image of
// its choice blocks, but one for all its bindings.
task automatic config_gap_trial(int s, output int next);
    int          choice;
    int          last;
    int          c;
    int          draw_d;
    int          draw_n;
    int          beats;
    logic [39:0] base;
    longint      write_edge;
    longint      clear_edge;
    longint      resume_edge;
    bit          ok;
    choice = s + 1;
    last   = choice;
    while (last + 1 < segment_count && (seg_flags(last + 1) & FLAG_ALTERNATIVE) != 0)
        last++;
    c    = last + 1;
    next = c + 1;
    if ((seg_flags(choice) & FLAG_CHOICE) == 0 || last - choice + 1 > MAX_CHOICES || c >= segment_count) begin
        error($sformatf("bench: segment %0d does not start a configuration gap trial", s));
        next = segment_count;
        return;
    end

    prepare_segment(s);
    send_draws(seg_first_draw(s), seg_draws(s), ok);
    wait_quiesce();

    open_choice(choice, last);
    draw_d = seg_first_draw(choice);
    draw_n = seg_first_draw(c);
    beats  = 1;
    while (!beat_mem[draw_first_beat[draw_d] + beats - 1][145])
        beats++;
    base        = seg_heap_base(c);
    write_edge  = NEVER;
    clear_edge  = NEVER;
    resume_edge = NEVER;
    fork
        begin
            send_beats(draw_d, 0, 0, 0);
            while (cycle + 1 < header_time[draw_d] + GAP_HOLD_CYCLES)
                @(negedge clk);
            resume_edge = cycle + 1;
            if (clear_edge == NEVER)
                error($sformatf("STATUS config_busy still set %0d cycles after the first write, while draw %0d waits for its second beat",
                                resume_edge - write_edge, draw_d));
            send_beats(draw_d, 1, beats - 1, 1);
            open_segment(c);
            send_draws(draw_n, seg_draws(c), ok);
        end
        begin
            wait (header_time[draw_d] >= 0);
            repeat (GAP_WRITE_CYCLES) @(negedge clk);
            write_edge = cycle + 1;
            ring_write(REG_HEAP_BASE_LO, {base[31:5], 5'd0});
            ring_write(REG_HEAP_BASE_HI, {24'd0, base[39:32]});
            ring_write(REG_CONTROL, {31'd0, seg_dedupe(c)});
            wait_status_clear(STATUS_CONFIG_BUSY, "config_busy", 1, CONFIG_BUSY_LIMIT);
            clear_edge = cycle + 1;
            wait_config_idle();
        end
    join
    wait_quiesce();

    if (choice_open)
        error($sformatf("configuration gap: no update of draw %0d", draw_d));
    if (header_time[draw_n] <= clear_edge)
        error($sformatf("configuration gap: the header of draw %0d transferred before config_busy read clear", draw_n));
    $display("configuration gap: draw %0d of %0d beats, header at edge %0d, writes from edge %0d, config_busy read clear at edge %0d, second beat offered at edge %0d, image %0d of %0d",
             draw_d, beats, header_time[draw_d], write_edge, clear_edge, resume_edge, choice_taken, choice_count);
endtask

task automatic run_config_gap();
    int s;
    int next;
    s = 0;
    while (s < segment_count) begin
        config_gap_trial(s, next);
        s = next;
    end
    choice_count = 0;
    check_counters("end of config_gap");
endtask

// ----------------------------------------------------------------------------
// Non-conforming draw
// ----------------------------------------------------------------------------

task automatic draw_pair_conflicts(int k, int s, output int bank, output int shadow);
    logic [127:0] beat;
    int           arguments;
    longint       index;
    longint       lines [$];
    int           slots [$];
    int           stages [$];
    logic [13:0]  root;
    logic [39:0]  address;
    beat      = beat_mem[draw_first_beat[k]][127:0];
    arguments = int'(beat[19:16]) + 1;
    for (int r = 0; r < arguments; r++) begin
        if (r < 2)
            index = longint'(beat[64 + 32 * r +: 32]);
        else
            index = longint'(beat_mem[draw_first_beat[k] + (r + 2) / 4][127:0] >> (32 * ((r + 2) % 4)));
        index = index & 64'hFFFF_FFFF;
        root  = seg_root(s, r);
        for (int j = 0; j <= int'(root[11:6]); j++) begin
            address = seg_heap_base(s) + 40'((index + j) * 32);
            lines.push_back(longint'(address >> 5));
            slots.push_back((int'(root[5:0]) + j) % 64);
            stages.push_back(int'(root[13:12]));
        end
    end
    bank   = 0;
    shadow = 0;
    for (int n = 0; n + 1 < lines.size(); n += 2) begin
        if (lines[n][0] == lines[n + 1][0])
            bank++;
        if (slots[n] % 4 == slots[n + 1] % 4 && (slots[n] != slots[n + 1] || stages[n] != stages[n + 1]))
            shadow++;
    end
endtask

task automatic run_nonconforming();
    int first;
    int count;
    int responses_before;
    int bank;
    int shadow;
    int draw_cycles;
    bit ok;
    run_segments(0, 0);
    snapshot_counters();
    responses_before = int'(counter_value[11]);
    prepare_segment(1);
    send_draws(seg_first_draw(1), seg_draws(1), ok);
    wait_quiesce();
    first = seg_first_draw(1);
    count = seg_draws(1);
    draw_cycles = int'((header_time[first + count - 1] - header_time[first + 8] + count - 10) / (count - 9));
    draw_pair_conflicts(first, 1, bank, shadow);
    check_counters("end of nonconforming");
    $display("non-conforming draw: %0d cycles per draw, %0d bank conflict cycles per draw, %0d pairs on one bank, %0d pairs on one shadow macro",
             draw_cycles, (int'(counter_value[11]) - responses_before) / count, bank, shadow);
    $display("FIGURE nonconforming_draw_cycles %0d", draw_cycles);
    run_segments(2, segment_count - 1);
    check_counters("end of one-macro draws");
endtask

// ----------------------------------------------------------------------------
// Ring configuration, registers and commands
// ----------------------------------------------------------------------------

task automatic run_ring();
    logic [31:0] value;
    int          reads_before;

    // Reset values and the identity
    ring_expect(REG_ID, ID_VALUE);
    ring_expect(REG_CONTROL, 32'h1);
    ring_expect(REG_HEAP_BASE_LO, 32'h0);
    ring_expect(REG_HEAP_BASE_HI, 32'h0);
    ring_expect(REG_CREDITS, 32'd16);
    ring_expect(REG_STATUS, 32'h10, 32'h1F);
    for (int r = 0; r < 16; r++)
        ring_expect(REG_ROOT_SIG + 12'(4 * r), 32'h0);
    for (int c = 0; c < 12; c++)
        ring_expect(REG_COUNTER + 12'(4 * c), 32'h0);
    ring_expect(REG_COMMAND, 32'h0);
    ring_expect(REG_SNAPSHOT, 32'h0);
    ring_expect(12'h020, 32'h0);
    ring_expect(12'h03C, 32'h0);
    ring_expect(12'h0B0, 32'h0);
    ring_expect(12'h0C0, 32'h0);
    ring_expect(12'h400, 32'h0);
    ring_expect(12'hFFC, 32'h0);

    // Field widths, read-only registers and unmapped writes
    ring_write(REG_CONTROL, 32'hFFFF_FFFE);
    ring_expect(REG_CONTROL, 32'h0);
    ring_write(REG_HEAP_BASE_LO, 32'hFFFF_FFFF);
    ring_expect(REG_HEAP_BASE_LO, 32'hFFFF_FFE0);
    ring_write(REG_HEAP_BASE_HI, 32'hFFFF_FFFF);
    ring_expect(REG_HEAP_BASE_HI, 32'h0000_00FF);
    ring_write(REG_CREDITS, 32'hFFFF_FFC5);
    ring_expect(REG_CREDITS, 32'h0000_0005);
    for (int r = 0; r < 16; r++)
        ring_write(REG_ROOT_SIG + 12'(4 * r), 32'hFFFF_C000 | 32'(r * 1031));
    for (int r = 0; r < 16; r++)
        ring_expect(REG_ROOT_SIG + 12'(4 * r), 32'((r * 1031) & 16'h3FFF));
    ring_write(REG_ID, 32'h0);
    ring_expect(REG_ID, ID_VALUE);
    ring_write(REG_COUNTER, 32'h1234);
    ring_expect(REG_COUNTER, 32'h0);
    ring_write(12'h024, 32'h5555_5555);
    ring_expect(12'h024, 32'h0);

    // Words for other nodes, pass words and stray responses go through untouched
    ring_word(ring_header(2'd1, REG_CONTROL, 6'h0E));
    ring_word(32'h1);
    ring_word(ring_header(2'd2, REG_ID, 6'h0C));
    ring_word(32'hCAFE_F00D);
    ring_word(ring_header(2'd0, REG_CONTROL));
    ring_word(32'h1);
    ring_word(ring_header(2'd3, REG_CONTROL));
    ring_word(32'h1);
    ring_release();
    ring_expect(REG_CONTROL, 32'h0);

    // Reserved header bits travel unchanged, the low address bits are ignored
    ring_read(REG_ID, value, 0, 12'hABC);
    if (value !== ID_VALUE)
        error($sformatf("read with reserved header bits returns %h", value));
    ring_word({2'd1, NODE_ID, 12'h000, 10'(REG_CONTROL >> 2), 2'b11}, 1);
    ring_word(32'h1, 3);
    ring_release();
    ring_expect(REG_CONTROL, 32'h1);
    ring_image[1] = 32'h1;
    ring_read(REG_CREDITS, value, 2);
    if (value !== 32'd5)
        error($sformatf("CREDITS read with gaps returns %h", value));

    // Traffic on a configured image, then every register read back
    run_segments(0, 0);
    ring_expect(REG_HEAP_BASE_LO, {seg_heap_base(0)[31:5], 5'd0});
    ring_expect(REG_HEAP_BASE_HI, {24'd0, seg_heap_base(0)[39:32]});
    ring_expect(REG_CREDITS, 32'(seg_credits(0)));
    for (int r = 0; r < 16; r++)
        ring_expect(REG_ROOT_SIG + 12'(4 * r), {18'd0, seg_root(0, r)});
    check_counters("ring traffic");

    // Error response sets the sticky status bit
    run_segments(1, 1);
    read_status(value);
    if (!value[STATUS_AXI_ERROR])
        error($sformatf("STATUS %h lacks axi_error after an error response", value));

    // Reserved and undefined codes leave the cached line valid
    wait_command_idle();
    ring_command(2, 1);
    wait_command_idle();
    ring_command(9);
    wait_command_idle();
    reads_before = cnt_ar;
    run_segments(2, 2);
    if (cnt_ar != reads_before)
        error("reserved or undefined command flushed the cache");

    // Two commands back to back: the second is ignored while the first is busy
    ring_command(3);
    ring_command(1);
    wait_command_idle();
    read_status(value);
    if (value[STATUS_AXI_ERROR])
        error("clear command did not clear axi_error");
    reads_before = cnt_ar;
    run_segments(3, 3);
    if (cnt_ar != reads_before)
        error("a command written while command_busy was set took effect");

    // Flush after polling: the cached line misses
    wait_command_idle();
    ring_command(1);
    wait_command_idle();
    reads_before = cnt_ar;
    run_segments(4, 4);
    if (cnt_ar == reads_before)
        error("line still cached after a flush command");

    // Snapshots back to back and a wrapped heap base
    ring_write(REG_SNAPSHOT, 32'h1);
    ring_write(REG_SNAPSHOT, 32'h1);
    wait_snapshot_idle();
    run_segments(5, segment_count - 1);
    check_counters("end of ring");
endtask

// ----------------------------------------------------------------------------
// Resets
// ----------------------------------------------------------------------------

task automatic ring_reset(int cycles = 4);
    #(($urandom_range(1, 999) / 1000.0) * 5.0);
    clear_of_edges();
    ring_rst_n = 0;
    ring_resets++;
    ring_in_valid = 0;
    ring_image_defaults();
    #(cycles * 5.0 + 0.002);
    clear_of_edges();
    ring_rst_n = 1;
    ring_release_edge = ring_cycle;
endtask

// Words at the two edges after the release are dropped, so a read request
// there must not be answered. The read whose header is sampled at the third
// edge, the first cycle out of reset, must be.
task automatic ring_reset_then_read(int cycles, logic [11:0] address, logic [31:0] expected);
    int responses_before;
    ring_reset(cycles);
    responses_before       = ring_responses;
    ring_packet_generation = ring_resets;
    ring_in_valid = 1;
    ring_in_data  = ring_header(2'd2, REG_ID);
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_data  = ring_header(2'd1, REG_CONTROL);
    @(posedge ring_clk);
    ring_word(ring_header(2'd2, address));
    ring_word($urandom);
    ring_release();
    for (int i = 0; i < RING_LATENCY + 4 && ring_responses == responses_before; i++)
        @(negedge ring_clk);
    if (ring_responses == responses_before)
        error($sformatf("read of %h in the first cycle after ring reset got no response", address));
    else if (ring_response !== expected)
        error($sformatf("read of %h in the first cycle after ring reset returns %h, expected %h",
                        address, ring_response, expected));
endtask

// A draw held on the intake through the reset and its first cycle after
task automatic core_reset_with_draw(int s, int cycles = 4);
    bit ok;
    fork
        core_reset(cycles);
        begin
            @(negedge rst_n);
            #0.001;
            open_segment(s);
            send_draws(seg_first_draw(s), seg_draws(s), ok);
        end
    join
endtask

task automatic run_reset_core();
    bit ok;
    int s;
    int kind;

    // Traffic cut by a reset at the minimum length, with the next draw held
    // on the intake through the reset
    prepare_segment(0);
    fork
        send_draws(seg_first_draw(0), seg_draws(0), ok);
        begin
            repeat ($urandom_range(150, 400)) @(negedge clk);
            core_reset_with_draw(1);
        end
    join
    wait_quiesce();
    check_counters("after a core reset in traffic");

    // A longer reset with traffic waiting, then a reset with updates in flight
    core_reset_with_draw(2, 13);
    core_reset(4);
    check_counters("after a core reset with updates in flight");

    // Core reset on each cycle of a transfer between the clocks
    s = 3;
    for (kind = 0; kind < 3; kind++) begin
        for (int k = 0; s < segment_count && seg_reset(s) && k < reset_trials(kind, 1); k++) begin
            wait_quiesce();
            write_config(s);
            if (kind == 0) begin
                repeat (k) @(negedge clk);
            end else begin
                wait_config_idle();
                if (kind == 1)
                    ring_command(1);
                else
                    ring_write(REG_SNAPSHOT, 32'h1);
                repeat (k) @(negedge clk);
            end
            credit_limit = effective_credits(seg_credits(s));
            core_reset_with_draw(s);
            wait_quiesce();
            if (kind == 0)
                wait_config_idle();
            else if (kind == 1) begin
                wait_command_idle();
                ring_command(1);
                wait_command_idle();
            end else begin
                wait_snapshot_idle();
                if (k % 8 == 0)
                    check_counters($sformatf("snapshot trial %0d", k));
            end
            s++;
        end
    end
    wait_quiesce();
    check_counters("end of reset_core");
endtask

function automatic int reset_trials(int kind, bit core);
    if (core)
        return kind == 0 ? 72 : 56;
    return kind == 0 ? 22 : 16;
endfunction

task automatic run_reset_ring();
    bit          ok;
    bit          stop;
    int          s;
    int          reads_before;
    logic [31:0] value;

    // Core traffic continues while the ring is reset with reads on it
    prepare_segment(0);
    stop = 0;
    fork
        begin
            send_draws(seg_first_draw(0), seg_draws(0), ok);
            stop = 1;
        end
        begin
            fork
                begin
                    repeat ($urandom_range(40, 80)) @(negedge ring_clk);
                    ring_reset_then_read(4, REG_ID, ID_VALUE);
                end
                begin
                    while (ring_resets == 0)
                        ring_read(REG_STATUS, value);
                end
            join
            while (!stop)
                ring_read(REG_ID, value);
        end
    join
    wait_quiesce();
    wait_config_idle();
    check_counters("after a ring reset in traffic");

    // Ring reset on each cycle of a transfer between the clocks
    s = 1;
    for (int kind = 0; kind < 3; kind++) begin
        for (int k = 0; k < reset_trials(kind, 0); k++) begin
            wait_quiesce();
            if (kind == 0) begin
                ring_write(REG_ROOT_SIG, {18'd0, 2'd1, 6'd0, 6'd7});
                repeat (k) @(negedge ring_clk);
                ring_reset_then_read(4, REG_CONTROL, 32'h1);
                wait_config_idle();
                open_segment(s);
                send_draws(seg_first_draw(s), seg_draws(s), ok);
            end else if (kind == 1) begin
                open_segment(s);
                send_draw(seg_first_draw(s), ok);
                wait_quiesce();
                ring_command(1);
                repeat (k) @(negedge ring_clk);
                ring_reset_then_read(4, REG_ID, ID_VALUE);
                wait_command_idle();
                send_draw(seg_first_draw(s) + 1, ok);
                wait_quiesce();
                ring_command(1);
                wait_command_idle();
                reads_before = cnt_ar;
                send_draw(seg_first_draw(s) + 2, ok);
                wait_quiesce();
                if (cnt_ar == reads_before)
                    error($sformatf("flush after a ring reset in a command transfer had no effect (trial %0d)", k));
            end else begin
                ring_write(REG_SNAPSHOT, 32'h1);
                repeat (k) @(negedge ring_clk);
                ring_reset_then_read(4, REG_COUNTER, 32'h0);
                wait_snapshot_idle();
                wait_config_idle();
                open_segment(s);
                send_draws(seg_first_draw(s), seg_draws(s), ok);
                wait_quiesce();
                snapshot_counters(1);
                if (counter_value[0] != cnt_draws || counter_value[1] != cnt_lookups)
                    error($sformatf("snapshot after a ring reset reads draws %0d lookups %0d, expected %0d and %0d",
                                    counter_value[0], counter_value[1], cnt_draws, cnt_lookups));
            end
            s++;
        end
    end
    wait_quiesce();
    check_counters("end of reset_ring");
endtask

// Both resets, in the order given by variant, from wherever traffic stands
task automatic both_resets(int variant);
    case (variant)
        0: begin
            #(($urandom_range(1, 999) / 1000.0) * period_ns);
            clear_of_edges();
            rst_n = 0;
            ring_rst_n = 0;
            ring_resets++;
            ring_in_valid = 0;
            ring_image_defaults();
            core_state_reset();
            #(4 * 5.0 + 0.002);
            clear_of_edges();
            rst_n = 1;
            ring_rst_n = 1;
            note_core_release();
            ring_release_edge = ring_cycle;
        end
        1: fork
            core_reset(4);
            begin
                #(2 * period_ns);
                ring_reset(4);
            end
        join
        2: fork
            ring_reset(4);
            begin
                #(7.5);
                core_reset(4);
            end
        join
        default: begin
            ring_reset(4);
            #(3 * 5.0);
            core_reset(4);
        end
    endcase

    // The node drops words at the two edges after its release
    repeat (3) @(negedge ring_clk);
endtask

task automatic run_reset_both();
    bit ok;

    // Random start: clocks running, resets high, inputs toggling
    repeat (30) begin
        @(negedge clk);
        draw_valid    = 1'($urandom);
        draw_data     = {4{$urandom}};
        notify_valid  = 1'($urandom);
        ring_in_valid = 1'($urandom);
        ring_in_data  = $urandom;
    end
    ring_in_valid = 0;
    core_checks_armed = 1;
    ring_checks_armed = 1;
    both_resets(0);
    play_segment(0);
    wait_quiesce();
    check_counters("after reset from a random state");

    // Both resets in mid-traffic, in four orders
    for (int p = 1; p < segment_count - 1; p++) begin
        prepare_segment(p);
        fork
            send_draws(seg_first_draw(p), seg_draws(p), ok);
            begin
                repeat ($urandom_range(40, 160)) @(negedge clk);
                both_resets(p - 1);
            end
        join
        wait_config_idle();
        check_counters($sformatf("after both resets, order %0d", p - 1));
    end
    play_segment(segment_count - 1);
    wait_quiesce();
    check_counters("end of reset_both");
endtask
