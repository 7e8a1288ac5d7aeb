// Register bus return latency of the top level
module return_latency (
  input core_rst_n,
  input reg_rst_n,
  input reg_clk,
  input scan_mode
);

  // Toggle core_clk on every step of the global clock
  reg core_clk;
  reg started = 1'b0;

  always @($global_clock) begin
    core_clk <= !core_clk;
    started <= 1'b1;
  end

  // Start in reset, and keep scan_mode at one value for the whole trace
  always @* begin
    if (!started) begin
      assume (!core_rst_n);
    end
  end

  reg scan_mode_last;

  always @($global_clock) begin
    scan_mode_last <= scan_mode;
  end

  always @* begin
    if (started) begin
      assume (scan_mode == scan_mode_last);
    end
  end

  // The probe in place of the register port drives reg_ack on a mismatch
  wire mismatch;

  bloedite_pkt u_top (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .adc_data   (320'd0),
    .adc_valid  (1'b0),
    .hb_strobe  (1'b0),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (16'd0),
    .reg_ack    (mismatch),
    .reg_rdata  (),
    .link_data  (),
    .link_valid (),
    .link_last  (),
    .link_ready (1'b1),
    .scan_en    (1'b0),
    .scan_mode  (scan_mode),
    .scan_in    (9'd0),
    .scan_out   ()
  );

  always @* begin
    assert (!mismatch);
  end

endmodule
