// Simancas-TVF shared types
package tvf_pkg;

  // sizing
  localparam int SEARCH_WIDTH = 12;
  localparam int CANDIDATES = 2 * SEARCH_WIDTH;
  localparam int BAND_ROWS = 24;
  localparam int MAX_WIDTH = 1280;
  localparam int MAX_HEIGHT = 1024;

  // pipeline latencies in pix_clk cycles
  localparam int WARP_LATENCY = 13;
  localparam int CACHE_LATENCY = 4;
  localparam int INTERP_LATENCY = 2;
  localparam int FRONT_LATENCY = WARP_LATENCY + CACHE_LATENCY + INTERP_LATENCY;
  localparam int DRAIN_CYCLES = 96;

  // per-frame settings, legalised at COMMIT
  typedef struct packed {
    logic fuse;
    logic load_parallax;
    logic fresh;
    logic [10:0] width;
    logic [10:0] height;
    logic signed [7:0] band_lo;
    logic signed [7:0] band_hi;
    logic [7:0] gain;
    logic [28:0] margin;
    logic [8:0][31:0] h;
    logic signed [7:0] pinit_x;
    logic signed [7:0] pinit_y;
    logic signed [7:0] xmin;
    logic signed [7:0] xmax;
    logic signed [7:0] ymin;
    logic signed [7:0] ymax;
  } tvf_set_t;

  localparam logic [31:0] H_ONE_Q20 = 32'h0010_0000;
  localparam logic [31:0] H_ONE_Q28 = 32'h1000_0000;

  localparam tvf_set_t SET_DEFAULT = '{
    fuse: 1'b0,
    load_parallax: 1'b0,
    fresh: 1'b0,
    width: 11'd1280,
    height: 11'd1024,
    band_lo: -8'sd8,
    band_hi: 8'sd7,
    gain: 8'd16,
    margin: 29'd1024,
    h: {H_ONE_Q28, 32'd0, 32'd0, 32'd0, H_ONE_Q20, 32'd0, 32'd0, 32'd0, H_ONE_Q20},
    pinit_x: 8'sd0,
    pinit_y: 8'sd0,
    xmin: -8'sd32,
    xmax: 8'sd31,
    ymin: -8'sd16,
    ymax: 8'sd15
  };

endpackage
