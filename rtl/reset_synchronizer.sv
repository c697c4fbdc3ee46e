// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_synchronizer (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [2:0] stage;

  // These three flops keep their asynchronous clear, unlike the rest of the
  // design, because they must assert the reset without a running clock.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= '0;
    end else begin
      stage <= {stage[1:0], 1'b1};
    end
  end

  assign rst_n_out = test_mode ? rst_n_in : stage[2];

endmodule
