-- Connection manager pipeline

const
  LOOKUP_STAGES: 4;

  -- partial pathway timeout, in cycles
  PPT: 2;

  SEARCH_CYCLES: 2;

  -- a search whose matrix changed while it ran gives no reject
  CANCEL_STALE: true;

  -- a waiting request on a phy of another candidate's destination port is
  -- an edge of the wait-for matrix, as a partial pathway is
  MUTUAL_EDGES: true;

  -- cycles that an ended pathway's phys stay unusable and drop their rx
  -- dwords and events, to cover the round trip to the link layer
  QUIET_CYCLES: 2;

type
  -- Drive 0 on port 0, then host phys 8 and 9 on port 1. Drive 0 opens the
  -- host, the host phys open drive 0 or an unknown address (target 2).
  phy_t: 0..2;
  slot_t: 0..3;
  port_t: 0..1;
  target_t: 0..2;
  timer_t: 0..PPT;
  quiet_t: 0..QUIET_CYCLES;

  role_t: enum { IDLE, SOURCE, DEST, DRAIN };
  req_t: enum { Q_NONE, Q_PENDING, Q_LOOKUP, Q_WAIT };

  resp_t: enum {
    NO_RESP, ARB_WON, ARB_LOST, REJECT_NO_DESTINATION, REJECT_PATHWAY_BLOCKED,
    BACKOFF_RETRY, BACKOFF_REVERSE_PATH, OPEN_ACCEPT, OPEN_REJECT, CLOSED };

  event_t: enum { NO_EVENT, ACCEPT, REJECT, CLOSE, BREAK };

  action_t: enum {
    A_NONE, A_OPEN, A_OPEN_UNKNOWN, A_ACCEPT, A_REJECT, A_DWORD, A_DWORD_LATE,
    A_CLOSE, A_BREAK };

  own_t: enum { O_NONE, O_REQ, O_PARTIAL, O_CONN, O_CLOSING, O_BROKEN };
  dst_t: enum { N_NONE, N_OFFERED, N_CONN, N_CLOSING, N_BROKEN, N_REJECTED };

  tag_t: record
    source: phy_t;
    dest: phy_t;
  end;

  -- connection manager state table
  entry_t: record
    role: role_t;
    req: req_t;
    target: target_t;
    partner: phy_t;
    accepted: boolean;
    closed: boolean;
    timer: timer_t;
  end;

  -- link layer and the crossings between it and the fabric
  link_t: record
    own: own_t;
    dst: dst_t;
    tag: tag_t;
    verdict: boolean;
    sent: boolean;
    event: event_t;
    flight: 0..1;
    flight_tag: tag_t;
    ingress: boolean;
    ingress_tag: tag_t;
  end;

  matrix_t: array [phy_t] of array [phy_t] of boolean;

var
  table: array [phy_t] of entry_t;
  link: array [phy_t] of link_t;
  pipe: array [0..LOOKUP_STAGES-1] of slot_t;
  quiet: array [phy_t] of quiet_t;
  search: 0..SEARCH_CYCLES;
  snapshot: matrix_t;
  changed: boolean;

  -- outputs of the cycle being computed
  resp_out: array [phy_t] of resp_t;
  forward_out: array [phy_t] of boolean;
  change_now: boolean;

-- Topology

function port_of(p: phy_t): port_t;
begin
  if p = 0 then return 0; endif;
  return 1;
end;

-- The host phys share one SAS address, above the drive's
function address(p: phy_t): 1..2;
begin
  if p = 0 then return 1; endif;
  return 2;
end;

-- Wait-for matrix of a state table

function partial_at(t: array [phy_t] of entry_t; d: phy_t): boolean;
begin
  if t[d].role = SOURCE then return !t[d].accepted; endif;
  if t[d].role = DEST then return !t[t[d].partner].accepted; endif;
  return false;
end;

function all_held(t: array [phy_t] of entry_t; port: port_t): boolean;
begin
  return forall d: phy_t do
    port_of(d) != port | partial_at(t, d) | (MUTUAL_EDGES & t[d].req = Q_WAIT)
  endforall;
end;

