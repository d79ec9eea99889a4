// ----------------------------------------------------------------------------
// icg_model.v : behavioural kit clock gate for the proofs
// ----------------------------------------------------------------------------

// Same function as the kit's ICGx1 cell: the enable is latched while CLK is
// low, and GCLK is CLK ANDed with the latch. The kit's cell carries timing
// checks that yosys cannot read, so the proofs use this model instead.
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @(*) begin
        if (!CLK) begin
            enable_latch = ENA || SE;
        end
    end

    assign GCLK = CLK && enable_latch;

endmodule
