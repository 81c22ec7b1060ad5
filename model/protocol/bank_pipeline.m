-- ----------------------------------------------------------------------------
-- bank_pipeline.m : cycle model of the writers, banks and readers
-- ----------------------------------------------------------------------------

const
  SECTORS  : 2;
  EVENTS   : 3;
  GROUPS   : 2;
  BITS     : 2;
  ADDRESSES: 4;
  INPUTS   : 7;

  -- one configuration word a link and run, between events
  CONFIGURE: true;
  CHOICES  : 49;

  -- Planted fault for the self-test, 0 in the real run
  -- 1 band reader takes the neighbour's count without the copy register
  -- 2 band permission ignores the own pending flag
  -- 3 write register loaded without the store decision, so that a dropped
  --   event writes its busy bank
  -- 4 band permission taken from the neighbour without its register
  -- 5 SRAM write in the cycle of the store decision, without its register
  FAULT    : 0;

type
  sector_t  : 0..SECTORS-1;
  bank_t    : 0..1;
  group_t   : 0..GROUPS-1;
  bit_t     : 0..BITS-1;
  address_t : 0..ADDRESSES-1;
  event_t   : 0..EVENTS;
  number_t  : 0..EVENTS-1;

  groups_t  : array [group_t] of boolean;
  bits_t    : array [bit_t] of boolean;
  map_t     : array [address_t] of boolean;

  state_t   : enum { OWN_WAIT, OWN_PART, BAND_WAIT, BAND_PART };
  kind_t    : enum { WINDOWS, OWN_OFFSET, BAND_OFFSET, END_HEADER };
  shape_t   : enum { EMPTY, WIDE, REPEAT };
  link_t    : enum { BEFORE_MARKER, BETWEEN, INSIDE };
  fate_t    : enum { STORED, DROPPED };
  part_t    : enum { START, OWN, BAND };

  -- each event as the specification defines it, kept for the checks until
  -- both tiles that use it are past it
  spec_s : record
    fate       : fate_t;
    windows    : boolean;
    phi_offset : boolean;
    valid      : map_t;
    band       : map_t;
  end;

  word_s : record
    candidate : boolean;
    id        : address_t;
    band      : boolean;
    last      : boolean;
  end;

  input_t : enum { IDLE, MARKER, ADVANCE, START_EMPTY, START_WIDE, START_REPEAT, CONFIG };

  receiver_s : record
    restarted    : boolean;
    in_event     : boolean;
    event_stored : boolean;
    event_count  : event_t;
    write_bank   : bank_t;
    windows      : boolean;
    phi_offset   : boolean;
    sram_write   : array [bank_t] of boolean;
    sram_id      : address_t;
    sram_data    : event_t;
  end;

  fitter_s : record
    phase    : link_t;
    shape    : shape_t;
    position   : 0..3;
    event      : event_t;
    configured : boolean;
  end;

  bank_s : record
    own_pending      : boolean;
    own_busy         : boolean;
    band_busy        : boolean;
    tag              : event_t;
    valid_map        : map_t;
    band_map         : map_t;
    valid_groups     : groups_t;
    valid_first      : groups_t;
    valid_first_word : bits_t;
    windows          : boolean;
    phi_offset       : boolean;
    data             : array [address_t] of event_t;
    read_data        : event_t;
    -- event held, for the checks
    label            : event_t;
  end;

  item_s : record
    header     : boolean;
    kind       : kind_t;
    band       : boolean;
    bank       : bank_t;
    last_group : boolean;
    group      : group_t;
    bits       : bits_t;
    last_bit   : boolean;
  end;

  reader_s : record
    -- copies of the band sector
    band_count_copy  : event_t;
    band_permission  : array [bank_t] of boolean;
    band_load        : array [bank_t] of boolean;
    band_tag_copy    : array [bank_t] of event_t;
    band_map_copy    : array [bank_t] of map_t;
    band_offset_copy : array [bank_t] of boolean;

    -- part sequence
    state            : state_t;
    event_number     : event_t;
    fresh            : boolean;
    remaining_groups : groups_t;
    remaining_first  : groups_t;
    select_band      : boolean;
    select_bank      : bank_t;
    sent_windows     : boolean;
    sent_own_offset  : boolean;
    sent_band_offset : boolean;
    load_windows     : boolean;
    load_own_offset  : boolean;
    load_band_offset : boolean;

    -- queue
    head_valid       : boolean;
    head             : item_s;
    tail_valid       : boolean;
    tail             : item_s;

    -- read register
    first_pending    : boolean;
    read_valid       : boolean;
    read_header      : boolean;
    read_first       : boolean;
    read_band        : boolean;
    read_end         : boolean;
    read_last        : boolean;
    read_own         : boolean;
    read_from_band   : boolean;
    read_bank        : bank_t;
    read_id          : address_t;
    own_empty_bank   : array [bank_t] of boolean;

    -- feeder register
    fd_valid         : boolean;
    fd_header        : boolean;
    fd_first         : boolean;
    fd_band          : boolean;
    fd_end           : boolean;
    fd_last          : boolean;
    fd_id            : address_t;
    fd_own_select    : array [bank_t] of boolean;
    fd_band_select   : array [bank_t] of boolean;
    fd_header_data   : boolean;
  end;

  -- what tile k has received, as the checker follows the stream
  tile_s : record
    event       : event_t;
    part        : part_t;
    last_id     : 0..ADDRESSES;
    windows     : boolean;
    own_offset  : boolean;
    band_offset : boolean;
  end;

  -- combinational outputs of one reader in the current cycle
  outputs_s : record
    own_read    : array [bank_t] of boolean;
    band_read   : array [bank_t] of boolean;
    own_finish  : array [bank_t] of boolean;
    own_release : array [bank_t] of boolean;
  end;

