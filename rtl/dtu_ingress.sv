// Access port register and address range filter of one ingress port.
module dtu_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         acc_valid,
  input  logic [47:0]  acc_addr,
  input  logic [63:0]  acc_data,
  input  logic [7:0]   acc_strb,
  input  logic [2:0]   acc_type,
  input  logic [9:0]   acc_key,
  input  logic [7:0]   range_enable,
  input  logic [383:0] range_base,
  input  logic [383:0] range_limit,
  output logic         c1_valid,
  output logic         c1_traced,
  output logic [47:0]  c1_addr,
  output logic [63:0]  c1_data,
  output logic [7:0]   c1_strb,
  output logic [2:0]   c1_type,
  output logic [9:0]   c1_key
);

  // C0 PORT REGISTERS
  logic        c0_accept;
  logic        c0_clock;
  logic        c0_valid;
  logic [47:0] c0_addr;
  logic [63:0] c0_data;
  logic [7:0]  c0_strb;
  logic [2:0]  c0_type;
  logic [9:0]  c0_key;

  assign c0_accept = acc_valid & enable;

  // The port leaves little of the cycle for this enable, so the gate must be
  // placed beside the C0 registers rather than near the clock root.
  clock_gate u_c0_gate (
    .clk         (clk),
    .enable      (c0_accept),
    .test_enable (scan_en),
    .gated_clk   (c0_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
    end else begin
      c0_valid <= c0_accept;
    end
  end

  always_ff @(posedge c0_clock) begin
    c0_addr <= acc_addr;
    c0_data <= acc_data;
    c0_strb <= acc_strb;
    c0_type <= acc_type;
    c0_key  <= acc_key;
  end

  // C1 RANGE COMPARE
  logic [7:0] range_hit;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      range_hit[r] = range_enable[r]
                   & (range_base[48*r +: 48] <= c0_addr)
                   & (c0_addr <= range_limit[48*r +: 48]);
    end
  end

  // C1 REGISTERS
  logic c1_clock;

  clock_gate u_c1_gate (
    .clk         (clk),
    .enable      (c0_valid),
    .test_enable (scan_en),
    .gated_clk   (c1_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid  <= 1'b0;
      c1_traced <= 1'b0;
    end else begin
      c1_valid  <= c0_valid;
      c1_traced <= c0_valid & (|range_hit);
    end
  end

  always_ff @(posedge c1_clock) begin
    c1_addr <= c0_addr;
    c1_data <= c0_data;
    c1_strb <= c0_strb;
    c1_type <= c0_type;
    c1_key  <= c0_key;
  end

endmodule
