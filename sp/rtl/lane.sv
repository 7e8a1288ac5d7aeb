// Coding lane
module lane
  import bloedite_pkg::*;
#(
  parameter int LANE = 0,
  parameter int N_LANES = 4,
  localparam int N_CH = N_CHANNELS / N_LANES
) (
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [N_CH*SAMPLE_W-1:0]  adc_data,
  input  logic                      adc_valid,
  input  beat_t                     beat_in,
  output beat_t                     beat_out,
  input  regbus_t                   regbus_in,
  output regbus_t                   regbus_out,
  input  descriptor_t [N_LANES-1:0] desc_in,
  output descriptor_t [N_LANES-1:0] desc_out,
  input  readout_t                  readout_in,
  output readout_t                  readout_out,
  input  request_t                  request_in,
  output request_t                  request_out,
  input  regreturn_t                regreturn_in,
  output regreturn_t                regreturn_out
);

  localparam int SLOT_W = $clog2(N_CH);

  logic                     free_clk;
  logic                     gated_clk;
  logic                     gated_enable;

  logic                     slot_valid;
  logic                     slot_end;
  logic [SLOT_W-1:0]        slot;
  logic [SAMPLE_W-1:0]      sample;
  logic                     period_active;
  logic                     previous_active;
  logic                     coded_active;
  logic                     next_tag;
  logic [10:0]              coded_time;
  logic                     empty_push;
  logic                     period_busy;
  logic                     capture_busy;

  logic [N_CH*SAMPLE_W-1:0] pedestal;
  logic [N_CH*SAMPLE_W-1:0] threshold;

  logic                     found_valid;
  logic                     found_end;
  logic                     found_first;
  logic [SLOT_W-1:0]        found_slot;
  logic [SAMPLE_W-1:0]      found_sample;
  logic [SAMPLE_W-1:0]      found_previous;
  logic                     found_in_bunch;
  logic                     found_active;
  logic                     found_next_tag;
  logic [10:0]              found_time;
  logic                     finder_busy;

  logic [1:0]               write_count;
  codeword_t [2:0]          write_entries;
  logic                     truncating;
  logic                     truncated_set;
  logic                     coder_busy;

  logic                     entry_valid;
  codeword_t                entry;
  logic                     fifo_busy;

  logic                     word_valid;
  logic [63:0]              word;
  logic                     pad_done;
  logic                     pad_trunc;
  logic                     packer_busy;

  logic                     push;
  logic [8:0]               push_addr;
  logic [9:0]               write_ptr;
  logic                     close;
  logic                     close_trunc;
  logic [9:0]               close_end;
  logic                     overflow_set;

  logic                     macro_enable;
  logic                     macro_write;
  logic                     macro_read;
  logic [8:0]               macro_addr;
  logic [63:0]              macro_data;
  logic                     port_push;
  logic                     port_trunc;
  logic [9:0]               port_end;
  logic                     port_busy;

  logic                     read_enable;
  logic [8:0]               read_addr;
  logic [63:0]              read_data;
  logic [9:0]               read_ptr;
  logic [9:0]               occupancy;

  // Gate the two clock branches
  // The gated branch runs while a period of an enabled heartbeat period is
  // anywhere between capture and the write queue, and until the queue has
  // drained and sent the segment's descriptor.
  assign gated_enable = period_busy | capture_busy | finder_busy | coder_busy | fifo_busy | packer_busy | port_busy;

  clock_gate u_cg_free (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  clock_gate u_cg_gated (
    .clk         (core_clk),
    .enable      (gated_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Register the buses that cross the slice
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_out <= '0;
      request_out <= '0;
      regreturn_out <= '0;
    end else begin
      beat_out <= beat_in;
      request_out <= request_in;
      regreturn_out <= regreturn_in;
    end
  end

  // Put own segment descriptors into this lane's slot
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_out <= '0;
    end else begin
      desc_out <= desc_in;
      desc_out[LANE].push <= port_push | empty_push;
      desc_out[LANE].empty <= empty_push;
      desc_out[LANE].trunc <= port_push & port_trunc;
      desc_out[LANE].end_ptr <= port_end;
    end
  end

  // Measure the buffer occupancy
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= write_ptr - read_ptr;
    end
  end

  // Sample capture
  adc_capture #(
    .N_CH      (N_CH),
    .TAG_DELAY (N_LANES - 1 - LANE)
  ) u_capture (
    .free_clk        (free_clk),
    .gated_clk       (gated_clk),
    .rst_n           (rst_n),
    .adc_data        (adc_data),
    .adc_valid       (adc_valid),
    .beat_tag        (beat_in.tag),
    .beat_active     (beat_in.active[LANE]),
    .segment_pushed  (port_push),
    .slot_valid      (slot_valid),
    .slot_end        (slot_end),
    .slot            (slot),
    .sample          (sample),
    .period_active   (period_active),
    .previous_active (previous_active),
    .coded_active    (coded_active),
    .next_tag        (next_tag),
    .coded_time      (coded_time),
    .empty_push      (empty_push),
    .period_busy     (period_busy),
    .busy            (capture_busy)
  );

  // Bunch finding
  bunch_finder #(
    .N_CH (N_CH)
  ) u_finder (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .slot_valid      (slot_valid),
    .slot_end        (slot_end),
    .slot            (slot),
    .sample          (sample),
    .period_active   (period_active),
    .previous_active (previous_active),
    .coded_active    (coded_active),
    .next_tag        (next_tag),
    .coded_time      (coded_time),
    .pedestal        (pedestal),
    .threshold       (threshold),
    .out_valid       (found_valid),
    .out_end         (found_end),
    .out_first       (found_first),
    .out_slot        (found_slot),
    .out_sample      (found_sample),
    .out_previous    (found_previous),
    .out_in_bunch    (found_in_bunch),
    .out_active      (found_active),
    .out_next_tag    (found_next_tag),
    .out_time        (found_time),
    .busy            (finder_busy)
  );

  // Coding
  rice_coder #(
    .N_CH (N_CH)
  ) u_coder (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .in_valid      (found_valid),
    .in_end        (found_end),
    .in_first      (found_first),
    .in_slot       (found_slot),
    .in_sample     (found_sample),
    .in_previous   (found_previous),
    .in_in_bunch   (found_in_bunch),
    .in_active     (found_active),
    .in_next_tag   (found_next_tag),
    .in_time       (found_time),
    .occupancy     (occupancy),
    .write_count   (write_count),
    .write_entries (write_entries),
    .truncating    (truncating),
    .truncated_set (truncated_set),
    .busy          (coder_busy)
  );

  codeword_fifo u_fifo (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .write_count   (write_count),
    .write_entries (write_entries),
    .read_valid    (entry_valid),
    .read_entry    (entry),
    .busy          (fifo_busy)
  );

  packer u_packer (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .entry_valid (entry_valid),
    .entry       (entry),
    .word_valid  (word_valid),
    .word        (word),
    .pad_done    (pad_done),
    .pad_trunc   (pad_trunc),
    .busy        (packer_busy)
  );

  // Burst buffer
  // The writer, the port and the SRAM sit on the always-enabled branch, so
  // that reads go on while the lane is stopped and queued words still reach
  // the SRAM.
  buffer_writer u_writer (
    .clk          (free_clk),
    .rst_n        (rst_n),
    .word_valid   (word_valid),
    .pad_done     (pad_done),
    .pad_trunc    (pad_trunc),
    .read_ptr     (read_ptr),
    .push         (push),
    .push_addr    (push_addr),
    .write_ptr    (write_ptr),
    .close        (close),
    .close_trunc  (close_trunc),
    .close_end    (close_end),
    .overflow_set (overflow_set)
  );

  buffer_port u_port (
    .clk          (free_clk),
    .rst_n        (rst_n),
    .push         (push),
    .push_addr    (push_addr),
    .push_data    (word),
    .close        (close),
    .close_trunc  (close_trunc),
    .close_end    (close_end),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .macro_enable (macro_enable),
    .macro_write  (macro_write),
    .macro_read   (macro_read),
    .macro_addr   (macro_addr),
    .macro_data   (macro_data),
    .desc_push    (port_push),
    .desc_trunc   (port_trunc),
    .desc_end     (port_end),
    .busy         (port_busy)
  );

  sram_512x64 u_ram (
    .clk        (free_clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .read       (macro_read),
    .addr       (macro_addr),
    .write_data (macro_data),
    .read_data  (read_data)
  );

  buffer_reader #(
    .LANE (LANE)
  ) u_reader (
    .clk           (free_clk),
    .rst_n         (rst_n),
    .request_valid (request_in.valid),
    .request_lane  (request_in.lane),
    .read_enable   (read_enable),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .readout_in    (readout_in),
    .readout_out   (readout_out),
    .read_ptr      (read_ptr)
  );

  // Register bank
  lane_regs #(
    .LANE (LANE),
    .N_CH (N_CH)
  ) u_regs (
    .clk           (free_clk),
    .rst_n         (rst_n),
    .regbus_in     (regbus_in),
    .regbus_out    (regbus_out),
    .occupancy     (occupancy),
    .truncating    (truncating),
    .truncated_set (truncated_set),
    .overflow_set  (overflow_set),
    .pedestal      (pedestal),
    .threshold     (threshold)
  );

  // Check that the two descriptor sources never meet
  assert property (@(posedge free_clk) disable iff (!rst_n) !(port_push & empty_push));

endmodule
