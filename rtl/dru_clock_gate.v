// Clock gate, which the flow maps to the kit's integrated clock gate
module dru_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clock
);

    reg open;

    // The latch is transparent while the clock is low, so the gate opens
    // only on whole high phases.
    always @(clk or enable or test_enable) begin
        if (!clk)
            open = enable || test_enable;
    end

    assign gated_clock = clk && open;

endmodule
