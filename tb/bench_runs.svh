// Testbench runs

  function automatic bit mapped_address(int address);
    if (address <= int'(REG_HB_COUNT)) return 1'b1;
    if (address >= int'(REG_LANE_STATUS) && address < int'(REG_LANE_STATUS) + N_LANES) return 1'b1;
    if (address == int'(REG_FRAMER_STATUS) || address == int'(REG_FRAME_COUNT)) return 1'b1;
    if (address >= int'(REG_PEDESTAL) && address < int'(REG_THRESHOLD) + CHANNELS) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_frames(int count, int timeout_cycles);
    int waited;
    waited = 0;
    while (frames_checked < count && waited < timeout_cycles) begin
      wait_cycles(10);
      waited += 10;
    end
    if (frames_checked < count) begin
      fail($sformatf("%0d frames checked of %0d after %0d cycles", frames_checked, count, timeout_cycles));
      report_state();
    end
  endtask

  task automatic expect_counters();
    reg_expect(REG_HB_COUNT, 16'(hb_edge.size()), 16'hFFFF, " (HB_COUNT)");
    reg_expect(REG_FRAME_COUNT, 16'(frames_done), 16'hFFFF, " (FRAME_COUNT)");
  endtask

  // HB_COUNT while heartbeats may still come
  task automatic expect_heartbeat_count();
    int at_start;
    bit [15:0] data;
    at_start = hb_edge.size();
    reg_read(REG_HB_COUNT, data);
    if (int'(data) < at_start || int'(data) > hb_edge.size()) begin
      fail($sformatf("HB_COUNT reads %0d, %0d to %0d heartbeats were driven", data, at_start, hb_edge.size()));
    end
  endtask

  // Pulses on a few channels, heartbeats 900 cycles apart
  task automatic run_smoke();
    ready_mode = READY_HIGH;
    reset_both();
    reg_expect(REG_ID, 16'h1420, 16'hFFFF, " (ID)");
    if (case_name != "") begin
      play_case(case_name, 40000);
      case_extra_words = 1'b1;
    end
    set_channels(40, 20, 60);
    signal_mode = SIGNAL_PULSES;
    pulse_permille = 30;
    adc_start();
    for (int i = 0; i < 4; i++) begin
      heartbeat_in(900);
      wait_cycles(900);
      note($sformatf("%0d frames, %0d samples checked", frames_checked, samples_checked));
    end
    close_and_drain();
    adc_stop();
    wait_cycles(100);
    expect_counters();
    reg_expect(REG_STATUS, 16'h0000, 16'hFFFF, " (STATUS)");
  endtask

  // Every channel in a bunch at 10 MS/s
  task automatic run_workload();
    int first_record;
    int last_record;
    int samples;
    real window_ns;
    real rate;
    ready_mode = READY_HIGH;
    reset_both();
    set_channels(60, 0, 0);
    for (int c = 0; c < CHANNELS; c++) walk_level[c] = pick(random_data, 100, 800);
    signal_mode = SIGNAL_WALK;
    adc_scramble = 1'b0;
    adc_start();
    for (int i = 1; i <= 8; i++) heartbeat_in(1200 * i);
    for (int i = 1; i <= 8; i++) begin
      wait_frames(i, 3000);
      note($sformatf("%0d frames, %0d samples checked", frames_checked, samples_checked));
    end
    adc_stop();

    // Whole heartbeat periods after the first one
    first_record = 1;
    last_record = record_samples.size() - 1;
    if (last_record < first_record + 2) begin
      fail("workload: too few frames for a window");
      return;
    end
    samples = 0;
    for (int i = first_record; i <= last_record; i++) samples += record_samples[i];
    window_ns = acc_time[record_end_period[last_record]] - acc_time[record_first_period[first_record]];
    rate = samples / (window_ns / 1000.0);
    note($sformatf("%0d samples in periods %0d to %0d over %0.3f ns", samples, record_first_period[first_record],
                   record_end_period[last_record] - 1, window_ns));
    if (samples != CHANNELS * (record_end_period[last_record] - record_first_period[first_record])) begin
      fail($sformatf("workload: %0d samples sent, %0d taken", samples,
                     CHANNELS * (record_end_period[last_record] - record_first_period[first_record])));
    end
    $display("FIGURE samples_msps %0.3f", rate);
    $display("FIGURE workload_start_ns %0.1f", acc_time[record_first_period[first_record]]);
    $display("FIGURE workload_end_ns %0.1f", acc_time[record_end_period[last_record]]);
  endtask

  // Every buffer backed up, heartbeats at the longest supported spacing
  task automatic run_saturation();
    bit [N_LANES-1:0] truncating_seen;
    real window_ns;
    int words;
    real rate;
    ready_mode = READY_HIGH;
    reset_both();
    allow_truncation = 1'b1;
    set_channels(20, 8, 30);
    signal_mode = SIGNAL_NOISE;
    adc_start();
    for (int i = 1; i <= 14; i++) heartbeat_in(4096 * i);
    truncating_seen = '0;
    while (frames_checked < 5 && edge_count < 70000) begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        bit [15:0] status;
        reg_read(REG_LANE_STATUS + 8'(lane), status);
        if (status[13]) truncating_seen[lane] = 1'b1;
        if (status[14]) fail($sformatf("lane %0d OVERFLOW set", lane));
        if (int'(status[9:0]) > 504) fail($sformatf("lane %0d OCCUPANCY %0d is over 504", lane, status[9:0]));
      end
      wait_cycles(1500);
      note($sformatf("%0d frames, %0d samples, %0d truncated bunches, %0d link words", frames_checked, samples_checked,
                     truncated_bunches, link_words));
    end
    adc_stop();
    if (frames_checked < 5) begin
      fail($sformatf("saturation: %0d frames checked of 5", frames_checked));
      return;
    end
    if (truncating_seen != '1) fail($sformatf("saturation: TRUNCATING seen only on lanes %04b", truncating_seen));
    if (lanes_truncated != '1) fail($sformatf("saturation: trunc markers only on lanes %04b", lanes_truncated));

    // Whole frames after the second
    words = 0;
    for (int i = 2; i <= 4; i++) words += record_words[i];
    window_ns = record_end_time[4] - record_end_time[1];
    rate = 16.0 * words / (window_ns / 1000.0);
    note($sformatf("%0d link words from %0.1f ns to %0.1f ns", words, record_end_time[1], record_end_time[4]));
    $display("FIGURE link_mbps %0.3f", rate);

    // Sticky truncation bit, with no coding left to set it
    for (int lane = 0; lane < N_LANES; lane++) begin
      reg_expect(REG_LANE_STATUS + 8'(lane), 16'h8000, 16'hC000, $sformatf(" (lane %0d TRUNCATED)", lane));
      reg_write(REG_LANE_STATUS + 8'(lane), 16'h8000);
      reg_expect(REG_LANE_STATUS + 8'(lane), 16'h0000, 16'hC000, $sformatf(" (lane %0d TRUNCATED cleared)", lane));
    end
  endtask

  // Exact words of a case under random link_ready
  task automatic run_backpressure();
    ready_mode = READY_RANDOM;
    ready_percent = 55;
    reset_both();
    play_case((case_name != "") ? case_name : "backpressure", 200000);
    wait_cycles(2000);
    if (frame_words.size() != 0) fail($sformatf("a frame of %0d words is still open at the end", frame_words.size()));
    case_compare = 1'b0;
  endtask

  // Release the core reset; with_adc drives adc_valid at the last edge of the reset
  // (ignored) and at the first edge after it (period 0)
  task automatic release_core_reset(bit with_adc);
    @(core_sampled);
    if (with_adc) begin
      adc_gaps = '{1};
      adc_next_edge = edge_count + (scan_mode ? 1 : 2);
      adc_on = 1'b1;
    end

    // Release one edge later in test mode, where the first edge that samples the release is live
    if (scan_mode) @(core_sampled);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
  endtask

  // Release the core reset and read a register in the first reg_clk cycle after it
  task automatic release_and_read(bit with_adc, string what);
    fork
      release_core_reset(with_adc);
      begin
        wait (core_rst_n);
        reg_expect(REG_THRESHOLD, 16'h03FF, 16'hFFFF, $sformatf(" (THRESHOLD[0] after %s)", what));
      end
    join
  endtask

  // Core reset pulse that starts and ends between two clock edges
  task automatic pulse_core_reset();
    assert_core_reset();
    #(2.0);
    core_rst_n = 1'b1;
  endtask

  // Switch scan_mode while the core reset is asserted. The reset synchronizer and the
  // pin both give 0 then, so the switch cannot make a reset edge.
  task automatic set_scan_mode(bit value);
    adc_stop();
    assert_core_reset();
    wait_cycles(2);
    scan_mode = value;
    note($sformatf("scan_mode %0d, scan_en 0", value));
    wait_cycles(2);
    release_and_read(1'b1, value ? "entering test mode" : "leaving test mode");
    wait_cycles(5 * SLOTS);
    if (acc_edge.size() == 0) fail("bench: no period captured after the core reset");
    reg_expect(REG_STATUS, 16'h0000, 16'hFFFF, " (STATUS after adc_valid in the last reset cycle)");
    restart_traffic();
    heartbeat_in(800);
    heartbeat_in(1700);
    wait_frames(frames_checked + 2, 20000);
  endtask

  // Channel settings and samples again after a core reset
  task automatic restart_traffic();
    adc_stop();
    set_channels(30, 15, 40);
    signal_mode = SIGNAL_PULSES;
    adc_start();
  endtask

  task automatic run_core_reset();
    real reset_start;
    real reset_end;
    int give_up;
    bit [15:0] data;
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    reset_both();
    set_channels(30, 15, 40);
    signal_mode = SIGNAL_PULSES;
    pulse_permille = 60;
    adc_start();
    heartbeat_in(800);
    heartbeat_in(1600);
    wait_frames(1, 4000);

    // Core reset in mid-frame
    while (!(frame_words.size() >= 10 && link_valid) && edge_count < 20000) wait_cycles(1);
    note($sformatf("core reset after word %0d of a frame", frame_words.size()));
    assert_core_reset();
    wait_cycles(12);
    fork
      release_core_reset(1'b1);
      begin
        wait (core_rst_n);
        reg_expect(REG_THRESHOLD, 16'h03FF, 16'hFFFF, " (THRESHOLD[0] after the core reset)");
      end
    join
    wait_cycles(5 * SLOTS);
    if (acc_edge.size() == 0) fail("bench: no period captured after the core reset");
    reg_expect(REG_STATUS, 16'h0000, 16'hFFFF, " (STATUS after adc_valid in the last reset cycle)");
    reg_expect(REG_CTRL, 16'h000F, 16'hFFFF, " (CTRL after the core reset)");
    reg_expect(REG_HB_COUNT, 16'h0000, 16'hFFFF, " (HB_COUNT after the core reset)");
    reg_expect(REG_FRAME_COUNT, 16'h0000, 16'hFFFF, " (FRAME_COUNT after the core reset)");

    // Traffic after the reset proves that the first adc_valid became period 0
    set_channels(30, 15, 40);
    heartbeat_in(800);
    heartbeat_in(1700);
    wait_frames(frames_checked + 2, 20000);

    // Core reset while a heartbeat waits for its tagged period; sampled 7 edges after
    // an adc_valid, the heartbeat tags the period 17 edges later
    for (int delay = 1; delay <= 11; delay += 2) begin
      int seen;
      int edge_number;
      seen = hb_edge.size();
      edge_number = adc_next_edge + 7;
      while (edge_number < edge_count + HB_MIN_CYCLES + 20) edge_number += SLOTS;
      heartbeat_at(edge_number);
      while (hb_edge.size() == seen) wait_cycles(1);
      wait_cycles(delay);
      note($sformatf("core reset %0d cycles after heartbeat %0d", delay, hb_edge.size()));
      assert_core_reset();
      wait_cycles(6);
      release_core_reset(1'b0);
      restart_traffic();
      heartbeat_in(800);
      heartbeat_in(1700);
      wait_frames(frames_checked + 2, 20000);
    end

    // Core reset pulses that end before the next clock edge, while a heartbeat
    // tag crosses the lanes; the reset synchronizer still holds the core for two edges
    for (int delay = 1; delay <= 25; delay += 3) begin
      int seen;
      int edge_number;
      seen = hb_edge.size();
      edge_number = adc_next_edge + 7;
      while (edge_number < edge_count + HB_MIN_CYCLES + 20) edge_number += SLOTS;
      heartbeat_at(edge_number);
      while (hb_edge.size() == seen) wait_cycles(1);
      wait_cycles(delay);
      note($sformatf("core reset pulse of 2 ns %0d cycles after heartbeat %0d", delay, hb_edge.size()));
      assert_core_reset();
      #(2.0);
      core_rst_n = 1'b1;
      restart_traffic();
      heartbeat_in(800);
      heartbeat_in(1700);
      wait_frames(frames_checked + 2, 20000);
    end

    // Core resets at other points of a frame, some with the link stalled first
    for (int word = 7; word < 60; word += 9) begin
      heartbeat_in(800);
      give_up = edge_count + 6000;
      while (!(frame_words.size() >= word && link_valid) && edge_count < give_up) wait_cycles(1);
      if (word % 2 == 1) begin
        ready_mode = READY_LOW;
        wait_cycles(4);
      end
      note($sformatf("core reset after word %0d of a frame, link_ready %0d", frame_words.size(), link_ready));
      assert_core_reset();
      ready_mode = READY_RANDOM;
      wait_cycles(6);
      release_core_reset(1'b1);
      restart_traffic();
      heartbeat_in(800);
      heartbeat_in(1700);
      wait_frames(frames_checked + 2, 20000);
    end

    // Core reset while every lane is disabled; the first period after it codes in every lane
    note("core reset with every lane disabled");
    reg_write(REG_CTRL, 16'h0000);
    heartbeat_in(HB_MIN_CYCLES + 40);
    wait_cycles(HB_MIN_CYCLES + 40);
    heartbeat_in(HB_MIN_CYCLES + 40);
    wait_frames(frames_checked + 2, 20000);
    if (empty_segments < N_LANES) fail($sformatf("bench: %0d empty segments before the core reset", empty_segments));
    assert_core_reset();
    wait_cycles(6);
    release_core_reset(1'b1);
    restart_traffic();
    heartbeat_in(800);
    heartbeat_in(1700);
    wait_frames(frames_checked + 2, 20000);

    // Core reset in mid-access
    adc_stop();
    fork
      reg_write(REG_THRESHOLD + 8'd5, 16'h0155);
      begin
        wait_reg_edges(3);
        reset_start = $realtime;
        assert_core_reset();
        wait_cycles(30);
        release_core_reset(1'b0);
        reset_end = $realtime;
      end
    join
    reg_read(REG_THRESHOLD + 8'd5, data);
    if (reg_last_ack_time < reset_start) begin
      if (data != 16'h03FF) fail($sformatf("write acknowledged before the core reset survived it: THRESHOLD[5] reads %04h", data));
    end else if (reg_last_ack_time > reset_end + 4 * reg_period_ns) begin
      if (data != 16'h0155) fail($sformatf("write acknowledged after the core reset is lost: THRESHOLD[5] reads %04h", data));
    end else if (data != 16'h0155 && data != 16'h03FF) begin
      fail($sformatf("THRESHOLD[5] reads %04h after a write cut by the core reset", data));
    end
    note($sformatf("write cut by the core reset acknowledged %0.1f ns after the release, THRESHOLD[5] %04h", reg_last_ack_time - reset_end, data));
    model_thr[5] = data[9:0];
    push_config();
    reg_expect(REG_PEDESTAL, 16'h0000, 16'hFFFF, " (PEDESTAL[0] after the core reset)");

    // Request made during the core reset
    assert_core_reset();
    wait_cycles(5);
    fork
      reg_write(REG_PEDESTAL + 8'd9, 16'h0077);
      begin
        wait_reg_edges(40);
        release_core_reset(1'b0);
      end
    join
    reg_expect(REG_PEDESTAL + 8'd9, 16'h0077, 16'hFFFF, " (PEDESTAL[9] written during the core reset)");

    // Test mode with scan_en at 0, the capture state of scan test
    set_scan_mode(1'b1);

    // Long core reset in mid-frame
    heartbeat_in(800);
    give_up = edge_count + 6000;
    while (!(frame_words.size() >= 10 && link_valid) && edge_count < give_up) wait_cycles(1);
    note($sformatf("test mode: core reset after word %0d of a frame", frame_words.size()));
    assert_core_reset();
    wait_cycles(6);
    release_and_read(1'b1, "a core reset in test mode");
    restart_traffic();
    heartbeat_in(800);
    heartbeat_in(1700);
    wait_frames(frames_checked + 2, 20000);

    // Pulses between two clock edges in each cycle that a heartbeat tag crosses the lanes;
    // no edge sees the reset, so every flip-flop must clear from the pin alone
    for (int delay = 0; delay <= 5; delay++) begin
      int seen;
      int edge_number;
      seen = hb_edge.size();
      edge_number = adc_next_edge + 7;
      while (edge_number < edge_count + HB_MIN_CYCLES + 20) edge_number += SLOTS;
      heartbeat_at(edge_number);
      while (hb_edge.size() == seen) wait_cycles(1);
      wait_cycles(delay);
      note($sformatf("test mode: core reset pulse of 2 ns %0d cycles after heartbeat %0d", delay + 1, hb_edge.size()));
      pulse_core_reset();
      restart_traffic();
      heartbeat_in(800);
      heartbeat_in(1700);
      wait_frames(frames_checked + 2, 20000);
    end

    // Pulses at successive words of a frame while the buffers are read out. With the link
    // always ready a buffer word is read every fourth link word once the read-ahead is full,
    // so eight successive words meet every phase of the reads twice.
    ready_mode = READY_HIGH;
    for (int word = 14; word <= 21; word++) begin
      heartbeat_in(800);
      give_up = edge_count + 6000;
      while (!(frame_words.size() >= word && link_valid) && edge_count < give_up) wait_cycles(1);
      note($sformatf("test mode: core reset pulse of 2 ns after word %0d of a frame", frame_words.size()));
      pulse_core_reset();
      restart_traffic();
      heartbeat_in(800);
      heartbeat_in(1700);
      wait_frames(frames_checked + 2, 20000);
    end
    ready_mode = READY_RANDOM;

    // Core reset while reg_ack is 1; the read is made again after the release
    adc_stop();
    fork
      reg_expect(REG_ID, 16'h1420, 16'hFFFF, " (ID read across a core reset in test mode)");
      begin
        wait (reg_ack);
        note("test mode: core reset while reg_ack is 1");
        assert_core_reset();
        wait_cycles(20);
        release_core_reset(1'b0);
      end
    join

    // Back to functional mode
    set_scan_mode(1'b0);

    // Traffic again
    set_channels(30, 15, 40);
    adc_start();
    heartbeat_in(800);
    wait_cycles(800);
    close_and_drain();
    adc_stop();
    wait_cycles(100);
    expect_counters();
  endtask

  task automatic run_reg_reset();
    bit [15:0] data;
    int frames_before;
    ready_mode = READY_HIGH;
    reset_both();
    set_channels(30, 15, 40);
    reg_write(REG_THRESHOLD + 8'd31, 16'h03FF);
    signal_mode = SIGNAL_PULSES;
    pulse_permille = 50;
    adc_start();
    for (int i = 1; i <= 5; i++) heartbeat_in(800 * i);
    wait_frames(1, 2000);

    // Register reset in mid-access
    @(reg_sampled);
    #(DRIVE_NS);
    reg_addr = REG_PEDESTAL + 8'd31;
    reg_wdata = 16'h02AA;
    reg_we = 1'b1;
    reg_req = 1'b1;
    reg_master_active = 1'b1;
    wait_reg_edges(3);
    #(DRIVE_NS);
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_master_active = 1'b0;
    frames_before = frames_done;
    note("register port reset in mid-access");

    // Requests during the reset are ignored
    wait_reg_edges(10);
    #(DRIVE_NS);
    reg_addr = REG_THRESHOLD;
    reg_we = 1'b1;
    reg_wdata = 16'h0000;
    reg_req = 1'b1;
    wait_reg_edges(8);
    #(DRIVE_NS);
    reg_req = 1'b0;
    wait_reg_edges(40);
    if (frames_done < frames_before + 1) begin
      wait_cycles(1000);
    end
    if (frames_done < frames_before + 1) fail("no frame completed while the register port was in reset");

    // Access in the first cycle after the reset, two edges after the release
    @(reg_sampled);
    #(DRIVE_NS);
    reg_rst_n = 1'b1;
    wait_reg_edges(1);
    reg_read(REG_THRESHOLD, data);
    if (data != 16'(model_thr[0])) fail($sformatf("THRESHOLD[0] reads %04h after the register reset, expected %04h", data, model_thr[0]));
    reg_read(REG_PEDESTAL + 8'd31, data);
    if (data != 16'(model_ped[31]) && data != 16'h02AA) fail($sformatf("PEDESTAL[31] reads %04h after a write cut by the register reset", data));
    note($sformatf("write cut by the register reset left PEDESTAL[31] at %04h", data));
    model_ped[31] = data[9:0];
    push_config();
    expect_heartbeat_count();
    for (int c = 0; c < 4; c++) reg_expect(REG_PEDESTAL + 8'(c), 16'(model_ped[c]), 16'hFFFF, " (PEDESTAL kept)");

    // Short resets at each point of an access, each followed by an access at once
    for (int trial = 0; trial < 30; trial++) begin
      bit [15:0] value;
      int offset;
      offset = trial % 10;
      value = 16'h0100 + 16'(trial);
      @(reg_sampled);
      #(DRIVE_NS);
      reg_addr = REG_PEDESTAL + 8'd31;
      reg_wdata = value;
      reg_we = 1'b1;
      reg_req = 1'b1;
      reg_master_active = 1'b1;
      wait_reg_edges(offset);
      #(DRIVE_NS);
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      reg_master_active = 1'b0;
      wait_reg_edges(1 + trial / 10);
      #(DRIVE_NS);
      reg_rst_n = 1'b1;
      wait_reg_edges(1);
      if (trial % 2 == 0) begin
        reg_expect(REG_ID, 16'h1420, 16'hFFFF, $sformatf(" (ID read at once after a reset %0d edges into a write)", offset));
        reg_read(REG_PEDESTAL + 8'd31, data);
        if (data != 16'(model_ped[31]) && data != value) begin
          fail($sformatf("PEDESTAL[31] reads %04h after a write of %04h cut by the register reset", data, value));
        end
      end
      reg_write(REG_PEDESTAL + 8'd31, 16'h0200 + 16'(trial));
      reg_expect(REG_PEDESTAL + 8'd31, 16'h0200 + 16'(trial), 16'hFFFF,
                 $sformatf(" (PEDESTAL[31] written at once after a reset %0d edges into a write)", offset));
    end

    close_and_drain();
    adc_stop();
    wait_cycles(100);
    expect_counters();

    // Reset at every point of a write, with the core idle
    sweep_register_reset();
    expect_counters();
  endtask

  task automatic run_registers();
    bit [15:0] data;
    ready_mode = READY_HIGH;
    reset_both();

    // Reset values
    note("reset values");
    reg_expect(REG_ID, 16'h1420, 16'hFFFF, " (ID)");
    reg_expect(REG_CTRL, 16'h000F, 16'hFFFF, " (CTRL)");
    reg_expect(REG_STATUS, 16'h0000, 16'hFFFF, " (STATUS)");
    reg_expect(REG_HB_COUNT, 16'h0000, 16'hFFFF, " (HB_COUNT)");
    for (int lane = 0; lane < N_LANES; lane++) reg_expect(REG_LANE_STATUS + 8'(lane), 16'h0000, 16'hFFFF, " (LANE_STATUS)");
    reg_expect(REG_FRAMER_STATUS, 16'h0000, 16'hFFFF, " (FRAMER_STATUS)");
    reg_expect(REG_FRAME_COUNT, 16'h0000, 16'hFFFF, " (FRAME_COUNT)");
    for (int c = 0; c < CHANNELS; c++) begin
      reg_expect(REG_PEDESTAL + 8'(c), 16'h0000, 16'hFFFF, " (PEDESTAL)");
      reg_expect(REG_THRESHOLD + 8'(c), 16'h03FF, 16'hFFFF, " (THRESHOLD)");
    end
    note("unmapped reads");
    for (int address = 0; address < 256; address++) begin
      if (!mapped_address(address)) reg_expect(8'(address), 16'h0000, 16'hFFFF, " (unmapped)");
    end

    // Read-write fields
    note("read-write fields");
    reg_write(REG_CTRL, 16'hFFF0);
    reg_expect(REG_CTRL, 16'h0000);
    reg_write(REG_CTRL, 16'h0005);
    reg_expect(REG_CTRL, 16'h0005);
    reg_write(REG_CTRL, 16'hFFFF);
    reg_expect(REG_CTRL, 16'h000F);
    for (int b = 0; b < 16; b++) begin
      reg_write(REG_PEDESTAL + 8'd7, 16'(1 << b));
      reg_expect(REG_PEDESTAL + 8'd7, 16'(1 << b) & 16'h03FF, 16'hFFFF, " (PEDESTAL[7] walking one)");
      reg_write(REG_THRESHOLD + 8'd21, ~16'(1 << b));
      reg_expect(REG_THRESHOLD + 8'd21, ~16'(1 << b) & 16'h03FF, 16'hFFFF, " (THRESHOLD[21] walking zero)");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      reg_write(REG_PEDESTAL + 8'(c), 16'hFC00 | 16'((c * 37 + 5) & 10'h3FF));
      reg_write(REG_THRESHOLD + 8'(c), 16'hA800 | 16'((c * 91 + 17) & 10'h3FF));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      reg_expect(REG_PEDESTAL + 8'(c), 16'((c * 37 + 5) & 10'h3FF), 16'hFFFF, " (PEDESTAL pattern)");
      reg_expect(REG_THRESHOLD + 8'(c), 16'((c * 91 + 17) & 10'h3FF), 16'hFFFF, " (THRESHOLD pattern)");
    end

    // Read-only registers ignore writes
    note("read-only fields and unmapped writes");
    reg_write(REG_ID, 16'hFFFF);
    reg_write(REG_HB_COUNT, 16'hFFFF);
    reg_write(REG_FRAME_COUNT, 16'hFFFF);
    reg_write(REG_STATUS, 16'hFFFF);
    reg_write(REG_FRAMER_STATUS, 16'hFFFF);
    for (int lane = 0; lane < N_LANES; lane++) reg_write(REG_LANE_STATUS + 8'(lane), 16'hFFFF);
    for (int address = 0; address < 256; address++) begin
      if (!mapped_address(address)) reg_write(8'(address), 16'hFFFF ^ 16'(address * 16'h0101));
    end
    reg_expect(REG_ID, 16'h1420, 16'hFFFF, " (ID after writes)");
    reg_expect(REG_CTRL, 16'h000F, 16'hFFFF, " (CTRL after writes)");
    reg_expect(REG_STATUS, 16'h0000, 16'hFFFF, " (STATUS after writes)");
    reg_expect(REG_HB_COUNT, 16'h0000, 16'hFFFF, " (HB_COUNT after writes)");
    for (int lane = 0; lane < N_LANES; lane++) reg_expect(REG_LANE_STATUS + 8'(lane), 16'h0000, 16'hFFFF, " (LANE_STATUS after writes)");
    reg_expect(REG_FRAMER_STATUS, 16'h0000, 16'hFFFF, " (FRAMER_STATUS after writes)");
    reg_expect(REG_FRAME_COUNT, 16'h0000, 16'hFFFF, " (FRAME_COUNT after writes)");
    for (int c = 0; c < CHANNELS; c++) begin
      reg_expect(REG_PEDESTAL + 8'(c), 16'((c * 37 + 5) & 10'h3FF), 16'hFFFF, " (PEDESTAL after unmapped writes)");
      reg_expect(REG_THRESHOLD + 8'(c), 16'((c * 91 + 17) & 10'h3FF), 16'hFFFF, " (THRESHOLD after unmapped writes)");
    end
    for (int address = 0; address < 256; address++) begin
      if (!mapped_address(address)) reg_expect(8'(address), 16'h0000, 16'hFFFF, " (unmapped after writes)");
    end

    // Sticky bits with traffic
    note("sticky bits");
    set_channels(30, 15, 40);
    signal_mode = SIGNAL_PULSES;
    pulse_permille = 30;
    adc_gaps = '{12, 12, 12, 5, 7};
    adc_start();
    wait_cycles(100);
    if (adc_early_count == 0) fail("bench: the early adc_valid was not driven");
    reg_expect(REG_STATUS, 16'h0001, 16'hFFFF, " (ADC_EARLY set)");
    reg_write(REG_STATUS, 16'h0000);
    reg_expect(REG_STATUS, 16'h0001, 16'hFFFF, " (ADC_EARLY after writing 0)");
    reg_write(REG_STATUS, 16'h0002);
    reg_expect(REG_STATUS, 16'h0001, 16'hFFFF, " (ADC_EARLY after clearing HB_MERGED)");
    reg_write(REG_STATUS, 16'h0001);
    reg_expect(REG_STATUS, 16'h0000, 16'hFFFF, " (ADC_EARLY cleared)");

    heartbeat_in(100);
    heartbeat_in(300);
    heartbeat_in(1000);
    wait_cycles(400);
    reg_expect(REG_STATUS, 16'h0002, 16'hFFFF, " (HB_MERGED set)");
    reg_write(REG_STATUS, 16'h0001);
    reg_expect(REG_STATUS, 16'h0002, 16'hFFFF, " (HB_MERGED after clearing ADC_EARLY)");
    reg_write(REG_STATUS, 16'h0002);
    reg_expect(REG_STATUS, 16'h0000, 16'hFFFF, " (HB_MERGED cleared)");
    wait_frames(2, 3000);
    wait_cycles(20);
    if (merged_frames != 1) fail($sformatf("bench: %0d merged frames, expected 1", merged_frames));
    reg_expect(REG_FRAMER_STATUS, 16'h0001, 16'hFFFF, " (MERGED_SENT set)");
    reg_write(REG_FRAMER_STATUS, 16'h0000);
    reg_expect(REG_FRAMER_STATUS, 16'h0001, 16'hFFFF, " (MERGED_SENT after writing 0)");
    reg_write(REG_FRAMER_STATUS, 16'h8001);
    reg_expect(REG_FRAMER_STATUS, 16'h0000, 16'hFFFF, " (MERGED_SENT cleared)");
    for (int lane = 0; lane < N_LANES; lane++) begin
      reg_read(REG_LANE_STATUS + 8'(lane), data);
      if (data[15:13] != 0) fail($sformatf("LANE_STATUS[%0d] reads %04h under light traffic", lane, data));
      if (int'(data[9:0]) > 504) fail($sformatf("LANE_STATUS[%0d] OCCUPANCY %0d", lane, data[9:0]));
    end
    expect_counters();

    close_and_drain();
    adc_stop();
    wait_cycles(100);
    expect_counters();
    reg_expect(REG_STATUS, 16'h0000, 16'hFFFF, " (STATUS at the end)");
    for (int lane = 0; lane < N_LANES; lane++) reg_expect(REG_LANE_STATUS + 8'(lane), 16'h0000, 16'hFFFF, " (LANE_STATUS idle)");

    // Counters past bit 7, with empty frames
    note("frame and heartbeat counters");
    signal_mode = SIGNAL_QUIET;
    adc_start();
    for (int i = 1; i <= 132; i++) heartbeat_in(HB_MIN_CYCLES * i + 2 * i);
    wait_cycles(HB_MIN_CYCLES * 133 + 264);
    wait_link_idle(200, 5000);
    adc_stop();
    expect_counters();
    note($sformatf("FRAME_COUNT %0d, HB_COUNT %0d", frames_done, hb_edge.size()));
  endtask

  // Lanes switched off and on between heartbeats, in mid-frame
  task automatic run_lane_enable();
    bit [3:0] values[$] = '{4'hE, 4'hF, 4'hD, 4'hF, 4'hB, 4'hF, 4'h7, 4'hF, 4'h0, 4'hF, 4'h5, 4'hA, 4'hF};
    bit [3:0] stalled_values[$] = '{4'h9, 4'h6, 4'hC, 4'h3, 4'hE, 4'h1, 4'hF};
    int next_heartbeat;
    ready_mode = READY_HIGH;
    reset_both();
    set_channels(30, 15, 40);
    signal_mode = SIGNAL_PULSES;
    pulse_permille = 40;
    pulse_length_min = 10;
    pulse_length_max = 60;
    adc_start();
    next_heartbeat = edge_count + 800;
    heartbeat_at(next_heartbeat);
    foreach (values[i]) begin
      int started;
      started = frames_started;
      while (edge_count < next_heartbeat + 40) wait_cycles(1);
      while (frames_started == started && edge_count < next_heartbeat + 400) wait_cycles(1);
      if (link_valid) note($sformatf("CTRL %04b written during frame %0d", values[i], frames_started));
      else note($sformatf("CTRL %04b written between frames", values[i]));
      reg_write(REG_CTRL, 16'(values[i]));
      next_heartbeat += 800;
      heartbeat_at(next_heartbeat);
    end

    // Enable changes while closed periods wait for a slow link
    note("enable changes with the link slowed down");
    ready_mode = READY_RANDOM;
    ready_percent = 8;
    foreach (stalled_values[i]) begin
      while (edge_count < next_heartbeat + 40) wait_cycles(1);
      wait_cycles(300);
      reg_write(REG_CTRL, 16'(stalled_values[i]));
      next_heartbeat += 800;
      heartbeat_at(next_heartbeat);
    end
    ready_mode = READY_HIGH;
    close_and_drain();
    adc_stop();
    if (empty_segments < 10) fail($sformatf("bench: only %0d empty segments", empty_segments));
    if (cut_by_disable == 0) fail("bench: no bunch was open when its lane was disabled");
    note($sformatf("%0d bunches were open when their lane was disabled", cut_by_disable));
    wait_cycles(100);
    expect_counters();
  endtask

  // Heartbeats in every sample phase, merged by spacing and by waiting periods
  task automatic run_heartbeats();
    int edge_number;
    int missing;
    ready_mode = READY_HIGH;
    reset_both();
    set_channels(20, 30, 60);
    signal_mode = SIGNAL_CADENCE;
    cadence_mask = 32'h11111111;
    pulse_permille = 10;
    adc_start();

    // Spacing 769 steps the sample phase by one; extra strobes at 100 and 767 cycles merge
    edge_number = edge_count + 800;
    for (int i = 0; i < 14; i++) begin
      heartbeat_at(edge_number, (i == 10) ? 100 : 3);
      if (i == 3) heartbeat_at(edge_number + 100);
      if (i == 6) heartbeat_at(edge_number + 767, 1);
      edge_number += (i == 8) ? HB_MIN_CYCLES : 769;
    end
    while (edge_count < edge_number) begin
      wait_cycles(1000);
      note($sformatf("%0d frames, %0d samples, %0d merged", frames_checked, samples_checked, merged_frames));
    end
    while (check_last_hb < hb_edge.size() && edge_count < edge_number + 5000) wait_cycles(10);
    missing = 0;
    for (int i = 0; i < SLOTS; i++) if (heartbeat_phase_seen[i] == 0) missing++;
    if (missing > 0) fail($sformatf("bench: %0d sample phases had no heartbeat", missing));
    if (merged_frames < 2) fail($sformatf("bench: only %0d merged frames", merged_frames));

    // Every channel opens a bunch just before a heartbeat
    note("every channel in short bunches across a heartbeat");
    cadence_mask = '1;
    heartbeat_in(400);
    wait_cycles(800);
    cadence_mask = 32'h11111111;
    wait_cycles(800);

    // Link stalled while heartbeats go on, so closed periods wait and merge
    note("link stalled");
    allow_truncation = 1'b1;
    ready_mode = READY_LOW;
    for (int i = 1; i <= 6; i++) heartbeat_in(800 * i);
    wait_cycles(800 * 6 + 100);
    note("link in bursts");
    ready_mode = READY_BURSTS;
    for (int i = 1; i <= 6; i++) heartbeat_in(800 * i);
    wait_cycles(800 * 6 + 100);
    ready_mode = READY_HIGH;
    close_and_drain(60000);
    adc_stop();

    reg_expect(REG_STATUS, 16'h0002, 16'hFFFF, " (HB_MERGED)");
    reg_write(REG_STATUS, 16'h0002);
    reg_expect(REG_STATUS, 16'h0000, 16'hFFFF, " (HB_MERGED cleared)");
    reg_expect(REG_FRAMER_STATUS, 16'h0001, 16'hFFFF, " (MERGED_SENT)");
    reg_write(REG_FRAMER_STATUS, 16'h0001);
    reg_expect(REG_FRAMER_STATUS, 16'h0000, 16'hFFFF, " (MERGED_SENT cleared)");
    wait_cycles(100);
    expect_counters();
  endtask

  // Coder edges of a case, then adc_valid early, late and held high
  task automatic run_edges();
    int edge_number;
    ready_mode = READY_HIGH;
    reset_both();
    play_case((case_name != "") ? case_name : "edges", 40000);
    case_extra_words = 1'b1;
    reg_expect(REG_STATUS, 16'h0000, 16'h0001, " (ADC_EARLY after the case)");

    set_channels(30, 15, 40);
    signal_mode = SIGNAL_PULSES;
    pulse_permille = 80;
    adc_gaps = '{12, 12, 5, 7, 12, 20, 12, 3, 9, 30, 11, 1, 12, 12};
    for (int i = 0; i < 30; i++) adc_gaps.push_back(1);
    adc_start();
    heartbeat_in(800);
    wait_cycles(900);
    note($sformatf("%0d early adc_valid pulses driven", adc_early_count));
    reg_expect(REG_STATUS, 16'h0001, 16'h0001, " (ADC_EARLY)");
    reg_write(REG_STATUS, 16'h0001);
    reg_expect(REG_STATUS, 16'h0000, 16'h0001, " (ADC_EARLY cleared)");

    // Every channel in shortest bunches back to back, eight codewords in seven periods
    note("every channel in shortest bunches back to back");
    signal_mode = SIGNAL_CADENCE;
    cadence_mask = '1;
    pulse_permille = 0;
    edge_number = hb_edge[hb_edge.size() - 1] + HB_MIN_CYCLES + 300;
    if (edge_number < edge_count + 480) edge_number = edge_count + 480;
    heartbeat_at(edge_number);
    wait_cycles(80 * SLOTS);
    close_and_drain();
    adc_stop();
    case_compare = 1'b0;
    wait_cycles(100);
    expect_counters();
  endtask

  // Lane status seen by polling
  int lane_peak[N_LANES];
  bit [N_LANES-1:0] lanes_truncating_seen = '0;
  bit [N_LANES-1:0] lanes_overflow_seen = '0;

  // Poll every lane's status while the given number of cycles pass
  task automatic watch_lanes(int cycles);
    int stop_edge;
    stop_edge = edge_count + cycles;
    while (edge_count < stop_edge) begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        bit [15:0] status;
        reg_read(REG_LANE_STATUS + 8'(lane), status);
        if (int'(status[9:0]) > lane_peak[lane]) lane_peak[lane] = int'(status[9:0]);
        if (status[13]) lanes_truncating_seen[lane] = 1'b1;
        if (int'(status[9:0]) > SEGMENT_MAX) fail($sformatf("lane %0d OCCUPANCY %0d is over %0d", lane, status[9:0], SEGMENT_MAX));
        if (status[14] && !lanes_overflow_seen[lane]) begin
          lanes_overflow_seen[lane] = 1'b1;
          fail($sformatf("lane %0d OVERFLOW set: a buffer word was dropped", lane));
        end
      end
    end
  endtask

  // Noise on the first loads[lane] channels of every lane, the others never above threshold
  task automatic set_lane_loads(int loads[N_LANES]);
    bit was_on;
    was_on = adc_on;
    if (was_on) adc_stop();
    for (int c = 0; c < CHANNELS; c++) begin
      bit [15:0] value;
      value = ((c % N_CH) < loads[c / N_CH]) ? 16'(pick(random_misc, 0, 8)) : 16'h03FF;
      if ((model_thr[c] == 10'h3FF) != (value == 16'h03FF)) reg_write(REG_THRESHOLD + 8'(c), value);
    end
    if (was_on) adc_start();
  endtask

  // Heartbeats at the shortest spacing from the given edge on
  function automatic int heartbeats_from(int edge_number, int count);
    for (int i = 0; i < count; i++) heartbeat_at(edge_number + i * HB_MIN_CYCLES);
    return edge_number + count * HB_MIN_CYCLES;
  endfunction

  // Link stalled under noise with heartbeats at the shortest spacing, so buffers pass
  // HIGH_WATER and periods merge, then the frames drain
  task automatic run_truncation();
    int skewed[N_LANES] = '{8, 1, 3, 8};
    int heavy[N_LANES] = '{8, 7, 6, 8};
    int next_heartbeat;
    ready_mode = READY_HIGH;
    reset_both();
    allow_truncation = 1'b1;
    for (int lane = 0; lane < N_LANES; lane++) lane_peak[lane] = 0;

    // Lanes with very different backlogs, link stalled for four heartbeat periods
    note("lanes loaded 8, 1, 3 and 8 channels, link stalled");
    set_lane_loads(skewed);
    signal_mode = SIGNAL_NOISE;
    adc_start();
    next_heartbeat = heartbeats_from(edge_count + 800, 10);
    ready_mode = READY_LOW;
    watch_lanes(800 + 4 * HB_MIN_CYCLES + 100);
    note($sformatf("link released, occupancy peaks %0d %0d %0d %0d", lane_peak[0], lane_peak[1], lane_peak[2], lane_peak[3]));
    ready_mode = READY_HIGH;
    signal_mode = SIGNAL_PULSES;
    pulse_permille = 20;
    while (edge_count < next_heartbeat + 200) watch_lanes(500);
    note($sformatf("%0d frames, %0d merged, %0d truncated bunches", frames_checked, merged_frames, truncated_bunches));

    // A merged period's frame may still wait in a buffer, so the sticky bit tells of the merge
    reg_expect(REG_STATUS, 16'h0002, 16'h0002, " (HB_MERGED after the first stall)");
    reg_write(REG_STATUS, 16'h0002);
    reg_expect(REG_STATUS, 16'h0000, 16'h0002, " (HB_MERGED cleared)");

    // Every buffer past HIGH_WATER, lanes still unequal
    note("lanes loaded 8, 7, 6 and 8 channels, link stalled");
    set_lane_loads(heavy);
    signal_mode = SIGNAL_NOISE;
    for (int lane = 0; lane < N_LANES; lane++) lane_peak[lane] = 0;
    next_heartbeat = heartbeats_from(edge_count + 200, 12);
    ready_mode = READY_LOW;
    watch_lanes(7000);
    note($sformatf("link released, occupancy peaks %0d %0d %0d %0d, truncating seen on lanes %04b", lane_peak[0],
                   lane_peak[1], lane_peak[2], lane_peak[3], lanes_truncating_seen));
    for (int lane = 0; lane < N_LANES; lane++) begin
      if (lane_peak[lane] < 480) fail($sformatf("bench: lane %0d reached only %0d words with the link stalled", lane, lane_peak[lane]));
    end
    ready_mode = READY_HIGH;
    while (edge_count < next_heartbeat) watch_lanes(500);
    close_and_drain(40000);
    adc_stop();
    watch_lanes(100);

    // Outcome
    note($sformatf("%0d frames, %0d merged, %0d truncated bunches, trunc markers on lanes %04b", frames_checked, merged_frames,
                   truncated_bunches, lanes_truncated));
    if (merged_frames == 0) fail("bench: no frame carried the merged flag");
    if (lanes_truncating_seen != '1) fail($sformatf("TRUNCATING seen only on lanes %04b", lanes_truncating_seen));
    if (lanes_truncated != '1) fail($sformatf("trunc markers only on lanes %04b", lanes_truncated));
    for (int lane = 0; lane < N_LANES; lane++) begin
      reg_expect(REG_LANE_STATUS + 8'(lane), 16'h8000, 16'hE3FF, $sformatf(" (lane %0d drained, TRUNCATED set, OVERFLOW clear)", lane));
    end
    reg_expect(REG_STATUS, 16'h0002, 16'h0002, " (HB_MERGED)");
    reg_expect(REG_FRAMER_STATUS, 16'h0001, 16'hFFFF, " (MERGED_SENT)");
    expect_counters();
  endtask

  // Register reset asserted at every few ns of a THRESHOLD write, each followed by reads
  // in the first cycle after the reset
  task automatic sweep_register_reset();
    localparam int TARGET = 13;
    localparam real STEP_NS = 5.0;
    real pulse_ns[3] = '{6.0, 50.0, 130.0};
    bit [7:0] neighbours[5] = '{REG_CTRL, REG_THRESHOLD + 8'(TARGET - 1), REG_THRESHOLD + 8'(TARGET + 1),
                                REG_PEDESTAL + 8'(TARGET - 1), REG_PEDESTAL + 8'(TARGET + 1)};
    real request_time;
    real ack_time;
    int steps;
    int new_count;
    bit [15:0] data;

    // Known values around the target
    reg_write(REG_PEDESTAL + 8'(TARGET), 16'h02A5);
    reg_write(REG_PEDESTAL + 8'(TARGET - 1), 16'h0133);
    reg_write(REG_PEDESTAL + 8'(TARGET + 1), 16'h0266);
    reg_write(REG_THRESHOLD + 8'(TARGET - 1), 16'h0099);
    reg_write(REG_THRESHOLD + 8'(TARGET + 1), 16'h00CC);

    // Time an uncut write from request to acknowledge
    fork
      reg_write(REG_THRESHOLD + 8'(TARGET), 16'h0011);
      begin
        @(posedge reg_req);
        request_time = $realtime;
        @(posedge reg_ack);
        ack_time = $realtime;
      end
    join
    steps = int'($floor((ack_time - request_time) / STEP_NS));
    note($sformatf("register write takes %0.1f ns from reg_req to reg_ack; reset swept over it in %0d steps of %0.1f ns",
                   ack_time - request_time, steps + 1, STEP_NS));

    new_count = 0;
    for (int step = 0; step <= steps; step++) begin
      bit [15:0] old_value;
      bit [15:0] new_value;
      old_value = 16'(model_thr[TARGET]);
      new_value = 16'h0100 + 16'(step);

      // Cut the write
      @(reg_sampled);
      #(DRIVE_NS);
      reg_addr = REG_THRESHOLD + 8'(TARGET);
      reg_wdata = new_value;
      reg_we = 1'b1;
      reg_req = 1'b1;
      reg_master_active = 1'b1;
      #(step * STEP_NS);
      if (reg_ack) note($sformatf("write acknowledged before the cut %0.1f ns in", step * STEP_NS));
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      reg_master_active = 1'b0;
      reg_addr = 8'(next_random(random_misc));
      reg_wdata = 16'(next_random(random_misc));
      reg_we = next_random(random_misc) % 2 == 1;
      #(pulse_ns[step % 3]);
      reg_rst_n = 1'b1;

      // First access after the reset, with data that no THRESHOLD holds
      wait_reg_edges(1);
      reg_expect(REG_PEDESTAL + 8'(TARGET), 16'h02A5, 16'hFFFF,
                 $sformatf(" (first access after a reset %0.1f ns into a write)", step * STEP_NS));
      reg_read(REG_THRESHOLD + 8'(TARGET), data);
      if (data != old_value && data != new_value) begin
        fail($sformatf("THRESHOLD[%0d] reads %04h after a write of %04h cut %0.1f ns in, the old value was %04h",
                       TARGET, data, new_value, step * STEP_NS, old_value));
      end
      if (data == new_value) new_count++;
      model_thr[TARGET] = data[9:0];
      push_config();
      foreach (neighbours[i]) begin
        bit [15:0] expected;
        expected = (neighbours[i] == REG_CTRL) ? 16'(model_ctrl) :
                   (neighbours[i] >= REG_THRESHOLD) ? 16'(model_thr[neighbours[i] - REG_THRESHOLD]) :
                   16'(model_ped[neighbours[i] - REG_PEDESTAL]);
        reg_expect(neighbours[i], expected, 16'hFFFF, $sformatf(" (neighbour after a reset %0.1f ns into a write)", step * STEP_NS));
      end
    end
    note($sformatf("%0d of %0d cut writes took effect", new_count, steps + 1));
    if (new_count == 0 || new_count == steps + 1) fail("bench: the sweep did not reach both outcomes of a cut write");
  endtask
