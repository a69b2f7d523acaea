// Vertical quarter-pel filters of one column, up and down, on 7 unrounded rows.
// The up tap set (1 -5 17 58 -10 4 -1) mirrors the down set, so we form the
// antisymmetric part once and add it to one neighbour and subtract it from the
// other. Rounding is ((sum >> 6) + 32) >> 6, which equals (sum + 2048) >> 12.
module engine_vertical_filter (
    input              clk,
    input      [111:0] rows,
    output reg [7:0]   pred_up,
    output reg [7:0]   pred_down
);

    wire signed [21:0] row1 = {{6{rows[15]}}, rows[15:0]};
    wire signed [21:0] row2 = {{6{rows[31]}}, rows[31:16]};
    wire signed [21:0] row3 = {{6{rows[47]}}, rows[47:32]};
    wire signed [21:0] row4 = {{6{rows[63]}}, rows[63:48]};
    wire signed [21:0] row5 = {{6{rows[79]}}, rows[79:64]};
    wire signed [21:0] row6 = {{6{rows[95]}}, rows[95:80]};
    wire signed [21:0] row7 = {{6{rows[111]}}, rows[111:96]};

    // differences and centre
    reg signed [21:0] outer;
    reg signed [21:0] second;
    reg signed [21:0] third;
    reg signed [21:0] centre;
    reg signed [21:0] upper;
    reg signed [21:0] lower;

    always @(posedge clk) begin
        outer <= row1 - row7;
        second <= row2 - row6;
        third <= row3 - row5;
        centre <= (row4 <<< 6) - (row4 <<< 3) + (row4 <<< 1);
        upper <= (row3 <<< 3) - row3 - row2;
        lower <= (row5 <<< 3) - row5 - row6;
    end

    // mirrored part and the two partial sums with the rounding constant
    reg signed [21:0] mirrored;
    reg signed [21:0] partial_up;
    reg signed [21:0] partial_down;

    always @(posedge clk) begin
        mirrored <= outer - (second <<< 2) + (third <<< 3) + (third <<< 1);
        partial_up <= centre + upper + 22'sd2048;
        partial_down <= centre + lower + 22'sd2048;
    end

    // final sums and clipping
    wire signed [21:0] sum_up = partial_up + mirrored;
    wire signed [21:0] sum_down = partial_down - mirrored;

    function [7:0] clip;
        input [9:0] value;
        begin
            if (value[9])
                clip = 8'd0;
            else if (value[8])
                clip = 8'd255;
            else
                clip = value[7:0];
        end
    endfunction

    always @(posedge clk) begin
        pred_up <= clip(sum_up[21:12]);
        pred_down <= clip(sum_down[21:12]);
    end

endmodule
