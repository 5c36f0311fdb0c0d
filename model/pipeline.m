-- -----------------------------------------------------------------------------
-- model/pipeline.m     table pipeline, cycle by cycle
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes and switches
-- -----------------------------------------------------------------------------

-- COUNT_COALESCES false gives count writes their own path ahead of the window,
-- which loses counts (VFV Murphi models, section 6.1).
const
  REQUESTS        : 7;
  BURST           : 2;
  ACTIVITY        : 4;
  IDLE_LIMIT      : ACTIVITY - 1;   -- reset value, the largest
  WINDOW_MESSAGES : 2;
  WINDOW_ENTRIES  : 4;
  VISIBLE         : 2;
  COUNT_COALESCES : true;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  way_t      : 0..1;
  dialog_id  : scalarset(2);
  endpoint_t : scalarset(3);
  seq_t      : 0..REQUESTS - 1;
  count_t    : 0..3;
  tick_t     : 0..1;
  activity_t : 0..ACTIVITY - 1;
  compare_t  : 0..3;
  activity_list_t : array [compare_t] of activity_t;
  age_t      : 0..3;
  update_t   : 0..2;

  kind_t     : enum { SIP_INVITE, SIP_2XX, SIP_BYE, RTP, FIXED };
  state_t    : enum { CALLING, CONFIRMED, CLOSING };
  reason_t   : enum { ADMIT_OTHER, ADMIT_SIP, ADMIT_RTP, UNKNOWN_DIALOG,
                      OUT_OF_STATE, MEDIA_FULL, UNKNOWN_MEDIA, RATE_LIMITED,
                      DIALOG_FULL };

  request_t  : record
    kind     : kind_t;
    dialog   : dialog_id;
    endpoint : endpoint_t;
    now      : tick_t;
  end;

  pointer_t  : record
    valid : boolean;
    way   : way_t;
  end;

  dialog_t   : record
    valid    : boolean;
    id       : dialog_id;
    state    : state_t;
    offer    : pointer_t;
    answer   : pointer_t;
    activity : activity_t;
  end;

  rate_t     : record
    tokens : 0..BURST;
    last   : tick_t;
  end;

  media_t    : record
    valid    : boolean;
    endpoint : endpoint_t;
    count    : count_t;
  end;

  dialog_set_t : array [way_t] of dialog_t;
  rate_set_t   : array [way_t] of rate_t;
  media_set_t  : array [way_t] of media_t;
  valid_set_t  : array [way_t] of boolean;
  written_t    : array [way_t] of boolean;

  update_list_t : array [update_t] of record
    used : boolean;
    way  : way_t;
    data : media_t;
  end;

  -- posted writes of one table, coalesced per way of the one index
  dialog_window_t : array [way_t] of record
    pending : boolean;
    posted  : boolean;
    data    : dialog_t;
  end;
  rate_window_t   : array [way_t] of record
    pending : boolean;
    data    : rate_t;
  end;
  media_window_t  : array [way_t] of record
    pending : boolean;
    message : boolean;
    owner   : seq_t;
    data    : media_t;
  end;
  count_buffer_t  : array [way_t] of record
    pending : boolean;
    newer   : boolean;
    data    : media_t;
  end;

  -- drained writes, visible while age < VISIBLE
  dialog_drained_t : array [way_t] of record age : age_t; data : dialog_t; end;
  rate_drained_t   : array [way_t] of record age : age_t; data : rate_t;   end;
  media_drained_t  : array [way_t] of record age : age_t; data : media_t;  end;

  -- way choice of a SIP message, taken in the read-data cycle
  choice_t   : record
    hit      : boolean;
    allocate : boolean;
    way      : way_t;
  end;

  slot_t     : record
    busy     : boolean;
    request  : request_t;
    age      : age_t;
    done     : boolean;
    expected : reason_t;
    reason   : reason_t;
    read     : dialog_set_t;
    view     : dialog_set_t;
    early    : choice_t;
    dialogs  : dialog_set_t;
    rates    : rate_set_t;
    media    : media_set_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- tables
  dialog_sram    : dialog_set_t;
  rate_sram      : rate_set_t;
  media_sram     : media_set_t;
  media_valid    : valid_set_t;

  -- windows
  dialog_window  : dialog_window_t;
  rate_window    : rate_window_t;
  media_window   : media_window_t;
  count_buffer   : count_buffer_t;
  dialog_drained : dialog_drained_t;
  rate_drained   : rate_drained_t;
  media_drained  : media_drained_t;

  -- engine
  slots          : array [seq_t] of slot_t;
  issued         : 0..REQUESTS;
  emitted        : 0..REQUESTS;
  spacing        : 0..1;
  tick           : tick_t;

  -- reference, applied atomically in arrival order
  ref_dialog     : dialog_set_t;
  ref_rate       : rate_set_t;
  ref_media      : media_set_t;
  ref_valid      : valid_set_t;