var
  fitter   : array [sector_t] of fitter_s;
  receiver : array [sector_t] of receiver_s;
  bank     : array [sector_t] of array [bank_t] of bank_s;
  reader   : array [sector_t] of reader_s;
  tile     : array [sector_t] of tile_s;
  spec     : array [sector_t] of array [number_t] of spec_s;

-- ============================================================================
-- Helpers
-- ============================================================================

function next(k : sector_t) : sector_t;
begin
  return (k + 1) % SECTORS;
end;

function previous(k : sector_t) : sector_t;
begin
  return (k + SECTORS - 1) % SECTORS;
end;

function address(g : group_t; i : bit_t) : address_t;
begin
  return g * BITS + i;
end;

function groups_any(x : groups_t) : boolean;
begin
  return exists g : group_t do x[g] end;
end;

function groups_lowest(x : groups_t) : groups_t;
var
  result : groups_t;
  found  : boolean;
begin
  found := false;
  for g : group_t do
    result[g] := x[g] & !found;
    if x[g] then
      found := true;
    end;
  end;
  return result;
end;

function groups_index(x : groups_t) : group_t;
var
  result : group_t;
begin
  result := 0;
  for g : group_t do
    if x[g] then
      result := g;
    end;
  end;
  return result;
end;

function bits_lowest(x : bits_t) : bits_t;
var
  result : bits_t;
  found  : boolean;
begin
  found := false;
  for i : bit_t do
    result[i] := x[i] & !found;
    if x[i] then
      found := true;
    end;
  end;
  return result;
end;

function bits_index(x : bits_t) : bit_t;
var
  result : bit_t;
begin
  result := 0;
  for i : bit_t do
    if x[i] then
      result := i;
    end;
  end;
  return result;
end;

function bits_at_most_one(x : bits_t) : boolean;
var
  count : 0..BITS;
begin
  count := 0;
  for i : bit_t do
    if x[i] then
      count := count + 1;
    end;
  end;
  return count <= 1;
end;

function map_groups(m : map_t) : groups_t;
var
  result : groups_t;
begin
  for g : group_t do
    result[g] := exists i : bit_t do m[address(g, i)] end;
  end;
  return result;
end;

function map_word(m : map_t; select : groups_t) : bits_t;
var
  result : bits_t;
begin
  for i : bit_t do
    result[i] := exists g : group_t do select[g] & m[address(g, i)] end;
  end;
  return result;
end;

-- Word p of an event of the given shape
function shape_word(s : shape_t; p : 0..3) : word_s;
var
  w : word_s;
begin
  w.candidate := true;
  w.band := false;
  w.last := false;
  w.id := 0;
  switch s
  case EMPTY:
    w.candidate := false;
    w.last := true;
  case WIDE:
    if p = 0 then
      w.id := 3;
      w.band := true;
    elsif p = 1 then
      w.id := 0;
      w.band := true;
    else
      w.id := 1;
      w.last := true;
    end;
  case REPEAT:
    if p = 0 then
      w.id := 2;
      w.band := true;
    elsif p = 1 then
      w.id := 2;
    else
      w.candidate := false;
      w.last := true;
    end;
  end;
  return w;
end;

-- ============================================================================
-- Reader outputs of the current cycle
-- ============================================================================

-- Last own read leaves the queue head. Own items never wait, so this needs
-- no permission.
function own_last_emit(k : sector_t) : boolean;
begin
  return reader[k].head_valid & !reader[k].head.header & !reader[k].head.band
       & reader[k].head.last_group & reader[k].head.last_bit;
end;

function own_release_now(k : sector_t; b : bank_t) : boolean;
var
  r : reader_s;
begin
  r := reader[k];
  return (r.read_own & r.read_bank = b & r.read_end) | r.own_empty_bank[b]
       | (own_last_emit(k) & r.head.bank = b);
end;

-- Emit step of the queue head
function head_emit(k : sector_t) : boolean;
var
  b : bank_t;
begin
  if !reader[k].head_valid then
    return false;
  end;
  if reader[k].head.header | !reader[k].head.band | FAULT = 2 then
    return true;
  end;
  b := reader[k].head.bank;
  if FAULT = 4 then
    return !bank[next(k)][b].own_pending | own_release_now(next(k), b);
  end;
  return reader[k].band_permission[b];
end;

function reader_outputs(k : sector_t) : outputs_s;
var
  o         : outputs_s;
  r         : reader_s;
  last_emit : boolean;
begin
  r := reader[k];
  last_emit := own_last_emit(k);
  for b : bank_t do
    o.own_read[b]    := r.read_own & r.read_bank = b;
    o.band_read[b]   := r.read_from_band & r.read_bank = b;
    o.own_finish[b]  := (o.own_read[b] & r.read_end) | r.own_empty_bank[b];
    o.own_release[b] := o.own_finish[b] | (last_emit & r.head.bank = b);
  end;
  return o;
end;

-- A bank is held by a reader while a read of it is queued or in flight
function reader_holds(k : sector_t; band : boolean; b : bank_t) : boolean;
var
  r : reader_s;
begin
  r := reader[k];
  return (r.head_valid & !r.head.header & r.head.band = band & r.head.bank = b)
       | (r.tail_valid & !r.tail.header & r.tail.band = band & r.tail.bank = b)
       | (!band & r.read_own & r.read_bank = b)
       | (band & r.read_from_band & r.read_bank = b);
