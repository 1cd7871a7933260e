// Fused output queue
module tvf_output
  import tvf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // fused pixels from the detail path
  input  logic       in_valid,
  input  logic       in_sof,
  input  logic       in_eol,
  input  logic [7:0] in_data,

  // credits for the issue stage
  input  logic       credit_take,
  output logic       credit_ok,
  input  logic       bist_flush,

  // fused stream
  output logic       fused_valid,
  output logic       fused_sof,
  output logic       fused_eol,
  output logic [7:0] fused_data,
  input  logic       fused_ready
);

  // Cycles from the back-end token that completes a pixel's window to that pixel on the port, with the
  // two-token lag of the window included.
  localparam int BACK_LATENCY = 9;
  localparam int DEPTH = FRONT_LATENCY + BACK_LATENCY + 4;
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [9:0]              store [STORE];
  logic [9:0]              oldest;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   stored;
  logic [COUNT_BITS-1:0]   stored_next;
  logic [COUNT_BITS-1:0]   held_next;
  logic [COUNT_BITS-1:0]   reserved;
  logic [COUNT_BITS-1:0]   reserved_next;
  logic                    pop;
  logic                    head_free;
  logic                    bypass;
  logic                    push;
  logic                    refill;

  // The output register takes the oldest stored pixel, or an arriving one when nothing is stored.
  assign pop = fused_valid & fused_ready;
  assign head_free = !fused_valid || fused_ready;
  assign refill = head_free && stored != '0;
  assign bypass = head_free && stored == '0 && in_valid;
  assign push = in_valid && !bypass;

  for (genvar i = 0; i < STORE; i++) begin : g_entry
    tvf_gated_register #(.WIDTH(10)) u_entry (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(push && write_pointer == POINTER_BITS'(i)),
      .d({in_sof, in_eol, in_data}),
      .q(store[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (refill) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored <= stored_next;
    end
  end

  assign stored_next = stored + COUNT_BITS'(push) - COUNT_BITS'(refill);

  assign oldest = store[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fused_valid <= 1'b0;
      fused_sof <= 1'b0;
      fused_eol <= 1'b0;
      fused_data <= '0;
    end else if (refill) begin
      fused_valid <= 1'b1;
      fused_sof <= oldest[9];
      fused_eol <= oldest[8];
      fused_data <= oldest[7:0];
    end else if (bypass) begin
      fused_valid <= 1'b1;
      fused_sof <= in_sof;
      fused_eol <= in_eol;
      fused_data <= in_data;
    end else if (head_free) begin
      fused_valid <= 1'b0;
    end
  end

  // A credit is held from the issue of a token to the exit of the pixel it pays for. After a BIST drain nothing
  // is in flight, so the count restarts from what the queue holds and drops credits of an abandoned frame.
  assign held_next = stored_next + COUNT_BITS'(fused_valid && !pop) + COUNT_BITS'(refill || bypass);
  assign reserved_next = reserved + COUNT_BITS'(credit_take) - COUNT_BITS'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      credit_ok <= 1'b0;
    end else if (bist_flush) begin
      reserved <= held_next;
      credit_ok <= held_next < COUNT_BITS'(DEPTH);
    end else begin
      reserved <= reserved_next;
      credit_ok <= reserved_next < COUNT_BITS'(DEPTH);
    end
  end

  // The check samples the reset in its disable condition.
  // verilator lint_off SYNCASYNCNET

  // never more pixels than credits
  assert property (@(posedge clk) disable iff (!rst_n) !(push && stored == COUNT_BITS'(STORE)));

  // verilator lint_on SYNCASYNCNET

endmodule
