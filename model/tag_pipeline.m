-- ============================================================================
-- tag_pipeline.m    Tag table and scoreboard pipeline, cycle by cycle
-- ============================================================================

-- One rule is one core clock cycle. The rule parameters are the inputs of
-- that cycle (request, channel controller beats, bank grants, response read),
-- the rule body computes every register from the state of the cycle before.

const
  TAG_COUNT         : 2;
  LANES             : 2;
  ENTRIES           : 2;
  GRANULES          : 2;
  ROW_BEATS         : 2;
  QUEUE_DEPTH       : 2;

  -- Design values. EARLY_RELEASE true frees the scoreboard entry when the
  -- drain reads the last beat and looks the entry up again for the second
  -- row write and for the arrival. SAME_CYCLE_BYPASS false tests each
  -- arrival for completion without the other arrivals of its cycle.
  EARLY_RELEASE     : false;
  SAME_CYCLE_BYPASS : true;

type
  Tag      : scalarset(TAG_COUNT);
  Lane     : 0..LANES-1;
  Entry    : 0..ENTRIES-1;
  Granule  : 0..GRANULES-1;
  Half     : 0..1;
  Row      : 0..2*GRANULES-1;
  Beat     : 0..2*ROW_BEATS-1;
  Fill     : 0..ROW_BEATS;
  Request  : 0..6;
  Action   : 0..ENTRIES+1;

  -- Identity of the data in a row: the tag and row it was fetched for
  Data : record
    tag : Tag;
    row : Row;
  end;

  TagState : record
    busy    : boolean;
    length  : Granule;
    arrived : array [Granule] of boolean;
    done    : boolean;
  end;

  FreeList : record
    count : 0..TAG_COUNT;
    item  : array [0..TAG_COUNT-1] of Tag;
  end;

  Completion : record
    valid : boolean;
    tag   : Tag;
  end;

  QueueItem : record
    tag     : Tag;
    granule : Granule;
  end;

  ChannelQueue : record
    count : 0..QUEUE_DEPTH;
    item  : array [0..QUEUE_DEPTH-1] of QueueItem;
  end;

  ScoreboardEntry : record
    busy    : boolean;
    tag     : Tag;
    granule : Granule;
  end;

  -- The controller keeps the tag and granule of each sub-request only as
  -- the identity of its data, which the drain never sees
  Held : record
    held    : boolean;
    tag     : Tag;
    granule : Granule;
  end;

  Stream : record
    active  : boolean;
    entry   : Entry;
    beat    : Beat;
    tag     : Tag;
    granule : Granule;
  end;

  Pipe : record
    valid   : boolean;
    beat    : Beat;
    entry   : Entry;
    tag     : Tag;
    granule : Granule;
    data    : Data;
  end;

  Current : record
    active  : boolean;
    entry   : Entry;
    tag     : Tag;
    granule : Granule;
    expect  : Beat;
  end;

  Staging : record
    fill    : Fill;
    pending : boolean;
    entry   : Entry;
    tag     : Tag;
    granule : Granule;
    data    : Data;
  end;

  Arrival : record
    valid   : boolean;
    entry   : Entry;
    tag     : Tag;
    granule : Granule;
  end;

  Drain : record
    pipe     : Pipe;
    current  : Current;
    staging  : array [Half] of Staging;
    arrival  : Arrival;
  end;

  Response : record
    count        : 0..TAG_COUNT;
    queue        : array [0..TAG_COUNT-1] of Tag;
    active       : boolean;
    tag          : Tag;
    row          : Row;
    retire_valid : boolean;
    retire_tag   : Tag;
  end;

  State : record
    tags       : array [Tag] of TagState;
    free       : FreeList;
    complete   : array [Lane] of Completion;
    queue      : array [Lane] of ChannelQueue;
    scoreboard : array [Lane] of array [Entry] of ScoreboardEntry;
    controller : array [Lane] of array [Entry] of Held;
    stream     : array [Lane] of Stream;
    drain      : array [Lane] of Drain;
    response   : Response;
    rows       : array [Tag] of array [Row] of Data;
  end;

