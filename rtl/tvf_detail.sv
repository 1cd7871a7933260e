// Band-pass detail and fusion
module tvf_detail (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       col_valid,
  input  logic       col_emit,
  input  logic       col_sof,
  input  logic       col_eol,
  input  logic       col_first,
  input  logic       col_second,
  input  logic       col_penult,
  input  logic       col_final,
  input  logic [7:0] col_wl_top,
  input  logic [7:0] col_wl_mid,
  input  logic [7:0] col_wl_bot,
  input  logic [7:0] col_t_mid,
  input  logic       col_fuse,
  input  logic [7:0] col_gain,

  output logic       out_valid,
  output logic       out_sof,
  output logic       out_eol,
  output logic [7:0] out_data
);

  typedef struct packed {
    logic [9:0] outer;
    logic [9:0] inner;
  } column_t;

  typedef struct packed {
    logic valid;
    logic sof;
    logic eol;
  } mark_t;

  column_t                newest;
  column_t [4:0]          window;
  logic [2:0][7:0]        thermal;
  mark_t                  mark_1;
  mark_t                  mark_2;
  mark_t                  mark_3;
  logic                   first;
  logic                   second;
  logic                   penult;
  logic                   final_column;
  logic [9:0]             outer_left;
  logic [9:0]             inner_left;
  logic [9:0]             inner_right;
  logic [9:0]             outer_right;
  logic [7:0]             centre;
  logic signed [13:0]     pass_sum;
  logic signed [13:0]     band;
  logic [7:0]             thermal_2;
  logic [7:0]             thermal_3;
  logic signed [22:0]     product;
  logic signed [14:0]     fused_sum;

  // sum the new column
  assign newest.outer = {2'd0, col_wl_top} + {2'd0, col_wl_mid} + {2'd0, col_wl_bot};
  assign newest.inner = newest.outer + {2'd0, col_wl_mid};

  // shift the window, newest column in window[0] and the centre in window[2]
  tvf_gated_register #(.WIDTH($bits(window) + $bits(thermal))) u_window (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(col_valid),
    .d({window[3:0], newest, thermal[1:0], col_t_mid}),
    .q({window, thermal})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_1 <= '0;
      first <= 1'b0;
      second <= 1'b0;
      penult <= 1'b0;
      final_column <= 1'b0;
    end else begin
      mark_1.valid <= col_valid & col_emit;
      mark_1.sof <= col_sof;
      mark_1.eol <= col_eol;
      first <= col_first;
      second <= col_second;
      penult <= col_penult;
      final_column <= col_final;
    end
  end

  // replicate the edge columns
  always_comb begin
    outer_left = window[4].outer;
    if (first) begin
      outer_left = window[2].outer;
    end else if (second) begin
      outer_left = window[3].outer;
    end
    outer_right = window[0].outer;
    if (final_column) begin
      outer_right = window[2].outer;
    end else if (penult) begin
      outer_right = window[1].outer;
    end
    inner_left = first ? window[2].inner : window[3].inner;
    inner_right = final_column ? window[2].inner : window[1].inner;
  end

  // apply the kernel: centre column -2 18 -2, next columns -1 -2 -1, outer columns -1 -1 -1
  assign centre = 8'(window[2].inner - window[2].outer);
  assign pass_sum = 14'({centre, 4'd0}) + 14'({centre, 2'd0}) - 14'({window[2].outer, 1'b0})
                    - 14'(inner_left) - 14'(inner_right) - 14'(outer_left) - 14'(outer_right);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_2 <= '0;
      band <= '0;
      thermal_2 <= '0;
    end else begin
      mark_2 <= mark_1;
      band <= pass_sum;
      thermal_2 <= thermal[2];
    end
  end

  // weigh by the gain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_3 <= '0;
      product <= '0;
      thermal_3 <= '0;
    end else begin
      mark_3 <= mark_2;
      product <= $signed({1'b0, col_gain}) * band;
      thermal_3 <= thermal_2;
    end
  end

  // add to the thermal pixel and saturate
  assign fused_sum = $signed({7'd0, thermal_3}) + 15'(product >>> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_sof <= 1'b0;
      out_eol <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= mark_3.valid;
      out_sof <= mark_3.sof;
      out_eol <= mark_3.eol;
      if (!col_fuse) begin
        out_data <= thermal_3;
      end else if (fused_sum < 0) begin
        out_data <= 8'd0;
      end else if (fused_sum > 15'sd255) begin
        out_data <= 8'd255;
      end else begin
        out_data <= fused_sum[7:0];
      end
    end
  end

endmodule
