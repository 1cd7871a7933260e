// Tile cache
module tvf_tile_cache
  import tvf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // fetch from the warp address register
  input  logic             rd_valid,
  input  logic [10:0]      rd_x0,
  input  logic [10:0]      rd_x1,
  input  logic [4:0]       rd_slot0,
  input  logic [4:0]       rd_slot1,
  input  logic [3:0]       rd_reuse,
  input  logic             next_valid,
  input  logic [3:0][2:0]  next_macro,
  input  logic [3:0]       next_reuse,
  input  logic [3:0]       rd_fx,
  input  logic [3:0]       rd_fy,

  // visible words
  input  logic             wr_valid,
  input  logic [63:0]      wr_word,
  input  logic [4:0]       wr_slot,
  input  logic [7:0]       wr_index,
  input  logic             wr_last,
  output logic             wr_ready,
  input  logic             flush,
  input  logic [2:0]       write_room,

  // memory test
  input  logic             bist_mode,
  input  logic             bist_quiet,
  input  logic [7:0]       bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic [63:0]      bist_din,
  input  logic [63:0]      bist_bm,

  // interpolator input register
  output logic             px_valid,
  output logic [7:0]       px_a,
  output logic [7:0]       px_b,
  output logic [7:0]       px_c,
  output logic [7:0]       px_d,
  output logic [3:0]       px_fx,
  output logic [3:0]       px_fy,

  output logic             row_written,
  output logic             row_closing,
  output logic             wr_busy,
  output logic [3:0][63:0] rdata_q
);

  localparam int MACROS = 8;
  localparam int BANKS = 4;
  localparam int DEPTH = 4;

  typedef struct packed {
    logic       valid;
    logic [3:0] x0;
    logic [3:0] x1;
    logic       odd0;
    logic       odd1;
    logic [3:0] fx;
    logic [3:0] fy;
  } select_t;

  typedef struct packed {
    logic [4:0] slot;
    logic [7:0] index;
    logic [8:0] address;
    logic       last;
  } tag_t;

  typedef struct packed {
    logic       valid;
    logic       odd0;
    logic       odd1;
    logic       word0;
    logic       word1;
    logic [3:0] fx;
    logic [3:0] fy;
  } assemble_t;

  logic [DEPTH-1:0][63:0] buffer_word;
  tag_t [DEPTH-1:0]    buffer_tag;
  logic [DEPTH-1:0]    buffer_clk;
  logic [DEPTH-1:0]    buffer_load;
  logic [DEPTH-1:0]    buffer_shift;
  logic [1:0]          head;
  logic [1:0]          tail;
  logic [2:0]          count;
  logic                push;
  logic                write_fire;
  logic                row_done;
  logic                write_valid;
  logic [1:0]          write_offset;
  logic [1:0]          write_entry;
  logic [MACROS-1:0]   write_macro;
  logic [8:0]          write_address;
  logic                write_last;
  logic [4:0]          write_slot;
  logic [BAND_ROWS-1:0] open_slots;
  tag_t [DEPTH-1:0]    queue_tag;
  tag_t [DEPTH-1:0]    next_tag;
  logic [2:0]          next_count;
  logic [DEPTH-1:0]    next_free;
  logic                choice_valid;
  logic [1:0]          choice_offset;
  tag_t                choice_tag;
  tag_t                push_tag;

  logic [3:0][2:0]     fetch_macro;
  logic [3:0][8:0]     fetch_address;
  logic                served;
  logic                served_next;
  logic [3:0]          fresh;
  logic [MACROS-1:0]   next_fresh;
  logic [MACROS-1:0]   read_hit;
  logic [MACROS-1:0]   read_fresh;
  logic [MACROS-1:0][8:0] read_address;

  logic [MACROS-1:0]   men;
  logic [MACROS-1:0]   wen;
  logic [MACROS-1:0][8:0] addr;
  logic [63:0]         din;
  logic [63:0]         bm;
  logic [MACROS-1:0][63:0] dout;
  logic [MACROS-1:0]   read_start;
  logic [MACROS-1:0]   read_use;
  logic [MACROS-1:0]   held_valid;
  logic [MACROS-1:0][8:0] held_address;

  select_t             select_1;
  select_t             select_2;
  logic [BANKS-1:0]    take_0;
  logic [BANKS-1:0]    take_1;
  logic [BANKS-1:0][7:0] pixel_0;
  logic [BANKS-1:0][7:0] pixel_1;
  assemble_t           assemble;

  // Slot pairs are 40 words apart: (slot >> 1) * 40 + (word >> 2).
  function automatic logic [8:0] macro_address(input logic [3:0] slot_pair, input logic [5:0] group);
    macro_address = {slot_pair, 5'd0} + {2'd0, slot_pair, 3'd0} + {3'd0, group};
  endfunction

  // write buffer

  assign push = wr_valid & wr_ready;

  // The macro address is formed on entry, to keep its adder out of the write pick.
  assign push_tag = '{slot: wr_slot, index: wr_index, address: macro_address(wr_slot[4:1], wr_index[7:2]),
                      last: wr_last};
  assign wr_ready = count != 3'(DEPTH);
  assign wr_busy = count != 3'd0;
  assign write_entry = head + write_offset;

  // A word written out of order closes its gap by moving every older word up one entry, so the entries stay
  // contiguous from head to tail.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    localparam logic [1:0] ENTRY = 2'(i);
    localparam logic [1:0] BEFORE = 2'(i + DEPTH - 1);

    logic [1:0] offset;
    logic [63:0] word;
    tag_t tag;

    assign offset = ENTRY - head;
    assign buffer_load[i] = push & (tail == ENTRY);
    assign buffer_shift[i] = write_fire & (offset != 2'd0) & (offset <= write_offset);

    tvf_clock_gate u_gate (
      .clk(clk),
      .enable(buffer_load[i] | buffer_shift[i]),
      .test_enable(scan_en),
      .gclk(buffer_clk[i])
    );

    always_ff @(posedge buffer_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
        tag <= '0;
      end else if (buffer_shift[i]) begin
        word <= buffer_word[BEFORE];
        tag <= buffer_tag[BEFORE];
        tag.last <= buffer_tag[BEFORE].last | (write_last & (offset == write_offset));
      end else begin
        word <= wr_word;
        tag <= push_tag;
      end
    end

    assign buffer_word[i] = word;
    assign buffer_tag[i] = tag;
    assign queue_tag[i] = buffer_tag[2'(head + ENTRY)];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else if (flush) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (write_fire) begin
        head <= head + 2'd1;
      end
      count <= next_count;
    end
  end

  // Queue as it stands after this cycle's write and push, oldest first
  assign next_count = count + 3'(push) - 3'(write_fire);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_fire && 2'(i) >= write_offset && i < DEPTH - 1) begin
        next_tag[i] = queue_tag[i + 1];
      end else begin
        next_tag[i] = queue_tag[i];
      end
      if (write_fire && 3'(i) + 3'd1 == 3'(write_offset)) begin
        next_tag[i].last = queue_tag[i].last | write_last;
      end
      if (push && 3'(i) == next_count - 3'd1) begin
        next_tag[i] = push_tag;
      end
    end
  end

  // A word may go in only while its row is below band control's write limit: the entry's row lies as many rows past
  // the rows counted so far as there are last flags older than it. A row is counted from the cycle in which its last
  // word is written, since row_written is raised from the choice a cycle ahead.
  assign row_done = write_fire & write_last & (write_offset == 2'd0);

  // Choose the next word to write as the oldest one whose macro the next fetch leaves free. The choice is exact, so
  // the write needs no check against the fetch and the enables see only registers and the fetch decode. A row's last
  // word that goes before older words hands its flag to the word just older than it, so row_written rises when the
  // flag leaves the oldest entry, after the whole row. A flag never overtakes another, so each entry holds at most
  // one.
  always_comb begin
    logic older_last;
    logic [2:0] rows_ahead;
    older_last = 1'b0;
    rows_ahead = '0;
    for (int i = 0; i < DEPTH; i++) begin
      logic [MACROS-1:0] macro;
      macro = MACROS'(1) << {next_tag[i].slot[0], next_tag[i].index[1:0]};
      next_free[i] = 3'(i) < next_count && (macro & next_fresh) == '0 && !(next_tag[i].last && older_last)
                     && rows_ahead < write_room;
      older_last = older_last | next_tag[i].last;
      rows_ahead = rows_ahead + 3'(next_tag[i].last);
    end
    choice_valid = next_free != '0;
    choice_offset = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (next_free[i]) begin
        choice_offset = 2'(i);
      end
    end
    choice_tag = next_tag[choice_offset];
  end

  // The row's last word goes in next cycle, when nothing but the BIST flush can stop it. Band control is cleared
  // before the thermal side issues again after BIST, so a row counted early there is never read.
  assign row_closing = choice_valid & choice_tag.last & (choice_offset == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_offset <= '0;
      write_macro <= '0;
      write_address <= '0;
      write_last <= 1'b0;
      write_slot <= '0;
    end else if (flush) begin
      write_valid <= 1'b0;
      write_offset <= '0;
    end else begin
      write_valid <= choice_valid;
      write_offset <= choice_offset;
      write_macro <= MACROS'(1) << {choice_tag.slot[0], choice_tag.index[1:0]};
      write_address <= choice_tag.address;
      write_last <= choice_tag.last;
      write_slot <= choice_tag.slot;
    end
  end

  // map the four fetch words to macros
  assign fetch_macro[0] = {rd_slot0[0], rd_x0[4:3]};
  assign fetch_macro[1] = {rd_slot0[0], rd_x1[4:3]};
  assign fetch_macro[2] = {rd_slot1[0], rd_x0[4:3]};
  assign fetch_macro[3] = {rd_slot1[0], rd_x1[4:3]};
  assign fetch_address[0] = macro_address(rd_slot0[4:1], rd_x0[10:5]);
  assign fetch_address[1] = macro_address(rd_slot0[4:1], rd_x1[10:5]);
  assign fetch_address[2] = macro_address(rd_slot1[4:1], rd_x0[10:5]);
  assign fetch_address[3] = macro_address(rd_slot1[4:1], rd_x1[10:5]);

  // A word that the fetch before read is still in its macro's read register, provided that fetch was served.
  assign served_next = rd_valid & ~bist_quiet & ~bist_mode & ~flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served <= 1'b0;
    end else begin
      served <= served_next;
    end
  end

  assign fresh = ~(rd_reuse & {4{served}});

  // macros that the next fetch will access
  always_comb begin
    next_fresh = '0;
    for (int f = 0; f < 4; f++) begin
      if (next_valid && !(next_reuse[f] && served_next)) begin
        next_fresh[next_macro[f]] = 1'b1;
      end
    end
  end

  // Words of one fetch that share a macro are the same word, so the lowest match gives the address.
  always_comb begin
    read_hit = '0;
    read_fresh = '0;
    read_address = '0;
    for (int m = 0; m < MACROS; m++) begin
      for (int f = 3; f >= 0; f--) begin
        if (rd_valid && fetch_macro[f] == 3'(m)) begin
          read_hit[m] = 1'b1;
          read_fresh[m] = fresh[f];
          read_address[m] = fetch_address[f];
        end
      end
    end
  end

  // The chosen word's macro is free of reads by construction.
  assign write_fire = write_valid & ~bist_quiet & ~bist_mode & ~flush;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      wen[m] = write_fire & write_macro[m];
      men[m] = ~bist_quiet & (read_fresh[m] | wen[m]);
      addr[m] = read_fresh[m] ? read_address[m] : write_address;
    end
  end

  // BIST data and mask share the functional nets
  assign din = bist_mode ? bist_din : buffer_word[write_entry];
  assign bm = bist_mode ? bist_bm : '1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_written <= 1'b0;
    end else if (flush) begin
      row_written <= 1'b0;
    end else begin
      row_written <= row_closing;
    end
  end

  // macros
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    tvf_sram_512x64 u_sram (
      .clk(clk),
      .men(men[m]),
      .wen(wen[m]),
      .ren(read_fresh[m]),
      .addr(addr[m]),
      .din(din),
      .bm(bm),
      .dout(dout[m]),
      .bist_en(bist_mode),
      .bist_men(bist_men[m]),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr)
    );

    assign read_start[m] = bist_mode ? (bist_men[m] & bist_ren) : (men[m] & read_fresh[m]);
    assign read_use[m] = bist_mode ? (bist_men[m] & bist_ren) : read_hit[m];
  end

  // carry the pixel selects to the read registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_1 <= '0;
      select_2 <= '0;
    end else begin
      select_1.valid <= rd_valid;
      select_1.x0 <= rd_x0[3:0];
      select_1.x1 <= rd_x1[3:0];
      select_1.odd0 <= rd_slot0[0];
      select_1.odd1 <= rd_slot1[0];
      select_1.fx <= rd_fx;
      select_1.fy <= rd_fy;
      select_2 <= select_1;
    end
  end

  // Logical bank {slot[0], word[0]} holds macros {slot[0], 0, word[0]} and {slot[0], 1, word[0]}. Each bank
  // registers the pixels at x0 and x1 of its own row and word, so that only 16 bits leave it toward the
  // interpolator.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int LOWER = (bank / 2) * 4 + (bank % 2);
    localparam int UPPER = LOWER + 2;
    localparam logic ODD = 1'(bank / 2);
    localparam logic WORD = 1'(bank % 2);

    logic row_read;

    assign row_read = select_2.odd0 == ODD || select_2.odd1 == ODD;
    assign take_0[bank] = select_2.valid & row_read & (select_2.x0[3] == WORD);
    assign take_1[bank] = select_2.valid & row_read & (select_2.x1[3] == WORD);

    tvf_cache_bank u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .read_start({read_start[UPPER], read_start[LOWER]}),
      .read_use({read_use[UPPER], read_use[LOWER]}),
      .dout({dout[UPPER], dout[LOWER]}),
      .take_0(take_0[bank]),
      .take_1(take_1[bank]),
      .index_0(select_2.x0[2:0]),
      .index_1(select_2.x1[2:0]),
      .pixel_0(pixel_0[bank]),
      .pixel_1(pixel_1[bank]),
      .bank_word(rdata_q[bank])
    );
  end

  // Carry the row and word parities to the last stage. An idle cycle gives zeros, so unread macros never reach
  // the interpolator.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assemble <= '0;
    end else if (select_2.valid) begin
      assemble.valid <= 1'b1;
      assemble.odd0 <= select_2.odd0;
      assemble.odd1 <= select_2.odd1;
      assemble.word0 <= select_2.x0[3];
      assemble.word1 <= select_2.x1[3];
      assemble.fx <= select_2.fx;
      assemble.fy <= select_2.fy;
    end else begin
      assemble <= '0;
    end
  end

  // interpolator input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
      px_a <= '0;
      px_b <= '0;
      px_c <= '0;
      px_d <= '0;
      px_fx <= '0;
      px_fy <= '0;
    end else begin
      px_valid <= assemble.valid;
      px_a <= pixel_0[{assemble.odd0, assemble.word0}];
      px_b <= pixel_1[{assemble.odd0, assemble.word1}];
      px_c <= pixel_0[{assemble.odd1, assemble.word0}];
      px_d <= pixel_1[{assemble.odd1, assemble.word1}];
      px_fx <= assemble.fx;
      px_fy <= assemble.fy;
    end
  end

  // The checks sample the reset in their disable condition.
  // verilator lint_off SYNCASYNCNET

  // Compare with the fetch of CACHE_LATENCY edges ago only if the reset was high at each of those edges, because a
  // reset as short as one edge clears the fetches in flight.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, CACHE_LATENCY))
                   || px_valid == $past(rd_valid, CACHE_LATENCY));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, CACHE_LATENCY))
                   || !px_valid || (px_fx == $past(rd_fx, CACHE_LATENCY) && px_fy == $past(rd_fy, CACHE_LATENCY)));

  // one word per macro and fetch
  assert property (@(posedge clk) disable iff (!rst_n) !rd_valid || rd_x1 == rd_x0 || rd_x1 == rd_x0 + 11'd1);
  assert property (@(posedge clk) disable iff (!rst_n) !rd_valid || rd_slot1 == rd_slot0 || rd_slot0[0] != rd_slot1[0]);

  // Track the slots whose new row is partly in the macros, for the check below
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_slots <= '0;
    end else if (flush) begin
      open_slots <= '0;
    end else if (write_fire) begin
      open_slots[write_slot] <= ~(write_last & (write_offset == 2'd0));
    end
  end

  // never read a slot once its next row has begun to overwrite it
  assert property (@(posedge clk) disable iff (!rst_n) !rd_valid || !(open_slots[rd_slot0] || open_slots[rd_slot1]));

  // never write a macro that is read
  assert property (@(posedge clk) disable iff (!rst_n) (wen & read_fresh) == '0);

  // Track the word in each read register and drop it when a write or BIST reaches its address
  for (genvar m = 0; m < MACROS; m++) begin : g_held
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_valid[m] <= 1'b0;
        held_address[m] <= '0;
      end else if (bist_mode) begin
        held_valid[m] <= 1'b0;
      end else if (men[m] && read_fresh[m]) begin
        held_valid[m] <= 1'b1;
        held_address[m] <= read_address[m];
      end else if (wen[m] && write_address == held_address[m]) begin
        held_valid[m] <= 1'b0;
      end
    end

    // a skipped read finds its word in the read register
    assert property (@(posedge clk) disable iff (!rst_n)
                     !(read_hit[m] && !read_fresh[m] && !bist_quiet && !bist_mode)
                     || (held_valid[m] && held_address[m] == read_address[m]));
  end

  // verilator lint_on SYNCASYNCNET

endmodule
