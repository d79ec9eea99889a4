// ----------------------------------------------------------------------------
// dhr_regfile_64x64.v : wrapper of the 64x64 dual-port register file
// ----------------------------------------------------------------------------

module dhr_regfile_64x64 (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data
);

    fakeregfile_64x64 u_macro (
        .wclk      (clk),
        .rclk      (clk),
        .waddr_in  (write_address),
        .raddr_in  (read_address),
        .wen_in    (write_enable),
        .ren_in    (read_enable),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .rdata_out (read_data)
    );

endmodule
