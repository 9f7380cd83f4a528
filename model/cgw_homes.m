-- ----------------------------------------------------------------------------
-- cgw_homes.m : two homes exchanging granules over finite buffers
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

const
  GATEWAYS       : 2;     -- PE 0 and PE 1, each the home of one line and a cache of the other's
  ENTRIES        : 2;     -- transaction table entries per gateway
  RESERVED       : 1;     -- entries that only interventions may take
  LANE           : 1;     -- depth of every header lane
  SLOTS          : 1;     -- inbound granule slots per gateway
  BUDGET         : 2;     -- home requests that each cache may send
  REMOTE_BUDGET  : 1;     -- IO_READ_HOME and FLUSH that PE 2 may send to each home
  CASTOUT_BUDGET : 1;     -- castouts of other lines that PE 2 may send to each home

  -- On in the design; off is the earlier rule, in which the granule waits with its header
  RETRY_FREES_GRANULE : true;

  -- On in the design; off is the rule of RTL freeze 4
  JOIN_ANSWERS        : true;   -- the joined castout is the owner's answer to its recall
  JOIN_CLEARS_OWNER   : true;   -- the joined castout clears the owner that IO_READ_HOME left

  -- On in the design; off is the rule of RTL freeze 5
  JOIN_HOLDS          : true;   -- a recall sent before the join keeps the line busy until answered

type
  Pe      : 0..GATEWAYS;       -- PE 2 is a remote node without a gateway
  Gateway : 0..GATEWAYS-1;
  Line    : 0..GATEWAYS;       -- line 2 stands for any other line of the target home
  EntryId : 0..ENTRIES-1;
  Slot    : 0..SLOTS-1;

  Kind : enum { READ_HOME, READ_TO_OWN_HOME, IO_READ_HOME, FLUSH, CASTOUT,
                READ_TO_OWN_OWNER, IO_READ_OWNER, DKILL_SHARER,
                DONE, DATA_ONLY, RETRY };

  Message : record
    kind   : Kind;
    source : Pe;
    target : Pe;
    line   : Line;
    entry  : EntryId;
    slot   : Slot;       -- inbound buffer slot of its granule
    late   : boolean;    -- intervention or answer that a joined castout has made stale
  end;

  LaneQueue : record
    count : 0..LANE;
    items : array [0..LANE-1] of Message;
  end;

  State   : enum { I, S, M };
  Pending : enum { NONE, READ, OWN, CAST };

  -- local caches behind gateway c, which hold line 1-c
  CacheLine : record
    state   : State;
    pending : Pending;
    sent    : boolean;
    holding : boolean;   -- interventions held back until the castout's DONE
  end;

  -- one outstanding request of PE 2 to one home
  RemoteRequest : record
    kind : Kind;
    busy : boolean;
    sent : boolean;
  end;

  Outstanding : record
    busy : boolean;
    sent : boolean;
  end;

  Role : enum { HOME, SERVE };

  Entry : record
    valid        : boolean;
    role         : Role;
    kind         : Kind;       -- served intervention
    line         : Line;
    requester    : Pe;
    intervention : Kind;       -- sent to the peer's caches
    waiting      : boolean;    -- intervention not yet answered
    unsent       : boolean;    -- intervention not yet in the lane
    recall       : boolean;    -- the peer's caches own the line
    castin       : boolean;    -- the owner's castout has joined
    castwait     : boolean;    -- owner answered DONE, castout due
    recallout    : boolean;    -- recall sent before the join, answer due
    responded    : boolean;    -- both responses queued, line held for recallout
    entry        : EntryId;    -- served intervention: the home's entry
    snooped      : boolean;    -- served intervention: answer known
    late         : boolean;    -- served intervention made stale by a join
    answer       : Kind;
    answered     : boolean;    -- main answer queued, castout DONE due
  end;