var
  s : State;


-- ============================================================================
-- Helpers
-- ============================================================================

function Granules(request : Request) : 0..GRANULES;
begin
  if request = 0 then
    return 0;
  elsif request <= 2 then
    return 1;
  else
    return 2;
  endif;
end;

-- Request 1..2 is one granule on lane request-1, 3..6 two granules
function RequestLane(request : Request; granule : Granule) : Lane;
begin
  if request <= 2 then
    return request - 1;
  elsif granule = 0 then
    return (request - 3) / 2;
  else
    return (request - 3) % 2;
  endif;
end;

function LaneRoom(lane : Lane; request : Request) : boolean;
var
  needed : 0..GRANULES;
begin
  needed := 0;
  for g : Granule do
    if g < Granules(request) & RequestLane(request, g) = lane then
      needed := needed + 1;
    endif;
  endfor;
  return s.queue[lane].count + needed <= QUEUE_DEPTH;
end;

function Pending(lane : Lane) : 0..2;
var
  count : 0..2;
begin
  count := 0;
  for h : Half do
    if s.drain[lane].staging[h].pending then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function PendingHalf(lane : Lane) : Half;
begin
  if s.drain[lane].staging[0].pending then
    return 0;
  else
    return 1;
  endif;
end;

-- Cycles the pending row can still wait before the drain would stall
function Slack(lane : Lane) : 0..ROW_BEATS-1;
begin
  return ROW_BEATS - 1 - s.drain[lane].staging[1 - PendingHalf(lane)].fill;
end;

function ActionLegal(lane : Lane; action : Action) : boolean;
begin
  if action = 0 then
    return true;
  elsif action = 1 then
    return s.stream[lane].active;
  else
    return !s.stream[lane].active & s.controller[lane][action - 2].held;
  endif;
end;

function GrantLegal(lane : Lane; grant : boolean) : boolean;
begin
  if Pending(lane) = 0 then
    return !grant;
  elsif Slack(lane) = 0 then
    return grant;
  else
    return true;
  endif;
end;

function Legal(request : Request; action0, action1 : Action;
               grant0, grant1, read : boolean) : boolean;
begin
  if request != 0 then
    if s.free.count = 0 then
      return false;
    endif;
    for l : Lane do
      if !LaneRoom(l, request) then
        return false;
      endif;
    endfor;
  endif;
  return ActionLegal(0, action0) & ActionLegal(1, action1)
       & GrantLegal(0, grant0) & GrantLegal(1, grant1)
       & (read -> s.response.active);
end;


-- ============================================================================
-- Clear idle fields
-- ============================================================================

procedure ClearTag(var tag : TagState);
begin
  tag.busy := false;
  tag.done := false;
  undefine tag.length;
  undefine tag.arrived;
end;

procedure ClearStaging(var row : Staging);
begin
  row.fill    := 0;
  row.pending := false;
  undefine row.entry;
  undefine row.tag;
  undefine row.granule;
  undefine row.data;
end;

procedure ClearEntry(var entry : ScoreboardEntry);
begin
  entry.busy := false;
  undefine entry.tag;
  undefine entry.granule;
end;


-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure Cycle(request : Request; action0, action1 : Action;
                grant0, grant1, read : boolean);
var
  n            : State;
  action       : array [Lane] of Action;
  grant        : array [Lane] of boolean;
  at_tag       : array [Lane] of Tag;
  at_granule   : array [Lane] of Granule;
  merged       : array [Granule] of boolean;
  full         : boolean;
  last         : boolean;
  t            : Tag;
  g            : Granule;
  e            : Entry;
  h            : Half;
  k            : Beat;
  data         : Data;
  row_tag      : Tag;
  row_index    : Row;
  pipe_tag     : Tag;
  pipe_granule : Granule;
  found        : boolean;
  same_tag     : 0..LANES;
