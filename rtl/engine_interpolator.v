// Interpolation filters of the engine.
// The horizontal array takes one half-row of 12 patch samples per cycle and
// filters the three fractional phases at the 5 positions that the 4 output
// columns need, so every horizontal candidate gets 4 predictions per cycle.
// The vertical path filters one patch row per cycle at the chosen horizontal
// phase into an unrounded row h, keeps the last 7 rows, and then forms the up
// and down neighbours of one output half-row per cycle. Its 15 input samples
// come from the patch buffer already shifted, and reversed for the
// three-quarter phase, which is the quarter filter mirrored.
module engine_interpolator #(
    parameter POSITIONS = 7
) (
    input                          clk,
    input                          rst_n,
    input                          scan_en,

    // horizontal, control one cycle ahead of the samples
    input                          horizontal_valid,
    input      [1:0]               horizontal_row,
    input                          horizontal_last,
    input      [95:0]              horizontal_samples,
    output reg                     horizontal_out_valid,
    output reg [1:0]               horizontal_out_row,
    output reg                     horizontal_out_last,
    output     [POSITIONS*32-1:0]  horizontal_pred,

    // vertical, control one cycle ahead of the samples
    input                          vertical_valid,
    input      [1:0]               vertical_phase,
    input                          vertical_output,
    input      [1:0]               vertical_row,
    input                          vertical_last,
    input      [119:0]             vertical_samples,
    output reg                     vertical_ahead_valid,
    output reg                     vertical_ahead_right,
    output reg                     vertical_out_valid,
    output reg [1:0]               vertical_out_row,
    output reg                     vertical_out_last,
    output     [31:0]              vertical_pred_up,
    output     [31:0]              vertical_pred_down
);

    localparam HALF = (POSITIONS - 1) / 2;

    // offset k of position p, its integer part n and phase f
    function integer offset_of;
        input integer position;
        begin
            offset_of = position - HALF;
        end
    endfunction

    function integer integer_of;
        input integer position;
        begin
            integer_of = (offset_of(position) + 8) / 4 - 2;
        end
    endfunction

    function integer phase_of;
        input integer position;
        begin
            phase_of = offset_of(position) - 4 * integer_of(position);
        end
    endfunction

    // filter of phase f at relative column j is read by some position
    function integer filter_used;
        input integer phase;
        input integer column;
        integer position;
        begin
            filter_used = 0;
            for (position = 0; position < POSITIONS; position = position + 1)
                if (phase_of(position) == phase && column >= integer_of(position) + 1 && column <= integer_of(position) + 4)
                    filter_used = 1;
        end
    endfunction

    // sample s is read by some integer position
    function integer sample_used;
        input integer sample;
        integer position;
        begin
            sample_used = 0;
            for (position = 0; position < POSITIONS; position = position + 1)
                if (phase_of(position) == 0 && sample >= integer_of(position) + 4 && sample <= integer_of(position) + 7)
                    sample_used = 1;
        end
    endfunction

    // (sum + 32) >> 6 needs only bits 15:5 of the sum
    function [7:0] round_clip;
        input [10:0] sum;
        reg signed [10:0] rounded;
        begin
            rounded = $signed({sum[10], sum[10:1]}) + $signed({10'd0, sum[0]});
            if (rounded[10])
                round_clip = 8'd0;
            else if (rounded[9:8] != 2'd0)
                round_clip = 8'd255;
            else
                round_clip = rounded[7:0];
        end
    endfunction

    // horizontal control
    reg       horizontal_valid_1;
    reg       horizontal_valid_2;
    reg [1:0] horizontal_row_1;
    reg [1:0] horizontal_row_2;
    reg       horizontal_last_1;
    reg       horizontal_last_2;

    always @(posedge clk) begin
        if (!rst_n) begin
            horizontal_valid_1 <= 1'b0;
            horizontal_valid_2 <= 1'b0;
            horizontal_out_valid <= 1'b0;
        end else begin
            horizontal_valid_1 <= horizontal_valid;
            horizontal_valid_2 <= horizontal_valid_1;
            horizontal_out_valid <= horizontal_valid_2;
        end
    end

    always @(posedge clk) begin
        horizontal_row_1 <= horizontal_row;
        horizontal_row_2 <= horizontal_row_1;
        horizontal_out_row <= horizontal_row_2;
        horizontal_last_1 <= horizontal_last;
        horizontal_last_2 <= horizontal_last_1;
        horizontal_out_last <= horizontal_last_2;
    end

    // horizontal filter array
    wire [7:0] sample [0:11];
    wire [7:0] rounded [1:3][0:4];
    wire [7:0] whole [3:8];

    genvar index;
    genvar phase;
    genvar column;
    genvar position;
    genvar row;

    generate
        for (index = 0; index < 12; index = index + 1) begin : samples
            assign sample[index] = horizontal_samples[8*index +: 8];
        end

        for (phase = 1; phase <= 3; phase = phase + 1) begin : phases
            for (column = 0; column < 5; column = column + 1) begin : columns
                if (filter_used(phase, column) != 0) begin : used
                    wire [15:0] sum;
                    reg  [7:0]  result;
                    if (phase == 1) begin : quarter
                        engine_luma_filter #(.PHASE(1)) u_filter (
                            .clk     (clk),
                            .samples (horizontal_samples[8*column +: 56]),
                            .sum     (sum)
                        );
                    end else if (phase == 2) begin : half
                        engine_luma_filter #(.PHASE(2)) u_filter (
                            .clk     (clk),
                            .samples (horizontal_samples[8*column +: 64]),
                            .sum     (sum)
                        );
                    end else begin : three_quarter
                        engine_luma_filter #(.PHASE(1)) u_filter (
                            .clk     (clk),
                            .samples ({sample[column+1], sample[column+2], sample[column+3], sample[column+4],
                                       sample[column+5], sample[column+6], sample[column+7]}),
                            .sum     (sum)
                        );
                    end
                    always @(posedge clk)
                        result <= round_clip(sum[15:5]);
                    assign rounded[phase][column] = result;
                end else begin : unused
                    assign rounded[phase][column] = 8'd0;
                end
            end
        end

        // integer positions, delayed to meet the filters
        for (index = 3; index <= 8; index = index + 1) begin : integers
            if (sample_used(index) != 0) begin : used
                reg [7:0] delayed;
                reg [7:0] result;
                always @(posedge clk) begin
                    delayed <= sample[index];
                    result <= delayed;
                end
                assign whole[index] = result;
            end else begin : unused
                assign whole[index] = 8'd0;
            end
        end

        for (position = 0; position < POSITIONS; position = position + 1) begin : predictions
            for (column = 0; column < 4; column = column + 1) begin : columns
                if (phase_of(position) == 0) begin : full
                    assign horizontal_pred[32*position + 8*column +: 8] = whole[4 + integer_of(position) + column];
                end else begin : fractional
                    assign horizontal_pred[32*position + 8*column +: 8] = rounded[phase_of(position)][1 + integer_of(position) + column];
                end
            end
        end
    endgenerate

    // vertical control
    reg       vertical_valid_1;
    reg       vertical_valid_2;
    reg [1:0] vertical_phase_1;
    reg [1:0] vertical_phase_2;
    reg       vertical_output_1;
    reg       vertical_output_2;
    reg       vertical_output_3;
    reg [1:0] vertical_row_1;
    reg [1:0] vertical_row_2;
    reg [1:0] vertical_row_3;
    reg [1:0] vertical_row_4;
    reg       vertical_last_1;
    reg       vertical_last_2;
    reg       vertical_last_3;
    reg       vertical_last_4;
    reg       vertical_right_4;
    reg       stage_valid;
    reg       stage_right;
    reg [1:0] stage_row;
    reg       stage_last;
    reg [1:0] ahead_row;
    reg       ahead_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            vertical_valid_1 <= 1'b0;
            vertical_valid_2 <= 1'b0;
            vertical_output_1 <= 1'b0;
            vertical_output_2 <= 1'b0;
            vertical_output_3 <= 1'b0;
            vertical_right_4 <= 1'b0;
            stage_valid <= 1'b0;
            vertical_ahead_valid <= 1'b0;
            vertical_out_valid <= 1'b0;
        end else begin
            vertical_valid_1 <= vertical_valid;
            vertical_valid_2 <= vertical_valid_1;
            vertical_output_1 <= vertical_valid && vertical_output;
            vertical_output_2 <= vertical_output_1;
            vertical_output_3 <= vertical_output_2;
            vertical_right_4 <= vertical_output_3;
            stage_valid <= vertical_output_3 || vertical_right_4;
            vertical_ahead_valid <= stage_valid;
            vertical_out_valid <= vertical_ahead_valid;
        end
    end

    always @(posedge clk) begin
        vertical_phase_1 <= vertical_phase;
        vertical_phase_2 <= vertical_phase_1;
        vertical_row_1 <= vertical_row;
        vertical_row_2 <= vertical_row_1;
        vertical_row_3 <= vertical_row_2;
        vertical_row_4 <= vertical_row_3;
        vertical_last_1 <= vertical_last;
        vertical_last_2 <= vertical_last_1;
        vertical_last_3 <= vertical_last_2;
        vertical_last_4 <= vertical_last_3;
        stage_right <= vertical_right_4;
        stage_row <= vertical_right_4 ? vertical_row_4 : vertical_row_3;
        stage_last <= vertical_right_4 ? vertical_last_4 : vertical_last_3;
        vertical_ahead_right <= stage_right;
        ahead_row <= stage_row;
        ahead_last <= stage_last && stage_right;
        vertical_out_row <= ahead_row;
        vertical_out_last <= ahead_last;
    end

    // row window for the h filters
    wire [7:0] window [0:14];

    generate
        for (index = 0; index < 15; index = index + 1) begin : window_samples
            assign window[index] = vertical_samples[8*index +: 8];
        end
    endgenerate

    // h filters and integer samples
    wire [15:0] quarter_sum [0:7];
    wire [15:0] half_sum [0:7];
    reg  [7:0]  integer_sample [0:7];
    integer     item;

    generate
        for (column = 0; column < 8; column = column + 1) begin : h_filters
            engine_luma_filter #(.PHASE(1)) u_quarter (
                .clk     (clk),
                .samples ({window[column+6], window[column+5], window[column+4], window[column+3],
                           window[column+2], window[column+1], window[column]}),
                .sum     (quarter_sum[column])
            );
            engine_luma_filter #(.PHASE(2)) u_half (
                .clk     (clk),
                .samples ({window[column+7], window[column+6], window[column+5], window[column+4],
                           window[column+3], window[column+2], window[column+1], window[column]}),
                .sum     (half_sum[column])
            );
        end
    endgenerate

    always @(posedge clk) begin
        for (item = 0; item < 8; item = item + 1)
            integer_sample[item] <= window[3 + item];
    end

    // h row into the history, which shifts only on a new row
    reg  [15:0] h_row [0:7];
    wire        history_clock;

    always @(*) begin
        for (item = 0; item < 8; item = item + 1) begin
            case (vertical_phase_2)
                2'd0: h_row[item] = {2'b00, integer_sample[item], 6'd0};
                2'd1: h_row[item] = quarter_sum[item];
                2'd2: h_row[item] = half_sum[item];
                default: h_row[item] = quarter_sum[7 - item];
            endcase
        end
    end

    dru_clock_gate u_history_gate (
        .clk         (clk),
        .enable      (vertical_valid_2),
        .test_enable (scan_en),
        .gated_clock (history_clock)
    );

    reg [127:0] history [0:6];
    integer     age;

    always @(posedge history_clock) begin
        for (age = 0; age < 6; age = age + 1)
            history[age] <= history[age + 1];
        history[6] <= {h_row[7], h_row[6], h_row[5], h_row[4], h_row[3], h_row[2], h_row[1], h_row[0]};
    end

    // vertical filters on the left or right half-row, oldest row first
    wire [7:0] pred_up [0:3];
    wire [7:0] pred_down [0:3];

    generate
        for (column = 0; column < 4; column = column + 1) begin : v_filters
            wire [111:0] rows;
            for (row = 0; row < 7; row = row + 1) begin : rows_of_column
                assign rows[16*row +: 16] = vertical_right_4 ? history[row][16*(column+4) +: 16] : history[row][16*column +: 16];
            end
            engine_vertical_filter u_filter (
                .clk       (clk),
                .rows      (rows),
                .pred_up   (pred_up[column]),
                .pred_down (pred_down[column])
            );
        end
    endgenerate

    assign vertical_pred_up = {pred_up[3], pred_up[2], pred_up[1], pred_up[0]};
    assign vertical_pred_down = {pred_down[3], pred_down[2], pred_down[1], pred_down[0]};

endmodule
