// Packet decoder
//
// A packet stays in the port register until it takes effect. Lambda writes, origin writes
// and readback requests take effect there once the issue stage is empty, so every packet
// behind a waiting descriptor waits too, and an origin write also waits until no pair of
// its window is armed. A descriptor first registers its window coordinates, is then clamped
// and turned into the engine descriptor on its way into the issue stage, and leaves for the
// engine with the most free queue entries once its CTU is loaded and its pairs are fresh.
// The decoder also keeps the state of every physical pair.
module dru_packet_decoder (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         scan_en,

    // command port
    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [63:0]  cmd_data,

    // engine descriptors
    output reg  [3:0]   block_valid,
    output reg  [127:0] block_data,
    input  wire [3:0]   engine_done,

    // source slots
    input  wire [3:0]   ctu_loaded,
    output reg          dispatch_valid,
    output reg          dispatch_slot,
    output reg          dispatch_last,

    // retirements
    input  wire         retire_valid,
    input  wire [4:0]   retire_inter_word,
    input  wire [3:0]   retire_temporal_word,

    // pair state and fill events
    output wire [23:0]  pair_armed,
    output wire [23:0]  pair_unread,
    output wire [23:0]  pair_rows_62,
    output wire [23:0]  pair_rows_63,
    output wire [23:0]  pair_rows_full,
    input  wire         fill_accept_valid,
    input  wire [4:0]   fill_accept_pair,
    input  wire         fill_done_valid,
    input  wire [4:0]   fill_done_pair,

    // readback
    output reg          readback_valid,
    input  wire         readback_ready,
    output reg  [63:0]  readback_data
);

    reg rst_local_n;

    always @(posedge clk)
        rst_local_n <= rst_sync_n;

    // Pairs touched by a read of words c and c+1
    function [15:0] inter_pairs;
        input [4:0] word;
        reg   [3:0] next_pair;
        begin
            next_pair = word[4:1] + 4'd1;
            inter_pairs = (16'd1 << word[4:1]) | ({16{word[0]}} & (16'd1 << next_pair));
        end
    endfunction

    function [7:0] temporal_pairs;
        input [3:0] word;
        reg   [2:0] next_pair;
        begin
            next_pair = word[3:1] + 3'd1;
            temporal_pairs = (8'd1 << word[3:1]) | ({8{word[0]}} & (8'd1 << next_pair));
        end
    endfunction

    // Window registers
    reg [7:0]    inter_origin_x;
    reg [10:0]   inter_origin_y;
    reg [7:0]    temporal_origin_x;
    reg [10:0]   temporal_origin_y;
    reg          inter_origin_seen;
    reg          temporal_origin_seen;
    wire [1023:0] lambda_table;
    reg [23:0]   stale;
    reg [23:0]   armed;
    reg [167:0]  rows;
    reg [191:0]  readers;

    // Port register, which holds a packet until it takes effect or enters the issue stage.
    // Descriptors and origin writes spend one cycle there first to register their sums.
    reg        ready_q;
    reg        command_full;
    reg [63:0] command;
    reg        prepared;
    reg        issue_full;

    wire [1:0] command_type = command[63:62];
    wire       command_descriptor = command_full & (command_type == 2'd0);
    wire       command_lambda = command_full & (command_type == 2'd1);
    wire       command_origin = command_full & (command_type == 2'd2);
    wire       command_readback = command_full & (command_type == 2'd3);

    wire        origin_window = command[61];
    wire [7:0]  origin_x_new = command[60:53];
    wire [10:0] origin_y_new = command[52:42];
    wire        origin_window_armed = origin_window ? |armed[23:16] : |armed[15:0];

    wire prepare = (command_descriptor | command_origin) & ~prepared;
    wire issue_load = command_descriptor & prepared & ~issue_full;
    wire lambda_apply = command_lambda & ~issue_full;
    wire origin_apply = command_origin & prepared & ~issue_full & ~origin_window_armed;
    wire readback_apply = command_readback & ~issue_full & ~readback_valid;
    wire command_leave = issue_load | lambda_apply | origin_apply | readback_apply;

    wire command_take = cmd_valid & ready_q;
    wire command_full_next = command_take | (command_full & ~command_leave);

    always @(posedge clk) begin
        if (!rst_local_n) begin
            ready_q <= 1'b0;
            command_full <= 1'b0;
            prepared <= 1'b0;
        end else begin
            ready_q <= ~command_full_next;
            command_full <= command_full_next;
            prepared <= prepare | (prepared & ~issue_load & ~origin_apply);
        end
    end

    wire command_clock;

    dru_clock_gate u_command_gate (
        .clk         (clk),
        .enable      (ready_q),
        .test_enable (scan_en),
        .gated_clock (command_clock)
    );

    always @(posedge command_clock)
        command <= cmd_data;

    assign cmd_ready = ready_q & rst_sync_n;

    // Window coordinates, x - 4 and y before the clamps
    wire [8:0]  command_bx = command[58:50];
    wire [7:0]  command_by = command[49:42];
    wire [10:0] command_dvx = command[35:25];
    wire [4:0]  command_dvy = command[24:20];
    wire [9:0]  command_mvx = command[19:10];
    wire [6:0]  command_mvy = command[9:3];
    wire [15:0] block_x = {4'd0, command_bx, 3'd0};
    wire [13:0] block_y = {3'd0, command_by, 3'd0};

    reg [15:0] inter_x_sum;
    reg [13:0] inter_y_sum;
    reg [15:0] temporal_x_sum;
    reg [13:0] temporal_y_sum;

    always @(posedge clk) begin
        if (prepare) begin
            inter_x_sum <= block_x + {{5{command_dvx[10]}}, command_dvx} - {3'd0, inter_origin_x, 5'd0} - 16'd4;
            inter_y_sum <= block_y + {{9{command_dvy[4]}}, command_dvy} - {3'd0, inter_origin_y};
            temporal_x_sum <= block_x + {{6{command_mvx[9]}}, command_mvx} - {3'd0, temporal_origin_x, 5'd0} - 16'd4;
            temporal_y_sum <= block_y + {{7{command_mvy[6]}}, command_mvy} - {3'd0, temporal_origin_y};
        end
    end

    // Lambda lookup, shared by descriptors and readback
    wire [5:0]  lambda_index = command[63] ? command[60:55] : command[41:36];
    reg  [15:0] lambda_value;
    integer     slot;

    always @* begin
        lambda_value = 16'd0;
        for (slot = 0; slot < 64; slot = slot + 1)
            lambda_value = lambda_value | ({16{lambda_index == slot[5:0]}} & lambda_table[16 * slot +: 16]);
    end

    // Seeds as vectors when no clamp acts
    wire [11:0] inter_seed_x = {{1{command_dvx[10]}}, command_dvx};
    wire [7:0]  inter_seed_y = {{3{command_dvy[4]}}, command_dvy};
    wire [11:0] temporal_seed_x = {{2{command_mvx[9]}}, command_mvx};
    wire [7:0]  temporal_seed_y = {{1{command_mvy[6]}}, command_mvy};

    // Clamp and place each window
    wire [38:0] inter_placed;
    wire [37:0] temporal_placed;
    wire [23:0] placed_pairs;

    genvar window;
    generate
        for (window = 0; window < 2; window = window + 1) begin : place
            localparam signed [15:0] X_HIGH = (window == 0) ? 16'sd500 : 16'sd244;
            localparam signed [15:0] X_EDGE = (window == 0) ? 16'sd496 : 16'sd240;
            localparam integer WORD_BITS = (window == 0) ? 5 : 4;
            localparam [4:0] LAST_START = (window == 0) ? 5'd30 : 5'd14;
            localparam [8:0] HIGH_STEP = (window == 0) ? 9'd63 : 9'd31;

            wire signed [15:0] x_sum = (window == 0) ? inter_x_sum : temporal_x_sum;
            wire signed [13:0] y_sum = (window == 0) ? inter_y_sum : temporal_y_sum;
            wire [6:0]  origin_x = (window == 0) ? inter_origin_x[6:0] : temporal_origin_x[6:0];
            wire [7:0]  origin_y = (window == 0) ? inter_origin_y[7:0] : temporal_origin_y[7:0];
            wire [11:0] seed_x = (window == 0) ? inter_seed_x : temporal_seed_x;
            wire [7:0]  seed_y = (window == 0) ? inter_seed_y : temporal_seed_y;

            // clamps and flags
            wire       x_low = x_sum < -16'sd4;
            wire       x_high = x_sum > X_HIGH;
            wire       y_low = y_sum < 14'sd0;
            wire       y_high = y_sum > 14'sd56;
            wire       clamped = x_low | x_high | y_low | y_high;
            wire       edge_taps = (x_sum < 16'sd0) | (x_sum > X_EDGE) | (y_sum < 14'sd4) | (y_sum > 14'sd52);
            wire [5:0] x_clamped = x_low ? 6'h3c : (x_high ? X_HIGH[5:0] : x_sum[5:0]);
            wire [5:0] y = y_low ? 6'd0 : (y_high ? 6'd56 : y_sum[5:0]);

            // first word and first sample
            wire       start_low = x_sum < 16'sd0;
            wire       start_high = x_sum >= X_EDGE;
            wire [WORD_BITS-1:0] start = start_low ? {WORD_BITS{1'b0}} : (start_high ? LAST_START[WORD_BITS-1:0] : x_sum[WORD_BITS+3:4]);
            wire [5:0]           first = x_clamped - {start[1:0], 4'd0};
            wire [WORD_BITS-1:0] word = {origin_x[WORD_BITS-2:0], 1'b0} + start;

            // vectors from the block, changed only by a clamp
            wire [8:0]  base_x = {origin_x, 2'd0} - command_bx;
            wire [8:0]  base_x_high = base_x + HIGH_STEP;
            wire [7:0]  base_y = origin_y - {command_by[4:0], 3'd0};
            wire [7:0]  base_y_high = base_y + 8'd56;
            wire [11:0] vector_x = x_low ? {base_x, 3'd0} : (x_high ? {base_x_high, 3'd0} : seed_x);
            wire [7:0]  vector_y = y_low ? base_y : (y_high ? base_y_high : seed_y);

            if (window == 0) begin : inter
                assign inter_placed = {vector_x, vector_y, word, first, y, clamped, edge_taps};
                assign placed_pairs[15:0] = inter_pairs(word);
            end else begin : temporal
                assign temporal_placed = {vector_x, vector_y, word, first, y, clamped, edge_taps};
                assign placed_pairs[23:16] = temporal_pairs(word);
            end
        end
    endgenerate

    // Issue stage
    reg [126:0] issue_descriptor;
    reg [23:0]  issue_pairs;
    reg         issue_last;
    reg [23:0]  free;

    wire [1:0] issue_ctu = issue_descriptor[126:125];

    // Engine with the most free entries, lowest number on a tie
    wire [5:0] free0 = free[5:0];
    wire [5:0] free1 = free[11:6];
    wire [5:0] free2 = free[17:12];
    wire [5:0] free3 = free[23:18];
    wire       over01 = free0 >= free1;
    wire       over02 = free0 >= free2;
    wire       over03 = free0 >= free3;
    wire       over12 = free1 >= free2;
    wire       over13 = free1 >= free3;
    wire       over23 = free2 >= free3;
    wire [3:0] best;

    assign best[0] = over01 & over02 & over03;
    assign best[1] = ~over01 & over12 & over13;
    assign best[2] = ~over02 & ~over12 & over23;
    assign best[3] = ~over03 & ~over13 & ~over23;

    wire [3:0] has_room = {free3 != 6'd0, free2 != 6'd0, free1 != 6'd0, free0 != 6'd0};

    // The issue stage is empty for at least one cycle after each dispatch, so no engine
    // can receive descriptors in two consecutive cycles.
    wire go = issue_full & ctu_loaded[issue_ctu] & ~|(issue_pairs & stale) & |(best & has_room);

    always @(posedge clk) begin
        if (!rst_local_n)
            issue_full <= 1'b0;
        else if (issue_load)
            issue_full <= 1'b1;
        else if (go)
            issue_full <= 1'b0;
    end

    wire issue_clock;

    dru_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue_load),
        .test_enable (scan_en),
        .gated_clock (issue_clock)
    );

    always @(posedge issue_clock) begin
        issue_descriptor <= {command[61:60], command_bx, command_by,
                             inter_placed[38:27], 2'd0, inter_placed[26:19], 2'd0,
                             temporal_placed[37:26], 2'd0, temporal_placed[25:18], 2'd0,
                             command[60], command_bx[2:0], command_by[2:0],
                             lambda_value,
                             inter_placed[18:0],
                             temporal_placed[17:0]};
        issue_pairs <= placed_pairs;
        issue_last <= command[59];
    end

    // Dispatch
    integer engine;

    always @(posedge clk) begin
        if (!rst_local_n) begin
            block_valid <= 4'd0;
            dispatch_valid <= 1'b0;
            free <= {4{6'd32}};
        end else begin
            block_valid <= {4{go}} & best;
            dispatch_valid <= go;
            for (engine = 0; engine < 4; engine = engine + 1)
                if ((go & best[engine]) ^ engine_done[engine])
                    free[6 * engine +: 6] <= free[6 * engine +: 6] + {{5{go & best[engine]}}, 1'b1};
        end
    end

    reg [23:0] dispatch_pairs;

    always @(posedge clk) begin
        block_data <= {issue_descriptor[126:60], best[1] | best[3], issue_descriptor[59:0]};
        dispatch_slot <= issue_ctu[0];
        dispatch_last <= issue_last;
        dispatch_pairs <= {24{go}} & issue_pairs;
    end

    // Lambda table, one clock gate per entry. Every entry loads from one shared bus, which
    // is zero in reset, so the table needs no reset gate per bit.
    wire [15:0] lambda_bus = {16{rst_local_n}} & command[15:0];

    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : lambda_entry
            localparam [5:0] INDEX = entry;

            wire       entry_clock;
            reg [15:0] value;

            dru_clock_gate u_gate (
                .clk         (clk),
                .enable      (~rst_local_n | (lambda_apply & (command[61:56] == INDEX))),
                .test_enable (scan_en),
                .gated_clock (entry_clock)
            );

            always @(posedge entry_clock)
                value <= lambda_bus;

            assign lambda_table[16 * entry +: 16] = value;
        end
    endgenerate

    // Origin writes
    wire [7:0]  origin_x_old = origin_window ? temporal_origin_x : inter_origin_x;
    wire [10:0] origin_y_old = origin_window ? temporal_origin_y : inter_origin_y;
    wire        origin_seen = origin_window ? temporal_origin_seen : inter_origin_seen;
    wire [8:0]  origin_ahead = {1'b0, origin_x_new} - {1'b0, origin_x_old};
    wire [7:0]  origin_behind = origin_x_old - origin_x_new;
    wire        origin_left = origin_ahead[8];
    wire [7:0]  origin_distance = origin_left ? origin_behind : origin_ahead[7:0];
    wire        origin_refill = ~origin_seen | (origin_y_new != origin_y_old);

    // Move registered while the write waits: first entering pair, length, whole window
    reg [3:0] move_start;
    reg [3:0] move_length;
    reg       move_all;

    always @(posedge clk) begin
        if (prepare) begin
            move_start <= origin_left ? origin_x_new[3:0] : origin_x_old[3:0];
            move_length <= origin_distance[3:0];
            move_all <= origin_refill | (|origin_distance[7:4]) | (origin_window & origin_distance[3]);
        end
    end

    // A pair enters when it lies less than the move past the first entering pair.
    reg [15:0] inter_entering;
    reg [7:0]  temporal_entering;
    reg [3:0]  inter_offset;
    reg [2:0]  temporal_offset;
    integer    pair;

    always @* begin
        for (pair = 0; pair < 16; pair = pair + 1) begin
            inter_offset = pair[3:0] - move_start;
            inter_entering[pair] = move_all | (move_length > inter_offset);
        end
        for (pair = 0; pair < 8; pair = pair + 1) begin
            temporal_offset = pair[2:0] - move_start[2:0];
            temporal_entering[pair] = move_all | (move_length[2:0] > temporal_offset);
        end
    end

    wire [23:0] entering = origin_window ? {temporal_entering, 16'd0} : {8'd0, inter_entering};
    wire [23:0] arm = {24{origin_apply}} & entering;

    always @(posedge clk) begin
        if (!rst_local_n) begin
            inter_origin_x <= 8'd0;
            inter_origin_y <= 11'd0;
            temporal_origin_x <= 8'd0;
            temporal_origin_y <= 11'd0;
            inter_origin_seen <= 1'b0;
            temporal_origin_seen <= 1'b0;
        end else if (origin_apply) begin
            if (origin_window) begin
                temporal_origin_x <= origin_x_new;
                temporal_origin_y <= origin_y_new;
                temporal_origin_seen <= 1'b1;
            end else begin
                inter_origin_x <= origin_x_new;
                inter_origin_y <= origin_y_new;
                inter_origin_seen <= 1'b1;
            end
        end
    end

    // Pair state
    wire [23:0] accept_hit = {24{fill_accept_valid}} & (24'd1 << fill_accept_pair);
    wire [23:0] done_hit = {24{fill_done_valid}} & (24'd1 << fill_done_pair);
    wire [23:0] retire_pairs = {24{retire_valid}} & {temporal_pairs(retire_temporal_word), inter_pairs(retire_inter_word)};
    integer     target;

    always @(posedge clk) begin
        if (!rst_local_n) begin
            stale <= 24'hffffff;
            armed <= 24'd0;
            rows <= 168'd0;
            readers <= 192'd0;
        end else begin
            for (target = 0; target < 24; target = target + 1) begin
                if (arm[target]) begin
                    stale[target] <= 1'b1;
                    armed[target] <= 1'b1;
                    rows[7 * target +: 7] <= 7'd0;
                end else begin
                    if (done_hit[target]) begin
                        stale[target] <= 1'b0;
                        armed[target] <= 1'b0;
                    end
                    if (accept_hit[target])
                        rows[7 * target +: 7] <= rows[7 * target +: 7] + 7'd1;
                end
                if (dispatch_pairs[target] ^ retire_pairs[target])
                    readers[8 * target +: 8] <= readers[8 * target +: 8] + {{7{retire_pairs[target]}}, 1'b1};
            end
        end
    end

    genvar flag;
    generate
        for (flag = 0; flag < 24; flag = flag + 1) begin : flags
            assign pair_unread[flag] = readers[8 * flag +: 8] == 8'd0;
            assign pair_rows_62[flag] = rows[7 * flag +: 7] == 7'd62;
            assign pair_rows_63[flag] = rows[7 * flag +: 7] == 7'd63;
            assign pair_rows_full[flag] = rows[7 * flag +: 7] == 7'd64;
        end
    endgenerate

    assign pair_armed = armed;

    // Readback
    wire [6:0] readback_address = command[61:55];
    reg [31:0] readback_value;

    always @* begin
        if (!readback_address[6])
            readback_value = {16'd0, lambda_value};
        else if (readback_address[5:0] == 6'd0)
            readback_value = {13'd0, inter_origin_y, inter_origin_x};
        else if (readback_address[5:0] == 6'd1)
            readback_value = {13'd0, temporal_origin_y, temporal_origin_x};
        else if (readback_address[5:0] == 6'd2)
            readback_value = {8'd0, stale};
        else
            readback_value = 32'd0;
    end

    always @(posedge clk) begin
        if (!rst_local_n)
            readback_valid <= 1'b0;
        else if (readback_apply)
            readback_valid <= 1'b1;
        else if (readback_ready)
            readback_valid <= 1'b0;
    end

    always @(posedge clk)
        if (readback_apply)
            readback_data <= {2'd2, readback_address, 23'd0, readback_value};

endmodule
