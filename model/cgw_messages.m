-- ----------------------------------------------------------------------------
-- cgw_messages.m : messages between requesters, homes and owners
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

const
  GATEWAYS      : 2;     -- PE 0 and PE 1, each the home of one line
  PES           : 3;     -- PE 2 is a remote cache without a gateway
  ENTRIES       : 2;     -- transaction table entries per gateway
  LANE          : 1;     -- depth of every header lane
  NETWORK       : 1;     -- depth of every endpoint queue
  SLOTS         : 1;     -- inbound granule slots per gateway
  VALUES        : 3;
  BUDGET        : 2;     -- home requests that PE 0 and PE 1 may start
  REMOTE_BUDGET : 2;     -- home requests that PE 2 may start
  SEQUENCES     : 4;

  -- Every switch below is on in the design, and make model checks that turning it off is caught
  JOIN_CASTOUT  : true;  -- a castout from the owner joins an open recall
  JOIN_ANSWERS  : true;  -- the joined castout is the owner's answer to that recall
  JOIN_HOLDS    : true;  -- a recall sent before the join keeps the line busy until answered
  WAIT_CASTOUT  : true;  -- a recall answered DONE by the owner waits for its castout
  STALL_PENDING : true;  -- a PE with a sent request defers interventions for that line
  RESERVED      : 1;     -- entries that only interventions may take

  -- The larger size turns this off to finish within the time limit
  IDLE_CHECK    : true;  -- prove that the gateways can always return to idle

type
  Pe       : 0..PES-1;
  Gateway  : 0..GATEWAYS-1;
  Line     : 0..GATEWAYS-1;
  EntryId  : 0..ENTRIES-1;
  Value    : 0..VALUES-1;
  Sequence : 0..SEQUENCES-1;

  Kind : enum { READ_HOME, READ_TO_OWN_HOME, CASTOUT,
                READ_OWNER, READ_TO_OWN_OWNER, DKILL_SHARER,
                DONE, DATA_ONLY, RETRY };

  Message : record
    kind       : Kind;
    source     : Pe;
    target     : Pe;
    line       : Line;
    entry      : EntryId;
    data       : Value;
    late       : boolean;   -- intervention or answer that a joined castout has made stale
  end;

  Queue : record
    count : 0..NETWORK;
    items : array [0..NETWORK-1] of Message;
  end;

  LaneQueue : record
    count : 0..LANE;
    items : array [0..LANE-1] of Message;
  end;

  State : enum { I, S, M };
  Pending : enum { NONE, READ, OWN, CAST };

  CacheLine : record
    state     : State;
    data      : Value;
    pending   : Pending;
    sent      : boolean;   -- the pending request is in flight or accepted
    castdata  : Value;
    holding   : boolean;   -- interventions held back until the castout's DONE
  end;

  Role : enum { HOME, SERVE };

  Entry : record
    valid       : boolean;
    role        : Role;
    kind        : Kind;       -- request or intervention that opened the entry
    line        : Line;
    requester   : Pe;
    sequence    : Sequence;
    waiting     : array [Pe] of boolean;   -- interventions not yet answered
    unsent      : array [Pe] of boolean;   -- interventions not yet in the lane
    recall      : boolean;                 -- the owner is being recalled
    owner       : Pe;
    castin      : boolean;                 -- the owner's castout has joined
    castwait    : boolean;                 -- owner answered DONE, castout due
    castsequence: Sequence;
    recallout   : boolean;                 -- recall sent before the join, answer due
    responded   : boolean;                 -- both responses queued, line held for recallout
    entry       : EntryId;                 -- served intervention: the home's entry
    late        : boolean;                 -- served intervention made stale by a join
    finished    : boolean;
    data        : Value;
    answer      : Kind;
    answered    : boolean;                 -- main answer queued, castout DONE due
  end;

