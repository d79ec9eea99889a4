// ----------------------------------------------------------------------------
// dhr_expand.v : binding generation, two per cycle, into the lanes
// ----------------------------------------------------------------------------

module dhr_expand (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire [1:0]   arg_valid,
    input  wire [31:0]  arg0_index,
    input  wire [3:0]   arg0_position,
    input  wire [31:0]  arg1_index,
    input  wire [3:0]   arg1_position,
    output reg  [1:0]   arg_pop,

    input  wire [39:5]  cfg_heap_base,
    input  wire [223:0] cfg_root_sig,
    input  wire         cfg_dedupe_enable,
    input  wire         cfg_pending,
    output wire         cfg_apply,

    output reg  [1:0]   bind_valid,
    input  wire [1:0]   bind_ready,
    output wire [69:0]  bind_line,
    output wire [11:0]  bind_rob_index,

    output wire [1:0]   table_write,
    output wire [3:0]   table_stage,
    output wire [11:0]  table_slot,
    output wire [1:0]   table_marker,
    output wire [1:0]   table_send_all,

    input  wire [13:0]  rob_count
);

    // ------------------------------------------------------------------------
    // Binding counter and argument cursor
    // ------------------------------------------------------------------------
    // Bit 0 of the binding number is the lane and bits [6:1] the ROB index.
    reg  [6:0] binding;
    reg  [5:0] cursor;
    reg        apply_done;

    // ------------------------------------------------------------------------
    // Root signature
    // ------------------------------------------------------------------------
    wire [13:0] signature0 = cfg_root_sig[arg0_position * 14 +: 14];
    wire [13:0] signature1 = cfg_root_sig[arg1_position * 14 +: 14];
    wire [5:0]  count0     = signature0[11:6];
    wire [5:0]  count1     = signature1[11:6];

    // ------------------------------------------------------------------------
    // Older and younger binding of the cycle
    // ------------------------------------------------------------------------
    wire        in_arg0  = cursor != count0;
    wire        exists1  = in_arg0 || arg_valid[1];
    wire        first0   = (arg0_position == 4'd0) && (cursor == 6'd0);
    wire        first1   = !in_arg0 && (arg1_position == 4'd0);
    wire [5:0]  cursor1  = cursor + 6'd1;

    wire [1:0]  stage_b1     = in_arg0 ? signature0[13:12] : signature1[13:12];
    wire [5:0]  first_b1     = in_arg0 ? signature0[5:0] : signature1[5:0];
    wire [31:0] index_b1     = in_arg0 ? arg0_index : arg1_index;
    wire [5:0]  offset_b1    = in_arg0 ? cursor1 : 6'd0;

    wire [34:0] line0 = cfg_heap_base + {3'd0, arg0_index} + {29'd0, cursor};
    wire [34:0] line1 = cfg_heap_base + {3'd0, index_b1} + {29'd0, offset_b1};
    wire [5:0]  slot0 = signature0[5:0] + cursor;
    wire [5:0]  slot1 = first_b1 + offset_b1;
    wire [5:0]  rob_index1 = binding[6:1] + {5'd0, binding[0]};

    // ------------------------------------------------------------------------
    // Draw boundary and configuration apply
    // ------------------------------------------------------------------------
    // A pending image holds the first binding of the next draw. It is applied
    // only at a draw start, never while the intake waits for a later beat.
    wire hold_draw = cfg_pending && !apply_done;

    assign cfg_apply = hold_draw && first0;

    // ------------------------------------------------------------------------
    // Lane availability
    // ------------------------------------------------------------------------
    // A lane takes a binding only when its ROB has room for that binding and
    // for the one still waiting in the lane register.
    wire [1:0] lane_open;

    assign lane_open[0] = (!bind_valid[0] || bind_ready[0]) && ({1'b0, rob_count[6:0]} + {7'd0, bind_valid[0]} < 8'd64);
    assign lane_open[1] = (!bind_valid[1] || bind_ready[1]) && ({1'b0, rob_count[13:7]} + {7'd0, bind_valid[1]} < 8'd64);

    wire lane_b0 = binding[0];
    wire emit0   = arg_valid[0] && !(hold_draw && first0) && lane_open[lane_b0];
    wire emit1   = emit0 && exists1 && !(hold_draw && first1) && lane_open[!lane_b0];

    // ------------------------------------------------------------------------
    // Cursor advance
    // ------------------------------------------------------------------------
    reg [5:0] cursor_next;

    always @(*) begin
        arg_pop     = 2'd0;
        cursor_next = cursor;
        if (emit1 && in_arg0) begin
            arg_pop     = (cursor1 == count0) ? 2'd1 : 2'd0;
            cursor_next = (cursor1 == count0) ? 6'd0 : cursor + 6'd2;
        end else if (emit1) begin
            arg_pop     = (count1 == 6'd0) ? 2'd2 : 2'd1;
            cursor_next = (count1 == 6'd0) ? 6'd0 : 6'd1;
        end else if (emit0) begin
            arg_pop     = in_arg0 ? 2'd0 : 2'd1;
            cursor_next = in_arg0 ? cursor1 : 6'd0;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            binding    <= 7'd0;
            cursor     <= 6'd0;
            apply_done <= 1'b0;
        end else begin
            binding    <= binding + {6'd0, emit0} + {6'd0, emit1};
            cursor     <= cursor_next;
            apply_done <= cfg_apply;
        end
    end

    // ------------------------------------------------------------------------
    // Lane registers
    // ------------------------------------------------------------------------
    // Fields: send_all, marker, stage, slot, ROB index, line.
    wire [50:0] fields0 = {!cfg_dedupe_enable, first0, signature0[13:12], slot0, binding[6:1], line0};
    wire [50:0] fields1 = {!cfg_dedupe_enable, first1, stage_b1, slot1, rob_index1, line1};

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : lane_register
            wire        takes_b0 = lane_b0 == lane;
            wire        load     = takes_b0 ? emit0 : emit1;
            wire        lane_clk;
            reg  [50:0] fields;

            dhr_clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (lane_clk)
            );

            always @(posedge lane_clk) begin
                fields <= takes_b0 ? fields0 : fields1;
            end

            always @(posedge clk) begin
                if (!reset_n) begin
                    bind_valid[lane] <= 1'b0;
                end else begin
                    bind_valid[lane] <= load || (bind_valid[lane] && !bind_ready[lane]);
                end
            end

            assign bind_line[35*lane +: 35]     = fields[34:0];
            assign bind_rob_index[6*lane +: 6]  = fields[40:35];
            assign table_slot[6*lane +: 6]      = fields[46:41];
            assign table_stage[2*lane +: 2]     = fields[48:47];
            assign table_marker[lane]           = fields[49];
            assign table_send_all[lane]         = fields[50];
            assign table_write[lane]            = bind_valid[lane] && bind_ready[lane];
        end
    endgenerate

endmodule
