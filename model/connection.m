-- Connection protocol through the expander

const
  DEPTH: 4;

  -- 0: an event that the phy's state does not expect is an error
  -- 1: such an event is ignored
  -- 2: a phy whose pathway ended drops everything but OPEN until its link
  --    layer has seen the ending response (a fence models that round trip)
  STALE_RULE: 2;

  -- responses and tx dwords of one phy reach the link layer in issue order
  ORDERED: true;

  -- a waiting request on a phy of another candidate's destination port is
  -- an edge of the wait-for matrix, as a partial pathway is
  MUTUAL_EDGES: true;

  -- connections carry a dword each way
  DATA: true;

  -- a link layer may give BREAK in a connection
  BREAKS: true;

  -- a source may also give BREAK before its OPEN is answered
  PARTIAL_BREAK: false;

  -- highest AWT, in steps that a waiting request may age
  AWT_MAX: 0;

  -- the HBA also opens drive 1 and unknown addresses
  WIDE_TARGETS: false;

  -- messages in flight to a link layer before the expander waits
  ROOM: 2;

  -- messages in flight from a link layer before it waits
  SEND_ROOM: 1;

type
  -- Drives 0 and 1 on narrow ports 0 and 1, then host phys 8 and 9 on port 2,
  -- whose links end in an upstream expander with a narrow HBA behind it
  phy_t: 0..3;
  route_t: 0..3;
  awt_t: 0..AWT_MAX;
  level_t: 0..2;
  end_t: enum { D0, D1, HBA, NOWHERE };

  kind_t: enum {
    M_OPEN, M_ACCEPT, M_REJECT, M_CLOSE, M_BREAK, M_DATA, M_FENCE,
    R_ARB_WON, R_ARB_LOST, R_NO_DESTINATION, R_PATHWAY_BLOCKED,
    R_BACKOFF_RETRY, R_BACKOFF_REVERSE_PATH, R_OPEN_ACCEPT, R_OPEN_REJECT,
    R_CLOSED, T_OPEN, T_DATA };

  tag_t: record
    source: phy_t;
    dest: phy_t;
  end;

  msg_t: record
    kind: kind_t;
    source: end_t;
    target: end_t;
    awt: awt_t;
    tag: tag_t;
    partner_sent: boolean;
  end;

  chan_t: record
    count: 0..DEPTH;
    slot: array [0..DEPTH-1] of msg_t;
  end;

  xrole_t: enum { X_IDLE, X_ROUTE, X_WAIT, X_SOURCE, X_DEST };

  xphy_t: record
    role: xrole_t;
    source: end_t;
    target: end_t;
    awt: awt_t;
    partner: phy_t;
    accepted: boolean;
    closed: boolean;
    quiet: level_t;
  end;

  drole_t: enum {
    D_IDLE, D_OPENING, D_PARTIAL, D_CONNECTED, D_DEST_CONNECTED,
    D_REJECTED, D_CLOSING, D_BROKEN, U_WAIT };

  dev_t: record
    role: drole_t;
    partner: end_t;
    tag: tag_t;
    offer: boolean;
    offer_source: end_t;
    offer_tag: tag_t;
    sent: boolean;
    received: boolean;
  end;

var
  xp: array [phy_t] of xphy_t;
  dev: array [phy_t] of dev_t;
  to_x: array [phy_t] of chan_t;
  from_x: array [phy_t] of chan_t;

-- Topology

function port_of(p: phy_t): route_t;
begin
  if p < 2 then return p; endif;
  return 2;
end;

function endpoint(p: phy_t): end_t;
begin
  if p = 0 then return D0; endif;
  if p = 1 then return D1; endif;
  return HBA;
end;

function address(e: end_t): 0..3;
begin
  switch e
  case D0: return 1;
  case D1: return 2;
  case HBA: return 3;
  else return 0;
  endswitch;
end;

