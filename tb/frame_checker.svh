// Link frame decoder and checker

  // Frame state, cleared by a core reset
  bit [15:0] frame_words[$];
  int frame_start_edges[$];
  int frame_end_edges[$];
  int frames_started = 0;
  int frames_done = 0;
  int check_last_hb = 0;
  int check_last_tag = 0;
  bit [3:0] check_enable = 4'hF;
  int rice_sum[CHANNELS];
  bit [3:0] period_enable[$];

  // Totals over the whole run
  int frames_checked = 0;
  int samples_checked = 0;
  int truncated_bunches = 0;
  bit [N_LANES-1:0] lanes_truncated = '0;
  int merged_frames = 0;
  int empty_segments = 0;
  int cut_by_disable = 0;
  int escapes_seen = 0;
  int heartbeat_phase_seen[SLOTS];

  // Frame records for the figures
  int record_samples[$];
  int record_first_period[$];
  int record_end_period[$];
  int record_words[$];
  real record_end_time[$];

  // Segment decoder scratch
  int seg_word;
  int seg_bits;
  int seg_pos;
  int seg_first;
  int seg_end;
  int seg_lane;
  bit seg_failed;
  bit seg_truncated;
  int seg_samples;
  int seg_next[N_CH];
  int seg_start[N_CH];
  int seg_count[N_CH];
  int seg_prev[N_CH];
  bit [N_CH-1:0] seg_decoded[];
  bit seg_trunc_end[];

  // CRC-32/MPEG-2 over one 16-bit word, most significant bit first
  function automatic bit [31:0] crc_word(bit [31:0] crc, bit [15:0] word, int width = 16);
    for (int i = width - 1; i >= 0; i--) begin
      bit feedback;
      feedback = crc[31] ^ word[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc = crc ^ 32'h04C11DB7;
    end
    return crc;
  endfunction

  // Check the CRC routine against the catalogue value of "123456789"
  function automatic void check_crc_routine();
    string text;
    bit [31:0] crc;
    text = "123456789";
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < text.len(); i++) crc = crc_word(crc, {8'h00, text[i]}, 8);
    if (crc != 32'h0376E6E7) fail($sformatf("bench CRC routine gives %08h for the check string, not 0376e6e7", crc));
  endfunction

  // Samples as driven and as the lane must see them
  function automatic int sample_raw(int channel, int period);
    return int'(acc_data[period][channel * 10 +: 10]);
  endfunction

  function automatic int sample_pedestal(int channel, int period);
    return int'(cfg_ped_snap[acc_cfg[period]][channel * 10 +: 10]);
  endfunction

  function automatic int sample_threshold(int channel, int period);
    return int'(cfg_thr_snap[acc_cfg[period]][channel * 10 +: 10]);
  endfunction

  function automatic int sample_y(int channel, int period);
    int x;
    int pedestal;
    x = sample_raw(channel, period);
    pedestal = sample_pedestal(channel, period);
    return (x > pedestal) ? x - pedestal : 0;
  endfunction

  function automatic bit lane_enabled(int lane, int period);
    if (period >= period_enable.size()) begin
      fail($sformatf("bench: lane enable of period %0d is not known yet", period));
      return 1'b0;
    end
    return period_enable[period][lane];
  endfunction

  function automatic bit above_threshold(int channel, int period);
    if (period < 0) return 1'b0;
    if (period >= acc_edge.size()) begin
      fail($sformatf("a frame closed period %0d before period %0d was captured", period - 2, period));
      return 1'b0;
    end
    if (!lane_enabled(channel / N_CH, period)) return 1'b0;
    return sample_y(channel, period) > sample_threshold(channel, period);
  endfunction

  // Bunch rule: some sample from u-3 to u+2 is above threshold
  function automatic bit in_bunch(int channel, int period);
    if (!lane_enabled(channel / N_CH, period)) return 1'b0;
    for (int v = period - 3; v <= period + 2; v++) begin
      if (above_threshold(channel, v)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Crossing in the next two periods as driven, whatever the lane enable
  function automatic bit above_in_tail(int channel, int period);
    for (int v = period; v <= period + 1; v++) begin
      if (sample_y(channel, v) > sample_threshold(channel, v)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void set_period_enable(int from, int to, bit [3:0] value);
    while (period_enable.size() < to) period_enable.push_back(value);
    for (int period = from; period < to; period++) period_enable[period] = value;
  endfunction

  // First period whose adc_valid was accepted HB_LATENCY edges after heartbeat number
  function automatic int heartbeat_tag(int number);
    int limit;
    limit = hb_edge[number - 1] + HB_LATENCY;
    for (int period = check_last_tag; period < acc_edge.size(); period++) begin
      if (acc_edge[period] >= limit) return period;
    end
    return -1;
  endfunction

  function automatic int count_before(ref int edges[$], input int limit);
    int count;
    count = 0;
    foreach (edges[i]) if (edges[i] < limit) count++;
    return count;
  endfunction

  function automatic int rice_parameter(int sum);
    int value;
    int k;
    value = sum >> 4;
    k = 0;
    while (value != 0) begin
      k++;
      value = value >> 1;
    end
    return k;
  endfunction

  // Bit reader over the current segment
  function automatic bit [23:0] peek_bits(int count);
    bit [23:0] value;
    value = '0;
    for (int i = 0; i < count; i++) begin
      int position;
      bit b;
      position = seg_pos + i;
      b = 1'b0;
      if (position < seg_bits) b = frame_words[seg_word + position / 16][15 - position % 16];
      value = {value[22:0], b};
    end
    return value;
  endfunction

  function automatic bit [23:0] take_bits(int count);
    bit [23:0] value;
    value = peek_bits(count);
    seg_pos += count;
    return value;
  endfunction

  function automatic void trace(string message);
    if (trace_codewords) $display("  lane %0d bit %0d: %s", seg_lane, seg_pos, message);
  endfunction

  function automatic void segment_fail(string message);
    if (!seg_failed) begin
      fail($sformatf("frame %0d lane %0d bit %0d: %s", frames_checked + 1, seg_lane, seg_pos, message));
    end
    seg_failed = 1'b1;
  endfunction

  // Open bunch with the lowest (next sample time, channel)
  function automatic int lowest_open_bunch();
    int best;
    best = -1;
    for (int ch = 0; ch < N_CH; ch++) begin
      if (seg_next[ch] >= 0 && (best < 0 || seg_next[ch] < seg_next[best])) best = ch;
    end
    return best;
  endfunction

  function automatic void record_sample(int ch, int period, int y);
    int channel;
    int expected;
    channel = seg_lane * N_CH + ch;
    if (period >= seg_end) begin
      segment_fail($sformatf("channel %0d has a sample at period %0d, past the heartbeat period [%0d, %0d)", channel, period, seg_first, seg_end));
      return;
    end
    if (y < 0 || y > 1023) begin
      segment_fail($sformatf("channel %0d period %0d decodes to %0d, outside 0 to 1023", channel, period, y));
      return;
    end
    expected = sample_y(channel, period);
    if (y != expected) begin
      string nearby;
      nearby = "";
      for (int other = period - 2; other <= period + 2; other++) begin
        if (other >= 0 && other < acc_edge.size()) nearby = {nearby, $sformatf(" %0d:%0d", other, sample_y(channel, other))};
      end
      segment_fail($sformatf("channel %0d period %0d (t=%0d): decoded y=%0d, driven x=%0d with pedestal %0d gives %0d (y of nearby periods%s)",
                             channel, period, period - seg_first, y, sample_raw(channel, period),
                             sample_pedestal(channel, period), expected, nearby));
      return;
    end
    if (!in_bunch(channel, period)) begin
      segment_fail($sformatf("channel %0d period %0d was sent but lies outside the bunch rule", channel, period));
      return;
    end
    if (seg_decoded[period - seg_first][ch]) begin
      segment_fail($sformatf("channel %0d period %0d was sent twice", channel, period));
      return;
    end
    seg_decoded[period - seg_first][ch] = 1'b1;
    seg_samples++;
    seg_prev[ch] = y;
    seg_count[ch]++;
    seg_next[ch] = period + 1;
  endfunction

  function automatic void apply_difference(int ch, int z);
    int channel;
    int difference;
    channel = seg_lane * N_CH + ch;
    difference = (z % 2 == 0) ? z / 2 : -(z + 1) / 2;
    record_sample(ch, seg_next[ch], seg_prev[ch] + difference);
    rice_sum[channel] = rice_sum[channel] - (rice_sum[channel] >> 2) + z;
    if (rice_sum[channel] > 8191) segment_fail($sformatf("channel %0d running sum passed 13 bits", channel));
  endfunction

  function automatic void close_bunch(int ch, bit trunc, int count);
    int channel;
    int first;
    int last;
    channel = seg_lane * N_CH + ch;
    first = seg_start[ch];
    last = seg_next[ch] - 1;
    if (count != seg_count[ch] % 8192) begin
      segment_fail($sformatf("channel %0d bunch at period %0d holds %0d samples, end marker says %0d", channel, first, seg_count[ch], count));
    end
    if (trunc) begin
      truncated_bunches++;
      seg_truncated = 1'b1;
      seg_trunc_end[last - seg_first] = 1'b1;
      if (!allow_truncation) segment_fail($sformatf("channel %0d bunch at period %0d carries trunc in a run that never fills a buffer", channel, first));
    end else if (last != seg_end - 1 && in_bunch(channel, last + 1)) begin
      segment_fail($sformatf("channel %0d bunch at period %0d ends at %0d without trunc, but period %0d is in the bunch", channel, first, last, last + 1));
    end
    if (!allow_truncation && first != seg_first && in_bunch(channel, first - 1)) begin
      segment_fail($sformatf("channel %0d bunch starts at period %0d, but period %0d is in the bunch", channel, first, first - 1));
    end
    seg_next[ch] = -1;
  endfunction

  // Decode one lane segment and check it against the driven samples
  function automatic void check_segment(int lane, int word, int length, int first, int stop);
    int span;
    seg_lane = lane;
    seg_word = word;
    seg_bits = length * 64;
    seg_pos = 0;
    seg_first = first;
    seg_end = stop;
    seg_failed = 1'b0;
    seg_truncated = 1'b0;
    seg_samples = 0;
    span = stop - first;
    seg_decoded = new[span + 1];
    seg_trunc_end = new[span + 1];
    foreach (seg_decoded[i]) seg_decoded[i] = '0;
    foreach (seg_trunc_end[i]) seg_trunc_end[i] = 1'b0;
    // A segment decodes alone: no bunch open and running sums cleared
    for (int ch = 0; ch < N_CH; ch++) begin
      seg_next[ch] = -1;
      rice_sum[lane * N_CH + ch] = 0;
    end

    // Walk the codewords
    while (!seg_failed) begin
      bit [23:0] bits;
      int target;
      if (seg_pos + 10 > seg_bits) begin
        segment_fail("segment ends without a heartbeat marker");
        break;
      end
      bits = peek_bits(10);
      if (bits[9:2] == 8'hFF) begin
        case (bits[1:0])
          2'b00: begin
            bit [23:0] header;
            int ch;
            int period;
            if (seg_pos + 24 > seg_bits) begin
              segment_fail("header runs past the segment");
              break;
            end
            header = take_bits(24);
            ch = int'(header[13:11]);
            period = first + int'(header[10:0]);
            if (int'(header[10:0]) >= span) begin
              segment_fail($sformatf("header time %0d lies outside the heartbeat period of %0d sample periods", header[10:0], span));
              break;
            end
            if (seg_next[ch] >= 0) begin
              segment_fail($sformatf("header for channel %0d while its bunch is open", lane * N_CH + ch));
              break;
            end
            for (int other = 0; other < N_CH; other++) begin
              if (seg_next[other] >= 0 && (seg_next[other] < period || (seg_next[other] == period && other < ch))) begin
                segment_fail($sformatf("header for channel %0d at period %0d comes before the codeword of channel %0d for period %0d",
                                       lane * N_CH + ch, period, lane * N_CH + other, seg_next[other]));
              end
            end
            if (seg_pos + 10 > seg_bits) begin
              segment_fail("raw sample runs past the segment");
              break;
            end
            seg_start[ch] = period;
            seg_count[ch] = 0;
            trace($sformatf("header channel %0d t %0d (period %0d)", lane * N_CH + ch, header[10:0], period));
            record_sample(ch, period, int'(take_bits(10)));
          end
          2'b01: begin
            bit [23:0] marker;
            if (seg_pos + 24 > seg_bits) begin
              segment_fail("end marker runs past the segment");
              break;
            end
            marker = take_bits(24);
            target = lowest_open_bunch();
            if (target < 0) begin
              segment_fail("end marker with no bunch open");
              break;
            end
            trace($sformatf("end marker trunc %0d count %0d for channel %0d", marker[13], marker[12:0], lane * N_CH + target));
            close_bunch(target, marker[13], int'(marker[12:0]));
          end
          2'b10: begin
            bit [23:0] escape;
            int z;
            if (seg_pos + 21 > seg_bits) begin
              segment_fail("escape runs past the segment");
              break;
            end
            escape = take_bits(21);
            z = int'(escape[10:0]);
            target = lowest_open_bunch();
            if (target < 0) begin
              segment_fail("escape with no bunch open");
              break;
            end
            if (z > 2046) segment_fail($sformatf("escape carries z=%0d", z));
            if ((z >> rice_parameter(rice_sum[lane * N_CH + target])) < 8) begin
              segment_fail($sformatf("channel %0d sends z=%0d as an escape, though k=%0d codes it", lane * N_CH + target, z,
                                     rice_parameter(rice_sum[lane * N_CH + target])));
            end
            escapes_seen++;
            trace($sformatf("escape z %0d for channel %0d period %0d", z, lane * N_CH + target, seg_next[target]));
            apply_difference(target, z);
          end
          default: begin
            int rest;
            for (int ch = 0; ch < N_CH; ch++) begin
              if (seg_next[ch] >= 0) segment_fail($sformatf("channel %0d bunch still open at the heartbeat marker", lane * N_CH + ch));
            end
            seg_pos += 10;
            trace("heartbeat marker");
            rest = (64 - seg_pos % 64) % 64;
            if (seg_pos + rest != seg_bits) begin
              segment_fail($sformatf("heartbeat marker ends at bit %0d of a %0d-bit segment", seg_pos, seg_bits));
            end else if (rest > 0 && peek_bits(rest > 24 ? 24 : rest) != 0) begin
              segment_fail("padding after the heartbeat marker is not zero");
            end else begin
              for (int i = 24; i < rest; i++) begin
                if (frame_words[seg_word + (seg_pos + i) / 16][15 - (seg_pos + i) % 16]) segment_fail("padding after the heartbeat marker is not zero");
              end
            end
            break;
          end
        endcase
      end else begin
        // Rice codeword
        int q;
        int k;
        int channel;
        int remainder;
        target = lowest_open_bunch();
        if (target < 0) begin
          segment_fail($sformatf("codeword %06b... with no bunch open", bits[9:4]));
          break;
        end
        channel = lane * N_CH + target;
        k = rice_parameter(rice_sum[channel]);
        q = 0;
        while (bits[9 - q]) q++;
        if (seg_pos + q + 1 + k > seg_bits) begin
          segment_fail("Rice codeword runs past the segment");
          break;
        end
        seg_pos += q + 1;
        remainder = (k > 0) ? int'(take_bits(k)) : 0;
        trace($sformatf("rice q %0d k %0d z %0d for channel %0d period %0d", q, k, (q << k) | remainder, channel, seg_next[target]));
        apply_difference(target, (q << k) | remainder);
      end
    end

    // Every sample in a bunch was sent, unless the lane was truncating
    if (!seg_failed) begin
      for (int period = first; period < stop; period++) begin
        bit any;
        any = seg_decoded[period - first] != 0;
        for (int ch = 0; ch < N_CH; ch++) begin
          if (!seg_failed && in_bunch(lane * N_CH + ch, period) && !seg_decoded[period - first][ch]) begin
            bit excused;
            excused = 1'b0;
            if (allow_truncation && !any) begin
              int q;
              q = period - 1;
              while (q >= first && seg_decoded[q - first] == 0) q--;
              excused = (q < first) || seg_trunc_end[q - first];
            end
            if (!excused) begin
              segment_fail($sformatf("channel %0d period %0d (t=%0d) is in a bunch but was not sent",
                                     lane * N_CH + ch, period, period - first));
            end
          end
        end
        if (seg_trunc_end[period - first] && period + 1 < stop && seg_decoded[period + 1 - first] != 0) begin
          segment_fail($sformatf("lane kept coding at period %0d after a bunch was truncated at %0d", period + 1, period));
        end
      end
    end
  endfunction

  // Check a whole frame once its last word is in
  function automatic void check_frame();
    int count;
    int number;
    int lengths[N_LANES];
    int total;
    int first;
    int stop;
    int word;
    int frame_samples;
    bit merged;
    bit [15:0] flags;
    bit [31:0] crc;
    bit [3:0] next_enable;

    count = frame_words.size();
    if (count < 8) begin
      fail($sformatf("frame of %0d words is shorter than a header and CRC", count));
      return;
    end
    number = int'(frame_words[0]);
    flags = frame_words[1];
    total = 0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      lengths[lane] = int'(frame_words[2 + lane]);
      if (lengths[lane] > SEGMENT_MAX) fail($sformatf("frame HB_NUMBER %0d: lane %0d length %0d is over %0d", number, lane, lengths[lane], SEGMENT_MAX));
      total += lengths[lane];
    end
    if (count != 8 + 4 * total) begin
      fail($sformatf("frame HB_NUMBER %0d has %0d words, its lengths %0d %0d %0d %0d need %0d",
                     number, count, lengths[0], lengths[1], lengths[2], lengths[3], 8 + 4 * total));
      return;
    end

    // CRC over header and segments
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < count - 2; i++) crc = crc_word(crc, frame_words[i]);
    if (crc != {frame_words[count - 2], frame_words[count - 1]}) begin
      fail($sformatf("frame HB_NUMBER %0d: CRC %04h%04h, expected %08h", number, frame_words[count - 2], frame_words[count - 1], crc));
      return;
    end

    // Heartbeat that closed the period
    if (number <= check_last_hb || number > hb_edge.size()) begin
      fail($sformatf("frame HB_NUMBER %0d follows HB_NUMBER %0d, with %0d heartbeats driven since the core reset",
                     number, check_last_hb, hb_edge.size()));
      return;
    end
    merged = (number - check_last_hb) > 1;
    if (flags[14] != merged) begin
      fail($sformatf("frame HB_NUMBER %0d after HB_NUMBER %0d has merged flag %0d", number, check_last_hb, flags[14]));
    end
    check_heartbeat_rules(number);
    stop = heartbeat_tag(number);
    first = check_last_tag;
    if (stop < 0) begin
      fail($sformatf("frame HB_NUMBER %0d arrived before its tagged period was captured", number));
      return;
    end
    if (stop <= first) begin
      fail($sformatf("frame HB_NUMBER %0d: heartbeat period [%0d, %0d) is empty", number, first, stop));
      return;
    end
    if (stop - first >= 2048) fail("bench: heartbeat period longer than 2048 sample periods");
    if (trace_codewords) begin
      $display("frame HB_NUMBER %0d: periods %0d to %0d, heartbeat edge %0d, tagged period accepted at edge %0d (previous at %0d), lengths %0d %0d %0d %0d",
               number, first, stop - 1, hb_edge[number - 1], acc_edge[stop], acc_edge[stop - 1], lengths[0], lengths[1], lengths[2], lengths[3]);
    end
    if (hb_ctrl_unsure[number - 1]) fail($sformatf("bench: CTRL was written while heartbeat %0d was taken", number));
    next_enable = hb_ctrl[number - 1];
    set_period_enable(first, stop, check_enable);
    set_period_enable(stop, stop + 3, next_enable);
    if (merged) merged_frames++;
    if (acc_edge[stop] - hb_edge[number - 1] - HB_LATENCY < SLOTS && acc_edge[stop] - hb_edge[number - 1] >= HB_LATENCY) begin
      heartbeat_phase_seen[acc_edge[stop] - hb_edge[number - 1] - HB_LATENCY]++;
    end

    // Flags
    if (flags[15] || flags[13:12] != 0 || flags[7:4] != 0) fail($sformatf("frame HB_NUMBER %0d: reserved flag bits set in %04h", number, flags));
    if (flags[11:8] != check_enable) begin
      fail($sformatf("frame HB_NUMBER %0d: active lanes %04b, CTRL at the heartbeat that opened the period gives %04b", number, flags[11:8], check_enable));
    end

    // Segments in lane order
    word = 6;
    frame_samples = 0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (!check_enable[lane]) begin
        if (lengths[lane] != 0) fail($sformatf("frame HB_NUMBER %0d: disabled lane %0d sends %0d words", number, lane, lengths[lane]));
        if (flags[lane]) fail($sformatf("frame HB_NUMBER %0d: disabled lane %0d marked truncated", number, lane));
        for (int ch = 0; ch < N_CH; ch++) rice_sum[lane * N_CH + ch] = 0;
        empty_segments++;
      end else if (lengths[lane] == 0) begin
        fail($sformatf("frame HB_NUMBER %0d: enabled lane %0d sends an empty segment", number, lane));
      end else begin
        check_segment(lane, word, lengths[lane], first, stop);
        frame_samples += seg_samples;
        if (flags[lane] != seg_truncated) begin
          fail($sformatf("frame HB_NUMBER %0d: lane %0d truncated flag %0d, segment trunc markers %0d", number, lane, flags[lane], seg_truncated));
        end
        if (seg_truncated) lanes_truncated[lane] = 1'b1;
        if (!next_enable[lane]) begin
          for (int ch = 0; ch < N_CH; ch++) begin
            if (seg_decoded[stop - 1 - first][ch] && in_bunch(lane * N_CH + ch, stop - 1) && above_in_tail(lane * N_CH + ch, stop)) cut_by_disable++;
          end
        end
      end
      word += 4 * lengths[lane];
    end

    check_last_hb = number;
    check_last_tag = stop;
    check_enable = next_enable;
    frames_checked++;
    samples_checked += frame_samples;
    record_samples.push_back(frame_samples);
    record_first_period.push_back(first);
    record_end_period.push_back(stop);
    record_words.push_back(count);
    record_end_time.push_back($realtime);
  endfunction

  // Each heartbeat from the last frame's to this one's was merged or taken by rule
  function automatic void check_heartbeat_rules(int number);
    int accepted_before;
    int last_edge;
    accepted_before = frames_done;
    last_edge = (check_last_hb > 0) ? hb_edge[check_last_hb - 1] : -1;
    for (int i = check_last_hb + 1; i <= number; i++) begin
      bit spaced;
      int waiting_most;
      int waiting_least;
      spaced = (check_last_hb == 0) || (hb_edge[i - 1] - last_edge >= HB_MIN_CYCLES);
      waiting_most = accepted_before - count_before(frame_end_edges, hb_edge[i - 1] + 1);
      // A frame offered but not yet taken may count as sent, hence the extra one
      waiting_least = accepted_before - count_before(frame_start_edges, hb_edge[i - 1] + HB_LATENCY + 4) - 1;
      if (i < number) begin
        if (spaced && waiting_most < MAX_PENDING) begin
          fail($sformatf("heartbeat %0d was merged, though it came %0d cycles after heartbeat %0d with at most %0d periods waiting",
                         i, hb_edge[i - 1] - last_edge, check_last_hb, waiting_most));
        end
      end else begin
        if (!spaced) begin
          fail($sformatf("heartbeat %0d closed a period only %0d cycles after heartbeat %0d", i, hb_edge[i - 1] - last_edge, check_last_hb));
        end
        if (waiting_least >= MAX_PENDING) begin
          fail($sformatf("heartbeat %0d closed a period while at least %0d periods were waiting", i, waiting_least));
        end
      end
    end
  endfunction