-- -----------------------------------------------------------------------------
-- Entry comparison
-- -----------------------------------------------------------------------------

function pointer_equal(a : pointer_t; b : pointer_t) : boolean;
begin
  return a.valid = b.valid & (!a.valid | a.way = b.way);
end;

function dialog_equal(a : dialog_t; b : dialog_t) : boolean;
begin
  return a.valid = b.valid
         & (!a.valid | (a.id = b.id & a.state = b.state
                        & a.activity = b.activity
                        & pointer_equal(a.offer, b.offer)
                        & pointer_equal(a.answer, b.answer)));
end;

function media_equal(a : media_t; b : media_t) : boolean;
begin
  return a.valid = b.valid
         & (!a.valid | (a.endpoint = b.endpoint & a.count = b.count));
end;

-- A removal leaves the media word as it was, so only the word of a valid entry
-- is compared.
function tables_agree() : boolean;
begin
  for w : way_t do
    if !dialog_equal(dialog_sram[w], ref_dialog[w]) then return false; end;
    if ref_dialog[w].valid & rate_sram[w] != ref_rate[w] then return false; end;
    if media_valid[w] != ref_valid[w] then return false; end;
    if ref_valid[w] & !media_equal(media_sram[w], ref_media[w]) then return false; end;
  end;
  return true;
end;

function windows_empty() : boolean;
begin
  for w : way_t do
    if dialog_window[w].pending | rate_window[w].pending
       | media_window[w].pending | count_buffer[w].pending then
      return false;
    end;
  end;
  return true;
end;

function in_flight() : boolean;
begin
  for s : seq_t do
    if slots[s].busy then return true; end;
  end;
  return false;
end;

-- -----------------------------------------------------------------------------
-- SIP decision, shared by the engine and the reference
-- -----------------------------------------------------------------------------

function cleared() : media_t;
var m : media_t;
begin
  undefine m;
  m.valid := false;
  return m;
end;

procedure post_update(way : way_t; data : media_t; var updates : update_list_t);
var placed : boolean;
begin
  placed := false;
  for u : update_t do
    if !placed & !updates[u].used then
      updates[u].used := true;
      updates[u].way  := way;
      updates[u].data := data;
      placed := true;
    end;
  end;
  assert placed "more than three media updates in one message";
end;

procedure remove_pointer(var pointer : pointer_t; var valid : valid_set_t;
                         var updates : update_list_t);
begin
  if pointer.valid then
    post_update(pointer.way, cleared(), updates);
    valid[pointer.way] := false;
    undefine pointer;
    pointer.valid := false;
  end;
end;

-- all endpoints share the one media set, so a valid pointer is rewritten in place
procedure enter(endpoint : endpoint_t; var pointer : pointer_t;
                var valid : valid_set_t; var updates : update_list_t;
                var full : boolean);
var entry : media_t;
    found : boolean;
begin
  entry.valid    := true;
  entry.endpoint := endpoint;
  entry.count    := 0;
  if pointer.valid then
    post_update(pointer.way, entry, updates);
  else
    found := false;
    for w : way_t do
      if !found & !valid[w] then
        post_update(w, entry, updates);
        valid[w]      := true;
        pointer.valid := true;
        pointer.way   := w;
        found := true;
      end;
    end;
    full := !found;
  end;
end;

-- -----------------------------------------------------------------------------
-- Dialog way choice
-- -----------------------------------------------------------------------------

function idle_time(now : activity_t; activity : activity_t) : activity_t;
begin
  return (now + ACTIVITY - activity) % ACTIVITY;
end;

-- Oldest of the first count ways by idle time, lowest on a tie, and whether it
-- has been idle for the limit
procedure oldest_by_age(now : activity_t; limit : activity_t;
                        activity : activity_list_t; count : 1..4;
                        var way : compare_t; var eligible : boolean);
