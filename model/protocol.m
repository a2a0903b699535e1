-- ============================================================================
-- protocol.m    Request, return and reset protocol of the port
-- ============================================================================

-- Every rule is one message or one step of one unit. Time is not modelled:
-- any unit may move whenever its guard holds, except where a guard below
-- states a timing fact of the design.

const
  TAG_COUNT    : 2;
  CHANNELS     : 2;
  ENTRIES      : 2;
  ADDRESSES    : 4;
  QUEUE_DEPTH  : 2;
  LANE_DEPTH   : 2;
  LIMIT_RESET  : 2;
  LIMIT_MAX    : 2;

  -- All true in the design. Each false value is a version that the model
  -- shows to fail.
  WINDOW_WAITS_FOR_CONTROLLERS : true;
  HELD_LOADED_AT_REQUEST       : true;
  HELD_KEPT_IN_RESET           : true;
  CORE_WAITS_FOR_LOW           : true;
  RELOAD_WAITS_FOR_CREDITS     : true;

type
  Tag      : scalarset(TAG_COUNT);
  Source   : scalarset(2);
  Entry    : scalarset(ENTRIES);
  Channel  : 0..CHANNELS-1;
  Address  : 0..ADDRESSES-1;
  Granule  : 0..1;
  Half     : 0..1;
  Row      : 0..3;
  Value    : 0..2*ADDRESSES-1;
  Credit   : 0..LIMIT_MAX;
  Register : enum { CTRL, CREDIT0 };
  Bit      : 0..1;
  Transfer : 0..2;        -- 2 marks the reset value of the held registers
  FrontEnd : enum { FE_IDLE, FE_DATA, FE_RAISE, FE_REQ };
  Origin   : enum { SINCE_LOAD, BEFORE_LOAD, BEFORE_RESET };

  Request : record
    busy     : boolean;
    address  : Address;
    length   : Granule;
    tag      : Tag;
  end;

  TagState : record
    busy     : boolean;
    source   : Source;
    length   : Granule;
    address  : Address;
    arrived  : array [Granule] of boolean;
    complete : boolean;
  end;

  Stage : record
    valid  : boolean;
    tag    : Tag;
    queued : array [Granule] of boolean;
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

  -- Tag, granule and the old flag are the identity of the sub-request,
  -- which the port never sees
  SubRequest : record
    held        : boolean;
    address     : Address;
    tag         : Tag;
    granule     : Granule;
    old         : boolean;
  end;

  Stream : record
    active : boolean;
    entry  : Entry;
    half   : Half;
  end;

  Beat : record
    entry   : Entry;
    half    : Half;
    value   : Value;
    tag     : Tag;
    granule : Granule;
    old     : boolean;
  end;

  LaneFifo : record
    count : 0..LANE_DEPTH;
    beat  : array [0..LANE_DEPTH-1] of Beat;
  end;

  Drain : record
    active  : boolean;
    entry   : Entry;
    tag     : Tag;
    granule : Granule;
  end;

  Ahb : record
    state         : FrontEnd;
    addr_q        : Register;
    data_q        : Bit;
    id_q          : Transfer;
    next_data     : Bit;
    next_id       : Transfer;
    held_addr     : Register;
    held_data     : Bit;
    held_addr_id  : Transfer;
    held_data_id  : Transfer;
    performed     : boolean;
    req           : boolean;
    req_seen      : boolean;
    ack           : boolean;
    ack_seen      : boolean;
    core_pending  : boolean;
    core_wait_low : boolean;
  end;

var
  crossbar      : array [Source] of Request;
  tags          : array [Tag] of TagState;
  stage         : Stage;
  queue         : array [Channel] of ChannelQueue;
  scoreboard    : array [Channel] of array [Entry] of ScoreboardEntry;
  credit        : array [Channel] of Credit;
  credit_limit  : array [Channel] of Credit;
  owed          : array [Channel] of Credit;
  stale_credit  : array [Channel] of boolean;
  controller    : array [Channel] of array [Entry] of SubRequest;
  stream        : array [Channel] of Stream;
  lane          : array [Channel] of LaneFifo;
  drain         : array [Channel] of Drain;
  rows          : array [Tag] of array [Row] of Value;

  in_reset      : boolean;
  quiet         : boolean;
  enable        : boolean;
  limit0        : Credit;
  draining      : boolean;
  ahb           : Ahb;


-- ============================================================================
-- Helpers
-- ============================================================================