end;

-- ============================================================================
-- Stream check at the feeder register
-- ============================================================================

procedure check_stream(k : sector_t);
var
  r         : reader_s;
  t         : tile_s;
  n         : event_t;
  b         : bank_t;
  own       : spec_s;
  neighbour : spec_s;
  own_kept  : boolean;
  band_kept : boolean;
  band_set  : map_t;
  band_any  : boolean;
  last_own  : 0..ADDRESSES;
  last_band : 0..ADDRESSES;
  data      : event_t;
  selects   : 0..4;
begin
  r := reader[k];
  if !r.fd_valid then
    return;
  end;
  t := tile[k];
  n := t.event;
  assert n < EVENTS "feeder word after the last event";
  b := n % 2;
  own := spec[k][n];
  own_kept := own.fate = STORED;
  band_kept := false;
  if r.fd_band then
    assert !isundefined(spec[next(k)][n].fate) "band part before the neighbour's event";
    neighbour := spec[next(k)][n];
    band_kept := neighbour.fate = STORED;
  end;

  -- spec contents of both parts
  band_any := false;
  last_own := ADDRESSES;
  last_band := ADDRESSES;
  for a : address_t do
    band_set[a] := band_kept & neighbour.valid[a] & neighbour.band[a];
    if own_kept & own.valid[a] then
      last_own := a;
    end;
    if band_set[a] then
      band_any := true;
      last_band := a;
    end;
  end;

  -- first word of the event, and the step from own to band part
  assert r.fd_first = (t.part = START) "fd_first not on the first word of the event";
  if t.part = START then
    t.part := OWN;
    t.last_id := ADDRESSES;
  end;
  if r.fd_band & t.part = OWN then
    if own_kept then
      assert own.windows = t.windows & own.phi_offset = t.own_offset "headers of a stored event missing";
    end;
    assert t.last_id = last_own "own part incomplete";
    t.part := BAND;
    t.last_id := ADDRESSES;
  end;

  if r.fd_header then
    switch r.fd_id
    case 0:
      assert t.part = OWN & t.last_id = ADDRESSES & own_kept "misplaced windows header";
      assert own.windows != t.windows & r.fd_header_data = own.windows "wrong windows header";
      t.windows := r.fd_header_data;
    case 1:
      assert t.part = OWN & t.last_id = ADDRESSES & own_kept "misplaced own offset header";
      assert own.windows = t.windows "own offset header before the windows header";
      assert own.phi_offset != t.own_offset & r.fd_header_data = own.phi_offset "wrong own offset header";
      t.own_offset := r.fd_header_data;
    case 2:
      assert t.part = BAND & t.last_id = ADDRESSES & band_any "misplaced band offset header";
      assert neighbour.phi_offset != t.band_offset & r.fd_header_data = neighbour.phi_offset
        "wrong band offset header";
      t.band_offset := r.fd_header_data;
    case 3:
      assert t.part = BAND & !band_any & r.fd_last & !r.fd_end "wrong end header";
    end;
  else
    data := EVENTS;
    selects := 0;
    for x : bank_t do
      if r.fd_own_select[x] then
        data := bank[k][x].read_data;
        selects := selects + 1;
      end;
      if r.fd_band_select[x] then
        data := bank[next(k)][x].read_data;
        selects := selects + 1;
      end;
    end;
    assert selects = 1 "feeder data select not one-hot";
    assert data = n "feeder word from another event";
    assert t.last_id = ADDRESSES | t.last_id < r.fd_id "candidates out of order";
    if t.part = OWN then
      assert own_kept & own.valid[r.fd_id] "own candidate not in the stored event";
      assert own.windows = t.windows & own.phi_offset = t.own_offset "own part without its headers";
      assert r.fd_end = (r.fd_id = last_own) & !r.fd_last "wrong flags on an own candidate";
    else
      assert band_set[r.fd_id] "band candidate not in the band map";
      assert neighbour.phi_offset = t.band_offset "band part without its offset header";
      assert r.fd_end = (r.fd_id = last_band) & r.fd_last = r.fd_end "wrong flags on a band candidate";
    end;
    t.last_id := r.fd_id;
  end;

  if r.fd_last then
    assert t.part = BAND "event ends without its band part";
    if !r.fd_header then
      assert t.last_id = last_band "band part incomplete";
    end;
    t.event := n + 1;
    t.part := START;
    t.last_id := ADDRESSES;
  end;
  tile[k] := t;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