begin
  way := 0;
  for w : compare_t do
    if w < count then
      if idle_time(now, activity[w]) > idle_time(now, activity[way]) then
        way := w;
      end;
    end;
  end;
  eligible := idle_time(now, activity[way]) >= limit;
end;

-- The same as the dialog table takes it, on the stored activity without a
-- subtraction. An activity above now has wrapped.
procedure oldest_by_compare(now : activity_t; limit : activity_t;
                            activity : activity_list_t; count : 1..4;
                            var way : compare_t; var eligible : boolean);
var reached : boolean;
    edge    : activity_t;
    wrapped : array [compare_t] of boolean;
    oldest  : boolean;
    longer  : boolean;
    found   : boolean;
begin
  reached  := now >= limit;
  edge     := (now + ACTIVITY - limit) % ACTIVITY;
  eligible := false;
  for w : compare_t do
    if w < count then
      wrapped[w] := activity[w] > now;
      eligible   := eligible
                    | (reached & (wrapped[w] | !(activity[w] > edge)))
                    | (!reached & wrapped[w] & !(activity[w] > edge));
    end;
  end;

  -- longer than every lower way and not shorter than any higher one
  found := false;
  for w : compare_t do
    if w < count then
      oldest := true;
      for v : compare_t do
        if v < count & v != w then
          if v < w then
            longer := (wrapped[w] & !wrapped[v])
                      | (wrapped[w] = wrapped[v] & activity[v] > activity[w]);
            oldest := oldest & longer;
          else
            longer := (wrapped[v] & !wrapped[w])
                      | (wrapped[v] = wrapped[w] & activity[w] > activity[v]);
            oldest := oldest & !longer;
          end;
        end;
      end;
      if oldest then
        assert !found "two oldest ways";
        found := true;
        way   := w;
      end;
    end;
  end;
  assert found "no oldest way";
end;

-- Way choice on the whole set: the hit way, else the lowest free way, else the
-- lowest CLOSING way, else the oldest way when it has been idle for the limit
function choose(request : request_t; dialogs : dialog_set_t) : choice_t;
var choice   : choice_t;
    activity : activity_list_t;
    oldest   : compare_t;
    eligible : boolean;
begin
  undefine choice;
  choice.hit      := false;
  choice.allocate := false;
  for w : way_t do
    if !choice.hit & dialogs[w].valid & dialogs[w].id = request.dialog then
      choice.hit := true;
      choice.way := w;
    end;
  end;
  if choice.hit then return choice; end;

  for w : way_t do
    if !choice.allocate & !dialogs[w].valid then
      choice.allocate := true;
      choice.way      := w;
    end;
  end;
  for w : way_t do
    if !choice.allocate & dialogs[w].state = CLOSING then
      choice.allocate := true;
      choice.way      := w;
    end;
  end;
  if choice.allocate then return choice; end;

  activity[2] := 0;
  activity[3] := 0;
  for w : way_t do
    activity[w] := dialogs[w].activity;
  end;
  oldest_by_age(request.now, IDLE_LIMIT, activity, 2, oldest, eligible);
  if eligible then
    choice.allocate := true;
    choice.way      := oldest;
  end;
  return choice;
end;

procedure decide(request : request_t;
                 var dialogs : dialog_set_t; var rates : rate_set_t;
                 var valid : valid_set_t; var reason : reason_t;
                 var dialog_written : written_t; var rate_written : written_t;
                 var updates : update_list_t);
var hit     : boolean;
    way     : way_t;
    choice  : choice_t;
    level   : 0..BURST + 1;
    entry   : dialog_t;
    flops   : valid_set_t;
    full    : boolean;
    admit   : boolean;
