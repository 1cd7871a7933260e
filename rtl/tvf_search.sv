// Parallax search
module tvf_search
  import tvf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // steps from the line store
  input  logic              step_valid,
  input  logic              step_active,
  input  logic              step_end,
  input  logic [10:0]       step_pos,
  input  logic [10:0]       step_width,
  input  logic              step_parity,
  input  logic [3:0]        step_v_cur,
  input  logic [3:0]        step_t_cur,
  input  logic [3:0]        step_v_del,
  input  logic [3:0]        step_t_del,

  // settings of the frame, taken with its last token
  input  logic              bk_valid,
  input  logic              bk_last,
  // verilator lint_off UNUSEDSIGNAL
  input  tvf_set_t          bk_set,
  // verilator lint_on UNUSEDSIGNAL

  // parallax load at a frame start
  input  logic              load_valid,
  input  logic signed [7:0] load_x,
  input  logic signed [7:0] load_y,

  input  logic              bist_flush,
  input  logic              bist_clear,

  output logic signed [7:0] parallax_x,
  output logic signed [7:0] parallax_y,
  output logic              pick_done,
  output logic [28:0]       best_score
);

  localparam int HALF = SEARCH_WIDTH / 2;
  localparam int LAG = HALF - 1;
  localparam int GROUP = 4;
  localparam int LEAVES = (SEARCH_WIDTH + GROUP - 1) / GROUP;
  localparam int INDEX_BITS = $clog2(CANDIDATES);

  typedef struct packed {
    logic       active;
    logic [3:0] lower;
    logic [3:0] upper;
  } thermal_t;

  typedef struct packed {
    logic [5:0] triple;
    logic [3:0] single;
  } multiple_t;

  typedef enum logic [2:0] {
    ACCUMULATE,
    SETTLE,
    SCAN,
    COMPARE,
    DECIDE,
    DISCARD
  } state_t;

  // edge lines
  logic [3:0]                          v_lower;
  logic [3:0]                          v_upper;
  thermal_t                            thermal_new;
  thermal_t [LAG-1:0]                  lag;
  logic                                lag_clk;
  logic [10:0]                         lag_pos;
  logic [10:0]                         room_right;
  logic [SEARCH_WIDTH-1:0]             in_row;
  logic                                root_active;
  multiple_t                           root_lower;
  multiple_t                           root_upper;
  logic [SEARCH_WIDTH-1:0]             root_in_row;
  logic                                shift_valid;
  logic [3:0]                          shift_lower;
  logic [3:0]                          shift_upper;
  logic                                visible_clk;
  logic [SEARCH_WIDTH-1:0][3:0]        visible_lower;
  logic [SEARCH_WIDTH-1:0][3:0]        visible_upper;
  multiple_t                           leaf_lower [LEAVES];
  multiple_t                           leaf_upper [LEAVES];
  logic [SEARCH_WIDTH-1:0]             leaf_in_row;
  logic                                leaf_active;
  logic                                settle_active;

  // accumulators
  logic [7:0]                          product [CANDIDATES];
  logic [8:0]                          low_sum [CANDIDATES];
  logic [28:0]                         score [CANDIDATES];
  logic                                carry [CANDIDATES];
  logic                                score_shift;
  logic                                score_clk;

  // pick
  state_t                              state;
  logic [1:0]                          settle_count;
  logic [INDEX_BITS-1:0]               read_index;
  logic                                read_phase;
  logic                                higher;
  logic [28:0]                         best;
  logic [INDEX_BITS-1:0]               best_index;
  logic [29:0]                         threshold;
  logic                                threshold_carry;
  logic [INDEX_BITS-1:0]               zero_index;
  logic [28:0]                         margin;
  logic signed [7:0]                   x_min;
  logic signed [7:0]                   x_max;
  logic signed [7:0]                   y_min;
  logic signed [7:0]                   y_max;
  logic                                upper_half;
  logic [INDEX_BITS-1:0]               half_index;
  logic signed [7:0]                   shift_x;
  logic signed [7:0]                   shift_y;
  logic signed [8:0]                   moved_x;
  logic signed [8:0]                   moved_y;
  logic signed [8:0]                   floor_x;
  logic signed [8:0]                   floor_y;
  logic signed [7:0]                   next_x;
  logic signed [7:0]                   next_y;
  logic                                move;
  logic signed [7:0]                   running_x;
  logic signed [7:0]                   running_y;

  // Pair the rows: even frames score dy = 0 (delayed with delayed) and dy = +1 (current visible with delayed
  // thermal), odd frames dy = -1 (delayed visible with current thermal) and dy = 0.
  assign v_lower = step_v_del;
  assign v_upper = step_parity ? step_v_del : step_v_cur;
  assign thermal_new.active = step_active;
  assign thermal_new.lower = step_parity ? step_t_cur : step_t_del;
  assign thermal_new.upper = step_t_del;

  // The thermal line lags the visible line by HALF-1 steps, so the visible shift register holds
  // x-HALF .. x+HALF-1 around the thermal pixel x that leaves the lag line.
  tvf_clock_gate u_lag_gate (
    .clk(clk),
    .enable(step_valid | bist_flush | bist_clear),
    .test_enable(scan_en),
    .gclk(lag_clk)
  );

  always_ff @(posedge lag_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= '0;
    end else if (bist_flush || bist_clear) begin
      lag <= '0;
    end else begin
      lag <= {lag[LAG-2:0], thermal_new};
    end
  end

  // mark the shifts that stay inside the row
  assign lag_pos = (step_pos >= 11'(LAG)) ? step_pos - 11'(LAG) : step_pos + step_width - 11'(LAG);
  assign room_right = step_width - 11'd1 - lag_pos;

  for (genvar i = 0; i < SEARCH_WIDTH; i++) begin : g_in_row
    if (i < HALF) begin : g_left
      assign in_row[i] = lag_pos >= 11'(HALF - i);
    end else if (i == HALF) begin : g_zero
      assign in_row[i] = 1'b1;
    end else begin : g_right
      assign in_row[i] = room_right >= 11'(i - HALF);
    end
  end

  // The thermal value goes out with its triple, so each candidate multiplies by two radix-4 digits of its
  // visible value with a 4:1 select and one add.
  function automatic multiple_t multiples(input logic [3:0] value);
    multiples.single = value;
    multiples.triple = {1'b0, value, 1'b0} + {2'd0, value};
  endfunction

  function automatic logic [5:0] digit_product(input multiple_t value, input logic [1:0] digit);
    case (digit)
      2'd0: digit_product = 6'd0;
      2'd1: digit_product = {2'd0, value.single};
      2'd2: digit_product = {1'b0, value.single, 1'b0};
      default: digit_product = value.triple;
    endcase
  endfunction

  function automatic logic [7:0] weigh(input multiple_t value, input logic [3:0] visible);
    weigh = {2'd0, digit_product(value, visible[1:0])} + {digit_product(value, visible[3:2]), 2'd0};
  endfunction

  // registered fan-out: root
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_active <= 1'b0;
      root_lower <= '0;
      root_upper <= '0;
      root_in_row <= '0;
      shift_valid <= 1'b0;
      shift_lower <= '0;
      shift_upper <= '0;
    end else begin
      root_active <= step_valid & lag[LAG-1].active;
      root_lower <= (step_valid && lag[LAG-1].active) ? multiples(lag[LAG-1].lower) : '0;
      root_upper <= (step_valid && lag[LAG-1].active) ? multiples(lag[LAG-1].upper) : '0;
      root_in_row <= in_row;
      shift_valid <= step_valid;
      shift_lower <= v_lower;
      shift_upper <= v_upper;
    end
  end

  // registered fan-out: leaves, kept apart so that each drives only its own group of candidates
  for (genvar g = 0; g < LEAVES; g++) begin : g_leaf
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        leaf_lower[g] <= '0;
        leaf_upper[g] <= '0;
      end else begin
        leaf_lower[g] <= root_lower;
        leaf_upper[g] <= root_upper;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leaf_active <= 1'b0;
      settle_active <= 1'b0;
      leaf_in_row <= '0;
    end else begin
      leaf_active <= root_active;
      settle_active <= leaf_active;
      leaf_in_row <= root_in_row;
    end
  end

  // visible shift registers, beside the leaves
  tvf_clock_gate u_visible_gate (
    .clk(clk),
    .enable(shift_valid),
    .test_enable(scan_en),
    .gclk(visible_clk)
  );

  always_ff @(posedge visible_clk or negedge rst_n) begin
    if (!rst_n) begin
      visible_lower <= '0;
      visible_upper <= '0;
    end else begin
      visible_lower <= {visible_lower[SEARCH_WIDTH-2:0], shift_lower};
      visible_upper <= {visible_upper[SEARCH_WIDTH-2:0], shift_upper};
    end
  end

  // Candidate i of a half has dx = i - HALF and meets the visible value SEARCH_WIDTH-1-i steps old.
  for (genvar i = 0; i < SEARCH_WIDTH; i++) begin : g_product
    assign product[i] = weigh(leaf_lower[i / GROUP], visible_lower[SEARCH_WIDTH-1-i] & {4{leaf_in_row[i]}});
    assign product[SEARCH_WIDTH+i] = weigh(leaf_upper[i / GROUP], visible_upper[SEARCH_WIDTH-1-i] & {4{leaf_in_row[i]}});
  end

  // The carry out of the low byte is added to the upper bits one cycle later, so the bank ticks once more after
  // the last product. For the pick the scores move down one place at a time and leave through score[0], which
  // also clears the bank.
  assign score_shift = (state == SCAN && read_phase) || state == DISCARD;

  tvf_clock_gate u_score_gate (
    .clk(clk),
    .enable(leaf_active | settle_active | score_shift),
    .test_enable(scan_en),
    .gclk(score_clk)
  );

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_score
    logic [28:0] above;

    assign low_sum[c] = {1'b0, score[c][7:0]} + {1'b0, product[c]};

    if (c == CANDIDATES - 1) begin : g_last
      assign above = '0;
    end else begin : g_inner
      assign above = score[c + 1];
    end

    always_ff @(posedge score_clk or negedge rst_n) begin
      if (!rst_n) begin
        score[c] <= '0;
        carry[c] <= 1'b0;
      end else begin
        carry[c] <= low_sum[c][8];
        if (score_shift) begin
          score[c] <= above;
        end else begin
          score[c][7:0] <= low_sum[c][7:0];
          score[c][28:8] <= score[c][28:8] + {20'd0, carry[c]};
        end
      end
    end
  end

  // take the frame's pick settings with its last token
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      margin <= '0;
      x_min <= '0;
      x_max <= '0;
      y_min <= '0;
      y_max <= '0;
    end else if (bk_valid && bk_last) begin
      margin <= bk_set.margin;
      x_min <= bk_set.xmin;
      x_max <= bk_set.xmax;
      y_min <= bk_set.ymin;
      y_max <= bk_set.ymax;
    end
  end

  // step the pick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ACCUMULATE;
      settle_count <= '0;
      read_index <= '0;
      read_phase <= 1'b0;
    end else if (bist_flush && state == ACCUMULATE) begin
      state <= DISCARD;
      read_index <= '0;
    end else begin
      case (state)
        ACCUMULATE: begin
          if (step_end) begin
            state <= SETTLE;
            settle_count <= 2'd0;
          end
        end
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd2) begin
            state <= SCAN;
            read_index <= '0;
            read_phase <= 1'b0;
          end
        end
        SCAN: begin
          read_phase <= !read_phase;
          if (read_phase) begin
            read_index <= read_index + 1'b1;
            if (read_index == INDEX_BITS'(CANDIDATES - 1)) begin
              state <= COMPARE;
            end
          end
        end
        COMPARE: begin
          state <= DECIDE;
        end
        DISCARD: begin
          read_index <= read_index + 1'b1;
          if (read_index == INDEX_BITS'(CANDIDATES - 1)) begin
            state <= ACCUMULATE;
          end
        end
        default: begin
          state <= ACCUMULATE;
        end
      endcase
    end
  end

  // The first candidate of the highest score wins, so a later one must be strictly higher. Each candidate takes
  // two cycles so that the 29-bit compare has a cycle of its own, and the zero shift's score plus the margin is
  // added in two halves over the same two cycles.
  assign zero_index = step_parity ? INDEX_BITS'(SEARCH_WIDTH + HALF) : INDEX_BITS'(HALF);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      higher <= 1'b0;
    end else begin
      higher <= score[0] > best;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best <= '0;
      best_index <= '0;
    end else if (state == SCAN && read_phase) begin
      if (read_index == '0 || higher) begin
        best <= score[0];
        best_index <= read_index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
      threshold_carry <= 1'b0;
    end else if (state == SCAN && read_index == zero_index) begin
      if (!read_phase) begin
        {threshold_carry, threshold[14:0]} <= {1'b0, score[0][14:0]} + {1'b0, margin[14:0]};
      end else begin
        threshold[29:15] <= {1'b0, score[0][28:15]} + {1'b0, margin[28:15]} + {14'd0, threshold_carry};
      end
    end
  end

  // turn the winner into a move, clamped to the limits
  assign upper_half = best_index >= INDEX_BITS'(SEARCH_WIDTH);
  assign half_index = upper_half ? best_index - INDEX_BITS'(SEARCH_WIDTH) : best_index;
  assign shift_x = 8'(half_index) - 8'(HALF);
  assign shift_y = step_parity ? (upper_half ? 8'sd0 : -8'sd1) : (upper_half ? 8'sd1 : 8'sd0);

  assign moved_x = 9'(running_x) + 9'(shift_x);
  assign moved_y = 9'(running_y) + 9'(shift_y);
  assign floor_x = (moved_x < 9'(x_min)) ? 9'(x_min) : moved_x;
  assign floor_y = (moved_y < 9'(y_min)) ? 9'(y_min) : moved_y;
  assign next_x = (floor_x > 9'(x_max)) ? x_max : 8'(floor_x);
  assign next_y = (floor_y > 9'(y_max)) ? y_max : 8'(floor_y);

  // move only when the best beats the zero shift by more than the margin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move <= 1'b0;
    end else if (state == COMPARE) begin
      move <= {1'b0, best} > threshold;
    end
  end

  // running parallax
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_x <= '0;
      running_y <= '0;
    end else if (load_valid) begin
      running_x <= load_x;
      running_y <= load_y;
    end else if (state == DECIDE && move) begin
      running_x <= next_x;
      running_y <= next_y;
    end
  end

  // A load shows at once, so a warp that samples the parallax with the load sees the new value.
  assign parallax_x = load_valid ? load_x : running_x;
  assign parallax_y = load_valid ? load_y : running_y;

  // report the pick
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_done <= 1'b0;
      best_score <= '0;
    end else begin
      pick_done <= state == DECIDE;
      if (state == DECIDE) begin
        best_score <= best;
      end
    end
  end

endmodule
