// Lane register bank
module lane_regs
  import bloedite_pkg::*;
#(
  parameter int LANE = 0,
  parameter int N_CH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  regbus_t                  regbus_in,
  output regbus_t                  regbus_out,
  input  logic [9:0]               occupancy,
  input  logic                     truncating,
  input  logic                     truncated_set,
  input  logic                     overflow_set,
  output logic [N_CH*SAMPLE_W-1:0] pedestal,
  output logic [N_CH*SAMPLE_W-1:0] threshold
);

  localparam logic [7:0] STATUS_ADDR = 8'(8'h10 + LANE);
  localparam logic [7:0] PEDESTAL_BASE = 8'(8'h40 + LANE * N_CH);
  localparam logic [7:0] THRESHOLD_BASE = 8'(8'h60 + LANE * N_CH);

  logic [7:0]  pedestal_index;
  logic [7:0]  threshold_index;
  logic        status_hit;
  logic        pedestal_hit;
  logic        threshold_hit;
  logic        status_write;
  logic        overflow;
  logic        truncated;
  logic [15:0] read_value;

  // Decode the address
  assign pedestal_index = regbus_in.addr - PEDESTAL_BASE;
  assign threshold_index = regbus_in.addr - THRESHOLD_BASE;
  assign status_hit = regbus_in.addr == STATUS_ADDR;
  assign pedestal_hit = pedestal_index < 8'(N_CH);
  assign threshold_hit = threshold_index < 8'(N_CH);
  assign status_write = regbus_in.valid & regbus_in.write & status_hit;

  // Write the channel registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pedestal <= '0;
      threshold <= '1;
    end else if (regbus_in.valid & regbus_in.write) begin
      for (int i = 0; i < N_CH; i++) begin
        if (pedestal_hit && pedestal_index == 8'(i)) begin
          pedestal[i*SAMPLE_W +: SAMPLE_W] <= regbus_in.wdata[SAMPLE_W-1:0];
        end
        if (threshold_hit && threshold_index == 8'(i)) begin
          threshold[i*SAMPLE_W +: SAMPLE_W] <= regbus_in.wdata[SAMPLE_W-1:0];
        end
      end
    end
  end

  // Keep the sticky bits, hardware set winning over a clearing write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
      truncated <= 1'b0;
    end else begin
      overflow <= overflow_set | (overflow & ~(status_write & regbus_in.wdata[14]));
      truncated <= truncated_set | (truncated & ~(status_write & regbus_in.wdata[15]));
    end
  end

  // Return read data on the bus
  always_comb begin
    read_value = '0;
    if (status_hit) begin
      read_value = {truncated, overflow, truncating, 3'b000, occupancy};
    end else if (pedestal_hit) begin
      read_value[SAMPLE_W-1:0] = pedestal[pedestal_index[$clog2(N_CH)-1:0]*SAMPLE_W +: SAMPLE_W];
    end else if (threshold_hit) begin
      read_value[SAMPLE_W-1:0] = threshold[threshold_index[$clog2(N_CH)-1:0]*SAMPLE_W +: SAMPLE_W];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regbus_out <= '0;
    end else begin
      regbus_out <= regbus_in;
      if (regbus_in.valid & ~regbus_in.write) begin
        regbus_out.rdata <= regbus_in.rdata | read_value;
      end
    end
  end

endmodule
