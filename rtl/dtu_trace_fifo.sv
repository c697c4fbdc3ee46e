// Trace FIFO: two SRAM macros with a bypass, a two-word skid and the ATB output register.
module dtu_trace_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic [3:0]   word_bytes,
  output logic         word_ready,
  input  logic [6:0]   atb_id_config,
  output logic         atb_valid,
  output logic [127:0] atb_data,
  output logic [3:0]   atb_bytes,
  output logic [6:0]   atb_id,
  input  logic         atb_ready,
  output logic         empty
);

  localparam int DEPTH = 64;

  // STATE
  logic [6:0] fifo_count;     // words written and not yet read
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic       read_pending;   // read issued last cycle, data at the macro outputs
  logic [3:0] read_bytes;
  logic [1:0] skid_count;
  logic       skid_head;

  // WRITE SIDE
  // Everything here comes from registers and word_valid, so atb_ready never
  // reaches the macro pins.
  logic accept;
  logic bypass_open;
  logic bypass;
  logic fifo_write;

  assign accept      = word_valid & word_ready;
  assign bypass_open = (fifo_count == 7'd0) & ~read_pending & (skid_count != 2'd2);
  assign bypass      = accept & bypass_open;
  assign fifo_write  = accept & ~bypass_open;

  // READ SIDE
  // A read is issued only when the skid can hold it and the read already in
  // flight even if ATB takes nothing in the next two cycles.
  logic fifo_read;

  assign fifo_read = (fifo_count != 7'd0) & ((skid_count == 2'd0) | ((skid_count == 2'd1) & ~read_pending));

  // MACROS
  logic [127:0] read_data;

  ram_64x64 u_ram_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (fifo_write),
    .write_address (write_pointer),
    .write_data    (word_data[63:0]),
    .read_enable   (fifo_read),
    .read_address  (read_pointer),
    .read_data     (read_data[63:0])
  );

  ram_64x64 u_ram_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (fifo_write),
    .write_address (write_pointer),
    .write_data    (word_data[127:64]),
    .read_enable   (fifo_read),
    .read_address  (read_pointer),
    .read_data     (read_data[127:64])
  );

  // BYTE COUNTS
  logic [3:0] byte_count [DEPTH];
  logic       count_clk;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (fifo_write),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (fifo_write) begin
      byte_count[write_pointer] <= word_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      read_bytes <= byte_count[read_pointer];
    end
  end

  // FIFO POINTERS
  logic [6:0] fifo_count_next;

  assign fifo_count_next = fifo_count + {6'd0, fifo_write} - {6'd0, fifo_read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count    <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      read_pending  <= 1'b0;
      word_ready    <= 1'b0;
    end else begin
      fifo_count    <= fifo_count_next;
      write_pointer <= write_pointer + {5'd0, fifo_write};
      read_pointer  <= read_pointer + {5'd0, fifo_read};
      read_pending  <= fifo_read;
      word_ready    <= fifo_count_next != 7'(DEPTH);
    end
  end

  // ARRIVAL AT THE OUTPUT STAGE
  logic         arrival;
  logic [127:0] arrival_data;
  logic [3:0]   arrival_bytes;

  assign arrival       = read_pending | bypass;
  assign arrival_data  = read_pending ? read_data : word_data;
  assign arrival_bytes = read_pending ? read_bytes : word_bytes;

  // SKID REGISTER
  // An arriving word is always written at the skid tail. When the skid is
  // empty and the output register takes the word directly, the copy is left
  // unused, so the skid write enable does not depend on atb_ready.
  logic         skid_tail;
  logic         skid_filled;
  logic [127:0] skid_data [2];
  logic [3:0]   skid_bytes [2];

  assign skid_tail   = skid_head ^ skid_count[0];
  assign skid_filled = skid_count != 2'd0;

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic         entry_clk;
    logic [127:0] entry_data;
    logic [3:0]   entry_bytes;

    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (arrival & (skid_tail == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data  <= arrival_data;
      entry_bytes <= arrival_bytes;
    end

    assign skid_data[e]  = entry_data;
    assign skid_bytes[e] = entry_bytes;
  end

  // OUTPUT REGISTER
  logic         output_free;
  logic         output_load;
  logic         take_skid;
  logic [127:0] output_data;
  logic [3:0]   output_bytes;

  assign output_free  = ~atb_valid | atb_ready;
  assign output_load  = output_free & (skid_filled | arrival);
  assign take_skid    = output_free & skid_filled;
  assign output_data  = skid_filled ? skid_data[skid_head] : arrival_data;
  assign output_bytes = skid_filled ? skid_bytes[skid_head] : arrival_bytes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      atb_valid  <= 1'b0;
      skid_count <= '0;
      skid_head  <= 1'b0;
    end else begin
      atb_valid  <= output_load | ~output_free;
      skid_count <= skid_count + {1'b0, arrival} - {1'b0, output_load};
      skid_head  <= skid_head ^ take_skid;
    end
  end

  // The output gates are enabled from atb_ready, which arrives late, so each
  // is a small leaf gate beside its sixteen flip-flops.
  for (genvar g = 0; g < 8; g++) begin : g_output_data
    logic        group_clk;
    logic [15:0] group_data;

    clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_load),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_data <= output_data[16*g +: 16];
    end

    assign atb_data[16*g +: 16] = group_data;
  end

  logic side_clk;

  clock_gate u_output_side_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    atb_bytes <= output_bytes;
    atb_id    <= atb_id_config;
  end

  assign empty = (fifo_count == 7'd0) & ~read_pending & ~skid_filled & ~atb_valid;

  // SKID AND FIFO CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!arrival || skid_count != 2'd2)
        else $error("word arrives at a full skid register");
      assert (!(read_pending && bypass))
        else $error("bypass word meets a read word");
      assert (!fifo_write || fifo_count != 7'(DEPTH))
        else $error("write into a full FIFO");
    end
  end

endmodule
