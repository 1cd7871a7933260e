// Reset synchroniser
module tvf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] release_stage;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stage <= '0;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Take the port reset straight through in scan mode, so every flop it clears stays controllable.
  assign rst_n_out = scan_mode ? rst_n_in : release_stage[1];

endmodule