var
  -- endpoint queues in front of each agent
  gatewayRequestNet  : array [Gateway] of Queue;
  gatewayResponseNet : array [Gateway] of Queue;
  cacheResponseNet   : array [Pe] of Queue;
  remoteRequestNet   : Queue;                    -- interventions to PE 2

  -- gateway lanes, buffer and table
  inRequest   : array [Gateway] of LaneQueue;
  inResponse  : array [Gateway] of LaneQueue;
  granules    : array [Gateway] of 0..SLOTS;
  outResponse : array [Gateway] of LaneQueue;
  outInterv   : array [Gateway] of LaneQueue;
  table       : array [Gateway] of array [EntryId] of Entry;

  -- home state of line g at gateway g
  dirState : array [Line] of State;
  dirMask  : array [Line] of array [Pe] of boolean;
  memory   : array [Line] of Value;

  -- caches; cache p holds lines other than its own home line
  cache  : array [Pe] of array [Line] of CacheLine;
  budget : array [Pe] of 0..REMOTE_BUDGET;

  -- ghost state for the checks
  lastWritten   : array [Line] of Value;
  nextSequence  : array [Line] of Sequence;
  answeredUntil : array [Line] of Sequence;

-- ============================================================================
-- Queue helpers
-- ============================================================================

function netHasRoom(q : Queue) : boolean;
begin
  return q.count < NETWORK;
end;

procedure netPush(var q : Queue; m : Message);
begin
  assert q.count < NETWORK "endpoint queue overflow";
  q.items[q.count] := m;
  q.count := q.count + 1;
end;

