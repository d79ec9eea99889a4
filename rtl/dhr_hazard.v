// ----------------------------------------------------------------------------
// dhr_hazard.v : pending heap-write ranges and overlap vectors
// ----------------------------------------------------------------------------

module dhr_hazard #(
    parameter MSHR_ENTRIES = 16
) (
    input  wire                       clk,
    input  wire                       reset_n,
    input  wire                       scan_en,

    // Heap-write notifications
    input  wire                       notify_valid,
    input  wire                       notify_start,
    input  wire [2:0]                 notify_id,
    input  wire [39:0]                notify_base,
    input  wire [19:0]                notify_bytes,
    output reg                        notify_ready,

    // Command
    input  wire                       cmd_valid,
    input  wire [3:0]                 cmd_code,

    // Lookups in tag compare and MSHR entries
    input  wire [69:0]                lane_line,
    input  wire [MSHR_ENTRIES-1:0]    entry_allocate0,
    input  wire [MSHR_ENTRIES-1:0]    entry_allocate1,
    input  wire [MSHR_ENTRIES-1:0]    entry_free,
    input  wire [MSHR_ENTRIES*35-1:0] entry_line,
    output wire [MSHR_ENTRIES-1:0]    entry_overlap_clear,
    output wire [MSHR_ENTRIES-1:0]    entry_start_meets,

    // Cache and events
    output wire                       cache_flush,
    output wire [1:0]                 count_gathers_held
);

    localparam [3:0] CODE_FLUSH = 4'd1;

    integer i;
    genvar  g;

    // ------------------------------------------------------------------------
    // Notification register
    // ------------------------------------------------------------------------
    reg        notice_valid;
    reg        notice_start;
    reg [2:0]  notice_id;
    reg [39:0] notice_base;
    reg [19:0] notice_bytes;

    always @(posedge clk) begin
        if (!reset_n) begin
            notify_ready <= 1'b0;
            notice_valid <= 1'b0;
        end else begin
            notify_ready <= 1'b1;
            notice_valid <= notify_valid && notify_ready;
        end
    end

    always @(posedge clk) begin
        if (notify_valid) begin
            notice_start <= notify_start;
            notice_id    <= notify_id;
            notice_base  <= notify_base;
            notice_bytes <= notify_bytes;
        end
    end

    // ------------------------------------------------------------------------
    // Notified range
    // ------------------------------------------------------------------------
    // A range that runs past the top of the address space is clipped there.
    wire        start_now = notice_valid && notice_start;
    wire        end_now   = notice_valid && !notice_start;
    wire [35:0] last_byte_line;
    wire [4:0]  unused_last_offset;
    wire [34:0] first_line = notice_base[39:5];
    wire [34:0] last_line  = last_byte_line[35] ? {35{1'b1}} : last_byte_line[34:0];

    assign {last_byte_line, unused_last_offset} = {1'b0, notice_base} + {21'd0, notice_bytes} - 41'd1;
    wire        nonempty   = |notice_bytes;
    wire        start_real = start_now && nonempty;
    wire [7:0]  notice_select = 8'd1 << notice_id;
    wire [7:0]  start_bits = start_now ? notice_select : 8'd0;
    wire [7:0]  end_bits   = end_now ? notice_select : 8'd0;
    wire [7:0]  superseded = notice_valid ? notice_select : 8'd0;

    assign cache_flush = start_now || (cmd_valid && (cmd_code == CODE_FLUSH));

    // ------------------------------------------------------------------------
    // Pending-write table
    // ------------------------------------------------------------------------
    reg  [7:0]   range_valid;
    wire [279:0] range_first;
    wire [279:0] range_last;

    always @(posedge clk) begin : range_flags
        integer j;

        if (!reset_n) begin
            range_valid <= 8'd0;
        end else begin
            for (j = 0; j < 8; j = j + 1) begin
                if (start_bits[j]) begin
                    range_valid[j] <= nonempty;
                end else if (end_bits[j]) begin
                    range_valid[j] <= 1'b0;
                end
            end
        end
    end

    generate
        for (g = 0; g < 8; g = g + 1) begin : range_store
            wire        range_clk;
            reg  [34:0] first;
            reg  [34:0] last;

            dhr_clock_gate u_range_gate (
                .clk         (clk),
                .enable      (start_bits[g]),
                .test_enable (scan_en),
                .gated_clk   (range_clk)
            );

            always @(posedge range_clk) begin
                first <= first_line;
                last  <= last_line;
            end

            assign range_first[35*g +: 35] = first;
            assign range_last[35*g +: 35]  = last;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Overlap at allocation
    // ------------------------------------------------------------------------
    // The stored range of the notified id is replaced at this edge, so its
    // compare is taken from the notification instead.
    wire [34:0] line0 = lane_line[34:0];
    wire [34:0] line1 = lane_line[69:35];
    wire        new_meets0 = start_real && (line0 >= first_line) && (line0 <= last_line);
    wire        new_meets1 = start_real && (line1 >= first_line) && (line1 <= last_line);

    reg [7:0] stored_meets0;
    reg [7:0] stored_meets1;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            stored_meets0[i] = range_valid[i]
                            && (line0 >= range_first[35*i +: 35])
                            && (line0 <= range_last[35*i +: 35]);
            stored_meets1[i] = range_valid[i]
                            && (line1 >= range_first[35*i +: 35])
                            && (line1 <= range_last[35*i +: 35]);
        end
    end

    wire [7:0] allocate_vector0 = (stored_meets0 & ~superseded) | (new_meets0 ? notice_select : 8'd0);
    wire [7:0] allocate_vector1 = (stored_meets1 & ~superseded) | (new_meets1 ? notice_select : 8'd0);

    // ------------------------------------------------------------------------
    // Overlap vectors
    // ------------------------------------------------------------------------
    generate
        for (g = 0; g < MSHR_ENTRIES; g = g + 1) begin : entry_compare
            wire [34:0] line = entry_line[35*g +: 35];

            assign entry_start_meets[g] = start_real && (line >= first_line) && (line <= last_line);
        end
    endgenerate

    reg [8*MSHR_ENTRIES-1:0] overlap;
    reg [MSHR_ENTRIES-1:0]   held;

    always @(posedge clk) begin : overlap_update
        integer e;

        for (e = 0; e < MSHR_ENTRIES; e = e + 1) begin
            if (!reset_n) begin
                overlap[8*e +: 8] <= 8'd0;
                held[e]           <= 1'b0;
            end else if (entry_allocate0[e]) begin
                overlap[8*e +: 8] <= allocate_vector0;
                held[e]           <= |allocate_vector0;
            end else if (entry_allocate1[e]) begin
                overlap[8*e +: 8] <= allocate_vector1;
                held[e]           <= |allocate_vector1;
            end else begin
                overlap[8*e +: 8] <= (overlap[8*e +: 8] | (entry_start_meets[e] ? start_bits : 8'd0)) & ~end_bits;
                held[e]           <= held[e] || entry_start_meets[e];
            end
        end
    end

    generate
        for (g = 0; g < MSHR_ENTRIES; g = g + 1) begin : overlap_flag
            assign entry_overlap_clear[g] = overlap[8*g +: 8] == 8'd0;
        end
    endgenerate

    // An entry that was held is counted once, when it is freed, so one
    // event a cycle is enough.
    assign count_gathers_held = {1'b0, |(entry_free & held)};

endmodule
