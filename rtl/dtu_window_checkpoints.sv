// Release checkpoint queue of one core's window.
module dtu_window_checkpoints (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       quarter_tick,
  input  logic       push_valid,
  input  logic [9:0] push_key,
  input  logic [9:0] head_key,
  output logic       target_valid,     // oldest entry, not yet passed by the head
  output logic [9:0] target_distance   // oldest entry minus head
);

  logic [3:0]      entry_valid;
  logic [3:0][9:0] entry_key;
  logic [3:0]      entry_live;

  // PASSED ENTRIES
  // An entry is dropped as soon as the head has passed it. Otherwise a key
  // that the head meets again after wrapping would restart release.
  always_comb begin
    for (int entry = 0; entry < 4; entry++) begin
      logic [9:0] distance;
      distance = entry_key[entry] - head_key;
      entry_live[entry] = entry_valid[entry] && distance < 10'd256;
    end
  end

  // QUEUE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else if (quarter_tick) begin
      entry_valid <= {entry_live[2:0], push_valid};
    end else begin
      entry_valid <= entry_live;
    end
  end

  always_ff @(posedge clk) begin
    if (quarter_tick) begin
      entry_key <= {entry_key[2:0], push_key};
    end
  end

  // TARGET
  assign target_valid = entry_live[3];
  assign target_distance = entry_key[3] - head_key;

endmodule
