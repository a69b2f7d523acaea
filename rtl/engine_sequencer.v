// Engine sequencer.
// Every block makes two passes, one per window, in the order of its descriptor.
// Requests, responses, the horizontal phase, the source prefetch and the
// vertical phase each walk the same pass sequence with their own counter, and
// meet only at the patch rows (busy, full and the block parity of each row),
// four descriptor slots and the small stores for the best horizontal offset
// and the results. Four slots let the requests of one block start while the
// two blocks before it are still in their phases. A pass counter holds the
// pass in the block (bit 0), the descriptor slot (bits 2:1) and the slot's
// generation (bit 3).
module engine_sequencer #(
    parameter POSITIONS = 7
) (
    input              clk,
    input              rst_n,
    input              scan_en,

    // descriptor queue
    input              queue_available,
    output             queue_read,
    input              queue_word_low,
    input              queue_word_high,
    input      [63:0]  queue_word,

    // window requests
    output reg         win_req_valid,
    output reg         win_req_window,
    output reg [5:0]   win_req_row,
    output reg [4:0]   win_req_word,
    input              credit_return,

    // responses, tagged for the patch buffer in their input cycle
    input              response_valid,
    output reg         write_window,
    output reg [3:0]   write_row,
    output reg         write_swap,
    output reg [4:0]   write_first,

    // horizontal issue
    output reg         horizontal_valid,
    output reg         horizontal_window,
    output reg [2:0]   horizontal_block_row,
    output reg         horizontal_right,
    output reg [1:0]   horizontal_row,
    output reg         horizontal_last,

    // vertical issue
    output reg         vertical_valid,
    output reg         vertical_window,
    output reg [3:0]   vertical_patch_row,
    output reg [1:0]   vertical_phase,
    output reg         vertical_reverse,
    output reg [1:0]   vertical_shift,
    output reg         vertical_output,
    output reg [1:0]   vertical_row,
    output reg         vertical_last,

    // source reads
    output             source_read_valid,
    output             source_read_vertical,
    output             source_read_slot,
    output     [7:0]   source_read_address,
    output             source_read_right,
    input              source_vertical_free,

    // costs
    input              horizontal_satd_valid,
    output     [15:0]  horizontal_lambda,
    input              horizontal_best_valid,
    input      [3:0]   horizontal_best_position,
    input      [17:0]  horizontal_best_cost,
    input              vertical_satd_valid,
    output     [15:0]  vertical_lambda,
    output     [3:0]   vertical_position,
    output     [17:0]  vertical_centre_cost,
    input              vertical_best_valid,
    input      [1:0]   vertical_best_offset,
    input      [17:0]  vertical_best_cost,

    // results
    output reg         res_valid,
    output reg [63:0]  res_data,
    output reg         res_last,
    output reg [1:0]   res_ctu,
    output reg [4:0]   res_inter_word,
    output reg [3:0]   res_temporal_word,
    input              res_ready
);

    localparam HALF = (POSITIONS - 1) / 2;
    localparam [3:0] CENTRE = HALF;

    // window row of stored patch row r (patch row r + 1), clamped to the window
    function [5:0] window_row;
        input [5:0] y;
        input [3:0] row;
        reg   [6:0] sum;
        reg   [6:0] raw;
        begin
            sum = {1'b0, y} + {3'd0, row};
            raw = sum - 7'd3;
            if (sum < 7'd3)
                window_row = 6'd0;
            else if (raw[6])
                window_row = 6'd63;
            else
                window_row = raw[5:0];
        end
    endfunction

    // whether that window row is odd, for the half swap of a response
    function row_odd;
        input [5:0] y;
        input [3:0] row;
        reg   [6:0] sum;
        begin
            sum = {1'b0, y} + {3'd0, row};
            if (sum < 7'd3)
                row_odd = 1'b0;
            else if (sum > 7'd66)
                row_odd = 1'b1;
            else
                row_odd = !sum[0];
        end
    endfunction

    // flag index of a patch row
    function [4:0] row_flag;
        input       window;
        input [3:0] row;
        begin
            row_flag = window ? {1'b0, row} + 5'd14 : {1'b0, row};
        end
    endfunction

    // descriptor slots, each written once per block, with fields by slot or by slot and window
    reg  [3:0]   loaded;
    reg  [3:0]   generation;
    wire [1:0]   slot_ctu [0:3];
    wire [8:0]   slot_bx [0:3];
    wire [7:0]   slot_by [0:3];
    wire         slot_order [0:3];
    wire         slot_source [0:3];
    wire [2:0]   slot_column [0:3];
    wire [2:0]   slot_row [0:3];
    wire [15:0]  slot_lambda [0:3];
    wire [13:0]  slot_vx [0:7];
    wire [9:0]   slot_vy [0:7];
    wire [4:0]   slot_word [0:7];
    wire [4:0]   slot_first [0:7];
    wire [5:0]   slot_y [0:7];
    wire         slot_clamped [0:7];
    wire         slot_edge [0:7];

    reg  [2:0]   fetch_block;
    reg          fetching;

    assign queue_read = queue_available && !fetching && !loaded[fetch_block[1:0]];

    genvar slot;

    // The sign bits of the two first offsets are not kept, because first + 4 fits 5 bits.
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : slots
            localparam [1:0] SLOT = slot;
            wire       low_clock;
            wire       high_clock;
            reg [61:0] low;
            reg [63:0] high;
            dru_clock_gate u_low_gate (
                .clk         (clk),
                .enable      (queue_word_low && fetch_block[1:0] == SLOT),
                .test_enable (scan_en),
                .gated_clock (low_clock)
            );
            dru_clock_gate u_high_gate (
                .clk         (clk),
                .enable      (queue_word_high && fetch_block[1:0] == SLOT),
                .test_enable (scan_en),
                .gated_clock (high_clock)
            );
            always @(posedge low_clock)
                low <= {queue_word[63:32], queue_word[30:14], queue_word[12:0]};
            always @(posedge high_clock)
                high <= queue_word;
            assign slot_ctu[slot] = high[63:62];
            assign slot_bx[slot] = high[61:53];
            assign slot_by[slot] = high[52:45];
            assign slot_vx[2*slot] = high[44:31];
            assign slot_vy[2*slot] = high[30:21];
            assign slot_vx[2*slot+1] = high[20:7];
            assign slot_vy[2*slot+1] = {high[6:0], low[61:59]};
            assign slot_order[slot] = low[58];
            assign slot_source[slot] = low[57];
            assign slot_column[slot] = low[56:54];
            assign slot_row[slot] = low[53:51];
            assign slot_lambda[slot] = low[50:35];
            assign slot_word[2*slot] = low[34:30];
            assign slot_first[2*slot] = low[29:25];
            assign slot_y[2*slot] = low[24:19];
            assign slot_clamped[2*slot] = low[18];
            assign slot_edge[2*slot] = low[17];
            assign slot_word[2*slot+1] = {1'b0, low[16:13]};
            assign slot_first[2*slot+1] = low[12:8];
            assign slot_y[2*slot+1] = low[7:2];
            assign slot_clamped[2*slot+1] = low[1];
            assign slot_edge[2*slot+1] = low[0];
        end
    endgenerate

    // whether a side's block is in its slot, from bits 3:1 of the side's pass counter
    function slot_ready;
        input [2:0] block;
        input [3:0] loaded_now;
        input [3:0] generation_now;
        begin
            slot_ready = loaded_now[block[1:0]] && generation_now[block[1:0]] == block[2];
        end
    endfunction

    // patch row flags: requested and not yet released, written, block parity
    reg  [27:0] busy;
    reg  [27:0] full;
    reg  [27:0] parity;

    // request side
    reg  [3:0]   request_pass;
    reg  [3:0]   request_row;
    reg  [2:0]   credits;
    wire         request_window = slot_order[request_pass[2:1]] ^ request_pass[0];
    wire [2:0]   request_field = {request_pass[2:1], request_window};
    wire [4:0]   request_flag = row_flag(request_window, request_row);
    wire         request_go = slot_ready(request_pass[3:1], loaded, generation) && (credits != 3'd0 || credit_return) && !busy[request_flag];

    always @(posedge clk) begin
        if (!rst_n) begin
            request_pass <= 4'd0;
            request_row <= 4'd0;
            credits <= 3'd4;
            win_req_valid <= 1'b0;
        end else begin
            win_req_valid <= request_go;
            credits <= credits + {2'd0, credit_return} - {2'd0, request_go};
            if (request_go) begin
                request_row <= request_row == 4'd13 ? 4'd0 : request_row + 4'd1;
                if (request_row == 4'd13)
                    request_pass <= request_pass + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        win_req_window <= request_window;
        win_req_row <= window_row(slot_y[request_field], request_row);
        win_req_word <= slot_word[request_field];
    end

    // response side
    reg  [3:0]   response_pass;
    reg  [3:0]   response_row;
    wire         response_wrap = response_valid && response_row == 4'd13;
    wire [3:0]   response_pass_next = response_wrap ? response_pass + 4'd1 : response_pass;
    wire [3:0]   response_row_next = response_valid ? (response_row == 4'd13 ? 4'd0 : response_row + 4'd1) : response_row;
    wire         response_window_next = slot_order[response_pass_next[2:1]] ^ response_pass_next[0];
    wire [2:0]   response_field_next = {response_pass_next[2:1], response_window_next};

    // The tag of the next response is registered, because it fans out to the
    // whole alignment shifter. A slot is loaded long before its first response.
    always @(posedge clk) begin
        write_window <= response_window_next;
        write_row <= response_row_next;
        write_swap <= slot_word[response_field_next][0] ^ row_odd(slot_y[response_field_next], response_row_next);
        write_first <= slot_first[response_field_next];
    end

    reg       written;
    reg [4:0] written_flag;
    reg       written_parity;

    always @(posedge clk) begin
        if (!rst_n) begin
            response_pass <= 4'd0;
            response_row <= 4'd0;
            written <= 1'b0;
        end else begin
            written <= response_valid;
            response_row <= response_row_next;
            response_pass <= response_pass_next;
        end
    end

    always @(posedge clk) begin
        written_flag <= row_flag(write_window, write_row);
        written_parity <= response_pass[1];
    end

    // best horizontal offset of each pass in flight, tagged with its pass
    reg [1:0]  best_valid;
    reg [3:0]  best_pass [0:1];
    reg [3:0]  best_position [0:1];
    reg [17:0] best_cost [0:1];

    // horizontal phase, left then right quarter of each group of 4 block rows
    reg  [3:0]   horizontal_pass;
    reg          horizontal_running;
    reg          horizontal_group;
    reg          horizontal_half;
    reg  [1:0]   horizontal_quarter_row;
    reg          horizontal_source_read;
    reg          horizontal_source_slot;
    reg  [7:0]   horizontal_source_address;
    reg          horizontal_source_right;
    wire [1:0]   horizontal_slot = horizontal_pass[2:1];
    wire         horizontal_window_now = slot_order[horizontal_slot] ^ horizontal_pass[0];
    wire [4:0]   horizontal_first_flag = row_flag(horizontal_window_now, {1'b0, horizontal_group, 2'b11});
    reg          horizontal_rows_ready;
    integer      offset;

    always @(*) begin
        horizontal_rows_ready = 1'b1;
        for (offset = 0; offset < 4; offset = offset + 1)
            if (!full[horizontal_first_flag + offset[4:0]] || parity[horizontal_first_flag + offset[4:0]] != horizontal_pass[1])
                horizontal_rows_ready = 1'b0;
    end

    wire horizontal_start = !horizontal_running && slot_ready(horizontal_pass[3:1], loaded, generation)
                            && (horizontal_group || !best_valid[horizontal_pass[0]]) && horizontal_rows_ready;
    wire horizontal_go = horizontal_running || horizontal_start;
    wire horizontal_group_end = horizontal_half && horizontal_quarter_row == 2'd3;

    always @(posedge clk) begin
        if (!rst_n) begin
            horizontal_pass <= 4'd0;
            horizontal_running <= 1'b0;
            horizontal_group <= 1'b0;
            horizontal_half <= 1'b0;
            horizontal_quarter_row <= 2'd0;
            horizontal_valid <= 1'b0;
            horizontal_source_read <= 1'b0;
        end else begin
            horizontal_valid <= horizontal_go;
            horizontal_source_read <= horizontal_go && !horizontal_half;
            if (horizontal_go) begin
                horizontal_running <= !horizontal_group_end;
                horizontal_quarter_row <= horizontal_quarter_row + 2'd1;
                if (horizontal_quarter_row == 2'd3)
                    horizontal_half <= !horizontal_half;
                if (horizontal_group_end)
                    horizontal_group <= !horizontal_group;
                if (horizontal_group_end && horizontal_group)
                    horizontal_pass <= horizontal_pass + 4'd1;
            end
        end
    end

    always @(posedge clk) begin
        horizontal_window <= horizontal_window_now;
        horizontal_block_row <= {horizontal_group, horizontal_quarter_row};
        horizontal_right <= horizontal_half;
        horizontal_row <= horizontal_quarter_row;
        horizontal_last <= horizontal_group && horizontal_half;
        horizontal_source_slot <= slot_source[horizontal_slot];
        horizontal_source_address <= {slot_row[horizontal_slot], horizontal_group, horizontal_quarter_row, slot_column[horizontal_slot][2:1]};
        horizontal_source_right <= slot_column[horizontal_slot][0];
    end

    // lambda of the pass whose horizontal SATDs arrive now
    reg [3:0] horizontal_satd_pass;
    reg [3:0] horizontal_best_pass;

    assign horizontal_lambda = slot_lambda[horizontal_satd_pass[2:1]];

    // vertical source prefetch, 8 block rows per pass
    reg  [3:0]   prefetch_pass;
    reg  [2:0]   prefetch_row;
    wire [1:0]   prefetch_slot = prefetch_pass[2:1];
    wire         prefetch_go = slot_ready(prefetch_pass[3:1], loaded, generation) && source_vertical_free && !horizontal_source_read;

    always @(posedge clk) begin
        if (!rst_n) begin
            prefetch_pass <= 4'd0;
            prefetch_row <= 3'd0;
        end else if (prefetch_go) begin
            prefetch_row <= prefetch_row + 3'd1;
            if (prefetch_row == 3'd7)
                prefetch_pass <= prefetch_pass + 4'd1;
        end
    end

    assign source_read_valid = horizontal_source_read || prefetch_go;
    assign source_read_vertical = !horizontal_source_read;
    assign source_read_slot = horizontal_source_read ? horizontal_source_slot : slot_source[prefetch_slot];
    assign source_read_address = horizontal_source_read ? horizontal_source_address
                                 : {slot_row[prefetch_slot], prefetch_row, slot_column[prefetch_slot][2:1]};
    assign source_read_right = horizontal_source_read ? horizontal_source_right : slot_column[prefetch_slot][0];

    // results waiting for the port, by slot and window
    reg [3:0]  result_valid;
    reg [3:0]  result_position [0:3];
    reg [1:0]  result_offset [0:3];
    reg [17:0] result_cost [0:3];

    // vertical phase, where stored rows 0 to 5 fill the history and rows 6 to 13 each give an output row.
    // The chosen offset k gives the phase k mod 4 and the patch window shift
    // 1 + floor(k/4), or -floor(k/4) for the mirrored three-quarter phase.
    reg  [3:0]   vertical_pass;
    reg          vertical_running;
    reg  [3:0]   vertical_index;
    reg  [1:0]   kept_valid;
    reg  [3:0]   kept_position [0:1];
    reg  [17:0]  kept_cost [0:1];
    reg          vertical_spacing;
    reg          toggle;
    wire         vertical_window_now = slot_order[vertical_pass[2:1]] ^ vertical_pass[0];
    wire [4:0]   vertical_flag = row_flag(vertical_window_now, vertical_index);
    wire         vertical_best_ready = best_valid[vertical_pass[0]] && best_pass[vertical_pass[0]] == vertical_pass;
    wire         vertical_start = !vertical_running && vertical_best_ready && !kept_valid[vertical_pass[0]]
                                  && !result_valid[{vertical_pass[1], vertical_window_now}];
    wire [3:0]   vertical_position_now = vertical_running ? kept_position[vertical_pass[0]] : best_position[vertical_pass[0]];
    wire [3:0]   vertical_offset_now = vertical_position_now - CENTRE;
    wire         vertical_emits = vertical_index >= 4'd6;
    wire [2:0]   vertical_block_row = vertical_index[2:0] - 3'd6;
    wire         vertical_source_ready = prefetch_pass != vertical_pass || prefetch_row > vertical_block_row;
    wire         vertical_row_ready = full[vertical_flag] && parity[vertical_flag] == vertical_pass[1];
    wire         vertical_go = (vertical_running || vertical_start) && vertical_row_ready && !vertical_spacing
                               && (!vertical_emits || (!toggle && vertical_source_ready));

    always @(posedge clk) begin
        if (!rst_n) begin
            vertical_pass <= 4'd0;
            vertical_running <= 1'b0;
            vertical_index <= 4'd0;
            vertical_spacing <= 1'b0;
            toggle <= 1'b0;
            vertical_valid <= 1'b0;
        end else begin
            toggle <= !toggle;
            vertical_valid <= vertical_go;
            vertical_spacing <= vertical_go && vertical_emits;
            if (vertical_start)
                vertical_running <= 1'b1;
            if (vertical_go) begin
                vertical_index <= vertical_index == 4'd13 ? 4'd0 : vertical_index + 4'd1;
                if (vertical_index == 4'd13) begin
                    vertical_running <= 1'b0;
                    vertical_pass <= vertical_pass + 4'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        vertical_window <= vertical_window_now;
        vertical_patch_row <= vertical_index;
        vertical_phase <= vertical_offset_now[1:0];
        vertical_reverse <= vertical_offset_now[1:0] == 2'd3;
        if (vertical_offset_now[1:0] == 2'd3)
            vertical_shift <= {1'b0, !vertical_offset_now[3]};
        else
            vertical_shift <= vertical_offset_now[3:2] + 2'd1;
        vertical_output <= vertical_emits;
        vertical_row <= vertical_block_row[1:0];
        vertical_last <= vertical_block_row[2];
    end

    // cost inputs of the pass whose vertical SATDs arrive now
    reg [3:0] vertical_satd_pass;
    reg [3:0] vertical_best_pass;

    assign vertical_lambda = slot_lambda[vertical_satd_pass[2:1]];
    assign vertical_position = kept_position[vertical_satd_pass[0]];
    assign vertical_centre_cost = kept_cost[vertical_satd_pass[0]];

    // patch row flags
    integer flag;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 28'd0;
            full <= 28'd0;
        end else begin
            for (flag = 0; flag < 28; flag = flag + 1) begin
                if (request_go && request_flag == flag[4:0])
                    busy[flag] <= 1'b1;
                if (written && written_flag == flag[4:0])
                    full[flag] <= 1'b1;
                if (vertical_go && vertical_flag == flag[4:0]) begin
                    busy[flag] <= 1'b0;
                    full[flag] <= 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (flag = 0; flag < 28; flag = flag + 1)
            if (written && written_flag == flag[4:0])
                parity[flag] <= written_parity;
    end

    // pass counters of the cost unit's outputs, and the best-offset stores.
    // A vertical pass takes its entry over when it starts, so that the next
    // horizontal pass of that parity need not wait for the vertical result.
    wire [1:0]   vertical_result_entry = {vertical_best_pass[1], slot_order[vertical_best_pass[2:1]] ^ vertical_best_pass[0]};
    integer      entry;

    always @(posedge clk) begin
        if (!rst_n) begin
            horizontal_satd_pass <= 4'd0;
            horizontal_best_pass <= 4'd0;
            vertical_satd_pass <= 4'd0;
            vertical_best_pass <= 4'd0;
            best_valid <= 2'd0;
            kept_valid <= 2'd0;
        end else begin
            if (horizontal_satd_valid)
                horizontal_satd_pass <= horizontal_satd_pass + 4'd1;
            if (horizontal_best_valid)
                horizontal_best_pass <= horizontal_best_pass + 4'd1;
            if (vertical_satd_valid)
                vertical_satd_pass <= vertical_satd_pass + 4'd1;
            if (vertical_best_valid)
                vertical_best_pass <= vertical_best_pass + 4'd1;
            for (entry = 0; entry < 2; entry = entry + 1) begin
                if (horizontal_best_valid && horizontal_best_pass[0] == entry[0])
                    best_valid[entry] <= 1'b1;
                if (vertical_start && vertical_pass[0] == entry[0]) begin
                    best_valid[entry] <= 1'b0;
                    kept_valid[entry] <= 1'b1;
                end
                if (vertical_best_valid && vertical_best_pass[0] == entry[0])
                    kept_valid[entry] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        for (entry = 0; entry < 2; entry = entry + 1) begin
            if (horizontal_best_valid && horizontal_best_pass[0] == entry[0]) begin
                best_pass[entry] <= horizontal_best_pass;
                best_position[entry] <= horizontal_best_position;
                best_cost[entry] <= horizontal_best_cost;
            end
        end
        for (entry = 0; entry < 2; entry = entry + 1) begin
            if (vertical_start && vertical_pass[0] == entry[0]) begin
                kept_position[entry] <= best_position[entry];
                kept_cost[entry] <= best_cost[entry];
            end
        end
        for (entry = 0; entry < 4; entry = entry + 1) begin
            if (vertical_best_valid && vertical_result_entry == entry[1:0]) begin
                result_position[entry] <= kept_position[vertical_best_pass[0]];
                result_offset[entry] <= vertical_best_offset;
                result_cost[entry] <= vertical_best_cost;
            end
        end
    end

    // result port, with both beats of a block back to back and inter-view first.
    // res_ready comes through an input register, so a beat counts as taken only
    // if it was also shown in the cycle before.
    reg  [1:0]   output_slot;
    reg          output_kind;
    reg          shown;
    wire         accepted = res_valid && shown && res_ready;
    wire         block_ready = result_valid[{output_slot[0], 1'b0}] && result_valid[{output_slot[0], 1'b1}];
    wire         beat_kind = res_valid;
    wire [2:0]   output_field = {output_slot, beat_kind};
    wire [1:0]   beat_entry = {output_slot[0], beat_kind};
    wire [3:0]   beat_offset_x = result_position[beat_entry] - CENTRE;
    wire [1:0]   beat_offset_y = result_offset[beat_entry];
    wire [13:0]  beat_vx = slot_vx[output_field] + {{10{beat_offset_x[3]}}, beat_offset_x};
    wire [9:0]   beat_vy = slot_vy[output_field] + {{8{beat_offset_y[1]}}, beat_offset_y};
    wire         load_first = !res_valid && block_ready;
    wire         load_second = accepted && !output_kind;

    always @(posedge clk) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            shown <= 1'b0;
            output_slot <= 2'd0;
            output_kind <= 1'b0;
            result_valid <= 4'd0;
        end else begin
            shown <= res_valid && !accepted;
            if (load_first) begin
                res_valid <= 1'b1;
                output_kind <= 1'b0;
            end else if (load_second) begin
                output_kind <= 1'b1;
            end else if (accepted) begin
                res_valid <= 1'b0;
                output_slot <= output_slot + 2'd1;
            end
            for (entry = 0; entry < 4; entry = entry + 1) begin
                if (vertical_best_valid && vertical_result_entry == entry[1:0])
                    result_valid[entry] <= 1'b1;
                if (accepted && {output_slot[0], output_kind} == entry[1:0])
                    result_valid[entry] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (load_first || load_second) begin
            res_data <= {1'b0, beat_kind, slot_bx[output_slot], slot_by[output_slot], beat_vx, beat_vy,
                         slot_clamped[output_field], slot_edge[output_field], 1'b0, result_cost[beat_entry]};
            res_last <= beat_kind;
            res_ctu <= slot_ctu[output_slot];
            res_inter_word <= slot_word[{output_slot, 1'b0}];
            res_temporal_word <= slot_word[{output_slot, 1'b1}][3:0];
        end
    end

    // descriptor fetch and retirement
    always @(posedge clk) begin
        if (!rst_n) begin
            loaded <= 4'd0;
            generation <= 4'd0;
            fetch_block <= 3'd0;
            fetching <= 1'b0;
        end else begin
            if (queue_read)
                fetching <= 1'b1;
            if (queue_word_high) begin
                fetching <= 1'b0;
                fetch_block <= fetch_block + 3'd1;
                loaded[fetch_block[1:0]] <= 1'b1;
                generation[fetch_block[1:0]] <= fetch_block[2];
            end
            if (accepted && output_kind)
                loaded[output_slot] <= 1'b0;
        end
    end

endmodule
