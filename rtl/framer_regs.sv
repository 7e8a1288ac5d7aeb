// Framer register bank
module framer_regs
  import bloedite_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  regbus_t    regbus_in,
  input  logic       frame_sent,
  input  logic       frame_merged,
  output regreturn_t regreturn_out
);

  localparam logic [7:0] ADDR_FRAMER_STATUS = 8'h20;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h21;

  logic        merged_sent;
  logic [15:0] frame_count;
  logic        status_hit;
  logic        count_hit;
  logic        clear_merged;
  logic [15:0] read_data;

  // Decode the access
  assign status_hit = regbus_in.addr == ADDR_FRAMER_STATUS;
  assign count_hit = regbus_in.addr == ADDR_FRAME_COUNT;
  assign clear_merged = regbus_in.valid && regbus_in.write && status_hit && regbus_in.wdata[0];

  // Count completed frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (frame_sent) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // Set by a merged frame and cleared by writing 1, with the set winning
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merged_sent <= 1'b0;
    end else if (frame_sent && frame_merged) begin
      merged_sent <= 1'b1;
    end else if (clear_merged) begin
      merged_sent <= 1'b0;
    end
  end

  // Merge the read data into the returning access
  always_comb begin
    read_data = regbus_in.rdata;
    if (status_hit) begin
      read_data[0] = read_data[0] | merged_sent;
    end
    if (count_hit) begin
      read_data = read_data | frame_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regreturn_out <= '0;
    end else begin
      regreturn_out.valid <= regbus_in.valid;
      regreturn_out.rdata <= read_data;
    end
  end

endmodule
