// Slot states of one core's window, two bits a slot, clock-gated in groups of 16 slots.
module dtu_window_slots (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic                   clear_possible,   // early superset of clear
  input  logic [1:0]             write_enable,     // per bank, slot becomes held
  input  logic [1:0][6:0]        write_row,
  input  logic [1:0]             mark_enable,      // per pipe, slot becomes skip or lost
  input  logic [1:0][7:0]        mark_slot,
  input  logic [1:0][1:0]        mark_state,
  input  logic [1:0]             pass_enable,      // per bank, slot at head_row becomes empty
  input  logic [1:0][6:0]        head_row,
  input  logic                   pass_possible,    // early superset of pass_enable
  input  logic [2:0]             touch_enable,     // slots that C2 may change this cycle
  input  logic [2:0][7:0]        touch_slot,
  output logic [1:0][127:0][1:0] state             // bank, row
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] LOST = 2'd3;

  logic [1:0][127:0][1:0] state_next;
  logic [1:0][7:0]        group_enable;
  logic [1:0][7:0]        group_clk;
  logic [1:0][15:0]       pass_low;
  logic [1:0][7:0]        pass_high;
  logic [1:0][15:0]       write_low;
  logic [1:0][7:0]        write_high;
  logic [1:0][15:0]       mark_low;
  logic [1:0][1:0][7:0]   mark_high;       // pipe, bank
  logic [1:0]             mark_lost;

  // ROW PREDECODE
  // Rows split into a group (bits 6:4) and a slot in the group (bits 3:0).
  always_comb begin
    for (int source = 0; source < 2; source++) begin
      pass_low[source] = 16'd1 << head_row[source][3:0];
      pass_high[source] = pass_enable[source] ? 8'd1 << head_row[source][6:4] : 8'd0;
      write_low[source] = 16'd1 << write_row[source][3:0];
      write_high[source] = write_enable[source] ? 8'd1 << write_row[source][6:4] : 8'd0;
      mark_low[source] = 16'd1 << mark_slot[source][4:1];
      mark_lost[source] = mark_state[source] == LOST;
      for (int bank = 0; bank < 2; bank++) begin
        mark_high[source][bank] = (mark_enable[source] && mark_slot[source][0] == 1'(bank)) ? 8'd1 << mark_slot[source][7:5] : 8'd0;
      end
    end
  end

  // NEXT STATE
  // The head, the bank writes and the marks never meet on one slot, so a
  // slot's new state is the OR of its hits: empty, held, skip (10) or lost (11).
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int row = 0; row < 128; row++) begin
        logic pass_hit;
        logic write_hit;
        logic [1:0] mark_hit;

        pass_hit = pass_high[bank][row / 16] && pass_low[bank][row % 16];
        write_hit = write_high[bank][row / 16] && write_low[bank][row % 16];
        mark_hit[0] = mark_high[0][bank][row / 16] && mark_low[0][row % 16];
        mark_hit[1] = mark_high[1][bank][row / 16] && mark_low[1][row % 16];

        if (!rst_n || clear)
          state_next[bank][row] = EMPTY;
        else if (pass_hit || write_hit || (|mark_hit))
          state_next[bank][row] = {|mark_hit, write_hit || (mark_hit[0] && mark_lost[0]) || (mark_hit[1] && mark_lost[1])};
        else
          state_next[bank][row] = state[bank][row];
      end
    end
  end

  // GROUP ENABLES
  // Built only from registers and the head's state lookup, so that the
  // enables settle well before the gates sample them.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int group = 0; group < 8; group++) begin
        group_enable[bank][group] = !rst_n || clear_possible;

        if (pass_possible && head_row[bank][6:4] == 3'(group))
          group_enable[bank][group] = 1'b1;

        for (int source = 0; source < 3; source++) begin
          if (touch_enable[source] && touch_slot[source][0] == 1'(bank) && touch_slot[source][7:5] == 3'(group))
            group_enable[bank][group] = 1'b1;
        end
      end
    end
  end

  // GROUP REGISTERS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar group = 0; group < 8; group++) begin : g_group
      clock_gate u_gate (
        .clk         (clk),
        .enable      (group_enable[bank][group]),
        .test_enable (scan_en),
        .gated_clk   (group_clk[bank][group])
      );

      logic [15:0][1:0] group_state;

      always_ff @(posedge group_clk[bank][group]) begin
        group_state <= state_next[bank][16*group +: 16];
      end

      assign state[bank][16*group +: 16] = group_state;
    end
  end

endmodule
