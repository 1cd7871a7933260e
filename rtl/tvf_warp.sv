// Homography warp to cache addresses
module tvf_warp
  import tvf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              issue_valid,
  input  logic [10:0]       issue_x,
  input  logic [10:0]       issue_y,
  input  logic              issue_sof,
  // Only the warp fields of the set are read, and only with the first token of a frame
  /* verilator lint_off UNUSEDSIGNAL */
  input  tvf_set_t          issue_set,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]        issue_base_slot,
  input  logic signed [7:0] parallax_x,
  input  logic signed [7:0] parallax_y,
  output logic              addr_valid,
  output logic [10:0]       addr_x0,
  output logic [10:0]       addr_x1,
  output logic [4:0]        addr_slot0,
  output logic [4:0]        addr_slot1,
  output logic [3:0]        addr_reuse,
  output logic              next_valid,
  output logic [3:0][2:0]   next_macro,
  output logic [3:0]        next_reuse,
  output logic [10:0]       addr_y0,
  output logic [10:0]       addr_y1,
  output logic [3:0]        addr_fx,
  output logic [3:0]        addr_fy,
  output logic              clamp_event,
  output logic              recip_event
);

  localparam int DIGITS = 9;

  // stage counts around the reciprocal
  localparam int RECIP_STAGES = 6;
  localparam int NUMERATOR_DELAY = RECIP_STAGES + 1;
  localparam int ROW_DELAY = RECIP_STAGES + 3;
  localparam int EXPONENT_DELAY = RECIP_STAGES + 2;
  localparam int RANGE_DELAY = RECIP_STAGES + 3;

  typedef sum_word_t word_t;
  typedef sum_rows_t rows_t;
  typedef sum_pair_t pair_t;

  // Booth digit flags, {one, two, negative}, each DIGITS wide
  typedef logic [3*DIGITS-1:0] booth_t;

  // Sign correction of the nine inverted-sign Booth rows, -(2^20) * (4^0 + 4^1 + ... + 4^8)
  localparam word_t SIGN_CORRECTION = word_t'(-(64'sd1 << 20) * 64'sd87381);

  // next running sum: restart at the frame, step down at a row start, else step along the row
  function automatic logic [31:0] running_sum(input logic [31:0] pixel_sum, input logic [31:0] row_sum,
                                              input logic [31:0] start, input logic [31:0] pixel_step,
                                              input logic [31:0] row_step, input logic sof,
                                              input logic row_start);
    logic [31:0] along;
    logic [31:0] down;
    along = 32'(prefix_add(word_t'(pixel_sum), word_t'(pixel_step)));
    down = 32'(prefix_add(word_t'(row_sum), word_t'(row_step)));
    if (sof) begin
      return start;
    end
    return row_start ? down : along;
  endfunction

  // radix-4 Booth digits of the unsigned reciprocal
  function automatic booth_t booth_digits(input logic [15:0] recip);
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] negative;
    logic [18:0] bits;
    bits = {2'b00, recip, 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      one[j] = bits[2 * j + 1] ^ bits[2 * j];
      two[j] = (bits[2 * j + 2] & ~bits[2 * j + 1] & ~bits[2 * j]) | (~bits[2 * j + 2] & bits[2 * j + 1] & bits[2 * j]);
      negative[j] = bits[2 * j + 2];
    end
    return {one, two, negative};
  endfunction

  // product rows: signed 20-bit numerator times the reciprocal, plus the parallax
  function automatic rows_t product_rows(input logic [19:0] numerator, input booth_t digits,
                                         input logic signed [7:0] parallax, input logic exponent);
    rows_t rows;
    word_t negatives;
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] negative;
    logic [20:0] multiple;
    logic [20:0] part;
    {one, two, negative} = digits;
    rows = '0;
    negatives = '0;
    for (int j = 0; j < DIGITS; j++) begin
      if (one[j]) begin
        multiple = {numerator[19], numerator};
      end else if (two[j]) begin
        multiple = {numerator, 1'b0};
      end else begin
        multiple = '0;
      end
      part = negative[j] ? ~multiple : multiple;
      rows[j] = word_t'({~part[20], part[19:0]}) << (2 * j);
      negatives[2 * j] = negative[j];
    end
    rows[DIGITS] = negatives;
    rows[DIGITS + 1] = SIGN_CORRECTION;
    // round to the nearest 1/16 pixel, so the identity reciprocal (1 - 2^-16) maps x to 16x exactly
    rows[DIGITS + 2] = (word_t'(SUM_WIDTH'(parallax)) << (exponent ? 23 : 24)) | (word_t'(1) << (exponent ? 18 : 19));
    return rows;
  endfunction

  // slot of a frame row, (base + row) mod 24
  function automatic logic [4:0] row_slot(input logic [10:0] row, input logic [4:0] base);
    logic [3:0] digit_sum;
    logic [1:0] third;
    logic [5:0] slot;
    digit_sum = 4'(row[4:3]) + 4'(row[6:5]) + 4'(row[8:7]) + 4'(row[10:9]);
    case (digit_sum)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12: third = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10: third = 2'd1;
      default: third = 2'd2;
    endcase
    slot = 6'(base) + 6'({third, row[2:0]});
    if (slot >= 6'd24) begin
      slot = slot - 6'd24;
    end
    return slot[4:0];
  endfunction

  // clamp a row offset into the frame
  function automatic logic [10:0] frame_row(input logic [10:0] row, input logic signed [8:0] offset,
                                            input logic [10:0] last);
    logic signed [12:0] target;
    target = 13'(row) + 13'(offset);
    if (target < 0) begin
      return '0;
    end
    if (target > 13'(last)) begin
      return last;
    end
    return target[10:0];
  endfunction

  // issue register
  logic valid_s0;
  logic sof_s0;
  logic row_start_s0;
  logic [10:0] row_s0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s0 <= 1'b0;
      sof_s0 <= 1'b0;
      row_start_s0 <= 1'b0;
      row_s0 <= '0;
    end else begin
      valid_s0 <= issue_valid;
      sof_s0 <= issue_sof;
      row_start_s0 <= issue_x == '0;
      row_s0 <= issue_y;
    end
  end

  // Capture the frame constants with the first token of a frame. Every stage reads them, so a frame's first
  // token must follow the last token of the one before by at least WARP_LATENCY - 1 cycles, which the two
  // border rows between frames always give.
  logic frame_enable;
  logic frame_clk;
  logic load_parallax;
  logic [8:0][31:0] frame_h;
  logic [10:0] frame_width_last;
  logic [10:0] frame_height_last;
  logic signed [7:0] frame_band_lo;
  logic signed [7:0] frame_band_hi;
  logic [4:0] frame_base_slot;
  logic signed [7:0] frame_parallax_x;
  logic signed [7:0] frame_parallax_y;

  assign frame_enable = issue_valid & issue_sof;
  assign load_parallax = issue_set.load_parallax & issue_set.fresh;

  tvf_clock_gate u_frame_gate (
    .clk(clk),
    .enable(frame_enable),
    .test_enable(scan_en),
    .gclk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_h <= '0;
      frame_width_last <= '0;
      frame_height_last <= '0;
      frame_band_lo <= '0;
      frame_band_hi <= '0;
      frame_base_slot <= '0;
      frame_parallax_x <= '0;
      frame_parallax_y <= '0;
    end else begin
      frame_h <= issue_set.h;
      frame_width_last <= issue_set.width - 11'd1;
      frame_height_last <= issue_set.height - 11'd1;
      frame_band_lo <= issue_set.band_lo;
      frame_band_hi <= issue_set.band_hi;
      frame_base_slot <= issue_base_slot;
      frame_parallax_x <= load_parallax ? issue_set.pinit_x : parallax_x;
      frame_parallax_y <= load_parallax ? issue_set.pinit_y : parallax_y;
    end
  end

  // stage 1: running denominator D, in raster order from the first token
  logic denominator_enable;
  logic denominator_row_enable;
  logic denominator_clk;
  logic denominator_row_clk;
  logic [31:0] denominator;
  logic [31:0] denominator_row;
  logic [31:0] denominator_next;
  logic valid_s1;

  assign denominator_enable = valid_s0;
  assign denominator_row_enable = valid_s0 & (sof_s0 | row_start_s0);
  assign denominator_next = running_sum(denominator, denominator_row, frame_h[8], frame_h[6], frame_h[7],
                                        sof_s0, row_start_s0);

  tvf_clock_gate u_denominator_gate (
    .clk(clk),
    .enable(denominator_enable),
    .test_enable(scan_en),
    .gclk(denominator_clk)
  );

  tvf_clock_gate u_denominator_row_gate (
    .clk(clk),
    .enable(denominator_row_enable),
    .test_enable(scan_en),
    .gclk(denominator_row_clk)
  );

  always_ff @(posedge denominator_clk or negedge rst_n) begin
    if (!rst_n) begin
      denominator <= '0;
    end else begin
      denominator <= denominator_next;
    end
  end

  always_ff @(posedge denominator_row_clk or negedge rst_n) begin
    if (!rst_n) begin
      denominator_row <= '0;
    end else begin
      denominator_row <= denominator_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= valid_s0;
    end
  end

  // stage 2: clamp D into [0.5, 2) and normalise it
  logic below_range;
  logic above_range;
  logic [15:0] mantissa;
  logic exponent;
  logic [15:0] mantissa_s2;
  logic exponent_s2;
  logic range_s2;

  assign below_range = denominator[31] | (denominator[30:27] == 4'd0);
  assign above_range = ~denominator[31] & (denominator[30:29] != 2'd0);

  always_comb begin
    if (below_range) begin
      mantissa = 16'h8000;
      exponent = 1'b1;
    end else if (above_range) begin
      mantissa = 16'hFFFF;
      exponent = 1'b0;
    end else if (denominator[28]) begin
      mantissa = denominator[28:13];
      exponent = 1'b0;
    end else begin
      mantissa = denominator[27:12];
      exponent = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mantissa_s2 <= 16'h8000;
      exponent_s2 <= 1'b0;
      range_s2 <= 1'b0;
    end else begin
      mantissa_s2 <= mantissa;
      exponent_s2 <= exponent;
      range_s2 <= valid_s1 & (below_range | above_range);
    end
  end

  // stages 3 to 8: reciprocal
  logic [15:0] recip;

  tvf_recip u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .m(mantissa_s2),
    .r(recip)
  );

  // token fields carried beside the reciprocal
  logic [NUMERATOR_DELAY-1:0] valid_delay;
  logic [NUMERATOR_DELAY-1:0] sof_delay;
  logic [NUMERATOR_DELAY-1:0] row_start_delay;
  logic [ROW_DELAY-1:0][10:0] row_delay;
  logic [EXPONENT_DELAY-1:0] exponent_delay;
  logic [RANGE_DELAY-1:0] range_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
      sof_delay <= '0;
      row_start_delay <= '0;
      row_delay <= '0;
      exponent_delay <= '0;
      range_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[NUMERATOR_DELAY-2:0], valid_s0};
      sof_delay <= {sof_delay[NUMERATOR_DELAY-2:0], sof_s0};
      row_start_delay <= {row_start_delay[NUMERATOR_DELAY-2:0], row_start_s0};
      row_delay <= {row_delay[ROW_DELAY-2:0], row_s0};
      exponent_delay <= {exponent_delay[EXPONENT_DELAY-2:0], exponent_s2};
      range_delay <= {range_delay[RANGE_DELAY-2:0], range_s2};
    end
  end

  // Run U and V seven stages behind D, on the delayed token flags, so they meet the reciprocal without being
  // carried down the pipeline.
  logic numerator_valid;
  logic numerator_sof;
  logic numerator_row_start;
  logic numerator_enable;
  logic numerator_row_enable;
  logic numerator_clk;
  logic numerator_row_clk;
  logic [1:0][31:0] numerator;
  logic [1:0][31:0] numerator_row;
  logic [1:0][31:0] numerator_next;
  logic valid_s8;

  assign numerator_valid = valid_delay[NUMERATOR_DELAY-1];
  assign numerator_sof = sof_delay[NUMERATOR_DELAY-1];
  assign numerator_row_start = row_start_delay[NUMERATOR_DELAY-1];
  assign numerator_enable = numerator_valid;
  assign numerator_row_enable = numerator_valid & (numerator_sof | numerator_row_start);

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      numerator_next[c] = running_sum(numerator[c], numerator_row[c], frame_h[3 * c + 2], frame_h[3 * c],
                                      frame_h[3 * c + 1], numerator_sof, numerator_row_start);
    end
  end

  tvf_clock_gate u_numerator_gate (
    .clk(clk),
    .enable(numerator_enable),
    .test_enable(scan_en),
    .gclk(numerator_clk)
  );

  tvf_clock_gate u_numerator_row_gate (
    .clk(clk),
    .enable(numerator_row_enable),
    .test_enable(scan_en),
    .gclk(numerator_row_clk)
  );

  always_ff @(posedge numerator_clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator <= '0;
    end else begin
      numerator <= numerator_next;
    end
  end

  always_ff @(posedge numerator_row_clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator_row <= '0;
    end else begin
      numerator_row <= numerator_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s8 <= 1'b0;
    end else begin
      valid_s8 <= numerator_valid;
    end
  end

  // stage 9: products with the parallax, in carry-save form
  logic exponent_s8;
  booth_t digits;
  pair_t tree_u;
  pair_t tree_v;
  logic valid_s9;
  logic [36:0] sum_u_s9;
  logic [36:0] carry_u_s9;
  logic [36:0] sum_v_s9;
  logic [36:0] carry_v_s9;

  assign exponent_s8 = exponent_delay[RECIP_STAGES-1];
  assign digits = booth_digits(recip);

  always_comb begin
    tree_u = compress(product_rows(numerator[0][31:12], digits, frame_parallax_x, exponent_s8), SUM_ROWS);
    tree_v = compress(product_rows(numerator[1][31:12], digits, frame_parallax_y, exponent_s8), SUM_ROWS);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s9 <= 1'b0;
      sum_u_s9 <= '0;
      carry_u_s9 <= '0;
      sum_v_s9 <= '0;
      carry_v_s9 <= '0;
    end else begin
      valid_s9 <= valid_s8;
      sum_u_s9 <= tree_u[0][36:0];
      carry_u_s9 <= tree_u[1][36:0];
      sum_v_s9 <= tree_v[0][36:0];
      carry_v_s9 <= tree_v[1][36:0];
    end
  end

  // stage 10: resolve the products, band rows of the token
  logic [17:0] product_u;
  logic [17:0] product_v;
  logic [10:0] row_s9;
  logic valid_s10;
  logic [17:0] product_u_s10;
  logic [17:0] product_v_s10;
  logic [10:0] band_low_s10;
  logic [10:0] band_high_s10;

  assign product_u = 18'(prefix_add(word_t'(sum_u_s9), word_t'(carry_u_s9)) >> 19);
  assign product_v = 18'(prefix_add(word_t'(sum_v_s9), word_t'(carry_v_s9)) >> 19);
  assign row_s9 = row_delay[ROW_DELAY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s10 <= 1'b0;
      product_u_s10 <= '0;
      product_v_s10 <= '0;
      band_low_s10 <= '0;
      band_high_s10 <= '0;
    end else begin
      valid_s10 <= valid_s9;
      product_u_s10 <= product_u;
      product_v_s10 <= product_v;
      band_low_s10 <= frame_row(row_s9, 9'(frame_band_lo), frame_height_last);
      band_high_s10 <= frame_row(row_s9, 9'(frame_band_hi) + 9'sd1, frame_height_last);
    end
  end

  // stage 11: scale to Q.4 and clamp into the image and the band
  logic exponent_s10;
  logic signed [17:0] coordinate_u;
  logic signed [17:0] coordinate_v;
  logic signed [17:0] limit_u;
  logic signed [17:0] lower_v;
  logic signed [17:0] upper_v;
  logic below_u;
  logic above_u;
  logic below_v;
  logic above_v;
  logic [14:0] clamped_u;
  logic [14:0] clamped_v;
  logic valid_s11;
  logic clamp_s11;
  logic [10:0] x0_s11;
  logic [10:0] y0_s11;
  logic [3:0] fx_s11;
  logic [3:0] fy_s11;
  logic [10:0] band_high_s11;

  assign exponent_s10 = exponent_delay[EXPONENT_DELAY-1];
  assign coordinate_u = exponent_s10 ? product_u_s10 : {product_u_s10[17], product_u_s10[17:1]};
  assign coordinate_v = exponent_s10 ? product_v_s10 : {product_v_s10[17], product_v_s10[17:1]};
  assign limit_u = 18'({frame_width_last, 4'd0});
  assign lower_v = 18'({band_low_s10, 4'd0});
  assign upper_v = 18'({band_high_s10, 4'd0});

  assign below_u = coordinate_u < 0;
  assign above_u = coordinate_u > limit_u;
  assign below_v = coordinate_v < lower_v;
  assign above_v = coordinate_v > upper_v;

  always_comb begin
    if (below_u) begin
      clamped_u = '0;
    end else if (above_u) begin
      clamped_u = limit_u[14:0];
    end else begin
      clamped_u = coordinate_u[14:0];
    end
    if (below_v) begin
      clamped_v = lower_v[14:0];
    end else if (above_v) begin
      clamped_v = upper_v[14:0];
    end else begin
      clamped_v = coordinate_v[14:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_s11 <= 1'b0;
      clamp_s11 <= 1'b0;
      x0_s11 <= '0;
      y0_s11 <= '0;
      fx_s11 <= '0;
      fy_s11 <= '0;
      band_high_s11 <= '0;
    end else begin
      valid_s11 <= valid_s10;
      clamp_s11 <= valid_s10 & (below_u | above_u | below_v | above_v);
      x0_s11 <= clamped_u[14:4];
      y0_s11 <= clamped_v[14:4];
      fx_s11 <= clamped_u[3:0];
      fy_s11 <= clamped_v[3:0];
      band_high_s11 <= band_high_s10;
    end
  end

  // stage 12: warp address register
  logic last_column;
  logic last_row;
  logic [4:0] slot0;
  logic [4:0] slot1;
  logic [10:0] x1_s11;
  logic [10:0] y1_s11;
  logic carry_s11;
  logic [10:0] addr_y0_below;
  logic [10:0] addr_y1_below;
  logic [7:0] addr_column0_below;
  logic [7:0] addr_column1_below;
  logic parity0;
  logic parity1;
  logic both_valid;
  logic row0_seen;
  logic row1_seen;
  logic column0_seen;
  logic column1_seen;

  assign last_column = x0_s11 == frame_width_last;
  assign carry_s11 = x0_s11[2:0] == 3'd7 && !last_column;
  assign x1_s11 = last_column ? x0_s11 : x0_s11 + 11'd1;
  assign y1_s11 = last_row ? y0_s11 : y0_s11 + 11'd1;
  assign last_row = y0_s11 == band_high_s11;
  assign slot0 = row_slot(y0_s11, frame_base_slot);

  always_comb begin
    if (last_row) begin
      slot1 = slot0;
    end else if (slot0 == 5'd23) begin
      slot1 = '0;
    end else begin
      slot1 = slot0 + 5'd1;
    end
  end

  // Flag each word of the fetch that the fetch just before it also read. The four words of a fetch are every pair of
  // its two rows and two word columns, so a word was read before if its row and its column each were. Rows are
  // compared instead of slots, which is exact because consecutive fetches lie in one frame and within one band. The
  // second row and column are compared through registered copies of the previous ones minus one, so that neither
  // the slot arithmetic nor an incrementer lies on the way to the write pick.
  assign both_valid = valid_s11 & addr_valid;
  assign row0_seen = y0_s11 == addr_y0 || y0_s11 == addr_y1;
  assign row1_seen = last_row ? row0_seen : y0_s11 == addr_y0_below || y0_s11 == addr_y1_below;
  assign column0_seen = x0_s11[10:3] == addr_x0[10:3] || x0_s11[10:3] == addr_x1[10:3];
  assign column1_seen = carry_s11 ? x0_s11[10:3] == addr_column0_below || x0_s11[10:3] == addr_column1_below
                                  : column0_seen;
  assign next_reuse[0] = both_valid & row0_seen & column0_seen;
  assign next_reuse[1] = both_valid & row0_seen & column1_seen;
  assign next_reuse[2] = both_valid & row1_seen & column0_seen;
  assign next_reuse[3] = both_valid & row1_seen & column1_seen;

  // Show the tile cache the macros of the next fetch, {slot[0], word[1:0]}, so that it can plan its write. A slot
  // has the parity of its row plus the frame's base slot, because 24 is even.
  assign parity0 = y0_s11[0] ^ frame_base_slot[0];
  assign parity1 = last_row ? parity0 : ~parity0;
  assign next_valid = valid_s11;
  assign next_macro[0] = {parity0, x0_s11[4:3]};
  assign next_macro[1] = {parity0, x0_s11[4:3] + 2'(carry_s11)};
  assign next_macro[2] = {parity1, x0_s11[4:3]};
  assign next_macro[3] = {parity1, x0_s11[4:3] + 2'(carry_s11)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_valid <= 1'b0;
      addr_x0 <= '0;
      addr_x1 <= '0;
      addr_slot0 <= '0;
      addr_slot1 <= '0;
      addr_reuse <= '0;
      addr_y0 <= '0;
      addr_y1 <= '0;
      addr_y0_below <= '1;
      addr_y1_below <= '1;
      addr_column0_below <= '1;
      addr_column1_below <= '1;
      addr_fx <= '0;
      addr_fy <= '0;
      clamp_event <= 1'b0;
      recip_event <= 1'b0;
    end else begin
      addr_valid <= valid_s11;
      addr_x0 <= x0_s11;
      addr_x1 <= x1_s11;
      addr_slot0 <= slot0;
      addr_slot1 <= slot1;
      addr_reuse <= next_reuse;
      addr_y0 <= y0_s11;
      addr_y1 <= y1_s11;
      addr_y0_below <= y0_s11 - 11'd1;
      addr_y1_below <= last_row ? y0_s11 - 11'd1 : y0_s11;
      addr_column0_below <= x0_s11[10:3] - 8'd1;
      addr_column1_below <= carry_s11 ? x0_s11[10:3] : x0_s11[10:3] - 8'd1;
      addr_fx <= fx_s11;
      addr_fy <= fy_s11;
      clamp_event <= clamp_s11;
      recip_event <= range_delay[RANGE_DELAY-1];
    end
  end

  // The checks sample the reset in their disable condition.
  // verilator lint_off SYNCASYNCNET

  // next fetch's parities and reuse flags agree with its slots
  assert property (@(posedge clk) disable iff (!rst_n) !valid_s11 || (parity0 == slot0[0] && parity1 == slot1[0]));
  assert property (@(posedge clk) disable iff (!rst_n) !next_reuse[0] || slot0 == addr_slot0 || slot0 == addr_slot1);
  assert property (@(posedge clk) disable iff (!rst_n) !next_reuse[3] || slot1 == addr_slot0 || slot1 == addr_slot1);
  assert property (@(posedge clk) disable iff (!rst_n)
                   row1_seen == (y1_s11 == addr_y0 || y1_s11 == addr_y1)
                   && column1_seen == (x1_s11[10:3] == addr_x0[10:3] || x1_s11[10:3] == addr_x1[10:3])
                   && next_macro[1][1:0] == x1_s11[4:3]);

  // verilator lint_on SYNCASYNCNET

endmodule