begin
  for w : way_t do
    dialog_written[w] := false;
    rate_written[w]   := false;
  end;
  for u : update_t do
    undefine updates[u];
    updates[u].used := false;
  end;
  full  := false;
  flops := valid;

  -- tag compare and way allocation
  choice := choose(request, dialogs);
  hit    := choice.hit;
  if hit | choice.allocate then
    way := choice.way;
  end;

  -- new dialog
  if !hit then
    if request.kind != SIP_INVITE then
      reason := UNKNOWN_DIALOG;
      return;
    end;

    if !choice.allocate then
      reason := DIALOG_FULL;
      return;
    end;

    entry := dialogs[way];
    if entry.valid then
      remove_pointer(entry.offer, flops, updates);
      remove_pointer(entry.answer, flops, updates);
    end;
    undefine entry;
    entry.valid    := true;
    entry.id       := request.dialog;
    entry.state    := CALLING;
    entry.activity := request.now;
    entry.offer.valid  := false;
    entry.answer.valid := false;
    enter(request.endpoint, entry.offer, flops, updates, full);
    if full then
      reason := MEDIA_FULL;
      for u : update_t do
        undefine updates[u];
        updates[u].used := false;
      end;
      return;
    end;

    reason := ADMIT_SIP;
    dialogs[way]        := entry;
    rates[way].tokens   := BURST - 1;
    rates[way].last     := request.now;
    dialog_written[way] := true;
    rate_written[way]   := true;
    valid               := flops;
    return;
  end;

  -- bucket refill and charge
  level := rates[way].tokens + (request.now - rates[way].last);
  if level > BURST then
    level := BURST;
  end;
  if level = 0 then
    reason := RATE_LIMITED;
    rates[way].tokens := 0;
    rates[way].last   := request.now;
    rate_written[way] := true;
    return;
  end;

  -- state table, the part of it that these three messages reach
  entry := dialogs[way];
  admit := true;
  switch request.kind
  case SIP_INVITE:
    switch entry.state
    case CALLING:   enter(request.endpoint, entry.offer, flops, updates, full);
    case CONFIRMED, CLOSING: admit := false;
    end;
  case SIP_2XX:
    switch entry.state
    case CALLING, CONFIRMED:
      entry.state := CONFIRMED;
      enter(request.endpoint, entry.answer, flops, updates, full);
    case CLOSING:
    end;
  case SIP_BYE:
    switch entry.state
    case CALLING:   admit := false;
    case CONFIRMED:
      entry.state := CLOSING;
      remove_pointer(entry.offer, flops, updates);
      remove_pointer(entry.answer, flops, updates);
    case CLOSING:
    end;
  else
    error "not a SIP message";
  end;

  if full then
    reason := MEDIA_FULL;
    for u : update_t do
      undefine updates[u];
      updates[u].used := false;
    end;
    return;
  end;

  rates[way].tokens := level - 1;
  rates[way].last   := request.now;
  rate_written[way] := true;
  if admit then
    reason := ADMIT_SIP;
    entry.activity      := request.now;
    dialogs[way]        := entry;
    dialog_written[way] := true;
    valid               := flops;
  else
    reason := OUT_OF_STATE;
    for u : update_t do
      undefine updates[u];
      updates[u].used := false;
    end;
  end;
end;

-- RTP hit: lowest-numbered way with the endpoint
procedure lookup(endpoint : endpoint_t; media : media_set_t;
                 var hit : boolean; var way : way_t);
begin
  hit := false;
  for w : way_t do
    if !hit & media[w].valid & media[w].endpoint = endpoint then
      hit := true;
      way := w;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Reference
-- -----------------------------------------------------------------------------

procedure reference(request : request_t; var reason : reason_t);
var dialog_written : written_t;
    rate_written   : written_t;
    updates        : update_list_t;
    hit            : boolean;
    way            : way_t;
begin
  switch request.kind
  case FIXED:
    reason := ADMIT_OTHER;
  case RTP:
    lookup(request.endpoint, ref_media, hit, way);
    if hit then
      reason := ADMIT_RTP;
      ref_media[way].count := (ref_media[way].count + 1) % 4;
    else
      reason := UNKNOWN_MEDIA;
    end;
  else
    decide(request, ref_dialog, ref_rate, ref_valid, reason,
           dialog_written, rate_written, updates);
    for u : update_t do
      if updates[u].used then
        ref_media[updates[u].way] := updates[u].data;
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Window merge
-- -----------------------------------------------------------------------------

-- The dialog merge is taken with the read data, and only a write posted in
-- that same cycle is merged one cycle later, at X1.
procedure merge_dialog(var data : dialog_set_t);
begin
  for w : way_t do
    if dialog_window[w].pending then
      data[w] := dialog_window[w].data;
    elsif !isundefined(dialog_drained[w].age) then
      data[w] := dialog_drained[w].data;
    end;
  end;
end;

procedure merge_dialog_posted(var data : dialog_set_t);
begin
  for w : way_t do
    if dialog_window[w].pending then
      if dialog_window[w].posted then
        data[w] := dialog_window[w].data;
      end;
    end;
  end;
