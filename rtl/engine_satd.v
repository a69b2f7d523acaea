// SATD lanes, one per horizontal position and one per vertical neighbour
module engine_satd #(
    parameter POSITIONS = 7
) (
    input                         clk,
    input                         rst_n,
    input                         scan_en,

    // horizontal candidates, one quarter-row each per cycle
    input                         horizontal_valid,
    input  [1:0]                  horizontal_row,
    input                         horizontal_last,
    input  [POSITIONS*32-1:0]     horizontal_pred,
    input  [31:0]                 horizontal_source,
    output                        horizontal_satd_valid,
    output [POSITIONS*17-1:0]     horizontal_satd,

    // vertical neighbours, left and right quarter-rows on alternate cycles
    input                         vertical_valid,
    input  [1:0]                  vertical_row,
    input                         vertical_last,
    input  [31:0]                 vertical_pred_up,
    input  [31:0]                 vertical_pred_down,
    input  [31:0]                 vertical_source,
    output                        vertical_satd_valid,
    output [16:0]                 vertical_satd_up,
    output [16:0]                 vertical_satd_down
);

    wire [POSITIONS-1:0] horizontal_done;
    wire [1:0]           vertical_done;

    genvar position;

    generate
        for (position = 0; position < POSITIONS; position = position + 1) begin : horizontal_lanes
            engine_satd_lane #(.CONTEXTS(1)) u_lane (
                .clk       (clk),
                .rst_n     (rst_n),
                .scan_en   (scan_en),
                .in_valid  (horizontal_valid),
                .in_row    (horizontal_row),
                .in_last   (horizontal_last),
                .in_pred   (horizontal_pred[32*position +: 32]),
                .in_source (horizontal_source),
                .out_valid (horizontal_done[position]),
                .out_satd  (horizontal_satd[17*position +: 17])
            );
        end
    endgenerate

    engine_satd_lane #(.CONTEXTS(2)) u_up (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (vertical_valid),
        .in_row    (vertical_row),
        .in_last   (vertical_last),
        .in_pred   (vertical_pred_up),
        .in_source (vertical_source),
        .out_valid (vertical_done[0]),
        .out_satd  (vertical_satd_up)
    );

    engine_satd_lane #(.CONTEXTS(2)) u_down (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (vertical_valid),
        .in_row    (vertical_row),
        .in_last   (vertical_last),
        .in_pred   (vertical_pred_down),
        .in_source (vertical_source),
        .out_valid (vertical_done[1]),
        .out_satd  (vertical_satd_down)
    );

    // The lanes run in step, so their done flags are equal and merge in synthesis.
    assign horizontal_satd_valid = |horizontal_done;
    assign vertical_satd_valid = |vertical_done;

endmodule