function edges(t: array [phy_t] of entry_t): matrix_t;
var m: matrix_t;
begin
  for a: phy_t do
    for b: phy_t do
      m[a][b] := false;
      if t[a].req = Q_WAIT & t[a].timer = PPT then
        -- candidate a waits for the partial pathway b on its destination port
        m[a][b] := (t[b].role = SOURCE & !t[b].accepted
                    & (port_of(b) = t[a].target | port_of(t[b].partner) = t[a].target))
                   | (MUTUAL_EDGES & t[b].req = Q_WAIT & port_of(b) = t[a].target);
      elsif t[a].role = SOURCE & !t[a].accepted then
        -- the device behind a's outbound port may wait for a
        m[a][b] := t[b].req = Q_WAIT & port_of(b) = port_of(t[a].partner);
      endif;
    endfor;
  endfor;
  return m;
end;

function closure(m: matrix_t): matrix_t;
var r: matrix_t;
begin
  r := m;
  for k: phy_t do
    for a: phy_t do
      for b: phy_t do
        if r[a][k] & r[k][b] then r[a][b] := true; endif;
      endfor;
    endfor;
  endfor;
  return r;
end;

-- Lowest recovery priority on a cycle (source address, then higher phy), 3 for none
function victim(t: array [phy_t] of entry_t; m: matrix_t): slot_t;
var r: matrix_t;
    v: slot_t;
begin
  r := closure(m);
  v := 3;
  for i: phy_t do
    if t[i].req = Q_WAIT & r[i][i] then
      if v = 3 then
        v := i;
      elsif address(i) < address(v) | (address(i) = address(v) & i > v) then
        v := i;
      endif;
    endif;
  endfor;
  return v;
end;

-- Outputs

procedure respond(p: phy_t; r: resp_t);
begin
  if resp_out[p] != NO_RESP then
    error "two responses for one phy in one cycle";
  endif;
  resp_out[p] := r;
end;

procedure clear_entry(p: phy_t);
begin
  undefine table[p];
  table[p].role := IDLE;
  table[p].req := Q_NONE;
end;

procedure end_entry(p: phy_t);
begin
  clear_entry(p);
  quiet[p] := QUIET_CYCLES;
end;

-- End a partial pathway at once
procedure end_partial(s: phy_t; to_source: resp_t);
var d: phy_t;
begin
  d := table[s].partner;
  respond(s, to_source);
  respond(d, CLOSED);
  end_entry(s);
  end_entry(d);
  change_now := true;
end;

procedure start_drain(s: phy_t);
begin
  table[s].role := DRAIN;
  table[table[s].partner].role := DRAIN;
  change_now := true;
end;

procedure handle_event(p: phy_t; e: event_t);
var s: phy_t;
begin
  if table[p].role = IDLE then return; endif;
  if table[p].role = SOURCE then s := p; else s := table[p].partner; endif;

  switch e
  case ACCEPT:
    if table[p].role = DEST & !table[s].accepted then
      table[s].accepted := true;
      respond(s, OPEN_ACCEPT);
      change_now := true;
    endif;
  case REJECT:
    if table[p].role = DEST & !table[s].accepted then
      end_partial(s, OPEN_REJECT);
    endif;
  case CLOSE:
    if table[p].role != DRAIN & table[s].accepted then
      table[p].closed := true;
      if table[table[p].partner].closed then start_drain(s); endif;
    endif;
  case BREAK:
    if table[p].role != DRAIN & table[s].accepted then start_drain(s); endif;
  else
  endswitch;
end;

-- Link layer view of a response
procedure link_response(p: phy_t; r: resp_t);
begin
  alias l: link[p] do
    switch r
    case ARB_WON:
      if l.own != O_REQ | l.dst != N_NONE then error "unexpected ARB_WON"; endif;
      l.own := O_PARTIAL;
    case ARB_LOST:
      if l.own != O_REQ | l.dst != N_OFFERED then error "unexpected ARB_LOST"; endif;
      l.own := O_NONE;
      l.verdict := false;
    case REJECT_NO_DESTINATION, REJECT_PATHWAY_BLOCKED:
      if l.own != O_REQ | l.dst != N_NONE then error "unexpected reject"; endif;
      l.own := O_NONE;
    case BACKOFF_RETRY, BACKOFF_REVERSE_PATH, OPEN_REJECT:
      if l.own != O_PARTIAL then error "unexpected end of a partial pathway"; endif;
      l.own := O_NONE;
      undefine l.tag;
    case OPEN_ACCEPT:
      if l.own != O_PARTIAL then error "unexpected OPEN_ACCEPT"; endif;
      l.own := O_CONN;
      l.sent := false;
    case CLOSED:
      if l.dst != N_NONE then
        if l.dst = N_OFFERED & !l.verdict then error "CLOSED for an unanswered OPEN"; endif;
        l.dst := N_NONE;
        l.verdict := false;
        if l.own = O_NONE | l.own = O_REQ then undefine l.tag; endif;
      elsif l.own = O_CONN | l.own = O_CLOSING | l.own = O_BROKEN | l.own = O_PARTIAL then
        l.own := O_NONE;
        undefine l.tag;
      else
        error "unexpected CLOSED";
      endif;
    else
    endswitch;
  endalias;