end;

-- The set that the dialog table compares in the read-data cycle: the ways as
-- read, replaced by the pending write and then by the write posted in that
-- cycle
procedure early_view(read : dialog_set_t; posted : dialog_set_t;
                     written : written_t; var view : dialog_set_t);
begin
  for w : way_t do
    view[w] := read[w];
    if dialog_window[w].pending then
      view[w] := dialog_window[w].data;
    end;
    if written[w] then
      view[w] := posted[w];
    end;
  end;
end;

-- Way choice on that set, with the idle compares of the dialog table
function early_choice(request : request_t; view : dialog_set_t) : choice_t;
var choice   : choice_t;
    activity : activity_list_t;
    oldest   : compare_t;
    eligible : boolean;
begin
  undefine choice;
  choice.hit      := false;
  choice.allocate := false;
  for w : way_t do
    if !choice.hit & view[w].valid & view[w].id = request.dialog then
      choice.hit := true;
      choice.way := w;
    end;
  end;
  if choice.hit then return choice; end;
  for w : way_t do
    if !choice.allocate & !view[w].valid then
      choice.allocate := true;
      choice.way      := w;
    end;
  end;
  for w : way_t do
    if !choice.allocate & view[w].state = CLOSING then
      choice.allocate := true;
      choice.way      := w;
    end;
  end;
  if choice.allocate then return choice; end;

  activity[2] := 0;
  activity[3] := 0;
  for w : way_t do
    activity[w] := view[w].activity;
  end;
  oldest_by_compare(request.now, IDLE_LIMIT, activity, 2, oldest, eligible);
  if eligible then
    choice.allocate := true;
    choice.way      := oldest;
  end;
  return choice;
end;

function choice_equal(a : choice_t; b : choice_t) : boolean;
begin
  return a.hit = b.hit & a.allocate = b.allocate
         & ((!a.hit & !a.allocate) | a.way = b.way);
end;

procedure merge_rate(var data : rate_set_t);
begin
  for w : way_t do
    if rate_window[w].pending then
      data[w] := rate_window[w].data;
    elsif !isundefined(rate_drained[w].age) then
      data[w] := rate_drained[w].data;
    end;
  end;
end;

-- The valid flop gates every source, because a removal is held by the flop
-- alone and the word below it can still hold the removed entry.
procedure merge_media(var data : media_set_t);
begin
  for w : way_t do
    if count_buffer[w].pending & (count_buffer[w].newer | !media_window[w].pending) then
      data[w] := count_buffer[w].data;
    elsif media_window[w].pending then
      data[w] := media_window[w].data;
    elsif !isundefined(media_drained[w].age) then
      data[w] := media_drained[w].data;
    end;
    cover "removed entry's word gated by its valid flop"
      data[w].valid & !media_valid[w];
    data[w].valid := data[w].valid & media_valid[w];
  end;
end;

-- -----------------------------------------------------------------------------
-- Posting
-- -----------------------------------------------------------------------------

procedure post_media_update(way : way_t; data : media_t; owner : seq_t);
begin
  cover "insert or removal onto a pending count write"
    media_window[way].pending & !media_window[way].message;
  media_valid[way] := data.valid;

  -- A removal ends in the valid flop and takes no window entry. It retires
  -- whatever the window holds for the way, and the word keeps its old data.
  if data.valid then
    media_window[way].pending := true;
    media_window[way].message := true;
    media_window[way].owner   := owner;
    media_window[way].data    := data;
  else
    undefine media_window[way];
    media_window[way].pending := false;
  end;

  -- a count write older than this update must never land after it
  if count_buffer[way].pending then
    undefine count_buffer[way];
    count_buffer[way].pending := false;
  end;
end;

procedure post_count_write(way : way_t; data : media_t);
begin
  if COUNT_COALESCES then
    -- A pending insert is retired into the count write, which already holds
    -- it, so the entry drains as a count write and no longer holds a message.
    media_window[way].pending := true;
    media_window[way].message := false;
    undefine media_window[way].owner;
    media_window[way].data    := data;
  else
    count_buffer[way].pending := true;
    count_buffer[way].newer   := media_window[way].pending;
    count_buffer[way].data    := data;
  end;
end;

