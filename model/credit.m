-- SIZES
const
  PORTS         : 2;
  PRIOS         : 2;
  CREDIT        : 3;   -- BB_Credit advertised, and TX_CREDIT of the far end
  FRAME_CELLS   : 2;   -- full-size frame, scaled from 9 cells
  PORT_CELL_MAX : 6;   -- CREDIT * FRAME_CELLS, scaled from 27
  ENC_CELLS     : 12;  -- PORTS * PORT_CELL_MAX, so a port within credit never finds the buffer full
  ROGUE         : 1;   -- this port's sender ignores its credit, and its R_RDYs are not tracked
  WIRE_MAX      : 3;
  ROGUE_WIRE    : 2;   -- enough for port 1 to pass its limit
  EVENT_MAX     : 4;
  NOTE_MAX      : 5;
  RRDY_MAX      : 6;
  OWED_MAX      : 8;
  CORE_RESETS   : 1;
  LINK_RESETS   : 1;

  DEC_CELLS     : 8;
  XOFF_CELLS    : 2;
  XON_CELLS     : 1;
  SHARED_XOFF   : 5;   -- PRIOS * RESPONSE * FRAME_CELLS + FRAME_CELLS - 1
  RESPONSE      : 1;   -- frames the fabric may start while an XOFF is on its way
  PAUSE_TICKS   : 2;   -- refresh every tick is at half the pause time

  ENCAP         : true;
  DECAP         : true;
  FAULT         : 0;

type
  Port      : 0..PORTS-1;
  Prio      : 0..PRIOS-1;
  Frames    : 0..WIRE_MAX;
  Events    : 0..EVENT_MAX;
  Owed      : 0..OWED_MAX;
  Cells     : 0..DEC_CELLS;
  Size      : 1..FRAME_CELLS;

  LinkState : enum { LINK_UP, LINK_FLUSH, LINK_RELEASE };
  TopState  : enum { TOP_NORMAL, TOP_FLUSHING, TOP_FLUSHED };

var
  -- FC SENDERS AND LINKS
  far_credit  : array [Port] of 0..CREDIT;
  wire_count  : array [Port] of Frames;
  rrdy_wire   : array [Port] of 0..RRDY_MAX;
  link_state  : array [Port] of LinkState;
  link_resets : 0..LINK_RESETS;

  -- PARTITION RECEIVE SIDE
  rx_core_up  : array [Port] of boolean;
  accepted    : array [Port] of Events;   -- counts on their way to the transmit side
  dropped     : array [Port] of Events;
  marker      : array [Port] of boolean;  -- the receive side saw the core side go down
  accepted_after : array [Port] of Events;
  dropped_after  : array [Port] of Events;
  enc_count   : array [Port] of Frames;   -- frames between rx_fifo and the buffer

  -- PARTITION TRANSMIT SIDE
  note_core_down : array [Port] of boolean;  -- ahead of every credit_return pulse
  note_credits   : array [Port] of 0..NOTE_MAX;
  top_owed    : array [Port] of -OWED_MAX..OWED_MAX;  -- accepted less credited in this core epoch
  part_owed   : array [Port] of Owed;                  -- dropped by the partition
  lost        : array [Port] of Owed;                  -- discarded by a core reset
  due         : array [Port] of Owed;                  -- credit_return seen, R_RDY not yet sent
  armed       : array [Port] of 0..CORE_RESETS;
  tx_stalled  : array [Port] of boolean;  -- the far receiver holds back R_RDY

  -- TOP
  core_up     : boolean;
  core_resets : 0..CORE_RESETS;
  top_state   : array [Port] of TopState;
  stored      : array [Port] of array [Prio] of 0..ENC_CELLS;
  egress_busy : boolean;
  egress_port : Port;
  egress_credited : boolean;
  paused      : array [Prio] of boolean;

  -- DECAPSULATION BUFFER AND PFC
  occupancy   : array [Port] of array [Prio] of Cells;
  queue_xoff  : array [Port] of array [Prio] of boolean;
  pfc_state   : array [Prio] of boolean;
  pfc_request : boolean;
  pfc_flight  : boolean;
  pfc_carried : array [Prio] of boolean;
  fabric_pause: array [Prio] of 0..PAUSE_TICKS;
  late        : array [Prio] of 0..RESPONSE;

-- CHANNEL HELPERS
procedure purge_frame_events(p : Port);
begin
  accepted[p] := 0;
  dropped[p] := 0;
  accepted_after[p] := 0;
  dropped_after[p] := 0;
end;