end;

function connected(p: phy_t): boolean;
begin
  return link[p].own = O_CONN | link[p].own = O_CLOSING | link[p].own = O_BROKEN
       | link[p].dst = N_CONN | link[p].dst = N_CLOSING | link[p].dst = N_BROKEN;
end;

function may_act(p: phy_t; a: action_t): boolean;
begin
  alias l: link[p] do
    switch a
    case A_NONE:
      return true;
    case A_OPEN:
      return l.own = O_NONE & l.dst = N_NONE & table[p].req = Q_NONE;
    case A_OPEN_UNKNOWN:
      return p != 0 & l.own = O_NONE & l.dst = N_NONE & table[p].req = Q_NONE;
    case A_ACCEPT, A_REJECT:
      return l.dst = N_OFFERED & !l.verdict;
    case A_DWORD, A_DWORD_LATE:
      return (l.own = O_CONN | l.dst = N_CONN) & !l.sent & l.flight = 0;
    case A_CLOSE:
      return l.own = O_CONN | l.dst = N_CONN;
    case A_BREAK:
      return l.own = O_CONN | l.dst = N_CONN | l.own = O_CLOSING | l.dst = N_CLOSING;
    endswitch;
  endalias;
end;

procedure act(p: phy_t; a: action_t);
begin
  alias l: link[p] do
    switch a
    case A_OPEN, A_OPEN_UNKNOWN:
      l.own := O_REQ;
      table[p].req := Q_PENDING;
      if a = A_OPEN_UNKNOWN then
        table[p].target := 2;
      elsif p = 0 then
        table[p].target := 1;
      else
        table[p].target := 0;
      endif;
    case A_ACCEPT:
      l.dst := N_CONN;
      l.event := ACCEPT;
      l.sent := false;
    case A_REJECT:
      l.dst := N_REJECTED;
      l.event := REJECT;
    case A_DWORD:
      -- a dword crosses as fast as an event, or one cycle later
      if l.ingress then error "ingress overflow"; endif;
      l.sent := true;
      l.ingress := true;
      l.ingress_tag := l.tag;
    case A_DWORD_LATE:
      l.sent := true;
      l.flight := 1;
      l.flight_tag := l.tag;
    case A_CLOSE:
      l.event := CLOSE;
      if l.own = O_CONN then l.own := O_CLOSING; else l.dst := N_CLOSING; endif;
    case A_BREAK:
      l.event := BREAK;
      if l.own != O_NONE then l.own := O_BROKEN; else l.dst := N_BROKEN; endif;
    else
    endswitch;
  endalias;
end;

-- Start state

startstate "all idle"
begin
  for p: phy_t do
    clear_entry(p);
    undefine link[p];
    link[p].own := O_NONE;
    link[p].dst := N_NONE;
    link[p].verdict := false;
    link[p].event := NO_EVENT;
    link[p].flight := 0;
    link[p].ingress := false;
    quiet[p] := 0;
    resp_out[p] := NO_RESP;
    forward_out[p] := false;
  endfor;
  for i: 0..LOOKUP_STAGES-1 do
    pipe[i] := 3;
  endfor;
  search := 0;
  undefine snapshot;
  changed := false;
  change_now := false;
end;

-- One fabric cycle

