// Behavioural model of the ASAP7 fakeregfile_64x64 macro, with the pins of its LEF
module fakeregfile_64x64 (
    output reg [63:0] rdata_out,
    input      [5:0]  raddr_in,
    input      [5:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in,
    input             wen_in,
    input             ren_in,
    input             wclk,
    input             rclk
);

    reg [63:0] memory [0:63];

    // A mask bit of 1 writes its data bit. Reads hold rdata_out while ren_in is low.
    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= memory[raddr_in];
    end

endmodule
