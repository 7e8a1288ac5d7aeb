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
  logic        capture_due;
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
      capture_due <= 1'b0;
    end else begin
      read_enable <= delayed_hit;
      read_addr <= read_ptr[8:0];
      read_ptr <= read_ptr + 10'(delayed_hit);
      read_pending <= read_enable;
      capture_due <= read_pending;
    end
  end

  // Capture the SRAM outputs with nothing in front of the flops
  // The SRAM needs more than a period from clock to data, and the capture is
  // a multicycle path of 2. The outputs hold until the capture because the
  // framer's request spacing keeps the port idle in the cycle after a read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
      captured_data <= '0;
    end else begin
      captured_valid <= capture_due;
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

  // Check the two-cycle read and the read-out bus
  // Each capture is compared with read_enable three cycles earlier, not with
  // the pipeline flops, so that a capture at any other distance fails.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_enable && read_pending));
      if (captured_valid) begin
        assert ($past(read_enable, 3));
      end
      assert (!(captured_valid && readout_in.valid));
    end
  end

endmodule
