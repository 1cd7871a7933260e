// Tile cache logical bank
module tvf_cache_bank (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // macros word[1] = 0 and 1
  input  logic [1:0]       read_start,
  input  logic [1:0]       read_use,
  input  logic [1:0][63:0] dout,

  // pixel select of the fetch in the read registers
  input  logic             take_0,
  input  logic             take_1,
  input  logic [2:0]       index_0,
  input  logic [2:0]       index_1,

  // pixel register
  output logic [7:0]       pixel_0,
  output logic [7:0]       pixel_1,

  // bank mux, for BIST
  output logic [63:0]      bank_word
);

  logic [1:0]       read_done;
  logic             use_upper;
  logic [1:0]       read_clk;
  logic [1:0][63:0] read_data;
  logic             upper;

  // read registers
  for (genvar m = 0; m < 2; m++) begin : g_macro
    // note a read at the macro edge
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_done[m] <= 1'b0;
      end else begin
        read_done[m] <= read_start[m];
      end
    end

    // The read register is clock gated so that nothing but a wire lies between A_DOUT and its D input.
    tvf_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_done[m]),
      .test_enable(scan_en),
      .gclk(read_clk[m])
    );

    always_ff @(posedge read_clk[m] or negedge rst_n) begin
      if (!rst_n) begin
        read_data[m] <= '0;
      end else begin
        read_data[m] <= dout[m];
      end
    end
  end

  // Steer the bank mux by the macro that the fetch uses, read or held. A fetch uses the macro of its word[1] and a
  // BIST read the selected macro, so one pair of flops serves both modes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_upper <= 1'b0;
      upper <= 1'b0;
    end else begin
      use_upper <= read_use[1];
      upper <= use_upper;
    end
  end

  assign bank_word = upper ? read_data[1] : read_data[0];

  // Register the pixels this bank gives to the fetch, and zeros for the others.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_0 <= '0;
      pixel_1 <= '0;
    end else begin
      pixel_0 <= take_0 ? bank_word[8 * index_0 +: 8] : '0;
      pixel_1 <= take_1 ? bank_word[8 * index_1 +: 8] : '0;
    end
  end

  // The check samples the reset in its disable condition.
  // verilator lint_off SYNCASYNCNET

  // one macro per bank and read
  assert property (@(posedge clk) disable iff (!rst_n) read_start != 2'b11);
  assert property (@(posedge clk) disable iff (!rst_n) read_use != 2'b11);

  // verilator lint_on SYNCASYNCNET

endmodule
