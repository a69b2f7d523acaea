// Candidate cost and selection.
// The cost of a candidate is its SATD plus (lambda * bits) >> 8, where bits is
// the length of the signed Exp-Golomb codes of its offsets. The horizontal
// candidates are ordered 0, -1, +1, -2, +2 and so on, and a registered tree
// keeps the left one of each pair unless the right one is strictly cheaper, so
// ties go to the earlier candidate. The vertical step compares (kb,0), (kb,-1)
// and (kb,+1) in that order.
module engine_cost #(
    parameter POSITIONS = 7
) (
    input                         clk,
    input                         rst_n,

    input                         horizontal_valid,
    input      [POSITIONS*17-1:0] horizontal_satd,
    input      [15:0]             horizontal_lambda,
    output                        horizontal_best_valid,
    output     [3:0]              horizontal_best_position,
    output     [17:0]             horizontal_best_cost,

    input                         vertical_valid,
    input      [16:0]             vertical_satd_up,
    input      [16:0]             vertical_satd_down,
    input      [15:0]             vertical_lambda,
    input      [3:0]              vertical_position,
    input      [17:0]             vertical_centre_cost,
    output reg                    vertical_best_valid,
    output reg [1:0]              vertical_best_offset,
    output reg [17:0]             vertical_best_cost
);

    localparam HALF = (POSITIONS - 1) / 2;
    localparam [3:0] CENTRE = HALF;

    // tree sizes
    function integer entries_at;
        input integer level;
        integer count;
        integer step;
        begin
            count = POSITIONS;
            for (step = 0; step < level; step = step + 1)
                count = (count + 1) / 2;
            entries_at = count;
        end
    endfunction

    function integer levels_of;
        input integer unused;
        integer count;
        begin
            levels_of = 0;
            count = POSITIONS;
            while (count > 1) begin
                count = (count + 1) / 2;
                levels_of = levels_of + 1;
            end
        end
    endfunction

    localparam LEVELS = levels_of(0);

    // position at place o of the tie order
    function integer position_at;
        input integer place;
        begin
            if (place == 0)
                position_at = HALF;
            else if (place % 2 == 1)
                position_at = HALF - (place + 1) / 2;
            else
                position_at = HALF + place / 2;
        end
    endfunction

    // (lambda * bits) >> 8 for the even code lengths that occur, as (lambda * bits/2) >> 7
    function [11:0] lambda_term;
        input [15:0] lambda;
        input [2:0]  half_bits;
        reg   [18:0] product;
        begin
            product = {3'd0, lambda} * half_bits;
            lambda_term = product[18:7];
        end
    endfunction

    // half the code length of (k, 0), from the signed Exp-Golomb lengths 1, 3, 5, 5, 7 plus 1
    function [2:0] half_bits_of;
        input [3:0] position;
        reg   [3:0] size;
        begin
            size = position > CENTRE ? position - CENTRE : CENTRE - position;
            if (size == 4'd0)
                half_bits_of = 3'd1;
            else if (size == 4'd1)
                half_bits_of = 3'd2;
            else if (size <= 4'd3)
                half_bits_of = 3'd3;
            else
                half_bits_of = 3'd4;
        end
    endfunction

    // Lambda of a pass is steady long before its SATDs arrive, so its terms are registered.
    reg [11:0] horizontal_terms [1:4];

    wire [11:0] term_1 = lambda_term(horizontal_lambda, 3'd1);
    wire [11:0] term_2 = lambda_term(horizontal_lambda, 3'd2);
    wire [11:0] term_3 = lambda_term(horizontal_lambda, 3'd3);
    wire [11:0] term_4 = lambda_term(horizontal_lambda, 3'd4);

    always @(posedge clk) begin
        horizontal_terms[1] <= term_1;
        horizontal_terms[2] <= term_2;
        horizontal_terms[3] <= term_3;
        horizontal_terms[4] <= term_4;
    end

    // horizontal costs in tie order
    wire [22*POSITIONS-1:0] level_entries [0:LEVELS];
    reg  [LEVELS:0]         level_valid;

    genvar place;
    genvar level;

    generate
        for (place = 0; place < POSITIONS; place = place + 1) begin : costs
            localparam integer PLACE_POSITION = position_at(place);
            localparam [3:0] POSITION = PLACE_POSITION[3:0];
            reg [17:0] cost;
            always @(posedge clk)
                cost <= {1'b0, horizontal_satd[17*POSITION +: 17]} + {6'd0, horizontal_terms[half_bits_of(POSITION)]};
            assign level_entries[0][22*place +: 22] = {POSITION, cost};
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            level_valid[0] <= 1'b0;
        else
            level_valid[0] <= horizontal_valid;
    end

    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : tree
            localparam INPUTS = entries_at(level);
            localparam OUTPUTS = entries_at(level + 1);
            genvar pair;
            for (pair = 0; pair < OUTPUTS; pair = pair + 1) begin : pairs
                reg [21:0] kept;
                wire [21:0] left = level_entries[level][22*(2*pair) +: 22];
                if (2 * pair + 1 < INPUTS) begin : compare
                    wire [21:0] right = level_entries[level][22*(2*pair+1) +: 22];
                    always @(posedge clk)
                        kept <= right[17:0] < left[17:0] ? right : left;
                end else begin : pass
                    always @(posedge clk)
                        kept <= left;
                end
                assign level_entries[level+1][22*pair +: 22] = kept;
            end
            if (OUTPUTS < POSITIONS) begin : rest
                assign level_entries[level+1][22*POSITIONS-1:22*OUTPUTS] = {(22*(POSITIONS-OUTPUTS)){1'b0}};
            end
            always @(posedge clk) begin
                if (!rst_n)
                    level_valid[level+1] <= 1'b0;
                else
                    level_valid[level+1] <= level_valid[level];
            end
        end
    endgenerate

    assign horizontal_best_valid = level_valid[LEVELS];
    assign horizontal_best_position = level_entries[LEVELS][21:18];
    assign horizontal_best_cost = level_entries[LEVELS][17:0];

    // vertical neighbours
    reg  [11:0] vertical_term_next;
    reg  [11:0] vertical_term;
    wire        near = vertical_position == CENTRE;
    wire        first_ring = vertical_position == CENTRE - 4'd1 || vertical_position == CENTRE + 4'd1;
    wire        outer_ring = vertical_position == 4'd0 || vertical_position == 4'd8;

    always @(*) begin
        if (near)
            vertical_term_next = lambda_term(vertical_lambda, 3'd2);
        else if (first_ring)
            vertical_term_next = lambda_term(vertical_lambda, 3'd3);
        else if (outer_ring && POSITIONS == 9)
            vertical_term_next = lambda_term(vertical_lambda, 3'd5);
        else
            vertical_term_next = lambda_term(vertical_lambda, 3'd4);
    end

    always @(posedge clk)
        vertical_term <= vertical_term_next;

    reg [17:0] centre_cost;
    reg [17:0] up_cost;
    reg [17:0] down_cost;
    reg        costs_valid;
    reg [17:0] upper_cost;
    reg [1:0]  upper_offset;
    reg [17:0] lower_cost;
    reg        upper_valid;

    always @(posedge clk) begin
        centre_cost <= vertical_centre_cost;
        up_cost <= {1'b0, vertical_satd_up} + {6'd0, vertical_term};
        down_cost <= {1'b0, vertical_satd_down} + {6'd0, vertical_term};
        if (up_cost < centre_cost) begin
            upper_cost <= up_cost;
            upper_offset <= 2'b11;
        end else begin
            upper_cost <= centre_cost;
            upper_offset <= 2'b00;
        end
        lower_cost <= down_cost;
        if (lower_cost < upper_cost) begin
            vertical_best_cost <= lower_cost;
            vertical_best_offset <= 2'b01;
        end else begin
            vertical_best_cost <= upper_cost;
            vertical_best_offset <= upper_offset;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            costs_valid <= 1'b0;
            upper_valid <= 1'b0;
            vertical_best_valid <= 1'b0;
        end else begin
            costs_valid <= vertical_valid;
            upper_valid <= costs_valid;
            vertical_best_valid <= upper_valid;
        end
    end

endmodule
