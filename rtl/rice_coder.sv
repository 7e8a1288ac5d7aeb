// Rice coder
module rice_coder
  import bloedite_pkg::*;
#(
  parameter int N_CH = 8,
  localparam int SLOT_W = $clog2(N_CH)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic                in_end,
  input  logic                in_first,
  input  logic [SLOT_W-1:0]   in_slot,
  input  logic [SAMPLE_W-1:0] in_sample,
  input  logic [SAMPLE_W-1:0] in_previous,
  input  logic                in_in_bunch,
  input  logic                in_active,
  input  logic                in_next_tag,
  input  logic [10:0]         in_time,
  input  logic [9:0]          occupancy,
  output logic [1:0]          write_count,
  output codeword_t [2:0]     write_entries,
  output logic                truncating,
  output logic                truncated_set,
  output logic                busy
);

  localparam int ITEMS = N_CH + 2;
  localparam int GROUPS = (ITEMS + 2) / 3;

  // Codewords of one cycle, in FIFO order
  typedef enum logic [2:0] {
    ITEM_NONE,
    ITEM_HEADER,
    ITEM_RAW,
    ITEM_DIFFERENCE,
    ITEM_END,
    ITEM_BEAT,
    ITEM_PAD
  } item_kind_t;

  typedef struct packed {
    item_kind_t  kind;
    logic        trunc;
    logic [12:0] count;
  } item_t;

  // Fields shared by the items of one slot
  typedef struct packed {
    logic [SLOT_W-1:0]   slot;
    logic [10:0]         time_stamp;
    logic [SAMPLE_W-1:0] sample;
  } slot_fields_t;

  logic [N_CH-1:0]        bunch_open;
  logic [N_CH-1:0][12:0]  bunch_count;
  logic [N_CH-1:0][12:0]  running_sum;
  logic                   segment_truncated;

  logic                   truncating_now;
  logic                   coding;
  logic                   open_now;
  logic [12:0]            count_now;
  logic [12:0]            sum_now;
  logic [10:0]            difference;
  logic [10:0]            zigzag;
  logic [3:0]             parameter_k;
  logic                   start;
  logic                   proceed;
  logic                   finish;
  logic                   cut;
  logic                   close_start;
  logic                   closing;
  logic [1:0]             close_group;
  logic [1:0]             group;
  logic                   close_now;
  item_t [2:0]            items;

  logic                   split_valid;
  logic [SLOT_W-1:0]      split_slot;
  logic [10:0]            split_zigzag;
  logic [3:0]             split_k;
  logic [12:0]            split_sum;
  logic                   split_clear;
  logic                   split_restart;
  logic                   mean_update;
  item_t [2:0]            split_items;
  slot_fields_t           split_fields;
  logic [10:0]            quotient_full;
  logic [23:0]            remainder_left;
  logic [12:0]            sum_next;

  logic                   form_valid;
  item_t [2:0]            form_items;
  slot_fields_t           form_fields;
  logic [2:0]             form_quotient;
  logic                   form_escape;
  logic [23:0]            form_remainder;
  logic [3:0]             form_k;
  logic [10:0]            form_zigzag;
  logic [23:0]            rice_data;
  logic [4:0]             rice_length;
  codeword_t              difference_word;
  codeword_t              header_word;
  codeword_t              raw_word;
  codeword_t [2:0]        end_words;
  codeword_t              beat_word;
  codeword_t [2:0]        pad_words;

  // Decide truncation at the first slot of each coded period
  assign truncating_now = in_first ? (occupancy >= 10'(HIGH_WATER)) | (truncating & occupancy >= 10'(LOW_WATER)) : truncating;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      truncating <= 1'b0;
    end else begin
      truncating <= truncating_now;
    end
  end

  // Read the channel state and classify the sample
  assign open_now = bunch_open[in_slot];
  assign count_now = bunch_count[in_slot];
  assign sum_now = running_sum[in_slot];
  assign coding = in_valid & in_active;
  assign start = coding & in_in_bunch & ~truncating_now & ~open_now;
  assign proceed = coding & in_in_bunch & ~truncating_now & open_now;
  assign finish = coding & ~in_in_bunch & ~truncating_now & open_now;
  assign cut = coding & truncating_now & open_now;

  // Map the difference and pick k from the running sum
  assign difference = {1'b0, in_sample} - {1'b0, in_previous};
  assign zigzag = {difference[9:0], 1'b0} ^ {11{difference[10]}};

  always_comb begin
    parameter_k = 4'd0;
    for (int i = 0; i < 9; i++) begin
      if (sum_now[4+i]) begin
        parameter_k = 4'(i + 1);
      end
    end
  end

  // Close every open bunch after the last slot before a tagged period
  // The end markers follow all slots of the period in channel order, because
  // a receiver gives each codeword to the open bunch with the lowest next
  // sample time and channel. Three items go out per cycle: the end markers,
  // the heartbeat marker and the pad. The idle slots leave room for them.
  assign close_start = in_end & in_active & in_next_tag;
  assign close_now = close_start | closing;
  assign group = closing ? close_group : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
      close_group <= '0;
    end else if (close_now) begin
      closing <= group != 2'(GROUPS - 1);
      close_group <= group + 2'd1;
    end
  end

  // Collect the codewords of this cycle
  always_comb begin
    int slot_index;
    int filled;
    items = '0;
    filled = 0;
    slot_index = 0;
    if (start) begin
      items[0].kind = ITEM_HEADER;
      items[1].kind = ITEM_RAW;
    end else if (proceed) begin
      items[0].kind = ITEM_DIFFERENCE;
    end else if (finish | cut) begin
      items[0].kind = ITEM_END;
      items[0].trunc = cut;
      items[0].count = count_now;
    end else if (close_now) begin
      for (int j = 0; j < 3; j++) begin
        slot_index = 3 * int'(group) + j;
        if (slot_index < N_CH) begin
          if (bunch_open[slot_index]) begin
            items[filled].kind = ITEM_END;
            items[filled].count = bunch_count[slot_index];
            filled++;
          end
        end else if (slot_index == N_CH) begin
          items[filled].kind = ITEM_BEAT;
          filled++;
        end else if (slot_index == N_CH + 1) begin
          items[filled].kind = ITEM_PAD;
          items[filled].trunc = segment_truncated;
          filled++;
        end
      end
    end
  end

  // Update the bunch state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bunch_open <= '0;
      bunch_count <= '0;
    end else if (in_valid) begin
      bunch_open[in_slot] <= start | proceed;
      if (start) begin
        bunch_count[in_slot] <= 13'd1;
      end else if (proceed) begin
        bunch_count[in_slot] <= count_now + 13'd1;
      end
    end else if (close_now) begin
      for (int j = 0; j < 3; j++) begin
        if (3 * int'(group) + j < N_CH) begin
          bunch_open[3 * int'(group) + j] <= 1'b0;
        end
      end
    end
  end

  // Track the segment's truncation flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_truncated <= 1'b0;
    end else if (cut) begin
      segment_truncated <= 1'b1;
    end else if (close_now && int'(group) == (N_CH + 1) / 3) begin
      segment_truncated <= 1'b0;
    end
  end

  // Register the classified sample
  // The B revision gates the D input of mean_update with a compare on
  // count_now, so keep both in this stage with shallow logic between them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
      split_slot <= '0;
      split_zigzag <= '0;
      split_k <= '0;
      split_sum <= '0;
      split_clear <= 1'b0;
      split_restart <= 1'b0;
      mean_update <= 1'b0;
      split_items <= '0;
      split_fields <= '0;
      truncated_set <= 1'b0;
    end else begin
      split_valid <= in_valid | close_now;
      split_slot <= in_slot;
      split_zigzag <= zigzag;
      split_k <= parameter_k;
      split_sum <= sum_now;
      split_clear <= in_valid & ~in_active;
      split_restart <= close_start;
      mean_update <= proceed;
      truncated_set <= cut;
      split_items <= items;
      split_fields.slot <= in_slot;
      split_fields.time_stamp <= in_time;
      split_fields.sample <= in_sample;
    end
  end

  // Split z into quotient and remainder
  assign quotient_full = split_zigzag >> split_k;
  assign remainder_left = 24'({split_zigzag, 24'd0} >> split_k);

  // Update the running sum with each difference sent
  // Every heartbeat period starts from a cleared sum, so that a receiver can
  // decode its segment without the one before.
  assign sum_next = split_sum - (split_sum >> 2) + 13'(split_zigzag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_sum <= '0;
    end else if (split_restart) begin
      running_sum <= '0;
    end else if (split_clear) begin
      running_sum[split_slot] <= '0;
    end else if (mean_update) begin
      running_sum[split_slot] <= sum_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      form_valid <= 1'b0;
      form_items <= '0;
      form_fields <= '0;
      form_quotient <= '0;
      form_escape <= 1'b0;
      form_remainder <= '0;
      form_k <= '0;
      form_zigzag <= '0;
    end else begin
      form_valid <= split_valid;
      form_items <= split_items;
      form_fields <= split_fields;
      form_quotient <= quotient_full[2:0];
      form_escape <= |quotient_full[10:3];
      form_remainder <= remainder_left;
      form_k <= split_k;
      form_zigzag <= split_zigzag;
    end
  end

  // Form the codewords
  assign rice_data = ~(24'hFFFFFF >> form_quotient) | (form_remainder >> ({1'b0, form_quotient} + 4'd1));
  assign rice_length = 5'(form_quotient) + 5'd1 + 5'(form_k);

  always_comb begin
    difference_word = '0;
    if (form_escape) begin
      difference_word.len = 5'd21;
      difference_word.data = {8'hFF, 2'b10, form_zigzag, 3'b000};
    end else begin
      difference_word.len = rice_length;
      difference_word.data = rice_data;
    end
    header_word = '0;
    header_word.len = 5'd24;
    header_word.data = {8'hFF, 2'b00, 3'(form_fields.slot), form_fields.time_stamp};
    raw_word = '0;
    raw_word.len = 5'd10;
    raw_word.data = {form_fields.sample, 14'd0};
    beat_word = '0;
    beat_word.len = 5'd10;
    beat_word.data = {8'hFF, 2'b11, 14'd0};
    for (int k = 0; k < 3; k++) begin
      end_words[k] = '0;
      end_words[k].len = 5'd24;
      end_words[k].data = {8'hFF, 2'b01, form_items[k].trunc, form_items[k].count};
      pad_words[k] = '0;
      pad_words[k].pad = 1'b1;
      pad_words[k].trunc = form_items[k].trunc;
    end
  end

  // Put the items on the FIFO write ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      write_entries <= '0;
    end else begin
      write_count <= 2'(form_items[0].kind != ITEM_NONE) + 2'(form_items[1].kind != ITEM_NONE) + 2'(form_items[2].kind != ITEM_NONE);
      case (form_items[0].kind)
        ITEM_HEADER: write_entries[0] <= header_word;
        ITEM_DIFFERENCE: write_entries[0] <= difference_word;
        ITEM_BEAT: write_entries[0] <= beat_word;
        ITEM_PAD: write_entries[0] <= pad_words[0];
        default: write_entries[0] <= end_words[0];
      endcase
      case (form_items[1].kind)
        ITEM_RAW: write_entries[1] <= raw_word;
        ITEM_BEAT: write_entries[1] <= beat_word;
        ITEM_PAD: write_entries[1] <= pad_words[1];
        default: write_entries[1] <= end_words[1];
      endcase
      case (form_items[2].kind)
        ITEM_BEAT: write_entries[2] <= beat_word;
        ITEM_PAD: write_entries[2] <= pad_words[2];
        default: write_entries[2] <= end_words[2];
      endcase
    end
  end

  assign busy = closing | split_valid | form_valid | write_count != 2'd0 | truncated_set;

  // Check that no slot arrives while the bunches are being closed
  assert property (@(posedge clk) disable iff (!rst_n) !(closing & (in_valid | in_end)));

endmodule
