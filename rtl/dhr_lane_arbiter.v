// ----------------------------------------------------------------------------
// dhr_lane_arbiter.v : issue queues, bank grant and fill writer
// ----------------------------------------------------------------------------

module dhr_lane_arbiter (
    input  wire         clk,
    input  wire         reset_n,

    // Bindings from expand
    input  wire [1:0]   bind_valid,
    output wire [1:0]   bind_ready,
    input  wire [69:0]  bind_line,
    input  wire [11:0]  bind_rob_index,

    // Granted lookups
    output wire [1:0]   lookup_valid,
    output wire [69:0]  lookup_line,
    output wire [11:0]  lookup_rob_index,

    // Tag macros, index 2 x bank + way
    output reg  [3:0]   tag_enable,
    output reg  [3:0]   tag_write,
    output reg  [23:0]  tag_address,
    output wire [27:0]  tag_write_data,

    // Fill writer
    input  wire         fill_request,
    input  wire [34:0]  fill_line,
    input  wire         fill_victim_way,
    output reg  [3:0]   fill_write,
    output reg  [5:0]   fill_address,

    // Miss tracker
    input  wire         mshr_room,
    input  wire [1:0]   drain_want,

    // Events
    output wire [1:0]   count_bank_conflicts
);

    integer b;
    integer w;
    genvar  k;

    // ------------------------------------------------------------------------
    // Issue queues
    // ------------------------------------------------------------------------
    // Four bindings per lane, bypassed when empty so that a binding granted
    // at its handshake reaches the tag macros at that edge.
    wire [1:0]  grant;
    wire [1:0]  head_valid;
    wire [69:0] head_line;
    wire [11:0] head_rob_index;

    generate
        for (k = 0; k < 2; k = k + 1) begin : queue
            reg  [139:0] slot_line;
            reg  [23:0]  slot_rob_index;
            reg  [1:0]   head;
            reg  [2:0]   count;

            wire [34:0] lane_line      = bind_line[35*k +: 35];
            wire [5:0]  lane_rob_index = bind_rob_index[6*k +: 6];
            wire        empty          = count == 3'd0;
            wire        accept         = bind_valid[k] && bind_ready[k];
            wire        bypass         = empty && grant[k];
            wire        enqueue        = accept && !bypass;
            wire        dequeue        = !empty && grant[k];
            wire [1:0]  tail           = head + count[1:0];

            assign bind_ready[k] = !count[2];
            assign head_valid[k] = !empty || bind_valid[k];
            assign head_line[35*k +: 35]     = empty ? lane_line : slot_line[35*head +: 35];
            assign head_rob_index[6*k +: 6]  = empty ? lane_rob_index : slot_rob_index[6*head +: 6];

            always @(posedge clk) begin
                if (!reset_n) begin
                    head  <= 2'd0;
                    count <= 3'd0;
                end else begin
                    if (dequeue) begin
                        head <= head + 2'd1;
                    end
                    count <= count + {2'd0, enqueue} - {2'd0, dequeue};
                end
            end

            always @(posedge clk) begin : slot_write
                integer s;

                for (s = 0; s < 4; s = s + 1) begin
                    if (enqueue && (tail == s[1:0])) begin
                        slot_line[35*s +: 35]     <= lane_line;
                        slot_rob_index[6*s +: 6]  <= lane_rob_index;
                    end
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Bank grant
    // ------------------------------------------------------------------------
    // The fill writer takes its bank first. When both lanes want one bank,
    // the lane named by priority wins and priority passes to the other lane.
    reg priority_lane;

    wire       fill_bank = fill_line[0];
    wire [1:0] lane_bank = {head_line[35], head_line[0]};
    wire [1:0] request   = head_valid & ~drain_want & {2{mshr_room}};
    wire [1:0] eligible  = request & ~({2{fill_request}} & ~(lane_bank ^ {2{fill_bank}}));
    wire       clash     = eligible[0] && eligible[1] && (lane_bank[0] == lane_bank[1]);

    assign grant[0] = eligible[0] && !(clash && priority_lane);
    assign grant[1] = eligible[1] && !(clash && !priority_lane);

    always @(posedge clk) begin
        if (!reset_n) begin
            priority_lane <= 1'b0;
        end else if (clash) begin
            priority_lane <= !priority_lane;
        end
    end

    assign lookup_valid     = grant;
    assign lookup_line      = head_line;
    assign lookup_rob_index = head_rob_index;

    wire [1:0] lost = request & ~grant;

    assign count_bank_conflicts = {1'b0, lost[0]} + {1'b0, lost[1]};

    // ------------------------------------------------------------------------
    // Tag macro controls
    // ------------------------------------------------------------------------
    // A fill writes the tag of the victim way alone. A lookup reads both ways.
    wire [5:0] fill_set = fill_line[6:1];

    always @(*) begin
        for (b = 0; b < 2; b = b + 1) begin
            for (w = 0; w < 2; w = w + 1) begin
                if (fill_request && (fill_bank == b[0])) begin
                    tag_enable[2*b + w]       = fill_victim_way == w[0];
                    tag_write[2*b + w]        = fill_victim_way == w[0];
                    tag_address[6*(2*b+w) +: 6] = fill_set;
                end else if (grant[1] && (lane_bank[1] == b[0])) begin
                    tag_enable[2*b + w]       = 1'b1;
                    tag_write[2*b + w]        = 1'b0;
                    tag_address[6*(2*b+w) +: 6] = head_line[41:36];
                end else begin
                    tag_enable[2*b + w]       = grant[0] && (lane_bank[0] == b[0]);
                    tag_write[2*b + w]        = 1'b0;
                    tag_address[6*(2*b+w) +: 6] = head_line[6:1];
                end
            end
        end
    end

    assign tag_write_data = fill_line[34:7];

    // ------------------------------------------------------------------------
    // Data write of the fill
    // ------------------------------------------------------------------------
    // The data macro is written one edge after the tag, when its bank has no
    // data read, since no lookup was granted that bank at the tag write.
    always @(posedge clk) begin
        if (!reset_n) begin
            fill_write   <= 4'd0;
            fill_address <= 6'd0;
        end else begin
            fill_write   <= fill_request ? (4'd1 << {fill_bank, fill_victim_way}) : 4'd0;
            fill_address <= fill_set;
        end
    end

endmodule
