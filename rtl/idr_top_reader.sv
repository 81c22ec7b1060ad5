// ----------------------------------------------------------------------------
// idr_top_reader.sv : feeder stream sequencer of one tile
// ----------------------------------------------------------------------------
module idr_top_reader (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  // Own sector banks
  input  logic [11:0]       own_count,
  input  logic [1:0][11:0]  own_tag,
  input  logic [1:0][255:0] own_map,
  input  logic [1:0][15:0]  own_groups,
  input  logic [1:0][15:0]  own_first,
  input  logic [1:0][15:0]  own_first_word,
  input  logic [1:0][62:0]  own_windows,
  input  logic [1:0][13:0]  own_phi_offset,
  output logic [1:0]        own_read,
  output logic [1:0]        own_read_ahead,
  output logic [1:0]        own_finish,
  output logic [1:0]        own_finish_ahead,
  output logic [1:0]        own_release,

  // Band sector banks
  input  logic [11:0]       band_count,
  input  logic [1:0][11:0]  band_tag,
  input  logic [1:0][255:0] band_map,
  input  logic [1:0][15:0]  band_groups,
  input  logic [1:0][15:0]  band_first,
  input  logic [1:0][15:0]  band_first_word,
  input  logic [1:0][13:0]  band_phi_offset,
  input  logic [1:0]        band_own_pending,
  input  logic [1:0]        band_own_release,
  input  logic [1:0]        band_bank_active,
  output logic [1:0]        band_read,
  output logic [1:0]        band_read_ahead,
  output logic [1:0]        band_finish_ahead,

  output logic [7:0]        read_address,

  // Feeder bus, aligned with the SRAM data
  output logic              fd_valid,
  output logic              fd_header,
  output logic              fd_first,
  output logic              fd_band,
  output logic              fd_end,
  output logic              fd_last,
  output logic [7:0]        fd_id,
  output logic [1:0]        fd_own_select,
  output logic [1:0]        fd_band_select,
  output logic [63:0]       fd_header_data,

  // Waits and lags
  output logic              own_stall,
  output logic              band_stall,
  output logic              own_lag,
  output logic              band_lag
);

  localparam logic [1:0] OWN_WAIT  = 2'd0;
  localparam logic [1:0] OWN_PART  = 2'd1;
  localparam logic [1:0] BAND_WAIT = 2'd2;
  localparam logic [1:0] BAND_PART = 2'd3;

  localparam logic [1:0] HEADER_WINDOWS     = 2'd0;
  localparam logic [1:0] HEADER_OWN_OFFSET  = 2'd1;
  localparam logic [1:0] HEADER_BAND_OFFSET = 2'd2;
  localparam logic [1:0] HEADER_END         = 2'd3;

  // ==========================================================================
  // Band sector copies
  // ==========================================================================

  // The band sector's state is registered here and read one cycle late, all
  // of it from the same edge, so that no reader path crosses the die in one
  // cycle. The maps, groups, tags and offsets change only at edges after an
  // active cycle of their bank, which is when the copy is loaded. The gate
  // is open for the first edge after reset to take the last reset update.
  // The permission is registered from the neighbour's release one cycle
  // ahead instead, to keep the hand-over of the shared port without a gap.
  // It ignores the event start, which needs both readers done with the bank.
  logic [11:0]       band_count_copy;
  logic [1:0]        band_permission;
  logic [1:0]        band_load;
  logic              band_clk;
  logic [1:0][11:0]  band_tag_copy;
  logic [1:0][255:0] band_map_copy;
  logic [1:0][15:0]  band_groups_copy;
  logic [1:0][15:0]  band_first_copy;
  logic [1:0][15:0]  band_word_copy;
  logic [1:0][13:0]  band_offset_copy;

  always_ff @(posedge clk) begin
    band_count_copy <= band_count;
    band_permission <= ~band_own_pending | band_own_release;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      band_load <= 2'b11;
    end else begin
      band_load <= band_bank_active;
    end
  end

  idr_clock_gate u_band_gate (
    .clk         (clk),
    .enable      (band_load[0] | band_load[1] | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  always_ff @(posedge band_clk) begin
    band_tag_copy    <= band_tag;
    band_map_copy    <= band_map;
    band_groups_copy <= band_groups;
    band_first_copy  <= band_first;
    band_word_copy   <= band_first_word;
    band_offset_copy <= band_phi_offset;
  end

  // ==========================================================================
  // Part sequence
  // ==========================================================================

  logic [1:0]             state;
  logic [11:0]            event_number;
  logic                   fresh;
  logic [15:0]            remaining_groups;
  logic [15:0]            remaining_first;
  logic [3:0][15:0]       word_select;
  logic [62:0]            sent_windows;
  logic [13:0]            sent_own_offset;
  logic [13:0]            sent_band_offset;

  logic [11:0] own_distance;
  logic [11:0] band_distance;
  logic        own_ended;
  logic        band_ended;
  logic        bank;
  logic        own_stored;
  logic        band_stored;
  logic        band_nonempty;
  logic        windows_differ;
  logic        load_windows;
  logic        load_own_offset;
  logic        load_band_offset;
  logic        own_offset_differ;
  logic        band_offset_differ;

  // A sector count never trails the event number, so inequality means ended.
  // A distance of 2,048 or more is flagged as a lag, and the order is lost.
  assign own_ended     = own_count != event_number;
  assign band_ended    = band_count_copy != event_number;
  assign own_distance  = own_count - event_number;
  assign band_distance = band_count_copy - event_number;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      own_lag <= 1'b0;
    end else begin
      own_lag <= own_distance >= 12'd2048;
    end
  end

  // The copy already stands for the lag register, so the band lag goes to
  // the error flags unregistered and keeps their delay.
  assign band_lag = band_distance >= 12'd2048;

  // Bank of the event, one-hot copies for the wide selects. Both banks are
  // compared in parallel and the select comes last. The compares take a
  // copy of their own, which keeps the wide configuration selects off the
  // step decisions.
  logic [1:0]  bank_select;
  logic [1:0]  compare_select;
  logic [62:0] own_event_windows;
  logic [13:0] own_event_offset;
  logic [13:0] band_event_offset;
  logic [1:0]  own_match;
  logic [1:0]  band_match;
  logic [1:0]  band_filled;
  logic [1:0]  windows_change;
  logic [1:0]  own_offset_change;
  logic [1:0]  band_offset_change;

  assign bank              = event_number[0];
  assign own_event_windows = ({63{bank_select[0]}} & own_windows[0]) | ({63{bank_select[1]}} & own_windows[1]);
  assign own_event_offset  = ({14{bank_select[0]}} & own_phi_offset[0]) | ({14{bank_select[1]}} & own_phi_offset[1]);
  assign band_event_offset = ({14{bank_select[0]}} & band_offset_copy[0]) | ({14{bank_select[1]}} & band_offset_copy[1]);

  for (genvar b = 0; b < 2; b++) begin : g_compare
    assign own_match[b]          = own_tag[b] == event_number;
    assign band_match[b]         = band_tag_copy[b] == event_number;
    assign band_filled[b]        = band_groups_copy[b] != 16'd0;
    assign windows_change[b]     = own_windows[b] != sent_windows;
    assign own_offset_change[b]  = own_phi_offset[b] != sent_own_offset;
    assign band_offset_change[b] = band_offset_copy[b] != sent_band_offset;
  end

  // Stored or dropped
  assign own_stored    = |(compare_select & own_match);
  assign band_stored   = |(compare_select & band_match);
  assign band_nonempty = |(compare_select & band_filled);

  // Configuration that the tile does not hold yet. A header pushed in the
  // cycle before is not yet in the sent registers.
  assign windows_differ     = |(compare_select & windows_change) & ~load_windows;
  assign own_offset_differ  = |(compare_select & own_offset_change) & ~load_own_offset;
  assign band_offset_differ = |(compare_select & band_offset_change) & ~load_band_offset;

  // Group search
  logic [3:0]             part_select;
  logic [3:0]             word_part;
  logic                   next_phase;
  logic                   next_bank;
  logic                   band_phase;
  logic [15:0]            part_groups;
  logic [15:0]            part_first;
  logic [3:0][15:0]       part_words;
  logic [15:0]            available_groups;
  logic [15:0]            group_onehot;
  logic [15:0]            left_groups;
  logic                   last_group;
  logic                   part_empty;
  logic [3:0]             group_index;
  logic [15:0]            first_bits;
  logic [15:0]            later_bits;
  logic [15:0]            group_bits;

  assign band_phase       = state[1];
  assign part_groups      = ({16{part_select[0]}} & own_groups[0])
                          | ({16{part_select[1]}} & own_groups[1])
                          | ({16{part_select[2]}} & band_groups_copy[0])
                          | ({16{part_select[3]}} & band_groups_copy[1]);
  assign part_first       = ({16{part_select[0]}} & own_first[0])
                          | ({16{part_select[1]}} & own_first[1])
                          | ({16{part_select[2]}} & band_first_copy[0])
                          | ({16{part_select[3]}} & band_first_copy[1]);
  assign part_empty       = part_first == 16'd0;
  assign available_groups = fresh ? part_groups : remaining_groups;
  assign group_onehot     = fresh ? part_first : remaining_first;
  assign left_groups      = available_groups & ~group_onehot;
  assign last_group       = left_groups == 16'd0;

  // The first group of a part and its bits come from registers. Later
  // groups are found a cycle ahead, and their word is taken from each map
  // first with the part chosen last, which keeps the part select off the
  // 1,024 map gates.
  always_comb begin
    group_index = 4'd0;
    for (int group = 0; group < 16; group++) begin
      group_index = group_index | ({4{group_onehot[group]}} & 4'(group));
    end
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      part_words[part] = 16'd0;
    end
    for (int group = 0; group < 16; group++) begin
      part_words[0] = part_words[0] | ({16{word_select[0][group]}} & own_map[0][group*16 +: 16]);
      part_words[1] = part_words[1] | ({16{word_select[1][group]}} & own_map[1][group*16 +: 16]);
      part_words[2] = part_words[2] | ({16{word_select[2][group]}} & band_map_copy[0][group*16 +: 16]);
      part_words[3] = part_words[3] | ({16{word_select[3][group]}} & band_map_copy[1][group*16 +: 16]);
    end
    first_bits = ({16{word_part[0]}} & own_first_word[0])
               | ({16{word_part[1]}} & own_first_word[1])
               | ({16{word_part[2]}} & band_word_copy[0])
               | ({16{word_part[3]}} & band_word_copy[1]);
    later_bits = 16'd0;
    for (int part = 0; part < 4; part++) begin
      later_bits = later_bits | ({16{word_part[part]}} & part_words[part]);
    end
    group_bits = fresh ? first_bits : later_bits;
  end

  // Step decisions, one queue entry a cycle
  logic queue_space;
  logic own_active;
  logic own_skip;
  logic band_active;
  logic band_skip;
  logic push_windows;
  logic push_own_offset;
  logic own_group_step;
  logic own_empty;
  logic push_own_group;
  logic push_band_offset;
  logic push_band_group;
  logic push_end;
  logic band_empty_finish;
  logic own_done;
  logic event_done;
  logic push;
  logic push_group;

  assign own_active  = (state == OWN_WAIT & own_ended & own_stored) | (state == OWN_PART);
  assign own_skip    = state == OWN_WAIT & own_ended & ~own_stored;
  assign band_active = (state == BAND_WAIT & band_ended & band_stored & band_nonempty) | (state == BAND_PART);
  assign band_skip   = state == BAND_WAIT & band_ended & ~(band_stored & band_nonempty);

  assign push_windows      = queue_space & own_active & windows_differ;
  assign push_own_offset   = queue_space & own_active & ~windows_differ & own_offset_differ;
  assign own_group_step    = queue_space & own_active & ~windows_differ & ~own_offset_differ;
  assign own_empty         = own_group_step & fresh & part_empty;
  assign push_own_group    = own_group_step & ~(fresh & part_empty);
  assign push_band_offset  = queue_space & band_active & band_offset_differ;
  assign push_band_group   = queue_space & band_active & ~band_offset_differ;
  assign push_end          = queue_space & band_skip;
  assign band_empty_finish = push_end & band_stored;

  assign own_done   = own_skip | own_empty | (push_own_group & last_group);
  assign event_done = push_end | (push_band_group & last_group);
  assign push_group = push_own_group | push_band_group;
  assign push       = push_windows | push_own_offset | push_group | push_band_offset | push_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= OWN_WAIT;
      event_number <= 12'd0;
      fresh        <= 1'b1;
    end else begin
      if (own_done) begin
        state <= BAND_WAIT;
      end else if (event_done) begin
        state <= OWN_WAIT;
      end else if (push_windows | push_own_offset | push_own_group) begin
        state <= OWN_PART;
      end else if (push_band_offset | push_band_group) begin
        state <= BAND_PART;
      end
      if (event_done) begin
        event_number <= event_number + 12'd1;
      end
      if (own_done | event_done) begin
        fresh <= 1'b1;
      end else if (push_group) begin
        fresh <= 1'b0;
      end
    end
  end

  // The lowest group left is found here, a cycle ahead of its use. Each map
  // gets its own copy of the select to keep the fan-out local.
  logic [15:0] left_first;
  logic        later_group_step;

  assign left_first = left_groups & (~left_groups + 16'd1);

  // These registers are read only after the first group of a part, so they
  // load on every cycle of a fresh part. After that the part is in a part
  // state, and the enable needs none of the event compares of a wait state.
  assign later_group_step = queue_space & (((state == OWN_PART) & ~windows_differ & ~own_offset_differ)
                                         | ((state == BAND_PART) & ~band_offset_differ));

  always_ff @(posedge clk) begin
    if (fresh | later_group_step) begin
      remaining_groups <= left_groups;
      remaining_first  <= left_first;
      for (int part = 0; part < 4; part++) begin
        word_select[part] <= left_first;
      end
    end
  end

  // Map of the part being searched, one-hot, kept apart from the event
  // number to spare the wide map select a fan-out tree
  assign next_phase = own_done | (band_phase & ~event_done);
  assign next_bank  = bank ^ event_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      part_select    <= 4'b0001;
      word_part      <= 4'b0001;
      bank_select    <= 2'b01;
      compare_select <= 2'b01;
    end else begin
      part_select[0]    <= ~next_phase & ~next_bank;
      part_select[1]    <= ~next_phase & next_bank;
      part_select[2]    <= next_phase & ~next_bank;
      part_select[3]    <= next_phase & next_bank;
      word_part[0]      <= ~next_phase & ~next_bank;
      word_part[1]      <= ~next_phase & next_bank;
      word_part[2]      <= next_phase & ~next_bank;
      word_part[3]      <= next_phase & next_bank;
      bank_select[0]    <= ~next_bank;
      bank_select[1]    <= next_bank;
      compare_select[0] <= ~next_bank;
      compare_select[1] <= next_bank;
    end
  end

  // What the tile last received, loaded one cycle after the push from the
  // snapshot, which holds still while its bank is busy. The next header of
  // the same kind is decided two cycles later at the earliest.
  logic sent_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_windows     <= 1'b0;
      load_own_offset  <= 1'b0;
      load_band_offset <= 1'b0;
    end else begin
      load_windows     <= push_windows;
      load_own_offset  <= push_own_offset;
      load_band_offset <= push_band_offset;
    end
  end

  idr_clock_gate u_sent_gate (
    .clk         (clk),
    .enable      (load_windows | load_own_offset | load_band_offset | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (sent_clk)
  );

  always_ff @(posedge sent_clk) begin
    if (!reset_n) begin
      sent_windows     <= 63'd0;
      sent_own_offset  <= 14'd0;
      sent_band_offset <= 14'd0;
    end else begin
      if (load_windows) begin
        sent_windows <= own_event_windows;
      end
      if (load_own_offset) begin
        sent_own_offset <= own_event_offset;
      end
      if (load_band_offset) begin
        sent_band_offset <= band_event_offset;
      end
    end
  end

  // ==========================================================================
  // Two-entry queue of headers and groups
  // ==========================================================================

  logic        item_header;
  logic [1:0]  item_kind;
  logic        item_band;
  logic        item_bank;
  logic        item_last_group;
  logic [3:0]  item_group;
  logic [15:0] item_bits;
  logic        item_last_bit;

  always_comb begin
    if (push_windows) begin
      item_kind = HEADER_WINDOWS;
    end else if (push_own_offset) begin
      item_kind = HEADER_OWN_OFFSET;
    end else if (push_band_offset) begin
      item_kind = HEADER_BAND_OFFSET;
    end else begin
      item_kind = HEADER_END;
    end
  end

  assign item_header     = ~push_group;
  assign item_band       = band_phase;
  assign item_bank       = bank;
  assign item_last_group = last_group;
  assign item_group      = group_index;
  assign item_bits       = group_bits;
  assign item_last_bit   = (group_bits & (group_bits - 16'd1)) == 16'd0;

  logic        head_valid;
  logic        head_header;
  logic [1:0]  head_kind;
  logic        head_band;
  logic        head_bank;
  logic        head_last_group;
  logic [3:0]  head_group;
  logic [15:0] head_bits;
  logic        head_last_bit;

  logic        tail_valid;
  logic        tail_header;
  logic [1:0]  tail_kind;
  logic        tail_band;
  logic        tail_bank;
  logic        tail_last_group;
  logic [3:0]  tail_group;
  logic [15:0] tail_bits;
  logic        tail_last_bit;
  logic        tail_full;

  // The step decisions take a copy of the tail flag of their own, which
  // keeps the wide tail load off their path.
  assign queue_space = ~tail_full;

  // Emit step. Whether the head holds at most one bit is kept as a flag
  // beside its bits, so that the pop and the queue enables start at flops.
  logic        permission;
  logic        emit;
  logic        pop;
  logic [15:0] bit_onehot;
  logic [15:0] bits_left;
  logic        left_last_bit;
  logic [3:0]  bit_index;
  logic        emit_end;
  logic        emit_last;

  assign permission    = band_permission[head_bank];
  assign emit          = head_valid & (head_header | ~head_band | permission);
  assign bit_onehot    = head_bits & (~head_bits + 16'd1);
  assign bits_left     = head_bits & ~bit_onehot;
  assign left_last_bit = (bits_left & (bits_left - 16'd1)) == 16'd0;
  assign pop           = emit & (head_header | head_last_bit);
  assign emit_end      = ~head_header & head_last_group & head_last_bit;
  assign emit_last     = head_header ? (head_kind == HEADER_END) : (head_band & emit_end);

  always_comb begin
    bit_index = 4'd0;
    for (int position = 0; position < 16; position++) begin
      bit_index = bit_index | ({4{bit_onehot[position]}} & 4'(position));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      tail_full  <= 1'b0;
    end else begin
      if (pop) begin
        head_valid <= tail_valid | push;
        tail_valid <= 1'b0;
        tail_full  <= 1'b0;
      end else if (push) begin
        head_valid <= 1'b1;
        tail_valid <= head_valid;
        tail_full  <= head_valid;
      end
    end
  end

  // An entry that is free or leaves takes the next one whether or not it
  // arrives, so that the late push reaches the valid flags alone. The
  // contents of an entry are never read while it is not valid.
  always_ff @(posedge clk) begin
    if (pop | ~head_valid) begin
      head_header     <= tail_valid ? tail_header : item_header;
      head_kind       <= tail_valid ? tail_kind : item_kind;
      head_band       <= tail_valid ? tail_band : item_band;
      head_bank       <= tail_valid ? tail_bank : item_bank;
      head_last_group <= tail_valid ? tail_last_group : item_last_group;
      head_group      <= tail_valid ? tail_group : item_group;
      head_bits       <= tail_valid ? tail_bits : item_bits;
      head_last_bit   <= tail_valid ? tail_last_bit : item_last_bit;
    end else if (emit) begin
      head_bits     <= bits_left;
      head_last_bit <= left_last_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (!tail_valid) begin
      tail_header     <= item_header;
      tail_kind       <= item_kind;
      tail_band       <= item_band;
      tail_bank       <= item_bank;
      tail_last_group <= item_last_group;
      tail_group      <= item_group;
      tail_bits       <= item_bits;
      tail_last_bit   <= item_last_bit;
    end
  end

  // ==========================================================================
  // Read register, sampled by the SRAM
  // ==========================================================================

  logic       first_pending;
  logic       read_valid;
  logic       read_header;
  logic       read_first;
  logic       read_band;
  logic       read_end;
  logic       read_last;
  logic       read_own;
  logic       read_from_band;
  logic       read_bank;
  logic [7:0] read_id;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_pending  <= 1'b1;
      read_valid     <= 1'b0;
      read_header    <= 1'b0;
      read_first     <= 1'b0;
      read_band      <= 1'b0;
      read_end       <= 1'b0;
      read_last      <= 1'b0;
      read_own       <= 1'b0;
      read_from_band <= 1'b0;
      read_bank      <= 1'b0;
      read_id        <= 8'd0;
    end else begin
      read_valid     <= emit;
      read_header    <= emit & head_header;
      read_first     <= emit & first_pending;
      read_band      <= emit & (head_header ? head_kind[1] : head_band);
      read_end       <= emit & emit_end;
      read_last      <= emit & emit_last;
      read_own       <= emit & ~head_header & ~head_band;
      read_from_band <= emit & ~head_header & head_band;
      if (emit) begin
        first_pending <= emit_last;
        read_bank     <= head_bank;
        read_id       <= head_header ? {6'd0, head_kind} : {head_group, bit_index};
      end
    end
  end

  // The reads of the next cycle, bank by bank, for the SRAM clock gates:
  // the inputs of read_own, read_from_band and read_bank
  assign own_read_ahead[0]  = emit & ~head_header & ~head_band & ~head_bank;
  assign own_read_ahead[1]  = emit & ~head_header & ~head_band & head_bank;
  assign band_read_ahead[0] = emit & ~head_header & head_band & ~head_bank;
  assign band_read_ahead[1] = emit & ~head_header & head_band & head_bank;

  assign read_address   = read_id;
  assign own_read[0]    = read_own & ~read_bank;
  assign own_read[1]    = read_own & read_bank;
  assign band_read[0]   = read_from_band & ~read_bank;
  assign band_read[1]   = read_from_band & read_bank;

  // Own part released at the edge that samples its last read, or one cycle
  // after the decision that the part is empty
  logic [1:0] own_empty_bank;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      own_empty_bank <= 2'd0;
    end else begin
      own_empty_bank <= {own_empty & bank, own_empty & ~bank};
    end
  end

  // Own release, one cycle ahead of the pending flag, for the band reader
  // of this sector. An empty own part is released a cycle later there.
  logic own_last_emit;

  assign own_last_emit  = emit & ~head_header & ~head_band & emit_end;
  assign own_release[0] = own_finish[0] | (own_last_emit & ~head_bank);
  assign own_release[1] = own_finish[1] | (own_last_emit & head_bank);

  assign own_finish[0]  = (own_read[0] & read_end) | own_empty_bank[0];
  assign own_finish[1]  = (own_read[1] & read_end) | own_empty_bank[1];

  // Finishes of the next cycle, for the banks' busy flags: the inputs of the
  // last read's registers, or the decision that a part is empty
  assign own_finish_ahead[0]  = (own_read_ahead[0] & emit_end) | (own_empty & ~bank);
  assign own_finish_ahead[1]  = (own_read_ahead[1] & emit_end) | (own_empty & bank);
  assign band_finish_ahead[0] = (band_read_ahead[0] & emit_end) | (band_empty_finish & ~bank);
  assign band_finish_ahead[1] = (band_read_ahead[1] & emit_end) | (band_empty_finish & bank);

  // ==========================================================================
  // Feeder register, in step with the SRAM output
  // ==========================================================================

  logic [63:0] header_word;
  logic        header_clk;

  always_comb begin
    case (read_id[1:0])
      HEADER_WINDOWS     : header_word = {1'b0, sent_windows};
      HEADER_OWN_OFFSET  : header_word = {50'd0, sent_own_offset};
      HEADER_BAND_OFFSET : header_word = {50'd0, sent_band_offset};
      default            : header_word = 64'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fd_valid       <= 1'b0;
      fd_header      <= 1'b0;
      fd_first       <= 1'b0;
      fd_band        <= 1'b0;
      fd_end         <= 1'b0;
      fd_last        <= 1'b0;
      fd_id          <= 8'd0;
      fd_own_select  <= 2'd0;
      fd_band_select <= 2'd0;
    end else begin
      fd_valid       <= read_valid;
      fd_header      <= read_header;
      fd_first       <= read_first;
      fd_band        <= read_band;
      fd_end         <= read_end;
      fd_last        <= read_last;
      fd_id          <= read_id;
      fd_own_select  <= own_read;
      fd_band_select <= band_read;
    end
  end

  idr_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (read_header | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    fd_header_data <= header_word;
  end

  // ==========================================================================
  // Wait limit
  // ==========================================================================

  logic        own_waiting;
  logic        band_waiting;
  logic        waiting;
  logic        wait_band_kind;
  logic [11:0] wait_cycles;
  logic        wait_limit;

  assign own_waiting  = (state == OWN_WAIT) & ~own_ended & band_ended & ~head_valid;
  assign band_waiting = ((state == BAND_WAIT) & ~band_ended & ~head_valid)
                      | (head_valid & ~head_header & head_band & ~permission);
  assign waiting      = own_waiting | band_waiting;
  assign wait_limit   = waiting & (band_waiting == wait_band_kind) & (wait_cycles == 12'hFFF);
  assign own_stall    = wait_limit & ~band_waiting;
  assign band_stall   = wait_limit & band_waiting;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_cycles    <= 12'd0;
      wait_band_kind <= 1'b0;
    end else if (!waiting) begin
      wait_cycles <= 12'd0;
    end else if (band_waiting != wait_band_kind) begin
      wait_cycles    <= 12'd1;
      wait_band_kind <= band_waiting;
    end else if (wait_cycles != 12'hFFF) begin
      wait_cycles <= wait_cycles + 12'd1;
    end
  end

endmodule