-- Attached addresses of the drives, everything else subtractive (3: none)
function route(p: phy_t; t: end_t): route_t;
begin
  switch t
  case D0: return 0;
  case D1: return 1;
  else
    if port_of(p) = 2 then return 3; endif;
    return 2;
  endswitch;
end;

-- Channels

procedure push(var c: chan_t; m: msg_t);
begin
  if c.count = DEPTH then error "channel overflow"; endif;
  c.slot[c.count] := m;
  c.count := c.count + 1;
end;

procedure drop(var c: chan_t; i: 0..DEPTH-1);
begin
  for j: 0..DEPTH-2 do
    if j >= i & j + 1 < c.count then c.slot[j] := c.slot[j + 1]; endif;
  endfor;
  c.count := c.count - 1;
  undefine c.slot[c.count];
end;

procedure reply(p: phy_t; k: kind_t);
var m: msg_t;
begin
  undefine m;
  m.kind := k;
  m.partner_sent := false;
  push(from_x[p], m);
end;

function is_response(k: kind_t): boolean;
begin
  return k != T_OPEN & k != T_DATA;
end;

-- Expander state

procedure clear_phy(p: phy_t);
var quiet: level_t;
begin
  quiet := xp[p].quiet;
  undefine xp[p];
  xp[p].role := X_IDLE;
  xp[p].quiet := quiet;
end;

procedure make_quiet(p: phy_t);
begin
  if STALE_RULE = 2 then
    if xp[p].quiet = 2 then error "quiet count overflow"; endif;
    xp[p].quiet := xp[p].quiet + 1;
  endif;
end;

function usable_idle(d: phy_t): boolean;
begin
  return xp[d].role = X_IDLE & xp[d].quiet = 0;
end;

function waiting_for(s: phy_t; port: route_t): boolean;
begin
  return xp[s].role = X_WAIT & route(s, xp[s].target) = port;
end;

-- AWT, then source address
function outranks(awt_a: awt_t; source_a: end_t; awt_b: awt_t; source_b: end_t): boolean;
begin
  return awt_a > awt_b | (awt_a = awt_b & address(source_a) > address(source_b));
end;

-- Pathway recovery priority: source address, then the higher phy is lower
function recovers_below(a: phy_t; b: phy_t): boolean;
begin
  if xp[a].source != xp[b].source then
    return address(xp[a].source) < address(xp[b].source);
  endif;
  return a > b;
end;

function partial(j: phy_t): boolean;
begin
  return xp[j].role = X_SOURCE & !xp[j].accepted;
end;

function held_by_partial(d: phy_t): boolean;
begin
  if xp[d].role = X_SOURCE then return !xp[d].accepted; endif;
  if xp[d].role = X_DEST then return !xp[xp[d].partner].accepted; endif;
  return false;
end;

function candidate(i: phy_t): boolean;
var port: route_t;
begin
  if xp[i].role != X_WAIT then return false; endif;
  port := route(i, xp[i].target);
  for d: phy_t do
    if port_of(d) = port then
      if !(held_by_partial(d) | (MUTUAL_EDGES & xp[d].role = X_WAIT)) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function edge(a: phy_t; b: phy_t; waiting: boolean): boolean;
var port: route_t;
begin
  if waiting then
    port := route(a, xp[a].target);
    if partial(b) then
      return port_of(b) = port | port_of(xp[b].partner) = port;
    endif;
    if MUTUAL_EDGES & xp[b].role = X_WAIT then
      return port_of(b) = port;
    endif;
    return false;
  endif;
  if partial(a) then
    return xp[b].role = X_WAIT & port_of(b) = port_of(xp[a].partner);
  endif;
  return false;
end;

-- Lowest candidate on a cycle of the wait-for matrix, 4 for none
function victim(): 0..4;
var waiting: array [phy_t] of boolean;
    reach: array [phy_t] of array [phy_t] of boolean;
    found: 0..4;
