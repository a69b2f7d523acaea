// One SATD lane, taking 4 samples of one row per cycle and summing over an 8x8 block.
// Each row is transformed, rows 0/1 and 2/3 of a quarter are paired by a
// butterfly, and the last butterfly is replaced by |a+b| + |a-b| = 2*max(|a|,|b|),
// which also cancels the (sum+1)>>1 of the quarter. With CONTEXTS 1 the rows of
// a quarter must come on consecutive cycles. With CONTEXTS 2 the lane alternates
// between two quarters (left and right half) every cycle, may see gaps of whole
// cycle pairs, and its state rotates so that each cycle sees its own quarter.
module engine_satd_lane #(
    parameter CONTEXTS = 1
) (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             in_valid,
    input      [1:0]  in_row,
    input             in_last,
    input      [31:0] in_pred,
    input      [31:0] in_source,
    output reg        out_valid,
    output reg [16:0] out_satd
);

    // difference and row transform
    wire signed [8:0] difference0 = $signed({1'b0, in_source[7:0]}) - $signed({1'b0, in_pred[7:0]});
    wire signed [8:0] difference1 = $signed({1'b0, in_source[15:8]}) - $signed({1'b0, in_pred[15:8]});
    wire signed [8:0] difference2 = $signed({1'b0, in_source[23:16]}) - $signed({1'b0, in_pred[23:16]});
    wire signed [8:0] difference3 = $signed({1'b0, in_source[31:24]}) - $signed({1'b0, in_pred[31:24]});

    wire signed [9:0] sum01 = difference0 + difference1;
    wire signed [9:0] difference01 = difference0 - difference1;
    wire signed [9:0] sum23 = difference2 + difference3;
    wire signed [9:0] difference23 = difference2 - difference3;

    reg  [43:0] row;
    reg         row_valid;
    reg  [1:0]  row_index;
    reg         row_last;

    always @(posedge clk) begin
        row[10:0] <= sum01 + sum23;
        row[21:11] <= difference01 + difference23;
        row[32:22] <= sum01 - sum23;
        row[43:33] <= difference01 - difference23;
        row_index <= in_row;
        row_last <= in_last;
    end

    always @(posedge clk) begin
        if (!rst_n)
            row_valid <= 1'b0;
        else
            row_valid <= in_valid;
    end

    // pairing with the even row of the same quarter
    wire [43:0] even_row;
    wire [95:0] stored_pair;
    wire [95:0] pair;

    function [11:0] magnitude;
        input [11:0] value;
        begin
            magnitude = {value[11], value[10:0] ^ {11{value[11]}}};
        end
    endfunction

    genvar item;

    generate
        for (item = 0; item < 4; item = item + 1) begin : butterflies
            wire signed [11:0] even = {even_row[11*item + 10], even_row[11*item +: 11]};
            wire signed [11:0] odd = {row[11*item + 10], row[11*item +: 11]};
            assign pair[12*item +: 12] = magnitude(even + odd);
            assign pair[48 + 12*item +: 12] = magnitude(even - odd);
        end

        if (CONTEXTS == 2) begin : two_contexts
            reg [43:0] even_head;
            reg [43:0] even_tail;
            reg [95:0] first_head;
            reg [95:0] first_tail;
            always @(posedge clk) begin
                even_head <= even_tail;
                first_head <= first_tail;
                if (row_valid && !row_index[0])
                    even_tail <= row;
                else
                    even_tail <= even_head;
                if (row_valid && row_index == 2'd1)
                    first_tail <= pair;
                else
                    first_tail <= first_head;
            end
            // one cycle after its third row, a quarter's own state sits in the tail
            assign even_row = even_head;
            assign stored_pair = first_tail;
        end else begin : one_context
            reg  [43:0] previous_row;
            reg  [95:0] held_pair;
            wire        pair_clock;
            always @(posedge clk)
                previous_row <= row;
            dru_clock_gate u_pair_gate (
                .clk         (clk),
                .enable      (row_valid && row_index == 2'd1),
                .test_enable (scan_en),
                .gated_clock (pair_clock)
            );
            always @(posedge pair_clock)
                held_pair <= pair;
            assign even_row = previous_row;
            assign stored_pair = held_pair;
        end
    endgenerate

    reg [95:0] second_pair;
    reg        pair_valid;
    reg        pair_last;

    always @(posedge clk) begin
        second_pair <= pair;
        pair_last <= row_last;
    end

    always @(posedge clk) begin
        if (!rst_n)
            pair_valid <= 1'b0;
        else
            pair_valid <= row_valid && row_index == 2'd3;
    end

    // last butterfly as the larger magnitude, with the ones' complement correction in bit 11
    wire [95:0] larger;

    generate
        for (item = 0; item < 8; item = item + 1) begin : maxima
            wire [11:0] left = stored_pair[12*item +: 12];
            wire [11:0] right = second_pair[12*item +: 12];
            wire        left_larger = left[10:0] > right[10:0];
            wire        equal = left[10:0] == right[10:0];
            assign larger[12*item +: 12] = left_larger ? left : (equal ? {left[11] | right[11], left[10:0]} : right);
        end
    endgenerate

    reg [95:0] maximum;
    reg        maximum_valid;
    reg        maximum_last;

    always @(posedge clk) begin
        maximum <= larger;
        maximum_last <= pair_last;
    end

    always @(posedge clk) begin
        if (!rst_n)
            maximum_valid <= 1'b0;
        else
            maximum_valid <= pair_valid;
    end

    // quarter sum
    reg [13:0] quarter;
    reg        quarter_valid;
    reg        quarter_last;
    reg [13:0] quarter_next;
    integer    term;

    always @(*) begin
        quarter_next = 14'd0;
        for (term = 0; term < 8; term = term + 1)
            quarter_next = quarter_next + {3'd0, maximum[12*term +: 11]} + {13'd0, maximum[12*term + 11]};
    end

    always @(posedge clk) begin
        quarter <= quarter_next;
        quarter_last <= maximum_last;
    end

    always @(posedge clk) begin
        if (!rst_n)
            quarter_valid <= 1'b0;
        else
            quarter_valid <= maximum_valid;
    end

    // block total
    reg  [16:0] block;
    wire [16:0] block_next = block + {3'd0, quarter};

    always @(posedge clk) begin
        if (!rst_n) begin
            block <= 17'd0;
            out_valid <= 1'b0;
        end else begin
            out_valid <= quarter_valid && quarter_last;
            if (quarter_valid)
                block <= quarter_last ? 17'd0 : block_next;
        end
    end

    always @(posedge clk) begin
        if (quarter_valid && quarter_last)
            out_satd <= block_next;
    end

endmodule