procedure clear_wire(p : Port);
begin
  wire_count[p] := 0;
  rrdy_wire[p] := 0;
end;

procedure add_credit_note(p : Port);
begin
  if p = ROGUE then return endif;
  if note_credits[p] = NOTE_MAX then error "credit_return count overflow" endif;
  note_credits[p] := note_credits[p] + 1;
end;

-- COUNTS
function event_frames(p : Port; accepted_only : boolean) : 0..2*EVENT_MAX;
begin
  if accepted_only then return accepted[p] + accepted_after[p] endif;
  return accepted[p] + accepted_after[p] + dropped[p] + dropped_after[p];
end;

function on_egress(p : Port) : boolean;
begin
  if egress_busy then return egress_port = p endif;
  return false;
end;

function port_cells(p : Port) : 0..64;
var n : 0..64;
begin
  n := 0;
  for pr : Prio do n := n + stored[p][pr] * FRAME_CELLS; endfor;
  if on_egress(p) then n := n + FRAME_CELLS endif;
  return n;
end;

function enc_free() : -64..ENC_CELLS;
var n : -64..ENC_CELLS;
begin
  n := ENC_CELLS;
  for p : Port do n := n - port_cells(p); endfor;
  return n;
end;

function dec_free() : -16..DEC_CELLS;
var n : -16..DEC_CELLS;
begin
  n := DEC_CELLS;
  for p : Port do
    for pr : Prio do n := n - occupancy[p][pr]; endfor;
  endfor;
  return n;
end;

function xoff_coming(pr : Prio) : boolean;
begin
  if pfc_request & pfc_state[pr] then return true endif;
  if pfc_flight then return pfc_carried[pr] endif;
  return false;
end;

-- PFC STATE UPDATE
-- Runs in the same step as every occupancy change, as the RTL compares in the update cycle.
procedure update_pfc(changed_port : Port);
var shared : boolean;
var next : boolean;
begin
  for p : Port do
    for pr : Prio do
      if occupancy[p][pr] >= XOFF_CELLS then
        queue_xoff[p][pr] := true;
      elsif occupancy[p][pr] < XON_CELLS - (FAULT = 10 ? 1 : 0) then
        queue_xoff[p][pr] := false;
      endif;
    endfor;
  endfor;

  shared := dec_free() <= SHARED_XOFF;
  if FAULT = 9 then shared := false endif;

  for pr : Prio do
    next := shared;
    if FAULT = 7 then
      next := next | queue_xoff[changed_port][pr];
    else
      for p : Port do next := next | queue_xoff[p][pr]; endfor;
    endif;
    if next != pfc_state[pr] then
      if next then late[pr] := 0 endif;
      pfc_state[pr] := next;
      pfc_request := true;
    endif;
  endfor;
end;

-- LINK RESTART
procedure restart_link(p : Port);
begin
  link_state[p] := LINK_UP;
  far_credit[p] := CREDIT;
  clear_wire(p);
  purge_frame_events(p);
  if FAULT != 6 then note_credits[p] := 0 endif;
  top_owed[p] := 0;
  part_owed[p] := 0;
  lost[p] := 0;
  due[p] := 0;
end;

-- START
startstate "reset"
begin
  for p : Port do
    far_credit[p] := CREDIT;
    clear_wire(p);
    link_state[p] := LINK_UP;
    rx_core_up[p] := true;
    purge_frame_events(p);
    marker[p] := false;
    enc_count[p] := 0;
    note_core_down[p] := false;
    note_credits[p] := 0;
    top_owed[p] := 0;
    part_owed[p] := 0;
    lost[p] := 0;
    due[p] := 0;
    armed[p] := 0;
    tx_stalled[p] := false;
    top_state[p] := TOP_NORMAL;
    for pr : Prio do
      stored[p][pr] := 0;
      occupancy[p][pr] := 0;
      queue_xoff[p][pr] := false;
    endfor;
  endfor;
  link_resets := LINK_RESETS;
  core_up := true;
  core_resets := CORE_RESETS;
  egress_busy := false;
  undefine egress_port;
  undefine egress_credited;
  for pr : Prio do
    paused[pr] := false;
    pfc_state[pr] := false;
    undefine pfc_carried[pr];
    fabric_pause[pr] := 0;
    late[pr] := 0;
  endfor;
  pfc_request := false;
  pfc_flight := false;
end;