ruleset a0: action_t; a1: action_t; a2: action_t do
  rule "fabric cycle"
    may_act(0, a0) & may_act(1, a1) & may_act(2, a2)
  ==>
  var old: array [phy_t] of entry_t;
      old_link: array [phy_t] of link_t;
      old_pipe: array [0..LOOKUP_STAGES-1] of slot_t;
      old_quiet: array [phy_t] of quiet_t;
      winner: slot_t;
      dest: slot_t;
      s: phy_t;
      v: slot_t;
      captured: slot_t;
      reach: matrix_t;
  begin
    old := table;
    old_link := link;
    old_pipe := pipe;
    old_quiet := quiet;
    change_now := false;
    for p: phy_t do
      resp_out[p] := NO_RESP;
      forward_out[p] := false;
    endfor;

    -- count down quiet phys
    for p: phy_t do
      if quiet[p] > 0 then quiet[p] := quiet[p] - 1; endif;
    endfor;

    -- handle link events
    for p: phy_t do
      if old_link[p].event != NO_EVENT then
        if old_quiet[p] = 0 then handle_event(p, old_link[p].event); endif;
        link[p].event := NO_EVENT;
      endif;
    endfor;

    -- release drained pathways
    for p: phy_t do
      if old[p].role = DRAIN & table[p].role = DRAIN & p < old[p].partner then
        s := old[p].partner;
        if !old_link[p].ingress & !old_link[s].ingress then
          -- dwords that a phy gave ahead of its own CLOSE or BREAK
          for x: phy_t do
            if (x = p | x = s) & link[x].flight > 0
               & (link[x].own = O_CLOSING | link[x].own = O_BROKEN
                  | link[x].dst = N_CLOSING | link[x].dst = N_BROKEN) then
              error "dword given before the teardown was not delivered";
            endif;
          endfor;
          respond(p, CLOSED);
          respond(s, CLOSED);
          end_entry(p);
          end_entry(s);
          link[p].ingress := false;
          link[s].ingress := false;
          change_now := true;
        endif;
      endif;
    endfor;

    -- collide an own OPEN with the forwarded one
    for p: phy_t do
      if old[p].req = Q_PENDING & old[p].role = DEST & table[p].role = DEST then
        s := old[p].partner;
        if !old[s].accepted then
          if address(p) > address(s) then
            if old[p].target = port_of(s) then
              end_partial(s, BACKOFF_REVERSE_PATH);
            else
              end_partial(s, BACKOFF_RETRY);
            endif;
            table[p].req := Q_PENDING;
            table[p].target := old[p].target;
          else
            respond(p, ARB_LOST);
            table[p].req := Q_NONE;
            undefine table[p].target;
          endif;
        endif;
      endif;
    endfor;

    -- advance the lookup pipeline
    v := old_pipe[LOOKUP_STAGES - 1];
    for i: 0..LOOKUP_STAGES-2 do
      pipe[i + 1] := old_pipe[i];
    endfor;
    captured := 3;
    for p: phy_t do
      if captured = 3 & old[p].req = Q_PENDING & old[p].role = IDLE then
        captured := p;
      endif;
    endfor;
    pipe[0] := captured;
    if captured != 3 then table[captured].req := Q_LOOKUP; endif;
    if v != 3 then
      if old[v].target = 2 then
        respond(v, REJECT_NO_DESTINATION);
        table[v].req := Q_NONE;
        undefine table[v].target;
      else
        table[v].req := Q_WAIT;
        table[v].timer := 0;
      endif;
    endif;

    -- arbitrate each port
    for port: port_t do
      winner := 3;
      for q: phy_t do
        if old[q].req = Q_WAIT & old[q].target = port then
          if winner = 3 then
            winner := q;
          elsif address(q) > address(winner) then
            winner := q;
          endif;
        endif;
      endfor;
      dest := 3;
      for d: phy_t do
        if dest = 3 & port_of(d) = port & old[d].role = IDLE & old[d].req = Q_NONE
           & old_quiet[d] = 0 then
          dest := d;
        endif;
      endfor;
      if winner != 3 & dest != 3 then
        table[winner].role := SOURCE;
        table[winner].partner := dest;
        table[winner].accepted := false;
        table[winner].closed := false;
        table[winner].req := Q_NONE;
        undefine table[winner].timer;
        table[dest].role := DEST;
        table[dest].partner := winner;
        table[dest].closed := false;
        respond(winner, ARB_WON);
        forward_out[dest] := true;
        change_now := true;
      endif;
    endfor;

    -- count the partial pathway timeout
    for q: phy_t do
      if old[q].req = Q_WAIT & table[q].req = Q_WAIT then
        if all_held(old, old[q].target) then
          if old[q].timer < PPT then table[q].timer := old[q].timer + 1; endif;
        else
          table[q].timer := 0;
        endif;
      endif;
    endfor;

    -- run the cycle search on a snapshot of the matrix
    if search = 0 then
      if exists q: phy_t do old[q].req = Q_WAIT & old[q].timer = PPT endexists then
        snapshot := edges(old);
        search := SEARCH_CYCLES;
        changed := false;
      endif;
    elsif search > 1 then
      search := search - 1;
    else
      v := victim(old, snapshot);
      if v != 3 & !(CANCEL_STALE & changed) then
        if old[v].req != Q_WAIT then error "reject of a request that no longer waits"; endif;
        if old[v].timer != PPT then error "reject before the partial pathway timeout"; endif;
        reach := closure(edges(old));
        if !reach[v][v] then error "reject of a request that is on no cycle"; endif;
        respond(v, REJECT_PATHWAY_BLOCKED);
        table[v].req := Q_NONE;
        undefine table[v].target;
        undefine table[v].timer;
      endif;
      search := 0;
      undefine snapshot;
    endif;
    changed := (search != 0) & (changed | change_now);

    -- drop dwords on quiet phys
    for p: phy_t do
      if old_link[p].ingress & old_quiet[p] > 0 then
        link[p].ingress := false;
        undefine link[p].ingress_tag;
      endif;
    endfor;

    -- move dwords through the crossbar
    for p: phy_t do
      if old_link[p].ingress & old_quiet[p] = 0 & old[p].role != IDLE then
        s := old[p].partner;
        if !connected(s) | link[s].tag != old_link[p].ingress_tag then
          error "dword reached a phy outside its connection";
        endif;
        link[p].ingress := false;
        undefine link[p].ingress_tag;
      endif;
    endfor;

    -- land dwords that crossed into the fabric
    for p: phy_t do
      if old_link[p].flight = 1 then
        if link[p].ingress then error "ingress overflow"; endif;
        link[p].ingress := true;
        link[p].ingress_tag := old_link[p].flight_tag;
        link[p].flight := 0;
        undefine link[p].flight_tag;
      endif;
    endfor;

    -- link layers act on the state they saw
    act(0, a0);
    act(1, a1);
    act(2, a2);

    -- link layers take this cycle's responses and forwarded OPENs
    for p: phy_t do
      if resp_out[p] != NO_RESP then link_response(p, resp_out[p]); endif;
      if resp_out[p] = ARB_WON then
        link[p].tag.source := p;
        link[p].tag.dest := table[p].partner;
      endif;
      if forward_out[p] then
        if link[p].dst != N_NONE then error "OPEN forwarded to a busy link layer"; endif;
        link[p].dst := N_OFFERED;
        link[p].verdict := link[p].own = O_REQ;
        link[p].tag.source := table[p].partner;
        link[p].tag.dest := p;
      endif;
      resp_out[p] := NO_RESP;
      forward_out[p] := false;
    endfor;
    change_now := false;
  end;