procedure clock(input : array [sector_t] of input_t);
var
  word          : array [sector_t] of word_s;
  marker        : array [sector_t] of boolean;
  config        : array [sector_t] of 0..1;
  outputs       : array [sector_t] of outputs_s;
  event_start   : array [sector_t] of array [bank_t] of boolean;
  word_write    : array [sector_t] of array [bank_t] of boolean;
  sram_write    : array [sector_t] of array [bank_t] of boolean;
  bank_active   : array [sector_t] of array [bank_t] of boolean;
  first_word    : array [sector_t] of boolean;
  end_word      : array [sector_t] of boolean;
  selected_free : array [sector_t] of boolean;
  old_bank      : array [sector_t] of array [bank_t] of bank_s;
  old_receiver  : array [sector_t] of receiver_s;
  r             : reader_s;
  x             : reader_s;
  s             : sector_t;
  f             : fitter_s;
  w             : word_s;
  link_event    : boolean;
  candidate     : boolean;
  requests      : 0..3;

  -- reader step signals
  own_ended, band_ended, own_stored, band_stored, band_nonempty : boolean;
  windows_differ, own_offset_differ, band_offset_differ : boolean;
  band_phase, part_empty, last_group, queue_space : boolean;
  own_active, own_skip, band_active, band_skip : boolean;
  push_windows, push_own_offset, own_group_step, own_empty, push_own_group : boolean;
  push_band_offset, push_band_group, push_end, band_empty_finish : boolean;
  own_done, event_done, push_group, push, later_group_step : boolean;
  emit, pop, emit_end, emit_last, next_phase : boolean;
  next_bank, bank_index : bank_t;
  part_groups, part_first, available_groups, group_onehot, left_groups, left_first : groups_t;
  group_bits, bit_onehot, bits_left : bits_t;
  item : item_s;
  header_word : boolean;
  emits : array [sector_t] of boolean;
  own_finish_ahead, band_finish_ahead : array [sector_t] of array [bank_t] of boolean;
  accessed : boolean;
