// Atitlan-DRU top: four refinement engines around twelve window banks
module dru_top (
    input  wire         clk,
    input  wire         rst_n,

    // window fill
    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire [10:0]  fill_addr,
    input  wire [255:0] fill_data,

    // commands
    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [63:0]  cmd_data,

    // source samples
    input  wire         src_valid,
    output wire         src_ready,
    input  wire [127:0] src_data,

    // results
    output wire         res_valid,
    input  wire         res_ready,
    output wire [63:0]  res_data,

    // scan
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Reset
    wire rst_sync_n;

    dru_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_sync_n (rst_sync_n)
    );

    reg [3:0] engine_rst_n;

    always @(posedge clk)
        engine_rst_n <= {4{rst_sync_n}};

    // Engine ports
    wire [3:0]    block_valid;
    wire [127:0]  block_data;
    wire          engine_src_valid;
    wire          engine_src_slot;
    wire [7:0]    engine_src_address;
    wire [127:0]  engine_src_data;
    wire [3:0]    win_req_valid;
    wire [3:0]    win_req_window;
    wire [23:0]   win_req_row;
    wire [19:0]   win_req_word;
    wire [3:0]    win_req_credit;
    wire [3:0]    win_rsp_valid;
    wire [1023:0] win_rsp_data;
    wire [3:0]    engine_res_valid;
    wire [3:0]    engine_res_ready;
    wire [255:0]  engine_res_data;
    wire [3:0]    engine_res_last;
    wire [3:0]    engine_res_slot;
    wire [3:0]    unused_ctu_high;
    wire [19:0]   engine_res_inter_word;
    wire [15:0]   engine_res_temporal_word;

    // Decoder
    wire [3:0]  engine_done;
    wire [3:0]  ctu_loaded;
    wire        dispatch_valid;
    wire        dispatch_slot;
    wire        dispatch_last;
    wire        retire_valid;
    wire        retire_slot;
    wire [4:0]  retire_inter_word;
    wire [3:0]  retire_temporal_word;
    wire [23:0] pair_armed;
    wire [23:0] pair_unread;
    wire [23:0] pair_rows_62;
    wire [23:0] pair_rows_63;
    wire [23:0] pair_rows_full;
    wire        fill_accept_valid;
    wire [4:0]  fill_accept_pair;
    wire        fill_done_valid;
    wire [4:0]  fill_done_pair;
    wire        readback_valid;
    wire        readback_ready;
    wire [63:0] readback_data;

    dru_packet_decoder u_packet_decoder (
        .clk                  (clk),
        .rst_sync_n           (rst_sync_n),
        .scan_en              (scan_en),
        .cmd_valid            (cmd_valid),
        .cmd_ready            (cmd_ready),
        .cmd_data             (cmd_data),
        .block_valid          (block_valid),
        .block_data           (block_data),
        .engine_done          (engine_done),
        .ctu_loaded           (ctu_loaded),
        .dispatch_valid       (dispatch_valid),
        .dispatch_slot        (dispatch_slot),
        .dispatch_last        (dispatch_last),
        .retire_valid         (retire_valid),
        .retire_inter_word    (retire_inter_word),
        .retire_temporal_word (retire_temporal_word),
        .pair_armed           (pair_armed),
        .pair_unread          (pair_unread),
        .pair_rows_62         (pair_rows_62),
        .pair_rows_63         (pair_rows_63),
        .pair_rows_full       (pair_rows_full),
        .fill_accept_valid    (fill_accept_valid),
        .fill_accept_pair     (fill_accept_pair),
        .fill_done_valid      (fill_done_valid),
        .fill_done_pair       (fill_done_pair),
        .readback_valid       (readback_valid),
        .readback_ready       (readback_ready),
        .readback_data        (readback_data)
    );

    // Loader
    wire         load_valid;
    wire         load_window;
    wire [11:0]  load_banks;
    wire [7:0]   load_address;
    wire [255:0] write_data;
    wire [4:0]   grant;

    dru_window_loader u_window_loader (
        .clk            (clk),
        .rst_sync_n     (rst_sync_n),
        .scan_en        (scan_en),
        .fill_valid     (fill_valid),
        .fill_ready     (fill_ready),
        .fill_addr      (fill_addr),
        .fill_data      (fill_data),
        .pair_armed     (pair_armed),
        .pair_unread    (pair_unread),
        .pair_rows_62   (pair_rows_62),
        .pair_rows_63   (pair_rows_63),
        .pair_rows_full (pair_rows_full),
        .accept_valid   (fill_accept_valid),
        .accept_pair    (fill_accept_pair),
        .done_valid     (fill_done_valid),
        .done_pair      (fill_done_pair),
        .load_valid     (load_valid),
        .load_window    (load_window),
        .load_banks     (load_banks),
        .load_address   (load_address),
        .load_grant     (grant[4]),
        .write_data     (write_data)
    );

    // Arbiter and crossbar
    wire [3:0]    head_valid;
    wire [3:0]    head_window;
    wire [47:0]   head_banks;
    wire [11:0]   bank_select;
    wire [11:0]   bank_write;
    wire [95:0]   bank_address;
    wire [1535:0] bank_read_data;

    dru_arbiter u_arbiter (
        .clk            (clk),
        .rst_sync_n     (rst_sync_n),
        .request_valid  ({load_valid, head_valid}),
        .request_window ({load_window, head_window}),
        .request_banks  ({load_banks, head_banks}),
        .grant          (grant)
    );

    dru_crossbar u_crossbar (
        .clk            (clk),
        .rst_sync_n     (rst_sync_n),
        .request_valid  (win_req_valid),
        .request_window (win_req_window),
        .request_row    (win_req_row),
        .request_word   (win_req_word),
        .request_credit (win_req_credit),
        .response_valid (win_rsp_valid),
        .response_data  (win_rsp_data),
        .head_valid     (head_valid),
        .head_window    (head_window),
        .head_banks     (head_banks),
        .grant          (grant),
        .load_banks     (load_banks),
        .load_address   (load_address),
        .bank_select    (bank_select),
        .bank_write     (bank_write),
        .bank_address   (bank_address),
        .bank_read_data (bank_read_data)
    );

    // Window banks, 0 to 7 inter-view and 8 to 11 temporal
    genvar bank;
    generate
        for (bank = 0; bank < 12; bank = bank + 1) begin : window_bank
            dru_window_bank u_bank (
                .clk        (clk),
                .select     (bank_select[bank]),
                .write      (bank_write[bank]),
                .address    (bank_address[8 * bank +: 8]),
                .write_data (write_data[128 * (bank % 2) +: 128]),
                .read_data  (bank_read_data[128 * bank +: 128])
            );
        end
    endgenerate

    // Source distributor
    dru_source_distributor u_source_distributor (
        .clk                (clk),
        .rst_sync_n         (rst_sync_n),
        .src_valid          (src_valid),
        .src_ready          (src_ready),
        .src_data           (src_data),
        .engine_src_valid   (engine_src_valid),
        .engine_src_slot    (engine_src_slot),
        .engine_src_address (engine_src_address),
        .engine_src_data    (engine_src_data),
        .ctu_loaded         (ctu_loaded),
        .dispatch_valid     (dispatch_valid),
        .dispatch_slot      (dispatch_slot),
        .dispatch_last      (dispatch_last),
        .retire_valid       (retire_valid),
        .retire_slot        (retire_slot)
    );

    // Result merge
    dru_result_merge u_result_merge (
        .clk                      (clk),
        .rst_sync_n               (rst_sync_n),
        .res_valid                (res_valid),
        .res_ready                (res_ready),
        .res_data                 (res_data),
        .engine_res_valid         (engine_res_valid),
        .engine_res_ready         (engine_res_ready),
        .engine_res_data          (engine_res_data),
        .engine_res_last          (engine_res_last),
        .engine_res_slot          (engine_res_slot),
        .engine_res_inter_word    (engine_res_inter_word),
        .engine_res_temporal_word (engine_res_temporal_word),
        .readback_valid           (readback_valid),
        .readback_ready           (readback_ready),
        .readback_data            (readback_data),
        .engine_done              (engine_done),
        .retire_valid             (retire_valid),
        .retire_slot              (retire_slot),
        .retire_inter_word        (retire_inter_word),
        .retire_temporal_word     (retire_temporal_word)
    );

    // Engines
    dru_engine u_engine0 (
        .clk               (clk),
        .rst_n             (engine_rst_n[0]),
        .blk_valid         (block_valid[0]),
        .blk_data          (block_data),
        .src_valid         (engine_src_valid),
        .src_slot          (engine_src_slot),
        .src_addr          (engine_src_address),
        .src_data          (engine_src_data),
        .win_req_valid     (win_req_valid[0]),
        .win_req_window    (win_req_window[0]),
        .win_req_row       (win_req_row[5:0]),
        .win_req_word      (win_req_word[4:0]),
        .win_req_credit    (win_req_credit[0]),
        .win_rsp_valid     (win_rsp_valid[0]),
        .win_rsp_data      (win_rsp_data[255:0]),
        .res_valid         (engine_res_valid[0]),
        .res_ready         (engine_res_ready[0]),
        .res_data          (engine_res_data[63:0]),
        .res_last          (engine_res_last[0]),
        .res_ctu           ({unused_ctu_high[0], engine_res_slot[0]}),
        .res_inter_word    (engine_res_inter_word[4:0]),
        .res_temporal_word (engine_res_temporal_word[3:0]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[3:0]),
        .scan_out          (scan_out[3:0])
    );

    dru_engine u_engine1 (
        .clk               (clk),
        .rst_n             (engine_rst_n[1]),
        .blk_valid         (block_valid[1]),
        .blk_data          (block_data),
        .src_valid         (engine_src_valid),
        .src_slot          (engine_src_slot),
        .src_addr          (engine_src_address),
        .src_data          (engine_src_data),
        .win_req_valid     (win_req_valid[1]),
        .win_req_window    (win_req_window[1]),
        .win_req_row       (win_req_row[11:6]),
        .win_req_word      (win_req_word[9:5]),
        .win_req_credit    (win_req_credit[1]),
        .win_rsp_valid     (win_rsp_valid[1]),
        .win_rsp_data      (win_rsp_data[511:256]),
        .res_valid         (engine_res_valid[1]),
        .res_ready         (engine_res_ready[1]),
        .res_data          (engine_res_data[127:64]),
        .res_last          (engine_res_last[1]),
        .res_ctu           ({unused_ctu_high[1], engine_res_slot[1]}),
        .res_inter_word    (engine_res_inter_word[9:5]),
        .res_temporal_word (engine_res_temporal_word[7:4]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[7:4]),
        .scan_out          (scan_out[7:4])
    );

    dru_engine u_engine2 (
        .clk               (clk),
        .rst_n             (engine_rst_n[2]),
        .blk_valid         (block_valid[2]),
        .blk_data          (block_data),
        .src_valid         (engine_src_valid),
        .src_slot          (engine_src_slot),
        .src_addr          (engine_src_address),
        .src_data          (engine_src_data),
        .win_req_valid     (win_req_valid[2]),
        .win_req_window    (win_req_window[2]),
        .win_req_row       (win_req_row[17:12]),
        .win_req_word      (win_req_word[14:10]),
        .win_req_credit    (win_req_credit[2]),
        .win_rsp_valid     (win_rsp_valid[2]),
        .win_rsp_data      (win_rsp_data[767:512]),
        .res_valid         (engine_res_valid[2]),
        .res_ready         (engine_res_ready[2]),
        .res_data          (engine_res_data[191:128]),
        .res_last          (engine_res_last[2]),
        .res_ctu           ({unused_ctu_high[2], engine_res_slot[2]}),
        .res_inter_word    (engine_res_inter_word[14:10]),
        .res_temporal_word (engine_res_temporal_word[11:8]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[11:8]),
        .scan_out          (scan_out[11:8])
    );

    dru_engine u_engine3 (
        .clk               (clk),
        .rst_n             (engine_rst_n[3]),
        .blk_valid         (block_valid[3]),
        .blk_data          (block_data),
        .src_valid         (engine_src_valid),
        .src_slot          (engine_src_slot),
        .src_addr          (engine_src_address),
        .src_data          (engine_src_data),
        .win_req_valid     (win_req_valid[3]),
        .win_req_window    (win_req_window[3]),
        .win_req_row       (win_req_row[23:18]),
        .win_req_word      (win_req_word[19:15]),
        .win_req_credit    (win_req_credit[3]),
        .win_rsp_valid     (win_rsp_valid[3]),
        .win_rsp_data      (win_rsp_data[1023:768]),
        .res_valid         (engine_res_valid[3]),
        .res_ready         (engine_res_ready[3]),
        .res_data          (engine_res_data[255:192]),
        .res_last          (engine_res_last[3]),
        .res_ctu           ({unused_ctu_high[3], engine_res_slot[3]}),
        .res_inter_word    (engine_res_inter_word[19:15]),
        .res_temporal_word (engine_res_temporal_word[15:12]),
        .scan_en           (scan_en),
        .scan_in           (scan_in[15:12]),
        .scan_out          (scan_out[15:12])
    );

endmodule
