-- ----------------------------------------------------------------------------
-- bank_messages.m : message model of the sector bank protocol
-- ----------------------------------------------------------------------------

const
  SECTORS  : 2;
  IDS      : 1;
  WORDS    : 1;
  EVENTS   : 3;
  SKEW     : 1;

  -- Planted fault for the self-test, 0 in the real run
  -- 1 writer stores into a busy bank
  -- 2 own reader takes every ended event as stored
  -- 3 band reader skips the wait for the own part
  -- 4 a dropped event is not counted
  -- 5 receiver accepts words before the restart marker
  FAULT    : 0;

type
  sector_t  : 0..SECTORS-1;
  bank_t    : 0..1;
  id_t      : 0..IDS-1;
  cursor_t  : 0..IDS;
  event_t   : 0..EVENTS;
  number_t  : 0..EVENTS-1;
  words_t   : 0..WORDS;

  fate_t       : enum { STORED, DROPPED };
  link_phase_t : enum { BEFORE_MARKER, BETWEEN, INSIDE };
  phase_t      : enum { OWN_WAIT, OWN_PART, BAND_WAIT, BAND_PART };

  bank_s : record
    tag          : event_t;
    own_pending  : boolean;
    band_pending : boolean;
    valid        : array [id_t] of boolean;
    band         : array [id_t] of boolean;
    data         : array [id_t] of event_t;
  end;

  receiver_s : record
    restarted : boolean;
    in_event  : boolean;
    stored    : boolean;
    count     : event_t;
    stall     : boolean;
  end;

  link_s : record
    phase : link_phase_t;
    event : event_t;
    words : words_t;
  end;

  -- Reader k's copy of the state of sector k+1. A state message renews it
  -- whole, at any time after the state changed.
  view_s : record
    count    : event_t;
    tag      : array [bank_t] of event_t;
    own_done : array [bank_t] of boolean;
  end;

  reader_s : record
    phase  : phase_t;
    event  : event_t;
    cursor : cursor_t;
    view   : view_s;
  end;

var
  link      : array [sector_t] of link_s;
  receiver  : array [sector_t] of receiver_s;
  bank      : array [sector_t] of array [bank_t] of bank_s;
  reader    : array [sector_t] of reader_s;

  -- checker state
  fate      : array [sector_t] of array [number_t] of fate_t;
  duplicate : boolean;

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

-- Each link sends EVENTS events after its marker and then stops. A link
-- starts an event only when no link that has restarted is SKEW events behind.
function start_allowed(k : sector_t) : boolean;
begin
  return link[k].event < EVENTS
       & forall j : sector_t do
           link[j].phase = BEFORE_MARKER | link[j].event + SKEW > link[k].event
         end;
end;

-- Fate entries are kept only while a reader can still ask for them
procedure retire(k : sector_t; n : number_t);
begin
  if reader[k].event > n & reader[previous(k)].event > n then
    undefine fate[k][n];
  end;
end;

-- Writer of sector k owns bank b while it stores an event there
function writer_owns(k : sector_t; b : bank_t) : boolean;
begin
  return receiver[k].in_event & receiver[k].stored & receiver[k].count % 2 = b;
end;

function own_reading(k : sector_t; b : bank_t) : boolean;
begin
  return reader[k].phase = OWN_PART & reader[k].event % 2 = b;
end;

-- The band reader holds the port once the own release is in its copy
function band_reading(k : sector_t; b : bank_t) : boolean;
begin
  return reader[previous(k)].phase = BAND_PART & reader[previous(k)].event % 2 = b
       & reader[previous(k)].view.own_done[b];
end;

-- Releases to a bank, each checked against the state that expects it
procedure own_release(k : sector_t; b : bank_t; n : event_t);
begin
  if !bank[k][b].own_pending | bank[k][b].tag != n then
    error "unexpected own release";
  end;
  bank[k][b].own_pending := false;
end;