var
  -- gateway lanes, buffer and table
  inRequest   : array [Gateway] of LaneQueue;
  inResponse  : array [Gateway] of LaneQueue;
  granules    : array [Gateway] of 0..SLOTS;   -- slots from the oldest held one to the write pointer
  oldest      : array [Gateway] of Slot;
  held        : array [Gateway] of array [Slot] of boolean;
  retryChosen : array [Gateway] of boolean;    -- lane head answered RETRY, header waits
  outResponse : array [Gateway] of LaneQueue;
  outInterv   : array [Gateway] of LaneQueue;
  table       : array [Gateway] of array [EntryId] of Entry;

  -- home state of line g at gateway g
  dirState : array [Gateway] of State;

  -- local caches and PE 2
  cache         : array [Gateway] of CacheLine;
  budget        : array [Gateway] of 0..BUDGET;
  remote        : array [Gateway] of RemoteRequest;
  remoteBudget  : array [Gateway] of 0..REMOTE_BUDGET;
  castout       : array [Gateway] of Outstanding;    -- castouts of other lines
  castoutBudget : array [Gateway] of 0..CASTOUT_BUDGET;

-- ============================================================================
-- Queue helpers
-- ============================================================================

procedure lanePush(var q : LaneQueue; m : Message);
begin
  assert q.count < LANE "lane overflow";
  q.items[q.count] := m;
  q.count := q.count + 1;
end;

