// Reference arithmetic of the refinement unit, for the testbench
package dru_ref;

  localparam int POSITIONS = 7;

  typedef int patch_t [16][16];
  typedef int block_t [8][8];

  function automatic int window_width(input int window);
    return window ? 256 : 512;
  endfunction

  function automatic int window_pairs(input int window);
    return window ? 8 : 16;
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int sign_extend(input int value, input int width);
    int shift;
    shift = 32 - width;
    return (value <<< shift) >>> shift;
  endfunction

  // Test pictures

  function automatic int unsigned mix(input int unsigned value);
    int unsigned h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic int unsigned hash4(input int unsigned seed, input int a, input int b, input int c);
    return mix(seed ^ mix(a + 32'h9e3779b9 * mix(b + 32'h632be5ab * mix(c + 32'h1b873593))));
  endfunction

  // Bilinear texture over a coarse random grid with a little fine noise. It gives the
  // candidates distinct but close costs, so the sub-pel decision is not trivial.
  function automatic int texture(input int unsigned seed, input int row, input int col);
    /*verilator no_inline_task*/
    int grid_row;
    int grid_col;
    int fr;
    int fc;
    int top;
    int bottom;
    int value;
    grid_row = row >>> 2;
    grid_col = col >>> 2;
    fr = row & 3;
    fc = col & 3;
    top = (4 - fc) * (hash4(seed, 1, grid_row, grid_col) & 255) + fc * (hash4(seed, 1, grid_row, grid_col + 1) & 255);
    bottom = (4 - fc) * (hash4(seed, 1, grid_row + 1, grid_col) & 255) + fc * (hash4(seed, 1, grid_row + 1, grid_col + 1) & 255);
    value = ((4 - fr) * top + fr * bottom + 8) >>> 4;
    value = value + (hash4(seed, 2, row, col) & 15) - 8;
    return clamp(value, 0, 255);
  endfunction

  // Style 0 is white noise, style 1 the texture. View 1 (the previous picture) is view 0
  // moved by a fixed vector, so temporal seeds near that vector find low costs.
  function automatic int picture(input int unsigned seed, input int style, input int view, input int row, input int col);
    /*verilator no_inline_task*/
    if (style == 0)
      return hash4(seed ^ (view * 32'h51ed270b), 3, row, col) & 255;
    if (view == 1)
      return texture(seed, row + 3, col - 17);
    return texture(seed, row, col);
  endfunction

  // Style 1 copies view 0 shifted by shift columns, so the disparity near shift is found.
  function automatic int source(input int unsigned seed, input int style, input int ctu_index, input int ctu_row, input int ctu_col,
                                input int shift, input int row, input int col);
    /*verilator no_inline_task*/
    if (style == 0)
      return hash4(seed ^ 32'h2545f491, ctu_index, row, col) & 255;
    return texture(seed, 64 * ctu_row + row, 64 * ctu_col + col + shift);
  endfunction

  // Filters and costs

  function automatic int tap(input int phase, input int t);
    int quarter [8];
    int half [8];
    quarter = '{-1, 4, -10, 58, 17, -5, 1, 0};
    half = '{-1, 4, -11, 40, 40, -11, 4, -1};
    if (phase == 1)
      return quarter[t];
    if (phase == 2)
      return half[t];
    return quarter[7 - t];
  endfunction

  function automatic int golomb_bits(input int value);
    /*verilator no_inline_task*/
    int code;
    int length;
    code = (value > 0) ? 2 * value - 1 : -2 * value;
    length = 1;
    while ((code + 1) >= (1 << ((length + 1) / 2)))
      length = length + 2;
    return length;
  endfunction

  function automatic int hadamard(input int r, input int c);
    return ($countones(r & c) % 2) ? -1 : 1;
  endfunction

  function automatic int satd(input block_t difference);
    /*verilator no_inline_task*/
    int total;
    int product [4][4];
    int sum;
    int part;
    total = 0;
    for (int qr = 0; qr < 2; qr++) begin
      for (int qc = 0; qc < 2; qc++) begin
        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 4; c++) begin
            product[r][c] = 0;
            for (int k = 0; k < 4; k++)
              product[r][c] += hadamard(r, k) * difference[4 * qr + k][4 * qc + c];
          end
        end
        sum = 0;
        for (int r = 0; r < 4; r++) begin
          for (int c = 0; c < 4; c++) begin
            part = 0;
            for (int k = 0; k < 4; k++)
              part += product[r][k] * hadamard(k, c);
            sum += (part < 0) ? -part : part;
          end
        end
        total += (sum + 1) >>> 1;
      end
    end
    return total;
  endfunction

  function automatic void horizontal_prediction(input patch_t p, input int offset, output block_t prediction);
    /*verilator no_inline_task*/
    int n;
    int f;
    int sum;
    n = offset >>> 2;
    f = offset - 4 * n;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (f == 0) begin
          prediction[i][j] = p[4 + i][4 + n + j];
        end else begin
          sum = 0;
          for (int t = 0; t < 8; t++)
            sum += tap(f, t) * p[4 + i][1 + n + j + t];
          prediction[i][j] = clamp((sum + 32) >>> 6, 0, 255);
        end
      end
    end
  endfunction

  function automatic void vertical_prediction(input patch_t p, input int best, input int m, output block_t prediction);
    /*verilator no_inline_task*/
    int nb;
    int fb;
    int q;
    int g;
    int sum;
    int h [16][8];
    nb = best >>> 2;
    fb = best - 4 * nb;
    q = m >>> 2;
    g = m - 4 * q;
    if (fb != 0) begin
      for (int r = 0; r < 16; r++) begin
        for (int j = 0; j < 8; j++) begin
          h[r][j] = 0;
          for (int t = 0; t < 8; t++)
            h[r][j] += tap(fb, t) * p[r][1 + nb + j + t];
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        sum = 0;
        if (fb == 0) begin
          for (int t = 0; t < 8; t++)
            sum += tap(g, t) * p[1 + q + i + t][4 + nb + j];
          prediction[i][j] = clamp((sum + 32) >>> 6, 0, 255);
        end else begin
          for (int t = 0; t < 8; t++)
            sum += tap(g, t) * h[1 + q + i + t][j];
          prediction[i][j] = clamp(((sum >>> 6) + 32) >>> 6, 0, 255);
        end
      end
    end
  endfunction

  function automatic int candidate_cost(input block_t s, input block_t prediction, input int lambda, input int dx, input int dy);
    /*verilator no_inline_task*/
    block_t difference;
    for (int i = 0; i < 8; i++)
      for (int j = 0; j < 8; j++)
        difference[i][j] = s[i][j] - prediction[i][j];
    return satd(difference) + ((lambda * (golomb_bits(dx) + golomb_bits(dy))) >>> 8);
  endfunction

  // Search order 0, -1, +1, -2, +2 and so on, the first lowest cost wins
  function automatic void refine(input patch_t p, input block_t s, input int lambda, output int dx, output int dy, output int cost);
    /*verilator no_inline_task*/
    block_t prediction;
    int offset;
    int value;
    int best;
    int best_cost;
    best = 0;
    best_cost = 0;
    for (int i = 0; i < POSITIONS; i++) begin
      offset = (i % 2) ? -((i + 1) / 2) : i / 2;
      horizontal_prediction(p, offset, prediction);
      value = candidate_cost(s, prediction, lambda, offset, 0);
      if (i == 0 || value < best_cost) begin
        best = offset;
        best_cost = value;
      end
    end
    dx = best;
    dy = 0;
    cost = best_cost;
    for (int m = -1; m <= 1; m += 2) begin
      vertical_prediction(p, best, m, prediction);
      value = candidate_cost(s, prediction, lambda, best, m);
      if (value < cost) begin
        dy = m;
        cost = value;
      end
    end
  endfunction

  // Descriptor dispatch

  function automatic void place(input int window, input int block_x, input int block_y, input int seed_x, input int seed_y,
                                input int origin_x, input int origin_y, output int x, output int y, output bit clamped,
                                output bit at_edge, output int first_word);
    /*verilator no_inline_task*/
    int width;
    int x_raw;
    int y_raw;
    width = window_width(window);
    x_raw = 8 * block_x + seed_x - 32 * origin_x;
    y_raw = 8 * block_y + seed_y - origin_y;
    x = clamp(x_raw, 0, width - 8);
    y = clamp(y_raw, 0, 56);
    clamped = (x != x_raw) || (y != y_raw);
    at_edge = (x - 4 < 0) || (x + 11 > width - 1) || (y - 4 < 0) || (y + 11 > 63);
    first_word = clamp((x - 4) >>> 4, 0, width / 16 - 2);
  endfunction

  function automatic logic [63:0] result_beat(input int kind, input int block_x, input int block_y, input int vx, input int vy,
                                              input bit clamped, input bit at_edge, input int cost);
    logic [63:0] beat;
    beat = '0;
    beat[63:62] = kind[1:0];
    beat[61:53] = block_x[8:0];
    beat[52:45] = block_y[7:0];
    beat[44:31] = vx[13:0];
    beat[30:21] = vy[9:0];
    beat[20] = clamped;
    beat[19] = at_edge;
    beat[17:0] = cost[17:0];
    return beat;
  endfunction

  // Physical pairs that an origin write arms
  function automatic int unsigned entering_pairs(input int window, input bit first, input int old_x, input int old_y,
                                                 input int new_x, input int new_y);
    /*verilator no_inline_task*/
    int pairs;
    int unsigned mask;
    int picture_pair;
    pairs = window_pairs(window);
    if (first || old_y != new_y)
      return (1 << pairs) - 1;
    mask = 0;
    for (int j = 0; j < pairs; j++) begin
      picture_pair = new_x + j;
      if (picture_pair < old_x || picture_pair > old_x + pairs - 1)
        mask |= 1 << (picture_pair % pairs);
    end
    return mask;
  endfunction

  function automatic int picture_pair_of(input int window, input int origin_x, input int physical_pair);
    int pairs;
    pairs = window_pairs(window);
    return origin_x + (((physical_pair - origin_x) % pairs) + pairs) % pairs;
  endfunction

endpackage