begin
  for a: phy_t do
    waiting[a] := candidate(a);
  endfor;
  if !(exists a: phy_t do waiting[a] endexists) then return 4; endif;

  for a: phy_t do
    for b: phy_t do
      reach[a][b] := (waiting[a] | partial(a)) & edge(a, b, waiting[a]);
    endfor;
  endfor;
  for k: phy_t do
    for a: phy_t do
      for b: phy_t do
        if reach[a][k] & reach[k][b] then reach[a][b] := true; endif;
      endfor;
    endfor;
  endfor;

  found := 4;
  for i: phy_t do
    if waiting[i] & reach[i][i] then
      if found = 4 then
        found := i;
      elsif recovers_below(i, found) then
        found := i;
      endif;
    endif;
  endfor;
  return found;
end;

function source_of(p: phy_t): phy_t;
begin
  if xp[p].role = X_SOURCE then return p; endif;
  return xp[p].partner;
end;

-- Capture a request, its route follows later
procedure take_open(p: phy_t; m: msg_t);
begin
  if xp[p].role != X_IDLE then error "OPEN on a busy phy"; endif;
  xp[p].role := X_ROUTE;
  xp[p].source := m.source;
  xp[p].target := m.target;
  xp[p].awt := m.awt;
end;

-- End the pathway from source s
procedure end_pathway(s: phy_t; to_source: kind_t; to_dest: kind_t; by_close: boolean);
var d: phy_t;
    m: msg_t;
begin
  d := xp[s].partner;
  undefine m;
  m.kind := to_source;
  m.partner_sent := by_close & dev[d].sent;
  push(from_x[s], m);
  m.kind := to_dest;
  m.partner_sent := by_close & dev[s].sent;
  push(from_x[d], m);
  clear_phy(s);
  clear_phy(d);
  make_quiet(s);
  make_quiet(d);
end;

procedure stale(p: phy_t);
begin
  if STALE_RULE = 0 then error "event that the state of the phy does not expect"; endif;
end;

-- Handle one message from the link layer of phy p
procedure x_receive(p: phy_t; m: msg_t);
var s: phy_t;
    k: msg_t;
begin
  if xp[p].quiet > 0 & m.kind != M_OPEN then
    if m.kind = M_FENCE then xp[p].quiet := xp[p].quiet - 1; endif;
    return;
  endif;

  switch m.kind
  case M_OPEN:
    if xp[p].role = X_DEST & !xp[xp[p].partner].accepted then
      s := xp[p].partner;
      if outranks(m.awt, m.source, xp[s].awt, xp[s].source) then
        if m.target = xp[s].source then
          end_pathway(s, R_BACKOFF_REVERSE_PATH, R_CLOSED, false);
        else
          end_pathway(s, R_BACKOFF_RETRY, R_CLOSED, false);
        endif;
        take_open(p, m);
      else
        reply(p, R_ARB_LOST);
      endif;
    else
      take_open(p, m);
    endif;

  case M_ACCEPT:
    if xp[p].role = X_DEST & !xp[xp[p].partner].accepted then
      s := xp[p].partner;
      xp[s].accepted := true;
      reply(s, R_OPEN_ACCEPT);
    else
      stale(p);
    endif;

  case M_REJECT:
    if xp[p].role = X_DEST & !xp[xp[p].partner].accepted then
      end_pathway(xp[p].partner, R_OPEN_REJECT, R_CLOSED, false);
    else
      stale(p);
    endif;

  case M_CLOSE:
    if (xp[p].role = X_SOURCE | xp[p].role = X_DEST)
       & xp[source_of(p)].accepted & !xp[p].closed then
      xp[p].closed := true;
      if xp[xp[p].partner].closed then
        end_pathway(source_of(p), R_CLOSED, R_CLOSED, true);
      endif;
    else
      stale(p);
    endif;

  case M_BREAK:
    if xp[p].role = X_SOURCE | xp[p].role = X_DEST then
      end_pathway(source_of(p), R_CLOSED, R_CLOSED, false);
    else
      stale(p);
    endif;

  case M_DATA:
    -- drop dwords outside a pathway
    if xp[p].role = X_SOURCE | xp[p].role = X_DEST then
      undefine k;
      k.kind := T_DATA;
      k.tag := m.tag;
      k.partner_sent := false;
      push(from_x[xp[p].partner], k);
    endif;

  else
    error "fence without a quiet phy";
  endswitch;