procedure band_release(k : sector_t; b : bank_t; n : event_t);
begin
  if !bank[k][b].band_pending | bank[k][b].tag != n then
    error "unexpected band release";
  end;
  bank[k][b].band_pending := false;
end;

-- ============================================================================
-- Link words at the receiver
-- ============================================================================

procedure first_word(k : sector_t);
var
  n : event_t;
  b : bank_t;
begin
  n := receiver[k].count;
  b := n % 2;
  receiver[k].in_event := true;
  if (!bank[k][b].own_pending & !bank[k][b].band_pending) | FAULT = 1 then
    receiver[k].stored := true;
    bank[k][b].tag := n;
    bank[k][b].own_pending := true;
    bank[k][b].band_pending := true;
    for i : id_t do
      bank[k][b].valid[i] := false;
      bank[k][b].band[i] := false;
      undefine bank[k][b].data[i];
    end;
    fate[k][n] := STORED;
  else
    receiver[k].stored := false;
    fate[k][n] := DROPPED;
  end;
end;

procedure end_word(k : sector_t);
begin
  if receiver[k].stored | FAULT != 4 then
    receiver[k].count := receiver[k].count + 1;
  end;
  receiver[k].in_event := false;
  receiver[k].stored := false;
end;

procedure candidate(k : sector_t; i : id_t; in_band : boolean);
var
  b : bank_t;
begin
  b := receiver[k].count % 2;
  if receiver[k].stored then
    assert !own_reading(k, b) & !band_reading(k, b) "write to a bank that a reader holds";
    bank[k][b].valid[i] := true;
    bank[k][b].band[i] := in_band;
    bank[k][b].data[i] := link[k].event;
  end;
end;

-- An event word from the fitter, with the receiver's treatment
procedure event_word(k : sector_t; is_candidate : boolean; i : id_t; in_band : boolean; last : boolean);
begin
  if receiver[k].restarted | FAULT = 5 then
    if receiver[k].count = EVENTS then
      error "receiver counts an event that the fitter did not send";
    end;
    if !receiver[k].in_event then
      first_word(k);
    end;
    if is_candidate then
      candidate(k, i, in_band);
    end;
    if last then
      end_word(k);
    end;
  end;
end;

ruleset k : sector_t do

  -- Words before the marker, for example the tail of an event cut by reset
  rule "word before marker"
    link[k].phase = BEFORE_MARKER
  ==>
  begin
    event_word(k, true, 0, true, true);
  end;

  rule "restart marker"
    link[k].phase = BEFORE_MARKER
  ==>
  begin
    assert !receiver[k].restarted "restart before the marker";
    receiver[k].restarted := true;
    link[k].phase := BETWEEN;
    link[k].event := 0;
  end;

  -- Fitter fault on link 0: a second marker, to be flagged and ignored
  rule "second marker"
    k = 0 & link[k].phase != BEFORE_MARKER & !duplicate
  ==>
  begin
    duplicate := true;
    if receiver[k].restarted then
      receiver[k].stall := true;
    end;
  end;

  ruleset i : id_t; in_band : boolean; last : boolean do
    rule "candidate"
      (link[k].phase = BETWEEN & start_allowed(k))
      | (link[k].phase = INSIDE & link[k].words < WORDS)
    ==>
    begin
      event_word(k, true, i, in_band, last);
      if last then
        link[k].phase := BETWEEN;
        link[k].event := link[k].event + 1;
        link[k].words := 0;
      else
        link[k].phase := INSIDE;
        link[k].words := link[k].words + 1;
      end;
    end;
  endruleset;

  rule "end word"
    (link[k].phase = BETWEEN & start_allowed(k)) | link[k].phase = INSIDE
  ==>
  begin
    event_word(k, false, 0, false, true);
    link[k].phase := BETWEEN;
    link[k].event := link[k].event + 1;
    link[k].words := 0;
  end;

endruleset;

-- ============================================================================
-- Own reader
-- ============================================================================