begin
  -- Link words from the fitters
  for k : sector_t do
    f := fitter[k];
    marker[k] := false;
    config[k] := 0;
    w.candidate := false;
    w.last := false;
    w.band := false;
    w.id := 0;
    switch input[k]
    case IDLE:
    case MARKER:
      marker[k] := true;
      f.phase := BETWEEN;
      f.event := 0;
    case CONFIG:
      config[k] := 1;
      f.configured := true;
    case START_EMPTY, START_WIDE, START_REPEAT:
      switch input[k]
      case START_EMPTY: f.shape := EMPTY;
      case START_WIDE:  f.shape := WIDE;
      else              f.shape := REPEAT;
      end;
      f.position := 0;
      w := shape_word(f.shape, 0);
      f.phase := INSIDE;
    case ADVANCE:
      f.position := f.position + 1;
      w := shape_word(f.shape, f.position);
    end;
    if w.last then
      f.phase := BETWEEN;
      f.event := f.event + 1;
      undefine f.shape;
      undefine f.position;
    end;
    word[k] := w;
    fitter[k] := f;
  end;

  -- Stream check on the feeder register of this cycle
  for k : sector_t do
    check_stream(k);
  end;

  for k : sector_t do
    outputs[k] := reader_outputs(k);
    emits[k] := head_emit(k);
  end;

  -- Receivers
  for k : sector_t do
    old_receiver[k] := receiver[k];
    for b : bank_t do
      old_bank[k][b] := bank[k][b];
    end;
  end;

  for k : sector_t do
    w := word[k];
    link_event := w.candidate | w.last;
    first_word[k] := receiver[k].restarted & link_event & !receiver[k].in_event;
    end_word[k] := receiver[k].restarted & link_event & w.last;
    selected_free[k] := !bank[k][receiver[k].write_bank].own_busy & !bank[k][receiver[k].write_bank].band_busy;
    for b : bank_t do
      bank_active[k][b] := receiver[k].restarted & link_event & receiver[k].write_bank = b;
      event_start[k][b] := bank_active[k][b] & !receiver[k].in_event & selected_free[k];
      if first_word[k] then
        candidate := selected_free[k];
      else
        candidate := receiver[k].event_stored;
      end;
      word_write[k][b] := receiver[k].restarted & w.candidate & candidate & receiver[k].write_bank = b;
      if FAULT = 5 then
        sram_write[k][b] := word_write[k][b];
      else
        sram_write[k][b] := receiver[k].sram_write[b];
      end;
    end;

    -- Spec fate of the event, its snapshot and its contents
    if first_word[k] then
      if selected_free[k] then
        spec[k][receiver[k].event_count].fate := STORED;
      else
        spec[k][receiver[k].event_count].fate := DROPPED;
      end;
      spec[k][receiver[k].event_count].windows := receiver[k].windows;
      spec[k][receiver[k].event_count].phi_offset := receiver[k].phi_offset;
      for a : address_t do
        spec[k][receiver[k].event_count].valid[a] := false;
        spec[k][receiver[k].event_count].band[a] := false;
      end;
    end;
    if receiver[k].restarted & word[k].candidate & candidate then
      spec[k][receiver[k].event_count].valid[word[k].id] := true;
      spec[k][receiver[k].event_count].band[word[k].id] := word[k].band;
    end;
  end;

  -- Port of each bank at the SRAM access, one requester a cycle
  for k : sector_t do
    for b : bank_t do
      requests := 0;
      if sram_write[k][b] then requests := requests + 1; end;
      if outputs[k].own_read[b] then requests := requests + 1; end;
      if outputs[previous(k)].band_read[b] then requests := requests + 1; end;
      if sram_write[k][b] then
        assert !reader_holds(k, false, b) & !reader_holds(previous(k), true, b)
          "write to a bank that a reader still reads";
      end;
      assert requests <= 1 "two requests on one SRAM port in a cycle";
    end;
  end;

  -- Banks
  for k : sector_t do
    for b : bank_t do
      w := word[k];

      -- own pending flag and tag
      if event_start[k][b] then
        bank[k][b].own_pending := true;
        bank[k][b].tag := receiver[k].event_count;
        bank[k][b].windows := receiver[k].windows;
        bank[k][b].phi_offset := receiver[k].phi_offset;
        bank[k][b].label := fitter[k].event - (w.last ? 1 : 0);
        -- Words of earlier events stay in the SRAM. They are left undefined
        -- here, so that a read of one stops the run.
        for a : address_t do
          bank[k][b].valid_map[a] := false;
          bank[k][b].band_map[a] := false;
          undefine bank[k][b].data[a];
        end;
        for g : group_t do
          bank[k][b].valid_groups[g] := false;
        end;
      elsif outputs[k].own_finish[b] then
        bank[k][b].own_pending := false;
      end;

      -- maps, groups and first group
      if word_write[k][b] then
        bank[k][b].valid_map[w.id] := true;
        bank[k][b].band_map[w.id] := w.band;
        bank[k][b].valid_groups[w.id / BITS] := true;
      end;
      if event_start[k][b]
         | (word_write[k][b]
            & !(exists g : group_t do old_bank[k][b].valid_first[g] & g <= w.id / BITS end)) then
        for g : group_t do
          bank[k][b].valid_first[g] := word_write[k][b] & g = w.id / BITS;
        end;
        for i : bit_t do
          bank[k][b].valid_first_word[i] := word_write[k][b] & i = w.id % BITS;
        end;
      elsif word_write[k][b] & old_bank[k][b].valid_first[w.id / BITS] then
        bank[k][b].valid_first_word[w.id % BITS] := true;
      end;

      -- SRAM, written from the receiver's write register. The read register
      -- of the macro is left undefined after an idle cycle, so that a use of
      -- a stale read stops the run.
      accessed := sram_write[k][b] | outputs[k].own_read[b] | outputs[previous(k)].band_read[b];
      if !accessed then
        undefine bank[k][b].read_data;
      end;
      if sram_write[k][b] then
        undefine bank[k][b].read_data;
        if FAULT = 5 then
          bank[k][b].data[w.id] := fitter[k].event - (w.last ? 1 : 0);
        else
          bank[k][b].data[receiver[k].sram_id] := receiver[k].sram_data;
        end;
      elsif outputs[k].own_read[b] then
        bank[k][b].read_data := old_bank[k][b].data[reader[k].read_id];
      elsif outputs[previous(k)].band_read[b] then
        bank[k][b].read_data := old_bank[k][b].data[reader[previous(k)].read_id];
      end;
    end;
  end;

  -- Receiver registers
  for k : sector_t do
    if marker[k] then
      assert !receiver[k].restarted "second marker";
      receiver[k].restarted := true;
    end;
    -- one configuration word stands for a change of windows and offset
    if receiver[k].restarted & config[k] = 1 then
      receiver[k].windows := !receiver[k].windows;
      receiver[k].phi_offset := !receiver[k].phi_offset;
    end;
    if end_word[k] then
      receiver[k].in_event := false;
      receiver[k].event_count := receiver[k].event_count + 1;
      receiver[k].write_bank := 1 - receiver[k].write_bank;
    elsif first_word[k] then
      receiver[k].in_event := true;
    end;
    if first_word[k] then
      receiver[k].event_stored := selected_free[k];
    end;

    -- SRAM write register, ID and data undefined when no write follows
    for b : bank_t do
      if FAULT = 3 then
        receiver[k].sram_write[b] := receiver[k].restarted & word[k].candidate & receiver[k].write_bank = b;
      else
        receiver[k].sram_write[b] := word_write[k][b];
      end;
    end;
    if receiver[k].sram_write[0] | receiver[k].sram_write[1] then
      receiver[k].sram_id := word[k].id;
      receiver[k].sram_data := fitter[k].event - (word[k].last ? 1 : 0);
    else
      undefine receiver[k].sram_id;
      undefine receiver[k].sram_data;
    end;
  end;

  -- Readers
  for k : sector_t do
    r := reader[k];
    x := r;
    s := next(k);

    own_ended := old_receiver[k].event_count != r.event_number;
    if FAULT = 1 then
      band_ended := old_receiver[s].event_count != r.event_number;
    else
      band_ended := r.band_count_copy != r.event_number;
    end;
    bank_index := r.event_number % 2;
    own_stored := old_bank[k][r.select_bank].tag = r.event_number;
    band_stored := r.band_tag_copy[r.select_bank] = r.event_number;
    band_nonempty := groups_any(map_groups(r.band_map_copy[r.select_bank]));
    windows_differ := old_bank[k][r.select_bank].windows != r.sent_windows & !r.load_windows;
    own_offset_differ := old_bank[k][r.select_bank].phi_offset != r.sent_own_offset & !r.load_own_offset;
    band_offset_differ := r.band_offset_copy[r.select_bank] != r.sent_band_offset & !r.load_band_offset;

    band_phase := r.state = BAND_WAIT | r.state = BAND_PART;
    if r.select_band then
      part_groups := map_groups(r.band_map_copy[r.select_bank]);
      part_first := groups_lowest(part_groups);
    else
      part_groups := old_bank[k][r.select_bank].valid_groups;
      part_first := old_bank[k][r.select_bank].valid_first;
    end;
    part_empty := !groups_any(part_first);
    if r.fresh then
      available_groups := part_groups;
      group_onehot := part_first;
    else
      available_groups := r.remaining_groups;
      group_onehot := r.remaining_first;
    end;
    for g : group_t do
      left_groups[g] := available_groups[g] & !group_onehot[g];
    end;
    last_group := !groups_any(left_groups);
    left_first := groups_lowest(left_groups);

    if r.fresh then
      if r.select_band then
        group_bits := map_word(r.band_map_copy[r.select_bank], part_first);
      else
        group_bits := old_bank[k][r.select_bank].valid_first_word;
      end;
    else
      if r.select_band then
        group_bits := map_word(r.band_map_copy[r.select_bank], r.remaining_first);
      else
        group_bits := map_word(old_bank[k][r.select_bank].valid_map, r.remaining_first);
      end;
    end;

    queue_space := !r.tail_valid;
    own_active := (r.state = OWN_WAIT & own_ended & own_stored) | r.state = OWN_PART;
    own_skip := r.state = OWN_WAIT & own_ended & !own_stored;
    band_active := (r.state = BAND_WAIT & band_ended & band_stored & band_nonempty) | r.state = BAND_PART;
    band_skip := r.state = BAND_WAIT & band_ended & !(band_stored & band_nonempty);

    -- decisions against the spec fate
    if r.state = OWN_WAIT & own_ended then
      assert own_stored = (spec[k][r.event_number].fate = STORED) "own reader misjudges a drop";
    end;
    if r.state = BAND_WAIT & band_ended then
      assert band_stored = (spec[s][r.event_number].fate = STORED) "band reader misjudges a drop";
      if band_stored then
        assert old_bank[s][bank_index].label = r.event_number "band copy from another event";
        for a : address_t do
          assert r.band_map_copy[bank_index][a]
                 = (spec[s][r.event_number].valid[a] & spec[s][r.event_number].band[a])
            "band map copy stale at the decision";
        end;
      end;
    end;
    if r.state = OWN_WAIT & own_ended & own_stored then
      assert old_bank[k][bank_index].valid_map = spec[k][r.event_number].valid
        "own map differs from the stored event";
    end;

    push_windows := queue_space & own_active & windows_differ;
    push_own_offset := queue_space & own_active & !windows_differ & own_offset_differ;
    own_group_step := queue_space & own_active & !windows_differ & !own_offset_differ;
    own_empty := own_group_step & r.fresh & part_empty;
    push_own_group := own_group_step & !(r.fresh & part_empty);
    push_band_offset := queue_space & band_active & band_offset_differ;
    push_band_group := queue_space & band_active & !band_offset_differ;
    push_end := queue_space & band_skip;
    band_empty_finish := push_end & band_stored;

    own_done := own_skip | own_empty | (push_own_group & last_group);
    event_done := push_end | (push_band_group & last_group);
    push_group := push_own_group | push_band_group;
    push := push_windows | push_own_offset | push_group | push_band_offset | push_end;

    if own_done then
      x.state := BAND_WAIT;
    elsif event_done then
      x.state := OWN_WAIT;
    elsif push_windows | push_own_offset | push_own_group then
      x.state := OWN_PART;
    elsif push_band_offset | push_band_group then
      x.state := BAND_PART;
    end;
    if event_done then
      x.event_number := r.event_number + 1;
    end;
    if own_done | event_done then
      x.fresh := true;
    elsif push_group then
      x.fresh := false;
    end;

    later_group_step := queue_space
      & ((r.state = OWN_PART & !windows_differ & !own_offset_differ)
         | (r.state = BAND_PART & !band_offset_differ));
    if r.fresh | later_group_step then
      x.remaining_groups := left_groups;
      x.remaining_first := left_first;
    end;

    next_phase := own_done | (band_phase & !event_done);
    next_bank := event_done ? 1 - bank_index : bank_index;
    x.select_band := next_phase;
    x.select_bank := next_bank;

    x.load_windows := push_windows;
    x.load_own_offset := push_own_offset;
    x.load_band_offset := push_band_offset;
    if r.load_windows then
      x.sent_windows := old_bank[k][r.select_bank].windows;
    end;
    if r.load_own_offset then
      x.sent_own_offset := old_bank[k][r.select_bank].phi_offset;
    end;
    if r.load_band_offset then
      x.sent_band_offset := r.band_offset_copy[r.select_bank];
    end;

    -- queue item
    item.header := !push_group;
    if push_windows then
      item.kind := WINDOWS;
    elsif push_own_offset then
      item.kind := OWN_OFFSET;
    elsif push_band_offset then
      item.kind := BAND_OFFSET;
    else
      item.kind := END_HEADER;
    end;
    item.band := band_phase;
    item.bank := bank_index;
    item.last_group := last_group;
    item.group := groups_index(group_onehot);
    item.bits := group_bits;
    item.last_bit := bits_at_most_one(group_bits);
    if item.header then
      undefine item.last_group;
      undefine item.group;
      undefine item.bits;
      undefine item.last_bit;
    else
      undefine item.kind;
    end;

    -- emit step
    emit := emits[k];
    pop := false;
    emit_end := false;
    emit_last := false;
    if r.head_valid then
      pop := emit & (r.head.header | r.head.last_bit);
      if !r.head.header then
        bit_onehot := bits_lowest(r.head.bits);
        for i : bit_t do
          bits_left[i] := r.head.bits[i] & !bit_onehot[i];
        end;
        emit_end := r.head.last_group & r.head.last_bit;
        emit_last := r.head.band & emit_end;
      else
        emit_last := r.head.kind = END_HEADER;
      end;
    end;

    -- finishes of the next cycle
    for b : bank_t do
      own_finish_ahead[k][b] := (emit & !r.head.header & !r.head.band & r.head.bank = b & emit_end)
                              | (own_empty & bank_index = b);
      band_finish_ahead[k][b] := (emit & !r.head.header & r.head.band & r.head.bank = b & emit_end)
                               | (band_empty_finish & bank_index = b);
    end;

    -- queue registers
    if pop then
      x.head_valid := r.tail_valid | push;
      x.tail_valid := false;
    elsif push then
      x.head_valid := true;
      x.tail_valid := r.head_valid;
    end;
    if pop | !r.head_valid then
      if r.tail_valid then
        x.head := r.tail;
      else
        x.head := item;
      end;
    elsif emit then
      x.head.bits := bits_left;
      x.head.last_bit := bits_at_most_one(bits_left);
    end;
    if !r.tail_valid then
      x.tail := item;
    end;

    -- read register
    x.read_valid := emit;
    x.read_first := emit & r.first_pending;
    x.read_end := emit & emit_end;
    x.read_last := emit & emit_last;
    if emit then
      x.read_header := r.head.header;
      x.read_own := !r.head.header & !r.head.band;
      x.read_from_band := !r.head.header & r.head.band;
      if r.head.header then
        x.read_band := r.head.kind = BAND_OFFSET | r.head.kind = END_HEADER;
        switch r.head.kind
        case WINDOWS:     x.read_id := 0;
        case OWN_OFFSET:  x.read_id := 1;
        case BAND_OFFSET: x.read_id := 2;
        else              x.read_id := 3;
        end;
      else
        x.read_band := r.head.band;
        x.read_id := address(r.head.group, bits_index(bit_onehot));
      end;
      x.first_pending := emit_last;
      x.read_bank := r.head.bank;
    else
      x.read_header := false;
      x.read_own := false;
      x.read_from_band := false;
      x.read_band := false;
    end;
    for b : bank_t do
      x.own_empty_bank[b] := own_empty & bank_index = b;
    end;

    -- feeder register
    x.fd_valid := r.read_valid;
    x.fd_header := r.read_header;
    x.fd_first := r.read_first;
    x.fd_band := r.read_band;
    x.fd_end := r.read_end;
    x.fd_last := r.read_last;
    if r.read_valid then
      x.fd_id := r.read_id;
    else
      undefine x.fd_id;
    end;
    x.fd_own_select := outputs[k].own_read;
    x.fd_band_select := outputs[k].band_read;
    if r.read_header then
      switch r.read_id
      case 0: header_word := r.sent_windows;
      case 1: header_word := r.sent_own_offset;
      case 2: header_word := r.sent_band_offset;
      else    header_word := false;
      end;
      x.fd_header_data := header_word;
    else
      undefine x.fd_header_data;
    end;

    -- copies of the band sector
    x.band_count_copy := old_receiver[s].event_count;
    for b : bank_t do
      x.band_permission[b] := !old_bank[s][b].own_pending | outputs[s].own_release[b];
      if FAULT = 4 then
        x.band_permission[b] := !old_bank[s][b].own_pending;
      end;
      x.band_load[b] := bank_active[s][b];
    end;
    if r.band_load[0] | r.band_load[1] then
      for b : bank_t do
        x.band_tag_copy[b] := old_bank[s][b].tag;
        x.band_map_copy[b] := old_bank[s][b].band_map;
        x.band_offset_copy[b] := old_bank[s][b].phi_offset;
      end;
    end;

    -- fields that nothing reads until they are loaded again
    if !x.head_valid then
      undefine x.head;
    end;
    if !x.tail_valid then
      undefine x.tail;
    end;
    if !x.read_valid then
      undefine x.read_bank;
      undefine x.read_id;
    end;
    if x.fresh then
      undefine x.remaining_groups;
      undefine x.remaining_first;
    end;

    reader[k] := x;
  end;

  -- Busy flags. They are updated after the readers, whose step signals
  -- give the finishes of the next cycle.
  for k : sector_t do
    for b : bank_t do
      if event_start[k][b] then
        bank[k][b].own_busy := true;
        bank[k][b].band_busy := true;
      else
        if own_finish_ahead[k][b] then
          bank[k][b].own_busy := false;
        end;
        if band_finish_ahead[previous(k)][b] then
          bank[k][b].band_busy := false;
        end;
      end;
    end;
  end;

  -- Spec entries are dropped once both readers and tiles are past them
  for k : sector_t do
    for n : number_t do
      if reader[k].event_number > n & reader[previous(k)].event_number > n
         & tile[k].event > n & tile[previous(k)].event > n then
        undefine spec[k][n];
      end;
    end;
  end;
