// Window patches, 14 rows of 16 samples for each window.
// A response holds 32 samples of two words. We swap its halves when the first
// word lies in the high half, and keep samples first..first+15 with the index
// clamped to 0..31 (first is -4 to 20, so its low 5 bits are enough). Patch rows 0 and 15 feed no filter tap, so rows 1 to 14
// are kept here as rows 0 to 13. Every row has its own clock gate, because it
// is written once per block.
module engine_patch_buffer (
    input              clk,
    input              rst_n,
    input              scan_en,

    // response write
    input              write_valid,
    input              write_window,
    input      [3:0]   write_row,
    input              write_swap,
    input      [4:0]   write_first,
    input      [255:0] write_data,

    // horizontal read of block row 0 to 7, as the left or right half-row of 12 samples
    input              horizontal_window,
    input      [2:0]   horizontal_row,
    input              horizontal_right,
    output reg [95:0]  horizontal_samples,

    // vertical read of stored row 0 to 13, as a 15-sample window shifted by 0 to 2
    // samples, or reversed and shifted by 0 or 1
    input              vertical_window,
    input      [3:0]   vertical_row,
    input              vertical_reverse,
    input      [1:0]   vertical_shift,
    output reg [119:0] vertical_samples
);

    // alignment, where sample b is extended[shift + b] with shift = first + 4 (0 to 24),
    // shifted by 16, 8, 4, 2 and 1 samples in turn
    wire [255:0] line = write_swap ? {write_data[127:0], write_data[255:128]} : write_data;
    wire [375:0] extended = {{11{line[255:248]}}, line, {4{line[7:0]}}};
    wire [4:0]   shift = write_first + 5'd4;
    wire [247:0] shift16 = shift[4] ? extended[375:128] : extended[247:0];
    wire [183:0] shift8 = shift[3] ? shift16[247:64] : shift16[183:0];
    wire [151:0] shift4 = shift[2] ? shift8[183:32] : shift8[151:0];
    wire [135:0] shift2 = shift[1] ? shift4[151:16] : shift4[135:0];
    wire [127:0] shifted = shift[0] ? shift2[135:8] : shift2[127:0];

    reg [127:0] aligned;
    reg         aligned_valid;
    reg         aligned_window;
    reg [3:0]   aligned_row;

    always @(posedge clk) begin
        aligned <= shifted;
        aligned_window <= write_window;
        aligned_row <= write_row;
    end

    always @(posedge clk) begin
        if (!rst_n)
            aligned_valid <= 1'b0;
        else
            aligned_valid <= write_valid;
    end

    // rows
    wire [127:0] stored [0:1][0:13];

    genvar window;
    genvar row;

    generate
        for (window = 0; window < 2; window = window + 1) begin : windows
            for (row = 0; row < 14; row = row + 1) begin : rows
                localparam       WINDOW = window;
                localparam [3:0] ROW = row;
                wire             row_clock;
                reg  [127:0]     samples;
                dru_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (aligned_valid && aligned_window == WINDOW[0] && aligned_row == ROW),
                    .test_enable (scan_en),
                    .gated_clock (row_clock)
                );
                always @(posedge row_clock)
                    samples <= aligned;
                assign stored[window][row] = samples;
            end
        end
    endgenerate

    // read ports
    wire [127:0] horizontal_line = stored[horizontal_window][{1'b0, horizontal_row} + 4'd3];

    wire [127:0] vertical_line = stored[vertical_window][vertical_row];
    reg  [119:0] vertical_next;
    integer      sample;

    always @(*) begin
        for (sample = 0; sample < 15; sample = sample + 1) begin
            if (vertical_reverse)
                vertical_next[8*sample +: 8] = vertical_shift[0] ? vertical_line[8*(15-sample) +: 8] : vertical_line[8*(14-sample) +: 8];
            else if (vertical_shift[1])
                vertical_next[8*sample +: 8] = sample == 14 ? vertical_line[127:120] : vertical_line[8*(sample+2) +: 8];
            else if (vertical_shift[0])
                vertical_next[8*sample +: 8] = vertical_line[8*(sample+1) +: 8];
            else
                vertical_next[8*sample +: 8] = vertical_line[8*sample +: 8];
        end
    end

    always @(posedge clk) begin
        horizontal_samples <= horizontal_right ? horizontal_line[127:32] : horizontal_line[95:0];
        vertical_samples <= vertical_next;
    end

endmodule
