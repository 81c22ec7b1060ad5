// ============================================================================
// idr_tb.sv : self-checking testbench of the merger top level
// ============================================================================

`timescale 1ns / 1ps

module idr_tb;

  import idr_model_pkg::*;
  import idr_scenario_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic [7:0]  fit_valid;
  logic [7:0]  fit_last;
  logic [7:0]  fit_cfg;
  logic [7:0]  fit_id [SECTORS];
  logic [63:0] fit_data [SECTORS];
  logic [7:0]  vtx_slot;
  logic [7:0]  vtx_valid;
  logic [7:0]  vtx_last;
  logic [7:0]  vtx_band;
  logic [7:0]  vtx_id [SECTORS];
  logic [63:0] vtx_data [SECTORS];
  logic [7:0]  err_overflow;
  logic [7:0]  err_repeat;
  logic [7:0]  err_stall;
  logic        scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  idr_top dut (
    .fit0_valid   (fit_valid[0]),
    .fit0_last    (fit_last[0]),
    .fit0_cfg     (fit_cfg[0]),
    .fit0_id      (fit_id[0]),
    .fit0_data    (fit_data[0]),
    .fit1_valid   (fit_valid[1]),
    .fit1_last    (fit_last[1]),
    .fit1_cfg     (fit_cfg[1]),
    .fit1_id      (fit_id[1]),
    .fit1_data    (fit_data[1]),
    .fit2_valid   (fit_valid[2]),
    .fit2_last    (fit_last[2]),
    .fit2_cfg     (fit_cfg[2]),
    .fit2_id      (fit_id[2]),
    .fit2_data    (fit_data[2]),
    .fit3_valid   (fit_valid[3]),
    .fit3_last    (fit_last[3]),
    .fit3_cfg     (fit_cfg[3]),
    .fit3_id      (fit_id[3]),
    .fit3_data    (fit_data[3]),
    .fit4_valid   (fit_valid[4]),
    .fit4_last    (fit_last[4]),
    .fit4_cfg     (fit_cfg[4]),
    .fit4_id      (fit_id[4]),
    .fit4_data    (fit_data[4]),
    .fit5_valid   (fit_valid[5]),
    .fit5_last    (fit_last[5]),
    .fit5_cfg     (fit_cfg[5]),
    .fit5_id      (fit_id[5]),
    .fit5_data    (fit_data[5]),
    .fit6_valid   (fit_valid[6]),
    .fit6_last    (fit_last[6]),
    .fit6_cfg     (fit_cfg[6]),
    .fit6_id      (fit_id[6]),
    .fit6_data    (fit_data[6]),
    .fit7_valid   (fit_valid[7]),
    .fit7_last    (fit_last[7]),
    .fit7_cfg     (fit_cfg[7]),
    .fit7_id      (fit_id[7]),
    .fit7_data    (fit_data[7]),
    .vtx0_slot    (vtx_slot[0]),
    .vtx0_valid   (vtx_valid[0]),
    .vtx0_last    (vtx_last[0]),
    .vtx0_band    (vtx_band[0]),
    .vtx0_id      (vtx_id[0]),
    .vtx0_data    (vtx_data[0]),
    .vtx1_slot    (vtx_slot[1]),
    .vtx1_valid   (vtx_valid[1]),
    .vtx1_last    (vtx_last[1]),
    .vtx1_band    (vtx_band[1]),
    .vtx1_id      (vtx_id[1]),
    .vtx1_data    (vtx_data[1]),
    .vtx2_slot    (vtx_slot[2]),
    .vtx2_valid   (vtx_valid[2]),
    .vtx2_last    (vtx_last[2]),
    .vtx2_band    (vtx_band[2]),
    .vtx2_id      (vtx_id[2]),
    .vtx2_data    (vtx_data[2]),
    .vtx3_slot    (vtx_slot[3]),
    .vtx3_valid   (vtx_valid[3]),
    .vtx3_last    (vtx_last[3]),
    .vtx3_band    (vtx_band[3]),
    .vtx3_id      (vtx_id[3]),
    .vtx3_data    (vtx_data[3]),
    .vtx4_slot    (vtx_slot[4]),
    .vtx4_valid   (vtx_valid[4]),
    .vtx4_last    (vtx_last[4]),
    .vtx4_band    (vtx_band[4]),
    .vtx4_id      (vtx_id[4]),
    .vtx4_data    (vtx_data[4]),
    .vtx5_slot    (vtx_slot[5]),
    .vtx5_valid   (vtx_valid[5]),
    .vtx5_last    (vtx_last[5]),
    .vtx5_band    (vtx_band[5]),
    .vtx5_id      (vtx_id[5]),
    .vtx5_data    (vtx_data[5]),
    .vtx6_slot    (vtx_slot[6]),
    .vtx6_valid   (vtx_valid[6]),
    .vtx6_last    (vtx_last[6]),
    .vtx6_band    (vtx_band[6]),
    .vtx6_id      (vtx_id[6]),
    .vtx6_data    (vtx_data[6]),
    .vtx7_slot    (vtx_slot[7]),
    .vtx7_valid   (vtx_valid[7]),
    .vtx7_last    (vtx_last[7]),
    .vtx7_band    (vtx_band[7]),
    .vtx7_id      (vtx_id[7]),
    .vtx7_data    (vtx_data[7]),
    .err_overflow (err_overflow),
    .err_repeat   (err_repeat),
    .err_stall    (err_stall),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .clk          (clk),
    .rst_n        (rst_n)
  );

  // ==========================================================================
  // Run set-up
  // ==========================================================================

  string        test        = "workload";
  int           seed        = 1;
  int           window      = 18;
  real          period_ns   = 0.7407;
  idr_model     model;
  idr_scenario  scenario;
  bit           running     = 1'b0;
  int           edge_number = 0;
  int           final_edge  = 0;
  int           errors      = 0;
  int           printed     = 0;
  int           attempts    = 0;

  task automatic fail(string message);
    errors++;
    if (printed < 40) $display("BENCH FAIL %s", message);
    printed++;
  endtask

  // Delay the first event whose overflow outcome the model cannot predict,
  // or that overflows in a run meant to have none
  function automatic bit settle();
    sector_event current;
    if (scenario.exact_spacing) return 1'b0;
    for (int e = 0; e < model.epochs.size(); e++) begin
      for (int n = 0; n < model.epochs[e].event_count(); n++) begin
        for (int k = 0; k < SECTORS; k++) begin
          if (n >= model.epochs[e].events[k].size()) continue;
          current = model.epochs[e].events[k][n];
          if (current.ambiguous || (!current.stored && !scenario.drops_expected)) begin
            if (scenario.extra.exists(e * 4096 + n)) scenario.extra[e * 4096 + n] += 6;
            else scenario.extra[e * 4096 + n] = 6;
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // Events as the model sees them, for debugging a scenario
  task automatic show_plan();
    sector_event current;
    for (int e = 0; e < model.epochs.size(); e++) begin
      $display("PLAN epoch %0d reset %0d start %0d attempts %0d", e, model.epochs[e].reset_edge,
               model.epochs[e].start_edge, attempts);
      for (int n = 0; n < model.epochs[e].event_count(); n++) begin
        for (int k = 0; k < SECTORS; k++) begin
          if (n >= model.epochs[e].events[k].size()) continue;
          current = model.epochs[e].events[k][n];
          $display("PLAN   event %0d sector %0d edges %0d..%0d own %0d band %0d %s words %0d own_done %0d band_done %0d",
                   n, k, current.first_edge, current.last_edge, current.own_count(), current.band_count(),
                   current.stored ? "stored" : "dropped", model.epochs[e].stream_words(k, n),
                   model.epochs[e].own_done[k][n], model.epochs[e].band_done[k][n]);
        end
      end
      for (int k = 0; k < SECTORS; k++)
        $display("PLAN   flags %0d: overflow %0d..%0d repeat %0d..%0d stall %0d..%0d", k,
                 model.epochs[e].overflow[k].set_after, model.epochs[e].overflow[k].set_by,
                 model.epochs[e].repeated[k].set_after, model.epochs[e].repeated[k].set_by,
                 model.epochs[e].stall[k].set_after, model.epochs[e].stall[k].set_by);
    end
    for (int k = 0; k < SECTORS; k++) $display("PLAN link %0d: %0d expected cycles", k, model.expected[k].size());
  endtask

  initial begin
    clk       = 1'b1;
    rst_n     = 1'b0;
    fit_valid = '0;
    fit_last  = '0;
    fit_cfg   = '0;
    for (int k = 0; k < SECTORS; k++) begin
      fit_id[k]   = '0;
      fit_data[k] = '0;
    end
    scan_en = 1'b0;
    scan_in = '0;

    test      = "workload";
    seed      = 1;
    window    = 18;
    period_ns = 0.7407;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("period_ns=%f", period_ns));

    scenario = new(test, seed);
    model    = new(window);
    for (attempts = 1; attempts <= 200; attempts++) begin
      scenario.build();
      model.pinned = scenario.pinned;
      model.run(scenario.words, scenario.reset_low, scenario.length);
      if (!settle()) break;
    end

    if (scenario.description == "") fail($sformatf("unknown test '%s'", test));
    if (scenario.collisions > 0) fail($sformatf("scenario places %0d link words twice", scenario.collisions));
    if (window < 8 || window > 18) fail($sformatf("window %0d outside 8 to 18", window));
    foreach (model.problems[i]) fail($sformatf("scenario: %s", model.problems[i]));
    if (model.epochs.size() == 0) fail("scenario has no reset");
    if (!scenario.drops_expected && model.dropped_count > 0)
      fail($sformatf("scenario: the model drops %0d events in a run meant to have none", model.dropped_count));
    final_edge = scenario.length;
    if (model.epochs.size() > 0) final_edge = max_int(final_edge, model.drained(model.epochs.size() - 1) + 17);
    final_edge += 60;
    $display("RUN test=%s seed=%0d window=%0d: %s", test, seed, window, scenario.description);
    if ($test$plusargs("plan")) show_plan();
    if (errors > 0) begin
      $display("BENCH FAIL scenario rejected");
      $error("scenario rejected");
      $finish;
    end
    running = 1'b1;
  end

  // ==========================================================================
  // Clock, watchdog and link drive
  // ==========================================================================

  initial begin
    wait (running);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    wait (running);
    #((final_edge + 4000) * period_ns);
    $display("BENCH FAIL watchdog at edge %0d", edge_number);
    $error("watchdog");
    $finish;
  end

  // Inputs change on the falling edge, for the edge that follows
  always @(negedge clk) begin
    link_word_t word;
    int upcoming;
    upcoming = edge_number + 1;
    rst_n <= !low_at(scenario.reset_low, upcoming);
    for (int k = 0; k < SECTORS; k++) begin
      word = word_at(scenario.words, upcoming * SECTORS + k);
      fit_valid[k] <= word.valid;
      fit_last[k]  <= word.last;
      fit_cfg[k]   <= word.cfg;
      fit_id[k]    <= word.id;
      fit_data[k]  <= word.data;
    end
  end

  // ==========================================================================
  // Reset length at the port
  // ==========================================================================

  // Every edge that the design sees is counted here, also those before the
  // bench starts, so that a stray edge at time zero shows as a longer reset.
  int reset_lengths [$];
  int low_edges = 0;

  task automatic check_reset_length(int e);
    int expected;
    if (e >= model.epochs.size()) begin
      fail($sformatf("reset %0d of %0d edges seen at the port is not in the scenario", e, reset_lengths[e]));
      return;
    end
    expected = model.epochs[e].start_edge - model.epochs[e].reset_edge;
    if (reset_lengths[e] != expected)
      fail($sformatf("reset %0d: rst_n sampled low at %0d edges, the scenario has %0d", e, reset_lengths[e], expected));
    if (scenario.minimum_resets && reset_lengths[e] != RESET_MINIMUM)
      fail($sformatf("reset %0d: %0d edges low, not the minimum of %0d", e, reset_lengths[e], RESET_MINIMUM));
  endtask

  always @(posedge clk) begin
    if (rst_n !== 1'b1) low_edges++;
    else if (low_edges > 0) begin
      reset_lengths.push_back(low_edges);
      low_edges = 0;
      if (running) check_reset_length(reset_lengths.size() - 1);
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int  epoch                         = -1;
  int  pointer [SECTORS]             = '{default: 0};
  int  last_capture [SECTORS]        = '{default: 0};
  int  event_end [SECTORS]           = '{default: 0};
  bit  flag_seen [3][SECTORS]        = '{default: '{default: 1'b0}};
  bit  flag_reported [3][SECTORS]    = '{default: '{default: 1'b0}};
  int  train_first_capture [SECTORS] = '{default: 0};
  int  train_last_capture [SECTORS]  = '{default: 0};
  int  train_slots [SECTORS]         = '{default: 0};
  int  observed_slots                = 0;
  int  observed_markers              = 0;
  int  latency_checks                = 0;
  int  latency_margin                = 1000;
  int  marker_edge [int];
  int  own_end_edge [int];

  function automatic flag_window_t flag_window(int e, int f, int k);
    case (f)
      0:       return model.epochs[e].overflow[k];
      1:       return model.epochs[e].repeated[k];
      default: return model.epochs[e].stall[k];
    endcase
  endfunction

  function automatic string flag_name(int f);
    case (f)
      0:       return "err_overflow";
      1:       return "err_repeat";
      default: return "err_stall";
    endcase
  endfunction

  // Results due well before a reset must have left; later ones may be lost
  task automatic enter_epoch(int e);
    expect_t lost;
    for (int k = 0; k < SECTORS; k++) begin
      while (pointer[k] < model.expected[k].size() && model.expected[k][pointer[k]].epoch < e) begin
        lost = model.expected[k][pointer[k]];
        if (lost.due < model.epochs[e].reset_edge)
          fail($sformatf("link %0d: event %0d of epoch %0d %s id=%02h due by edge %0d never came before the reset at edge %0d",
                         k, lost.event_number, lost.epoch, lost.marker ? "marker" : (lost.band ? "band slot" : "own slot"),
                         lost.id, lost.due, model.epochs[e].reset_edge));
        pointer[k]++;
      end
    end
    epoch = e;
    for (int k = 0; k < SECTORS; k++) begin
      last_capture[k] = -1000;
      event_end[k]    = -1000000;
      for (int f = 0; f < 3; f++) begin
        flag_seen[f][k]     = 1'b0;
        flag_reported[f][k] = 1'b0;
      end
    end
  endtask

  task automatic check_link(int k, int capture);
    expect_t expected;
    logic    slot;
    logic    valid;
    logic    last;
    slot  = vtx_slot[k];
    valid = vtx_valid[k];
    last  = vtx_last[k];
    if ($isunknown({slot, valid, last})) begin
      fail($sformatf("edge %0d link %0d: unknown control slot=%b valid=%b last=%b", capture, k, slot, valid, last));
      return;
    end
    if (!slot && !last) begin
      if (valid) fail($sformatf("edge %0d link %0d: valid without slot", capture, k));
      return;
    end
    if (capture <= model.epochs[epoch].start_edge) begin
      fail($sformatf("edge %0d link %0d: slot=%b valid=%b last=%b inside the reset from edge %0d", capture, k,
                     slot, valid, last, model.epochs[epoch].reset_edge));
      return;
    end
    if (slot) observed_slots++;
    else observed_markers++;
    if (pointer[k] >= model.expected[k].size() || model.expected[k][pointer[k]].epoch != epoch) begin
      fail($sformatf("edge %0d link %0d: unexpected %s id=%02h data=%016h band=%b last=%b", capture, k,
                     slot ? "slot" : "marker", vtx_id[k], vtx_data[k], vtx_band[k], last));
      return;
    end
    expected = model.expected[k][pointer[k]];
    pointer[k]++;

    if (expected.marker) begin
      if (slot || valid || !last)
        fail($sformatf("edge %0d link %0d event %0d: expected end marker, got slot=%b valid=%b id=%02h data=%016h band=%b last=%b",
                       capture, k, expected.event_number, slot, valid, vtx_id[k], vtx_data[k], vtx_band[k], last));
    end else if (!slot || valid !== expected.valid || vtx_id[k] !== expected.id || vtx_data[k] !== expected.data ||
                 vtx_band[k] !== expected.band || last !== expected.last) begin
      fail($sformatf("edge %0d link %0d event %0d %s slot %0d: expected valid=%b id=%02h data=%016h band=%b last=%b, got slot=%b valid=%b id=%02h data=%016h band=%b last=%b",
                     capture, k, expected.event_number, expected.band ? "band" : "own", expected.part_index,
                     expected.valid, expected.id, expected.data, expected.band, expected.last,
                     slot, valid, vtx_id[k], vtx_data[k], vtx_band[k], last));
    end

    // Latency of own slots behind an idle reader
    if (expected.latency_limit >= 0 && event_end[k] <= expected.idle_limit) begin
      latency_checks++;
      latency_margin = min_int(latency_margin, expected.latency_limit - capture);
      if (capture > expected.latency_limit)
        fail($sformatf("edge %0d link %0d event %0d own slot %0d: later than edge %0d", capture, k,
                       expected.event_number, expected.part_index, expected.latency_limit));
      else if (capture != expected.latency_exact)
        fail($sformatf("edge %0d link %0d event %0d own slot %0d: expected at edge %0d, %0d after the last link word",
                       capture, k, expected.event_number, expected.part_index, expected.latency_exact,
                       OWN_ISSUE + 17 + expected.part_index));
    end

    // No idle cycle inside a part
    if (!expected.marker && expected.part_index > 0 && capture != last_capture[k] + 1)
      fail($sformatf("edge %0d link %0d event %0d: %0d idle cycles inside the %s part", capture, k,
                     expected.event_number, capture - last_capture[k] - 1, expected.band ? "band" : "own"));

    if (scenario.train_first >= 0 && epoch == model.epochs.size() - 1 && !expected.marker && slot &&
        expected.event_number >= scenario.train_first && expected.event_number <= scenario.train_last) begin
      if (train_slots[k] == 0) train_first_capture[k] = capture;
      train_last_capture[k] = capture;
      train_slots[k]++;
    end
    if (expected.marker) marker_edge[event_key(epoch, k, expected.event_number)] = capture;
    else if (!expected.band) own_end_edge[event_key(epoch, k, expected.event_number)] = capture;
    last_capture[k] = capture;
    if (expected.end_of_event) event_end[k] = capture;
  endtask

  // An end header needs no SRAM read, so it does not wait for the next
  // reader's own part
  task automatic check_early_markers();
    int marker_key;
    int own_key;
    foreach (scenario.early_markers[i]) begin
      marker_key = event_key(scenario.early_markers[i].epoch, scenario.early_markers[i].link,
                             scenario.early_markers[i].event_number);
      own_key    = event_key(scenario.early_markers[i].epoch, (scenario.early_markers[i].link + 1) % SECTORS,
                             scenario.early_markers[i].event_number);
      if (!marker_edge.exists(marker_key) || !own_end_edge.exists(own_key))
        fail($sformatf("link %0d event %0d: no end marker, or no own slot on the next link",
                       scenario.early_markers[i].link, scenario.early_markers[i].event_number));
      else if (marker_edge[marker_key] >= own_end_edge[own_key])
        fail($sformatf("link %0d event %0d: end marker at edge %0d, after the last own slot of link %0d at edge %0d",
                       scenario.early_markers[i].link, scenario.early_markers[i].event_number, marker_edge[marker_key],
                       (scenario.early_markers[i].link + 1) % SECTORS, own_end_edge[own_key]));
    end
  endtask

  task automatic check_flags(int capture);
    logic [7:0]   flags [3];
    flag_window_t limit;
    flags[0] = err_overflow;
    flags[1] = err_repeat;
    flags[2] = err_stall;
    for (int f = 0; f < 3; f++) begin
      if ($isunknown(flags[f])) begin
        fail($sformatf("edge %0d: %s unknown (%b)", capture, flag_name(f), flags[f]));
        continue;
      end
      for (int k = 0; k < SECTORS; k++) begin
        limit = flag_window(epoch, f, k);
        if (flags[f][k] && capture < limit.set_after && !flag_reported[f][k]) begin
          fail($sformatf("edge %0d: %s[%0d] set, expected %s", capture, flag_name(f), k,
                         (limit.set_after >= NEVER) ? "low" : $sformatf("from edge %0d", limit.set_after)));
          flag_reported[f][k] = 1'b1;
        end
        if (!flags[f][k] && flag_seen[f][k] && !flag_reported[f][k]) begin
          fail($sformatf("edge %0d: %s[%0d] fell before reset", capture, flag_name(f), k));
          flag_reported[f][k] = 1'b1;
        end
        if (!flags[f][k] && capture >= limit.set_by && !flag_reported[f][k]) begin
          fail($sformatf("edge %0d: %s[%0d] still low, expected by edge %0d", capture, flag_name(f), k, limit.set_by));
          flag_reported[f][k] = 1'b1;
        end
        if (flags[f][k]) flag_seen[f][k] = 1'b1;
      end
    end
  endtask

  // Traffic on every link at the edge before a reset and at its first edge
  int traffic_links = 0;

  task automatic check_traffic(int capture);
    link_word_t word;
    for (int e = 1; e < model.epochs.size(); e++) begin
      if (capture != model.epochs[e].reset_edge - 1 && capture != model.epochs[e].reset_edge) continue;
      for (int k = 0; k < SECTORS; k++) begin
        word = word_at(scenario.words, capture * SECTORS + k);
        if (!word.valid || word.cfg || word.last)
          fail($sformatf("reset at edge %0d: input link %0d carries no candidate inside an event at edge %0d",
                         model.epochs[e].reset_edge, k, capture));
        else if (vtx_slot[k] !== 1'b1)
          fail($sformatf("reset at edge %0d: output link %0d sends no slot at edge %0d",
                         model.epochs[e].reset_edge, k, capture));
        else if (capture == model.epochs[e].reset_edge) traffic_links++;
      end
    end
  endtask

  task automatic finish_run();
    int    missing;
    real   rate;
    real   link_rate;
    string lengths;
    if (reset_lengths.size() != model.epochs.size())
      fail($sformatf("%0d resets seen at the port, %0d in the scenario", reset_lengths.size(), model.epochs.size()));
    check_early_markers();
    if (scenario.busy_resets && traffic_links != SECTORS * (model.epochs.size() - 1))
      fail($sformatf("%0d of %0d links busy at a reset", traffic_links, SECTORS * (model.epochs.size() - 1)));
    for (int k = 0; k < SECTORS; k++) begin
      missing = model.expected[k].size() - pointer[k];
      if (missing > 0)
        fail($sformatf("link %0d: %0d expected cycles never came, the first being event %0d %s id=%02h", k, missing,
                       model.expected[k][pointer[k]].event_number,
                       model.expected[k][pointer[k]].marker ? "marker" :
                       (model.expected[k][pointer[k]].band ? "band slot" : "own slot"),
                       model.expected[k][pointer[k]].id));
    end

    if (scenario.train_first >= 0) begin
      rate = 1.0;
      for (int k = 0; k < SECTORS; k++) begin
        link_rate = (train_slots[k] == 0) ? 0.0 :
                    real'(train_slots[k]) / real'(train_last_capture[k] - train_first_capture[k] + 1);
        if (link_rate < 1.0)
          fail($sformatf("link %0d: slot rate %0.4f over the train, below one a cycle", k, link_rate));
        if (link_rate < rate) rate = link_rate;
      end
      $display("FIGURE stream_slot_rate %0.4f", rate);
    end
    $display("FIGURE cycles %0d", edge_number);
    lengths = "";
    foreach (reset_lengths[e]) lengths = {lengths, (e > 0) ? "," : "", $sformatf("%0d", reset_lengths[e])};
    $display("SUMMARY test=%s seed=%0d window=%0d cycles=%0d epochs=%0d resets=%s busy_links=%0d slots=%0d markers=%0d killed=%0d headers=%0d dropped=%0d latency_checks=%0d latency_margin=%0d early_markers=%0d errors=%0d",
             test, seed, window, edge_number, model.epochs.size(), lengths, traffic_links, observed_slots, observed_markers,
             model.killed_count, model.header_count, model.dropped_count, latency_checks, latency_margin,
             scenario.early_markers.size(), errors);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    int capture;
    int e;
    if (running) begin
      edge_number = edge_number + 1;
      capture = edge_number - 1;
      e = model.epoch_of(capture);
      if (e >= 0) begin
        if (e != epoch) enter_epoch(e);
        for (int k = 0; k < SECTORS; k++) check_link(k, capture);
        if (e + 1 >= model.epochs.size() || capture < model.epochs[e + 1].reset_edge) check_flags(capture);
      end
      if (scenario.busy_resets) check_traffic(capture);
      if (edge_number >= final_edge) finish_run();
    end
  end

endmodule