end;

-- Fabric pacing

-- The link layers keep up, so the expander runs only a few messages ahead
function room(): boolean;
begin
  return forall q: phy_t do from_x[q].count <= ROOM endforall;
end;

-- A source is not read while its destination is full
function data_stalled(p: phy_t): boolean;
begin
  return to_x[p].slot[0].kind = M_DATA & xp[p].quiet = 0
       & (xp[p].role = X_SOURCE | xp[p].role = X_DEST)
       & from_x[xp[p].partner].count = DEPTH;
end;

function can_take(p: phy_t): boolean;
begin
  return room() & to_x[p].count > 0 & !data_stalled(p);
end;

function can_arbitrate(port: route_t): boolean;
begin
  return room()
       & (exists d: phy_t do port_of(d) = port & usable_idle(d) endexists)
       & (exists s: phy_t do waiting_for(s, port) endexists);
end;

-- The fabric is fast against the links: no link layer moves while it has
-- a message to take or a grant to make
function fabric_settled(): boolean;
begin
  if !room() then return true; endif;
  return !(exists p: phy_t do to_x[p].count > 0 & !data_stalled(p) endexists)
       & !(exists port: route_t do port < 3 & can_arbitrate(port) endexists);
end;

-- Link layers and devices

function hba_busy(): boolean;
begin
  return exists l: phy_t do
    l >= 2 & dev[l].role != D_IDLE & dev[l].role != U_WAIT
  endexists;
end;

function may_send(p: phy_t): boolean;
begin
  return to_x[p].count <= SEND_ROOM & fabric_settled();
end;

-- Drives open the HBA and each other, the HBA opens drive 0
function may_open(p: phy_t; t: end_t): boolean;
begin
  if p < 2 then return t != endpoint(p) & t != NOWHERE; endif;
  return !hba_busy() & (t = D0 | (WIDE_TARGETS & t != HBA));
end;

procedure send(p: phy_t; k: kind_t);
var m: msg_t;
begin
  undefine m;
  m.kind := k;
  push(to_x[p], m);
end;

procedure device_idle(p: phy_t);
begin
  undefine dev[p];
  dev[p].role := D_IDLE;
end;

-- Fence off the stale messages of an ended pathway
procedure fence(p: phy_t);
begin
  if STALE_RULE = 2 then send(p, M_FENCE); endif;
end;

procedure leave(p: phy_t);
begin
  device_idle(p);
  fence(p);
end;

procedure answer_open(p: phy_t; accept: boolean);
begin
  dev[p].sent := false;
  dev[p].received := false;
  if accept then
    send(p, M_ACCEPT);
    dev[p].role := D_DEST_CONNECTED;
  else
    send(p, M_REJECT);
    dev[p].role := D_REJECTED;
  endif;
end;

-- The upstream expander holds an OPEN for the HBA while the HBA is busy
procedure offered(p: phy_t; source: end_t; tag: tag_t; accept: boolean);
begin
  dev[p].partner := source;
  dev[p].tag := tag;
  if p >= 2 & hba_busy() then
    dev[p].role := U_WAIT;
  else
    answer_open(p, accept);
  endif;
end;

procedure unexpected(p: phy_t);
begin
  error "message that the link layer does not expect in its state";
end;

procedure data_in(p: phy_t; m: msg_t);
begin
  if m.tag != dev[p].tag then error "dword from another connection"; endif;
  dev[p].received := true;
end;

