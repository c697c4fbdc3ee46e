// Closed slot-state gates of one dtu_window whose head waits at an empty slot with a mark behind it.
module parked_gates_proof (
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

  localparam logic [1:0] EMPTY = 2'd0;

  logic busy;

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
    .busy          (busy)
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

  // PARKED WINDOW
  // Nothing is held, pending, overrun, flushing or queued for release, the
  // head slot is empty and head+1 holds a skip or lost mark, and no input
  // asks for work. The window gate stays open here, because its enable
  // counts every slot that is not empty, so only the slot-state group
  // enables are judged.
  logic parked;

  assign parked = rst_n
               && u_window.head_valid
               && u_window.state_here == EMPTY
               && u_window.state_ahead[1]
               && !u_window.force_here
               && !busy
               && !u_window.overrun
               && !u_window.flush_valid
               && u_window.flush_delay == '0
               && !u_window.checkpoints_valid
               && !(quarter_tick && u_window.newest_fresh)
               && in_valid == '0
               && !restart
               && !sync_request
               && !flush_start;

  always_comb begin
    if (parked) begin
      parked_gates_closed: assert (u_window.u_slots.group_enable == '0);
    end
  end

  // SLOT GROUPS HOLD WHILE CLOSED
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar group = 0; group < 8; group++) begin : g_group
      always_comb begin
        if (!u_window.u_slots.group_enable[bank][group]) begin
          slot_group_hold: assert (u_window.u_slots.state_next[bank][16*group +: 16] == u_window.u_slots.state[bank][16*group +: 16]);
        end
      end
    end
  end

  // REACHED
  // The proof would hold vacuously if no parked window could be reached.
  always_comb begin
    parked_reached: cover (parked);
  end

endmodule
