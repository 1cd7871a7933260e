// Commit and frame report crossings
module tvf_cfg_sync
  import tvf_pkg::*;
(
  input  logic        scan_en,
  input  logic        scan_mode,

  // configuration side
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  tvf_set_t    commit_set,
  input  logic        commit_pending,
  output logic        commit_busy,
  output logic        commit_taken,
  output logic        commit_retry,
  output logic        pix_alive,
  output logic        report_rst_n,
  output logic        report_update,
  output logic [7:0]  report_parallax_x,
  output logic [7:0]  report_parallax_y,
  output logic [28:0] report_best_score,
  output logic [15:0] report_frame_count,
  output logic [3:0]  report_status,

  // pixel side
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  output tvf_set_t    pending_set,
  output logic        pending_valid,
  output logic        pending_new,
  input  logic        frame_done,
  input  logic [7:0]  frame_parallax_x,
  input  logic [7:0]  frame_parallax_y,
  input  logic [28:0] frame_best_score,
  input  logic [3:0]  status_event,
  input  logic        abort_event
);

  logic        pix_alive_async;
  logic        cfg_alive_async;
  logic        cfg_alive;
  logic        cfg_link_rst_n;
  logic        pix_link_rst_n;
  logic        commit_req;
  logic        commit_req_next;
  logic        commit_req_link;
  logic        commit_wait;
  logic        commit_ack_sync;
  logic        commit_start;
  logic        commit_ack;
  logic        commit_req_sync;
  logic        commit_clean;
  logic        commit_capture;
  logic        commit_promote;
  logic        staging_clk;
  logic        pending_clk;
  tvf_set_t    staging_set;
  logic [15:0] frame_count;
  logic [3:0]  status_sum;
  logic        next_valid;
  logic [7:0]  next_parallax_x;
  logic [7:0]  next_parallax_y;
  logic [28:0] next_best_score;
  logic [15:0] next_frame_count;
  logic [3:0]  next_status;
  logic        report_req;
  logic        report_req_next;
  logic        report_req_link;
  logic        report_wait;
  logic        report_ack_sync;
  logic        report_start;
  logic [7:0]  held_parallax_x;
  logic [7:0]  held_parallax_y;
  logic [28:0] held_best_score;
  logic [15:0] held_frame_count;
  logic [3:0]  held_status;
  logic        report_ack;
  logic        report_req_sync;
  logic        report_clean;
  logic        report_capture;

  // see the other side's reset at once
  tvf_reset_sync u_pix_in_cfg (
    .clk(cfg_clk),
    .rst_n_in(pix_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(pix_alive_async)
  );

  tvf_reset_sync u_cfg_in_pix (
    .clk(pix_clk),
    .rst_n_in(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(cfg_alive_async)
  );

  // Register the other side's reset once more before any decision uses it. Its assertion is asynchronous, and its
  // low phase lasts two edges after release, so this flop never misses it.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      pix_alive <= 1'b0;
    end else begin
      pix_alive <= pix_alive_async;
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      cfg_alive <= 1'b0;
    end else begin
      cfg_alive <= cfg_alive_async;
    end
  end

  // Each request has two copies. The link copy feeds only the receiver's synchroniser and is cleared at once while
  // the receiver is in reset, so that synchroniser never holds a request from before its reset while the held data
  // changes. Every decision on the sending side uses the other copy, which the registered alive flag clears.
  assign cfg_link_rst_n = cfg_rst_n & pix_alive_async;
  assign pix_link_rst_n = pix_rst_n & cfg_alive_async;

  // In scan_mode, where the reset synchronisers are bypassed, a pixel reset shorter than a configuration cycle is
  // never registered, so it clears the readback registers directly, as it clears every other register.
  assign report_rst_n = scan_mode ? cfg_link_rst_n : cfg_rst_n;

  // commit, configuration side
  assign commit_start = commit_pending & pix_alive & ~commit_req & ~commit_wait & ~commit_ack_sync;
  assign commit_taken = commit_req & commit_ack_sync & pix_alive;
  assign commit_retry = commit_wait & ~pix_alive;
  assign commit_busy = commit_req | commit_wait;

  // raise and drop the request
  always_comb begin
    commit_req_next = commit_req;
    if (commit_start) begin
      commit_req_next = 1'b1;
    end else if (commit_ack_sync || !pix_alive) begin
      commit_req_next = 1'b0;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      commit_req <= 1'b0;
    end else begin
      commit_req <= commit_req_next;
    end
  end

  always_ff @(posedge cfg_clk or negedge cfg_link_rst_n) begin
    if (!cfg_link_rst_n) begin
      commit_req_link <= 1'b0;
    end else begin
      commit_req_link <= commit_req_next;
    end
  end

  // wait for the acknowledge to fall
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      commit_wait <= 1'b0;
    end else if (commit_taken) begin
      commit_wait <= 1'b1;
    end else if (!commit_ack_sync || !pix_alive) begin
      commit_wait <= 1'b0;
    end
  end

  tvf_sync u_commit_ack_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(commit_ack),
    .q(commit_ack_sync)
  );

  // commit, pixel side
  tvf_sync u_commit_req_sync (
    .clk(pix_clk),
    .rst_n(pix_rst_n),
    .d(commit_req_link),
    .q(commit_req_sync)
  );

  assign commit_capture = ~commit_ack & commit_req_sync & cfg_alive;
  assign commit_promote = commit_ack & ~commit_req_sync & commit_clean & cfg_alive;

  // acknowledge the capture
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      commit_ack <= 1'b0;
    end else if (commit_capture) begin
      commit_ack <= 1'b1;
    end else if (!commit_req_sync) begin
      commit_ack <= 1'b0;
    end
  end

  // keep the capture clean while the configuration side stays up
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      commit_clean <= 1'b0;
    end else if (commit_capture) begin
      commit_clean <= 1'b1;
    end else begin
      commit_clean <= commit_clean & cfg_alive;
    end
  end

  // capture the staging set
  tvf_clock_gate u_staging_gate (
    .clk(pix_clk),
    .enable(commit_capture),
    .test_enable(scan_en),
    .gclk(staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_set <= commit_set;
  end

  // promote staging to the pending set
  tvf_clock_gate u_pending_gate (
    .clk(pix_clk),
    .enable(commit_promote),
    .test_enable(scan_en),
    .gclk(pending_clk)
  );

  always_ff @(posedge pending_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pending_set <= SET_DEFAULT;
    end else begin
      pending_set <= staging_set;
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      pending_valid <= 1'b0;
      pending_new <= 1'b0;
    end else begin
      pending_valid <= pending_valid | commit_promote;
      pending_new <= commit_promote;
    end
  end

  // frame report, pixel side
  // count completed frames
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      frame_count <= '0;
    end else if (frame_done) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // collect status events of the running frame
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      status_sum <= '0;
    end else if (frame_done || abort_event) begin
      status_sum <= '0;
    end else begin
      status_sum <= status_sum | status_event;
    end
  end

  // queue the next report
  assign report_start = next_valid & cfg_alive & ~report_req & ~report_wait & ~report_ack_sync & ~frame_done
                        & ~abort_event;

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      next_valid <= 1'b0;
      next_parallax_x <= '0;
      next_parallax_y <= '0;
      next_best_score <= '0;
      next_frame_count <= '0;
      next_status <= '0;
    end else begin
      if (frame_done) begin
        next_parallax_x <= frame_parallax_x;
        next_parallax_y <= frame_parallax_y;
        next_best_score <= frame_best_score;
        next_frame_count <= frame_count + 16'd1;
      end
      if (frame_done || abort_event) begin
        next_valid <= 1'b1;
        next_status <= next_status | status_sum | status_event | {abort_event, 3'd0};
      end else if (report_start) begin
        next_valid <= 1'b0;
        next_status <= '0;
      end
    end
  end

  // hold the report while it crosses
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      held_parallax_x <= '0;
      held_parallax_y <= '0;
      held_best_score <= '0;
      held_frame_count <= '0;
      held_status <= '0;
    end else if (report_start) begin
      held_parallax_x <= next_parallax_x;
      held_parallax_y <= next_parallax_y;
      held_best_score <= next_best_score;
      held_frame_count <= next_frame_count;
      held_status <= next_status;
    end
  end

  // raise and drop the request
  always_comb begin
    report_req_next = report_req;
    if (report_start) begin
      report_req_next = 1'b1;
    end else if (report_ack_sync || !cfg_alive) begin
      report_req_next = 1'b0;
    end
  end

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      report_req <= 1'b0;
    end else begin
      report_req <= report_req_next;
    end
  end

  always_ff @(posedge pix_clk or negedge pix_link_rst_n) begin
    if (!pix_link_rst_n) begin
      report_req_link <= 1'b0;
    end else begin
      report_req_link <= report_req_next;
    end
  end

  // wait for the acknowledge to fall
  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      report_wait <= 1'b0;
    end else if (report_req && report_ack_sync) begin
      report_wait <= 1'b1;
    end else if (!report_ack_sync) begin
      report_wait <= 1'b0;
    end
  end

  tvf_sync u_report_ack_sync (
    .clk(pix_clk),
    .rst_n(pix_rst_n),
    .d(report_ack),
    .q(report_ack_sync)
  );

  // frame report, configuration side
  tvf_sync u_report_req_sync (
    .clk(cfg_clk),
    .rst_n(cfg_rst_n),
    .d(report_req_link),
    .q(report_req_sync)
  );

  assign report_capture = ~report_ack & report_req_sync & pix_alive;
  assign report_update = report_ack & ~report_req_sync & report_clean & pix_alive;

  // acknowledge the capture
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      report_ack <= 1'b0;
    end else if (report_capture) begin
      report_ack <= 1'b1;
    end else if (!report_req_sync) begin
      report_ack <= 1'b0;
    end
  end

  // keep the capture clean while the pixel side stays up
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      report_clean <= 1'b0;
    end else if (report_capture) begin
      report_clean <= 1'b1;
    end else begin
      report_clean <= report_clean & pix_alive;
    end
  end

  // capture the held report
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      report_parallax_x <= '0;
      report_parallax_y <= '0;
      report_best_score <= '0;
      report_frame_count <= '0;
      report_status <= '0;
    end else if (report_capture) begin
      report_parallax_x <= held_parallax_x;
      report_parallax_y <= held_parallax_y;
      report_best_score <= held_best_score;
      report_frame_count <= held_frame_count;
      report_status <= held_status;
    end
  end

endmodule
