// West end registers and heartbeat source
module west_end
  import bloedite_pkg::*;
#(
  parameter int N_LANES = 4
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        gated_clk,
  input  logic        hb_strobe,
  input  logic        adc_valid,
  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [7:0]  bus_addr,
  input  logic [15:0] bus_wdata,
  input  request_t    request_in,
  output beat_t       beat_out,
  output regbus_t     regbus_out
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_HB_COUNT = 8'h03;
  localparam logic [15:0] ID_VALUE = {4'd4, 4'(N_LANES), 8'(N_CHANNELS)};
  localparam int GAP_W = $clog2(HB_MIN_CYCLES);
  localparam int ADC_GAP_W = $clog2(SLOTS);
  localparam int PENDING_W = $clog2(MAX_PENDING + 1);

  logic                 clk;

  logic                 hb_sample;
  logic                 hb_previous;
  logic                 hb_rise;
  logic                 hb_accept;
  logic [15:0]          hb_count;
  logic [15:0]          hb_count_next;
  logic [GAP_W-1:0]     gap_count;
  logic                 gap_done;
  logic [PENDING_W-1:0] pending;
  logic                 merge_waiting;
  logic [N_LANES-1:0]   tag_pipe;
  logic                 period_started;

  logic [ADC_GAP_W-1:0] adc_gap;
  logic                 adc_ready;
  logic                 adc_early;
  logic                 adc_accept;

  logic [N_LANES-1:0]   lane_enable;
  logic                 status_adc_early;
  logic                 status_hb_merged;
  logic                 ctrl_write;
  logic                 status_write;
  logic [15:0]          read_data;

  clock_gate u_cg (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  assign gated_clk = clk;

  // Sample the strobe. Both flops reset high, so that a level held through reset is not taken as an edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hb_sample <= 1'b1;
      hb_previous <= 1'b1;
    end else begin
      hb_sample <= hb_strobe;
      hb_previous <= hb_sample;
    end
  end

  // Accept a heartbeat after the minimum spacing, with room in the framer and a non-empty period
  assign hb_rise = hb_sample && !hb_previous;
  assign hb_accept = hb_rise && gap_done && pending != PENDING_W'(MAX_PENDING) && period_started;
  assign hb_count_next = hb_count + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hb_count <= '0;
    end else if (hb_rise) begin
      hb_count <= hb_count_next;
    end
  end

  // Time the spacing since the last accepted heartbeat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= '0;
      gap_done <= 1'b1;
    end else if (hb_accept) begin
      gap_count <= GAP_W'(1);
      gap_done <= 1'b0;
    end else if (!gap_done) begin
      gap_count <= gap_count + 1'b1;
      gap_done <= gap_count == GAP_W'(HB_MIN_CYCLES - 1);
    end
  end

  // Count closed periods that the link has not yet finished
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (hb_accept && !request_in.frame_done) begin
      pending <= pending + 1'b1;
    end else if (!hb_accept && request_in.frame_done) begin
      pending <= pending - 1'b1;
    end
  end

  // Remember a merge for the frame that the next accepted heartbeat closes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_waiting <= 1'b0;
    end else if (hb_accept) begin
      merge_waiting <= 1'b0;
    end else if (hb_rise) begin
      merge_waiting <= 1'b1;
    end
  end

  // Drive the heartbeat broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_out <= '0;
    end else begin
      beat_out.tag <= hb_accept;
      beat_out.enable <= MAX_LANES'(lane_enable);
      if (hb_accept) begin
        beat_out.merged <= merge_waiting;
        beat_out.hb_number <= hb_count_next;
        beat_out.active <= MAX_LANES'(lane_enable);
      end
    end
  end

  // Follow the tag as far as the lanes' capture stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_pipe <= '0;
    end else begin
      tag_pipe <= {tag_pipe[N_LANES-2:0], hb_accept};
    end
  end

  // Mark the heartbeat period non-empty once a sample period starts in it. An adc_valid accepted while the tag is still on its way belongs to the old period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_started <= 1'b0;
    end else if (hb_accept) begin
      period_started <= 1'b0;
    end else if (adc_accept && tag_pipe == '0) begin
      period_started <= 1'b1;
    end
  end

  // Accept adc_valid at most once every SLOTS cycles
  assign adc_early = adc_valid && !adc_ready;
  assign adc_accept = adc_valid && adc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_gap <= '0;
      adc_ready <= 1'b1;
    end else if (adc_accept) begin
      adc_gap <= ADC_GAP_W'(1);
      adc_ready <= 1'b0;
    end else if (!adc_ready) begin
      adc_gap <= adc_gap + 1'b1;
      adc_ready <= adc_gap == ADC_GAP_W'(SLOTS - 1);
    end
  end

  // Decode register writes
  assign ctrl_write = bus_valid && bus_write && bus_addr == ADDR_CTRL;
  assign status_write = bus_valid && bus_write && bus_addr == ADDR_STATUS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= '1;
    end else if (ctrl_write) begin
      lane_enable <= bus_wdata[N_LANES-1:0];
    end
  end

  // Set sticky bits by hardware and clear them by writing 1, with the set winning
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_adc_early <= 1'b0;
    end else if (adc_early) begin
      status_adc_early <= 1'b1;
    end else if (status_write && bus_wdata[0]) begin
      status_adc_early <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_hb_merged <= 1'b0;
    end else if (hb_rise && !hb_accept) begin
      status_hb_merged <= 1'b1;
    end else if (status_write && bus_wdata[1]) begin
      status_hb_merged <= 1'b0;
    end
  end

  // Read the global registers
  always_comb begin
    case (bus_addr)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data = 16'(lane_enable);
      ADDR_STATUS: read_data = {14'd0, status_hb_merged, status_adc_early};
      ADDR_HB_COUNT: read_data = hb_count;
      default: read_data = '0;
    endcase
  end

  // Start the register bus as its first stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regbus_out <= '0;
    end else begin
      regbus_out.valid <= bus_valid;
      regbus_out.write <= bus_write;
      regbus_out.addr <= bus_addr;
      regbus_out.wdata <= bus_wdata;
      regbus_out.rdata <= read_data;
    end
  end

endmodule
