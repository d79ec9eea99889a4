// ----------------------------------------------------------------------------
// dhr_intake.v : draw intake, skid buffer and root-argument window
// ----------------------------------------------------------------------------

module dhr_intake (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire         draw_valid,
    input  wire [127:0] draw_data,
    output reg          draw_ready,

    input  wire         cfg_loaded,
    input  wire         shadow_clear_busy,

    output wire [1:0]   arg_valid,
    output wire [31:0]  arg0_index,
    output wire [3:0]   arg0_position,
    output wire         arg0_last,
    output wire [31:0]  arg1_index,
    output wire [3:0]   arg1_position,
    output wire         arg1_last,
    input  wire [1:0]   arg_pop,

    output reg  [15:0]  header_draw_id,
    output reg  [3:0]   header_arg_count_minus_one,
    output reg  [3:0]   header_rebind_all
);

    // ------------------------------------------------------------------------
    // Beat buffer
    // ------------------------------------------------------------------------
    // The port register loads the pins whenever draw_ready is high. The skid
    // register is older than the port register whenever both are valid.
    reg          port_valid;
    reg  [127:0] port_beat;
    reg          skid_valid;
    reg  [127:0] skid_beat;
    reg  [3:0]   position;

    wire [127:0] head_beat  = skid_valid ? skid_beat : port_beat;
    wire         head_valid = skid_valid || port_valid;
    wire         next_valid = skid_valid && port_valid;

    // ------------------------------------------------------------------------
    // Argument window
    // ------------------------------------------------------------------------
    // Root argument p sits in field (p + 2) mod 4 of its beat.
    wire [1:0]  field0          = {~position[1], position[0]};
    wire [1:0]  field1          = field0 + 2'd1;
    wire [3:0]  count_minus_one = (position == 4'd0) ? head_beat[19:16] : header_arg_count_minus_one;
    wire [3:0]  position_after  = position + 4'd1;
    wire        last0           = position == count_minus_one;
    wire        wrap0           = field0 == 2'd3;
    wire        next_in_head    = !last0 && !wrap0;

    reg  [31:0] head_field0;
    reg  [31:0] head_field1;

    always @(*) begin
        case (field0)
            2'd0:    head_field0 = head_beat[31:0];
            2'd1:    head_field0 = head_beat[63:32];
            2'd2:    head_field0 = head_beat[95:64];
            default: head_field0 = head_beat[127:96];
        endcase
    end

    always @(*) begin
        case (field1)
            2'd1:    head_field1 = head_beat[63:32];
            2'd2:    head_field1 = head_beat[95:64];
            default: head_field1 = head_beat[127:96];
        endcase
    end

    assign arg_valid[0]  = head_valid;
    assign arg_valid[1]  = next_in_head ? head_valid : next_valid;
    assign arg0_index    = head_field0;
    assign arg0_position = position;
    assign arg0_last     = last0;
    assign arg1_index    = last0 ? port_beat[95:64] : (wrap0 ? port_beat[31:0] : head_field1);
    assign arg1_position = last0 ? 4'd0 : position_after;
    assign arg1_last     = last0 ? (port_beat[19:16] == 4'd0) : (position_after == count_minus_one);

    // ------------------------------------------------------------------------
    // Consumption
    // ------------------------------------------------------------------------
    wire pop_any      = arg_pop != 2'd0;
    wire pop_two      = arg_pop == 2'd2;
    wire head_release = (pop_any && (last0 || wrap0)) || (pop_two && next_in_head && (arg1_last || field0 == 2'd2));
    wire next_release = pop_two && !next_in_head && arg1_last;
    wire skid_load    = draw_ready && port_valid && !head_release;

    reg  [3:0] position_next;

    always @(*) begin
        position_next = position;
        if (pop_two) begin
            position_next = arg1_last ? 4'd0 : arg1_position + 4'd1;
        end else if (pop_any) begin
            position_next = last0 ? 4'd0 : position_after;
        end
    end

    reg skid_valid_next;
    reg port_valid_next;

    always @(*) begin
        if (skid_valid) begin
            skid_valid_next = !head_release;
            port_valid_next = port_valid && !next_release;
        end else if (draw_ready) begin
            skid_valid_next = skid_load;
            port_valid_next = draw_valid;
        end else begin
            skid_valid_next = 1'b0;
            port_valid_next = port_valid && !head_release;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            port_valid <= 1'b0;
            skid_valid <= 1'b0;
            draw_ready <= 1'b0;
            position   <= 4'd0;
        end else begin
            port_valid <= port_valid_next;
            skid_valid <= skid_valid_next;
            draw_ready <= !skid_valid_next && cfg_loaded && !shadow_clear_busy;
            position   <= position_next;
        end
    end

    // ------------------------------------------------------------------------
    // Beat registers
    // ------------------------------------------------------------------------
    wire port_clk;
    wire skid_clk;

    dhr_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (draw_ready),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    dhr_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge port_clk) begin
        port_beat <= draw_data;
    end

    always @(posedge skid_clk) begin
        skid_beat <= port_beat;
    end

    // ------------------------------------------------------------------------
    // Header register
    // ------------------------------------------------------------------------
    // A pair that ends one draw and opens the next takes the new header from
    // the second beat.
    wire         header_from_next = pop_two && last0;
    wire         header_load      = header_from_next || (pop_any && position == 4'd0);
    wire [23:0]  header_source    = header_from_next ? port_beat[23:0] : head_beat[23:0];
    wire         header_clk;

    dhr_clock_gate u_header_gate (
        .clk         (clk),
        .enable      (header_load),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always @(posedge header_clk) begin
        header_draw_id             <= header_source[15:0];
        header_arg_count_minus_one <= header_source[19:16];
        header_rebind_all          <= header_source[23:20];
    end

endmodule
