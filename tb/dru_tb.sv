// Self-checking testbench of dru_top
module dru_tb;
  import dru_ref::*;

  localparam int BLOCKS = 1024;
  localparam int SEQUENCES = 256;
  localparam int READBACKS = 256;

  // A completed refill may still read as stale this many cycles later, because the
  // loader and the decoder see the 64th beat through their own registers.
  localparam int STALE_LAG = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic fill_valid = 1'b0;
  logic fill_ready;
  logic [10:0] fill_addr = '0;
  logic [255:0] fill_data = '0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [63:0] cmd_data = '0;
  logic src_valid = 1'b0;
  logic src_ready;
  logic [127:0] src_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [63:0] res_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dru_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_addr(fill_addr),
    .fill_data(fill_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .src_valid(src_valid),
    .src_ready(src_ready),
    .src_data(src_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock

  real period_ns = 0.909;

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    high = real'(int'(period_ns * 500.0)) / 1000.0;
    forever begin
      #(high) clk = 1'b1;
      #(period_ns - high) clk = 1'b0;
    end
  end

  // Run settings

  string test = "workload";
  int unsigned run_seed = 1;
  int unsigned rng = 1;
  int unsigned drive_rng = 7;
  longint cycle = 0;
  longint cycle_limit = 200000;

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random(rng) % (high - low + 1));
  endfunction

  function automatic int drive_pick(input int low, input int high);
    return low + int'(next_random(drive_rng) % (high - low + 1));
  endfunction

  // Verdict

  bit failed = 1'b0;
  int results_checked = 0;
  int blocks_checked = 0;
  int readbacks_checked = 0;
  int vectors_checked = 0;
  int chosen_horizontal [9] = '{default: 0};
  int chosen_vertical [3] = '{default: 0};
  int clamped_count = 0;
  int edge_count = 0;

  function automatic void fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0d] BENCH FAIL %s", cycle, message);
    end
  endfunction

  task automatic finish_run();
    $display("results checked %0d (%0d blocks), readbacks checked %0d, vectors checked %0d, cycles %0d", results_checked,
             blocks_checked, readbacks_checked, vectors_checked, cycle);
    $display("chosen dx -4 to 4: %0d %0d %0d %0d %0d %0d %0d %0d %0d, dy -1 to 1: %0d %0d %0d, clamped %0d, edge %0d", chosen_horizontal[0],
             chosen_horizontal[1], chosen_horizontal[2], chosen_horizontal[3], chosen_horizontal[4], chosen_horizontal[5], chosen_horizontal[6],
             chosen_horizontal[7], chosen_horizontal[8], chosen_vertical[0], chosen_vertical[1], chosen_vertical[2], clamped_count, edge_count);
    if (!failed && blocks_checked == 0 && readbacks_checked == 0)
      fail("no result was checked");
    if (failed)
      $display("BENCH FAIL %s", test);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Picture and source content, changed at every reset so that stale window or source
  // contents from before the reset never match

  int segment = 0;
  int picture_style = 1;
  int unsigned picture_seed = 1;

  int ctu_col [SEQUENCES];
  int ctu_row [SEQUENCES];
  int ctu_style [SEQUENCES];
  int ctu_shift [SEQUENCES];

  function automatic int window_sample(input int window, input int row, input int col);
    return picture(picture_seed, picture_style, window, row, col);
  endfunction

  function automatic int source_sample(input int ctu_index, input int row, input int col);
    return source(picture_seed, ctu_style[ctu_index], ctu_index, ctu_row[ctu_index], ctu_col[ctu_index], ctu_shift[ctu_index], row, col);
  endfunction

  // Reference model vectors

  localparam int VECTOR_COMMANDS = 2048;
  localparam int VECTOR_FILLS = 8192;
  localparam int VECTOR_SOURCES = 4096;
  localparam int VECTOR_RESULTS = 4096;

  logic [31:0] vector_counts [6];
  logic [63:0] vector_commands [VECTOR_COMMANDS];
  logic [267:0] vector_fills [VECTOR_FILLS];
  logic [127:0] vector_sources [VECTOR_SOURCES];
  logic [63:0] vector_results [VECTOR_RESULTS];
  bit source_from_vectors = 1'b0;
  bit vector_mode = 1'b0;
  logic [63:0] vector_expected [int];
  bit vector_seen [int];

  // Stimulus queues, filled by the test program at falling edges

  logic [63:0] cmd_queue [$];
  logic [32:0] fill_queue [$];
  int source_ctus_queued = 0;
  int cmd_gap = 0;
  int fill_gap = 0;
  int src_gap = 0;
  int res_stall = 0;
  bit fill_hold = 1'b0;
  bit src_hold = 1'b0;
  bit drop_current = 1'b0;

  bit cmd_busy = 1'b0;
  bit fill_busy = 1'b0;
  bit src_busy = 1'b0;
  int src_drive_sequence = 0;
  int src_drive_beat = 0;

  function automatic logic [32:0] fill_item(input int window, input int row, input int pair, input int picture_pair, input int origin_y);
    logic [32:0] item;
    item = '0;
    item[31] = window[0];
    item[30:25] = row[5:0];
    item[24:21] = pair[3:0];
    item[20:11] = picture_pair[9:0];
    item[10:0] = origin_y[10:0];
    return item;
  endfunction

  // Model state, kept in command stream order

  int lambda_table [64];
  int origin_x [2];
  int origin_y [2];
  bit origin_written [2];
  int cur_sequence [4];

  // Window pairs. A generation is one arming of a pair, numbered in stream order.

  int stream_generation [2][16];
  int applied_generation [2][16];
  int armed [2][16];
  int rows_done [2][16];
  bit [63:0] rows_seen [2][16];
  int unsigned arm_queue [2][$];
  longint completed [int];

  function automatic int completion_key(input int window, input int pair, input int generation);
    return (window << 24) | (pair << 16) | generation;
  endfunction

  // Window and source contents as written by accepted fill and source beats

  byte unsigned window_memory [2][64][512];
  byte unsigned source_memory [2][64][64];

  // Blocks in flight, from command acceptance to the second result beat

  bit block_used [BLOCKS];
  logic [63:0] block_beat [BLOCKS][2];
  bit block_computed [BLOCKS];
  int block_x [BLOCKS];
  int block_y [BLOCKS];
  int block_lambda [BLOCKS];
  int block_origin_x [BLOCKS][2];
  int block_origin_y [BLOCKS][2];
  int block_place_x [BLOCKS][2];
  int block_place_y [BLOCKS][2];
  bit [1:0] block_flags [BLOCKS][2];
  int block_sequence [BLOCKS];
  int block_pair [BLOCKS][2][2];
  int block_generation [BLOCKS][2][2];
  int block_serial [BLOCKS];
  longint block_command [BLOCKS];
  longint block_taken [BLOCKS];
  int blocks_in_flight = 0;
  int block_count = 0;
  int open_candidates [$];

  // Source CTUs since reset

  longint ctu_loaded [SEQUENCES];
  longint ctu_released [SEQUENCES];
  int ctu_blocks [SEQUENCES];
  int ctu_retired [SEQUENCES];
  bit ctu_last [SEQUENCES];
  int src_sequence = 0;
  int src_beat = 0;

  // Packets taken on the command stream since the start of the run. The command port
  // holds a descriptor that waits for dispatch and one packet behind it.
  localparam int COMMAND_HELD = 2;

  longint command_count = 0;

  // Readback requests waiting for their response

  int readback_address [READBACKS];
  logic [31:0] readback_value [READBACKS];
  longint readback_accepted [READBACKS];
  int readback_generation [READBACKS][24];
  longint readback_command [READBACKS];
  bit [23:0] readback_fresh [READBACKS];
  int readback_pending [$];
  int readback_count = 0;

  // Reset tracking and throughput

  bit judging = 1'b0;
  bit in_reset = 1'b0;
  int since_release = 1000;
  bit cmd_ready_seen = 1'b0;
  bit src_ready_seen = 1'b0;
  bit hold_seen = 1'b0;
  logic [63:0] hold_data = '0;

  bit measuring = 1'b0;
  longint first_result = -1;
  longint last_result = -1;
  int measured_blocks = 0;
  longint last_latency = -1;

  task automatic reset_model();
    for (int i = 0; i < 64; i++)
      lambda_table[i] = 0;
    for (int w = 0; w < 2; w++) begin
      origin_x[w] = 0;
      origin_y[w] = 0;
      origin_written[w] = 1'b0;
      arm_queue[w].delete();
      for (int p = 0; p < 16; p++) begin
        stream_generation[w][p] = 0;
        applied_generation[w][p] = 0;
        armed[w][p] = 0;
        rows_done[w][p] = 0;
        rows_seen[w][p] = '0;
      end
    end
    completed.delete();
    for (int n = 0; n < 4; n++)
      cur_sequence[n] = n;
    for (int b = 0; b < BLOCKS; b++)
      block_used[b] = 1'b0;
    blocks_in_flight = 0;
    open_candidates.delete();
    for (int s = 0; s < SEQUENCES; s++) begin
      ctu_loaded[s] = -1;
      ctu_released[s] = -1;
      ctu_blocks[s] = 0;
      ctu_retired[s] = 0;
      ctu_last[s] = 1'b0;
    end
    src_sequence = 0;
    src_beat = 0;
    readback_pending.delete();
    held_address.delete();
    held_data.delete();
    hold_seen = 1'b0;
  endtask

  initial
    reset_model();

  // Stale register at a readback, with the pairs armed in stream order
  function automatic void check_stale(input int serial, input logic [31:0] value);
    int generation;
    int window;
    int pair;
    int key;
    bit may_clear;
    bit may_set;
    if (value[31:24] != 0)
      fail($sformatf("readback 0x42 returned 0x%08h, bits 31:24 must be 0", value));
    for (int i = 0; i < 24; i++) begin
      if (value[i] && readback_fresh[serial][i]) begin
        fail($sformatf("readback 0x42 returned 0x%08h: window %0d pair %0d reads stale, although a descriptor ahead of the readback reads it",
                       value, (i >= 16) ? 1 : 0, (i >= 16) ? i - 16 : i));
        return;
      end
    end
    for (int i = 0; i < 24; i++) begin
      window = (i >= 16) ? 1 : 0;
      pair = window ? i - 16 : i;
      generation = readback_generation[serial][i];
      key = completion_key(window, pair, generation);
      if (generation == 0) begin
        may_clear = 1'b0;
        may_set = 1'b1;
      end else if (completed.exists(key)) begin
        may_clear = completed[key] < cycle;
        may_set = completed[key] + STALE_LAG >= readback_accepted[serial];
      end else begin
        may_clear = 1'b0;
        may_set = 1'b1;
      end
      if ((value[i] && !may_set) || (!value[i] && !may_clear)) begin
        fail($sformatf("readback 0x42 returned 0x%08h: window %0d pair %0d reads %0d, expected %0d", value, window, pair, value[i],
                       value[i] ? 0 : 1));
        return;
      end
    end
  endfunction

  // Command acceptance, in stream order

  function automatic void take_descriptor(input logic [63:0] packet);
    int ctu;
    int ctu_index;
    int slot;
    int seed_x [2];
    int seed_y [2];
    int x;
    int y;
    bit clamped;
    bit at_edge;
    int first_word;
    int words;
    ctu = packet[61:60];
    seed_x[0] = sign_extend(packet[35:25], 11);
    seed_y[0] = sign_extend(packet[24:20], 5);
    seed_x[1] = sign_extend(packet[19:10], 10);
    seed_y[1] = sign_extend(packet[9:3], 7);
    ctu_index = cur_sequence[ctu];
    if (packet[59])
      cur_sequence[ctu] += 4;
    if (ctu_index >= SEQUENCES) begin
      fail("more CTUs than the testbench tracks");
      return;
    end
    slot = -1;
    for (int b = 0; b < BLOCKS; b++) begin
      if (!block_used[(block_count + b) % BLOCKS]) begin
        slot = (block_count + b) % BLOCKS;
        break;
      end
    end
    if (slot < 0) begin
      fail("more blocks in flight than the testbench tracks");
      return;
    end
    block_x[slot] = packet[58:50];
    block_y[slot] = packet[49:42];
    block_lambda[slot] = lambda_table[packet[41:36]];
    for (int w = 0; w < 2; w++) begin
      place(w, block_x[slot], block_y[slot], seed_x[w], seed_y[w], origin_x[w], origin_y[w], x, y, clamped, at_edge, first_word);
      block_origin_x[slot][w] = origin_x[w];
      block_origin_y[slot][w] = origin_y[w];
      block_place_x[slot][w] = x;
      block_place_y[slot][w] = y;
      block_flags[slot][w] = {clamped, at_edge};
      words = window_width(w) / 16;
      for (int k = 0; k < 2; k++) begin
        block_pair[slot][w][k] = ((2 * origin_x[w] + first_word + k) % words) / 2;
        block_generation[slot][w][k] = stream_generation[w][block_pair[slot][w][k]];
      end
    end
    block_used[slot] = 1'b1;
    block_computed[slot] = 1'b0;
    block_sequence[slot] = ctu_index;
    block_serial[slot] = block_count;
    block_command[slot] = command_count;
    block_taken[slot] = cycle;
    block_count++;
    blocks_in_flight++;
    ctu_blocks[ctu_index]++;
    if (packet[59])
      ctu_last[ctu_index] = 1'b1;
  endfunction

  // Expected beats from the testbench's copy of the window and source memories. They
  // are taken at the first result beat, since the block's pairs and CTU cannot change
  // before it retires.
  function automatic void compute_block(input int slot);
    patch_t patch;
    block_t samples;
    int x;
    int y;
    int dx;
    int dy;
    int cost;
    int vx;
    int vy;
    int width;
    int column;
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 8; j++)
        samples[i][j] = source_memory[block_sequence[slot] % 2][8 * (block_y[slot] % 8) + i][8 * (block_x[slot] % 8) + j];
    for (int w = 0; w < 2; w++) begin
      width = window_width(w);
      x = block_place_x[slot][w];
      y = block_place_y[slot][w];
      for (int a = 0; a < 16; a++) begin
        for (int b = 0; b < 16; b++) begin
          column = (32 * block_origin_x[slot][w] + clamp(x - 4 + b, 0, width - 1)) % width;
          patch[a][b] = window_memory[w][clamp(y - 4 + a, 0, 63)][column];
        end
      end
      refine(patch, samples, block_lambda[slot], dx, dy, cost);
      vx = 4 * (x + 32 * block_origin_x[slot][w] - 8 * block_x[slot]) + dx;
      vy = 4 * (y + block_origin_y[slot][w] - 8 * block_y[slot]) + dy;
      block_beat[slot][w] = result_beat(w, block_x[slot], block_y[slot], vx, vy, block_flags[slot][w][1], block_flags[slot][w][0], cost);
      chosen_horizontal[dx + 4]++;
      chosen_vertical[dy + 1]++;
      clamped_count += block_flags[slot][w][1];
      edge_count += block_flags[slot][w][0];
    end
    block_computed[slot] = 1'b1;
  endfunction

  function automatic void take_origin(input logic [63:0] packet);
    int window;
    int new_x;
    int new_y;
    int unsigned mask;
    window = packet[61];
    new_x = packet[60:53];
    new_y = packet[52:42];
    mask = entering_pairs(window, !origin_written[window], origin_x[window], origin_y[window], new_x, new_y);
    for (int p = 0; p < window_pairs(window); p++)
      if (mask[p])
        stream_generation[window][p]++;
    arm_queue[window].push_back(mask);
    origin_x[window] = new_x;
    origin_y[window] = new_y;
    origin_written[window] = 1'b1;
  endfunction

  function automatic void take_readback(input logic [63:0] packet);
    int address;
    int serial;
    logic [31:0] value;
    address = packet[61:55];
    value = '0;
    if (address < 64) begin
      value[15:0] = lambda_table[address][15:0];
    end else if (address == 64 || address == 65) begin
      value[18:8] = origin_y[address - 64][10:0];
      value[7:0] = origin_x[address - 64][7:0];
    end
    if (readback_pending.size() >= READBACKS) begin
      fail("more readbacks waiting than the testbench tracks");
      return;
    end
    serial = readback_count % READBACKS;
    readback_count++;
    readback_address[serial] = address;
    readback_value[serial] = value;
    readback_accepted[serial] = cycle;
    readback_command[serial] = command_count;
    for (int i = 0; i < 24; i++)
      readback_generation[serial][i] = (i >= 16) ? stream_generation[1][i - 16] : stream_generation[0][i];

    // Every descriptor ahead is dispatched before the readback takes effect, so a pair
    // that one of them reads at its current generation must read fresh.
    readback_fresh[serial] = '0;
    for (int b = 0; b < BLOCKS; b++)
      if (block_used[b])
        for (int w = 0; w < 2; w++)
          for (int k = 0; k < 2; k++)
            if (block_generation[b][w][k] == stream_generation[w][block_pair[b][w][k]])
              readback_fresh[serial][16 * w + block_pair[b][w][k]] = 1'b1;
    readback_pending.push_back(serial);
  endfunction

  // What a descriptor still waits for, or an empty string once it may have been dispatched
  function automatic string dispatch_wait(input int slot);
    int pair;
    if (ctu_loaded[block_sequence[slot]] < 0)
      return "its CTU";
    for (int w = 0; w < 2; w++) begin
      for (int k = 0; k < 2; k++) begin
        pair = block_pair[slot][w][k];
        if (!completed.exists(completion_key(w, pair, block_generation[slot][w][k])))
          return $sformatf("the refill of window %0d pair %0d", w, pair);
      end
    end
    return "";
  endfunction

  // Oldest descriptor taken before packet number limit that cannot have been dispatched yet
  function automatic int oldest_waiting(input longint limit);
    int oldest;
    oldest = -1;
    for (int b = 0; b < BLOCKS; b++)
      if (block_used[b] && block_command[b] < limit && (oldest < 0 || block_command[b] < block_command[oldest]))
        if (dispatch_wait(b) != "")
          oldest = b;
    return oldest;
  endfunction

  function automatic void check_held_commands();
    int oldest;
    oldest = oldest_waiting(command_count);
    if (oldest >= 0 && command_count - block_command[oldest] > COMMAND_HELD)
      fail($sformatf("cmd_ready stayed high with %0d packets taken from the descriptor of block (%0d, %0d) on, which still waits for %s",
                     command_count - block_command[oldest], block_x[oldest], block_y[oldest], dispatch_wait(oldest)));
  endfunction

  function automatic void take_command(input logic [63:0] packet);
    case (packet[63:62])
      2'd0: take_descriptor(packet);
      2'd1: lambda_table[packet[61:56]] = packet[15:0];
      2'd2: take_origin(packet);
      default: take_readback(packet);
    endcase
    command_count++;
    check_held_commands();
  endfunction

  // Fill beats. The fill port has a registered ready, so the unit may take up to two
  // beats into its buffer before it can see their pairs. We keep them in order and write
  // each one only once its pair is armed and no block of an older generation reads it.

  localparam int FILL_HELD = 2;

  logic [10:0] held_address [$];
  logic [255:0] held_data [$];

  function automatic void take_fill(input logic [10:0] address, input logic [255:0] data);
    if (address[10] && address[3]) begin
      fail("testbench sent a temporal fill beyond pair 7");
      return;
    end
    held_address.push_back(address);
    held_data.push_back(data);
  endfunction

  function automatic bit fill_admissible(input int window, input int pair);
    int generation;
    generation = armed[window][pair];
    if (generation == 0)
      return 1'b0;
    for (int b = 0; b < BLOCKS; b++)
      if (block_used[b])
        for (int k = 0; k < 2; k++)
          if (block_pair[b][window][k] == pair && block_generation[b][window][k] < generation)
            return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit write_fill();
    int window;
    int row;
    int pair;
    int generation;
    if (held_address.size() == 0)
      return 1'b0;
    window = held_address[0][10];
    row = held_address[0][9:4];
    pair = held_address[0][3:0];
    if (!fill_admissible(window, pair))
      return 1'b0;
    generation = armed[window][pair];
    if (rows_seen[window][pair][row]) begin
      fail("testbench sent one row of a refill twice");
      return 1'b0;
    end
    rows_seen[window][pair][row] = 1'b1;
    for (int i = 0; i < 32; i++)
      window_memory[window][row][32 * pair + i] = held_data[0][8 * i +: 8];
    rows_done[window][pair]++;
    if (rows_done[window][pair] == 64) begin
      completed[completion_key(window, pair, generation)] = cycle;
      armed[window][pair] = 0;
    end
    void'(held_address.pop_front());
    void'(held_data.pop_front());
    return 1'b1;
  endfunction

  function automatic void check_held_fills();
    string reason;
    int window;
    int pair;
    if (held_address.size() <= FILL_HELD)
      return;
    window = held_address[0][10];
    pair = held_address[0][3:0];
    reason = (armed[window][pair] == 0) ? "is not armed" : "is still read by a block dispatched before its origin write";
    fail($sformatf("fill_ready stayed high with %0d beats taken, while window %0d pair %0d of the oldest %s", held_address.size(), window,
                   pair, reason));
  endfunction

  // An origin write arms its pairs once no pair of its window is armed
  function automatic void apply_arming();
    bit busy;
    int unsigned mask;
    for (int w = 0; w < 2; w++) begin
      while (arm_queue[w].size() > 0) begin
        busy = 1'b0;
        for (int p = 0; p < window_pairs(w); p++)
          if (armed[w][p] != 0)
            busy = 1'b1;
        if (busy)
          break;
        mask = arm_queue[w].pop_front();
        for (int p = 0; p < window_pairs(w); p++) begin
          if (mask[p]) begin
            applied_generation[w][p]++;
            armed[w][p] = applied_generation[w][p];
            rows_done[w][p] = 0;
            rows_seen[w][p] = '0;
          end
        end
      end
    end
  endfunction

  // Source beats: the first beat of a CTU needs its slot released

  function automatic void take_source(input logic [127:0] data);
    int older;
    if (src_sequence >= SEQUENCES) begin
      fail("more CTUs than the testbench tracks");
      return;
    end
    if (src_beat == 0 && src_sequence >= 2) begin
      older = src_sequence - 2;
      if (ctu_released[older] < 0)
        fail($sformatf("first source beat of CTU %0d accepted before CTU %0d released slot %0d", src_sequence, older, src_sequence % 2));
    end
    for (int i = 0; i < 16; i++)
      source_memory[src_sequence % 2][src_beat / 4][16 * (src_beat % 4) + i] = data[8 * i +: 8];
    src_beat++;
    if (src_beat == 256) begin
      ctu_loaded[src_sequence] = cycle;
      src_beat = 0;
      src_sequence++;
    end
  endfunction

  // Result stream

  function automatic string beat_difference(input logic [63:0] seen, input logic [63:0] expected);
    string names [10];
    int high [10];
    int low [10];
    names = '{"kind", "bx", "by", "vx", "vy", "clamped", "edge", "reserved", "cost", ""};
    high = '{63, 61, 52, 44, 30, 20, 19, 18, 17, 0};
    low = '{62, 53, 45, 31, 21, 20, 19, 18, 0, 0};
    for (int f = 0; f < 9; f++) begin
      if (((seen ^ expected) >> low[f]) & ((64'd1 << (high[f] - low[f] + 1)) - 1))
        return $sformatf("%s is 0x%0h, expected 0x%0h (beat %016h, expected %016h)", names[f],
                         (seen >> low[f]) & ((64'd1 << (high[f] - low[f] + 1)) - 1),
                         (expected >> low[f]) & ((64'd1 << (high[f] - low[f] + 1)) - 1), seen, expected);
    end
    return "no difference";
  endfunction

  function automatic void retire(input int slot);
    int ctu_index;
    ctu_index = block_sequence[slot];
    block_used[slot] = 1'b0;
    blocks_in_flight--;
    blocks_checked++;
    ctu_retired[ctu_index]++;
    last_latency = cycle - block_taken[slot];
    if (ctu_last[ctu_index] && ctu_retired[ctu_index] == ctu_blocks[ctu_index])
      ctu_released[ctu_index] = cycle;
    if (measuring)
      measured_blocks++;
  endfunction

  function automatic void take_result(input logic [63:0] beat);
    int kind;
    int oldest;
    int chosen;
    int key;
    bit ready;
    string waiting;
    kind = beat[63:62];
    if (kind == 3) begin
      fail($sformatf("result beat %016h has kind 3", beat));
      return;
    end
    if (kind == 2) begin
      chosen = -1;
      foreach (readback_pending[i]) begin
        if (readback_address[readback_pending[i]] == beat[61:55]) begin
          chosen = i;
          break;
        end
      end
      if (chosen < 0) begin
        fail($sformatf("readback response %016h for address 0x%02h that was not requested", beat, beat[61:55]));
        return;
      end
      key = readback_pending[chosen];
      readback_pending.delete(chosen);
      oldest = oldest_waiting(readback_command[key]);
      if (oldest >= 0) begin
        fail($sformatf("readback of 0x%02h answered (0x%08h) while the descriptor of block (%0d, %0d) ahead of it still waits for %s",
                       beat[61:55], beat[31:0], block_x[oldest], block_y[oldest], dispatch_wait(oldest)));
        return;
      end
      if (beat[54:32] != 0)
        fail($sformatf("readback response %016h has reserved bits set", beat));
      else if (readback_address[key] == 66)
        check_stale(key, beat[31:0]);
      else if (beat[31:0] != readback_value[key])
        fail($sformatf("readback of 0x%02h returned 0x%08h, expected 0x%08h", readback_address[key], beat[31:0], readback_value[key]));
      readbacks_checked++;
      return;
    end
    results_checked++;
    if (measuring) begin
      if (first_result < 0)
        first_result = cycle;
      last_result = cycle;
    end
    if (kind == 0) begin
      if (open_candidates.size() > 0) begin
        fail($sformatf("inter-view beat %016h arrived before the temporal beat of block (%0d, %0d)", beat,
                       block_x[open_candidates[0]], block_y[open_candidates[0]]));
        return;
      end
      // A block of this position that is not loaded or refilled yet cannot have been
      // dispatched, so it is no candidate.
      oldest = -1;
      waiting = "";
      for (int b = 0; b < BLOCKS; b++) begin
        if (block_used[b] && block_x[b] == beat[61:53] && block_y[b] == beat[52:45]) begin
          if (ctu_loaded[block_sequence[b]] < 0) begin
            waiting = "before its CTU was loaded";
            continue;
          end
          ready = 1'b1;
          for (int w = 0; w < 2; w++)
            for (int k = 0; k < 2; k++)
              if (!completed.exists(completion_key(w, block_pair[b][w][k], block_generation[b][w][k])))
                ready = 1'b0;
          if (!ready) begin
            waiting = "before the window pairs it reads were refilled";
            continue;
          end
          if (!block_computed[b])
            compute_block(b);
          if (oldest < 0 || block_serial[b] < block_serial[oldest])
            oldest = b;
          if (block_beat[b][0] == beat)
            open_candidates.push_back(b);
        end
      end
      if (oldest < 0 && waiting != "") begin
        fail($sformatf("result beat %016h for block (%0d, %0d) %s", beat, beat[61:53], beat[52:45], waiting));
        return;
      end
      if (oldest < 0) begin
        fail($sformatf("result beat %016h for block (%0d, %0d) that is not in flight", beat, beat[61:53], beat[52:45]));
        return;
      end
      if (open_candidates.size() == 0) begin
        fail($sformatf("block (%0d, %0d) inter-view: %s", beat[61:53], beat[52:45], beat_difference(beat, block_beat[oldest][0])));
        return;
      end
      open_candidates.sort() with (block_serial[item]);
      return;
    end
    if (open_candidates.size() == 0) begin
      fail($sformatf("temporal beat %016h without the inter-view beat of its block", beat));
      return;
    end
    chosen = -1;
    foreach (open_candidates[i]) begin
      if (block_beat[open_candidates[i]][1] == beat) begin
        chosen = open_candidates[i];
        break;
      end
    end
    if (chosen < 0) begin
      fail($sformatf("block (%0d, %0d) temporal: %s", block_beat[open_candidates[0]][1][61:53], block_beat[open_candidates[0]][1][52:45],
                     beat_difference(beat, block_beat[open_candidates[0]][1])));
      return;
    end
    open_candidates.delete();
    retire(chosen);
  endfunction

  // Python model vectors: every block position occurs once
  function automatic void check_vector(input logic [63:0] beat);
    int key;
    key = beat[63:45];
    if (!vector_expected.exists(key)) begin
      fail($sformatf("result beat %016h is not in model_results.hex", beat));
      return;
    end
    if (vector_seen.exists(key)) begin
      fail($sformatf("result beat %016h came twice", beat));
      return;
    end
    vector_seen[key] = 1'b1;
    if (vector_expected[key] != beat) begin
      fail($sformatf("block (%0d, %0d) agrees with the testbench but not with model_results.hex: %s", beat[61:53], beat[52:45],
                     beat_difference(beat, vector_expected[key])));
      return;
    end
    vectors_checked++;
  endfunction

  // Port checks

  property result_held;
    @(posedge clk) disable iff (!rst_n || !judging)
      res_valid && !res_ready |=> res_valid && $stable(res_data);
  endproperty

  assert property (result_held)
    else fail("res_valid fell or res_data changed while res_ready was low");

  property quiet_in_reset;
    @(posedge clk) disable iff (!judging)
      !rst_n |-> !fill_ready && !cmd_ready && !src_ready && !res_valid;
  endproperty

  assert property (quiet_in_reset)
    else fail("a ready or res_valid is high while rst_n is low");

  // Sample at every rising edge, update the model, then drive the next inputs

  always @(posedge clk) begin
    logic [32:0] item;
    bit fill_fire;
    bit cmd_fire;
    bit src_fire;
    bit res_fire;
    int window;
    int row;
    int pair;
    int picture_pair;
    int base_row;
    cycle++;
    fill_fire = fill_valid && fill_ready;
    cmd_fire = cmd_valid && cmd_ready;
    src_fire = src_valid && src_ready;
    res_fire = res_valid && res_ready;

    if (!rst_n) begin
      judging = 1'b1;
      if (fill_ready || cmd_ready || src_ready || res_valid)
        fail($sformatf("ready or valid high in reset: fill_ready %0d cmd_ready %0d src_ready %0d res_valid %0d", fill_ready, cmd_ready,
                       src_ready, res_valid));
      if (!in_reset)
        reset_model();
      in_reset = 1'b1;
      since_release = -1;
    end else if (judging) begin
      if (in_reset) begin
        in_reset = 1'b0;
        since_release = 0;
        cmd_ready_seen = 1'b0;
        src_ready_seen = 1'b0;
      end else if (since_release < 1000) begin
        since_release++;
      end
      if (since_release == 0 && (fill_ready || cmd_ready || src_ready || res_valid))
        fail("a ready or res_valid is high at the first edge after rst_n rose, before the unit can have left reset");
      if (since_release >= 1 && since_release <= 4) begin
        cmd_ready_seen |= cmd_ready;
        src_ready_seen |= src_ready;
      end
      if (since_release == 4 && !(cmd_ready_seen && src_ready_seen))
        fail($sformatf("cmd_ready %0s and src_ready %0s 4 cycles after rst_n rose", cmd_ready_seen ? "rose" : "stayed low",
                       src_ready_seen ? "rose" : "stayed low"));

      if (hold_seen && !(res_valid && res_data == hold_data))
        fail("res_valid fell or res_data changed while res_ready was low");
      hold_seen = res_valid && !res_ready;
      hold_data = res_data;

      if (fill_fire)
        take_fill(fill_addr, fill_data);
      if (res_fire)
        take_result(res_data);
      if (res_fire && vector_mode && !failed && res_data[63:62] < 2)
        check_vector(res_data);
      if (cmd_fire)
        take_command(cmd_data);
      if (src_fire)
        take_source(src_data);
      apply_arming();
      while (write_fill())
        apply_arming();
      check_held_fills();
    end

    if (cycle > cycle_limit)
      fail($sformatf("watchdog: the run passed %0d cycles", cycle_limit));
    if (failed)
      finish_run();

    // Drivers
    if (drop_current) begin
      cmd_busy = 1'b0;
      fill_busy = 1'b0;
      src_busy = 1'b0;
      src_drive_sequence = 0;
      src_drive_beat = 0;
      drop_current = 1'b0;
    end
    if (cmd_fire && rst_n)
      cmd_busy = 1'b0;
    if (fill_fire && rst_n)
      fill_busy = 1'b0;
    if (src_fire && rst_n) begin
      src_busy = 1'b0;
      src_drive_beat++;
      if (src_drive_beat == 256) begin
        src_drive_beat = 0;
        src_drive_sequence++;
      end
    end

    if (!cmd_busy && cmd_queue.size() > 0 && drive_pick(0, 99) >= cmd_gap) begin
      cmd_busy = 1'b1;
      cmd_data <= cmd_queue.pop_front();
    end else if (!cmd_busy) begin
      cmd_data <= {next_random(drive_rng), next_random(drive_rng)};
    end
    cmd_valid <= cmd_busy;

    if (!fill_busy && !fill_hold && fill_queue.size() > 0 && drive_pick(0, 99) >= fill_gap) begin
      fill_busy = 1'b1;
      item = fill_queue.pop_front();
      if (item[32]) begin
        fill_addr <= vector_fills[item[31:0]][266:256];
        fill_data <= vector_fills[item[31:0]][255:0];
      end else begin
        window = item[31];
        row = item[30:25];
        pair = item[24:21];
        picture_pair = item[20:11];
        base_row = item[10:0];
        fill_addr <= {item[31], item[30:25], item[24:21]};
        for (int i = 0; i < 32; i++)
          fill_data[8 * i +: 8] <= window_sample(window, base_row + row, 32 * picture_pair + i);
      end
    end else if (!fill_busy) begin
      fill_addr <= next_random(drive_rng);
      for (int i = 0; i < 8; i++)
        fill_data[32 * i +: 32] <= next_random(drive_rng);
    end
    fill_valid <= fill_busy;

    if (!src_busy && !src_hold && src_drive_sequence < source_ctus_queued && drive_pick(0, 99) >= src_gap) begin
      src_busy = 1'b1;
      if (source_from_vectors)
        src_data <= vector_sources[256 * src_drive_sequence + src_drive_beat];
      else
        for (int i = 0; i < 16; i++)
          src_data[8 * i +: 8] <= source_sample(src_drive_sequence, src_drive_beat / 4, 16 * (src_drive_beat % 4) + i);
    end else if (!src_busy) begin
      for (int i = 0; i < 4; i++)
        src_data[32 * i +: 32] <= next_random(drive_rng);
    end
    src_valid <= src_busy;

    res_ready <= drive_pick(0, 99) >= res_stall;
  end

  // Test program helpers, all acting at falling edges

  int stream_x [2];
  int stream_y [2];
  bit stream_first [2];
  int next_sequence = 0;

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [63:0] descriptor(input int ctu_index, input bit last, input int block_x, input int block_y, input int qp,
                                             input int dvx, input int dvy, input int mvx, input int mvy);
    logic [63:0] packet;
    packet = '0;
    packet[61:60] = ctu_index[1:0];
    packet[59] = last;
    packet[58:50] = block_x[8:0];
    packet[49:42] = block_y[7:0];
    packet[41:36] = qp[5:0];
    packet[35:25] = dvx[10:0];
    packet[24:20] = dvy[4:0];
    packet[19:10] = mvx[9:0];
    packet[9:3] = mvy[6:0];
    return packet;
  endfunction

  task automatic send_block(input int ctu_index, input bit last, input int block_x, input int block_y, input int qp, input int dvx,
                            input int dvy, input int mvx, input int mvy);
    cmd_queue.push_back(descriptor(ctu_index, last, block_x, block_y, qp, dvx, dvy, mvx, mvy));
  endtask

  task automatic send_lambda(input int index, input int value);
    logic [63:0] packet;
    packet = '0;
    packet[63:62] = 2'd1;
    packet[61:56] = index[5:0];
    packet[15:0] = value[15:0];
    cmd_queue.push_back(packet);
  endtask

  task automatic send_readback(input int address);
    logic [63:0] packet;
    packet = '0;
    packet[63:62] = 2'd3;
    packet[61:55] = address[6:0];
    cmd_queue.push_back(packet);
  endtask

  // Queue the refill of the pairs in mask, nearest to the focus column first, and
  // return the pairs that were left out
  function automatic int unsigned queue_fills(input int window, input int unsigned mask, input int focus, input int limit,
                                              input bit shuffle);
    int order [$];
    int distance [16];
    int rows [64];
    int swap;
    int other;
    int picture_pair;
    int unsigned left;
    left = 0;
    for (int p = 0; p < window_pairs(window); p++) begin
      if (mask[p]) begin
        picture_pair = picture_pair_of(window, stream_x[window], p);
        distance[p] = 32 * picture_pair + 16 - focus;
        if (distance[p] < 0)
          distance[p] = -distance[p];
        order.push_back(p);
      end
    end
    order.sort() with (distance[item]);
    foreach (order[k]) begin
      if (k >= limit) begin
        left |= 1 << order[k];
        continue;
      end
      for (int r = 0; r < 64; r++)
        rows[r] = r;
      if (shuffle) begin
        for (int r = 63; r > 0; r--) begin
          other = pick(0, r);
          swap = rows[r];
          rows[r] = rows[other];
          rows[other] = swap;
        end
      end
      picture_pair = picture_pair_of(window, stream_x[window], order[k]);
      for (int r = 0; r < 64; r++)
        fill_queue.push_back(fill_item(window, rows[r], order[k], picture_pair, stream_y[window]));
    end
    return left;
  endfunction

  // Origin write in stream order; returns the pairs it arms
  function automatic int unsigned send_origin(input int window, input int new_x, input int new_y);
    logic [63:0] packet;
    int unsigned mask;
    mask = entering_pairs(window, stream_first[window], stream_x[window], stream_y[window], new_x, new_y);
    stream_x[window] = new_x;
    stream_y[window] = new_y;
    stream_first[window] = 1'b0;
    packet = '0;
    packet[63:62] = 2'd2;
    packet[61] = window[0];
    packet[60:53] = new_x[7:0];
    packet[52:42] = new_y[10:0];
    cmd_queue.push_back(packet);
    return mask;
  endfunction

  task automatic move_window(input int window, input int new_x, input int new_y, input int focus, input bit shuffle);
    int unsigned mask;
    int unsigned left;
    mask = send_origin(window, new_x, new_y);
    left = queue_fills(window, mask, focus, 16, shuffle);
  endtask

  function automatic int add_ctu(input int col, input int row, input int style, input int shift);
    int ctu_index;
    ctu_index = next_sequence;
    next_sequence++;
    ctu_col[ctu_index] = col;
    ctu_row[ctu_index] = row;
    ctu_style[ctu_index] = style;
    ctu_shift[ctu_index] = shift;
    return ctu_index;
  endfunction

  task automatic queue_ctu(input int ctu_index);
    source_ctus_queued = ctu_index + 1;
  endtask

  // Window origins that centre a CTU column: 160 columns of the inter-view window and
  // 96 of the temporal window lie to its left
  function automatic int inter_origin(input int col);
    return 2 * col - 5;
  endfunction

  function automatic int temporal_origin(input int col);
    return 2 * col - 3;
  endfunction

  task automatic random_lambdas(input int low, input int high);
    for (int i = 0; i < 64; i++)
      send_lambda(i, pick(low, high));
  endtask

  task automatic wait_for(input string what, input int limit);
    longint start;
    start = cycle;
    while (!(cmd_queue.size() == 0 && !cmd_busy && fill_queue.size() == 0 && !fill_busy && src_drive_sequence >= source_ctus_queued
             && blocks_in_flight == 0 && readback_pending.size() == 0)) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("watchdog: %s not done after %0d cycles (commands %0d, fills %0d, source CTUs %0d of %0d, blocks %0d, readbacks %0d)",
                       what, limit, cmd_queue.size() + cmd_busy, fill_queue.size() + fill_busy, src_drive_sequence, source_ctus_queued,
                       blocks_in_flight, readback_pending.size()));
        return;
      end
    end
  endtask

  task automatic wait_fills(input int limit);
    longint start;
    start = cycle;
    while (fill_queue.size() > 0 || fill_busy) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("watchdog: %0d fill beats still waiting after %0d cycles", fill_queue.size() + fill_busy, limit));
        return;
      end
    end
  endtask

  // Reset. rst_n falls in the first half of a cycle, so that it is low for exactly
  // length rising edges, and rises at a falling edge. The queues are replaced one edge
  // ahead of the release, so that new transfers are offered from the first edge after it.
  task automatic fall_now();
    rst_n = 1'b0;
  endtask

  task automatic hold_reset(input int length);
    repeat (length - 1) @(posedge clk);
    @(negedge clk);
    cmd_queue.delete();
    fill_queue.delete();
    source_ctus_queued = 0;
    next_sequence = 0;
    drop_current = 1'b1;
    fill_hold = 1'b0;
    src_hold = 1'b0;
    for (int w = 0; w < 2; w++) begin
      stream_x[w] = 0;
      stream_y[w] = 0;
      stream_first[w] = 1'b1;
    end
    segment++;
    picture_seed = mix(run_seed * 32'h3c6ef372 + segment);
  endtask

  task automatic apply_reset(input int length);
    @(posedge clk);
    #(period_ns * real'(pick(5, 45)) / 100.0);
    fall_now();
    hold_reset(length);
  endtask

  task automatic release_reset();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic reset_unit(input int length);
    apply_reset(length);
    release_reset();
  endtask

  // Both windows placed for a CTU column and filled, nearest pairs first
  task automatic place_windows(input int col, input int row, input int fill_limit);
    int unsigned mask;
    int unsigned left;
    mask = send_origin(0, inter_origin(col), 64 * row);
    left = queue_fills(0, mask, 64 * col + 32, fill_limit, 1'b0);
    mask = send_origin(1, temporal_origin(col), 64 * row);
    left = queue_fills(1, mask, 64 * col + 32, fill_limit, 1'b0);
  endtask

  // A CTU of 64 blocks with seeds that stay clear of the pairs that the next window move
  // refills: disparity from -24 to +160 and motion from -24 to +24
  task automatic send_ctu_blocks(input int ctu_index, input int count, input bit equal);
    int block_x;
    int block_y;
    int dvx;
    int dvy;
    int mvx;
    int mvy;
    int choice;
    for (int k = 0; k < count; k++) begin
      block_x = 8 * ctu_col[ctu_index] + k % 8;
      block_y = 8 * ctu_row[ctu_index] + k / 8;
      if (equal) begin
        dvx = 72;
        dvy = 0;
        mvx = 8;
        mvy = 0;
      end else begin
        choice = pick(0, 2);
        dvx = (choice == 0) ? ctu_shift[ctu_index] : (choice == 1) ? ctu_shift[ctu_index] + pick(-1, 1) : pick(-24, 160);
        dvx = clamp(dvx, -24, 160);
        dvy = pick(-3, 3);
        mvx = pick(-24, 24);
        mvy = pick(-6, 6);
      end
      send_block(ctu_index, k == count - 1, block_x, block_y, pick(0, 63), dvx, dvy, mvx, mvy);
    end
  endtask

  // Test programs

  task automatic run_train(input int ctus, input bit equal, input string figure);
    int ctu_index;
    int col;
    int row;
    longint span;
    col = pick(4, 40);
    row = pick(0, 16);
    picture_style = 1;
    reset_unit(16);
    random_lambdas(0, 2047);
    place_windows(col, row, 16);
    ctu_index = add_ctu(col, row, 1, pick(0, 120));
    queue_ctu(ctu_index);
    wait_fills(4000);
    while (src_drive_sequence < 1)
      cycles(1);
    measuring = 1'b1;
    for (int k = 0; k < ctus; k++) begin
      if (k > 0) begin
        move_window(0, inter_origin(col + k), 64 * row, 0, 1'b0);
        move_window(1, temporal_origin(col + k), 64 * row, 0, 1'b0);
        ctu_index = add_ctu(col + k, row, 1, pick(0, 120));
        queue_ctu(ctu_index);
      end
      send_ctu_blocks(ctu_index, 64, equal);
    end
    wait_for("the workload", 64 * 64 * ctus);
    measuring = 1'b0;
    if (measured_blocks < 2) begin
      fail("too few blocks measured");
      return;
    end
    span = last_result - first_result;
    $display("measured %0d blocks over %0d cycles", measured_blocks, span);
    $display("FIGURE %s %0.1f", figure, real'(span) / real'(measured_blocks - 1));
    if (equal && real'(span) / real'(measured_blocks - 1) > 16.0)
      fail($sformatf("equal seeds take %0.1f cycles per block, over 16.0", real'(span) / real'(measured_blocks - 1)));
  endtask

  // Seeds from targets in window coordinates, with the origins in stream order

  localparam int NEAR = 0;
  localparam int RIGHT = 1;
  localparam int LEFT = 2;
  localparam int ANYWHERE = 3;

  function automatic int field_seed(input int value, input int width);
    return clamp(value, -(1 << (width - 1)), (1 << (width - 1)) - 1);
  endfunction

  task automatic send_at(input int ctu_index, input bit last, input int block_x, input int block_y, input int qp, input int x0,
                         input int y0, input int x1, input int y1);
    send_block(ctu_index, last, block_x, block_y, qp, field_seed(x0 + 32 * stream_x[0] - 8 * block_x, 11),
               field_seed(y0 + stream_y[0] - 8 * block_y, 5), field_seed(x1 + 32 * stream_x[1] - 8 * block_x, 10),
               field_seed(y1 + stream_y[1] - 8 * block_y, 7));
  endtask

  function automatic int target_x(input int window, input int mode, input int block_x);
    int width;
    int natural;
    width = window_width(window);
    natural = 8 * block_x - 32 * stream_x[window];
    case (mode)
      RIGHT: return pick(width - 60, width - 8);
      LEFT: return pick(0, 56);
      ANYWHERE: return pick(0, width - 8);
      default: return clamp(natural + pick(-20, 20), 0, width - 8);
    endcase
  endfunction

  function automatic int target_y(input int window, input int block_y);
    return clamp(8 * block_y - stream_y[window] + pick(-3, 3), 0, 56);
  endfunction

  // Blocks first to first + count - 1 of a CTU in raster order
  task automatic send_blocks(input int ctu_index, input int first, input int count, input int mode, input bit last);
    int block_x;
    int block_y;
    int chosen;
    for (int k = first; k < first + count; k++) begin
      block_x = 8 * ctu_col[ctu_index] + k % 8;
      block_y = 8 * ctu_row[ctu_index] + k / 8;
      chosen = (mode == RIGHT || mode == LEFT) && k % 2 ? NEAR : mode;
      send_at(ctu_index, last && k == first + count - 1, block_x, block_y, pick(0, 63), target_x(0, chosen, block_x),
              target_y(0, block_y), target_x(1, chosen, block_x), target_y(1, block_y));
    end
  endtask

  task automatic pause_commands(input int length);
    while (cmd_queue.size() > 0 || cmd_busy)
      cycles(1);
    cycles(length);
  endtask

  // Refill queued ahead of its origin write, which follows delay cycles later
  task automatic move_window_late(input int window, input int new_x, input int new_y, input int delay);
    int unsigned mask;
    int unsigned left;
    int old_x;
    int old_y;
    mask = entering_pairs(window, stream_first[window], stream_x[window], stream_y[window], new_x, new_y);
    old_x = stream_x[window];
    old_y = stream_y[window];
    stream_x[window] = new_x;
    stream_y[window] = new_y;
    left = queue_fills(window, mask, 0, 16, 1'b1);
    stream_x[window] = old_x;
    stream_y[window] = old_y;
    cycles(delay);
    mask = send_origin(window, new_x, new_y);
  endtask

  task automatic read_registers();
    send_readback(64);
    send_readback(65);
    send_readback(66);
  endtask

  task automatic run_origin_moves();
    int col;
    int row;
    int ctu_index;
    col = pick(4, 30);
    row = pick(1, 15);
    picture_style = 1;
    reset_unit(16);
    random_lambdas(0, 4095);

    // descriptors ahead of every fill after reset
    fill_hold = 1'b1;
    place_windows(col, row, 16);
    send_readback(66);
    ctu_index = add_ctu(col, row, 1, pick(0, 60));
    queue_ctu(ctu_index);
    send_blocks(ctu_index, 0, 24, NEAR, 1'b0);
    cycles(400);
    read_registers();
    fill_hold = 1'b0;
    send_blocks(ctu_index, 24, 40, NEAR, 1'b1);

    // origin write, refill, then blocks that read the entering pairs and blocks that
    // read the pairs that leave at the next move
    move_window(0, inter_origin(col + 1), 64 * row, 0, 1'b1);
    move_window(1, temporal_origin(col + 1), 64 * row, 0, 1'b1);
    read_registers();
    ctu_index = add_ctu(col + 1, row, 1, pick(0, 60));
    queue_ctu(ctu_index);
    send_blocks(ctu_index, 0, 32, RIGHT, 1'b0);
    send_blocks(ctu_index, 32, 32, LEFT, 1'b1);

    // refill sent ahead of its origin write, while those blocks still read the pairs
    move_window_late(0, inter_origin(col + 2), 64 * row, 150);
    move_window_late(1, temporal_origin(col + 2), 64 * row, 150);
    read_registers();
    ctu_index = add_ctu(col + 2, row, 0, 0);
    queue_ctu(ctu_index);
    send_blocks(ctu_index, 0, 16, NEAR, 1'b0);

    // moves by one pair, forward and back, then a new temporal row
    move_window(0, inter_origin(col + 2) + 1, 64 * row, 0, 1'b1);
    move_window(1, temporal_origin(col + 2) + 1, 64 * row, 0, 1'b1);
    send_blocks(ctu_index, 16, 16, RIGHT, 1'b0);
    read_registers();
    move_window(0, inter_origin(col + 2), 64 * row, 0, 1'b0);
    move_window(1, temporal_origin(col + 2), 64 * row, 0, 1'b0);
    send_blocks(ctu_index, 32, 16, LEFT, 1'b0);
    move_window(1, temporal_origin(col + 2), 64 * row + 8, 0, 1'b1);
    read_registers();
    send_blocks(ctu_index, 48, 16, ANYWHERE, 1'b1);

    // a jump past the whole temporal window
    move_window(1, temporal_origin(col + 2) + 9, 64 * row + 8, 0, 1'b0);
    read_registers();
    ctu_index = add_ctu(col + 3, row, 1, pick(0, 60));
    queue_ctu(ctu_index);
    send_blocks(ctu_index, 0, 16, ANYWHERE, 1'b1);
    read_registers();
    wait_for("origin moves", 30000);
  endtask

  task automatic run_ctu_ahead();
    int col;
    int row;
    int ctu_index;
    col = pick(4, 30);
    row = 16;
    picture_style = 1;
    reset_unit(16);
    random_lambdas(0, 4095);
    place_windows(col, row, 16);

    // descriptors for four CTUs before any source beat
    src_hold = 1'b1;
    for (int n = 0; n < 4; n++) begin
      ctu_index = add_ctu(col + n % 2, row, n % 2, pick(0, 40));
      queue_ctu(ctu_index);
      send_blocks(ctu_index, 0, (n == 2) ? 56 : 24, NEAR, 1'b1);
    end
    cycles(600);
    src_hold = 1'b0;
    wait_for("CTUs behind their descriptors", 20000);

    // source two CTUs ahead of the descriptors, and a pause inside a CTU
    for (int n = 4; n < 7; n++)
      queue_ctu(add_ctu(col + n % 2, row, n % 2, pick(0, 40)));
    while (src_drive_sequence < 6)
      cycles(1);
    cycles(200);
    send_blocks(4, 0, 24, NEAR, 1'b1);
    send_blocks(5, 0, 20, NEAR, 1'b0);
    pause_commands(400);
    send_blocks(5, 20, 36, NEAR, 1'b1);
    send_blocks(6, 0, 24, NEAR, 1'b1);
    read_registers();
    wait_for("CTUs ahead of their descriptors", 20000);
  endtask

  task automatic send_edge(input int ctu_index, input bit last, input int column, input int row_in_ctu, input int x0, input int y0,
                           input int x1, input int y1);
    send_at(ctu_index, last, 8 * ctu_col[ctu_index] + column, 8 * ctu_row[ctu_index] + row_in_ctu, pick(0, 3), x0, y0, x1, y1);
  endtask

  task automatic edge_cases(input int ctu_index);
    int block_x;
    int block_y;

    // zero vertical seeds in block rows 0 and 7
    for (int k = 0; k < 16; k++) begin
      block_x = 8 * ctu_col[ctu_index] + k % 8;
      block_y = 8 * ctu_row[ctu_index] + ((k < 8) ? 0 : 7);
      send_block(ctu_index, 1'b0, block_x, block_y, pick(0, 63), field_seed(target_x(0, NEAR, block_x) + 32 * stream_x[0] - 8 * block_x, 11), 0,
                 field_seed(target_x(1, NEAR, block_x) + 32 * stream_x[1] - 8 * block_x, 10), 0);
    end

    // left, right, top and bottom edges, the flag boundaries and the corners
    for (int k = 0; k < 8; k++)
      send_edge(ctu_index, 1'b0, k, pick(0, 7), k, pick(8, 40), 7 - k, pick(8, 40));
    for (int k = 0; k < 8; k++)
      send_edge(ctu_index, 1'b0, k, pick(0, 7), 504 - 2 * k, pick(8, 40), 248 - k, pick(8, 40));
    for (int k = 0; k < 8; k++)
      send_edge(ctu_index, 1'b0, k, pick(0, 1), pick(8, 400), k - 2, pick(8, 200), 5 - k);
    for (int k = 0; k < 8; k++)
      send_edge(ctu_index, 1'b0, k, pick(6, 7), pick(8, 400), 50 + k, pick(8, 200), 57 - k);
    send_edge(ctu_index, 1'b0, 0, 0, 4, 4, 4, 4);
    send_edge(ctu_index, 1'b0, 1, 0, 3, 3, 3, 3);
    send_edge(ctu_index, 1'b0, 2, 7, 500, 52, 244, 52);
    send_edge(ctu_index, 1'b0, 3, 7, 501, 53, 245, 53);
    send_edge(ctu_index, 1'b0, 4, 0, 0, 0, 0, 0);
    send_edge(ctu_index, 1'b0, 5, 0, 504, 0, 248, 0);
    send_edge(ctu_index, 1'b0, 6, 7, 0, 56, 0, 56);
    send_edge(ctu_index, 1'b0, 7, 7, 504, 56, 248, 56);

    // across the physical wrap of both windows
    for (int k = 0; k < 16; k++)
      send_edge(ctu_index, 1'b0, k % 8, pick(0, 7), 4 + 16 * ((32 - 2 * stream_x[0] % 32) % 32) - 12 + k, pick(4, 50),
                4 + 16 * ((16 - 2 * stream_x[1] % 16) % 16) - 12 + k, pick(4, 50));

    // far outside the window and at the ends of the seed fields
    for (int k = 0; k < 8; k++) begin
      block_x = 8 * ctu_col[ctu_index] + k;
      block_y = 8 * ctu_row[ctu_index] + ((k < 4) ? 40 : -24) + pick(0, 7);
      send_block(ctu_index, 1'b0, block_x, block_y, pick(0, 3), (k % 2) ? 1023 : -1024, (k % 4 < 2) ? 15 : -16, (k % 2) ? -512 : 511,
                 (k % 4 < 2) ? -64 : 63);
    end
    for (int k = 0; k < 8; k++)
      send_edge(ctu_index, k == 7, k, pick(0, 7), pick(-900, -20), pick(-40, 100), pick(260, 900), pick(-40, 100));
  endtask

  task automatic run_edges();
    int col;
    int row;
    int ctu_index;
    col = pick(3, 30);
    row = pick(4, 12);
    picture_style = 0;
    reset_unit(16);
    send_lambda(0, 0);
    send_lambda(1, 16'hffff);
    send_lambda(2, 16'h0100);
    send_lambda(3, pick(1, 16'hffff));
    random_lambdas(0, 16'hffff);
    send_lambda(0, 0);
    send_lambda(1, 16'hffff);
    send_lambda(2, 16'h0100);
    place_windows(col, row, 16);
    ctu_index = add_ctu(col, row, 0, 0);
    queue_ctu(ctu_index);
    edge_cases(ctu_index);

    // the same cases with both origins one pair further, so the wrap moves
    move_window(0, inter_origin(col) + 1, 64 * row, 0, 1'b0);
    move_window(1, temporal_origin(col) + 1, 64 * row, 0, 1'b0);
    ctu_index = add_ctu(col, row, 1, pick(0, 40));
    queue_ctu(ctu_index);
    edge_cases(ctu_index);
    read_registers();
    wait_for("edge cases", 20000);
  endtask

  task automatic run_stalls(input int style);
    int col;
    int row;
    int ctu_index;
    int choice;
    col = pick(4, 30);
    row = pick(0, 16);
    picture_style = style;
    cmd_gap = 30;
    fill_gap = 30;
    src_gap = 40;
    res_stall = 50;
    reset_unit(16);
    random_lambdas(0, 8191);
    place_windows(col, row, 16);
    for (int n = 0; n < 3; n++) begin
      if (n > 0) begin
        move_window(0, inter_origin(col + n), 64 * row, 0, 1'b1);
        move_window(1, temporal_origin(col + n), 64 * row, 0, 1'b1);
      end
      ctu_index = add_ctu(col + n, row, pick(0, 1), pick(0, 60));
      queue_ctu(ctu_index);
      for (int k = 0; k < 40; k++) begin
        choice = pick(0, 99);
        if (choice < 8)
          send_lambda(pick(0, 63), pick(0, 16'hffff));
        else if (choice < 16)
          send_readback(pick(0, 127));
        else if (choice < 20)
          send_readback(66);
        if (k == 20)
          move_window(1, temporal_origin(col + n) + 1, 64 * row, 0, 1'b1);
        if (k == 30)
          move_window(0, inter_origin(col + n) - 1, 64 * row, 0, 1'b0);
        send_blocks(ctu_index, k, 1, NEAR, k == 39);
      end
    end
    read_registers();
    wait_for("stalled traffic", 40000);
  endtask

  task automatic run_registers();
    int order [64];
    int other;
    int swap;
    int col;
    int row;
    int ctu_index;
    reset_unit(16);
    for (int address = 0; address < 128; address++)
      send_readback(address);
    for (int i = 0; i < 64; i++)
      order[i] = i;
    for (int i = 63; i > 0; i--) begin
      other = pick(0, i);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    for (int i = 0; i < 64; i++) begin
      send_lambda(order[i], pick(0, 16'hffff));
      send_readback(order[i]);
      if (i % 4 == 0) begin
        send_lambda(order[i], pick(0, 16'hffff));
        send_lambda(order[i], 16'hffff >> (i % 16));
      end
      send_readback(order[(i * 7) % 64]);
    end
    for (int address = 0; address < 128; address++)
      send_readback(address);

    // lambda in force at dispatch, and the stale pairs during refills
    col = pick(4, 30);
    row = pick(0, 16);
    picture_style = 1;
    place_windows(col, row, 16);
    ctu_index = add_ctu(col, row, 1, pick(0, 40));
    queue_ctu(ctu_index);
    for (int k = 0; k < 24; k++) begin
      send_lambda(k % 4, pick(0, 16'hffff));
      send_block(ctu_index, k == 23, 8 * col + k % 8, 8 * row + k / 8, k % 4, pick(-24, 60), pick(-3, 3), pick(-24, 24), pick(-3, 3));
      send_readback(k % 4);
    end
    for (int t = 0; t < 12; t++) begin
      cycles(100);
      read_registers();
    end
    move_window(0, inter_origin(col) + 3, 64 * row + 5, 0, 1'b1);
    move_window(1, temporal_origin(col) - 1, 64 * row, 0, 1'b1);
    for (int t = 0; t < 16; t++) begin
      cycles(60);
      read_registers();
    end
    wait_for("register traffic", 20000);

    // dispatch while no block can retire
    dispatch_held_results(col, row);
  endtask

  // With res_ready held low the engines' free entries only fall, so after reset every
  // descriptor goes to the next engine in turn. Every descriptor here has its CTU loaded
  // and its pairs fresh, and 64 blocks fit in the queues, so none may be held.
  task automatic dispatch_held_results(input int col, input int row);
    int ctu_index;
    longint start;
    reset_unit(16);
    random_lambdas(0, 4095);
    place_windows(col, row, 16);
    ctu_index = add_ctu(col, row, 1, pick(0, 40));
    queue_ctu(ctu_index);
    wait_fills(4000);
    while (src_drive_sequence <= ctu_index)
      cycles(1);
    cycles(2 * STALE_LAG);

    // a lone block on an idle unit, from its descriptor to its second beat
    send_at(ctu_index, 1'b0, 8 * col, 8 * row, 0, 160, 8, 96, 8);
    wait_for("a lone block", 1000);
    $display("lone block latency %0d cycles", last_latency);

    res_stall = 100;
    cycles(2);
    send_blocks(ctu_index, 0, 64, NEAR, 1'b1);
    for (int i = 0; i < 4; i++)
      send_lambda(i, pick(0, 4095));
    start = cycle;
    while (cmd_queue.size() > 0 || cmd_busy) begin
      cycles(1);
      if (cycle - start > 1000) begin
        fail($sformatf("%0d of 68 packets still not accepted after 1000 cycles with res_ready low, although every descriptor can be dispatched",
                       cmd_queue.size() + cmd_busy));
        return;
      end
    end
    cycles(pick(0, 200));
    res_stall = 10;
    wait_for("blocks dispatched while results were held", 6000);
  endtask

  task automatic run_positions();
    int col;
    int row;
    int ctu_index;
    int block_x;
    int block_y;
    int shift;
    col = pick(4, 30);
    row = pick(0, 16);
    picture_style = 1;
    reset_unit(16);
    for (int i = 0; i < 64; i++)
      send_lambda(i, (i < 16) ? 0 : (i < 32) ? pick(0, 255) : (i < 48) ? pick(256, 4095) : pick(4096, 16'hffff));
    place_windows(col, row, 16);
    for (int n = 0; n < 2; n++) begin
      shift = pick(0, 100);
      ctu_index = add_ctu(col, row, 1, shift);
      queue_ctu(ctu_index);
      for (int k = 0; k < 64; k++) begin
        block_x = 8 * col + k % 8;
        block_y = 8 * row + k / 8;
        send_block(ctu_index, k == 63, block_x, block_y, pick(0, 31), shift + (k % 3) - 1, (k % 5 == 0) ? pick(-1, 1) : 0, pick(-24, 24),
                   pick(-6, 6));
      end
    end
    wait_for("positions", 20000);
  endtask

  // Resets in mid-traffic, each followed by traffic offered from the first edge after
  task automatic small_traffic(input int blocks, input bit hold_source);
    int col;
    int row;
    int ctu_index;
    int unsigned mask;
    int unsigned left;
    col = pick(4, 30);
    row = pick(0, 16);
    send_lambda(pick(0, 63), pick(1, 16'hffff));
    send_readback(66);
    mask = send_origin(0, inter_origin(col), 64 * row);
    left = queue_fills(0, mask, 64 * col + 32, 4, 1'b0);
    mask = send_origin(1, temporal_origin(col), 64 * row);
    left = queue_fills(1, mask, 64 * col + 32, 4, 1'b0);
    for (int i = 0; i < 4; i++)
      send_lambda(i, pick(0, 4095));
    src_hold = hold_source;
    ctu_index = add_ctu(col, row, pick(0, 1), pick(0, 12));
    queue_ctu(ctu_index);
    for (int k = 0; k < blocks; k++)
      send_block(ctu_index, k == blocks - 1, 8 * col + k % 8, 8 * row + k / 8, pick(0, 3), pick(-20, 12), pick(-3, 3), pick(-20, 12),
                 pick(-3, 3));
    read_registers();
  endtask

  task automatic reset_when(input int condition, input int limit);
    longint start;
    bit hit;
    start = cycle;
    hit = 1'b0;
    while (!hit) begin
      @(posedge clk);
      #(period_ns * real'(pick(5, 45)) / 100.0);
      case (condition)
        0: hit = cmd_valid && !cmd_ready;
        1: hit = cmd_valid && cmd_ready;
        2: hit = fill_valid && fill_ready;
        3: hit = src_valid && src_ready && src_beat > 60;
        4: hit = res_valid && !res_ready;
        default: hit = 1'b1;
      endcase
      if (cycle - start > limit) begin
        fail($sformatf("watchdog: the reset condition %0d never came", condition));
        return;
      end
    end
    fall_now();
    hold_reset(16);
  endtask

  // Crowded traffic on every engine: refills of two pairs per window and 48 blocks on the same words
  task automatic heavy_traffic();
    int col;
    int row;
    int ctu_index;
    int unsigned mask;
    int unsigned left;
    col = pick(4, 30);
    row = pick(0, 16);
    mask = send_origin(0, inter_origin(col), 64 * row);
    left = queue_fills(0, mask, 64 * col + 32, 2, 1'b0);
    mask = send_origin(1, temporal_origin(col), 64 * row);
    left = queue_fills(1, mask, 64 * col + 32, 2, 1'b0);
    for (int i = 0; i < 64; i++)
      send_lambda(i, pick(0, 4095));
    ctu_index = add_ctu(col, row, 1, pick(0, 12));
    queue_ctu(ctu_index);
    crowded_blocks(ctu_index, 0, 48, 168, 100, 1'b1);
  endtask

  task automatic run_resets();
    picture_style = 1;
    reset_unit(16);
    for (int address = 0; address < 128; address++)
      send_readback(address);
    wait_for("readback after reset", 2000);

    // a descriptor waiting at the port for its CTU
    small_traffic(6, 1'b1);
    reset_when(0, 3000);
    small_traffic(8, 1'b0);
    release_reset();
    for (int i = 0; i < 4; i++)
      send_readback(i);

    // a command in its transfer cycle
    reset_when(1, 3000);
    small_traffic(8, 1'b0);
    release_reset();

    // a fill beat in its transfer cycle
    reset_when(2, 3000);
    picture_style = 0;
    small_traffic(8, 1'b0);
    release_reset();

    // a source beat in the middle of a CTU
    reset_when(3, 3000);
    small_traffic(8, 1'b0);
    release_reset();

    // a result held by res_ready low
    cycles(300);
    res_stall = 100;
    reset_when(4, 5000);
    res_stall = 30;
    small_traffic(8, 1'b0);
    release_reset();

    // resets while all four engines wait on crowded banks, soon after they start together
    for (int n = 0; n < 8; n++) begin
      cycles(pick(20, 100));
      reset_when(5, 10);
      heavy_traffic();
      release_reset();
      while (blocks_in_flight < pick(4, 12))
        cycles(1);
      cycles(pick(0, 24));
    end

    // two resets close together, and a last one anywhere
    cycles(pick(50, 400));
    reset_when(5, 10);
    release_reset();
    cycles(2);
    reset_when(5, 10);
    res_stall = 0;
    for (int address = 0; address < 128; address++)
      send_readback(address);
    small_traffic(16, 1'b0);
    release_reset();
    wait_for("traffic after the last reset", 6000);
  endtask

  // Every block aims at the same window words, so all four engines and the loader meet
  // on the same banks
  task automatic crowded_blocks(input int ctu_index, input int first, input int count, input int x0, input int x1, input bit last);
    int block_x;
    int block_y;
    for (int k = first; k < first + count; k++) begin
      block_x = 8 * ctu_col[ctu_index] + k % 8;
      block_y = 8 * ctu_row[ctu_index] + k / 8;
      send_at(ctu_index, last && k == first + count - 1, block_x, block_y, pick(0, 63), x0 + pick(0, 3), target_y(0, block_y),
              x1 + pick(0, 3), target_y(1, block_y));
    end
  endtask

  task automatic run_contention();
    int col;
    int row;
    int ctu_index;
    col = pick(4, 30);
    row = pick(0, 16);
    picture_style = 1;
    res_stall = 20;
    reset_unit(16);
    random_lambdas(0, 4095);
    place_windows(col, row, 16);
    for (int n = 0; n < 3; n++) begin
      ctu_index = add_ctu(col, row, n % 2, pick(0, 40));
      queue_ctu(ctu_index);
      for (int part = 0; part < 4; part++) begin
        crowded_blocks(ctu_index, 16 * part, 16, 200 + 16 * part + 8 * n, 100 + 8 * part, part == 3);
        if (part == 1) begin
          move_window(0, stream_x[0] + ((n % 2) ? -1 : 1), stream_y[0], 0, 1'b1);
          move_window(1, stream_x[1] + ((n % 2) ? 1 : -1), stream_y[1], 0, 1'b1);
        end
      end
    end
    wait_for("crowded traffic", 30000);
  endtask

  // Both windows filled at fixed origins, with lambda[37] at 0x0109
  task automatic order_start();
    picture_style = 1;
    cmd_gap = 0;
    fill_gap = 0;
    src_gap = 0;
    res_stall = 0;
    reset_unit(16);
    for (int i = 0; i < 64; i++)
      send_lambda(i, (i == 37) ? 16'h0109 : pick(0, 4095));
    move_window(0, 80, 512, 0, 1'b0);
    move_window(1, 84, 512, 0, 1'b0);
    wait_fills(4000);
  endtask

  function automatic longint packets_sent();
    return command_count + cmd_queue.size() + cmd_busy;
  endfunction

  // Wait until the port has taken packet number total - 1, then hold the sender back.
  // The port is full while its descriptor waits, so cmd_ready must stay low and no
  // readback may be answered. A high cmd_ready is reported at the end of the hold, so
  // that a response out of order, the worse fault, is reported first.
  task automatic hold_port(input string what, input longint total, input int length);
    longint start;
    int answered;
    int high;
    start = cycle;
    while (command_count < total) begin
      cycles(1);
      if (cycle - start > 200) begin
        fail($sformatf("%0d packets up to %s not taken after 200 cycles", total - command_count, what));
        return;
      end
    end
    cycles(2);

    answered = readbacks_checked;
    high = -1;
    for (int t = 0; t < length; t++) begin
      cycles(1);
      if (cmd_ready && high < 0)
        high = t + 3;
      if (readbacks_checked != answered) begin
        fail($sformatf("readback answered %0d cycles after %s, while the descriptor ahead of it waits", t + 3, what));
        return;
      end
    end
    if (high >= 0)
      fail($sformatf("cmd_ready high %0d cycles after %s, while the descriptor waits and the port is full", high, what));
  endtask

  // A descriptor for CTU 0 before any source beat, then lambda writes and readbacks of
  // its own entry. The block keeps 0x0109 and each readback sees the write ahead of it.
  task automatic run_held_for_ctu();
    int ctu_index;
    longint base;
    order_start();
    src_hold = 1'b1;
    ctu_index = add_ctu(41, 8, 1, 12);
    queue_ctu(ctu_index);
    base = packets_sent();
    send_block(ctu_index, 1'b0, 334, 69, 37, 12, 0, 29, -3);
    send_lambda(37, 16'h752e);
    send_readback(37);
    send_lambda(37, 16'h3a05);
    send_readback(37);
    hold_port("the lambda write behind the descriptor", base + 2, 400);
    src_hold = 1'b0;
    wait_for("the block held for its CTU", 4000);
  endtask

  // A descriptor that reads inter-view pair 0 while its refill is held back, then a
  // readback of the stale pairs, which must show pair 0 fresh
  task automatic run_held_for_refill();
    int ctu_index;
    longint base;
    order_start();
    ctu_index = add_ctu(48, 8, 1, -5);
    queue_ctu(ctu_index);
    while (src_drive_sequence <= ctu_index)
      cycles(1);

    fill_hold = 1'b1;
    base = packets_sent();
    move_window(0, 81, 512, 0, 1'b1);
    send_block(ctu_index, 1'b0, 386, 66, 7, -5, -4, -201, 28);
    send_readback(66);
    hold_port("the readback behind the descriptor", base + 3, 400);
    fill_hold = 1'b0;
    wait_for("the block held for a refill", 4000);
  endtask

  // Python model vectors
  function automatic bit vector_file_ready(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      fail($sformatf("%s is missing; write it with model/make_vectors.py", name));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic run_model();
    int commands;
    int fills;
    int sources;
    int results;
    if (!vector_file_ready("tests/cases/model_counts.hex") || !vector_file_ready("tests/cases/model_commands.hex")
        || !vector_file_ready("tests/cases/model_fills.hex") || !vector_file_ready("tests/cases/model_sources.hex")
        || !vector_file_ready("tests/cases/model_results.hex"))
      return;
    $readmemh("tests/cases/model_counts.hex", vector_counts);
    commands = vector_counts[1];
    fills = vector_counts[2];
    sources = vector_counts[3];
    results = vector_counts[4];
    if (vector_counts[0] != POSITIONS || commands > VECTOR_COMMANDS || fills > VECTOR_FILLS || sources > VECTOR_SOURCES
        || results > VECTOR_RESULTS || sources % 256 != 0 || results != 2 * vector_counts[5]) begin
      fail($sformatf("model_counts.hex does not fit the testbench: POSITIONS %0d, %0d commands, %0d fills, %0d sources, %0d results",
                     vector_counts[0], commands, fills, sources, results));
      return;
    end
    $readmemh("tests/cases/model_commands.hex", vector_commands, 0, commands - 1);
    $readmemh("tests/cases/model_fills.hex", vector_fills, 0, fills - 1);
    $readmemh("tests/cases/model_sources.hex", vector_sources, 0, sources - 1);
    $readmemh("tests/cases/model_results.hex", vector_results, 0, results - 1);
    for (int i = 0; i < results; i++) begin
      if (vector_expected.exists(int'(vector_results[i][63:45]))) begin
        fail("model_results.hex holds one block position twice");
        return;
      end
      vector_expected[vector_results[i][63:45]] = vector_results[i];
    end
    reset_unit(16);
    vector_mode = 1'b1;
    source_from_vectors = 1'b1;
    fill_gap = 10;
    cmd_gap = 10;
    src_gap = 10;
    res_stall = 20;
    for (int i = 0; i < commands; i++)
      cmd_queue.push_back(vector_commands[i]);
    for (int i = 0; i < fills; i++)
      fill_queue.push_back({1'b1, i[31:0]});
    source_ctus_queued = sources / 256;
    wait_for("the model vectors", 40000);
    if (vectors_checked != results)
      fail($sformatf("%0d of the %0d beats of model_results.hex arrived", vectors_checked, results));
  endtask

  task automatic run_test(input string name);
    vector_mode = 1'b0;
    source_from_vectors = 1'b0;
    case (name)
      "workload": begin
        cycle_limit = cycle + 40000;
        run_train(6, 1'b0, "block_cycles");
      end
      "equal_seeds": begin
        cycle_limit = cycle + 40000;
        run_train(5, 1'b1, "equal_block_cycles");
      end
      "origin_moves": begin
        cycle_limit = cycle + 40000;
        run_origin_moves();
      end
      "ctu_ahead": begin
        cycle_limit = cycle + 40000;
        run_ctu_ahead();
      end
      "edges": begin
        cycle_limit = cycle + 25000;
        run_edges();
      end
      "resets": begin
        cycle_limit = cycle + 40000;
        run_resets();
      end
      "stalls": begin
        cycle_limit = cycle + 50000;
        run_stalls(run_seed % 2);
      end
      "registers": begin
        cycle_limit = cycle + 25000;
        run_registers();
      end
      "positions": begin
        cycle_limit = cycle + 25000;
        run_positions();
      end
      "contention": begin
        cycle_limit = cycle + 40000;
        run_contention();
      end
      "held_for_ctu": begin
        cycle_limit = cycle + 8000;
        run_held_for_ctu();
      end
      "held_for_refill": begin
        cycle_limit = cycle + 8000;
        run_held_for_refill();
      end
      "model": begin
        cycle_limit = cycle + 50000;
        run_model();
      end
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int first;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", run_seed));
    rng = mix(run_seed * 32'h9e3779b9 + 1) | 1;
    drive_rng = mix(run_seed * 32'h85ebca6b + 2) | 1;
    picture_seed = mix(run_seed);
    for (int w = 0; w < 2; w++) begin
      stream_x[w] = 0;
      stream_y[w] = 0;
      stream_first[w] = 1'b1;
    end
    cycles(3);

    // +test may name several programs, separated by commas, which run in turn
    first = 0;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test.getc(i) == ",") begin
        run_test(test.substr(first, i - 1));
        first = i + 1;
      end
    end
    cycles(4);
    finish_run();
  end

endmodule
