// Miter of dtu_window against a copy with one mutant, from a common state under the same inputs.
module window_mutant_miter (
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

  // PORTS OF EACH COPY
  // The two copies differ only in the module and in the prefix of their output nets.
`define WINDOW_OUTPUTS(side) \
  logic [8:0]   side``_backlog; \
  logic [1:0]   side``_issued; \
  logic         side``_flush_done; \
  logic [1:0]   side``_lane_valid; \
  logic [3:0]   side``_lane_kind; \
  logic [1:0]   side``_lane_full_key; \
  logic [19:0]  side``_lane_key; \
  logic [1:0]   side``_lane_pipe; \
  logic [5:0]   side``_lane_type; \
  logic [15:0]  side``_lane_strb; \
  logic [95:0]  side``_lane_addr; \
  logic [127:0] side``_lane_data; \
  logic [1:0]   side``_dropped; \
  logic         side``_overrun; \
  logic         side``_head_valid; \
  logic         side``_busy;

`define WINDOW_PORTS(side) \
    .clk           (clk), \
    .rst_n         (rst_n), \
    .scan_en       (scan_en), \
    .restart       (restart), \
    .quarter_tick  (quarter_tick), \
    .timeout       (timeout), \
    .in_valid      (in_valid), \
    .in_traced     (in_traced), \
    .in_addr       (in_addr), \
    .in_data       (in_data), \
    .in_strb       (in_strb), \
    .in_type       (in_type), \
    .in_key        (in_key), \
    .allowance     (allowance), \
    .backlog       (side``_backlog), \
    .issued        (side``_issued), \
    .sync_request  (sync_request), \
    .flush_start   (flush_start), \
    .flush_done    (side``_flush_done), \
    .lane_valid    (side``_lane_valid), \
    .lane_kind     (side``_lane_kind), \
    .lane_full_key (side``_lane_full_key), \
    .lane_key      (side``_lane_key), \
    .lane_pipe     (side``_lane_pipe), \
    .lane_type     (side``_lane_type), \
    .lane_strb     (side``_lane_strb), \
    .lane_addr     (side``_lane_addr), \
    .lane_data     (side``_lane_data), \
    .dropped       (side``_dropped), \
    .overrun       (side``_overrun), \
    .head_valid    (side``_head_valid), \
    .busy          (side``_busy)

  `WINDOW_OUTPUTS(original)
  `WINDOW_OUTPUTS(mutant)

  dtu_window u_original (`WINDOW_PORTS(original));

  dtu_window_mutant u_mutant (`WINDOW_PORTS(mutant));

  // STATE OF BOTH COPIES
  logic head_equal;
  logic keys_equal;
  logic last_key_equal;
  logic slots_equal;
  logic checkpoints_equal;
  logic buffers_equal;
  logic counts_equal;
  logic issue_equal;
  logic lanes_equal;

  assign head_equal = u_original.head_valid == u_mutant.head_valid
                   && u_original.head_key == u_mutant.head_key
                   && u_original.head_row == u_mutant.head_row
                   && u_original.overrun == u_mutant.overrun
                   && u_original.full_key_pending == u_mutant.full_key_pending
                   && u_original.special_last == u_mutant.special_last
                   && u_original.read_kept == u_mutant.read_kept
                   && u_original.window_activity_last == u_mutant.window_activity_last;

  assign keys_equal = u_original.newest_valid == u_mutant.newest_valid
                   && u_original.newest_key == u_mutant.newest_key
                   && u_original.flush_delay == u_mutant.flush_delay
                   && u_original.flush_valid == u_mutant.flush_valid
                   && u_original.flush_key == u_mutant.flush_key;

  assign last_key_equal = u_original.last_key == u_mutant.last_key;

  assign slots_equal = u_original.slot_state == u_mutant.slot_state;

  assign checkpoints_equal = u_original.u_checkpoints.entry_valid == u_mutant.u_checkpoints.entry_valid
                          && u_original.u_checkpoints.entry_key == u_mutant.u_checkpoints.entry_key;

  assign buffers_equal = u_original.buffer_full == u_mutant.buffer_full
                      && u_original.buffer_record == u_mutant.buffer_record
                      && u_original.buffer_slot == u_mutant.buffer_slot
                      && u_original.buffer_taken == u_mutant.buffer_taken
                      && u_original.late_full == u_mutant.late_full
                      && u_original.late_record == u_mutant.late_record
                      && u_original.late_slot == u_mutant.late_slot;

  assign counts_equal = u_original.backlog == u_mutant.backlog
                     && u_original.overflow_count == u_mutant.overflow_count
                     && u_original.dropped == u_mutant.dropped
                     && u_original.sync_pending == u_mutant.sync_pending;

  assign issue_equal = u_original.c4_valid == u_mutant.c4_valid
                    && u_original.c4_kind == u_mutant.c4_kind
                    && u_original.c4_source == u_mutant.c4_source
                    && u_original.c4_full_key == u_mutant.c4_full_key
                    && u_original.c4_slot_first == u_mutant.c4_slot_first
                    && u_original.c4_slot_second == u_mutant.c4_slot_second
                    && u_original.c4_count == u_mutant.c4_count;

  assign lanes_equal = u_original.lane_valid == u_mutant.lane_valid
                    && u_original.first_kind == u_mutant.first_kind
                    && u_original.first_full_key == u_mutant.first_full_key
                    && u_original.first_key_low == u_mutant.first_key_low
                    && u_original.first_lane_record == u_mutant.first_lane_record
                    && u_original.second_key_low == u_mutant.second_key_low
                    && u_original.second_lane_record == u_mutant.second_lane_record;

  // COMMON START
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (head_equal && keys_equal && last_key_equal && slots_equal && checkpoints_equal);
      assume (buffers_equal && counts_equal && issue_equal && lanes_equal);
    end
  end

  // MACRO PINS
  logic macro_pins_equal;

  assign macro_pins_equal = u_original.write_enable == u_mutant.write_enable
                         && u_original.write_row == u_mutant.write_row
                         && u_original.write_record == u_mutant.write_record
                         && u_original.read_enable == u_mutant.read_enable
                         && u_original.head_row == u_mutant.head_row;

  // OUTPUTS
  logic outputs_equal;

  assign outputs_equal = original_backlog == mutant_backlog
                      && original_issued == mutant_issued
                      && original_flush_done == mutant_flush_done
                      && original_lane_valid == mutant_lane_valid
                      && original_lane_kind == mutant_lane_kind
                      && original_lane_full_key == mutant_lane_full_key
                      && original_lane_key == mutant_lane_key
                      && original_lane_pipe == mutant_lane_pipe
                      && original_lane_type == mutant_lane_type
                      && original_lane_strb == mutant_lane_strb
                      && original_lane_addr == mutant_lane_addr
                      && original_lane_data == mutant_lane_data
                      && original_dropped == mutant_dropped
                      && original_overrun == mutant_overrun
                      && original_head_valid == mutant_head_valid
                      && original_busy == mutant_busy;

  // Outputs that no macro output reaches. A trace that separates these holds
  // whatever the macros return.
  logic control_outputs_equal;

  assign control_outputs_equal = original_backlog == mutant_backlog
                              && original_issued == mutant_issued
                              && original_flush_done == mutant_flush_done
                              && original_lane_valid == mutant_lane_valid
                              && original_lane_kind == mutant_lane_kind
                              && original_lane_full_key == mutant_lane_full_key
                              && original_lane_key[7:0] == mutant_lane_key[7:0]
                              && original_lane_key[17:10] == mutant_lane_key[17:10]
                              && original_dropped == mutant_dropped
                              && original_overrun == mutant_overrun
                              && original_head_valid == mutant_head_valid
                              && original_busy == mutant_busy;

  // PROPERTY
  // Both copies read one shared set of free macro outputs, which is sound only
  // while the macro pins of both copies are equal, so the pins are part of the
  // property. The state invariant says that the copies differ only in
  // last_key, and only while the head is not valid. It is one assertion with
  // the outputs, so that the whole is proved by one induction.
`ifdef OUTPUTS_ONLY
  always_comb begin
    control_outputs: assert (control_outputs_equal);
  end
`else
  logic state_invariant;

  assign state_invariant = head_equal
                        && keys_equal
                        && (!u_original.head_valid || last_key_equal)
                        && slots_equal
                        && checkpoints_equal
                        && buffers_equal
                        && counts_equal
                        && issue_equal
                        && lanes_equal;

  always_comb begin
    mutant_unseen: assert (state_invariant && macro_pins_equal && outputs_equal);
    last_key_apart: cover (!u_original.head_valid && !last_key_equal);
  end
`endif

endmodule