-- Two channels of the hash at GROUP_LOG2 = 0: address bit 0 XOR stripe bit 0
function ChannelOf(address : Address) : Channel;
begin
  return (address % 2 + (address / 2) % 2) % 2;
end;

function GranuleAddress(address : Address; granule : Granule) : Address;
begin
  return (address + granule) % ADDRESSES;
end;

function RegisterLimit(channel : Channel) : Credit;
begin
  if channel = 0 then
    return limit0;
  else
    return LIMIT_RESET;
  endif;
end;

function PortOpen() : boolean;
begin
  return !in_reset & !quiet & enable;
end;

function LanesIdle() : boolean;
begin
  return forall c : Channel do
    lane[c].count = 0 & !stream[c].active
    & (WINDOW_WAITS_FOR_CONTROLLERS ->
         forall e : Entry do !controller[c][e].held endforall)
  endforall;
end;

-- Sub-requests the controller has not started. The controller owes a
-- credit for each of them, and for each started one in owed[c].
function Waiting(c : Channel) : 0..ENTRIES;
var
  count : 0..ENTRIES;
begin
  count := 0;
  for e : Entry do
    if controller[c][e].held & !controller[c][e].old
       & !(stream[c].active & stream[c].entry = e) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- Drained, with the credits still owed by the controller counted. A send
-- and its count are one step here, so only the credit term guards the
-- counters. In the design the splitter term also covers the cycle between
-- the registered copy and the opening.
function Drained() : boolean;
begin
  return !stage.valid
       & (forall t : Tag do !tags[t].busy endforall)
       & forall c : Channel do
           queue[c].count = 0
           & (RELOAD_WAITS_FOR_CREDITS ->
                (Waiting(c) = 0 & owed[c] = 0 & !stale_credit[c]))
         endforall;
end;

-- Software writes the registers only while no request is outstanding, and
-- no request is taken while a register write is in flight. In mid-traffic a
-- CTRL write could only close the port, which stops new requests as the
-- crossbar can, or reopen it without a load, since a tag is in use. A CREDITn
-- value is only stored until the next opening with a load, and a write after
-- the port has closed stores it for the same opening.
function NoRequests() : boolean;
begin
  return forall source : Source do !crossbar[source].busy endforall;
end;

function AhbBusy() : boolean;
begin
  return ahb.state != FE_IDLE | ahb.req | ahb.req_seen | ahb.ack | ahb.ack_seen
       | ahb.core_pending | ahb.core_wait_low;
end;

-- Once the handshake is idle the held registers are not read again before
-- they are loaded, so they are cleared to keep the state count down
procedure SettleAhb();
begin
  if !AhbBusy() then
    undefine ahb.held_addr;
    undefine ahb.held_data;
    undefine ahb.held_addr_id;
    undefine ahb.held_data_id;
    ahb.performed := false;
    ahb.next_id := 0;
  endif;
end;

-- Lowest granule of the staged request for this channel, or 2 for none
function NextGranule(channel : Channel) : 0..2;
begin
  for g : Granule do
    if g <= tags[stage.tag].length & !stage.queued[g]
       & ChannelOf(GranuleAddress(tags[stage.tag].address, g)) = channel then
      return g;
    endif;
  endfor;
  return 2;
end;

-- ============================================================================
-- Clear idle fields
-- ============================================================================

procedure ClearTag(t : Tag);
begin
  undefine tags[t];
  tags[t].busy := false;
  tags[t].complete := false;
  undefine rows[t];
end;

procedure ClearStage();
begin
  undefine stage;
  stage.valid := false;
end;

procedure ClearEntry(c : Channel; e : Entry);
begin
  undefine scoreboard[c][e];
  scoreboard[c][e].busy := false;
end;

procedure ClearSubRequest(c : Channel; e : Entry);
begin
  undefine controller[c][e];
  controller[c][e].held := false;
end;

procedure ClearDrain(c : Channel);
begin
  undefine drain[c];
  drain[c].active := false;
end;

procedure ClearRequest(source : Source);
begin
  undefine crossbar[source];
  crossbar[source].busy := false;
end;

procedure PopLane(c : Channel);
begin
  if lane[c].count > 1 then
    lane[c].beat[0] := lane[c].beat[1];
  endif;
  undefine lane[c].beat[lane[c].count - 1];
  lane[c].count := lane[c].count - 1;
end;