-- FC SENDER
ruleset p : Port do
  rule "far end sends a frame"
    ENCAP & link_state[p] = LINK_UP & (p = ROGUE ? wire_count[p] < ROGUE_WIRE : far_credit[p] > 0)
  ==>
  begin
    wire_count[p] := wire_count[p] + 1;
    if p != ROGUE then far_credit[p] := far_credit[p] - 1 endif;
  end;
endruleset;

ruleset p : Port do
  rule "far end takes an R_RDY"
    ENCAP & rrdy_wire[p] > 0
  ==>
  begin
    rrdy_wire[p] := rrdy_wire[p] - 1;
    if p != ROGUE then far_credit[p] := far_credit[p] + 1 endif;
  end;
endruleset;

-- PARTITION RECEIVE SIDE
ruleset p : Port do
  rule "receive side takes a frame"
    ENCAP & wire_count[p] > 0 & enc_count[p] < WIRE_MAX & event_frames(p, false) < EVENT_MAX
  ==>
  begin
    wire_count[p] := wire_count[p] - 1;
    if p = ROGUE then
      if rx_core_up[p] then enc_count[p] := enc_count[p] + 1 endif;
    elsif rx_core_up[p] then
      enc_count[p] := enc_count[p] + 1;
      if marker[p] then
        accepted_after[p] := accepted_after[p] + 1;
      else
        accepted[p] := accepted[p] + 1;
      endif;
    elsif FAULT != 2 then
      if marker[p] then
        dropped_after[p] := dropped_after[p] + 1;
      else
        dropped[p] := dropped[p] + 1;
      endif;
    endif;
  end;

  -- The handshake clears both ends of rx_fifo when the receive side acknowledges.
  rule "receive side sees the core side go down"
    ENCAP & rx_core_up[p] & !core_up
  ==>
  begin
    rx_core_up[p] := false;
    if FAULT != 4 then enc_count[p] := 0 endif;
    if p != ROGUE then marker[p] := true endif;
  end;

  rule "receive side sees the core side come up"
    ENCAP & !rx_core_up[p] & core_up
  ==>
  begin
    rx_core_up[p] := true;
  end;
endruleset;

-- PARTITION TRANSMIT SIDE
ruleset p : Port do
  rule "transmit side takes an accepted frame"
    ENCAP & accepted[p] > 0
  ==>
  begin
    accepted[p] := accepted[p] - 1;
    top_owed[p] := top_owed[p] + 1;
  end;

  rule "transmit side takes a dropped frame"
    ENCAP & dropped[p] > 0
  ==>
  begin
    dropped[p] := dropped[p] - 1;
    part_owed[p] := part_owed[p] + 1;
  end;

  -- Every frame accepted before the marker was lost in the core reset and is repaid.
  rule "transmit side takes the marker"
    ENCAP & marker[p] & accepted[p] = 0 & dropped[p] = 0 & armed[p] > 0
  ==>
  begin
    if link_state[p] = LINK_UP then
      if top_owed[p] < 0 then error "credit_return for a frame never accepted" endif;
      lost[p] := lost[p] + top_owed[p];
    endif;
    top_owed[p] := 0;
    if armed[p] > 0 then armed[p] := armed[p] - 1 endif;
    marker[p] := false;
    accepted[p] := accepted_after[p];
    dropped[p] := dropped_after[p];
    accepted_after[p] := 0;
    dropped_after[p] := 0;
  end;

  rule "transmit side takes the core-down notice"
    ENCAP & note_core_down[p]
  ==>
  begin
    note_core_down[p] := false;
    if FAULT != 11 | link_state[p] = LINK_UP then armed[p] := armed[p] + 1 endif;
  end;

  -- A credit_return after a core-down notice belongs to the new epoch, so it waits for the marker.
  rule "transmit side takes a credit_return"
    ENCAP & note_credits[p] > 0 & !note_core_down[p] & (armed[p] = 0 | FAULT = 13)
  ==>
  begin
    note_credits[p] := note_credits[p] - 1;
    if link_state[p] = LINK_UP then
      top_owed[p] := top_owed[p] - 1;
      due[p] := due[p] + 1;
    endif;
  end;

  rule "transmit side sends an R_RDY"
    ENCAP & link_state[p] = LINK_UP & rrdy_wire[p] < RRDY_MAX
    & (due[p] > 0 | part_owed[p] > 0 | lost[p] > 0)
  ==>
  begin
    if due[p] > 0 then
      due[p] := due[p] - 1;
    elsif part_owed[p] > 0 then
      part_owed[p] := part_owed[p] - 1;
    else
      lost[p] := lost[p] - 1;
    endif;
    if p != ROGUE then rrdy_wire[p] := rrdy_wire[p] + 1 endif;
  end;
