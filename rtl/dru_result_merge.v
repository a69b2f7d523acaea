// Result merge
//
// The four engines and the readback register of the decoder share one output register.
// We give a source its ready only when the output register will be empty and that source
// already shows a beat, so every ready pulse moves exactly one beat. After an engine's
// first beat of a block we stay on that engine until its second, so the two beats of a
// block leave back to back. Accepted second beats are reported as retirements.
module dru_result_merge (
    input  wire         clk,
    input  wire         rst_sync_n,

    // result port
    output wire         res_valid,
    input  wire         res_ready,
    output reg  [63:0]  res_data,

    // engine result ports
    input  wire [3:0]   engine_res_valid,
    output wire [3:0]   engine_res_ready,
    input  wire [255:0] engine_res_data,
    input  wire [3:0]   engine_res_last,
    input  wire [3:0]   engine_res_slot,
    input  wire [19:0]  engine_res_inter_word,
    input  wire [15:0]  engine_res_temporal_word,

    // readback responses
    input  wire         readback_valid,
    output wire         readback_ready,
    input  wire [63:0]  readback_data,

    // free queue entries and retirements
    output reg  [3:0]   engine_done,
    output reg          retire_valid,
    output reg          retire_slot,
    output reg  [4:0]   retire_inter_word,
    output reg  [3:0]   retire_temporal_word
);

    reg rst_local_n;

    always @(posedge clk)
        rst_local_n <= rst_sync_n;

    // Sources 0 to 3 are the engines and source 4 is readback
    reg  [4:0] ready_q;
    reg  [4:0] pointer;
    reg        locked;
    reg  [3:0] lock_engine;
    reg        out_valid;
    reg        out_last;
    reg        out_slot;
    reg  [4:0] out_inter_word;
    reg  [3:0] out_temporal_word;

    // An engine registers its ready, so in the cycle after a transfer it still shows the
    // beat it has just handed over. We ignore its valid for that cycle.
    reg  [3:0] taken;
    wire [4:0] source_valid = {readback_valid, engine_res_valid};
    wire [4:0] fresh_valid = {readback_valid, engine_res_valid & ~taken};
    wire [4:0] take = source_valid & ready_q;
    wire       taking = |take;
    wire       taking_last = |(take[3:0] & engine_res_last);
    wire       leaving = out_valid & res_ready;
    wire       out_valid_next = (out_valid & ~res_ready) | taking;

    // Round-robin pick among the sources that show a beat
    reg [4:0] pick;
    reg       found;
    integer   start;
    integer   step;

    always @* begin
        pick = 5'd0;
        for (start = 0; start < 5; start = start + 1) begin
            found = 1'b0;
            for (step = 0; step < 5; step = step + 1) begin
                pick[(start + step) % 5] = pick[(start + step) % 5] | (pointer[start] & fresh_valid[(start + step) % 5] & ~found);
                found = found | fresh_valid[(start + step) % 5];
            end
        end
    end

    wire [4:0] candidate = locked ? {1'b0, lock_engine & fresh_valid[3:0]} : pick;

    always @(posedge clk) begin
        if (!rst_local_n) begin
            ready_q <= 5'd0;
            pointer <= 5'b00001;
            locked <= 1'b0;
            lock_engine <= 4'd0;
            out_valid <= 1'b0;
        end else begin
            ready_q <= out_valid_next ? 5'd0 : candidate;
            if (!out_valid_next && !locked && |pick)
                pointer <= {pick[3:0], pick[4]};
            if (taking && take[4] == 1'b0) begin
                locked <= ~taking_last;
                lock_engine <= take[3:0];
            end
            out_valid <= out_valid_next;
        end
    end

    assign engine_res_ready = ready_q[3:0];
    assign readback_ready = ready_q[4];
    assign res_valid = out_valid & rst_sync_n;

    // Output register, loaded only while empty
    reg [63:0] source_data;
    reg        source_slot;
    reg [4:0]  source_inter_word;
    reg [3:0]  source_temporal_word;
    integer    engine;

    always @* begin
        source_data = {64{ready_q[4]}} & readback_data;
        source_slot = 1'b0;
        source_inter_word = 5'd0;
        source_temporal_word = 4'd0;
        for (engine = 0; engine < 4; engine = engine + 1) begin
            source_data = source_data | ({64{ready_q[engine]}} & engine_res_data[64 * engine +: 64]);
            source_slot = source_slot | (ready_q[engine] & engine_res_slot[engine]);
            source_inter_word = source_inter_word | ({5{ready_q[engine]}} & engine_res_inter_word[5 * engine +: 5]);
            source_temporal_word = source_temporal_word | ({4{ready_q[engine]}} & engine_res_temporal_word[4 * engine +: 4]);
        end
    end

    always @(posedge clk) begin
        if (taking) begin
            res_data <= source_data;
            out_last <= taking_last;
            out_slot <= source_slot;
            out_inter_word <= source_inter_word;
            out_temporal_word <= source_temporal_word;
        end
    end

    // Events
    always @(posedge clk) begin
        if (!rst_local_n) begin
            taken <= 4'd0;
            engine_done <= 4'd0;
            retire_valid <= 1'b0;
        end else begin
            taken <= take[3:0];
            engine_done <= take[3:0] & engine_res_last;
            retire_valid <= leaving & out_last;
        end
    end

    always @(posedge clk) begin
        retire_slot <= out_slot;
        retire_inter_word <= out_inter_word;
        retire_temporal_word <= out_temporal_word;
    end

endmodule