begin
  n := s;
  action[0] := action0;
  action[1] := action1;
  grant[0]  := grant0;
  grant[1]  := grant1;

  -- Pulses last one cycle
  for l : Lane do
    undefine n.complete[l];
    n.complete[l].valid := false;
    undefine n.drain[l].arrival;
    n.drain[l].arrival.valid := false;
  endfor;
  undefine n.response.retire_tag;
  n.response.retire_valid := false;

  -- Arrival tag and granule
  for l : Lane do
    if s.drain[l].arrival.valid then
      if EARLY_RELEASE then
        at_tag[l]     := s.scoreboard[l][s.drain[l].arrival.entry].tag;
        at_granule[l] := s.scoreboard[l][s.drain[l].arrival.entry].granule;
      else
        at_tag[l]     := s.drain[l].arrival.tag;
        at_granule[l] := s.drain[l].arrival.granule;
      endif;
    endif;
  endfor;

  -- Arrivals, completion and scoreboard release
  same_tag := 0;
  for l : Lane do
    if s.drain[l].arrival.valid then
      t := at_tag[l];
      g := at_granule[l];
      assert "arrival for a tag that is free" s.tags[t].busy;
      assert "arrival for a granule past the length" g <= s.tags[t].length;
      assert "granule arrives twice" !s.tags[t].arrived[g];
      n.tags[t].arrived[g] := true;

      for gg : Granule do
        merged[gg] := s.tags[t].arrived[gg];
      endfor;
      merged[g] := true;
      last := true;
      for m : Lane do
        if m != l & s.drain[m].arrival.valid & at_tag[m] = t then
          assert "one granule arrives on two lanes" at_granule[m] != g;
          if SAME_CYCLE_BYPASS then
            merged[at_granule[m]] := true;
            if m > l then
              last := false;
            endif;
          endif;
          same_tag := same_tag + 1;
        endif;
      endfor;

      full := true;
      for gg : Granule do
        if gg <= s.tags[t].length & !merged[gg] then
          full := false;
        endif;
      endfor;
      if full & last then
        assert "tag completes twice" !s.tags[t].done;
        n.tags[t].done := true;
        n.complete[l].valid := true;
        n.complete[l].tag := t;
      endif;

      if !EARLY_RELEASE then
        e := s.drain[l].arrival.entry;
        assert "release of a free entry" s.scoreboard[l][e].busy;
        assert "release of an entry owned by another granule"
          s.scoreboard[l][e].tag = t & s.scoreboard[l][e].granule = g;
        ClearEntry(n.scoreboard[l][e]);
      endif;
    endif;
  endfor;
  cover "two granules of one tag arrive in one cycle" same_tag > 0;

  -- Response read and retirement request
  if read then
    t := s.response.tag;
    row_index := s.response.row;
    assert "response reads a row never written" !isundefined(s.rows[t][row_index].tag);
    assert "response reads another tag's data"
      s.rows[t][row_index].tag = t & s.rows[t][row_index].row = row_index;
    if row_index = 2 * s.tags[t].length + 1 then
      n.response.active := false;
      undefine n.response.tag;
      undefine n.response.row;
      n.response.retire_valid := true;
      n.response.retire_tag := t;
    else
      n.response.row := row_index + 1;
    endif;
  endif;

  -- Completion queue
  if !s.response.active & s.response.count > 0 then
    n.response.active := true;
    n.response.tag := s.response.queue[0];
    n.response.row := 0;
    for i : 0..TAG_COUNT-2 do
      if i + 1 < s.response.count then
        n.response.queue[i] := n.response.queue[i + 1];
      endif;
    endfor;
    undefine n.response.queue[TAG_COUNT - 1];
    n.response.count := n.response.count - 1;
  endif;
  for l : Lane do
    if s.complete[l].valid then
      assert "completion queue overflows" n.response.count < TAG_COUNT;
      n.response.queue[n.response.count] := s.complete[l].tag;
      n.response.count := n.response.count + 1;
    endif;
  endfor;

  -- Channel request: head of queue to the lowest free entry
  for l : Lane do
    if s.queue[l].count > 0 then
      found := false;
      for ee : Entry do
        if !found & !s.scoreboard[l][ee].busy then
          found := true;
          e := ee;
        endif;
      endfor;
      if found then
        assert "controller already holds this entry"
          !s.controller[l][e].held & !(s.stream[l].active & s.stream[l].entry = e);
        n.scoreboard[l][e].busy := true;
        n.scoreboard[l][e].tag := s.queue[l].item[0].tag;
        n.scoreboard[l][e].granule := s.queue[l].item[0].granule;
        n.controller[l][e].held := true;
        n.controller[l][e].tag := s.queue[l].item[0].tag;
        n.controller[l][e].granule := s.queue[l].item[0].granule;
        for i : 0..QUEUE_DEPTH-2 do
          if i + 1 < s.queue[l].count then
            n.queue[l].item[i] := n.queue[l].item[i + 1];
          endif;
        endfor;
        undefine n.queue[l].item[QUEUE_DEPTH - 1];
        n.queue[l].count := n.queue[l].count - 1;
      endif;
    endif;
  endfor;

  -- Allocation pops the free list head
  if request != 0 then
    t := s.free.item[0];
    assert "tag allocated while busy" !s.tags[t].busy;
    for i : 0..TAG_COUNT-2 do
      if i + 1 < s.free.count then
        n.free.item[i] := n.free.item[i + 1];
      endif;
    endfor;
    undefine n.free.item[TAG_COUNT - 1];
    n.free.count := n.free.count - 1;
    n.tags[t].busy := true;
    n.tags[t].done := false;
    n.tags[t].length := Granules(request) - 1;
    for gg : Granule do
      n.tags[t].arrived[gg] := false;
    endfor;
    for gg : Granule do
      if gg < Granules(request) then
        alias q : n.queue[RequestLane(request, gg)] do
          q.item[q.count].tag := t;
          q.item[q.count].granule := gg;
          q.count := q.count + 1;
        endalias;
      endif;
    endfor;
  endif;

  -- Retirement pushes onto the free list
  if s.response.retire_valid then
    t := s.response.retire_tag;
    assert "retirement of a tag not complete" s.tags[t].busy & s.tags[t].done;
    ClearTag(n.tags[t]);
    n.free.item[n.free.count] := t;
    n.free.count := n.free.count + 1;
    undefine n.rows[t];
  endif;

  for l : Lane do

    -- Controller beat
    undefine n.drain[l].pipe;
    n.drain[l].pipe.valid := false;
    if action[l] != 0 then
      if action[l] = 1 then
        e := s.stream[l].entry;
        k := s.stream[l].beat;
        t := s.stream[l].tag;
        g := s.stream[l].granule;
      else
        e := action[l] - 2;
        k := 0;
        t := s.controller[l][e].tag;
        g := s.controller[l][e].granule;
        undefine n.controller[l][e];
        n.controller[l][e].held := false;
        n.stream[l].active := true;
        n.stream[l].entry := e;
        n.stream[l].tag := t;
        n.stream[l].granule := g;
      endif;
      if k = 2 * ROW_BEATS - 1 then
        undefine n.stream[l];
        n.stream[l].active := false;
      else
        n.stream[l].beat := k + 1;
      endif;
      data.tag := t;
      data.row := 2 * g + k / ROW_BEATS;

      -- Drain beat check and lookup at the first beat
      if k = 0 then
        assert "beat 0 inside a granule" !s.drain[l].current.active;
        assert "beat for an entry that is not busy" s.scoreboard[l][e].busy;
        assert "entry owned by another sub-request"
          s.scoreboard[l][e].tag = t & s.scoreboard[l][e].granule = g;
        pipe_tag := s.scoreboard[l][e].tag;
        pipe_granule := s.scoreboard[l][e].granule;
        n.drain[l].current.active := true;
        n.drain[l].current.entry := e;
        n.drain[l].current.tag := pipe_tag;
        n.drain[l].current.granule := pipe_granule;
        n.drain[l].current.expect := 1;
      else
        assert "beat out of order"
          s.drain[l].current.active & s.drain[l].current.entry = e
          & s.drain[l].current.expect = k;
        pipe_tag := s.drain[l].current.tag;
        pipe_granule := s.drain[l].current.granule;
        if k = 2 * ROW_BEATS - 1 then
          undefine n.drain[l].current;
          n.drain[l].current.active := false;
          if EARLY_RELEASE then
            n.scoreboard[l][e].busy := false;
          endif;
        else
          n.drain[l].current.expect := k + 1;
        endif;
      endif;
      n.drain[l].pipe.valid := true;
      n.drain[l].pipe.beat := k;
      n.drain[l].pipe.entry := e;
      n.drain[l].pipe.tag := pipe_tag;
      n.drain[l].pipe.granule := pipe_granule;
      n.drain[l].pipe.data := data;
    endif;

    -- Bank write of the pending row
    if grant[l] then
      h := PendingHalf(l);
      alias row : s.drain[l].staging[h] do
        if EARLY_RELEASE & h = 1 then
          row_tag := s.scoreboard[l][row.entry].tag;
          row_index := 2 * s.scoreboard[l][row.entry].granule + 1;
        else
          row_tag := row.tag;
          row_index := 2 * row.granule + h;
        endif;
        cover "write granted at zero slack" Slack(l) = 0;
        assert "row written for a free tag" s.tags[row_tag].busy;
        assert "row written into another tag's rows"
          row.data.tag = row_tag & row.data.row = row_index;
        n.rows[row_tag][row_index] := row.data;
        if h = 1 then
          n.drain[l].arrival.valid := true;
          n.drain[l].arrival.entry := row.entry;
          if !EARLY_RELEASE then
            n.drain[l].arrival.tag := row.tag;
            n.drain[l].arrival.granule := row.granule;
          endif;
        endif;
      endalias;
      ClearStaging(n.drain[l].staging[h]);
    endif;

    -- Staging row takes last cycle's beat
    if s.drain[l].pipe.valid then
      alias pipe : s.drain[l].pipe do
        h := pipe.beat / ROW_BEATS;
        alias row : n.drain[l].staging[h] do
          assert "drain stalls with its staging row still waiting" !row.pending;
          if row.fill = 0 then
            row.entry := pipe.entry;
            row.tag := pipe.tag;
            row.granule := pipe.granule;
            row.data := pipe.data;
          else
            assert "one row mixes two granules" row.data = pipe.data;
          endif;
          row.fill := row.fill + 1;
          if row.fill = ROW_BEATS then
            row.pending := true;
          endif;
        endalias;
      endalias;
    endif;

  endfor;

  s := n;
