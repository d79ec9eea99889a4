// ----------------------------------------------------------------------------
// dhr_emitter.v : update pairs, credit counter and update port registers
// ----------------------------------------------------------------------------

module dhr_emitter (
    input  wire         clk,
    input  wire         reset_n,
    input  wire         scan_en,

    input  wire [1:0]   pair_valid,
    input  wire [1:0]   pair_changed,
    input  wire [3:0]   pair_stage,
    input  wire [11:0]  pair_slot,
    input  wire [511:0] pair_data,
    output wire         pair_accept,

    input  wire [5:0]   cfg_credits,

    output reg  [1:0]   update_valid,
    output reg  [3:0]   update_stage,
    output reg  [11:0]  update_slot,
    output reg  [511:0] update_data,
    input  wire [1:0]   update_credit,

    output wire [1:0]   sent_event,
    output wire [1:0]   suppressed_event,
    output wire [1:0]   credit_stall_event
);

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------
    // The counter is signed, because lowering the configured value while
    // credits are out takes it below zero until they return.
    reg  [7:0] credits;
    reg  [5:0] credits_configured;
    reg  [1:0] credit_return;
    reg  [1:0] pending;

    // Credits returned in the previous cycle and a change of the configured
    // value count at once.
    wire [7:0] returned_count = {7'd0, credit_return[0]} + {7'd0, credit_return[1]};
    wire [7:0] credit_change  = {2'd0, cfg_credits} - {2'd0, credits_configured};
    wire [7:0] available      = credits + returned_count + credit_change;
    wire       one_credit     = !available[7] && (available != 8'd0);
    wire       two_credits    = !available[7] && (available[6:1] != 6'd0);

    // ------------------------------------------------------------------------
    // Send decision
    // ------------------------------------------------------------------------
    // The pair is taken into the port registers only when nothing waits there,
    // and a changed update without a credit waits in place. Port k carries
    // pair entry k, so port 0 is the older whenever both are valid.
    wire       load      = pair_accept && (pair_valid != 2'b00);
    wire [1:0] candidate = pending | ({2{load}} & pair_changed);
    wire [1:0] send;

    assign pair_accept = pending == 2'b00;
    assign send[0]     = candidate[0] && one_credit;
    assign send[1]     = candidate[1] && (candidate[0] ? two_credits : one_credit);

    wire [7:0] sent_count     = {7'd0, send[0]} + {7'd0, send[1]};

    always @(posedge clk) begin
        if (!reset_n) begin
            credits            <= 8'd16;
            credits_configured <= 6'd16;
            credit_return      <= 2'b00;
            pending            <= 2'b00;
            update_valid       <= 2'b00;
        end else begin
            credits            <= available - sent_count;
            credits_configured <= cfg_credits;
            credit_return      <= update_credit;
            pending            <= candidate & ~send;
            update_valid       <= send;
        end
    end

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------
    wire port_clk;

    dhr_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        update_stage <= pair_stage;
        update_slot  <= pair_slot;
        update_data  <= pair_data;
    end

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------
    wire [1:0] suppressed = {2{load}} & pair_valid & ~pair_changed;

    assign sent_event         = {1'b0, update_valid[0]} + {1'b0, update_valid[1]};
    assign suppressed_event   = {1'b0, suppressed[0]} + {1'b0, suppressed[1]};
    assign credit_stall_event = {1'b0, pending != 2'b00};

endmodule
