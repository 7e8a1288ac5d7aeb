// Register bus probe in place of the register port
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

  localparam int RETURN_STAGES = 10;

  logic [RETURN_STAGES-1:0] expected;


  // Drive the bus freely, held low in reset as the port does
  (* anyseq *) logic        free_valid;
  (* anyseq *) logic        free_write;
  (* anyseq *) logic [7:0]  free_addr;
  (* anyseq *) logic [15:0] free_wdata;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_valid <= 1'b0;
      bus_write <= 1'b0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else begin
      bus_valid <= free_valid;
      bus_write <= free_write;
      bus_addr <= free_addr;
      bus_wdata <= free_wdata;
    end
  end

  // Delay bus_valid by the stage count that the miter assumes
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      expected <= '0;
    end else begin
      expected <= {expected[RETURN_STAGES-2:0], bus_valid};
    end
  end

  // Flag a mismatch on reg_ack, where the top level's check sees it
  assign reg_ack = regreturn.valid != expected[RETURN_STAGES-1];
  assign reg_rdata = '0;

endmodule