procedure ReturnCredit(c : Channel; origin : Origin);
begin
  if !in_reset & !quiet then
    assert "credit returned for a sub-request sent before the load"
      origin != BEFORE_LOAD;
    assert "credit returned above the loaded limit" credit[c] < credit_limit[c];
    credit[c] := credit[c] + 1;
  endif;
end;

-- A load needs every tag free, so no sub-request of the old limit is still
-- waiting to start
procedure LoadCredits();
begin
  for c : Channel do
    credit[c] := RegisterLimit(c);
    credit_limit[c] := RegisterLimit(c);
    if owed[c] > 0 then
      stale_credit[c] := true;
    endif;
    owed[c] := 0;
  endfor;
end;

-- The design decides the load on the cycle before the opening and the model
-- on the state before it. A credit counted in that cycle can therefore keep
-- the counters where the model loads them, and the model checks both orders.
procedure OpenPort();
begin
  if Drained() then
    cover "port opens drained with a new limit"
      credit_limit[0] != 0 & limit0 != credit_limit[0];
    LoadCredits();
  else
    cover "port opens idle with a credit owed" true;
  endif;
end;

procedure SendBeat(c : Channel; e : Entry; half : Half);
begin
  alias beat : lane[c].beat[lane[c].count] do
    beat.entry := e;
    beat.half := half;
    beat.old := controller[c][e].old;
    if !controller[c][e].old then
      beat.value := 2 * controller[c][e].address + half;
      beat.tag := controller[c][e].tag;
      beat.granule := controller[c][e].granule;
    endif;
  endalias;
  lane[c].count := lane[c].count + 1;
end;


-- ============================================================================
-- Crossbar and splitter
-- ============================================================================

ruleset source : Source; address : Address; length : Granule; t : Tag do
  rule "accept request"
    !draining & PortOpen() & !AhbBusy()
    & !crossbar[source].busy & !tags[t].busy & !stage.valid
  ==>
  begin
    crossbar[source].busy := true;
    crossbar[source].address := address;
    crossbar[source].length := length;
    crossbar[source].tag := t;

    tags[t].busy := true;
    tags[t].source := source;
    tags[t].length := length;
    tags[t].address := address;
    for g : Granule do
      tags[t].arrived[g] := false;
    endfor;
    tags[t].complete := false;

    stage.valid := true;
    stage.tag := t;
    for g : Granule do
      stage.queued[g] := false;
    endfor;
  end;
end;

ruleset c : Channel do
  rule "queue granule"
    !in_reset & stage.valid & queue[c].count < QUEUE_DEPTH & NextGranule(c) < 2
  ==>
  var
    g : Granule;
  begin
    g := NextGranule(c);
    queue[c].item[queue[c].count].tag := stage.tag;
    queue[c].item[queue[c].count].granule := g;
    queue[c].count := queue[c].count + 1;
    stage.queued[g] := true;
    if forall gg : Granule do gg > tags[stage.tag].length | stage.queued[gg] endforall then
      ClearStage();
    endif;
  end;
end;


-- ============================================================================
-- Channel request and controller
-- ============================================================================

ruleset c : Channel; e : Entry do
  rule "send sub-request"
    !in_reset & !quiet & queue[c].count > 0 & credit[c] > 0 & !scoreboard[c][e].busy
  ==>
  var
    t : Tag;
    g : Granule;
  begin
    t := queue[c].item[0].tag;
    g := queue[c].item[0].granule;
    assert "controller gets a second sub-request under one entry" !controller[c][e].held;

    scoreboard[c][e].busy := true;
    scoreboard[c][e].tag := t;
    scoreboard[c][e].granule := g;
    credit[c] := credit[c] - 1;

    controller[c][e].held := true;
    controller[c][e].address := GranuleAddress(tags[t].address, g);
    controller[c][e].tag := t;
    controller[c][e].granule := g;
    controller[c][e].old := false;

    if queue[c].count > 1 then
      queue[c].item[0] := queue[c].item[1];
    endif;
    undefine queue[c].item[queue[c].count - 1];
    queue[c].count := queue[c].count - 1;
  end;

  -- From here on the credit may come back at any time, during the data or
  -- long after it
  rule "start granule"
    !stream[c].active & controller[c][e].held & lane[c].count < LANE_DEPTH
  ==>
  begin
    if controller[c][e].old then
      ReturnCredit(c, BEFORE_RESET);
    else
      owed[c] := owed[c] + 1;
    endif;
    SendBeat(c, e, 0);
    stream[c].active := true;
    stream[c].entry := e;
    stream[c].half := 1;
  end;

  -- Allowed by the integration notes for sub-requests from before a core reset
  rule "drop old sub-request"
    controller[c][e].held & controller[c][e].old
    & !(stream[c].active & stream[c].entry = e)
  ==>
  begin
    cover "controller drops an old sub-request" true;
    ReturnCredit(c, BEFORE_RESET);
    ClearSubRequest(c, e);
  end;
