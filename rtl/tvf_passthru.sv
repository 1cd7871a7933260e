// DMA pass-through slices
module tvf_passthru #(
  parameter int WIDTH = 144
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  localparam int STAGES = 2;

  logic [STAGES:0][WIDTH-1:0] stage_data;
  logic [STAGES:0]            stage_valid;
  logic [STAGES:0]            stage_ready;

  assign stage_data[0] = in_data;
  assign stage_valid[0] = in_valid;
  assign in_ready = stage_ready[0];
  assign out_data = stage_data[STAGES];
  assign out_valid = stage_valid[STAGES];
  assign stage_ready[STAGES] = out_ready;

  // Each stage is a two-entry skid buffer. The main entry drives the output and the skid entry catches the word that
  // arrives in the cycle the output stalls, so the upstream ready can come straight from a flop.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [WIDTH-1:0] main_data;
    logic             main_valid;
    logic [WIDTH-1:0] skid_data;
    logic             skid_valid;
    logic             ready;
    logic             push;
    logic             main_free;
    logic             skid_valid_next;

    assign push = stage_valid[s] & ready;
    assign main_free = ~main_valid | stage_ready[s+1];
    assign skid_valid_next = main_free ? 1'b0 : (skid_valid | push);

    // move data
    always_ff @(posedge clk) begin
      if (main_free) begin
        main_data <= skid_valid ? skid_data : stage_data[s];
      end
      if (!main_free && !skid_valid) begin
        skid_data <= stage_data[s];
      end
    end

    // track occupancy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        main_valid <= 1'b0;
        skid_valid <= 1'b0;
        ready <= 1'b0;
      end else begin
        main_valid <= main_free ? (skid_valid | push) : 1'b1;
        skid_valid <= skid_valid_next;
        ready <= ~skid_valid_next;
      end
    end

    assign stage_data[s+1] = main_data;
    assign stage_valid[s+1] = main_valid;
    assign stage_ready[s] = ready;
  end

endmodule