ruleset k : sector_t do

  rule "own decision"
    reader[k].phase = OWN_WAIT & receiver[k].count != reader[k].event
  ==>
  var
    n : event_t;
    b : bank_t;
  begin
    n := reader[k].event;
    b := n % 2;
    if bank[k][b].tag = n | FAULT = 2 then
      assert fate[k][n] = STORED "own reader takes a dropped event as stored";
      reader[k].phase := OWN_PART;
      reader[k].cursor := 0;
    else
      assert fate[k][n] = DROPPED "own reader takes a stored event as dropped";
      reader[k].phase := BAND_WAIT;
    end;
  end;

  rule "own read"
    reader[k].phase = OWN_PART
  ==>
  var
    n    : event_t;
    b    : bank_t;
    c    : cursor_t;
    done : boolean;
  begin
    n := reader[k].event;
    b := n % 2;
    c := reader[k].cursor;
    while c < IDS & !bank[k][b].valid[c] do
      c := c + 1;
    end;
    if c < IDS then
      assert bank[k][b].own_pending & bank[k][b].tag = n "own read without the bank";
      assert !writer_owns(k, b) "own read while the writer holds the bank";
      assert bank[k][b].data[c] = n "own read returns another event";
      c := c + 1;
    end;
    done := true;
    for j : id_t do
      if j >= c & bank[k][b].valid[j] then
        done := false;
      end;
    end;
    if done then
      own_release(k, b, n);
      reader[k].phase := BAND_WAIT;
      undefine reader[k].cursor;
    else
      reader[k].cursor := c;
    end;
  end;

endruleset;

-- ============================================================================
-- Band reader and its copy of the neighbour
-- ============================================================================

procedure event_done(k : sector_t);
var
  n : number_t;
begin
  n := reader[k].event;
  reader[k].phase := OWN_WAIT;
  undefine reader[k].cursor;
  reader[k].event := n + 1;
  retire(k, n);
  retire(next(k), n);
end;

ruleset k : sector_t do

  -- State message of sector k+1, which renews the whole copy at once
  rule "state message"
    reader[k].view.count != receiver[next(k)].count
    | exists b : bank_t do
        reader[k].view.tag[b] != bank[next(k)][b].tag
        | reader[k].view.own_done[b] = bank[next(k)][b].own_pending
      end
  ==>
  var
    s : sector_t;
  begin
    s := next(k);
    if receiver[s].count < reader[k].view.count then
      error "event count runs back";
    end;
    for b : bank_t do
      if reader[k].phase = BAND_PART & reader[k].event % 2 = b
         & (bank[s][b].tag != reader[k].view.tag[b]
            | (reader[k].view.own_done[b] & bank[s][b].own_pending)) then
        error "bank taken from the band reader";
      end;
      reader[k].view.tag[b] := bank[s][b].tag;
      reader[k].view.own_done[b] := !bank[s][b].own_pending;
    end;
    reader[k].view.count := receiver[s].count;
  end;

  rule "band decision"
    reader[k].phase = BAND_WAIT & reader[k].view.count != reader[k].event
  ==>
  var
    n        : event_t;
    b        : bank_t;
    s        : sector_t;
    nonempty : boolean;
  begin
    n := reader[k].event;
    b := n % 2;
    s := next(k);
    nonempty := false;
    if reader[k].view.tag[b] = n then
      assert fate[s][n] = STORED "band reader takes a dropped event as stored";
      assert bank[s][b].tag = n "band map read from another event";
      for i : id_t do
        if bank[s][b].valid[i] & bank[s][b].band[i] then
          nonempty := true;
        end;
      end;
      if !nonempty then
        band_release(s, b, n);
      end;
    else
      assert fate[s][n] = DROPPED "band reader takes a stored event as dropped";
    end;
    if nonempty then
      reader[k].phase := BAND_PART;
      reader[k].cursor := 0;
    else
      event_done(k);
    end;
  end;

  rule "band read"
    reader[k].phase = BAND_PART
    & (reader[k].view.own_done[reader[k].event % 2] | FAULT = 3)
  ==>
  var
    n    : event_t;
    b    : bank_t;
    c    : cursor_t;
    done : boolean;
    s    : sector_t;
  begin
    n := reader[k].event;
    b := n % 2;
    s := next(k);
    c := reader[k].cursor;
    while c < IDS & !(bank[s][b].valid[c] & bank[s][b].band[c]) do
      c := c + 1;
    end;
    if c < IDS then
      assert bank[s][b].band_pending & bank[s][b].tag = n "band read without the bank";
      assert !writer_owns(s, b) "band read while the writer holds the bank";
      assert !own_reading(s, b) "band read while the own reader holds the bank";
      assert bank[s][b].data[c] = n "band read returns another event";
      c := c + 1;
    end;
    done := true;
    for j : id_t do
      if j >= c & bank[s][b].valid[j] & bank[s][b].band[j] then
        done := false;
      end;
    end;
    if done then
      band_release(s, b, n);
      event_done(k);
    else
      reader[k].cursor := c;
    end;
  end;

