// Simancas-TVF top
module simancas_tvf
  import tvf_pkg::*;
(
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // thermal stream
  input  logic [7:0]   thermal_data,
  input  logic         thermal_valid,
  input  logic         thermal_sof,
  input  logic         thermal_eol,
  output logic         thermal_ready,

  // visible stream
  input  logic [31:0]  visible_data,
  input  logic         visible_valid,
  output logic         visible_ready,

  // fused stream
  output logic [7:0]   fused_data,
  output logic         fused_valid,
  output logic         fused_sof,
  output logic         fused_eol,
  input  logic         fused_ready,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // DMA pass-through
  input  logic [143:0] dma_in_data,
  input  logic         dma_in_valid,
  output logic         dma_in_ready,
  output logic [143:0] dma_out_data,
  output logic         dma_out_valid,
  input  logic         dma_out_ready,

  // memory test
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [3:0]   bist_sel,
  input  logic [8:0]   bist_addr,
  input  logic [63:0]  bist_din,
  input  logic [63:0]  bist_bm,
  output logic         bist_ready,
  output logic [63:0]  bist_dout,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  // The chains are stitched during placement, so the RTL leaves scan_in open.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]   scan_out
);

  typedef struct packed {
    logic [10:0] x;
    logic [10:0] y;
    logic [7:0]  thermal;
    logic        parity;
  } token_t;

  // resets
  logic            pix_rst_sync_n;
  logic            cfg_rst_sync_n;
  logic            fab_rst_sync_n;

  // settings
  tvf_set_t        commit_set;
  logic            commit_pending;
  logic            commit_busy;
  logic            commit_taken;
  logic            commit_retry;
  logic            pix_alive;
  logic            report_rst_n;
  logic            report_update;
  logic [7:0]      report_parallax_x;
  logic [7:0]      report_parallax_y;
  logic [28:0]     report_best_score;
  logic [15:0]     report_frame_count;
  logic [3:0]      report_status;
  tvf_set_t        pending_set;
  logic            pending_valid;
  logic            pending_new;
  tvf_set_t        set0;
  tvf_set_t        set1;
  tvf_set_t        issue_set;
  tvf_set_t        bk_set;

  // token
  logic            tok_valid;
  logic            tok_border;
  logic [10:0]     tok_x;
  logic [10:0]     tok_y;
  logic [7:0]      tok_thermal;
  logic            tok_parity;
  logic            tok_sof;
  logic            tok_last;
  logic [4:0]      issue_base_slot;
  logic            credit_ok;
  logic            credit_take;
  logic            warp_valid;
  logic [FRONT_LATENCY-1:0] token_valid;
  logic [FRONT_LATENCY-1:0] token_last;
  token_t          token_in;
  token_t [FRONT_LATENCY-1:0] token_line;
  logic            bk_valid;
  logic            bk_last;
  token_t          bk;

  // frame events
  logic            frame_start_load;
  logic [7:0]      load_x;
  logic [7:0]      load_y;
  logic            format_event;
  logic            clamp_event;
  logic            recip_event;
  logic            pick_done;
  logic [28:0]     best_score;
  logic [7:0]      parallax_x;
  logic [7:0]      parallax_y;

  // cache
  logic            wr_valid;
  logic [63:0]     wr_word;
  logic [4:0]      wr_slot;
  logic [7:0]      wr_index;
  logic            wr_last;
  logic            wr_ready;
  logic            row_written;
  logic            row_closing;
  logic [2:0]      write_room;
  // The sequencer drains by a fixed count, so the write buffer state is not needed.
  // verilator lint_off UNUSEDSIGNAL
  logic            wr_busy;
  // verilator lint_on UNUSEDSIGNAL
  logic            addr_valid;
  logic [10:0]     addr_x0;
  logic [10:0]     addr_x1;
  logic [4:0]      addr_slot0;
  logic [4:0]      addr_slot1;
  logic [3:0]      addr_reuse;
  logic            next_valid;
  logic [3:0][2:0] next_macro;
  logic [3:0]      next_reuse;
  // The cache takes slots, and the rows only serve the warp's own checks.
  // verilator lint_off UNUSEDSIGNAL
  logic [10:0]     addr_y0;
  logic [10:0]     addr_y1;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]      addr_fx;
  logic [3:0]      addr_fy;
  logic            px_valid;
  logic [7:0]      px_a;
  logic [7:0]      px_b;
  logic [7:0]      px_c;
  logic [7:0]      px_d;
  logic [3:0]      px_fx;
  logic [3:0]      px_fy;
  logic            wl_valid;
  logic [7:0]      wl;

  // back end
  logic            col_valid;
  logic            col_emit;
  logic            col_sof;
  logic            col_eol;
  logic            col_first;
  logic            col_second;
  logic            col_penult;
  logic            col_final;
  logic [7:0]      col_wl_top;
  logic [7:0]      col_wl_mid;
  logic [7:0]      col_wl_bot;
  logic [7:0]      col_t_top;
  logic [7:0]      col_t_mid;
  logic [7:0]      col_t_bot;
  logic            col_fuse;
  logic [7:0]      col_gain;
  logic [3:0]      edge_v;
  logic [3:0]      edge_t;
  logic            step_valid;
  logic            step_active;
  logic            step_end;
  logic [10:0]     step_pos;
  logic [10:0]     step_width;
  logic            step_parity;
  logic [3:0]      step_v_cur;
  logic [3:0]      step_t_cur;
  logic [3:0]      step_v_del;
  logic [3:0]      step_t_del;
  logic            fused_in_valid;
  logic            fused_in_sof;
  logic            fused_in_eol;
  logic [7:0]      fused_in_data;

  // memory test
  logic            bist_hold;
  logic            bist_flush;
  logic            bist_clear;
  logic            bist_mode;
  logic            bist_quiet;
  logic [9:0]      macro_men;
  logic            macro_wen;
  logic            macro_ren;
  logic [8:0]      macro_addr;
  logic [63:0]     macro_din;
  logic [63:0]     macro_bm;
  logic [3:0][63:0] cache_rdata;
  logic [1:0][63:0] line_rdata;

  // synchronise resets
  tvf_reset_sync u_pix_reset (
    .clk(pix_clk),
    .rst_n_in(pix_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(pix_rst_sync_n)
  );

  tvf_reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .rst_n_in(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(cfg_rst_sync_n)
  );

  tvf_reset_sync u_fab_reset (
    .clk(fab_clk),
    .rst_n_in(fab_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(fab_rst_sync_n)
  );

  assign scan_out = '0;

  // registers and crossings
  tvf_regs u_regs (
    .clk(cfg_clk),
    .rst_n(cfg_rst_sync_n),
    .scan_en(scan_en),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .commit_set(commit_set),
    .commit_pending(commit_pending),
    .commit_busy(commit_busy),
    .commit_taken(commit_taken),
    .commit_retry(commit_retry),
    .pix_alive(pix_alive),
    .report_rst_n(report_rst_n),
    .report_update(report_update),
    .report_parallax_x(report_parallax_x),
    .report_parallax_y(report_parallax_y),
    .report_best_score(report_best_score),
    .report_frame_count(report_frame_count),
    .report_status(report_status)
  );

  tvf_cfg_sync u_cfg_sync (
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_sync_n),
    .commit_set(commit_set),
    .commit_pending(commit_pending),
    .commit_busy(commit_busy),
    .commit_taken(commit_taken),
    .commit_retry(commit_retry),
    .pix_alive(pix_alive),
    .report_rst_n(report_rst_n),
    .report_update(report_update),
    .report_parallax_x(report_parallax_x),
    .report_parallax_y(report_parallax_y),
    .report_best_score(report_best_score),
    .report_frame_count(report_frame_count),
    .report_status(report_status),
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_sync_n),
    .pending_set(pending_set),
    .pending_valid(pending_valid),
    .pending_new(pending_new),
    .frame_done(pick_done),
    .frame_parallax_x(parallax_x),
    .frame_parallax_y(parallax_y),
    .frame_best_score(best_score),
    .status_event({1'b0, format_event, recip_event, clamp_event}),
    .abort_event(bist_flush)
  );

  // pass-through
  tvf_passthru u_passthru (
    .clk(fab_clk),
    .rst_n(fab_rst_sync_n),
    .in_data(dma_in_data),
    .in_valid(dma_in_valid),
    .in_ready(dma_in_ready),
    .out_data(dma_out_data),
    .out_valid(dma_out_valid),
    .out_ready(dma_out_ready)
  );

  // input, band and issue
  tvf_input u_input (
    .clk(pix_clk),
    .rst_n(pix_rst_sync_n),
    .scan_en(scan_en),
    .thermal_data(thermal_data),
    .thermal_valid(thermal_valid),
    .thermal_sof(thermal_sof),
    .thermal_eol(thermal_eol),
    .thermal_ready(thermal_ready),
    .visible_data(visible_data),
    .visible_valid(visible_valid),
    .visible_ready(visible_ready),
    .pending_set(pending_set),
    .pending_valid(pending_valid),
    .pending_new(pending_new),
    .set0(set0),
    .set1(set1),
    .tok_valid(tok_valid),
    .tok_border(tok_border),
    .tok_x(tok_x),
    .tok_y(tok_y),
    .tok_thermal(tok_thermal),
    .tok_parity(tok_parity),
    .tok_sof(tok_sof),
    .tok_last(tok_last),
    .issue_base_slot(issue_base_slot),
    .credit_ok(credit_ok),
    .credit_take(credit_take),
    .frame_start_load(frame_start_load),
    .load_x(load_x),
    .load_y(load_y),
    .format_event(format_event),
    .pick_done(pick_done),
    .bist_hold(bist_hold),
    .bist_clear(bist_clear),
    .wr_valid(wr_valid),
    .wr_word(wr_word),
    .wr_slot(wr_slot),
    .wr_index(wr_index),
    .wr_last(wr_last),
    .wr_ready(wr_ready),
    .row_written(row_written),
    .row_closing(row_closing),
    .write_room(write_room)
  );

  // select each frame's set by parity
  assign issue_set = tok_parity ? set1 : set0;
  assign bk_set = bk.parity ? set1 : set0;

  // Only fused frames and image rows go through the warp, so the cache sees no fetch of a frame without visible rows.
  assign warp_valid = tok_valid & ~tok_border & issue_set.fuse;

  // warp
  tvf_warp u_warp (
    .clk(pix_clk),
    .rst_n(pix_rst_sync_n),
    .scan_en(scan_en),
    .issue_valid(warp_valid),
    .issue_x(tok_x),
    .issue_y(tok_y),
    .issue_sof(tok_sof),
    .issue_set(issue_set),
    .issue_base_slot(issue_base_slot),
    .parallax_x(parallax_x),
    .parallax_y(parallax_y),
    .addr_valid(addr_valid),
    .addr_x0(addr_x0),
    .addr_x1(addr_x1),
    .addr_slot0(addr_slot0),
    .addr_slot1(addr_slot1),
    .addr_reuse(addr_reuse),
    .next_valid(next_valid),
    .next_macro(next_macro),
    .next_reuse(next_reuse),
    .addr_y0(addr_y0),
    .addr_y1(addr_y1),
    .addr_fx(addr_fx),
    .addr_fy(addr_fy),
    .clamp_event(clamp_event),
    .recip_event(recip_event)
  );

  // tile cache and interpolator
  tvf_tile_cache u_cache (
    .clk(pix_clk),
    .rst_n(pix_rst_sync_n),
    .scan_en(scan_en),
    .rd_valid(addr_valid),
    .rd_x0(addr_x0),
    .rd_x1(addr_x1),
    .rd_slot0(addr_slot0),
    .rd_slot1(addr_slot1),
    .rd_reuse(addr_reuse),
    .next_valid(next_valid),
    .next_macro(next_macro),
    .next_reuse(next_reuse),
    .rd_fx(addr_fx),
    .rd_fy(addr_fy),
    .wr_valid(wr_valid),
    .wr_word(wr_word),
    .wr_slot(wr_slot),
    .wr_index(wr_index),
    .wr_last(wr_last),
    .wr_ready(wr_ready),
    .flush(bist_flush),
    .write_room(write_room),
    .bist_mode(bist_mode),
    .bist_quiet(bist_quiet),
    .bist_men(macro_men[7:0]),
    .bist_wen(macro_wen),
    .bist_ren(macro_ren),
    .bist_addr(macro_addr),
    .bist_din(macro_din),
    .bist_bm(macro_bm),
    .px_valid(px_valid),
    .px_a(px_a),
    .px_b(px_b),
    .px_c(px_c),
    .px_d(px_d),
    .px_fx(px_fx),
    .px_fy(px_fy),
    .row_written(row_written),
    .row_closing(row_closing),
    .wr_busy(wr_busy),
    .rdata_q(cache_rdata)
  );

  tvf_interp u_interp (
    .clk(pix_clk),
    .rst_n(pix_rst_sync_n),
    .px_valid(px_valid),
    .px_a(px_a),
    .px_b(px_b),
    .px_c(px_c),
    .px_d(px_d),
    .px_fx(px_fx),
    .px_fy(px_fy),
    .wl_valid(wl_valid),
    .wl(wl)
  );

  // delay the token to meet the warped luma
  always_ff @(posedge pix_clk or negedge pix_rst_sync_n) begin
    if (!pix_rst_sync_n) begin
      token_valid <= '0;
      token_last <= '0;
    end else begin
      token_valid <= {token_valid[FRONT_LATENCY-2:0], tok_valid};
      token_last <= {token_last[FRONT_LATENCY-2:0], tok_last};
    end
  end

  always_comb begin
    token_in.x = tok_x;
    token_in.y = tok_y;
    token_in.thermal = tok_thermal;
    token_in.parity = tok_parity;
  end

  always_ff @(posedge pix_clk) begin
    token_line <= {token_line[FRONT_LATENCY-2:0], token_in};
  end

  assign bk_valid = token_valid[FRONT_LATENCY-1];
  assign bk_last = token_last[FRONT_LATENCY-1];
  assign bk = token_line[FRONT_LATENCY-1];

  // line store, gradients and detail
  tvf_line_store u_line_store (
    .clk(pix_clk),
    .rst_n(pix_rst_sync_n),
    .scan_en(scan_en),
    .bk_valid(bk_valid),
    .bk_x(bk.x),
    .bk_y(bk.y),
    .bk_thermal(bk.thermal),
    .bk_wl(wl),
    .bk_parity(bk.parity),
    .bk_last(bk_last),
    .bk_set(bk_set),
    .col_valid(col_valid),
    .col_emit(col_emit),
    .col_sof(col_sof),
    .col_eol(col_eol),
    .col_first(col_first),
    .col_second(col_second),
    .col_penult(col_penult),
    .col_final(col_final),
    .col_wl_top(col_wl_top),
    .col_wl_mid(col_wl_mid),
    .col_wl_bot(col_wl_bot),
    .col_t_top(col_t_top),
    .col_t_mid(col_t_mid),
    .col_t_bot(col_t_bot),
    .col_fuse(col_fuse),
    .col_gain(col_gain),
    .edge_v(edge_v),
    .edge_t(edge_t),
    .step_valid(step_valid),
    .step_active(step_active),
    .step_end(step_end),
    .step_pos(step_pos),
    .step_width(step_width),
    .step_parity(step_parity),
    .step_v_cur(step_v_cur),
    .step_t_cur(step_t_cur),
    .step_v_del(step_v_del),
    .step_t_del(step_t_del),
    .bist_mode(bist_mode),
    .bist_quiet(bist_quiet),
    .bist_flush(bist_flush),
    .bist_clear(bist_clear),
    .bist_men(macro_men[9:8]),
    .bist_wen(macro_wen),
    .bist_ren(macro_ren),
    .bist_addr(macro_addr),
    .bist_din(macro_din),
    .bist_bm(macro_bm),
    .ls_rdata_q(line_rdata)
  );

  tvf_gradient u_gradient_visible (
    .clk(pix_clk),
    .rst_n(pix_rst_sync_n),
    .scan_en(scan_en),
    .col_valid(col_valid),
    .col_first(col_first),
    .col_final(col_final),
    .col_top(col_wl_top),
    .col_mid(col_wl_mid),
    .col_bot(col_wl_bot),
    .edge_value(edge_v)
  );

  tvf_gradient u_gradient_thermal (
    .clk(pix_clk),
    .rst_n(pix_rst_sync_n),
    .scan_en(scan_en),
    .col_valid(col_valid),
    .col_first(col_first),
    .col_final(col_final),
    .col_top(col_t_top),
    .col_mid(col_t_mid),
    .col_bot(col_t_bot),
    .edge_value(edge_t)
  );

  tvf_detail u_detail (
    .clk(pix_clk),
    .rst_n(pix_rst_sync_n),
    .scan_en(scan_en),
    .col_valid(col_valid),
    .col_emit(col_emit),
    .col_sof(col_sof),
    .col_eol(col_eol),
    .col_first(col_first),
    .col_second(col_second),
    .col_penult(col_penult),
    .col_final(col_final),
    .col_wl_top(col_wl_top),
    .col_wl_mid(col_wl_mid),
    .col_wl_bot(col_wl_bot),
    .col_t_mid(col_t_mid),
    .col_fuse(col_fuse),
    .col_gain(col_gain),
    .out_valid(fused_in_valid),
    .out_sof(fused_in_sof),
    .out_eol(fused_in_eol),
    .out_data(fused_in_data)
  );

  // search
  tvf_search u_search (
    .clk(pix_clk),
    .rst_n(pix_rst_sync_n),
    .scan_en(scan_en),
    .step_valid(step_valid),
    .step_active(step_active),
    .step_end(step_end),
    .step_pos(step_pos),
    .step_width(step_width),
    .step_parity(step_parity),
    .step_v_cur(step_v_cur),
    .step_t_cur(step_t_cur),
    .step_v_del(step_v_del),
    .step_t_del(step_t_del),
    .bk_valid(bk_valid),
    .bk_last(bk_last),
    .bk_set(bk_set),
    .load_valid(frame_start_load),
    .load_x(load_x),
    .load_y(load_y),
    .bist_flush(bist_flush),
    .bist_clear(bist_clear),
    .parallax_x(parallax_x),
    .parallax_y(parallax_y),
    .pick_done(pick_done),
    .best_score(best_score)
  );

  // output queue
  tvf_output u_output (
    .clk(pix_clk),
    .rst_n(pix_rst_sync_n),
    .scan_en(scan_en),
    .in_valid(fused_in_valid),
    .in_sof(fused_in_sof),
    .in_eol(fused_in_eol),
    .in_data(fused_in_data),
    .credit_take(credit_take),
    .credit_ok(credit_ok),
    .bist_flush(bist_flush),
    .fused_valid(fused_valid),
    .fused_sof(fused_sof),
    .fused_eol(fused_eol),
    .fused_data(fused_data),
    .fused_ready(fused_ready)
  );

  // memory test
  tvf_bist_mux u_bist (
    .clk(pix_clk),
    .rst_n(pix_rst_sync_n),
    .port_en(bist_en),
    .port_men(bist_men),
    .port_wen(bist_wen),
    .port_ren(bist_ren),
    .port_sel(bist_sel),
    .port_addr(bist_addr),
    .port_din(bist_din),
    .port_bm(bist_bm),
    .port_ready(bist_ready),
    .port_dout(bist_dout),
    .bank_rdata(cache_rdata),
    .line_rdata(line_rdata),
    .bist_hold(bist_hold),
    .bist_flush(bist_flush),
    .bist_clear(bist_clear),
    .bist_mode(bist_mode),
    .bist_quiet(bist_quiet),
    .bist_men(macro_men),
    .bist_wen(macro_wen),
    .bist_ren(macro_ren),
    .bist_addr(macro_addr),
    .bist_din(macro_din),
    .bist_bm(macro_bm)
  );

  // The checks sample the reset in their disable condition.
  // verilator lint_off SYNCASYNCNET

  // warped luma meets its delayed token, image rows of fused frames only
  assert property (@(posedge pix_clk) disable iff (!pix_rst_sync_n)
                   wl_valid == (bk_valid & bk_set.fuse & (bk.y < bk_set.height)));

  // verilator lint_on SYNCASYNCNET

endmodule