end;

-- Credits of started sub-requests
ruleset c : Channel do
  rule "return credit"
    owed[c] > 0
  ==>
  begin
    cover "credit returned after the data of its granule" !stream[c].active;
    owed[c] := owed[c] - 1;
    ReturnCredit(c, SINCE_LOAD);
  end;

  -- One flag is enough, because the first such credit is already an error
  rule "return credit from before the load"
    stale_credit[c]
  ==>
  begin
    stale_credit[c] := false;
    ReturnCredit(c, BEFORE_LOAD);
  end;
end;

ruleset c : Channel do
  rule "finish granule"
    stream[c].active & lane[c].count < LANE_DEPTH
  ==>
  var
    e : Entry;
  begin
    e := stream[c].entry;
    SendBeat(c, e, 1);
    undefine stream[c];
    stream[c].active := false;
    ClearSubRequest(c, e);
  end;
end;


-- ============================================================================
-- Lane drain, tag table and scoreboard
-- ============================================================================

ruleset c : Channel do
  rule "take beat"
    lane[c].count > 0
  ==>
  var
    beat : Beat;
    t    : Tag;
    g    : Granule;
    e    : Entry;
  begin
    beat := lane[c].beat[0];
    PopLane(c);

    if in_reset | quiet then
      cover "beat dropped in reset or in the quiet window" true;

    elsif !drain[c].active then
      assert "ORDER: second half with no granule open" beat.half = 0;
      assert "STRAY: beat for an entry that is not busy" scoreboard[c][beat.entry].busy;
      t := scoreboard[c][beat.entry].tag;
      g := scoreboard[c][beat.entry].granule;
      assert "beat from before the core reset taken as new" !beat.old;
      assert "entry owned by another sub-request" beat.tag = t & beat.granule = g;
      drain[c].active := true;
      drain[c].entry := beat.entry;
      drain[c].tag := t;
      drain[c].granule := g;
      rows[t][2 * g] := beat.value;

    else
      assert "ORDER: beat of another granule inside a granule"
        beat.entry = drain[c].entry & beat.half = 1;
      t := drain[c].tag;
      g := drain[c].granule;
      e := drain[c].entry;
      rows[t][2 * g + 1] := beat.value;
      ClearDrain(c);

      -- Tag table arrival and scoreboard release
      assert "arrival for a free tag" tags[t].busy;
      assert "granule arrives twice" !tags[t].arrived[g];
      tags[t].arrived[g] := true;
      assert "release of an entry owned by another granule"
        scoreboard[c][e].busy & scoreboard[c][e].tag = t & scoreboard[c][e].granule = g;
      ClearEntry(c, e);
      if forall gg : Granule do gg > tags[t].length | tags[t].arrived[gg] endforall then
        tags[t].complete := true;
      endif;
    endif;
  end;
end;


-- ============================================================================
-- Response and retirement
-- ============================================================================

-- Responses leave in any order, each with its rows in order
ruleset t : Tag do
  rule "response"
    !in_reset & tags[t].complete
  ==>
  var
    source : Source;
    expect : Value;
  begin
    source := tags[t].source;
    assert "response for a source with no request"
      crossbar[source].busy & crossbar[source].tag = t;
    for r : Row do
      if r <= 2 * tags[t].length + 1 then
        expect := 2 * GranuleAddress(tags[t].address, r / 2) + r % 2;
        assert "row read before it was written" !isundefined(rows[t][r]);
        assert "response carries data of another address" rows[t][r] = expect;
      endif;
    endfor;
    ClearRequest(source);
    ClearTag(t);
  end;
end;


-- ============================================================================
-- Core reset, quiet window and port opening
-- ============================================================================

rule "core reset"
  !draining
