// Single-port buffer port and write queue
module buffer_port #(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [8:0]  push_addr,
  input  logic [63:0] push_data,
  input  logic        close,
  input  logic        close_trunc,
  input  logic [9:0]  close_end,
  input  logic        read_enable,
  input  logic [8:0]  read_addr,
  output logic        macro_enable,
  output logic        macro_write,
  output logic        macro_read,
  output logic [8:0]  macro_addr,
  output logic [63:0] macro_data,
  output logic        desc_push,
  output logic        desc_trunc,
  output logic [9:0]  desc_end,
  output logic        busy
);

  logic [QUEUE_DEPTH-1:0] queued;
  logic [QUEUE_DEPTH-1:0] kept;
  logic [QUEUE_DEPTH-1:0] slot_free;
  logic [8:0]             queued_addr [QUEUE_DEPTH];
  logic [63:0]            queued_data [QUEUE_DEPTH];
  logic                   write_now;
  logic                   pending;
  logic                   release_now;

  // Write the oldest queued word in every cycle without a read
  // A read never waits, because the read-out bus keeps its order only
  // through every lane's fixed round trip.
  assign write_now = queued[0] & ~read_enable;

  assign macro_enable = read_enable | queued[0];
  assign macro_write = write_now;
  assign macro_read = read_enable;
  assign macro_addr = read_enable ? read_addr : queued_addr[0];
  assign macro_data = queued_data[0];

  // Shift the queue on a write and put a new word in the first free entry
  assign kept = write_now ? queued >> 1 : queued;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      slot_free[i] = !kept[i] && (i == 0 || kept[i-1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queued_addr[i] <= '0;
        queued_data[i] <= '0;
      end
    end else begin
      queued <= kept | (push ? slot_free : '0);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push && slot_free[i]) begin
          queued_addr[i] <= push_addr;
          queued_data[i] <= push_data;
        end else if (write_now && i < QUEUE_DEPTH - 1) begin
          queued_addr[i] <= queued_addr[i+1];
          queued_data[i] <= queued_data[i+1];
        end
      end
    end
  end

  // Hold the segment descriptor until the queue is empty
  // The framer may fetch the segment's last word as soon as the descriptor
  // arrives, and a queued word is not yet in the SRAM.
  assign release_now = pending & ~queued[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      desc_trunc <= 1'b0;
      desc_end <= '0;
    end else if (close) begin
      pending <= 1'b1;
      desc_trunc <= close_trunc;
      desc_end <= close_end;
    end else if (release_now) begin
      pending <= 1'b0;
    end
  end

  assign desc_push = release_now;
  assign busy = pending | queued[0];

  // Check the queue depth, the read hazard and the shared port
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !(|slot_free)))
    else $error("write queue overflow");

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_hazard
    assert property (@(posedge clk) disable iff (!rst_n) !(read_enable && queued[i] && queued_addr[i] == read_addr))
      else $error("read of a queued word at %0d", read_addr);
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(macro_read && macro_write))
    else $error("read and write in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n) !(close && pending))
    else $error("segment closed while the last descriptor waits");

endmodule
