// Quarter-timeout tick for the release checkpoints of both windows.
module dtu_release_timer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [13:0] quarter_period,
  output logic        quarter_tick
);

  logic [13:0] count;

  // The compare is "at or past" so that lowering TIMEOUT takes effect at once.
  always_ff @(posedge clk) begin
    if (!rst_n || restart || quarter_period == '0) begin
      count        <= '0;
      quarter_tick <= 1'b0;
    end else if (count >= quarter_period - 14'd1) begin
      count        <= '0;
      quarter_tick <= 1'b1;
    end else begin
      count        <= count + 14'd1;
      quarter_tick <= 1'b0;
    end
  end

endmodule