end;

-- Ownership

invariant "a phy carries at most one pathway"
  forall p: phy_t do
    (table[p].role != IDLE ->
       (table[table[p].partner].role != IDLE & table[table[p].partner].partner = p
        & table[p].partner != p))
    & (table[p].role = SOURCE -> table[table[p].partner].role = DEST)
    & (table[p].role != IDLE -> (table[p].req = Q_NONE | table[p].req = Q_PENDING))
  endforall;

-- Deadlock and lost responses

liveness "every state can return to all idle"
  (forall p: phy_t do
     table[p].role = IDLE & table[p].req = Q_NONE
     & link[p].own = O_NONE & link[p].dst = N_NONE
     & link[p].flight = 0 & !link[p].ingress & quiet[p] = 0
   endforall)
  & search = 0;

-- Reachability of the cases that the checks are about

cover "a forwarded OPEN is accepted while a search runs"
  search > 0 & table[0].role = SOURCE & table[0].accepted
  & (table[1].req = Q_WAIT | table[2].req = Q_WAIT);

cover "a search rejects a blocked request"
  search = 1 & victim(table, snapshot) != 3 & !(CANCEL_STALE & changed);

cover "a quiet phy drops a dword"
  exists p: phy_t do quiet[p] > 0 & link[p].ingress endexists;

cover "a late dword is drained"
  exists p: phy_t do table[p].role = DRAIN & link[p].flight > 0 endexists;
