// Bilinear interpolator
module tvf_interp
  import tvf_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       px_valid,
  input  logic [7:0] px_a,
  input  logic [7:0] px_b,
  input  logic [7:0] px_c,
  input  logic [7:0] px_d,
  input  logic [3:0] px_fx,
  input  logic [3:0] px_fy,

  output logic       wl_valid,
  output logic [7:0] wl
);

  logic signed [8:0]  step_top;
  logic signed [8:0]  step_bottom;
  logic               row_valid;
  logic [11:0]        top;
  logic [11:0]        bottom;
  logic [3:0]         row_fy;
  logic signed [12:0] step_rows;
  logic [15:0]        sum;

  // Blend along each row as 16a + fx(b - a), which equals a(16 - fx) + b fx with one multiplier.
  assign step_top = $signed({1'b0, px_b}) - $signed({1'b0, px_a});
  assign step_bottom = $signed({1'b0, px_d}) - $signed({1'b0, px_c});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      top <= '0;
      bottom <= '0;
      row_fy <= '0;
    end else begin
      row_valid <= px_valid;
      top <= 12'($signed({1'b0, px_a, 4'd0}) + step_top * $signed({1'b0, px_fx}));
      bottom <= 12'($signed({1'b0, px_c, 4'd0}) + step_bottom * $signed({1'b0, px_fx}));
      row_fy <= px_fy;
    end
  end

  // blend the two rows and round
  assign step_rows = $signed({1'b0, bottom}) - $signed({1'b0, top});
  assign sum = 16'($signed({1'b0, top, 4'd0}) + step_rows * $signed({1'b0, row_fy}) + 17'sd128);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wl_valid <= 1'b0;
      wl <= '0;
    end else begin
      wl_valid <= row_valid;
      wl <= 8'(sum >> 8);
    end
  end

endmodule
