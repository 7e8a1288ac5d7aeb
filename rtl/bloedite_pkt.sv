// Bloedite-PKT readout packetizer
module bloedite_pkt
  import bloedite_pkg::*;
#(
  parameter int N_LANES = 4
) (
  input  logic                           core_clk,
  input  logic                           core_rst_n,
  input  logic [N_CHANNELS*SAMPLE_W-1:0] adc_data,
  input  logic                           adc_valid,
  input  logic                           hb_strobe,
  input  logic                           reg_clk,
  input  logic                           reg_rst_n,
  input  logic                           reg_req,
  input  logic                           reg_we,
  input  logic [7:0]                     reg_addr,
  input  logic [15:0]                    reg_wdata,
  output logic                           reg_ack,
  output logic [15:0]                    reg_rdata,
  output logic [15:0]                    link_data,
  output logic                           link_valid,
  output logic                           link_last,
  input  logic                           link_ready,
  input  logic                           scan_en,
  input  logic                           scan_mode,
  input  logic [8:0]                     scan_in,
  output logic [8:0]                     scan_out
);

  localparam int N_CH = N_CHANNELS / N_LANES;
  localparam int LANE_ADC_W = N_CH * SAMPLE_W;

  logic        west_clk;
  logic        core_rst_sync_n;
  logic        reg_rst_sync_n;
  logic        bus_valid;
  logic        bus_write;
  logic [7:0]  bus_addr;
  logic [15:0] bus_wdata;

  // Chain buses, index 0 at the west end
  beat_t                     beat_chain [N_LANES+1];
  regbus_t                   regbus_chain [N_LANES+1];
  descriptor_t [N_LANES-1:0] desc_chain [N_LANES+1];
  readout_t                  readout_chain [N_LANES+1];
  request_t                  request_chain [N_LANES+1];
  regreturn_t                regreturn_chain [N_LANES+1];

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk       (west_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_sync_n)
  );

  reg_port u_regport (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_sync_n),
    .core_rst_pin_n (core_rst_n),
    .scan_mode      (scan_mode),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .core_clk       (west_clk),
    .core_rst_n     (core_rst_sync_n),
    .bus_valid      (bus_valid),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .regreturn      (regreturn_chain[0])
  );

  west_end #(
    .N_LANES (N_LANES)
  ) u_west (
    .core_clk   (core_clk),
    .rst_n      (core_rst_sync_n),
    .scan_en    (scan_en),
    .gated_clk  (west_clk),
    .hb_strobe  (hb_strobe),
    .adc_valid  (adc_valid),
    .bus_valid  (bus_valid),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .request_in (request_chain[0]),
    .beat_out   (beat_chain[0]),
    .regbus_out (regbus_chain[0])
  );

  // Start the eastbound data chains empty
  assign desc_chain[0] = '0;
  assign readout_chain[0] = '0;

  // Lanes, west to east
  for (genvar L = 0; L < N_LANES; L++) begin : g_lane
    lane #(
      .LANE    (L),
      .N_LANES (N_LANES)
    ) u_lane (
      .core_clk      (core_clk),
      .rst_n         (core_rst_sync_n),
      .scan_en       (scan_en),
      .adc_data      (adc_data[L*LANE_ADC_W +: LANE_ADC_W]),
      .adc_valid     (adc_valid),
      .beat_in       (beat_chain[L]),
      .beat_out      (beat_chain[L+1]),
      .regbus_in     (regbus_chain[L]),
      .regbus_out    (regbus_chain[L+1]),
      .desc_in       (desc_chain[L]),
      .desc_out      (desc_chain[L+1]),
      .readout_in    (readout_chain[L]),
      .readout_out   (readout_chain[L+1]),
      .request_in    (request_chain[L+1]),
      .request_out   (request_chain[L]),
      .regreturn_in  (regreturn_chain[L+1]),
      .regreturn_out (regreturn_chain[L])
    );
  end

  framer #(
    .N_LANES (N_LANES)
  ) u_framer (
    .core_clk      (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .beat_in       (beat_chain[N_LANES]),
    .regbus_in     (regbus_chain[N_LANES]),
    .desc_in       (desc_chain[N_LANES]),
    .readout_in    (readout_chain[N_LANES]),
    .request_out   (request_chain[N_LANES]),
    .regreturn_out (regreturn_chain[N_LANES]),
    .link_ready    (link_ready),
    .link_valid    (link_valid),
    .link_data     (link_data),
    .link_last     (link_last)
  );

endmodule
