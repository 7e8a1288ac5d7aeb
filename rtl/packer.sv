// Codeword packer
module packer
  import bloedite_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        entry_valid,
  input  codeword_t   entry,
  output logic        word_valid,
  output logic [63:0] word,
  output logic        pad_done,
  output logic        pad_trunc,
  output logic        busy
);

  logic [5:0]  position;
  logic [6:0]  position_sum;
  logic        place_valid;
  logic        place_complete;
  logic        place_pad;
  logic        place_trunc;
  logic [5:0]  place_start;
  logic [23:0] place_data;
  logic [95:0] accumulator;
  logic [95:0] funnel;
  logic [95:0] merged;

  // Advance the fill position
  // This is the lane's only one-cycle recurrence. The position register feeds
  // the adder alone, and the shifter takes its select from place_start.
  assign position_sum = {1'b0, position} + {2'b00, entry.len};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
    end else if (entry_valid) begin
      if (entry.pad) begin
        position <= '0;
      end else begin
        position <= position_sum[5:0];
      end
    end
  end

  // Carry the start position down with its codeword
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
      place_complete <= 1'b0;
      place_pad <= 1'b0;
      place_trunc <= 1'b0;
      place_start <= '0;
      place_data <= '0;
    end else begin
      place_valid <= entry_valid;
      place_pad <= entry.pad;
      place_trunc <= entry.trunc;
      place_start <= position;
      place_data <= entry.data;
      if (entry.pad) begin
        place_complete <= position != 6'd0;
      end else begin
        place_complete <= position_sum[6];
      end
    end
  end

  // Funnel the codeword into the accumulator
  assign funnel = {place_data, 72'd0} >> place_start;
  assign merged = accumulator | funnel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      word_valid <= 1'b0;
      word <= '0;
      pad_done <= 1'b0;
      pad_trunc <= 1'b0;
    end else begin
      word_valid <= place_valid & place_complete;
      pad_done <= place_valid & place_pad;
      pad_trunc <= place_trunc;
      if (place_valid & place_complete) begin
        word <= merged[95:32];
        accumulator <= {merged[31:0], 64'd0};
      end else if (place_valid) begin
        accumulator <= merged;
      end
    end
  end

  assign busy = place_valid | word_valid | pad_done;

endmodule
