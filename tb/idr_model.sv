// ============================================================================
// idr_model.sv : transaction-level reference model of the merger
// ============================================================================

`timescale 1ns / 1ps

package idr_model_pkg;

  // ==========================================================================
  // Constants and types
  // ==========================================================================

  localparam int SECTORS      = 8;
  localparam int NEVER        = 32'h3fff_ffff;
  localparam int STALL_LIMIT  = 4096;
  localparam int RESET_MINIMUM = 3;
  localparam logic [7:0] RESTART = 8'hff;

  // Port edge at which a slot may leave, counted from the edge that samples
  // the event's last link word: six to the first read, seventeen to the port.
  localparam int OWN_LATENCY  = 6 + 17;

  // The design issues that first read after five edges, not six, so a slot
  // behind an idle reader leaves exactly one edge before its limit. The
  // schedule starts every own part with a candidate and no header at this
  // edge, or when its reader comes free.
  localparam int OWN_ISSUE    = 5;

  // The latency rule holds only behind an idle reader: the previous event's
  // last result must have reached the port by this many edges after the
  // event's last link word, so that its last read was three edges before it.
  localparam int IDLE_LIMIT   = 17 - 3;

  // Slack on the slow reader bound, for results that a reset must not lose
  localparam int DUE_SLACK    = 17 + 24;

  // An event whose first word is sampled at edge E is stored when both
  // readers have sampled their last read of the bank's previous event by
  // edge E+2, and dropped when either samples it later.
  localparam int STORE_MARGIN = 2;

  // Bounds on stage delays that the specification leaves open, in cycles.
  // Drops are predicted with both sets, and a scenario whose outcome differs
  // between them is rejected before it runs. own_delay starts an own part
  // that has a header or no candidate, and ends the band wait on the
  // neighbour's end count. free_delay and check_delay place the release of
  // a part without a candidate against the first word.
  typedef struct {
    int own_delay;
    int free_delay;
    int check_delay;
  } timing_t;

  localparam timing_t FAST = '{own_delay: 2, free_delay: 0, check_delay: 4};
  localparam timing_t SLOW = '{own_delay: 6, free_delay: 3, check_delay: 2};

  typedef struct packed {
    logic        valid;
    logic        last;
    logic        cfg;
    logic [7:0]  id;
    logic [63:0] data;
  } link_word_t;

  typedef struct packed {
    logic [13:0] phi_offset;
    logic [14:0] curvature_window;
    logic [15:0] tan_lambda_window;
    logic [11:0] z0_window;
    logic [11:0] phi_window_const;
    logic [7:0]  phi_window_coef;
    logic [11:0] band_limit;
  } config_t;

  typedef struct packed {
    logic [7:0]  id;
    logic [63:0] data;
  } candidate_t;

  // One expected cycle of an output link: a slot or an end marker
  typedef struct {
    int          epoch;
    int          event_number;
    bit          marker;
    bit          valid;
    bit [7:0]    id;
    bit [63:0]   data;
    bit          band;
    bit          last;
    int          part_index;
    int          latency_limit;
    int          latency_exact;
    int          idle_limit;
    int          due;
    bit          end_of_event;
  } expect_t;

  // Capture edges between which an error flag must rise
  typedef struct {
    int set_after;
    int set_by;
  } flag_window_t;

  // ==========================================================================
  // Field access
  // ==========================================================================

  function automatic int curvature(logic [63:0] data);
    return int'($signed(data[63:49]));
  endfunction

  function automatic int phi(logic [63:0] data);
    return int'($signed(data[48:37]));
  endfunction

  function automatic int tan_lambda(logic [63:0] data);
    return int'($signed(data[36:21]));
  endfunction

  function automatic int z0(logic [63:0] data);
    return int'($signed(data[20:9]));
  endfunction

  function automatic int chi2(logic [63:0] data);
    return int'(data[8:0]);
  endfunction

  function automatic logic [63:0] pack_data(int curv, int local_phi, int tanl, int z, int quality);
    logic [63:0] data;
    data[63:49] = curv[14:0];
    data[48:37] = local_phi[11:0];
    data[36:21] = tanl[15:0];
    data[20:9]  = z[11:0];
    data[8:0]   = quality[8:0];
    return data;
  endfunction

  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int later(int a, int b);
    if (a >= NEVER || b >= NEVER) return NEVER;
    return max_int(a, b);
  endfunction

  function automatic int after(int a, int delay);
    if (a >= NEVER) return NEVER;
    return a + delay;
  endfunction

  function automatic bit same_windows(config_t a, config_t b);
    return a.curvature_window == b.curvature_window && a.tan_lambda_window == b.tan_lambda_window &&
           a.z0_window == b.z0_window && a.phi_window_const == b.phi_window_const &&
           a.phi_window_coef == b.phi_window_coef;
  endfunction

  function automatic bit in_band(logic [63:0] data, config_t snapshot);
    return phi(data) <= int'($signed(snapshot.band_limit));
  endfunction

  // ==========================================================================
  // Tile arithmetic
  // ==========================================================================

  function automatic int global_phi(logic [63:0] data, logic [13:0] offset);
    return (int'(offset) + phi(data)) & 16'h3fff;
  endfunction

  function automatic int phi_window(logic [63:0] data, config_t windows);
    int product;
    int window;
    product = int'(windows.phi_window_coef) * abs_int(curvature(data));
    window  = int'(windows.phi_window_const) + (product >>> 8);
    return min_int(window, 4095);
  endfunction

  function automatic int phi_distance(int a, int b);
    int d;
    d = (a - b) & 16'h3fff;
    if (d >= 8192) d -= 16384;
    return d;
  endfunction

  function automatic bit quality_before(candidate_t a, candidate_t b);
    if (chi2(a.data) != chi2(b.data)) return chi2(a.data) < chi2(b.data);
    return a.id < b.id;
  endfunction

  // Group, sort and order one part of a stream
  function automatic void order_part(ref candidate_t part[$]);
    candidate_t group[$];
    candidate_t ordered[$];
    candidate_t held;
    int j;
    ordered = {};
    for (int start = 0; start < part.size(); start += 8) begin
      group = {};
      for (int i = start; i < part.size() && i < start + 8; i++) group.push_back(part[i]);
      for (int i = 1; i < group.size(); i++) begin
        held = group[i];
        j = i - 1;
        while (j >= 0 && quality_before(held, group[j])) begin
          group[j + 1] = group[j];
          j--;
        end
        group[j + 1] = held;
      end
      foreach (group[i]) ordered.push_back(group[i]);
    end
    part = ordered;
  endfunction

  // ==========================================================================
  // Stored event of one sector
  // ==========================================================================

  class sector_event;
    int         first_edge;
    int         last_edge;
    config_t    snapshot;
    bit         stored;
    bit         ambiguous;
    int         repeat_edge;
    logic [63:0] word [256];
    bit         present [256];
    bit         band [256];

    function new(int first_edge, config_t snapshot);
      this.first_edge  = first_edge;
      this.last_edge   = NEVER;
      this.snapshot    = snapshot;
      this.stored      = 1'b0;
      this.ambiguous   = 1'b0;
      this.repeat_edge = -1;
      for (int a = 0; a < 256; a++) begin
        present[a] = 1'b0;
        band[a]    = 1'b0;
      end
    endfunction

    // A repeated ID replaces the word and rewrites its band bit
    function void write(logic [7:0] id, logic [63:0] data, int edge_number);
      if (present[id] && repeat_edge < 0) repeat_edge = edge_number;
      present[id] = 1'b1;
      word[id]    = data;
      band[id]    = in_band(data, snapshot);
    endfunction

    function void own_part(ref candidate_t part[$]);
      part = {};
      if (!stored) return;
      for (int a = 0; a < 256; a++)
        if (present[a]) part.push_back('{id: 8'(a), data: word[a]});
    endfunction

    function void band_part(ref candidate_t part[$]);
      part = {};
      if (!stored) return;
      for (int a = 0; a < 256; a++)
        if (present[a] && band[a]) part.push_back('{id: 8'(a), data: word[a]});
    endfunction

    function int own_count();
      int count = 0;
      if (!stored) return 0;
      for (int a = 0; a < 256; a++) count += present[a];
      return count;
    endfunction

    function int band_count();
      int count = 0;
      if (!stored) return 0;
      for (int a = 0; a < 256; a++) count += present[a] & band[a];
      return count;
    endfunction
  endclass

  // ==========================================================================
  // Epoch: from one reset to the next
  // ==========================================================================

  class epoch_record;
    int           index;
    int           reset_edge;
    int           start_edge;
    sector_event  events [SECTORS][$];
    flag_window_t overflow [SECTORS];
    flag_window_t repeated [SECTORS];
    flag_window_t stall [SECTORS];
    int           own_done [SECTORS][$];
    int           band_done [SECTORS][$];
    int           own_words [SECTORS][$];
    int           band_words [SECTORS][$];

    function new(int index, int reset_edge);
      this.index      = index;
      this.reset_edge = reset_edge;
      this.start_edge = NEVER;
      for (int k = 0; k < SECTORS; k++) begin
        overflow[k]    = '{set_after: NEVER, set_by: NEVER};
        repeated[k]    = '{set_after: NEVER, set_by: NEVER};
        stall[k]       = '{set_after: NEVER, set_by: NEVER};
      end
    endfunction

    function int event_count();
      int count = 0;
      for (int k = 0; k < SECTORS; k++) count = max_int(count, events[k].size());
      return count;
    endfunction

    function int first_edge(int k, int n);
      if (n >= events[k].size()) return NEVER;
      return events[k][n].first_edge;
    endfunction

    function int last_edge(int k, int n);
      if (n >= events[k].size()) return NEVER;
      return events[k][n].last_edge;
    endfunction

    // Feeder words of reader k for event n: headers, candidates, end header
    function int stream_words(int k, int n);
      if (n >= own_words[k].size()) return 0;
      return own_words[k][n] + ((n < events[k].size()) ? events[k][n].own_count() : 0) + band_words[k][n];
    endfunction
  endclass

  // Reads of missing keys stay behind an if: a simulator that evaluates both
  // arms of a conditional would otherwise insert the key with a default value.
  function automatic link_word_t word_at(ref link_word_t words[int], input int key);
    link_word_t word;
    word = '0;
    if (words.exists(key)) word = words[key];
    return word;
  endfunction

  function automatic bit low_at(ref bit reset_low[int], input int key);
    bit low;
    low = 1'b0;
    if (reset_low.exists(key)) low = reset_low[key];
    return low;
  endfunction

  // Key of event n of sector k in epoch e
  function automatic int event_key(int e, int k, int n);
    return (e * 4096 + n) * SECTORS + k;
  endfunction

  function automatic void raise(ref flag_window_t flag, input int set_after, input int set_by);
    flag.set_after = min_int(flag.set_after, set_after);
    flag.set_by    = min_int(flag.set_by, set_by);
  endfunction

  // ==========================================================================
  // Model
  // ==========================================================================

  class idr_model;
    int           window;
    epoch_record  epochs [$];
    expect_t      expected [SECTORS][$];
    string        problems [$];
    // Fates that a scenario sets, by event key, for first words placed
    // against the last read of their bank. They hold whatever the bounds give.
    bit           pinned [int];

    int           dropped_count;
    int           killed_count;
    int           header_count;

    function new(int window);
      this.window = window;
    endfunction

    // ------------------------------------------------------------------------
    // Receivers
    // ------------------------------------------------------------------------

    // words[edge * SECTORS + k] holds link k's word sampled at that edge, and
    // reset_low[edge] marks the edges that sample rst_n low.
    function void receive(ref link_word_t words[int], ref bit reset_low[int], input int length);
      epoch_record epoch;
      config_t     registers [SECTORS];
      bit          restarted [SECTORS];
      sector_event open [SECTORS];
      bit          in_reset;
      link_word_t  word;

      epoch    = null;
      in_reset = 1'b0;
      for (int t = 1; t <= length; t++) begin
        if (low_at(reset_low, t)) begin
          if (!in_reset) begin
            epoch = new(epochs.size(), t);
            epochs.push_back(epoch);
          end
          in_reset = 1'b1;
          for (int k = 0; k < SECTORS; k++) begin
            registers[k] = '0;
            restarted[k] = 1'b0;
            open[k]      = null;
          end
          continue;
        end
        if (epoch == null) continue;
        if (in_reset) begin
          in_reset = 1'b0;
          epoch.start_edge = t;
          continue;
        end

        for (int k = 0; k < SECTORS; k++) begin
          word = word_at(words, t * SECTORS + k);
          if (word.valid && word.cfg) begin
            if (word.id == RESTART) begin
              if (restarted[k]) raise(epoch.stall[k], t + 1, t + 10);
              else restarted[k] = 1'b1;
            end else if (restarted[k]) begin
              case (word.id)
                8'h00: registers[k].phi_offset        = word.data[13:0];
                8'h01: registers[k].curvature_window  = word.data[14:0];
                8'h02: registers[k].tan_lambda_window = word.data[15:0];
                8'h03: registers[k].z0_window         = word.data[11:0];
                8'h04: registers[k].phi_window_const  = word.data[11:0];
                8'h05: registers[k].phi_window_coef   = word.data[7:0];
                8'h06: registers[k].band_limit        = word.data[11:0];
                default: ;
              endcase
            end
          end else if (restarted[k] && (word.valid || word.last)) begin
            if (open[k] == null) begin
              open[k] = new(t, registers[k]);
              epoch.events[k].push_back(open[k]);
            end
            if (word.valid) open[k].write(word.id, word.data, t);
            if (word.last) begin
              open[k].last_edge = t;
              open[k] = null;
            end
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Readers: drop decisions, headers, stalls
    // ------------------------------------------------------------------------

    function void schedule(epoch_record epoch);
      int      own_done [2][SECTORS];
      int      band_done [2][SECTORS];
      int      reader_free [2][SECTORS];
      int      free_before [2][SECTORS];
      int      bank_read_end [2][SECTORS][$];
      int      bank_empty_free [2][SECTORS][$];
      bit      own_reads;
      bit      band_reads;
      int      previous;
      int      delay;
      int      bank_event [SECTORS][2];
      bit      stuck [SECTORS];
      config_t tile_windows [SECTORS];
      logic [13:0] tile_own_offset [SECTORS];
      logic [13:0] tile_band_offset [SECTORS];
      int      own_headers [SECTORS];
      int      band_words [SECTORS];
      timing_t timing [2];
      bit      stored [2];
      int      ready;
      int      next;
      int      wait_start [2];
      sector_event current;
      sector_event neighbour;

      timing[0] = FAST;
      timing[1] = SLOW;
      for (int k = 0; k < SECTORS; k++) begin
        for (int s = 0; s < 2; s++) begin
          reader_free[s][k]     = epoch.start_edge;
          bank_read_end[s][k]   = {};
          bank_empty_free[s][k] = {};
        end
        bank_event[k][0]    = -1;
        bank_event[k][1]    = -1;
        stuck[k]            = 1'b0;
        tile_windows[k]     = '0;
        tile_own_offset[k]  = '0;
        tile_band_offset[k] = '0;
        epoch.own_done[k]   = {};
        epoch.band_done[k]  = {};
        epoch.own_words[k]  = {};
        epoch.band_words[k] = {};
      end

      for (int n = 0; n < epoch.event_count(); n++) begin

        // Bank free at the first word
        for (int k = 0; k < SECTORS; k++) begin
          if (n >= epoch.events[k].size()) continue;
          current = epoch.events[k][n];
          for (int s = 0; s < 2; s++) begin
            if (bank_event[k][n % 2] < 0) stored[s] = 1'b1;
            else stored[s] = bank_read_end[s][k][bank_event[k][n % 2]] <= current.first_edge + STORE_MARGIN &&
                             bank_empty_free[s][k][bank_event[k][n % 2]] <= current.first_edge + timing[s].check_delay;
          end
          if (pinned.exists(event_key(epoch.index, k, n))) begin
            stored[0] = pinned[event_key(epoch.index, k, n)];
            stored[1] = stored[0];
          end
          if (stored[0] != stored[1]) begin
            current.ambiguous = 1'b1;
            problems.push_back($sformatf("epoch %0d sector %0d event %0d: overflow outcome depends on reader timing",
                                         epoch.index, k, n));
          end
          current.stored = stored[1];
          if (current.stored) bank_event[k][n % 2] = n;
          else begin
            dropped_count++;
            raise(epoch.overflow[k], current.first_edge + 1, current.first_edge + 12);
          end
          if (current.repeat_edge >= 0) begin
            if (current.stored) raise(epoch.repeated[k], current.repeat_edge + 1, current.repeat_edge + 12);
            else raise(epoch.repeated[k], current.repeat_edge + 1, NEVER);
          end
        end

        // Header words that the reader sends
        for (int k = 0; k < SECTORS; k++) begin
          next           = (k + 1) % SECTORS;
          own_headers[k] = 0;
          band_words[k]  = 1;
          if (n < epoch.events[k].size() && epoch.events[k][n].stored) begin
            current = epoch.events[k][n];
            if (!same_windows(current.snapshot, tile_windows[k])) begin
              own_headers[k]++;
              tile_windows[k] = current.snapshot;
            end
            if (current.snapshot.phi_offset != tile_own_offset[k]) begin
              own_headers[k]++;
              tile_own_offset[k] = current.snapshot.phi_offset;
            end
          end
          if (n < epoch.events[next].size() && epoch.events[next][n].band_count() > 0) begin
            neighbour     = epoch.events[next][n];
            band_words[k] = neighbour.band_count();
            if (neighbour.snapshot.phi_offset != tile_band_offset[k]) begin
              band_words[k]++;
              header_count++;
              tile_band_offset[k] = neighbour.snapshot.phi_offset;
            end
          end
          header_count += own_headers[k];
        end

        // Own parts
        for (int s = 0; s < 2; s++) begin
          for (int k = 0; k < SECTORS; k++) begin
            free_before[s][k] = reader_free[s][k];
            delay = timing[s].own_delay;
            if (n < epoch.events[k].size() && epoch.events[k][n].own_count() > 0 && own_headers[k] == 0)
              delay = OWN_ISSUE;
            ready = later(reader_free[s][k], after(epoch.last_edge(k, n), delay));
            if (ready >= NEVER) own_done[s][k] = NEVER;
            else if (epoch.events[k][n].stored)
              own_done[s][k] = ready + own_headers[k] + epoch.events[k][n].own_count();
            else own_done[s][k] = ready;
          end
        end

        // Band parts
        for (int s = 0; s < 2; s++) begin
          for (int k = 0; k < SECTORS; k++) begin
            next  = (k + 1) % SECTORS;
            ready = later(own_done[s][k], after(epoch.last_edge(next, n), timing[s].own_delay));

            // First band read in the cycle after the neighbour's last own read
            if (n < epoch.events[next].size() && epoch.events[next][n].stored)
              ready = later(ready, own_done[s][next]);
            band_done[s][k]   = after(ready, band_words[k]);
            reader_free[s][k] = band_done[s][k];
          end

          // Last reads of each bank, and releases of parts without a candidate
          for (int k = 0; k < SECTORS; k++) begin
            previous   = (k + SECTORS - 1) % SECTORS;
            own_reads  = n < epoch.events[k].size() && epoch.events[k][n].own_count() > 0;
            band_reads = n < epoch.events[k].size() && epoch.events[k][n].band_count() > 0;
            bank_read_end[s][k].push_back(0);
            bank_empty_free[s][k].push_back(0);
            if (own_reads) bank_read_end[s][k][n] = after(own_done[s][k], -1);
            else bank_empty_free[s][k][n] = after(own_done[s][k], timing[s].free_delay);
            if (band_reads) bank_read_end[s][k][n] = later(bank_read_end[s][k][n], after(band_done[s][previous], -1));
            else bank_empty_free[s][k][n] = later(bank_empty_free[s][k][n], after(band_done[s][previous], timing[s].free_delay));
          end
        end

        // Waits that count towards a stall
        for (int k = 0; k < SECTORS; k++) begin
          next = (k + 1) % SECTORS;
          epoch.own_done[k].push_back(own_done[1][k]);
          epoch.band_done[k].push_back(band_done[1][k]);
          epoch.own_words[k].push_back(own_headers[k]);
          epoch.band_words[k].push_back(band_words[k]);
          if (stuck[k]) continue;
          if (own_done[1][k] >= NEVER) begin
            stuck[k] = 1'b1;
            if (epoch.last_edge(next, n) < NEVER) begin
              for (int s = 0; s < 2; s++)
                wait_start[s] = max_int(free_before[s][k], epoch.last_edge(next, n) + timing[s].own_delay);
              raise(epoch.stall[k], wait_start[0] + STALL_LIMIT - 4, wait_start[1] + STALL_LIMIT + 16);
            end
          end else if (band_done[1][k] >= NEVER) begin
            stuck[k] = 1'b1;
            raise(epoch.stall[next], own_done[0][k] + STALL_LIMIT - 4, own_done[1][k] + STALL_LIMIT + 16);
          end else if (band_done[1][k] - own_done[1][k] - band_words[k] > STALL_LIMIT - 200 ||
                       own_done[1][k] - free_before[1][k] > STALL_LIMIT - 200) begin
            problems.push_back($sformatf("epoch %0d reader %0d event %0d: a wait comes close to the stall limit",
                                         epoch.index, k, n));
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Tiles: the expected output links
    // ------------------------------------------------------------------------

    function void merge(epoch_record epoch);
      config_t     windows [SECTORS];
      logic [13:0] own_offset [SECTORS];
      logic [13:0] band_offset [SECTORS];
      candidate_t  own [$];
      candidate_t  band [$];
      candidate_t  stream [$];
      bit          from_band [$];
      bit          survived [$];
      int          azimuth [$];
      int          reach [$];
      bit          own_headers;
      bit          killed;
      bit          matched;
      int          j;
      int          neighbour_index;
      sector_event current;
      sector_event neighbour;
      expect_t     item;
      candidate_t  a;
      candidate_t  b;

      for (int k = 0; k < SECTORS; k++) begin
        windows[k]     = '0;
        own_offset[k]  = '0;
        band_offset[k] = '0;
      end

      for (int k = 0; k < SECTORS; k++) begin
        neighbour_index = (k + 1) % SECTORS;
        for (int n = 0; n < epoch.event_count(); n++) begin
          if (epoch.own_done[k][n] >= NEVER) break;
          current     = epoch.events[k][n];
          own_headers = epoch.own_words[k][n] > 0;
          if (current.stored) begin
            windows[k]    = current.snapshot;
            own_offset[k] = current.snapshot.phi_offset;
          end
          current.own_part(own);
          order_part(own);
          band = {};
          if (epoch.band_done[k][n] < NEVER) begin
            neighbour = epoch.events[neighbour_index][n];
            neighbour.band_part(band);
            order_part(band);
            if (band.size() > 0) band_offset[k] = neighbour.snapshot.phi_offset;
          end

          // Stream, global azimuth and azimuth windows
          stream    = {};
          from_band = {};
          azimuth   = {};
          reach     = {};
          survived  = {};
          foreach (own[i]) begin
            stream.push_back(own[i]);
            from_band.push_back(1'b0);
            azimuth.push_back(global_phi(own[i].data, own_offset[k]));
          end
          foreach (band[i]) begin
            stream.push_back(band[i]);
            from_band.push_back(1'b1);
            azimuth.push_back(global_phi(band[i].data, band_offset[k]));
          end
          foreach (stream[i]) reach.push_back(phi_window(stream[i].data, windows[k]));

          // Survivors over the preceding window
          foreach (stream[i]) begin
            killed = 1'b0;
            a = stream[i];
            for (j = (i > window) ? i - window : 0; j < i; j++) begin
              b = stream[j];
              matched = abs_int(curvature(a.data) - curvature(b.data)) <= int'(windows[k].curvature_window) &&
                        abs_int(phi_distance(azimuth[i], azimuth[j])) <= reach[i] &&
                        abs_int(tan_lambda(a.data) - tan_lambda(b.data)) <= int'(windows[k].tan_lambda_window) &&
                        abs_int(z0(a.data) - z0(b.data)) <= int'(windows[k].z0_window);
              if (matched && survived[j]) killed = 1'b1;
            end
            survived.push_back(!killed);
            if (killed) killed_count++;
          end

          // Output cycles
          foreach (stream[i]) begin
            item = '{epoch: epoch.index, event_number: n, marker: 1'b0, valid: survived[i],
                     id: stream[i].id, data: stream[i].data, band: from_band[i],
                     last: from_band[i] && (i == stream.size() - 1),
                     part_index: from_band[i] ? i - own.size() : i,
                     latency_limit: -1, latency_exact: -1, idle_limit: -1, due: 0, end_of_event: 1'b0};
            item.due = from_band[i] ? after(epoch.band_done[k][n], DUE_SLACK) : after(epoch.own_done[k][n], DUE_SLACK);
            if (!from_band[i] && !own_headers) begin
              item.latency_limit = current.last_edge + OWN_LATENCY + i;
              item.latency_exact = current.last_edge + OWN_ISSUE + 17 + i;
              item.idle_limit    = current.last_edge + IDLE_LIMIT;
            end
            item.end_of_event = item.last;
            expected[k].push_back(item);
          end
          if (epoch.band_done[k][n] >= NEVER) break;
          if (band.size() == 0) begin
            item = '{epoch: epoch.index, event_number: n, marker: 1'b1, valid: 1'b0, id: 8'h00, data: 64'h0,
                     band: 1'b0, last: 1'b1, part_index: 0, latency_limit: -1, latency_exact: -1, idle_limit: -1,
                     due: after(epoch.band_done[k][n], DUE_SLACK), end_of_event: 1'b1};
            expected[k].push_back(item);
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Whole run
    // ------------------------------------------------------------------------

    function void run(ref link_word_t words[int], ref bit reset_low[int], input int length);
      epochs   = {};
      problems = {};
      for (int k = 0; k < SECTORS; k++) expected[k] = {};
      dropped_count = 0;
      killed_count  = 0;
      header_count  = 0;
      receive(words, reset_low, length);
      foreach (epochs[e]) begin
        if (epochs[e].start_edge >= NEVER) continue;
        schedule(epochs[e]);
        merge(epochs[e]);
      end
    endfunction

    // Capture edge from which outputs belong to an epoch. Slots, valid and
    // last are low from the second edge that samples the reset.
    function int epoch_of(int capture);
      int found = -1;
      foreach (epochs[e]) if (capture >= epochs[e].reset_edge + 1) found = e;
      return found;
    endfunction

    // Slowest predicted end of an epoch's finite reader activity
    function int drained(int e);
      int latest = epochs[e].start_edge;
      for (int k = 0; k < SECTORS; k++) begin
        for (int n = 0; n < epochs[e].band_done[k].size(); n++)
          if (epochs[e].band_done[k][n] < NEVER) latest = max_int(latest, epochs[e].band_done[k][n]);
        for (int n = 0; n < epochs[e].own_done[k].size(); n++)
          if (epochs[e].own_done[k][n] < NEVER) latest = max_int(latest, epochs[e].own_done[k][n]);
      end
      return latest;
    endfunction
  endclass

endpackage
