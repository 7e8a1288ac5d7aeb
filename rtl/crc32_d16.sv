// CRC-32 step over one 16-bit word
module crc32_d16 (
  input  logic [31:0] crc_in,
  input  logic [15:0] data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLY = 32'h04C1_1DB7;

  // Shift the word in most significant bit first
  always_comb begin
    logic [31:0] state;
    logic        feedback;
    state = crc_in;
    for (int i = 15; i >= 0; i--) begin
      feedback = state[31] ^ data[i];
      state = {state[30:0], 1'b0} ^ (POLY & {32{feedback}});
    end
    crc_out = state;
  end

endmodule