function window_messages() : 0..2;
var count : 0..2;
begin
  count := 0;
  for w : way_t do
    if media_window[w].pending & media_window[w].message then
      if w = 0 | !media_window[0].pending | !media_window[0].message
         | media_window[0].owner != media_window[w].owner then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function window_entries() : 0..4;
var count : 0..4;
begin
  count := 0;
  for w : way_t do
    if media_window[w].pending then count := count + 1; end;
    if count_buffer[w].pending then count := count + 1; end;
  end;
  return count;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

procedure clear_all();
begin
  undefine dialog_sram;
  undefine rate_sram;
  undefine media_sram;
  undefine dialog_window;
  undefine rate_window;
  undefine media_window;
  undefine count_buffer;
  undefine dialog_drained;
  undefine rate_drained;
  undefine media_drained;
  undefine slots;
  undefine ref_dialog;
  undefine ref_rate;
  undefine ref_media;
  -- the sweep leaves every bucket at zero
  for w : way_t do
    rate_sram[w].tokens       := 0;
    rate_sram[w].last         := 0;
    ref_rate[w]               := rate_sram[w];
    dialog_sram[w].valid      := false;
    media_sram[w].valid       := false;
    media_valid[w]            := false;
    dialog_window[w].pending  := false;
    rate_window[w].pending    := false;
    media_window[w].pending   := false;
    count_buffer[w].pending   := false;
    ref_dialog[w].valid       := false;
    ref_media[w].valid        := false;
    ref_valid[w]              := false;
  end;
  for s : seq_t do
    slots[s].busy := false;
  end;
  issued  := 0;
  emitted := 0;
  spacing := 0;
  tick    := 0;
end;

-- The idle compares of the dialog table against idle times taken by
-- subtraction, for four ways, every activity, every now and every limit. Two
-- bits of activity reach every wrap.
procedure check_idle_compares();
var activity : activity_list_t;
    by_age   : compare_t;
    by_tree  : compare_t;
    aged     : boolean;
    compared : boolean;
begin
  for now : activity_t do
    for limit : activity_t do
      for a0 : activity_t do
        for a1 : activity_t do
          for a2 : activity_t do
            for a3 : activity_t do
              activity[0] := a0;
              activity[1] := a1;
              activity[2] := a2;
              activity[3] := a3;
              oldest_by_age(now, limit, activity, 4, by_age, aged);
              oldest_by_compare(now, limit, activity, 4, by_tree, compared);
              assert by_age = by_tree "idle compares pick another oldest way";
              assert aged = compared "idle compares disagree on the limit";
            end;
          end;
        end;
      end;
    end;
  end;
end;

startstate "tables cleared"
  check_idle_compares();
  clear_all();
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

procedure cycle(issue : boolean; request : request_t);
var seq            : seq_t;
    dialog_read    : boolean;
    media_read     : boolean;
    drained        : boolean;
    dialogs        : dialog_set_t;
    rates          : rate_set_t;
    valid          : valid_set_t;
    reason         : reason_t;
    dialog_written : written_t;
    rate_written   : written_t;
    updates        : update_list_t;
    hit            : boolean;
    way            : way_t;
    entry          : media_t;
    count_way      : way_t;
    count_post     : boolean;
    count_data     : media_t;
    whole          : dialog_set_t;
