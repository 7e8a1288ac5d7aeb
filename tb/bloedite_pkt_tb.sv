// Bloedite-PKT top-level testbench

`timescale 1ns / 1ps

module bloedite_pkt_tb;

  // Sizes and rules of the specification
  localparam int N_LANES = 4;
  localparam int N_CH = 8;
  localparam int CHANNELS = 32;
  localparam int SLOTS = 12;
  localparam int HB_MIN_CYCLES = 768;
  localparam int HB_LATENCY = 6;
  localparam int MAX_PENDING = 3;
  localparam int SEGMENT_MAX = 511;
  localparam int FRAME_MAX_WORDS = 8 + 4 * N_LANES * SEGMENT_MAX;

  // Register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CTRL = 8'h01;
  localparam bit [7:0] REG_STATUS = 8'h02;
  localparam bit [7:0] REG_HB_COUNT = 8'h03;
  localparam bit [7:0] REG_LANE_STATUS = 8'h10;
  localparam bit [7:0] REG_FRAMER_STATUS = 8'h20;
  localparam bit [7:0] REG_FRAME_COUNT = 8'h21;
  localparam bit [7:0] REG_PEDESTAL = 8'h40;
  localparam bit [7:0] REG_THRESHOLD = 8'h60;

  // Bench timing
  localparam real DRIVE_NS = 1.0;
  localparam int REG_TIMEOUT_EDGES = 64;
  // The core reset reaches reg_clk through a synchronizer, so an acknowledge may still
  // leave in the first reg_clk edges of a core reset. Test mode bypasses it.
  localparam int CORE_RESET_ACK_EDGES = 3;

  // Link ready patterns
  typedef enum int {READY_HIGH, READY_RANDOM, READY_BURSTS, READY_LOW} ready_mode_t;

  // Sample patterns
  typedef enum int {SIGNAL_QUIET, SIGNAL_PULSES, SIGNAL_WALK, SIGNAL_NOISE, SIGNAL_CADENCE, SIGNAL_CASE} signal_mode_t;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [319:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic hb_strobe = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic reg_ack;
  logic [15:0] reg_rdata;
  logic [15:0] link_data;
  logic link_valid;
  logic link_last;
  logic link_ready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  bloedite_pkt dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .hb_strobe  (hb_strobe),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .link_data  (link_data),
    .link_valid (link_valid),
    .link_last  (link_last),
    .link_ready (link_ready),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  string test_name = "smoke";
  string case_name = "";
  string case_folder = "tests/cases";
  int seed = 1;
  real core_period_ns = 8.333;
  real core_high_ns = 4.167;
  real core_low_ns = 4.166;
  real reg_period_ns = 50.0;
  real reg_phase_ns = 17.3;
  real watchdog_us = 3000.0;
  bit trace_codewords = 1'b0;

  // Failures and progress
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $error("%s", message);
  endfunction

  function automatic void note(string message);
    $display("[%10.3f us] %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  // Random numbers, one stream per use so that runs stay repeatable
  bit [31:0] random_data = 32'h1;
  bit [31:0] random_ready = 32'h2;
  bit [31:0] random_misc = 32'h3;

  function automatic bit [31:0] next_random(inout bit [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int pick(inout bit [31:0] state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  // Core-domain model, cleared by a core reset
  int edge_count = 0;
  bit core_live = 1'b0;
  int core_release_edges = 0;
  int acc_edge[$];
  real acc_time[$];
  bit [319:0] acc_data[$];
  int acc_cfg[$];
  int last_acc_edge = 0;
  int adc_early_count = 0;
  int hb_edge[$];
  bit [3:0] hb_ctrl[$];
  bit hb_ctrl_unsure[$];
  bit hb_prev = 1'b0;
  int link_words = 0;
  bit link_stalled = 1'b0;
  bit [15:0] link_held_data = '0;
  bit link_held_last = 1'b0;
  bit allow_truncation = 1'b0;

  // Register model
  bit [9:0] model_ped[CHANNELS];
  bit [9:0] model_thr[CHANNELS];
  bit [3:0] model_ctrl = 4'hF;
  bit [319:0] cfg_ped_snap[$];
  bit [319:0] cfg_thr_snap[$];
  int cfg_index = 0;
  bit cfg_write_in_flight = 1'b0;
  bit ctrl_write_in_flight = 1'b0;

  // Expected link words of a case
  bit [17:0] case_link[$];
  int case_link_index = 0;
  bit case_compare = 1'b0;
  bit case_extra_words = 1'b0;

  `include "frame_checker.svh"

  function automatic void push_config();
    bit [319:0] ped;
    bit [319:0] thr;
    for (int c = 0; c < CHANNELS; c++) begin
      ped[c * 10 +: 10] = model_ped[c];
      thr[c * 10 +: 10] = model_thr[c];
    end
    cfg_ped_snap.push_back(ped);
    cfg_thr_snap.push_back(thr);
    cfg_index = cfg_ped_snap.size() - 1;
  endfunction

  // Forget everything the core held
  function automatic void reset_core_model();
    acc_edge.delete();
    acc_time.delete();
    acc_data.delete();
    acc_cfg.delete();
    hb_edge.delete();
    hb_ctrl.delete();
    hb_ctrl_unsure.delete();
    frame_words.delete();
    frame_start_edges.delete();
    frame_end_edges.delete();
    period_enable.delete();
    frames_started = 0;
    frames_done = 0;
    check_last_hb = 0;
    check_last_tag = 0;
    check_enable = 4'hF;
    link_stalled = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      rice_sum[c] = 0;
      model_ped[c] = 10'h000;
      model_thr[c] = 10'h3FF;
    end
    model_ctrl = 4'hF;
    cfg_ped_snap.delete();
    cfg_thr_snap.delete();
    push_config();
  endfunction

  // Clocks
  task automatic run_core_clock();
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  endtask

  task automatic run_reg_clock();
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0) reg_clk = 1'b1;
      #(reg_period_ns / 2.0) reg_clk = 1'b0;
    end
  endtask

  // Core edge monitor: inputs as the design samples them, outputs before they change
  event core_sampled;

  // The core samples its inputs from the third edge that samples core_rst_n at 1, and in
  // test mode, where the reset synchronizer is bypassed, from the first
  always @(posedge core_clk) begin
    edge_count++;
    core_release_edges = core_rst_n ? core_release_edges + 1 : 0;
    core_live = core_release_edges >= (scan_mode ? 1 : 3);
    // Outputs are judged once the reset has acted at a first edge
    if (!core_live) begin
      if (link_valid && edge_count > 1) fail("link_valid is 1 during the core reset");
      link_stalled = 1'b0;
    end else begin
      watch_link();
      watch_adc();
      watch_heartbeat();
    end
    hb_prev = hb_strobe;
    -> core_sampled;
  end

  function automatic void watch_adc();
    if (!adc_valid) return;
    if (acc_edge.size() == 0 || edge_count - last_acc_edge >= SLOTS) begin
      if (cfg_write_in_flight) fail($sformatf("bench: channel settings changed while period %0d was captured", acc_edge.size()));
      acc_edge.push_back(edge_count);
      acc_time.push_back($realtime);
      acc_data.push_back(adc_data);
      acc_cfg.push_back(cfg_index);
      last_acc_edge = edge_count;
    end else begin
      adc_early_count++;
    end
  endfunction

  function automatic void watch_heartbeat();
    if (hb_strobe && !hb_prev) begin
      hb_edge.push_back(edge_count);
      hb_ctrl.push_back(model_ctrl);
      hb_ctrl_unsure.push_back(ctrl_write_in_flight);
    end
  endfunction

  function automatic void watch_link();
    if (link_stalled) begin
      if (!link_valid) begin
        fail("link_valid fell while link_ready was 0");
      end else if (link_data != link_held_data || link_last != link_held_last) begin
        fail($sformatf("link word changed from %0d:%04h to %0d:%04h while link_ready was 0",
                       link_held_last, link_held_data, link_last, link_data));
      end
    end
    if (!link_valid && frame_words.size() > 0) fail($sformatf("link_valid is 0 after word %0d of a frame", frame_words.size()));
    link_stalled = link_valid && !link_ready;
    link_held_data = link_data;
    link_held_last = link_last;
    if (link_valid && link_ready) take_word(link_data, link_last);
  endfunction

  function automatic void take_word(bit [15:0] data, bit last);
    link_words++;
    if (frame_words.size() == 0) begin
      frames_started++;
      frame_start_edges.push_back(edge_count);
    end
    frame_words.push_back(data);
    if (case_compare) begin
      if (case_link_index < case_link.size()) begin
        if (case_link[case_link_index][16:0] != {last, data}) begin
          fail($sformatf("link word %0d is %0d:%04h, the model expects %0d:%04h", case_link_index, last, data,
                         case_link[case_link_index][16], case_link[case_link_index][15:0]));
        end
      end else if (!case_extra_words) begin
        fail($sformatf("link word %0d (%0d:%04h) comes after the last word the model expects", case_link_index, last, data));
      end
      case_link_index++;
    end
    if (last) begin
      frame_end_edges.push_back(edge_count);
      check_frame();
      frames_done++;
      frame_words.delete();
    end else if (frame_words.size() > FRAME_MAX_WORDS) begin
      fail($sformatf("no link_last within %0d words", FRAME_MAX_WORDS));
      frame_words.delete();
    end
  endfunction

  // Register port edge monitor
  event reg_sampled;
  bit reg_ack_sampled = 1'b0;
  bit [15:0] reg_rdata_sampled = '0;
  bit reg_req_sampled = 1'b0;
  bit reg_master_active = 1'b0;
  int core_reset_reg_edges = 0;
  int reg_edges = 0;

  always @(posedge reg_clk) begin
    reg_edges++;
    core_reset_reg_edges = core_rst_n ? 0 : core_reset_reg_edges + 1;
    if (!reg_rst_n) begin
      if (reg_ack && reg_edges > 1) fail("reg_ack is 1 during the register port reset");
    end else begin
      if (reg_ack && !reg_ack_sampled) begin
        if (!reg_req_sampled) fail("reg_ack rose although the last edge sampled reg_req at 0");
        if (!reg_master_active) fail("reg_ack for an access that was not made");
        if (core_reset_reg_edges >= (scan_mode ? 1 : CORE_RESET_ACK_EDGES)) fail("reg_ack rose during the core reset");
      end
      if (reg_ack && reg_ack_sampled && !reg_req_sampled) fail("reg_ack stayed 1 after an edge that sampled reg_req at 0");
      if (reg_ack && reg_ack_sampled && reg_rdata != reg_rdata_sampled) fail("reg_rdata changed while reg_ack was 1");
    end
    reg_ack_sampled = reg_rst_n ? reg_ack : 1'b0;
    reg_rdata_sampled = reg_rdata;
    reg_req_sampled = reg_req;
    -> reg_sampled;
  end

  // Input drivers, just after each core edge
  bit adc_on = 1'b0;
  int adc_interval = SLOTS;
  int adc_next_edge = 0;
  int adc_gaps[$];
  bit adc_scramble = 1'b1;
  signal_mode_t signal_mode = SIGNAL_QUIET;
  int hb_queue[$];
  int hb_width_queue[$];
  int hb_hold = 0;
  ready_mode_t ready_mode = READY_HIGH;
  int ready_percent = 100;
  int ready_run = 0;

  always @(core_sampled) begin
    #(DRIVE_NS);
    drive_inputs();
  end

  function automatic void drive_inputs();
    int next_edge;
    next_edge = edge_count + 1;

    // ADC
    adc_valid = 1'b0;
    if (adc_on && next_edge >= adc_next_edge) begin
      int gap;
      adc_valid = 1'b1;
      adc_data = next_samples();
      gap = (adc_gaps.size() > 0) ? adc_gaps.pop_front() : adc_interval;
      adc_next_edge = next_edge + gap;
    end else if (adc_scramble) begin
      for (int i = 0; i < 10; i++) adc_data[i * 32 +: 32] = next_random(random_misc);
    end

    // Heartbeat strobe
    while (hb_queue.size() > 0 && hb_queue[0] < next_edge) begin
      void'(hb_queue.pop_front());
      void'(hb_width_queue.pop_front());
      fail("bench: heartbeat scheduled in the past");
    end
    if (hb_queue.size() > 0 && hb_queue[0] == next_edge) begin
      void'(hb_queue.pop_front());
      hb_hold = hb_width_queue.pop_front();
      hb_strobe = 1'b1;
    end else if (hb_hold > 1) begin
      hb_hold--;
    end else begin
      hb_hold = 0;
      hb_strobe = 1'b0;
    end

    // Link ready
    case (ready_mode)
      READY_HIGH: link_ready = 1'b1;
      READY_LOW: link_ready = 1'b0;
      READY_RANDOM: link_ready = pick(random_ready, 0, 99) < ready_percent;
      default: begin
        if (ready_run <= 0) begin
          link_ready = !link_ready;
          ready_run = link_ready ? pick(random_ready, 1, 400) : pick(random_ready, 1, 2000);
        end
        ready_run--;
      end
    endcase
  endfunction

  // Sample generators
  int pulse_left[CHANNELS];
  int pulse_level[CHANNELS];
  int walk_level[CHANNELS];
  int pulse_permille = 20;
  int pulse_length_min = 1;
  int pulse_length_max = 12;
  int pulse_height_max = 400;
  int jump_percent = 5;
  int cadence = 7;
  bit [CHANNELS-1:0] cadence_mask = '1;
  bit [335:0] case_stim[$];

  function automatic int clamp_sample(int value);
    if (value < 0) return 0;
    if (value > 1023) return 1023;
    return value;
  endfunction

  function automatic int quiet_sample(int c);
    int top;
    top = int'(model_ped[c]) + ((model_thr[c] < 4) ? int'(model_thr[c]) : 4);
    return clamp_sample(pick(random_data, int'(model_ped[c]) - 4, top));
  endfunction

  function automatic bit [319:0] next_samples();
    bit [319:0] samples;
    int period;
    period = acc_edge.size();
    samples = '0;
    if (signal_mode == SIGNAL_CASE) begin
      if (period < case_stim.size()) samples = case_stim[period][319:0];
      return samples;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      int x;
      case (signal_mode)
        SIGNAL_PULSES: begin
          if (pulse_left[c] == 0 && pick(random_data, 0, 999) < pulse_permille) begin
            pulse_left[c] = pick(random_data, pulse_length_min, pulse_length_max);
            pulse_level[c] = int'(model_ped[c]) + int'(model_thr[c]) + pick(random_data, 1, pulse_height_max);
          end
          if (pulse_left[c] > 0) begin
            pulse_left[c]--;
            if (pick(random_data, 0, 99) < jump_percent) pulse_level[c] = pick(random_data, 0, 1023);
            else pulse_level[c] += pick(random_data, -12, 12);
            pulse_level[c] = clamp_sample(pulse_level[c]);
            x = pulse_level[c];
          end else begin
            x = quiet_sample(c);
          end
        end
        SIGNAL_WALK: begin
          walk_level[c] += (pick(random_data, 0, 15) == 0) ? pick(random_data, -6, 6) : pick(random_data, -2, 2);
          if (walk_level[c] < 1) walk_level[c] = 1;
          if (walk_level[c] > 1023 - int'(model_ped[c])) walk_level[c] = 1023 - int'(model_ped[c]);
          x = int'(model_ped[c]) + walk_level[c];
        end
        SIGNAL_NOISE: x = pick(random_data, 0, 1023);
        SIGNAL_CADENCE: begin
          if (cadence_mask[c] && (period + c / N_CH) % cadence == 0) x = clamp_sample(int'(model_ped[c]) + int'(model_thr[c]) + pick(random_data, 1, 300));
          else if (pulse_left[c] > 0) begin
            pulse_left[c]--;
            x = clamp_sample(int'(model_ped[c]) + int'(model_thr[c]) + pick(random_data, 1, 60));
          end else begin
            if (pick(random_data, 0, 999) < pulse_permille) pulse_left[c] = pick(random_data, 20, 90);
            x = quiet_sample(c);
          end
        end
        default: x = quiet_sample(c);
      endcase
      samples[c * 10 +: 10] = 10'(x);
    end
    return samples;
  endfunction

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(core_sampled);
  endtask

  task automatic wait_reg_edges(int count);
    repeat (count) @(reg_sampled);
  endtask

  // Heartbeat scheduling
  function automatic void heartbeat_at(int edge_number, int width = 3);
    int i;
    i = 0;
    while (i < hb_queue.size() && hb_queue[i] < edge_number) i++;
    hb_queue.insert(i, edge_number);
    hb_width_queue.insert(i, width);
  endfunction

  function automatic void heartbeat_in(int cycles, int width = 3);
    heartbeat_at(edge_count + cycles, width);
  endfunction

  // Register master, four-phase, driven just after a reg_clk edge
  function automatic int channel_of(bit [7:0] address, bit [7:0] base);
    int offset;
    offset = int'(address) - int'(base);
    return (offset >= 0 && offset < CHANNELS) ? offset : -1;
  endfunction

  // A write that cannot change what the lanes code, so traffic may go on during it
  function automatic bit harmless_write(bit [7:0] address, bit [15:0] data);
    if (channel_of(address, REG_PEDESTAL) >= 0) return model_thr[channel_of(address, REG_PEDESTAL)] == 10'h3FF;
    if (channel_of(address, REG_THRESHOLD) >= 0) return model_thr[channel_of(address, REG_THRESHOLD)] == data[9:0];
    return 1'b1;
  endfunction

  function automatic void model_write(bit [7:0] address, bit [15:0] data);
    if (address == REG_CTRL) model_ctrl = data[3:0];
    if (channel_of(address, REG_PEDESTAL) >= 0) model_ped[channel_of(address, REG_PEDESTAL)] = data[9:0];
    if (channel_of(address, REG_THRESHOLD) >= 0) model_thr[channel_of(address, REG_THRESHOLD)] = data[9:0];
    push_config();
  endfunction

  real reg_last_ack_time = 0.0;

  task automatic reg_access(input bit write, input bit [7:0] address, input bit [15:0] data, output bit [15:0] read_data);
    int waited;
    @(reg_sampled);
    #(DRIVE_NS);
    if (write && address == REG_CTRL) ctrl_write_in_flight = 1'b1;
    if (write && !harmless_write(address, data)) cfg_write_in_flight = 1'b1;
    reg_addr = address;
    reg_we = write;
    reg_wdata = write ? data : 16'(next_random(random_misc));
    reg_req = 1'b1;
    reg_master_active = 1'b1;

    // Wait for the acknowledge; edges in either reset do not count
    waited = 0;
    do begin
      @(reg_sampled);
      if (core_rst_n && reg_rst_n) waited++;
    end while (!reg_ack_sampled && waited <= REG_TIMEOUT_EDGES);
    if (!reg_ack_sampled) begin
      fail($sformatf("no reg_ack within %0d reg_clk cycles for a %s of address %02h", REG_TIMEOUT_EDGES, write ? "write" : "read", address));
    end
    read_data = reg_rdata_sampled;
    reg_last_ack_time = $realtime;
    if (write && reg_ack_sampled) model_write(address, data);
    ctrl_write_in_flight = 1'b0;
    cfg_write_in_flight = 1'b0;

    // Close the handshake; address and data may change now
    #(DRIVE_NS);
    reg_req = 1'b0;
    reg_addr = 8'(next_random(random_misc));
    reg_wdata = 16'(next_random(random_misc));
    reg_we = next_random(random_misc) % 2 == 1;
    waited = 0;
    do begin
      @(reg_sampled);
      waited++;
    end while (reg_ack_sampled && waited <= REG_TIMEOUT_EDGES);
    if (reg_ack_sampled) fail($sformatf("reg_ack stays 1 after reg_req fell, address %02h", address));
    reg_master_active = 1'b0;
  endtask

  task automatic reg_write(bit [7:0] address, bit [15:0] data);
    bit [15:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [15:0] data);
    reg_access(1'b0, address, 16'h0000, data);
  endtask

  task automatic reg_expect(bit [7:0] address, bit [15:0] expected, bit [15:0] mask = 16'hFFFF, string what = "");
    bit [15:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("register %02h%s reads %04h, expected %04h (mask %04h)", address, what, data, expected, mask));
    end
  endtask

  // ADC control
  task automatic adc_start();
    adc_next_edge = edge_count + 2;
    adc_on = 1'b1;
  endtask

  task automatic adc_stop();
    adc_on = 1'b0;
    wait_cycles(2);
  endtask

  // Channel settings, written with the ADC stopped
  task automatic set_channels(int pedestal_max, int threshold_min, int threshold_max);
    bit was_on;
    was_on = adc_on;
    if (was_on) adc_stop();
    for (int c = 0; c < CHANNELS; c++) begin
      reg_write(REG_PEDESTAL + 8'(c), 16'(pick(random_misc, 0, pedestal_max)));
      reg_write(REG_THRESHOLD + 8'(c), 16'(pick(random_misc, threshold_min, threshold_max)));
    end
    if (was_on) adc_start();
  endtask

  // Resets
  task automatic reset_both();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_core_model();
    wait_cycles(10);
    #(DRIVE_NS);
    reg_rst_n = 1'b1;
    wait_cycles(3);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    wait_cycles(4);
  endtask

  task automatic assert_core_reset();
    @(core_sampled);
    #(DRIVE_NS);
    core_rst_n = 1'b0;
    reset_core_model();
    adc_on = 1'b0;
    hb_queue.delete();
    hb_width_queue.delete();
    #(0.1);
    if (link_valid) fail("link_valid did not fall at once when the core reset was asserted");
    if (scan_mode && reg_ack) fail("reg_ack did not fall at once when the core reset was asserted in test mode");
  endtask

  // Heartbeat that the rules oblige to close a period, judged once the link is idle
  function automatic bit must_close(int number, output int spacing, output int waiting_most);
    spacing = (check_last_hb > 0) ? hb_edge[number - 1] - hb_edge[check_last_hb - 1] : HB_MIN_CYCLES;
    waiting_most = frames_done - count_before(frame_end_edges, hb_edge[number - 1] + 1);
    return spacing >= HB_MIN_CYCLES && waiting_most < MAX_PENDING;
  endfunction

  task automatic wait_link_idle(int idle_cycles, int timeout_cycles);
    int quiet;
    int waited;
    int words;
    quiet = 0;
    waited = 0;
    words = link_words;
    while (quiet < idle_cycles && waited < timeout_cycles) begin
      wait_cycles(10);
      waited += 10;
      if (link_words != words || frame_words.size() != 0 || link_valid) begin
        quiet = 0;
        words = link_words;
      end else begin
        quiet += 10;
      end
    end
  endtask

  // Flush: close the open period and wait for every frame
  task automatic close_and_drain(int timeout_cycles = 30000);
    int last_heartbeat;
    int closing_edge;
    int attempt;
    bit obliged;

    // Quiet samples leave the open period empty, so every buffer drains to zero
    if (signal_mode != SIGNAL_CASE) signal_mode = SIGNAL_QUIET;

    // A closing heartbeat may merge while periods wait, so try again once they are sent
    attempt = 0;
    obliged = 1'b0;
    do begin
      closing_edge = edge_count + HB_MIN_CYCLES + 40;
      if (hb_queue.size() > 0 && hb_queue[hb_queue.size() - 1] + HB_MIN_CYCLES + 40 > closing_edge) begin
        closing_edge = hb_queue[hb_queue.size() - 1] + HB_MIN_CYCLES + 40;
      end
      if (hb_edge.size() > 0 && hb_edge[hb_edge.size() - 1] + HB_MIN_CYCLES + 40 > closing_edge) begin
        closing_edge = hb_edge[hb_edge.size() - 1] + HB_MIN_CYCLES + 40;
      end
      heartbeat_at(closing_edge);
      while (edge_count < closing_edge + 8 * SLOTS) wait_cycles(1);
      last_heartbeat = hb_edge.size();
      wait_link_idle(2000, timeout_cycles);
      if (check_last_hb < last_heartbeat) begin
        int spacing;
        int waiting_most;
        obliged = must_close(last_heartbeat, spacing, waiting_most);
        note($sformatf("closing heartbeat %0d, %0d cycles after heartbeat %0d with at most %0d periods waiting, sent no frame",
                       last_heartbeat, spacing, check_last_hb, waiting_most));
      end
      attempt++;
    end while (check_last_hb < last_heartbeat && !obliged && attempt < 4);
    if (check_last_hb < last_heartbeat) begin
      fail($sformatf("frame of heartbeat %0d did not arrive (last frame closed by heartbeat %0d)", last_heartbeat, check_last_hb));
      report_state();
    end
  endtask

  // Registers and link state after a stall, for the failure report
  task automatic report_state();
    bit [15:0] data;
    string text;
    text = $sformatf("link_valid %0d link_ready %0d, %0d words of an open frame;", link_valid, link_ready, frame_words.size());
    for (int lane = 0; lane < N_LANES; lane++) begin
      reg_read(REG_LANE_STATUS + 8'(lane), data);
      text = {text, $sformatf(" LANE_STATUS[%0d] %04h", lane, data)};
    end
    reg_read(REG_STATUS, data);
    text = {text, $sformatf(" STATUS %04h", data)};
    reg_read(REG_HB_COUNT, data);
    text = {text, $sformatf(" HB_COUNT %0d", data)};
    reg_read(REG_FRAME_COUNT, data);
    text = {text, $sformatf(" FRAME_COUNT %0d", data)};
    reg_read(REG_FRAMER_STATUS, data);
    text = {text, $sformatf(" FRAMER_STATUS %04h", data)};
    note(text);
    if (frame_end_edges.size() > 0) note($sformatf("last frame ended at edge %0d", frame_end_edges[frame_end_edges.size() - 1]));
    for (int i = check_last_hb + 1; i <= hb_edge.size(); i++) begin
      int spacing;
      int waiting_most;
      bit obliged;
      obliged = must_close(i, spacing, waiting_most);
      note($sformatf("heartbeat %0d at edge %0d: %0d cycles after heartbeat %0d, at most %0d periods waiting%s", i, hb_edge[i - 1],
                     spacing, check_last_hb, waiting_most, obliged ? ", so it must close a period" : ""));
    end
  endtask

  // Case files
  function automatic bit read_hex_lines(string path, int width, ref bit [335:0] lines[$]);
    int handle;
    string text;
    bit [335:0] value;
    bit finished;
    lines.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      return 1'b0;
    end
    finished = 1'b0;
    while (!finished && !$feof(handle)) begin
      if ($fgets(text, handle) == 0) break;
      if (text.len() < 2) continue;
      value = '0;
      if ($sscanf(text, "%h", value) != 1) begin
        fail($sformatf("case file %s has an unreadable line: %s", path, text));
        $fclose(handle);
        return 1'b0;
      end
      if (value[width - 1]) finished = 1'b1;
      else lines.push_back(value);
    end
    $fclose(handle);
    if (!finished) begin
      fail($sformatf("case file %s has no end marker", path));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  bit [335:0] case_cfg[$];

  task automatic load_case(string name);
    bit [335:0] lines[$];
    string stem;
    stem = {case_folder, "/", name};
    if (!read_hex_lines({stem, ".cfg.hex"}, 25, case_cfg)) return;
    if (!read_hex_lines({stem, ".stim.hex"}, 336, case_stim)) return;
    if (!read_hex_lines({stem, ".link.hex"}, 18, lines)) return;
    case_link.delete();
    foreach (lines[i]) case_link.push_back(lines[i][17:0]);
    note($sformatf("case %s: %0d register writes, %0d sample periods, %0d link words", name, case_cfg.size(), case_stim.size(), case_link.size()));
  endtask

  // Play a case: its register writes, then one period every 12 cycles with its heartbeats
  task automatic play_case(string name, int timeout_cycles);
    int first_edge;
    int waited;
    load_case(name);
    if (case_stim.size() == 0) begin
      fail($sformatf("case %s has no sample periods", name));
      return;
    end
    foreach (case_cfg[i]) reg_write(case_cfg[i][23:16], case_cfg[i][15:0]);
    case_link_index = 0;
    case_compare = 1'b1;
    signal_mode = SIGNAL_CASE;
    adc_gaps.delete();
    adc_interval = SLOTS;
    first_edge = edge_count + 20;
    for (int period = 0; period < case_stim.size(); period++) begin
      if (case_stim[period][328]) heartbeat_at(first_edge + period * SLOTS - 8);
    end
    adc_next_edge = first_edge;
    adc_on = 1'b1;
    wait_cycles(20 + case_stim.size() * SLOTS - SLOTS + 1);
    adc_on = 1'b0;
    if (acc_edge.size() != case_stim.size()) fail($sformatf("bench: %0d periods captured of %0d in the case", acc_edge.size(), case_stim.size()));
    waited = 0;
    while (case_link_index < case_link.size() && waited < timeout_cycles) begin
      wait_cycles(10);
      waited += 10;
    end
    if (case_link_index < case_link.size()) fail($sformatf("case %s: %0d of %0d link words arrived", name, case_link_index, case_link.size()));
    note($sformatf("case %s: %0d link words compared", name, case_link_index));
  endtask

  `include "bench_runs.svh"

  // Watchdog and run selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("casedir=%s", case_folder));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("reg_period_ns=%f", reg_period_ns));
    if (test_name == "core_reset") watchdog_us = 6000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    trace_codewords = $test$plusargs("trace");
    core_high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    random_data = 32'h9E3779B9 ^ 32'(seed);
    random_ready = 32'h7F4A7C15 ^ 32'(seed * 3);
    random_misc = 32'h2545F491 ^ 32'(seed * 7);
    reg_phase_ns = 3.0 + (seed % 11) * 4.1;
    for (int c = 0; c < CHANNELS; c++) begin
      pulse_left[c] = 0;
      pulse_level[c] = 0;
      walk_level[c] = 0;
    end
    for (int i = 0; i < SLOTS; i++) heartbeat_phase_seen[i] = 0;
    reset_core_model();
    check_crc_routine();
    note($sformatf("core clock %0.3f ns, register clock %0.3f ns from %0.2f ns, seed %0d", core_period_ns, reg_period_ns, reg_phase_ns, seed));

    fork
      run_core_clock();
      run_reg_clock();
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run still going after %0.1f us", watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "smoke": run_smoke();
      "workload": run_workload();
      "saturation": run_saturation();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "registers": run_registers();
      "lane_enable": run_lane_enable();
      "heartbeats": run_heartbeats();
      "edges": run_edges();
      "truncation": run_truncation();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d frames and %0d samples checked, %0d link words, %0d escapes, %0d truncated bunches, %0d merged frames, %0d empty segments",
                   frames_checked, samples_checked, link_words, escapes_seen, truncated_bunches, merged_frames, empty_segments));
    if (frames_checked == 0) fail("no frame was checked");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
