// Four-state reset testbench
`timescale 1ns/1ps

module simancas_tvf_fourstate_tb;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_COMMIT = 8'h02;
  localparam logic [7:0] REG_FRAME_SIZE = 8'h04;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h1A;
  localparam logic [31:0] ID_VALUE = 32'h5456_4601;

  // small frame
  localparam int WIDTH = 16;
  localparam int HEIGHT = 4;
  localparam int FRAMES = 2;
  localparam int DMA_BEATS = 12;

  // clocks
  localparam real PIX_PERIOD = 8.51;
  localparam real FAB_PERIOD = 6.666;
  localparam real CFG_PERIOD = 40.0;
  logic pix_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(PIX_PERIOD / 2) pix_clk = ~pix_clk;
  always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  // ports
  logic pix_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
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

  // failures
  int failures = 0;
  int unknown_reports = 0;

  task automatic fail(input string text);
    failures = failures + 1;
    $display("FAIL: %s", text);
  endtask

  function automatic bit unknown(input logic [9:0] value);
    return ^value === 1'bx;
  endfunction

  // Report an unknown control output, and stop after a few
  task automatic check_control(input string name, input int width, input logic [9:0] value, input string domain);
    string shown;
    if (unknown(value)) begin
      unknown_reports = unknown_reports + 1;
      if (width == 1) begin
        shown = $sformatf("%b", value[0]);
      end else begin
        shown = $sformatf("%b", value);
      end
      fail($sformatf("%s is %s at the %s edge at %0.3f ns, after that reset was released", name, shown, domain,
                     $realtime));
      if (unknown_reports == 20) begin
        $display("FOURSTATE FAIL: %0d unknown control outputs, stopping", unknown_reports);
        $finish;
      end
    end
  endtask

  // checks at every edge once the domain's port reset is released
  bit pix_check = 1'b0;
  bit cfg_check = 1'b0;
  bit fab_check = 1'b0;
  longint pix_checked = 0;
  longint cfg_checked = 0;
  longint fab_checked = 0;

  always @(posedge pix_clk) begin
    if (pix_check) begin
      pix_checked = pix_checked + 1;
      check_control("thermal_ready", 1, thermal_ready, "pix_clk");
      check_control("visible_ready", 1, visible_ready, "pix_clk");
      check_control("fused_valid", 1, fused_valid, "pix_clk");
      check_control("fused_sof", 1, fused_sof, "pix_clk");
      check_control("fused_eol", 1, fused_eol, "pix_clk");
      check_control("bist_ready", 1, bist_ready, "pix_clk");
      check_control("scan_out", 10, scan_out, "pix_clk");
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_check) begin
      cfg_checked = cfg_checked + 1;
      check_control("reg_ack", 1, reg_ack, "cfg_clk");
    end
  end

  always @(posedge fab_clk) begin
    if (fab_check) begin
      fab_checked = fab_checked + 1;
      check_control("dma_in_ready", 1, dma_in_ready, "fab_clk");
      check_control("dma_out_valid", 1, dma_out_valid, "fab_clk");
    end
  end

  // register port
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    @(posedge cfg_clk);
    #(CFG_PERIOD * 0.1);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    rdata = 'x;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      waited = waited + 1;
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        break;
      end
      if (waited == 200) begin
        fail($sformatf("register access to 0x%02x never acknowledged", address));
        break;
      end
    end
    #(CFG_PERIOD * 0.1);
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  // thermal stream, one pixel a cycle while ready
  task automatic send_thermal(input int frame);
    for (int y = 0; y < HEIGHT; y++) begin
      for (int x = 0; x < WIDTH; x++) begin
        @(posedge pix_clk);
        #(PIX_PERIOD * 0.2);
        thermal_valid = 1'b1;
        thermal_data = 8'(40 + 9 * x + 5 * y + 3 * frame);
        thermal_sof = x == 0 && y == 0;
        thermal_eol = x == WIDTH - 1;
        do begin
          @(posedge pix_clk);
        end while (thermal_ready !== 1'b1);
        #(PIX_PERIOD * 0.2);
        thermal_valid = 1'b0;
      end
    end
  endtask

  // visible stream, four pixels a beat
  task automatic send_visible(input int frame);
    for (int beat = 0; beat < WIDTH * HEIGHT / 4; beat++) begin
      @(posedge pix_clk);
      #(PIX_PERIOD * 0.2);
      visible_valid = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        visible_data[8 * lane +: 8] = 8'(60 + 7 * (4 * beat + lane) + 11 * frame);
      end
      do begin
        @(posedge pix_clk);
      end while (visible_ready !== 1'b1);
      #(PIX_PERIOD * 0.2);
      visible_valid = 1'b0;
    end
  endtask

  // fused stream, with some back-pressure
  int fused_count = 0;
  int fused_cycle = 0;

  always @(posedge pix_clk) begin
    if (pix_check) begin
      if (fused_valid === 1'b1 && fused_ready === 1'b1) begin
        fused_count = fused_count + 1;
      end
      fused_cycle = fused_cycle + 1;
      #(PIX_PERIOD * 0.2);
      fused_ready = fused_cycle % 5 != 3;
    end
  end

  // pass-through beats
  task automatic send_dma();
    for (int beat = 0; beat < DMA_BEATS; beat++) begin
      @(posedge fab_clk);
      #(FAB_PERIOD * 0.2);
      dma_in_valid = 1'b1;
      dma_in_data = {9{16'(beat * 16'h1111 + 16'h0101)}};
      do begin
        @(posedge fab_clk);
      end while (dma_in_ready !== 1'b1);
      #(FAB_PERIOD * 0.2);
      dma_in_valid = 1'b0;
    end
  endtask

  int dma_count = 0;

  always @(posedge fab_clk) begin
    if (fab_check) begin
      if (dma_out_valid === 1'b1 && dma_out_ready === 1'b1) begin
        dma_count = dma_count + 1;
      end
      #(FAB_PERIOD * 0.2);
      dma_out_ready = fab_checked % 4 != 1;
    end
  end

  // watchdog
  initial begin
    #50us;
    fail("watchdog expired");
    $display("FOURSTATE FAIL: %0d failures", failures);
    $finish;
  end

  logic [31:0] value;
  int polls;
  int unknown_before;

  initial begin
    // See that outputs start unknown, or the check below proves nothing
    #1;
    unknown_before = 0;
    if (unknown(thermal_ready)) unknown_before++;
    if (unknown(visible_ready)) unknown_before++;
    if (unknown(fused_valid)) unknown_before++;
    if (unknown(fused_sof)) unknown_before++;
    if (unknown(fused_eol)) unknown_before++;
    if (unknown(bist_ready)) unknown_before++;
    if (unknown(reg_ack)) unknown_before++;
    if (unknown(dma_in_ready)) unknown_before++;
    if (unknown(dma_out_valid)) unknown_before++;
    $display("fourstate: %0d of 9 control outputs unknown before reset", unknown_before);
    if (unknown_before == 0) begin
      fail("no control output is unknown before reset, so the design does not start in x");
    end

    // Assert the three resets, then release each just after its own clock
    $display("fourstate: asserting pix_rst_n, cfg_rst_n and fab_rst_n");
    pix_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (3) @(posedge cfg_clk);
    fork
      begin
        @(posedge pix_clk);
        #(PIX_PERIOD * 0.4);
        pix_rst_n = 1'b1;
        pix_check = 1'b1;
      end
      begin
        @(posedge cfg_clk);
        #(CFG_PERIOD * 0.4);
        cfg_rst_n = 1'b1;
        cfg_check = 1'b1;
      end
      begin
        @(posedge fab_clk);
        #(FAB_PERIOD * 0.4);
        fab_rst_n = 1'b1;
        fab_check = 1'b1;
      end
    join
    $display("fourstate: resets released at %0.3f ns", $realtime);
    repeat (4) @(posedge cfg_clk);

    // Read the ID and commit a small fused frame
    reg_read(REG_ID, value);
    $display("fourstate: ID reads 0x%08x", value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads 0x%08x, expected 0x%08x", value, ID_VALUE));
    end
    reg_write(REG_FRAME_SIZE, {5'd0, 11'(HEIGHT), 13'(WIDTH / 8) << 3});
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_COMMIT, 32'h1);
    polls = 0;
    do begin
      reg_read(REG_COMMIT, value);
      polls++;
    end while (value !== 32'h0 && polls < 50);
    $display("fourstate: %0dx%0d frame with FUSE committed, COMMIT reads 0x%08x after %0d reads", WIDTH, HEIGHT, value, polls);
    if (value !== 32'h0) begin
      fail($sformatf("COMMIT still reads 0x%08x", value));
    end

    // Stream two frames and some pass-through beats
    fork
      for (int frame = 0; frame < FRAMES; frame++) begin
        send_thermal(frame);
        $display("fourstate: thermal frame %0d sent at %0.3f ns", frame, $realtime);
      end
      for (int frame = 0; frame < FRAMES; frame++) begin
        send_visible(frame);
        $display("fourstate: visible frame %0d sent at %0.3f ns", frame, $realtime);
      end
      send_dma();
    join
    repeat (200) @(posedge pix_clk);
    $display("fourstate: %0d fused pixels, %0d pass-through beats", fused_count, dma_count);
    if (fused_count != FRAMES * WIDTH * HEIGHT) begin
      fail($sformatf("%0d fused pixels, expected %0d", fused_count, FRAMES * WIDTH * HEIGHT));
    end
    if (dma_count != DMA_BEATS) begin
      fail($sformatf("%0d pass-through beats, expected %0d", dma_count, DMA_BEATS));
    end

    // Read the frame count back
    polls = 0;
    do begin
      reg_read(REG_FRAME_COUNT, value);
      polls++;
    end while (value !== 32'(FRAMES) && polls < 50);
    $display("fourstate: FRAME_COUNT reads 0x%08x", value);
    if (value !== 32'(FRAMES)) begin
      fail($sformatf("FRAME_COUNT reads 0x%08x, expected %0d", value, FRAMES));
    end

    $display("fourstate: checked %0d pix_clk, %0d cfg_clk and %0d fab_clk edges", pix_checked, cfg_checked, fab_checked);
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