endruleset;

-- FC LINK RESET
-- Either FC domain of the port; the link drops and both ends restart BB_Credit after the flush.
ruleset p : Port do
  rule "FC link reset"
    ENCAP & link_resets > 0 & link_state[p] = LINK_UP
  ==>
  begin
    link_resets := link_resets - 1;
    clear_wire(p);
    purge_frame_events(p);
    if FAULT = 1 then
      restart_link(p);
    else
      link_state[p] := LINK_FLUSH;
    endif;
  end;

  rule "partition sees enc_flushed"
    link_state[p] = LINK_FLUSH & top_state[p] = TOP_FLUSHED
  ==>
  begin
    link_state[p] := LINK_RELEASE;
  end;

  rule "partition sees enc_flushed fall and restarts the link"
    link_state[p] = LINK_RELEASE & top_state[p] != TOP_FLUSHED
  ==>
  begin
    restart_link(p);
  end;

  rule "top sees enc_flush"
    core_up & top_state[p] = TOP_NORMAL & link_state[p] = LINK_FLUSH
  ==>
  begin
    for pr : Prio do stored[p][pr] := 0; endfor;
    if on_egress(p) then egress_credited := false endif;
    top_state[p] := TOP_FLUSHING;
  end;

  rule "top raises enc_flushed"
    core_up & top_state[p] = TOP_FLUSHING & (enc_count[p] = 0 | FAULT = 5) & port_cells(p) = 0
  ==>
  begin
    top_state[p] := TOP_FLUSHED;
  end;

  rule "top sees enc_flush fall"
    core_up & top_state[p] = TOP_FLUSHED & link_state[p] != LINK_FLUSH
  ==>
  begin
    top_state[p] := TOP_NORMAL;
  end;

  -- enc_flush also drains the port's enc stream uncredited
  rule "top drops a frame of a flushing port"
    core_up & enc_count[p] > 0 & top_state[p] = TOP_FLUSHING
  ==>
  begin
    enc_count[p] := enc_count[p] - 1;
  end;
endruleset;

-- ENCAPSULATION BUFFER
-- The frame's priority is chosen here, as nothing before the buffer depends on it.
ruleset p : Port; pr : Prio; bad : boolean do
  rule "top takes a frame at its last beat"
    ENCAP & core_up & enc_count[p] > 0 & top_state[p] = TOP_NORMAL & (p = ROGUE -> pr = 0)
  ==>
  begin
    enc_count[p] := enc_count[p] - 1;

    if bad then
      add_credit_note(p);
    elsif FAULT != 8 & port_cells(p) + FRAME_CELLS > PORT_CELL_MAX then
      if p != ROGUE then error "frame within credit dropped as excess" endif;
      add_credit_note(p);
    elsif enc_free() < FRAME_CELLS then
      error "encapsulation buffer full";
    else
      stored[p][pr] := stored[p][pr] + 1;
    endif;
  end;
endruleset;

ruleset p : Port; pr : Prio do
  rule "egress starts a frame"
    ENCAP & core_up & !egress_busy & stored[p][pr] > 0 & !paused[pr]
  ==>
  begin
    stored[p][pr] := stored[p][pr] - 1;
    egress_busy := true;
    egress_port := p;
    egress_credited := true;
  end;
endruleset;

rule "egress frees the frame's last cell"
  ENCAP & core_up & egress_busy
==>
begin
  if egress_credited then add_credit_note(egress_port) endif;
  egress_busy := false;
  undefine egress_port;
  undefine egress_credited;
end;

ruleset pr : Prio do
  rule "fabric pause changes"
    ENCAP & core_up
  ==>
  begin
    paused[pr] := !paused[pr];
  end;
endruleset;

-- CORE RESET
rule "core reset"
  core_up & core_resets > 0
==>
begin
  core_resets := core_resets - 1;
  core_up := false;
  for p : Port do
    top_state[p] := TOP_NORMAL;
    for pr : Prio do
      stored[p][pr] := 0;
      occupancy[p][pr] := 0;
      queue_xoff[p][pr] := false;
    endfor;
    note_credits[p] := 0;
    if ENCAP & p != ROGUE then note_core_down[p] := true endif;
  endfor;
  egress_busy := false;
  undefine egress_port;
  undefine egress_credited;
  for pr : Prio do
    paused[pr] := false;
    pfc_state[pr] := false;
    late[pr] := 0;
    undefine pfc_carried[pr];
  endfor;
  pfc_request := false;
  pfc_flight := false;