==>
begin
  in_reset := true;
  quiet := true;
  enable := false;
  limit0 := LIMIT_RESET;

  for source : Source do
    ClearRequest(source);
  endfor;
  for t : Tag do
    ClearTag(t);
  endfor;
  ClearStage();
  for c : Channel do
    -- Old sub-requests stay with the controller, known only as old
    for e : Entry do
      if controller[c][e].held then
        controller[c][e].old := true;
        undefine controller[c][e].address;
        undefine controller[c][e].tag;
        undefine controller[c][e].granule;
      endif;
    endfor;
    undefine queue[c];
    queue[c].count := 0;
    for e : Entry do
      ClearEntry(c, e);
    endfor;
    credit[c] := 0;
    credit_limit[c] := 0;

    -- Credits owed for started sub-requests are taken to come back within
    -- the reset, to keep the state count down
    owed[c] := 0;
    stale_credit[c] := false;

    undefine lane[c];
    lane[c].count := 0;
    ClearDrain(c);
  endfor;

  -- The reset is longer than the request synchronizer, so the core sees
  -- the request as it is when the reset ends
  ahb.ack := false;
  ahb.req_seen := ahb.req;
  ahb.core_pending := false;
  ahb.core_wait_low := false;
  ahb.performed := false;
  SettleAhb();
end;

rule "core reset ends"
  in_reset
==>
begin
  in_reset := false;
end;

rule "quiet window ends"
  quiet & !in_reset & LanesIdle()
==>
begin
  quiet := false;
  if enable then
    OpenPort();
  endif;
end;


-- ============================================================================
-- AHB front end and register handshake
-- ============================================================================

ruleset address : Register; data : Bit do
  rule "address phase"
    !draining & ahb.state = FE_IDLE & NoRequests() & (address = CTRL | !enable)
  ==>
  begin
    ahb.next_id := (ahb.next_id + 1) % 2;
    ahb.addr_q := address;
    ahb.id_q := ahb.next_id;
    ahb.next_data := data;
    if !HELD_LOADED_AT_REQUEST then
      ahb.held_addr := address;
      ahb.held_addr_id := ahb.next_id;
      ahb.performed := false;
    endif;
    ahb.state := FE_DATA;
  end;
end;

rule "data phase"
  ahb.state = FE_DATA
==>
begin
  ahb.data_q := ahb.next_data;
  if !HELD_LOADED_AT_REQUEST then
    ahb.held_data := ahb.next_data;
    ahb.held_data_id := ahb.id_q;
  endif;
  undefine ahb.next_data;
  ahb.state := FE_RAISE;
end;

-- The request rises at least two hclk cycles after hresetn, longer than the
-- core takes to see the old request fall and to apply its own reset, so
-- the guard waits for both
rule "raise request"
  ahb.state = FE_RAISE & !ahb.ack_seen & !ahb.req_seen & !ahb.core_pending
==>
begin
  if HELD_LOADED_AT_REQUEST then
    ahb.held_addr := ahb.addr_q;
    ahb.held_data := ahb.data_q;
    ahb.held_addr_id := ahb.id_q;
    ahb.held_data_id := ahb.id_q;
    ahb.performed := false;
  endif;
  ahb.req := true;
  ahb.state := FE_REQ;
end;

rule "transfer done"
  ahb.state = FE_REQ & ahb.ack_seen
==>
begin
  ahb.req := false;
  ahb.state := FE_IDLE;
  undefine ahb.addr_q;
  undefine ahb.data_q;
  undefine ahb.id_q;
  SettleAhb();
end;

-- The core samples the synchronizer output every cycle, so it never misses
-- a low request, however short
rule "request synchronizer"
  ahb.req_seen != ahb.req
==>
begin
  ahb.req_seen := ahb.req;
  if !ahb.req then
    ahb.core_wait_low := false;
  endif;
  SettleAhb();
end;

rule "acknowledge synchronizer"
  ahb.ack_seen != ahb.ack
==>
begin
  ahb.ack_seen := ahb.ack;
  SettleAhb();
end;

rule "core writes register"
  !in_reset & ahb.req_seen & !ahb.ack & !ahb.core_wait_low
==>
begin
  assert "write with the reset value of the held registers"
    ahb.held_addr_id != 2 & ahb.held_data_id != 2;
  assert "write mixes the address and data of two transfers"
    ahb.held_addr_id = ahb.held_data_id;
  assert "transfer performed twice" !ahb.performed;
  cover "write taken after hresetn cut off its transfer" ahb.state = FE_IDLE;
  ahb.performed := true;
  if ahb.held_addr = CTRL then
    if ahb.held_data = 1 & !enable & !quiet then
      OpenPort();
    endif;
    enable := ahb.held_data = 1;
  else
    limit0 := ahb.held_data + 1;
  endif;
  ahb.ack := true;
end;

