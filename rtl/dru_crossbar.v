// Window crossbar between the engines and the twelve banks
//
// Each engine's window requests enter a four-entry queue, and a request that finds the
// queue empty goes straight into the head register that faces the arbiter. As a request
// moves into the head we work out the two banks it touches and the address in each, so a
// granted head only has to be multiplexed onto the bank registers. Every grant returns a
// credit and starts a three-stage shadow that later picks the engine's even and odd bank
// words out of the bank read-data registers into its 256-bit response register.
module dru_crossbar (
    input  wire          clk,
    input  wire          rst_sync_n,

    // engine requests and responses
    input  wire [3:0]    request_valid,
    input  wire [3:0]    request_window,
    input  wire [23:0]   request_row,
    input  wire [19:0]   request_word,
    output wire [3:0]    request_credit,
    output reg  [3:0]    response_valid,
    output reg  [1023:0] response_data,

    // arbiter
    output wire [3:0]    head_valid,
    output wire [3:0]    head_window,
    output wire [47:0]   head_banks,
    input  wire [4:0]    grant,

    // loader request
    input  wire [11:0]   load_banks,
    input  wire [7:0]    load_address,

    // bank registers
    output reg  [11:0]   bank_select,
    output reg  [11:0]   bank_write,
    output reg  [95:0]   bank_address,
    input  wire [1535:0] bank_read_data
);

    reg rst_local_n;

    always @(posedge clk)
        rst_local_n <= rst_sync_n;

    // Head fields of a request: window, banks[11:0], even-bank address, odd-bank address.
    // Word c lies in bank (c + row) mod 8 or mod 4, so words c and c+1 always take one
    // even and one odd bank of the window.
    function [28:0] head_fields;
        input [11:0] request;
        reg       window;
        reg [5:0] row;
        reg [4:0] word;
        reg [2:0] next_group;
        reg [2:0] inter_bank;
        reg [1:0] temporal_bank;
        reg [7:0] inter_banks;
        reg [3:0] temporal_banks;
        reg [7:0] first_address;
        reg [7:0] second_address;
        reg       first_odd;
        begin
            window = request[11];
            row = request[10:5];
            word = request[4:0];
            next_group = word[4:2] + {2'd0, &word[1:0]};
            inter_bank = word[2:0] + row[2:0];
            temporal_bank = word[1:0] + row[1:0];
            inter_banks = (8'd1 << inter_bank) | (8'd1 << (inter_bank + 3'd1));
            temporal_banks = (4'd1 << temporal_bank) | (4'd1 << (temporal_bank + 2'd1));
            first_address = window ? {row, word[3:2]} : {row, word[4:3]};
            second_address = window ? {row, next_group[1:0]} : {row, next_group[2:1]};
            first_odd = word[0] ^ row[0];
            head_fields[28] = window;
            head_fields[27:16] = window ? {temporal_banks, 8'd0} : {4'd0, inter_banks};
            head_fields[15:8] = first_odd ? second_address : first_address;
            head_fields[7:0] = first_odd ? first_address : second_address;
        end
    endfunction

    wire [31:0] even_address_by_engine;
    wire [31:0] odd_address_by_engine;

    genvar engine;
    generate
        for (engine = 0; engine < 4; engine = engine + 1) begin : queue
            wire [11:0] port_request = {request_window[engine], request_row[6 * engine +: 6], request_word[5 * engine +: 5]};

            // waiting requests: window, row, word
            reg        head_full;
            reg [11:0] waiting0;
            reg [11:0] waiting1;
            reg [11:0] waiting2;
            reg [1:0]  waiting_count;

            wire head_free = ~head_full | grant[engine];
            wire from_waiting = head_free & (waiting_count != 2'd0);
            wire from_port = head_free & (waiting_count == 2'd0) & request_valid[engine];
            wire push = request_valid[engine] & ~from_port;
            wire [1:0] push_slot = waiting_count - {1'b0, from_waiting};

            always @(posedge clk) begin
                if (!rst_local_n) begin
                    head_full <= 1'b0;
                    waiting_count <= 2'd0;
                end else begin
                    if (head_free)
                        head_full <= from_waiting | from_port;
                    waiting_count <= waiting_count - {1'b0, from_waiting} + {1'b0, push};
                end
            end

            always @(posedge clk) begin
                if (push && push_slot == 2'd0)
                    waiting0 <= port_request;
                else if (from_waiting)
                    waiting0 <= waiting1;

                if (push && push_slot == 2'd1)
                    waiting1 <= port_request;
                else if (from_waiting)
                    waiting1 <= waiting2;

                if (push && push_slot == 2'd2)
                    waiting2 <= port_request;
            end

            // Both candidates for the head are worked out ahead of the grant.
            wire [28:0] port_entry = head_fields(port_request);
            wire [28:0] waiting_entry = head_fields(waiting0);
            reg  [28:0] head_entry;

            always @(posedge clk)
                if (head_free)
                    head_entry <= from_waiting ? waiting_entry : port_entry;

            assign head_valid[engine] = head_full;
            assign head_window[engine] = head_entry[28];
            assign head_banks[12 * engine +: 12] = head_entry[27:16];
            assign even_address_by_engine[8 * engine +: 8] = head_entry[15:8];
            assign odd_address_by_engine[8 * engine +: 8] = head_entry[7:0];

            // credit return and response shadow
            reg        address_stage_valid;
            reg        sram_stage_valid;
            reg        data_stage_valid;
            reg [11:0] address_stage_banks;
            reg [11:0] sram_stage_banks;
            reg [11:0] data_stage_banks;

            always @(posedge clk) begin
                if (!rst_local_n) begin
                    address_stage_valid <= 1'b0;
                    sram_stage_valid <= 1'b0;
                    data_stage_valid <= 1'b0;
                    response_valid[engine] <= 1'b0;
                end else begin
                    address_stage_valid <= grant[engine];
                    sram_stage_valid <= address_stage_valid;
                    data_stage_valid <= sram_stage_valid;
                    response_valid[engine] <= data_stage_valid;
                end
            end

            assign request_credit[engine] = address_stage_valid;

            // Banks are cleared when there is no grant, so the response register only
            // changes for a real response.
            always @(posedge clk) begin
                address_stage_banks <= {12{grant[engine]}} & head_entry[27:16];
                sram_stage_banks <= address_stage_banks;
                data_stage_banks <= sram_stage_banks;
            end

            // response multiplexer, six sources per half
            reg [127:0] even_word;
            reg [127:0] odd_word;
            integer bank;

            always @* begin
                even_word = 128'd0;
                odd_word = 128'd0;
                for (bank = 0; bank < 12; bank = bank + 2) begin
                    even_word = even_word | ({128{data_stage_banks[bank]}} & bank_read_data[128 * bank +: 128]);
                    odd_word = odd_word | ({128{data_stage_banks[bank + 1]}} & bank_read_data[128 * (bank + 1) +: 128]);
                end
            end

            always @(posedge clk)
                response_data[256 * engine +: 256] <= {odd_word, even_word};
        end
    endgenerate

    // Bank request multiplexers
    integer target;
    integer requester;
    reg     hit;

    always @* begin
        bank_select = 12'd0;
        bank_write = 12'd0;
        bank_address = 96'd0;
        for (target = 0; target < 12; target = target + 1) begin
            for (requester = 0; requester < 4; requester = requester + 1) begin
                hit = grant[requester] & head_banks[12 * requester + target];
                bank_select[target] = bank_select[target] | hit;
                if (target % 2 == 0)
                    bank_address[8 * target +: 8] = bank_address[8 * target +: 8] | ({8{hit}} & even_address_by_engine[8 * requester +: 8]);
                else
                    bank_address[8 * target +: 8] = bank_address[8 * target +: 8] | ({8{hit}} & odd_address_by_engine[8 * requester +: 8]);
            end
            hit = grant[4] & load_banks[target];
            bank_select[target] = bank_select[target] | hit;
            bank_write[target] = hit;
            bank_address[8 * target +: 8] = bank_address[8 * target +: 8] | ({8{hit}} & load_address);
        end
    end

endmodule
