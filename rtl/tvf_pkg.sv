// Simancas-TVF shared types
package tvf_pkg;

  // sizing
  localparam int SEARCH_WIDTH = 12;
  localparam int CANDIDATES = 2 * SEARCH_WIDTH;
  localparam int BAND_ROWS = 24;
  localparam int MAX_WIDTH = 1280;
  localparam int MAX_HEIGHT = 1024;

  // pipeline latencies in pix_clk cycles
  localparam int WARP_LATENCY = 13;
  localparam int CACHE_LATENCY = 4;
  localparam int INTERP_LATENCY = 2;
  localparam int FRONT_LATENCY = WARP_LATENCY + CACHE_LATENCY + INTERP_LATENCY;
  localparam int DRAIN_CYCLES = 96;

  // per-frame settings, legalised at COMMIT
  typedef struct packed {
    logic fuse;
    logic load_parallax;
    logic fresh;
    logic [10:0] width;
    logic [10:0] height;
    logic signed [7:0] band_lo;
    logic signed [7:0] band_hi;
    logic [7:0] gain;
    logic [28:0] margin;
    logic [8:0][31:0] h;
    logic signed [7:0] pinit_x;
    logic signed [7:0] pinit_y;
    logic signed [7:0] xmin;
    logic signed [7:0] xmax;
    logic signed [7:0] ymin;
    logic signed [7:0] ymax;
  } tvf_set_t;

  localparam logic [31:0] H_ONE_Q20 = 32'h0010_0000;
  localparam logic [31:0] H_ONE_Q28 = 32'h1000_0000;

  localparam tvf_set_t SET_DEFAULT = '{
    fuse: 1'b0,
    load_parallax: 1'b0,
    fresh: 1'b0,
    width: 11'd1280,
    height: 11'd1024,
    band_lo: -8'sd8,
    band_hi: 8'sd7,
    gain: 8'd16,
    margin: 29'd1024,
    h: {H_ONE_Q28, 32'd0, 32'd0, 32'd0, H_ONE_Q20, 32'd0, 32'd0, 32'd0, H_ONE_Q20},
    pinit_x: 8'sd0,
    pinit_y: 8'sd0,
    xmin: -8'sd32,
    xmax: 8'sd31,
    ymin: -8'sd16,
    ymax: 8'sd15
  };

  // adder trees of the warp and the reciprocal, sized for the warp's 40-bit words and 12 rows
  localparam int SUM_WIDTH = 40;
  localparam int SUM_ROWS = 12;
  typedef logic [SUM_WIDTH-1:0] sum_word_t;
  typedef sum_word_t [SUM_ROWS-1:0] sum_rows_t;
  typedef sum_word_t [1:0] sum_pair_t;

  // 3:2 carry-save step
  function automatic sum_pair_t carry_save(input sum_word_t a, input sum_word_t b, input sum_word_t c);
    sum_pair_t result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // reduce rows to a sum and a carry word
  function automatic sum_pair_t compress(input sum_rows_t rows, input int count);
    sum_rows_t level;
    sum_pair_t step;
    int live;
    int groups;
    level = rows;
    live = count;
    while (live > 2) begin
      groups = live / 3;
      for (int g = 0; g < SUM_ROWS / 3; g++) begin
        if (g < groups) begin
          step = carry_save(level[3 * g], level[3 * g + 1], level[3 * g + 2]);
          level[2 * g] = step[0];
          level[2 * g + 1] = step[1];
        end
      end
      for (int k = 0; k < SUM_ROWS; k++) begin
        if (k >= 3 * groups && k < live) begin
          level[k - groups] = level[k];
        end
      end
      live = live - groups;
    end
    return level[1:0];
  endfunction

  // Kogge-Stone carry-propagate add
  function automatic sum_word_t prefix_add(input sum_word_t a, input sum_word_t b);
    sum_word_t generate_bits;
    sum_word_t propagate_bits;
    sum_word_t generate_last;
    sum_word_t propagate_last;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    for (int span = 1; span < SUM_WIDTH; span = span * 2) begin
      generate_last = generate_bits;
      propagate_last = propagate_bits;
      for (int i = span; i < SUM_WIDTH; i++) begin
        generate_bits[i] = generate_last[i] | (propagate_last[i] & generate_last[i - span]);
        propagate_bits[i] = propagate_last[i] & propagate_last[i - span];
      end
    end
    return (a ^ b) ^ {generate_bits[SUM_WIDTH-2:0], 1'b0};
  endfunction

endpackage
