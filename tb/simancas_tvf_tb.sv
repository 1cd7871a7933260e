// Simancas-TVF top-level testbench
`timescale 1ns/1ps

module simancas_tvf_tb;

  // register numbers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_COMMIT = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_FRAME_SIZE = 8'h04;
  localparam logic [7:0] REG_BAND = 8'h05;
  localparam logic [7:0] REG_GAIN = 8'h06;
  localparam logic [7:0] REG_MARGIN = 8'h07;
  localparam logic [7:0] REG_H2 = 8'h0A;
  localparam logic [7:0] REG_H6 = 8'h0E;
  localparam logic [7:0] REG_H7 = 8'h0F;
  localparam logic [7:0] REG_PARALLAX_INIT = 8'h11;
  localparam logic [7:0] REG_PARALLAX_LIMIT = 8'h12;
  localparam logic [7:0] REG_PARALLAX = 8'h18;
  localparam logic [7:0] REG_BEST_SCORE = 8'h19;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h1A;
  localparam logic [31:0] ID_VALUE = 32'h5456_4601;

  // STATUS bits
  localparam int STATUS_FORMAT = 2;
  localparam int STATUS_ABORT = 3;

  // storage sizes
  localparam int THERMAL_CAP = 1 << 17;
  localparam int VISIBLE_CAP = 1 << 15;
  localparam int SETUP_CAP = 2048;
  localparam int FRAME_CAP = 256;
  localparam int GENERATED_CAP = 8192;
  localparam int MACROS = 10;

  // bounds in cycles of the port's own clock
  localparam int ORDINARY_ACK = 2;
  localparam int COMMIT_ACK = 64;
  localparam int BIST_ENTRY_BOUND = 1000;
  localparam int BIST_DISCARD_MAX = 2;
  localparam int BENCH_FRAME_PIXELS = 144;

  // clocks
  real pix_period = 8.51;
  real fab_period = 6.666;
  real cfg_period = 40.0;
  logic pix_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic cfg_clk = 1'b0;
  longint pix_edges = 0;
  longint fab_edges = 0;
  longint cfg_edges = 0;
  realtime cfg_edge_time = -1.0;

  // Pixel reset timed by the configuration clock. Mode 1 asserts it at the instant of an edge, after the clock rises,
  // and mode 2 asserts it 1 ps before the edge. It fires at a given edge or on the acknowledge of a given read.
  int edge_reset_mode = 0;
  longint edge_reset_edge = -1;
  int edge_reset_reads = 0;
  bit edge_reset_fired = 1'b0;
  longint edge_reset_fired_edge = 0;
  logic [31:0] edge_reset_rdata = '0;

  // resets, asserted right after time 0 so that every flop sees an edge
  logic pix_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  longint pix_release_edge = 0;
  longint fab_release_edge = 0;
  longint cfg_release_edge = 0;

  // design ports
  logic [7:0] thermal_data = '0;
  logic thermal_valid = 1'b0;
  logic thermal_sof = 1'b0;
  logic thermal_eol = 1'b0;
  logic thermal_ready;
  logic [31:0] visible_data = '0;
  logic visible_valid = 1'b0;
  logic visible_ready;
  logic [7:0] fused_data;
  logic fused_valid;
  logic fused_sof;
  logic fused_eol;
  logic fused_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [143:0] dma_in_data = '0;
  logic dma_in_valid = 1'b0;
  logic dma_in_ready;
  logic [143:0] dma_out_data;
  logic dma_out_valid;
  logic dma_out_ready = 1'b1;
  logic bist_en = 1'b0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [3:0] bist_sel = '0;
  logic [8:0] bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;
  logic bist_ready;
  logic [63:0] bist_dout;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  simancas_tvf dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .thermal_data(thermal_data),
    .thermal_valid(thermal_valid),
    .thermal_sof(thermal_sof),
    .thermal_eol(thermal_eol),
    .thermal_ready(thermal_ready),
    .visible_data(visible_data),
    .visible_valid(visible_valid),
    .visible_ready(visible_ready),
    .fused_data(fused_data),
    .fused_valid(fused_valid),
    .fused_sof(fused_sof),
    .fused_eol(fused_eol),
    .fused_ready(fused_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .dma_in_data(dma_in_data),
    .dma_in_valid(dma_in_valid),
    .dma_in_ready(dma_in_ready),
    .dma_out_data(dma_out_data),
    .dma_out_valid(dma_out_valid),
    .dma_out_ready(dma_out_ready),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_ready(bist_ready),
    .bist_dout(bist_dout),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock generators; the edge counters move just before each rising edge
  initial begin
    void'($value$plusargs("period_ns=%f", pix_period));
    #1.1;
    forever begin
      #(pix_period / 2.0);
      pix_edges++;
      pix_clk = 1'b1;
      #(pix_period / 2.0);
      pix_clk = 1'b0;
    end
  end

  initial begin
    #2.3;
    forever begin
      #(fab_period / 2.0);
      fab_edges++;
      fab_clk = 1'b1;
      #(fab_period / 2.0);
      fab_clk = 1'b0;
    end
  end

  initial begin
    bit fire;
    #3.7;
    forever begin
      if (edge_reset_mode == 2) begin
        #(cfg_period / 2.0 - 0.001);
        if (edge_reset_due(cfg_edges + 1)) pix_reset_at_edge(cfg_edges + 1);
        #0.001;
      end else begin
        #(cfg_period / 2.0);
      end
      cfg_edges++;
      cfg_edge_time = $realtime;
      fire = edge_reset_mode == 1 && edge_reset_due(cfg_edges);
      cfg_clk = 1'b1;
      if (fire) pix_reset_at_edge(cfg_edges);
      #(cfg_period / 2.0);
      cfg_clk = 1'b0;
    end
  end

  initial begin
    #0.5;
    pix_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  // a domain is quiet in reset and in the two edges of synchroniser release, which scan_mode bypasses
  function automatic bit pix_quiet();
    return !pix_rst_n || (!scan_mode && pix_edges - pix_release_edge <= 2);
  endfunction

  function automatic bit fab_quiet();
    return !fab_rst_n || (!scan_mode && fab_edges - fab_release_edge <= 2);
  endfunction

  function automatic bit cfg_quiet();
    return !cfg_rst_n || (!scan_mode && cfg_edges - cfg_release_edge <= 2);
  endfunction

  // reporting

  int error_count = 0;
  string test_name = "workload";

  task automatic note(input string text);
    $display("%t  %s", $realtime, text);
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      note($sformatf("test %s finished after %0d pixel cycles", test_name, pix_edges));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  task automatic fail(input string text);
    error_count++;
    $display("%t  BENCH FAIL: %s", $realtime, text);
    if (error_count >= 20) begin
      $display("%t  stopping after %0d errors", $realtime, error_count);
      finish_run();
    end
  endtask

  // last resort against a hang that moves no pixel counter
  realtime watchdog_deadline = 5.0e6;
  initial begin
    forever begin
      #20000.0;
      if ($realtime > watchdog_deadline) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        finish_run();
      end
    end
  end

  task automatic extend_watchdog(input real pixel_cycles);
    watchdog_deadline = $realtime + pixel_cycles * pix_period;
  endtask

  // case files

  logic [11:0] thermal_mem [THERMAL_CAP];
  logic [11:0] fused_mem [THERMAL_CAP];
  logic [35:0] visible_mem [VISIBLE_CAP];
  logic [51:0] setup_mem [SETUP_CAP];
  logic [35:0] info_mem [FRAME_CAP + 1];
  logic [67:0] readback_mem [FRAME_CAP];
  logic [35:0] status_mem [FRAME_CAP];

  string case_root = "tests/cases";
  string case_name = "";
  bit case_loaded = 1'b0;
  int frames = 0;
  int frame_width [FRAME_CAP];
  int frame_height [FRAME_CAP];
  bit frame_fuse [FRAME_CAP];
  int thermal_offset [FRAME_CAP + 1];
  int visible_offset [FRAME_CAP + 1];
  int setup_first [FRAME_CAP];
  int setup_count [FRAME_CAP];

  function automatic int signed_byte(input logic [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic int frame_pixels(input int frame);
    return thermal_offset[frame + 1] - thermal_offset[frame];
  endfunction

  function automatic logic [7:0] setup_address(input int line);
    return setup_mem[line][39:32];
  endfunction

  function automatic logic [31:0] setup_data(input int line);
    return setup_mem[line][31:0];
  endfunction

  function automatic logic [15:0] model_parallax(input int frame);
    return readback_mem[frame][63:48];
  endfunction

  function automatic logic [28:0] model_score(input int frame);
    return readback_mem[frame][44:16];
  endfunction

  task automatic load_case(input string name);
    string path;
    int line;
    int last_frame;
    bit broken;

    case_name = name;
    case_loaded = 1'b0;
    broken = 1'b0;

    // fill with marks that no file line can produce
    for (int i = 0; i < THERMAL_CAP; i++) begin
      thermal_mem[i] = 12'hF00;
      fused_mem[i] = 12'hF00;
    end
    for (int i = 0; i < VISIBLE_CAP; i++) begin
      visible_mem[i] = {4'hF, 32'h0};
    end
    for (int i = 0; i < SETUP_CAP; i++) begin
      setup_mem[i] = {4'hF, 48'h0};
    end
    for (int i = 0; i <= FRAME_CAP; i++) begin
      info_mem[i] = {4'hF, 32'h0};
    end
    for (int i = 0; i < FRAME_CAP; i++) begin
      readback_mem[i] = {4'hF, 64'h0};
      status_mem[i] = {4'hF, 32'h0};
    end

    path = {case_root, "/", name, "/info.hex"};
    $readmemh(path, info_mem);
    path = {case_root, "/", name, "/setup.hex"};
    $readmemh(path, setup_mem);
    path = {case_root, "/", name, "/thermal.hex"};
    $readmemh(path, thermal_mem);
    path = {case_root, "/", name, "/visible.hex"};
    $readmemh(path, visible_mem);
    path = {case_root, "/", name, "/fused.hex"};
    $readmemh(path, fused_mem);
    path = {case_root, "/", name, "/readback.hex"};
    $readmemh(path, readback_mem);
    path = {case_root, "/", name, "/status.hex"};
    $readmemh(path, status_mem);

    // frame sizes
    if (info_mem[0][35:32] != 4'h0) begin
      fail($sformatf("case %s: %s/%s/info.hex is missing or empty", name, case_root, name));
      return;
    end
    frames = int'(info_mem[0][31:0]);
    if (frames < 1 || frames >= FRAME_CAP) begin
      fail($sformatf("case %s: %0d frames in info.hex", name, frames));
      return;
    end
    thermal_offset[0] = 0;
    visible_offset[0] = 0;
    for (int f = 0; f < frames; f++) begin
      if (info_mem[f + 1][35:32] != 4'h0) begin
        fail($sformatf("case %s: info.hex ends before frame %0d", name, f));
        return;
      end
      frame_fuse[f] = info_mem[f + 1][31];
      frame_height[f] = int'(info_mem[f + 1][26:16]);
      frame_width[f] = int'(info_mem[f + 1][10:0]);
      if (frame_width[f] < 16 || frame_width[f] > 1280 || frame_width[f] % 8 != 0 || frame_height[f] < 4
          || frame_height[f] > 1024) begin
        fail($sformatf("case %s: frame %0d has size %0dx%0d", name, f, frame_width[f], frame_height[f]));
        return;
      end
      thermal_offset[f + 1] = thermal_offset[f] + frame_width[f] * frame_height[f];
      visible_offset[f + 1] = visible_offset[f] + (frame_fuse[f] ? frame_width[f] * frame_height[f] / 4 : 0);
    end
    if (thermal_offset[frames] >= THERMAL_CAP || visible_offset[frames] >= VISIBLE_CAP) begin
      fail($sformatf("case %s: %0d pixels do not fit the bench", name, thermal_offset[frames]));
      return;
    end

    // pixel files hold exactly the frames that info.hex gives
    for (int i = 0; i < thermal_offset[frames]; i++) begin
      if (thermal_mem[i][11:10] != 2'b00 || fused_mem[i][11:10] != 2'b00) begin
        fail($sformatf("case %s: thermal.hex or fused.hex ends at line %0d of %0d", name, i, thermal_offset[frames]));
        return;
      end
    end
    if (thermal_mem[thermal_offset[frames]][11:10] == 2'b00 || fused_mem[thermal_offset[frames]][11:10] == 2'b00) begin
      fail($sformatf("case %s: thermal.hex or fused.hex is longer than its frames", name));
      broken = 1'b1;
    end
    for (int i = 0; i < visible_offset[frames]; i++) begin
      if (visible_mem[i][35:32] != 4'h0) begin
        fail($sformatf("case %s: visible.hex ends at beat %0d of %0d", name, i, visible_offset[frames]));
        return;
      end
    end
    if (visible_mem[visible_offset[frames]][35:32] == 4'h0) begin
      fail($sformatf("case %s: visible.hex is longer than its fused frames", name));
      broken = 1'b1;
    end
    for (int f = 0; f < frames; f++) begin
      if (readback_mem[f][67:64] != 4'h0 || status_mem[f][35:32] != 4'h0) begin
        fail($sformatf("case %s: readback.hex or status.hex ends before frame %0d", name, f));
        return;
      end
      if (int'(readback_mem[f][15:0]) != f + 1) begin
        fail($sformatf("case %s: readback.hex gives frame count %0d for frame %0d", name, readback_mem[f][15:0], f));
        broken = 1'b1;
      end
    end

    // register writes, grouped by frame
    for (int f = 0; f < frames; f++) begin
      setup_first[f] = 0;
      setup_count[f] = 0;
    end
    line = 0;
    last_frame = 0;
    forever begin
      if (line >= SETUP_CAP || setup_mem[line][51:48] != 4'h0) begin
        fail($sformatf("case %s: setup.hex has no end line", name));
        return;
      end
      if (setup_mem[line][47:40] == 8'hFF) begin
        break;
      end
      if (int'(setup_mem[line][47:40]) < last_frame || int'(setup_mem[line][47:40]) >= frames) begin
        fail($sformatf("case %s: setup.hex line %0d names frame %0d", name, line, setup_mem[line][47:40]));
        return;
      end
      last_frame = int'(setup_mem[line][47:40]);
      if (setup_count[last_frame] == 0) begin
        setup_first[last_frame] = line;
      end
      setup_count[last_frame]++;
      line++;
    end
    if (setup_count[0] == 0) begin
      fail($sformatf("case %s: frame 0 has no register writes", name));
      broken = 1'b1;
    end

    if (!broken) begin
      case_loaded = 1'b1;
    end
    note($sformatf("case %s: %0d frames, %0d thermal pixels, %0d visible beats, %0d register writes", name, frames,
                   thermal_offset[frames], visible_offset[frames], line));
  endtask

  // register map

  function automatic bit is_holding(input logic [7:0] address);
    return address == REG_CTRL || (address >= REG_FRAME_SIZE && address <= REG_PARALLAX_LIMIT);
  endfunction

  function automatic logic [31:0] holding_mask(input logic [7:0] address);
    if (address == REG_CTRL) return 32'h0000_0003;
    if (address == REG_FRAME_SIZE) return 32'h07FF_07F8;
    if (address == REG_BAND) return 32'h0000_FFFF;
    if (address == REG_GAIN) return 32'h0000_00FF;
    if (address == REG_MARGIN) return 32'h1FFF_FFFF;
    if (address == REG_PARALLAX_INIT) return 32'h0000_FFFF;
    if (is_holding(address)) return 32'hFFFF_FFFF;
    return 32'h0;
  endfunction

  function automatic logic [31:0] holding_reset(input logic [7:0] address);
    if (address == REG_FRAME_SIZE) return 32'h0400_0500;
    if (address == REG_BAND) return 32'h0000_07F8;
    if (address == REG_GAIN) return 32'h0000_0010;
    if (address == REG_MARGIN) return 32'h0000_0400;
    if (address == 8'h08 || address == 8'h0C) return 32'h0010_0000;
    if (address == 8'h10) return 32'h1000_0000;
    if (address == REG_PARALLAX_LIMIT) return 32'h0FF0_1FE0;
    return 32'h0;
  endfunction

  function automatic logic [31:0] frame_size_word(input int width, input int height);
    return (32'(height) << 16) | (32'(width / 8) << 3);
  endfunction

  // values the model assumes in the holding registers, rebuilt after a configuration reset
  logic [31:0] model_regs [256];
  bit holding_lost = 1'b0;

  task automatic model_regs_default();
    for (int a = 0; a < 256; a++) begin
      model_regs[a] = holding_reset(8'(a));
    end
  endtask

  // register port master

  bit reg_busy = 1'b0;
  int reg_waiters = 0;
  realtime reg_last_ack_time = -1.0;
  bit reg_in_flight = 1'b0;
  logic [7:0] reg_current_address = '0;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, input int max_latency, input bit poller,
                            input bit abortable);
    int cycles;
    int waited;
    rdata = 32'h0;
    if (!poller) begin
      reg_waiters++;
    end
    while (reg_busy) begin
      @(posedge cfg_clk);
    end
    reg_busy = 1'b1;
    if (!poller) begin
      reg_waiters--;
    end

    // present the request just after a rising edge, in the cycle after the previous acknowledge if there is one
    if ($realtime != reg_last_ack_time) begin
      @(posedge cfg_clk);
      #(cfg_period * 0.1);
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom;
    reg_in_flight = 1'b1;
    reg_current_address = address;

    cycles = 0;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      waited++;
      if (abortable && !cfg_rst_n) begin
        break;
      end
      if (cfg_quiet()) begin
        cycles = 0;
      end else begin
        cycles++;
      end
      if (reg_ack && !cfg_quiet()) begin
        if (cycles < 2 || cycles > max_latency + 1) begin
          fail($sformatf("register %s of 0x%02x acknowledged %0d cycles after the port first saw it (allowed 1 to %0d)",
                         write ? "write" : "read", address, cycles - 1, max_latency));
        end
        rdata = reg_rdata;
        if (write && reg_rdata != 32'h0) begin
          fail($sformatf("reg_rdata is 0x%08x on the acknowledge of a write to 0x%02x", reg_rdata, address));
        end
        break;
      end
      if (waited == 2000) begin
        fail($sformatf("register %s of 0x%02x never acknowledged", write ? "write" : "read", address));
        break;
      end
    end
    #(cfg_period * 0.1);
    reg_req = 1'b0;
    reg_in_flight = 1'b0;
    reg_last_ack_time = $realtime;
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored, ORDINARY_ACK, 1'b0, 1'b0);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data, ORDINARY_ACK, 1'b0, 1'b0);
  endtask

  task automatic reg_commit();
    logic [31:0] ignored;
    reg_access(1'b1, REG_COMMIT, 32'h1, ignored, COMMIT_ACK, 1'b0, 1'b0);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string context_text);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected) begin
      fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x", context_text, address, value, expected));
    end
  endtask

  task automatic wait_commit_idle();
    logic [31:0] value;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_COMMIT, value);
      if (value[31:1] != 0) begin
        fail($sformatf("COMMIT reads 0x%08x", value));
      end
      if (!value[0]) begin
        break;
      end
      polls++;
      if (polls == 300) begin
        fail("COMMIT still pending after 300 reads");
        break;
      end
    end
  endtask

  // acknowledge rules of the port
  logic reg_ack_before = 1'b0;
  always @(posedge cfg_clk) begin
    if (cfg_edges >= 2) begin
      if (reg_ack && cfg_quiet()) begin
        fail("reg_ack while the configuration side is in reset");
      end
      if (reg_ack && reg_ack_before) begin
        fail("reg_ack high in two consecutive cycles");
      end
      if (reg_ack && !reg_req) begin
        fail("reg_ack without a request");
      end
    end
    reg_ack_before = reg_ack;
  end

  // readback monitor: polls FRAME_COUNT and checks every new snapshot

  bit readback_enable = 1'b0;
  int readback_mode = 0;          // 0 case frames, 1 frames made by the bench
  int readback_last_count = 0;
  int readback_last_frame = -1;
  bit readback_allow_skip = 1'b0;
  bit readback_lenient_count = 1'b0;
  int readback_abort_frame = -1;
  bit status_unsure = 1'b0;
  bit status_allow_format = 1'b0;
  bit status_format_seen = 1'b0;
  bit status_expect_abort = 1'b0;
  bit status_abort_seen = 1'b0;
  int bench_frames_done = 0;
  int bench_frames_prior = 0;
  longint pix_reset_cfg_edge = -100;
  longint snapshot_start_edge = 0;
  logic [15:0] bench_parallax = '0;
  longint readback_change_edge = 0;

  initial begin
    forever begin
      @(posedge cfg_clk);
      if (readback_enable && !reg_busy && reg_waiters == 0 && cfg_rst_n) begin
        readback_poll();
      end
    end
  end

  task automatic readback_poll();
    logic [31:0] count;
    logic [31:0] parallax;
    logic [31:0] score;
    logic [31:0] status;
    logic [31:0] count_again;
    logic [31:0] ignored;
    snapshot_start_edge = cfg_edges;
    reg_access(1'b0, REG_FRAME_COUNT, 32'h0, count, ORDINARY_ACK, 1'b1, 1'b0);
    if (int'(count) == readback_last_count) begin
      return;
    end
    reg_access(1'b0, REG_PARALLAX, 32'h0, parallax, ORDINARY_ACK, 1'b1, 1'b0);
    reg_access(1'b0, REG_BEST_SCORE, 32'h0, score, ORDINARY_ACK, 1'b1, 1'b0);
    reg_access(1'b0, REG_STATUS, 32'h0, status, ORDINARY_ACK, 1'b1, 1'b0);
    reg_access(1'b0, REG_FRAME_COUNT, 32'h0, count_again, ORDINARY_ACK, 1'b1, 1'b0);
    if (count_again != count || !readback_enable) begin
      return;
    end
    readback_change_edge = cfg_edges;
    check_readback(int'(count), parallax, score, status);
    readback_last_count = int'(count);

    // clear what was read, and make sure no later readback landed in between
    if (status[3:0] != 4'h0) begin
      reg_access(1'b1, REG_STATUS, {28'h0, status[3:0]}, ignored, ORDINARY_ACK, 1'b1, 1'b0);
      reg_access(1'b0, REG_FRAME_COUNT, 32'h0, count_again, ORDINARY_ACK, 1'b1, 1'b0);
      if (count_again != count) begin
        status_unsure = 1'b1;
      end
    end
  endtask

  task automatic check_readback(input int count, input logic [31:0] parallax, input logic [31:0] score,
                                input logic [31:0] status);
    int frame;
    bit matched;
    logic [1:0] expected_status;
    logic [15:0] expected_parallax;

    if (parallax[31:16] != 0 || score[31:29] != 0 || status[31:4] != 0 || count > 32'hFFFF) begin
      fail($sformatf("readback with unused bits set: PARALLAX 0x%08x BEST_SCORE 0x%08x STATUS 0x%08x FRAME_COUNT 0x%08x",
                     parallax, score, status, count));
    end
    if (status[STATUS_FORMAT]) begin
      status_format_seen = 1'b1;
      if (!status_allow_format) begin
        fail($sformatf("STATUS.THERMAL_FORMAT set at frame count %0d with a well-formed thermal stream", count));
      end
    end
    if (status[STATUS_ABORT]) begin
      status_abort_seen = 1'b1;
      if (!status_expect_abort) begin
        fail($sformatf("STATUS.BIST_ABORT set at frame count %0d with no BIST", count));
      end
    end

    // cleared registers
    if (count == 0) begin
      if (parallax != 0 || score != 0) begin
        fail($sformatf("FRAME_COUNT reads 0 but PARALLAX is 0x%08x and BEST_SCORE 0x%08x", parallax, score));
      end
      return;
    end

    // frames made by the bench never fuse
    if (readback_mode == 1) begin
      // a readback may still land in the cycles before the configuration side sees a pixel reset
      if (count > bench_frames_done && snapshot_start_edge <= pix_reset_cfg_edge + 6 && count <= bench_frames_prior) begin
        note($sformatf("FRAME_COUNT %0d read just after the pixel reset", count));
        return;
      end
      if (count > bench_frames_done || count < readback_last_count) begin
        fail($sformatf("FRAME_COUNT reads %0d after %0d frames since the pixel reset (last read %0d)", count,
                       bench_frames_done, readback_last_count));
      end
      if (parallax[15:0] != bench_parallax || score != 0 || status[1:0] != 2'b00 || status[STATUS_ABORT]) begin
        fail($sformatf("readback of unfused frame %0d: PARALLAX 0x%04x BEST_SCORE %0d STATUS 0x%x, expected 0x%04x, 0, 0",
                       count, parallax[15:0], score, status, bench_parallax));
      end
      return;
    end

    // case frames
    frame = count - 1;
    matched = frame >= 0 && frame < frames && parallax[15:0] == model_parallax(frame)
              && score[28:0] == model_score(frame);
    if (!matched && readback_lenient_count && frame + 1 < frames && parallax[15:0] == model_parallax(frame + 1)
        && score[28:0] == model_score(frame + 1)) begin
      frame = frame + 1;
      matched = 1'b1;
    end
    if (!matched && readback_abort_frame >= 0 && count <= readback_abort_frame + 1
        && parallax[15:0] == model_parallax(readback_abort_frame - 1)) begin
      note($sformatf("readback of the abandoned frame: FRAME_COUNT %0d, BEST_SCORE %0d", count, score));
      status_unsure = 1'b1;
      return;
    end
    if (frame < 0 || frame >= frames) begin
      fail($sformatf("case %s: FRAME_COUNT reads %0d with %0d frames", case_name, count, frames));
      return;
    end
    expected_parallax = model_parallax(frame);
    if (!matched) begin
      fail($sformatf("case %s frame %0d readback: PARALLAX (%0d, %0d) BEST_SCORE %0d, model (%0d, %0d) BEST_SCORE %0d",
                     case_name, frame, signed_byte(parallax[7:0]), signed_byte(parallax[15:8]), score,
                     signed_byte(expected_parallax[7:0]), signed_byte(expected_parallax[15:8]), model_score(frame)));
    end
    if (count != readback_last_count + 1 && !readback_allow_skip) begin
      fail($sformatf("case %s: FRAME_COUNT went from %0d to %0d", case_name, readback_last_count, count));
    end
    expected_status = status_mem[frame][1:0];
    if (status_unsure) begin
      status_unsure = 1'b0;
    end else if (status[1:0] != expected_status) begin
      fail($sformatf("case %s frame %0d: STATUS reads 0x%x, model sets CLAMP %0d RECIP_RANGE %0d", case_name, frame,
                     status[3:0], expected_status[0], expected_status[1]));
    end
    if (frame > readback_last_frame) begin
      readback_last_frame = frame;
    end
    note($sformatf("case %s frame %0d readback: FRAME_COUNT %0d, parallax (%0d, %0d), best score %0d, status 0x%x", case_name,
                   frame, count, signed_byte(parallax[7:0]), signed_byte(parallax[15:8]), score, status[3:0]));
  endtask

  // thermal source

  int thermal_next = 0;
  int thermal_limit = 0;
  bit thermal_generated = 1'b0;
  bit thermal_pause = 1'b0;
  int thermal_gap_percent = 0;
  longint thermal_accepts = 0;
  logic [9:0] generated_thermal [GENERATED_CAP];

  always @(posedge pix_clk) begin
    if (thermal_valid && thermal_ready) begin
      thermal_next++;
      thermal_accepts++;
    end
    if (thermal_pause) begin
      thermal_valid <= 1'b0;
    end else if (thermal_valid && !thermal_ready) begin
      thermal_valid <= 1'b1;
    end else if (thermal_next < thermal_limit && $urandom_range(99) >= thermal_gap_percent) begin
      thermal_valid <= 1'b1;
      if (thermal_generated) begin
        {thermal_sof, thermal_eol, thermal_data} <= generated_thermal[thermal_next];
      end else begin
        {thermal_sof, thermal_eol, thermal_data} <= thermal_mem[thermal_next][9:0];
      end
    end else begin
      thermal_valid <= 1'b0;
    end
  end

  // visible source; junk beats stand in while fusion is off and must never be taken

  int visible_next = 0;
  int visible_limit = 0;
  bit visible_pause = 1'b0;
  bit visible_junk = 1'b0;
  bit visible_showing_junk = 1'b0;
  int visible_gap_percent = 0;
  longint visible_accepts = 0;

  always @(posedge pix_clk) begin
    if (visible_valid && visible_ready) begin
      if (visible_showing_junk) begin
        fail("visible beat taken while fusion is off");
      end else begin
        visible_next++;
        visible_accepts++;
      end
    end
    if (visible_pause || (visible_showing_junk && !visible_junk)) begin
      visible_valid <= 1'b0;
      visible_showing_junk = 1'b0;
    end else if (visible_valid && !visible_ready) begin
      visible_valid <= 1'b1;
    end else if (visible_next < visible_limit && $urandom_range(99) >= visible_gap_percent) begin
      visible_valid <= 1'b1;
      visible_data <= visible_mem[visible_next][31:0];
      visible_showing_junk = 1'b0;
    end else if (visible_junk) begin
      visible_valid <= 1'b1;
      visible_data <= $urandom;
      visible_showing_junk = 1'b1;
    end else begin
      visible_valid <= 1'b0;
      visible_showing_junk = 1'b0;
    end
  end

  // fused sink and checker

  int fused_mode = 0;             // 0 case, 1 queue, 2 capture, 3 nothing expected
  int fused_next = 0;
  int fused_frame = 0;
  int fused_mismatches = 0;
  int fused_realign_frame = -1;
  int fused_gap_percent = 0;
  longint fused_count = 0;
  logic [9:0] fused_expect_queue [$];
  logic [9:0] fused_capture [$];
  longint capture_cfg_edge = 0;
  longint frame_first_edge [FRAME_CAP];
  longint frame_last_edge [FRAME_CAP];
  longint fused_last_edge = 0;
  int frame_mismatches [FRAME_CAP];
  int frame_gaps [FRAME_CAP];
  int frame_idle [FRAME_CAP];
  localparam int GAP_LIST = 8;
  int frame_gap_pixel [FRAME_CAP][GAP_LIST];
  int frame_gap_idle [FRAME_CAP][GAP_LIST];
  bit fused_stalled = 1'b0;
  logic [9:0] fused_stalled_item = '0;

  function automatic string pixel_place(input int index);
    int frame;
    int in_frame;
    frame = 0;
    while (frame < frames - 1 && index >= thermal_offset[frame + 1]) begin
      frame++;
    end
    in_frame = index - thermal_offset[frame];
    return $sformatf("frame %0d x %0d y %0d", frame, in_frame % frame_width[frame], in_frame / frame_width[frame]);
  endfunction

  task automatic take_fused(input logic [9:0] item);
    logic [9:0] expected;
    fused_count++;
    case (fused_mode)
      0: begin
        if (fused_realign_frame >= 0 && item[9] && fused_frame == fused_realign_frame
            && fused_next > thermal_offset[fused_frame] && fused_next < thermal_offset[fused_frame + 1]) begin
          note($sformatf("fused frame %0d ended early after %0d of %0d pixels", fused_frame,
                         fused_next - thermal_offset[fused_frame], frame_pixels(fused_frame)));
          fused_next = thermal_offset[fused_frame + 1];
          fused_frame++;
          fused_realign_frame = -1;
        end
        if (fused_next >= thermal_offset[frames]) begin
          fail($sformatf("case %s: fused pixel (data %0d sof %0d eol %0d) after the last frame", case_name, item[7:0],
                         item[9], item[8]));
          return;
        end
        expected = fused_mem[fused_next][9:0];
        if (item != expected) begin
          fused_mismatches++;
          frame_mismatches[fused_frame]++;
          if (fused_mismatches <= 3) begin
            fail($sformatf("case %s %s: fused data %0d sof %0d eol %0d, model data %0d sof %0d eol %0d", case_name,
                           pixel_place(fused_next), item[7:0], item[9], item[8], expected[7:0], expected[9],
                           expected[8]));
          end
        end
        if (fused_next == thermal_offset[fused_frame]) begin
          frame_first_edge[fused_frame] = pix_edges;
        end else if (pix_edges != fused_last_edge + 1) begin
          if (frame_gaps[fused_frame] < GAP_LIST) begin
            frame_gap_pixel[fused_frame][frame_gaps[fused_frame]] = fused_next;
            frame_gap_idle[fused_frame][frame_gaps[fused_frame]] = int'(pix_edges - fused_last_edge - 1);
          end
          frame_gaps[fused_frame]++;
          frame_idle[fused_frame] += int'(pix_edges - fused_last_edge - 1);
        end
        fused_last_edge = pix_edges;
        fused_next++;
        if (fused_next == thermal_offset[fused_frame + 1]) begin
          frame_last_edge[fused_frame] = pix_edges;
          note($sformatf("case %s frame %0d: %0d fused pixels out", case_name, fused_frame, frame_pixels(fused_frame)));
          fused_frame++;
        end
      end
      1: begin
        if (fused_expect_queue.size() == 0) begin
          fail($sformatf("fused pixel (data %0d sof %0d eol %0d) beyond the expected ones", item[7:0], item[9], item[8]));
        end else begin
          expected = fused_expect_queue.pop_front();
          if (item != expected) begin
            fused_mismatches++;
            if (fused_mismatches <= 3) begin
              fail($sformatf("unfused frame: fused data %0d sof %0d eol %0d, thermal data %0d sof %0d eol %0d",
                             item[7:0], item[9], item[8], expected[7:0], expected[9], expected[8]));
            end
          end
        end
      end
      2: begin
        fused_capture.push_back(item);
        capture_cfg_edge = cfg_edges;
      end
      default: begin
        fail($sformatf("fused pixel (data %0d sof %0d eol %0d) while none is expected", item[7:0], item[9], item[8]));
      end
    endcase
  endtask

  always @(posedge pix_clk) begin
    if (pix_edges >= 2 && !pix_quiet() && fused_stalled) begin
      if (!fused_valid) begin
        fail("fused_valid fell before the pixel was taken");
      end else if ({fused_sof, fused_eol, fused_data} != fused_stalled_item) begin
        fail("fused pixel changed before it was taken");
      end
    end
    fused_stalled = fused_valid && !fused_ready && !pix_quiet();
    fused_stalled_item = {fused_sof, fused_eol, fused_data};
    if (fused_valid && fused_ready && pix_edges >= 2 && !pix_quiet()) begin
      take_fused({fused_sof, fused_eol, fused_data});
    end
    fused_ready <= $urandom_range(99) >= fused_gap_percent;
  end

  // pass-through source, sink and scoreboard

  bit dma_run = 1'b0;
  bit dma_pause = 1'b0;
  int dma_in_gap_percent = 0;
  int dma_out_gap_percent = 0;
  longint dma_words_made = 0;
  longint dma_word_limit = 0;
  longint dma_words_sent = 0;
  longint dma_words_received = 0;
  longint dma_words_flushed = 0;
  logic [143:0] dma_expect_queue [$];
  bit dma_out_stalled = 1'b0;
  logic [143:0] dma_out_stalled_data = '0;
  bit dma_measure = 1'b0;
  longint dma_last_receive_edge = 0;
  int dma_receive_breaks = 0;
  longint dma_phase_received = 0;
  int dma_input_stalls = 0;
  int dma_mismatches = 0;

  function automatic logic [143:0] dma_word(input longint serial);
    return {32'(serial), $urandom, $urandom, $urandom, 16'($urandom)};
  endfunction

  always @(posedge fab_clk) begin
    // source
    if (dma_in_valid && dma_in_ready) begin
      dma_expect_queue.push_back(dma_in_data);
      dma_words_sent++;
    end
    if (dma_measure && dma_in_valid && !dma_in_ready) begin
      dma_input_stalls++;
    end
    if (dma_pause) begin
      dma_in_valid <= 1'b0;
    end else if (dma_in_valid && !dma_in_ready) begin
      dma_in_valid <= 1'b1;
    end else if (dma_run && (dma_word_limit == 0 || dma_words_made < dma_word_limit)
                 && $urandom_range(99) >= dma_in_gap_percent) begin
      dma_in_valid <= 1'b1;
      dma_in_data <= dma_word(dma_words_made);
      dma_words_made++;
    end else begin
      dma_in_valid <= 1'b0;
    end

    // sink
    if (fab_edges >= 2 && !fab_quiet() && dma_out_stalled) begin
      if (!dma_out_valid) begin
        fail("dma_out_valid fell before the word was taken");
      end else if (dma_out_data != dma_out_stalled_data) begin
        fail("dma_out_data changed before the word was taken");
      end
    end
    dma_out_stalled = dma_out_valid && !dma_out_ready && !fab_quiet();
    dma_out_stalled_data = dma_out_data;
    if (dma_out_valid && dma_out_ready && fab_edges >= 2 && !fab_quiet()) begin
      if (dma_expect_queue.size() == 0) begin
        fail($sformatf("dma word %0d out that never went in", dma_out_data[143:112]));
      end else if (dma_out_data != dma_expect_queue[0]) begin
        dma_mismatches++;
        if (dma_mismatches <= 3) begin
          fail($sformatf("dma word out is serial %0d (0x%036x), expected serial %0d (0x%036x)", dma_out_data[143:112],
                         dma_out_data, dma_expect_queue[0][143:112], dma_expect_queue[0]));
        end
        void'(dma_expect_queue.pop_front());
      end else begin
        void'(dma_expect_queue.pop_front());
      end
      if (dma_measure && dma_phase_received > 0 && dma_last_receive_edge != fab_edges - 1) begin
        dma_receive_breaks++;
      end
      dma_phase_received++;
      dma_last_receive_edge = fab_edges;
      dma_words_received++;
    end
    dma_out_ready <= $urandom_range(99) >= dma_out_gap_percent;
  end

  task automatic dma_drain(input string context_text);
    int cycles;
    dma_run = 1'b0;
    cycles = 0;
    while ((dma_expect_queue.size() != 0 || dma_in_valid) && cycles < 20000) begin
      @(posedge fab_clk);
      cycles++;
    end
    repeat (10) @(posedge fab_clk);
    if (dma_expect_queue.size() != 0) begin
      fail($sformatf("%s: %0d dma words never came out", context_text, dma_expect_queue.size()));
    end
  endtask

  // ports stay closed in reset

  always @(posedge pix_clk) begin
    if (pix_edges >= 2 && pix_quiet()) begin
      if (thermal_ready) fail("thermal_ready high while the pixel side is in reset");
      if (visible_ready) fail("visible_ready high while the pixel side is in reset");
      if (fused_valid) fail("fused_valid high while the pixel side is in reset");
      if (bist_ready) fail("bist_ready high while the pixel side is in reset");
    end
  end

  always @(posedge fab_clk) begin
    if (fab_edges >= 2 && fab_quiet()) begin
      if (dma_in_ready) fail("dma_in_ready high while the pass-through is in reset");
      if (dma_out_valid) fail("dma_out_valid high while the pass-through is in reset");
    end
  end

  // resets

  task automatic on_pix_reset();
    fused_stalled = 1'b0;
    pix_reset_cfg_edge = cfg_edges;
    bench_frames_prior = bench_frames_done;
    bench_frames_done = 0;
    bench_parallax = '0;
  endtask

  task automatic on_cfg_reset();
    holding_lost = 1'b1;
  endtask

  task automatic on_fab_reset();
    dma_words_flushed += dma_expect_queue.size();
    dma_expect_queue.delete();
    dma_out_stalled = 1'b0;
  endtask

  task automatic assert_pix_reset();
    @(posedge pix_clk);
    #(pix_period * 0.3);
    pix_rst_n = 1'b0;
    on_pix_reset();
  endtask

  task automatic release_pix_reset();
    @(posedge pix_clk);
    #(pix_period * 0.4);
    pix_rst_n = 1'b1;
    pix_release_edge = pix_edges;
  endtask

  // edge reset hook, called by the configuration clock just before the edge that it names
  function automatic bit edge_reset_due(input longint number);
    if (edge_reset_mode == 0 || edge_reset_fired) return 1'b0;
    if (edge_reset_edge >= 0) return number == edge_reset_edge;
    if (!(reg_ack && reg_in_flight && !reg_we)) return 1'b0;
    if (edge_reset_reads > 0) begin
      edge_reset_reads--;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic pix_reset_at_edge(input longint number);
    pix_rst_n = 1'b0;
    on_pix_reset();
    edge_reset_fired = 1'b1;
    edge_reset_fired_edge = number;
    edge_reset_rdata = reg_rdata;
  endtask

  task automatic assert_cfg_reset();
    #(cfg_period * 0.3);
    cfg_rst_n = 1'b0;
    on_cfg_reset();
  endtask

  task automatic release_cfg_reset();
    @(posedge cfg_clk);
    #(cfg_period * 0.4);
    cfg_rst_n = 1'b1;
    cfg_release_edge = cfg_edges;
  endtask

  task automatic pulse_cfg_reset(input int edges);
    assert_cfg_reset();
    repeat (edges) @(posedge cfg_clk);
    release_cfg_reset();
  endtask

  task automatic pulse_fab_reset(input int edges);
    @(posedge fab_clk);
    #(fab_period * 0.3);
    fab_rst_n = 1'b0;
    on_fab_reset();
    repeat (edges) @(posedge fab_clk);
    #(fab_period * 0.4);
    fab_rst_n = 1'b1;
    fab_release_edge = fab_edges;
  endtask

  // all three domains together, to start from a known state
  task automatic reset_all();
    thermal_pause = 1'b1;
    visible_pause = 1'b1;
    #(pix_period * 0.37);
    pix_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    on_pix_reset();
    on_cfg_reset();
    on_fab_reset();
    repeat (4) @(posedge cfg_clk);
    fork
      release_pix_reset();
      begin
        @(posedge fab_clk);
        #(fab_period * 0.4);
        fab_rst_n = 1'b1;
        fab_release_edge = fab_edges;
      end
      release_cfg_reset();
    join
    holding_lost = 1'b0;
    thermal_pause = 1'b0;
    visible_pause = 1'b0;
    repeat (4) @(posedge cfg_clk);
  endtask

  // BIST port

  logic [63:0] bist_model [MACROS][512];
  longint bist_due_queue [$];
  logic [63:0] bist_value_queue [$];
  logic [63:0] bist_expect = '0;
  bit bist_known = 1'b0;
  bit bist_check = 1'b0;
  longint bist_en_low_edge = 0;
  bit pixel_inputs_blocked = 1'b0;
  int bist_reads = 0;
  int bist_writes = 0;

  // one request per call, held for one cycle
  task automatic bist_request(input bit men, input bit wen, input bit ren, input logic [3:0] sel,
                              input logic [8:0] address, input logic [63:0] data, input logic [63:0] mask);
    @(posedge pix_clk);
    #(pix_period * 0.1);
    bist_men = men;
    bist_wen = wen;
    bist_ren = ren;
    bist_sel = sel;
    bist_addr = address;
    bist_din = data;
    bist_bm = mask;
    if (men && wen && sel < MACROS) begin
      bist_model[sel][address] = (bist_model[sel][address] & ~mask) | (data & mask);
      bist_writes++;
    end
    if (men && ren && !wen) begin
      // the port samples at the next edge n, the data shows from edge n + 3 and is sampled at n + 4
      bist_due_queue.push_back(pix_edges + 5);
      bist_value_queue.push_back(sel < MACROS ? bist_model[sel][address] : 64'h0);
      bist_reads++;
    end
  endtask

  task automatic bist_idle();
    @(posedge pix_clk);
    #(pix_period * 0.1);
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  always @(posedge pix_clk) begin
    while (bist_due_queue.size() > 0 && bist_due_queue[0] <= pix_edges) begin
      bist_expect = bist_value_queue.pop_front();
      void'(bist_due_queue.pop_front());
      bist_known = 1'b1;
    end
    if (bist_check && bist_known && bist_dout != bist_expect) begin
      fail($sformatf("bist_dout 0x%016x, expected 0x%016x", bist_dout, bist_expect));
    end
    if (pix_edges >= 2 && !pix_quiet() && !bist_en && pix_edges - bist_en_low_edge >= 3 && bist_ready) begin
      fail("bist_ready high while bist_en is low");
    end
    if (pixel_inputs_blocked && (thermal_ready || visible_ready)) begin
      fail($sformatf("input ready in BIST (thermal_ready %0d visible_ready %0d)", thermal_ready, visible_ready));
    end
  end

  // progress: pixels must keep moving while a case runs

  bit progress_watch = 1'b0;
  int progress_limit = 40000;
  longint progress_signature = -1;
  longint progress_edge = 0;

  always @(posedge pix_clk) begin
    longint signature;
    signature = thermal_accepts + visible_accepts + fused_count;
    if (!progress_watch || signature != progress_signature) begin
      progress_signature = signature;
      progress_edge = pix_edges;
    end else if (pix_edges - progress_edge > progress_limit) begin
      fail($sformatf("no pixel moved for %0d cycles: thermal at %s (ready %0d), visible beat %0d of %0d (ready %0d), fused at %s, last readback of frame %0d",
                     progress_limit, thermal_next < thermal_offset[frames] ? pixel_place(thermal_next) : "end",
                     thermal_ready, visible_next, visible_offset[frames], visible_ready,
                     fused_next < thermal_offset[frames] ? pixel_place(fused_next) : "end", readback_last_frame));
      finish_run();
    end
  end

  // case runner

  bit setup_done [FRAME_CAP];
  int thermal_delay [FRAME_CAP];
  int visible_delay [FRAME_CAP];
  bit visible_gate [FRAME_CAP];
  bit thermal_first [FRAME_CAP];
  bit case_abort = 1'b0;
  bit case_finished = 1'b0;
  int early_commit_frame = -1;
  int writes_in_commit_frame = -1;
  int double_commit_frame = -1;
  bit visible_junk_enable = 1'b0;

  // bench state for a fresh case; the design is reset separately
  task automatic clear_case_state();
    thermal_pause = 1'b1;
    visible_pause = 1'b1;
    repeat (2) @(posedge pix_clk);
    for (int f = 0; f < FRAME_CAP; f++) begin
      setup_done[f] = 1'b0;
      thermal_delay[f] = 0;
      visible_delay[f] = 0;
      visible_gate[f] = 1'b0;
      frame_first_edge[f] = 0;
      frame_last_edge[f] = 0;
      frame_mismatches[f] = 0;
      frame_gaps[f] = 0;
      frame_idle[f] = 0;
      thermal_first[f] = 1'b0;
    end
    case_abort = 1'b0;
    case_finished = 1'b0;
    early_commit_frame = -1;
    writes_in_commit_frame = -1;
    double_commit_frame = -1;
    thermal_generated = 1'b0;
    thermal_next = 0;
    thermal_limit = 0;
    visible_next = 0;
    visible_limit = 0;
    visible_junk = 1'b0;
    fused_mode = 0;
    fused_next = 0;
    fused_frame = 0;
    fused_mismatches = 0;
    fused_realign_frame = -1;
    readback_mode = 0;
    readback_last_count = 0;
    readback_last_frame = -1;
    readback_allow_skip = 1'b0;
    readback_lenient_count = 1'b0;
    readback_abort_frame = -1;
    status_unsure = 1'b0;
    status_allow_format = 1'b0;
    status_expect_abort = 1'b0;
    status_abort_seen = 1'b0;
    status_format_seen = 1'b0;
    model_regs_default();
    thermal_pause = 1'b0;
    visible_pause = 1'b0;
  endtask

  task automatic start_case(input string name);
    load_case(name);
    if (!case_loaded) begin
      finish_run();
    end
    clear_case_state();
    reset_all();
    readback_enable = 1'b1;
    extend_watchdog(real'(thermal_offset[frames]) * 8.0 + 200000.0);
  endtask

  task automatic restore_holding();
    note("rewriting the holding registers after the configuration reset");
    for (int a = 1; a <= REG_PARALLAX_LIMIT; a++) begin
      if (is_holding(8'(a))) begin
        reg_write(8'(a), model_regs[a]);
      end
    end
  endtask

  task automatic apply_setup(input int frame);
    logic [7:0] address;
    logic [31:0] data;
    if (visible_junk_enable) begin
      visible_junk = 1'b0;
      repeat (3) @(posedge pix_clk);
    end
    if (holding_lost) begin
      holding_lost = 1'b0;
      restore_holding();
    end
    note($sformatf("case %s frame %0d: %0d register writes", case_name, frame, setup_count[frame]));
    for (int line = setup_first[frame]; line < setup_first[frame] + setup_count[frame]; line++) begin
      address = setup_address(line);
      data = setup_data(line);
      if (address == REG_COMMIT) begin
        reg_commit();
        if (frame == double_commit_frame) begin
          note("a second COMMIT at once, while the first handshake runs");
          reg_commit();
        end
        if (frame == writes_in_commit_frame) begin
          note("holding registers written while the COMMIT handshake runs");
          reg_write(REG_FRAME_SIZE, frame_size_word(frame_width[frame] == 16 ? 24 : 16, 8));
          reg_write(REG_GAIN, ~model_regs[REG_GAIN] & 32'hFF);
          reg_write(REG_H2, $urandom);
          reg_write(REG_BAND, 32'h0000_0AF6);
          wait_commit_idle();
          reg_write(REG_FRAME_SIZE, model_regs[REG_FRAME_SIZE]);
          reg_write(REG_GAIN, model_regs[REG_GAIN]);
          reg_write(REG_H2, model_regs[REG_H2]);
          reg_write(REG_BAND, model_regs[REG_BAND]);
        end
      end else begin
        reg_write(address, data);
        if (is_holding(address)) begin
          model_regs[address] = data & holding_mask(address);
        end
      end
    end
    wait_commit_idle();
    repeat (16) @(posedge pix_clk);
    if (visible_junk_enable && !frame_fuse[frame]) begin
      visible_junk = 1'b1;
    end
  endtask

  task automatic setup_process();
    for (int f = 0; f < frames; f++) begin
      if (!setup_done[f] && setup_count[f] > 0) begin
        if (f > 0 && f - 1 == early_commit_frame) begin
          wait ((visible_next > visible_offset[f - 1] && thermal_next >= thermal_offset[f - 1]) || case_abort);
          note($sformatf("visible frame %0d has begun and its thermal frame is held: COMMIT of frame %0d now", f - 1, f));
        end else if (f > 0 && thermal_first[f - 1]) begin
          wait (thermal_next > thermal_offset[f - 1] || case_abort);
          note($sformatf("thermal frame %0d has begun and its visible frame is held: COMMIT of frame %0d now", f - 1, f));
        end else begin
          wait ((thermal_next >= thermal_offset[f] && visible_next >= visible_offset[f]) || case_abort);
        end
        if (case_abort) begin
          return;
        end
        apply_setup(f);
      end
      setup_done[f] = 1'b1;
    end
  endtask

  task automatic thermal_release_process();
    for (int f = 0; f < frames; f++) begin
      wait (setup_done[f] || case_abort);
      if (f == early_commit_frame && f + 1 < frames) begin
        wait (setup_done[f + 1] || case_abort);
      end

      // offer only the first pixel until the next set is committed
      if (thermal_first[f] && f + 1 < frames) begin
        thermal_limit = thermal_offset[f] + 1;
        wait (setup_done[f + 1] || case_abort);
      end
      if (thermal_delay[f] > 0) begin
        wait (thermal_next >= thermal_offset[f] || case_abort);
        if (frame_fuse[f]) begin
          wait (visible_next > visible_offset[f] || case_abort);
        end
        repeat (thermal_delay[f]) @(posedge pix_clk);
      end
      if (case_abort) begin
        return;
      end
      thermal_limit = thermal_offset[f + 1];
    end
  endtask

  task automatic visible_release_process();
    for (int f = 0; f < frames; f++) begin
      wait ((setup_done[f] && !visible_gate[f] && (!thermal_first[f] || f + 1 >= frames || setup_done[f + 1]))
            || case_abort);
      if (visible_delay[f] > 0 && frame_fuse[f]) begin
        wait ((thermal_next >= thermal_offset[f] && thermal_limit > thermal_offset[f]) || case_abort);
        repeat (visible_delay[f]) @(posedge pix_clk);
      end
      if (case_abort) begin
        return;
      end
      visible_limit = visible_offset[f + 1];
    end
  endtask

  task automatic wait_thermal_at(input int index);
    while (thermal_next < index) begin
      @(posedge pix_clk);
    end
  endtask

  task automatic check_case_pixels();
    if (fused_mismatches > 0) begin
      fail($sformatf("case %s: %0d fused pixels differ from the model", case_name, fused_mismatches));
      for (int f = 0; f < frames; f++) begin
        if (frame_mismatches[f] > 0) begin
          note($sformatf("case %s frame %0d: %0d of %0d fused pixels differ", case_name, f, frame_mismatches[f],
                         frame_pixels(f)));
        end
      end
    end
  endtask

  task automatic run_case();
    progress_watch = 1'b1;
    fork
      setup_process();
      thermal_release_process();
      visible_release_process();
    join
    wait (case_abort || (fused_next >= thermal_offset[frames] && readback_last_frame >= frames - 1));
    if (!case_abort) begin
      repeat (40) @(posedge pix_clk);
      check_case_pixels();
      note($sformatf("case %s: all %0d frames checked", case_name, frames));
    end
    progress_watch = 1'b0;
    case_finished = 1'b1;
  endtask

  // frames made by the bench: unfused, two sizes told apart by their output

  int geometry_width [2] = '{16, 24};
  int geometry_height [2] = '{4, 6};

  task automatic commit_geometry(input int geometry);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_FRAME_SIZE, frame_size_word(geometry_width[geometry], geometry_height[geometry]));
    reg_commit();
    wait_commit_idle();
    repeat (16) @(posedge pix_clk);
  endtask

  function automatic bit capture_is(input int geometry);
    int width;
    int count;
    width = geometry_width[geometry];
    count = width * geometry_height[geometry];
    if (fused_capture.size() != count) return 1'b0;
    for (int i = 0; i < count; i++) begin
      if (fused_capture[i] != {i == 0, i % width == width - 1, generated_thermal[i][7:0]}) return 1'b0;
    end
    return 1'b1;
  endfunction

  // present one frame with the marks of one size, padded so that either size can take it whole
  task automatic bench_frame(input int marks, output int applied);
    int width;
    int height;
    int quiet;
    int cycles;
    width = geometry_width[marks];
    height = geometry_height[marks];
    for (int i = 0; i < BENCH_FRAME_PIXELS; i++) begin
      generated_thermal[i] = {i == 0, i < width * height && i % width == width - 1, 8'($urandom)};
    end
    fused_capture.delete();
    fused_mode = 2;
    thermal_pause = 1'b1;
    @(posedge pix_clk);
    bench_frames_done++;
    thermal_generated = 1'b1;
    thermal_next = 0;
    thermal_limit = BENCH_FRAME_PIXELS;
    thermal_pause = 1'b0;

    cycles = 0;
    while (thermal_next < BENCH_FRAME_PIXELS && cycles < 20000) begin
      @(posedge pix_clk);
      cycles++;
    end
    if (thermal_next < BENCH_FRAME_PIXELS) begin
      fail($sformatf("unfused frame: only %0d of %0d thermal pixels taken", thermal_next, BENCH_FRAME_PIXELS));
    end
    quiet = 0;
    cycles = 0;
    while (quiet < 200 && cycles < 20000) begin
      int earlier;
      earlier = fused_capture.size();
      @(posedge pix_clk);
      cycles++;
      quiet = fused_capture.size() == earlier ? quiet + 1 : 0;
    end

    applied = -1;
    for (int g = 0; g < 2; g++) begin
      if (capture_is(g)) begin
        applied = g;
      end
    end
    if (applied < 0) begin
      int first_eol;
      first_eol = -1;
      foreach (fused_capture[i]) begin
        if (first_eol < 0 && fused_capture[i][8]) first_eol = i;
      end
      fail($sformatf("unfused frame came out as neither 16x4 nor 24x6: %0d pixels, first eol at %0d", fused_capture.size(),
                     first_eol));
    end
  endtask

  // test selection helpers

  string case_list [$];

  task automatic choose_cases(input string defaults);
    string text;
    string item;
    case_list.delete();
    if (!$value$plusargs("case=%s", text)) begin
      text = defaults;
    end
    item = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) == ",") begin
        if (item.len() > 0) case_list.push_back(item);
        item = "";
      end else begin
        item = {item, text.substr(i, i)};
      end
    end
    if (item.len() > 0) case_list.push_back(item);
  endtask

  task automatic run_plain_case(input string name, input int gap_percent);
    start_case(name);
    thermal_gap_percent = gap_percent;
    visible_gap_percent = gap_percent;
    fused_gap_percent = gap_percent;
    run_case();
    thermal_gap_percent = 0;
    visible_gap_percent = 0;
    fused_gap_percent = 0;
  endtask

  // workload: sustained stream, throughput figure

  task automatic test_workload();
    longint span;
    longint figure;
    choose_cases("workload");
    start_case(case_list[0]);
    if (frames < 2) begin
      fail($sformatf("case %s: the throughput figure needs a second frame", case_name));
      finish_run();
    end
    dma_run = 1'b1;
    run_case();
    dma_drain("workload");

    span = frame_last_edge[1] - frame_first_edge[1] + 1;
    figure = 1000 * longint'(frame_pixels(1)) / span;
    note($sformatf("frame 1: %0d fused pixels in %0d cycles", frame_pixels(1), span));
    $display("FIGURE pixels_per_kcycle %0d", figure);
    $display("FIGURE cycles %0d", pix_edges);
    if (figure < 1000) begin
      fail($sformatf("throughput %0d pixels per 1000 cycles, below 1000", figure));
    end
  endtask

  // stalls: random gaps on every stream

  task automatic test_stalls();
    choose_cases("workload,sets");
    foreach (case_list[i]) begin
      start_case(case_list[i]);
      thermal_gap_percent = 30;
      visible_gap_percent = 30;
      fused_gap_percent = 35;
      dma_in_gap_percent = 30;
      dma_out_gap_percent = 35;
      dma_run = 1'b1;
      run_case();
      dma_drain("stalls");
      thermal_gap_percent = 0;
      visible_gap_percent = 0;
      fused_gap_percent = 0;
      dma_in_gap_percent = 0;
      dma_out_gap_percent = 0;
    end
  endtask

  // resets: each domain alone in mid-traffic

  task automatic check_reset_values(input string context_text);
    expect_register(REG_ID, ID_VALUE, context_text);
    expect_register(REG_COMMIT, 32'h0, context_text);
    expect_register(REG_STATUS, 32'h0, context_text);
    for (int a = 1; a <= REG_PARALLAX_LIMIT; a++) begin
      if (is_holding(8'(a))) begin
        expect_register(8'(a), holding_reset(8'(a)), context_text);
      end
    end
  endtask

  task automatic fab_reset_in_traffic();
    longint received;
    int cycles;
    wait (dma_words_received > 20);

    // hold the output so that both slices fill, then reset with the source still presenting
    dma_in_gap_percent = 0;
    dma_out_gap_percent = 100;
    repeat (12) @(posedge fab_clk);
    note($sformatf("fab_rst_n pulsed with %0d words in the slices", dma_expect_queue.size()));
    pulse_fab_reset(6);
    dma_out_gap_percent = 20;
    received = dma_words_received;
    cycles = 0;
    while (dma_words_received < received + 64 && cycles < 5000) begin
      @(posedge fab_clk);
      cycles++;
    end
    dma_in_gap_percent = 20;
    if (dma_words_received < received + 64) begin
      fail($sformatf("pass-through moved %0d words in %0d cycles after its reset", dma_words_received - received, cycles));
    end else begin
      note($sformatf("pass-through restarted in order after losing %0d words in the reset", dma_words_flushed));
    end
  endtask

  task automatic cfg_reset_in_traffic();
    logic [31:0] gain;
    logic [31:0] count_before;
    logic [31:0] count;
    logic [31:0] parallax;
    logic [31:0] score;
    reg_read(REG_FRAME_COUNT, count_before);
    note($sformatf("cfg_rst_n pulsed while a register read waits for its acknowledge, FRAME_COUNT %0d", count_before));
    readback_allow_skip = 1'b1;
    fork
      reg_read(REG_GAIN, gain);
      begin
        wait (reg_in_flight && reg_current_address == REG_GAIN);
        assert_cfg_reset();
        repeat (5) @(posedge cfg_clk);
        release_cfg_reset();
      end
    join
    if (gain != holding_reset(REG_GAIN)) begin
      fail($sformatf("GAIN read across the configuration reset gives 0x%08x, reset value 0x%08x", gain,
                     holding_reset(REG_GAIN)));
    end

    // the readback registers restart from 0 unless a new frame has read back since
    reg_read(REG_FRAME_COUNT, count);
    reg_read(REG_PARALLAX, parallax);
    reg_read(REG_BEST_SCORE, score);
    if (count == 0 && (parallax != 0 || score != 0)) begin
      fail($sformatf("after the configuration reset: FRAME_COUNT 0 with PARALLAX 0x%08x BEST_SCORE %0d", parallax, score));
    end
    if (count != 0 && count <= count_before) begin
      fail($sformatf("FRAME_COUNT reads %0d after the configuration reset, as before it", count));
    end
    check_reset_values("after the configuration reset");
  endtask

  // pix_rst_n low across exactly one rising edge in mid-frame, then the case again from a new COMMIT
  task automatic one_edge_pixel_reset();
    note("pix_rst_n low across exactly one pix_clk edge in the middle of a fused frame");
    readback_enable = 1'b0;
    clear_case_state();
    fused_mode = 2;
    fused_capture.delete();
    thermal_limit = thermal_offset[1];
    visible_limit = visible_offset[1];
    wait_thermal_at(frame_pixels(0) / 2);
    @(posedge pix_clk);
    #(pix_period * 0.3);
    pix_rst_n = 1'b0;
    on_pix_reset();
    fused_mode = 3;
    thermal_pause = 1'b1;
    visible_pause = 1'b1;
    @(posedge pix_clk);
    #(pix_period * 0.3);
    pix_rst_n = 1'b1;
    pix_release_edge = pix_edges;
    note($sformatf("pix_rst_n released with %0d thermal pixels taken and %0d fused out", thermal_next,
                   fused_capture.size()));
    repeat (20) @(posedge pix_clk);

    note("case restarted after the one-edge pixel reset");
    reg_write(REG_STATUS, 32'hF);
    clear_case_state();
    readback_last_count = 0;
    readback_enable = 1'b1;
    run_case();
  endtask

  // a default frame after a pixel reset: FUSE=0 at 1280 wide, so the rows pass through unchanged
  task automatic default_frame_check();
    int count;
    int cycles;
    int visible_before;
    int wanted;
    note("no COMMIT since the pixel reset: a 1280-wide frame must pass the thermal pixels unchanged");
    visible_before = visible_next;
    count = 4 * 1280;
    for (int i = 0; i < count; i++) begin
      generated_thermal[1 + i] = {i == 0, i % 1280 == 1279, 8'($urandom)};
    end
    fused_expect_queue.delete();
    for (int i = 0; i < count; i++) begin
      fused_expect_queue.push_back(generated_thermal[1 + i]);
    end
    fused_mismatches = 0;
    fused_mode = 1;
    thermal_limit = 1 + count;

    // rows 0 to 2 are out once row 3 is in, give or take the window of the last few pixels
    wanted = count - 1280 - 8;
    cycles = 0;
    while (count - fused_expect_queue.size() < wanted && cycles < 12000) begin
      @(posedge pix_clk);
      cycles++;
    end
    if (count - fused_expect_queue.size() < wanted) begin
      fail($sformatf("unfused default frame: %0d pixels out after %0d of %0d rows in", count - fused_expect_queue.size(),
                     (thermal_next - 1) / 1280, 4));
    end
    repeat (100) @(posedge pix_clk);
    if (visible_next != visible_before) begin
      fail("visible beat taken after a pixel reset with no COMMIT since");
    end
    if (fused_mismatches > 0) begin
      fail($sformatf("unfused default frame: %0d pixels differ from the thermal input", fused_mismatches));
    end
  endtask

  task automatic pixel_reset_in_traffic(input int frame);
    int cycles;
    note($sformatf("pix_rst_n asserted in the middle of frame %0d", frame));
    assert_pix_reset();
    fused_mode = 3;
    case_abort = 1'b1;
    readback_mode = 1;
    thermal_pause = 1'b1;
    visible_pause = 1'b1;
    @(posedge pix_clk);
    @(posedge pix_clk);

    // hold a stray thermal pixel and the first visible beat of the case over the release
    generated_thermal[0] = {2'b00, 8'h5A};
    thermal_generated = 1'b1;
    thermal_next = 0;
    thermal_limit = 1;
    visible_next = 0;
    visible_limit = visible_offset[frames] > 0 ? 1 : 0;
    thermal_pause = 1'b0;
    visible_pause = 1'b0;

    // readback registers clear once the configuration side sees the reset
    repeat (10) @(posedge cfg_clk);
    expect_register(REG_FRAME_COUNT, 32'h0, "pixel side in reset");
    expect_register(REG_PARALLAX, 32'h0, "pixel side in reset");
    expect_register(REG_BEST_SCORE, 32'h0, "pixel side in reset");
    release_pix_reset();

    // the stray pixel is taken and dropped
    cycles = 0;
    while (thermal_next < 1 && cycles < 1000) begin
      @(posedge pix_clk);
      cycles++;
    end
    if (thermal_next < 1) begin
      fail("thermal pixel presented in the first cycle after the pixel reset never taken");
    end
    status_allow_format = 1'b1;
    default_frame_check();

    note("pix_rst_n pulsed again to abandon the default frame");
    assert_pix_reset();
    fused_mode = 3;
    repeat (30) @(posedge pix_clk);
    release_pix_reset();
    repeat (20) @(posedge pix_clk);
  endtask

  // a configuration reset at each cycle of a COMMIT leaves the old or the new set, never a mix
  task automatic sweep_cfg_reset_commit(inout int applied);
    int kept;
    int taken;
    int streak;
    int got;
    int target;
    logic [31:0] ignored;
    kept = 0;
    taken = 0;
    streak = 0;
    for (int offset = 0; offset < 40 && streak < 3; offset++) begin
      target = 1 - applied;
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_FRAME_SIZE, frame_size_word(geometry_width[target], geometry_height[target]));
      fused_capture.delete();
      fork
        reg_access(1'b1, REG_COMMIT, 32'h1, ignored, COMMIT_ACK, 1'b0, 1'b1);
        begin
          wait (reg_in_flight && reg_current_address == REG_COMMIT);
          repeat (offset) @(posedge cfg_clk);
          assert_cfg_reset();
          repeat (3) @(posedge cfg_clk);
          release_cfg_reset();
        end
      join
      repeat (30) @(posedge cfg_clk);
      bench_frame(target, got);
      if (got == target) begin
        taken++;
        streak++;
      end else if (got == applied) begin
        kept++;
        streak = 0;
      end
      if (got >= 0) begin
        applied = got;
      end
    end
    note($sformatf("configuration reset across COMMIT: old set kept %0d times, new set applied %0d times", kept, taken));
    if (kept == 0 || taken == 0) begin
      fail("the configuration reset sweep never saw both outcomes of a COMMIT");
    end
  endtask

  // configuration or pixel reset at each cycle around a readback
  task automatic sweep_reset_readback(input bit pixel_side, inout int applied);
    int got;
    int first;
    int last;
    int landing;
    string side;
    longint last_out;
    logic [31:0] count;
    logic [31:0] parallax;
    logic [31:0] score;

    // measure when the readback lands after the last fused pixel
    bench_frame(applied, got);
    last_out = cfg_edges;
    wait (readback_last_count == bench_frames_done || cfg_edges > last_out + 400);
    landing = int'(readback_change_edge - capture_cfg_edge);
    last = landing + 2;
    first = last - 18 < 0 ? 0 : last - 18;
    side = pixel_side ? "pixel" : "configuration";
    note($sformatf("%s reset at each configuration cycle from %0d to %0d after the last pixel of a frame, readback seen at %0d",
                   side, first, last, landing));

    for (int offset = first; offset <= last; offset++) begin
      fused_capture.delete();
      fork
        bench_frame(applied, got);
        begin
          while (fused_capture.size() < geometry_width[applied] * geometry_height[applied]) begin
            @(posedge pix_clk);
          end
          repeat (offset) @(posedge cfg_clk);
          if (pixel_side) begin
            #(pix_period * 0.3);
            pix_rst_n = 1'b0;
            on_pix_reset();
            repeat (10) @(posedge cfg_clk);
            release_pix_reset();
          end else begin
            assert_cfg_reset();
            repeat (3) @(posedge cfg_clk);
            release_cfg_reset();
          end
        end
      join
      if (got != applied) begin
        fail($sformatf("frame after a %s reset at readback offset %0d used the other set", side, offset));
      end
      if (pixel_side) begin
        repeat (10) @(posedge cfg_clk);
        reg_read(REG_FRAME_COUNT, count);
        reg_read(REG_PARALLAX, parallax);
        reg_read(REG_BEST_SCORE, score);
        if (count != 0 || parallax != 0 || score != 0) begin
          fail($sformatf("after a pixel reset at readback offset %0d: FRAME_COUNT %0d PARALLAX 0x%08x BEST_SCORE %0d",
                         offset, count, parallax, score));
        end
        commit_geometry(applied);
      end
    end

    // readbacks still arrive afterwards
    bench_frame(applied, got);
    last_out = cfg_edges;
    wait (readback_last_count == bench_frames_done || cfg_edges > last_out + 400);
    if (readback_last_count != bench_frames_done) begin
      fail($sformatf("no readback after the %s reset sweep: FRAME_COUNT %0d after %0d frames", side, readback_last_count,
                     bench_frames_done));
    end
  endtask

  // a pixel reset at each cycle of a COMMIT: a commit still pending must be applied afterwards
  task automatic sweep_pix_reset_commit(inout int applied);
    int got;
    int target;
    int reran;
    logic [31:0] pending;
    reran = 0;
    for (int offset = 0; offset < 14; offset++) begin
      target = 1 - applied;
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_FRAME_SIZE, frame_size_word(geometry_width[target], geometry_height[target]));
      fork
        reg_commit();
        begin
          wait (reg_in_flight && reg_current_address == REG_COMMIT);
          repeat (offset) @(posedge cfg_clk);
          #(cfg_period * 0.3);
          pix_rst_n = 1'b0;
          on_pix_reset();
          repeat (8) @(posedge cfg_clk);
          reg_read(REG_COMMIT, pending);
          release_pix_reset();
        end
      join
      if (pending[0]) begin
        reran++;
        wait_commit_idle();
        repeat (16) @(posedge pix_clk);
      end else begin
        commit_geometry(target);
      end
      bench_frame(target, got);
      if (got != target) begin
        fail($sformatf("pixel reset at COMMIT offset %0d (still pending: %0d): next frame did not use the committed set",
                       offset, pending[0]));
      end
      applied = target;
    end
    note($sformatf("pixel reset across COMMIT: %0d of 14 commits were re-run after the reset", reran));
  endtask

  // Pixel resets on the configuration edge that acknowledges a COMMIT read, or 1 ps before it. That read was sampled
  // one edge earlier. If it shows the commit pending, the request can have been taken at the reset edge at the
  // latest, so the commit is still carried and must stay pending through the reset.
  task automatic sweep_edge_reset_commit(inout int applied);
    int got;
    int target;
    int carried;
    int reads;
    longint ack_edge;
    string timing;
    logic [31:0] value;
    logic [31:0] pending;
    readback_enable = 1'b0;
    while (reg_busy) begin
      @(posedge cfg_clk);
    end
    carried = 0;
    for (int mode = 1; mode <= 2; mode++) begin
      timing = mode == 1 ? "at" : "1 ps before";
      for (int phase = 0; phase < 2; phase++) begin
        for (int read = 0; read < 4; read++) begin
          target = 1 - applied;
          reg_write(REG_CTRL, 32'h0);
          reg_write(REG_FRAME_SIZE, frame_size_word(geometry_width[target], geometry_height[target]));
          edge_reset_fired = 1'b0;
          edge_reset_edge = -1;
          edge_reset_reads = read;
          edge_reset_mode = mode;
          reg_commit();
          ack_edge = cfg_edges;

          // read COMMIT back to back, from the cycle after the acknowledge or one cycle later
          if (phase == 1) begin
            #(cfg_period * 0.5);
          end
          reads = 0;
          while (!edge_reset_fired && reads < 16) begin
            reg_read(REG_COMMIT, value);
            reads++;
          end
          edge_reset_mode = 0;
          if (!edge_reset_fired) begin
            fail($sformatf("no COMMIT read acknowledged for the pixel reset after %0d reads", reads));
            finish_run();
          end

          // still pending in the reset, and run again after it
          repeat (6) @(posedge cfg_clk);
          reg_read(REG_COMMIT, pending);
          note($sformatf("pixel reset %s configuration edge %0d after the COMMIT acknowledge: read there shows %0d, COMMIT in the reset %0d",
                         timing, edge_reset_fired_edge - ack_edge, edge_reset_rdata[0], pending[0]));
          if (edge_reset_rdata[0]) begin
            carried++;
            if (!pending[0]) begin
              fail($sformatf("pixel reset %s configuration edge %0d after the COMMIT acknowledge, with the commit still carried: COMMIT reads 0 in the reset, so the commit is lost",
                             timing, edge_reset_fired_edge - ack_edge));
            end
          end
          release_pix_reset();
          if (pending[0]) begin
            wait_commit_idle();
            repeat (16) @(posedge pix_clk);
          end else begin
            commit_geometry(target);
          end
          bench_frame(target, got);
          if (got != target) begin
            fail($sformatf("pixel reset %s configuration edge %0d after the COMMIT acknowledge (pending in the reset: %0d): next frame did not use the committed set",
                           timing, edge_reset_fired_edge - ack_edge, pending[0]));
          end
          applied = target;
        end
      end
    end
    note($sformatf("pixel resets on configuration edges: %0d of 16 met the commit still carried", carried));
    if (carried == 0) begin
      fail("no pixel reset of the edge sweep met a commit still carried");
    end
    readback_last_count = 0;
    readback_enable = 1'b1;
  endtask

  // A second COMMIT waits for the first handshake. A pixel reset on each configuration edge of that wait, or 1 ps
  // before it, must leave the second COMMIT's values to be delivered.
  task automatic sweep_edge_reset_second_commit(inout int applied);
    int got;
    int target;
    int cycles;
    string timing;
    logic [31:0] pending;
    readback_enable = 1'b0;
    while (reg_busy) begin
      @(posedge cfg_clk);
    end
    for (int mode = 1; mode <= 2; mode++) begin
      timing = mode == 1 ? "at" : "1 ps before";
      for (int offset = 2; offset <= 9; offset++) begin
        target = 1 - applied;
        reg_write(REG_CTRL, 32'h0);
        reg_write(REG_FRAME_SIZE, frame_size_word(geometry_width[applied], geometry_height[applied]));
        reg_commit();
        edge_reset_fired = 1'b0;
        edge_reset_edge = cfg_edges + offset;
        edge_reset_mode = mode;
        reg_write(REG_FRAME_SIZE, frame_size_word(geometry_width[target], geometry_height[target]));
        reg_commit();
        cycles = 0;
        while (!edge_reset_fired && cycles < 20) begin
          @(posedge cfg_clk);
          cycles++;
        end
        edge_reset_mode = 0;
        repeat (6) @(posedge cfg_clk);
        reg_read(REG_COMMIT, pending);
        release_pix_reset();
        if (pending[0]) begin
          wait_commit_idle();
          repeat (16) @(posedge pix_clk);
          bench_frame(target, got);
          if (got != target) begin
            fail($sformatf("pixel reset %s configuration edge %0d after the first of two COMMITs: the frame did not use the second COMMIT's set",
                           timing, offset));
          end
        end else begin
          commit_geometry(target);
        end
        applied = target;
      end
    end
    note("pixel resets on the configuration edges of a second COMMIT's wait: every pending commit delivered the second set");
    readback_last_count = 0;
    readback_enable = 1'b1;
  endtask

  // a configuration reset of one pixel cycle, across one pixel edge
  task automatic pulse_cfg_reset_short();
    @(posedge pix_clk);
    #(pix_period * 0.3);
    cfg_rst_n = 1'b0;
    on_cfg_reset();
    @(posedge pix_clk);
    #(pix_period * 0.3);
    cfg_rst_n = 1'b1;
    cfg_release_edge = cfg_edges;
  endtask

  // In scan_mode the configuration reset reaches both sides of the commit crossing at once, without the synchronizer
  // delay that otherwise outlasts the handshake, so a pulse of one pixel cycle can fall between the pixel side's
  // capture and its promotion. The commit is still in flight there and must be discarded like any other.
  task automatic sweep_scan_cfg_reset_commit(inout int applied);
    int got;
    int target;
    int kept;
    int taken;
    int checked;
    int streak;
    int pending_cycles;
    realtime ack_time;
    realtime pulse_delay;
    realtime in_flight_limit;
    logic [31:0] value;

    // hold off the readback monitor, whose accesses a reset would cut
    readback_enable = 1'b0;
    while (reg_busy) begin
      @(posedge cfg_clk);
    end
    @(posedge pix_clk);
    #(pix_period * 0.3);
    scan_mode = 1'b1;
    repeat (4) @(posedge cfg_clk);

    // measure how long COMMIT reads pending after its acknowledge
    target = 1 - applied;
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_FRAME_SIZE, frame_size_word(geometry_width[target], geometry_height[target]));
    reg_commit();
    ack_time = cfg_edge_time;
    pending_cycles = 0;
    for (int poll = 0; poll < 40; poll++) begin
      reg_read(REG_COMMIT, value);
      if (!value[0]) break;
      pending_cycles = int'((cfg_edge_time - ack_time) / cfg_period + 0.5);
    end
    repeat (16) @(posedge pix_clk);
    bench_frame(target, got);
    if (got != target) begin
      fail("scan_mode: a COMMIT with no reset did not reach the next frame");
    end
    applied = target;

    // A read shows COMMIT as it was a cycle before its acknowledge, and another commit may be delivered a cycle
    // earlier, so only pulses two cycles short of the last pending read are sure to meet the commit in flight.
    in_flight_limit = real'(pending_cycles - 2) * cfg_period;
    note($sformatf("scan_mode: COMMIT pending for %0d cycles after its acknowledge, configuration reset pulses of one pixel cycle at each pixel cycle after it",
                   pending_cycles));

    // sweep the pulse until the new set wins three times in a row
    kept = 0;
    taken = 0;
    checked = 0;
    streak = 0;
    for (int offset = 0; offset < 60 && streak < 3; offset++) begin
      target = 1 - applied;
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_FRAME_SIZE, frame_size_word(geometry_width[target], geometry_height[target]));
      reg_commit();
      ack_time = cfg_edge_time;
      repeat (offset) @(posedge pix_clk);
      pulse_delay = $realtime + pix_period * 0.3 - ack_time;
      pulse_cfg_reset_short();
      repeat (30) @(posedge cfg_clk);
      bench_frame(target, got);
      if (pulse_delay < in_flight_limit) begin
        checked++;
        if (got != applied) begin
          fail($sformatf("scan_mode: a configuration reset %0.1f ns after the COMMIT acknowledge, with the commit in flight, let its set reach the next frame",
                         pulse_delay));
        end
      end
      if (got == target) begin
        taken++;
        streak++;
      end else if (got == applied) begin
        kept++;
        streak = 0;
      end
      if (got >= 0) begin
        applied = got;
      end
    end
    note($sformatf("scan_mode configuration reset across COMMIT: old set kept %0d times, new set applied %0d times, %0d pulses in flight",
                   kept, taken, checked));
    if (kept == 0 || taken == 0 || checked == 0) begin
      fail("the scan_mode configuration reset sweep never saw both outcomes of a COMMIT");
    end

    // leave scan_mode once the synchronizers have refilled
    repeat (4) @(posedge cfg_clk);
    #(cfg_period * 0.3);
    scan_mode = 1'b0;
    repeat (4) @(posedge cfg_clk);
    readback_enable = 1'b1;
  endtask

  // edges from a pass-through reset release until dma_in_ready is up, with the slices empty
  task automatic fab_ready_latency(output int edges);
    dma_pause = 1'b1;
    repeat (6) @(posedge fab_clk);
    #(fab_period * 0.3);
    fab_rst_n = 1'b0;
    on_fab_reset();
    repeat (3) @(posedge fab_clk);
    #(fab_period * 0.4);
    fab_rst_n = 1'b1;
    fab_release_edge = fab_edges;
    edges = 0;
    while (!dma_in_ready && edges < 20) begin
      @(posedge fab_clk);
      #(fab_period * 0.2);
      edges++;
    end
    dma_pause = 1'b0;
  endtask

  // in scan_mode the reset pins reach the flops directly
  task automatic scan_mode_resets();
    int functional_edges;
    int scan_edges;
    int cycles;
    note("scan_mode: a pass-through reset without its synchroniser, and a pixel reset shorter than a cycle");
    commit_geometry(1);
    fab_ready_latency(functional_edges);
    @(posedge fab_clk);
    #(fab_period * 0.3);
    scan_mode = 1'b1;
    fab_ready_latency(scan_edges);
    note($sformatf("dma_in_ready up %0d edges after the reset pin rises, %0d in scan_mode", functional_edges, scan_edges));
    if (functional_edges < 2 || scan_edges != functional_edges - 2) begin
      fail($sformatf("scan_mode should take the two synchroniser edges off the pass-through reset release (%0d, %0d edges)",
                     functional_edges, scan_edges));
    end

    // an unfused 24x6 frame in flight, stopped by a pixel reset between two edges
    for (int i = 0; i < BENCH_FRAME_PIXELS; i++) begin
      generated_thermal[i] = {i == 0, i % 24 == 23, 8'($urandom)};
    end
    fused_capture.delete();
    fused_mode = 2;
    thermal_generated = 1'b1;
    thermal_next = 0;
    thermal_limit = BENCH_FRAME_PIXELS;
    thermal_pause = 1'b0;
    cycles = 0;
    while (fused_capture.size() < 30 && cycles < 5000) begin
      @(posedge pix_clk);
      cycles++;
    end
    if (fused_capture.size() < 30) begin
      fail($sformatf("scan_mode: only %0d fused pixels of the unfused frame came out", fused_capture.size()));
    end
    thermal_pause = 1'b1;
    @(posedge pix_clk);
    #(pix_period * 0.3);
    pix_rst_n = 1'b0;
    on_pix_reset();
    fused_mode = 3;
    #(pix_period * 0.3);
    pix_rst_n = 1'b1;
    pix_release_edge = pix_edges;
    note($sformatf("pix_rst_n low for %0.2f ns with %0d thermal pixels taken and %0d fused out", pix_period * 0.3,
                   thermal_next, fused_capture.size()));

    // nothing that was in flight may come out afterwards
    repeat (300) @(posedge pix_clk);
    #(pix_period * 0.3);
    scan_mode = 1'b0;
    repeat (4) @(posedge pix_clk);

    // and the case runs again as after any pixel reset
    note("case restarted after the pixel reset in scan_mode");
    for (int a = 1; a <= REG_PARALLAX_LIMIT; a++) begin
      if (is_holding(8'(a))) begin
        reg_write(8'(a), holding_reset(8'(a)));
      end
    end
    reg_write(REG_STATUS, 32'hF);
    clear_case_state();
    extend_watchdog(real'(thermal_offset[frames]) * 8.0 + 200000.0);
    run_case();
  endtask

  task automatic test_resets();
    int cfg_frame;
    int applied;
    int got;
    choose_cases("workload");
    start_case(case_list[0]);
    if (frames < 2) begin
      fail($sformatf("case %s: the reset test needs two frames", case_name));
      finish_run();
    end
    dma_in_gap_percent = 20;
    dma_out_gap_percent = 20;
    dma_run = 1'b1;
    fork
      run_case();
    join_none

    // pass-through reset during frame 0
    wait_thermal_at(thermal_offset[0] + frame_pixels(0) / 4);
    fab_reset_in_traffic();

    // configuration reset with frames still to come
    cfg_frame = frames >= 3 ? 1 : 0;
    wait_thermal_at(thermal_offset[cfg_frame] + frame_pixels(cfg_frame) * 3 / 4);
    cfg_reset_in_traffic();

    // pixel reset in the last frame, once the frames after the configuration reset have read back
    wait_thermal_at(thermal_offset[frames - 1] + frame_pixels(frames - 1) / 2);
    while (readback_last_frame < frames - 2) begin
      @(posedge pix_clk);
    end
    pixel_reset_in_traffic(frames - 1);
    wait (case_finished);

    // the next frames after a new COMMIT equal the model
    note("case restarted after the pixel reset, configuration side untouched");
    for (int a = 1; a <= REG_PARALLAX_LIMIT; a++) begin
      if (is_holding(8'(a))) begin
        reg_write(8'(a), holding_reset(8'(a)));
      end
    end
    holding_lost = 1'b0;
    reg_write(REG_STATUS, 32'hF);
    clear_case_state();
    readback_last_count = 0;
    run_case();
    dma_drain("resets");
    one_edge_pixel_reset();

    // reset sweeps with unfused frames of two sizes
    note("reset sweeps with unfused 16x4 and 24x6 frames");
    readback_mode = 1;
    readback_allow_skip = 1'b1;
    status_allow_format = 1'b1;
    bench_parallax = model_parallax(frames - 1);
    bench_frames_done = frames;
    extend_watchdog(2.0e6);
    commit_geometry(0);
    bench_frame(0, got);
    if (got != 0) begin
      fail("unfused 16x4 frame after its COMMIT came out with another size");
    end
    applied = 0;
    sweep_cfg_reset_commit(applied);
    sweep_reset_readback(1'b0, applied);
    sweep_reset_readback(1'b1, applied);
    sweep_pix_reset_commit(applied);
    sweep_edge_reset_commit(applied);
    sweep_edge_reset_second_commit(applied);
    sweep_scan_cfg_reset_commit(applied);
    scan_mode_resets();
    fused_mode = 3;
  endtask

  // commit: sets recorded during a pixel reset, writes during a handshake, late and early commits

  task automatic register_map_check();
    logic [31:0] value;
    logic [31:0] earlier;
    logic [7:0] unlisted [14] = '{8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h1B, 8'h1C, 8'h1F, 8'h20, 8'h40, 8'h7F, 8'h80,
                                  8'hC3, 8'hFF};
    note("register map: holding registers, read-only registers and unlisted numbers");
    expect_register(REG_ID, ID_VALUE, "register map");
    for (int a = 1; a <= REG_PARALLAX_LIMIT; a++) begin
      if (is_holding(8'(a))) begin
        value = $urandom;
        reg_write(8'(a), value);
        expect_register(8'(a), value & holding_mask(8'(a)), "holding register");
        expect_register(8'(a), value & holding_mask(8'(a)), "holding register read again");
        reg_write(8'(a), ~value);
        expect_register(8'(a), ~value & holding_mask(8'(a)), "holding register");
      end
    end
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], $urandom);
      expect_register(unlisted[i], 32'h0, "unlisted register");
    end
    reg_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "write to ID");
    readback_enable = 1'b0;
    repeat (20) @(posedge cfg_clk);
    reg_read(REG_FRAME_COUNT, earlier);
    reg_write(REG_FRAME_COUNT, ~earlier);
    expect_register(REG_FRAME_COUNT, earlier, "write to FRAME_COUNT");
    reg_read(REG_PARALLAX, earlier);
    reg_write(REG_PARALLAX, ~earlier);
    expect_register(REG_PARALLAX, earlier, "write to PARALLAX");
    reg_read(REG_BEST_SCORE, earlier);
    reg_write(REG_BEST_SCORE, ~earlier);
    expect_register(REG_BEST_SCORE, earlier, "write to BEST_SCORE");
    expect_register(REG_COMMIT, 32'h0, "COMMIT at rest");
    readback_enable = 1'b1;

    // a COMMIT legalises its copy and leaves the holding registers as written
    note("COMMIT of sizes and bands beyond the legal range");
    reg_write(REG_FRAME_SIZE, 32'h07FF_07F8);
    reg_write(REG_BAND, 32'h0000_7F80);
    reg_commit();
    expect_register(REG_FRAME_SIZE, 32'h07FF_07F8, "FRAME_SIZE after a legalising COMMIT");
    expect_register(REG_BAND, 32'h0000_7F80, "BAND after a legalising COMMIT");
    reg_write(REG_FRAME_SIZE, 32'h0001_0008);
    reg_write(REG_BAND, 32'h0000_807F);
    reg_commit();
    expect_register(REG_FRAME_SIZE, 32'h0001_0008, "FRAME_SIZE after a legalising COMMIT");
    expect_register(REG_BAND, 32'h0000_807F, "BAND after a legalising COMMIT");
    wait_commit_idle();
  endtask

  task automatic test_commit();
    int later;
    int later_lines;
    int written;
    int cycles;
    logic [31:0] value;
    logic [31:0] ignored;
    choose_cases("sets");
    load_case(case_list[0]);
    if (!case_loaded) finish_run();
    later = -1;
    for (int f = frames - 1; f > 0; f--) begin
      if (setup_count[f] > 1) later = f;
    end
    if (frames < 3 || later < 0) begin
      fail($sformatf("case %s: the commit test needs three frames and a second set", case_name));
      finish_run();
    end
    clear_case_state();
    extend_watchdog(real'(thermal_offset[frames]) * 8.0 + 200000.0);

    // reset everything, then let only the configuration side and the pass-through out
    thermal_pause = 1'b1;
    visible_pause = 1'b1;
    #(pix_period * 0.37);
    pix_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    on_pix_reset();
    on_fab_reset();
    repeat (4) @(posedge cfg_clk);
    release_cfg_reset();
    holding_lost = 1'b0;
    readback_enable = 1'b1;
    repeat (4) @(posedge cfg_clk);
    expect_register(REG_FRAME_COUNT, 32'h0, "pixel side in reset");

    // frame 0's set is recorded and acknowledged at once while the pixel side is in reset
    note($sformatf("case %s frame 0: register writes and COMMIT while pix_rst_n is low", case_name));
    for (int line = setup_first[0]; line < setup_first[0] + setup_count[0]; line++) begin
      if (setup_address(line) == REG_COMMIT) begin
        reg_access(1'b1, REG_COMMIT, setup_data(line), ignored, ORDINARY_ACK, 1'b0, 1'b0);
      end else begin
        reg_write(setup_address(line), setup_data(line));
        if (is_holding(setup_address(line))) begin
          model_regs[setup_address(line)] = setup_data(line) & holding_mask(setup_address(line));
        end
      end
    end
    expect_register(REG_COMMIT, 32'h1, "COMMIT made during the pixel reset");

    // then part of a later set, which must not reach frame 0
    later_lines = 0;
    for (int line = setup_first[later]; line < setup_first[later] + setup_count[later]; line++) begin
      if (setup_address(line) != REG_COMMIT) later_lines++;
    end
    written = 0;
    for (int line = setup_first[later]; line < setup_first[later] + setup_count[later]; line++) begin
      if (setup_address(line) != REG_COMMIT && written < (later_lines + 1) / 2) begin
        reg_write(setup_address(line), setup_data(line));
        written++;
      end
    end
    note($sformatf("%0d of the %0d writes of frame %0d made before the pixel reset ends", written, later_lines, later));

    // accesses waiting in the first cycle after the reset: a stray thermal pixel and the first visible beat
    generated_thermal[0] = {2'b00, 8'hA5};
    thermal_generated = 1'b1;
    thermal_next = 0;
    thermal_limit = 1;
    visible_next = 0;
    visible_limit = visible_offset[frames] > 0 ? 1 : 0;
    thermal_pause = 1'b0;
    visible_pause = 1'b0;
    status_allow_format = 1'b1;
    repeat (3) @(posedge pix_clk);
    release_pix_reset();
    @(posedge fab_clk);
    #(fab_period * 0.4);
    fab_rst_n = 1'b1;
    fab_release_edge = fab_edges;
    reg_read(REG_COMMIT, value);
    cycles = 0;
    while (thermal_next < 1 && cycles < 1000) begin
      @(posedge pix_clk);
      cycles++;
    end
    if (thermal_next < 1) begin
      fail("thermal pixel presented in the first cycle after the pixel reset never taken");
    end
    thermal_pause = 1'b1;
    @(posedge pix_clk);
    @(posedge pix_clk);
    thermal_generated = 1'b0;
    thermal_next = 0;
    thermal_limit = 0;
    thermal_pause = 1'b0;
    wait_commit_idle();
    repeat (16) @(posedge pix_clk);
    setup_done[0] = 1'b1;

    // handshake cases on the frames that follow
    writes_in_commit_frame = later;
    double_commit_frame = -1;
    early_commit_frame = -1;
    for (int f = later + 1; f < frames; f++) begin
      if (setup_count[f] > 0 && double_commit_frame < 0) double_commit_frame = f;
    end
    for (int f = frames - 2; f >= 1; f--) begin
      if (early_commit_frame < 0 && frame_fuse[f] && setup_count[f + 1] > 0) early_commit_frame = f;
    end
    if (early_commit_frame < 0) begin
      fail($sformatf("case %s has no fused frame followed by a new set", case_name));
    end
    note($sformatf("writes during a COMMIT at frame %0d, double COMMIT at frame %0d, COMMIT between the visible and thermal start of frame %0d",
                   writes_in_commit_frame, double_commit_frame, early_commit_frame));
    run_case();
    if (!status_format_seen) begin
      fail("STATUS.THERMAL_FORMAT never set by the stray pixel before frame 0");
    end
    register_map_check();

    // the thermal input starts the frame, then the next set is committed
    start_case("thermal_first");
    for (int f = 0; f + 1 < frames; f++) begin
      thermal_first[f] = setup_count[f + 1] > 0;
    end
    run_case();
  endtask

  // BIST

  task automatic bist_memory_test(input bit full);
    int addresses [$];
    logic [8:0] address;
    logic [63:0] mask;
    if (full) begin
      addresses = '{0, 1, 2, 85, 170, 255, 256, 341, 479, 510, 511};
      addresses.push_back($urandom_range(511));
    end else begin
      addresses = '{0, 300, 511};
    end

    // every macro gets its own words at the same addresses
    foreach (addresses[i]) begin
      for (int sel = 0; sel < MACROS; sel++) begin
        bist_request(1'b1, 1'b1, 1'b0, 4'(sel), 9'(addresses[i]), {4'(sel), 9'(addresses[i]), 19'($urandom), $urandom},
                     '1);
      end
    end

    // read back, a different macro every cycle
    foreach (addresses[i]) begin
      for (int sel = 0; sel < MACROS; sel++) begin
        bist_request(1'b1, 1'b0, 1'b1, 4'(sel), 9'(addresses[i]), $urandom, $urandom);
      end
    end

    // masked writes keep the other bits
    address = 9'(addresses[1]);
    for (int sel = 0; sel < MACROS; sel++) begin
      mask = {$urandom, $urandom};
      bist_request(1'b1, 1'b1, 1'b0, 4'(sel), address, {$urandom, $urandom}, mask);
      bist_request(1'b1, 1'b1, 1'b0, 4'(sel), 9'(addresses[0]), ~bist_model[sel][addresses[0]], 64'h00FF_00FF_F0F0_0F0F);
    end
    for (int sel = 0; sel < MACROS; sel++) begin
      bist_request(1'b1, 1'b0, 1'b1, 4'(sel), address, 64'h0, 64'h0);
      bist_request(1'b1, 1'b0, 1'b1, 4'(sel), 9'(addresses[0]), 64'h0, 64'h0);
    end

    // numbers 10 to 15 select nothing and read 0; a disabled request does nothing
    for (int sel = MACROS; sel < 16; sel++) begin
      bist_request(1'b1, 1'b1, 1'b0, 4'(sel), address, {$urandom, $urandom}, '1);
      bist_request(1'b1, 1'b0, 1'b1, 4'(sel), address, 64'h0, 64'h0);
    end
    bist_request(1'b0, 1'b1, 1'b0, 4'd3, address, {$urandom, $urandom}, '1);
    for (int sel = 0; sel < MACROS; sel++) begin
      bist_request(1'b1, 1'b0, 1'b1, 4'(sel), address, 64'h0, 64'h0);
    end

    // without bist_men a request neither writes nor reads, whichever macro it selects
    for (int sel = 0; sel < MACROS; sel++) begin
      bist_request(1'b1, 1'b0, 1'b1, 4'(sel), 9'(addresses[0]), 64'h0, 64'h0);
      bist_request(1'b0, 1'b1, 1'b0, 4'(sel), address, ~bist_model[sel][address], '1);
      bist_request(1'b0, 1'b0, 1'b1, 4'(sel), address, 64'h0, 64'h0);
    end
    for (int sel = 0; sel < MACROS; sel++) begin
      bist_request(1'b1, 1'b0, 1'b1, 4'(sel), address, 64'h0, 64'h0);
    end

    // read data holds over idle cycles, a new selection, a disabled read and a write
    bist_request(1'b1, 1'b0, 1'b1, 4'd7, address, 64'h0, 64'h0);
    bist_request(1'b0, 1'b0, 1'b0, 4'd2, address, 64'h0, 64'h0);
    bist_request(1'b0, 1'b0, 1'b1, 4'd5, address, 64'h0, 64'h0);
    bist_request(1'b1, 1'b1, 1'b0, 4'd7, address, {$urandom, $urandom}, '1);
    repeat (6) bist_request(1'b0, 1'b0, 1'b0, 4'd9, address, 64'h0, 64'h0);
    bist_request(1'b1, 1'b0, 1'b1, 4'd7, address, 64'h0, 64'h0);

    // solid and alternating patterns in every macro
    if (full) begin
      for (int sel = 0; sel < MACROS; sel++) begin
        bist_request(1'b1, 1'b1, 1'b0, 4'(sel), 9'd511, '1, '1);
        bist_request(1'b1, 1'b1, 1'b0, 4'(sel), 9'd256, 64'hAAAA_AAAA_AAAA_AAAA, '1);
        bist_request(1'b1, 1'b0, 1'b1, 4'(sel), 9'd511, 64'h0, 64'h0);
        bist_request(1'b1, 1'b0, 1'b1, 4'(sel), 9'd256, 64'h0, 64'h0);
        bist_request(1'b1, 1'b1, 1'b0, 4'(sel), 9'd511, 64'h0, '1);
        bist_request(1'b1, 1'b1, 1'b0, 4'(sel), 9'd256, 64'h5555_5555_5555_5555, '1);
        bist_request(1'b1, 1'b0, 1'b1, 4'(sel), 9'd511, 64'h0, 64'h0);
        bist_request(1'b1, 1'b0, 1'b1, 4'(sel), 9'd256, 64'h0, 64'h0);
      end
    end
    bist_idle();
    repeat (8) @(posedge pix_clk);
  endtask

  // a bist_en pulse of `length` cycles, then time for the exit sequence; the inputs stay stopped in between
  task automatic bist_pulse(input int length, input int settle);
    @(posedge pix_clk);
    #(pix_period * 0.1);
    bist_en = 1'b1;
    repeat (4) @(posedge pix_clk);
    pixel_inputs_blocked = 1'b1;
    repeat (length - 4) @(posedge pix_clk);
    #(pix_period * 0.1);
    bist_en = 1'b0;
    bist_en_low_edge = pix_edges;
    pixel_inputs_blocked = 1'b0;
    repeat (settle) @(posedge pix_clk);
    if (bist_ready) begin
      fail($sformatf("bist_ready still high %0d cycles after a bist_en pulse of %0d cycles", settle, length));
    end
  endtask

  // raise bist_en after a pixel edge and wait for bist_ready, failing the run past the bound
  task automatic raise_bist(output int cycles);
    @(posedge pix_clk);
    #(pix_period * 0.1);
    bist_en = 1'b1;
    cycles = 0;
    while (!bist_ready && cycles < BIST_ENTRY_BOUND) begin
      @(posedge pix_clk);
      cycles++;
    end
    if (!bist_ready) begin
      fail($sformatf("bist_ready not up %0d cycles after bist_en", BIST_ENTRY_BOUND));
      finish_run();
    end
  endtask
  // raise bist_en in frame `frame`, test the macros, leave, and restart at the next frame
  task automatic bist_session(input int frame, input bit full, input bit pulses);
    int cycles;
    int taken;
    int out;
    note($sformatf("bist_en raised in frame %0d with thermal pixel %0d and visible beat %0d taken", frame,
                   thermal_next - thermal_offset[frame], visible_next - visible_offset[frame]));
    progress_watch = 1'b0;
    readback_lenient_count = 1'b1;
    readback_allow_skip = 1'b1;
    readback_abort_frame = frame;
    status_expect_abort = 1'b1;
    status_unsure = 1'b1;
    fused_realign_frame = frame;

    raise_bist(cycles);
    note($sformatf("bist_ready after %0d cycles", cycles));
    taken = thermal_next - thermal_offset[frame];
    pixel_inputs_blocked = 1'b1;
    thermal_pause = 1'b1;
    visible_pause = 1'b1;
    bist_known = 1'b0;
    bist_check = 1'b1;
    bist_memory_test(full);
    if (bist_due_queue.size() != 0) begin
      fail("BIST reads still due after the memory test");
    end
    bist_check = 1'b0;
    note($sformatf("BIST: %0d writes and %0d reads checked", bist_writes, bist_reads));

    // every issued pixel has left, one row and two columns behind the input
    // The interface discards at most two pixels that were taken but not yet issued when bist_en was seen.
    out = fused_frame == frame ? fused_next - thermal_offset[frame] : -1;
    note($sformatf("abandoned frame %0d: %0d thermal pixels taken, %0d fused out", frame, taken, out));
    if (out < taken - frame_width[frame] - 2 - BIST_DISCARD_MAX || out > taken) begin
      fail($sformatf("abandoned frame %0d: %0d fused pixels out for %0d thermal pixels taken, expected at least %0d", frame,
                     out, taken, taken - frame_width[frame] - 2 - BIST_DISCARD_MAX));
    end

    // leave, then restart both streams at the next frame
    @(posedge pix_clk);
    #(pix_period * 0.1);
    bist_en = 1'b0;
    bist_en_low_edge = pix_edges;
    repeat (4) @(posedge pix_clk);

    // bist_en falling at each cycle around the end of the entry, and long before it
    pixel_inputs_blocked = 1'b0;
    if (pulses) begin
      note($sformatf("bist_en pulses of 8 and %0d to %0d cycles, entry taking %0d", cycles - 3, cycles + 1, cycles));
      bist_pulse(8, 2 * cycles + 20);
      for (int length = cycles - 3; length <= cycles + 1; length++) begin
        bist_pulse(length, cycles + 20);
      end
    end
    thermal_next = thermal_offset[frame + 1];
    visible_next = visible_offset[frame + 1];
    thermal_gap_percent = 0;
    visible_gate[frame + 1] = 1'b0;
    thermal_pause = 1'b0;
    visible_pause = 1'b0;
    progress_watch = 1'b1;
  endtask

  function automatic int bist_frame_choice();
    for (int f = 1; f + 1 < frames; f++) begin
      if (frame_fuse[f] && frame_fuse[f + 1] && model_parallax(f) == model_parallax(f - 1)) return f;
    end
    return -1;
  endfunction

  task automatic test_bist();
    int frame;
    int blocked;
    int cycles;
    choose_cases("workload,band_wide");

    // both streams running
    start_case(case_list[0]);
    frame = bist_frame_choice();
    if (frame < 0) begin
      fail($sformatf("case %s has no fused frame whose pick keeps the parallax", case_name));
      finish_run();
    end
    visible_gate[frame + 1] = 1'b1;
    fork
      run_case();
    join_none
    wait_thermal_at(thermal_offset[frame] + frame_pixels(frame) / 2);
    bist_session(frame, 1'b1, 1'b0);
    wait (case_finished);
    if (!status_abort_seen) begin
      fail("STATUS.BIST_ABORT not set after the interrupted frame");
    end

    // thermal stalled while the visible stream fills the band and the write buffer
    start_case(case_list.size() > 1 ? case_list[1] : case_list[0]);
    frame = bist_frame_choice();
    if (frame < 0) begin
      fail($sformatf("case %s has no fused frame whose pick keeps the parallax", case_name));
      finish_run();
    end
    visible_gate[frame + 1] = 1'b1;
    fork
      run_case();
    join_none
    wait_thermal_at(thermal_offset[frame] + frame_pixels(frame) / 3);
    thermal_gap_percent = 100;
    blocked = 0;
    cycles = 0;
    while (blocked < 64 && cycles < 50000 && visible_next < visible_offset[frame + 1]) begin
      @(posedge pix_clk);
      cycles++;
      blocked = visible_valid && !visible_ready ? blocked + 1 : 0;
    end
    if (blocked < 64) begin
      fail($sformatf("visible input never held off with the thermal input stalled (beat %0d of frame %0d)",
                     visible_next - visible_offset[frame], frame));
    end else begin
      note("visible input held off with the thermal input stalled");
    end
    bist_session(frame, 1'b0, 1'b1);
    wait (case_finished);
    if (!status_abort_seen) begin
      fail("STATUS.BIST_ABORT not set after the interrupted frame");
    end

    bist_ahead();
  endtask

  // BIST while the visible input is a frame ahead, then a new set for the frame after it
  task automatic bist_ahead();
    int cycles;
    start_case("bist_ahead");
    status_expect_abort = 1'b1;
    progress_watch = 1'b1;
    for (int f = 0; f < frames; f++) begin
      apply_setup(f);
      setup_done[f] = 1'b1;
      thermal_limit = thermal_offset[f + 1];
      visible_limit = f + 1 < frames ? visible_offset[f + 1] + 12 : visible_offset[f + 1];
      thermal_pause = 1'b0;
      visible_pause = 1'b0;
      if (f + 1 == frames) break;

      // the visible input starts frame f + 1 while the thermal input is inside frame f
      wait (visible_next > visible_offset[f + 1] || thermal_next >= thermal_offset[f + 1]);
      if (visible_next <= visible_offset[f + 1]) begin
        fail($sformatf("case %s: visible frame %0d did not start before thermal frame %0d ended", case_name, f + 1, f));
      end else begin
        note($sformatf("case %s: visible frame %0d started with thermal frame %0d at pixel %0d", case_name, f + 1, f,
                       thermal_next - thermal_offset[f]));
      end
      wait (fused_frame > f && readback_last_frame >= f);

      // enter BIST with the visible source offering, which drops its beat
      note($sformatf("case %s: bist_en raised after frame %0d with %0d visible beats of frame %0d taken", case_name, f,
                     visible_next - visible_offset[f + 1], f + 1));
      visible_limit = visible_offset[f + 2];
      raise_bist(cycles);
      thermal_pause = 1'b1;
      visible_pause = 1'b1;
      pixel_inputs_blocked = 1'b1;
      repeat (8) @(posedge pix_clk);
      #(pix_period * 0.1);
      bist_en = 1'b0;
      bist_en_low_edge = pix_edges;
      repeat (4) @(posedge pix_clk);
      pixel_inputs_blocked = 1'b0;

      // the visible source restarts at the first beat of the next frame
      visible_next = visible_offset[f + 1];
      visible_limit = visible_offset[f + 1];
    end
    wait (fused_next >= thermal_offset[frames] && readback_last_frame >= frames - 1);
    repeat (40) @(posedge pix_clk);
    check_case_pixels();
    note($sformatf("case %s: all %0d frames checked", case_name, frames));
    progress_watch = 1'b0;
  endtask

  // pass-through

  task automatic dma_phase(input int words, input int in_gap, input int out_gap, input bit measure);
    int cycles;
    longint target;
    dma_in_gap_percent = in_gap;
    dma_out_gap_percent = out_gap;
    repeat (3) @(posedge fab_clk);
    dma_receive_breaks = 0;
    dma_input_stalls = 0;
    dma_phase_received = 0;
    dma_measure = measure;
    target = dma_words_received + words;
    dma_word_limit = dma_words_made + words;
    dma_run = 1'b1;
    cycles = 0;
    while (dma_words_received < target && cycles < words * 20 + 1000) begin
      @(posedge fab_clk);
      cycles++;
    end
    dma_measure = 1'b0;
    dma_run = 1'b0;
    if (dma_words_received < target) begin
      fail($sformatf("pass-through: %0d of %0d words out", words - (target - dma_words_received), words));
    end
    note($sformatf("pass-through: %0d words with %0d%% input gaps and %0d%% output gaps in %0d cycles", words, in_gap,
                   out_gap, cycles));
    if (measure) begin
      if (dma_receive_breaks != 0 || dma_input_stalls != 0) begin
        fail($sformatf("pass-through below full throughput: %0d breaks in the output, %0d stalled inputs",
                       dma_receive_breaks, dma_input_stalls));
      end
    end
  endtask

  task automatic test_passthru();
    reset_all();
    extend_watchdog(200000.0);
    dma_word_limit = 0;
    dma_phase(400, 0, 0, 1'b1);
    dma_phase(2000, 30, 30, 1'b0);
    dma_phase(1000, 0, 70, 1'b0);
    dma_phase(1000, 70, 0, 1'b0);
    dma_phase(1000, 50, 50, 1'b0);
    dma_phase(300, 0, 0, 1'b1);
    dma_drain("passthru");
    if (dma_mismatches > 0) begin
      fail($sformatf("pass-through: %0d words out of order or changed", dma_mismatches));
    end
  endtask

  // band, search, sets, warp and unfused runs

  task automatic test_band();
    bit wide;
    bit negative;
    bit streamed;
    bit full_width;
    bit tall;
    choose_cases("band_wide,band_negative,extent");
    wide = 1'b0;
    negative = 1'b0;
    streamed = 1'b0;
    full_width = 1'b0;
    tall = 1'b0;
    foreach (case_list[i]) begin
      for (int late = 0; late < 2; late++) begin
        start_case(case_list[i]);
        // hold one stream back by six rows, or half the frame if it is shorter
        for (int f = 0; f < frames; f++) begin
          if (late == 1) visible_delay[f] = (frame_height[f] < 12 ? frame_height[f] / 2 : 6) * frame_width[f];
          else thermal_delay[f] = (frame_height[f] < 12 ? frame_height[f] / 2 : 6) * frame_width[f];
        end
        note($sformatf("case %s with the visible frames %s", case_name, late == 1 ? "late" : "early"));
        run_case();
      end
      for (int line = 0; setup_mem[line][47:40] != 8'hFF; line++) begin
        logic [31:0] data;
        data = setup_data(line);
        if (setup_address(line) == REG_BAND) begin
          if (signed_byte(data[15:8]) - signed_byte(data[7:0]) >= 21) wide = 1'b1;
          if (signed_byte(data[15:8]) < 0) negative = 1'b1;
        end
      end
      for (int f = 1; f < frames; f++) begin
        if (setup_count[f] == 0 && frame_fuse[f]) streamed = 1'b1;
      end
      for (int f = 0; f < frames; f++) begin
        if (frame_fuse[f] && frame_width[f] == 1280) full_width = 1'b1;
        if (frame_fuse[f] && frame_height[f] > 256) tall = 1'b1;
      end
    end
    if (!wide || !negative || !streamed || !full_width || !tall) begin
      fail($sformatf("band cases lack a band of 21 rows (%0d), a negative BAND_HI (%0d), back-to-back frames (%0d), a fused frame 1280 wide (%0d) or one over 256 rows (%0d)",
                     wide, negative, streamed, full_width, tall));
    end

    // widest bands with every stream always ready, the narrowest widths among them
    note("case band_rate with both inputs always valid and fused_ready high");
    run_plain_case("band_rate", 0);
    check_fused_rate();
    test_band_narrow();
    test_warp_rate();
    test_warp_zoom();
    test_warp_steep();
    test_warp_steep_random();
  endtask

  // widest band at the narrowest widths
  task automatic test_band_narrow();
    note("case band_rate_narrow with both inputs always valid and fused_ready high");
    run_plain_case("band_rate_narrow", 0);
    check_fused_rate();
  endtask

  // warps that hold the cache fetches on one or two word columns
  task automatic test_warp_rate();
    note("case warp_rate with both inputs always valid and fused_ready high");
    run_plain_case("warp_rate", 0);
    check_fused_rate();
  endtask

  // a warp that enlarges x, and a column on the last pixel of a word
  task automatic test_warp_zoom();
    note("case warp_zoom with both inputs always valid and fused_ready high");
    run_plain_case("warp_zoom", 0);
    check_fused_rate();
  endtask

  // x / 2 and x / 4 with the warped row moving half a row or more per pixel, at 16 columns
  task automatic test_warp_steep();
    note("case warp_steep with both inputs always valid and fused_ready high");
    run_plain_case("warp_steep", 0);
    check_fused_rate();
  endtask

  // random x scales and row slopes up to 3 at 16 to 40 columns
  task automatic test_warp_steep_random();
    note("case warp_steep_random with both inputs always valid and fused_ready high");
    run_plain_case("warp_steep_random", 0);
    check_fused_rate();
  endtask

  // holding register of frame `frame`, from the last write at or before it
  function automatic logic [31:0] frame_register(input int frame, input logic [7:0] address);
    logic [31:0] value;
    value = holding_reset(address);
    for (int line = 0; setup_mem[line][47:40] != 8'hFF && int'(setup_mem[line][47:40]) <= frame; line++) begin
      if (setup_address(line) == address) value = setup_data(line);
    end
    return value;
  endfunction

  // H registers of frame `frame` that differ from the identity
  function automatic string frame_warp(input int frame);
    string text;
    logic [31:0] value;
    text = "";
    for (int index = 0; index < 9; index++) begin
      value = frame_register(frame, 8'(8 + index));
      if (value != holding_reset(8'(8 + index))) begin
        text = {text, $sformatf(" H%0d 0x%08h", index, value)};
      end
    end
    return text.len() == 0 ? "identity" : text.substr(1, text.len() - 1);
  endfunction

  // every fused frame of the case left on consecutive cycles
  task automatic check_fused_rate();
    logic [31:0] band;
    string frame_text;
    string model_text;
    for (int f = 0; f < frames; f++) begin
      band = frame_register(f, REG_BAND);
      frame_text = $sformatf("case %s frame %0d (%0dx%0d, BAND %0d..%0d, %s)", case_name, f, frame_width[f],
                             frame_height[f], signed_byte(band[7:0]), signed_byte(band[15:8]), frame_warp(f));
      model_text = frame_mismatches[f] == 0 ? "all equal to the model"
                                            : $sformatf("%0d differ from the model", frame_mismatches[f]);
      if (frame_gaps[f] > 0) begin
        fail($sformatf("%s: fused output idle for %0d cycles before %s, %0d gaps and %0d idle cycles in the frame, fused values %s",
                       frame_text, frame_gap_idle[f][0], pixel_place(frame_gap_pixel[f][0]), frame_gaps[f],
                       frame_idle[f], model_text));
        for (int gap = 0; gap < frame_gaps[f] && gap < GAP_LIST; gap++) begin
          note($sformatf("case %s gap %0d: %0d idle cycles before %s", case_name, gap, frame_gap_idle[f][gap],
                         pixel_place(frame_gap_pixel[f][gap])));
        end
        if (frame_gaps[f] > GAP_LIST) begin
          note($sformatf("case %s frame %0d: %0d more gaps not listed", case_name, f, frame_gaps[f] - GAP_LIST));
        end
      end else begin
        note($sformatf("%s: %0d fused pixels on consecutive cycles, %s", frame_text, frame_pixels(f), model_text));
      end
    end
  endtask

  // frame 0 starts from PARALLAX_INIT when its set loads it, else from zero
  function automatic logic [15:0] start_parallax();
    logic [31:0] control;
    logic [31:0] initial_value;
    control = 32'h0;
    initial_value = 32'h0;
    for (int line = setup_first[0]; line < setup_first[0] + setup_count[0]; line++) begin
      if (setup_address(line) == REG_CTRL) control = setup_data(line);
      if (setup_address(line) == REG_PARALLAX_INIT) initial_value = setup_data(line);
    end
    return control[1] ? initial_value[15:0] : 16'h0;
  endfunction

  task automatic test_search();
    bit row_up;
    bit row_down;
    bit column;
    bit flat;
    bit static_scene;
    bit limited;
    int held;
    logic [31:0] limits;
    choose_cases("search_shift,search_static,search_flat,search_limits,workload");
    row_up = 1'b0;
    row_down = 1'b0;
    column = 1'b0;
    flat = 1'b0;
    static_scene = 1'b0;
    limited = 1'b0;
    foreach (case_list[i]) begin
      run_plain_case(case_list[i], 0);
      held = 0;
      limits = holding_reset(REG_PARALLAX_LIMIT);
      for (int line = setup_first[0]; line < setup_first[0] + setup_count[0]; line++) begin
        if (setup_address(line) == REG_PARALLAX_LIMIT) limits = setup_data(line);
      end
      for (int f = 0; f < frames; f++) begin
        int dx;
        int dy;
        logic [15:0] earlier;
        logic [15:0] after;
        earlier = f == 0 ? start_parallax() : model_parallax(f - 1);
        after = model_parallax(f);
        dx = signed_byte(after[7:0]) - signed_byte(earlier[7:0]);
        dy = signed_byte(after[15:8]) - signed_byte(earlier[15:8]);
        if (dy == 1) row_up = 1'b1;
        if (dy == -1) row_down = 1'b1;
        if (dx != 0) column = 1'b1;
        if (model_score(f) == 0 && dx == 0 && dy == 0) flat = 1'b1;
        held = (dx == 0 && dy == 0 && model_score(f) != 0) ? held + 1 : 0;
        if (held >= 2) static_scene = 1'b1;
        if (limits != holding_reset(REG_PARALLAX_LIMIT) && after[7:0] == limits[15:8] && after[15:8] == limits[23:16]) begin
          limited = 1'b1;
        end
      end
    end
    if (!row_up || !row_down || !column || !flat || !static_scene || !limited) begin
      fail($sformatf("search cases lack a row move down (%0d) or up (%0d), a column move (%0d), a flat frame (%0d), a static scene (%0d) or a parallax held at X_MAX and Y_MIN (%0d)",
                     row_up, row_down, column, flat, static_scene, limited));
    end
  endtask

  task automatic test_sets();
    bit width_changed;
    bit gain_changed;
    bit odd_height;
    choose_cases("sets,odd_rows");
    width_changed = 1'b0;
    gain_changed = 1'b0;
    odd_height = 1'b0;
    foreach (case_list[i]) begin
      run_plain_case(case_list[i], 20);
      for (int f = 0; f < frames; f++) begin
        if (frame_fuse[f] && frame_height[f] % 2 == 1) odd_height = 1'b1;
      end
      for (int f = 1; f < frames; f++) begin
        if (frame_width[f] != frame_width[f - 1]) width_changed = 1'b1;
        for (int line = setup_first[f]; line < setup_first[f] + setup_count[f]; line++) begin
          if (setup_address(line) == REG_GAIN) gain_changed = 1'b1;
        end
      end
    end
    if (!width_changed || !gain_changed || !odd_height) begin
      fail($sformatf("sets cases lack a width change (%0d) or a gain change (%0d) between frames, or a fused frame of odd height (%0d)",
                     width_changed, gain_changed, odd_height));
    end
  endtask

  task automatic test_warp();
    bit perspective;
    choose_cases("warp,divide");
    perspective = 1'b0;
    foreach (case_list[i]) begin
      run_plain_case(case_list[i], 0);
      for (int line = 0; setup_mem[line][47:40] != 8'hFF; line++) begin
        if ((setup_address(line) == REG_H6 || setup_address(line) == REG_H7) && setup_data(line) != 0) perspective = 1'b1;
      end
    end
    if (!perspective) begin
      fail("warp cases have no perspective term");
    end
  endtask

  task automatic test_fuse_off();
    bit unfused;
    choose_cases("fuse_off");
    unfused = 1'b0;
    foreach (case_list[i]) begin
      load_case(case_list[i]);
      if (!case_loaded) finish_run();

      // the model's unfused frames are the thermal input itself
      for (int f = 0; f < frames; f++) begin
        if (!frame_fuse[f]) begin
          unfused = 1'b1;
          for (int p = thermal_offset[f]; p < thermal_offset[f + 1]; p++) begin
            if (fused_mem[p] != thermal_mem[p]) begin
              fail($sformatf("case %s: model output differs from the thermal input at %s", case_name, pixel_place(p)));
              break;
            end
          end
        end
      end
      visible_junk_enable = 1'b1;
      run_plain_case(case_list[i], 0);
      visible_junk_enable = 1'b0;
      visible_junk = 1'b0;
    end
    if (!unfused) begin
      fail("fuse_off cases have no frame with FUSE = 0");
    end
  endtask

  // run selection

  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 12);
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_root=%s", case_root));
    void'($urandom(seed));
    model_regs_default();
    note($sformatf("test %s, seed %0d, pixel clock %0.3f ns", test_name, seed, pix_period));
    #10.0;
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "resets": test_resets();
      "commit": test_commit();
      "bist": test_bist();
      "passthru": test_passthru();
      "band": test_band();
      "band_narrow": test_band_narrow();
      "warp_rate": test_warp_rate();
      "warp_zoom": test_warp_zoom();
      "warp_steep": test_warp_steep();
      "warp_steep_random": test_warp_steep_random();
      "search": test_search();
      "sets": test_sets();
      "warp": test_warp();
      "fuse_off": test_fuse_off();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