-- Handle one message from the expander at the link layer of phy p
procedure d_receive(p: phy_t; m: msg_t; accept: boolean);
var source: end_t;
    tag: tag_t;
begin
  switch dev[p].role
  case D_IDLE:
    if m.kind = T_OPEN then
      offered(p, m.source, m.tag, accept);
    else
      unexpected(p);
    endif;

  case D_OPENING:
    -- an OPEN that crossed its own waits for the expander's verdict
    switch m.kind
    case T_OPEN:
      if dev[p].offer then unexpected(p); endif;
      dev[p].offer := true;
      dev[p].offer_source := m.source;
      dev[p].offer_tag := m.tag;
    case R_ARB_LOST:
      if !dev[p].offer then error "response about a forwarded OPEN ahead of that OPEN"; endif;
      source := dev[p].offer_source;
      tag := dev[p].offer_tag;
      device_idle(p);
      offered(p, source, tag, accept);
    case R_CLOSED:
      if !dev[p].offer then error "response about a forwarded OPEN ahead of that OPEN"; endif;
      dev[p].offer := false;
      undefine dev[p].offer_source;
      undefine dev[p].offer_tag;
      fence(p);
    case R_ARB_WON:
      if dev[p].offer then unexpected(p); endif;
      dev[p].role := D_PARTIAL;
      dev[p].tag := m.tag;
    case R_NO_DESTINATION, R_PATHWAY_BLOCKED:
      if dev[p].offer then unexpected(p); endif;
      device_idle(p);
    else
      unexpected(p);
    endswitch;

  case D_PARTIAL:
    switch m.kind
    case T_DATA:
      error "dword reached a source before OPEN_ACCEPT";
    case R_OPEN_ACCEPT:
      dev[p].role := D_CONNECTED;
    case R_OPEN_REJECT, R_BACKOFF_RETRY, R_BACKOFF_REVERSE_PATH, R_CLOSED:
      leave(p);
    else
      unexpected(p);
    endswitch;

  case D_CONNECTED, D_DEST_CONNECTED, D_CLOSING:
    switch m.kind
    case T_DATA:
      data_in(p, m);
    case R_CLOSED:
      if m.partner_sent & !dev[p].received then
        error "dword of a closed connection was not delivered";
      endif;
      leave(p);
    else
      unexpected(p);
    endswitch;

  case D_BROKEN:
    switch m.kind
    case T_DATA:
      data_in(p, m);
    case R_OPEN_ACCEPT:
    case R_CLOSED, R_OPEN_REJECT, R_BACKOFF_RETRY, R_BACKOFF_REVERSE_PATH:
      leave(p);
    else
      unexpected(p);
    endswitch;

  case D_REJECTED, U_WAIT:
    if m.kind = R_CLOSED then
      leave(p);
    else
      unexpected(p);
    endif;

  else
    unexpected(p);
  endswitch;
end;

-- Start state

startstate "all idle"
begin
  for p: phy_t do
    undefine xp[p];
    xp[p].role := X_IDLE;
    xp[p].quiet := 0;
    undefine dev[p];
    dev[p].role := D_IDLE;
    undefine to_x[p];
    to_x[p].count := 0;
    undefine from_x[p];
    from_x[p].count := 0;
  endfor;
end;

-- Expander rules

ruleset p: phy_t do
  rule "expander takes a message"
    can_take(p)
  ==>
  var m: msg_t;
  begin
    m := to_x[p].slot[0];
    drop(to_x[p], 0);
    x_receive(p, m);
  end;

  -- The lookup takes some time, so requests can meet while they wait
  rule "route lookup answers"
    room() & xp[p].role = X_ROUTE
  ==>
  begin
    if route(p, xp[p].target) = 3 then
      clear_phy(p);
      reply(p, R_NO_DESTINATION);
    else
      xp[p].role := X_WAIT;
    endif;
  end;

  rule "waiting request ages"
    xp[p].role = X_WAIT & xp[p].awt < AWT_MAX
  ==>
  begin
    xp[p].awt := xp[p].awt + 1;
  end;
