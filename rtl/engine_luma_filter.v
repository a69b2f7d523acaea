// HEVC luma filter of one phase, unrounded, with one register inside.
// PHASE 1 is the quarter filter on 7 samples, and the same filter on the 7
// samples in reverse order gives the three-quarter phase. PHASE 2 is the half filter.
module engine_luma_filter #(
    parameter PHASE = 2,
    parameter WIDTH = (PHASE == 1) ? 56 : 64
) (
    input              clk,
    input  [WIDTH-1:0] samples,
    output [15:0]      sum
);

    // positive and negative taps
    reg [15:0] positive;
    reg [15:0] negative;

    generate
        if (PHASE == 1) begin : quarter
            wire [15:0] a = {8'd0, samples[7:0]};
            wire [15:0] b = {8'd0, samples[15:8]};
            wire [15:0] c = {8'd0, samples[23:16]};
            wire [15:0] d = {8'd0, samples[31:24]};
            wire [15:0] e = {8'd0, samples[39:32]};
            wire [15:0] f = {8'd0, samples[47:40]};
            wire [15:0] g = {8'd0, samples[55:48]};
            always @(posedge clk) begin
                positive <= (b << 2) + (d << 6) - (d << 3) + (d << 1) + (e << 4) + e + g;
                negative <= a + (c << 3) + (c << 1) + (f << 2) + f;
            end
        end else begin : half
            wire [15:0] outer = {8'd0, samples[7:0]} + {8'd0, samples[63:56]};
            wire [15:0] second = {8'd0, samples[15:8]} + {8'd0, samples[55:48]};
            wire [15:0] third = {8'd0, samples[23:16]} + {8'd0, samples[47:40]};
            wire [15:0] inner = {8'd0, samples[31:24]} + {8'd0, samples[39:32]};
            always @(posedge clk) begin
                positive <= (second << 2) + (inner << 5) + (inner << 3);
                negative <= outer + (third << 3) + (third << 1) + third;
            end
        end
    endgenerate

    assign sum = positive - negative;

endmodule
