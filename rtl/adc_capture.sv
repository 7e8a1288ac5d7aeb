// ADC capture
module adc_capture
  import bloedite_pkg::*;
#(
  parameter int N_CH = 8,
  parameter int TAG_DELAY = 0,
  localparam int SLOT_W = $clog2(N_CH)
) (
  input  logic                     free_clk,
  input  logic                     gated_clk,
  input  logic                     rst_n,
  input  logic [N_CH*SAMPLE_W-1:0] adc_data,
  input  logic                     adc_valid,
  input  logic                     beat_tag,
  input  logic                     beat_active,
  output logic                     slot_valid,
  output logic                     slot_end,
  output logic [SLOT_W-1:0]        slot,
  output logic [SAMPLE_W-1:0]      sample,
  output logic                     period_active,
  output logic                     previous_active,
  output logic                     coded_active,
  output logic                     next_tag,
  output logic [10:0]              coded_time,
  output logic                     empty_push,
  output logic                     period_busy,
  output logic                     busy
);

  logic [3:0]  holdoff;
  logic        accept;
  logic        needed;
  logic        delayed_tag;
  logic        delayed_active;
  logic        tag_pending;
  logic        pending_active;
  logic        new_active;
  logic [10:0] new_time;
  logic [10:0] next_time;
  logic        current_active;
  logic [2:0]  active_history;
  logic [1:0]  tag_history;
  logic [2:0][10:0] time_history;
  logic [N_CH*SAMPLE_W-1:0] samples;
  logic [SLOT_W:0] step;
  logic        stepping;

  // Accept adc_valid at most once every SLOTS cycles
  assign accept = adc_valid && holdoff == 4'd0;

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (accept) begin
      holdoff <= 4'(SLOTS - 1);
    end else if (holdoff != 4'd0) begin
      holdoff <= holdoff - 4'd1;
    end
  end

  // Delay the heartbeat tag to its lane-independent time
  if (TAG_DELAY == 0) begin : g_no_delay
    assign delayed_tag = beat_tag;
    assign delayed_active = beat_active;
  end else begin : g_delay
    logic [TAG_DELAY-1:0] tag_line;
    logic [TAG_DELAY-1:0] active_line;

    always_ff @(posedge free_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_line <= '0;
        active_line <= '0;
      end else begin
        tag_line <= TAG_DELAY'({tag_line, beat_tag});
        active_line <= TAG_DELAY'({active_line, beat_active});
      end
    end

    assign delayed_tag = tag_line[TAG_DELAY-1];
    assign delayed_active = active_line[TAG_DELAY-1];
  end

  // Hold the tag until the next accepted period
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_pending <= 1'b0;
      pending_active <= 1'b0;
    end else if (delayed_tag) begin
      tag_pending <= 1'b1;
      pending_active <= delayed_active;
    end else if (accept) begin
      tag_pending <= 1'b0;
    end
  end

  // Number and classify each period
  assign new_active = tag_pending ? pending_active : current_active;
  assign new_time = tag_pending ? 11'd0 : next_time;

  // The current heartbeat period starts enabled, because CTRL resets to all lanes on.
  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_time <= '0;
      current_active <= 1'b1;
      active_history <= '0;
      tag_history <= '0;
      time_history <= '0;
      empty_push <= 1'b0;
    end else begin
      empty_push <= accept & tag_pending & ~current_active;
      if (accept) begin
        next_time <= new_time + 11'd1;
        current_active <= new_active;
        active_history <= {active_history[1:0], new_active};
        tag_history <= {tag_history[0], tag_pending};
        time_history[0] <= new_time;
        time_history[1] <= time_history[0];
        time_history[2] <= time_history[1];
      end
    end
  end

  assign period_active = active_history[0];
  assign previous_active = active_history[1];
  assign coded_active = active_history[2];
  assign next_tag = tag_history[1];
  assign coded_time = time_history[2];
  assign period_busy = current_active | (|active_history) | (tag_pending & pending_active);

  // Register the samples and step through the slots
  // A period is stepped only while it or one of the two before it belongs to
  // an enabled heartbeat period, so that the gated branch can stop when the
  // lane is disabled. Slot N_CH carries no sample and closes the period.
  assign needed = new_active | active_history[0] | active_history[1];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      samples <= '0;
      step <= '0;
      stepping <= 1'b0;
    end else if (accept & needed) begin
      samples <= adc_data;
      step <= '0;
      stepping <= 1'b1;
    end else if (stepping) begin
      samples <= samples >> SAMPLE_W;
      step <= step + 1'b1;
      stepping <= step != (SLOT_W+1)'(N_CH);
    end
  end

  assign slot_valid = stepping && step != (SLOT_W+1)'(N_CH);
  assign slot_end = stepping && step == (SLOT_W+1)'(N_CH);
  assign slot = step[SLOT_W-1:0];
  assign sample = samples[SAMPLE_W-1:0];
  assign busy = stepping;

endmodule
