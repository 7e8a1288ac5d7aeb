// Burst buffer reader
module buffer_reader
  import bloedite_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_valid,
  input  logic [2:0]  request_lane,
  output logic        read_enable,
  output logic [8:0]  read_addr,
  input  logic [63:0] read_data,
  input  readout_t    readout_in,
  output readout_t    readout_out,
  output logic [9:0]  read_ptr
);

  localparam int DELAY = 2 * LANE;

  logic        hit;
  logic        delayed_hit;
  logic        read_pending;
  logic        captured_valid;
  logic [63:0] captured_data;

  // Delay own requests so that every lane has the same round trip
  assign hit = request_valid && request_lane == 3'(LANE);

  if (DELAY == 0) begin : g_no_delay
    assign delayed_hit = hit;
  end else begin : g_delay
    logic [DELAY-1:0] hit_line;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hit_line <= '0;
      end else begin
        hit_line <= DELAY'({hit_line, hit});
      end
    end

    assign delayed_hit = hit_line[DELAY-1];
  end

  // Issue the read at the read pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_addr <= '0;
      read_ptr <= '0;
      read_pending <= 1'b0;
    end else begin
      read_enable <= delayed_hit;
      read_addr <= read_ptr[8:0];
      read_ptr <= read_ptr + 10'(delayed_hit);
      read_pending <= read_enable;
    end
  end

  // Capture the SRAM outputs with nothing in front of the flops
  // The read leaves about 0.8 ns of the period at the slow corner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
      captured_data <= '0;
    end else begin
      captured_valid <= read_pending;
      captured_data <= read_data;
    end
  end

  // Put the word on the eastbound read-out bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_out <= '0;
    end else if (captured_valid) begin
      readout_out.valid <= 1'b1;
      readout_out.data <= captured_data;
    end else begin
      readout_out <= readout_in;
    end
  end

endmodule
