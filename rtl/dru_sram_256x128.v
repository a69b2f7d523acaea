// Single-port 256x128 SRAM wrapper around the kit macro
module dru_sram_256x128 (
    input  wire         clk,
    input  wire         select,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    output wire [127:0] read_data
);

    fakeram_256x128 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (select)
    );

endmodule
