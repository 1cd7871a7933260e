// Thermal and visible input
module tvf_input
  import tvf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // thermal port
  input  logic [7:0]  thermal_data,
  input  logic        thermal_valid,
  input  logic        thermal_sof,
  input  logic        thermal_eol,
  output logic        thermal_ready,

  // visible port
  input  logic [31:0] visible_data,
  input  logic        visible_valid,
  output logic        visible_ready,

  // pending set
  input  tvf_set_t    pending_set,
  input  logic        pending_valid,
  input  logic        pending_new,

  // active sets by frame parity
  output tvf_set_t    set0,
  output tvf_set_t    set1,

  // token
  output logic        tok_valid,
  output logic        tok_border,
  output logic [10:0] tok_x,
  output logic [10:0] tok_y,
  output logic [7:0]  tok_thermal,
  output logic        tok_parity,
  output logic        tok_sof,
  output logic        tok_last,
  output logic [4:0]  issue_base_slot,
  input  logic        credit_ok,
  output logic        credit_take,

  // frame start and end
  output logic        frame_start_load,
  output logic [7:0]  load_x,
  output logic [7:0]  load_y,
  output logic        format_event,
  input  logic        pick_done,

  // memory test
  input  logic        bist_hold,
  input  logic        bist_clear,

  // cache write port
  output logic        wr_valid,
  output logic [63:0] wr_word,
  output logic [4:0]  wr_slot,
  output logic [7:0]  wr_index,
  output logic        wr_last,
  input  logic        wr_ready,
  input  logic        row_written,
  input  logic        row_closing,
  output logic [2:0]  write_room
);

  // A row's last fetch reads the macros WARP_LATENCY + 1 cycles after its issue. A word of the row that takes its slot
  // reaches the macros at least four cycles after the release: three band control registers and the write pick.
  // Releasing WARP_LATENCY - 3 cycles after the last issue lets that word go in no earlier than the cycle of the last
  // fetch, and then only into a macro that the fetch leaves free, since the cache writes no macro that is read.
  localparam int RETIRE_DELAY = WARP_LATENCY - 3;

  typedef enum logic [1:0] {
    SEEK,
    ACTIVE,
    BORDER,
    GAP
  } state_t;

  // sets
  tvf_set_t          sets [2];
  logic [1:0]        set_clk;
  logic [1:0]        set_load;
  tvf_set_t          taken;
  logic              load_parallax;
  logic [7:0]        pinit_x;
  logic [7:0]        pinit_y;
  logic              frame_fuse;
  logic [10:0]       frame_width;
  logic [10:0]       frame_height;
  logic [8:0]        vis_beats;
  logic [10:0]       vis_height;
  logic              fresh;
  logic              next_parity;
  logic              frame_parity;
  logic              vis_parity;
  logic              start_parity;
  logic              vis_ahead;
  logic              set_taken;
  logic              pending_fuse;
  logic              next_fuse;
  logic              thermal_latch;
  logic              visible_latch;

  // thermal port
  logic [1:0][9:0]   thermal_fifo;
  logic              thermal_wptr;
  logic              thermal_rptr;
  logic [1:0]        thermal_count;
  logic [1:0]        thermal_count_next;
  logic              thermal_push;
  logic              thermal_pop;
  logic              port_in_frame;
  logic              port_done;
  logic              port_done_next;
  logic [10:0]       port_x;
  logic [10:0]       port_y;
  logic              port_last;
  logic              port_x_last;
  logic              port_y_last;
  logic              reopen;

  // issue stage
  state_t            state;
  logic [10:0]       x;
  logic [10:0]       y;
  logic [10:0]       width_last;
  logic [10:0]       height_last;
  logic              head_valid;
  logic              head_sof;
  logic              head_eol;
  logic [7:0]        head_data;
  logic              row_end;
  logic              start;
  logic              drop;
  logic              issue_pixel;
  logic              issue_border;
  logic              issue;
  logic              mark_error;
  logic [RETIRE_DELAY-1:0] retire_line;

  // visible port
  logic              vis_in;
  logic              vis_in_frame;
  logic [8:0]        vis_beat;
  logic [10:0]       vis_row;
  logic [8:0]        beats_last;
  logic              beat_row_end;
  logic              beat_frame_end;
  logic              start_ok;
  logic              port_out;
  logic [2:0]        start_at;
  logic [2:0]        next_row_at;
  logic [2:0]        ready_at;
  logic              accept_start;
  logic              ready_accept;
  logic              ready_hold;
  logic              room_accept;
  logic              room_hold;
  logic              ready_q;
  logic              start_pending_q;
  logic              port_valid;
  logic [31:0]       port_data;
  logic              half_valid;
  logic [31:0]       half_data;
  logic              word_pop;
  logic              pair;
  logic              to_half;
  logic              port_keep;
  logic              half_next;
  logic              word_next;
  logic              cache_room;

  // band control
  logic              vis_row_ok;
  logic              vis_next_ok;
  logic [4:0]        vis_slot;
  logic [1:0][4:0]   base_slot;
  logic              th_admit;

  // Frame sets

  assign pending_fuse = pending_valid & pending_set.fuse;

  always_comb begin
    taken = pending_valid ? pending_set : SET_DEFAULT;
    taken.fresh = pending_valid & (fresh | pending_new);
  end

  // The set of frame nt, taken before its thermal start
  always_comb begin
    if (next_parity) begin
      load_parallax = set1.load_parallax & set1.fresh;
      pinit_x = set1.pinit_x;
      pinit_y = set1.pinit_y;
    end else begin
      load_parallax = set0.load_parallax & set0.fresh;
      pinit_x = set0.pinit_x;
      pinit_y = set0.pinit_y;
    end
  end

  // Frame nt takes the pending set when the thermal port accepts its first pixel with thermal_sof or the visible
  // port its first beat, whichever comes first. Both may come in one cycle, and then store the same set.
  assign thermal_latch = thermal_push & thermal_sof & ~port_in_frame & ~set_taken;
  assign visible_latch = vis_in & accept_start & ~set_taken;
  assign next_fuse = set_taken ? (next_parity ? set1.fuse : set0.fuse) : pending_fuse;

  for (genvar p = 0; p < 2; p++) begin : g_set
    assign set_load[p] = (thermal_latch | visible_latch) & (next_parity == 1'(p));

    tvf_clock_gate u_gate (
      .clk(clk),
      .enable(set_load[p]),
      .test_enable(scan_en),
      .gclk(set_clk[p])
    );

    tvf_set_t stored;

    always_ff @(posedge set_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        stored <= SET_DEFAULT;
      end else begin
        stored <= taken;
      end
    end

    assign sets[p] = stored;
  end

  assign set0 = sets[0];
  assign set1 = sets[1];
  assign frame_fuse = frame_parity ? set1.fuse : set0.fuse;
  assign frame_width = frame_parity ? set1.width : set0.width;
  assign frame_height = frame_parity ? set1.height : set0.height;
  assign vis_beats = vis_parity ? set1.width[10:2] : set0.width[10:2];
  assign vis_height = vis_parity ? set1.height : set0.height;

  // Frame k takes its set from whichever side starts it first. The visible side may start frame nt only, so
  // both sides write S[nt & 1]. BIST abandons a frame that has taken its set but not started its thermal
  // issue, so the next frame takes the pending set again, and a LOAD_PARALLAX not yet made stays owed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
      next_parity <= 1'b0;
      frame_parity <= 1'b0;
      start_parity <= 1'b0;
      vis_ahead <= 1'b0;
      set_taken <= 1'b0;
    end else begin
      if (bist_clear) begin
        fresh <= fresh | pending_new | (set_taken & (next_parity ? set1.fresh : set0.fresh));
        vis_ahead <= 1'b0;
        set_taken <= 1'b0;
      end else begin
        fresh <= ~(thermal_latch | visible_latch) & (fresh | pending_new);
        if (start) begin
          next_parity <= ~next_parity;
          frame_parity <= next_parity;
          vis_ahead <= 1'b0;
          set_taken <= 1'b0;
        end else begin
          if (thermal_latch || visible_latch) begin
            set_taken <= 1'b1;
          end
          if (vis_in && accept_start) begin
            start_parity <= next_parity;
            vis_ahead <= 1'b1;
          end
        end
      end
    end
  end

  // parallax load at the thermal frame start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_load <= 1'b0;
      load_x <= '0;
      load_y <= '0;
    end else begin
      frame_start_load <= start & load_parallax;
      if (start) begin
        load_x <= pinit_x;
        load_y <= pinit_y;
      end
    end
  end

  // Thermal port

  assign width_last = frame_width - 11'd1;
  assign height_last = frame_height - 11'd1;
  assign thermal_push = thermal_valid & thermal_ready;
  assign thermal_pop = drop | issue_pixel;
  assign thermal_count_next = bist_hold ? 2'd0 : thermal_count + 2'(thermal_push) - 2'(thermal_pop);
  assign port_last = port_in_frame & port_x_last & port_y_last;
  assign reopen = (state == GAP) & pick_done;
  assign port_done_next = ~bist_clear & ~reopen & (port_done | (thermal_push & port_last));

  // take pixels into a two-entry buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thermal_fifo <= '0;
      thermal_wptr <= 1'b0;
      thermal_rptr <= 1'b0;
      thermal_count <= '0;
      thermal_ready <= 1'b0;
    end else begin
      if (thermal_push) begin
        thermal_fifo[thermal_wptr] <= {thermal_sof, thermal_eol, thermal_data};
      end
      if (bist_hold) begin
        thermal_wptr <= 1'b0;
        thermal_rptr <= 1'b0;
      end else begin
        thermal_wptr <= thermal_wptr ^ thermal_push;
        thermal_rptr <= thermal_rptr ^ thermal_pop;
      end
      thermal_count <= thermal_count_next;
      thermal_ready <= ~bist_hold & ~port_done_next & (thermal_count_next != 2'd2);
    end
  end

  // Follow the frame at the port so that thermal_ready falls right after its last pixel.
  // The row and frame ends are compared one pixel ahead, so that the late thermal_valid only selects.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_in_frame <= 1'b0;
      port_done <= 1'b0;
      port_x <= '0;
      port_y <= '0;
      port_x_last <= 1'b0;
      port_y_last <= 1'b0;
    end else begin
      port_done <= port_done_next;
      if (bist_clear) begin
        port_in_frame <= 1'b0;
        port_x <= '0;
        port_y <= '0;
        port_x_last <= 1'b0;
        port_y_last <= 1'b0;
      end else if (thermal_push) begin
        if (!port_in_frame) begin
          port_in_frame <= thermal_sof;
          port_x <= 11'd1;
          port_y <= '0;
          port_x_last <= width_last == 11'd1;
          port_y_last <= height_last == 11'd0;
        end else if (port_x_last) begin
          port_x <= '0;
          port_in_frame <= ~port_y_last;
          port_y <= port_y + 11'd1;
          port_x_last <= width_last == 11'd0;
          port_y_last <= height_last == port_y + 11'd1;
        end else begin
          port_x <= port_x + 11'd1;
          port_x_last <= width_last == port_x + 11'd1;
        end
      end
    end
  end

  // Issue stage

  assign head_valid = thermal_count != 2'd0;
  assign {head_sof, head_eol, head_data} = thermal_fifo[thermal_rptr];
  assign row_end = x == width_last;

  assign start = (state == SEEK) & head_valid & head_sof & ~bist_hold & (vis_ahead | ~next_fuse);
  assign drop = (state == SEEK) & head_valid & ~head_sof & ~bist_hold;
  assign issue_pixel = (state == ACTIVE) & head_valid & ~bist_hold & (~frame_fuse | th_admit)
                       & ((y == 11'd0) | credit_ok);
  assign issue_border = (state == BORDER) & ~bist_hold & ((y != frame_height) | credit_ok);
  assign issue = issue_pixel | issue_border;
  assign credit_take = (issue_pixel & (y != 11'd0)) | (issue_border & (y == frame_height));
  assign mark_error = (head_sof != ((x == 11'd0) & (y == 11'd0))) | (head_eol != row_end);

  // step through the frame, its border rows and the gap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEEK;
      x <= '0;
      y <= '0;
    end else if (bist_clear) begin
      state <= SEEK;
      x <= '0;
      y <= '0;
    end else begin
      case (state)
        SEEK: begin
          if (start) begin
            state <= ACTIVE;
          end
        end
        ACTIVE: begin
          if (issue_pixel && row_end && y == height_last) begin
            state <= BORDER;
          end
        end
        BORDER: begin
          if (issue_border && row_end && y != frame_height) begin
            state <= GAP;
          end
        end
        default: begin
          if (pick_done) begin
            state <= SEEK;
          end
        end
      endcase
      if (issue) begin
        if (!row_end) begin
          x <= x + 11'd1;
        end else begin
          x <= '0;
          y <= (state == BORDER && y != frame_height) ? 11'd0 : y + 11'd1;
        end
      end
    end
  end

  // token register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok_valid <= 1'b0;
      tok_border <= 1'b0;
      tok_x <= '0;
      tok_y <= '0;
      tok_thermal <= '0;
      tok_parity <= 1'b0;
      tok_sof <= 1'b0;
      tok_last <= 1'b0;
      format_event <= 1'b0;
    end else begin
      tok_valid <= issue;
      if (issue) begin
        tok_border <= issue_border;
        tok_x <= x;
        tok_y <= y;
        tok_thermal <= issue_border ? 8'd0 : head_data;
        tok_parity <= frame_parity;
        tok_sof <= issue_pixel & (x == 11'd0) & (y == 11'd0);
        tok_last <= issue_border & row_end & (y != frame_height);
      end
      format_event <= drop | (issue_pixel & mark_error);
    end
  end

  assign issue_base_slot = base_slot[tok_parity];

  // release a row to the band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_line <= '0;
    end else if (bist_clear) begin
      retire_line <= '0;
    end else begin
      retire_line <= {retire_line[RETIRE_DELAY-2:0], issue_pixel & row_end & frame_fuse};
    end
  end

  // Visible port

  // Beats are counted when they leave the port register, so that visible_valid only selects between
  // precomputed results before the ready and set registers.
  assign vis_in = visible_valid & visible_ready;
  assign port_out = pair | to_half;
  assign beats_last = vis_beats - 9'd1;
  assign beat_row_end = vis_in_frame & (vis_beat == beats_last);
  assign beat_frame_end = beat_row_end & (vis_row == vis_height - 11'd1);

  // count beats and rows of the visible frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vis_in_frame <= 1'b0;
      vis_beat <= '0;
      vis_row <= '0;
      vis_parity <= 1'b0;
    end else if (bist_clear) begin
      vis_in_frame <= 1'b0;
      vis_beat <= '0;
      vis_row <= '0;
    end else if (port_out) begin
      if (!vis_in_frame) begin
        vis_in_frame <= 1'b1;
        vis_beat <= 9'd1;
        vis_row <= '0;
        vis_parity <= start_parity;
      end else if (beat_row_end) begin
        vis_beat <= '0;
        vis_in_frame <= ~beat_frame_end;
        vis_row <= beat_frame_end ? 11'd0 : vis_row + 11'd1;
      end else begin
        vis_beat <= vis_beat + 9'd1;
      end
    end
  end

  // pair beats into words
  assign word_pop = wr_valid & wr_ready;
  assign pair = port_valid & half_valid & (~wr_valid | word_pop);
  assign to_half = port_valid & ~half_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data <= '0;
      half_valid <= 1'b0;
      half_data <= '0;
      wr_valid <= 1'b0;
      wr_word <= '0;
      wr_slot <= '0;
      wr_index <= '0;
      wr_last <= 1'b0;
    end else begin
      if (vis_in) begin
        port_data <= visible_data;
      end
      if (to_half) begin
        half_data <= port_data;
      end
      if (pair) begin
        wr_word <= {port_data, half_data};
        wr_slot <= vis_slot;
        wr_index <= vis_beat[8:1];
        wr_last <= beat_row_end;
      end
      // Entering BIST drops the single beat and the word in hand.
      if (bist_hold) begin
        port_valid <= 1'b0;
        half_valid <= 1'b0;
        wr_valid <= 1'b0;
      end else begin
        port_valid <= vis_in | port_keep;
        half_valid <= half_next;
        wr_valid <= word_next;
      end
    end
  end

  // Ready is registered, so decide now whether the port can take a beat on the next edge, both for a beat taken
  // now and for none. The counted position is at most two beats behind that beat.
  assign port_keep = port_valid & ~port_out;
  assign half_next = to_half | (half_valid & ~pair);
  assign word_next = pair | (wr_valid & ~word_pop);
  assign cache_room = wr_ready & ~word_pop;
  assign room_accept = ~half_next | ~word_next | cache_room;
  assign room_hold = ~port_keep | room_accept;

  assign start_at[0] = ~vis_in_frame;
  assign start_at[1] = beat_frame_end;
  assign start_at[2] = vis_in_frame & (vis_beat == beats_last - 9'd1) & (vis_row == vis_height - 11'd1);
  assign next_row_at[0] = 1'b0;
  assign next_row_at[1] = beat_row_end;
  assign next_row_at[2] = beat_row_end | (vis_in_frame & (vis_beat == beats_last - 9'd1));
  assign start_ok = ~vis_ahead & next_fuse;

  for (genvar k = 0; k < 3; k++) begin : g_ahead
    assign ready_at[k] = (next_row_at[k] ? vis_next_ok : vis_row_ok) & (~start_at[k] | start_ok);
  end

  assign ready_accept = port_valid ? ready_at[2] : ready_at[1];
  assign ready_hold = port_valid ? ready_at[1] : ready_at[0];
  assign accept_start = port_valid ? start_at[1] : start_at[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      start_pending_q <= 1'b0;
    end else begin
      ready_q <= ~bist_hold & (vis_in ? (ready_accept & room_accept) : (ready_hold & room_hold));
      start_pending_q <= ~set_taken & (vis_in ? (port_valid ? start_at[2] : start_at[1]) : accept_start);
    end
  end

  // A frame start must not take a pending set that changes on the same edge.
  assign visible_ready = ready_q & ~(start_pending_q & pending_new);

  // Band control

  tvf_band_ctrl u_band (
    .clk(clk),
    .rst_n(rst_n),
    .clear(bist_clear),
    .height({set1.height, set0.height}),
    .band_lo({set1.band_lo, set0.band_lo}),
    .band_hi({set1.band_hi, set0.band_hi}),
    .vis_start(port_out & ~vis_in_frame),
    .vis_parity(start_parity),
    .vis_row_end(port_out & beat_row_end),
    .vis_row_ok(vis_row_ok),
    .vis_next_ok(vis_next_ok),
    .vis_slot(vis_slot),
    .base_slot(base_slot),
    .row_written(row_written),
    .row_closing(row_closing),
    .write_room(write_room),
    .th_row(y),
    .th_advance(issue_pixel & row_end),
    .th_retire(retire_line[RETIRE_DELAY-1]),
    .th_admit(th_admit)
  );

  // The checks sample the reset in their disable condition.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) !vis_in || !port_keep);
  assert property (@(posedge clk) disable iff (!rst_n) !(start && vis_in && accept_start));
  assert property (@(posedge clk) disable iff (!rst_n) !$past(wr_valid && !wr_ready && !bist_hold) || wr_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !thermal_push || thermal_count != 2'd2 || thermal_pop);
  // verilator lint_on SYNCASYNCNET

endmodule
