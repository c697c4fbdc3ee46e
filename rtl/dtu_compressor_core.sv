// Compressor C5 of one core: address delta, value-cache match, key step and history update.
module dtu_compressor_core #(
  parameter int VALUE_CACHE_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   lane_valid,        // older lane in bit 0
  input  logic [3:0]   lane_kind,
  input  logic [1:0]   lane_full_key,
  input  logic [19:0]  lane_key,
  input  logic [1:0]   lane_pipe,
  input  logic [5:0]   lane_type,
  input  logic [15:0]  lane_strb,
  input  logic [95:0]  lane_addr,
  input  logic [127:0] lane_data,
  output logic [1:0]   stage_valid,
  output logic [3:0]   stage_kind,
  output logic [3:0]   stage_access_kind, // packet kind 0, 1 or 2
  output logic [19:0]  stage_key_field,   // step in bits 7:0, or the full key
  output logic [1:0]   stage_pipe,
  output logic [5:0]   stage_type,
  output logic [15:0]  stage_strb,
  output logic [95:0]  stage_delta,
  output logic [127:0] stage_data,        // strobed value, or the overflow count
  output logic [1:0]   stage_literal,
  output logic [7:0]   stage_index
);

  localparam int ENTRIES      = VALUE_CACHE_ENTRIES;
  localparam int POINTER_BITS = $clog2(ENTRIES);

  localparam logic [1:0] KIND_RECORD = 2'd0;
  localparam logic [1:0] KIND_SYNC   = 2'd2;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t advance(input pointer_t entry);
    if (entry == pointer_t'(ENTRIES - 1)) begin
      return '0;
    end
    return entry + 1'b1;
  endfunction

  function automatic logic [3:0] lowest(input logic [ENTRIES-1:0] match);
    logic [3:0] index;
    index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (match[e]) begin
        index = 4'(e);
      end
    end
    return index;
  endfunction

  function automatic logic [1:0] access_kind(input logic known, input logic full_key, input logic [9:0] step);
    if (!known || full_key || step == 10'd0 || step > 10'd255) begin
      return 2'd2;
    end
    if (step == 10'd1) begin
      return 2'd0;
    end
    return 2'd1;
  endfunction

  // HISTORY
  logic        key_valid;
  logic [9:0]  previous_key;
  logic [47:0] previous_address;
  pointer_t    pointer;

  // LANES
  logic [47:0] address [2];
  logic [63:0] data [2];
  logic [63:0] value [2];
  logic [9:0]  key [2];
  logic [1:0]  kind [2];
  logic [1:0]  record;
  logic [1:0]  sync;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign address[l] = lane_addr[48*l +: 48];
    assign data[l]    = lane_data[64*l +: 64];
    assign key[l]     = lane_key[10*l +: 10];
    assign kind[l]    = lane_kind[2*l +: 2];
    assign record[l]  = lane_valid[l] & (kind[l] == KIND_RECORD);
    assign sync[l]    = lane_valid[l] & (kind[l] == KIND_SYNC);

    for (genvar b = 0; b < 8; b++) begin : g_byte
      assign value[l][8*b +: 8] = lane_strb[8*l + b] ? data[l][8*b +: 8] : 8'd0;
    end
  end

  // OLDER LANE AGAINST THE HISTORY
  logic [1:0][ENTRIES-1:0] match;
  logic [ENTRIES-1:0]      younger_match_history;
  logic                    older_insert;
  logic [47:0]             delta [2];
  logic [9:0]              step [2];
  logic [1:0]              known;

  assign older_insert = record[0] & ~|match[0];
  assign delta[0]     = address[0] - previous_address;
  assign step[0]      = key[0] - previous_key;
  assign known[0]     = key_valid;

  // HISTORY SEEN BY THE YOUNGER LANE
  pointer_t middle_pointer;

  assign middle_pointer = sync[0] ? '0 : (older_insert ? advance(pointer) : pointer);

  // YOUNGER LANE
  logic younger_equals_older;
  logic younger_zero;
  logic younger_insert;

  assign younger_equals_older = value[1] == value[0];
  assign younger_zero         = value[1] == 64'd0;
  assign younger_insert       = record[1] & ~|match[1];

  // The three candidate deltas are selected by the older lane's kind, so the
  // subtracts run in parallel instead of behind the history update.
  always_comb begin
    if (record[0]) begin
      delta[1] = address[1] - address[0];
      step[1]  = key[1] - key[0];
    end else if (sync[0]) begin
      delta[1] = address[1];
      step[1]  = key[1] - previous_key;
    end else begin
      delta[1] = address[1] - previous_address;
      step[1]  = key[1] - previous_key;
    end
  end

  assign known[1] = record[0] | (~sync[0] & key_valid);

  // VALUE CACHE
  logic clear;
  logic any_record;
  logic any_sync;

  assign clear      = ~rst_n | sync[1];
  assign any_record = |record;
  assign any_sync   = |sync;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [63:0] entry;
    logic [63:0] entry_next;
    logic        entry_enable;
    logic        entry_clk;
    logic        older_writes;
    logic        younger_writes;

    assign match[0][e]              = entry == value[0];
    assign younger_match_history[e] = entry == value[1];
    assign older_writes             = older_insert & (pointer == pointer_t'(e));
    assign younger_writes           = younger_insert & (middle_pointer == pointer_t'(e));

    // The decoder applies the older lane's insert first, so the younger lane
    // compares against the value written there, never the one evicted.
    assign match[1][e] = sync[0] ? younger_zero : (older_writes ? younger_equals_older : younger_match_history[e]);

    always_comb begin
      entry_next = entry;
      if (older_writes) begin
        entry_next = value[0];
      end
      if (sync[0]) begin
        entry_next = '0;
      end
      if (younger_writes) begin
        entry_next = value[1];
      end
      if (clear) begin
        entry_next = '0;
      end
    end

    // The enable covers both entries that a cycle can write, taken from the
    // pointer alone so that it does not wait for the compare.
    assign entry_enable = ~rst_n | any_sync | (any_record & ((pointer == pointer_t'(e)) | (advance(pointer) == pointer_t'(e))));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= entry_next;
    end
  end

  // POINTER AND KEY VALID
  always_ff @(posedge clk) begin
    if (clear) begin
      pointer   <= '0;
      key_valid <= 1'b0;
    end else begin
      pointer   <= younger_insert ? advance(middle_pointer) : middle_pointer;
      key_valid <= record[1] | record[0] | (~sync[0] & key_valid);
    end
  end

  // PREVIOUS ADDRESS AND KEY
  logic history_clk;

  clock_gate u_history_gate (
    .clk         (clk),
    .enable      (~rst_n | any_record | any_sync),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (clear) begin
      previous_address <= '0;
    end else if (record[1]) begin
      previous_address <= address[1];
    end else if (record[0]) begin
      previous_address <= address[0];
    end else if (sync[0]) begin
      previous_address <= '0;
    end
    if (record[1]) begin
      previous_key <= key[1];
    end else if (record[0]) begin
      previous_key <= key[0];
    end
  end

  // C5 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= lane_valid;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_stage
    logic        stage_clk;
    logic [1:0]  packet_kind;
    logic [1:0]  kind_q;
    logic [1:0]  access_kind_q;
    logic [9:0]  key_field_q;
    logic        pipe_q;
    logic [2:0]  type_q;
    logic [7:0]  strb_q;
    logic [47:0] delta_q;
    logic [63:0] data_q;
    logic        literal_q;
    logic [3:0]  index_q;

    assign packet_kind = access_kind(known[l], lane_full_key[l], step[l]);

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (lane_valid[l]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      kind_q        <= kind[l];
      access_kind_q <= packet_kind;
      key_field_q   <= (packet_kind == 2'd2) ? key[l] : {2'b00, step[l][7:0]};
      pipe_q        <= lane_pipe[l];
      type_q        <= lane_type[3*l +: 3];
      strb_q        <= lane_strb[8*l +: 8];
      delta_q       <= delta[l];
      data_q        <= record[l] ? value[l] : data[l];
      literal_q     <= ~|match[l];
      index_q       <= lowest(match[l]);
    end

    assign stage_kind[2*l +: 2]        = kind_q;
    assign stage_access_kind[2*l +: 2] = access_kind_q;
    assign stage_key_field[10*l +: 10] = key_field_q;
    assign stage_pipe[l]               = pipe_q;
    assign stage_type[3*l +: 3]        = type_q;
    assign stage_strb[8*l +: 8]        = strb_q;
    assign stage_delta[48*l +: 48]     = delta_q;
    assign stage_data[64*l +: 64]      = data_q;
    assign stage_literal[l]            = literal_q;
    assign stage_index[4*l +: 4]       = index_q;
  end

endmodule