end;

-- The core side comes up only after both crossings of every port acknowledged the reset.
rule "core reset ends"
  !core_up
  & forall p : Port do !(ENCAP & ((rx_core_up[p] & FAULT != 3) | note_core_down[p])) endforall
==>
begin
  core_up := true;
end;

-- FABRIC INGRESS AND DECAPSULATION BUFFER
ruleset p : Port; pr : Prio; size : Size do
  rule "fabric sends a frame"
    DECAP & core_up & fabric_pause[pr] = 0 & !(xoff_coming(pr) & late[pr] >= RESPONSE)
  ==>
  begin
    if xoff_coming(pr) then late[pr] := late[pr] + 1 endif;
    if dec_free() < size then error "lossless frame finds no free cell" endif;
    occupancy[p][pr] := occupancy[p][pr] + size;
    update_pfc(p);
  end;
endruleset;

-- Frame boundaries are not kept, so a drain of one or two cells covers every split.
ruleset p : Port; pr : Prio; size : Size do
  rule "partition takes a frame"
    DECAP & core_up & link_state[p] = LINK_UP & !tx_stalled[p] & occupancy[p][pr] >= size
  ==>
  begin
    occupancy[p][pr] := occupancy[p][pr] - size;
    update_pfc(p);
  end;
endruleset;

ruleset p : Port do
  rule "far receiver stalls or resumes"
    DECAP
  ==>
  begin
    tx_stalled[p] := !tx_stalled[p];
  end;
endruleset;

-- PFC FRAMES
rule "egress sends the PFC frame at a frame boundary"
  DECAP & core_up & pfc_request & !pfc_flight
==>
begin
  pfc_flight := true;
  for pr : Prio do pfc_carried[pr] := pfc_state[pr]; endfor;
  pfc_request := false;
end;

rule "fabric acts on the PFC frame"
  DECAP & pfc_flight
==>
begin
  for pr : Prio do
    if pfc_carried[pr] then fabric_pause[pr] := PAUSE_TICKS else fabric_pause[pr] := 0 endif;
    undefine pfc_carried[pr];
  endfor;
  pfc_flight := false;
end;

-- A PFC frame reaches the fabric within half the pause time, so time moves on only when none waits.
rule "half a pause time passes"
  DECAP & !pfc_request & !pfc_flight
  & exists pr : Prio do fabric_pause[pr] > 0 | pfc_state[pr] endexists
==>
begin
  for pr : Prio do
    if fabric_pause[pr] > 0 then fabric_pause[pr] := fabric_pause[pr] - 1 endif;
    if pfc_state[pr] & FAULT != 12 & core_up then pfc_request := true endif;
  endfor;
end;

-- CREDIT OWNERSHIP
-- Every credit of a sender within credit is in exactly one place while its link is up.
invariant "sender credit conserved"
  forall p : Port do
    !ENCAP | p = ROGUE | link_state[p] != LINK_UP
    | far_credit[p] + wire_count[p] + rrdy_wire[p] + event_frames(p, false)
      + top_owed[p] + part_owed[p] + lost[p] + due[p] = CREDIT
  endforall;

-- Frames accepted in this core epoch are held by the top or credited by it.
invariant "top credits every accepted frame"
  forall p : Port do
    !ENCAP | p = ROGUE | !core_up | link_state[p] != LINK_UP | top_state[p] != TOP_NORMAL
    | armed[p] > 0 | marker[p] | !rx_core_up[p]
    | event_frames(p, true) + top_owed[p]
      = enc_count[p] + stored[p][0] + stored[p][1] + note_credits[p]
        + (on_egress(p) & egress_credited ? 1 : 0)
  endforall;

-- A queue takes at most the crossing frame and RESPONSE frames after it reaches XOFF_CELLS.
invariant "queue within its XOFF headroom"
  !DECAP | forall p : Port do forall pr : Prio do
    occupancy[p][pr] <= XOFF_CELLS - 1 + FRAME_CELLS * (1 + RESPONSE)
  endforall endforall;

invariant "port within its cell limit"
  !ENCAP | forall p : Port do port_cells(p) <= PORT_CELL_MAX endforall;

-- DEADLOCK
-- Resets are bounded, so once they are spent the sender must get its credit back by itself.
liveness "sender gets all credit back"
  !ENCAP | (link_state[0] = LINK_UP & far_credit[0] = CREDIT);

liveness "fabric resumes every priority"
  !DECAP | forall pr : Prio do fabric_pause[pr] = 0 endforall;
