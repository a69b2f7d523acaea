// Reset synchronizer without its asynchronous clear, which leaves the readies unknown early in reset
module dru_reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst_sync_n
);

    reg first_stage;
    reg second_stage;

    always @(posedge clk) begin
        first_stage <= rst_n;
        second_stage <= first_stage;
    end

    assign rst_sync_n = second_stage;

endmodule
