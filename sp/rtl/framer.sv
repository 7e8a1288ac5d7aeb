// Frame builder and link source
module framer
  import bloedite_pkg::*;
#(
  parameter int N_LANES = 4
) (
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  beat_t                     beat_in,
  input  regbus_t                   regbus_in,
  input  descriptor_t [N_LANES-1:0] desc_in,
  input  readout_t                  readout_in,
  output request_t                  request_out,
  output regreturn_t                regreturn_out,
  input  logic                      link_ready,
  output logic                      link_valid,
  output logic [15:0]               link_data,
  output logic                      link_last
);

  localparam int SLOT_W = $clog2(DESC_DEPTH);
  localparam int PTR_W = SLOT_W + 1;
  localparam int LANE_W = $bits(request_out.lane);
  localparam int LENGTH_W = 10;
  localparam int TOTAL_W = $clog2(N_LANES * 1024);
  localparam int DATA_DEPTH = 8;
  localparam int DATA_SLOT_W = $clog2(DATA_DEPTH);
  localparam int DATA_PTR_W = DATA_SLOT_W + 1;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    DATA,
    CRC_HIGH,
    CRC_LOW
  } state_t;

  logic clk;

  logic [15:0]         info_number [DESC_DEPTH];
  logic                info_merged [DESC_DEPTH];
  logic [N_LANES-1:0]  info_active [DESC_DEPTH];
  logic [PTR_W-1:0]    info_write;
  logic [N_LANES-1:0]  period_active;

  logic [LENGTH_W-1:0] seg_length [N_LANES][DESC_DEPTH];
  logic                seg_trunc [N_LANES][DESC_DEPTH];
  logic [PTR_W-1:0]    desc_write [N_LANES];
  logic [LENGTH_W-1:0] last_end [N_LANES];

  logic [PTR_W-1:0]    fetch_ptr;
  logic [SLOT_W-1:0]   fetch_slot;
  logic                fetch_ready;
  logic                fetch_busy;
  logic [LANE_W-1:0]   fetch_lane;
  logic [LANE_W-1:0]   fetch_next_lane;
  logic [LENGTH_W-1:0] fetch_next_length;
  logic [LENGTH_W-1:0] fetch_left;
  logic                fetch_issue;

  logic [63:0]         data_entry [DATA_DEPTH];
  logic [DATA_PTR_W-1:0] data_write;
  logic [DATA_PTR_W-1:0] data_read;
  logic [DATA_PTR_W-1:0] credits_used;
  logic                data_present;
  logic                data_pop;
  logic [63:0]         data_head;

  logic [PTR_W-1:0]    out_ptr;
  logic [SLOT_W-1:0]   out_slot;
  logic                out_ready;
  logic                frame_has_data;
  logic                frame_start;
  state_t              state;
  logic [LANE_W-1:0]   header_index;
  logic [LANE_W-1:0]   header_lane;
  logic [LENGTH_W-1:0] header_length;
  logic [15:0]         header_flags;
  logic [TOTAL_W-1:0]  data_left;
  logic [1:0]          quarter;
  logic                done_merged;
  logic                done_truncated;
  logic                frame_truncated;

  logic                word_valid;
  logic [15:0]         word_data;
  logic                word_last;
  logic                word_ready;
  logic                word_push;
  logic [31:0]         crc;
  logic [31:0]         crc_seed;
  logic [31:0]         crc_next;
  logic                frame_sent;

  clock_gate u_cg (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // Record each closed period at its tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < DESC_DEPTH; slot++) begin
        info_number[slot] <= '0;
        info_merged[slot] <= 1'b0;
        info_active[slot] <= '0;
      end
      info_write <= '0;
      period_active <= '1;
    end else if (beat_in.tag) begin
      info_number[info_write[SLOT_W-1:0]] <= beat_in.hb_number;
      info_merged[info_write[SLOT_W-1:0]] <= beat_in.merged;
      info_active[info_write[SLOT_W-1:0]] <= period_active;
      info_write <= info_write + 1'b1;
      period_active <= beat_in.active[N_LANES-1:0];
    end
  end

  // Turn each lane descriptor into a segment length
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        for (int slot = 0; slot < DESC_DEPTH; slot++) begin
          seg_length[lane][slot] <= '0;
          seg_trunc[lane][slot] <= 1'b0;
        end
        desc_write[lane] <= '0;
        last_end[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (desc_in[lane].push) begin
          if (desc_in[lane].empty) begin
            seg_length[lane][desc_write[lane][SLOT_W-1:0]] <= '0;
            seg_trunc[lane][desc_write[lane][SLOT_W-1:0]] <= 1'b0;
          end else begin
            seg_length[lane][desc_write[lane][SLOT_W-1:0]] <= desc_in[lane].end_ptr - last_end[lane];
            seg_trunc[lane][desc_write[lane][SLOT_W-1:0]] <= desc_in[lane].trunc;
            last_end[lane] <= desc_in[lane].end_ptr;
          end
          desc_write[lane] <= desc_write[lane] + 1'b1;
        end
      end
    end
  end

  // Find frames whose every descriptor has arrived
  always_comb begin
    out_ready = info_write != out_ptr;
    fetch_ready = 1'b1;
    for (int lane = 0; lane < N_LANES; lane++) begin
      out_ready = out_ready && desc_write[lane] != out_ptr;
      fetch_ready = fetch_ready && desc_write[lane] != fetch_ptr;
    end
  end

  // Walk the lanes of the fetched frame
  assign fetch_slot = fetch_ptr[SLOT_W-1:0];
  assign fetch_next_lane = fetch_busy ? fetch_lane + 1'b1 : '0;

  // Leave a cycle after every request, since each lane's buffer has one
  // port and its queued words are written in the cycles between reads.
  assign fetch_issue = fetch_busy && fetch_left != '0 && credits_used != DATA_PTR_W'(DATA_DEPTH) && !request_out.valid;

  always_comb begin
    fetch_next_length = '0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (fetch_next_lane == LANE_W'(lane)) begin
        fetch_next_length = seg_length[lane][fetch_slot];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_ptr <= '0;
      fetch_busy <= 1'b0;
      fetch_lane <= '0;
      fetch_left <= '0;
    end else if (!fetch_busy) begin
      if (fetch_ready) begin
        fetch_busy <= 1'b1;
        fetch_lane <= fetch_next_lane;
        fetch_left <= fetch_next_length;
      end
    end else if (fetch_left == '0) begin
      if (fetch_lane == LANE_W'(N_LANES - 1)) begin
        fetch_busy <= 1'b0;
        fetch_ptr <= fetch_ptr + 1'b1;
      end else begin
        fetch_lane <= fetch_next_lane;
        fetch_left <= fetch_next_length;
      end
    end else if (fetch_issue) begin
      fetch_left <= fetch_left - 1'b1;
    end
  end

  // Send read requests and frame completions west
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_out <= '0;
    end else begin
      request_out.valid <= fetch_issue;
      request_out.lane <= fetch_lane;
      request_out.frame_done <= frame_sent;
    end
  end

  // Count words requested and not yet taken, which keeps room for every word in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_used <= '0;
    end else if (fetch_issue && !data_pop) begin
      credits_used <= credits_used + 1'b1;
    end else if (!fetch_issue && data_pop) begin
      credits_used <= credits_used - 1'b1;
    end
  end

  // Queue returned buffer words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < DATA_DEPTH; slot++) begin
        data_entry[slot] <= '0;
      end
      data_write <= '0;
    end else if (readout_in.valid) begin
      data_entry[data_write[DATA_SLOT_W-1:0]] <= readout_in.data;
      data_write <= data_write + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_read <= '0;
    end else if (data_pop) begin
      data_read <= data_read + 1'b1;
    end
  end

  assign data_present = data_write != data_read;
  assign data_head = data_entry[data_read[DATA_SLOT_W-1:0]];

  // Assemble the header fields of the frame being sent
  assign out_slot = out_ptr[SLOT_W-1:0];
  assign header_lane = header_index - LANE_W'(2);

  always_comb begin
    header_length = '0;
    frame_has_data = 1'b0;
    header_flags = '0;
    header_flags[14] = info_merged[out_slot];
    header_flags[15] = frame_truncated;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (header_lane == LANE_W'(lane)) begin
        header_length = seg_length[lane][out_slot];
      end
      frame_has_data = frame_has_data || seg_length[lane][out_slot] != '0;
      header_flags[8 + lane] = info_active[out_slot][lane];
      header_flags[lane] = seg_trunc[lane][out_slot];
    end
  end

  // Start a frame only with its first word at hand, so that no idle cycle falls inside it
  assign frame_start = out_ready && (data_present || !frame_has_data);

  // Pick the next link word
  always_comb begin
    word_valid = 1'b1;
    word_last = 1'b0;
    case (state)
      IDLE: begin
        word_valid = frame_start;
        word_data = info_number[out_slot];
      end
      HEADER: begin
        if (header_index == LANE_W'(1)) begin
          word_data = header_flags;
        end else begin
          word_data = 16'(header_length);
        end
      end
      DATA: begin
        word_valid = data_present;
        word_data = data_head[{~quarter, 4'd0} +: 16];
      end
      CRC_HIGH: begin
        word_data = crc[31:16];
      end
      default: begin
        word_data = crc[15:0];
        word_last = 1'b1;
      end
    endcase
  end

  assign word_push = word_valid && word_ready;
  assign data_pop = word_push && state == DATA && quarter == 2'd3;

  // Step through header, segments and CRC
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      header_index <= '0;
      data_left <= '0;
      quarter <= '0;
      out_ptr <= '0;
      done_merged <= 1'b0;
      done_truncated <= 1'b0;
    end else if (word_push) begin
      case (state)
        IDLE: begin
          state <= HEADER;
          header_index <= LANE_W'(1);
          data_left <= '0;
        end
        HEADER: begin
          header_index <= header_index + 1'b1;
          if (header_index != LANE_W'(1)) begin
            data_left <= data_left + TOTAL_W'(header_length);
          end
          if (header_index == LANE_W'(N_LANES + 1)) begin
            if (data_left != '0 || header_length != '0) begin
              state <= DATA;
            end else begin
              state <= CRC_HIGH;
            end
          end
        end
        DATA: begin
          quarter <= quarter + 1'b1;
          if (quarter == 2'd3) begin
            data_left <= data_left - 1'b1;
            if (data_left == TOTAL_W'(1)) begin
              state <= CRC_HIGH;
            end
          end
        end
        CRC_HIGH: begin
          state <= CRC_LOW;
          out_ptr <= out_ptr + 1'b1;
          done_merged <= info_merged[out_slot];
          done_truncated <= frame_truncated;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Mark a frame that holds a truncated bunch in any lane
  always_comb begin
    frame_truncated = 1'b0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      frame_truncated = frame_truncated | seg_trunc[lane][out_slot];
    end
  end

  // Run the CRC over header and segment words
  assign crc_seed = (state == IDLE) ? CRC_INIT : crc;

  crc32_d16 u_crc (
    .crc_in  (crc_seed),
    .data    (word_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
    end else if (word_push && state != CRC_HIGH && state != CRC_LOW) begin
      crc <= crc_next;
    end
  end

  link_output u_link (
    .clk        (clk),
    .rst_n      (rst_n),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_last  (word_last),
    .word_ready (word_ready),
    .link_ready (link_ready),
    .link_valid (link_valid),
    .link_data  (link_data),
    .link_last  (link_last),
    .frame_sent (frame_sent)
  );

  framer_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .regbus_in     (regbus_in),
    .frame_sent    (frame_sent),
    .frame_merged  (done_merged),
    .frame_truncated (done_truncated),
    .regreturn_out (regreturn_out)
  );

  // Check the queue bounds that the heartbeat acceptance rule guarantees
  always_ff @(posedge clk) begin
    if (beat_in.tag) begin
      assert (info_write - out_ptr != PTR_W'(DESC_DEPTH));
    end
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (desc_in[lane].push) begin
        assert (desc_write[lane] - out_ptr != PTR_W'(DESC_DEPTH));
      end
    end
    if (readout_in.valid) begin
      assert (data_write - data_read != DATA_PTR_W'(DATA_DEPTH));
    end
    if (state == CRC_HIGH && word_push) begin
      assert (fetch_ptr != out_ptr);
    end
  end

endmodule
