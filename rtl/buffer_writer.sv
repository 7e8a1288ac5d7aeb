// Burst buffer writer
module buffer_writer
  import bloedite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [63:0] word,
  input  logic        pad_done,
  input  logic        pad_trunc,
  input  logic [9:0]  read_ptr,
  output logic        write_enable,
  output logic [8:0]  write_addr,
  output logic [63:0] write_data,
  output logic [9:0]  write_ptr,
  output logic        desc_push,
  output logic        desc_trunc,
  output logic [9:0]  desc_end,
  output logic        overflow_set,
  output logic        busy
);

  logic [9:0] occupancy;
  logic       full;
  logic       write;
  logic [9:0] ptr_next;

  // Drop a word only when it would land on the oldest unread one
  assign occupancy = write_ptr - read_ptr;
  assign full = occupancy[9];
  assign write = word_valid & ~full;
  assign ptr_next = write_ptr + 10'(write);

  // Register the SRAM write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
      write_ptr <= '0;
      overflow_set <= 1'b0;
    end else begin
      write_enable <= write;
      write_addr <= write_ptr[8:0];
      write_data <= word;
      write_ptr <= ptr_next;
      overflow_set <= word_valid & full;
    end
  end

  // Push the segment descriptor after the pad word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_push <= 1'b0;
      desc_trunc <= 1'b0;
      desc_end <= '0;
    end else begin
      desc_push <= pad_done;
      desc_trunc <= pad_trunc;
      desc_end <= ptr_next;
    end
  end

  assign busy = write_enable | desc_push | overflow_set;

  // Check the buffer bound
  assert property (@(posedge clk) disable iff (!rst_n) occupancy <= 10'd511);

endmodule
