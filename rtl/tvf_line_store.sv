// Line store
module tvf_line_store
  import tvf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // back-end tokens
  input  logic             bk_valid,
  input  logic [10:0]      bk_x,
  input  logic [10:0]      bk_y,
  input  logic [7:0]       bk_thermal,
  input  logic [7:0]       bk_wl,
  input  logic             bk_parity,
  input  logic             bk_last,
  // verilator lint_off UNUSEDSIGNAL
  input  tvf_set_t         bk_set,
  // verilator lint_on UNUSEDSIGNAL

  // columns for the gradients and the detail path
  output logic             col_valid,
  output logic             col_emit,
  output logic             col_sof,
  output logic             col_eol,
  output logic             col_first,
  output logic             col_second,
  output logic             col_penult,
  output logic             col_final,
  output logic [7:0]       col_wl_top,
  output logic [7:0]       col_wl_mid,
  output logic [7:0]       col_wl_bot,
  output logic [7:0]       col_t_top,
  output logic [7:0]       col_t_mid,
  output logic [7:0]       col_t_bot,
  output logic             col_fuse,
  output logic [7:0]       col_gain,

  // edge values of the current row
  input  logic [3:0]       edge_v,
  input  logic [3:0]       edge_t,

  // search steps
  output logic             step_valid,
  output logic             step_active,
  output logic             step_end,
  output logic [10:0]      step_pos,
  output logic [10:0]      step_width,
  output logic             step_parity,
  output logic [3:0]       step_v_cur,
  output logic [3:0]       step_t_cur,
  output logic [3:0]       step_v_del,
  output logic [3:0]       step_t_del,

  // memory test
  input  logic             bist_mode,
  input  logic             bist_quiet,
  input  logic             bist_flush,
  input  logic             bist_clear,
  input  logic [1:0]       bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic [63:0]      bist_din,
  input  logic [63:0]      bist_bm,
  output logic [1:0][63:0] ls_rdata_q
);

  localparam int MACROS = 2;
  localparam int FLUSH_STEPS = SEARCH_WIDTH / 2 + 1;
  localparam int FLUSH_BITS = $clog2(FLUSH_STEPS);
  localparam logic [8:0] DELAY_2_BASE = 9'd160;
  localparam logic [8:0] EDGE_BASE = 9'd320;

  typedef struct packed {
    logic        valid;
    logic        issued;
    logic        last;
    logic        left_wrap;
    logic [10:0] x;
    logic [10:0] y;
    logic [10:0] pos;
    logic [7:0]  word_next;
    logic [6:0]  edge_index_next;
    logic [7:0]  luma;
    logic [7:0]  thermal;
  } token_t;

  typedef struct packed {
    logic        valid;
    logic        last;
    logic        active;
    logic        bottom;
    logic        store;
    logic        word_end;
    logic [10:0] pos;
  } step_t;

  // frame settings
  logic [10:0]                frame_width;
  logic [10:0]                frame_height;
  logic                       single_edge_word;
  logic                       frame_fuse;

  // token stage
  logic                       flush_active;
  logic [FLUSH_BITS-1:0]      flush_x;
  logic [10:0]                flush_y;
  logic [10:0]                next_x;
  logic [10:0]                next_width;
  logic                       next_left_wrap;
  logic [10:0]                next_pos;
  logic [7:0]                 next_word;
  logic [6:0]                 next_edge_index;
  token_t                     token;
  logic [11:0]                centre_row;
  logic                       row_inside;
  step_t                      step_1;
  step_t                      step_2;
  step_t                      step_3;

  // row delays
  logic [MACROS-1:0][7:0]     pixel;
  logic [MACROS-1:0][7:0]     delay_1_pixel;
  logic [MACROS-1:0][7:0]     delay_2_pixel;
  logic                       delay_1_pending;
  logic [7:0]                 delay_1_pending_word;
  logic [7:0]                 word;

  // edge rows
  logic [MACROS-1:0][3:0]     edge_in;
  logic [MACROS-1:0][3:0]     edge_delayed;
  logic                       edge_pending;
  logic [6:0]                 edge_pending_word;

  // macro access
  logic                       delay_1_write;
  logic                       delay_1_read;
  logic                       delay_2_read;
  logic                       delay_2_write;
  logic                       edge_write;
  logic                       edge_read;
  logic [5:0]                 access_slots;
  logic                       access;
  logic                       write;
  logic [8:0]                 address;
  logic [2:0]                 read_tag_1;
  logic [2:0]                 read_tag_2;

  // load enables
  logic                       word_start;
  logic                       edge_word_start;
  logic                       edge_word_done;
  logic [7:0]                 byte_load;
  logic [14:0]                nibble_load;

  // hold the settings of the running frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_width <= 11'd16;
      frame_height <= 11'd4;
      single_edge_word <= 1'b1;
      frame_fuse <= 1'b0;
      col_gain <= '0;
      step_parity <= 1'b0;
    end else if (bk_valid) begin
      frame_width <= bk_set.width;
      frame_height <= bk_set.height;
      single_edge_word <= (bk_set.width <= 11'd16);
      frame_fuse <= bk_set.fuse;
      col_gain <= bk_set.gain;
      step_parity <= bk_parity;
    end
  end

  assign col_fuse = frame_fuse;
  assign step_width = frame_width;

  // After the last token the search still needs the last two positions of its final row and the lag of its
  // thermal edge line, so the line store runs that many steps of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_x <= '0;
      flush_y <= '0;
    end else if (bist_flush || bist_clear) begin
      flush_active <= 1'b0;
    end else if (bk_valid && bk_last) begin
      flush_active <= 1'b1;
      flush_x <= '0;
      flush_y <= bk_y + 11'd1;
    end else if (flush_active) begin
      flush_x <= flush_x + 1'b1;
      if (flush_x == FLUSH_BITS'(FLUSH_STEPS - 1)) begin
        flush_active <= 1'b0;
      end
    end
  end

  // The fused pixel two columns back is centred on the previous row; x = 0 and 1 finish the row before. The
  // position and the next word indices are worked out ahead of the token register to keep the macro address
  // short.
  assign next_x = bk_valid ? bk_x : 11'(flush_x);
  assign next_width = bk_valid ? bk_set.width : frame_width;
  assign next_left_wrap = next_x[10:1] == 10'd0;
  assign next_pos = next_left_wrap ? next_width - 11'd2 + next_x : next_x - 11'd2;
  assign next_word = (next_x[10:3] == next_width[10:3] - 8'd1) ? 8'd0 : next_x[10:3] + 8'd1;
  assign next_edge_index = (next_pos[10:4] == 7'((next_width - 11'd1) >> 4)) ? 7'd0 : next_pos[10:4] + 7'd1;

  // register the token
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= '0;
    end else if (bk_valid || flush_active) begin
      token.valid <= 1'b1;
      token.issued <= bk_valid;
      token.last <= !bk_valid && flush_x == FLUSH_BITS'(FLUSH_STEPS - 1);
      token.left_wrap <= next_left_wrap;
      token.x <= next_x;
      token.y <= bk_valid ? bk_y : flush_y;
      token.pos <= next_pos;
      token.word_next <= next_word;
      token.edge_index_next <= next_edge_index;
      token.luma <= bk_wl;
      token.thermal <= bk_thermal;
    end else begin
      token.valid <= 1'b0;
    end
  end

  assign centre_row = {1'b0, token.y} - 12'd1 - 12'(token.left_wrap);
  assign row_inside = !centre_row[11] && centre_row[10:0] < frame_height;

  assign step_1.valid = token.valid;
  assign step_1.last = token.last;
  assign step_1.active = frame_fuse && !centre_row[11] && centre_row != 12'd0 && centre_row[10:0] <= frame_height;
  assign step_1.bottom = centre_row[10:0] == frame_height;
  assign step_1.store = row_inside;
  assign step_1.word_end = token.pos[3:0] == 4'hF || token.pos == frame_width - 11'd1;
  assign step_1.pos = token.pos;

  // current pixels and edge values of each macro
  assign pixel[0] = token.luma;
  assign pixel[1] = token.thermal;
  assign edge_in[0] = edge_v;
  assign edge_in[1] = edge_t;

  // register the column, replicating rows 0 and H-1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_emit <= 1'b0;
      col_sof <= 1'b0;
      col_eol <= 1'b0;
      col_first <= 1'b0;
      col_second <= 1'b0;
      col_penult <= 1'b0;
      col_final <= 1'b0;
      col_wl_top <= '0;
      col_wl_mid <= '0;
      col_wl_bot <= '0;
      col_t_top <= '0;
      col_t_mid <= '0;
      col_t_bot <= '0;
    end else begin
      col_valid <= token.valid;
      col_emit <= row_inside;
      col_sof <= token.x == 11'd2 && token.y == 11'd1;
      col_eol <= token.x == 11'd1;
      col_first <= token.x == 11'd2;
      col_second <= token.x == 11'd3;
      col_penult <= token.x == 11'd0;
      col_final <= token.x == 11'd1;
      col_wl_top <= (token.y == 11'd1) ? delay_1_pixel[0] : delay_2_pixel[0];
      col_wl_mid <= delay_1_pixel[0];
      col_wl_bot <= (token.y == frame_height) ? delay_1_pixel[0] : pixel[0];
      col_t_top <= (token.y == 11'd1) ? delay_1_pixel[1] : delay_2_pixel[1];
      col_t_mid <= delay_1_pixel[1];
      col_t_bot <= (token.y == frame_height) ? delay_1_pixel[1] : pixel[1];
    end
  end

  // Every access has its own slot in a word of 8 tokens (x mod 8, edge slots on positions mod 16), so the
  // macros never see two in one cycle, whatever the gaps between tokens.
  assign word = token.x[10:3];
  assign delay_1_write = token.valid & token.issued & (token.x[2:0] == 3'd0) & delay_1_pending;
  assign delay_1_read = token.valid & token.issued & (token.x[2:0] == 3'd1);
  assign delay_2_read = token.valid & token.issued & (token.x[2:0] == 3'd2);
  assign delay_2_write = token.valid & token.issued & (token.x[2:0] == 3'd3);

  assign edge_write = token.valid & (token.pos[3:0] == 4'd3) & edge_pending;
  assign edge_read = token.valid & (token.pos[3:0] == 4'd4);

  assign access_slots = {delay_1_write, delay_1_read, delay_2_read, delay_2_write, edge_write, edge_read};
  assign access = access_slots != 6'd0;
  assign write = delay_1_write | delay_2_write | edge_write;

  always_comb begin
    address = EDGE_BASE + {2'd0, token.edge_index_next};
    if (delay_1_write) begin
      address = {1'b0, delay_1_pending_word};
    end else if (delay_1_read) begin
      address = {1'b0, token.word_next};
    end else if (delay_2_read) begin
      address = DELAY_2_BASE + {1'b0, token.word_next};
    end else if (delay_2_write) begin
      address = DELAY_2_BASE + {1'b0, word};
    end else if (edge_write) begin
      address = EDGE_BASE + {2'd0, edge_pending_word};
    end
  end

  // note a complete word of the current row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_1_pending <= 1'b0;
      delay_1_pending_word <= '0;
    end else if (bist_flush || bist_clear) begin
      delay_1_pending <= 1'b0;
    end else if (token.valid && token.issued && token.x[2:0] == 3'd7) begin
      delay_1_pending <= 1'b1;
      delay_1_pending_word <= word;
    end else if (delay_1_write) begin
      delay_1_pending <= 1'b0;
    end
  end

  // follow each read to the read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag_1 <= '0;
      read_tag_2 <= '0;
    end else begin
      read_tag_1 <= {delay_1_read, delay_2_read, edge_read};
      read_tag_2 <= read_tag_1;
    end
  end

  // carry the step to the edge values
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_2 <= '0;
      step_3 <= '0;
    end else begin
      step_2 <= step_1;
      step_3 <= step_2;
    end
  end

  // note a complete edge word of rows 0 to H-1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_pending <= 1'b0;
      edge_pending_word <= '0;
    end else if (bist_flush || bist_clear) begin
      edge_pending <= 1'b0;
    end else if (step_3.valid && step_3.word_end && step_3.store) begin
      edge_pending <= 1'b1;
      edge_pending_word <= step_3.pos[10:4];
    end else if (edge_write) begin
      edge_pending <= 1'b0;
    end
  end

  // pair the current and delayed edge rows for the search
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_active <= 1'b0;
      step_end <= 1'b0;
      step_pos <= '0;
      step_v_cur <= '0;
      step_t_cur <= '0;
      step_v_del <= '0;
      step_t_del <= '0;
    end else begin
      step_valid <= step_3.valid;
      step_active <= step_3.valid & step_3.active;
      step_end <= step_3.valid & step_3.last;
      step_pos <= step_3.pos;
      step_v_cur <= (step_3.active && !step_3.bottom) ? edge_v : 4'd0;
      step_t_cur <= (step_3.active && !step_3.bottom) ? edge_t : 4'd0;
      step_v_del <= step_3.active ? edge_delayed[0] : 4'd0;
      step_t_del <= step_3.active ? edge_delayed[1] : 4'd0;
    end
  end

  // load enables, shared by both macros
  assign word_start = bk_valid && bk_x[2:0] == 3'd0;
  assign edge_word_start = step_2.valid && step_2.pos[3:0] == 4'd0;
  assign edge_word_done = step_3.valid && step_3.word_end;

  for (genvar b = 0; b < 8; b++) begin : g_byte_load
    assign byte_load[b] = token.valid && token.issued && token.x[2:0] == 3'(b);
  end

  for (genvar n = 0; n < 15; n++) begin : g_nibble_load
    assign nibble_load[n] = step_3.valid && step_3.pos[3:0] == 4'(n);
  end

  // per-macro data path: L0 holds the warped luma, L1 the thermal pixels
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic [63:0]          delay_1_word;
    logic [63:0]          delay_2_word;
    logic [63:0]          delay_1_next;
    logic [63:0]          delay_2_next;
    logic [63:0]          assemble;
    logic [14:0][3:0]     edge_assemble;
    logic [15:0][3:0]     edge_merged;
    logic [63:0]          edge_hold;
    logic [63:0]          edge_word;
    logic [63:0]          edge_word_in;
    logic [63:0]          edge_next;
    logic [63:0]          din;
    logic [63:0]          bm;
    logic [63:0]          dout;
    logic                 read_done;
    logic                 read_clk;
    logic [63:0]          read_data;

    // select the delayed pixels
    assign delay_1_pixel[m] = delay_1_word[8*token.x[2:0] +: 8];
    assign delay_2_pixel[m] = delay_2_word[8*token.x[2:0] +: 8];

    // move to the next word at its first token
    tvf_gated_register #(.WIDTH(128)) u_delay_word (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(word_start),
      .d({delay_2_next, delay_1_next}),
      .q({delay_2_word, delay_1_word})
    );

    // take the prefetched words from the read register
    tvf_gated_register #(.WIDTH(64)) u_delay_1_next (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(read_tag_2[2]),
      .d(read_data),
      .q(delay_1_next)
    );

    tvf_gated_register #(.WIDTH(64)) u_delay_2_next (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(read_tag_2[1]),
      .d(read_data),
      .q(delay_2_next)
    );

    tvf_gated_register #(.WIDTH(64)) u_edge_next (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(read_tag_2[0]),
      .d(read_data),
      .q(edge_next)
    );

    // assemble the current row
    for (genvar b = 0; b < 8; b++) begin : g_byte
      tvf_gated_register #(.WIDTH(8)) u_byte (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(byte_load[b]),
        .d(pixel[m]),
        .q(assemble[8*b +: 8])
      );
    end

    // assemble the current edge row
    for (genvar n = 0; n < 15; n++) begin : g_nibble
      tvf_gated_register #(.WIDTH(4)) u_nibble (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(nibble_load[n]),
        .d(edge_in[m]),
        .q(edge_assemble[n])
      );

      assign edge_merged[n] = (step_3.pos[3:0] == 4'(n)) ? edge_in[m] : edge_assemble[n];
    end

    assign edge_merged[15] = (step_3.pos[3:0] == 4'hF) ? edge_in[m] : 4'd0;

    tvf_gated_register #(.WIDTH(64)) u_edge_hold (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(edge_word_done),
      .d(edge_merged),
      .q(edge_hold)
    );

    // A row of a single edge word is read back before it could reach the macro, so it is taken from the
    // assembly instead.
    always_comb begin
      edge_word_in = edge_next;
      if (single_edge_word) begin
        edge_word_in = edge_word_done ? edge_merged : edge_hold;
      end
    end

    tvf_gated_register #(.WIDTH(64)) u_edge_word (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(edge_word_start),
      .d(edge_word_in),
      .q(edge_word)
    );

    assign edge_delayed[m] = edge_word[4*step_3.pos[3:0] +: 4];

    // BIST data and mask share the functional nets
    always_comb begin
      din = edge_hold;
      if (bist_mode) begin
        din = bist_din;
      end else if (delay_1_write) begin
        din = assemble;
      end else if (delay_2_write) begin
        din = delay_1_word;
      end
    end

    assign bm = bist_mode ? bist_bm : '1;

    tvf_sram_512x64 u_sram (
      .clk(clk),
      .men(access & ~bist_quiet),
      .wen(write),
      .ren(access & ~write),
      .addr(address),
      .din(din),
      .bm(bm),
      .dout(dout),
      .bist_en(bist_mode),
      .bist_men(bist_men[m]),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr)
    );

    // note a read at the macro edge
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_done <= 1'b0;
      end else if (bist_mode) begin
        read_done <= bist_men[m] & bist_ren;
      end else begin
        read_done <= access & ~write & ~bist_quiet;
      end
    end

    // The read register is clock gated so that nothing but a wire lies between A_DOUT and its D input.
    tvf_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_done),
      .test_enable(scan_en),
      .gclk(read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_data <= '0;
      end else begin
        read_data <= dout;
      end
    end

    assign ls_rdata_q[m] = read_data;
  end

  // The checks sample the reset in their disable condition.
  // verilator lint_off SYNCASYNCNET

  // one access per cycle, and no token while the line store runs its own steps
  assert property (@(posedge clk) disable iff (!rst_n)
                   (access_slots & (access_slots - 6'd1)) == 6'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !(bk_valid && flush_active));

  // verilator lint_on SYNCASYNCNET

endmodule
