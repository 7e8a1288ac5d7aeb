// Burst buffer writer
module buffer_writer
  import bloedite_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       word_valid,
  input  logic       pad_done,
  input  logic       pad_trunc,
  input  logic [9:0] read_ptr,
  output logic       push,
  output logic [8:0] push_addr,
  output logic [9:0] write_ptr,
  output logic       close,
  output logic       close_trunc,
  output logic [9:0] close_end,
  output logic       overflow_set
);

  logic [9:0] occupancy;
  logic       full;
  logic [9:0] ptr_next;

  // Drop a word only when it would land on the oldest unread one
  assign occupancy = write_ptr - read_ptr;
  assign full = occupancy[9];
  assign push = word_valid & ~full;
  assign push_addr = write_ptr[8:0];
  assign ptr_next = write_ptr + 10'(push);

  // Count a word as written when it enters the write queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      overflow_set <= 1'b0;
    end else begin
      write_ptr <= ptr_next;
      overflow_set <= word_valid & full;
    end
  end

  // Close the segment with the pad word
  assign close = pad_done;
  assign close_trunc = pad_trunc;
  assign close_end = ptr_next;

  // Check the buffer bound
  assert property (@(posedge clk) disable iff (!rst_n) occupancy <= 10'd511);

endmodule
