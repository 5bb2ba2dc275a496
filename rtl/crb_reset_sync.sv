// Reset synchronizer that asserts at once and releases on the second clk edge.
module crb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stages_q;

  // Asynchronous reset, on the kit's set/reset flop
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stages_q <= 2'b00;
    end else begin
      stages_q <= {stages_q[0], 1'b1};
    end
  end

  assign rst_n_out = stages_q[1] | scan_mode;

endmodule
