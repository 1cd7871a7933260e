// Scan shift testbench
`timescale 1ns/1ps

module simancas_tvf_scan_tb;

  localparam int CHAINS = 10;
  localparam int MARKER_BITS = 64;
  localparam int MAX_LENGTH = 8192;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int REPORT_LIMIT = 5;

  // clocks, pulsed by the bench one domain at a time
  logic pix_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic cfg_clk = 1'b0;

  // Hold the resets inactive, and raise scan_en after time 0 so that the clock gates' latches see it
  logic pix_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b1;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  // functional ports
  logic thermal_ready;
  logic visible_ready;
  logic [7:0] fused_data;
  logic fused_valid;
  logic fused_sof;
  logic fused_eol;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic dma_in_ready;
  logic [143:0] dma_out_data;
  logic dma_out_valid;
  logic bist_ready;
  logic [63:0] bist_dout;

  simancas_tvf dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .thermal_data(8'd0),
    .thermal_valid(1'b0),
    .thermal_sof(1'b0),
    .thermal_eol(1'b0),
    .thermal_ready(thermal_ready),
    .visible_data(32'd0),
    .visible_valid(1'b0),
    .visible_ready(visible_ready),
    .fused_data(fused_data),
    .fused_valid(fused_valid),
    .fused_sof(fused_sof),
    .fused_eol(fused_eol),
    .fused_ready(1'b0),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .dma_in_data(144'd0),
    .dma_in_valid(1'b0),
    .dma_in_ready(dma_in_ready),
    .dma_out_data(dma_out_data),
    .dma_out_valid(dma_out_valid),
    .dma_out_ready(1'b0),
    .bist_en(1'b0),
    .bist_men(1'b0),
    .bist_wen(1'b0),
    .bist_ren(1'b0),
    .bist_sel(4'd0),
    .bist_addr(9'd0),
    .bist_din(64'd0),
    .bist_bm(64'd0),
    .bist_ready(bist_ready),
    .bist_dout(bist_dout),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int failures = 0;
  int length [CHAINS];
  logic [MARKER_BITS-1:0] marker [CHAINS];
  logic [MARKER_BITS-1:0] window [CHAINS];
  logic sent [CHAINS][2 * MAX_LENGTH];
  logic [31:0] random_state = 32'h2545_f491;

  task automatic fail(input string text);
    failures = failures + 1;
    $display("FAIL: %s", text);
  endtask

  // Step a xorshift generator, so that every simulator sees the same pattern
  function automatic logic next_random_bit();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[0];
  endfunction

  // Shift once on one clock: drive scan_in, sample scan_out just before the rising edge
  task automatic shift(input int domain, input logic [9:0] bits, output logic [9:0] sampled);
    scan_in = bits;
    #(SHIFT_PERIOD / 2);
    sampled = scan_out;
    case (domain)
      0: pix_clk = 1'b1;
      1: fab_clk = 1'b1;
      default: cfg_clk = 1'b1;
    endcase
    #(SHIFT_PERIOD / 2);
    pix_clk = 1'b0;
    fab_clk = 1'b0;
    cfg_clk = 1'b0;
  endtask

  // Find each chain's length from the cycle at which its marker comes out
  task automatic measure(input int domain, input int first, input int last, input string clock_name);
    logic [9:0] bits;
    logic [9:0] sampled;
    int found;
    int cycle;
    for (int chain = first; chain <= last; chain++) begin
      for (int bit_index = 0; bit_index < MARKER_BITS; bit_index++) begin
        marker[chain][bit_index] = next_random_bit();
      end
      window[chain] = 'x;
      length[chain] = -1;
    end
    found = 0;
    cycle = 0;
    while (found < last - first + 1 && cycle < MAX_LENGTH + MARKER_BITS) begin
      bits = '0;
      for (int chain = first; chain <= last; chain++) begin
        if (cycle < MARKER_BITS) begin
          bits[chain] = marker[chain][MARKER_BITS - 1 - cycle];
        end
      end
      shift(domain, bits, sampled);
      for (int chain = first; chain <= last; chain++) begin
        if (length[chain] < 0) begin
          window[chain] = {window[chain][MARKER_BITS-2:0], sampled[chain]};
          if (window[chain] === marker[chain]) begin
            length[chain] = cycle - MARKER_BITS + 1;
            found++;
            $display("scan: chain %0d on %s is %0d flops long", chain, clock_name, length[chain]);
          end
        end
      end
      cycle++;
    end
    for (int chain = first; chain <= last; chain++) begin
      if (length[chain] < 0) begin
        fail($sformatf("chain %0d on %s: the marker did not come out of scan_out[%0d] within %0d shifts", chain,
                       clock_name, chain, MAX_LENGTH + MARKER_BITS));
      end else if (length[chain] == 0) begin
        fail($sformatf("chain %0d on %s: scan_out[%0d] follows scan_in[%0d] without a flop", chain, clock_name,
                       chain, chain));
      end
    end
  endtask

  // Shift an alternating then a random pattern, each as long as the chain, and compare what comes out
  task automatic compare(input int domain, input int first, input int last, input string clock_name);
    logic [9:0] bits;
    logic [9:0] sampled;
    int longest;
    int mismatches [CHAINS];
    longest = 0;
    for (int chain = first; chain <= last; chain++) begin
      mismatches[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    for (int cycle = 0; cycle < 3 * longest; cycle++) begin
      bits = '0;
      for (int chain = first; chain <= last; chain++) begin
        if (length[chain] <= 0) begin
          continue;
        end
        if (cycle < length[chain]) begin
          bits[chain] = cycle[0];
        end else if (cycle < 2 * length[chain]) begin
          bits[chain] = next_random_bit();
        end
        if (cycle < 2 * length[chain]) begin
          sent[chain][cycle] = bits[chain];
        end
      end
      shift(domain, bits, sampled);
      for (int chain = first; chain <= last; chain++) begin
        if (length[chain] <= 0 || cycle < length[chain] || cycle >= 3 * length[chain]) begin
          continue;
        end
        if (sampled[chain] !== sent[chain][cycle - length[chain]]) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORT_LIMIT) begin
            fail($sformatf("chain %0d on %s: bit %0d of the pattern came out as %b, sent %b", chain, clock_name,
                           cycle - length[chain], sampled[chain], sent[chain][cycle - length[chain]]));
          end
        end
      end
    end
    for (int chain = first; chain <= last; chain++) begin
      if (length[chain] > 0) begin
        $display("scan: chain %0d on %s shifted %0d pattern bits, %0d mismatches", chain, clock_name,
                 2 * length[chain], mismatches[chain]);
        if (mismatches[chain] != 0) begin
          fail($sformatf("chain %0d on %s: %0d of %0d pattern bits wrong", chain, clock_name, mismatches[chain],
                         2 * length[chain]));
        end
      end
    end
  endtask

  int scan_flops;
  int total;

  initial begin
    #1;
    scan_en = 1'b1;
    #(SHIFT_PERIOD - 1);

    // Shift each clock domain alone, so that a chain that strays into another domain breaks
    $display("scan: chains 0 to 7 on pix_clk");
    measure(0, 0, 7, "pix_clk");
    compare(0, 0, 7, "pix_clk");
    $display("scan: chain 8 on fab_clk");
    measure(1, 8, 8, "fab_clk");
    compare(1, 8, 8, "fab_clk");
    $display("scan: chain 9 on cfg_clk");
    measure(2, 9, 9, "cfg_clk");
    compare(2, 9, 9, "cfg_clk");

    // Every scan flop must lie on a chain
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += length[chain] > 0 ? length[chain] : 0;
    end
    if ($value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("scan: %0d flops on chains, %0d scan flops in the netlist", total, scan_flops);
      if (total != scan_flops) begin
        fail($sformatf("the chains hold %0d flops, the netlist has %0d scan flops", total, scan_flops));
      end
    end else begin
      fail("no +scan_flops given");
    end

    $display("scan: chain lengths %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", length[0], length[1], length[2],
             length[3], length[4], length[5], length[6], length[7], length[8], length[9]);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
