// Refinement engine of Atitlan-DRU.
// Each block from the descriptor queue is refined against both windows. For
// each window the engine reads a 14-row patch, evaluates the horizontal
// quarter-pel candidates on the block rows and then the two vertical
// neighbours of the best one, and sends one result beat. Every port is
// registered here.
module dru_engine (
    input          clk,
    input          rst_n,

    input          blk_valid,
    input  [127:0] blk_data,

    input          src_valid,
    input          src_slot,
    input  [7:0]   src_addr,
    input  [127:0] src_data,

    output         win_req_valid,
    output         win_req_window,
    output [5:0]   win_req_row,
    output [4:0]   win_req_word,
    input          win_req_credit,

    input          win_rsp_valid,
    input  [255:0] win_rsp_data,

    output         res_valid,
    input          res_ready,
    output [63:0]  res_data,
    output         res_last,
    output [1:0]   res_ctu,
    output [4:0]   res_inter_word,
    output [3:0]   res_temporal_word,

    input          scan_en,
    input  [3:0]   scan_in,
    output [3:0]   scan_out
);

    localparam POSITIONS = 7;

    // input registers
    reg         reset_n;
    reg         block_valid;
    reg [127:0] block_data;
    reg         source_valid;
    reg         source_slot;
    reg [7:0]   source_address;
    reg [127:0] source_data;
    reg         credit;
    reg         response_valid;
    reg [255:0] response_data;
    reg         result_ready;

    always @(posedge clk)
        reset_n <= rst_n;

    // The input valids follow rst_n itself, so that a transfer in the first
    // cycle after reset is kept while the logic behind them leaves reset.
    always @(posedge clk) begin
        if (!rst_n) begin
            block_valid <= 1'b0;
            source_valid <= 1'b0;
            credit <= 1'b0;
            response_valid <= 1'b0;
            result_ready <= 1'b0;
        end else begin
            block_valid <= blk_valid;
            source_valid <= src_valid;
            credit <= win_req_credit;
            response_valid <= win_rsp_valid;
            result_ready <= res_ready;
        end
    end

    always @(posedge clk) begin
        block_data <= blk_data;
        source_slot <= src_slot;
        source_address <= src_addr;
        source_data <= src_data;
        response_data <= win_rsp_data;
    end

    // The flow stitches the scan chains.
    assign scan_out = 4'd0;

    // descriptor queue
    wire        queue_available;
    wire        queue_read;
    wire        queue_word_low;
    wire        queue_word_high;
    wire [63:0] queue_word;

    engine_queue u_queue (
        .clk         (clk),
        .rst_n       (reset_n),
        .write_valid (block_valid),
        .write_data  (block_data),
        .available   (queue_available),
        .read        (queue_read),
        .word_low    (queue_word_low),
        .word_high   (queue_word_high),
        .word        (queue_word)
    );

    // sequencer
    wire                    write_window;
    wire [3:0]              write_row;
    wire                    write_swap;
    wire [4:0]              write_first;
    wire                    horizontal_valid;
    wire                    horizontal_window;
    wire [2:0]              horizontal_block_row;
    wire                    horizontal_right;
    wire [1:0]              horizontal_row;
    wire                    horizontal_last;
    wire                    vertical_valid;
    wire                    vertical_window;
    wire [3:0]              vertical_patch_row;
    wire [1:0]              vertical_phase;
    wire                    vertical_reverse;
    wire [1:0]              vertical_shift;
    wire                    vertical_output;
    wire [1:0]              vertical_row;
    wire                    vertical_last;
    wire                    source_read_valid;
    wire                    source_read_vertical;
    wire                    source_read_slot;
    wire [7:0]              source_read_address;
    wire                    source_read_right;
    wire                    source_vertical_free;
    wire                    horizontal_satd_valid;
    wire [POSITIONS*17-1:0] horizontal_satd;
    wire [15:0]             horizontal_lambda;
    wire                    horizontal_best_valid;
    wire [3:0]              horizontal_best_position;
    wire [17:0]             horizontal_best_cost;
    wire                    vertical_satd_valid;
    wire [16:0]             vertical_satd_up;
    wire [16:0]             vertical_satd_down;
    wire [15:0]             vertical_lambda;
    wire [3:0]              vertical_position;
    wire [17:0]             vertical_centre_cost;
    wire                    vertical_best_valid;
    wire [1:0]              vertical_best_offset;
    wire [17:0]             vertical_best_cost;

    engine_sequencer #(.POSITIONS(POSITIONS)) u_sequencer (
        .clk                      (clk),
        .rst_n                    (reset_n),
        .scan_en                  (scan_en),
        .queue_available          (queue_available),
        .queue_read               (queue_read),
        .queue_word_low           (queue_word_low),
        .queue_word_high          (queue_word_high),
        .queue_word               (queue_word),
        .win_req_valid            (win_req_valid),
        .win_req_window           (win_req_window),
        .win_req_row              (win_req_row),
        .win_req_word             (win_req_word),
        .credit_return            (credit),
        .response_valid           (response_valid),
        .write_window             (write_window),
        .write_row                (write_row),
        .write_swap               (write_swap),
        .write_first              (write_first),
        .horizontal_valid         (horizontal_valid),
        .horizontal_window        (horizontal_window),
        .horizontal_block_row     (horizontal_block_row),
        .horizontal_right         (horizontal_right),
        .horizontal_row           (horizontal_row),
        .horizontal_last          (horizontal_last),
        .vertical_valid           (vertical_valid),
        .vertical_window          (vertical_window),
        .vertical_patch_row       (vertical_patch_row),
        .vertical_phase           (vertical_phase),
        .vertical_reverse         (vertical_reverse),
        .vertical_shift           (vertical_shift),
        .vertical_output          (vertical_output),
        .vertical_row             (vertical_row),
        .vertical_last            (vertical_last),
        .source_read_valid        (source_read_valid),
        .source_read_vertical     (source_read_vertical),
        .source_read_slot         (source_read_slot),
        .source_read_address      (source_read_address),
        .source_read_right        (source_read_right),
        .source_vertical_free     (source_vertical_free),
        .horizontal_satd_valid    (horizontal_satd_valid),
        .horizontal_lambda        (horizontal_lambda),
        .horizontal_best_valid    (horizontal_best_valid),
        .horizontal_best_position (horizontal_best_position),
        .horizontal_best_cost     (horizontal_best_cost),
        .vertical_satd_valid      (vertical_satd_valid),
        .vertical_lambda          (vertical_lambda),
        .vertical_position        (vertical_position),
        .vertical_centre_cost     (vertical_centre_cost),
        .vertical_best_valid      (vertical_best_valid),
        .vertical_best_offset     (vertical_best_offset),
        .vertical_best_cost       (vertical_best_cost),
        .res_valid                (res_valid),
        .res_data                 (res_data),
        .res_last                 (res_last),
        .res_ctu                  (res_ctu),
        .res_inter_word           (res_inter_word),
        .res_temporal_word        (res_temporal_word),
        .res_ready                (result_ready)
    );

    // patches
    wire [95:0]  horizontal_samples;
    wire [119:0] vertical_samples;

    engine_patch_buffer u_patch (
        .clk                (clk),
        .rst_n              (reset_n),
        .scan_en            (scan_en),
        .write_valid        (response_valid),
        .write_window       (write_window),
        .write_row          (write_row),
        .write_swap         (write_swap),
        .write_first        (write_first),
        .write_data         (response_data),
        .horizontal_window  (horizontal_window),
        .horizontal_row     (horizontal_block_row),
        .horizontal_right   (horizontal_right),
        .horizontal_samples (horizontal_samples),
        .vertical_window    (vertical_window),
        .vertical_row       (vertical_patch_row),
        .vertical_reverse   (vertical_reverse),
        .vertical_shift     (vertical_shift),
        .vertical_samples   (vertical_samples)
    );

    // filters
    wire                    horizontal_out_valid;
    wire [1:0]              horizontal_out_row;
    wire                    horizontal_out_last;
    wire [POSITIONS*32-1:0] horizontal_pred;
    wire                    vertical_ahead_valid;
    wire                    vertical_ahead_right;
    wire                    vertical_out_valid;
    wire [1:0]              vertical_out_row;
    wire                    vertical_out_last;
    wire [31:0]             vertical_pred_up;
    wire [31:0]             vertical_pred_down;

    engine_interpolator #(.POSITIONS(POSITIONS)) u_interpolator (
        .clk                  (clk),
        .rst_n                (reset_n),
        .scan_en              (scan_en),
        .horizontal_valid     (horizontal_valid),
        .horizontal_row       (horizontal_row),
        .horizontal_last      (horizontal_last),
        .horizontal_samples   (horizontal_samples),
        .horizontal_out_valid (horizontal_out_valid),
        .horizontal_out_row   (horizontal_out_row),
        .horizontal_out_last  (horizontal_out_last),
        .horizontal_pred      (horizontal_pred),
        .vertical_valid       (vertical_valid),
        .vertical_phase       (vertical_phase),
        .vertical_output      (vertical_output),
        .vertical_row         (vertical_row),
        .vertical_last        (vertical_last),
        .vertical_samples     (vertical_samples),
        .vertical_ahead_valid (vertical_ahead_valid),
        .vertical_ahead_right (vertical_ahead_right),
        .vertical_out_valid   (vertical_out_valid),
        .vertical_out_row     (vertical_out_row),
        .vertical_out_last    (vertical_out_last),
        .vertical_pred_up     (vertical_pred_up),
        .vertical_pred_down   (vertical_pred_down)
    );

    // source block
    wire [31:0] horizontal_source;
    wire [31:0] vertical_source;

    engine_source_buffer u_source (
        .clk               (clk),
        .rst_n             (reset_n),
        .scan_en           (scan_en),
        .write_valid       (source_valid),
        .write_slot        (source_slot),
        .write_address     (source_address),
        .write_data        (source_data),
        .read_valid        (source_read_valid),
        .read_vertical     (source_read_vertical),
        .read_slot         (source_read_slot),
        .read_address      (source_read_address),
        .read_right        (source_read_right),
        .vertical_free     (source_vertical_free),
        .horizontal_right  (horizontal_right),
        .horizontal_source (horizontal_source),
        .vertical_valid    (vertical_ahead_valid),
        .vertical_right    (vertical_ahead_right),
        .vertical_source   (vertical_source)
    );

    // SATD and cost
    engine_satd #(.POSITIONS(POSITIONS)) u_satd (
        .clk                   (clk),
        .rst_n                 (reset_n),
        .scan_en               (scan_en),
        .horizontal_valid      (horizontal_out_valid),
        .horizontal_row        (horizontal_out_row),
        .horizontal_last       (horizontal_out_last),
        .horizontal_pred       (horizontal_pred),
        .horizontal_source     (horizontal_source),
        .horizontal_satd_valid (horizontal_satd_valid),
        .horizontal_satd       (horizontal_satd),
        .vertical_valid        (vertical_out_valid),
        .vertical_row          (vertical_out_row),
        .vertical_last         (vertical_out_last),
        .vertical_pred_up      (vertical_pred_up),
        .vertical_pred_down    (vertical_pred_down),
        .vertical_source       (vertical_source),
        .vertical_satd_valid   (vertical_satd_valid),
        .vertical_satd_up      (vertical_satd_up),
        .vertical_satd_down    (vertical_satd_down)
    );

    engine_cost #(.POSITIONS(POSITIONS)) u_cost (
        .clk                      (clk),
        .rst_n                    (reset_n),
        .horizontal_valid         (horizontal_satd_valid),
        .horizontal_satd          (horizontal_satd),
        .horizontal_lambda        (horizontal_lambda),
        .horizontal_best_valid    (horizontal_best_valid),
        .horizontal_best_position (horizontal_best_position),
        .horizontal_best_cost     (horizontal_best_cost),
        .vertical_valid           (vertical_satd_valid),
        .vertical_satd_up         (vertical_satd_up),
        .vertical_satd_down       (vertical_satd_down),
        .vertical_lambda          (vertical_lambda),
        .vertical_position        (vertical_position),
        .vertical_centre_cost     (vertical_centre_cost),
        .vertical_best_valid      (vertical_best_valid),
        .vertical_best_offset     (vertical_best_offset),
        .vertical_best_cost       (vertical_best_cost)
    );

endmodule
