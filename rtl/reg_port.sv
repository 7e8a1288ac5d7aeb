// Register port and its clock-domain crossings
module reg_port
  import bloedite_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_pin_n,
  input  logic        scan_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [7:0]  bus_addr,
  output logic [15:0] bus_wdata,
  input  regreturn_t  regreturn
);

  logic        core_alive_n;
  logic        port_rst_n;
  logic        held_req;
  logic        held_we;
  logic [7:0]  held_addr;
  logic [15:0] held_wdata;
  logic        ack_seen;

  logic        req_seen;
  logic        core_busy;
  logic        core_withdrawn;
  logic        core_ack;
  logic [15:0] core_rdata;
  logic        core_issue;

  // Bring the core reset into reg_clk
  reset_sync u_core_reset (
    .clk       (reg_clk),
    .rst_n_in  (core_rst_pin_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_alive_n)
  );

  // Clear the handshake on either reset, so that no stray or late acknowledge is given
  assign port_rst_n = reg_rst_n && core_alive_n;

  // Take a request once the previous handshake has cleared
  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      held_req <= 1'b0;
    end else if (!held_req) begin
      held_req <= reg_req && !ack_seen;
    end else if (reg_ack && !reg_req) begin
      held_req <= 1'b0;
    end
  end

  // Hold the access fields without a reset. A port reset can come while the core samples them, and it must never change them then.
  always_ff @(posedge reg_clk) begin
    if (!held_req && reg_req && !ack_seen) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // Synchronize the acknowledge. It resets high, so that after a reset a new request waits until the core has dropped it.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // Acknowledge with the held read data, and end when the request falls
  always_ff @(posedge reg_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (!reg_ack) begin
      if (held_req && ack_seen) begin
        reg_ack <= 1'b1;
        reg_rdata <= core_rdata;
      end
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // Synchronize the request into the core
  sync_2ff u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (held_req),
    .q     (req_seen)
  );

  // Issue one bus access per request
  assign core_issue = req_seen && !core_ack && !core_busy;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_valid <= 1'b0;
      bus_write <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else begin
      bus_valid <= core_issue;
      if (core_issue) begin
        bus_write <= held_we;
        bus_addr <= held_addr;
        bus_wdata <= held_wdata;
      end
    end
  end

  // Wait for the return. A request withdrawn meanwhile by a port reset gets no acknowledge.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_busy <= 1'b0;
      core_withdrawn <= 1'b0;
    end else if (core_issue) begin
      core_busy <= 1'b1;
      core_withdrawn <= 1'b0;
    end else if (regreturn.valid) begin
      core_busy <= 1'b0;
    end else if (core_busy && !req_seen) begin
      core_withdrawn <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ack <= 1'b0;
      core_rdata <= '0;
    end else if (core_busy && regreturn.valid) begin
      core_ack <= req_seen && !core_withdrawn;
      core_rdata <= regreturn.rdata;
    end else if (!req_seen) begin
      core_ack <= 1'b0;
    end
  end

  // Check that the held fields never change while the core can sample them
  assert property (@(posedge core_clk) disable iff (!core_rst_n) req_seen |-> $stable({held_we, held_addr, held_wdata}));

endmodule
