// Packer: merges the packets into a byte stream held in a 32-word packet buffer.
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

  localparam int WORDS = 32;
  localparam int BANKS = 8;
  localparam int SPAN  = 6;   // words that one cycle can touch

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
  logic [5:0] write_word;    // bit 5 tells a full buffer from an empty one
  logic [3:0] write_offset;
  logic [5:0] read_word;
  logic       due;           // open head word already held bytes a cycle ago
  logic       any_pair;

  assign any_pair = (pair_length[0] != 6'd0) | (pair_length[1] != 6'd0);

  // C8 WRITE POSITION
  // An open word that is due leaves only when the output register can take
  // it. Until then it keeps filling, so at most one word is ever partial and
  // 512 bytes of credit always fit in 32 words.
  logic       load_ready;
  logic       close;
  logic [5:0] start_word;
  logic [3:0] start_offset;
  logic [6:0] second_offset;
  logic [6:0] end_offset;

  assign load_ready    = ~word_valid | word_ready;
  assign close         = due & load_ready;
  assign start_word    = write_word + {5'd0, close};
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
    logic [4:0]   distance;

    // The enable covers the seven words from the write word on, which holds
    // whether or not the open word closes this cycle.
    assign distance    = 5'(j) - write_word[4:0];
    assign word_enable = any_pair & (distance < 5'(SPAN + 1));
    assign selected    = (5'(j) - start_word[4:0]) < 5'(SPAN);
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
  logic       head_full;
  logic       load;
  logic       output_clk;
  logic [5:0] read_word_next;
  logic [5:0] write_word_next;

  assign head_full       = read_word != write_word;
  assign load            = load_ready & (head_full | due);
  assign read_word_next  = read_word + {5'd0, load};
  assign write_word_next = start_word + {3'd0, end_offset[6:4]};

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    word_data  <= buffer[read_word[4:0]];
    word_bytes <= head_full ? 4'd15 : write_offset - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid   <= 1'b0;
      released     <= '0;
      read_word    <= '0;
      write_word   <= '0;
      write_offset <= '0;
      due          <= 1'b0;
    end else begin
      word_valid   <= load | (word_valid & ~word_ready);
      released     <= load ? (head_full ? 5'd16 : {1'b0, write_offset}) : 5'd0;
      read_word    <= read_word_next;
      write_word   <= write_word_next;
      write_offset <= end_offset[3:0];
      due          <= (write_word_next == write_word) & (write_offset != 4'd0) & (read_word_next == write_word);
    end
  end

  assign empty = ~any_pair & (read_word == write_word) & (write_offset == 4'd0) & ~word_valid;

`ifndef SYNTHESIS
  logic [6:0] fill_next;

  assign fill_next = {1'b0, write_word_next - read_word_next} + {6'd0, end_offset[3:0] != 4'd0};

  always @(posedge clk) begin
    if (rst_n) begin
      assert (fill_next <= 7'(WORDS))
        else $error("packet buffer overflow: %0d words", fill_next);
      assert (!due || (read_word == write_word && write_offset != 4'd0))
        else $error("due word is not the open head word");
    end
  end
`endif

endmodule