begin
  -- issue
  if issue then
    seq := issued;
    slots[seq].busy    := true;
    slots[seq].request := request;
    slots[seq].age     := 0;
    slots[seq].done    := false;
    reference(request, slots[seq].expected);
    if request.kind = FIXED then
      slots[seq].done   := true;
      slots[seq].reason := ADMIT_OTHER;
    end;
    issued := issued + 1;
  end;

  -- stages, from the registers at the start of the cycle
  dialog_read := false;
  media_read  := false;
  count_post  := false;
  undefine dialogs;
  undefine rates;
  undefine valid;
  for s : seq_t do
    if slots[s].busy & !slots[s].done then
      if slots[s].request.kind = RTP then
        switch slots[s].age
        case 0:
          assert !media_read "media port read twice";
          media_read := true;
          slots[s].media := media_sram;
        case 1:
        case 2:
          merge_media(slots[s].media);
          lookup(slots[s].request.endpoint, slots[s].media, hit, way);
          if hit then
            slots[s].reason := ADMIT_RTP;
            entry := slots[s].media[way];
            entry.count := (entry.count + 1) % 4;
            assert !count_post "two count writes in one cycle";
            count_post := true;
            count_way  := way;
            count_data := entry;
          else
            slots[s].reason := UNKNOWN_MEDIA;
          end;
          undefine slots[s].media;
        case 3:
          slots[s].done := true;
        end;
      else
        switch slots[s].age
        case 0:
          assert !dialog_read "dialog port read twice";
          dialog_read := true;
          slots[s].read    := dialog_sram;
          slots[s].dialogs := dialog_sram;
          slots[s].rates   := rate_sram;
        case 1:
          -- an older decision in this cycle has already run, since its slot
          -- comes first
          if isundefined(valid[0]) then
            for w : way_t do
              dialog_written[w] := false;
            end;
          end;
          early_view(slots[s].read, dialogs, dialog_written, slots[s].view);
          slots[s].early := early_choice(slots[s].request, slots[s].view);
          cover "dialog write pending in the read-data cycle"
            exists w : way_t do dialog_window[w].pending end;
          merge_dialog(slots[s].dialogs);
        case 2:
          cover "dialog write posted in the read-data cycle"
            exists w : way_t do
              dialog_window[w].pending & dialog_window[w].posted
            end;
          merge_dialog_posted(slots[s].dialogs);
          merge_rate(slots[s].rates);

          -- the whole set merged here, as the choice before the early
          -- compares took it
          whole := slots[s].read;
          merge_dialog(whole);
          for w : way_t do
            assert dialog_equal(slots[s].view[w], whole[w])
              "early set differs from the whole-set merge at X1";
            assert dialog_equal(slots[s].dialogs[w], whole[w])
              "X1 entry differs from the whole-set merge";
          end;
          assert choice_equal(slots[s].early, choose(slots[s].request, whole))
            "early way choice differs from the whole-set merge at X1";
          undefine slots[s].read;
          undefine slots[s].view;
          undefine slots[s].early;
        case 3:
          assert isundefined(valid[0]) "two SIP decisions in one cycle";
          dialogs := slots[s].dialogs;
          rates   := slots[s].rates;
          valid   := media_valid;
          decide(slots[s].request, dialogs, rates, valid, reason,
                 dialog_written, rate_written, updates);
          slots[s].reason := reason;
          slots[s].done   := true;
          seq := s;
          undefine slots[s].dialogs;
          undefine slots[s].rates;
        end;
      end;
    end;
  end;

  -- age drained entries, then drain one entry per free port
  for w : way_t do
    if !isundefined(dialog_drained[w].age) then
      if dialog_drained[w].age + 1 >= VISIBLE then
        undefine dialog_drained[w];
      else
        dialog_drained[w].age := dialog_drained[w].age + 1;
      end;
    end;
    if !isundefined(rate_drained[w].age) then
      if rate_drained[w].age + 1 >= VISIBLE then
        undefine rate_drained[w];
      else
        rate_drained[w].age := rate_drained[w].age + 1;
      end;
    end;
    if !isundefined(media_drained[w].age) then
      if media_drained[w].age + 1 >= VISIBLE then
        undefine media_drained[w];
      else
        media_drained[w].age := media_drained[w].age + 1;
      end;
    end;
  end;

  if !dialog_read then
    drained := false;
    for w : way_t do
      if !drained & dialog_window[w].pending then
        dialog_sram[w] := dialog_window[w].data;
        if VISIBLE > 0 then
          dialog_drained[w].age  := 0;
          dialog_drained[w].data := dialog_window[w].data;
        end;
        undefine dialog_window[w];
        dialog_window[w].pending := false;
        drained := true;
      end;
    end;
    drained := false;
    for w : way_t do
      if !drained & rate_window[w].pending then
        cover "bucket write drained between a read and its use"
          exists s : seq_t do
            slots[s].busy & !slots[s].done & slots[s].age = 1
            & slots[s].request.kind != RTP
          end;
        rate_sram[w] := rate_window[w].data;
        if VISIBLE > 0 then
          rate_drained[w].age  := 0;
          rate_drained[w].data := rate_window[w].data;
        end;
        undefine rate_window[w];
        rate_window[w].pending := false;
        drained := true;
      end;
    end;
  end;

  -- media port: lookups first, count writes next, window drains last
  if !media_read then
    drained := false;
    for w : way_t do
      if !drained & count_buffer[w].pending then
        media_sram[w] := count_buffer[w].data;
        if VISIBLE > 0 then
          media_drained[w].age  := 0;
          media_drained[w].data := count_buffer[w].data;
        end;
        undefine count_buffer[w];
        count_buffer[w].pending := false;
        drained := true;
      end;
    end;
    for w : way_t do
      if !drained & media_window[w].pending & !media_window[w].message then
        media_sram[w] := media_window[w].data;
        if VISIBLE > 0 then
          media_drained[w].age  := 0;
          media_drained[w].data := media_window[w].data;
        end;
        undefine media_window[w];
        media_window[w].pending := false;
        drained := true;
      end;
    end;
    for w : way_t do
      if !drained & media_window[w].pending then
        media_sram[w] := media_window[w].data;
        if VISIBLE > 0 then
          media_drained[w].age  := 0;
          media_drained[w].data := media_window[w].data;
        end;
        undefine media_window[w];
        media_window[w].pending := false;
        drained := true;
      end;
    end;
  end;

  -- posted writes, visible from the next cycle
  for w : way_t do
    if dialog_window[w].pending then
      dialog_window[w].posted := false;
    end;
  end;
  if !isundefined(valid[0]) then
    for w : way_t do
      if dialog_written[w] then
        dialog_window[w].pending := true;
        dialog_window[w].posted  := true;
        dialog_window[w].data    := dialogs[w];
      end;
      if rate_written[w] then
        rate_window[w].pending := true;
        rate_window[w].data    := rates[w];
      end;
    end;
    for u : update_t do
      if updates[u].used then
        post_media_update(updates[u].way, updates[u].data, seq);
      end;
    end;
  end;
  if count_post then
    cover "count write onto a pending insert" media_window[count_way].pending;
    post_count_write(count_way, count_data);
  end;
  assert window_entries() <= WINDOW_ENTRIES "media window overflow";

  -- in-order verdict, one a cycle
  if emitted < REQUESTS then
    if slots[emitted].busy & slots[emitted].done then
      assert slots[emitted].reason = slots[emitted].expected "verdict differs from reference";
      undefine slots[emitted];
      slots[emitted].busy := false;
      emitted := emitted + 1;
    end;
  end;

  -- advance
  for s : seq_t do
    if slots[s].busy & slots[s].age < 3 then
      slots[s].age := slots[s].age + 1;
    end;
  end;
  if issue & request.kind != RTP & request.kind != FIXED then
    spacing := 1;
  else
    spacing := 0;
  end;
