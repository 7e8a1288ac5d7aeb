diff -ruN a/model/bunch_oracle.py b/model/bunch_oracle.py
--- a/model/bunch_oracle.py
+++ b/model/bunch_oracle.py
@@ -19,11 +19,19 @@
     for channel in range(N_CHANNELS):
         y = [max(samples[p][channel] - pedestals[channel], 0) for p in range(periods)]
 
-        # Widen every crossing into its bunch
+        # Latest disabled period at or before each period
+        latest_disabled = []
+        for p in range(periods):
+            latest_disabled.append(p if not enabled(channel, p) else (latest_disabled[-1] if p else -1))
+
+        # Widen every crossing into its bunch, but not past a disabled period
+        # after it, since later samples count every sample before that period
+        # as below threshold
         members = set()
         for p in range(periods):
             if enabled(channel, p) and y[p] > thresholds[channel]:
-                members.update(range(p - 2, p + 4))
+                members.update(range(p - 2, p + 1))
+                members.update(u for u in range(p + 1, min(p + 4, periods)) if latest_disabled[u] < p)
 
         # Keep what is coded, enabled and framed
         for p in sorted(members):
diff -ruN a/model/lane_coder.py b/model/lane_coder.py
--- a/model/lane_coder.py
+++ b/model/lane_coder.py
@@ -36,8 +36,14 @@
     y = [[pedestal_subtract(samples[p][c], pedestals[c]) for c in range(N_CH)] for p in range(periods)]
     above = [[enabled[p] and y[p][c] > thresholds[c] for c in range(N_CH)] for p in range(periods)]
 
+    # Latest disabled period at or before each period. A sample after a
+    # disabled heartbeat period counts every sample before it as below.
+    latest_disabled = []
+    for p in range(periods):
+        latest_disabled.append(p if not enabled[p] else (latest_disabled[-1] if p else -1))
+
     def in_bunch(period, channel):
-        first = max(period - 3, 0)
+        first = max(period - 3, latest_disabled[period] + 1, 0)
         last = min(period + 2, periods - 1)
         return any(above[u][channel] for u in range(first, last + 1))
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -344,6 +344,55 @@
     assert [(b.start, b.count) for b in lane_bunches(decoded, 2, 1)] == [(0, 5)]
 
 
+def test_lane_disabled_for_one_or_two_periods():
+    samples = flat(200)
+    samples[118][0] = 500
+    samples[119][1] = 600
+    samples[121][2] = 700
+    config = configuration({0: 100, 1: 100, 2: 100})
+    result = run(Stimulus(samples, [50, 120, 121, 180]), config, lane_enable=[0xF, 0xF, 0xE, 0xF])
+    decoded, samples_out = round_trip(result)
+    assert samples_out == result.expected
+    assert [(b.channel, b.start, b.count) for b in lane_bunches(decoded, 1, 0)] == [(0, 66, 4), (1, 67, 3), (2, 69, 1)]
+    assert lane_bunches(decoded, 2, 0) == []
+    assert [(b.channel, b.start, b.count) for b in lane_bunches(decoded, 3, 0)] == [(2, 0, 4)]
+
+    # A gap of two periods hides the crossing at 119 from period 122
+    samples[121][2] = 20
+    result = run(Stimulus(samples, [50, 120, 122, 180]), config, lane_enable=[0xF, 0xF, 0xE, 0xF])
+    decoded, samples_out = round_trip(result)
+    assert samples_out == result.expected
+    assert [(b.channel, b.start, b.count) for b in lane_bunches(decoded, 1, 0)] == [(0, 66, 4), (1, 67, 3)]
+    assert lane_bunches(decoded, 3, 0) == []
+
+
+def test_lane_disabled_in_two_short_periods_in_a_row():
+    samples = flat(200)
+    samples[119][0] = 500
+    samples[121][1] = 600
+    samples[123][2] = 700
+    config = configuration({0: 100, 1: 100, 2: 100})
+    heartbeats = [50, 120, 121, 122, 180]
+
+    # Disabled in both periods: the crossing at 121 is not seen, and period 122 starts again
+    result = run(Stimulus(samples, heartbeats), config, lane_enable=[0xF, 0xF, 0xE, 0xE, 0xF])
+    decoded, samples_out = round_trip(result)
+    assert samples_out == result.expected
+    assert [(b.channel, b.start, b.count) for b in lane_bunches(decoded, 1, 0)] == [(0, 67, 3)]
+    assert lane_bunches(decoded, 2, 0) == []
+    assert lane_bunches(decoded, 3, 0) == []
+    assert [(b.channel, b.start, b.count) for b in lane_bunches(decoded, 4, 0)] == [(2, 0, 5)]
+
+    # Enabled in the second: period 121 does not see the crossing at 119, and period 119 sees the one at 121
+    result = run(Stimulus(samples, heartbeats), config, lane_enable=[0xF, 0xF, 0xE, 0xF, 0xF])
+    decoded, samples_out = round_trip(result)
+    assert samples_out == result.expected
+    assert [(b.channel, b.start, b.count) for b in lane_bunches(decoded, 1, 0)] == [(0, 67, 3), (1, 69, 1)]
+    assert lane_bunches(decoded, 2, 0) == []
+    assert [(b.channel, b.start, b.count) for b in lane_bunches(decoded, 3, 0)] == [(1, 0, 1), (2, 0, 1)]
+    assert [(b.channel, b.start, b.count) for b in lane_bunches(decoded, 4, 0)] == [(1, 0, 3), (2, 0, 5)]
+
+
 def test_initial_period_uses_reset_enable():
     samples = flat(200)
     samples[20][16] = samples[100][16] = 400
