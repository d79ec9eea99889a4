// ----------------------------------------------------------------------------
// fakeregfile_64x64.v : behavioural model of the 64x64 register file
// ----------------------------------------------------------------------------

module fakeregfile_64x64 (
    input  wire        wclk,
    input  wire        rclk,
    input  wire [5:0]  waddr_in,
    input  wire [5:0]  raddr_in,
    input  wire        wen_in,
    input  wire        ren_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    output reg  [63:0] rdata_out
);

    reg [63:0] memory [0:63];

    // Masked write port
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // A read on the edge of a write to the same word returns the old word.
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

endmodule
