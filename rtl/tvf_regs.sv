// Register file
module tvf_regs
  import tvf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // commit handshake
  output tvf_set_t    commit_set,
  output logic        commit_pending,
  input  logic        commit_busy,
  input  logic        commit_taken,
  input  logic        commit_retry,
  input  logic        pix_alive,
  input  logic        report_rst_n,

  // frame report
  input  logic        report_update,
  input  logic [7:0]  report_parallax_x,
  input  logic [7:0]  report_parallax_y,
  input  logic [28:0] report_best_score,
  input  logic [15:0] report_frame_count,
  input  logic [3:0]  report_status
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_COMMIT = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_FRAME_SIZE = 8'h04;
  localparam logic [7:0] ADDR_BAND = 8'h05;
  localparam logic [7:0] ADDR_GAIN = 8'h06;
  localparam logic [7:0] ADDR_MARGIN = 8'h07;
  localparam logic [7:0] ADDR_H0 = 8'h08;
  localparam logic [7:0] ADDR_H8 = 8'h10;
  localparam logic [7:0] ADDR_PARALLAX_INIT = 8'h11;
  localparam logic [7:0] ADDR_PARALLAX_LIMIT = 8'h12;
  localparam logic [7:0] ADDR_PARALLAX = 8'h18;
  localparam logic [7:0] ADDR_BEST_SCORE = 8'h19;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h1A;
  localparam logic [31:0] ID_VALUE = 32'h5456_4601;

  // holding registers
  logic              fuse;
  logic              load_parallax;
  logic [7:0]        width_div8;
  logic [10:0]       height;
  logic signed [7:0] band_lo;
  logic signed [7:0] band_hi;
  logic [7:0]        gain;
  logic [28:0]       margin;
  logic [8:0][31:0]  coeff;
  logic signed [7:0] pinit_x;
  logic signed [7:0] pinit_y;
  logic signed [7:0] xmin;
  logic signed [7:0] xmax;
  logic signed [7:0] ymin;
  logic signed [7:0] ymax;

  // readback registers
  logic [3:0]  status;
  logic [7:0]  parallax_x;
  logic [7:0]  parallax_y;
  logic [28:0] best_score;
  logic [15:0] frame_count;

  logic        access;
  logic        commit_write;
  logic        accept;
  logic        write;
  logic        commit_accept;
  logic [31:0] read_data;
  logic [3:0]  status_clear;
  tvf_set_t    legal_set;
  logic        set_clk;

  // decode the access
  assign access = reg_req & ~reg_ack;
  assign commit_write = access & reg_we & (reg_addr == ADDR_COMMIT);

  // A COMMIT that meets a running handshake waits for its end, because the handshake still samples the committed set.
  // While the pixel side is in reset nothing samples it, so the COMMIT is taken at once.
  assign accept = access & ~(commit_write & commit_busy & pix_alive);
  assign write = accept & reg_we;
  assign commit_accept = write & (reg_addr == ADDR_COMMIT);

  // acknowledge and read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= accept;
      reg_rdata <= (accept & ~reg_we) ? read_data : 32'd0;
    end
  end

  // select read data
  always_comb begin
    read_data = '0;
    if (reg_addr >= ADDR_H0 && reg_addr <= ADDR_H8) begin
      read_data = coeff[reg_addr[3:0] - 4'd8];
    end
    case (reg_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data = {30'd0, load_parallax, fuse};
      ADDR_COMMIT: read_data = {31'd0, commit_pending};
      ADDR_STATUS: read_data = {28'd0, status};
      ADDR_FRAME_SIZE: read_data = {5'd0, height, 5'd0, width_div8, 3'd0};
      ADDR_BAND: read_data = {16'd0, band_hi, band_lo};
      ADDR_GAIN: read_data = {24'd0, gain};
      ADDR_MARGIN: read_data = {3'd0, margin};
      ADDR_PARALLAX_INIT: read_data = {16'd0, pinit_y, pinit_x};
      ADDR_PARALLAX_LIMIT: read_data = {ymax, ymin, xmax, xmin};
      ADDR_PARALLAX: read_data = {16'd0, parallax_y, parallax_x};
      ADDR_BEST_SCORE: read_data = {3'd0, best_score};
      ADDR_FRAME_COUNT: read_data = {16'd0, frame_count};
      default: ;
    endcase
  end

  // write holding registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fuse <= SET_DEFAULT.fuse;
      load_parallax <= SET_DEFAULT.load_parallax;
      width_div8 <= SET_DEFAULT.width[10:3];
      height <= SET_DEFAULT.height;
      band_lo <= SET_DEFAULT.band_lo;
      band_hi <= SET_DEFAULT.band_hi;
      gain <= SET_DEFAULT.gain;
      margin <= SET_DEFAULT.margin;
      pinit_x <= SET_DEFAULT.pinit_x;
      pinit_y <= SET_DEFAULT.pinit_y;
      xmin <= SET_DEFAULT.xmin;
      xmax <= SET_DEFAULT.xmax;
      ymin <= SET_DEFAULT.ymin;
      ymax <= SET_DEFAULT.ymax;
    end else if (write) begin
      case (reg_addr)
        ADDR_CTRL: begin
          fuse <= reg_wdata[0];
          load_parallax <= reg_wdata[1];
        end
        ADDR_FRAME_SIZE: begin
          width_div8 <= reg_wdata[10:3];
          height <= reg_wdata[26:16];
        end
        ADDR_BAND: begin
          band_lo <= reg_wdata[7:0];
          band_hi <= reg_wdata[15:8];
        end
        ADDR_GAIN: gain <= reg_wdata[7:0];
        ADDR_MARGIN: margin <= reg_wdata[28:0];
        ADDR_PARALLAX_INIT: begin
          pinit_x <= reg_wdata[7:0];
          pinit_y <= reg_wdata[15:8];
        end
        ADDR_PARALLAX_LIMIT: begin
          xmin <= reg_wdata[7:0];
          xmax <= reg_wdata[15:8];
          ymin <= reg_wdata[23:16];
          ymax <= reg_wdata[31:24];
        end
        default: ;
      endcase
    end
  end

  // write coefficients
  for (genvar i = 0; i < 9; i++) begin : g_coeff
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coeff[i] <= SET_DEFAULT.h[i];
      end else if (write && reg_addr == ADDR_H0 + 8'(i)) begin
        coeff[i] <= reg_wdata;
      end
    end
  end

  // legalise the committed copy
  always_comb begin
    logic [10:0]       width;
    logic signed [8:0] hi_wide;
    logic signed [8:0] lo_wide;
    logic signed [8:0] hi_limit;

    width = {width_div8, 3'd0};
    lo_wide = 9'(band_lo);
    hi_wide = 9'(band_hi);
    hi_limit = lo_wide + 9'sd21;

    legal_set = SET_DEFAULT;
    legal_set.fuse = fuse;
    legal_set.load_parallax = load_parallax;
    legal_set.fresh = 1'b1;
    legal_set.width = width;
    if (width < 11'd16) begin
      legal_set.width = 11'd16;
    end else if (width > 11'd1280) begin
      legal_set.width = 11'd1280;
    end
    legal_set.height = height;
    if (height < 11'd4) begin
      legal_set.height = 11'd4;
    end else if (height > 11'd1024) begin
      legal_set.height = 11'd1024;
    end
    legal_set.band_lo = band_lo;
    legal_set.band_hi = band_hi;
    if (hi_wide < lo_wide) begin
      legal_set.band_hi = band_lo;
    end else if (hi_wide > hi_limit) begin
      legal_set.band_hi = hi_limit[7:0];
    end
    legal_set.gain = gain;
    legal_set.margin = margin;
    legal_set.h = coeff;
    legal_set.pinit_x = pinit_x;
    legal_set.pinit_y = pinit_y;
    legal_set.xmin = xmin;
    legal_set.xmax = xmax;
    legal_set.ymin = ymin;
    legal_set.ymax = ymax;
  end

  // gate the committed copy
  tvf_clock_gate u_set_gate (
    .clk(clk),
    .enable(commit_accept),
    .test_enable(scan_en),
    .gclk(set_clk)
  );

  // capture the committed copy
  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_set <= SET_DEFAULT;
    end else begin
      commit_set <= legal_set;
    end
  end

  // track the pending commit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (commit_accept || commit_retry) begin
      commit_pending <= 1'b1;
    end else if (commit_taken) begin
      commit_pending <= 1'b0;
    end
  end

  // update status
  assign status_clear = (write && reg_addr == ADDR_STATUS) ? reg_wdata[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | (report_update ? report_status : 4'd0);
    end
  end

  // Clear the readback registers while the pixel side is in reset
  always_ff @(posedge clk or negedge report_rst_n) begin
    if (!report_rst_n) begin
      parallax_x <= '0;
      parallax_y <= '0;
      best_score <= '0;
      frame_count <= '0;
    end else if (!pix_alive) begin
      parallax_x <= '0;
      parallax_y <= '0;
      best_score <= '0;
      frame_count <= '0;
    end else if (report_update) begin
      parallax_x <= report_parallax_x;
      parallax_y <= report_parallax_y;
      best_score <= report_best_score;
      frame_count <= report_frame_count;
    end
  end

endmodule
