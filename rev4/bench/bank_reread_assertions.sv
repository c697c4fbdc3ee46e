`timescale 1ns/1ps

// SKIPPED READ CHECK
// A shadow of each bank follows the writes. After a request whose read clock
// was left off, the macro output must equal the row that a read at that edge
// would have returned.
module bank_reread_check (
  input logic              clk,
  input logic              scan_en,
  input logic [1:0]        write_enable,
  input logic [1:0][6:0]   write_row,
  input logic [1:0][125:0] write_record,
  input logic [1:0]        read_request,
  input logic [1:0]        read_enable,
  input logic [1:0][6:0]   read_row,
  input logic [1:0][127:0] read_data
);

  logic [125:0]      contents [2][128];
  logic              written [2][128];
  logic [1:0]        skipped;
  logic [1:0]        expected_written;
  logic [1:0][125:0] expected;
  longint            requests [2];
  longint            reads [2];
  string             path;

  initial begin
    path = $sformatf("%m");
    for (int b = 0; b < 2; b++) begin
      requests[b] = 0;
      reads[b] = 0;
      for (int row = 0; row < 128; row++) begin
        written[b][row] = 1'b0;
      end
    end
    skipped = '0;
  end

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      skipped[b] <= read_request[b] && !read_enable[b];
      expected[b] <= contents[b][read_row[b]];
      expected_written[b] <= written[b][read_row[b]];
      if (write_enable[b]) begin
        contents[b][write_row[b]] <= write_record[b];
        written[b][write_row[b]] <= 1'b1;
      end
      if (!scan_en) begin
        requests[b] <= requests[b] + longint'(read_request[b]);
        reads[b] <= reads[b] + longint'(read_enable[b]);
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assert property (@(posedge clk) disable iff (scan_en) read_enable[b] |-> read_request[b])
      else $error("bank read: %m reads bank %0d without a request", b);

    assert property (@(posedge clk) disable iff (scan_en) skipped[b] |-> expected_written[b] && read_data[b][125:0] == expected[b])
      else $error("bank read: %m bank %0d output differs from the row after a skipped read", b);
  end

  final begin
    if ($test$plusargs("read_report")) begin
      for (int b = 0; b < 2; b++) begin
        $display("READS %s bank %0d requests %0d reads %0d", path, b, requests[b], reads[b]);
      end
    end
  end

endmodule

// READ CLOCK PULSES
module macro_pulse_count (
  input logic read_clock,
  input logic write_clock
);

  longint read_pulses;
  longint write_pulses;

  initial begin
    read_pulses = 0;
    write_pulses = 0;
  end

  always @(posedge read_clock) begin
    read_pulses <= read_pulses + 1;
  end

  always @(posedge write_clock) begin
    write_pulses <= write_pulses + 1;
  end

  final begin
    if ($test$plusargs("read_report")) begin
      $display("PULSES %m rclk %0d wclk %0d", read_pulses, write_pulses);
    end
  end

endmodule

bind ram_128x64 macro_pulse_count u_pulse_count (.read_clock(read_clock), .write_clock(write_clock));

bind dtu_window bank_reread_check u_bank_reread_check (
  .clk          (clk),
  .scan_en      (scan_en),
  .write_enable (write_enable),
  .write_row    (write_row),
  .write_record (write_record),
  .read_request (read_request),
  .read_enable  (read_enable),
  .read_row     (head_row),
  .read_data    (read_data)
);

bind dtu_window gate_hold_check #(.WIDTH(2)) u_read_kept_hold (.clk(clk), .scan_en(scan_en), .enable(window_enable), .next_value(read_kept_next), .value(read_kept));
