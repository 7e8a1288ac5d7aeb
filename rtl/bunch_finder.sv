// Bunch finder
module bunch_finder
  import bloedite_pkg::*;
#(
  parameter int N_CH = 8,
  localparam int SLOT_W = $clog2(N_CH)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     slot_valid,
  input  logic                     slot_end,
  input  logic [SLOT_W-1:0]        slot,
  input  logic [SAMPLE_W-1:0]      sample,
  input  logic                     period_active,
  input  logic                     previous_active,
  input  logic                     coded_active,
  input  logic                     next_tag,
  input  logic [10:0]              coded_time,
  input  logic [N_CH*SAMPLE_W-1:0] pedestal,
  input  logic [N_CH*SAMPLE_W-1:0] threshold,
  output logic                     out_valid,
  output logic                     out_end,
  output logic                     out_first,
  output logic [SLOT_W-1:0]        out_slot,
  output logic [SAMPLE_W-1:0]      out_sample,
  output logic [SAMPLE_W-1:0]      out_previous,
  output logic                     out_in_bunch,
  output logic                     out_active,
  output logic                     out_next_tag,
  output logic [10:0]              out_time,
  output logic                     busy
);

  // Period fields that travel with each slot
  typedef struct packed {
    logic        valid;
    logic        last;
    logic        first;
    logic [SLOT_W-1:0] slot;
    logic        active;
    logic        fresh;
    logic        coded_active;
    logic        next_tag;
    logic [10:0] time_stamp;
  } slot_info_t;

  slot_info_t select_info;
  slot_info_t subtract_info;
  logic [SAMPLE_W-1:0] select_sample;
  logic [SAMPLE_W-1:0] select_pedestal;
  logic [SAMPLE_W-1:0] select_threshold;
  logic [SAMPLE_W:0]   difference;
  logic [SAMPLE_W-1:0] subtract_value;
  logic [SAMPLE_W-1:0] subtract_threshold;
  logic                above;
  logic [N_CH-1:0][SAMPLE_W-1:0] recent;
  logic [N_CH-1:0][SAMPLE_W-1:0] older;
  logic [N_CH-1:0][SAMPLE_W-1:0] oldest;
  logic [N_CH-1:0][4:0]          flags;
  logic [4:0]          history;

  // Select the channel's pedestal and threshold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_info <= '0;
      select_sample <= '0;
      select_pedestal <= '0;
      select_threshold <= '0;
    end else begin
      select_info.valid <= slot_valid;
      select_info.last <= slot_end;
      select_info.first <= slot_valid && slot == '0;
      select_info.slot <= slot;
      select_info.active <= period_active;
      select_info.fresh <= period_active & ~previous_active;
      select_info.coded_active <= coded_active;
      select_info.next_tag <= next_tag;
      select_info.time_stamp <= coded_time;
      select_sample <= sample;
      select_pedestal <= pedestal[slot*SAMPLE_W +: SAMPLE_W];
      select_threshold <= threshold[slot*SAMPLE_W +: SAMPLE_W];
    end
  end

  // Subtract the pedestal, clamped at zero
  assign difference = {1'b0, select_sample} - {1'b0, select_pedestal};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subtract_info <= '0;
      subtract_value <= '0;
      subtract_threshold <= '0;
    end else begin
      subtract_info <= select_info;
      subtract_threshold <= select_threshold;
      if (difference[SAMPLE_W]) begin
        subtract_value <= '0;
      end else begin
        subtract_value <= difference[SAMPLE_W-1:0];
      end
    end
  end

  // Compare and update the channel's delay line
  // A period that follows a disabled one starts with a clear flag history,
  // because flags left from before the gated clock stopped are stale.
  assign above = subtract_info.active && subtract_value > subtract_threshold;
  assign history = subtract_info.fresh ? 5'd0 : flags[subtract_info.slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent <= '0;
      older <= '0;
      oldest <= '0;
      flags <= '0;
    end else if (subtract_info.valid) begin
      recent[subtract_info.slot] <= subtract_value;
      older[subtract_info.slot] <= recent[subtract_info.slot];
      oldest[subtract_info.slot] <= older[subtract_info.slot];
      flags[subtract_info.slot] <= {history[3:0], above};
    end
  end

  // Present the sample two periods old
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_end <= 1'b0;
      out_first <= 1'b0;
      out_slot <= '0;
      out_sample <= '0;
      out_previous <= '0;
      out_in_bunch <= 1'b0;
      out_active <= 1'b0;
      out_next_tag <= 1'b0;
      out_time <= '0;
    end else begin
      out_valid <= subtract_info.valid;
      out_end <= subtract_info.last;
      out_first <= subtract_info.first;
      out_slot <= subtract_info.slot;
      out_sample <= older[subtract_info.slot];
      out_previous <= oldest[subtract_info.slot];
      out_in_bunch <= above | (|history);
      out_active <= subtract_info.coded_active;
      out_next_tag <= subtract_info.next_tag;
      out_time <= subtract_info.time_stamp;
    end
  end

  assign busy = select_info.valid | select_info.last | subtract_info.valid | subtract_info.last | out_valid | out_end;

endmodule
