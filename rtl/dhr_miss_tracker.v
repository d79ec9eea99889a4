// ----------------------------------------------------------------------------
// dhr_miss_tracker.v : MSHR entries, L2 gathers, fill buffer, waiter drain
// ----------------------------------------------------------------------------

module dhr_miss_tracker #(
    parameter MSHR_ENTRIES = 16
) (
    input  wire                       clk,
    input  wire                       reset_n,
    input  wire                       scan_en,

    // Lookups in tag compare
    input  wire [1:0]                 lane_valid,
    input  wire [1:0]                 lane_hit,
    input  wire [69:0]                lane_line,
    input  wire [11:0]                lane_rob_index,
    output reg                        mshr_room,

    // Entry events for the hazard table
    output wire [MSHR_ENTRIES-1:0]    entry_allocate0,
    output wire [MSHR_ENTRIES-1:0]    entry_allocate1,
    output wire [MSHR_ENTRIES-1:0]    entry_free,
    output wire [MSHR_ENTRIES*35-1:0] entry_line,
    input  wire [MSHR_ENTRIES-1:0]    entry_overlap_clear,
    input  wire [MSHR_ENTRIES-1:0]    entry_start_meets,

    // Fill writer
    output wire                       fill_request,
    output wire                       fill_keep,
    output wire [34:0]                fill_line,
    output wire [255:0]               fill_data,

    // Waiter drain
    output wire [1:0]                 drain_valid,
    output wire [11:0]                drain_rob_index,
    output wire                       drain_zero,
    input  wire [1:0]                 drain_taken,

    // L2 read port
    output reg                        l2_arvalid,
    output wire [39:0]                l2_araddr,
    output reg  [5:0]                 l2_arid,
    output wire [7:0]                 l2_arlen,
    output wire [2:0]                 l2_arsize,
    output wire [1:0]                 l2_arburst,
    input  wire                       l2_arready,
    input  wire                       l2_rvalid,
    input  wire [255:0]               l2_rdata,
    input  wire [5:0]                 l2_rid,
    input  wire [1:0]                 l2_rresp,
    output reg                        l2_rready,

    // Command and status
    input  wire                       cmd_valid,
    input  wire [3:0]                 cmd_code,
    output reg                        axi_error_sticky,

    // Events
    output wire [1:0]                 count_misses,
    output wire [1:0]                 count_merges,
    output wire [1:0]                 count_refetches,
    output wire [1:0]                 count_errors
);

    localparam [1:0] STATE_FREE   = 2'd0;
    localparam [1:0] STATE_WAIT   = 2'd1;
    localparam [1:0] STATE_ISSUED = 2'd2;
    localparam [1:0] STATE_FILLED = 2'd3;

    localparam [1:0] WRITE_NEEDED  = 2'd0;
    localparam [1:0] WRITE_STARTED = 2'd1;
    localparam [1:0] WRITE_DONE    = 2'd2;

    localparam [5:0] ENTRY_COUNT      = MSHR_ENTRIES[5:0];
    localparam [3:0] CODE_CLEAR_ERROR = 4'd3;
    localparam [1:0] RESPONSE_SLVERR  = 2'd2;
    localparam [1:0] RESPONSE_DECERR  = 2'd3;

    integer e;
    integer r;
    genvar  g;

    reg  [2*MSHR_ENTRIES-1:0] state;
    reg  [MSHR_ENTRIES-1:0]   stale;
    reg  [MSHR_ENTRIES-1:0]   reissue;
    reg  [8*MSHR_ENTRIES-1:0] waiters;

    reg  [MSHR_ENTRIES-1:0]   is_free;
    reg  [MSHR_ENTRIES-1:0]   is_wait;
    reg  [MSHR_ENTRIES-1:0]   is_issued;
    reg  [MSHR_ENTRIES-1:0]   is_busy;
    reg  [MSHR_ENTRIES-1:0]   no_waiters;

    always @(*) begin
        for (e = 0; e < MSHR_ENTRIES; e = e + 1) begin
            is_free[e]    = state[2*e +: 2] == STATE_FREE;
            is_wait[e]    = state[2*e +: 2] == STATE_WAIT;
            is_issued[e]  = state[2*e +: 2] == STATE_ISSUED;
            is_busy[e]    = state[2*e +: 2] != STATE_FREE;
            no_waiters[e] = waiters[8*e +: 8] == 8'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Merge compare
    // ------------------------------------------------------------------------
    wire [34:0] line0 = lane_line[34:0];
    wire [34:0] line1 = lane_line[69:35];
    wire [5:0]  rob0  = lane_rob_index[5:0];
    wire [5:0]  rob1  = lane_rob_index[11:6];
    wire        miss0 = lane_valid[0] && !lane_hit[0];
    wire        miss1 = lane_valid[1] && !lane_hit[1];

    wire [MSHR_ENTRIES-1:0] match0;
    wire [MSHR_ENTRIES-1:0] match1;

    generate
        for (g = 0; g < MSHR_ENTRIES; g = g + 1) begin : compare
            assign match0[g] = is_busy[g] && (entry_line[35*g +: 35] == line0);
            assign match1[g] = is_busy[g] && (entry_line[35*g +: 35] == line1);
        end
    endgenerate

    wire any_match0 = |match0;
    wire any_match1 = |match1;
    wire allocate0  = miss0 && !any_match0;
    wire allocate1  = miss1 && !any_match1;
    wire merge0     = miss0 && any_match0;
    wire merge1     = miss1 && any_match1;

    reg [5:0] match_index0;
    reg [5:0] match_index1;

    always @(*) begin
        match_index0 = 6'd0;
        match_index1 = 6'd0;
        for (e = 0; e < MSHR_ENTRIES; e = e + 1) begin
            match_index0 = match_index0 | (match0[e] ? e[5:0] : 6'd0);
            match_index1 = match_index1 | (match1[e] ? e[5:0] : 6'd0);
        end
    end

    // ------------------------------------------------------------------------
    // Free entry picks
    // ------------------------------------------------------------------------
    // Two free entries are held one cycle ahead, one per lane. The next picks
    // exclude the current ones, so a pick allocated at this edge is never
    // chosen again.
    reg  [5:0] pick0;
    reg  [5:0] pick1;
    reg        pick0_valid;
    reg        pick1_valid;

    reg  [MSHR_ENTRIES-1:0] pick0_select;
    reg  [MSHR_ENTRIES-1:0] pick1_select;

    always @(*) begin
        for (e = 0; e < MSHR_ENTRIES; e = e + 1) begin
            pick0_select[e] = pick0_valid && (pick0 == e[5:0]);
            pick1_select[e] = pick1_valid && (pick1 == e[5:0]);
        end
    end

    wire [MSHR_ENTRIES-1:0] candidates = is_free & ~pick0_select & ~pick1_select;

    reg  [5:0] lowest;
    reg  [5:0] highest;

    always @(*) begin
        lowest  = 6'd0;
        highest = 6'd0;
        for (e = MSHR_ENTRIES - 1; e >= 0; e = e - 1) begin
            if (candidates[e]) begin
                lowest = e[5:0];
            end
        end
        for (e = 0; e < MSHR_ENTRIES; e = e + 1) begin
            if (candidates[e]) begin
                highest = e[5:0];
            end
        end
    end

    wire any_candidate  = |candidates;
    wire refresh0       = allocate0 || !pick0_valid;
    wire refresh1       = allocate1 || !pick1_valid;
    wire highest_usable = any_candidate && !(refresh0 && (highest == lowest));

    always @(posedge clk) begin
        if (!reset_n) begin
            pick0       <= 6'd0;
            pick1       <= 6'd0;
            pick0_valid <= 1'b0;
            pick1_valid <= 1'b0;
        end else begin
            if (refresh0) begin
                pick0       <= lowest;
                pick0_valid <= any_candidate;
            end
            if (refresh1) begin
                pick1       <= highest;
                pick1_valid <= highest_usable;
            end
        end
    end

    assign entry_allocate0 = allocate0 ? pick0_select : {MSHR_ENTRIES{1'b0}};
    assign entry_allocate1 = allocate1 ? pick1_select : {MSHR_ENTRIES{1'b0}};

    wire [MSHR_ENTRIES-1:0] allocate = entry_allocate0 | entry_allocate1;
    wire [MSHR_ENTRIES-1:0] target0  = any_match0 ? match0 : pick0_select;
    wire [MSHR_ENTRIES-1:0] target1  = any_match1 ? match1 : pick1_select;
    wire [5:0]              target_index0 = any_match0 ? match_index0 : pick0;
    wire [5:0]              target_index1 = any_match1 ? match_index1 : pick1;

    wire [MSHR_ENTRIES-1:0] waiter_added = (miss0 ? target0 : {MSHR_ENTRIES{1'b0}})
                                         | (miss1 ? target1 : {MSHR_ENTRIES{1'b0}});

    // ------------------------------------------------------------------------
    // Entry lines
    // ------------------------------------------------------------------------
    generate
        for (g = 0; g < MSHR_ENTRIES; g = g + 1) begin : line_store
            wire        line_clk;
            reg  [34:0] line;

            dhr_clock_gate u_line_gate (
                .clk         (clk),
                .enable      (allocate[g]),
                .test_enable (scan_en),
                .gated_clk   (line_clk)
            );

            always @(posedge line_clk) begin
                line <= pick0_select[g] ? line0 : line1;
            end

            assign entry_line[35*g +: 35] = line;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Room for new misses
    // ------------------------------------------------------------------------
    // Lookups are granted only while four entries are free: two may allocate
    // at this edge and two more from the lookups granted now.
    reg  [5:0] free_count;
    wire       free_now;
    wire [5:0] free_count_next = free_count
                               - {5'd0, allocate0}
                               - {5'd0, allocate1}
                               + {5'd0, free_now};

    always @(posedge clk) begin
        if (!reset_n) begin
            free_count <= ENTRY_COUNT;
            mshr_room  <= 1'b0;
        end else begin
            free_count <= free_count_next;
            mshr_room  <= free_count_next >= 6'd4;
        end
    end

    // ------------------------------------------------------------------------
    // Gather issue
    // ------------------------------------------------------------------------
    // The candidate and AR registers load together whenever the AR slot is
    // empty or l2_arready is high, so l2_arready is only a hold select. The
    // entry state follows one cycle later from issue_mark, and until then the
    // loaded entry is kept out of the ready set.
    reg        candidate_valid;
    reg  [5:0] candidate;
    reg        loaded;
    reg  [5:0] loaded_entry;
    reg  [34:0] request_line;
    reg  [MSHR_ENTRIES-1:0] round_robin_mask;

    reg  [MSHR_ENTRIES-1:0] candidate_select;
    reg  [MSHR_ENTRIES-1:0] issue_mark;

    always @(*) begin
        for (e = 0; e < MSHR_ENTRIES; e = e + 1) begin
            candidate_select[e] = candidate_valid && (candidate == e[5:0]);
            issue_mark[e]       = loaded && (loaded_entry == e[5:0]);
        end
    end

    wire [MSHR_ENTRIES-1:0] issue_ready  = is_wait & entry_overlap_clear & ~candidate_select & ~issue_mark;
    wire [MSHR_ENTRIES-1:0] ready_masked = issue_ready & round_robin_mask;

    reg [5:0] first_ready;
    reg [5:0] first_masked;

    always @(*) begin
        first_ready  = 6'd0;
        first_masked = 6'd0;
        for (e = MSHR_ENTRIES - 1; e >= 0; e = e - 1) begin
            if (issue_ready[e]) begin
                first_ready = e[5:0];
            end
            if (ready_masked[e]) begin
                first_masked = e[5:0];
            end
        end
    end

    wire       next_valid = |issue_ready;
    wire [5:0] next_entry = (|ready_masked) ? first_masked : first_ready;

    reg [34:0] candidate_line;

    always @(*) begin
        candidate_line = 35'd0;
        for (e = 0; e < MSHR_ENTRIES; e = e + 1) begin
            candidate_line = candidate_line | (candidate_select[e] ? entry_line[35*e +: 35] : 35'd0);
        end
    end

    wire ar_load           = l2_arready || !l2_arvalid;
    wire candidate_refresh = ar_load || !candidate_valid;

    always @(posedge clk) begin : issue_registers
        integer n;

        if (!reset_n) begin
            l2_arvalid       <= 1'b0;
            l2_arid          <= 6'd0;
            request_line     <= 35'd0;
            candidate_valid  <= 1'b0;
            candidate        <= 6'd0;
            loaded           <= 1'b0;
            loaded_entry     <= 6'd0;
            round_robin_mask <= {MSHR_ENTRIES{1'b0}};
        end else begin
            if (ar_load) begin
                l2_arvalid   <= candidate_valid;
                l2_arid      <= candidate;
                request_line <= candidate_line;
            end
            if (candidate_refresh) begin
                candidate_valid <= next_valid;
                candidate       <= next_entry;
            end
            if (candidate_refresh && next_valid) begin
                for (n = 0; n < MSHR_ENTRIES; n = n + 1) begin
                    round_robin_mask[n] <= n[5:0] > next_entry;
                end
            end
            loaded       <= ar_load && candidate_valid;
            loaded_entry <= candidate;
        end
    end

    assign l2_araddr  = {request_line, 5'd0};
    assign l2_arlen   = 8'd0;
    assign l2_arsize  = 3'd5;
    assign l2_arburst = 2'd1;

    // ------------------------------------------------------------------------
    // Read data capture
    // ------------------------------------------------------------------------
    wire         capture_clk;
    reg          response_valid;
    reg  [255:0] response_data;
    reg  [5:0]   response_id;
    reg  [1:0]   response_code;

    dhr_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (l2_rready),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        response_data <= l2_rdata;
        response_id   <= l2_rid;
        response_code <= l2_rresp;
    end

    reg [MSHR_ENTRIES-1:0] response_select;

    always @(*) begin
        for (e = 0; e < MSHR_ENTRIES; e = e + 1) begin
            response_select[e] = response_valid && (response_id == e[5:0]);
        end
    end

    reg  fill_valid;
    wire response_error  = (response_code == RESPONSE_SLVERR) || (response_code == RESPONSE_DECERR);
    wire response_usable = |(response_select & is_issued & ~stale & ~entry_start_meets);
    wire response_load   = response_usable && !fill_valid;
    wire response_drop   = response_valid && !response_usable;
    wire response_done   = response_load || response_drop;

    wire [MSHR_ENTRIES-1:0] requeue_on_response = response_drop ? (response_select & is_issued) : {MSHR_ENTRIES{1'b0}};
    wire [MSHR_ENTRIES-1:0] fill_on_response    = response_load ? response_select : {MSHR_ENTRIES{1'b0}};

    wire response_valid_next = (l2_rvalid && l2_rready) || (response_valid && !response_done);

    always @(posedge clk) begin
        if (!reset_n) begin
            response_valid <= 1'b0;
            l2_rready      <= 1'b0;
        end else begin
            response_valid <= response_valid_next;
            l2_rready      <= !response_valid_next;
        end
    end

    // ------------------------------------------------------------------------
    // Fill buffer
    // ------------------------------------------------------------------------
    wire         buffer_clk;
    reg  [255:0] fill_buffer;
    reg  [5:0]   fill_entry;
    reg          fill_error;
    reg  [1:0]   fill_write_state;

    reg [MSHR_ENTRIES-1:0] fill_select;

    always @(*) begin
        for (e = 0; e < MSHR_ENTRIES; e = e + 1) begin
            fill_select[e] = fill_valid && (fill_entry == e[5:0]);
        end
    end

    // A start that meets the buffered line drops the buffer, so the remaining
    // waiters and any later merges wait for the line fetched again.
    wire fill_written = fill_write_state == WRITE_DONE;
    wire fill_stale   = |(fill_select & entry_start_meets);

    assign free_now = fill_valid
                   && fill_written
                   && |(fill_select & no_waiters)
                   && !(|(fill_select & waiter_added));

    assign entry_free = free_now ? fill_select : {MSHR_ENTRIES{1'b0}};

    // The buffer and its entry number load on any response while the buffer
    // is free, a superset of response_load. Both are read only while
    // fill_valid is set, and fill_valid is set only by response_load, so a
    // response that is dropped leaves nothing behind. The enable then comes
    // from two flops: response_load, through the start compare, missed the
    // gate's early clock by 88 ps at SS after the clock tree.
    wire buffer_load = response_valid && !fill_valid;

    dhr_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (buffer_load),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    always @(posedge buffer_clk) begin
        fill_buffer <= response_data;
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            fill_valid       <= 1'b0;
            fill_entry       <= 6'd0;
            fill_error       <= 1'b0;
            fill_write_state <= WRITE_NEEDED;
        end else begin
            if (response_load) begin
                fill_valid <= 1'b1;
            end else if (free_now || fill_stale) begin
                fill_valid <= 1'b0;
            end
            if (buffer_load) begin
                fill_entry <= response_id;
            end
            if (response_load) begin
                fill_error <= response_error;
            end
            if (response_load) begin
                fill_write_state <= response_error ? WRITE_DONE : WRITE_NEEDED;
            end else if (fill_request) begin
                fill_write_state <= WRITE_STARTED;
            end else if (fill_write_state == WRITE_STARTED) begin
                fill_write_state <= WRITE_DONE;
            end
        end
    end

    reg [34:0] buffered_line;

    always @(*) begin
        buffered_line = 35'd0;
        for (e = 0; e < MSHR_ENTRIES; e = e + 1) begin
            buffered_line = buffered_line | (fill_select[e] ? entry_line[35*e +: 35] : 35'd0);
        end
    end

    assign fill_request = fill_valid && (fill_write_state == WRITE_NEEDED);
    assign fill_keep    = fill_valid && (fill_write_state == WRITE_STARTED);
    assign fill_line    = buffered_line;
    assign fill_data    = fill_buffer;
    assign drain_zero   = fill_error;

    // ------------------------------------------------------------------------
    // Pending tables
    // ------------------------------------------------------------------------
    // One table per lane, indexed by ROB index: a pending bit and the entry
    // whose line the ROB entry waits for.
    reg  [127:0] pending;
    reg  [767:0] pending_entry;
    reg  [127:0] drain_match;

    always @(*) begin
        for (r = 0; r < 128; r = r + 1) begin
            drain_match[r] = fill_valid && pending[r] && (pending_entry[6*r +: 6] == fill_entry);
        end
    end

    reg [5:0] drain_first0;
    reg [5:0] drain_first1;

    always @(*) begin
        drain_first0 = 6'd0;
        drain_first1 = 6'd0;
        for (r = 63; r >= 0; r = r - 1) begin
            if (drain_match[r]) begin
                drain_first0 = r[5:0];
            end
            if (drain_match[64 + r]) begin
                drain_first1 = r[5:0];
            end
        end
    end

    assign drain_valid     = {|drain_match[127:64], |drain_match[63:0]};
    assign drain_rob_index = {drain_first1, drain_first0};

    always @(posedge clk) begin : pending_flags
        integer q;

        for (q = 0; q < 64; q = q + 1) begin
            if (!reset_n) begin
                pending[q] <= 1'b0;
            end else if (miss0 && (rob0 == q[5:0])) begin
                pending[q] <= 1'b1;
            end else if (drain_taken[0] && (drain_first0 == q[5:0])) begin
                pending[q] <= 1'b0;
            end
            if (!reset_n) begin
                pending[64 + q] <= 1'b0;
            end else if (miss1 && (rob1 == q[5:0])) begin
                pending[64 + q] <= 1'b1;
            end else if (drain_taken[1] && (drain_first1 == q[5:0])) begin
                pending[64 + q] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin : pending_entries
        integer q;

        for (q = 0; q < 64; q = q + 1) begin
            if (miss0 && (rob0 == q[5:0])) begin
                pending_entry[6*q +: 6] <= target_index0;
            end
            if (miss1 && (rob1 == q[5:0])) begin
                pending_entry[6*(64 + q) +: 6] <= target_index1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entry state
    // ------------------------------------------------------------------------
    // Waiter counts rise at the allocation or merge edge and fall as each
    // waiter is written, so an entry is never freed while a merge lands.
    wire [1:0] drained = {1'b0, drain_taken[0]} + {1'b0, drain_taken[1]};

    always @(posedge clk) begin : waiter_counts
        integer n;

        for (n = 0; n < MSHR_ENTRIES; n = n + 1) begin
            if (!reset_n) begin
                waiters[8*n +: 8] <= 8'd0;
            end else begin
                waiters[8*n +: 8] <= waiters[8*n +: 8]
                                   + {7'd0, waiter_added[n]}
                                   - (fill_select[n] ? {6'd0, drained} : 8'd0);
            end
        end
    end

    always @(posedge clk) begin : entry_states
        integer n;

        for (n = 0; n < MSHR_ENTRIES; n = n + 1) begin
            if (!reset_n) begin
                state[2*n +: 2] <= STATE_FREE;
                stale[n]        <= 1'b0;
                reissue[n]      <= 1'b0;
            end else begin
                case (state[2*n +: 2])
                    STATE_FREE: begin
                        if (allocate[n]) begin
                            state[2*n +: 2] <= STATE_WAIT;
                            stale[n]        <= 1'b0;
                            reissue[n]      <= 1'b0;
                        end
                    end
                    STATE_WAIT: begin
                        if (issue_mark[n]) begin
                            state[2*n +: 2] <= STATE_ISSUED;
                            stale[n]        <= !entry_overlap_clear[n] || entry_start_meets[n];
                            reissue[n]      <= 1'b0;
                        end
                    end
                    STATE_ISSUED: begin
                        if (requeue_on_response[n]) begin
                            state[2*n +: 2] <= STATE_WAIT;
                            stale[n]        <= 1'b0;
                            reissue[n]      <= 1'b1;
                        end else if (fill_on_response[n]) begin
                            state[2*n +: 2] <= STATE_FILLED;
                        end else if (entry_start_meets[n]) begin
                            stale[n] <= 1'b1;
                        end
                    end
                    default: begin
                        if (entry_free[n]) begin
                            state[2*n +: 2] <= STATE_FREE;
                        end else if (entry_start_meets[n]) begin
                            state[2*n +: 2] <= STATE_WAIT;
                            reissue[n]      <= 1'b1;
                        end
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Error status and events
    // ------------------------------------------------------------------------
    wire error_seen = response_done && response_error;

    always @(posedge clk) begin
        if (!reset_n) begin
            axi_error_sticky <= 1'b0;
        end else if (error_seen) begin
            axi_error_sticky <= 1'b1;
        end else if (cmd_valid && (cmd_code == CODE_CLEAR_ERROR)) begin
            axi_error_sticky <= 1'b0;
        end
    end

    assign count_misses    = {1'b0, allocate0} + {1'b0, allocate1};
    assign count_merges    = {1'b0, merge0} + {1'b0, merge1};
    assign count_refetches = {1'b0, |(issue_mark & reissue)};
    assign count_errors    = {1'b0, error_seen};

endmodule