end;

ruleset port: 0..2 do
  rule "arbitrate"
    can_arbitrate(port)
  ==>
  var winner: phy_t;
      found: boolean;
      d: phy_t;
      m: msg_t;
  begin
    found := false;
    for s: phy_t do
      if waiting_for(s, port) then
        if !found then
          winner := s;
          found := true;
        elsif outranks(xp[s].awt, xp[s].source, xp[winner].awt, xp[winner].source) then
          winner := s;
        endif;
      endif;
    endfor;

    -- take the lowest idle phy
    found := false;
    for e: phy_t do
      if !found & port_of(e) = port & usable_idle(e) then
        d := e;
        found := true;
      endif;
    endfor;

    xp[winner].role := X_SOURCE;
    xp[winner].partner := d;
    xp[winner].accepted := false;
    xp[winner].closed := false;
    xp[d].role := X_DEST;
    xp[d].partner := winner;
    xp[d].closed := false;

    -- answer the source and forward the OPEN
    undefine m;
    m.kind := R_ARB_WON;
    m.tag.source := winner;
    m.tag.dest := d;
    m.partner_sent := false;
    push(from_x[winner], m);
    m.kind := T_OPEN;
    m.source := xp[winner].source;
    m.target := xp[winner].target;
    m.awt := xp[winner].awt;
    push(from_x[d], m);
  end;
end;

-- The partial pathway timeout may expire at any time while a blockage stands
rule "cycle search rejects"
  room() & victim() != 4
==>
var i: phy_t;
begin
  i := victim();
  clear_phy(i);
  reply(i, R_PATHWAY_BLOCKED);
end;

-- Link layer and device rules

ruleset p: phy_t; accept: boolean do
  rule "link layer takes a message"
    from_x[p].count > 0 & fabric_settled()
  ==>
  var m: msg_t;
  begin
    m := from_x[p].slot[0];
    drop(from_x[p], 0);
    d_receive(p, m, accept);
  end;

  -- Responses and tx dwords cross on their own channels
  rule "link layer takes an overtaking message"
    !ORDERED & from_x[p].count > 1
    & is_response(from_x[p].slot[0].kind) != is_response(from_x[p].slot[1].kind)
    & fabric_settled()
  ==>
  var m: msg_t;
  begin
    m := from_x[p].slot[1];
    drop(from_x[p], 1);
    d_receive(p, m, accept);
  end;

  rule "upstream expander offers the waiting OPEN to the HBA"
    dev[p].role = U_WAIT & !hba_busy() & fabric_settled()
  ==>
  begin
    answer_open(p, accept);
  end;
end;

ruleset p: phy_t do
  rule "link layer sends a dword"
    DATA
    & (dev[p].role = D_CONNECTED | dev[p].role = D_DEST_CONNECTED) & !dev[p].sent
    & may_send(p)
  ==>
  var m: msg_t;
  begin
    undefine m;
    m.kind := M_DATA;
    m.tag := dev[p].tag;
    push(to_x[p], m);
    dev[p].sent := true;
  end;

  rule "link layer closes"
    (dev[p].role = D_CONNECTED | dev[p].role = D_DEST_CONNECTED) & may_send(p)
  ==>
  begin
    send(p, M_CLOSE);
    dev[p].role := D_CLOSING;
  end;

  rule "link layer breaks"
    ((BREAKS & (dev[p].role = D_CONNECTED | dev[p].role = D_DEST_CONNECTED
                | dev[p].role = D_CLOSING))
     | (PARTIAL_BREAK & dev[p].role = D_PARTIAL))
    & may_send(p)
  ==>
  begin
    send(p, M_BREAK);
    dev[p].role := D_BROKEN;
  end;

  ruleset t: end_t; awt: awt_t do
    rule "device opens"
      dev[p].role = D_IDLE & may_open(p, t) & may_send(p)
    ==>
    var m: msg_t;
    begin
      undefine m;
      m.kind := M_OPEN;
      m.source := endpoint(p);
      m.target := t;
      m.awt := awt;
      push(to_x[p], m);
      dev[p].role := D_OPENING;
      dev[p].partner := t;
      dev[p].offer := false;
      dev[p].sent := false;
      dev[p].received := false;
    end;
  end;
