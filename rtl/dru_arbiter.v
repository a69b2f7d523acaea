// Dual-window bank arbiter
//
// Requesters 0 to 3 are the heads of the engine request queues and requester 4 is the
// window loader. Each window has its own rotating pointer. Every cycle we walk the
// requesters of a window from its pointer and grant each one whose two banks are not
// already taken by a requester granted earlier in the walk. The pointer then moves to
// the requester after the first one granted, so a blocked requester is at the front of
// its window within four cycles.
module dru_arbiter (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire [4:0]  request_valid,
    input  wire [4:0]  request_window,
    input  wire [59:0] request_banks,
    output wire [4:0]  grant
);

    reg rst_local_n;

    always @(posedge clk)
        rst_local_n <= rst_sync_n;

    // Greedy walk from one start position over a fixed conflict matrix
    function [4:0] walk_grant;
        input [4:0]  requests;
        input [24:0] conflicts;
        input integer start;
        integer step;
        integer earlier;
        integer current;
        integer previous;
        reg blocked;
        begin
            walk_grant = 5'b0;
            for (step = 0; step < 5; step = step + 1) begin
                current = (start + step) % 5;
                blocked = 1'b0;
                for (earlier = 0; earlier < step; earlier = earlier + 1) begin
                    previous = (start + earlier) % 5;
                    blocked = blocked | (walk_grant[previous] & conflicts[5 * current + previous]);
                end
                walk_grant[current] = requests[current] & ~blocked;
            end
        end
    endfunction

    // First requester of a window at or after one start position
    function [4:0] first_request;
        input [4:0] requests;
        input integer start;
        integer step;
        reg found;
        begin
            first_request = 5'b0;
            found = 1'b0;
            for (step = 0; step < 5; step = step + 1) begin
                first_request[(start + step) % 5] = requests[(start + step) % 5] & ~found;
                found = found | requests[(start + step) % 5];
            end
        end
    endfunction

    // Pairwise bank conflicts
    reg [24:0] conflicts;
    integer row;
    integer column;

    always @* begin
        conflicts = 25'b0;
        for (row = 0; row < 5; row = row + 1)
            for (column = row + 1; column < 5; column = column + 1) begin
                conflicts[5 * row + column] = |(request_banks[12 * row +: 12] & request_banks[12 * column +: 12]);
                conflicts[5 * column + row] = conflicts[5 * row + column];
            end
    end

    wire [4:0] inter_requests = request_valid & ~request_window;
    wire [4:0] temporal_requests = request_valid & request_window;

    // One walk per start position, picked by the pointer
    reg  [4:0] inter_pointer;
    reg  [4:0] temporal_pointer;
    wire [24:0] inter_walks;
    wire [24:0] temporal_walks;
    wire [24:0] inter_firsts;
    wire [24:0] temporal_firsts;

    genvar start;
    generate
        for (start = 0; start < 5; start = start + 1) begin : walk
            assign inter_walks[5 * start +: 5] = walk_grant(inter_requests, conflicts, start);
            assign temporal_walks[5 * start +: 5] = walk_grant(temporal_requests, conflicts, start);
            assign inter_firsts[5 * start +: 5] = first_request(inter_requests, start);
            assign temporal_firsts[5 * start +: 5] = first_request(temporal_requests, start);
        end
    endgenerate

    reg [4:0] inter_grant;
    reg [4:0] temporal_grant;
    reg [4:0] inter_first;
    reg [4:0] temporal_first;
    integer position;

    always @* begin
        inter_grant = 5'b0;
        temporal_grant = 5'b0;
        inter_first = 5'b0;
        temporal_first = 5'b0;
        for (position = 0; position < 5; position = position + 1) begin
            inter_grant = inter_grant | ({5{inter_pointer[position]}} & inter_walks[5 * position +: 5]);
            temporal_grant = temporal_grant | ({5{temporal_pointer[position]}} & temporal_walks[5 * position +: 5]);
            inter_first = inter_first | ({5{inter_pointer[position]}} & inter_firsts[5 * position +: 5]);
            temporal_first = temporal_first | ({5{temporal_pointer[position]}} & temporal_firsts[5 * position +: 5]);
        end
    end

    assign grant = inter_grant | temporal_grant;

    // Pointer moves past the first granted requester
    always @(posedge clk) begin
        if (!rst_local_n) begin
            inter_pointer <= 5'b00001;
            temporal_pointer <= 5'b00001;
        end else begin
            if (|inter_requests)
                inter_pointer <= {inter_first[3:0], inter_first[4]};
            if (|temporal_requests)
                temporal_pointer <= {temporal_first[3:0], temporal_first[4]};
        end
    end

endmodule
