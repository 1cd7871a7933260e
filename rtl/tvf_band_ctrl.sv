// Band control
module tvf_band_ctrl
  import tvf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  // frame geometry and band of both active sets
  input  logic [1:0][10:0]      height,
  input  logic [1:0][7:0]       band_lo,
  input  logic [1:0][7:0]       band_hi,

  // visible side
  input  logic                  vis_start,
  input  logic                  vis_parity,
  input  logic                  vis_row_end,
  output logic                  vis_row_ok,
  output logic                  vis_next_ok,
  output logic [4:0]            vis_slot,
  output logic [1:0][4:0]       base_slot,

  // cache
  input  logic                  row_written,
  input  logic                  row_closing,
  output logic [2:0]            write_room,

  // thermal side
  input  logic [10:0]           th_row,
  input  logic                  th_advance,
  input  logic                  th_retire,
  output logic                  th_admit
);

  localparam int ROW_BITS = 13;

  typedef logic [ROW_BITS-1:0] row_t;

  row_t             next_row;
  row_t             complete_rows;
  logic [1:0]       entries;
  row_t [1:0]       frame_base;
  logic [1:0]       frame_parity;
  logic [10:0]      retired;
  logic             head_parity;
  logic             head_valid;
  row_t             head_base;
  logic [10:0]      head_height;
  logic [7:0]       head_lo;
  logic [7:0]       head_hi;
  logic             pop;
  logic             last_row;
  logic             empty_q;
  logic [10:0]      needed_offset;
  logic [10:0]      needed_offset_q;
  row_t             needed_base_q;
  row_t             oldest_needed;
  row_t             write_limit;
  row_t             room;
  row_t             lead;
  logic             row_ok_0;
  logic             row_ok_1;
  logic             row_ok_2;
  logic signed [ROW_BITS-1:0] reach_row;
  logic signed [ROW_BITS-1:0] reach_next;
  logic [10:0]      target_row;
  logic [10:0]      target_next;
  row_t             done_rows;
  logic             admit_row;
  logic             admit_next;
  logic             admit_row_closing;
  logic             admit_next_closing;

  // Clamp a signed row into [0, height - 1].
  function automatic logic [10:0] clamp_row(input logic signed [ROW_BITS-1:0] row, input logic [10:0] rows);
    if (row < 0) begin
      clamp_row = '0;
    end else if (row > $signed({2'd0, rows}) - 1) begin
      clamp_row = rows - 11'd1;
    end else begin
      clamp_row = row[10:0];
    end
  endfunction

  // running row and slot of the next visible row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_row <= '0;
      vis_slot <= '0;
    end else if (clear) begin
      next_row <= '0;
      vis_slot <= '0;
    end else if (vis_row_end) begin
      next_row <= next_row + 1'b1;
      vis_slot <= (vis_slot == 5'(BAND_ROWS - 1)) ? 5'd0 : vis_slot + 5'd1;
    end
  end

  // count rows whose last word is in the macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_rows <= '0;
    end else if (clear) begin
      complete_rows <= '0;
    end else if (row_written) begin
      complete_rows <= complete_rows + 1'b1;
    end
  end

  // keep the base row of each frame the visible side has started
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_slot <= '0;
    end else if (vis_start) begin
      base_slot[vis_parity] <= vis_slot;
    end
  end

  // Frames the visible side has started and the thermal side has not finished reading, oldest first.
  assign head_parity = frame_parity[0];
  assign pop = th_retire & last_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries <= '0;
      frame_base <= '0;
      frame_parity <= '0;
      retired <= '0;
    end else if (clear) begin
      entries <= '0;
      retired <= '0;
    end else begin
      if (pop) begin
        frame_base[0] <= frame_base[1];
        frame_parity[0] <= frame_parity[1];
      end
      if (vis_start) begin
        if (entries == 2'd0 || (entries == 2'd1 && pop)) begin
          frame_base[0] <= next_row;
          frame_parity[0] <= vis_parity;
        end else begin
          frame_base[1] <= next_row;
          frame_parity[1] <= vis_parity;
        end
      end
      entries <= entries + 2'(vis_start) - 2'(pop);
      if (pop) begin
        retired <= '0;
      end else if (th_retire) begin
        retired <= retired + 11'd1;
      end
    end
  end

  // Register the oldest frame's geometry. The head changes only at a visible frame start or after the last
  // row of a frame retired, both far from the next admission decision, so one cycle of lag is safe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_base <= '0;
      head_height <= '0;
      head_lo <= '0;
      head_hi <= '0;
    end else begin
      head_valid <= entries != 2'd0;
      head_base <= frame_base[0];
      head_height <= height[head_parity];
      head_lo <= band_lo[head_parity];
      head_hi <= band_hi[head_parity];
    end
  end

  // Rows retire at most once per row time, so the last-row compare can be registered too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_row <= 1'b0;
    end else begin
      last_row <= retired == head_height - 11'd1;
    end
  end

  // oldest row still needed, base + clamp(t_old + BAND_LO), in two steps
  assign needed_offset = clamp_row($signed({2'd0, retired}) + ROW_BITS'($signed(head_lo)), head_height);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty_q <= 1'b1;
      needed_offset_q <= '0;
      needed_base_q <= '0;
      oldest_needed <= '0;
      write_limit <= '0;
    end else begin
      empty_q <= ~head_valid;
      needed_offset_q <= needed_offset;
      needed_base_q <= head_base;
      oldest_needed <= needed_base_q + {2'd0, needed_offset_q};
      write_limit <= needed_base_q + {2'd0, needed_offset_q} + ROW_BITS'(BAND_ROWS);
    end
  end

  // Row R may be written once R - 24 is older than the oldest row needed, that is while R is below write_limit.
  // The cache counts each row as it writes its last word, so it is told how many rows past those written so far
  // (row_written included) are below the limit, saturated at 7.
  assign room = write_limit - complete_rows - ROW_BITS'(row_written);
  assign write_room = empty_q ? 3'd7
                    : $signed(room) <= 13'sd0 ? 3'd0
                    : $signed(room) >= 13'sd7 ? 3'd7
                    : room[2:0];

  // The visible input may take row R one row before it may be written: its words wait in the cache's write buffer
  // until write_room lets them in, so the visible beats are off the path from a release to the next admission.
  assign lead = next_row - oldest_needed;
  assign row_ok_0 = empty_q | ($signed(lead) <= 13'sd24);
  assign row_ok_1 = empty_q | ($signed(lead) <= 13'sd23);
  assign row_ok_2 = empty_q | ($signed(lead) <= 13'sd22);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vis_row_ok <= 1'b0;
      vis_next_ok <= 1'b0;
    end else if (clear) begin
      vis_row_ok <= 1'b0;
      vis_next_ok <= 1'b0;
    end else if (vis_row_end) begin
      vis_row_ok <= row_ok_1;
      vis_next_ok <= row_ok_2;
    end else begin
      vis_row_ok <= row_ok_0;
      vis_next_ok <= row_ok_1;
    end
  end

  // Thermal row t needs rows up to base + clamp(t + BAND_HI + 1) complete, one row ahead for the row change. A row
  // counts from the cycle in which row_written announces it, and for admission already from row_closing, a cycle
  // before its last word goes in. Its first fetch comes WARP_LATENCY + 1 cycles after the admission.
  assign reach_row = $signed({2'd0, th_row}) + ROW_BITS'($signed(head_hi)) + 13'sd1;
  assign reach_next = reach_row + 13'sd1;
  assign target_row = clamp_row(reach_row, head_height);
  assign target_next = clamp_row(reach_next, head_height);
  assign done_rows = complete_rows + ROW_BITS'(row_written) - head_base;
  assign admit_row = head_valid && ($signed(done_rows) > $signed({2'd0, target_row}));
  assign admit_next = head_valid && ($signed(done_rows) > $signed({2'd0, target_next}));
  assign admit_row_closing = head_valid && ($signed(done_rows) >= $signed({2'd0, target_row}));
  assign admit_next_closing = head_valid && ($signed(done_rows) >= $signed({2'd0, target_next}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      th_admit <= 1'b0;
    end else if (clear) begin
      th_admit <= 1'b0;
    end else begin
      th_admit <= th_advance ? admit_next | (row_closing & admit_next_closing)
                             : admit_row | (row_closing & admit_row_closing);
    end
  end

  // The checks sample the reset in their disable condition.
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) !vis_start || entries != 2'd2 || pop);
  assert property (@(posedge clk) disable iff (!rst_n) !th_retire || entries != 2'd0);
  // verilator lint_on SYNCASYNCNET

endmodule