end;


-- ============================================================================
-- Rules
-- ============================================================================

ruleset request : Request; action0 : Action; action1 : Action;
        grant0 : boolean; grant1 : boolean; read : boolean do
  rule "cycle"
    Legal(request, action0, action1, grant0, grant1, read)
  ==>
  begin
    Cycle(request, action0, action1, grant0, grant1, read);
  end;
end;

startstate
begin
  for t : Tag do
    ClearTag(s.tags[t]);
    undefine s.rows[t];
  endfor;
  s.free.count := 0;
  for t : Tag do
    s.free.item[s.free.count] := t;
    s.free.count := s.free.count + 1;
  endfor;
  for l : Lane do
    undefine s.complete[l];
    s.complete[l].valid := false;
    undefine s.queue[l];
    s.queue[l].count := 0;
    for e : Entry do
      ClearEntry(s.scoreboard[l][e]);
      undefine s.controller[l][e];
      s.controller[l][e].held := false;
    endfor;
    undefine s.stream[l];
    s.stream[l].active := false;
    undefine s.drain[l];
    s.drain[l].pipe.valid := false;
    s.drain[l].current.active := false;
    for h : Half do
      ClearStaging(s.drain[l].staging[h]);
    endfor;
    s.drain[l].arrival.valid := false;
  endfor;
  undefine s.response;
  s.response.count := 0;
  s.response.active := false;
  s.response.retire_valid := false;
