// Scan shift through every chain of a placed or routed netlist
`timescale 1ns / 1ps
module scan_shift_tb;

    // LEVEL 0 is dru_engine with 4 chains, LEVEL 1 dru_top with 16.
    parameter LEVEL = 1;
    localparam CHAINS = LEVEL ? 16 : 4;

    reg              clk = 1'b0;
    reg              scan_en = 1'b1;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    generate
        if (LEVEL) begin : top_level
            dru_top dut (
                .clk        (clk),
                .rst_n      (1'b1),
                .fill_valid (1'b0),
                .fill_addr  (11'd0),
                .fill_data  (256'd0),
                .cmd_valid  (1'b0),
                .cmd_data   (64'd0),
                .src_valid  (1'b0),
                .src_data   (128'd0),
                .res_ready  (1'b1),
                .scan_en    (scan_en),
                .scan_in    (scan_in),
                .scan_out   (scan_out)
            );
        end else begin : engine_level
            dru_engine dut (
                .clk            (clk),
                .rst_n          (1'b1),
                .blk_valid      (1'b0),
                .blk_data       (128'd0),
                .src_valid      (1'b0),
                .src_slot       (1'b0),
                .src_addr       (8'd0),
                .src_data       (128'd0),
                .win_req_credit (1'b0),
                .win_rsp_valid  (1'b0),
                .win_rsp_data   (256'd0),
                .res_ready      (1'b1),
                .scan_en        (scan_en),
                .scan_in        (scan_in),
                .scan_out       (scan_out)
            );
        end
    endgenerate

    // 10 ns shift clock
    always #5 clk = ~clk;

    // chain table
    // Each word holds the chain's inversion parity in bit 31 and its length below.
    reg [31:0]   chain_table [0:CHAINS-1];
    reg [1023:0] table_file;
    integer      longest;
    integer      chain;

    // Each chain gets a flush pattern (0011 repeated) as long as the longest chain,
    // then as many random bits, then fill to drain the last of them.
    localparam MAXIMUM = 16384;
    reg [CHAINS-1:0] stream [0:3*MAXIMUM-1];
    integer          cycle;
    integer          cycles;
    integer          seed;
    integer          errors [0:CHAINS-1];
    integer          checked [0:CHAINS-1];
    integer          failed;
    reg              expected;

    initial begin
        if (!$value$plusargs("chains=%s", table_file)) begin
            $display("FAIL no +chains=FILE");
            $finish;
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            chain_table[chain] = 32'hxxxxxxxx;
        $readmemh(table_file, chain_table);
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (^chain_table[chain] === 1'bx || chain_table[chain][30:0] == 0) begin
                $display("FAIL chain %0d has no length in %0s", chain, table_file);
                $finish;
            end
            if (chain_table[chain][30:0] > longest)
                longest = chain_table[chain][30:0];
            errors[chain] = 0;
            checked[chain] = 0;
        end
        if (longest > MAXIMUM) begin
            $display("FAIL chains of %0d flops exceed the bench's %0d", longest, MAXIMUM);
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;

        // stimulus
        cycles = 3 * longest + 4;
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            if (cycle < longest)
                stream[cycle] = {CHAINS{cycle[1]}};
            else
                stream[cycle] = $random(seed);
        end

        // shift
        // Data goes in on the falling edge and is compared just before the next
        // one, so bit t of a chain of n flops is due after n rising edges.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= chain_table[chain][30:0]) begin
                    expected = stream[cycle - chain_table[chain][30:0]][chain] ^ chain_table[chain][31];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < 4)
                            $display("chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the %0s pattern)",
                                chain, cycle, scan_out[chain], expected, cycle - chain_table[chain][30:0],
                                cycle - chain_table[chain][30:0] < longest ? "flush" : "random");
                        errors[chain] = errors[chain] + 1;
                    end
                end
            end
            scan_in = stream[cycle];
        end

        // result
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %2d: %5d flops, %s, %5d bits checked, %0d wrong", chain, chain_table[chain][30:0],
                chain_table[chain][31] ? "inverting" : "upright", checked[chain], errors[chain]);
            if (errors[chain] || checked[chain] < 2 * longest)
                failed = failed + 1;
        end
        if (failed)
            $display("FAIL %0d of %0d chains", failed, CHAINS);
        else
            $display("PASS %0d chains", CHAINS);
        $finish;
    end

endmodule
