`timescale 1ns/1ps

module jd_tb;

  import jd_model_pkg::*;
  import jd_stim_pkg::*;

  localparam int MAX_FIELDS = 40;
  localparam int FRAME_SLOTS = 512;
  localparam int MAX_CANDIDATES = 8;
  localparam real RING_HALF_NS = 25.009;
  localparam real RING_PHASE_NS = 3.7;
  localparam real SNAPSHOT_BEFORE_NS = 4 * 2 * RING_HALF_NS;
  localparam real SNAPSHOT_AFTER_NS = 10 * 2 * RING_HALF_NS;
  localparam real MODE_MARGIN_NS = 500.0;
  localparam real SETTLE_NS = 20000.0;
  localparam int TOP_NODE = 16;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  wire         smp_ready;
  logic        smp_last = 1'b0;
  logic [47:0] smp_data = '0;
  logic        est_valid = 1'b0;
  wire         est_ready;
  logic        est_last = 1'b0;
  logic [31:0] est_data = '0;
  wire         sym_valid;
  logic        sym_ready = 1'b0;
  wire         sym_last;
  wire  [63:0] sym_data;
  logic        pwr_off_req = 1'b0;
  wire         pwr_off_ack;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  wire  [3:0]  scan_out;

  jd_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_last       (smp_last),
    .smp_data       (smp_data),
    .est_valid      (est_valid),
    .est_ready      (est_ready),
    .est_last       (est_last),
    .est_data       (est_data),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .sym_last       (sym_last),
    .sym_data       (sym_data),
    .pwr_off_req    (pwr_off_req),
    .pwr_off_ack    (pwr_off_ack),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run control
  field_source source = new;
  detector model = new;
  string test_name = "workload";
  int seed = 1;
  real clk_period = 8.0;
  real watchdog_ns = 3000000.0;
  longint cycle = 0;
  int minimum_fields = 1;
  int minimum_frames = 1;

  bit stopped = 1'b0;

  // the time step still completes after $finish, so callers return on stopped
  function automatic void fail(string message);
    if (stopped) return;
    stopped = 1'b1;
    $display("[%0.0f ns] ERROR %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // timing draws apart from the stimulus draws, so that field contents do not depend on scheduling
  int unsigned timing_state = 32'h1b873593;

  function automatic int timing_draw(int low, int high);
    int unsigned value;
    value = timing_state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    timing_state = value;
    return low + int'(value % $unsigned(high - low + 1));
  endfunction

  function automatic bit timing_chance(int percent);
    return timing_draw(0, 99) < percent;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_HALF_NS);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    end
  end

  // field records
  typedef struct {
    field_t data;
    bit bad_framing;
    bit samples_done;
    bit estimates_done;
    bit two_allowed;
    bit four_allowed;
    realtime header_time;
    realtime inputs_done_time;
    longint last_output_cycle;
    int mode;
    settings_t settings;
  } field_record_t;

  field_record_t fields [MAX_FIELDS];
  int field_count = 0;
  int out_next = 0;
  int fields_scored = 0;

  function automatic void queue_field(field_t data, bit bad_framing);
    if (field_count == MAX_FIELDS) fail("too many fields for the bench's table");
    fields[field_count].data = data;
    fields[field_count].bad_framing = bad_framing;
    fields[field_count].samples_done = 1'b0;
    fields[field_count].estimates_done = 1'b0;
    fields[field_count].two_allowed = 1'b1;
    fields[field_count].four_allowed = 1'b1;
    fields[field_count].header_time = -1.0;
    fields[field_count].inputs_done_time = -1.0;
    fields[field_count].last_output_cycle = -1;
    fields[field_count].mode = 0;
    field_count++;
  endfunction

  function automatic void note_inputs(int index);
    if (fields[index].samples_done && fields[index].estimates_done) fields[index].inputs_done_time = $realtime;
  endfunction

  // sample source
  int smp_field = 0;
  int smp_word = 0;
  bit smp_restart = 1'b0;
  bit smp_eager = 1'b0;
  int smp_pause_field = -1;
  int smp_pause_word = -1;
  int smp_gap_percent = 5;
  longint smp_first_cycle = -1;

  always @(posedge clk) begin : sample_source
    bit moved;
    moved = smp_valid && smp_ready;
    if (moved) begin
      if (!rst_n) fail("a sample word moved while rst_n was low");
      if (smp_first_cycle < 0) smp_first_cycle = cycle;
      smp_word++;
      if (smp_word == CHIPS) begin
        fields[smp_field].samples_done = 1'b1;
        note_inputs(smp_field);
        smp_field++;
        smp_word = 0;
      end
    end
    if (moved) smp_eager = 1'b0;
    if (smp_restart) begin
      smp_restart = 1'b0;
      smp_eager = 1'b1;
      moved = 1'b1;
    end

    // a word is held until it moves
    if (!smp_valid || moved) begin
      if (smp_field < field_count && !(smp_field == smp_pause_field && smp_word == smp_pause_word)
          && (smp_eager || !timing_chance(smp_gap_percent))) begin
        smp_valid <= 1'b1;
        smp_data <= fields[smp_field].data.samples[smp_word];
        if (fields[smp_field].bad_framing) smp_last <= (smp_word == 100);
        else smp_last <= (smp_word == CHIPS - 1);
      end else begin
        smp_valid <= 1'b0;
        smp_last <= 1'b0;
      end
    end
  end

  // estimate source
  int est_field = 0;
  int est_word = 0;
  bit est_restart = 1'b0;
  int est_pause_field = -1;
  bit est_eager = 1'b0;
  int est_gap_percent = 5;
  longint est_first_cycle = -1;

  always @(posedge clk) begin : estimate_source
    bit moved;
    moved = est_valid && est_ready;
    if (moved) begin
      if (!rst_n) fail("an estimate word moved while rst_n was low");
      if (est_first_cycle < 0) est_first_cycle = cycle;
      if (est_word == 0) fields[est_field].header_time = $realtime;
      est_word++;
      if (est_word == ESTIMATE_WORDS) begin
        fields[est_field].estimates_done = 1'b1;
        note_inputs(est_field);
        est_field++;
        est_word = 0;
      end
    end
    if (moved) est_eager = 1'b0;
    if (est_restart) begin
      est_restart = 1'b0;
      est_eager = 1'b1;
      moved = 1'b1;
    end

    if (!est_valid || moved) begin
      if (est_field < field_count && !(est_field == est_pause_field && est_word == 0)
          && (est_eager || !timing_chance(est_gap_percent))) begin
        est_valid <= 1'b1;
        est_data <= fields[est_field].data.estimates[est_word];
        est_last <= !fields[est_field].bad_framing && (est_word == ESTIMATE_WORDS - 1);
      end else begin
        est_valid <= 1'b0;
        est_last <= 1'b0;
      end
    end
  end

  // power and reset state, as far as the bench can know it
  bit rail_on = 1'b1;
  int rail_count = 0;
  bit request_before = 1'b0;
  bit acknowledge_before = 1'b0;
  bit reset_since_acknowledge = 1'b0;
  bit bypass_kept = 1'b0;
  bit core_reset_unsettled = 1'b0;
  realtime unsettled_until = SETTLE_NS;
  realtime four_since = -1.0;
  realtime two_since = -1.0;
  realtime bypassed_since = -1.0;
  realtime last_mode_event = 0.0;
  realtime acknowledge_rise_time = -1.0;
  bit request_delayed = 1'b0;
  bit acknowledge_forbidden = 1'b0;
  longint release_cycle = 0;

  // a reset synchronizer that powers up low gives its flops no falling edge, and the simulator clears them only at
  // the first clock edge in reset. The monitors sample that edge before the clear and judge outputs from the next one.
  bit core_reset_acted = 1'b0;
  bit ring_reset_acted = 1'b0;

  always @(posedge clk) if (!rst_n) core_reset_acted <= 1'b1;

  always @(posedge ring_clk) if (!ring_rst_n) ring_reset_acted <= 1'b1;

  // The controller keeps the four-phase rule. Both signals move at rising edges, so they are compared at the
  // falling ones, where no simulator's event order can put the request ahead of the acknowledge it answered.
  bit controller_request = 1'b0;
  logic controller_acknowledge = 1'b0;

  always @(negedge clk) begin : power_rule
    if (pwr_off_req && !controller_request && controller_acknowledge === 1'b1)
      fail("the power controller raised pwr_off_req while pwr_off_ack was high");
    if (!pwr_off_req && controller_request && controller_acknowledge !== 1'b1)
      fail("the power controller lowered pwr_off_req while pwr_off_ack was low");
    controller_request = pwr_off_req;
    controller_acknowledge = pwr_off_ack;
  end

  // the rail goes once the request and the acknowledge have stood high together for 20 cycles
  always @(posedge clk) begin : power_controller
    if (pwr_off_req && pwr_off_ack === 1'b1 && rail_on) begin
      rail_count++;
      if (rail_count == 20) rail_on = 1'b0;
    end else begin
      rail_count = 0;
    end
  end

  always @(posedge clk) begin : power_monitor
    bit four_now;
    bit bypassed_now;
    logic acknowledge;
    if (rst_n && cycle > 4 && $isunknown(pwr_off_ack)) fail("pwr_off_ack is unknown");
    acknowledge = core_reset_acted ? pwr_off_ack : 1'b0;
    if (!acknowledge_before && acknowledge === 1'b1) begin
      if (!pwr_off_req && !request_before && !request_delayed) fail("pwr_off_ack rose while pwr_off_req was low");
      reset_since_acknowledge = 1'b0;
      acknowledge_rise_time = $realtime;
      last_mode_event = $realtime;
    end
    if (acknowledge_before && acknowledge === 1'b0) begin
      if (pwr_off_req && request_before && !reset_since_acknowledge)
        fail("pwr_off_ack fell while pwr_off_req stayed high");
      last_mode_event = $realtime;
    end
    if (pwr_off_req != request_before) last_mode_event = $realtime;
    if (acknowledge_forbidden && acknowledge === 1'b1) fail("pwr_off_ack rose while the ring had no gap for the bypass");
    if (acknowledge === 1'b1 || !pwr_off_req) bypass_kept = 1'b0;

    four_now = !pwr_off_req && acknowledge === 1'b0 && $realtime >= unsettled_until;
    bypassed_now = pwr_off_req && (acknowledge === 1'b1 || bypass_kept);
    if (!four_now) four_since = -1.0;
    else if (four_since < 0.0) four_since = $realtime;
    if (!pwr_off_req) two_since = -1.0;
    else if (two_since < 0.0) two_since = $realtime;
    if (!bypassed_now) bypassed_since = -1.0;
    else if (bypassed_since < 0.0) bypassed_since = $realtime;

    request_delayed = request_before;
    request_before = pwr_off_req;
    acknowledge_before = acknowledge === 1'b1;
  end

  // core stream ports in reset
  int release_edges = 0;

  always @(posedge clk) begin : reset_monitor
    if (!rst_n) release_edges = 0;
    else if (release_edges < 8) release_edges++;
    if (core_reset_acted && (!rst_n || release_edges == 1)) begin
      if (smp_ready !== 1'b0) fail("smp_ready is not low in reset");
      if (est_ready !== 1'b0) fail("est_ready is not low in reset");
      if (sym_valid !== 1'b0) fail("sym_valid is not low in reset");
    end else if (release_edges > 3) begin
      if ($isunknown(smp_ready) || $isunknown(est_ready) || $isunknown(sym_valid))
        fail("a core stream handshake output is unknown");
    end
  end

  // settings timeline from the ring writes to the top node
  typedef struct {
    realtime time_ns;
    int register_index;
    int value;
  } setting_event_t;

  setting_event_t setting_events [$];

  function automatic void record_setting(int register_index, int value);
    setting_event_t entry;
    entry.time_ns = $realtime;
    entry.register_index = register_index;
    entry.value = value;
    setting_events.push_back(entry);
  endfunction

  function automatic bit shapes_field(int register_index);
    return register_index < 4 || (register_index >= 8'h10 && register_index < 8'h50);
  endfunction

  function automatic settings_t apply_event(settings_t settings, setting_event_t event_entry);
    settings_t result;
    result = settings;
    if (event_entry.register_index < 0) result = reset_settings();
    else if (event_entry.register_index < 4) result.weight[event_entry.register_index] = event_entry.value[7:0];
    else result.chips[event_entry.register_index - 8'h10] = event_entry.value[7:0];
    return result;
  endfunction

  settings_t candidate_settings [MAX_CANDIDATES];
  result_t candidate_results [MAX_CANDIDATES];
  int candidate_count;

  function automatic bit same_settings(settings_t first, settings_t second);
    for (int index = 0; index < 4; index++) if (first.weight[index] !== second.weight[index]) return 1'b0;
    for (int index = 0; index < chip_register_count; index++) if (first.chips[index] !== second.chips[index]) return 1'b0;
    return 1'b1;
  endfunction

  // the snapshot may take any write whose last beat left the bench close to the header
  function automatic void find_candidates(realtime header_time);
    settings_t settings;
    settings = reset_settings();
    candidate_count = 0;
    foreach (setting_events[index])
      if (setting_events[index].time_ns < header_time - SNAPSHOT_BEFORE_NS) settings = apply_event(settings, setting_events[index]);
    candidate_settings[0] = settings;
    candidate_count = 1;
    foreach (setting_events[index])
      if (setting_events[index].time_ns >= header_time - SNAPSHOT_BEFORE_NS && setting_events[index].time_ns <= header_time + SNAPSHOT_AFTER_NS) begin
        settings = apply_event(settings, setting_events[index]);
        if (!same_settings(settings, candidate_settings[candidate_count - 1])) begin
          if (candidate_count == MAX_CANDIDATES) fail("too many ring writes around one estimate header");
          candidate_settings[candidate_count] = settings;
          candidate_count++;
        end
      end
  endfunction

  // rising edges of ring_clk, numbered from the first at RING_PHASE_NS
  function automatic int ring_edge_at(realtime time_ns);
    longint offset;
    offset = longint'(time_ns * 1000.0) - longint'(RING_PHASE_NS * 1000.0);
    if (offset < 0) return -1;
    return int'(offset / longint'(2000.0 * RING_HALF_NS));
  endfunction

  function automatic realtime ring_edge_time(int edge_index);
    return RING_PHASE_NS + 2.0 * RING_HALF_NS * edge_index;
  endfunction

  // The interface does not say whether a write takes effect at the edge that takes its last beat into the top
  // node or at the next one, so a copy is predicted for each, with the same choice for every write.
  function automatic settings_t settings_at_copy(int copy_edge, int write_latency);
    settings_t settings;
    settings = reset_settings();
    foreach (setting_events[index])
      if (ring_edge_at(setting_events[index].time_ns) + write_latency < copy_edge) settings = apply_event(settings, setting_events[index]);
    return settings;
  endfunction

  // status expectations since the last core reset
  int completed_since_reset = 0;
  int two_stage_low = 0;
  int two_stage_high = 0;
  int stage_fields_low [5];
  int stage_fields_high [5];
  int saturation_low [5];
  int saturation_high [5];
  int framing_expected = 0;
  bit framing_known = 1'b1;
  int mode_of_last = 0;
  realtime window_of_last = 0.0;
  int distinct_settings = 0;
  settings_t last_scored_settings;
  result_t last_result;

  function automatic void clear_status();
    completed_since_reset = 0;
    two_stage_low = 0;
    two_stage_high = 0;
    for (int stage = 1; stage <= 4; stage++) begin
      stage_fields_low[stage] = 0;
      stage_fields_high[stage] = 0;
      saturation_low[stage] = 0;
      saturation_high[stage] = 0;
    end
    framing_expected = 0;
  endfunction

  // a field whose inputs came before stages 3 and 4 went off may have left them before their reset
  realtime switched_cleared_time = -1.0;

  function automatic void clear_switched_stages();
    switched_cleared_time = $realtime;
    for (int stage = 3; stage <= 4; stage++) begin
      stage_fields_low[stage] = 0;
      stage_fields_high[stage] = 0;
      saturation_low[stage] = 0;
      saturation_high[stage] = 0;
    end
  endfunction

  function automatic int words_differing(logic [63:0] expected [SYMBOL_WORDS], logic [63:0] received [SYMBOL_WORDS], output int first);
    int count;
    count = 0;
    first = -1;
    for (int word = 0; word < symbol_word_count; word++)
      if (expected[word] !== received[word]) begin
        if (first < 0) first = word;
        count++;
      end
    return count;
  endfunction

  function automatic void add_saturation(result_t result, int last_stage);
    for (int stage = 1; stage <= last_stage; stage++) begin
      saturation_low[stage] += result.saturated_chips[stage];
      saturation_high[stage] += result.saturated_parts[stage];
    end
  endfunction

  // every output field against the model, in each mode and settings copy the bench cannot rule out
  logic [63:0] out_words [SYMBOL_WORDS];
  int out_word = 0;

  // the field after a core reset that cut a snapshot request: its own copy, never the one the reset cut
  int snapshot_field = -1;
  int cut_sample_edge = 0;
  int snapshots_checked = 0;

  function automatic bit same_output(int index, result_t result, logic [63:0] words [SYMBOL_WORDS]);
    int first;
    if (fields[index].four_allowed && words_differing(result.words4, words, first) == 0) return 1'b1;
    if (fields[index].two_allowed && words_differing(result.words2, words, first) == 0) return 1'b1;
    return 1'b0;
  endfunction

  // The copy is taken at the third ring_clk edge after the request rises, or at the fourth when the request
  // rises within 1 ns of an edge. An edge up to 0.5 ns before it counts as the sampling edge, so the fourth covers it.
  // The cut request was placed well inside a cycle, so its copy edge is known.
  function automatic void check_snapshot(int index);
    realtime request_time;
    int own_edge;
    int own_count;
    settings_t own [4];
    settings_t stale [2];
    result_t own_result [4];
    result_t stale_result [2];
    int own_match;
    int stale_match;
    int first;
    string next_text;
    request_time = fields[index].header_time + 2.0 * clk_period;
    own_edge = ring_edge_at(request_time - 0.5) + 1;
    own_count = (ring_edge_time(own_edge) - request_time < 1.0) ? 4 : 2;
    for (int copy = 0; copy < own_count; copy++) begin
      own[copy] = settings_at_copy(own_edge + 2 + copy / 2, 1 + copy % 2);
      own_result[copy] = model.run(fields[index].data, own[copy]);
    end
    for (int copy = 0; copy < 2; copy++) begin
      stale[copy] = settings_at_copy(cut_sample_edge + 2, 1 + copy);
      stale_result[copy] = model.run(fields[index].data, stale[copy]);
    end

    for (int copy = 0; copy < own_count; copy++)
      for (int other = 0; other < 2; other++) begin
        bit alike;
        alike = fields[index].four_allowed && words_differing(own_result[copy].words4, stale_result[other].words4, first) == 0;
        alike = alike || (fields[index].two_allowed && words_differing(own_result[copy].words2, stale_result[other].words2, first) == 0);
        if (alike)
          fail($sformatf("field %0d gives the same output with its own settings copy (w1 %h) as with the cut snapshot's (w1 %h), so the check is empty",
                         index, own[copy].weight[0], stale[other].weight[0]));
      end
    if (stopped) return;

    own_match = -1;
    for (int copy = 0; copy < own_count; copy++) if (own_match < 0 && same_output(index, own_result[copy], out_words)) own_match = copy;
    stale_match = -1;
    for (int copy = 0; copy < 2; copy++) if (stale_match < 0 && same_output(index, stale_result[copy], out_words)) stale_match = copy;
    if (own_match < 0 && stale_match >= 0)
      fail($sformatf("field %0d ran with the stale settings copy (w1 %h) of the snapshot request that the core reset cut; its own copy at the ring_clk edge of %0.1f ns holds w1 %h",
                     index, stale[stale_match].weight[0], ring_edge_time(own_edge + 2), own[0].weight[0]));
    else if (own_match < 0)
      fail($sformatf("field %0d ran with neither its own settings copy (w1 %h or %h) nor the cut snapshot's (w1 %h)",
                     index, own[0].weight[0], own[1].weight[0], stale[0].weight[0]));
    if (stopped) return;
    snapshots_checked++;
    next_text = "";
    if (own_count == 4) next_text = " or the next";
    $display("[%0.0f ns] field %0d took its own settings copy of the ring_clk edge at %0.1f ns%s (w1 %h), not the cut one (w1 %h)",
             $realtime, index, ring_edge_time(own_edge + 2), next_text, own[own_match].weight[0], stale[0].weight[0]);
  endfunction

  function automatic void score_field();
    int index;
    int best_count;
    int best_first;
    int best_candidate;
    int best_mode;
    bit two_match;
    bit four_match;
    int matched_candidate;
    string mode_text;
    string copy_text;
    index = out_next;
    if (index >= field_count || !fields[index].samples_done || !fields[index].estimates_done) begin
      fail($sformatf("an output field arrived with no complete input field behind it (field %0d)", index));
      return;
    end
    if (index == snapshot_field) check_snapshot(index);
    if (stopped) return;
    find_candidates(fields[index].header_time);
    best_count = SYMBOL_WORDS + 1;
    best_first = -1;
    best_candidate = 0;
    best_mode = 4;
    two_match = 1'b0;
    four_match = 1'b0;
    matched_candidate = -1;
    for (int candidate = 0; candidate < candidate_count; candidate++) begin
      int count;
      int first;
      candidate_results[candidate] = model.run(fields[index].data, candidate_settings[candidate]);
      if (fields[index].four_allowed) begin
        count = words_differing(candidate_results[candidate].words4, out_words, first);
        if (count == 0 && !four_match) begin
          four_match = 1'b1;
          if (matched_candidate < 0) matched_candidate = candidate;
        end
        if (count < best_count) begin
          best_count = count;
          best_first = first;
          best_candidate = candidate;
          best_mode = 4;
        end
      end
      if (fields[index].two_allowed) begin
        count = words_differing(candidate_results[candidate].words2, out_words, first);
        if (count == 0 && !two_match) begin
          two_match = 1'b1;
          if (matched_candidate < 0) matched_candidate = candidate;
        end
        if (count < best_count) begin
          best_count = count;
          best_first = first;
          best_candidate = candidate;
          best_mode = 2;
        end
      end
    end
    if (!two_match && !four_match) begin
      logic [63:0] expected;
      expected = (best_mode == 4) ? candidate_results[best_candidate].words4[best_first] : candidate_results[best_candidate].words2[best_first];
      $display("field %0d: modes allowed two=%0d four=%0d, %0d settings copies, shift %0d, mask %h",
               index, fields[index].two_allowed, fields[index].four_allowed, candidate_count,
               candidate_results[best_candidate].shift, fields[index].data.estimates[0][15:0]);
      fail($sformatf("field %0d mismatch: %0d of 176 words differ from the %0d-stage model, first word %0d (code %0d, symbols %0d and %0d): expected %h, got %h",
                     index, best_count, best_mode, best_first, best_first / 11, 2 * (best_first % 11), 2 * (best_first % 11) + 1,
                     expected, out_words[best_first]));
    end
    if (stopped) return;

    fields[index].mode = (two_match && four_match) ? 0 : (four_match ? 4 : 2);
    fields[index].last_output_cycle = cycle;
    last_result = candidate_results[matched_candidate];
    if (fields_scored == 0 || !same_settings(last_scored_settings, candidate_settings[matched_candidate])) distinct_settings++;
    last_scored_settings = candidate_settings[matched_candidate];
    fields[index].settings = candidate_settings[matched_candidate];

    // fields of the two modes never interleave without a power or reset event between them
    if (fields[index].mode != 0) begin
      if (mode_of_last != 0 && fields[index].mode != mode_of_last && last_mode_event < window_of_last - MODE_MARGIN_NS)
        fail($sformatf("field %0d ran in %0d-stage mode right after a %0d-stage field with no power or reset event between",
                       index, fields[index].mode, mode_of_last));
      mode_of_last = fields[index].mode;
      window_of_last = fields[index].inputs_done_time;
    end

    completed_since_reset++;
    fields_scored++;
    if (fields[index].mode == 2) begin
      two_stage_low++;
      two_stage_high++;
    end else if (fields[index].mode == 0) begin
      two_stage_high++;
    end
    for (int stage = 1; stage <= 4; stage++) begin
      if (stage <= 2 || (fields[index].mode == 4 && fields[index].inputs_done_time >= switched_cleared_time)) stage_fields_low[stage]++;
      if (stage <= 2 || fields[index].mode != 2) stage_fields_high[stage]++;
    end
    add_saturation(last_result, fields[index].mode == 2 ? 2 : 4);
    if (fields[index].mode == 0) mode_text = "either mode";
    else mode_text = fields[index].mode == 4 ? "four stages" : "two stages";
    if (fields[index].two_allowed && fields[index].four_allowed) mode_text = {mode_text, " (either allowed)"};
    copy_text = "";
    if (candidate_count > 1) copy_text = $sformatf(", settings copy %0d of %0d", matched_candidate, candidate_count);
    $display("[%0.0f ns] field %0d checked: %s, shift %0d, mask %h, weights %h %h %h %h%s", $realtime, index, mode_text,
             last_result.shift, fields[index].data.estimates[0][15:0],
             candidate_settings[matched_candidate].weight[0], candidate_settings[matched_candidate].weight[1],
             candidate_settings[matched_candidate].weight[2], candidate_settings[matched_candidate].weight[3], copy_text);
    out_next++;
  endfunction

  // decoder
  bit sym_stall = 1'b0;
  int sym_ready_percent = 100;

  always @(posedge clk) begin : decoder
    if (sym_valid === 1'b1 && sym_ready) begin
      if (!rst_n) fail("a symbol word moved while rst_n was low");
      if ($isunknown(sym_data) || $isunknown(sym_last)) fail("sym_data or sym_last is unknown on a valid word");
      if (out_word == 0) begin
        if (out_next < field_count) begin
          if (fields[out_next].inputs_done_time >= 0.0) begin
            realtime window_start;
            window_start = fields[out_next].inputs_done_time - MODE_MARGIN_NS;
            fields[out_next].four_allowed = !(two_since >= 0.0 && two_since <= window_start);
            fields[out_next].two_allowed = !(four_since >= 0.0 && four_since <= window_start);
          end
        end
      end
      out_words[out_word] = sym_data;
      if (sym_last !== (out_word == SYMBOL_WORDS - 1))
        fail($sformatf("sym_last is %b on word %0d of a field", sym_last, out_word));
      out_word++;
      if (out_word == SYMBOL_WORDS) begin
        score_field();
        out_word = 0;
      end
    end
    sym_ready <= !sym_stall && timing_chance(sym_ready_percent);
  end

  // ring registers as the bench knows them
  logic [7:0] top_registers [256];
  logic [7:0] scratch [17:20];

  function automatic void reset_ring_registers();
    for (int index = 0; index < 256; index++) top_registers[index] = (index < 4) ? 8'h80 : 8'h00;
    for (int node = 17; node <= 20; node++) scratch[node] = 8'h00;
  endfunction

  // ring frames
  typedef struct packed {
    logic [31:0] id;
    logic [7:0]  beat0;
    logic [7:0]  beat1;
    logic [7:0]  beat2;
  } frame_t;

  frame_t send_queue [$];
  frame_t flight [$];
  int next_frame_id = 0;
  bit frame_done [FRAME_SLOTS];
  bit frame_lost [FRAME_SLOTS];
  bit frame_acknowledged [FRAME_SLOTS];
  logic [7:0] frame_value [FRAME_SLOTS];
  realtime frame_sent_time [FRAME_SLOTS];
  int frames_checked = 0;
  int unanswered_switched = 0;
  int answered_switched = 0;

  int ring_traffic = 0;
  bit ring_saturate = 1'b0;
  realtime joined_from = -1.0;
  realtime joined_until = -1.0;
  int ring_beat = 0;
  int ring_gap = 0;
  int ring_hold_off = 0;
  frame_t ring_current;
  int ring_release_edges = 8;
  realtime ring_release_time = 0.0;

  function automatic frame_t make_frame(int node, int operation, int register_index, int data);
    frame_t frame;
    frame.id = next_frame_id;
    frame.beat0 = {operation[1:0], 1'b0, node[4:0]};
    frame.beat1 = register_index[7:0];
    frame.beat2 = data[7:0];
    next_frame_id++;
    frame_done[frame.id % FRAME_SLOTS] = 1'b0;
    frame_lost[frame.id % FRAME_SLOTS] = 1'b0;
    return frame;
  endfunction

  function automatic frame_t background_frame();
    int draw;
    int node;
    node = timing_draw(17, 20);
    draw = timing_draw(0, 99);
    if (ring_traffic == 2 && draw < 20) return make_frame(TOP_NODE, 2, timing_draw(0, 3), timing_draw(8'h40, 8'hff));
    if (ring_traffic == 2 && draw < 24) return make_frame(TOP_NODE, 2, timing_draw(8'h10, 8'h4f), timing_draw(0, 255));
    draw = timing_draw(0, 99);
    if (draw < 20) return make_frame(node, 1, 0, timing_draw(0, 255));
    if (draw < 38) return make_frame(node, 2, 3, timing_draw(0, 255));
    if (draw < 52) return make_frame(node, 1, 3, timing_draw(0, 255));
    if (draw < 62) return make_frame(TOP_NODE, 1, timing_chance(30) ? timing_draw(0, 3) : timing_draw(8'h10, 8'h4f), timing_draw(0, 255));
    if (draw < 68) return make_frame(TOP_NODE, 1, timing_chance(50) ? timing_draw(4, 8'h0f) : timing_draw(8'h84, 8'hff), timing_draw(0, 255));
    if (draw < 72) return make_frame(TOP_NODE, 2, timing_chance(50) ? timing_draw(8'h50, 8'h7f) : timing_draw(8'h80, 8'h83), timing_draw(0, 255));
    if (draw < 77) return make_frame(TOP_NODE, 1, timing_draw(8'h80, 8'h83), timing_draw(0, 255));
    if (draw < 81) return make_frame(node, 1, timing_chance(50) ? timing_draw(1, 2) : timing_draw(4, 255), timing_draw(0, 255));
    if (draw < 84) return make_frame(node, 2, timing_chance(50) ? timing_draw(0, 2) : timing_draw(4, 255), timing_draw(0, 255));
    if (draw < 92) return make_frame(timing_chance(50) ? timing_draw(0, 15) : timing_draw(21, 31), timing_draw(1, 2), timing_draw(0, 255), timing_draw(0, 255));
    return make_frame(timing_draw(16, 20), timing_chance(50) ? 0 : 3, timing_draw(0, 255), timing_draw(0, 255));
  endfunction

  function automatic frame_t saturating_frame();
    if (timing_chance(50)) return make_frame(19, 1, 0, 8'h5a);
    return make_frame(17, 1, 3, 8'ha5);
  endfunction

  // w1 rewritten by frames back to back, so that a write takes effect every third ring_clk cycle
  bit weight_sweep = 1'b0;
  int sweep_writes = 0;

  function automatic frame_t sweep_frame();
    sweep_writes++;
    return make_frame(TOP_NODE, 2, 0, 8'h60 + (sweep_writes * 29) % 144);
  endfunction

  always @(posedge ring_clk) begin : ring_master
    if (!ring_rst_n) begin
      ring_in_valid <= 1'b0;
      ring_beat = 0;
      ring_gap = 0;
    end else if (ring_hold_off > 0) begin
      ring_hold_off--;
      ring_in_valid <= 1'b0;
    end else if (ring_beat == 1) begin
      ring_in_data <= ring_current.beat1;
      ring_beat = 2;
    end else if (ring_beat == 2) begin
      ring_in_data <= ring_current.beat2;
      ring_beat = 0;
      if (ring_current.beat0[7:6] == 2'd2 && ring_current.beat0[4:0] == TOP_NODE && shapes_field(int'(ring_current.beat1)))
        record_setting(int'(ring_current.beat1), int'(ring_current.beat2));
    end else begin
      if (ring_gap > 0) ring_gap--;
      if (ring_gap == 0 && send_queue.size() == 0 && weight_sweep) send_queue.push_back(sweep_frame());
      else if (ring_gap == 0 && send_queue.size() == 0 && ring_saturate) send_queue.push_back(saturating_frame());
      else if (ring_gap == 0 && send_queue.size() == 0 && ring_traffic != 0) send_queue.push_back(background_frame());
      if (ring_gap == 0 && send_queue.size() > 0) begin
        ring_current = send_queue.pop_front();
        flight.push_back(ring_current);
        frame_sent_time[ring_current.id % FRAME_SLOTS] = $realtime;
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_current.beat0;
        ring_beat = 1;
        if (ring_saturate || weight_sweep) ring_gap = 0;
        else if (ring_traffic != 0 && send_queue.size() == 0) ring_gap = timing_chance(30) ? 0 : timing_draw(1, 12);
        else ring_gap = timing_draw(0, 2);
      end else begin
        ring_in_valid <= 1'b0;
      end
    end
  end

  // returned frames, in the order they were sent
  logic [7:0] return_beats [3];
  int return_beat = 0;
  bit ring_reset_seen = 1'b0;

  function automatic void check_frame();
    frame_t sent;
    int node;
    int operation;
    int register_index;
    int slot;
    bit acknowledged;
    bit answer_allowed;
    bit silence_allowed;
    bit value_known;
    logic [7:0] value;
    if (flight.size() == 0) begin
      fail($sformatf("ring_out returned a frame that was never sent: %h %h %h", return_beats[0], return_beats[1], return_beats[2]));
      return;
    end
    sent = flight.pop_front();
    slot = sent.id % FRAME_SLOTS;
    node = int'(sent.beat0[4:0]);
    operation = int'(sent.beat0[7:6]);
    register_index = int'(sent.beat1);
    acknowledged = return_beats[0][5];
    if (return_beats[0][4:0] !== sent.beat0[4:0] || return_beats[0][7:6] !== sent.beat0[7:6] || return_beats[1] !== sent.beat1)
      fail($sformatf("ring frame %0d came back altered: sent %h %h %h, got %h %h %h", sent.id, sent.beat0, sent.beat1, sent.beat2,
                     return_beats[0], return_beats[1], return_beats[2]));

    answer_allowed = 1'b0;
    silence_allowed = 1'b0;
    if ((operation == 1 || operation == 2) && node >= TOP_NODE && node <= 18) answer_allowed = 1'b1;
    else if ((operation == 1 || operation == 2) && (node == 19 || node == 20)) begin
      bit joined;
      bit bypassed;
      joined = four_since >= 0.0 && four_since <= frame_sent_time[slot] - 1000.0;
      joined = joined || (joined_from >= 0.0 && frame_sent_time[slot] >= joined_from && $realtime <= joined_until);
      bypassed = bypassed_since >= 0.0 && bypassed_since <= frame_sent_time[slot] - 1000.0;
      answer_allowed = !bypassed;
      silence_allowed = !joined;
    end else silence_allowed = 1'b1;
    if (acknowledged && !answer_allowed)
      fail($sformatf("ring frame %0d to node %0d was answered where it must pass unanswered (%h %h %h)", sent.id, node,
                     return_beats[0], return_beats[1], return_beats[2]));
    if (!acknowledged && !silence_allowed)
      fail($sformatf("ring frame %0d to node %0d came back unanswered (%h %h %h)", sent.id, node,
                     return_beats[0], return_beats[1], return_beats[2]));

    value = sent.beat2;
    value_known = 1'b1;
    if (acknowledged && operation == 1) begin
      if (node == TOP_NODE) begin
        if (register_index < 4 || (register_index >= 8'h10 && register_index < 8'h50)) value = top_registers[register_index];
        else if (register_index == 8'h83) begin
          value = framing_expected[7:0];
          value_known = framing_known;
        end else if (register_index >= 8'h80 && register_index <= 8'h82) value_known = 1'b0;
        else value = 8'h00;
      end else begin
        if (register_index == 0) value = 8'(node - TOP_NODE);
        else if (register_index == 3) value = scratch[node];
        else if (register_index == 1 || register_index == 2) value_known = 1'b0;
        else value = 8'h00;
      end
    end
    if (value_known && return_beats[2] !== value)
      fail($sformatf("ring frame %0d (node %0d, operation %0d, register %02h) returned data %h, expected %h",
                     sent.id, node, operation, register_index[7:0], return_beats[2], value));

    if (acknowledged && operation == 2) begin
      if (node == TOP_NODE && shapes_field(register_index)) top_registers[register_index] = sent.beat2;
      else if (node != TOP_NODE && register_index == 3) scratch[node] = sent.beat2;
    end
    if ((node == 19 || node == 20) && (operation == 1 || operation == 2)) begin
      if (acknowledged) answered_switched++;
      else begin
        unanswered_switched++;
        scratch[19] = 8'h00;
        scratch[20] = 8'h00;
      end
    end
    frame_acknowledged[slot] = acknowledged;
    frame_value[slot] = return_beats[2];
    frame_done[slot] = 1'b1;
    frames_checked++;
  endfunction

  always @(posedge ring_clk) begin : ring_monitor
    if (!ring_rst_n) begin
      ring_reset_seen = 1'b1;
      ring_release_edges = 0;
      if (ring_reset_acted && ring_out_valid !== 1'b0) fail("ring_out_valid is not low in ring reset");
      return_beat = 0;
    end else if (ring_reset_seen) begin
      if (ring_release_edges < 8) ring_release_edges++;
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
      if (ring_release_edges <= 2 && ring_out_valid !== 1'b0) fail("ring_out_valid rose before the ring reset was released");
      if (ring_out_valid) begin
        if ($isunknown(ring_out_data)) fail("ring_out_data is unknown on a valid beat");
        return_beats[return_beat] = ring_out_data;
        return_beat++;
        if (return_beat == 3) begin
          check_frame();
          return_beat = 0;
        end
      end else if (return_beat != 0) begin
        fail($sformatf("a ring frame came back cut after %0d beats", return_beat));
      end
    end
  end


  // ring data outside valid beats
  logic [7:0] ring_in_seen = '0;
  int ring_in_steady = 0;
  int ring_idle_checked = 0;

  always @(posedge ring_clk) begin : ring_idle_data
    if (!ring_rst_n) begin
      ring_in_steady = 0;
    end else begin
      if (ring_in_data === ring_in_seen) ring_in_steady++;
      else ring_in_steady = 0;
      ring_in_seen = ring_in_data;
      if (ring_in_steady >= 7 && ring_release_edges >= 8 && ring_out_valid === 1'b0) begin
        ring_idle_checked++;
        if (ring_out_data !== ring_in_data)
          fail($sformatf("ring_out_data is %h outside valid beats, ring_in_data has stood at %h", ring_out_data, ring_in_data));
      end
    end
  end

  // ring access from the test sequence
  function automatic int ring_post(int node, int operation, int register_index, int data);
    frame_t frame;
    frame = make_frame(node, operation, register_index, data);
    send_queue.push_back(frame);
    return int'(frame.id);
  endfunction

  task automatic ring_wait(input int id, output bit acknowledged, output logic [7:0] value);
    int slot;
    int edges;
    slot = id % FRAME_SLOTS;
    edges = 0;
    while (!frame_done[slot] && !frame_lost[slot]) begin
      @(posedge ring_clk);
      edges++;
      if (edges > 2000)
        fail($sformatf("ring frame %0d did not come back (%0d frames in flight, %0d queued, %0d returned beats pending, beat %0d gap %0d hold %0d)",
                       id, flight.size(), send_queue.size(), return_beat, ring_beat, ring_gap, ring_hold_off));
    end
    acknowledged = frame_acknowledged[slot];
    value = frame_value[slot];
    if (frame_lost[slot]) acknowledged = 1'b0;
  endtask

  task automatic ring_access(input int node, input int operation, input int register_index, input int data,
                             output bit acknowledged, output logic [7:0] value);
    ring_wait(ring_post(node, operation, register_index, data), acknowledged, value);
  endtask

  task automatic ring_write(input int node, input int register_index, input int data);
    bit acknowledged;
    logic [7:0] value;
    ring_access(node, 2, register_index, data, acknowledged, value);
    if (!acknowledged) fail($sformatf("write to node %0d register %02h was not acknowledged", node, register_index[7:0]));
  endtask

  task automatic ring_read(input int node, input int register_index, output bit acknowledged, output logic [7:0] value);
    ring_access(node, 1, register_index, 8'hc3, acknowledged, value);
  endtask

  task automatic write_settings(settings_t settings);
    int last;
    bit acknowledged;
    logic [7:0] value;
    for (int index = 0; index < 4; index++) last = ring_post(TOP_NODE, 2, index, int'(settings.weight[index]));
    for (int index = 0; index < chip_register_count; index++) last = ring_post(TOP_NODE, 2, 8'h10 + index, int'(settings.chips[index]));
    ring_wait(last, acknowledged, value);
    if (!acknowledged) fail("settings write was not acknowledged");
    for (int index = 0; index < 4; index++)
      if (top_registers[index] !== settings.weight[index]) fail("a weight write did not land");
    for (int index = 0; index < chip_register_count; index++)
      if (top_registers[8'h10 + index] !== settings.chips[index]) fail("a code write did not land");
  endtask

  // poll a status register until it lies within a range; the copy may be a few microseconds old
  task automatic expect_register(input int node, input int register_index, input int low, input int high, input string what,
                                 output logic [7:0] value);
    bit acknowledged;
    realtime give_up;
    give_up = $realtime + 40000.0;
    forever begin
      ring_read(node, register_index, acknowledged, value);
      if (acknowledged && int'(value) >= low && int'(value) <= high) break;
      if ($realtime > give_up) begin
        if (acknowledged) fail($sformatf("%s (node %0d register %02h) reads %0d, expected %0d to %0d", what, node, register_index[7:0], value, low, high));
        else fail($sformatf("%s (node %0d register %02h) is not answered", what, node, register_index[7:0]));
      end
      repeat (20) @(posedge ring_clk);
    end
  endtask

  function automatic real magnitude(int value);
    return value < 0 ? -real'(value) : real'(value);
  endfunction

  function automatic int cap(int value);
    return value > 255 ? 255 : value;
  endfunction

  task automatic check_status();
    logic [7:0] value;
    int saturations [5] = '{0, 0, 0, 0, 0};
    expect_register(TOP_NODE, 8'h80, completed_since_reset % 256, completed_since_reset % 256, "fields completed", value);
    expect_register(TOP_NODE, 8'h81, two_stage_low % 256, two_stage_high % 256, "fields admitted in two-stage mode", value);
    if (framing_known) expect_register(TOP_NODE, 8'h83, framing_expected, framing_expected, "framing errors", value);
    if (four_since >= 0.0) expect_register(TOP_NODE, 8'h82, 6, 6, "power status in four-stage operation", value);
    if (bypassed_since >= 0.0 && pwr_off_ack === 1'b1) expect_register(TOP_NODE, 8'h82, 1, 1, "power status with stages 3 and 4 off", value);
    for (int node = 17; node <= 20; node++) begin
      int stage;
      stage = node - TOP_NODE;
      if (stage > 2 && four_since < 0.0) continue;
      expect_register(node, 0, stage, stage, "stage_id", value);
      expect_register(node, 1, stage_fields_low[stage] % 256, stage_fields_high[stage] % 256, "fields completed by the stage", value);
      expect_register(node, 2, cap(saturation_low[stage]), cap(saturation_high[stage]), "residual saturations", value);
      saturations[stage] = value;
    end
    if (saturation_high[2] > 0)
      $display("residual saturations read %0d %0d %0d %0d, model counts %0d to %0d, %0d to %0d, %0d to %0d, %0d to %0d (chips to parts)",
               saturations[1], saturations[2], saturations[3], saturations[4], saturation_low[1], saturation_high[1],
               saturation_low[2], saturation_high[2], saturation_low[3], saturation_high[3], saturation_low[4], saturation_high[4]);
    $display("[%0.0f ns] status registers agree: %0d fields completed, %0d to %0d in two-stage mode", $realtime,
             completed_since_reset, two_stage_low, two_stage_high);
  endtask

  // resets
  function automatic void assert_core_reset();
    int restart;
    if (four_since < 0.0) core_reset_unsettled = 1'b1;
    if (core_reset_unsettled) unsettled_until = 1.0e15;
    if (bypassed_since >= 0.0) bypass_kept = 1'b1;
    rst_n = 1'b0;
    reset_since_acknowledge = 1'b1;
    last_mode_event = $realtime;

    // both sources drop what they hold and resume at one new field
    restart = smp_field + (smp_word > 0 ? 1 : 0);
    if (est_field + (est_word > 0 ? 1 : 0) > restart) restart = est_field + (est_word > 0 ? 1 : 0);
    if (restart > field_count) restart = field_count;
    $display("[%0.0f ns] core reset: fields %0d to %0d dropped, sources restart at field %0d", $realtime, out_next, restart - 1, restart);
    smp_field = restart;
    smp_word = 0;
    smp_restart = 1'b1;
    est_field = restart;
    est_word = 0;
    est_restart = 1'b1;
    out_next = restart;
    out_word = 0;
    mode_of_last = 0;
    clear_status();
    smp_first_cycle = -1;
    est_first_cycle = -1;
  endfunction

  function automatic void release_core_reset();
    rst_n = 1'b1;
    release_cycle = cycle;
    if (core_reset_unsettled) unsettled_until = $realtime + SETTLE_NS;
    core_reset_unsettled = 1'b0;
  endfunction

  task automatic core_reset(input int hold_cycles);
    @(posedge clk);
    #(clk_period * 0.37);
    assert_core_reset();
    repeat (hold_cycles) @(posedge clk);
    #(clk_period * 0.58);
    release_core_reset();
  endtask

  // what the bench knows of the ring when ring_rst_n falls
  function automatic void forget_ring();
    last_mode_event = $realtime;
    reset_ring_registers();
    record_setting(-1, 0);
    while (flight.size() > 0) begin
      frame_t lost;
      lost = flight.pop_front();
      frame_lost[lost.id % FRAME_SLOTS] = 1'b1;
    end
    if (ring_beat != 0) frame_lost[ring_current.id % FRAME_SLOTS] = 1'b1;
    if (!pwr_off_req) begin
      four_since = -1.0;
      unsettled_until = 1.0e15;
    end
  endfunction

  task automatic ring_reset(input int hold_edges, output int first_id);
    @(posedge ring_clk);
    #(RING_HALF_NS * 0.86);
    ring_rst_n = 1'b0;
    forget_ring();
    $display("[%0.0f ns] ring reset", $realtime);
    repeat (hold_edges) @(posedge ring_clk);

    // this read goes out in the first ring cycle that the released logic can take
    first_id = next_frame_id;
    send_queue.push_front(make_frame(TOP_NODE, 1, 3, 8'h00));
    #(RING_HALF_NS * 1.13);
    ring_rst_n = 1'b1;
    ring_release_time = $realtime;
    ring_hold_off = 1;
    if (!pwr_off_req) unsettled_until = $realtime + SETTLE_NS;
  endtask

  // In test mode ring_rst_n passes around the synchronizers, so a pulse between two ring_clk edges is the whole
  // ring reset. The pulse comes while stage 1 holds a beat. The bench idles from the edge before it, because a beat
  // still standing at ring_in_data after the pulse would start a frame out of step with the bench.
  int ring_pulses = 0;

  task automatic ring_pulse();
    int cut_beat;
    do begin
      @(posedge ring_clk);
      #1.0;
    end while (ring_in_valid !== 1'b1 || ring_beat == 0);
    ring_hold_off = 2;
    repeat (2) @(posedge ring_clk);
    #(RING_HALF_NS * 0.6);
    ring_rst_n = 1'b0;
    cut_beat = ring_beat;
    forget_ring();
    ring_beat = 0;
    return_beat = 0;
    #(RING_HALF_NS * 0.5);
    ring_rst_n = 1'b1;
    ring_release_edges = 0;
    ring_release_time = $realtime;
    if (!pwr_off_req) unsettled_until = $realtime + SETTLE_NS;
    ring_pulses++;
    $display("[%0.0f ns] ring reset pulse of %0.1f ns in test mode, frame %0d cut after beat %0d", $realtime,
             RING_HALF_NS * 0.5, ring_current.id, cut_beat - 1);
  endtask

  // power controller requests
  task automatic wait_acknowledge(input bit level, input int limit_cycles, input string what);
    int cycles;
    cycles = 0;
    while (pwr_off_ack !== level) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit_cycles) fail($sformatf("pwr_off_ack did not %s within %0d cycles", what, limit_cycles));
    end
  endtask

  task automatic power_down();
    @(posedge clk);
    pwr_off_req <= 1'b1;
    $display("[%0.0f ns] pwr_off_req raised", $realtime);
  endtask

  task automatic power_up();
    @(posedge clk);
    rail_on = 1'b1;
    repeat (100) @(posedge clk);
    pwr_off_req <= 1'b0;
    $display("[%0.0f ns] pwr_off_req lowered", $realtime);
  endtask

  // stages 3 and 4 answer on the ring once joined
  task automatic wait_joined();
    bit acknowledged;
    logic [7:0] value;
    realtime give_up;
    give_up = $realtime + 60000.0;
    forever begin
      ring_read(19, 0, acknowledged, value);
      if (acknowledged) break;
      if ($realtime > give_up) fail("stage 3 never answered on the ring");
      repeat (10) @(posedge ring_clk);
    end
    if (value !== 8'd3) fail($sformatf("stage 3 reads stage_id %0d", value));
    if (!pwr_off_req && pwr_off_ack === 1'b0 && unsettled_until > $realtime + 2000.0) unsettled_until = $realtime + 2000.0;
  endtask

  task automatic wait_power_down(input int limit_cycles);
    bit acknowledged;
    logic [7:0] value;
    wait_acknowledge(1'b1, limit_cycles, "rise");
    $display("[%0.0f ns] pwr_off_ack high", $realtime);
    ring_read(19, 0, acknowledged, value);
    if (acknowledged) fail("stage 3 still answers on the ring after pwr_off_ack rose");
    clear_switched_stages();
  endtask

  task automatic wait_power_up(input int limit_cycles);
    wait_acknowledge(1'b0, limit_cycles, "fall");
    $display("[%0.0f ns] pwr_off_ack low", $realtime);
    wait_joined();
  endtask

  // waiting on the streams
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sample_word(input int field, input int word);
    int cycles;
    cycles = 0;
    while (smp_field < field || (smp_field == field && smp_word < word)) begin
      @(posedge clk);
      cycles++;
      if (cycles > 200000) fail($sformatf("sample word %0d of field %0d was never taken", word, field));
    end
  endtask

  task automatic wait_estimate_word(input int field, input int word);
    int cycles;
    cycles = 0;
    while (est_field < field || (est_field == field && est_word < word)) begin
      @(posedge clk);
      cycles++;
      if (cycles > 200000) fail($sformatf("estimate word %0d of field %0d was never taken", word, field));
    end
  endtask

  task automatic wait_output_word(input int field, input int word);
    int cycles;
    cycles = 0;
    while (out_next < field || (out_next == field && out_word < word)) begin
      @(posedge clk);
      cycles++;
      if (cycles > 200000) fail($sformatf("output word %0d of field %0d never came", word, field));
    end
  endtask

  task automatic wait_all_outputs(input int quiet_limit);
    int quiet;
    int last_next;
    int last_word;
    quiet = 0;
    last_next = out_next;
    last_word = out_word;
    while (out_next < field_count) begin
      @(posedge clk);
      if (out_next != last_next || out_word != last_word) quiet = 0;
      else quiet++;
      last_next = out_next;
      last_word = out_word;
      if (quiet > quiet_limit)
        fail($sformatf("no output for %0d cycles with fields %0d to %0d still owed (sources at sample field %0d word %0d, estimate field %0d word %0d)",
                       quiet_limit, out_next, field_count - 1, smp_field, smp_word, est_field, est_word));
    end
    if (out_word != 0) fail("a field's output stopped part way");
  endtask

  // stimulus
  settings_t codes;

  function automatic void add_fields(int count, int codes_active);
    for (int index = 0; index < count; index++) begin
      logic [15:0] mask;
      mask = source.random_mask(codes_active);
      if ($countones(mask) != codes_active) fail($sformatf("mask %h does not hold %0d codes", mask, codes_active));
      // mostly moderate channels (shift 0 or 1), some strong ones for shifts 2 and 3
      case (source.uniform(0, 9))
        0, 1: queue_field(source.physical_field(codes, mask, 70.0 + real'(source.uniform(0, 20)), 3.0, 6), 1'b0);
        2, 3: queue_field(source.physical_field(codes, mask, 100.0 + real'(source.uniform(0, 20)), 6.0, 6), 1'b0);
        default: queue_field(source.physical_field(codes, mask, 20.0 + real'(source.uniform(0, 20)), 3.0, 6), 1'b0);
      endcase
    end
  endfunction

  task automatic start_up(input bit request);
    pwr_off_req = request;
    request_before = request;
    reset_ring_registers();
    clear_status();
    codes = source.make_codes(reset_settings());

    // both resets fall after time 0, so that every asynchronous clear sees an edge
    #0.5;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(10 * clk_period + 0.8);
    ring_rst_n = 1'b1;
    ring_hold_off = 1;
    #(3 * clk_period + 0.9);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic start_four_stage();
    start_up(1'b0);
    write_settings(codes);
    wait_joined();
  endtask

  task automatic finish_run();
    ring_traffic = 0;
    ring_saturate = 1'b0;
    if (out_word != 0) fail("the run ended inside an output field");
    if (fields_scored < minimum_fields) fail($sformatf("only %0d fields were checked, the run needs %0d", fields_scored, minimum_fields));
    if (frames_checked < minimum_frames) fail($sformatf("only %0d ring frames were checked, the run needs %0d", frames_checked, minimum_frames));
    while (send_queue.size() > 0 || flight.size() > 0 || ring_beat != 0) @(posedge ring_clk);
    repeat (20) @(posedge ring_clk);
    if (flight.size() > 0) fail("ring frames are still outstanding at the end");
    if (stopped) return;
    $display("SUMMARY test %s seed %0d: %0d fields checked, %0d ring frames checked (%0d answered and %0d unanswered by stages 3 and 4), %0d cycles",
             test_name, seed, fields_scored, frames_checked, answered_switched, unanswered_switched, cycle);
    $display("idle ring beats checked %0d", ring_idle_checked);
    $display("BENCH PASS");
    $finish;
  endtask

  // sixteen codes in four-stage mode, fields back to back
  task automatic test_workload();
    longint intervals [$];
    longint longest;
    longint shortest;
    watchdog_ns = 1200000.0;
    minimum_fields = 8;
    start_four_stage();
    ring_traffic = 1;
    add_fields(8, 16);
    wait_all_outputs(40000);
    for (int index = 3; index < 8; index++) intervals.push_back(fields[index].last_output_cycle - fields[index - 1].last_output_cycle);
    longest = 0;
    shortest = 1 << 30;
    foreach (intervals[index]) begin
      if (intervals[index] > longest) longest = intervals[index];
      if (intervals[index] < shortest) shortest = intervals[index];
    end
    $display("field intervals in steady state: %0d to %0d cycles", shortest, longest);
    $display("FIGURE field_interval_cycles %0d", longest);
    check_status();
  endtask

  // one field alone, clean-signal signs, codes written after reset and changed between fields, response shift
  task automatic test_single();
    field_t field;
    field_t base;
    field_t stronger;
    symbols_t symbols;
    result_t result;
    result_t other;
    settings_t first_codes;
    int scale;
    int wrong [5];
    int total;
    real factor;
    real found;
    real sum_weak;
    real sum_strong;
    int first_difference;
    watchdog_ns = 900000.0;
    minimum_fields = 4;
    start_four_stage();

    // clean signal, eight and sixteen codes: the soft symbols must carry the sent signs
    for (int pass = 0; pass < 2; pass++) begin
      logic [15:0] mask;
      mask = pass == 0 ? source.random_mask(8) : 16'hffff;
      field = source.random_taps(field, mask, 30.0, 3.0);
      symbols = source.random_symbols();
      field = source.synthesize(field, codes, symbols, 0, 0, scale);
      result = model.run(field, codes);
      total = 0;
      for (int stage = 0; stage < stage_count; stage++) wrong[stage] = 0;
      for (int code = 0; code < code_count; code++) begin
        if (!mask[code]) continue;
        for (int window = 0; window < window_count; window++) begin
          total += 2;
          for (int stage = 0; stage < stage_count; stage++) begin
            if ((result.symbol_i[stage][code][window] > 0) != (symbols.symbol_i[code][window] > 0)) wrong[stage]++;
            if ((result.symbol_q[stage][code][window] > 0) != (symbols.symbol_q[code][window] > 0)) wrong[stage]++;
          end
        end
      end
      $display("clean signal, %0d codes, shift %0d: wrong signs %0d after the matched filter, %0d after two stages, %0d after four, of %0d",
               $countones(mask), result.shift, wrong[0], wrong[2], wrong[4], total);
      if (wrong[4] != 0) fail("the four-stage model does not recover a clean signal");
      if (pass == 1) queue_field(field, 1'b0);
    end

    // codes were written after reset, so field 0 must not match the reset codes
    result = model.run(fields[0].data, codes);
    other = model.run(fields[0].data, reset_settings());
    if (words_differing(result.words4, other.words4, first_difference) == 0) fail("field 0 does not depend on its codes, so the code check is empty");
    wait_all_outputs(40000);

    // new codes between fields
    first_codes = codes;
    codes = source.make_codes(codes);
    write_settings(codes);
    queue_field(source.physical_field(codes, 16'hffff, 30.0, 3.0, 6), 1'b0);
    result = model.run(fields[1].data, codes);
    other = model.run(fields[1].data, first_codes);
    if (words_differing(result.words4, other.words4, first_difference) == 0) fail("field 1 does not depend on its codes, so the code change is not checked");
    wait_all_outputs(40000);

    // field A peaks at 126 (shift 0), field B is the same signal 2% stronger (shift 1)
    found = 0.0;
    for (int attempt = 0; attempt < 6 && found == 0.0; attempt++) begin
      base = source.random_taps(base, 16'hffff, 70.0, 1.5);
      factor = 126.0 / real'(source.largest_response_part(base, codes));
      for (int step = -60; step <= 60 && found == 0.0; step++) begin
        real trial;
        trial = factor * (1.0 + 0.002 * real'(step));
        field = source.scale_taps(base, trial);
        if (source.largest_response_part(field, codes) == 126 && source.shift_of(source.scale_taps(field, 1.02), codes) == 1)
          found = trial;
      end
    end
    if (found == 0.0) fail("no tap scale gives a largest response part of 126");
    stronger = source.scale_taps(field, 1.02);
    symbols = source.random_symbols();
    stronger = source.synthesize(stronger, codes, symbols, 0, 0, scale);
    field = source.synthesize(field, codes, symbols, scale, 0, scale);
    result = model.run(field, codes);
    other = model.run(stronger, codes);
    if (result.shift != 0 || other.shift != 1) fail($sformatf("response shifts are %0d and %0d, not 0 and 1", result.shift, other.shift));
    sum_weak = 0.0;
    sum_strong = 0.0;
    for (int code = 0; code < code_count; code++)
      for (int window = 0; window < window_count; window++) begin
        sum_weak += magnitude(result.symbol_i[4][code][window]) + magnitude(result.symbol_q[4][code][window]);
        sum_strong += magnitude(other.symbol_i[4][code][window]) + magnitude(other.symbol_q[4][code][window]);
      end
    $display("response shift: field A largest part 126, shift 0; field B shift 1; mean soft symbol ratio B/A %0.3f", sum_strong / sum_weak);
    if (sum_strong / sum_weak < 0.9 || sum_strong / sum_weak > 1.25) fail("the soft symbols of field B are off the scale of field A");
    queue_field(field, 1'b0);
    queue_field(stronger, 1'b0);
    wait_all_outputs(40000);
    check_status();
  endtask

  // stages 3 and 4 off from the start
  task automatic test_two_stage();
    bit acknowledged;
    logic [7:0] value;
    int first;
    watchdog_ns = 1000000.0;
    minimum_fields = 5;
    sym_ready_percent = 75;
    start_up(1'b1);
    wait_power_down(20000);
    write_settings(codes);

    // ring addressing with stages 3 and 4 bypassed
    ring_write(17, 3, 8'h11);
    ring_write(18, 3, 8'h22);
    for (int node = 17; node <= 20; node++) begin
      ring_read(node, 0, acknowledged, value);
      if (node <= 18 && (!acknowledged || value !== 8'(node - TOP_NODE))) fail($sformatf("node %0d does not answer with its stage_id", node));
      if (node > 18 && (acknowledged || value !== 8'hc3)) fail($sformatf("a read of bypassed node %0d was answered", node));
    end
    ring_access(19, 2, 3, 8'h5a, acknowledged, value);
    if (acknowledged) fail("a write to stage 3's scratch register was acknowledged while bypassed");
    ring_access(20, 2, 3, 8'h6b, acknowledged, value);
    if (acknowledged) fail("a write to stage 4's scratch register was acknowledged while bypassed");
    ring_read(17, 3, acknowledged, value);
    if (!acknowledged || value !== 8'h11) fail("stage 1's scratch register changed");
    ring_read(18, 3, acknowledged, value);
    if (!acknowledged || value !== 8'h22) fail("stage 2's scratch register changed");
    ring_read(TOP_NODE, 0, acknowledged, value);
    if (!acknowledged || value !== codes.weight[0]) fail("the top node's weight changed");

    ring_traffic = 1;
    add_fields(2, 8);
    add_fields(1, 16);
    add_fields(2, 6);
    wait_output_word(1, 20);

    // ring reset alone with the rail off: the ring stays bypassed
    ring_reset(6, first);
    ring_wait(first, acknowledged, value);
    if (!acknowledged || value !== 8'h80) fail("weight 4 did not return to its reset value");
    ring_read(19, 0, acknowledged, value);
    if (acknowledged) fail("stage 3 answers after a ring reset with the rail off");
    write_settings(codes);
    wait_all_outputs(40000);
    check_status();
  endtask

  task automatic test_power();
    watchdog_ns = 2500000.0;
    minimum_fields = 11;
    minimum_frames = 300;
    sym_ready_percent = 90;
    start_four_stage();
    ring_traffic = 1;

    // down during a field's samples, up at a header
    add_fields(3, 16);
    wait_sample_word(2, 150);
    power_down();
    wait_power_down(60000);
    add_fields(2, 8);
    wait_estimate_word(4, 1);
    power_up();
    wait_power_up(60000);

    // down while a field streams out, up again at once
    add_fields(2, 16);
    wait_output_word(5, 80);
    power_down();
    add_fields(1, 12);
    wait_power_down(60000);
    power_up();
    wait_power_up(60000);

    // down on a field's last sample word
    add_fields(1, 16);
    wait_sample_word(8, CHIPS - 1);
    power_down();
    wait_power_down(60000);
    add_fields(1, 8);
    wait_inputs(9);
    wait_cycles(1500);
    power_up();
    wait_power_up(60000);
    add_fields(1, 16);
    wait_all_outputs(60000);
    check_status();
  endtask

  // the earliest legal request: the cycle after pwr_off_ack falls at the end of a power-up
  task automatic power_down_on_release(input int limit_cycles);
    int events;
    events = 0;
    while (pwr_off_ack !== 1'b0) begin
      @(pwr_off_ack or posedge clk);
      events++;
      if (events > 2 * limit_cycles) fail($sformatf("pwr_off_ack did not fall within %0d cycles", limit_cycles));
    end
    $display("[%0.0f ns] pwr_off_ack low", $realtime);
    power_down();
  endtask

  task automatic test_power_rearm();
    watchdog_ns = 2500000.0;
    minimum_fields = 10;
    minimum_frames = 300;
    sym_ready_percent = 90;
    start_four_stage();
    ring_traffic = 1;

    // fields wait at the admission while the stages come back
    add_fields(3, 16);
    wait_sample_word(1, 200);
    power_down();
    wait_power_down(60000);
    add_fields(3, 16);
    wait_output_word(2, 40);
    power_up();
    power_down_on_release(60000);
    wait_power_down(60000);

    // again while a field streams out
    add_fields(2, 16);
    wait_output_word(field_count - 3, 100);
    power_up();
    power_down_on_release(60000);
    wait_power_down(60000);

    // four stages for the last fields
    add_fields(1, 8);
    power_up();
    wait_power_up(60000);
    add_fields(2, 16);
    wait_all_outputs(60000);
    check_status();
  endtask

  task automatic wait_inputs(input int field);
    int cycles;
    cycles = 0;
    while (!(fields[field].samples_done && fields[field].estimates_done)) begin
      @(posedge clk);
      cycles++;
      if (cycles > 200000) fail($sformatf("field %0d was never taken in", field));
    end
  endtask

  task automatic test_core_reset();
    bit acknowledged;
    logic [7:0] value;
    realtime saturation_end;
    watchdog_ns = 3000000.0;
    minimum_fields = 9;
    minimum_frames = 300;
    sym_ready_percent = 90;
    start_four_stage();
    ring_traffic = 1;

    // four-stage mode, mid-traffic, while a field streams out
    add_fields(4, 16);
    wait_output_word(1, 60);
    core_reset(30);
    add_fields(2, 16);
    wait_all_outputs(40000);

    // the estimate source one field ahead of the samples
    smp_pause_field = field_count;
    smp_pause_word = 200;
    add_fields(3, 16);
    begin
      int cycles;
      cycles = 0;
      while (!(est_field > smp_pause_field + 1 || (est_field == smp_pause_field + 1 && est_word > 0)) && cycles < 12000) begin
        @(posedge clk);
        cycles++;
      end
      $display("[%0.0f ns] estimates at field %0d word %0d, samples held at field %0d word %0d", $realtime, est_field, est_word, smp_field, smp_word);
    end
    core_reset(25);
    smp_pause_field = -1;
    add_fields(2, 16);
    wait_all_outputs(40000);

    // two-stage mode, mid-traffic
    add_fields(2, 8);
    wait_sample_word(field_count - 2, 300);
    power_down();
    wait_power_down(60000);
    add_fields(1, 8);
    wait_sample_word(field_count - 1, 100);
    core_reset(40);
    wait_acknowledge(1'b1, 20000, "rise again after the core reset");
    ring_read(19, 0, acknowledged, value);
    if (acknowledged) fail("stage 3 answers after a core reset with the stages off");
    add_fields(2, 8);
    wait_all_outputs(40000);

    // core reset during power-down before the bypass: the ring never idles, so the bypass must wait
    power_up();
    wait_power_up(60000);
    ring_saturate = 1'b1;
    repeat (40) @(posedge ring_clk);
    joined_from = $realtime;
    joined_until = $realtime + 1.0e9;
    acknowledge_forbidden = 1'b1;
    power_down();
    wait_cycles(300);
    core_reset(30);
    repeat (600) @(posedge ring_clk);
    if (pwr_off_ack !== 1'b0) fail("pwr_off_ack rose while the ring had no gap for the bypass");
    acknowledge_forbidden = 1'b0;
    ring_saturate = 1'b0;
    saturation_end = $realtime;
    joined_until = $realtime;
    wait_power_down(20000);
    if (acknowledge_rise_time < saturation_end) fail("pwr_off_ack rose before the ring left a gap");
    joined_from = -1.0;

    // the request read at the sixth clk edge after a core reset, with no gap on the ring
    ring_saturate = 1'b1;
    request_after_reset(5, 1'b1);
    request_after_reset(6, 1'b0);
    ring_saturate = 1'b0;
    wait_power_down(20000);
    power_up();
    wait_power_up(60000);
    add_fields(1, 16);
    wait_all_outputs(40000);
    check_status();
  endtask

  // From pwr_off_ack high, a power-up starts and stalls, because the ring leaves no gap for the join. A core reset
  // follows, and pwr_off_req rises at the falling clk edge after the given rising edge that follows the rise of
  // rst_n, so the sequencer registers it at the next rising edge whatever the simulator's event order. Registered
  // at the sixth edge it is read, and pwr_off_ack rises with no gap, since stages 3 and 4 are not in the ring.
  // Registered at the seventh it is not, and the power-up that the reset started has to end first, which needs a
  // gap.
  task automatic request_after_reset(input int edges, input bit read);
    realtime registered;
    realtime limit_ns;
    power_up();
    repeat (100) @(posedge ring_clk);
    if (pwr_off_ack !== 1'b1) fail("pwr_off_ack fell while the ring had no gap for the join");
    core_reset(20);
    repeat (edges) @(posedge clk);
    @(negedge clk);
    pwr_off_req = 1'b1;
    $display("[%0.0f ns] pwr_off_req raised between clk edges %0d and %0d after rst_n rose", $realtime, edges, edges + 1);
    @(posedge clk);
    registered = $realtime;
    if (read) begin
      // the power-down figures from the registering edge, one more cycle of each clock for an edge close by
      limit_ns = 9 * clk_period + 5 * 2 * RING_HALF_NS;
      while (pwr_off_ack !== 1'b1) begin
        @(posedge clk);
        if ($realtime - registered > limit_ns)
          fail($sformatf("pwr_off_ack did not rise within %0.0f ns of the sixth clk edge after rst_n rose", limit_ns));
      end
      $display("[%0.0f ns] pwr_off_ack high %0.0f ns after the registering edge", $realtime, $realtime - registered);
    end else begin
      repeat (100) begin
        @(posedge ring_clk);
        if (pwr_off_ack !== 1'b0) fail("pwr_off_ack rose before the power-up that the core reset started had ended");
      end
      $display("[%0.0f ns] pwr_off_ack still low with the power-up waiting for a gap", $realtime);
    end
  endtask

  // A core reset of five cycles falls inside the settings snapshot of a header. A weight is written after it,
  // and the next header waits until the write is well clear of the snapshot window.
  task automatic test_snapshot_reset();
    int delays [5] = '{4, 10, 16, 19, 22};
    real cut_offsets [3] = '{1.4, 30.0, 6.0};
    real cut_pulses [3] = '{2.4, 2.4, 0.0};
    int cut_holds [3] = '{0, 0, 4};
    int next;
    int first_difference;
    logic [7:0] weight;
    settings_t written;
    settings_t previous;
    result_t fresh;
    result_t stale;
    watchdog_ns = 1500000.0;
    minimum_fields = 9;
    minimum_frames = 100;
    sym_ready_percent = 90;
    start_four_stage();
    ring_traffic = 1;
    written = codes;
    add_fields(1, 16);
    wait_all_outputs(40000);

    foreach (delays[round]) begin
      next = field_count + 1;
      smp_pause_field = next;
      smp_pause_word = 0;
      est_pause_field = next;
      add_fields(2, 16);
      wait_estimate_word(next - 1, 1);
      wait_cycles(delays[round]);
      core_reset(5);
      if (out_next != next) fail($sformatf("the sources restart at field %0d, the run expects field %0d", out_next, next));

      previous = written;
      weight = written.weight[round % 4] ^ 8'h5a;
      written.weight[round % 4] = weight;
      ring_write(TOP_NODE, round % 4, weight);
      fresh = model.run(fields[next].data, written);
      stale = model.run(fields[next].data, previous);
      if (words_differing(fresh.words4, stale.words4, first_difference) == 0)
        fail($sformatf("field %0d does not depend on weight %0d, so the check is empty", next, round % 4));
      repeat (10) @(posedge ring_clk);
      smp_pause_field = -1;
      est_pause_field = -1;
      wait_all_outputs(40000);
      if (!same_settings(fields[next].settings, written))
        fail($sformatf("field %0d after the core reset did not run with weight %0d set to %h", next, round % 4, weight));
    end

    // short pulses and resets of a few cycles just after the edge that samples a request
    ring_traffic = 0;
    est_gap_percent = 0;
    while (send_queue.size() > 0 || flight.size() > 0 || ring_beat != 0) @(posedge ring_clk);
    repeat (16) @(posedge ring_clk);
    foreach (cut_offsets[round]) snapshot_cut(cut_offsets[round], cut_pulses[round], cut_holds[round]);
    if (snapshots_checked != $size(cut_offsets))
      fail($sformatf("only %0d of %0d fields after a cut snapshot were checked", snapshots_checked, $size(cut_offsets)));
    est_gap_percent = 5;
    ring_traffic = 1;
    check_status();
  endtask

  // A core reset falls just after the ring_clk edge that samples the snapshot request of one field, while w1 is
  // rewritten back to back. The sources offer the next field from the release on, and its copy is checked.
  task automatic snapshot_cut(input real offset_ns, input real pulse_ns, input int hold_cycles);
    int cut;
    int next;
    int sample_edge;
    int next_edge;
    int first_sweep;
    int cycles;
    realtime offer_time;
    realtime request_time;
    realtime margin;
    realtime fall_time;
    realtime release_time;
    cut = field_count;
    next = cut + 1;
    est_pause_field = cut;
    smp_pause_field = next;
    smp_pause_word = 0;
    add_fields(2, 16);

    // plan the header's clk edge so that its request rises well inside a ring_clk cycle
    @(negedge clk);
    offer_time = $realtime + 60.5 * clk_period;
    forever begin
      request_time = offer_time + 3.0 * clk_period;
      margin = ring_edge_time(ring_edge_at(request_time) + 1) - request_time;
      if (margin >= 12.0 && margin <= 30.0) break;
      offer_time += clk_period;
    end
    sample_edge = ring_edge_at(request_time) + 1;

    // The sweep starts two writes ahead. A write's last beat goes out one edge after the sampling edge, so no
    // write is in flight at the cut copy and that one lands between the cut copy and the next field's copy.
    if (ring_beat != 0 || ring_gap != 0 || ring_hold_off != 0 || send_queue.size() != 0)
      fail("the ring is not idle before the weight sweep");
    #(ring_edge_time(sample_edge - 8) + 1.0 - $realtime);
    first_sweep = setting_events.size();
    weight_sweep = 1'b1;
    #(offer_time - 0.5 * clk_period - $realtime);
    if (est_ready !== 1'b1) fail($sformatf("est_ready is low while the header of field %0d waits", cut));
    est_pause_field = -1;
    while (fields[cut].header_time < 0.0 && !stopped) @(negedge clk);
    if (fields[cut].header_time != offer_time + clk_period)
      fail($sformatf("the header of field %0d was taken at %0.1f ns, the bench planned %0.1f ns", cut,
                     fields[cut].header_time, offer_time + clk_period));
    if (ring_edge_at(setting_events[first_sweep].time_ns) != sample_edge - 5)
      fail("the weight sweep is out of step with the snapshot request");

    // the reset keeps clear of clk edges, so that no simulator orders it against one
    fall_time = ring_edge_time(sample_edge) + offset_ns;
    for (int attempt = 0; attempt < 8; attempt++) begin
      realtime fall_phase;
      realtime rise_phase;
      fall_phase = fall_time - clk_period * (0.5 + $floor(fall_time / clk_period - 0.5));
      rise_phase = fall_phase + pulse_ns - clk_period * $floor((fall_phase + pulse_ns) / clk_period);
      if (fall_phase > 0.5 && fall_phase < clk_period - 0.5 && (hold_cycles > 0 || (rise_phase > 0.5 && rise_phase < clk_period - 0.5))) break;
      fall_time += 0.7;
    end
    #(fall_time - $realtime);
    snapshot_field = next;
    cut_sample_edge = sample_edge;
    assert_core_reset();
    smp_pause_field = -1;
    if (hold_cycles == 0) #(pulse_ns);
    else begin
      repeat (hold_cycles) @(posedge clk);
      #(clk_period * 0.58);
    end
    release_core_reset();
    release_time = $realtime;
    $display("[%0.0f ns] core reset of %0.1f ns, %0.1f ns after the ring_clk edge that sampled the request of field %0d",
             $realtime, release_time - fall_time, fall_time - ring_edge_time(sample_edge), cut);

    // the sweep runs past the next field's latest copy edge
    cycles = 0;
    while (fields[next].header_time < 0.0 && !stopped) begin
      @(negedge clk);
      cycles++;
      if (cycles > 4000) fail($sformatf("the header of field %0d was not taken after the core reset", next));
    end
    next_edge = ring_edge_at(fields[next].header_time + 2.0 * clk_period - 0.5) + 1;
    $display("[%0.0f ns] header of field %0d taken %0.1f ns after the release, its request sampled %0d ring_clk edges after the cut one",
             $realtime, next, fields[next].header_time - release_time, next_edge - sample_edge);
    #(ring_edge_time(next_edge + 4) + 1.0 - $realtime);
    weight_sweep = 1'b0;
    wait_all_outputs(40000);
    snapshot_field = -1;
  endtask

  task automatic test_stall();
    watchdog_ns = 2000000.0;
    minimum_fields = 7;
    start_four_stage();
    ring_traffic = 1;
    sym_ready_percent = 80;
    add_fields(7, 16);
    wait_output_word(1, 50);
    sym_stall = 1'b1;
    $display("[%0.0f ns] decoder stalls", $realtime);
    wait_cycles(3 * 8680);
    sym_stall = 1'b0;
    $display("[%0.0f ns] decoder resumes", $realtime);
    wait_all_outputs(40000);
    check_status();
  endtask

  task automatic test_weights();
    int held;
    watchdog_ns = 1500000.0;
    minimum_fields = 9;
    start_four_stage();
    ring_traffic = 2;
    smp_gap_percent = 20;
    est_gap_percent = 20;
    add_fields(7, 16);
    wait_all_outputs(40000);
    if (distinct_settings < 4) fail($sformatf("only %0d distinct settings copies were checked", distinct_settings));

    // a field held short of its samples keeps its copy while the next field takes new weights
    ring_traffic = 1;
    held = field_count;
    smp_pause_field = held;
    smp_pause_word = 200;
    est_pause_field = held + 1;
    add_fields(2, 16);
    wait_estimate_word(held + 1, 0);
    for (int index = 0; index < 4; index++) ring_write(TOP_NODE, index, 8'h50 + 8'h20 * index);
    repeat (12) @(posedge ring_clk);
    est_pause_field = -1;
    wait_estimate_word(held + 1, 1);
    wait_cycles(300);
    smp_pause_field = -1;
    wait_all_outputs(40000);
    if (same_settings(fields[held].settings, fields[held + 1].settings))
      fail("the held field and the next one ran with one settings copy, so the check is empty");
    check_status();
  endtask

  task automatic test_resets();
    bit acknowledged;
    logic [7:0] value;
    int first;
    int frames_before;
    watchdog_ns = 2500000.0;
    minimum_fields = 7;
    minimum_frames = 200;
    sym_ready_percent = 85;
    start_four_stage();
    ring_traffic = 1;
    add_fields(2, 16);
    wait_inputs(1);

    // core reset after one write, then after two
    ring_write(TOP_NODE, 0, 8'h90);
    wait_cycles(1000);
    core_reset(20);
    add_fields(1, 16);
    wait_all_outputs(40000);
    $display("first sample word taken %0d cycles and first estimate word %0d cycles after rst_n rose",
             smp_first_cycle - release_cycle, est_first_cycle - release_cycle);
    if (last_scored_settings.weight[0] !== 8'h90) fail("the field after the core reset lost the written weight");
    add_fields(1, 16);
    wait_inputs(field_count - 1);
    ring_write(TOP_NODE, 1, 8'h70);
    ring_write(TOP_NODE, 2, 8'ha0);
    wait_cycles(800);
    core_reset(20);
    add_fields(1, 16);
    wait_all_outputs(40000);
    if (last_scored_settings.weight[1] !== 8'h70 || last_scored_settings.weight[2] !== 8'ha0)
      fail("the field after the core reset lost the written weights");

    // ring reset after one write, with a frame in the first cycle after release
    add_fields(1, 16);
    wait_sample_word(field_count - 1, 100);
    ring_write(TOP_NODE, 3, 8'h60);
    ring_reset(4, first);
    ring_wait(first, acknowledged, value);
    if (!acknowledged || value !== 8'h80) fail("the first frame after the ring reset was not answered with the reset weight");
    if (frame_sent_time[first % FRAME_SLOTS] > ring_release_time + 2.5 * 2 * RING_HALF_NS)
      fail("the first frame after the ring reset did not go out in the first ring cycle after release");
    add_fields(1, 16);
    wait_all_outputs(40000);
    if (!same_settings(last_scored_settings, reset_settings())) fail("the field after the ring reset did not take the reset settings");

    // ring reset after two writes; stages 3 and 4 rejoin
    write_settings(codes);
    add_fields(1, 16);
    wait_sample_word(field_count - 1, 100);
    ring_write(TOP_NODE, 0, 8'hb0);
    ring_write(TOP_NODE, 1, 8'h50);
    ring_reset(3, first);
    ring_wait(first, acknowledged, value);
    if (!acknowledged || value !== 8'h80) fail("the first frame after the second ring reset was not answered with the reset weight");
    wait_joined();
    add_fields(1, 16);
    wait_all_outputs(40000);
    if (!same_settings(last_scored_settings, reset_settings())) fail("the field after the second ring reset did not take the reset settings");
    write_settings(codes);
    add_fields(1, 16);
    wait_all_outputs(40000);
    check_status();

    // test mode, short ring resets with frames back to back
    scan_mode = 1'b1;
    ring_saturate = 1'b1;
    frames_before = frames_checked;
    for (int pulse = 0; pulse < 4; pulse++) begin
      repeat (timing_draw(20, 60)) @(posedge ring_clk);
      ring_pulse();
    end
    repeat (60) @(posedge ring_clk);
    ring_saturate = 1'b0;
    wait_joined();
    scan_mode = 1'b0;
    $display("test mode: %0d ring reset pulses, %0d frames checked around them", ring_pulses, frames_checked - frames_before);
    check_status();
  endtask

  task automatic test_few_codes();
    watchdog_ns = 1500000.0;
    minimum_fields = 7;
    sym_ready_percent = 70;
    smp_gap_percent = 30;
    start_four_stage();
    ring_traffic = 1;
    add_fields(1, 8);
    add_fields(1, 1);
    add_fields(1, 5);
    queue_field(source.physical_field(codes, 16'h0000, 30.0, 3.0, 6), 1'b0);
    add_fields(1, 3);
    wait_all_outputs(40000);

    // wrong last flags change nothing but the sticky framing bits
    framing_known = 1'b0;
    queue_field(source.physical_field(codes, source.random_mask(7), 30.0, 3.0, 6), 1'b1);
    add_fields(1, 8);
    wait_all_outputs(40000);
    framing_expected = 3;
    framing_known = 1'b1;
    check_status();
  endtask

  task automatic test_saturation();
    field_t field;
    result_t result;
    int parts;
    int statistics;
    settings_t overshoot;
    watchdog_ns = 1500000.0;
    minimum_fields = 4;
    sym_ready_percent = 85;
    start_up(1'b0);

    // identical codes and flat strong channels make the stages overshoot
    overshoot = reset_settings();
    for (int index = 0; index < 4; index++) overshoot.weight[index] = 8'hff;
    codes = overshoot;
    write_settings(overshoot);
    wait_joined();
    ring_traffic = 1;
    parts = 0;
    statistics = 0;
    for (int pass = 0; pass < 2; pass++) begin
      field = source.constant_taps(field, pass == 0 ? 16'h00ff : 16'hffff, 127);
      field = source.random_samples(field, 2047);
      result = model.run(field, overshoot);
      for (int stage = 0; stage < stage_count; stage++) begin
        parts += result.saturated_parts[stage];
        statistics += result.saturated_statistics[stage];
      end
      $display("saturating field %0d: residual saturations by stage %0d %0d %0d %0d, statistic saturations %0d", pass,
               result.saturated_chips[1], result.saturated_chips[2], result.saturated_chips[3], result.saturated_chips[4],
               result.saturated_statistics[0] + result.saturated_statistics[1] + result.saturated_statistics[2]
               + result.saturated_statistics[3] + result.saturated_statistics[4]);
      queue_field(field, 1'b0);
      wait_all_outputs(40000);
      check_status();
    end
    if (parts == 0 || statistics == 0) fail("the saturation fields did not saturate the model");

    // codes of +j and taps of -128 give a response part of 2048, the one case of shift 5
    for (int index = 0; index < chip_register_count; index++) overshoot.chips[index] = 8'h55;
    codes = overshoot;
    write_settings(overshoot);
    field = source.constant_taps(field, 16'h0f0f, -128);
    field = source.random_samples(field, 2047);
    result = model.run(field, overshoot);
    if (result.shift != 5) fail($sformatf("the shift-5 field has shift %0d", result.shift));
    queue_field(field, 1'b0);
    wait_all_outputs(40000);
    codes = source.make_codes(overshoot);
    write_settings(codes);
    add_fields(1, 16);
    wait_all_outputs(40000);
    check_status();
  endtask

  initial begin : run_test
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    source.seed(seed);
    timing_state = 32'h1b873593 ^ (seed * 32'h85ebca6b);
    if (timing_state == 0) timing_state = 1;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period);
    case (test_name)
      "workload": test_workload();
      "single": test_single();
      "two_stage": test_two_stage();
      "power": test_power();
      "core_reset": test_core_reset();
      "stall": test_stall();
      "weights": test_weights();
      "resets": test_resets();
      "few_codes": test_few_codes();
      "saturation": test_saturation();
      "power_rearm": test_power_rearm();
      "snapshot_reset": test_snapshot_reset();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
