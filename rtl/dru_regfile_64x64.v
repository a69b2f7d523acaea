// Two-port 64x64 register file wrapper around the kit macro
module dru_regfile_64x64 (
    input         clk,
    input         write_enable,
    input  [5:0]  write_address,
    input  [63:0] write_data,
    input         read_enable,
    input  [5:0]  read_address,
    output [63:0] read_data
);

    fakeregfile_64x64 u_macro (
        .rdata_out (read_data),
        .raddr_in  (read_address),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  ({64{1'b1}}),
        .wen_in    (write_enable),
        .ren_in    (read_enable),
        .wclk      (clk),
        .rclk      (clk)
    );

endmodule