end;

-- -----------------------------------------------------------------------------
-- Rules
-- -----------------------------------------------------------------------------

-- A SIP message is not issued while the window holds D messages, nor an RTP
-- without room for its count write.
ruleset kind : kind_t; d : dialog_id; e : endpoint_t do
  rule "issue"
    issued < REQUESTS & spacing = 0
    & (kind = RTP | kind = FIXED | window_messages() < WINDOW_MESSAGES)
    & (kind != RTP | window_entries() < WINDOW_ENTRIES)
  ==>
  var request : request_t;
  begin
    undefine request;
    request.kind := kind;
    request.now  := tick;
    if kind != RTP & kind != FIXED then
      request.dialog := d;
    end;
    if kind = SIP_INVITE | kind = SIP_2XX | kind = RTP then
      request.endpoint := e;
    end;
    cycle(true, request);
  end;
end;

rule "idle cycle"
  in_flight() | !windows_empty()
==>
var request : request_t;
begin
  undefine request;
  cycle(false, request);
end;

rule "tick"
  tick = 0 & issued > 0 & issued < REQUESTS
==>
begin
  tick := 1;
end;

rule "run complete"
  issued = REQUESTS & !in_flight() & windows_empty()
==>
begin
  assert tables_agree() "tables differ from reference";
  clear_all();
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "idle tables agree with reference"
  (!in_flight() & windows_empty()) -> tables_agree();

invariant "verdicts in arrival order"
  forall s : seq_t do
    slots[s].busy -> (s >= emitted & s < issued)
  end;

invariant "one dialog write pending"
  forall w : way_t do
    forall v : way_t do
      (w != v & dialog_window[w].pending) -> !dialog_window[v].pending
    end
  end;

invariant "valid flops follow the reference"
  forall w : way_t do
    (!in_flight()) -> media_valid[w] = ref_valid[w]
  end;
