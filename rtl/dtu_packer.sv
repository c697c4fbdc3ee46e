// Packer: merges the packets into a byte stream held in a 40-word packet buffer.
module dtu_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   packet_valid,
  input  logic [19:0]  packet_length,
  input  logic [607:0] packet_bytes,
  input  logic         word_ready,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic [3:0]   word_bytes,
  output logic [4:0]   released,
  output logic         empty
);

  // WORDS is a multiple of BANKS, so a word keeps its bank across the wrap.
  // The credit pool of dtu_credit is WORDS x 16 bytes.
  localparam int WORDS = 40;
  localparam int BANKS = 8;
  localparam int SPAN  = 6;   // words that one cycle can touch

  // BUFFER POSITIONS
  // A position is a word index below WORDS and a lap bit that tells a full
  // buffer from an empty one.
  typedef logic [6:0] position_t;

  function automatic position_t step(input position_t position, input logic [2:0] count);
    logic [6:0] sum;
    sum = {1'b0, position[5:0]} + 7'(count);
    if (sum >= 7'(WORDS)) begin
      return {~position[6], 6'(sum - 7'(WORDS))};
    end
    return {position[6], sum[5:0]};
  endfunction

  // words from index on to word, modulo WORDS
  function automatic logic [5:0] distance(input logic [5:0] word, input logic [5:0] index);
    logic [6:0] difference;
    difference = {1'b0, word} - {1'b0, index};
    return difference[6] ? 6'(difference + 7'(WORDS)) : difference[5:0];
  endfunction

  // C7 PAIRWISE MERGE
  logic         any_packet;
  logic [5:0]   pair_length [2];
  logic [303:0] pair_bytes [2];

  assign any_packet = |packet_valid;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    dtu_packer_merge u_merge (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .load          (any_packet),
      .packet_valid  (packet_valid[2*p +: 2]),
      .packet_length (packet_length[10*p +: 10]),
      .packet_bytes  (packet_bytes[304*p +: 304]),
      .pair_length   (pair_length[p]),
      .pair_bytes    (pair_bytes[p])
    );
  end

  // BUFFER POINTERS
  position_t  write_word;
  logic [3:0] write_offset;
  position_t  read_word;
  logic       due;           // open head word already held bytes a cycle ago
  logic       any_pair;

  assign any_pair = (pair_length[0] != 6'd0) | (pair_length[1] != 6'd0);

  // C8 WRITE POSITION
  // An open word that is due leaves only when the output register can take
  // it. Until then it keeps filling, so at most one word is ever partial and
  // the whole credit pool always fits in the buffer.
  logic       load_ready;
  logic       close;
  position_t  start_word;
  logic [3:0] start_offset;
  logic [6:0] second_offset;
  logic [6:0] end_offset;

  assign load_ready    = ~word_valid | word_ready;
  assign close         = due & load_ready;
  assign start_word    = step(write_word, {2'd0, close});
  assign start_offset  = close ? 4'd0 : write_offset;
  assign second_offset = close ? {1'b0, pair_length[0]} : {3'd0, write_offset} + {1'b0, pair_length[0]};
  assign end_offset    = second_offset + {1'b0, pair_length[1]};

  // C8 BYTE SHIFT
  logic [767:0] stream;
  logic [95:0]  stream_enable;

  assign stream = ({464'd0, pair_bytes[0]} << {start_offset, 3'b000}) | ({464'd0, pair_bytes[1]} << {second_offset, 3'b000});

  for (genvar b = 0; b < 16 * SPAN; b++) begin : g_stream_byte
    assign stream_enable[b] = (7'(b) >= {3'd0, start_offset}) & (7'(b) < end_offset);
  end

  // C8 BANK SELECT
  // Word j sits in bank j mod 8, so each bank takes at most one of the six
  // stream words and needs a 6-to-1 select only.
  logic [127:0] bank_data [BANKS];
  logic [15:0]  bank_enable [BANKS];

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    logic [2:0] slot;

    assign slot = 3'(k) - start_word[2:0];

    always_comb begin
      bank_data[k]   = '0;
      bank_enable[k] = '0;
      for (int s = 0; s < SPAN; s++) begin
        if (slot == 3'(s)) begin
          bank_data[k]   = stream[128*s +: 128];
          bank_enable[k] = stream_enable[16*s +: 16];
        end
      end
    end
  end

  // C9 PACKET BUFFER
  logic [127:0] buffer [WORDS];

  for (genvar j = 0; j < WORDS; j++) begin : g_word
    localparam int BANK = j % BANKS;

    logic [127:0] content;
    logic         selected;
    logic         word_enable;
    logic         word_clk;

    // The enable covers the seven words from the write word on, which holds
    // whether or not the open word closes this cycle.
    assign word_enable = any_pair & (distance(6'(j), write_word[5:0]) < 6'(SPAN + 1));
    assign selected    = distance(6'(j), start_word[5:0]) < 6'(SPAN);
    assign buffer[j]   = content;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      for (int b = 0; b < 16; b++) begin
        if (selected & bank_enable[BANK][b]) begin
          content[8*b +: 8] <= bank_data[BANK][8*b +: 8];
        end
      end
    end
  end

  // WORD OUTPUT
  logic         head_full;
  logic         load;
  logic         output_clk;
  logic [127:0] head_data;
  position_t    read_word_next;
  position_t    write_word_next;

  assign head_full       = read_word != write_word;
  assign load            = load_ready & (head_full | due);
  assign read_word_next  = step(read_word, {2'd0, load});
  assign write_word_next = step(start_word, end_offset[6:4]);

  // The select is written out, because an indexed read of 40 words leaves
  // the unused indices undefined.
  always_comb begin
    head_data = '0;
    for (int j = 0; j < WORDS; j++) begin
      if (read_word[5:0] == 6'(j)) begin
        head_data = buffer[j];
      end
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    word_data  <= head_data;
    word_bytes <= head_full ? 4'd15 : write_offset - 4'd1;
  end

  // The bytes of a leaving word go back to the pool at the same edge that
  // loads the output register, which the pool does not cover.
  assign released = load ? (head_full ? 5'd16 : {1'b0, write_offset}) : 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid   <= 1'b0;
      read_word    <= '0;
      write_word   <= '0;
      write_offset <= '0;
      due          <= 1'b0;
    end else begin
      word_valid   <= load | (word_valid & ~word_ready);
      read_word    <= read_word_next;
      write_word   <= write_word_next;
      write_offset <= end_offset[3:0];
      due          <= (write_word_next == write_word) & (write_offset != 4'd0) & (read_word_next == write_word);
    end
  end

  assign empty = ~any_pair & (read_word == write_word) & (write_offset == 4'd0) & ~word_valid;

  // BUFFER CHECKS
  int fill_next;

  assign fill_next = int'(write_word_next[5:0]) - int'(read_word_next[5:0])
                   + ((write_word_next[6] != read_word_next[6]) ? WORDS : 0)
                   + int'(end_offset[3:0] != 4'd0);

  always @(posedge clk) begin
    if (rst_n) begin
      assert (fill_next <= WORDS)
        else $error("packet buffer overflow: %0d words", fill_next);
      assert (!due || (read_word == write_word && write_offset != 4'd0))
        else $error("due word is not the open head word");
    end
  end

endmodule
