// Codeword FIFO
module codeword_fifo
  import bloedite_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      write_count,
  input  codeword_t [2:0] write_entries,
  output logic            read_valid,
  output codeword_t       read_entry,
  output logic            busy
);

  localparam int PTR_W = $clog2(FIFO_DEPTH);

  codeword_t [FIFO_DEPTH-1:0] entries;
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  read_ptr;
  logic [PTR_W:0]    count;
  logic              reading;
  logic [FIFO_DEPTH-1:0] first_select;
  logic [FIFO_DEPTH-1:0] second_select;
  logic [FIFO_DEPTH-1:0] third_select;

  // Decode the three write positions
  assign first_select = {{(FIFO_DEPTH-1){1'b0}}, 1'b1} << write_ptr;
  assign second_select = {first_select[FIFO_DEPTH-2:0], first_select[FIFO_DEPTH-1]};
  assign third_select = {second_select[FIFO_DEPTH-2:0], second_select[FIFO_DEPTH-1]};

  // Store up to three entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries <= '0;
    end else begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        if (first_select[i] && write_count != 2'd0) begin
          entries[i] <= write_entries[0];
        end else if (second_select[i] && write_count[1]) begin
          entries[i] <= write_entries[1];
        end else if (third_select[i] && write_count == 2'd3) begin
          entries[i] <= write_entries[2];
        end
      end
    end
  end

  // Move pointers and count
  assign reading = count != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(write_count);
      read_ptr <= read_ptr + PTR_W'(reading);
      count <= count + (PTR_W+1)'(write_count) - (PTR_W+1)'(reading);
    end
  end

  // Present one entry a cycle to the packer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_entry <= '0;
    end else begin
      read_valid <= reading;
      read_entry <= entries[read_ptr];
    end
  end

  assign busy = reading | read_valid;

  // Check for overflow
  assert property (@(posedge clk) disable iff (!rst_n) int'(count) + int'(write_count) - int'(reading) <= FIFO_DEPTH);

endmodule
