// Self-checking top-level testbench of reuss_fec
`timescale 1ns/1ps

module reuss_fec_tb;

  localparam int LATENCY = 85;
  localparam int MAX_SLOTS = 1200;
  localparam real RING_PERIOD = 10.0;
  localparam int ERROR_LIMIT = 3;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDRESS_SNAPSHOT = 8'h02;
  localparam logic [7:0] ADDRESS_FRAMES = 8'h10;
  localparam logic [7:0] ADDRESS_ABORTED = 8'h14;
  localparam logic [7:0] ADDRESS_CLEAN = 8'h18;
  localparam logic [7:0] ADDRESS_INVALID = 8'h1C;
  localparam logic [7:0] ADDRESS_FLAGGED = 8'h20;

  localparam int CYCLE_RESET = 0;
  localparam int CYCLE_HELD = 1;
  localparam int CYCLE_ENABLED = 2;

  localparam int HOLD_NONE = 0;
  localparam int HOLD_LIGHT = 1;
  localparam int HOLD_RANDOM = 2;
  localparam int HOLD_LANE = 3;
  localparam int HOLD_ALTERNATE = 4;
  localparam int HOLD_BURSTS = 5;
  localparam int HOLD_HIGH = 6;

  localparam int RESET_CLK = 0;
  localparam int RESET_RING = 1;
  localparam int RESET_BOTH = 2;
  localparam int AFTER_THRESHOLD = 0;
  localparam int AFTER_SNAPSHOT = 1;
  localparam int AFTER_RING_RELEASE = 2;
  localparam int LONG_RESET = 150;
  localparam int PHASE_BINS = 4;

  // ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [767:0] west_llr = '0;
  logic west_valid = 1'b0;
  logic west_hold = 1'b0;
  logic [239:0] east_data;
  logic [23:0] east_flag;
  logic east_valid;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic ring_scan_in = 1'b0;
  logic ring_scan_out;

  reuss_fec dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .west_llr      (west_llr),
    .west_valid    (west_valid),
    .west_hold     (west_hold),
    .east_data     (east_data),
    .east_flag     (east_flag),
    .east_valid    (east_valid),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ring_scan_in  (ring_scan_in),
    .ring_scan_out (ring_scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.889;
  real clk_high_ns = 0.444;
  longint max_cycles = 40000;

  // case files
  logic [783:0] case_in [MAX_SLOTS];
  logic [303:0] case_out [MAX_SLOTS];
  logic [31:0] case_count [13];
  int case_slots = 0;
  string case_name = "";

  // errors and statistics
  int errors = 0;
  bit finishing = 1'b0;
  longint first_error_cycle = 0;
  longint clk_cycles = 0;
  longint held_cycles = 0;
  longint enabled_cycles = 0;
  int resets_seen = 0;
  int ring_resets_seen = 0;
  int beats_shown = 0;
  int beats_taken = 0;
  int packets_sent = 0;
  int latency_min = 1000000;
  int latency_max = -1;
  longint window_first_enabled = -1;
  longint window_last_enabled = -1;
  int window_beats = 0;
  realtime window_first_time = 0;
  realtime window_last_time = 0;

  // clk-domain model
  bit clk_sync1 = 1'b1;
  bit clk_sync2 = 1'b1;
  bit reset_flag = 1'b0;
  bit next_reset = 1'b0;
  bit clk_armed = 1'b0;
  bit clk_in_reset = 1'b0;
  int cycle_kind = CYCLE_ENABLED;
  bit cycle_enabled = 1'b1;
  longint enabled_number = 0;
  realtime edge_time = 0;
  realtime clk_release_time = 0;
  bit offer_valid = 1'b0;
  int offer_slot = -1;
  int due_slot [$];
  longint due_taken [$];
  int shown_slot [$];
  longint shown_taken [$];
  bit due_reported = 1'b0;
  logic [239:0] last_data = '0;
  logic [23:0] last_flag = '0;
  bit last_held = 1'b0;
  int bench_flagged = 0;
  int flagged_at_edge = 0;
  int flagged_at_reset = 0;
  realtime clk_reset_time = 0;
  realtime east_load_time = 0;

  // The clk copy of THRESHOLD steps through threshold_sequence and never goes back.
  int threshold_sequence [$] = '{2};
  int threshold_index = 0;
  realtime threshold_window_end = 0;
  bit threshold_clk_open = 1'b0;
  bit threshold_ring_open = 1'b0;
  int threshold_previous = 2;
  int decisive_beats = 0;
  int decisive_total = 0;

  // crossing delays of the interface specification, in RTL simulation
  realtime threshold_write_delay = 0;
  realtime threshold_clk_reset_delay = 0;
  realtime threshold_ring_reset_delay = 0;
  realtime snapshot_write_delay = 0;
  realtime snapshot_clk_reset_delay = 0;

  // ring model
  bit ring_sync1 = 1'b1;
  bit ring_sync2 = 1'b1;
  bit ring_reset_flag = 1'b0;
  bit ring_next_reset = 1'b0;
  bit ring_armed = 1'b0;
  bit ring_in_reset = 1'b0;
  bit node_ready = 1'b0;
  int node_position = 0;
  logic [7:0] node_command = 8'h00;
  logic [7:0] node_hop = 8'h00;
  logic [7:0] node_address = 8'h00;
  bit expect_ring_valid = 1'b0;
  logic [7:0] expect_ring_data = 8'h00;
  bit expect_ring_known = 1'b1;
  int ring_threshold = 2;
  realtime ring_edge_time = 0;
  realtime ring_release_time = 0;
  realtime last_execute_time = 0;
  realtime snapshot_write_time = 0;
  int flagged_at_request = 0;
  bit read_in_clk_reset = 1'b0;
  event threshold_written;
  event snapshot_written;

  // stimulus state
  typedef struct packed {
    int first;
    int last;
    int wrap;
    int reset_length;
    int pre_hold;
    int post_hold;
    int reset_hold;
    int hold_mode;
    bit honor_resets;
    bit restart;
    bit loop;
  } segment_t;

  segment_t segments [$];
  segment_t segment;
  bit play_active = 1'b0;
  bit play_done = 1'b1;
  int play_slot = 0;
  bit marker_done = 1'b0;
  bit marker_reset = 1'b0;
  int pre_left = -1;
  int post_left = 0;
  bit rst_control = 1'b0;
  int rst_request = 0;
  int rst_remaining = 0;
  bit reset_wait = 1'b0;
  bit junk_mode = 1'b0;
  int hold_mode = HOLD_NONE;
  int idle_reset_hold = HOLD_RANDOM;
  bit alternate_phase = 1'b0;
  int lane_phase = 0;
  int burst_left = 0;
  bit burst_is_hold = 1'b0;
  bit ring_random_input = 1'b0;

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    threshold_write_delay = 6.0 * RING_PERIOD + 3.0 * period_ns;
    threshold_clk_reset_delay = 8.0 * RING_PERIOD + 4.0 * period_ns;
    threshold_ring_reset_delay = 3.0 * RING_PERIOD + 3.0 * period_ns;
    snapshot_write_delay = 6.0 * RING_PERIOD;
    snapshot_clk_reset_delay = 8.0 * RING_PERIOD + period_ns;
    forever begin
      #(period_ns - clk_high_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // The ring clock starts at 3.3 ns. On the 1 ps time base its edges still meet a
  // rising clk edge once in 4.4 us, and the crossing bounds allow for that.
  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // reporting

  task automatic mismatch(input string text);
    if (finishing) begin
      return;
    end
    errors++;
    if (errors == 1) begin
      first_error_cycle = clk_cycles;
    end
    $display("MISMATCH at %0t ns: %s", $realtime, text);
    if (errors >= ERROR_LIMIT) begin
      finish_fail();
    end
  endtask

  task automatic print_summary();
    $display("SUMMARY test=%s seed=%0d cycles=%0d enabled=%0d held=%0d resets=%0d ring_resets=%0d beats_taken=%0d beats_shown=%0d packets=%0d errors=%0d",
             test_name, seed, clk_cycles, enabled_cycles, held_cycles, resets_seen, ring_resets_seen,
             beats_taken, beats_shown, packets_sent, errors);
  endtask

  task automatic finish_fail();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    print_summary();
    $display("BENCH FAIL");
    $finish(0);
  endtask

  task automatic bench_error(input string text);
    $display("BENCH ERROR: %s", text);
    finish_fail();
  endtask

  // watchdog
  always @(posedge clk) begin
    clk_cycles++;
    if (clk_cycles > max_cycles) begin
      $display("MISMATCH: watchdog, run exceeded %0d clk cycles", max_cycles);
      errors++;
      finish_fail();
    end
    if (errors > 0 && clk_cycles > first_error_cycle + 100) begin
      finish_fail();
    end
  end

  // case loading

  task automatic load_case(input string name);
    string path;
    int handle;
    int ones;
    path = {"tests/cases/", name, "_in.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      bench_error({"cannot open ", path});
    end
    $fclose(handle);
    path = {"tests/cases/", name, "_out.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      bench_error({"cannot open ", path});
    end
    $fclose(handle);
    path = {"tests/cases/", name, "_count.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      bench_error({"cannot open ", path});
    end
    $fclose(handle);

    for (int i = 0; i < 13; i++) begin
      case_count[i] = 32'hFFFF_FFFF;
    end
    $readmemh({"tests/cases/", name, "_in.hex"}, case_in);
    $readmemh({"tests/cases/", name, "_out.hex"}, case_out);
    $readmemh({"tests/cases/", name, "_count.hex"}, case_count);
    case_name = name;
    case_slots = int'(case_count[0]);
    if (case_slots < 2 || case_slots > MAX_SLOTS || case_count[12] === 32'hFFFF_FFFF) begin
      bench_error($sformatf("case %s: bad slot count %0d", name, case_slots));
    end

    // consistency of the three files
    ones = 0;
    for (int s = 0; s < case_slots; s++) begin
      if ($isunknown(case_in[s]) || $isunknown(case_out[s])) begin
        bench_error($sformatf("case %s: slot %0d missing", name, s));
      end
      if (case_in[s][783:770] != 0 || case_out[s][303:289] != 0) begin
        bench_error($sformatf("case %s: slot %0d has unused bits set", name, s));
      end
      if (case_out[s][288] != case_in[s][768]) begin
        bench_error($sformatf("case %s: slot %0d valid differs between in and out", name, s));
      end
      if (!case_out[s][288] && case_out[s][287:0] != 0) begin
        bench_error($sformatf("case %s: invalid slot %0d has nonzero output", name, s));
      end
      ones += int'(case_in[s][768]);
    end
    if (!case_in[0][769]) begin
      bench_error($sformatf("case %s: first slot has no reset", name));
    end
    $display("case %s: %0d slots, %0d valid", name, case_slots, ones);
  endtask

  function automatic bit slot_marker(input int s);
    return case_in[s][769];
  endfunction

  function automatic int first_valid_slot();
    for (int s = 0; s < case_slots; s++) begin
      if (case_in[s][768]) begin
        return s;
      end
    end
    return 0;
  endfunction

  function automatic int last_valid_slot();
    for (int s = case_slots - 1; s >= 0; s--) begin
      if (case_in[s][768]) begin
        return s;
      end
    end
    return case_slots - 1;
  endfunction

  // threshold model

  function automatic logic [23:0] flags_for(input logic [47:0] reliability, input int threshold);
    logic [23:0] flags;
    for (int k = 0; k < 24; k++) begin
      flags[k] = int'(reliability[2*k +: 2]) < threshold;
    end
    return flags;
  endfunction

  function automatic realtime threshold_end();
    if (threshold_clk_open || threshold_ring_open) begin
      return 1.0e15;
    end
    return threshold_window_end;
  endfunction

  function automatic void threshold_trim(input realtime now);
    int final_value;
    if (now >= threshold_end() && threshold_sequence.size() > 1) begin
      final_value = threshold_sequence[$];
      threshold_sequence.delete();
      threshold_sequence.push_back(final_value);
      threshold_index = 0;
    end
  endfunction

  // 1 ps lets a clk edge that falls on the bound itself still show the old value.
  function automatic void threshold_extend(input realtime now, input realtime delay);
    if (now + delay + 0.001 > threshold_window_end) begin
      threshold_window_end = now + delay + 0.001;
    end
  endfunction

  function automatic void threshold_ring_write(input int value, input realtime now);
    threshold_trim(now);
    threshold_previous = threshold_sequence[threshold_index];
    threshold_sequence.push_back(value);
    threshold_extend(now, threshold_write_delay);
    decisive_beats = 0;
  endfunction

  // A clk reset sets the copy to 2, then any value still pending may arrive before the ring register.
  function automatic void threshold_clk_reset(input realtime now);
    int pending [$];
    threshold_trim(now);
    for (int i = threshold_index; i < threshold_sequence.size(); i++) begin
      pending.push_back(threshold_sequence[i]);
    end
    threshold_sequence.delete();
    threshold_sequence.push_back(2);
    foreach (pending[i]) begin
      threshold_sequence.push_back(pending[i]);
    end
    threshold_index = 0;
    threshold_previous = 2;
    threshold_clk_open = 1'b1;
    decisive_beats = 0;
  endfunction

  function automatic void threshold_ring_reset(input realtime now);
    threshold_trim(now);
    threshold_previous = threshold_sequence[threshold_index];
    threshold_sequence.push_back(2);
    threshold_ring_open = 1'b1;
    decisive_beats = 0;
  endfunction

  // flags against the values the copy may hold
  function automatic bit threshold_match(input logic [47:0] reliability, input logic [23:0] flags, input realtime entered);
    threshold_trim(entered);
    for (int i = threshold_index; i < threshold_sequence.size(); i++) begin
      if (flags_for(reliability, threshold_sequence[i]) == flags) begin
        threshold_index = i;
        if (entered >= threshold_end() && flags_for(reliability, threshold_previous) != flags) begin
          decisive_beats++;
          decisive_total++;
        end
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Thresholds from 4 up flag every symbol, since a reliability has two bits.
  function automatic int flag_level(input int threshold);
    return threshold < 4 ? threshold : 4;
  endfunction

  // a THRESHOLD value that flags unlike the final value and the value last seen
  function automatic int fresh_threshold(input int start);
    int candidate;
    for (int i = 0; i < 8; i++) begin
      candidate = (start + i) % 8;
      if (flag_level(candidate) != flag_level(threshold_sequence[$])
          && flag_level(candidate) != flag_level(threshold_sequence[threshold_index])) begin
        return candidate;
      end
    end
    return start;
  endfunction

  function automatic string threshold_list();
    string text;
    text = "";
    for (int i = threshold_index; i < threshold_sequence.size(); i++) begin
      text = {text, $sformatf("%0d ", threshold_sequence[i])};
    end
    return text;
  endfunction

  // clk-domain model, one step per edge

  always @(posedge clk) begin
    edge_time = $realtime;

    // The east port flops load only at the end of an enabled cycle, so a beat shown
    // after held cycles took its flags at the edge that started them.
    if (cycle_enabled) begin
      east_load_time = edge_time;
    end
    reset_flag = !clk_sync2;
    clk_sync2 = clk_sync1;
    clk_sync1 = rst_n;
    next_reset = !clk_sync2;

    // Beats shown up to this edge have left the port, so a later snapshot counts them.
    flagged_at_edge = bench_flagged;

    if (!reset_flag && cycle_enabled) begin
      if (offer_valid) begin
        due_slot.push_back(offer_slot);
        due_taken.push_back(enabled_number);
        beats_taken++;
      end
    end

    if (reset_flag) begin
      due_slot.delete();
      due_taken.delete();
      shown_slot.delete();
      shown_taken.delete();
      due_reported = 1'b0;
      if (!clk_in_reset) begin
        clk_in_reset = 1'b1;
        clk_armed = 1'b1;
        resets_seen++;
        flagged_at_reset = bench_flagged;
        clk_reset_time = edge_time;
        bench_flagged = 0;
        threshold_clk_reset(edge_time);
      end
      if (!next_reset) begin
        clk_in_reset = 1'b0;
        clk_release_time = edge_time;
        threshold_clk_open = 1'b0;
        threshold_extend(edge_time, threshold_clk_reset_delay);
      end
      cycle_kind = CYCLE_RESET;
      cycle_enabled = 1'b1;
    end else if (west_hold) begin
      cycle_kind = CYCLE_HELD;
      cycle_enabled = 1'b0;
      held_cycles++;
    end else begin
      cycle_kind = CYCLE_ENABLED;
      cycle_enabled = 1'b1;
    end

    if (cycle_enabled) begin
      enabled_number++;
      enabled_cycles++;
    end
  end

  // east port check

  function automatic string symbol_differences(input logic [239:0] expected, input logic [239:0] actual);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int k = 0; k < 24 && shown < 3; k++) begin
      if (expected[10*k +: 10] != actual[10*k +: 10]) begin
        text = {text, (shown > 0) ? ";" : "", $sformatf(" symbol %0d expected %03h got %03h", k, expected[10*k +: 10], actual[10*k +: 10])};
        shown++;
      end
    end
    return text;
  endfunction

  // nearby beat that the port shows instead
  function automatic string data_source(input logic [239:0] actual);
    for (int i = 0; i < due_slot.size() && i < 8; i++) begin
      if (due_slot[i] >= 0 && case_out[due_slot[i]][239:0] == actual) begin
        return $sformatf(", which is the data of slot %0d taken %0d enabled cycles ago", due_slot[i],
                         enabled_number - due_taken[i]);
      end
    end
    for (int i = shown_slot.size() - 1; i >= 0; i--) begin
      if (shown_slot[i] >= 0 && case_out[shown_slot[i]][239:0] == actual) begin
        return $sformatf(", which is the data of slot %0d taken %0d enabled cycles ago", shown_slot[i],
                         enabled_number - shown_taken[i]);
      end
    end
    return "";
  endfunction

  task automatic check_east();
    int slot;
    longint taken;
    int latency;
    logic [47:0] reliability;

    // A held cycle already shows the beat of the next enabled cycle, so the
    // port must not change at the edge that ends a held cycle.
    if (last_held && cycle_kind != CYCLE_RESET && (east_data !== last_data || east_flag !== last_flag)) begin
      mismatch($sformatf("cycle %0d: east port changed after a held cycle, data%s; flag %06h -> %06h",
                         clk_cycles, symbol_differences(last_data, east_data), last_flag, east_flag));
    end

    case (cycle_kind)
      CYCLE_RESET: begin
        if (east_valid !== 1'b0 || east_data !== '0 || east_flag !== '0) begin
          mismatch($sformatf("cycle %0d in reset: east_valid %b, east_data %0h, east_flag %0h, expected all zero",
                             clk_cycles, east_valid, east_data, east_flag));
        end
      end

      CYCLE_HELD: begin
        if (east_valid !== 1'b0) begin
          mismatch($sformatf("cycle %0d held: east_valid high", clk_cycles));
        end
      end

      default: begin
        if (east_valid === 1'b1) begin
          if (due_slot.size() == 0) begin
            mismatch($sformatf("cycle %0d (enabled %0d): east_valid high with no beat in flight",
                               clk_cycles, enabled_number));
          end else begin
            slot = due_slot.pop_front();
            taken = due_taken.pop_front();
            shown_slot.push_back(slot);
            shown_taken.push_back(taken);
            if (shown_slot.size() > 8) begin
              void'(shown_slot.pop_front());
              void'(shown_taken.pop_front());
            end
            due_reported = 1'b0;
            latency = int'(enabled_number - taken);
            beats_shown++;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (latency != LATENCY) begin
              mismatch($sformatf("cycle %0d: beat of slot %0d shown after %0d enabled cycles, expected %0d",
                                 clk_cycles, slot, latency, LATENCY));
            end
            if (slot < 0) begin
              mismatch($sformatf("cycle %0d: a beat offered around a reset was shown", clk_cycles));
            end else begin
              reliability = case_out[slot][287:240];
              if (east_data !== case_out[slot][239:0]) begin
                mismatch($sformatf("cycle %0d beat %0d (case %s slot %0d): east_data%s%s",
                                   clk_cycles, beats_shown - 1, case_name, slot,
                                   symbol_differences(case_out[slot][239:0], east_data), data_source(east_data)));
              end
              if (!threshold_match(reliability, east_flag, east_load_time)) begin
                mismatch($sformatf("cycle %0d beat %0d (case %s slot %0d): east_flag %06h, expected %06h for threshold in { %s}",
                                   clk_cycles, beats_shown - 1, case_name, slot, east_flag,
                                   flags_for(reliability, threshold_sequence[$]), threshold_list()));
              end
              bench_flagged += $countones(east_flag);
            end
            if (window_first_enabled < 0) begin
              window_first_enabled = enabled_number;
              window_first_time = edge_time;
            end
            window_last_enabled = enabled_number;
            window_last_time = edge_time;
            window_beats++;
          end
        end else begin
          if (east_valid !== 1'b0 || east_data !== '0 || east_flag !== '0) begin
            mismatch($sformatf("cycle %0d enabled without a beat: east_valid %b, east_data %0h, east_flag %0h, expected zero",
                               clk_cycles, east_valid, east_data, east_flag));
          end
          if (due_slot.size() > 0 && !due_reported && due_taken[0] + longint'(LATENCY) <= enabled_number) begin
            due_reported = 1'b1;
            mismatch($sformatf("cycle %0d: beat of slot %0d due after %0d enabled cycles, not shown",
                               clk_cycles, due_slot[0], LATENCY));
          end
        end
      end
    endcase

    last_data = east_data;
    last_flag = east_flag;
    last_held = cycle_kind == CYCLE_HELD;
  endtask

  always @(negedge clk) begin
    if (clk_armed) begin
      check_east();
    end
  end

  // west port stimulus

  function automatic logic [767:0] random_llr();
    logic [767:0] value;
    for (int i = 0; i < 24; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic bit traffic_hold(input int mode);
    int draw;
    case (mode)
      HOLD_LIGHT: return $urandom_range(99) < 10;
      HOLD_ALTERNATE: begin
        alternate_phase = !alternate_phase;
        return alternate_phase;
      end
      HOLD_LANE: begin
        lane_phase = (lane_phase + 1) % 108;
        return ((lane_phase + 1) * 85) / 108 == (lane_phase * 85) / 108;
      end
      HOLD_BURSTS: begin
        if (burst_left == 0) begin
          burst_is_hold = !burst_is_hold;
          burst_left = $urandom_range(8, 1);
        end
        burst_left--;
        return burst_is_hold;
      end
      HOLD_RANDOM: begin
        if (burst_left > 0) begin
          burst_left--;
          return 1'b1;
        end
        draw = $urandom_range(99);
        if (draw < 3) begin
          burst_left = $urandom_range(40, 8);
          return 1'b1;
        end
        if (draw < 8) begin
          burst_left = $urandom_range(3, 1);
          return 1'b1;
        end
        return draw < 25;
      end
      HOLD_HIGH: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void next_segment();
    if (segments.size() > 0) begin
      segment = segments.pop_front();
      play_slot = segment.first;
      hold_mode = segment.hold_mode;
      marker_done = 1'b0;
      pre_left = -1;
    end else begin
      play_active = 1'b0;
      play_done = 1'b1;
    end
  endfunction

  // Drive the west port for the cycle now running and west_hold for the next one.
  always @(negedge clk) begin
    bit taken;
    bit first_out;
    bit reset_start;
    bit pre_phase;
    int slot;

    taken = cycle_enabled && !next_reset;
    first_out = cycle_kind == CYCLE_RESET && !next_reset;
    reset_start = 1'b0;
    pre_phase = 1'b0;
    slot = -1;

    if (first_out && reset_wait) begin
      reset_wait = 1'b0;
      if (play_active) begin
        if (marker_reset) begin
          marker_done = 1'b1;
          post_left = segment.post_hold;
        end else if (segment.restart) begin
          play_slot = segment.first;
          marker_done = 1'b1;
        end else begin
          bench_error("reset during a segment that cannot restart");
        end
      end
      marker_reset = 1'b0;
    end

    if (play_active && !reset_wait) begin
      if (segment.honor_resets && slot_marker(play_slot) && !marker_done) begin
        if (pre_left < 0) begin
          pre_left = segment.pre_hold;
        end
        if (pre_left > 0) begin
          pre_left--;
          pre_phase = 1'b1;
        end else begin
          pre_left = -1;
          reset_start = 1'b1;
        end
      end else if (taken) begin
        slot = play_slot;
        marker_done = 1'b0;
        play_slot++;
        if (play_slot > segment.last) begin
          if (segment.loop) begin
            play_slot = segment.wrap;
          end else begin
            next_segment();
          end
        end
      end
    end

    // data for this cycle
    if (slot >= 0) begin
      west_llr = case_in[slot][767:0];
      west_valid = case_in[slot][768];
    end else if (taken && !reset_wait && !reset_start && !junk_mode) begin
      west_llr = random_llr();
      west_valid = 1'b0;
    end else begin
      west_llr = random_llr();
      west_valid = 1'($urandom);
    end
    offer_valid = west_valid;
    offer_slot = slot;

    // reset pin
    if (rst_control) begin
      if (reset_start) begin
        marker_reset = 1'b1;
        reset_wait = 1'b1;
        if (segment.reset_length > rst_remaining) begin
          rst_remaining = segment.reset_length;
        end
      end
      if (rst_request > 0) begin
        reset_wait = 1'b1;
        if (rst_request > rst_remaining) begin
          rst_remaining = rst_request;
        end
        rst_request = 0;
      end
      if (rst_remaining > 0) begin
        rst_n = 1'b0;
        rst_remaining--;
      end else begin
        rst_n = 1'b1;
      end
    end

    // hold for the next cycle
    if (junk_mode) begin
      west_hold = 1'($urandom);
    end else if (pre_phase) begin
      west_hold = 1'b1;
    end else if (rst_remaining > 0 || reset_wait || !rst_n) begin
      if (play_active) begin
        west_hold = traffic_hold(segment.reset_hold);
      end else begin
        west_hold = traffic_hold(idle_reset_hold);
      end
    end else if (post_left > 0) begin
      post_left--;
      west_hold = 1'b1;
    end else begin
      west_hold = traffic_hold(hold_mode);
    end
  end

  // segment playback

  function automatic segment_t make_segment(input int first, input int last, input int traffic_hold_mode);
    segment_t value;
    value.first = first;
    value.last = last;
    value.wrap = first;
    value.reset_length = 5;
    value.pre_hold = 0;
    value.post_hold = 0;
    value.reset_hold = HOLD_RANDOM;
    value.hold_mode = traffic_hold_mode;
    value.honor_resets = 1'b1;
    value.restart = 1'b0;
    value.loop = 1'b0;
    return value;
  endfunction

  task automatic start_play();
    @(posedge clk);
    play_done = 1'b0;
    play_active = 1'b1;
    next_segment();
  endtask

  task automatic wait_play();
    wait (play_done);
  endtask

  task automatic play_case(input int traffic_hold_mode);
    segments.push_back(make_segment(0, case_slots - 1, traffic_hold_mode));
    start_play();
    wait_play();
  endtask

  // Stopping inside a frame would change the expected output of its first beats,
  // so the beats in flight are dropped with a clk reset.
  task automatic stop_play();
    @(posedge clk);
    segments.delete();
    play_active = 1'b0;
    play_done = 1'b1;
    rst_request = 4;
  endtask

  task automatic wait_drained();
    do begin
      @(posedge clk);
    end while (play_active || reset_wait || rst_remaining > 0 || due_slot.size() > 0);
    repeat (4) @(posedge clk);
  endtask

  task automatic request_clk_reset(input int length);
    @(posedge clk);
    rst_request = length;
    do begin
      @(posedge clk);
    end while (rst_request > 0);
  endtask

  task automatic wait_clk_out_of_reset();
    do begin
      @(posedge clk);
    end while (reset_wait || rst_remaining > 0 || clk_in_reset);
  endtask

  // ring model, one step per ring_clk edge

  function automatic void register_read(input logic [7:0] address, output logic [7:0] value, output bit known);
    known = 1'b1;
    value = 8'h00;
    if (address == ADDRESS_ID) begin
      value = 8'hA5;
    end else if (address == ADDRESS_THRESHOLD) begin
      value = 8'(ring_threshold);
    end else if (address == ADDRESS_SNAPSHOT || (address >= ADDRESS_FRAMES && address <= ADDRESS_FLAGGED + 3)) begin
      known = 1'b0;
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
    ring_reset_flag = !ring_sync2;
    ring_sync2 = ring_sync1;
    ring_sync1 = ring_rst_n;
    ring_next_reset = !ring_sync2;
    expect_ring_known = 1'b1;

    if (ring_reset_flag) begin
      node_ready = 1'b0;
      node_position = 0;
      expect_ring_valid = 1'b0;
      expect_ring_data = 8'h00;
      ring_threshold = 2;
      if (!ring_in_reset) begin
        ring_in_reset = 1'b1;
        ring_armed = 1'b1;
        ring_resets_seen++;
        threshold_ring_reset(ring_edge_time);
      end
      if (!ring_next_reset) begin
        ring_in_reset = 1'b0;
        ring_release_time = ring_edge_time;
        threshold_ring_open = 1'b0;
        threshold_extend(ring_edge_time, threshold_ring_reset_delay);
      end
    end else if (!ring_in_valid) begin
      node_ready = 1'b1;
      node_position = 0;
      expect_ring_valid = 1'b0;
      expect_ring_data = 8'h00;
    end else if (node_ready && node_position < 4) begin
      expect_ring_valid = 1'b1;
      expect_ring_data = ring_in_data;
      case (node_position)
        0: node_command = ring_in_data;
        1: begin
          node_hop = ring_in_data;
          expect_ring_data = ring_in_data - 8'd1;
        end
        2: node_address = ring_in_data;
        default: begin
          if (node_hop == 8'h00 && node_command == 8'h01) begin
            register_read(node_address, expect_ring_data, expect_ring_known);
            last_execute_time = ring_edge_time;
            read_in_clk_reset = clk_in_reset;
          end
          if (node_hop == 8'h00 && node_command == 8'h02) begin
            last_execute_time = ring_edge_time;
            if (node_address == ADDRESS_THRESHOLD) begin
              ring_threshold = int'(ring_in_data[2:0]);
              threshold_ring_write(ring_threshold, ring_edge_time);
              ->threshold_written;
            end
            if (node_address == ADDRESS_SNAPSHOT && ring_in_data[0]) begin
              snapshot_write_time = ring_edge_time;
              flagged_at_request = flagged_at_edge;
              ->snapshot_written;
            end
          end
        end
      endcase
      node_position++;
    end else begin
      expect_ring_valid = 1'b0;
      expect_ring_data = 8'h00;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      if (ring_out_valid !== expect_ring_valid || (expect_ring_known && ring_out_data !== expect_ring_data)) begin
        mismatch($sformatf("ring_out valid %b data %02h, expected valid %b data %02h",
                           ring_out_valid, ring_out_data, expect_ring_valid, expect_ring_data));
      end
    end
  end

  // ring port stimulus

  // Returns what ring_out showed in the cycle that ends at this negedge.
  task automatic ring_cycle(input bit valid, input logic [7:0] data, output bit out_valid, output logic [7:0] out_data);
    @(negedge ring_clk);
    out_valid = ring_out_valid;
    out_data = ring_out_data;
    ring_in_valid = valid;
    ring_in_data = valid ? data : 8'($urandom);
  endtask

  task automatic ring_idle(input int cycles);
    bit out_valid;
    logic [7:0] out_data;
    repeat (cycles) ring_cycle(1'b0, 8'h00, out_valid, out_data);
  endtask

  // Sends a run of valid bytes and one low cycle; result is ring_out one cycle after the last byte.
  task automatic ring_send(input logic [7:0] bytes [8], input int length, output bit out_valid, output logic [7:0] result);
    bit sample_valid;
    logic [7:0] sample_data;
    for (int i = 0; i < length; i++) begin
      ring_cycle(1'b1, bytes[i], sample_valid, sample_data);
    end
    ring_cycle(1'b0, 8'h00, out_valid, result);
    packets_sent++;
  endtask

  task automatic ring_packet(input logic [7:0] command, input logic [7:0] hop, input logic [7:0] address,
                             input logic [7:0] data, output logic [7:0] result);
    logic [7:0] bytes [8];
    bit out_valid;
    bytes[0] = command;
    bytes[1] = hop;
    bytes[2] = address;
    bytes[3] = data;
    for (int i = 4; i < 8; i++) begin
      bytes[i] = 8'h00;
    end
    ring_send(bytes, 4, out_valid, result);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    ring_packet(8'h01, 8'h00, address, 8'($urandom), value);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] value);
    logic [7:0] result;
    ring_packet(8'h02, 8'h00, address, value, result);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [7:0] expected);
    logic [7:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      mismatch($sformatf("register %02h read %02h, expected %02h", address, value, expected));
    end
  endtask

  task automatic ring_reset_pulse(input int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_ring_out_of_reset();
    do begin
      @(posedge ring_clk);
    end while (!ring_rst_n || ring_in_reset || !ring_sync2);
  endtask

  // Random bytes on the ring input while nothing else drives it.
  always @(negedge ring_clk) begin
    if (ring_random_input) begin
      ring_in_valid = 1'($urandom);
      ring_in_data = 8'($urandom);
    end
  end

  // snapshots and counters

  // latest ring edge at which busy may still read set
  function automatic realtime snapshot_deadline(input realtime requested);
    realtime deadline;
    deadline = requested + snapshot_write_delay;
    if (clk_release_time + snapshot_clk_reset_delay > deadline) begin
      deadline = clk_release_time + snapshot_clk_reset_delay;
    end
    // 1 ps keeps a read on the ring edge of the bound itself on the allowed side.
    return deadline + 0.001;
  endfunction

  // Polls busy after a snapshot request. Once the clk domain is out of reset, a poll is
  // moved onto the first ring edge after the bound, where busy must read clear.
  task automatic wait_snapshot(input realtime requested, output bit cleared_in_reset, output realtime cleared_time);
    logic [7:0] value;
    realtime deadline;
    realtime landing;
    int late_edges;
    int polls;
    cleared_in_reset = 1'b0;
    cleared_time = 0;
    polls = 0;

    // Every ring task ends on a falling edge, and a read started there takes its data
    // byte 4.5 ring cycles later.
    ring_idle(1);
    forever begin
      // A clk reset that ends before the next poll would land moves the bound, so it
      // is waited out. Long resets are polled through, to see busy clear inside them.
      if ((rst_request > 0 || reset_wait || clk_in_reset)
          && real'(rst_request + rst_remaining + 3) * period_ns < 4.5 * RING_PERIOD) begin
        ring_idle(1);
        continue;
      end

      landing = $realtime + 4.5 * RING_PERIOD;
      if (!clk_in_reset && !reset_wait) begin
        deadline = snapshot_deadline(requested);
        late_edges = int'($floor((deadline - landing) / RING_PERIOD)) + 1;
        if (landing < deadline && late_edges < 5) begin
          ring_idle(late_edges);
          landing = landing + real'(late_edges) * RING_PERIOD;
        end
      end

      ring_read(ADDRESS_SNAPSHOT, value);
      polls++;
      if (last_execute_time < landing - 0.01 || last_execute_time > landing + 0.01) begin
        bench_error($sformatf("SNAPSHOT poll took its data byte at %0.3f ns, planned for %0.3f ns",
                              last_execute_time, landing));
      end
      if (value[7:1] != 0) begin
        mismatch($sformatf("SNAPSHOT read %02h, bits 7:1 must be 0", value));
      end
      if (!value[0]) begin
        cleared_in_reset = read_in_clk_reset;
        cleared_time = last_execute_time;
        break;
      end
      if (!clk_in_reset && !reset_wait) begin
        deadline = snapshot_deadline(requested);
        if (last_execute_time > deadline) begin
          mismatch($sformatf("SNAPSHOT busy %0.1f ns after the request and %0.1f ns after the clk release, at most %0.1f and %0.1f",
                             last_execute_time - requested, last_execute_time - clk_release_time,
                             snapshot_write_delay, snapshot_clk_reset_delay));
          break;
        end
      end
      if (polls > 40) begin
        mismatch("SNAPSHOT busy never cleared");
        break;
      end
    end
  endtask

  task automatic snapshot();
    bit cleared_in_reset;
    realtime cleared_time;
    ring_write(ADDRESS_SNAPSHOT, 8'h01);
    wait_snapshot(snapshot_write_time, cleared_in_reset, cleared_time);
  endtask

  task automatic read_counter(input logic [7:0] base, output logic [31:0] value);
    logic [7:0] part;
    for (int i = 0; i < 4; i++) begin
      ring_read(base + 8'(i), part);
      value[8*i +: 8] = part;
    end
  endtask

  task automatic expect_counter(input string name, input logic [7:0] base, input logic [31:0] expected);
    logic [31:0] value;
    read_counter(base, value);
    if (value !== expected) begin
      mismatch($sformatf("counter %s read %0d, expected %0d", name, value, expected));
    end
  endtask

  // FLAGGED is checked against the flags that the bench saw, which follow any threshold changes.
  task automatic check_counters(input int copies, input int file_threshold);
    snapshot();
    expect_counter("FRAMES", ADDRESS_FRAMES, case_count[1] * copies);
    expect_counter("ABORTED", ADDRESS_ABORTED, case_count[2] * copies);
    expect_counter("CLEAN", ADDRESS_CLEAN, case_count[3] * copies);
    expect_counter("INVALID", ADDRESS_INVALID, case_count[4] * copies);
    expect_counter("FLAGGED", ADDRESS_FLAGGED, bench_flagged);
    if (file_threshold >= 0 && bench_flagged != int'(case_count[5 + file_threshold]) * copies) begin
      mismatch($sformatf("flagged symbols seen %0d, case file gives %0d", bench_flagged,
                         case_count[5 + file_threshold] * copies));
    end
  endtask

  task automatic expect_counters_zero();
    expect_counter("FRAMES", ADDRESS_FRAMES, 0);
    expect_counter("ABORTED", ADDRESS_ABORTED, 0);
    expect_counter("CLEAN", ADDRESS_CLEAN, 0);
    expect_counter("INVALID", ADDRESS_INVALID, 0);
    expect_counter("FLAGGED", ADDRESS_FLAGGED, 0);
  endtask

  // wait for flags that tell the final value apart
  task automatic wait_decisive(input int beats, input string what);
    int cycles;
    cycles = 0;
    while (decisive_beats < beats) begin
      @(posedge clk);
      cycles++;
      if (cycles > 2000) begin
        mismatch($sformatf("%s: no beat after the threshold window told %0d from %0d",
                           what, threshold_sequence[$], threshold_previous));
        break;
      end
    end
  endtask

  // runs

  task automatic begin_run();
    rst_remaining = 8;
    reset_wait = 1'b1;
    rst_control = 1'b1;
    fork
      ring_reset_pulse(5);
    join_none
  endtask

  task automatic finish_pass(input bit latency_figure);
    if (errors > 0 || finishing) begin
      finish_fail();
      return;
    end
    print_summary();
    if (latency_figure) begin
      if (latency_max < 0) begin
        bench_error("no beat was shown");
      end
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    $display("FIGURE cycles %0d", clk_cycles);
    $display("BENCH PASS");
    $finish(0);
  endtask

  task automatic run_workload();
    int first;
    int last;
    real rate;
    segment_t part;
    max_cycles = 6000;
    load_case("workload");
    first = first_valid_slot();
    last = last_valid_slot();
    begin_run();
    ring_idle(8);

    // the frames twice without a gap, the second time without a reset
    segments.push_back(make_segment(0, last, HOLD_NONE));
    part = make_segment(first, case_slots - 1, HOLD_NONE);
    part.honor_resets = 1'b0;
    segments.push_back(part);
    start_play();
    wait_play();
    wait_drained();

    rate = 2.0 * real'(window_beats) / real'(window_last_enabled - window_first_enabled + 1);
    $display("FIGURE codewords_per_enabled_cycle %0.3f", rate);
    $display("FIGURE steady_start_ns %0.3f", window_first_time);
    $display("FIGURE steady_end_ns %0.3f", window_last_time);
    if (longint'(window_beats) != window_last_enabled - window_first_enabled + 1) begin
      mismatch($sformatf("%0d beats over %0d enabled cycles", window_beats,
                         window_last_enabled - window_first_enabled + 1));
    end

    check_counters(2, 2);
    finish_pass(1'b1);
  endtask

  task automatic run_random_hold();
    max_cycles = 8000;
    load_case("workload");
    begin_run();
    ring_idle(8);
    play_case(HOLD_RANDOM);
    wait_drained();
    check_counters(1, 2);
    finish_pass(1'b1);
  endtask

  task automatic run_lanerate();
    max_cycles = 6000;
    load_case("lanerate");
    begin_run();
    ring_idle(8);
    play_case(HOLD_LANE);
    wait_drained();
    check_counters(1, 2);
    finish_pass(1'b1);
  endtask

  task automatic run_alternate();
    max_cycles = 12000;
    load_case("alternate");
    begin_run();
    ring_idle(8);
    play_case(HOLD_LIGHT);
    wait_drained();
    check_counters(1, 2);

    // The next case opens with its own reset slot, which clears the counts.
    load_case("check_bits");
    play_case(HOLD_LIGHT);
    wait_drained();
    check_counters(1, 2);
    finish_pass(1'b1);
  endtask

  task automatic run_positions();
    max_cycles = 6000;
    load_case("positions");
    begin_run();
    ring_idle(8);
    play_case(HOLD_LIGHT);
    wait_drained();
    check_counters(1, 2);
    finish_pass(1'b1);
  endtask

  task automatic run_aborts();
    max_cycles = 6000;
    load_case("aborts");
    begin_run();
    ring_idle(8);
    play_case(HOLD_RANDOM);
    wait_drained();
    check_counters(1, 2);
    finish_pass(1'b1);
  endtask

  task automatic run_resets();
    segment_t part;
    max_cycles = 8000;
    load_case("resets");
    begin_run();
    ring_idle(8);

    // longer resets with random hold
    part = make_segment(0, case_slots - 1, HOLD_LIGHT);
    part.reset_length = 9;
    segments.push_back(part);

    // hold high from before each reset until after it
    part = make_segment(0, case_slots - 1, HOLD_LIGHT);
    part.reset_length = 6;
    part.pre_hold = 3;
    part.post_hold = 5;
    part.reset_hold = HOLD_HIGH;
    segments.push_back(part);

    // minimum length with hold on alternate cycles
    part = make_segment(0, case_slots - 1, HOLD_RANDOM);
    part.reset_length = 4;
    part.reset_hold = HOLD_ALTERNATE;
    segments.push_back(part);

    start_play();
    wait_play();
    wait_drained();
    check_counters(1, 2);
    finish_pass(1'b1);
  endtask

  task automatic run_hold_after_read();
    segment_t part;
    max_cycles = 8000;
    load_case("alternate");
    begin_run();
    ring_idle(8);
    segments.push_back(make_segment(0, case_slots - 1, HOLD_ALTERNATE));
    part = make_segment(0, case_slots - 1, HOLD_BURSTS);
    part.reset_length = 4;
    segments.push_back(part);
    start_play();
    wait_play();
    wait_drained();
    check_counters(1, 2);
    finish_pass(1'b1);
  endtask

  task automatic ring_register_checks();
    logic [7:0] bytes [8];
    logic [7:0] result;
    logic [7:0] unmapped [8] = '{8'h03, 8'h04, 8'h0F, 8'h24, 8'h25, 8'h7F, 8'h80, 8'hFF};
    logic [7:0] hops [4] = '{8'h01, 8'h02, 8'h80, 8'hFF};
    logic [7:0] commands [4] = '{8'h00, 8'h03, 8'h81, 8'hFF};
    bit out_valid;

    // identification and reset values
    expect_register(ADDRESS_ID, 8'hA5);
    expect_register(ADDRESS_THRESHOLD, 8'h02);
    expect_register(ADDRESS_SNAPSHOT, 8'h00);
    expect_register(ADDRESS_FRAMES, 8'h00);

    // threshold write and read back
    ring_write(ADDRESS_THRESHOLD, 8'h05);
    expect_register(ADDRESS_THRESHOLD, 8'h05);
    ring_write(ADDRESS_THRESHOLD, 8'hFF);
    expect_register(ADDRESS_THRESHOLD, 8'h07);
    ring_write(ADDRESS_THRESHOLD, 8'h1A);
    expect_register(ADDRESS_THRESHOLD, 8'h02);
    ring_write(ADDRESS_THRESHOLD, 8'h03);
    expect_register(ADDRESS_THRESHOLD, 8'h03);

    // unmapped and read-only addresses
    foreach (unmapped[i]) begin
      ring_write(unmapped[i], 8'h5A);
      expect_register(unmapped[i], 8'h00);
    end
    ring_write(ADDRESS_ID, 8'h00);
    expect_register(ADDRESS_ID, 8'hA5);
    ring_write(ADDRESS_FRAMES, 8'hFF);
    ring_write(ADDRESS_FLAGGED + 8'd3, 8'hFF);

    // packets for other nodes pass with the hop decremented
    foreach (hops[i]) begin
      ring_packet(8'h02, hops[i], ADDRESS_THRESHOLD, 8'h06, result);
      ring_packet(8'h01, hops[i], ADDRESS_ID, 8'h3C, result);
      if (result !== 8'h3C) begin
        mismatch($sformatf("read for hop %02h came back with data %02h", hops[i], result));
      end
    end
    expect_register(ADDRESS_THRESHOLD, 8'h03);

    // other commands have no effect
    foreach (commands[i]) begin
      ring_packet(commands[i], 8'h00, ADDRESS_THRESHOLD, 8'h06, result);
      if (result !== 8'h06) begin
        mismatch($sformatf("command %02h came back with data %02h", commands[i], result));
      end
    end
    expect_register(ADDRESS_THRESHOLD, 8'h03);

    // cut packets of 3, 2 and 1 bytes, each followed by a working packet
    bytes = '{8'h02, 8'h00, ADDRESS_THRESHOLD, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00};
    for (int length = 3; length >= 1; length--) begin
      ring_send(bytes, length, out_valid, result);
      expect_register(ADDRESS_THRESHOLD, 8'h03);
    end

    // bytes after the fourth of a run are dropped
    bytes = '{8'h02, 8'h00, ADDRESS_THRESHOLD, 8'h04, 8'h02, 8'h00, ADDRESS_THRESHOLD, 8'h07};
    ring_send(bytes, 8, out_valid, result);
    expect_register(ADDRESS_THRESHOLD, 8'h04);
    bytes = '{8'h01, 8'h00, ADDRESS_ID, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00};
    ring_send(bytes, 5, out_valid, result);
    expect_register(ADDRESS_THRESHOLD, 8'h04);

    // snapshot with no traffic and SNAPSHOT written with bit 0 low
    ring_write(ADDRESS_SNAPSHOT, 8'hFE);
    expect_register(ADDRESS_SNAPSHOT, 8'h00);
    snapshot();
    expect_counters_zero();
  endtask

  // Both resets at minimum length out of an arbitrary state, then the reset values
  task automatic resets_after_junk();
    fork
      begin
        ring_reset_pulse(4);
        ring_random_input = 1'b0;
      end
      begin
        request_clk_reset(4);
        junk_mode = 1'b0;
      end
    join
    ring_idle(1);
    wait_ring_out_of_reset();
    wait_clk_out_of_reset();
    ring_idle(2);
    expect_register(ADDRESS_ID, 8'hA5);
    expect_register(ADDRESS_THRESHOLD, 8'h02);
  endtask

  // Scan shift with traffic running. The state is arbitrary after it, so the east and
  // ring checks stay off until both resets have acted, as after power-up.
  task automatic shift_in_traffic();
    real run_period;
    longint start_cycle;
    bit cleared_in_reset;
    realtime cleared_time;
    segment_t part;

    // traffic, ring accesses and a snapshot in func
    run_period = period_ns;
    start_cycle = clk_cycles;
    load_case("alternate");
    part = make_segment(0, case_slots - 1, HOLD_LIGHT);
    part.restart = 1'b1;
    part.loop = 1'b1;
    part.wrap = 1;
    segments.push_back(part);
    start_play();
    ring_reset_pulse(4);
    wait_ring_out_of_reset();
    ring_idle(1);
    ring_write(ADDRESS_THRESHOLD, 8'h06);
    expect_register(ADDRESS_THRESHOLD, 8'h06);
    ring_idle(20);
    ring_write(ADDRESS_SNAPSHOT, 8'h01);
    wait_snapshot(snapshot_write_time, cleared_in_reset, cleared_time);
    check_snapshot_copy(snapshot_write_time, flagged_at_request, cleared_in_reset, cleared_time, 1'b0,
                        "snapshot before scan shift");
    while (clk_cycles < start_cycle + 1500) begin
      ring_idle(1);
    end

    // shift, both clocks at 10 ns
    @(posedge clk);
    segments.delete();
    play_active = 1'b0;
    play_done = 1'b1;
    clk_armed = 1'b0;
    ring_armed = 1'b0;
    junk_mode = 1'b1;
    ring_random_input = 1'b1;
    scan_en = 1'b1;
    period_ns = RING_PERIOD;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    repeat (400) begin
      @(negedge clk);
      scan_in = 16'($urandom);
      ring_scan_in = 1'($urandom);
    end

    // func again, then both resets
    @(posedge clk);
    scan_en = 1'b0;
    scan_in = '0;
    ring_scan_in = 1'b0;
    period_ns = run_period;
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    resets_after_junk();

    // registers, then a case with its counts
    expect_register(ADDRESS_SNAPSHOT, 8'h00);
    expect_counter("FLAGGED", ADDRESS_FLAGGED, 0);
    ring_write(ADDRESS_THRESHOLD, 8'h03);
    expect_register(ADDRESS_THRESHOLD, 8'h03);
    play_case(HOLD_LIGHT);
    wait_drained();
    check_counters(1, 3);
  endtask

  task automatic run_ring();
    int values [6] = '{0, 4, 1, 7, 3, 5};
    segment_t part;
    max_cycles = 16000;
    load_case("workload");
    begin_run();
    ring_idle(8);
    @(posedge clk);
    rst_request = 6;
    wait_clk_out_of_reset();
    ring_register_checks();

    // threshold changes with beats in flight
    segments.push_back(make_segment(0, last_valid_slot(), HOLD_LIGHT));
    part = make_segment(first_valid_slot(), case_slots - 1, HOLD_LIGHT);
    part.honor_resets = 1'b0;
    segments.push_back(part);
    start_play();
    ring_idle(12);
    foreach (values[i]) begin
      ring_write(ADDRESS_THRESHOLD, 8'(values[i]));
      expect_register(ADDRESS_THRESHOLD, 8'(values[i]));
      ring_idle(2 + i);
    end
    wait_play();
    wait_drained();

    // two requests back to back are merged
    ring_write(ADDRESS_SNAPSHOT, 8'h01);
    check_counters(2, -1);

    shift_in_traffic();
    finish_pass(1'b1);
  endtask

  task automatic ring_reset_in_packet(input int position);
    logic [7:0] result;
    fork
      begin
        repeat (position) @(negedge ring_clk);
        ring_reset_pulse(4);
      end
      begin
        ring_idle(2);
        ring_packet(8'h02, 8'h00, ADDRESS_THRESHOLD, 8'h06, result);
      end
    join
    wait_ring_out_of_reset();
    ring_idle(1);
    expect_register(ADDRESS_THRESHOLD, 8'h02);
    ring_write(ADDRESS_THRESHOLD, 8'(position + 1));
    expect_register(ADDRESS_THRESHOLD, 8'(position + 1));
    expect_register(ADDRESS_ID, 8'hA5);
  endtask

  task automatic run_ring_resets();
    logic [7:0] value;
    max_cycles = 16000;
    load_case("resets");
    begin_run();
    ring_idle(8);

    // clk resets alone in mid-traffic with THRESHOLD at 5
    ring_write(ADDRESS_THRESHOLD, 8'h05);
    segments.push_back(make_segment(0, case_slots - 1, HOLD_LIGHT));
    start_play();
    wait_play();
    wait_drained();
    if (decisive_total == 0) begin
      mismatch("no beat after a clk reset told threshold 5 from 2");
    end
    check_counters(1, -1);

    // a snapshot requested during a clk reset stays pending and lands after it
    @(posedge clk);
    rst_request = 400;
    wait (clk_in_reset);
    ring_write(ADDRESS_SNAPSHOT, 8'h01);
    expect_register(ADDRESS_SNAPSHOT, 8'h01);
    expect_register(ADDRESS_FRAMES, 8'h00);
    expect_register(ADDRESS_THRESHOLD, 8'h05);
    expect_register(ADDRESS_ID, 8'hA5);
    wait_clk_out_of_reset();
    snapshot();
    expect_counters_zero();

    // ring reset alone with traffic running
    load_case("alternate");
    segments.push_back(make_segment(0, case_slots - 1, HOLD_LIGHT));
    start_play();
    repeat (150) @(posedge clk);
    ring_reset_pulse(6);
    wait_ring_out_of_reset();
    ring_idle(1);
    expect_register(ADDRESS_THRESHOLD, 8'h02);
    wait_play();
    wait_drained();
    if (decisive_beats == 0) begin
      mismatch("no beat after the ring reset told threshold 2 from 5");
    end
    check_counters(1, -1);

    // a ring reset abandons a pending snapshot
    @(posedge clk);
    rst_request = 400;
    wait (clk_in_reset);
    ring_write(ADDRESS_SNAPSHOT, 8'h01);
    expect_register(ADDRESS_SNAPSHOT, 8'h01);
    ring_reset_pulse(4);
    wait_ring_out_of_reset();
    ring_idle(1);
    expect_register(ADDRESS_SNAPSHOT, 8'h00);
    expect_counters_zero();
    wait_clk_out_of_reset();
    ring_idle(12);
    expect_register(ADDRESS_SNAPSHOT, 8'h00);
    expect_register(ADDRESS_FRAMES, 8'h00);

    // ring reset at each byte of a packet
    for (int position = 0; position <= 5; position++) begin
      ring_reset_in_packet(position);
    end

    finish_pass(1'b1);
  endtask

  // One reset at an offset after a write, or after the start of the first threshold
  // transfer that follows a ring reset, then the next write and snapshot.
  task automatic cross_iteration(input int kind, input int anchor, input int offset, input int value);
    realtime pulse_start;
    string what;
    what = $sformatf("%s reset %0d cycles after the %s", kind == RESET_CLK ? "clk" : (kind == RESET_RING ? "ring" : "clk and ring"),
                     offset, anchor == AFTER_THRESHOLD ? "THRESHOLD write" :
                     (anchor == AFTER_SNAPSHOT ? "SNAPSHOT write" : "first threshold transfer after a ring reset"));
    if (anchor == AFTER_RING_RELEASE) begin
      pulse_start = $realtime;
      ring_reset_pulse(4);
      wait (ring_release_time > pulse_start);
    end

    fork
      begin
        if (anchor == AFTER_THRESHOLD) begin
          @(threshold_written);
        end else if (anchor == AFTER_SNAPSHOT) begin
          @(snapshot_written);
        end else begin
          // That transfer starts on the third ring edge out of reset and carries THRESHOLD at 2.
          #(ring_release_time + 3.0 * RING_PERIOD - $realtime);
        end
        if (kind == RESET_RING) begin
          repeat (offset) @(posedge ring_clk);
          ring_reset_pulse(4);
        end else begin
          repeat (offset) @(posedge clk);
          rst_request = 4;
          if (kind == RESET_BOTH) begin
            ring_reset_pulse(4);
          end
        end
      end
      begin
        if (anchor == AFTER_RING_RELEASE) begin
          ring_idle(1);
        end
        ring_write(ADDRESS_THRESHOLD, 8'(value));
        ring_write(ADDRESS_SNAPSHOT, 8'h01);
      end
    join
    wait_ring_out_of_reset();
    wait_clk_out_of_reset();
    ring_idle(1);

    // the next write and snapshot, each held to its bound
    ring_write(ADDRESS_THRESHOLD, 8'(fresh_threshold(value)));
    snapshot();
    wait_decisive(2, what);
  endtask

  // A copy taken before a clk reset holds the count from the request on, and one taken
  // after it holds the count since the reset. Busy seen clear while the clk domain is
  // still in reset allows only the first.
  task automatic check_snapshot_copy(input realtime requested, input int lower, input bit cleared_in_reset,
                                     input realtime cleared_time, input bit short_read, input string what);
    logic [31:0] value;
    logic [7:0] part;
    bit reset_after_request;
    bit reset_before_clear;
    int upper;
    string allowed;
    reset_after_request = clk_reset_time > requested;
    reset_before_clear = reset_after_request && clk_reset_time < cleared_time && !cleared_in_reset;
    upper = reset_after_request ? flagged_at_reset : bench_flagged;
    allowed = $sformatf("%0d to %0d", lower, upper);
    if (reset_before_clear) begin
      allowed = {allowed, $sformatf(" or 0 to %0d", bench_flagged)};
    end
    // A count below 65536 may be read from its two low bytes, to keep the trials short.
    if (short_read && upper < 65536 && bench_flagged < 65536) begin
      value = '0;
      for (int i = 0; i < 2; i++) begin
        ring_read(ADDRESS_FLAGGED + 8'(i), part);
        value[8*i +: 8] = part;
      end
    end else begin
      read_counter(ADDRESS_FLAGGED, value);
    end
    if (!(longint'(value) >= longint'(lower) && longint'(value) <= longint'(upper))
        && !(reset_before_clear && longint'(value) <= longint'(bench_flagged))) begin
      mismatch($sformatf("%s: FLAGGED copy %0d, expected %s%s", what, value, allowed,
                         cleared_in_reset ? ", since busy cleared while the clk domain was in reset" : ""));
    end
  endtask

  // one reset at an offset after a SNAPSHOT write, with a THRESHOLD write just before it
  task automatic transfer_iteration(input int kind, input int offset, input int length, input int value);
    realtime requested;
    bit cleared_in_reset;
    realtime cleared_time;
    string domain;
    string resets;
    string what;
    domain = "ring";
    resets = "ring reset";
    if (kind == RESET_CLK) begin
      domain = "clk";
      resets = "clk reset";
    end else if (kind == RESET_BOTH) begin
      resets = "clk and ring resets";
    end
    what = $sformatf("%s of %0d cycles, %0d %s cycles after the SNAPSHOT write", resets, length, offset, domain);
    fork
      begin
        @(snapshot_written);
        if (kind == RESET_CLK) begin
          repeat (offset) @(posedge clk);
          rst_request = length;
        end else begin
          repeat (offset) @(posedge ring_clk);
          if (kind == RESET_BOTH) begin
            rst_request = length;
          end
          ring_reset_pulse(4);
        end
      end
      begin
        ring_write(ADDRESS_THRESHOLD, 8'(value));
        ring_write(ADDRESS_SNAPSHOT, 8'h01);
      end
    join
    requested = snapshot_write_time;
    if (length == LONG_RESET && flagged_at_request == 0) begin
      bench_error({what, ": no symbol was flagged before the request"});
    end

    if (kind == RESET_CLK) begin
      wait_snapshot(requested, cleared_in_reset, cleared_time);
      check_snapshot_copy(requested, flagged_at_request, cleared_in_reset, cleared_time, length < LONG_RESET, what);
    end else begin
      // The ring reset abandons the snapshot, then both crossings must take the next one.
      wait_ring_out_of_reset();
      wait_clk_out_of_reset();
      ring_idle(1);
      expect_register(ADDRESS_SNAPSHOT, 8'h00);
      expect_counter("FLAGGED", ADDRESS_FLAGGED, 0);
      expect_register(ADDRESS_THRESHOLD, 8'h02);
      ring_write(ADDRESS_SNAPSHOT, 8'h01);
      requested = snapshot_write_time;
      wait_snapshot(requested, cleared_in_reset, cleared_time);
      check_snapshot_copy(requested, flagged_at_request, cleared_in_reset, cleared_time, 1'b0, what);
    end

    // When the copy may never have left the final value, give it a new one to take.
    if (flag_level(threshold_previous) == flag_level(threshold_sequence[$])) begin
      ring_write(ADDRESS_THRESHOLD, 8'(fresh_threshold(value)));
    end
    wait_decisive(1, what);
  endtask

  // Resets from each cycle of the 8 ring cycles that a snapshot may take. The long clk
  // resets let busy be read while the clk domain is still in reset. Every threshold flags
  // some symbols, so a copy from before a reset is never zero.
  task automatic transfer_resets();
    int values [7] = '{5, 1, 6, 3, 7, 1, 4};
    int step;
    int cycles;
    step = 0;
    cycles = int'($ceil(8.0 * RING_PERIOD / period_ns));
    for (int offset = 0; offset < cycles; offset++) begin
      transfer_iteration(RESET_CLK, offset, 4, values[step % 7]);
      step++;
    end
    for (int offset = 0; offset < cycles; offset += 6) begin
      transfer_iteration(RESET_CLK, offset, LONG_RESET, values[step % 7]);
      step++;
    end
    for (int offset = 0; offset < 8; offset++) begin
      transfer_iteration(RESET_RING, offset, 4, values[step % 7]);
      step++;
    end
    for (int offset = 0; offset < 8; offset++) begin
      transfer_iteration(RESET_BOTH, offset, 4, values[step % 7]);
      step++;
    end
  endtask

  // time from the last rising clk edge to a given time, in ps
  function automatic int clk_phase_ps(input realtime at);
    longint distance;
    longint period;
    distance = longint'((at - edge_time) * 1000.0);
    period = longint'(period_ns * 1000.0);
    return int'(distance % period);
  endfunction

  function automatic int phase_bin(input realtime at);
    return clk_phase_ps(at) * PHASE_BINS / int'(period_ns * 1000.0);
  endfunction

  // A minimum clk reset at an offset after a SNAPSHOT write whose data byte meets clk at
  // a chosen phase. Ring edges move 0.221 ns against clk per ring cycle, so a few idle
  // ring cycles reach every bin.
  task automatic phase_iteration(input int bin, input int offset);
    bit cleared_in_reset;
    realtime cleared_time;
    int phase;
    int idle;
    string what;

    // A write started on a falling ring edge takes its data byte 4.5 ring cycles later.
    idle = 0;
    while (phase_bin($realtime + 4.5 * RING_PERIOD) != bin) begin
      ring_idle(1);
      idle++;
      if (idle > 8) begin
        bench_error($sformatf("no ring edge found in clk phase bin %0d", bin));
      end
    end

    phase = 0;
    fork
      begin
        @(snapshot_written);
        phase = clk_phase_ps(snapshot_write_time);
        if (phase * PHASE_BINS / int'(period_ns * 1000.0) != bin) begin
          bench_error($sformatf("SNAPSHOT data byte taken %0d ps after a clk edge, outside bin %0d", phase, bin));
        end
        repeat (offset) @(posedge clk);
        rst_request = 4;
      end
      ring_write(ADDRESS_SNAPSHOT, 8'h01);
    join
    what = $sformatf("clk reset of 4 cycles, %0d clk cycles after a SNAPSHOT write %0d ps after a clk edge",
                     offset, phase);
    wait_snapshot(snapshot_write_time, cleared_in_reset, cleared_time);
    check_snapshot_copy(snapshot_write_time, flagged_at_request, cleared_in_reset, cleared_time, 1'b1, what);
  endtask

  // rst_n in each clk cycle of a snapshot, from the write until busy clears, at each
  // bin of the clk phase against the ring edge that takes the write
  task automatic phase_resets();
    int cycles;
    cycles = int'($ceil(6.0 * RING_PERIOD / period_ns));
    ring_idle(1);
    ring_write(ADDRESS_THRESHOLD, 8'h03);
    for (int bin = 0; bin < PHASE_BINS; bin++) begin
      for (int offset = 0; offset < cycles; offset++) begin
        phase_iteration(bin, offset);
      end
    end
  endtask

  task automatic run_cross_resets();
    int values [7] = '{5, 0, 6, 1, 4, 7, 3};
    int step;
    segment_t part;
    max_cycles = 260000;

    // random start, then both resets at minimum length
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    junk_mode = 1'b1;
    ring_random_input = 1'b1;
    repeat (30) @(posedge clk);
    rst_control = 1'b1;
    resets_after_junk();

    // traffic that restarts from its first slot after every clk reset
    load_case("alternate");
    part = make_segment(0, case_slots - 1, HOLD_LIGHT);
    part.restart = 1'b1;
    part.loop = 1'b1;
    part.wrap = 1;
    part.reset_length = 4;
    segments.push_back(part);
    start_play();
    ring_idle(4);

    step = 0;
    for (int offset = 0; offset < 32; offset++) begin
      cross_iteration(RESET_CLK, AFTER_THRESHOLD, offset, values[step % 7]);
      step++;
    end
    // rst_n in each clk cycle of one threshold transfer
    for (int offset = 0; offset < int'($ceil(6.0 * RING_PERIOD / period_ns)); offset++) begin
      cross_iteration(RESET_CLK, AFTER_RING_RELEASE, offset, values[step % 7]);
      step++;
    end
    for (int offset = 0; offset < 24; offset++) begin
      cross_iteration(RESET_CLK, AFTER_SNAPSHOT, offset, values[step % 7]);
      step++;
    end
    for (int offset = 0; offset < 6; offset++) begin
      cross_iteration(RESET_RING, AFTER_THRESHOLD, offset, values[step % 7]);
      step++;
      cross_iteration(RESET_RING, AFTER_SNAPSHOT, offset, values[step % 7]);
      step++;
    end
    for (int offset = 0; offset < 8; offset++) begin
      cross_iteration(RESET_BOTH, offset % 2, 6 * offset, values[step % 7]);
      step++;
    end
    transfer_resets();
    phase_resets();

    stop_play();
    wait_drained();
    finish_pass(1'b1);
  endtask

  // test selection
  initial begin
    #0;
    void'($urandom(seed));
    case (test_name)
      "workload": run_workload();
      "random_hold": run_random_hold();
      "lanerate": run_lanerate();
      "alternate": run_alternate();
      "aborts": run_aborts();
      "positions": run_positions();
      "resets": run_resets();
      "hold_after_read": run_hold_after_read();
      "ring": run_ring();
      "ring_resets": run_ring_resets();
      "cross_resets": run_cross_resets();
      default: bench_error({"unknown test ", test_name});
    endcase
  end

endmodule