end;

-- ============================================================================
-- Fitter choices
-- ============================================================================

function input_of(n : 0..INPUTS-1) : input_t;
begin
  switch n
  case 0: return IDLE;
  case 1: return MARKER;
  case 2: return ADVANCE;
  case 3: return START_EMPTY;
  case 4: return START_WIDE;
  case 5: return START_REPEAT;
  else    return CONFIG;
  end;
end;

-- Events started on link k. A link starts an event only when every link
-- that has restarted has started the one before, which keeps the links less
-- than one event apart.
function started(k : sector_t) : event_t;
begin
  if fitter[k].phase = INSIDE then
    return fitter[k].event + 1;
  end;
  return fitter[k].event;
end;

function legal(k : sector_t; input : input_t) : boolean;
begin
  switch fitter[k].phase
  case BEFORE_MARKER:
    return input = IDLE | input = MARKER;
  case INSIDE:
    return input = ADVANCE;
  else
    switch input
    case IDLE:
      return true;
    case CONFIG:
      return CONFIGURE & !fitter[k].configured;
    case START_EMPTY, START_WIDE, START_REPEAT:
      return fitter[k].event < EVENTS
           & forall j : sector_t do
               fitter[j].phase = BEFORE_MARKER | started(j) >= fitter[k].event
             end;
    else
      return false;
    end;
  end;
