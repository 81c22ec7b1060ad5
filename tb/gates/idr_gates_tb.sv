// ============================================================================
// idr_gates_tb.sv : tile clock gates against the words they clock
// ============================================================================

`timescale 1ns / 1ps

module idr_gates_tb;

  localparam real PERIOD_NS = 0.7407;

  // Gate numbering
  localparam int SLOT_GATE    = 0;
  localparam int SORT1_GATE   = 8;
  localparam int SORT2_GATE   = 9;
  localparam int ENTRY_GATE   = 10;
  localparam int WINDOW_GATE  = 26;
  localparam int GATES        = 27;

  // Edges from the capture of a candidate to its shift into the window:
  // 11 in the reorder buffer, then azimuth, product and broadcast
  localparam int WINDOW_DELAY = 14;

  // Phases of the stream, for the counts
  localparam int PHASE_RESET  = 0;
  localparam int PHASE_IDLE   = 1;
  localparam int PHASE_GAP    = 2;
  localparam int PHASE_EVENT  = 3;
  localparam int PHASES       = 4;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fd_valid = 1'b0;
  logic        fd_header = 1'b0;
  logic        fd_first = 1'b0;
  logic        fd_band = 1'b0;
  logic        fd_end = 1'b0;
  logic        fd_last = 1'b0;
  logic [7:0]  fd_id = 8'd0;
  logic [63:0] fd_data = 64'd0;
  logic        res_slot;
  logic        res_valid;
  logic        res_last;
  logic        res_band;
  logic [7:0]  res_id;
  logic [63:0] res_data;
  logic [3:0]  scan_out;

  idr_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out),
    .fd_valid  (fd_valid),
    .fd_header (fd_header),
    .fd_first  (fd_first),
    .fd_band   (fd_band),
    .fd_end    (fd_end),
    .fd_last   (fd_last),
    .fd_id     (fd_id),
    .fd_data   (fd_data),
    .res_slot  (res_slot),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_band  (res_band),
    .res_id    (res_id),
    .res_data  (res_data)
  );

  initial forever #(PERIOD_NS / 2.0) clk = ~clk;

  // ==========================================================================
  // Gate enables at the cells
  // ==========================================================================

  logic [GATES-1:0] gate_open;
  string            gate_name [GATES];

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    assign gate_open[SLOT_GATE + slot] = dut.u_gather.g_slot[slot].u_slot_gate.u_icg.ENA;
    initial gate_name[SLOT_GATE + slot] = $sformatf("u_gather.g_slot[%0d].u_slot_gate", slot);
  end

  assign gate_open[SORT1_GATE] = dut.u_sort.u_sort1_gate.u_icg.ENA;
  assign gate_open[SORT2_GATE] = dut.u_sort.u_sort2_gate.u_icg.ENA;

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    assign gate_open[ENTRY_GATE + entry] = dut.u_reorder.g_entry[entry].u_entry_gate.u_icg.ENA;
    initial gate_name[ENTRY_GATE + entry] = $sformatf("u_reorder.g_entry[%0d].u_entry_gate", entry);
  end

  assign gate_open[WINDOW_GATE] = dut.u_window.u_window_gate.u_icg.ENA;

  initial begin
    gate_name[SORT1_GATE]  = "u_sort.u_sort1_gate";
    gate_name[SORT2_GATE]  = "u_sort.u_sort2_gate";
    gate_name[WINDOW_GATE] = "u_window.u_window_gate";
  end

  // ==========================================================================
  // Reference of the words that enter each stage
  // ==========================================================================

  // Built from the feeder stream alone. A group closes with a header, an
  // end word, its eighth word or an idle cycle after a word. Its words take
  // the buffer entries of their capture positions.
  logic                  reset_sampled;
  logic                  local_reset;
  logic [2:0]            fill;
  logic [3:0]            position;
  logic [15:0]           open_positions;
  logic                  close_now;
  logic [15:0]           closing_positions;
  logic [3:1]            closed;
  logic [15:0]           closed_positions [4];
  logic [WINDOW_DELAY:1] candidate_history;
  logic [GATES-1:0]      word_enters;

  assign local_reset = reset_sampled !== 1'b1;

  assign close_now = fd_valid ? (fd_header | fd_end | (fill == 3'd7)) : (fill != 3'd0);
  assign closing_positions = open_positions | (fd_valid ? 16'd1 << position : 16'd0);

  always_comb begin
    word_enters = '0;
    for (int slot = 0; slot < 8; slot++) begin
      word_enters[SLOT_GATE + slot] = fd_valid & (fill == 3'(slot));
    end
    word_enters[SORT1_GATE] = closed[1];
    word_enters[SORT2_GATE] = closed[2];
    for (int entry = 0; entry < 16; entry++) begin
      word_enters[ENTRY_GATE + entry] = closed[3] & closed_positions[3][entry];
    end
    word_enters[WINDOW_GATE] = candidate_history[WINDOW_DELAY];
  end

  always_ff @(posedge clk) begin
    reset_sampled <= rst_n;
    if (local_reset) begin
      fill              <= 3'd0;
      position          <= 4'd0;
      open_positions    <= 16'd0;
      closed            <= '0;
      candidate_history <= '0;
      for (int stage = 1; stage < 4; stage++) begin
        closed_positions[stage] <= 16'd0;
      end
    end else begin
      position <= position + 4'd1;
      if (close_now) begin
        fill           <= 3'd0;
        open_positions <= 16'd0;
      end else if (fd_valid) begin
        fill           <= fill + 3'd1;
        open_positions <= closing_positions;
      end
      closed              <= {closed[2:1], close_now};
      closed_positions[1] <= close_now ? closing_positions : 16'd0;
      closed_positions[2] <= closed_positions[1];
      closed_positions[3] <= closed_positions[2];
      candidate_history   <= {candidate_history[WINDOW_DELAY-1:1], fd_valid & ~fd_header};
    end
  end

  // ==========================================================================
  // Checks and counts
  // ==========================================================================

  int phase = PHASE_RESET;
  int edges = 0;
  int checked = 0;
  int open_count [PHASES][GATES];
  int closed_count [PHASES][GATES];
  int words [GATES];
  int open_errors [GATES];
  int shut_errors [GATES];

  // A gate open on a cycle without a word wastes clock power. A gate shut on
  // a word loses it, and also shows that the reference is out of step.
  always @(posedge clk) begin
    edges <= edges + 1;
    if (!local_reset) begin
      checked <= checked + 1;
      for (int gate = 0; gate < GATES; gate++) begin
        if (gate_open[gate] !== 1'b0 && !word_enters[gate]) begin
          open_errors[gate]++;
          if (open_errors[gate] <= 3) begin
            $error("GATES %s open without a valid word at edge %0d", gate_name[gate], edges);
          end
        end
        if (gate_open[gate] !== 1'b1 && word_enters[gate]) begin
          shut_errors[gate]++;
          if (shut_errors[gate] <= 3) begin
            $error("GATES %s shut on a valid word at edge %0d", gate_name[gate], edges);
          end
        end
        if (word_enters[gate]) begin
          words[gate]++;
        end
        if (gate_open[gate] === 1'b1) begin
          open_count[phase][gate]++;
        end else begin
          closed_count[phase][gate]++;
        end
      end
    end
  end

  // ==========================================================================
  // Feeder stream
  // ==========================================================================

  task automatic put(input logic header, input logic first, input logic band, input logic end_word,
                     input logic last, input logic [7:0] id, input logic [63:0] data);
    @(negedge clk);
    phase     = PHASE_EVENT;
    fd_valid  = 1'b1;
    fd_header = header;
    fd_first  = first;
    fd_band   = band;
    fd_end    = end_word;
    fd_last   = last;
    fd_id     = id;
    fd_data   = data;
  endtask

  // Flags low, ID and data left to chance
  task automatic idle(input int cycles, input int idle_phase);
    repeat (cycles) begin
      @(negedge clk);
      phase     = idle_phase;
      fd_valid  = 1'b0;
      fd_header = 1'b0;
      fd_first  = 1'b0;
      fd_band   = 1'b0;
      fd_end    = 1'b0;
      fd_last   = 1'b0;
      fd_id     = 8'($urandom);
      fd_data   = {$urandom, $urandom};
    end
  endtask

  function automatic logic [63:0] random_data();
    return {$urandom, $urandom};
  endfunction

  // Candidates of one part in ascending track ID, with an idle cycle now and
  // then inside the part, which the tile accepts
  task automatic send_part(input int count, input logic band, input logic last_part,
                           input int gap_percent, inout logic first);
    int left = count;
    for (int id = 0; id < 256 && left > 0; id++) begin
      if ($urandom_range(255 - id) < left) begin
        if (left < count && $urandom_range(99) < gap_percent) begin
          idle(1, PHASE_EVENT);
        end
        left--;
        put(1'b0, first, band, left == 0, last_part && left == 0, 8'(id), random_data());
        first = 1'b0;
      end
    end
  endtask

  // One event as the top streams it. An own count of zero stands for a
  // dropped event, which has no own part and no own header.
  task automatic send_event(input int own_count, input int band_count, input int wait_cycles,
                            input int gap_percent);
    logic first = 1'b1;
    if (own_count > 0) begin
      if ($urandom_range(2) == 0) begin
        put(1'b1, first, 1'b0, 1'b0, 1'b0, 8'h00, random_data());
        first = 1'b0;
      end
      if ($urandom_range(2) == 0) begin
        put(1'b1, first, 1'b0, 1'b0, 1'b0, 8'h01, random_data());
        first = 1'b0;
      end
      send_part(own_count, 1'b0, 1'b0, gap_percent, first);
    end
    idle(wait_cycles, PHASE_EVENT);
    if (band_count > 0) begin
      if ($urandom_range(2) == 0) begin
        put(1'b1, first, 1'b1, 1'b0, 1'b0, 8'h02, random_data());
        first = 1'b0;
      end
      send_part(band_count, 1'b1, 1'b1, gap_percent, first);
    end else begin
      put(1'b1, first, 1'b1, 1'b0, 1'b1, 8'h03, random_data());
    end
  endtask

  // Reset as the top applies it, at least three edges low
  task automatic reset_tile(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    idle(cycles, PHASE_RESET);
    @(negedge clk);
    rst_n = 1'b1;
    phase = PHASE_IDLE;
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================

  int   seed = 1;
  logic cut_first = 1'b1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Reset and idle
    idle(2, PHASE_RESET);
    reset_tile(4);
    idle(120, PHASE_IDLE);

    // Events with gaps, some without an own part or a band part
    for (int event_index = 0; event_index < 40; event_index++) begin
      send_event($urandom_range(9) == 0 ? 0 : $urandom_range(1, 20),
                 $urandom_range(3) == 0 ? 0 : $urandom_range(1, 10),
                 $urandom_range(3) == 0 ? $urandom_range(1, 6) : 0, 5);
      idle($urandom_range(1, 40), PHASE_GAP);
    end

    // Back-to-back events, full groups among them
    for (int event_index = 0; event_index < 30; event_index++) begin
      send_event(event_index < 4 ? 8 * (event_index + 1) : $urandom_range(1, 24),
                 $urandom_range(4) == 0 ? 0 : $urandom_range(1, 12), 0, 0);
    end
    idle(24, PHASE_GAP);
    idle(120, PHASE_IDLE);

    // Reset in the middle of an event, then traffic again
    send_part(12, 1'b0, 1'b0, 0, cut_first);
    reset_tile(3);
    idle(60, PHASE_IDLE);
    for (int event_index = 0; event_index < 10; event_index++) begin
      send_event($urandom_range(1, 16), $urandom_range(0, 8), 0, 10);
      idle($urandom_range(0, 12), PHASE_GAP);
    end
    idle(24, PHASE_GAP);
    idle(200, PHASE_IDLE);
    @(negedge clk);
    report();
    $finish;
  end

  // ==========================================================================
  // Report
  // ==========================================================================

  function automatic string padded(input string text, input int width);
    string result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  function automatic void report();
    int failures = 0;
    $display("GATES %s %10s %12s %10s %12s %8s", padded("gate", 34), "idle open", "idle closed",
             "gap open", "gap closed", "words");
    for (int gate = 0; gate < GATES; gate++) begin
      $display("GATES %s %10d %12d %10d %12d %8d", padded(gate_name[gate], 34),
               open_count[PHASE_IDLE][gate], closed_count[PHASE_IDLE][gate],
               open_count[PHASE_GAP][gate], closed_count[PHASE_GAP][gate], words[gate]);
      failures += open_errors[gate] + shut_errors[gate];
      if (open_errors[gate] + shut_errors[gate] > 0) begin
        $display("GATES %s: %0d cycles open without a word, %0d shut on a word",
                 gate_name[gate], open_errors[gate], shut_errors[gate]);
      end
      if (words[gate] == 0) begin
        $error("GATES %s never received a word", gate_name[gate]);
        failures++;
      end
      if (closed_count[PHASE_IDLE][gate] + open_count[PHASE_IDLE][gate] < 100 ||
          closed_count[PHASE_GAP][gate] + open_count[PHASE_GAP][gate] < 100) begin
        $error("GATES %s was checked on too few idle or gap cycles", gate_name[gate]);
        failures++;
      end
    end
    $display("GATES edges %0d, checked %0d, seed %0d", edges, checked, seed);
    if (failures == 0) begin
      $display("GATES PASS");
    end else begin
      $error("GATES FAIL, %0d failures", failures);
    end
  endfunction

endmodule