end;


-- ============================================================================
-- Properties
-- ============================================================================

invariant "free list holds exactly the free tags"
  forall t : Tag do
    s.tags[t].busy
      = !(exists i : 0..TAG_COUNT-1 do i < s.free.count & s.free.item[i] = t endexists)
  endforall;

invariant "busy entry belongs to a granule still outstanding"
  EARLY_RELEASE |
  forall l : Lane do forall e : Entry do
    s.scoreboard[l][e].busy ->
      (s.tags[s.scoreboard[l][e].tag].busy
       & !s.tags[s.scoreboard[l][e].tag].arrived[s.scoreboard[l][e].granule])
  endforall endforall;

invariant "one entry for each outstanding granule"
  forall l : Lane do forall m : Lane do forall e : Entry do forall f : Entry do
    (s.scoreboard[l][e].busy & s.scoreboard[m][f].busy & !(l = m & e = f)) ->
      !(s.scoreboard[l][e].tag = s.scoreboard[m][f].tag
        & s.scoreboard[l][e].granule = s.scoreboard[m][f].granule)
  endforall endforall endforall endforall;

invariant "at most one staging row waits for its write"
  forall l : Lane do Pending(l) <= 1 endforall;

cover "every entry busy"
  forall l : Lane do forall e : Entry do s.scoreboard[l][e].busy endforall endforall;