end;

function decode(choice : 0..CHOICES-1; k : sector_t) : input_t;
var
  c : 0..CHOICES-1;
begin
  c := choice;
  for j : sector_t do
    if j < k then
      c := c / INPUTS;
    end;
  end;
  return input_of(c % INPUTS);
end;

-- ============================================================================
-- Reset and the clock rule
-- ============================================================================

-- Values after the shortest reset. Maps, groups and SRAM words are not reset
-- and hold stale contents, taken here as every address valid and in band
-- with a label that no event of the run carries.
procedure reset();
begin
  for k : sector_t do
    fitter[k].phase := BEFORE_MARKER;
    fitter[k].event := EVENTS;
    fitter[k].configured := false;
    undefine fitter[k].shape;
    undefine fitter[k].position;

    receiver[k].restarted := false;
    receiver[k].in_event := false;
    receiver[k].event_stored := false;
    receiver[k].event_count := 0;
    receiver[k].write_bank := 0;
    receiver[k].windows := false;
    receiver[k].phi_offset := false;
    for b : bank_t do
      receiver[k].sram_write[b] := false;
    end;
    undefine receiver[k].sram_id;
    undefine receiver[k].sram_data;

    for b : bank_t do
      bank[k][b].own_pending := false;
      bank[k][b].own_busy := false;
      bank[k][b].band_busy := false;
      bank[k][b].tag := 0;
      for a : address_t do
        bank[k][b].valid_map[a] := true;
        bank[k][b].band_map[a] := true;
        bank[k][b].data[a] := EVENTS;
      end;
      for g : group_t do
        bank[k][b].valid_groups[g] := true;
        bank[k][b].valid_first[g] := g = 0;
      end;
      for i : bit_t do
        bank[k][b].valid_first_word[i] := true;
      end;
      bank[k][b].windows := false;
      bank[k][b].phi_offset := false;
      undefine bank[k][b].read_data;
      undefine bank[k][b].label;
    end;

    reader[k].band_count_copy := 0;
    for b : bank_t do
      reader[k].band_permission[b] := true;
      reader[k].band_load[b] := true;
      reader[k].band_tag_copy[b] := 0;
      for a : address_t do
        reader[k].band_map_copy[b][a] := true;
      end;
      reader[k].band_offset_copy[b] := false;
      reader[k].own_empty_bank[b] := false;
      reader[k].fd_own_select[b] := false;
      reader[k].fd_band_select[b] := false;
    end;
    reader[k].state := OWN_WAIT;
    reader[k].event_number := 0;
    reader[k].fresh := true;
    undefine reader[k].remaining_groups;
    undefine reader[k].remaining_first;
    reader[k].select_band := false;
    reader[k].select_bank := 0;
    reader[k].sent_windows := false;
    reader[k].sent_own_offset := false;
    reader[k].sent_band_offset := false;
    reader[k].load_windows := false;
    reader[k].load_own_offset := false;
    reader[k].load_band_offset := false;
    reader[k].head_valid := false;
    undefine reader[k].head;
    reader[k].tail_valid := false;
    undefine reader[k].tail;
    reader[k].first_pending := true;
    reader[k].read_valid := false;
    reader[k].read_header := false;
    reader[k].read_first := false;
    reader[k].read_band := false;
    reader[k].read_end := false;
    reader[k].read_last := false;
    reader[k].read_own := false;
    reader[k].read_from_band := false;
    undefine reader[k].read_bank;
    undefine reader[k].read_id;
    reader[k].fd_valid := false;
    reader[k].fd_header := false;
    reader[k].fd_first := false;
    reader[k].fd_band := false;
    reader[k].fd_end := false;
    reader[k].fd_last := false;
    undefine reader[k].fd_id;
    undefine reader[k].fd_header_data;

    tile[k].event := 0;
    tile[k].part := START;
    tile[k].last_id := ADDRESSES;
    tile[k].windows := false;
    tile[k].own_offset := false;
    tile[k].band_offset := false;

    undefine spec[k];
  end;
