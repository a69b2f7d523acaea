// Four-state reset of dru_top from an all-X start
`timescale 1ns / 1ps
module fourstate_tb;

    localparam RESET_CYCLES = 16;
    localparam READY_CYCLES = 4;
    localparam IDLE_CYCLES = 200;

    reg          clk = 1'b0;
    reg          rst_n = 1'bx;
    reg          fill_valid = 1'bx;
    reg [10:0]   fill_addr = {11{1'bx}};
    reg [255:0]  fill_data = {256{1'bx}};
    reg          cmd_valid = 1'bx;
    reg [63:0]   cmd_data = {64{1'bx}};
    reg          src_valid = 1'bx;
    reg [127:0]  src_data = {128{1'bx}};
    reg          res_ready = 1'bx;
    reg          scan_en = 1'bx;
    reg [15:0]   scan_in = {16{1'bx}};
    wire         fill_ready;
    wire         cmd_ready;
    wire         src_ready;
    wire         res_valid;
    wire [63:0]  res_data;
    wire [15:0]  scan_out;

    dru_top dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .fill_valid (fill_valid),
        .fill_ready (fill_ready),
        .fill_addr  (fill_addr),
        .fill_data  (fill_data),
        .cmd_valid  (cmd_valid),
        .cmd_ready  (cmd_ready),
        .cmd_data   (cmd_data),
        .src_valid  (src_valid),
        .src_ready  (src_ready),
        .src_data   (src_data),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .res_data   (res_data),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // 909 ps clock
    always begin
        #0.455 clk = 1'b1;
        #0.454 clk = 1'b0;
    end

    wire [3:0] readies = {fill_ready, cmd_ready, src_ready, res_valid};
    integer    errors = 0;
    integer    cycle;

    task report;
        input [8*24-1:0] phase;
        begin
            if (errors < 10)
                $display("%0s, %0t ps: fill_ready %b cmd_ready %b src_ready %b res_valid %b scan_out %b",
                    phase, $time, fill_ready, cmd_ready, src_ready, res_valid, scan_out);
            errors = errors + 1;
        end
    endtask

    initial begin
        // Everything, rst_n included, is unknown for the first cycles.
        repeat (3) @(posedge clk);

        // Reset falls between edges, since it is asserted asynchronously. The
        // inputs stay unknown through reset, and the readies and res_valid must
        // be low from the fall on.
        #0.2 rst_n = 1'b0;
        #0.001;
        for (cycle = 0; cycle < RESET_CYCLES; cycle = cycle + 1) begin
            if (readies !== 4'b0000 || ^scan_out === 1'bx)
                report("in reset");
            @(posedge clk);
            #0.001;
            if (readies !== 4'b0000 || ^scan_out === 1'bx)
                report("in reset");
        end

        // Reset rises after the 16th edge, with the ports idle and the data unknown.
        @(negedge clk);
        scan_en = 1'b0;
        fill_valid = 1'b0;
        cmd_valid = 1'b0;
        src_valid = 1'b0;
        res_ready = 1'b1;
        rst_n = 1'b1;

        // After release every control output is known, and the three readies
        // are up within four cycles of rst_n rising.
        for (cycle = 0; cycle < IDLE_CYCLES; cycle = cycle + 1) begin
            @(negedge clk);
            if (^readies === 1'bx || ^scan_out === 1'bx)
                report("after reset");
            if (cycle == READY_CYCLES - 1 && readies[3:1] !== 3'b111)
                report("ready too late");
        end

        if (errors)
            $display("FAIL fourstate: %0d checks with a control output unknown or wrong", errors);
        else
            $display("PASS fourstate: %0d reset cycles, readies low in reset, known for %0d cycles after",
                RESET_CYCLES, IDLE_CYCLES);
        $finish;
    end

endmodule