cover "two tags complete in one cycle"
  s.complete[0].valid & s.complete[1].valid;

-- Progress is checked as a token count rather than with a liveness pass,
-- which took 25 minutes on a first version. Every stage below passes its
-- token on when the controllers return data and the banks grant, so a tag
-- that holds a token somewhere always retires.

function InResponsePath(t : Tag) : 0..TAG_COUNT+LANES+2;
var
  count : 0..TAG_COUNT+LANES+2;
begin
  count := 0;
  for l : Lane do
    if s.complete[l].valid & s.complete[l].tag = t then
      count := count + 1;
    endif;
  endfor;
  for i : 0..TAG_COUNT-1 do
    if i < s.response.count & s.response.queue[i] = t then
      count := count + 1;
    endif;
  endfor;
  if s.response.active & s.response.tag = t then
    count := count + 1;
  endif;
  if s.response.retire_valid & s.response.retire_tag = t then
    count := count + 1;
  endif;
  return count;
end;

function Queued(t : Tag; g : Granule) : boolean;
begin
  return exists l : Lane do exists i : 0..QUEUE_DEPTH-1 do
    i < s.queue[l].count & s.queue[l].item[i].tag = t & s.queue[l].item[i].granule = g
  endexists endexists;
end;

function HasEntry(t : Tag; g : Granule) : boolean;
begin
  return exists l : Lane do exists e : Entry do
    s.scoreboard[l][e].busy & s.scoreboard[l][e].tag = t & s.scoreboard[l][e].granule = g
  endexists endexists;
end;

function InFlight(l : Lane; e : Entry) : boolean;
begin
  return s.controller[l][e].held
       | (s.stream[l].active & s.stream[l].entry = e)
       | (s.drain[l].current.active & s.drain[l].current.entry = e)
       | (s.drain[l].pipe.valid & s.drain[l].pipe.entry = e)
       | (exists h : Half do s.drain[l].staging[h].fill > 0 & s.drain[l].staging[h].entry = e endexists)
       | (s.drain[l].arrival.valid & s.drain[l].arrival.entry = e);
end;

invariant "completed tag waits in one place of the response path"
  forall t : Tag do
    s.tags[t].busy -> (InResponsePath(t) = (s.tags[t].done ? 1 : 0))
  endforall;

invariant "tag with every granule arrived is complete"
  forall t : Tag do
    (s.tags[t].busy & forall g : Granule do g <= s.tags[t].length -> s.tags[t].arrived[g] endforall)
      -> s.tags[t].done
  endforall;

invariant "outstanding granule is queued or holds an entry"
  EARLY_RELEASE |
  forall t : Tag do forall g : Granule do
    (s.tags[t].busy & g <= s.tags[t].length & !s.tags[t].arrived[g])
      -> (Queued(t, g) != HasEntry(t, g))
  endforall endforall;

invariant "busy entry has its sub-request in flight"
  forall l : Lane do forall e : Entry do
    s.scoreboard[l][e].busy -> InFlight(l, e)
  endforall endforall;