diff -ruN a/tb/bench_runs.svh b/tb/bench_runs.svh
--- a/tb/bench_runs.svh
+++ b/tb/bench_runs.svh
@@ -1137,3 +1137,461 @@
     note($sformatf("%0d of %0d cut writes took effect", new_count, steps + 1));
     if (new_count == 0 || new_count == steps + 1) fail("bench: the sweep did not reach both outcomes of a cut write");
   endtask
+
+  // Check a frame header against its HB_NUMBER, flags and segment lengths. A length of
+  // -1 stands for any non-empty segment.
+  function automatic void expect_header(int index, int number, bit [15:0] flags, int lengths[N_LANES], string what);
+    bit [95:0] header;
+    bit agrees;
+    string seen;
+    string wanted;
+    wanted = $sformatf("HB_NUMBER %0d flags %04h lengths", number, flags);
+    foreach (lengths[lane]) begin
+      if (lengths[lane] < 0) wanted = {wanted, " >0"};
+      else wanted = {wanted, $sformatf(" %0d", lengths[lane])};
+    end
+    if (index >= frame_headers.size()) begin
+      fail($sformatf("%s: no frame arrived where %s was expected", what, wanted));
+      return;
+    end
+    header = frame_headers[index];
+    seen = $sformatf("HB_NUMBER %0d flags %04h lengths %0d %0d %0d %0d", header[95:80], header[79:64], header[63:48], header[47:32],
+                     header[31:16], header[15:0]);
+    agrees = header[95:80] == 16'(number) && header[79:64] == flags;
+    for (int lane = 0; lane < N_LANES; lane++) begin
+      int length;
+      length = int'(header[63 - 16 * lane -: 16]);
+      if (lengths[lane] < 0 ? length == 0 : length != lengths[lane]) agrees = 1'b0;
+    end
+    if (agrees) note($sformatf("%s: %s", what, seen));
+    else fail($sformatf("%s: frame %s, expected %s", what, seen, wanted));
+  endfunction
+
+  // Compare a log from the given index on with the expected lines, in any order
+  function automatic void expect_lines(ref string lines[$], input int from, input string expected[$], input string what);
+    string seen[$];
+    for (int i = from; i < lines.size(); i++) seen.push_back(lines[i]);
+    foreach (expected[i]) begin
+      int found;
+      found = -1;
+      foreach (seen[j]) if (found < 0 && seen[j] == expected[i]) found = j;
+      if (found < 0) fail($sformatf("%s: missing %s", what, expected[i]));
+      else seen.delete(found);
+    end
+    foreach (seen[i]) fail($sformatf("%s: unexpected %s", what, seen[i]));
+    note($sformatf("%s: %0d lines compared", what, expected.size()));
+  endfunction
+
+  // Check that a period was accepted at its scheduled edge
+  function automatic void expect_period_edge(int period, int edge_number);
+    if (period >= acc_edge.size()) fail($sformatf("bench: period %0d was not captured", period));
+    else if (acc_edge[period] != edge_number) fail($sformatf("bench: period %0d accepted at edge %0d, not %0d", period, acc_edge[period], edge_number));
+  endfunction
+
+  task automatic wait_frames_done(int count, int give_up);
+    while (frames_done < count && edge_count < give_up) wait_cycles(10);
+  endtask
+
+  // Core reset between two parts of a run
+  task automatic restart_core();
+    adc_stop();
+    note("core reset");
+    assert_core_reset();
+    adc_gaps.delete();
+    wait_cycles(6);
+    release_core_reset(1'b0);
+    wait_cycles(4);
+  endtask
+
+  // Lanes 1 to 3 code one bunch each for periods 0 to 99, then are disabled for a heartbeat
+  // period of gap_periods sample periods that starts at period 100. The segments of the
+  // bunches close only once period 101 is captured, close to when the disabled period ends.
+  task automatic check_disable_order(int gap_periods);
+    int channels[3] = '{9, 18, 27};
+    int long_lanes[N_LANES] = '{1, 5, 5, 5};
+    int quiet_lanes[N_LANES] = '{1, 0, 0, 0};
+    string bunches[$];
+    int first_edge;
+    int heartbeat_a;
+    int heartbeat_b;
+    int heartbeat_c;
+    int headers_before;
+    int bunches_before;
+    int frames_before;
+    string what;
+
+    if (gap_periods == 1) what = "disabled period of 1 sample period";
+    else what = $sformatf("disabled period of %0d sample periods", gap_periods);
+    note(what);
+
+    // Set lanes 1 to 3 off from the next heartbeat, one channel each above threshold
+    reg_write(REG_CTRL, 16'h0001);
+    foreach (channels[i]) reg_write(REG_THRESHOLD + 8'(channels[i]), 16'd100);
+
+    // Fill the samples: 1021 to 1023 on the chosen channels, 0 elsewhere
+    case_stim.delete();
+    for (int period = 0; period < 400; period++) begin
+      bit [335:0] line;
+      line = '0;
+      foreach (channels[i]) line[channels[i] * 10 +: 10] = 10'(1021 + (period / 2) % 3);
+      case_stim.push_back(line);
+    end
+    signal_mode = SIGNAL_CASE;
+
+    // Schedule periods 0 to 100, the pause and heartbeats A, B and C
+    first_edge = edge_count + 20;
+    heartbeat_a = first_edge + 100 * SLOTS - HB_LATENCY;
+    heartbeat_b = heartbeat_a + 900;
+    heartbeat_c = heartbeat_a + 2500;
+    adc_gaps.delete();
+    for (int period = 0; period < 100; period++) adc_gaps.push_back(SLOTS);
+    if (gap_periods == 1) begin
+      adc_gaps.push_back(heartbeat_a + 1500 - (first_edge + 100 * SLOTS));
+    end else begin
+      adc_gaps.push_back(heartbeat_b - HB_LATENCY - (first_edge + 100 * SLOTS));
+      adc_gaps.push_back(2 * HB_LATENCY);
+    end
+    adc_interval = SLOTS;
+    adc_next_edge = first_edge;
+    adc_on = 1'b1;
+    heartbeat_at(heartbeat_a);
+    heartbeat_at(heartbeat_b);
+    heartbeat_at(heartbeat_c);
+    headers_before = frame_headers.size();
+    bunches_before = bunch_log.size();
+    frames_before = frames_done;
+
+    // Wait for the frames of heartbeat periods 0, 1 and 2
+    wait_frames_done(frames_before + 3, heartbeat_c + 2000);
+    adc_stop();
+    note($sformatf("%0d frames after heartbeat C", frames_done - frames_before));
+
+    // Check the schedule as the design saw it
+    expect_period_edge(100, heartbeat_a + HB_LATENCY);
+    if (gap_periods == 1) begin
+      expect_period_edge(101, heartbeat_a + 1500);
+    end else begin
+      expect_period_edge(101, heartbeat_b - HB_LATENCY);
+      expect_period_edge(102, heartbeat_b + HB_LATENCY);
+    end
+    if (hb_edge.size() != 3 || hb_edge[0] != heartbeat_a || hb_edge[1] != heartbeat_b || hb_edge[2] != heartbeat_c) begin
+      fail("bench: heartbeats A, B and C were not sampled as scheduled");
+    end
+
+    // Check frames in heartbeat order, the long segments in the first
+    expect_header(headers_before, 1, 16'h0F00, long_lanes, {what, ", heartbeat period 0"});
+    expect_header(headers_before + 1, 2, 16'h0100, quiet_lanes, {what, ", heartbeat period 1"});
+    expect_header(headers_before + 2, 3, 16'h0100, quiet_lanes, {what, ", heartbeat period 2"});
+    foreach (channels[i]) bunches.push_back($sformatf("HB_NUMBER 1 channel %0d t 0 periods 0 to 99", channels[i]));
+    expect_lines(bunch_log, bunches_before, bunches, {what, ", bunches"});
+    reg_expect(REG_STATUS, 16'h0000, 16'hFFFF, " (STATUS)");
+    expect_counters();
+  endtask
+
+  // Descriptors of a short disabled heartbeat period after an enabled one
+  task automatic run_disable_order();
+    ready_mode = READY_HIGH;
+    reset_both();
+    check_disable_order(1);
+    restart_core();
+    check_disable_order(2);
+  endtask
+
+  // Lane 0 enabled in heartbeat period 1 (periods 50 to 119), disabled for gap_periods
+  // sample periods from period 120, and enabled again after them. Crossings next to the
+  // gap test the bunch window on both sides of it.
+  task automatic check_disable_window(int gap_periods);
+    string bunches[$];
+    string escapes[$];
+    int some[N_LANES] = '{-1, 1, 1, 1};
+    int none[N_LANES] = '{0, 1, 1, 1};
+    int last_period;
+    int first_edge;
+    int heartbeat_a;
+    int heartbeat_b;
+    int heartbeat_c;
+    int heartbeat_d;
+    int headers_before;
+    int bunches_before;
+    int escapes_before;
+    int frames_before;
+    string what;
+
+    if (gap_periods == 1) what = "lane 0 disabled for 1 sample period";
+    else what = $sformatf("lane 0 disabled for %0d sample periods", gap_periods);
+    note(what);
+
+    // Set the thresholds of lane 0
+    for (int c = 0; c < N_CH; c++) reg_write(REG_THRESHOLD + 8'(c), 16'd100);
+
+    // Fill the samples at 20 with the crossings
+    case_stim.delete();
+    for (int period = 0; period < 400; period++) begin
+      bit [335:0] line;
+      line = '0;
+      for (int c = 0; c < CHANNELS; c++) line[c * 10 +: 10] = 10'd20;
+      case_stim.push_back(line);
+    end
+    case_stim[30][3 * 10 +: 10] = 10'd300;
+    case_stim[80][3 * 10 +: 10] = 10'd300;
+    if (gap_periods == 1) begin
+      case_stim[118][0 * 10 +: 10] = 10'd500;
+      case_stim[119][1 * 10 +: 10] = 10'd600;
+      case_stim[121][2 * 10 +: 10] = 10'd700;
+    end else begin
+      case_stim[119][0 * 10 +: 10] = 10'd500;
+      case_stim[120][3 * 10 +: 10] = 10'd300;
+      case_stim[121][2 * 10 +: 10] = 10'd700;
+      case_stim[122][1 * 10 +: 10] = 10'd600;
+    end
+    signal_mode = SIGNAL_CASE;
+
+    // Schedule periods 0 to 119 + gap_periods, the pause and heartbeats A to D
+    last_period = 119 + gap_periods;
+    first_edge = edge_count + 20;
+    heartbeat_a = first_edge + 50 * SLOTS - HB_LATENCY;
+    heartbeat_b = first_edge + 120 * SLOTS - HB_LATENCY;
+    heartbeat_c = heartbeat_b + 900;
+    heartbeat_d = heartbeat_c + 900;
+    adc_gaps.delete();
+    for (int period = 0; period < last_period; period++) adc_gaps.push_back(SLOTS);
+    adc_gaps.push_back(heartbeat_c + 10 - (first_edge + last_period * SLOTS));
+    adc_interval = SLOTS;
+    adc_next_edge = first_edge;
+    adc_on = 1'b1;
+    heartbeat_at(heartbeat_a);
+    heartbeat_at(heartbeat_b);
+    heartbeat_at(heartbeat_c);
+    heartbeat_at(heartbeat_d);
+    headers_before = frame_headers.size();
+    bunches_before = bunch_log.size();
+    escapes_before = escape_log.size();
+    frames_before = frames_done;
+
+    // Disable lane 0 from heartbeat B and enable it again from heartbeat C
+    while (edge_count < heartbeat_a + 100) wait_cycles(1);
+    reg_write(REG_CTRL, 16'h000E);
+    while (edge_count < heartbeat_b + 100) wait_cycles(1);
+    reg_write(REG_CTRL, 16'h000F);
+
+    // Wait for the frames of heartbeat periods 0 to 3
+    wait_frames_done(frames_before + 4, heartbeat_d + 2000);
+    adc_stop();
+    note($sformatf("%0d frames after heartbeat D", frames_done - frames_before));
+
+    // Check the schedule as the design saw it
+    expect_period_edge(50, heartbeat_a + HB_LATENCY);
+    expect_period_edge(120, heartbeat_b + HB_LATENCY);
+    expect_period_edge(last_period + 1, heartbeat_c + 10);
+    if (hb_edge.size() != 4 || hb_edge[0] != heartbeat_a || hb_edge[1] != heartbeat_b || hb_edge[2] != heartbeat_c
+        || hb_edge[3] != heartbeat_d) begin
+      fail("bench: heartbeats A to D were not sampled as scheduled");
+    end
+
+    // Check the frames, lane 0 empty in the gap
+    expect_header(headers_before, 1, 16'h0F00, some, {what, ", heartbeat period 0"});
+    expect_header(headers_before + 1, 2, 16'h0F00, some, {what, ", heartbeat period 1"});
+    expect_header(headers_before + 2, 3, 16'h0E00, none, {what, ", heartbeat period 2"});
+    expect_header(headers_before + 3, 4, 16'h0F00, some, {what, ", heartbeat period 3"});
+
+    // Check the bunches and escapes of lane 0
+    bunches = '{"HB_NUMBER 1 channel 3 t 28 periods 28 to 33", "HB_NUMBER 2 channel 3 t 28 periods 78 to 83"};
+    escapes = '{"channel 3 period 30 z 560", "channel 3 period 31 z 559", "channel 3 period 80 z 560", "channel 3 period 81 z 559"};
+    if (gap_periods == 1) begin
+      bunches.push_back("HB_NUMBER 2 channel 0 t 66 periods 116 to 119");
+      bunches.push_back("HB_NUMBER 2 channel 1 t 67 periods 117 to 119");
+      bunches.push_back("HB_NUMBER 2 channel 2 t 69 periods 119 to 119");
+      bunches.push_back("HB_NUMBER 4 channel 2 t 0 periods 121 to 124");
+      escapes.push_back("channel 0 period 118 z 960");
+      escapes.push_back("channel 0 period 119 z 959");
+      escapes.push_back("channel 1 period 119 z 1160");
+      escapes.push_back("channel 2 period 122 z 1359");
+    end else begin
+      bunches.push_back("HB_NUMBER 2 channel 0 t 67 periods 117 to 119");
+      bunches.push_back("HB_NUMBER 4 channel 1 t 0 periods 122 to 125");
+      escapes.push_back("channel 0 period 119 z 960");
+      escapes.push_back("channel 1 period 123 z 1159");
+    end
+    expect_lines(bunch_log, bunches_before, bunches, {what, ", bunches"});
+    expect_lines(escape_log, escapes_before, escapes, {what, ", escapes"});
+    reg_expect(REG_STATUS, 16'h0000, 16'hFFFF, " (STATUS)");
+    expect_counters();
+  endtask
+
+  // Bunch window across a heartbeat period in which lane 0 is disabled
+  task automatic run_disable_window();
+    ready_mode = READY_HIGH;
+    reset_both();
+    check_disable_window(1);
+    restart_core();
+    check_disable_window(2);
+  endtask
+
+  // Channels 4, 9, 18 and 27, one in each lane, are above threshold in every period.
+  // Heartbeats A, B and C open two heartbeat periods of one sample period each, periods
+  // 40 and 41. Lanes 1 to 3 are disabled in both, or in the first only. Period 42, tagged
+  // by heartbeat C, is captured gap cycles after period 41, and heartbeat D and
+  // later_heartbeats more close heartbeat periods of regular captures. Heartbeat C is
+  // sampled HB_LATENCY cycles before period 42, or with same_cycle in the cycle that
+  // captures period 41, the last at which that period still counts.
+  task automatic check_two_short(bit second_enabled, int gap, bit same_cycle, int later_heartbeats);
+    int channels[4] = '{4, 9, 18, 27};
+    int all_lanes[N_LANES] = '{-1, -1, -1, -1};
+    int lane_zero[N_LANES] = '{-1, 0, 0, 0};
+    int short_start;
+    int first_edge;
+    int second_edge;
+    int third_edge;
+    int heartbeats[$];
+    int tags[$];
+    int frame_count;
+    int headers_before;
+    int bunches_before;
+    int escapes_before;
+    int frames_before;
+    string bunches[$];
+    string escapes[$];
+    string what;
+
+    short_start = 40;
+    if (second_enabled) what = $sformatf("lanes 1 to 3 off then on, gap %0d", gap);
+    else what = $sformatf("lanes 1 to 3 off twice, gap %0d", gap);
+    if (same_cycle) what = {what, ", heartbeat C with period 41"};
+    note(what);
+    if (gap < SLOTS) fail($sformatf("bench: a gap of %0d cycles is shorter than a sample period", gap));
+
+    // Set lanes 1 to 3 off from heartbeat A and one channel of each lane above threshold
+    reg_write(REG_CTRL, 16'h0001);
+    foreach (channels[i]) reg_write(REG_THRESHOLD + 8'(channels[i]), 16'd100);
+
+    // Fill the samples: a ramp of 400 plus period plus channel on the chosen channels, 0
+    // elsewhere. Each segment's raw first samples then tell its heartbeat period and lane.
+    case_stim.delete();
+    for (int period = 0; period < short_start + 80 * (later_heartbeats + 2); period++) begin
+      bit [335:0] line;
+      line = '0;
+      foreach (channels[i]) line[channels[i] * 10 +: 10] = 10'(400 + period + channels[i]);
+      case_stim.push_back(line);
+    end
+    signal_mode = SIGNAL_CASE;
+
+    // Schedule heartbeats 800 cycles apart, heartbeat A tagging period 40
+    first_edge = edge_count + 20;
+    heartbeats.delete();
+    heartbeats.push_back(first_edge + short_start * SLOTS - HB_LATENCY);
+    for (int i = 1; i < 4 + later_heartbeats; i++) heartbeats.push_back(heartbeats[0] + 800 * i);
+
+    // Capture period 41, period 42 gap cycles later as the tag of heartbeat C, then every SLOTS cycles
+    if (same_cycle) begin
+      second_edge = heartbeats[2];
+      third_edge = second_edge + gap;
+    end else begin
+      third_edge = heartbeats[2] + HB_LATENCY;
+      second_edge = third_edge - gap;
+    end
+    adc_gaps.delete();
+    for (int period = 0; period < short_start; period++) adc_gaps.push_back(SLOTS);
+    adc_gaps.push_back(second_edge - (first_edge + short_start * SLOTS));
+    adc_gaps.push_back(gap);
+    adc_interval = SLOTS;
+    adc_next_edge = first_edge;
+    adc_on = 1'b1;
+    foreach (heartbeats[i]) heartbeat_at(heartbeats[i]);
+
+    // Find the tagged periods: 40, 41, 42, then the first capture 6 cycles after each heartbeat
+    tags = '{short_start, short_start + 1, short_start + 2};
+    for (int i = 3; i < heartbeats.size(); i++) begin
+      tags.push_back(short_start + 2 + (heartbeats[i] + HB_LATENCY - third_edge + SLOTS - 1) / SLOTS);
+    end
+    headers_before = frame_headers.size();
+    bunches_before = bunch_log.size();
+    escapes_before = escape_log.size();
+    frames_before = frames_done;
+
+    // Enable lanes 1 to 3 from heartbeat B or from heartbeat C
+    for (int i = 0; i < 2; i++) begin
+      bit [15:0] value;
+      value = (i == 1 || second_enabled) ? 16'h000F : 16'h0001;
+      while (edge_count < heartbeats[i] + 100) wait_cycles(1);
+      reg_write(REG_CTRL, value);
+    end
+
+    // Wait for a frame per heartbeat; a frame that never comes times out here
+    frame_count = heartbeats.size();
+    wait_frames_done(frames_before + frame_count, heartbeats[frame_count - 1] + 2000);
+    adc_stop();
+    note($sformatf("%s: %0d of %0d frames", what, frames_done - frames_before, frame_count));
+
+    // Check the schedule as the design saw it
+    expect_period_edge(short_start, heartbeats[0] + HB_LATENCY);
+    expect_period_edge(short_start + 1, second_edge);
+    expect_period_edge(short_start + 2, third_edge);
+    for (int i = 3; i < frame_count; i++) expect_period_edge(tags[i], third_edge + (tags[i] - short_start - 2) * SLOTS);
+    if (hb_edge.size() != frame_count) fail($sformatf("bench: %0d heartbeats sampled, %0d scheduled", hb_edge.size(), frame_count));
+    foreach (heartbeats[i]) begin
+      if (i < hb_edge.size() && hb_edge[i] != heartbeats[i]) fail($sformatf("bench: heartbeat %0d sampled at edge %0d, not %0d", i + 1, hb_edge[i], heartbeats[i]));
+    end
+
+    // Check every frame's header and the bunches that its segments carry
+    for (int i = 0; i < frame_count; i++) begin
+      bit lanes_on;
+      int first;
+      lanes_on = i == 0 || i >= 3 || (i == 2 && second_enabled);
+      first = (i == 0) ? 0 : tags[i - 1];
+      if (lanes_on) expect_header(headers_before + i, i + 1, 16'h0F00, all_lanes, $sformatf("%s, heartbeat period %0d", what, i));
+      else expect_header(headers_before + i, i + 1, 16'h0100, lane_zero, $sformatf("%s, heartbeat period %0d", what, i));
+      foreach (channels[c]) begin
+        if (c == 0 || lanes_on) bunches.push_back($sformatf("HB_NUMBER %0d channel %0d t 0 periods %0d to %0d", i + 1, channels[c], first, tags[i] - 1));
+      end
+    end
+    expect_lines(bunch_log, bunches_before, bunches, {what, ", bunches"});
+    expect_lines(escape_log, escapes_before, escapes, {what, ", escapes"});
+    reg_expect(REG_STATUS, 16'h0000, 16'hFFFF, " (STATUS)");
+    expect_counters();
+  endtask
+
+  // Sweep the gap after two short heartbeat periods, then the gaps of same_cycle_gaps with
+  // heartbeat C in the cycle of period 41. +gap=N runs one gap alone.
+  task automatic sweep_two_short(bit second_enabled, int later_heartbeats, int gaps[$], int same_cycle_gaps[$]);
+    int gap;
+    int count;
+    string failed;
+    if ($value$plusargs("gap=%d", gap)) begin
+      gaps = '{gap};
+      same_cycle_gaps.delete();
+    end
+    ready_mode = READY_HIGH;
+    reset_both();
+    failed = "";
+    count = gaps.size() + same_cycle_gaps.size();
+    for (int i = 0; i < count; i++) begin
+      int failures_before;
+      bit same_cycle;
+      same_cycle = i >= gaps.size();
+      gap = same_cycle ? same_cycle_gaps[i - gaps.size()] : gaps[i];
+      failures_before = failures;
+      if (i > 0) restart_core();
+      check_two_short(second_enabled, gap, same_cycle, later_heartbeats);
+      if (failures != failures_before) begin
+        failed = {failed, $sformatf(" %0d", gap)};
+        if (same_cycle) failed = {failed, " (heartbeat C with period 41)"};
+      end
+    end
+    if (failed.len() > 0) note({"gaps that failed:", failed});
+    else note($sformatf("%0d gaps passed", count));
+  endtask
+
+  // Lanes 1 to 3 disabled in two short heartbeat periods in a row
+  task automatic run_two_short_off();
+    sweep_two_short(1'b0, 0, '{12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 36, 120}, '{12, 18, 24});
+  endtask
+
+  // Lanes 1 to 3 disabled in the first of two short heartbeat periods and enabled in the second
+  task automatic run_two_short_on();
+    sweep_two_short(1'b1, 0, '{12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 36, 120}, '{12, 18, 24});
+  endtask
+
+  // Four more heartbeat periods after two short disabled ones, every frame checked
+  task automatic run_two_short_lag();
+    sweep_two_short(1'b0, 4, '{12, 18, 24}, '{12});
+  endtask
diff -ruN a/tb/bloedite_pkt_tb.sv b/tb/bloedite_pkt_tb.sv
--- a/tb/bloedite_pkt_tb.sv
+++ b/tb/bloedite_pkt_tb.sv
@@ -201,6 +201,8 @@
     frame_start_edges.delete();
     frame_end_edges.delete();
     period_enable.delete();
+    assumed_period.delete();
+    assumed_enable.delete();
     frames_started = 0;
     frames_done = 0;
     check_last_hb = 0;
@@ -885,6 +887,11 @@
       "heartbeats": run_heartbeats();
       "edges": run_edges();
       "truncation": run_truncation();
+      "disable_order": run_disable_order();
+      "disable_window": run_disable_window();
+      "two_short_off": run_two_short_off();
+      "two_short_on": run_two_short_on();
+      "two_short_lag": run_two_short_lag();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ruN a/tb/frame_checker.svh b/tb/frame_checker.svh
--- a/tb/frame_checker.svh
+++ b/tb/frame_checker.svh
@@ -11,6 +11,8 @@
   bit [3:0] check_enable = 4'hF;
   int rice_sum[CHANNELS];
   bit [3:0] period_enable[$];
+  int assumed_period[$];
+  bit [3:0] assumed_enable[$];
 
   // Totals over the whole run
   int frames_checked = 0;
@@ -30,6 +32,11 @@
   int record_words[$];
   real record_end_time[$];
 
+  // Frame headers (words 0 to 5), decoded bunches and escapes, kept across core resets
+  bit [95:0] frame_headers[$];
+  string bunch_log[$];
+  string escape_log[$];
+
   // Segment decoder scratch
   int seg_word;
   int seg_bits;
@@ -37,6 +44,7 @@
   int seg_first;
   int seg_end;
   int seg_lane;
+  int seg_number;
   bit seg_failed;
   bit seg_truncated;
   int seg_samples;
@@ -107,10 +115,20 @@
     return sample_y(channel, period) > sample_threshold(channel, period);
   endfunction
 
-  // Bunch rule: some sample from u-3 to u+2 is above threshold
+  // Bunch rule: some sample from u-3 to u+2 is above threshold. For a sample after a
+  // period in which the lane was disabled, every sample before that period counts as
+  // below threshold, while a sample before it still sees the samples after it.
   function automatic bit in_bunch(int channel, int period);
+    int oldest;
     if (!lane_enabled(channel / N_CH, period)) return 1'b0;
-    for (int v = period - 3; v <= period + 2; v++) begin
+    oldest = period - 3;
+    for (int v = period - 1; v >= period - 3 && v >= 0; v--) begin
+      if (!lane_enabled(channel / N_CH, v)) begin
+        oldest = v + 1;
+        break;
+      end
+    end
+    for (int v = oldest; v <= period + 2; v++) begin
       if (above_threshold(channel, v)) return 1'b1;
     end
     return 1'b0;
@@ -146,6 +164,42 @@
     return count;
   endfunction
 
+  // Lane enable of the period after the tagged one. A heartbeat period may hold a
+  // single sample period, and the window of the last sample before it reaches one
+  // period further, so the next accepted heartbeat is found from the rules here.
+  function automatic void predict_next_tag(int number, int stop, bit [3:0] next_enable);
+    for (int i = number + 1; i <= hb_edge.size(); i++) begin
+      int tag;
+      int waiting_most;
+      int waiting_least;
+      bit sure;
+
+      // Merged by spacing, or before the tagged period started
+      if (hb_edge[i - 1] - hb_edge[number - 1] < HB_MIN_CYCLES) continue;
+      tag = -1;
+      for (int period = stop; period < acc_edge.size() && tag < 0; period++) begin
+        if (acc_edge[period] >= hb_edge[i - 1] + HB_LATENCY) tag = period;
+      end
+      if (tag == stop) continue;
+      if (tag < 0 || tag > stop + 1) return;
+
+      // Merged while periods wait, or taken. A heartbeat sampled in the cycle that
+      // captures the tagged period already finds that period in its heartbeat period.
+      waiting_most = frames_done + 1 - count_before(frame_end_edges, hb_edge[i - 1] + 1);
+      waiting_least = frames_done + 1 - count_before(frame_start_edges, hb_edge[i - 1] + HB_LATENCY + 4) - 1;
+      if (waiting_least >= MAX_PENDING) continue;
+      sure = waiting_most < MAX_PENDING && acc_edge[stop] <= hb_edge[i - 1];
+      if (!sure && hb_ctrl[i - 1] != next_enable) begin
+        fail($sformatf("bench: cannot tell whether heartbeat %0d, one sample period after heartbeat %0d took effect, was accepted", i, number));
+      end
+      if (sure) begin
+        if (hb_ctrl_unsure[i - 1]) fail($sformatf("bench: CTRL was written while heartbeat %0d was taken", i));
+        set_period_enable(tag, stop + 3, hb_ctrl[i - 1]);
+      end
+      return;
+    end
+  endfunction
+
   function automatic int rice_parameter(int sum);
     int value;
     int k;
@@ -277,6 +331,10 @@
     if (count != seg_count[ch] % 8192) begin
       segment_fail($sformatf("channel %0d bunch at period %0d holds %0d samples, end marker says %0d", channel, first, seg_count[ch], count));
     end
+    if (trunc) bunch_log.push_back($sformatf("HB_NUMBER %0d channel %0d t %0d periods %0d to %0d truncated", seg_number, channel,
+                                             first - seg_first, first, last));
+    else bunch_log.push_back($sformatf("HB_NUMBER %0d channel %0d t %0d periods %0d to %0d", seg_number, channel, first - seg_first,
+                                       first, last));
     if (trunc) begin
       truncated_bunches++;
       seg_truncated = 1'b1;
@@ -394,6 +452,7 @@
                                      rice_parameter(rice_sum[lane * N_CH + target])));
             end
             escapes_seen++;
+            escape_log.push_back($sformatf("channel %0d period %0d z %0d", lane * N_CH + target, seg_next[target], z));
             trace($sformatf("escape z %0d for channel %0d period %0d", z, lane * N_CH + target, seg_next[target]));
             apply_difference(target, z);
           end
@@ -493,6 +552,8 @@
     end
     number = int'(frame_words[0]);
     flags = frame_words[1];
+    frame_headers.push_back({frame_words[0], frame_words[1], frame_words[2], frame_words[3], frame_words[4], frame_words[5]});
+    seg_number = number;
     total = 0;
     for (int lane = 0; lane < N_LANES; lane++) begin
       lengths[lane] = int'(frame_words[2 + lane]);
@@ -543,6 +604,21 @@
     next_enable = hb_ctrl[number - 1];
     set_period_enable(first, stop, check_enable);
     set_period_enable(stop, stop + 3, next_enable);
+    predict_next_tag(number, stop, next_enable);
+
+    // Enables that earlier frames were checked with, now that their heartbeat periods have closed
+    while (assumed_period.size() > 0 && assumed_period[0] < stop) begin
+      if (period_enable[assumed_period[0]] != assumed_enable[0]) begin
+        fail($sformatf("bench: an earlier frame was checked with lanes %04b enabled in period %0d, frame HB_NUMBER %0d gives %04b",
+                       assumed_enable[0], assumed_period[0], number, period_enable[assumed_period[0]]));
+      end
+      void'(assumed_period.pop_front());
+      void'(assumed_enable.pop_front());
+    end
+    if (check_enable != 0) begin
+      assumed_period.push_back(stop + 1);
+      assumed_enable.push_back(period_enable[stop + 1]);
+    end
     if (merged) merged_frames++;
     if (acc_edge[stop] - hb_edge[number - 1] - HB_LATENCY < SLOTS && acc_edge[stop] - hb_edge[number - 1] >= HB_LATENCY) begin
       heartbeat_phase_seen[acc_edge[stop] - hb_edge[number - 1] - HB_LATENCY]++;
@@ -561,6 +637,9 @@
     word = 6;
     frame_samples = 0;
     for (int lane = 0; lane < N_LANES; lane++) begin
+      if (!flags[8 + lane] && lengths[lane] != 0) begin
+        fail($sformatf("frame HB_NUMBER %0d: lane %0d is flagged inactive but its segment holds %0d words", number, lane, lengths[lane]));
+      end
       if (!check_enable[lane]) begin
         if (lengths[lane] != 0) fail($sformatf("frame HB_NUMBER %0d: disabled lane %0d sends %0d words", number, lane, lengths[lane]));
         if (flags[lane]) fail($sformatf("frame HB_NUMBER %0d: disabled lane %0d marked truncated", number, lane));
