// Edge magnitude
module tvf_gradient (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       col_valid,
  input  logic       col_first,
  input  logic       col_final,
  input  logic [7:0] col_top,
  input  logic [7:0] col_mid,
  input  logic [7:0] col_bot,

  output logic [3:0] edge_value
);

  typedef struct packed {
    logic [9:0]        weighted;
    logic signed [8:0] slope;
  } column_t;

  column_t              newest;
  column_t [2:0]        window;
  column_t              left;
  column_t              right;
  logic signed [8:0]    centre_slope;
  logic signed [10:0]   gx;
  logic signed [10:0]   gy;
  logic [10:0]          gx_size;
  logic [10:0]          gy_size;
  logic [7:0]           size;

  // weigh the new column
  assign newest.weighted = {2'd0, col_top} + {1'd0, col_mid, 1'd0} + {2'd0, col_bot};
  assign newest.slope = $signed({1'b0, col_bot}) - $signed({1'b0, col_top});

  // The window holds the three columns before the new one, centred on window[1].
  tvf_gated_register #(.WIDTH($bits(window))) u_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(col_valid),
    .d({window[1:0], newest}),
    .q(window)
  );

  // replicate the edge columns
  assign centre_slope = window[1].slope;
  assign left = col_first ? window[1] : window[2];
  assign right = col_final ? window[1] : window[0];

  // apply the Sobel weights
  assign gx = $signed({1'b0, right.weighted}) - $signed({1'b0, left.weighted});
  assign gy = {{2{left.slope[8]}}, left.slope} + {centre_slope[8], centre_slope, 1'b0}
              + {{2{right.slope[8]}}, right.slope};
  assign gx_size = gx[10] ? 11'(-gx) : gx;
  assign gy_size = gy[10] ? 11'(-gy) : gy;
  assign size = 8'(({1'b0, gx_size} + {1'b0, gy_size}) >> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_value <= '0;
    end else if (size[7:4] != 4'd0) begin
      edge_value <= 4'hF;
    end else begin
      edge_value <= size[3:0];
    end
  end

endmodule
