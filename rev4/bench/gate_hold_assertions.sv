`timescale 1ns/1ps

// HOLD CHECK
// On every edge of the free clock with the gate's enable low, the register's
// next state must equal its value, so the gate cannot change behaviour.
module gate_hold_check #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             scan_en,
  input logic             enable,
  input logic [WIDTH-1:0] next_value,
  input logic [WIDTH-1:0] value
);

  assert property (@(posedge clk) disable iff (scan_en) !enable |-> next_value === value)
    else $error("gate hold: %m changes while its gate is closed");

endmodule

// CLOSED CYCLES
module gate_closed_count (
  input logic clk,
  input logic enable
);

  longint cycles;
  longint closed;

  initial begin
    cycles = 0;
    closed = 0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (!enable) begin
      closed <= closed + 1;
    end
  end

  final begin
    if ($test$plusargs("gate_report")) begin
      $display("GATE %m closed in %0d of %0d cycles", closed, cycles);
    end
  end

endmodule

// WINDOW GATE
bind dtu_window gate_closed_count u_window_gate_count (.clk(clk), .enable(window_enable));

bind dtu_window gate_hold_check #(.WIDTH(1)) u_head_valid_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(head_valid_next), .value(head_valid));
bind dtu_window gate_hold_check #(.WIDTH(10)) u_head_key_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(head_key_next), .value(head_key));
bind dtu_window gate_hold_check #(.WIDTH(14)) u_head_row_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(head_row_next), .value(head_row));
bind dtu_window gate_hold_check #(.WIDTH(1)) u_overrun_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(overrun_next), .value(overrun));
bind dtu_window gate_hold_check #(.WIDTH(1)) u_full_key_pending_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(full_key_pending_next), .value(full_key_pending));
bind dtu_window gate_hold_check #(.WIDTH(9)) u_backlog_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(backlog_next), .value(backlog));
bind dtu_window gate_hold_check #(.WIDTH(1)) u_newest_valid_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(newest_valid_next), .value(newest_valid));
bind dtu_window gate_hold_check #(.WIDTH(10)) u_newest_key_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(newest_key_next), .value(newest_key));
bind dtu_window gate_hold_check #(.WIDTH(10)) u_last_key_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(last_key_next), .value(last_key));
bind dtu_window gate_hold_check #(.WIDTH(1)) u_buffer_full_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(buffer_full_next), .value(buffer_full));
bind dtu_window gate_hold_check #(.WIDTH(1)) u_late_full_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(late_full_next), .value(late_full));
bind dtu_window gate_hold_check #(.WIDTH(16)) u_overflow_count_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(overflow_count_next), .value(overflow_count));
bind dtu_window gate_hold_check #(.WIDTH(2)) u_dropped_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(dropped_next), .value(dropped));
bind dtu_window gate_hold_check #(.WIDTH(1)) u_sync_pending_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(sync_pending_next), .value(sync_pending));
bind dtu_window gate_hold_check #(.WIDTH(1)) u_special_last_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(special_last_next), .value(special_last));
bind dtu_window gate_hold_check #(.WIDTH(3)) u_flush_delay_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(flush_delay_next), .value(flush_delay));
bind dtu_window gate_hold_check #(.WIDTH(1)) u_flush_valid_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(flush_valid_next), .value(flush_valid));
bind dtu_window gate_hold_check #(.WIDTH(10)) u_flush_key_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(flush_key_next), .value(flush_key));
bind dtu_window gate_hold_check #(.WIDTH(2)) u_c4_valid_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(c4_valid_next), .value(c4_valid));
bind dtu_window gate_hold_check #(.WIDTH(2)) u_c4_kind_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(c4_kind_next), .value(c4_kind));
bind dtu_window gate_hold_check #(.WIDTH(2)) u_c4_source_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(c4_source_next), .value(c4_source));
bind dtu_window gate_hold_check #(.WIDTH(1)) u_c4_full_key_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(c4_full_key_next), .value(c4_full_key));
bind dtu_window gate_hold_check #(.WIDTH(8)) u_c4_slot_first_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(c4_slot_first_next), .value(c4_slot_first));
bind dtu_window gate_hold_check #(.WIDTH(8)) u_c4_slot_second_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(c4_slot_second_next), .value(c4_slot_second));
bind dtu_window gate_hold_check #(.WIDTH(16)) u_c4_count_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(c4_count_next), .value(c4_count));
bind dtu_window gate_hold_check #(.WIDTH(2)) u_lane_valid_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(lane_valid_next), .value(lane_valid));
bind dtu_window gate_hold_check #(.WIDTH(4)) u_entry_valid_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(u_checkpoints.entry_valid_next), .value(u_checkpoints.entry_valid));
bind dtu_window gate_hold_check #(.WIDTH(40)) u_entry_key_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(u_checkpoints.entry_key_next), .value(u_checkpoints.entry_key));

// CONTROL REGISTER GATE
bind dtu_registers gate_closed_count u_control_gate_count (.clk(clk), .enable(control_enable));
bind dtu_registers gate_hold_check #(.WIDTH(1)) u_enable_hold (.clk(clk), .scan_en(scan_en), .enable(control_enable), .next_value(enable_next), .value(enable));
bind dtu_registers gate_hold_check #(.WIDTH(1)) u_restart_hold (.clk(clk), .scan_en(scan_en), .enable(control_enable), .next_value(restart_next), .value(restart));
bind dtu_registers gate_hold_check #(.WIDTH(16)) u_timeout_hold (.clk(clk), .scan_en(scan_en), .enable(control_enable), .next_value(timeout_next), .value(timeout));
bind dtu_registers gate_hold_check #(.WIDTH(7)) u_atb_id_hold (.clk(clk), .scan_en(scan_en), .enable(control_enable), .next_value(atb_id_next), .value(atb_id));
bind dtu_registers gate_hold_check #(.WIDTH(8)) u_range_enable_hold (.clk(clk), .scan_en(scan_en), .enable(control_enable), .next_value(range_enable_next), .value(range_enable));
