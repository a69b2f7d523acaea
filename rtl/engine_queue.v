// Descriptor queue of 32 descriptors, two words each, in the two-port register file
module engine_queue (
    input              clk,
    input              rst_n,

    // from the descriptor port, never on two consecutive cycles
    input              write_valid,
    input      [127:0] write_data,

    // the oldest descriptor not yet read, as two words on the third and fourth cycle
    output             available,
    input              read,
    output reg         word_low,
    output reg         word_high,
    output     [63:0]  word
);

    // write, low word first
    reg [4:0]  write_pointer;
    reg        write_high;
    reg [63:0] high_word;

    always @(posedge clk)
        high_word <= write_data[127:64];

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            write_high <= 1'b0;
        end else begin
            write_high <= write_valid;
            if (write_high)
                write_pointer <= write_pointer + 5'd1;
        end
    end

    // read, low word first
    reg [4:0] read_pointer;
    reg       read_low;
    reg       read_high;
    reg [5:0] count;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pointer <= 5'd0;
            read_low <= 1'b0;
            read_high <= 1'b0;
            word_low <= 1'b0;
            word_high <= 1'b0;
            count <= 6'd0;
        end else begin
            read_low <= read;
            read_high <= read_low;
            word_low <= read_low;
            word_high <= read_high;
            if (read_high)
                read_pointer <= read_pointer + 5'd1;
            count <= count + {5'd0, write_high} - {5'd0, read};
        end
    end

    dru_regfile_64x64 u_regfile (
        .clk           (clk),
        .write_enable  (write_valid || write_high),
        .write_address ({write_pointer, write_high}),
        .write_data    (write_high ? high_word : write_data[63:0]),
        .read_enable   (read_low || read_high),
        .read_address  ({read_pointer, read_high}),
        .read_data     (word)
    );

    assign available = count != 6'd0;

endmodule
