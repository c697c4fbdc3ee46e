// Hold properties of the registers behind the window clock gate of one dtu_window.
module window_gate_proof (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         restart,
  input logic         quarter_tick,
  input logic [15:0]  timeout,
  input logic [1:0]   in_valid,
  input logic [1:0]   in_traced,
  input logic [95:0]  in_addr,
  input logic [127:0] in_data,
  input logic [15:0]  in_strb,
  input logic [5:0]   in_type,
  input logic [19:0]  in_key,
  input logic [1:0]   allowance,
  input logic         sync_request,
  input logic         flush_start
);

  dtu_window u_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .restart       (restart),
    .quarter_tick  (quarter_tick),
    .timeout       (timeout),
    .in_valid      (in_valid),
    .in_traced     (in_traced),
    .in_addr       (in_addr),
    .in_data       (in_data),
    .in_strb       (in_strb),
    .in_type       (in_type),
    .in_key        (in_key),
    .allowance     (allowance),
    .backlog       (),
    .issued        (),
    .sync_request  (sync_request),
    .flush_start   (flush_start),
    .flush_done    (),
    .lane_valid    (),
    .lane_kind     (),
    .lane_full_key (),
    .lane_key      (),
    .lane_pipe     (),
    .lane_type     (),
    .lane_strb     (),
    .lane_addr     (),
    .lane_data     (),
    .dropped       (),
    .overrun       (),
    .head_valid    (),
    .busy          ()
  );

  // RESET AND TEST MODE
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= 1'b1;
  end

  always_comb begin
    assume (!scan_en);
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // HOLD WITH THE GATE CLOSED
  logic closed;

  assign closed = !u_window.window_enable;

  always_comb begin
    if (closed) begin
      head_valid_hold: assert (u_window.head_valid_next == u_window.head_valid);
      head_key_hold: assert (u_window.head_key_next == u_window.head_key);
      head_row_hold: assert (u_window.head_row_next == u_window.head_row);
      overrun_hold: assert (u_window.overrun_next == u_window.overrun);
      full_key_pending_hold: assert (u_window.full_key_pending_next == u_window.full_key_pending);
      backlog_hold: assert (u_window.backlog_next == u_window.backlog);
      newest_valid_hold: assert (u_window.newest_valid_next == u_window.newest_valid);
      newest_key_hold: assert (u_window.newest_key_next == u_window.newest_key);
      last_key_hold: assert (u_window.last_key_next == u_window.last_key);
      buffer_full_hold: assert (u_window.buffer_full_next == u_window.buffer_full);
      late_full_hold: assert (u_window.late_full_next == u_window.late_full);
      overflow_count_hold: assert (u_window.overflow_count_next == u_window.overflow_count);
      dropped_hold: assert (u_window.dropped_next == u_window.dropped);
      sync_pending_hold: assert (u_window.sync_pending_next == u_window.sync_pending);
      special_last_hold: assert (u_window.special_last_next == u_window.special_last);
      flush_delay_hold: assert (u_window.flush_delay_next == u_window.flush_delay);
      flush_valid_hold: assert (u_window.flush_valid_next == u_window.flush_valid);
      flush_key_hold: assert (u_window.flush_key_next == u_window.flush_key);
      read_kept_hold: assert (u_window.read_kept_next == u_window.read_kept);
      c4_valid_hold: assert (u_window.c4_valid_next == u_window.c4_valid);
      c4_kind_hold: assert (u_window.c4_kind_next == u_window.c4_kind);
      c4_source_hold: assert (u_window.c4_source_next == u_window.c4_source);
      c4_full_key_hold: assert (u_window.c4_full_key_next == u_window.c4_full_key);
      c4_slot_first_hold: assert (u_window.c4_slot_first_next == u_window.c4_slot_first);
      c4_slot_second_hold: assert (u_window.c4_slot_second_next == u_window.c4_slot_second);
      c4_count_hold: assert (u_window.c4_count_next == u_window.c4_count);
      lane_valid_hold: assert (u_window.lane_valid_next == u_window.lane_valid);
      entry_valid_hold: assert (u_window.u_checkpoints.entry_valid_next == u_window.u_checkpoints.entry_valid);
      entry_key_hold: assert (u_window.u_checkpoints.entry_key_next == u_window.u_checkpoints.entry_key);
    end
  end

endmodule
