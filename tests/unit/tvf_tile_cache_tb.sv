// Tile cache unit testbench
`timescale 1ns/1ps

module tvf_tile_cache_tb;

  localparam int MAX_PHASES = 32;
  localparam int MAX_WRITES = 16384;
  localparam int MAX_READS = 16384;
  localparam int MAX_EXPECT = MAX_READS + 4 * MAX_PHASES;
  localparam int LATENCY = 4;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int REPORT_LIMIT = 10;

  typedef enum logic [1:0] {
    WAITING,
    READING,
    DONE
  } state_t;

  // clock and reset
  logic clk;
  logic rst_n = 1'b0;
  logic running = 1'b0;

  initial begin
    clk = 1'b0;
    forever #4.255 clk = ~clk;
  end

  // fetch of the next cycle, which the tile cache plans its writes around
  logic             ahead_valid = 1'b0;
  logic [10:0]      ahead_x0 = '0;
  logic [10:0]      ahead_x1 = '0;
  logic [4:0]       ahead_slot0 = '0;
  logic [4:0]       ahead_slot1 = '0;
  logic [3:0]       ahead_fx = '0;
  logic [3:0]       ahead_fy = '0;
  logic [3:0][2:0]  ahead_macro;

  // dut ports
  logic             rd_valid = 1'b0;
  logic [10:0]      rd_x0 = '0;
  logic [10:0]      rd_x1 = '0;
  logic [4:0]       rd_slot0 = '0;
  logic [4:0]       rd_slot1 = '0;
  logic [3:0]       rd_fx = '0;
  logic [3:0]       rd_fy = '0;
  logic             wr_valid = 1'b0;
  logic [63:0]      wr_word = '0;
  logic [4:0]       wr_slot = '0;
  logic [7:0]       wr_index = '0;
  logic             wr_last = 1'b0;
  logic             wr_ready;
  logic             px_valid;
  logic [7:0]       px_a;
  logic [7:0]       px_b;
  logic [7:0]       px_c;
  logic [7:0]       px_d;
  logic [3:0]       px_fx;
  logic [3:0]       px_fy;
  logic             row_written;
  logic             wr_busy;
  // The read registers serve BIST and are checked through px_a to px_d only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][63:0] rdata_q;
  /* verilator lint_on UNUSEDSIGNAL */

  tvf_tile_cache dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .rd_valid(rd_valid),
    .rd_x0(rd_x0),
    .rd_x1(rd_x1),
    .rd_slot0(rd_slot0),
    .rd_slot1(rd_slot1),
    // every fetch reads its macros here; the top-level bench covers skipped reads
    .rd_reuse(4'd0),
    .next_valid(ahead_valid),
    .next_macro(ahead_macro),
    .next_reuse(4'd0),
    .rd_fx(rd_fx),
    .rd_fy(rd_fy),
    .wr_valid(wr_valid),
    .wr_word(wr_word),
    .wr_slot(wr_slot),
    .wr_index(wr_index),
    .wr_last(wr_last),
    .wr_ready(wr_ready),
    .flush(1'b0),
    // no band control here: the bench orders its own writes and reads, so every row may be written at once
    .write_room(3'd7),
    .bist_mode(1'b0),
    .bist_quiet(1'b0),
    .bist_men(8'd0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_addr(9'd0),
    .bist_din(64'd0),
    .bist_bm(64'd0),
    .px_valid(px_valid),
    .px_a(px_a),
    .px_b(px_b),
    .px_c(px_c),
    .px_d(px_d),
    .px_fx(px_fx),
    .px_fy(px_fy),
    .row_written(row_written),
    .row_closing(),
    .wr_busy(wr_busy),
    .rdata_q(rdata_q)
  );

  assign ahead_macro[0] = {ahead_slot0[0], ahead_x0[4:3]};
  assign ahead_macro[1] = {ahead_slot0[0], ahead_x1[4:3]};
  assign ahead_macro[2] = {ahead_slot1[0], ahead_x0[4:3]};
  assign ahead_macro[3] = {ahead_slot1[0], ahead_x1[4:3]};

  // stimulus and expected trace
  logic [31:0] phase_mem [3 * MAX_PHASES + 1];
  logic [79:0] write_mem [MAX_WRITES];
  logic [47:0] read_mem [MAX_READS];
  logic [47:0] expect_mem [MAX_EXPECT];
  string       stimulus;

  int phases;
  int phase_writes [MAX_PHASES];
  int phase_reads [MAX_PHASES];
  int phase_rows [MAX_PHASES];
  int total_writes;
  int total_rows;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus)) begin
      stimulus = "tests/unit/tile_cache";
    end
    $display("tvf_tile_cache_tb: stimulus from %s", stimulus);
    $readmemh({stimulus, "/phase.hex"}, phase_mem);
    $readmemh({stimulus, "/write.hex"}, write_mem);
    $readmemh({stimulus, "/read.hex"}, read_mem);
    $readmemh({stimulus, "/expect.hex"}, expect_mem);

    // unpack the phase table
    phases = int'(phase_mem[0]);
    if (phases < 1 || phases > MAX_PHASES) begin
      $fatal(1, "FAIL tvf_tile_cache_tb: phase table of %0d phases", phases);
    end
    total_writes = 0;
    for (int p = 0; p < phases; p++) begin
      phase_writes[p] = int'(phase_mem[3 * p + 1]);
      phase_reads[p] = int'(phase_mem[3 * p + 2]);
      phase_rows[p] = int'(phase_mem[3 * p + 3]);
      total_writes += phase_writes[p];
    end
    total_rows = 0;
    for (int i = 0; i < total_writes; i++) begin
      total_rows += int'(write_mem[i][77]);
    end
    $display("tvf_tile_cache_tb: %0d phases, %0d words in %0d rows", phases, total_writes, total_rows);

    // release reset away from the clock edge
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    running = 1'b1;
  end

  // run state
  state_t state = WAITING;
  int cycle = 0;
  int phase = 0;
  int read_pointer = 0;
  int reads_left = 0;
  int expect_pointer = 0;
  int window_first = 0;
  int window_last = 0;
  int window_base = 0;
  int write_pointer = 0;
  int write_limit = 0;
  int rows_done = 0;
  int checked = 0;
  int valid_checked = 0;
  int errors = 0;
  int stalled = 0;
  int finish_cycle = 0;
  logic [40:0] expected;
  logic [39:0] observed;

  // one rising edge of the bench
  task automatic step();
    cycle = cycle + 1;

    // compare the interpolator input register
    observed = {px_a, px_b, px_c, px_d, px_fx, px_fy};
    if (cycle >= window_first && cycle <= window_last) begin
      expected = expect_mem[window_base + cycle - window_first][40:0];
      checked = checked + 1;
      if (expected[40]) begin
        valid_checked = valid_checked + 1;
      end
      if (px_valid !== expected[40] || (expected[40] && observed !== expected[39:0])) begin
        errors = errors + 1;
        if (errors <= REPORT_LIMIT) begin
          $display("tvf_tile_cache_tb: mismatch at cycle %0d, phase %0d, window line %0d: valid %b a %02x b %02x c %02x d %02x fx %x fy %x, expected valid %b a %02x b %02x c %02x d %02x fx %x fy %x",
                   cycle, phase - 1, cycle - window_first, px_valid, px_a, px_b, px_c, px_d, px_fx, px_fy,
                   expected[40], expected[39:32], expected[31:24], expected[23:16], expected[15:8],
                   expected[7:4], expected[3:0]);
        end
      end
    end else if (px_valid !== 1'b0) begin
      errors = errors + 1;
      if (errors <= REPORT_LIMIT) begin
        $display("tvf_tile_cache_tb: px_valid at cycle %0d outside a read window", cycle);
      end
    end

    // count completed rows
    if (row_written) begin
      rows_done = rows_done + 1;
      if (rows_done > total_rows) begin
        errors = errors + 1;
        $display("tvf_tile_cache_tb: row_written pulse %0d of %0d rows at cycle %0d", rows_done, total_rows, cycle);
      end
    end

    // take the accepted word
    if (wr_valid && wr_ready) begin
      write_pointer = write_pointer + 1;
    end
    if (wr_valid && !wr_ready) begin
      stalled = stalled + 1;
    end

    // start phases and drive reads
    case (state)
      WAITING: begin
        ahead_valid <= 1'b0;
        if (phase == phases) begin
          if (rows_done == total_rows && write_pointer == total_writes && !wr_busy && cycle > window_last) begin
            state = DONE;
            finish_cycle = cycle + 2 * LATENCY;
          end
        end else if (rows_done >= phase_rows[phase] && cycle >= window_last) begin
          $display("tvf_tile_cache_tb: cycle %0d phase %0d: %0d read cycles, %0d writes, %0d rows written so far",
                   cycle, phase, phase_reads[phase], phase_writes[phase], rows_done);
          write_limit = write_limit + phase_writes[phase];
          if (phase_reads[phase] > 0) begin
            window_first = cycle + 2;
            window_last = cycle + phase_reads[phase] + LATENCY + 1;
            window_base = expect_pointer;
            expect_pointer = expect_pointer + phase_reads[phase] + LATENCY;
            reads_left = phase_reads[phase];
            state = READING;
          end
          phase = phase + 1;
        end
      end
      READING: begin
      end
      DONE: begin
        if (cycle == finish_cycle) begin
          $display("tvf_tile_cache_tb: %0d cycles, %0d window cycles checked (%0d valid), %0d words written, wr_ready low on %0d offered cycles",
                   cycle, checked, valid_checked, write_pointer, stalled);
          if (errors == 0) begin
            $display("PASS tvf_tile_cache_tb");
            $finish;
          end else begin
            $fatal(1, "FAIL tvf_tile_cache_tb: %0d mismatches", errors);
          end
        end
      end
      default: begin
        state = WAITING;
      end
    endcase

    if (state == READING) begin
      if (reads_left > 0) begin
        ahead_valid <= read_mem[read_pointer][40];
        ahead_x0 <= read_mem[read_pointer][39:29];
        ahead_x1 <= read_mem[read_pointer][28:18];
        ahead_slot0 <= read_mem[read_pointer][17:13];
        ahead_slot1 <= read_mem[read_pointer][12:8];
        ahead_fx <= read_mem[read_pointer][7:4];
        ahead_fy <= read_mem[read_pointer][3:0];
        read_pointer = read_pointer + 1;
        reads_left = reads_left - 1;
      end else begin
        ahead_valid <= 1'b0;
        state = WAITING;
      end
    end

    // offer the next word
    if (write_pointer < write_limit) begin
      wr_valid <= 1'b1;
      wr_last <= write_mem[write_pointer][77];
      wr_slot <= write_mem[write_pointer][76:72];
      wr_index <= write_mem[write_pointer][71:64];
      wr_word <= write_mem[write_pointer][63:0];
    end else begin
      wr_valid <= 1'b0;
    end

    if (cycle > WATCHDOG_CYCLES) begin
      $fatal(1, "FAIL tvf_tile_cache_tb: timeout in phase %0d with %0d of %0d rows written", phase, rows_done, total_rows);
    end
  endtask

  always @(posedge clk) begin
    if (running) begin
      step();
    end
  end

  // issue the planned fetch a cycle later
  always @(posedge clk) begin
    rd_valid <= ahead_valid;
    rd_x0 <= ahead_x0;
    rd_x1 <= ahead_x1;
    rd_slot0 <= ahead_slot0;
    rd_slot1 <= ahead_slot1;
    rd_fx <= ahead_fx;
    rd_fy <= ahead_fy;
  end

endmodule

