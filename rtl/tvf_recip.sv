// Warp denominator reciprocal
module tvf_recip
  import tvf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] m,
  output logic [15:0] r
);

  localparam int DIGITS = 9;

  // The products need 32 bits. The shared adder trees are wider, and their upper bits are left unread.
  typedef sum_word_t word_t;
  typedef sum_rows_t rows_t;
  typedef sum_pair_t pair_t;

  // Booth digit flags, {one, two, negative}, each DIGITS wide
  typedef logic [3*DIGITS-1:0] booth_t;

  // seed table, round(2^23 / (129 + 2i)) for i = m[14:9]
  function automatic logic [15:0] seed_of(input logic [5:0] index);
    logic [15:0] value;
    value = '0;
    for (int i = 0; i < 64; i++) begin
      if (index == 6'(i)) begin
        value = 16'((((1 << 24) / (129 + 2 * i)) + 1) / 2);
      end
    end
    return value;
  endfunction

  // radix-4 Booth digits of a signed 18-bit value, the lowest count digits
  function automatic booth_t booth_digits(input logic [17:0] value, input int count);
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] negative;
    logic [18:0] bits;
    one = '0;
    two = '0;
    negative = '0;
    bits = {value, 1'b0};
    for (int j = 0; j < DIGITS; j++) begin
      if (j < count) begin
        one[j] = bits[2 * j + 1] ^ bits[2 * j];
        two[j] = (bits[2 * j + 2] & ~bits[2 * j + 1] & ~bits[2 * j]) | (~bits[2 * j + 2] & bits[2 * j + 1] & bits[2 * j]);
        negative[j] = bits[2 * j + 2];
      end
    end
    return {one, two, negative};
  endfunction

  // digits of the negated value
  function automatic booth_t negate(input booth_t digits, input int count);
    logic [DIGITS-1:0] flip;
    flip = '0;
    for (int j = 0; j < DIGITS; j++) begin
      if (j < count) begin
        flip[j] = 1'b1;
      end
    end
    return digits ^ booth_t'(flip);
  endfunction

  // Booth rows of an unsigned 16-bit multiplicand, with inverted sign bits and their correction
  function automatic rows_t booth_rows(input logic [15:0] multiplicand, input booth_t digits, input int count);
    rows_t rows;
    word_t negatives;
    word_t correction;
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] negative;
    logic [17:0] multiple;
    logic [17:0] part;
    {one, two, negative} = digits;
    rows = '0;
    negatives = '0;
    correction = '0;
    for (int j = 0; j < DIGITS; j++) begin
      if (j < count) begin
        if (one[j]) begin
          multiple = {2'b00, multiplicand};
        end else if (two[j]) begin
          multiple = {1'b0, multiplicand, 1'b0};
        end else begin
          multiple = '0;
        end
        part = negative[j] ? ~multiple : multiple;
        rows[j] = word_t'({~part[17], part[16:0]}) << (2 * j);
        negatives[2 * j] = negative[j];
        correction = correction - (word_t'(1) << (2 * j + 17));
      end
    end
    rows[count] = negatives;
    rows[count + 1] = correction;
    return rows;
  endfunction

  // Both Newton-Raphson steps stay close to 1.0. The first step's error term 2^31 - m*r0 lies within
  // +-2^24 and the second's within (0, 2^18) for every m, so each error term is formed only to the
  // bits that decide it, as m times -r. The correction e16 = (2^32 - m*r) >> 16 is then 2^15 plus a
  // small term, and r*e16 >> 15 becomes r plus (r * term) >> 15.

  rows_t rows_first;
  rows_t rows_second;
  rows_t rows_third;
  pair_t tree_first;
  pair_t tree_second;
  pair_t tree_third;
  logic [15:0] seed;
  logic signed [8:0] term_first;
  logic [1:0] term_second;
  logic [15:0] estimate_first;
  logic [2:0] triple;
  logic [2:0] step_second;

  logic [15:0] m_q1;
  logic [15:0] r0_q1;
  logic [24:0] sum_q1;
  logic [24:0] carry_q1;

  logic [15:0] m_q2;
  logic [15:0] r0_q2;
  logic signed [8:0] term_q2;

  logic [15:0] m_q3;
  logic [30:0] sum_q3;
  logic [30:0] carry_q3;

  logic [15:0] m_q4;
  logic [15:0] r1_q4;

  logic [15:0] r1_q5;
  logic [2:0] triple_q5;
  logic [17:0] sum_q5;
  logic [17:0] carry_q5;

  // seed, and 2^31 - m * r0 modulo 2^25, with m Booth coded so that its digits settle beside the table
  always_comb begin
    seed = seed_of(m[14:9]);
    rows_first = booth_rows(seed, negate(booth_digits(18'(m), DIGITS), DIGITS), DIGITS);
    tree_first = compress(rows_first, DIGITS + 2);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_q1 <= '0;
      r0_q1 <= '0;
      sum_q1 <= '0;
      carry_q1 <= '0;
    end else begin
      m_q1 <= m;
      r0_q1 <= seed;
      sum_q1 <= tree_first[0][24:0];
      carry_q1 <= tree_first[1][24:0];
    end
  end

  // first correction term
  assign term_first = 9'(prefix_add(word_t'(sum_q1), word_t'(carry_q1)) >> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_q2 <= '0;
      r0_q2 <= '0;
      term_q2 <= '0;
    end else begin
      m_q2 <= m_q1;
      r0_q2 <= r0_q1;
      term_q2 <= term_first;
    end
  end

  // r0 * 2^15 + r0 * term
  always_comb begin
    rows_second = booth_rows(r0_q2, booth_digits(18'(term_q2), 5), 5);
    rows_second[7] = word_t'(r0_q2) << 15;
    tree_second = compress(rows_second, 8);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_q3 <= '0;
      sum_q3 <= '0;
      carry_q3 <= '0;
    end else begin
      m_q3 <= m_q2;
      sum_q3 <= tree_second[0][30:0];
      carry_q3 <= tree_second[1][30:0];
    end
  end

  // first estimate r1
  assign estimate_first = 16'(prefix_add(word_t'(sum_q3), word_t'(carry_q3)) >> 15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_q4 <= '0;
      r1_q4 <= '0;
    end else begin
      m_q4 <= m_q3;
      r1_q4 <= estimate_first;
    end
  end

  // 2^31 - m * r1 modulo 2^18, and 3 * r1 for the last step
  always_comb begin
    rows_third = booth_rows(m_q4, negate(booth_digits(18'(r1_q4), DIGITS), DIGITS), DIGITS);
    tree_third = compress(rows_third, DIGITS + 2);
    triple = 3'((18'(r1_q4) + (18'(r1_q4) << 1)) >> 15);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_q5 <= '0;
      triple_q5 <= '0;
      sum_q5 <= '0;
      carry_q5 <= '0;
    end else begin
      r1_q5 <= r1_q4;
      triple_q5 <= triple;
      sum_q5 <= tree_third[0][17:0];
      carry_q5 <= tree_third[1][17:0];
    end
  end

  // second correction term in 0..3, r2 = r1 + (r1 * term) >> 15
  always_comb begin
    term_second = 2'(prefix_add(word_t'(sum_q5), word_t'(carry_q5)) >> 16);
    case (term_second)
      2'd0: step_second = 3'd0;
      2'd1: step_second = {2'b00, r1_q5[15]};
      2'd2: step_second = {1'b0, r1_q5[15:14]};
      default: step_second = triple_q5;
    endcase
  end

  // r2 stays below 1.0 (its largest value is 0xFFFF, at m = 0x8000), so 16 bits hold it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r <= '0;
    end else begin
      r <= r1_q5 + 16'(step_second);
    end
  end

endmodule
