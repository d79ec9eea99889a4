// ----------------------------------------------------------------------------
// dhr_tb_core.svh : draw sender, L2, copy engine, table and scoreboard
// ----------------------------------------------------------------------------

// Edges counted by a non-blocking update, so cycle + 1 is the current edge
// after a rising edge and the next one after a falling edge
longint cycle;
always @(posedge clk)
    cycle <= cycle + 1;
longint reset_release_cycle;
longint core_release_edge;
longint last_activity;
longint first_update_time;
longint last_update_time;
bit     core_checks_armed;

// Event counts since the last core reset
int cnt_draws;
int cnt_lookups;
int cnt_updates;
int cnt_errors;
int cnt_ar;
int cnt_refused_credit;

// ----------------------------------------------------------------------------
// Draw sender
// ----------------------------------------------------------------------------

int sending_draw;
bit sending_first;

// Inputs change only on falling edges. A draw leaves draw_valid high after
// its last beat only when another draw follows at once (keep).
task automatic send_draw(int k, output bit ok, input bit keep = 0);
    int b;
    int gap;
    int generation;
    generation = core_resets;
    ok = 0;
    b = draw_first_beat[k];
    forever begin
        gap = int'(beat_mem[b][143:128]);
        repeat (gap) begin
            @(negedge clk);
            if (core_resets != generation)
                return;
            draw_valid = 0;
        end
        @(negedge clk);
        if (core_resets != generation)
            return;
        draw_valid    = 1;
        draw_data     = beat_mem[b][127:0];
        sending_draw  = k;
        sending_first = beat_mem[b][144];
        for (int wait_cycles = 0; ; wait_cycles++) begin
            @(posedge clk);
            if (draw_valid && draw_ready === 1'b1 && rst_n)
                break;
            if (wait_cycles == 20000) begin
                error($sformatf("draw_ready low for 20000 cycles with beat %0d of draw %0d offered", b, k));
                @(negedge clk);
                draw_valid = 0;
                return;
            end
            // The reset has cleared draw_valid, and a newer draw may own it
            if (core_resets != generation)
                return;
        end
        if (beat_mem[b][145])
            break;
        b++;
    end
    ok = 1;
    if (!keep || int'(beat_mem[b + 1][143:128]) > 0)
        draw_idle();
endtask

task automatic draw_idle();
    @(negedge clk);
    draw_valid = 0;
endtask

// Sends draws [first, first + count) back to back as the files give them
task automatic send_draws(int first, int count, output bit ok);
    ok = 1;
    for (int k = first; k < first + count && ok; k++)
        send_draw(k, ok, k + 1 < first + count);
endtask

// ----------------------------------------------------------------------------
// L2 slave
// ----------------------------------------------------------------------------

bit     ar_outstanding [0:63];
bit     ar_presented   [0:63];
longint ar_line        [0:63];
longint ar_time        [0:63];
longint ar_ready_at    [0:63];
bit     ar_inject      [0:63];
longint last_error     [longint];
longint last_response  [longint];
longint ar_count_line  [longint];

int l2_latency_min;
int l2_latency_max;
int arready_stall_percent;
int arready_burst;
int error_percent;

bit     r_busy;
int     r_id;
logic   ar_held_valid;
logic [39:0] ar_held_address;
logic [5:0]  ar_held_id;

function automatic int outstanding_reads();
    int n = 0;
    for (int i = 0; i < 64; i++)
        n += int'(ar_outstanding[i]);
    return n;
endfunction

always @(negedge clk) begin
    int ready [$];
    int pick;
    logic [255:0] data;
    if (!rst_n) begin
        l2_arready <= 0;
        l2_rvalid  <= 0;
    end else begin
        if (arready_burst > 0)
            l2_arready <= ((cycle / arready_burst) % 3) == 2;
        else
            l2_arready <= ($urandom_range(0, 99) >= arready_stall_percent);

        if (!r_busy) begin
            ready.delete();
            for (int i = 0; i < 64; i++)
                if (ar_outstanding[i] && !ar_presented[i] && ar_ready_at[i] <= cycle + 1)
                    ready.push_back(i);
            if (ready.size() > 0) begin
                pick = ready[$urandom_range(0, ready.size() - 1)];
                r_busy = 1;
                r_id   = pick;
                ar_presented[pick] = 1;
                if (poison_line(ar_line[pick])) begin
                    data = {8{$urandom}};
                    l2_rresp <= poison_response(ar_line[pick]);
                end else if (ar_inject[pick]) begin
                    data = {8{$urandom}};
                    l2_rresp <= 2'd2 + 2'($urandom_range(0, 1));
                end else begin
                    if (read_is_torn(ar_line[pick], ar_time[pick], cycle + 1))
                        data = torn_data(ar_line[pick]);
                    else
                        data = heap_data(ar_line[pick], version_at(ar_line[pick], ar_time[pick]));
                    l2_rresp <= 2'd0;
                end
                l2_rvalid <= 1;
                l2_rdata  <= data;
                l2_rid    <= 6'(pick);
                l2_rlast  <= 1;
            end else
                l2_rvalid <= 0;
        end
    end
end

// ----------------------------------------------------------------------------
// Copy engine
// ----------------------------------------------------------------------------

task automatic send_notify(bit start, int id, longint base, int bytes, output longint handshake,
                           input bit keep = 0);
    int generation;
    generation = core_resets;
    @(negedge clk);
    notify_valid = 1;
    notify_start = start;
    notify_id    = 3'(id);
    notify_base  = 40'(base);
    notify_bytes = 20'(bytes);
    handshake = -1;
    for (int wait_cycles = 0; ; wait_cycles++) begin
        @(posedge clk);
        if (notify_valid && notify_ready === 1'b1 && rst_n) begin
            handshake = cycle + 1;
            break;
        end
        if (wait_cycles == 20000) begin
            error("notify_ready low for 20000 cycles");
            break;
        end
        if (core_resets != generation)
            return;
    end
    if (!keep)
        notify_idle();
endtask

task automatic notify_idle();
    @(negedge clk);
    notify_valid = 0;
endtask

// ----------------------------------------------------------------------------
// Resource table and credits
// ----------------------------------------------------------------------------

int     credit_limit;
int     credits_out;
longint credit_due [$];
int     table_latency_min;
int     table_latency_max;
logic [255:0] table_data [0:255];

always @(negedge clk) begin
    int give;
    logic [1:0] bits;
    give = 0;
    bits = 0;
    if (rst_n) begin
        while (give < 2 && credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
            void'(credit_due.pop_front());
            give++;
        end
        if (give == 2)
            bits = 2'b11;
        else if (give == 1)
            bits = $urandom_range(0, 1) ? 2'b10 : 2'b01;
    end
    update_credit <= bits;
end

task automatic clear_table();
    for (int i = 0; i < 256; i++)
        table_data[i] = 0;
endtask

// ----------------------------------------------------------------------------
// Scoreboard
// ----------------------------------------------------------------------------

bit dynamic_mode;
bit expect_open;
int expect_next;
int expect_limit;
int bind_next;
int bind_limit;
int suppressed_seen;

// A draw that may take one of several images has one block of expected
// updates per image. Its first update picks the block, and the others are
// skipped.
localparam int MAX_CHOICES = 8;

bit choice_open;
int choice_count;
int choice_taken;
int choice_first [0:MAX_CHOICES-1];
int choice_end   [0:MAX_CHOICES-1];

function automatic logic [255:0] expect_data(int e);
    return expect_zero(e) ? '0 : heap_data(expect_line(e), 0);
endfunction

function automatic void choose_image(int stage, int slot, logic [255:0] data);
    int e;
    choice_open  = 0;
    choice_taken = 0;
    for (int i = choice_count - 1; i >= 0; i--) begin
        e = choice_first[i];
        if (stage == expect_stage(e) && slot == expect_slot(e) && data === expect_data(e))
            choice_taken = i;
    end
    expect_next = choice_first[choice_taken];
endfunction

function automatic bit binding_allows(int b, logic [255:0] data);
    longint line;
    longint header;
    int     low;
    int     high;
    line   = bind_line(b);
    header = header_time[bind_draw(b)];
    if (poison_line(line))
        return data == 0;
    if (data == 0 && last_error.exists(line) && last_error[line] > header)
        return 1;
    low  = version_required(line, header);
    high = version_at(line, cycle + 1);
    for (int v = low; v <= high; v++)
        if (data == heap_data(line, v))
            return 1;
    return 0;
endfunction

function automatic string binding_text(int b);
    longint line = bind_line(b);
    return $sformatf("binding %0d of draw %0d (stage %0d slot %0d line %h, header edge %0d, versions %0d..%0d)",
                     b, bind_draw(b), bind_stage(b), bind_slot(b), line, header_time[bind_draw(b)],
                     version_required(line, header_time[bind_draw(b)]), version_at(line, cycle + 1));
endfunction

function automatic void accept_update(int port, int stage, int slot, logic [255:0] data);
    int e;
    int b;
    logic [255:0] expected;
    if (!expect_open) begin
        error($sformatf("update %0d (stage %0d slot %0d) with nothing expected", port, stage, slot));
        return;
    end
    if (!dynamic_mode) begin
        if (expect_next >= expect_limit) begin
            error($sformatf("update %0d (stage %0d slot %0d data %h) beyond the expected stream",
                            port, stage, slot, data[31:0]));
            return;
        end
        if (choice_open && expect_next == choice_first[0])
            choose_image(stage, slot, data);
        e = expect_next;
        expected = expect_data(e);
        if (stage != expect_stage(e) || slot != expect_slot(e) || data !== expected)
            error($sformatf("update %0d is stage %0d slot %0d data %h..., expected binding %0d: stage %0d slot %0d data %h... (line %h)",
                            port, stage, slot, data[63:0], expect_binding(e), expect_stage(e),
                            expect_slot(e), expected[63:0], expect_line(e)));
        expect_time[e] = cycle + 1;
        expect_next++;
        if (!choice_open && choice_count > 0 && expect_next == choice_end[choice_taken])
            expect_next = choice_end[choice_count - 1];
        table_data[stage * 64 + slot] = data;
        return;
    end

    // Oldest binding that this update can be, skipping those that may have
    // been suppressed against the table contents
    while (bind_next < bind_limit) begin
        b = bind_next;
        if (header_time[bind_draw(b)] < 0) begin
            error($sformatf("update %0d (stage %0d slot %0d) ahead of the header of draw %0d",
                            port, stage, slot, bind_draw(b)));
            return;
        end
        if (stage == bind_stage(b) && slot == bind_slot(b) && binding_allows(b, data)
            && (!bind_dedupe(b) || data != table_data[stage * 64 + slot])) begin
            table_data[stage * 64 + slot] = data;
            bind_next++;
            return;
        end
        if (bind_dedupe(b) && binding_allows(b, table_data[bind_stage(b) * 64 + bind_slot(b)])) begin
            bind_next++;
            suppressed_seen++;
            continue;
        end
        error($sformatf("update %0d is stage %0d slot %0d data %h..., which %s can neither send nor suppress",
                        port, stage, slot, data[63:0], binding_text(b)));
        bind_next++;
        return;
    end
    error($sformatf("update %0d (stage %0d slot %0d) after the last binding", port, stage, slot));
endfunction

// Bindings left at the end of a dynamic segment must all be suppressible
function automatic bit drain_suppressed(bit report);
    while (bind_next < bind_limit) begin
        if (header_time[bind_draw(bind_next)] < 0)
            return 1;
        if (!bind_dedupe(bind_next)
            || !binding_allows(bind_next, table_data[bind_stage(bind_next) * 64 + bind_slot(bind_next)])) begin
            if (report)
                error($sformatf("missing update for %s", binding_text(bind_next)));
            return 0;
        end
        bind_next++;
        suppressed_seen++;
    end
    return 1;
endfunction

// ----------------------------------------------------------------------------
// Monitor of the core clock
// ----------------------------------------------------------------------------

always @(posedge clk) begin
    int updates;
    int returned;
    int first_line;
    int w;
    longint now;
    now = cycle + 1;
    if (!rst_n) begin
        core_release_edge = NEVER - 8;
        if (core_checks_armed && (draw_ready !== 1'b0 || notify_ready !== 1'b0 || l2_rready !== 1'b0
                                  || l2_arvalid !== 1'b0 || update_valid !== 2'b00))
            error($sformatf("port ready or valid high while rst_n is low: draw_ready %b notify_ready %b l2_rready %b l2_arvalid %b update_valid %b",
                            draw_ready, notify_ready, l2_rready, l2_arvalid, update_valid));
        ar_held_valid = 0;
    end else if (core_checks_armed && now <= core_release_edge + 2) begin
        if (draw_ready !== 1'b0 || notify_ready !== 1'b0 || l2_rready !== 1'b0
            || l2_arvalid !== 1'b0 || update_valid !== 2'b00)
            error($sformatf("port ready or valid high at edge %0d after rst_n rose", now - core_release_edge));
    end else if (core_checks_armed) begin
        if ($isunknown({draw_ready, notify_ready, l2_rready, l2_arvalid, update_valid}))
            error("unknown value on a control output");
        if (l2_arvalid && $isunknown({l2_araddr, l2_arid, l2_arlen, l2_arsize, l2_arburst}))
            error("unknown AR payload");
        if ((update_valid[0] && $isunknown({update_stage[1:0], update_slot[5:0]}))
            || (update_valid[1] && $isunknown({update_stage[3:2], update_slot[11:6]})))
            error("unknown update stage or slot");

        // Draw intake
        if (draw_valid && draw_ready) begin
            last_activity = now;
            if (trace)
                $display("trace %0d: draw %0d beat %h%s", now, sending_draw, draw_data, sending_first ? " header" : "");
            if (sending_first) begin
                header_time[sending_draw] = now;
                cnt_draws++;
                cnt_lookups += draw_bindings[sending_draw];
            end
        end

        // AR channel: held stable until accepted, one read per entry
        if (ar_held_valid && (!l2_arvalid || l2_araddr !== ar_held_address || l2_arid !== ar_held_id))
            error($sformatf("AR request %h id %0d changed or dropped before l2_arready", ar_held_address, ar_held_id));
        ar_held_valid   = l2_arvalid && !l2_arready;
        ar_held_address = l2_araddr;
        ar_held_id      = l2_arid;
        if (l2_arvalid && l2_arready) begin
            last_activity = now;
            if (trace)
                $display("trace %0d: AR id %0d line %h", now, l2_arid, l2_araddr >> 5);
            cnt_ar++;
            if (l2_arlen !== 8'd0 || l2_arsize !== 3'd5 || l2_arburst !== 2'd1 || l2_araddr[4:0] !== 5'd0)
                error($sformatf("AR len %0d size %0d burst %0d address %h is not one aligned 32-byte beat",
                                l2_arlen, l2_arsize, l2_arburst, l2_araddr));
            if (ar_outstanding[l2_arid])
                error($sformatf("arid %0d issued again before its read returned (address %h, first %h)",
                                l2_arid, l2_araddr, ar_line[l2_arid] << 5));
            for (int i = 0; i < 64; i++)
                if (ar_outstanding[i] && i != int'(l2_arid) && ar_line[i] == longint'(l2_araddr >> 5))
                    error($sformatf("second gather of line %h (arid %0d) while arid %0d has it in flight",
                                    l2_araddr >> 5, l2_arid, i));
            ar_outstanding[l2_arid] = 1;
            ar_presented[l2_arid]   = 0;
            ar_line[l2_arid]        = longint'(l2_araddr >> 5);
            ar_time[l2_arid]        = now;
            ar_ready_at[l2_arid]    = now + $urandom_range(l2_latency_min, l2_latency_max);
            ar_inject[l2_arid]      = $urandom_range(0, 99) < error_percent;
            if (ar_count_line.exists(longint'(l2_araddr >> 5)))
                ar_count_line[longint'(l2_araddr >> 5)]++;
            else
                ar_count_line[longint'(l2_araddr >> 5)] = 1;
        end

        // R channel
        if (l2_rvalid && l2_rready) begin
            last_activity = now;
            if (trace)
                $display("trace %0d: R id %0d line %h resp %0d data %h", now, l2_rid, ar_line[l2_rid], l2_rresp, l2_rdata[63:0]);
            ar_outstanding[l2_rid] = 0;
            last_response[ar_line[l2_rid]] = now;
            if (l2_rresp[1]) begin
                cnt_errors++;
                last_error[ar_line[l2_rid]] = now;
            end
            r_busy = 0;
        end

        // Heap-write notifications
        if (notify_valid && notify_ready) begin
            last_activity = now;
            if (trace)
                $display("trace %0d: notify %s id %0d base %h bytes %0d", now, notify_start ? "start" : "end",
                         notify_id, notify_base, notify_bytes);
            if (notify_start) begin
                if (open_write[notify_id] >= 0)
                    error($sformatf("bench: write id %0d started twice", notify_id));
                write_first_line.push_back(longint'(notify_base >> 5));
                write_last_line.push_back(notify_bytes == 0 ? longint'(notify_base >> 5) - 1
                                                            : longint'((notify_base + 40'(notify_bytes) - 1) >> 5));
                write_start.push_back(now);
                write_end.push_back(NEVER);
                open_write[notify_id] = write_start.size() - 1;
            end else begin
                w = open_write[notify_id];
                if (w >= 0)
                    write_end[w] = now;
                open_write[notify_id] = -1;
            end
        end

        // Updates under credits, update 0 first
        updates  = int'(update_valid[0]) + int'(update_valid[1]);
        returned = int'(update_credit[0]) + int'(update_credit[1]);
        if (updates > 0) begin
            if (credits_out + updates > credit_limit)
                error($sformatf("%0d updates with %0d credits out of %0d", updates, credits_out, credit_limit));
            if (first_update_time < 0)
                first_update_time = now;
            last_update_time = now;
            last_activity = now;
            if (trace)
                $display("trace %0d: update %b: %0d/%0d %h, %0d/%0d %h", now, update_valid,
                         update_stage[1:0], update_slot[5:0], update_data[63:0],
                         update_stage[3:2], update_slot[11:6], update_data[319:256]);
            if (update_valid[0])
                accept_update(0, int'(update_stage[1:0]), int'(update_slot[5:0]), update_data[255:0]);
            if (update_valid[1])
                accept_update(1, int'(update_stage[3:2]), int'(update_slot[11:6]), update_data[511:256]);
            for (int u = 0; u < updates; u++)
                credit_due.push_back(now + $urandom_range(table_latency_min, table_latency_max));
            credit_due.sort();
            cnt_updates += updates;
        end
        credits_out += updates - returned;
        if (credits_out < 0)
            error("bench: more credits returned than updates received");
    end
end

// ----------------------------------------------------------------------------
// Reset of the core domain and of everything that shares rst_n
// ----------------------------------------------------------------------------

task automatic core_state_reset();
    core_resets++;
    expect_open = 0;
    for (int i = 0; i < 64; i++) begin
        ar_outstanding[i] = 0;
        ar_presented[i]   = 0;
    end
    r_busy = 0;
    ar_held_valid = 0;
    credit_due.delete();
    credits_out = 0;
    clear_table();
    cnt_draws = 0;
    cnt_lookups = 0;
    cnt_updates = 0;
    cnt_errors = 0;
    cnt_ar = 0;
    for (int i = 0; i < 8; i++) begin
        if (open_write[i] >= 0)
            write_end[open_write[i]] = cycle;
        open_write[i] = -1;
    end
    draw_valid   = 0;
    notify_valid = 0;
endtask

// Reset pins change at random phases, but never within 10 ps of an edge of
// either clock, where the monitors and the asynchronous reset would race
function automatic bit near_edge(real period);
    real phase;
    phase = $realtime - period * $floor($realtime / period);
    return phase < 0.01 || phase > period - 0.01;
endfunction

task automatic clear_of_edges();
    while (near_edge(period_ns / 2.0) || near_edge_ring())
        #0.007;
endtask

function automatic bit near_edge_ring();
    real phase;
    phase = $realtime - 1.3 - 2.5 * $floor(($realtime - 1.3) / 2.5);
    return phase < 0.01 || phase > 2.5 - 0.01;
endfunction

task automatic core_reset(int cycles = 4);
    #(($urandom_range(1, 999) / 1000.0) * period_ns);
    clear_of_edges();
    rst_n = 0;
    core_state_reset();
    #(cycles * period_ns + 0.002);
    clear_of_edges();
    rst_n = 1;
    note_core_release();
endtask

// Edge numbers after a release count from the first rising edge after it
function automatic void note_core_release();
    reset_release_cycle = cycle;
    core_release_edge   = cycle;
endfunction