procedure netPop(var q : Queue);
begin
  for i : 0..NETWORK-1 do
    if i + 1 < q.count then
      q.items[i] := q.items[i+1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.items[q.count];
end;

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

function isGateway(p : Pe) : boolean;
begin
  return p < GATEWAYS;
end;

-- A cache holds every line except the one its own gateway is home for
function cacheUses(p : Pe; l : Line) : boolean;
begin
  return !(isGateway(p) & p = l);
end;

-- ============================================================================
-- Link side readies and routing
-- ============================================================================

function requestReady(g : Gateway) : boolean;
begin
  return inRequest[g].count < LANE & granules[g] < SLOTS;
end;

function responseReady(g : Gateway) : boolean;
begin
  return inResponse[g].count < LANE & granules[g] < SLOTS;
end;

-- Responses for line p at PE p answer gateway p's interventions
function responseToGateway(m : Message) : boolean;
begin
  return isGateway(m.target) & m.line = m.target;
end;

function sendRoom(m : Message) : boolean;
begin
  if m.kind = DONE | m.kind = DATA_ONLY | m.kind = RETRY then
    if responseToGateway(m) then
      return netHasRoom(gatewayResponseNet[m.target]);
    else
      return netHasRoom(cacheResponseNet[m.target]);
    end;
  else
    if isGateway(m.target) then
      return netHasRoom(gatewayRequestNet[m.target]);
    else
      return netHasRoom(remoteRequestNet);
    end;
  end;
end;

procedure send(m : Message);
begin
  if m.kind = DONE | m.kind = DATA_ONLY | m.kind = RETRY then
    if responseToGateway(m) then
      netPush(gatewayResponseNet[m.target], m);
    else
      netPush(cacheResponseNet[m.target], m);
    end;
  else
    if isGateway(m.target) then
      netPush(gatewayRequestNet[m.target], m);
    else
      netPush(remoteRequestNet, m);
    end;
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

procedure release(g : Gateway);
begin
  assert granules[g] > 0 "granule released twice";
  granules[g] := granules[g] - 1;
end;

function joinable(g : Gateway; m : Message) : boolean;
begin
  return JOIN_CASTOUT & m.kind = CASTOUT
         & exists x : EntryId do
             table[g][x].valid & table[g][x].line = m.line & table[g][x].role = HOME
             & table[g][x].recall & table[g][x].owner = m.source & !table[g][x].castin
           endexists;
end;

-- Home requests leave the reserved entries to interventions
function allocatable(g : Gateway; m : Message) : boolean;
begin
  if busyEntryCount(g, m.line) != 0 then
    return false;
  elsif m.line = g then
    return freeEntryCount(g) > RESERVED;
  else
    return freeEntryCount(g) > 0;
  end;
end;

-- A castout is a home request too, so its PE may hold interventions back until its DONE
function snoopBlocked(p : Pe; l : Line) : boolean;
begin
  return cache[p][l].sent
         & (STALL_PENDING & (cache[p][l].pending = READ | cache[p][l].pending = OWN)
            | cache[p][l].pending = CAST & cache[p][l].holding);
end;

function interventionWaiting(p : Pe; l : Line) : boolean;
begin
  if isGateway(p) then
    return exists e : EntryId do
             table[p][e].valid & table[p][e].role = SERVE & !table[p][e].finished
             & table[p][e].line = l
           endexists;
  else
    return remoteRequestNet.count > 0 & remoteRequestNet.items[0].line = l;
  end;
end;

-- Mark every copy of entry x's intervention to p, and of its answer, as stale
procedure markLate(g : Gateway; x : EntryId; p : Pe);
begin
  for i : 0..LANE-1 do
    if i < outInterv[g].count & outInterv[g].items[i].entry = x
       & outInterv[g].items[i].target = p then
      outInterv[g].items[i].late := true;
    end;
    if i < inResponse[g].count & inResponse[g].items[i].entry = x
       & inResponse[g].items[i].source = p then
      inResponse[g].items[i].late := true;
    end;
  end;
  for i : 0..NETWORK-1 do
    if i < gatewayResponseNet[g].count & gatewayResponseNet[g].items[i].entry = x
       & gatewayResponseNet[g].items[i].source = p then
      gatewayResponseNet[g].items[i].late := true;
    end;
  end;
  if isGateway(p) then
    for i : 0..NETWORK-1 do
      if i < gatewayRequestNet[p].count & gatewayRequestNet[p].items[i].line = g
         & gatewayRequestNet[p].items[i].source = g & gatewayRequestNet[p].items[i].entry = x then
        gatewayRequestNet[p].items[i].late := true;
      end;
    end;
    for i : 0..LANE-1 do
      if i < inRequest[p].count & inRequest[p].items[i].line = g
         & inRequest[p].items[i].source = g & inRequest[p].items[i].entry = x then
        inRequest[p].items[i].late := true;
      end;
      if i < outResponse[p].count & outResponse[p].items[i].line = g
         & outResponse[p].items[i].target = g & outResponse[p].items[i].entry = x then
        outResponse[p].items[i].late := true;
      end;
    end;
    for y : EntryId do
      if table[p][y].valid & table[p][y].role = SERVE & table[p][y].line = g
         & table[p][y].entry = x then
        table[p][y].late := true;
      end;
    end;
  else
    for i : 0..NETWORK-1 do
      if i < remoteRequestNet.count & remoteRequestNet.items[i].source = g
         & remoteRequestNet.items[i].entry = x then
        remoteRequestNet.items[i].late := true;
      end;
    end;
  end;
end;

-- A stale recall looks like any other to the PE. In I or S it does no harm, but an
-- owner would give up a line that the home has granted it since.
procedure snoop(p : Pe; l : Line; k : Kind; late : boolean; var answer : Kind; var data : Value);
begin
  undefine data;
  switch k
  case DKILL_SHARER:
    if cache[p][l].state = M then
      error "DKILL_SHARER reached an owner";
    end;
    cache[p][l].state := I;
    undefine cache[p][l].data;
    answer := DONE;
  case READ_OWNER, READ_TO_OWN_OWNER:
    if cache[p][l].state = M & late then
      error "stale recall reached a new owner";
    elsif cache[p][l].state = S & !late then
      error "recall reached a sharer";
    elsif cache[p][l].state = S then
      if k = READ_TO_OWN_OWNER then
        cache[p][l].state := I;
        undefine cache[p][l].data;
      end;
      answer := DONE;
    elsif cache[p][l].state = M then
      answer := DATA_ONLY;
      data := cache[p][l].data;
      if k = READ_OWNER then
        cache[p][l].state := S;
      else
        cache[p][l].state := I;
        undefine cache[p][l].data;
      end;
    else
      answer := DONE;
    end;
  else
    error "not an intervention";
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "idle"
  undefine gatewayRequestNet;
  undefine gatewayResponseNet;
  undefine cacheResponseNet;
  undefine remoteRequestNet;
  undefine inRequest;
  undefine inResponse;
  undefine outResponse;
  undefine outInterv;
  undefine cache;
  for g : Gateway do
    gatewayRequestNet[g].count := 0;
    gatewayResponseNet[g].count := 0;
    inRequest[g].count := 0;
    inResponse[g].count := 0;
    outResponse[g].count := 0;
    outInterv[g].count := 0;
    granules[g] := 0;
    for e : EntryId do
      clearEntry(table[g][e]);
    end;
  end;
  remoteRequestNet.count := 0;
  for p : Pe do
    cacheResponseNet[p].count := 0;
    if isGateway(p) then
      budget[p] := BUDGET;
    else
      budget[p] := REMOTE_BUDGET;
    end;
    for l : Line do
      if cacheUses(p, l) then
        cache[p][l].state := I;
        cache[p][l].pending := NONE;
        cache[p][l].sent := false;
        cache[p][l].holding := false;
      end;
    end;
  end;
  for l : Line do
    dirState[l] := I;
    for p : Pe do
      dirMask[l][p] := false;
    end;
    memory[l] := 0;
    lastWritten[l] := 0;
    nextSequence[l] := 0;
    answeredUntil[l] := 0;
  end;
end;

-- ============================================================================
-- Caches: start and resend home requests
-- ============================================================================

ruleset p : Pe; l : Line do

  rule "cache starts READ_HOME"
    cacheUses(p, l) & budget[p] > 0 & cache[p][l].state = I & cache[p][l].pending = NONE
  ==>
    cache[p][l].pending := READ;
    cache[p][l].sent := false;
    budget[p] := budget[p] - 1;
  end;

  rule "cache starts READ_TO_OWN_HOME"
    cacheUses(p, l) & budget[p] > 0 & cache[p][l].state != M & cache[p][l].pending = NONE
  ==>
    cache[p][l].pending := OWN;
    cache[p][l].sent := false;
    budget[p] := budget[p] - 1;
  end;

  rule "cache starts CASTOUT"
    cacheUses(p, l) & budget[p] > 0 & cache[p][l].state = M & cache[p][l].pending = NONE
  ==>
    cache[p][l].pending := CAST;
    cache[p][l].sent := false;
    cache[p][l].castdata := cache[p][l].data;
    cache[p][l].state := I;
    undefine cache[p][l].data;
    budget[p] := budget[p] - 1;
  end;

  rule "cache sends its request"
    cacheUses(p, l) & cache[p][l].pending != NONE & !cache[p][l].sent
    & netHasRoom(gatewayRequestNet[l])
  ==>
    var m : Message;
    begin
      switch cache[p][l].pending
      case READ:
        m := makeMessage(READ_HOME, p, l, l);
      case OWN:
        m := makeMessage(READ_TO_OWN_HOME, p, l, l);
      else
        m := makeMessage(CASTOUT, p, l, l);
        m.data := cache[p][l].castdata;
      end;
      send(m);
      cache[p][l].sent := true;
    end;

  rule "cache holds interventions back behind its castout"
    cacheUses(p, l) & cache[p][l].pending = CAST & cache[p][l].sent & !cache[p][l].holding
    & interventionWaiting(p, l)
  ==>
    cache[p][l].holding := true;
  end;

end;

-- ============================================================================
-- Caches: responses to their own requests
-- ============================================================================

ruleset p : Pe do

  rule "cache takes a response"
    cacheResponseNet[p].count > 0
  ==>
    var m : Message;
    var l : Line;
    begin
      m := cacheResponseNet[p].items[0];
      l := m.line;
      netPop(cacheResponseNet[p]);
      if !cacheUses(p, l) | !cache[p][l].sent then
        error "response without a request";
      end;
      switch m.kind
      case RETRY:
        cache[p][l].sent := false;
        cache[p][l].holding := false;
      case DATA_ONLY:
        if cache[p][l].pending = READ then
          assert m.data = lastWritten[l] "reader did not get the last written value";
          cache[p][l].state := S;
          cache[p][l].data := m.data;
        elsif cache[p][l].pending = OWN then
          assert m.data = lastWritten[l] "owner did not get the last written value";
          cache[p][l].state := M;
          cache[p][l].data := (m.data + 1) % VALUES;
          lastWritten[l] := cache[p][l].data;
        else
          error "DATA_ONLY answers a castout";
        end;
        cache[p][l].pending := NONE;
        cache[p][l].sent := false;
      case DONE:
        if cache[p][l].pending != CAST then
          error "DONE answers a read";
        end;
        cache[p][l].pending := NONE;
        cache[p][l].sent := false;
        cache[p][l].holding := false;
        undefine cache[p][l].castdata;
      else
        error "request class message in a response queue";
      end;
    end;

end;

-- ============================================================================
-- PE 2: interventions answered directly
-- ============================================================================

rule "remote PE answers an intervention"
  remoteRequestNet.count > 0
  & !snoopBlocked(GATEWAYS, remoteRequestNet.items[0].line)
  & netHasRoom(gatewayResponseNet[remoteRequestNet.items[0].source])
==>
  var m : Message;
  var r : Message;
  var answer : Kind;
  var data : Value;
  begin
    m := remoteRequestNet.items[0];
    netPop(remoteRequestNet);
    snoop(GATEWAYS, m.line, m.kind, m.late, answer, data);
    r := makeMessage(answer, GATEWAYS, m.source, m.line);
    r.entry := m.entry;
    r.late := m.late;
    if answer = DATA_ONLY then
      r.data := data;
    end;
    send(r);
  end;

-- ============================================================================
-- Gateway link receive: per-class readies, whole packets into the buffer
-- ============================================================================

ruleset g : Gateway do

  rule "link receives a request"
    gatewayRequestNet[g].count > 0 & requestReady(g)
  ==>
    var m : Message;
    begin
      m := gatewayRequestNet[g].items[0];
      netPop(gatewayRequestNet[g]);
      lanePush(inRequest[g], m);
      if hasData(m.kind) then
        granules[g] := granules[g] + 1;
      end;
    end;

  rule "link receives a response"
    gatewayResponseNet[g].count > 0 & responseReady(g)
  ==>
    var m : Message;
    begin
      m := gatewayResponseNet[g].items[0];
      netPop(gatewayResponseNet[g]);
      lanePush(inResponse[g], m);
      if hasData(m.kind) then
        granules[g] := granules[g] + 1;
      end;
    end;

-- ============================================================================
-- Gateway link transmit: either lane may go first when both wait
-- ============================================================================

  rule "link sends a response"
    outResponse[g].count > 0 & sendRoom(outResponse[g].items[0])
  ==>
    send(outResponse[g].items[0]);
    lanePop(outResponse[g]);
  end;

  rule "link sends an intervention"
    outInterv[g].count > 0 & sendRoom(outInterv[g].items[0])
  ==>
    send(outInterv[g].items[0]);
    lanePop(outInterv[g]);
  end;

-- ============================================================================
-- Decoder: pop a request, allocate, join or answer RETRY
-- ============================================================================

  rule "decoder pops a request"
    inRequest[g].count > 0
    & (joinable(g, inRequest[g].items[0]) | allocatable(g, inRequest[g].items[0])
       | outResponse[g].count < LANE)
  ==>
    var m : Message;
    var e : EntryId;
    var found : boolean;
    var joined : boolean;
    var r : Message;
    begin
      m := inRequest[g].items[0];
      joined := false;

      -- join an open recall of this owner
      if JOIN_CASTOUT & m.kind = CASTOUT then
        for x : EntryId do
          if table[g][x].valid & table[g][x].line = m.line & table[g][x].role = HOME
             & table[g][x].recall & table[g][x].owner = m.source
             & !table[g][x].castin then
            table[g][x].castin := true;
            table[g][x].castwait := false;
            table[g][x].castsequence := nextSequence[m.line];
            nextSequence[m.line] := (nextSequence[m.line] + 1) % SEQUENCES;
            memory[m.line] := m.data;
            joined := true;

            -- The castout answers the recall. A recall already sent can still
            -- reach the owner after it has taken the line again, so the line
            -- stays busy until that recall is answered.
            if JOIN_ANSWERS then
              if table[g][x].waiting[m.source] & !table[g][x].unsent[m.source] then
                if JOIN_HOLDS then
                  table[g][x].recallout := true;
                else
                  markLate(g, x, m.source);
                end;
              end;
              table[g][x].waiting[m.source] := false;
              table[g][x].unsent[m.source] := false;
            end;
          end;
        end;
      end;

      if joined then
        lanePop(inRequest[g]);
        release(g);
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
          release(g);
        end;

        -- allocate
        table[g][e].valid := true;
        table[g][e].kind := m.kind;
        table[g][e].line := m.line;
        table[g][e].requester := m.source;
        table[g][e].recall := false;
        table[g][e].castin := false;
        table[g][e].castwait := false;
        table[g][e].recallout := false;
        table[g][e].responded := false;
        table[g][e].finished := false;
        table[g][e].answered := false;
        for p : Pe do
          table[g][e].waiting[p] := false;
          table[g][e].unsent[p] := false;
        end;

        if m.line = g then
          table[g][e].role := HOME;
          table[g][e].sequence := nextSequence[m.line];
          nextSequence[m.line] := (nextSequence[m.line] + 1) % SEQUENCES;

          -- directory lookup and next state
          switch m.kind
          case READ_HOME:
            if dirState[g] = M then
              if dirMask[g][m.source] then
                error "READ_HOME from the owner";
              end;
              for p : Pe do
                if dirMask[g][p] then
                  table[g][e].owner := p;
                  table[g][e].waiting[p] := true;
                  table[g][e].unsent[p] := true;
                end;
              end;
              table[g][e].recall := true;
            end;
            dirState[g] := S;
            dirMask[g][m.source] := true;
            table[g][e].answer := DATA_ONLY;
          case READ_TO_OWN_HOME:
            if dirState[g] = M then
              if dirMask[g][m.source] then
                error "READ_TO_OWN_HOME from the owner";
              end;
              for p : Pe do
                if dirMask[g][p] then
                  table[g][e].owner := p;
                  table[g][e].waiting[p] := true;
                  table[g][e].unsent[p] := true;
                end;
              end;
              table[g][e].recall := true;
            elsif dirState[g] = S then
              for p : Pe do
                if dirMask[g][p] & p != m.source then
                  table[g][e].waiting[p] := true;
                  table[g][e].unsent[p] := true;
                end;
              end;
            end;
            dirState[g] := M;
            for p : Pe do
              dirMask[g][p] := (p = m.source);
            end;
            table[g][e].answer := DATA_ONLY;
          case CASTOUT:
            if !(dirState[g] = M & dirMask[g][m.source]) then
              error "CASTOUT from a PE that is not the owner";
            end;
            memory[g] := m.data;
            dirState[g] := I;
            dirMask[g][m.source] := false;
            table[g][e].answer := DONE;
          else
            error "intervention for a line of this home";
          end;
        else
          -- intervention for the local caches
          if m.kind != READ_OWNER & m.kind != READ_TO_OWN_OWNER & m.kind != DKILL_SHARER then
            error "home request for a line outside the window";
          end;
          table[g][e].role := SERVE;
          table[g][e].owner := m.source;
          table[g][e].entry := m.entry;
          table[g][e].late := m.late;
        end;

      -- RETRY, which needs a place for its answer
      elsif outResponse[g].count < LANE then
        lanePop(inRequest[g]);
        if hasData(m.kind) then
          release(g);
        end;
        r := makeMessage(RETRY, g, m.source, m.line);
        if !isundefined(m.entry) then
          r.entry := m.entry;
          r.late := m.late;
        end;
        lanePush(outResponse[g], r);
      end;
    end;

end;

-- ============================================================================
-- Entries: send interventions, answer them, finish and respond
-- ============================================================================

ruleset g : Gateway; e : EntryId; p : Pe do

  rule "entry sends an intervention"
    table[g][e].valid & table[g][e].role = HOME & table[g][e].unsent[p]
    & outInterv[g].count < LANE
  ==>
    var m : Message;
    begin
      if table[g][e].recall then
        if table[g][e].kind = READ_HOME then
          m := makeMessage(READ_OWNER, g, p, g);
        else
          m := makeMessage(READ_TO_OWN_OWNER, g, p, g);
        end;
      else
        m := makeMessage(DKILL_SHARER, g, p, g);
      end;
      m.entry := e;
      m.late := false;
      lanePush(outInterv[g], m);
      table[g][e].unsent[p] := false;
    end;

end;

ruleset g : Gateway do

  -- The RTL tells a stale answer by the generation in its tid
  rule "decoder drops a stale response"
    inResponse[g].count > 0 & inResponse[g].items[0].late
  ==>
    if inResponse[g].items[0].kind = DATA_ONLY then
      release(g);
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
         & table[g][e].owner = m.source & !table[g][e].unsent[m.source] then
        -- answer to a recall sent before the join: its data is older than the castout's
        switch m.kind
        case DATA_ONLY:
          release(g);
          table[g][e].recallout := false;
        case DONE:
          table[g][e].recallout := false;
        case RETRY:
          table[g][e].unsent[m.source] := true;
        else
          error "request class message in the response lane";
        end;
        if !table[g][e].recallout & table[g][e].responded then
          clearEntry(table[g][e]);
        end;
      else
        if !(table[g][e].valid & table[g][e].role = HOME
             & table[g][e].waiting[m.source] & !table[g][e].unsent[m.source]) then
          error "response that matches no waiting intervention";
        end;
        switch m.kind
        case DATA_ONLY:
          if !(table[g][e].recall & table[g][e].owner = m.source) then
            error "DATA_ONLY from a PE that is not being recalled";
          end;
          memory[g] := m.data;
          release(g);
          table[g][e].waiting[m.source] := false;
        case DONE:
          table[g][e].waiting[m.source] := false;
          if WAIT_CASTOUT & table[g][e].recall & table[g][e].owner = m.source
             & !table[g][e].castin then
            table[g][e].castwait := true;
          end;
        case RETRY:
          table[g][e].unsent[m.source] := true;
        else
          error "request class message in the response lane";
        end;
      end;
    end;

end;

ruleset g : Gateway; e : EntryId do

  rule "local snoop serves an intervention"
    table[g][e].valid & table[g][e].role = SERVE & !table[g][e].finished
    & !snoopBlocked(g, table[g][e].line)
  ==>
    var answer : Kind;
    var data : Value;
    begin
      snoop(g, table[g][e].line, table[g][e].kind, table[g][e].late, answer, data);
      table[g][e].answer := answer;
      if answer = DATA_ONLY then
        table[g][e].data := data;
      end;
      table[g][e].finished := true;
    end;

  rule "home entry finishes"
    table[g][e].valid & table[g][e].role = HOME & !table[g][e].finished
    & forall p : Pe do !table[g][e].waiting[p] endforall
    & !table[g][e].castwait
  ==>
    table[g][e].finished := true;
    if table[g][e].answer = DATA_ONLY then
      table[g][e].data := memory[g];
    end;
  end;

  -- A finished entry holds its answer until the response lane has room
  rule "entry queues its answer"
    table[g][e].valid & table[g][e].finished & !table[g][e].answered
    & outResponse[g].count < LANE
  ==>
    var m : Message;
    begin
      if table[g][e].role = HOME then
        assert table[g][e].sequence = answeredUntil[g] "responses for one line out of order";
        answeredUntil[g] := (answeredUntil[g] + 1) % SEQUENCES;
        m := makeMessage(table[g][e].answer, g, table[g][e].requester, g);
      else
        m := makeMessage(table[g][e].answer, g, table[g][e].owner, table[g][e].line);
        m.entry := table[g][e].entry;
        m.late := table[g][e].late;
      end;
      if table[g][e].answer = DATA_ONLY then
        m.data := table[g][e].data;
      end;
      lanePush(outResponse[g], m);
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
    assert table[g][e].castsequence = answeredUntil[g] "castout DONE out of order";
    answeredUntil[g] := (answeredUntil[g] + 1) % SEQUENCES;
    lanePush(outResponse[g], makeMessage(DONE, g, table[g][e].owner, g));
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
           gatewayRequestNet[g].count = 0 & gatewayResponseNet[g].count = 0
           & inRequest[g].count = 0 & inResponse[g].count = 0
           & outResponse[g].count = 0 & outInterv[g].count = 0
           & forall e : EntryId do !table[g][e].valid endforall
         endforall
         & remoteRequestNet.count = 0
         & forall p : Pe do
             cacheResponseNet[p].count = 0
             & forall l : Line do
                 !cacheUses(p, l) | cache[p][l].pending = NONE
               endforall
           endforall;
end;

rule "everything is idle"
  quiet()
==>
end;

-- ============================================================================
-- Checks
-- ============================================================================

invariant "single writer"
  forall l : Line do
    forall p : Pe do
      (cacheUses(p, l) & cache[p][l].state = M)
      -> forall q : Pe do
           q = p | !cacheUses(q, l) | cache[q][l].state = I
         endforall
    endforall
  endforall;

invariant "every copy holds the last written value"
  forall l : Line do
    forall p : Pe do
      (cacheUses(p, l) & cache[p][l].state != I) -> cache[p][l].data = lastWritten[l]
    endforall
  endforall;

invariant "memory is current when no PE owns the line"
  forall l : Line do
    (dirState[l] != M & busyEntryCount(l, l) = 0) -> memory[l] = lastWritten[l]
  endforall;

-- Cases the check must reach, so that a pass is not vacuous
cover "an owner holds a recall back behind its castout"
  exists p : Pe do
    exists l : Line do
      cacheUses(p, l) & cache[p][l].holding & interventionWaiting(p, l)
    endexists
  endexists;

-- Only a join makes an answer stale
cover "a stale answer reaches its home"
  !JOIN_CASTOUT | JOIN_HOLDS
  | exists g : Gateway do
      inResponse[g].count > 0 & inResponse[g].items[0].late
    endexists;

cover "a line is held for a recall sent before its join"
  !JOIN_CASTOUT | !JOIN_HOLDS
  | exists g : Gateway do
      exists e : EntryId do
        table[g][e].valid & table[g][e].responded
      endexists
    endexists;

-- A retry loop that never ends is caught here, since it is not a stuck state
liveness "the gateways can always return to idle"
  !IDLE_CHECK | quiet();
