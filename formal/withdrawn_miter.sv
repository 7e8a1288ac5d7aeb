// Register port miter for the withdrawn-access mutant
module withdrawn_miter #(
  parameter CORE_TICKS = 6,
  parameter REG_TICKS = 36,
  parameter RETURN_STAGES = 10,
  parameter SCAN_MODE = 0,
  parameter WITNESS = 0
) (
  input        core_rst_n,
  input        reg_rst_n,
  input        scan_mode_free,
  input        reg_req,
  input        reg_we,
  input [7:0]  reg_addr,
  input [15:0] reg_wdata,
  input [15:0] return_rdata
);

  // One step of the global clock is a sixth of the core period (1.389 ns).
  // The true ratio 50 / 8.333 = 6.0002 is taken as exactly 6, so reg_clk
  // keeps one phase to core_clk for the whole trace. The phase is free at
  // the start, so every offset on the 1.389 ns grid is covered, but not the
  // slow drift between the clocks nor offsets between grid points.
  reg [7:0] core_phase;
  reg [7:0] reg_phase;

  always @($global_clock) begin
    core_phase <= (core_phase == CORE_TICKS - 1) ? 8'd0 : core_phase + 8'd1;
    reg_phase <= (reg_phase == REG_TICKS - 1) ? 8'd0 : reg_phase + 8'd1;
  end

  always @* begin
    assume (core_phase < CORE_TICKS);
    assume (reg_phase < REG_TICKS);
  end

  wire core_clk = core_phase >= CORE_TICKS / 2;
  wire reg_clk = reg_phase >= REG_TICKS / 2;

  // Start in power-up reset, then leave both reset pins free
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (!core_rst_n);
      assume (!reg_rst_n);
    end
  end

  // Test mode: fixed at 0 or 1, or free under the switching rule
  wire scan_mode;
  wire core_sync_settled;
  wire reg_sync_settled;
  wire alive_sync_settled;
  reg  scan_mode_last;

  assign scan_mode = (SCAN_MODE == 2) ? scan_mode_free : (SCAN_MODE == 1);

  always @($global_clock) begin
    scan_mode_last <= scan_mode;
  end

  // Shadow synchronizers that never bypass show whether each reset pin
  // agrees with its synchronizer, which is when scan_mode may change.
  reset_sync u_core_shadow (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_sync_settled)
  );

  reset_sync u_reg_shadow (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (reg_sync_settled)
  );

  reset_sync u_alive_shadow (
    .clk       (reg_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (alive_sync_settled)
  );

  always @* begin
    if (started && scan_mode != scan_mode_last) begin
      assume (core_rst_n == core_sync_settled);
      assume (reg_rst_n == reg_sync_settled);
      assume (core_rst_n == alive_sync_settled);
    end
  end

  // Reset synchronizers of the top level
  wire core_rst_sync_n;
  wire reg_rst_sync_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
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

  // Original port and its register bus
  wire        reg_ack_original;
  wire [15:0] reg_rdata_original;
  wire        bus_valid_original;
  wire        bus_write_original;
  wire [7:0]  bus_addr_original;
  wire [15:0] bus_wdata_original;
  reg  [RETURN_STAGES-1:0] return_original;

  reg_port u_original (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_sync_n),
    .core_rst_pin_n (core_rst_n),
    .scan_mode      (scan_mode),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack_original),
    .reg_rdata      (reg_rdata_original),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .bus_valid      (bus_valid_original),
    .bus_write      (bus_write_original),
    .bus_addr       (bus_addr_original),
    .bus_wdata      (bus_wdata_original),
    .regreturn      ({return_original[RETURN_STAGES-1], return_rdata})
  );

  // The return comes RETURN_STAGES core edges after bus_valid, as on the
  // west end, lane and framer registers, and is cleared by the core reset.
  // The read data is left free.
  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      return_original <= 0;
    end else begin
      return_original <= {return_original[RETURN_STAGES-2:0], bus_valid_original};
    end
  end

  // Mutant port and its register bus
  wire        reg_ack_mutant;
  wire [15:0] reg_rdata_mutant;
  wire        bus_valid_mutant;
  wire        bus_write_mutant;
  wire [7:0]  bus_addr_mutant;
  wire [15:0] bus_wdata_mutant;
  reg  [RETURN_STAGES-1:0] return_mutant;

  reg_port_mutant u_mutant (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_sync_n),
    .core_rst_pin_n (core_rst_n),
    .scan_mode      (scan_mode),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack_mutant),
    .reg_rdata      (reg_rdata_mutant),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .bus_valid      (bus_valid_mutant),
    .bus_write      (bus_write_mutant),
    .bus_addr       (bus_addr_mutant),
    .bus_wdata      (bus_wdata_mutant),
    .regreturn      ({return_mutant[RETURN_STAGES-1], return_rdata})
  );

  always @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      return_mutant <= 0;
    end else begin
      return_mutant <= {return_mutant[RETURN_STAGES-2:0], bus_valid_mutant};
    end
  end

  // Compare every output in every step
  always @* begin
    assert (reg_ack_original == reg_ack_mutant);
    assert (reg_rdata_original == reg_rdata_mutant);
    assert (bus_valid_original == bus_valid_mutant);
    assert (bus_write_original == bus_write_mutant);
    assert (bus_addr_original == bus_addr_mutant);
    assert (bus_wdata_original == bus_wdata_mutant);
  end

  // Mark an access cut by a register reset. A witness run asserts that no
  // later access is issued, and that check must fail within the depth.
  reg access_cut = 1'b0;

  always @($global_clock) begin
    if (return_original != 0 && !reg_rst_n && core_rst_n) begin
      access_cut <= 1'b1;
    end
  end

  always @* begin
    if (WITNESS) begin
      assert (!(access_cut && bus_valid_original));
    end
  end

endmodule
