// Window loader
//
// Fill beats enter a two-entry skid buffer at the port. The head beat moves into the request
// register once its pair is armed, unread and still short of rows, and on that move we put
// the even bank's word in the low half and work out the two banks and their address. The
// loader is one more requester of the arbiter, and a granted beat's data waits one cycle in
// the write register, which drives the banks' write-data pins while the SRAMs sample.
module dru_window_loader (
    input  wire         clk,
    input  wire         rst_sync_n,
    input  wire         scan_en,

    // fill port
    input  wire         fill_valid,
    output wire         fill_ready,
    input  wire [10:0]  fill_addr,
    input  wire [255:0] fill_data,

    // pair state
    input  wire [23:0]  pair_armed,
    input  wire [23:0]  pair_unread,
    input  wire [23:0]  pair_rows_62,
    input  wire [23:0]  pair_rows_63,
    input  wire [23:0]  pair_rows_full,
    output reg          accept_valid,
    output reg  [4:0]   accept_pair,
    output reg          done_valid,
    output reg  [4:0]   done_pair,

    // arbiter and banks
    output reg          load_valid,
    output reg          load_window,
    output reg  [11:0]  load_banks,
    output reg  [7:0]   load_address,
    input  wire         load_grant,
    output reg  [255:0] write_data
);

    reg rst_local_n;

    always @(posedge clk)
        rst_local_n <= rst_sync_n;

    // Skid buffer
    reg         ready_q;
    reg         main_full;
    reg         skid_full;
    reg [266:0] main_beat;
    reg [266:0] skid_beat;

    wire [266:0] port_beat = {fill_addr, fill_data};
    wire         port_take = fill_valid & ready_q;

    // Head beat against its pair state
    wire       head_window = main_beat[266];
    wire [5:0] head_row = main_beat[265:260];
    wire [3:0] head_pair = main_beat[259:256];
    wire [4:0] head_index = {head_window, head_pair[3] & ~head_window, head_pair[2:0]};

    // The previous move is not yet counted in the row count, so we add it here.
    wire repeat_pair = accept_valid & (accept_pair == head_index);
    wire pair_open = pair_armed[head_index] & pair_unread[head_index] & ~pair_rows_full[head_index] & ~(repeat_pair & pair_rows_63[head_index]);
    wire pair_last = repeat_pair ? pair_rows_62[head_index] : pair_rows_63[head_index];

    wire request_free = ~load_valid | load_grant;
    wire move = main_full & pair_open & request_free;

    wire main_open = ~main_full | move;
    wire main_full_next = main_open ? (skid_full | port_take) : 1'b1;
    wire skid_full_next = skid_full ? ~move : (main_full & ~move & port_take);

    always @(posedge clk) begin
        if (!rst_local_n) begin
            ready_q <= 1'b0;
            main_full <= 1'b0;
            skid_full <= 1'b0;
        end else begin
            ready_q <= ~(main_full_next & skid_full_next);
            main_full <= main_full_next;
            skid_full <= skid_full_next;
        end
    end

    wire main_clock;
    wire skid_clock;

    dru_clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_open),
        .test_enable (scan_en),
        .gated_clock (main_clock)
    );

    dru_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (~skid_full & ~main_open),
        .test_enable (scan_en),
        .gated_clock (skid_clock)
    );

    always @(posedge main_clock)
        main_beat <= skid_full ? skid_beat : port_beat;

    always @(posedge skid_clock)
        skid_beat <= port_beat;

    assign fill_ready = ready_q & rst_sync_n;

    // Banks and address of the pair
    wire [2:0] inter_bank = {head_pair[1:0], 1'b0} + head_row[2:0];
    wire [2:0] inter_next_bank = inter_bank + 3'd1;
    wire [1:0] temporal_bank = {head_pair[0], 1'b0} + head_row[1:0];
    wire [1:0] temporal_next_bank = temporal_bank + 2'd1;
    wire [7:0] inter_banks = (8'd1 << inter_bank) | (8'd1 << inter_next_bank);
    wire [3:0] temporal_banks = (4'd1 << temporal_bank) | (4'd1 << temporal_next_bank);

    // Request register
    reg         load_last;
    reg [4:0]   load_pair;
    reg [255:0] load_data;

    always @(posedge clk) begin
        if (!rst_local_n)
            load_valid <= 1'b0;
        else if (request_free)
            load_valid <= move;
    end

    wire request_clock;

    dru_clock_gate u_request_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (scan_en),
        .gated_clock (request_clock)
    );

    always @(posedge request_clock) begin
        load_window <= head_window;
        load_banks <= head_window ? {temporal_banks, 8'd0} : {4'd0, inter_banks};
        load_address <= head_window ? {head_row, head_pair[2:1]} : {head_row, head_pair[3:2]};
        load_pair <= head_index;
        load_last <= pair_last;
        load_data <= head_row[0] ? {main_beat[127:0], main_beat[255:128]} : main_beat[255:0];
    end

    // Write register, one cycle behind the request
    always @(posedge clk)
        write_data <= load_data;

    // Row and completion events for the decoder
    always @(posedge clk) begin
        if (!rst_local_n) begin
            accept_valid <= 1'b0;
            done_valid <= 1'b0;
        end else begin
            accept_valid <= move;
            done_valid <= load_valid & load_grant & load_last;
        end
    end

    always @(posedge clk) begin
        accept_pair <= head_index;
        done_pair <= load_pair;
    end

endmodule