endruleset;

-- ============================================================================
-- Reset
-- ============================================================================

-- Control state clears, and SRAM words and maps keep what they held. Every
-- stale word is taken as valid and in band, with a label that no event of
-- the run carries. This stands for any stale contents, because a read of a
-- stale word fails on its label.  Nothing else survives a reset, so a reset
-- in mid-traffic leads to this same state and needs no rule of its own.
procedure clear_control();
begin
  duplicate := false;
  for k : sector_t do
    link[k].phase := BEFORE_MARKER;
    link[k].event := EVENTS;
    link[k].words := 0;
    receiver[k].restarted := false;
    receiver[k].in_event := false;
    receiver[k].stored := false;
    receiver[k].count := 0;
    receiver[k].stall := false;
    for b : bank_t do
      bank[k][b].tag := 0;
      bank[k][b].own_pending := false;
      bank[k][b].band_pending := false;
      for i : id_t do
        bank[k][b].valid[i] := true;
        bank[k][b].band[i] := true;
        bank[k][b].data[i] := EVENTS;
      end;
    end;
    reader[k].phase := OWN_WAIT;
    reader[k].event := 0;
    undefine reader[k].cursor;
    reader[k].view.count := 0;
    for b : bank_t do
      reader[k].view.tag[b] := 0;
      reader[k].view.own_done[b] := true;
    end;
    undefine fate[k];
  end;
end;

function complete() : boolean;
begin
  return forall k : sector_t do
           link[k].phase = BETWEEN & link[k].event = EVENTS & reader[k].event = EVENTS
         end;
end;

startstate "reset"
begin
  clear_control();
end;

-- A complete run is followed by a reset, so that the end of a run is not
-- taken as a deadlock
rule "reset after a complete run"
  complete()
==>
begin
  clear_control();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one holder of each bank"
  forall k : sector_t do
    forall b : bank_t do
      (writer_owns(k, b) -> (!own_reading(k, b) & !band_reading(k, b)))
      & !(own_reading(k, b) & band_reading(k, b))
    end
  end;

invariant "reader parts match the bank"
  forall k : sector_t do
    (reader[k].phase = OWN_PART ->
       (bank[k][reader[k].event % 2].tag = reader[k].event
        & bank[k][reader[k].event % 2].own_pending))
    & (reader[k].phase = BAND_PART ->
       (bank[next(k)][reader[k].event % 2].tag = reader[k].event
        & bank[next(k)][reader[k].event % 2].band_pending))
  end;

invariant "readers never pass the sectors they read"
  forall k : sector_t do
    reader[k].event <= receiver[k].count
    & reader[k].event <= reader[k].view.count
    & reader[k].view.count <= receiver[next(k)].count
  end;

invariant "stall flag only for a second marker"
  forall k : sector_t do
    receiver[k].stall -> (k = 0 & duplicate)
  end;

liveness "every run can complete"
  complete();
