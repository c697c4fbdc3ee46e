// Packer C7 for one pair of lanes: the younger packet is placed after the older one.
module dtu_packer_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,           // any of the four lanes valid
  input  logic [1:0]   packet_valid,
  input  logic [9:0]   packet_length,
  input  logic [303:0] packet_bytes,
  output logic [5:0]   pair_length,
  output logic [303:0] pair_bytes      // zero beyond pair_length
);

  // LANES
  logic [4:0]   older_length;
  logic [4:0]   younger_length;
  logic [151:0] older_bytes;
  logic [151:0] younger_bytes;

  assign older_length   = packet_valid[0] ? packet_length[4:0] : 5'd0;
  assign younger_length = packet_valid[1] ? packet_length[9:5] : 5'd0;
  assign older_bytes    = packet_valid[0] ? packet_bytes[151:0] : 152'd0;
  assign younger_bytes  = packet_valid[1] ? packet_bytes[303:152] : 152'd0;

  // MERGE
  logic [303:0] merged;

  assign merged = {152'd0, older_bytes} | ({152'd0, younger_bytes} << {older_length, 3'b000});

  // C7 REGISTERS
  logic pair_clk;

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_bytes <= merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_length <= '0;
    end else begin
      pair_length <= {1'b0, older_length} + {1'b0, younger_length};
    end
  end

endmodule