end;

-- Ownership

invariant "a phy carries at most one pathway"
  forall p: phy_t do
    (xp[p].role = X_SOURCE ->
       (xp[xp[p].partner].role = X_DEST & xp[xp[p].partner].partner = p))
    & (xp[p].role = X_DEST ->
       (xp[xp[p].partner].role = X_SOURCE & xp[xp[p].partner].partner = p))
  endforall;

invariant "an accepted pathway was accepted by its destination"
  forall s: phy_t do
    (xp[s].role = X_SOURCE & xp[s].accepted) ->
      ((dev[xp[s].partner].role = D_DEST_CONNECTED
        | dev[xp[s].partner].role = D_CLOSING
        | dev[xp[s].partner].role = D_BROKEN)
       & dev[xp[s].partner].tag.source = s
       & dev[xp[s].partner].tag.dest = xp[s].partner)
  endforall;

invariant "both ends of a pathway name each other"
  forall s: phy_t do
    xp[s].role = X_SOURCE ->
      (((dev[s].role = D_PARTIAL | dev[s].role = D_CONNECTED)
        & dev[s].tag.source = s & dev[s].tag.dest = xp[s].partner)
         -> dev[s].partner = endpoint(xp[s].partner))
      & (((dev[xp[s].partner].role = D_DEST_CONNECTED
           | dev[xp[s].partner].role = D_REJECTED)
          & dev[xp[s].partner].tag.source = s
          & dev[xp[s].partner].tag.dest = xp[s].partner)
         -> dev[xp[s].partner].partner = endpoint(s))
  endforall;

-- Deadlock

liveness "every state can return to all idle"
  forall p: phy_t do
    xp[p].role = X_IDLE & xp[p].quiet = 0 & dev[p].role = D_IDLE
    & to_x[p].count = 0 & from_x[p].count = 0
  endforall;

-- Reachability of the cases that the checks are about

function queued(p: phy_t; k: kind_t): boolean;
begin
  return exists i: 0..DEPTH-1 do i < from_x[p].count & from_x[p].slot[i].kind = k endexists;
end;

-- A host phy's request is rejected while the upstream expander waits
function blockage_broken(): boolean;
begin
  return (exists p: phy_t do p >= 2 & queued(p, R_PATHWAY_BLOCKED) endexists)
       & (exists l: phy_t do l >= 2 & dev[l].role = U_WAIT endexists);
end;

cover "blockage across the two expanders is broken" blockage_broken();

cover "drives waiting on each other are broken apart"
  !MUTUAL_EDGES | queued(0, R_PATHWAY_BLOCKED) | queued(1, R_PATHWAY_BLOCKED);

cover "crossing OPENs end in a reverse path backoff"
  exists p: phy_t do queued(p, R_BACKOFF_REVERSE_PATH) endexists;

cover "crossing OPENs end in arbitration lost"
  exists p: phy_t do queued(p, R_ARB_LOST) endexists;

cover "a stale message reaches a quiet phy"
  STALE_RULE != 2 | !(BREAKS | PARTIAL_BREAK)
  | exists p: phy_t do
      xp[p].quiet > 0 & to_x[p].count > 0
      & to_x[p].slot[0].kind != M_FENCE & to_x[p].slot[0].kind != M_OPEN
    endexists;

cover "a dword reaches the partner"
  !DATA | exists p: phy_t do
    (dev[p].role = D_CONNECTED | dev[p].role = D_DEST_CONNECTED) & dev[p].received
  endexists;
