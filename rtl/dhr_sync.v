// ----------------------------------------------------------------------------
// dhr_sync.v : two-flop synchronizer
// ----------------------------------------------------------------------------

module dhr_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             reset_n,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    reg [WIDTH-1:0] first_stage;

    always @(posedge clk) begin
        if (!reset_n) begin
            first_stage <= {WIDTH{1'b0}};
            q           <= {WIDTH{1'b0}};
        end else begin
            first_stage <= d;
            q           <= first_stage;
        end
    end

endmodule
