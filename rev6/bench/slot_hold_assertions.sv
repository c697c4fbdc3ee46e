`timescale 1ns/1ps

// SLOT GROUP HOLD
// On every edge of the free clock, a slot-state group whose gate is closed
// must keep its state, so the early pass enable covers every pass.
module slot_group_hold_check (
  input logic                   clk,
  input logic                   scan_en,
  input logic [1:0][7:0]        group_enable,
  input logic [1:0][127:0][1:0] state_next,
  input logic [1:0][127:0][1:0] state
);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar group = 0; group < 8; group++) begin : g_group
      assert property (@(posedge clk) disable iff (scan_en)
                       !group_enable[bank][group] |-> state_next[bank][16*group +: 16] === state[bank][16*group +: 16])
        else $error("slot hold: %m changes while its gate is closed");
    end
  end

endmodule

bind dtu_window_slots slot_group_hold_check u_slot_group_hold (
  .clk          (clk),
  .scan_en      (scan_en),
  .group_enable (group_enable),
  .state_next   (state_next),
  .state        (state)
);