end;

function complete() : boolean;
begin
  return forall k : sector_t do
           fitter[k].phase = BETWEEN & fitter[k].event = EVENTS & tile[k].event = EVENTS
         end;
end;

startstate "reset"
begin
  reset();
end;

ruleset choice : 0..CHOICES-1 do
  rule "clock"
    forall k : sector_t do legal(k, decode(choice, k)) end
  ==>
  var
    input : array [sector_t] of input_t;
  begin
    for k : sector_t do
      input[k] := decode(choice, k);
    end;
    clock(input);
  end;
endruleset;

-- A complete run is followed by a reset, so that the end of a run is not
-- taken as a deadlock
rule "reset after a complete run"
  complete()
==>
begin
  reset();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "readers never pass the sectors they read"
  forall k : sector_t do
    reader[k].event_number <= receiver[k].event_count
    & reader[k].event_number <= receiver[next(k)].event_count
    & tile[k].event <= reader[k].event_number
  end;

invariant "a busy bank holds a stored event"
  forall k : sector_t do
    forall b : bank_t do
      (bank[k][b].own_pending | bank[k][b].own_busy | bank[k][b].band_busy)
        -> (!isundefined(bank[k][b].label) & bank[k][b].label = bank[k][b].tag)
    end
  end;

invariant "a bank that both readers are past is free"
  forall k : sector_t do
    forall b : bank_t do
      (reader[k].event_number > bank[k][b].tag & reader[previous(k)].event_number > bank[k][b].tag
       & !reader_holds(k, false, b) & !reader_holds(previous(k), true, b))
        -> (!bank[k][b].own_busy & !bank[k][b].band_busy)
    end
  end;