procedure lanePop(var q : LaneQueue);
begin
  for i : 0..LANE-1 do
    if i + 1 < q.count then
      q.items[i] := q.items[i+1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.items[q.count];
end;

function makeMessage(k : Kind; s : Pe; t : Pe; l : Line) : Message;
var m : Message;
begin
  undefine m;
  m.kind := k;
  m.source := s;
  m.target := t;
  m.line := l;
  return m;
end;

function hasData(k : Kind) : boolean;
begin
  return k = CASTOUT | k = DATA_ONLY;
end;

function peer(g : Gateway) : Gateway;
begin
  return GATEWAYS - 1 - g;
end;

function isGateway(p : Pe) : boolean;
begin
  return p < GATEWAYS;
end;

-- Answers for line p at PE p answer gateway p's interventions
function responseToGateway(m : Message) : boolean;
begin
  return isGateway(m.target) & m.line = m.target;
end;

-- ============================================================================
-- Link side readies
-- ============================================================================

-- The readies are registered and cannot tell whether the next packet carries
-- data, so every packet of either class needs a free granule slot.
function requestReady(g : Gateway) : boolean;
begin
  return inRequest[g].count < LANE & granules[g] < SLOTS;
end;

function responseReady(g : Gateway) : boolean;
begin
  return inResponse[g].count < LANE & granules[g] < SLOTS;
end;

procedure receive(var q : LaneQueue; g : Gateway; m : Message);
var x : Message;
begin
  x := m;
  if hasData(m.kind) then
    assert granules[g] < SLOTS "granule without a slot";
    x.slot := (oldest[g] + granules[g]) % SLOTS;
    held[g][x.slot] := true;
    granules[g] := granules[g] + 1;
  end;
  lanePush(q, x);
end;

-- Slots are a circular queue, so a released slot is reused only once every older slot is free
procedure release(g : Gateway; s : Slot);
begin
  assert held[g][s] "granule released twice";
  held[g][s] := false;
  while granules[g] > 0 & !held[g][oldest[g]] do
    oldest[g] := (oldest[g] + 1) % SLOTS;
    granules[g] := granules[g] - 1;
  end;
  if granules[g] = 0 then
    oldest[g] := 0;
  end;
end;

-- ============================================================================
-- Table helpers
-- ============================================================================

function busyEntryCount(g : Gateway; l : Line) : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : EntryId do
    if table[g][e].valid & table[g][e].line = l then
      n := n + 1;
    end;
  end;
  return n;
end;

function freeEntryCount(g : Gateway) : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : EntryId do
    if !table[g][e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clearEntry(var x : Entry);
begin
  undefine x;
  x.valid := false;
end;

function joinable(g : Gateway; m : Message) : boolean;
begin
  return m.kind = CASTOUT & m.line = g
         & exists x : EntryId do
             table[g][x].valid & table[g][x].line = g & table[g][x].role = HOME
             & table[g][x].recall & !table[g][x].castin
           endexists;
end;

-- Home requests leave the reserved entries to interventions, and other lines are never busy
function allocatable(g : Gateway; m : Message) : boolean;
begin
  if m.line = GATEWAYS then
    return freeEntryCount(g) > RESERVED;
  elsif busyEntryCount(g, m.line) != 0 then
    return false;
  elsif m.line = g then
    return freeEntryCount(g) > RESERVED;
  else
    return freeEntryCount(g) > 0;
  end;
end;

-- A cache with a read in flight defers interventions until its answer arrives,
-- and one with a castout in flight may
function snoopBlocked(c : Gateway) : boolean;
begin
  return cache[c].sent
         & (cache[c].pending = READ | cache[c].pending = OWN
            | cache[c].pending = CAST & cache[c].holding);
end;

function interventionWaiting(c : Gateway) : boolean;
begin
  return exists e : EntryId do
           table[c][e].valid & table[c][e].role = SERVE & !table[c][e].snooped
         endexists;
end;

-- Mark every copy of entry x's intervention to the peer, and of its answer, as stale
procedure markLate(g : Gateway; x : EntryId);
var p : Gateway;
begin
  p := peer(g);
  for i : 0..LANE-1 do
    if i < outInterv[g].count & outInterv[g].items[i].entry = x then
      outInterv[g].items[i].late := true;
    end;
    if i < inResponse[g].count & inResponse[g].items[i].entry = x then
      inResponse[g].items[i].late := true;
    end;
    if i < inRequest[p].count & inRequest[p].items[i].line = g
       & inRequest[p].items[i].entry = x then
      inRequest[p].items[i].late := true;
    end;
    if i < outResponse[p].count & responseToGateway(outResponse[p].items[i])
       & outResponse[p].items[i].entry = x then
      outResponse[p].items[i].late := true;
    end;
  end;
  for y : EntryId do
    if table[p][y].valid & table[p][y].role = SERVE & table[p][y].entry = x then
      table[p][y].late := true;
    end;
  end;
end;

-- A stale recall looks like any other to the cache. Only READ_TO_OWN_OWNER at an
-- owner does harm, since the owner would give up a line that the home has granted it since.
procedure snoop(c : Gateway; k : Kind; late : boolean; var answer : Kind);
begin
  switch k
  case DKILL_SHARER:
    if cache[c].state = M then
      error "DKILL_SHARER reached an owner";
    end;
    cache[c].state := I;
    answer := DONE;
  case READ_TO_OWN_OWNER, IO_READ_OWNER:
    if cache[c].state = M & late & k = READ_TO_OWN_OWNER then
      error "stale recall reached a new owner";
    elsif cache[c].state = S & !late then
      error "recall reached a sharer";
    elsif cache[c].state = S then
      if k = READ_TO_OWN_OWNER then
        cache[c].state := I;
      end;
      answer := DONE;
    elsif cache[c].state = M then
      answer := DATA_ONLY;
      if k = READ_TO_OWN_OWNER then
        cache[c].state := I;
      end;
    else
      answer := DONE;
    end;
  else
    error "not an intervention";
  end;
end;

-- ============================================================================
-- Answers delivered to the caches and to PE 2
-- ============================================================================

procedure cacheTakes(c : Gateway; m : Message);
begin
  if m.line != peer(c) | !cache[c].sent then
    error "response without a request";
  end;
  switch m.kind
  case RETRY:
    cache[c].sent := false;
    cache[c].holding := false;
  case DATA_ONLY:
    if cache[c].pending = READ then
      cache[c].state := S;
    elsif cache[c].pending = OWN then
      cache[c].state := M;
    else
      error "DATA_ONLY answers a castout";
    end;
    cache[c].pending := NONE;
    cache[c].sent := false;
  case DONE:
    if cache[c].pending != CAST then
      error "DONE answers a read";
    end;
    cache[c].pending := NONE;
    cache[c].sent := false;
    cache[c].holding := false;
  else
    error "request class message to a cache";
  end;
end;

procedure remoteTakes(m : Message);
var g : Gateway;
begin
  g := m.source;
  if m.line = GATEWAYS then
    if !(castout[g].busy & castout[g].sent) then
      error "castout answer without a castout";
    end;
    switch m.kind
    case RETRY:
      castout[g].sent := false;
    case DONE:
      undefine castout[g];
      castout[g].busy := false;
    else
      error "castout answered with data";
    end;
  else
    if !(remote[g].busy & remote[g].sent) | m.line != g then
      error "response without a request";
    end;
    switch m.kind
    case RETRY:
      remote[g].sent := false;
    case DATA_ONLY:
      if remote[g].kind != IO_READ_HOME then
        error "DATA_ONLY answers a FLUSH";
      end;
      undefine remote[g];
      remote[g].busy := false;
    case DONE:
      if remote[g].kind != FLUSH then
        error "DONE answers IO_READ_HOME";
      end;
      undefine remote[g];
      remote[g].busy := false;
    else
      error "request class message to PE 2";
    end;
  end;
end;

-- An answer to a PE passes an empty response lane in one step, since the endpoint always takes it
procedure respond(g : Gateway; m : Message);
begin
  if !responseToGateway(m) & outResponse[g].count = 0 then
    if isGateway(m.target) then
      cacheTakes(m.target, m);
    else
      remoteTakes(m);
    end;
  else
    lanePush(outResponse[g], m);
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "idle"
  undefine inRequest;
  undefine inResponse;
  undefine outResponse;
  undefine outInterv;
  undefine remote;
  undefine castout;
  for g : Gateway do
    inRequest[g].count := 0;
    inResponse[g].count := 0;
    outResponse[g].count := 0;
    outInterv[g].count := 0;
    granules[g] := 0;
    oldest[g] := 0;
    for x : Slot do
      held[g][x] := false;
    end;
    retryChosen[g] := false;
    for e : EntryId do
      clearEntry(table[g][e]);
    end;
    dirState[g] := I;
    cache[g].state := I;
    cache[g].pending := NONE;
    cache[g].sent := false;
    cache[g].holding := false;
    budget[g] := BUDGET;
    remote[g].busy := false;
    castout[g].busy := false;
    remoteBudget[g] := REMOTE_BUDGET;
    castoutBudget[g] := CASTOUT_BUDGET;
  end;
end;

-- ============================================================================
-- Caches: start and send home requests to the peer home
-- ============================================================================

ruleset c : Gateway do

  rule "cache sends READ_HOME"
    budget[c] > 0 & cache[c].state = I & cache[c].pending = NONE & requestReady(peer(c))
  ==>
    receive(inRequest[peer(c)], peer(c), makeMessage(READ_HOME, c, peer(c), peer(c)));
    cache[c].pending := READ;
    cache[c].sent := true;
    budget[c] := budget[c] - 1;
  end;

  rule "cache sends READ_TO_OWN_HOME"
    budget[c] > 0 & cache[c].state != M & cache[c].pending = NONE & requestReady(peer(c))
  ==>
    receive(inRequest[peer(c)], peer(c), makeMessage(READ_TO_OWN_HOME, c, peer(c), peer(c)));
    cache[c].pending := OWN;
    cache[c].sent := true;
    budget[c] := budget[c] - 1;
  end;

  rule "cache sends CASTOUT"
    budget[c] > 0 & cache[c].state = M & cache[c].pending = NONE & requestReady(peer(c))
  ==>
    receive(inRequest[peer(c)], peer(c), makeMessage(CASTOUT, c, peer(c), peer(c)));
    cache[c].pending := CAST;
    cache[c].sent := true;
    cache[c].state := I;
    budget[c] := budget[c] - 1;
  end;

  rule "cache sends a retried request again"
    cache[c].pending != NONE & !cache[c].sent & requestReady(peer(c))
  ==>
    var k : Kind;
    begin
      switch cache[c].pending
      case READ:
        k := READ_HOME;
      case OWN:
        k := READ_TO_OWN_HOME;
      else
        k := CASTOUT;
      end;
      receive(inRequest[peer(c)], peer(c), makeMessage(k, c, peer(c), peer(c)));
      cache[c].sent := true;
    end;

  rule "cache holds interventions back behind its castout"
    cache[c].pending = CAST & cache[c].sent & !cache[c].holding & interventionWaiting(c)
  ==>
    cache[c].holding := true;
  end;

end;

-- ============================================================================
-- PE 2: IO reads, flushes and castouts of other lines, to either home
-- ============================================================================

ruleset g : Gateway do

  rule "PE 2 sends IO_READ_HOME"
    remoteBudget[g] > 0 & !remote[g].busy & requestReady(g)
  ==>
    receive(inRequest[g], g, makeMessage(IO_READ_HOME, GATEWAYS, g, g));
    remote[g].kind := IO_READ_HOME;
    remote[g].busy := true;
    remote[g].sent := true;
    remoteBudget[g] := remoteBudget[g] - 1;
  end;

  rule "PE 2 sends FLUSH"
    remoteBudget[g] > 0 & !remote[g].busy & requestReady(g)
  ==>
    receive(inRequest[g], g, makeMessage(FLUSH, GATEWAYS, g, g));
    remote[g].kind := FLUSH;
    remote[g].busy := true;
    remote[g].sent := true;
    remoteBudget[g] := remoteBudget[g] - 1;
  end;

  rule "PE 2 sends a retried request again"
    remote[g].busy & !remote[g].sent & requestReady(g)
  ==>
    receive(inRequest[g], g, makeMessage(remote[g].kind, GATEWAYS, g, g));
    remote[g].sent := true;
  end;

  rule "PE 2 sends a castout"
    castoutBudget[g] > 0 & !castout[g].busy & requestReady(g)
  ==>
    receive(inRequest[g], g, makeMessage(CASTOUT, GATEWAYS, g, GATEWAYS));
    castout[g].busy := true;
    castout[g].sent := true;
    castoutBudget[g] := castoutBudget[g] - 1;
  end;

  rule "PE 2 sends a retried castout again"
    castout[g].busy & !castout[g].sent & requestReady(g)
  ==>
    receive(inRequest[g], g, makeMessage(CASTOUT, GATEWAYS, g, GATEWAYS));
    castout[g].sent := true;
  end;

end;

-- ============================================================================
-- Gateway link transmit: the peer's readies gate what goes to the peer
-- ============================================================================

ruleset g : Gateway do

  rule "link sends a response to a PE"
    outResponse[g].count > 0 & !responseToGateway(outResponse[g].items[0])
  ==>
    var m : Message;
    begin
      m := outResponse[g].items[0];
      lanePop(outResponse[g]);
      if isGateway(m.target) then
        cacheTakes(m.target, m);
      else
        remoteTakes(m);
      end;
    end;

  rule "link sends a response to the peer gateway"
    outResponse[g].count > 0 & responseToGateway(outResponse[g].items[0])
    & responseReady(peer(g))
  ==>
    receive(inResponse[peer(g)], peer(g), outResponse[g].items[0]);
    lanePop(outResponse[g]);
  end;

  rule "link sends an intervention"
    outInterv[g].count > 0 & requestReady(peer(g))
  ==>
    receive(inRequest[peer(g)], peer(g), outInterv[g].items[0]);
    lanePop(outInterv[g]);
  end;

-- ============================================================================
-- Decoder: pop a request, allocate, join or answer RETRY
-- ============================================================================

  -- Earlier rule: a request to be retried is not popped until its RETRY has room
  rule "decoder pops a request"
    inRequest[g].count > 0 & !retryChosen[g]
    & (joinable(g, inRequest[g].items[0]) | allocatable(g, inRequest[g].items[0])
       | RETRY_FREES_GRANULE | outResponse[g].count < LANE)
  ==>
    var m : Message;
    var e : EntryId;
    var found : boolean;
    var r : Message;
    begin
      m := inRequest[g].items[0];

      -- join an open recall of the peer's caches, as its answer
      if joinable(g, m) then
        for x : EntryId do
          if table[g][x].valid & table[g][x].line = g & table[g][x].role = HOME
             & table[g][x].recall & !table[g][x].castin then
            table[g][x].castin := true;
            table[g][x].castwait := false;
            if JOIN_ANSWERS then
              if table[g][x].waiting & !table[g][x].unsent then
                if JOIN_HOLDS then
                  table[g][x].recallout := true;
                else
                  markLate(g, x);
                end;
              end;
              table[g][x].waiting := false;
              table[g][x].unsent := false;
            end;
          end;
        end;
        if JOIN_CLEARS_OWNER & dirState[g] = M then
          dirState[g] := I;
        end;
        lanePop(inRequest[g]);
        release(g, m.slot);

      elsif allocatable(g, m) then
        found := false;
        for x : EntryId do
          if !found & !table[g][x].valid then
            e := x;
            found := true;
          end;
        end;
        lanePop(inRequest[g]);
        if hasData(m.kind) then
          release(g, m.slot);
        end;

        -- allocate
        table[g][e].valid := true;
        table[g][e].line := m.line;
        table[g][e].waiting := false;
        table[g][e].unsent := false;
        table[g][e].recall := false;
        table[g][e].castin := false;
        table[g][e].castwait := false;
        table[g][e].recallout := false;
        table[g][e].responded := false;
        table[g][e].answered := false;

        if m.line = GATEWAYS then
          -- castout of another line: write at once and answer DONE
          table[g][e].role := HOME;
          table[g][e].requester := m.source;
          table[g][e].answer := DONE;

        elsif m.line = g then
          table[g][e].role := HOME;
          table[g][e].requester := m.source;

          -- directory lookup and next state
          switch m.kind
          case READ_HOME:
            if dirState[g] = M then
              error "READ_HOME from the owner";
            end;
            dirState[g] := S;
            table[g][e].answer := DATA_ONLY;
          case READ_TO_OWN_HOME:
            if dirState[g] = M then
              error "READ_TO_OWN_HOME from the owner";
            end;
            dirState[g] := M;
            table[g][e].answer := DATA_ONLY;
          case IO_READ_HOME:
            if dirState[g] = M then
              table[g][e].intervention := IO_READ_OWNER;
              table[g][e].recall := true;
            end;
            table[g][e].answer := DATA_ONLY;
          case FLUSH:
            if dirState[g] = M then
              table[g][e].intervention := READ_TO_OWN_OWNER;
              table[g][e].recall := true;
            elsif dirState[g] = S then
              table[g][e].intervention := DKILL_SHARER;
            end;
            dirState[g] := I;
            table[g][e].answer := DONE;
          case CASTOUT:
            if !(dirState[g] = M & m.source = peer(g)) then
              error "CASTOUT from a PE that is not the owner";
            end;
            dirState[g] := I;
            table[g][e].answer := DONE;
          else
            error "intervention for a line of this home";
          end;
          if !isundefined(table[g][e].intervention) then
            table[g][e].waiting := true;
            table[g][e].unsent := true;
          end;

        else
          -- intervention for the local caches
          if m.kind != READ_TO_OWN_OWNER & m.kind != IO_READ_OWNER & m.kind != DKILL_SHARER then
            error "home request for a line outside the window";
          end;
          table[g][e].role := SERVE;
          table[g][e].kind := m.kind;
          table[g][e].entry := m.entry;
          table[g][e].snooped := false;
          table[g][e].late := m.late;
        end;

      -- RETRY: the granule is dropped now, and the header waits for response room
      elsif RETRY_FREES_GRANULE then
        if hasData(m.kind) then
          release(g, m.slot);
        end;
        retryChosen[g] := true;

      else
        lanePop(inRequest[g]);
        if hasData(m.kind) then
          release(g, m.slot);
        end;
        r := makeMessage(RETRY, g, m.source, m.line);
        if !isundefined(m.entry) then
          r.entry := m.entry;
          r.late := m.late;
        end;
        respond(g, r);
      end;
    end;

  rule "decoder queues a chosen RETRY"
    retryChosen[g] & outResponse[g].count < LANE
  ==>
    var m : Message;
    var r : Message;
    begin
      m := inRequest[g].items[0];
      lanePop(inRequest[g]);
      r := makeMessage(RETRY, g, m.source, m.line);
      if !isundefined(m.entry) then
        r.entry := m.entry;
        r.late := m.late;
      end;
      respond(g, r);
      retryChosen[g] := false;
    end;

-- ============================================================================
-- Decoder: responses are always consumed
-- ============================================================================

  -- The RTL tells a stale answer by the generation in its tid
  rule "decoder drops a stale response"
    inResponse[g].count > 0 & inResponse[g].items[0].late
  ==>
    if inResponse[g].items[0].kind = DATA_ONLY then
      release(g, inResponse[g].items[0].slot);
    end;
    lanePop(inResponse[g]);
  end;

  rule "decoder consumes a response"
    inResponse[g].count > 0 & !inResponse[g].items[0].late
  ==>
    var m : Message;
    var e : EntryId;
    begin
      m := inResponse[g].items[0];
      lanePop(inResponse[g]);
      e := m.entry;
      if table[g][e].valid & table[g][e].role = HOME & table[g][e].recallout
         & !table[g][e].unsent then
        -- answer to a recall sent before the join: its data is older than the castout's
        switch m.kind
        case DATA_ONLY:
          release(g, m.slot);
          table[g][e].recallout := false;
        case DONE:
          table[g][e].recallout := false;
        case RETRY:
          table[g][e].unsent := true;
        else
          error "request class message in the response lane";
        end;
        if !table[g][e].recallout & table[g][e].responded then
          clearEntry(table[g][e]);
        end;
      else
        if !(table[g][e].valid & table[g][e].role = HOME
             & table[g][e].waiting & !table[g][e].unsent) then
          error "response that matches no waiting intervention";
        end;
        switch m.kind
        case DATA_ONLY:
          if !table[g][e].recall then
            error "DATA_ONLY from a PE that is not being recalled";
          end;
          release(g, m.slot);
          table[g][e].waiting := false;
        case DONE:
          table[g][e].waiting := false;
          if table[g][e].recall & !table[g][e].castin then
            table[g][e].castwait := true;
          end;
        case RETRY:
          table[g][e].unsent := true;
        else
          error "request class message in the response lane";
        end;
      end;
    end;

end;

-- ============================================================================
-- Entries: send interventions, answer them, finish and respond
-- ============================================================================

ruleset g : Gateway; e : EntryId do

  rule "entry sends an intervention"
    table[g][e].valid & table[g][e].role = HOME & table[g][e].unsent
    & outInterv[g].count < LANE
  ==>
    var m : Message;
    begin
      m := makeMessage(table[g][e].intervention, g, peer(g), g);
      m.entry := e;
      m.late := false;
      lanePush(outInterv[g], m);
      table[g][e].unsent := false;
    end;

  rule "local snoop serves an intervention"
    table[g][e].valid & table[g][e].role = SERVE & !table[g][e].snooped
    & !snoopBlocked(g)
  ==>
    var answer : Kind;
    begin
      snoop(g, table[g][e].kind, table[g][e].late, answer);
      table[g][e].answer := answer;
      table[g][e].snooped := true;
    end;

  -- A finished entry holds its answer until the response lane has room
  rule "entry queues its answer"
    table[g][e].valid & !table[g][e].answered & outResponse[g].count < LANE
    & (table[g][e].role = SERVE & table[g][e].snooped
       | table[g][e].role = HOME & !table[g][e].waiting & !table[g][e].castwait)
  ==>
    var m : Message;
    begin
      if table[g][e].role = HOME then
        m := makeMessage(table[g][e].answer, g, table[g][e].requester, table[g][e].line);
      else
        m := makeMessage(table[g][e].answer, g, peer(g), table[g][e].line);
        m.entry := table[g][e].entry;
        m.late := table[g][e].late;
      end;
      respond(g, m);
      if table[g][e].role = HOME & table[g][e].castin then
        table[g][e].answered := true;
      else
        clearEntry(table[g][e]);
      end;
    end;

  rule "joined castout gets its DONE"
    table[g][e].valid & table[g][e].answered & !table[g][e].responded
    & outResponse[g].count < LANE
  ==>
    respond(g, makeMessage(DONE, g, peer(g), g));
    if table[g][e].recallout then
      table[g][e].responded := true;
    else
      clearEntry(table[g][e]);
    end;
  end;

end;

-- ============================================================================
-- Quiescence, so that only a stuck state with work left is a deadlock
-- ============================================================================

function quiet() : boolean;
begin
  return forall g : Gateway do
           inRequest[g].count = 0 & inResponse[g].count = 0
           & outResponse[g].count = 0 & outInterv[g].count = 0
           & forall e : EntryId do !table[g][e].valid endforall
           & cache[g].pending = NONE & !remote[g].busy & !castout[g].busy
         endforall;
end;

rule "everything is idle"
  quiet()
==>
end;

-- ============================================================================
-- Checks
-- ============================================================================

-- A retried head has dropped its granule
function holds(g : Gateway; s : Slot) : boolean;
begin
  return exists i : 0..LANE-1 do
           (i < inResponse[g].count & hasData(inResponse[g].items[i].kind)
            & inResponse[g].items[i].slot = s)
           | (i < inRequest[g].count & hasData(inRequest[g].items[i].kind)
              & inRequest[g].items[i].slot = s & !(i = 0 & retryChosen[g]))
         endexists;
end;

invariant "every held slot belongs to a packet in a lane"
  forall g : Gateway do
    forall x : Slot do
      held[g][x] = holds(g, x)
    endforall
  endforall;

invariant "the home records every copy"
  forall g : Gateway do
    busyEntryCount(g, g) = 0
    -> ((cache[peer(g)].state = M -> dirState[g] = M)
        & (cache[peer(g)].state = S -> dirState[g] != I))
  endforall;

-- Cases the check must reach, so that a pass is not vacuous
cover "both homes hold a chosen RETRY"
  retryChosen[0] & retryChosen[1];

cover "a retried castout has dropped its granule behind an answer to the peer"
  exists g : Gateway do
    retryChosen[g] & inRequest[g].items[0].kind = CASTOUT
    & outResponse[g].count = LANE & responseToGateway(outResponse[g].items[0])
  endexists;

cover "every inbound slot of both homes is full"
  granules[0] = SLOTS & granules[1] = SLOTS;

cover "a castout joins a recall"
  exists g : Gateway do
    exists e : EntryId do
      table[g][e].valid & table[g][e].role = HOME & table[g][e].castin
    endexists
  endexists;

cover "an owner holds a recall back behind its castout"
  exists c : Gateway do
    cache[c].holding & interventionWaiting(c)
  endexists;

cover "a stale answer reaches its home"
  JOIN_HOLDS
  | exists g : Gateway do
      inResponse[g].count > 0 & inResponse[g].items[0].late
    endexists;

cover "a line is held for a recall sent before its join"
  !JOIN_HOLDS
  | exists g : Gateway do
      exists e : EntryId do
        table[g][e].valid & table[g][e].responded
      endexists
    endexists;

-- A retry loop that never ends is caught here, since it is not a stuck state
liveness "the gateways can always return to idle"
  quiet();
