// Source distributor
//
// Every accepted source beat goes into one register that all four engines' source ports
// share, tagged with the slot (CTU number mod 2) and the beat number. A slot is taken by
// the first beat of a CTU, marked loaded after the 256th, and released once the last
// descriptor of its CTU has been dispatched and all of its blocks have retired. The port
// ready is worked out from the next state, so no skid buffer is needed here.
module dru_source_distributor (
    input  wire         clk,
    input  wire         rst_sync_n,

    // source port
    input  wire         src_valid,
    output wire         src_ready,
    input  wire [127:0] src_data,

    // engine source ports
    output reg          engine_src_valid,
    output reg          engine_src_slot,
    output reg  [7:0]   engine_src_address,
    output reg  [127:0] engine_src_data,

    // slot state for dispatch
    output wire [3:0]   ctu_loaded,
    input  wire         dispatch_valid,
    input  wire         dispatch_slot,
    input  wire         dispatch_last,
    input  wire         retire_valid,
    input  wire         retire_slot
);

    reg rst_local_n;

    always @(posedge clk)
        rst_local_n <= rst_sync_n;

    reg       ready_q;
    reg [1:0] next_ctu;
    reg [7:0] beat;
    reg [1:0] slot_busy;
    reg [1:0] slot_loaded;
    reg [1:0] slot_upper;
    reg [1:0] slot_last;
    reg [7:0] slot_blocks0;
    reg [7:0] slot_blocks1;

    wire accept = src_valid & ready_q;
    wire slot = next_ctu[0];
    wire first_beat = beat == 8'd0;
    wire final_beat = beat == 8'd255;

    // Release
    wire [1:0] release_slot;
    assign release_slot[0] = slot_last[0] & (slot_blocks0 == 8'd0);
    assign release_slot[1] = slot_last[1] & (slot_blocks1 == 8'd0);

    // Next state
    wire [1:0] start_slot = {2{accept & first_beat}} & {slot, ~slot};
    wire [1:0] fill_slot = {2{accept & final_beat}} & {slot, ~slot};
    wire [1:0] busy_next = (slot_busy & ~release_slot) | start_slot;
    wire [7:0] beat_next = beat + {7'd0, accept};
    wire [1:0] next_ctu_next = next_ctu + {1'b0, accept & final_beat};
    wire       ready_next = (beat_next != 8'd0) | ~busy_next[next_ctu_next[0]];

    always @(posedge clk) begin
        if (!rst_local_n) begin
            ready_q <= 1'b0;
            next_ctu <= 2'd0;
            beat <= 8'd0;
            slot_busy <= 2'b00;
            slot_loaded <= 2'b00;
            slot_upper <= 2'b00;
        end else begin
            ready_q <= ready_next;
            next_ctu <= next_ctu_next;
            beat <= beat_next;
            slot_busy <= busy_next;
            slot_loaded <= (slot_loaded & ~release_slot) | fill_slot;
            if (start_slot[0])
                slot_upper[0] <= next_ctu[1];
            if (start_slot[1])
                slot_upper[1] <= next_ctu[1];
        end
    end

    assign src_ready = ready_q & rst_sync_n;

    assign ctu_loaded[0] = slot_loaded[0] & ~slot_upper[0];
    assign ctu_loaded[1] = slot_loaded[1] & ~slot_upper[1];
    assign ctu_loaded[2] = slot_loaded[0] & slot_upper[0];
    assign ctu_loaded[3] = slot_loaded[1] & slot_upper[1];

    // Outstanding blocks per slot
    wire [1:0] dispatched = {2{dispatch_valid}} & {dispatch_slot, ~dispatch_slot};
    wire [1:0] retired = {2{retire_valid}} & {retire_slot, ~retire_slot};

    always @(posedge clk) begin
        if (!rst_local_n) begin
            slot_last <= 2'b00;
            slot_blocks0 <= 8'd0;
            slot_blocks1 <= 8'd0;
        end else begin
            slot_last <= (slot_last & ~release_slot) | ({2{dispatch_last}} & dispatched);
            if (dispatched[0] ^ retired[0])
                slot_blocks0 <= slot_blocks0 + {{7{retired[0]}}, 1'b1};
            if (dispatched[1] ^ retired[1])
                slot_blocks1 <= slot_blocks1 + {{7{retired[1]}}, 1'b1};
        end
    end

    // Engine source register
    always @(posedge clk) begin
        if (!rst_local_n)
            engine_src_valid <= 1'b0;
        else
            engine_src_valid <= accept;
    end

    always @(posedge clk) begin
        engine_src_slot <= slot;
        engine_src_address <= beat;
        engine_src_data <= src_data;
    end

endmodule