rule "core drops acknowledge"
  !in_reset & !ahb.req_seen & ahb.ack
==>
begin
  ahb.ack := false;
  SettleAhb();
end;

rule "hresetn"
  !draining
==>
begin
  ahb.state := FE_IDLE;
  ahb.req := false;
  undefine ahb.addr_q;
  undefine ahb.data_q;
  undefine ahb.id_q;
  undefine ahb.next_data;
  if !HELD_KEPT_IN_RESET then
    ahb.held_addr := CTRL;
    ahb.held_data := 0;
    ahb.held_addr_id := 2;
    ahb.held_data_id := 2;
  endif;
  ahb.core_pending := true;
  SettleAhb();
end;

rule "core handshake reset"
  ahb.core_pending
==>
begin
  ahb.core_pending := false;
  ahb.ack := false;
  ahb.core_wait_low := CORE_WAITS_FOR_LOW & ahb.req_seen;
  SettleAhb();
end;


-- ============================================================================
-- Progress
-- ============================================================================

-- From any state the environment may stop adding work: no new request, no
-- register write and no reset. Every rule left then uses up work, so every
-- run ends, and the verifier, run with stuck-state detection, reports a run
-- that ends with a request unanswered or a transfer unfinished.

function AllAnswered() : boolean;
begin
  return NoRequests() & !AhbBusy();
end;

rule "stop adding work"
  !draining
==>
begin
  draining := true;
end;

rule "all answered"
  draining & AllAnswered()
==>
begin
end;


-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  draining := false;
  for source : Source do
    ClearRequest(source);
  endfor;
  for t : Tag do
    ClearTag(t);
  endfor;
  ClearStage();
  for c : Channel do
    undefine queue[c];
    queue[c].count := 0;
    for e : Entry do
      ClearEntry(c, e);
      ClearSubRequest(c, e);
    endfor;
    credit[c] := 0;
    credit_limit[c] := 0;
    owed[c] := 0;
    stale_credit[c] := false;
    undefine stream[c];
    stream[c].active := false;
    undefine lane[c];
    lane[c].count := 0;
    ClearDrain(c);
  endfor;

  in_reset := false;
  quiet := true;
  enable := false;
  limit0 := LIMIT_RESET;

  undefine ahb;
  ahb.state := FE_IDLE;
  ahb.next_id := 0;
  ahb.performed := false;
  ahb.req := false;
  ahb.req_seen := false;
  ahb.ack := false;
  ahb.ack_seen := false;
  ahb.core_pending := false;
  ahb.core_wait_low := false;
end;


-- ============================================================================
-- Properties
-- ============================================================================

invariant "credit counter within the loaded limit"
  forall c : Channel do credit[c] <= credit_limit[c] endforall;

invariant "credits and sub-requests add up to the limit"
  forall c : Channel do
    credit[c] + Waiting(c) + owed[c] = credit_limit[c]
  endforall;

invariant "tag owned by one request"
  forall t : Tag do
    tags[t].busy -> (crossbar[tags[t].source].busy & crossbar[tags[t].source].tag = t)
  endforall;

invariant "request owns a busy tag"
  forall source : Source do
    crossbar[source].busy ->
      (tags[crossbar[source].tag].busy & tags[crossbar[source].tag].source = source)
  endforall;

invariant "entry owned by one outstanding granule"
  forall c : Channel do forall e : Entry do
    scoreboard[c][e].busy ->
      (tags[scoreboard[c][e].tag].busy
       & !tags[scoreboard[c][e].tag].arrived[scoreboard[c][e].granule]
       & forall d : Channel do forall f : Entry do
           (scoreboard[d][f].busy & !(d = c & f = e)) ->
             !(scoreboard[d][f].tag = scoreboard[c][e].tag
               & scoreboard[d][f].granule = scoreboard[c][e].granule)
         endforall endforall)
  endforall endforall;

cover "two granules of one request collide on a channel"
  stage.valid & tags[stage.tag].length = 1
  & ChannelOf(tags[stage.tag].address) = ChannelOf(GranuleAddress(tags[stage.tag].address, 1));

cover "granule waits for a credit"
  PortOpen() & exists c : Channel do queue[c].count > 0 & credit[c] = 0 endexists;

cover "every entry busy"
  forall c : Channel do forall e : Entry do scoreboard[c][e].busy endforall endforall;

cover "hresetn cuts off a write the core has not taken"
  ahb.state = FE_IDLE & ahb.req_seen & !ahb.ack;
