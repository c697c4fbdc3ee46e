// Reorder window of one core: classification and bank writes (C2), head (C3) and lanes (C4).
module dtu_window #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int CORE = 0   // both cores' windows are identical
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         restart,
  input  logic         quarter_tick,
  input  logic [15:0]  timeout,
  input  logic [1:0]   in_valid,
  input  logic [1:0]   in_traced,
  input  logic [95:0]  in_addr,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_strb,
  input  logic [5:0]   in_type,
  input  logic [19:0]  in_key,
  input  logic [1:0]   allowance,
  output logic [8:0]   backlog,
  output logic [1:0]   issued,         // records issued last cycle, charged to the credit pool now
  input  logic         sync_request,
  input  logic         flush_start,
  output logic         flush_done,
  output logic [1:0]   lane_valid,
  output logic [3:0]   lane_kind,
  output logic [1:0]   lane_full_key,
  output logic [19:0]  lane_key,
  output logic [1:0]   lane_pipe,
  output logic [5:0]   lane_type,
  output logic [15:0]  lane_strb,
  output logic [95:0]  lane_addr,
  output logic [127:0] lane_data,
  output logic [1:0]   dropped,
  output logic         overrun,
  output logic         head_valid,
  output logic         busy
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] HELD = 2'd1;
  localparam logic [1:0] SKIP = 2'd2;
  localparam logic [1:0] LOST = 2'd3;

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_OVERFLOW = 2'd1;
  localparam logic [1:0] KIND_SYNC = 2'd2;

  localparam logic [1:0] SOURCE_EVEN = 2'd0;
  localparam logic [1:0] SOURCE_ODD = 2'd1;
  localparam logic [1:0] SOURCE_LATE = 2'd2;
  localparam logic [1:0] SOURCE_COUNT = 2'd3;

  // Read rows of the even and odd bank for a head key: the head and the key
  // after it, which always lie in different banks.
  function automatic logic [1:0][6:0] rows_of(input logic [7:0] key);
    rows_of[0] = key[7:1] + 7'(key[0]);
    rows_of[1] = key[7:1];
  endfunction

  // STATE REGISTERS
  logic [9:0]             head_key;
  logic [1:0][6:0]        head_row;
  logic                   full_key_pending;
  logic                   newest_valid;
  logic [9:0]             newest_key;
  logic [9:0]             last_key;
  logic                   buffer_full;
  logic [125:0]           buffer_record;
  logic [7:0]             buffer_slot;
  logic                   buffer_taken;     // slot was taken when the record entered
  logic                   late_full;
  logic [125:0]           late_record;
  logic [7:0]             late_slot;
  logic [15:0]            overflow_count;
  logic                   sync_pending;
  logic [2:0]             flush_delay;
  logic                   flush_valid;
  logic [9:0]             flush_key;

  // PIPE FIELDS
  logic [1:0][9:0]   key;
  logic [1:0][7:0]   slot;
  logic [1:0]        bank;
  logic [1:0][125:0] record;
  logic [1:0]        active;

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_pipe
    assign key[pipe] = in_key[10*pipe +: 10];
    assign slot[pipe] = key[pipe][7:0];
    assign bank[pipe] = key[pipe][0];
    assign record[pipe] = {1'(pipe), key[pipe][9:8], in_type[3*pipe +: 3], in_strb[8*pipe +: 8], in_data[64*pipe +: 64], in_addr[48*pipe +: 48]};
  end

  // Accesses at C2 during restart belong to the stream before it and are discarded.
  assign active = in_valid & {2{!restart}};

  // CLASSIFICATION (C2)
  // Without a head, the older access of the cycle gives the head and the
  // other one is classified against it.
  logic [9:0]      pair_distance;
  logic            pipe1_older;
  logic            pipe1_newer;
  logic [9:0]      init_key;
  logic [9:0]      newer_key;
  logic [1:0][9:0] offset;
  logic [1:0]      in_window;
  logic [1:0]      too_far;
  logic [1:0]      behind;

  assign pair_distance = key[1] - key[0];
  assign pipe1_older = !in_valid[0] || (in_valid[1] && pair_distance[9]);
  assign pipe1_newer = !in_valid[0] || (in_valid[1] && !pair_distance[9]);
  assign init_key = pipe1_older ? key[1] : key[0];
  assign newer_key = pipe1_newer ? key[1] : key[0];

  always_comb begin
    if (head_valid) begin
      offset[0] = key[0] - head_key;
      offset[1] = key[1] - head_key;
    end else if (pipe1_older) begin
      offset[0] = key[0] - key[1];
      offset[1] = '0;
    end else begin
      offset[0] = '0;
      offset[1] = pair_distance;
    end
  end

  // While overrun, keys of later laps alias into the window, so every access
  // is dropped as too far ahead, whatever its offset.
  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_class
    assign in_window[pipe] = offset[pipe][9:8] == 2'b00 && !overrun;
    assign too_far[pipe] = offset[pipe][9:8] == 2'b01 || overrun;
    assign behind[pipe] = offset[pipe][9] && !overrun;
  end

  logic [1:0] window_traced;
  logic [1:0] window_filtered;
  logic [1:0] far_drop;
  logic [1:0] late_traced;

  assign window_traced = active & in_traced & in_window;
  assign window_filtered = active & ~in_traced & in_window;
  assign far_drop = active & too_far;
  assign late_traced = active & in_traced & behind;

  // BANK BUFFER CLASSIFICATION
  // The buffered record is classified again against the live head, because
  // the head may have passed its key while it waited.
  logic [9:0] buffer_key;
  logic [9:0] buffer_offset;
  logic       buffer_bank;
  logic       buffer_in_window;
  logic       buffer_late;
  logic       buffer_far;

  assign buffer_key = {buffer_record[124:123], buffer_slot};
  assign buffer_offset = buffer_key - head_key;
  assign buffer_bank = buffer_slot[0];
  assign buffer_in_window = buffer_full && buffer_offset[9:8] == 2'b00;
  assign buffer_late = buffer_full && !buffer_in_window && !overrun;
  assign buffer_far = buffer_full && !buffer_in_window && overrun;

  // OCCUPIED SLOTS
  // A slot is taken when it is not empty, or when an older record of this
  // cycle (the buffer, then pipe 0) writes or marks it. A buffered record's
  // slot cannot change while it waits, except by the head passing it, which
  // the late check covers, so its state is kept from the cycle it entered.
  logic [1:0][127:0][1:0] slot_state;
  logic [1:0][127:0]      slot_occupied;
  logic [1:0]             slot_empty;
  logic                   buffer_slot_empty;
  logic [1:0]             taken;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int row = 0; row < 128; row++) begin
        slot_occupied[b][row] = slot_state[b][row] != EMPTY;
      end
    end
  end

  assign slot_empty[0] = !slot_occupied[bank[0]][slot[0][7:1]];
  assign slot_empty[1] = !slot_occupied[bank[1]][slot[1][7:1]];
  assign buffer_slot_empty = !buffer_taken;

  assign taken[0] = !slot_empty[0] || (buffer_in_window && buffer_slot == slot[0]);
  assign taken[1] = !slot_empty[1] || (buffer_in_window && buffer_slot == slot[1]) || (active[0] && in_window[0] && slot[0] == slot[1]);

  // BANK WRITE PORTS
  // The buffer has the bank's port when it is full. Of the incoming records
  // of one bank, the first writes or takes the buffer, and the second takes
  // the buffer or is dropped. Only one bank's buffer can be full at a time,
  // so both banks share one buffer register.
  logic [1:0] port_busy;
  logic       same_bank_pair;
  logic [1:0] direct;
  logic [1:0] direct_write;
  logic [1:0] to_buffer;
  logic       buffer_overflow;
  logic       buffer_write;

  assign port_busy[0] = buffer_full && buffer_bank == bank[0];
  assign port_busy[1] = buffer_full && buffer_bank == bank[1];
  assign same_bank_pair = window_traced[0] && window_traced[1] && bank[0] == bank[1];

  assign direct[0] = window_traced[0] && !port_busy[0];
  assign direct[1] = window_traced[1] && !same_bank_pair && !port_busy[1];
  assign to_buffer[0] = window_traced[0] && port_busy[0];
  assign to_buffer[1] = window_traced[1] && (same_bank_pair ? !port_busy[1] : port_busy[1]);
  assign buffer_overflow = same_bank_pair && port_busy[1];
  assign direct_write = direct & ~taken;
  assign buffer_write = buffer_in_window && buffer_slot_empty;

  logic [1:0]        write_enable;
  logic [1:0][6:0]   write_row;
  logic [1:0][125:0] write_record;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_enable[b] = (buffer_write && buffer_bank == 1'(b)) || (direct_write[0] && bank[0] == 1'(b)) || (direct_write[1] && bank[1] == 1'(b));

      if (buffer_full && buffer_bank == 1'(b)) begin
        write_row[b] = buffer_slot[7:1];
        write_record[b] = buffer_record;
      end else if (window_traced[0] && bank[0] == 1'(b)) begin
        write_row[b] = slot[0][7:1];
        write_record[b] = record[0];
      end else begin
        write_row[b] = slot[1][7:1];
        write_record[b] = record[1];
      end
    end
  end

  // SKIP AND LOST MARKS
  logic [1:0]      mark_enable;
  logic [1:0][1:0] mark_state;

  assign mark_enable[0] = window_filtered[0] && !taken[0];
  assign mark_enable[1] = (window_filtered[1] || buffer_overflow) && !taken[1];
  assign mark_state[0] = SKIP;
  assign mark_state[1] = window_filtered[1] ? SKIP : LOST;

  // LATE REGISTER LOAD
  logic       late_from_buffer;
  logic [1:0] late_from_pipe;
  logic       late_load;

  assign late_from_buffer = buffer_late && !late_full;
  assign late_from_pipe[0] = late_traced[0] && !late_full && !buffer_late;
  assign late_from_pipe[1] = late_traced[1] && !late_full && !buffer_late && !late_traced[0];
  assign late_load = late_from_buffer || late_from_pipe[0] || late_from_pipe[1];

  // DROPS
  // At most one buffer is full, so no more than three accesses drop in a cycle.
  logic [1:0] pipe_drop;
  logic       buffer_drop;
  logic [1:0] drop_count;

  assign pipe_drop[0] = far_drop[0] || (direct[0] && taken[0]) || (late_traced[0] && !late_from_pipe[0]);
  assign pipe_drop[1] = far_drop[1] || (direct[1] && taken[1]) || (late_traced[1] && !late_from_pipe[1]) || buffer_overflow;
  assign buffer_drop = buffer_far || (buffer_in_window && !buffer_slot_empty) || (buffer_late && late_full);
  assign drop_count = 2'(pipe_drop[0]) + 2'(pipe_drop[1]) + 2'(buffer_drop);

  // NEWEST WRITTEN KEY
  // Offsets are taken from the live head, so a stale newest key (already
  // passed) is replaced by any write. The compares run beside the slot lookup.
  logic [9:0]      newest_offset;
  logic            newest_fresh;
  logic [2:0]      source_write;
  logic [2:0][7:0] source_offset;
  logic [2:0][9:0] source_key;
  logic [2:0]      source_wins;
  logic [9:0]      newest_next;
  logic            newest_update;

  assign newest_offset = newest_key - head_key;
  assign newest_fresh = newest_valid && newest_offset[9:8] == 2'b00;

  assign source_write = {direct_write[1], direct_write[0], buffer_write};
  assign source_offset = {offset[1][7:0], offset[0][7:0], buffer_offset[7:0]};
  assign source_key = {key[1], key[0], buffer_key};

  always_comb begin
    for (int source = 0; source < 3; source++) begin
      source_wins[source] = source_write[source] && (!newest_fresh || source_offset[source] > newest_offset[7:0]);
      for (int other = 0; other < 3; other++) begin
        if (other != source && source_write[other] && source_offset[other] > source_offset[source])
          source_wins[source] = 1'b0;
      end
    end
  end

  always_comb begin
    newest_next = source_key[0];
    if (source_wins[1])
      newest_next = source_key[1];
    if (source_wins[2])
      newest_next = source_key[2];
  end

  assign newest_update = |source_wins;

  // SLOT STATE AT THE HEAD (C3)
  logic [1:0][1:0] bank_state;
  logic [1:0]      state_here;
  logic [1:0]      state_ahead;
  logic [9:0]      head_plus_one;
  logic [9:0]      head_plus_two;
  logic            pending_here;
  logic            pending_ahead;

  assign bank_state[0] = slot_state[0][head_row[0]];
  assign bank_state[1] = slot_state[1][head_row[1]];
  assign state_here = head_key[0] ? bank_state[1] : bank_state[0];
  assign state_ahead = head_key[0] ? bank_state[0] : bank_state[1];
  assign head_plus_one = head_key + 10'd1;
  assign head_plus_two = head_key + 10'd2;

  // An empty slot that C2 writes in this cycle, or whose record waits in the
  // buffer, is never passed. Any access with the slot's key holds it.
  assign pending_here = (in_valid[0] && slot[0] == head_key[7:0]) || (in_valid[1] && slot[1] == head_key[7:0]) || (buffer_full && buffer_slot == head_key[7:0]);
  assign pending_ahead = (in_valid[0] && slot[0] == head_plus_one[7:0]) || (in_valid[1] && slot[1] == head_plus_one[7:0]) || (buffer_full && buffer_slot == head_plus_one[7:0]);

  // FORCED PASSING
  // Release and flush pass empty slots only before their target key. The
  // target itself was written, so its slot is held until the head emits it.
  // An overrun window passes every empty slot on its way to the records held
  // before the overrun, because no new access is taken until it resynchronizes.
  logic       release_valid;
  logic [9:0] release_distance;
  logic [9:0] flush_distance;
  logic       flush_live;
  logic       release_live;
  logic       overrun_passing;
  logic       force_here;
  logic       force_ahead;

  assign flush_distance = flush_key - head_key;
  assign flush_live = flush_valid && flush_distance[9:8] == 2'b00;
  assign release_live = release_valid && timeout != '0;
  assign overrun_passing = overrun && backlog != '0;
  assign force_here = overrun_passing || (release_live && release_distance != '0) || (flush_live && flush_distance != '0);
  assign force_ahead = overrun_passing || (release_live && release_distance[7:1] != '0) || (flush_live && flush_distance[7:1] != '0);

  // ISSUE
  // Synchronization, late and overflow records take the cycle alone, in that order.
  // The overflow record waits while the window is overrun. Every access drops
  // then, and an overflow record in each cycle would starve the held records.
  // After a late or overflow record a held record at the head goes first, so
  // a steady stream of late accesses or drops cannot starve the window either.
  logic       overflow_due;
  logic       special_last;
  logic       window_turn;
  logic       special_pending;
  logic [1:0] window_credit;
  logic       can_issue;
  logic       issue_sync;
  logic       issue_late;
  logic       issue_overflow;

  assign overflow_due = overflow_count != '0 && !overrun;
  assign window_turn = special_last && head_valid && state_here == HELD;
  assign special_pending = sync_pending || ((late_full || overflow_due) && !window_turn);
  assign can_issue = allowance != '0 && !restart;
  assign window_credit = (special_pending || restart) ? 2'd0 : allowance;
  assign issue_sync = can_issue && sync_pending;
  assign issue_late = can_issue && !sync_pending && late_full && !window_turn;
  assign issue_overflow = can_issue && !sync_pending && !late_full && overflow_due && !window_turn;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      special_last <= 1'b0;
    end else begin
      special_last <= issue_late || issue_overflow;
    end
  end

  // HEAD ADVANCE
  logic emit_here;
  logic pass_here;
  logic emit_ahead;
  logic pass_ahead;
  logic lost_here;
  logic lost_ahead;
  logic full_key_ahead;
  logic full_key_after;

  assign emit_here = head_valid && state_here == HELD && window_credit != '0;
  assign pass_here = head_valid && !restart && (emit_here || state_here[1] || (state_here == EMPTY && force_here && !pending_here));
  assign emit_ahead = pass_here && state_ahead == HELD && (emit_here ? window_credit[1] : window_credit != '0);
  assign pass_ahead = pass_here && (emit_ahead || state_ahead[1] || (state_ahead == EMPTY && force_ahead && !pending_ahead));
  assign lost_here = pass_here && !emit_here && state_here != SKIP;
  assign lost_ahead = pass_ahead && !emit_ahead && state_ahead != SKIP;

  assign full_key_ahead = emit_here ? 1'b0 : (lost_here || full_key_pending);
  assign full_key_after = emit_ahead ? 1'b0 : (lost_ahead || full_key_ahead);

  // RESYNCHRONIZATION
  // An overrun head at an empty slot, with nothing held or buffered, jumps to
  // the key after the last one seen, and overrun clears. The slots hold only
  // skip and lost marks of the old window then, so they are cleared with the
  // jump. Accesses at C2 in that cycle are dropped, so they never delay it.
  // The head jumps even to a key that looks up to 256 behind it, because a
  // stream that ran 768 to 1023 keys on during the overrun aliases there.
  logic       resync;
  logic       resync_possible;
  logic [9:0] resync_key;

  assign resync_possible = head_valid && overrun && backlog == '0 && !buffer_full;
  assign resync = resync_possible && !restart && state_here == EMPTY;
  assign resync_key = (|active ? newer_key : last_key) + 10'd1;

  // HEAD REGISTERS
  logic [9:0]      step_key;
  logic [1:0][6:0] step_row;

  always_comb begin
    if (pass_ahead) begin
      step_key = head_plus_two;
      step_row = rows_of(head_plus_two[7:0]);
    end else if (pass_here) begin
      step_key = head_plus_one;
      step_row = rows_of(head_plus_one[7:0]);
    end else begin
      step_key = head_key;
      step_row = head_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      head_valid <= 1'b0;
    end else if (|in_valid) begin
      head_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_key <= '0;
      head_row <= '0;
    end else if (!head_valid && |in_valid) begin
      head_key <= init_key;
      head_row <= rows_of(init_key[7:0]);
    end else if (resync) begin
      head_key <= resync_key;
      head_row <= rows_of(resync_key[7:0]);
    end else begin
      head_key <= step_key;
      head_row <= step_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      overrun <= 1'b0;
      full_key_pending <= 1'b1;
    end else begin
      overrun <= !resync && (overrun || (|far_drop));
      full_key_pending <= !head_valid || resync || full_key_after;
    end
  end

  // BACKLOG
  logic [1:0] write_count;
  logic [1:0] emit_count;

  assign write_count = 2'(write_enable[0]) + 2'(write_enable[1]);
  assign emit_count = 2'(emit_here) + 2'(emit_ahead);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      backlog <= '0;
    end else begin
      backlog <= backlog + 9'(write_count) - 9'(emit_count);
    end
  end

  // NEWEST AND LAST KEYS
  always_ff @(posedge clk) begin
    if (!rst_n || restart || resync) begin
      newest_valid <= 1'b0;
    end else if (newest_update) begin
      newest_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (newest_update) begin
      newest_key <= newest_next;
    end
  end

  always_ff @(posedge clk) begin
    if (|active) begin
      last_key <= newer_key;
    end
  end

  // SLOT STATE
  logic [1:0] pass_enable;
  logic       pass_possible;

  assign pass_enable[0] = head_key[0] ? pass_ahead : pass_here;
  assign pass_enable[1] = head_key[0] ? pass_here : pass_ahead;
  assign pass_possible = head_valid && (state_here != EMPTY || state_ahead != EMPTY || force_here);

  dtu_window_slots u_slots (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (restart || resync),
    .clear_possible (restart || resync_possible),
    .write_enable   (write_enable),
    .write_row      (write_row),
    .mark_enable    (mark_enable),
    .mark_slot      (slot),
    .mark_state     (mark_state),
    .pass_enable    (pass_enable),
    .head_row       (head_row),
    .pass_possible  (pass_possible),
    .touch_enable   ({buffer_full, in_valid}),
    .touch_slot     ({buffer_slot, slot[1], slot[0]}),
    .state          (slot_state)
  );

  // CHECKPOINTS
  dtu_window_checkpoints u_checkpoints (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (restart || resync),
    .quarter_tick    (quarter_tick),
    .push_valid      (newest_fresh),
    .push_key        (newest_key),
    .head_key        (head_key),
    .target_valid    (release_valid),
    .target_distance (release_distance)
  );

  // BANK BUFFER
  logic buffer_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      buffer_full <= 1'b0;
    end else begin
      buffer_full <= |to_buffer;
    end
  end

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (|to_buffer),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_record <= to_buffer[0] ? record[0] : record[1];
    buffer_slot <= to_buffer[0] ? slot[0] : slot[1];
    buffer_taken <= to_buffer[0] ? taken[0] : taken[1];
  end

  // LATE REGISTER
  logic late_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      late_full <= 1'b0;
    end else if (late_load) begin
      late_full <= 1'b1;
    end else if (issue_late) begin
      late_full <= 1'b0;
    end
  end

  clock_gate u_late_gate (
    .clk         (clk),
    .enable      (late_load),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  // The lane copies the late record in the cycle after its issue. A new late
  // access can be loaded no earlier than the end of that cycle.
  always_ff @(posedge late_clk) begin
    if (late_from_buffer) begin
      late_record <= buffer_record;
      late_slot <= buffer_slot;
    end else if (late_from_pipe[0]) begin
      late_record <= record[0];
      late_slot <= slot[0];
    end else begin
      late_record <= record[1];
      late_slot <= slot[1];
    end
  end

  // OVERFLOW COUNT
  logic [16:0] overflow_sum;

  assign overflow_sum = 17'(overflow_count) + 17'(drop_count);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      overflow_count <= '0;
    end else if (issue_overflow) begin
      overflow_count <= 16'(drop_count);
    end else if (overflow_sum[16]) begin
      overflow_count <= '1;
    end else begin
      overflow_count <= overflow_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else begin
      dropped <= drop_count;
    end
  end

  // SYNCHRONIZATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_pending <= 1'b0;
    end else if (restart || sync_request) begin
      sync_pending <= 1'b1;
    end else if (issue_sync) begin
      sync_pending <= 1'b0;
    end
  end

  // FLUSH
  // The target is latched three cycles after flush_start, once the accesses
  // that were in C0 at the request have been written, from the bank buffer too.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      flush_delay <= '0;
      flush_valid <= 1'b0;
    end else begin
      flush_delay <= {flush_delay[1:0], flush_start};
      if (flush_delay[2]) begin
        flush_valid <= newest_fresh;
      end else if (!flush_live || resync) begin
        flush_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_delay[2]) begin
      flush_key <= newest_key;
    end
  end

  assign flush_done = !flush_start && flush_delay == '0 && !flush_live && !late_full && !buffer_full;

  // READ PORTS
  // A bank is read whenever its candidate slot is held and some credit is
  // given, whether or not the record is issued. A read only changes the data
  // that the lanes take in the cycle after an issue, which always has its own read.
  logic [1:0]        read_enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][127:0] read_data;     // bits 127:126 are always zero
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_enable[0] = head_valid && bank_state[0] == HELD && allowance != '0 && !restart;
  assign read_enable[1] = head_valid && bank_state[1] == HELD && allowance != '0 && !restart;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    ram_128x64 u_low (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (write_enable[b]),
      .write_address (write_row[b]),
      .write_data    (write_record[b][63:0]),
      .read_enable   (read_enable[b]),
      .read_address  (head_row[b]),
      .read_data     (read_data[b][63:0])
    );

    ram_128x64 u_high (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (write_enable[b]),
      .write_address (write_row[b]),
      .write_data    ({2'b00, write_record[b][125:64]}),
      .read_enable   (read_enable[b]),
      .read_address  (head_row[b]),
      .read_data     (read_data[b][127:64])
    );
  end

  // ISSUE REGISTERS (C3 TO C4)
  logic [1:0]  c4_valid;
  logic [1:0]  c4_kind;
  logic [1:0]  c4_source;
  logic        c4_full_key;
  logic [7:0]  c4_slot_first;
  logic [7:0]  c4_slot_second;
  logic [15:0] c4_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c4_valid <= '0;
    end else begin
      c4_valid[0] <= issue_sync || issue_late || issue_overflow || emit_here || emit_ahead;
      c4_valid[1] <= emit_here && emit_ahead;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_late) begin
      c4_source <= SOURCE_LATE;
      c4_slot_first <= late_slot;
    end else if (issue_sync || issue_overflow) begin
      c4_source <= SOURCE_COUNT;
      c4_slot_first <= '0;
    end else if (emit_here) begin
      c4_source <= head_key[0] ? SOURCE_ODD : SOURCE_EVEN;
      c4_slot_first <= head_key[7:0];
    end else begin
      c4_source <= head_key[0] ? SOURCE_EVEN : SOURCE_ODD;
      c4_slot_first <= head_plus_one[7:0];
    end

    if (issue_sync) begin
      c4_kind <= KIND_SYNC;
    end else if (issue_overflow) begin
      c4_kind <= KIND_OVERFLOW;
    end else begin
      c4_kind <= KIND_RECORD;
    end

    c4_full_key <= issue_late || (!special_pending && (emit_here ? full_key_pending : full_key_ahead));
    c4_slot_second <= head_plus_one[7:0];
    c4_count <= issue_overflow ? overflow_count : '0;
  end

  // LANES (C4)
  // Lane 1 carries a window record only, from the bank that lane 0 did not use.
  logic [125:0] first_record;
  logic [125:0] second_record;

  always_comb begin
    case (c4_source)
      SOURCE_EVEN: first_record = read_data[0][125:0];
      SOURCE_ODD: first_record = read_data[1][125:0];
      SOURCE_LATE: first_record = late_record;
      default: first_record = {62'd0, c4_count, 48'd0};
    endcase
  end

  assign second_record = (c4_source == SOURCE_EVEN) ? read_data[1][125:0] : read_data[0][125:0];

  logic [1:0]   lane_clk;
  logic [1:0]   first_kind;
  logic         first_full_key;
  logic [7:0]   first_key_low;
  logic [7:0]   second_key_low;
  logic [125:0] first_lane_record;
  logic [125:0] second_lane_record;
  logic [1:0][7:0]   lane_key_low;
  logic [1:0][125:0] lane_record;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (c4_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= c4_valid;
    end
  end

  always_ff @(posedge lane_clk[0]) begin
    first_kind <= c4_kind;
    first_full_key <= c4_full_key;
    first_key_low <= c4_slot_first;
    first_lane_record <= first_record;
  end

  always_ff @(posedge lane_clk[1]) begin
    second_key_low <= c4_slot_second;
    second_lane_record <= second_record;
  end

  // LANE OUTPUTS
  assign lane_kind = {KIND_RECORD, first_kind};
  assign lane_full_key = {1'b0, first_full_key};
  assign lane_key_low = {second_key_low, first_key_low};
  assign lane_record = {second_lane_record, first_lane_record};

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_addr[48*lane +: 48] = lane_record[lane][47:0];
      lane_data[64*lane +: 64] = lane_record[lane][111:48];
      lane_strb[8*lane +: 8] = lane_record[lane][119:112];
      lane_type[3*lane +: 3] = lane_record[lane][122:120];
      lane_key[10*lane +: 10] = {lane_record[lane][124:123], lane_key_low[lane]};
      lane_pipe[lane] = lane_record[lane][125];
    end
  end

  // CREDIT CHARGE
  assign issued = c4_valid;

  // STATUS
  assign busy = backlog != '0 || buffer_full || late_full || c4_valid[0] || lane_valid[0] || sync_pending || overflow_count != '0;

endmodule
