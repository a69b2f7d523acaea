// Window bank: one SRAM with its address, control and read-data registers
module dru_window_bank (
    input  wire         clk,
    input  wire         select,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output reg  [127:0] read_data
);

    // These registers take no reset because the crossbar drives select and write low
    // for as long as the unit is in reset.
    reg       select_q;
    reg       write_q;
    reg [7:0] address_q;

    always @(posedge clk) begin
        select_q <= select;
        write_q <= write;
        address_q <= address;
    end

    wire [127:0] sram_data;

    dru_sram_256x128 u_sram (
        .clk        (clk),
        .select     (select_q),
        .write      (write_q),
        .address    (address_q),
        .write_data (write_data),
        .read_data  (sram_data)
    );

    always @(posedge clk)
        read_data <= sram_data;

endmodule
