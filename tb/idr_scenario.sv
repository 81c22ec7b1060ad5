// ============================================================================
// idr_scenario.sv : link stimulus for the testbench runs
// ============================================================================

`timescale 1ns / 1ps

package idr_scenario_pkg;

  import idr_model_pkg::*;

  // ==========================================================================
  // Random source
  // ==========================================================================

  // A local generator keeps the stimulus identical in every simulator
  class random_source;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
      if (state == 0) state = 64'h1;
      repeat (8) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Scenario
  // ==========================================================================

  // End marker of an event on one link that must leave ahead of the last own
  // slot of the same event on the next link
  typedef struct {
    int epoch;
    int link;
    int event_number;
  } early_marker_t;

  class idr_scenario;
    string        test;
    int           seed;
    random_source random;
    link_word_t   words [int];
    bit           reset_low [int];
    int           length;
    int           extra [int];
    int           epoch_count;
    config_t      registers [SECTORS];
    int           train_first;
    int           train_last;
    int           collisions;
    int           gaps [$];
    string        description;
    bit           silent [SECTORS];
    bit           exact_spacing;
    bit           drops_expected;
    bit           minimum_resets;
    bit           busy_resets;
    int           spacing;
    early_marker_t early_markers [$];
    bit           pinned [int];

    function new(string test, int seed);
      this.test = test;
      this.seed = seed;
    endfunction

    // ------------------------------------------------------------------------
    // Link words
    // ------------------------------------------------------------------------

    function void put(int k, int t, link_word_t word);
      if (words.exists(t * SECTORS + k)) collisions++;
      words[t * SECTORS + k] = word;
      if (t > length) length = t;
    endfunction

    function bit busy(int k, int t);
      return words.exists(t * SECTORS + k);
    endfunction

    function int reset(int t, int cycles);
      for (int i = 0; i < cycles; i++) reset_low[t + i] = 1'b1;
      if (t + cycles > length) length = t + cycles;
      epoch_count++;
      for (int k = 0; k < SECTORS; k++) registers[k] = '0;
      return t + cycles;
    endfunction

    // Random draws stand in separate statements, since the order in which
    // arguments are evaluated differs between simulators.
    function link_word_t noise_word(bit valid, bit cfg);
      link_word_t word;
      word.valid = valid;
      word.cfg   = cfg;
      word.last  = 1'(random.range(0, 1));
      word.id    = 8'(random.range(0, 254));
      word.data  = random.next();
      return word;
    endfunction

    function void marker(int k, int t);
      link_word_t word;
      word    = noise_word(1'b1, 1'b1);
      word.id = RESTART;
      put(k, t, word);
    endfunction

    function void write(int k, int t, int address, logic [63:0] value, bit last = 1'b0);
      put(k, t, '{valid: 1'b1, last: last, cfg: 1'b1, id: 8'(address), data: value});
      case (address)
        0: registers[k].phi_offset        = value[13:0];
        1: registers[k].curvature_window  = value[14:0];
        2: registers[k].tan_lambda_window = value[15:0];
        3: registers[k].z0_window         = value[11:0];
        4: registers[k].phi_window_const  = value[11:0];
        5: registers[k].phi_window_coef   = value[7:0];
        6: registers[k].band_limit        = value[11:0];
        default: ;
      endcase
    endfunction

    // Upper register bits are filled with noise, which the receiver drops
    function int load(int k, int t, config_t value);
      logic [63:0] noise;
      noise = random.next();
      write(k, t + 0, 0, {noise[63:14], value.phi_offset});
      write(k, t + 1, 1, {noise[63:15], value.curvature_window});
      write(k, t + 2, 2, {noise[63:16], value.tan_lambda_window});
      write(k, t + 3, 3, {noise[63:12], value.z0_window});
      write(k, t + 4, 4, {noise[63:12], value.phi_window_const});
      write(k, t + 5, 5, {noise[63:8], value.phi_window_coef});
      write(k, t + 6, 6, {noise[63:12], value.band_limit});
      return t + 7;
    endfunction

    // Candidates one a cycle, with idle cycles at the given rate
    function int send(int k, int t, candidate_t list[$], int gap_percent = 0);
      link_word_t end_word;
      gaps = {};
      if (list.size() == 0) begin
        end_word      = noise_word(1'b0, 1'b0);
        end_word.cfg  = end_word.id[0];
        end_word.last = 1'b1;
        put(k, t, end_word);
        return t + 1;
      end
      foreach (list[i]) begin
        while (gap_percent > 0 && i > 0 && random.chance(gap_percent)) begin
          gaps.push_back(t);
          t++;
        end
        put(k, t, '{valid: 1'b1, last: (i == list.size() - 1), cfg: 1'b0, id: list[i].id, data: list[i].data});
        t++;
      end
      return t;
    endfunction

    // Start of event n of the current epoch, delayed when the model asks
    function int event_time(int t, int n);
      int key;
      key = (epoch_count - 1) * 4096 + n;
      if (extra.exists(key)) t += extra[key];
      return t;
    endfunction

    // ------------------------------------------------------------------------
    // Parameters and candidates
    // ------------------------------------------------------------------------

    function config_t random_config(int k, int base);
      config_t value;
      value.phi_offset        = 14'(base + 2048 * k);
      value.curvature_window  = 15'(random.range(40, 600));
      value.tan_lambda_window = 16'(random.range(100, 3000));
      value.z0_window         = 12'(random.range(20, 400));
      value.phi_window_const  = 12'(random.range(8, 160));
      value.phi_window_coef   = 8'(random.range(0, 255));
      value.band_limit        = 12'(random.range(-1500, -700));
      return value;
    endfunction

    function int random_phi(config_t value, bit band);
      int limit;
      limit = int'($signed(value.band_limit));
      if (band) return random.range(-2048, min_int(limit, 2047));
      return random.range(max_int(limit + 1, -2048), 2047);
    endfunction

    function logic [63:0] random_data(config_t value, bit band);
      int curv;
      int quality;
      int local_phi;
      int tanl;
      int z;
      case (random.range(0, 9))
        0:       curv = random.range(-16384, 16383);
        1:       curv = random.chance(50) ? -16384 : 16383;
        default: curv = random.range(-3000, 3000);
      endcase
      quality   = random.chance(15) ? random.range(100, 102) : random.range(0, 511);
      local_phi = random_phi(value, band);
      tanl      = random.range(-32768, 32767);
      z         = random.range(-2048, 2047);
      return pack_data(curv, local_phi, tanl, z, quality);
    endfunction

    function int nudge(int base, int window, int low, int high);
      int delta;
      case (random.range(0, 7))
        0:       delta = window;
        1:       delta = -window;
        2:       delta = window + 1;
        3:       delta = -window - 1;
        default: delta = random.range(-window, window);
      endcase
      return max_int(low, min_int(high, base + delta));
    endfunction

    // A duplicate near an earlier candidate, on the same side of the band limit
    function logic [63:0] near(logic [63:0] data, config_t value, bit band);
      int local_phi;
      int limit;
      int curv;
      int tanl;
      int z;
      int quality;
      limit     = int'($signed(value.band_limit));
      local_phi = nudge(phi(data), int'(value.phi_window_const), -2048, 2047);
      if (band && local_phi > limit) local_phi = limit;
      if (!band && local_phi <= limit) local_phi = limit + 1;
      curv    = nudge(curvature(data), int'(value.curvature_window), -16384, 16383);
      tanl    = nudge(tan_lambda(data), int'(value.tan_lambda_window), -32768, 32767);
      z       = nudge(z0(data), int'(value.z0_window), -2048, 2047);
      quality = random.chance(15) ? chi2(data) : random.range(0, 511);
      return pack_data(curv, local_phi, tanl, z, quality);
    endfunction

    function void random_ids(int count, ref int ids[$]);
      int pool [256];
      int pick;
      int held;
      for (int a = 0; a < 256; a++) pool[a] = a;
      for (int i = 0; i < count; i++) begin
        pick       = random.range(i, 255);
        held       = pool[i];
        pool[i]    = pool[pick];
        pool[pick] = held;
      end
      ids = {};
      for (int i = 0; i < count; i++) ids.push_back(pool[i]);
      ids.sort();
    endfunction

    // One sector's event in ID order, with band_count candidates in its band
    function void make_sector(int k, int count, int band_count, int duplicate_percent, ref candidate_t list[$]);
      int ids [$];
      bit band [$];
      int chosen;
      int origin;
      config_t value;
      value = registers[k];
      count = min_int(count, 256);
      band_count = min_int(band_count, count);
      random_ids(count, ids);
      band = {};
      for (int i = 0; i < count; i++) band.push_back(1'b0);
      chosen = 0;
      while (chosen < band_count) begin
        origin = random.range(0, count - 1);
        if (!band[origin]) begin
          band[origin] = 1'b1;
          chosen++;
        end
      end
      list = {};
      for (int i = 0; i < count; i++) begin
        if (i > 0 && random.chance(duplicate_percent)) begin
          origin = i - random.range(1, min_int(i, 12));
          list.push_back('{id: 8'(ids[i]), data: near(list[origin].data, value, band[i])});
        end else begin
          list.push_back('{id: 8'(ids[i]), data: random_data(value, band[i])});
        end
      end
    endfunction

    // Copies of the neighbour's band tracks among the own part's last IDs
    function void cross_copy(int k, ref candidate_t own[$], ref candidate_t next[$], input int copies);
      config_t here;
      config_t there;
      candidate_t source [$];
      int local_phi;
      int target;
      logic [63:0] data;
      here  = registers[k];
      there = registers[(k + 1) % SECTORS];
      source = {};
      foreach (next[i]) if (in_band(next[i].data, there)) source.push_back(next[i]);
      if (source.size() == 0) return;
      for (int c = 0; c < copies && c < own.size(); c++) begin
        target = own.size() - 1 - c;
        data   = source[random.range(0, source.size() - 1)].data;
        local_phi = (int'(there.phi_offset) + phi(data) - int'(here.phi_offset)) & 16'h3fff;
        if (local_phi >= 8192) local_phi -= 16384;
        if (local_phi < -2048 || local_phi > 2047) continue;
        data[48:37] = local_phi[11:0];
        data = near(data, here, in_band(own[target].data, here));
        if (in_band(data, here) != in_band(own[target].data, here)) continue;
        own[target].data = data;
      end
    endfunction

    // Own and band pairs at the two edges of the azimuth window. The band
    // twins take the lowest band IDs and chi2 0, the own twins the highest
    // own IDs and chi2 511, so each pair sits side by side in the stream and
    // a global azimuth that is off by any amount flips one of the two kills.
    function void edge_twins(int k, ref candidate_t own[$], ref candidate_t next[$]);
      config_t here;
      config_t there;
      int sources [$];
      int target;
      int reach;
      int local_phi;
      logic [63:0] data;
      here  = registers[k];
      there = registers[(k + 1) % SECTORS];
      sources = {};
      foreach (next[i]) if (i < next.size() - 2 && in_band(next[i].data, there)) sources.push_back(i);
      for (int side = 0; side < 2 && side < sources.size() && own.size() >= 4; side++) begin
        data        = next[sources[side]].data;
        data[63:49] = 15'(random.range(-200, 200));
        data[8:0]   = '0;
        reach       = phi_window(data, here);
        local_phi   = int'(there.phi_offset) + phi(data) - int'(here.phi_offset) + (side == 0 ? -reach : reach);
        local_phi   = local_phi & 16'h3fff;
        if (local_phi >= 8192) local_phi -= 16384;
        if (local_phi < -2048 || local_phi > 2047) continue;
        next[sources[side]].data = data;
        target           = own.size() - 1 - side;
        data[48:37]      = local_phi[11:0];
        data[8:0]        = 9'd511;
        own[target].data = data;
      end
    endfunction

    // Distinct IDs of one group of 16, in the list's ascending order
    function void confine(ref candidate_t list[$], input int group);
      int pool [16];
      int pick;
      int held;
      int chosen [$];
      for (int a = 0; a < 16; a++) pool[a] = a;
      for (int i = 0; i < list.size(); i++) begin
        pick       = random.range(i, 15);
        held       = pool[i];
        pool[i]    = pool[pick];
        pool[pick] = held;
        chosen.push_back(pool[i]);
      end
      chosen.sort();
      foreach (list[i]) list[i].id = 8'(16 * group + chosen[i]);
    endfunction

    function void shuffle(ref candidate_t list[$]);
      int pick;
      candidate_t held;
      for (int i = list.size() - 1; i > 0; i--) begin
        pick       = random.range(0, i);
        held       = list[i];
        list[i]    = list[pick];
        list[pick] = held;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Events on all links
    // ------------------------------------------------------------------------

    // counts[k] own candidates of sector k, bands[k] of them in its band; a
    // group from 0 to 15 keeps every ID in that group
    function int send_all(int t, int counts[SECTORS], int bands[SECTORS], int skews[SECTORS],
                          int duplicate_percent = 20, int copies = 2, int gap_percent = 0, int group = -1,
                          bit twins = 1'b0);
      candidate_t lists [SECTORS][$];
      int finish;
      finish = t;
      for (int k = 0; k < SECTORS; k++) begin
        if (group >= 0) counts[k] = min_int(counts[k], 16);
        make_sector(k, counts[k], bands[k], duplicate_percent, lists[k]);
        if (group >= 0) confine(lists[k], group);
      end
      for (int k = 0; k < SECTORS; k++) cross_copy(k, lists[k], lists[(k + 1) % SECTORS], copies);
      if (twins) for (int k = 0; k < SECTORS; k++) edge_twins(k, lists[k], lists[(k + 1) % SECTORS]);
      for (int k = 0; k < SECTORS; k++) begin
        if (silent[k]) continue;
        shuffle(lists[k]);
        finish = max_int(finish, send(k, t + skews[k], lists[k], gap_percent));
      end
      return finish;
    endfunction

    function int start_epoch(int t, int cycles);
      int edge_zero;
      edge_zero = reset(t, cycles);
      for (int k = 0; k < SECTORS; k++) marker(k, edge_zero + 1);
      return edge_zero + 2;
    endfunction

    function int configure(int t, int base);
      int finish;
      finish = t;
      for (int k = 0; k < SECTORS; k++) finish = load(k, t, random_config(k, base));
      return finish;
    endfunction

    function void fill(ref int values[SECTORS], input int low, input int high);
      for (int k = 0; k < SECTORS; k++) values[k] = random.range(low, high);
    endfunction

    function void constant(ref int values[SECTORS], input int value);
      for (int k = 0; k < SECTORS; k++) values[k] = value;
    endfunction

    function int largest(int values[SECTORS]);
      int result = values[0];
      for (int k = 1; k < SECTORS; k++) result = max_int(result, values[k]);
      return result;
    endfunction

    // Skews of at most 16 with both extremes present
    function void spread(ref int skews[SECTORS]);
      fill(skews, 0, 16);
      skews[random.range(0, 3)] = 0;
      skews[random.range(4, 7)] = 16;
    endfunction

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------

    function void build();
      random = new(seed);
      words.delete();
      reset_low.delete();
      for (int k = 0; k < SECTORS; k++) silent[k] = 1'b0;
      exact_spacing  = 1'b0;
      drops_expected = 1'b0;
      minimum_resets = 1'b0;
      busy_resets    = 1'b0;
      spacing        = 0;
      early_markers  = {};
      pinned.delete();
      length         = 0;
      epoch_count    = 0;
      collisions     = 0;
      train_first    = -1;
      train_last     = -1;
      description    = "";
      case (test)
        "workload": build_workload();
        "partial":  build_partial();
        "mix":      build_mix();
        "empty":    build_empty();
        "reset":    build_reset();
        "spacing":  build_spacing();
        "overflow": build_overflow();
        "stall":    build_stall();
        "repeat":   build_repeat();
        "config":   build_config();
        "restart":  build_restart();
        "random":   build_random();
        default:    ;
      endcase
    endfunction

    // Sustained train: equal counts, aligned links, spacing of own plus band
    function void build_workload();
      int counts [SECTORS];
      int bands [SECTORS];
      int skews [SECTORS];
      int t;
      description = "16-event train at one candidate a cycle";
      t = start_epoch(1, 4);
      t = configure(t, 1024);
      constant(counts, 45);
      constant(bands, 27);
      constant(skews, 0);
      t = send_all(t + 4, counts, bands, skews, 20, 3);
      t += 160;
      train_first = 1;
      train_last  = 16;
      for (int n = 1; n <= 16; n++) begin
        t = event_time(t, n);
        void'(send_all(t, counts, bands, skews, 20, 3));
        t += 45 + 27;
      end
    endfunction

    // Partial own groups while one neighbour finishes much later
    function void build_partial();
      int counts [SECTORS];
      int bands [SECTORS];
      int skews [SECTORS];
      int late;
      int t;
      int finish;
      candidate_t list [$];
      description = "partial own groups, late neighbour, latency";
      t = start_epoch(1, RESET_MINIMUM);
      t = configure(t, 3000);
      fill(counts, 3, 12);
      fill(bands, 1, 3);
      constant(skews, 0);
      t = send_all(t + 2, counts, bands, skews) + 120;
      for (int n = 1; n <= 5; n++) begin
        t = event_time(t, n);
        for (int k = 0; k < SECTORS; k++) begin
          counts[k] = random.range(1, 30);
          if (counts[k] % 8 == 0) counts[k]++;
          bands[k] = random.range(0, counts[k] / 2);
        end
        fill(skews, 0, 16);
        late = random.range(0, 7);
        finish = t;
        for (int k = 0; k < SECTORS; k++) begin
          make_sector(k, counts[k], bands[k], 25, list);
          shuffle(list);
          if (k == late) finish = max_int(finish, send(k, t + skews[k], list, 85));
          else finish = max_int(finish, send(k, t + skews[k], list));
        end
        t = finish + 90;
      end

      // Spacings of 96 and 97 cycles step each parity's first words through
      // all sixteen positions of the tile's buffer
      for (int n = 6; n < 38; n++) begin
        t = event_time(t, n);
        late_neighbours(t, n % 2);
        t += 96 + n % 2;
      end
      t += 60;
    endfunction

    // Own parts of exactly 16 words on the sectors of one parity, whose
    // neighbours end late, so that each such tile idles in the buffer
    // position of its event's first word before the band part comes. The
    // band part starts with a copy of the first own slot, which must be
    // killed.
    function void late_neighbours(int t, int parity);
      candidate_t lists [SECTORS][$];
      config_t    here;
      config_t    there;
      int         next;
      int         local_phi;
      logic [63:0] data;
      for (int k = 0; k < SECTORS; k++) make_sector(k, 16, 3, 20, lists[k]);
      for (int k = parity; k < SECTORS; k += 2) begin
        next  = (k + 1) % SECTORS;
        here  = registers[k];
        there = registers[next];
        data  = lists[k][0].data;
        data[48:37] = 12'(random.range(0, 500));
        data[8:0]   = '0;
        lists[k][0].data = data;
        local_phi = (int'(here.phi_offset) + phi(data) - int'(there.phi_offset)) & 16'h3fff;
        if (local_phi >= 8192) local_phi -= 16384;
        if (local_phi < -2048 || local_phi > int'($signed(there.band_limit))) continue;
        data[48:37] = local_phi[11:0];
        foreach (lists[next][i]) begin
          if (in_band(lists[next][i].data, there)) begin
            lists[next][i].data = data;
            break;
          end
        end
      end
      for (int k = 0; k < SECTORS; k++) begin
        shuffle(lists[k]);
        if (k % 2 == parity) void'(send(k, t, lists[k]));
        else void'(send(k, t + 16, lists[k], 30));
      end
    endfunction

    // Back-to-back events mixing groups, headers and empty bands
    function void build_mix();
      int counts [SECTORS];
      int bands [SECTORS];
      int skews [SECTORS];
      int sizes [8] = '{16, 9, 24, 13, 3, 17, 8, 11};
      int t;
      int words;
      int k;
      config_t value;
      description = "back-to-back mix of groups, headers and empty bands";
      t = start_epoch(1, 4);
      t = configure(t, 600);
      for (int n = 0; n < 10; n++) begin
        t = event_time(t, n);
        for (int s = 0; s < SECTORS; s++) begin
          counts[s] = sizes[(s + n) % 8];
          bands[s]  = random.chance(30) ? 0 : random.range(1, counts[s]);
        end
        constant(skews, 0);
        if (n % 3 == 2) spread(skews);
        void'(send_all(t, counts, bands, skews, 30, 2));
        words = 0;
        for (int s = 0; s < SECTORS; s++) words = max_int(words, counts[s] + max_int(bands[(s + 1) % SECTORS], 1) + 3);

        // Configuration for the next event on some links, in the idle gap
        for (int c = 0; c < 3; c++) begin
          k = random.range(0, 7);
          value = registers[k];
          case (random.range(0, 3))
            0: write(k, t + counts[k] + 20 + c, 1, 64'(random.range(40, 600)));
            1: write(k, t + counts[k] + 20 + c, 0, 64'(int'(value.phi_offset) + random.range(-40, 40)));
            2: write(k, t + counts[k] + 20 + c, 6, 64'(random.range(-1800, -600)));
            default: write(k, t + counts[k] + 20 + c, 5, 64'(random.range(0, 255)));
          endcase
        end
        t += max_int(words - 2, largest(counts) + 24);
      end
    endfunction

    // Empty band parts and wholly empty events
    function void build_empty();
      localparam int TRAIN_EVENTS = 520;
      int counts [SECTORS];
      int bands [SECTORS];
      int skews [SECTORS];
      int t;
      description = "empty band parts and empty events, 520-event train";
      t = start_epoch(1, RESET_MINIMUM);
      t = configure(t, 9000);

      // Event numbers past bit 9. Every other pair of events is not empty
      // and keeps its IDs in one group of 16, so that each bank starts its
      // own and band parts in every group in turn.
      for (int n = 0; n < TRAIN_EVENTS; n++) begin
        t = event_time(t, n);
        fill(skews, 0, 2);
        if (n % 4 < 2) begin
          constant(counts, 0);
          constant(bands, 0);
          t = send_all(t, counts, bands, skews) + 8;
        end else begin
          fill(counts, 2, 4);
          fill(bands, 1, 2);
          t = send_all(t, counts, bands, skews, 20, 1, 0, (n / 4) % 16) + 30;
        end
      end
      t += 40;

      for (int n = TRAIN_EVENTS; n < TRAIN_EVENTS + 8; n++) begin
        t = event_time(t, n);
        fill(counts, 1, 14);
        fill(bands, 0, 4);
        case (n % 4)
          0: for (int k = 0; k < SECTORS; k += 2) bands[k] = 0;
          1: for (int k = 0; k < SECTORS; k++) if (random.chance(40)) counts[k] = 0;
          2: constant(counts, 0);
          default: begin
            for (int k = 0; k < SECTORS; k++) bands[k] = 0;
            counts[random.range(0, 7)] = 0;
          end
        endcase
        fill(skews, 0, 8);
        t = send_all(t, counts, bands, skews) + 70;
      end

      // Long own parts with no band candidate on the odd sectors. Each even
      // reader sends its end header without waiting for the odd reader's own
      // part, so its marker leaves while that part is still streaming.
      for (int n = TRAIN_EVENTS + 8; n < TRAIN_EVENTS + 10; n++) begin
        t = event_time(t, n);
        for (int k = 0; k < SECTORS; k++) begin
          counts[k] = (k % 2 == 1) ? 120 : random.range(2, 6);
          bands[k]  = (k % 2 == 1) ? 0 : random.range(0, 2);
        end
        constant(skews, 0);
        t = send_all(t, counts, bands, skews) + 200;
        for (int k = 0; k < SECTORS; k += 2)
          early_markers.push_back('{epoch: epoch_count - 1, link: k, event_number: n});
      end
    endfunction

    // Minimum resets while every input link is inside an event and every
    // output link is sending an own part. Each reset is followed by a marker
    // at edge 0, which must be discarded, the marker at edge 1 and an event
    // from edge 2 under the reset configuration.
    function void build_reset();
      int counts [SECTORS];
      int bands [SECTORS];
      int skews [SECTORS];
      int t;
      int n;
      int size;
      int cut;
      int edge_zero;
      description = "minimum resets with every link busy, markers at edges 0 and 1";
      minimum_resets = 1'b1;
      busy_resets    = 1'b1;
      t = 0;
      edge_zero = reset(1, RESET_MINIMUM);
      for (int round = 0; round < 4; round++) begin
        for (int k = 0; k < SECTORS; k++) begin
          for (int u = edge_zero; u < t + 2; u++) words.delete(u * SECTORS + k);
          marker(k, edge_zero);
          marker(k, edge_zero + 1);
        end
        t = edge_zero + 2;
        n = 0;

        fill(counts, 8, 24);
        fill(bands, 0, 8);
        constant(skews, 0);
        t = send_all(t, counts, bands, skews, 25, 2, 0, -1, 1'b1) + 50;
        n++;
        t = configure(t, 3000 + 2500 * round);
        if (round == 3) break;

        // Equal aligned counts keep the own and band parts of every output
        // link back to back, so the third event's reset meets the second
        // event's own slots on all links.
        size = random.range(150, 180);
        for (int i = 0; i < 3; i++) begin
          t = event_time(t, n);
          constant(counts, size);
          fill(bands, 20, 50);
          if (i == 2) cut = t + random.range(8, 40);
          void'(send_all(t, counts, bands, skews, 25, 2));
          t += size + largest(bands) + 3 + 16 + 12;
          n++;
        end
        edge_zero = reset(cut, RESET_MINIMUM);
      end

      for (int i = 0; i < 2; i++) begin
        t = event_time(t, n);
        fill(counts, 10, 40);
        fill(bands, 1, 10);
        fill(skews, 0, 16);
        t = send_all(t, counts, bands, skews) + 60;
        n++;
      end
    endfunction

    // Events exactly D_min apart with the largest skew, then a full-rate train
    function void build_spacing();
      int counts [SECTORS];
      int bands [SECTORS];
      int skews [SECTORS];
      int plan_counts [7][SECTORS];
      int plan_bands [7][SECTORS];
      int t;
      int words;
      candidate_t list [$];
      description = "events at D_min with skew 16, full-rate train with one band candidate";
      exact_spacing = 1'b1;
      t = start_epoch(1, RESET_MINIMUM);
      t = configure(t, 2000);
      fill(counts, 2, 6);
      fill(bands, 1, 2);
      constant(skews, 0);
      t = send_all(t, counts, bands, skews) + 100;

      // T is taken over the whole train, so the spacing is constant
      words = 0;
      for (int n = 1; n <= 6; n++) begin
        for (int k = 0; k < SECTORS; k++) begin
          plan_counts[n][k] = random.range(20, 70);
          plan_bands[n][k]  = random.range(1, plan_counts[n][k]);
        end
        if (n == 3) begin
          plan_counts[n][2] = 256;
          plan_bands[n][2]  = 40;
        end
        for (int k = 0; k < SECTORS; k++)
          words = max_int(words, plan_counts[n][k] + plan_bands[n][(k + 1) % SECTORS]);
      end
      spacing = words + 16 + 12;
      spread(skews);
      for (int n = 1; n <= 6; n++) begin
        counts = plan_counts[n];
        bands  = plan_bands[n];
        void'(send_all(t, counts, bands, skews, 20, 2));
        t += spacing;
      end

      // Aligned train of ten events at own plus band, one band candidate
      // each, in a new epoch whose only write is the band limit. The last
      // band read of each event comes two edges after the first word of the
      // event that takes its bank next, which must still be stored.
      t = start_epoch(t + 100, RESET_MINIMUM);
      for (int k = 0; k < SECTORS; k++) write(k, t, 6, 64'hfff);
      t += 10;
      train_first = 0;
      train_last  = 9;
      for (int n = 0; n < 10; n++) begin
        for (int k = 0; k < SECTORS; k++) begin
          single_band(list);
          void'(send(k, t, list));
        end
        t += 11;
      end
    endfunction

    // Ten candidates, one in band at phi -1 and nine of positive phi
    function void single_band(ref candidate_t list[$]);
      int ids [$];
      int band_index;
      int local_phi;
      logic [63:0] data;
      random_ids(10, ids);
      band_index = random.range(0, 9);
      list = {};
      foreach (ids[i]) begin
        data      = random.next();
        local_phi = random.range(1, 2047);
        if (i == band_index) local_phi = -1;
        data[48:37] = local_phi[11:0];
        list.push_back('{id: 8'(ids[i]), data: data});
      end
      shuffle(list);
    endfunction

    // Bursts below D_min, then aligned events
    function void build_overflow();
      int counts [SECTORS];
      int bands [SECTORS];
      int skews [SECTORS];
      int t;
      int finish;
      int n;
      description = "overflow bursts below D_min";
      drops_expected = 1'b1;
      t = start_epoch(1, RESET_MINIMUM);
      t = configure(t, 7000);
      fill(counts, 2, 6);
      fill(bands, 1, 2);
      constant(skews, 0);
      t = send_all(t, counts, bands, skews) + 100;
      n = 1;
      for (int burst = 0; burst < 2; burst++) begin
        spread(skews);
        for (int i = 0; i < 4; i++) begin
          t = event_time(t, n);
          for (int k = 0; k < SECTORS; k++) begin
            if (burst == 0) counts[k] = (i == 0) ? 60 : 5;
            else counts[k] = (i == 0 && (k == 3 || k == 6)) ? 64 : random.range(3, 8);
            bands[k] = (counts[k] > 20) ? counts[k] / 2 : random.range(0, counts[k]);
          end
          finish = send_all(t, counts, bands, skews, 20, 2);
          t = finish;
          n++;
        end
        t += 420;
      end
      for (int i = 0; i < 3; i++) begin
        t = event_time(t, n);
        fill(counts, 5, 30);
        fill(bands, 1, 5);
        fill(skews, 0, 16);
        t = send_all(t, counts, bands, skews) + 80;
        n++;
      end
      t = last_read_starts(t + 100, n);
      n += 3;
      for (int i = 0; i < 2; i++) begin
        t = event_time(t, n);
        fill(counts, 5, 30);
        fill(bands, 1, 5);
        fill(skews, 0, 16);
        t = send_all(t, counts, bands, skews) + 80;
        n++;
      end
    endfunction

    // Event n+2 starts on links 2 and 6 against the last band read of event
    // n of their sector, which sectors 1 and 5 read after an own part of 20.
    // A bank is free for a first word that reaches the receiver in the cycle
    // of its last read, so link 6, whose first word meets that read at the
    // receiver, stores its event, and link 2, one edge earlier, drops it.
    function int last_read_starts(int t, int n);
      // Last word of sector 1 at t + 19, its first own read five edges
      // later, then 20 own reads and the two band reads of sector 2
      localparam int LAST_BAND_READ = 19 + OWN_ISSUE + 20 + 2 - 1;
      localparam int INPUT_STAGES   = 2;
      int counts [SECTORS];
      int bands [SECTORS];
      int skews [SECTORS];
      int start;
      candidate_t list [$];
      t = event_time(t, n);
      for (int k = 0; k < SECTORS; k++) begin
        counts[k] = (k == 1 || k == 5) ? 20 : 4;
        bands[k]  = 2;
      end
      constant(skews, 0);
      void'(send_all(t, counts, bands, skews));

      // Empty event n+1, then three candidates in n+2
      for (int k = 0; k < SECTORS; k++) begin
        list = {};
        if (k == 2 || k == 6) begin
          void'(send(k, t + 10, list));
          start = t + LAST_BAND_READ - INPUT_STAGES - (k == 2);
          pinned[event_key(epoch_count - 1, k, n + 2)] = (k == 6);
        end else begin
          void'(send(k, t + 150, list));
          start = t + 300;
        end
        make_sector(k, 3, 1, 0, list);
        void'(send(k, start, list));
      end
      return t + 420;
    endfunction

    // Links stop alone and in pairs; stall flags, then reset and restart
    function void build_stall();
      int counts [SECTORS];
      int bands [SECTORS];
      int skews [SECTORS];
      int t;
      bit [7:0] pairs [4] = '{8'b0110_0110, 8'b1100_1100, 8'b1001_1001, 8'b0011_0011};
      description = "links stop alone and in pairs; stall flags and recovery";
      t = stop_round(1, 11000, 8'(1 << random.range(0, 7)));

      // With links k and k+1 both stopped, err_stall[k] has the band wait of
      // reader k-1 as its only cause and err_stall[k+1] the own wait of
      // reader k+1, so every wait counter is checked on its own.
      foreach (pairs[p]) t = stop_round(t, 2000 + 2500 * p, pairs[p]);

      t = start_epoch(t, RESET_MINIMUM);
      t = configure(t, 5000);
      for (int n = 0; n < 3; n++) begin
        fill(counts, 3, 20);
        fill(bands, 1, 5);
        fill(skews, 0, 16);
        t = send_all(t, counts, bands, skews) + 60;
      end
    endfunction

    // Epoch whose last event never comes on the stopped links
    function int stop_round(int t, int base, bit [7:0] stopped);
      int counts [SECTORS];
      int bands [SECTORS];
      int skews [SECTORS];
      t = start_epoch(t, RESET_MINIMUM);
      t = configure(t, base);
      for (int n = 0; n < 3; n++) begin
        fill(counts, 3, 20);
        fill(bands, 1, 5);
        fill(skews, 0, 16);
        for (int k = 0; k < SECTORS; k++) silent[k] = (n == 2) && stopped[k];
        t = send_all(t, counts, bands, skews, 20, 2) + 60;
      end
      for (int k = 0; k < SECTORS; k++) silent[k] = 1'b0;
      return t + STALL_LIMIT + 120;
    endfunction

    // Repeated track IDs in and out of the band
    function void build_repeat();
      int counts [SECTORS];
      int bands [SECTORS];
      int skews [SECTORS];
      int t;
      int finish;
      candidate_t list [$];
      candidate_t again;
      config_t value;
      int count;
      int band_count;
      int start;
      description = "repeated track IDs";
      t = start_epoch(1, RESET_MINIMUM);
      t = configure(t, 1500);
      for (int n = 0; n < 4; n++) begin
        t = event_time(t, n);
        finish = t;
        for (int k = 0; k < SECTORS; k++) begin
          value = registers[k];
          count      = random.range(6, 20);
          band_count = random.range(2, 5);
          make_sector(k, count, band_count, 20, list);
          shuffle(list);
          if (k != 0 && k != 4) begin
            case ((k + n) % 4)
              0: begin
                // in band, then out of band
                list[0].data = random_data(value, 1'b1);
                again = '{id: list[0].id, data: random_data(value, 1'b0)};
                list.insert(3, again);
              end
              1: begin
                list[1].data = random_data(value, 1'b0);
                again = '{id: list[1].id, data: random_data(value, 1'b1)};
                list.push_back(again);
              end
              2: begin
                again = '{id: list[0].id, data: random_data(value, 1'b1)};
                list.insert(2, again);
                again = '{id: list[0].id, data: near(list[0].data, value, 1'b1)};
                list.push_back(again);
              end
              default: begin
                again = '{id: list[2].id, data: random_data(value, in_band(list[2].data, value))};
                list.insert(4, again);
              end
            endcase
          end
          start  = t + random.range(0, 8);
          finish = max_int(finish, send(k, start, list));
        end
        t = finish + 100;
      end
    endfunction

    // Configuration mid-event, wraparound, saturation, full events
    function void build_config();
      int counts [SECTORS];
      int bands [SECTORS];
      int skews [SECTORS];
      int t;
      int finish;
      int words;
      int written;
      int address;
      config_t value;
      description = "configuration mid-event, wraparound, saturation, 256 candidates";
      t = start_epoch(1, RESET_MINIMUM);
      t = configure(t, 16384 - 7 * 2048 - 300);

      // Offsets of neighbours that also differ in bit 4, for the edge twins
      for (int k = 1; k < SECTORS; k += 2) write(k, t, 0, 64'(int'(registers[k].phi_offset) + 16));
      t++;
      for (int n = 0; n < 6; n++) begin
        t = event_time(t, n);
        fill(counts, 8, 40);
        fill(bands, 2, 8);
        constant(skews, 0);
        if (n == 2) begin
          counts[5] = 256;
          bands[5]  = 40;
          counts[6] = 200;
          bands[6]  = 200;
        end
        if (n == 4) begin
          counts[0] = 256;
          bands[0]  = 256;
          counts[7] = 256;
          bands[7]  = 12;
        end
        finish = send_all(t, counts, bands, skews, 35, 4, 20, -1, 1'b1);

        // Writes on several links in the same gap cycle of their events
        for (int u = t + 2; u < finish; u++) begin
          written = 0;
          for (int k = 0; k < SECTORS; k++) begin
            if (busy(k, u) || !busy(k, u - 1) || words_left(k, u) == 0 || written >= 4) continue;
            value = registers[k];
            case ((n + k) % 4)
              0: write(k, u, 5, 64'(255), 1'b1);
              1: write(k, u, 4, 64'(random.range(3900, 4095)), 1'b0);
              2: write(k, u, 1, 64'(random.chance(50) ? 32767 : random.range(40, 600)), 1'b1);
              default: begin
                address = random.chance(50) ? 7 : random.range(8, 254);
                write(k, u, address, random.next(), 1'b1);
              end
            endcase
            written++;
          end
          if (written > 0) u += 30;
        end

        // Full windows for one event on two sectors
        if (n == 3) begin
          write(1, finish + 2, 2, 64'hffff);
          write(1, finish + 3, 3, 64'hfff);
          write(2, finish + 2, 1, 64'h7fff);
          write(2, finish + 3, 2, 64'hffff);
          write(2, finish + 4, 3, 64'hfff);
        end
        words = 0;
        for (int k = 0; k < SECTORS; k++) words = max_int(words, counts[k] + bands[(k + 1) % SECTORS] + 3);
        t = max_int(finish + 8, t + words + 28);
      end
    endfunction

    // Link words still to come in the event that holds edge u
    function int words_left(int k, int u);
      link_word_t word;
      for (int v = u + 1; v < u + 300; v++) begin
        if (!busy(k, v)) continue;
        word = word_at(words, v * SECTORS + k);
        if (word.valid && !word.cfg) return 1;
        if (word.last && !word.valid) return 1;
      end
      return 0;
    endfunction

    // Markers inside the reset and at a running receiver
    function void build_restart();
      int counts [SECTORS];
      int bands [SECTORS];
      int skews [SECTORS];
      int t;
      int edge_zero;
      int masked;
      int boundary;
      int running;
      int finish;
      bit placed [SECTORS];
      description = "restart markers at the reset boundary and at a running receiver";
      minimum_resets = 1'b1;
      masked   = random.range(0, 7);
      boundary = (masked + random.range(2, 6)) % SECTORS;
      running  = (boundary + 1) % SECTORS;
      if (running == masked) running = (running + 1) % SECTORS;
      edge_zero = reset(1, RESET_MINIMUM);
      marker(masked, edge_zero - 1);
      marker(boundary, edge_zero);
      for (int k = 0; k < SECTORS; k++) begin
        if (k == masked || k == boundary) continue;
        // configuration and candidates ahead of the marker are discarded
        for (int u = edge_zero + 1; u < edge_zero + 1 + (k % 4) * 2; u++)
          put(k, u, '{valid: 1'b1, last: 1'b1, cfg: 1'(u % 2), id: 8'(u), data: random.next()});
        marker(k, edge_zero + 1 + (k % 4) * 2);
      end
      t = configure(edge_zero + 10, 400);
      fill(counts, 4, 20);
      fill(bands, 1, 4);
      fill(skews, 0, 10);
      t = send_all(t, counts, bands, skews);
      marker(running, t + 3);
      t += STALL_LIMIT + 150;
      t = start_epoch(t, RESET_MINIMUM);
      t = configure(t, 8000);
      for (int n = 0; n < 3; n++) begin
        fill(counts, 3, 24);
        fill(bands, 1, 6);
        fill(skews, 0, 16);
        t = send_all(t, counts, bands, skews) + 60;
      end

      // A second marker on every running link, inside an event on the even
      // links and between events on the odd ones; numbering must go on
      fill(counts, 8, 24);
      fill(bands, 1, 6);
      fill(skews, 0, 8);
      finish = send_all(t, counts, bands, skews, 20, 2, 25);
      for (int k = 0; k < SECTORS; k++) placed[k] = 1'b0;
      for (int k = 0; k < SECTORS; k += 2) begin
        for (int u = t + 2; u < finish && !placed[k]; u++) begin
          if (busy(k, u) || !busy(k, u - 1) || words_left(k, u) == 0) continue;
          marker(k, u);
          placed[k] = 1'b1;
        end
      end
      t = finish + 6;
      for (int k = 0; k < SECTORS; k++) if (!placed[k]) marker(k, t + k);
      t += 20;
      for (int n = 0; n < 2; n++) begin
        fill(counts, 3, 24);
        fill(bands, 1, 6);
        fill(skews, 0, 16);
        t = send_all(t, counts, bands, skews) + 60;
      end
    endfunction

    // Seeded mix of everything, kept free of stalls
    function void build_random();
      int counts [SECTORS];
      int bands [SECTORS];
      int skews [SECTORS];
      int t;
      int finish;
      int words;
      int k;
      int duplicates;
      int copies;
      int idle;
      int address;
      description = "seeded random mix";
      t = start_epoch(1, random.range(3, 6));
      t = configure(t, random.range(0, 16383));
      for (int n = 0; n < 14; n++) begin
        t = event_time(t, n);
        for (int s = 0; s < SECTORS; s++) begin
          counts[s] = random.chance(8) ? 0 : random.range(1, 48);
          bands[s]  = random.range(0, counts[s]);
        end
        fill(skews, 0, 16);
        duplicates = random.range(0, 40);
        copies     = random.range(0, 3);
        idle       = random.range(0, 15);
        finish = send_all(t, counts, bands, skews, duplicates, copies, idle);
        if (random.chance(40)) begin
          k       = random.range(0, 7);
          address = random.range(0, 6);
          write(k, finish + 1, address, random.next());
        end
        words = 0;
        for (int s = 0; s < SECTORS; s++) words = max_int(words, counts[s] + max_int(bands[(s + 1) % SECTORS], 1) + 3);
        words += random.range(0, 40);
        t = max_int(finish + 3, t + words);
      end
    endfunction
  endclass

endpackage
