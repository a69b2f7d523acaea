// Source buffer with one SRAM per slot, a horizontal read path and a vertical prefetch queue.
// A horizontal read comes with the left quarter-row of each block row, and its
// right half waits 4 cycles for the right quarter that follows. Vertical reads
// fill a 6-row queue whenever the port is free. The head row goes to the lanes
// as a left and then a right half, and is dropped after the right one.
module engine_source_buffer (
    input              clk,
    input              rst_n,
    input              scan_en,

    // source port
    input              write_valid,
    input              write_slot,
    input      [7:0]   write_address,
    input      [127:0] write_data,

    // one read a cycle
    input              read_valid,
    input              read_vertical,
    input              read_slot,
    input      [7:0]   read_address,
    input              read_right,
    output             vertical_free,

    // horizontal samples, three cycles after the quarter-row is issued
    input              horizontal_right,
    output     [31:0]  horizontal_source,

    // vertical samples, one cycle after the interpolator's look-ahead flags
    input              vertical_valid,
    input              vertical_right,
    output reg [31:0]  vertical_source
);

    // request register in front of the SRAMs
    reg       request_valid;
    reg       request_vertical;
    reg       request_slot;
    reg [7:0] request_address;
    reg       request_right;

    always @(posedge clk) begin
        request_vertical <= read_vertical;
        request_slot <= read_slot;
        request_address <= read_address;
        request_right <= read_right;
    end

    always @(posedge clk) begin
        if (!rst_n)
            request_valid <= 1'b0;
        else
            request_valid <= read_valid;
    end

    // SRAMs, of which the top never writes the slot that is being read
    wire [127:0] read_data [0:1];

    genvar slot;

    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : slots
            localparam SLOT = slot;
            wire writing = write_valid && write_slot == SLOT[0];
            wire reading = request_valid && request_slot == SLOT[0];
            dru_sram_256x128 u_sram (
                .clk        (clk),
                .select     (writing || reading),
                .write      (writing),
                .address    (writing ? write_address : request_address),
                .write_data (write_data),
                .read_data  (read_data[slot])
            );
        end
    endgenerate

    // read data
    reg         data_valid;
    reg         data_vertical;
    reg         data_slot;
    reg         data_right;
    reg  [63:0] row;
    wire [127:0] word = read_data[data_slot];

    always @(posedge clk) begin
        data_vertical <= request_vertical;
        data_slot <= request_slot;
        data_right <= request_right;
        row <= data_right ? word[127:64] : word[63:0];
    end

    always @(posedge clk) begin
        if (!rst_n)
            data_valid <= 1'b0;
        else
            data_valid <= request_valid;
    end

    reg row_valid;
    reg row_vertical;

    always @(posedge clk) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
            row_vertical <= 1'b0;
        end else begin
            row_valid <= data_valid;
            row_vertical <= data_vertical;
        end
    end

    // right halves of horizontal rows
    reg [31:0] right_half [0:3];
    reg [2:0]  right_delay;
    integer    age;

    always @(posedge clk) begin
        right_half[0] <= row[63:32];
        for (age = 1; age < 4; age = age + 1)
            right_half[age] <= right_half[age - 1];
        right_delay <= {right_delay[1:0], horizontal_right};
    end

    assign horizontal_source = right_delay[2] ? right_half[3] : row[31:0];

    // vertical queue, one clock gate per entry
    wire [63:0] queue [0:5];
    reg  [2:0]  queue_write;
    reg  [2:0]  queue_read;
    reg  [3:0]  reserved;
    wire        pop = vertical_valid && vertical_right;
    wire        push = row_valid && row_vertical;
    wire        claim = read_valid && read_vertical;

    genvar entry;

    generate
        for (entry = 0; entry < 6; entry = entry + 1) begin : entries
            localparam [2:0] ENTRY = entry;
            wire       entry_clock;
            reg [63:0] held;
            dru_clock_gate u_gate (
                .clk         (clk),
                .enable      (push && queue_write == ENTRY),
                .test_enable (scan_en),
                .gated_clock (entry_clock)
            );
            always @(posedge entry_clock)
                held <= row;
            assign queue[entry] = held;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_write <= 3'd0;
            queue_read <= 3'd0;
            reserved <= 4'd0;
        end else begin
            if (push)
                queue_write <= queue_write == 3'd5 ? 3'd0 : queue_write + 3'd1;
            if (pop)
                queue_read <= queue_read == 3'd5 ? 3'd0 : queue_read + 3'd1;
            reserved <= reserved + {3'd0, claim} - {3'd0, pop};
        end
    end

    assign vertical_free = reserved != 4'd6;

    always @(posedge clk)
        vertical_source <= vertical_right ? queue[queue_read][63:32] : queue[queue_read][31:0];

endmodule
