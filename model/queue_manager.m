-- SIZES
const
  PORTS       : 2;
  PRIOS       : 1;
  QUEUES      : PORTS * PRIOS;
  CELLS       : 4;
  FRAME_MAX   : 2;   -- cells of the longest frame
  PORT_LIMIT  : 2;   -- CELLS / PORTS, so a port within its limit always finds a free cell
  XOFF_CELLS  : 2;
  XON_CELLS   : 1;
  FAULT       : 0;

type
  Port   : 0..PORTS-1;
  Prio   : 0..PRIOS-1;
  Queue  : 0..QUEUES-1;
  Cell   : 0..CELLS-1;
  Count  : 0..CELLS;
  Index  : 0..FRAME_MAX-1;

  -- one cycle of a port's write stream
  Write  : enum { W_IDLE, W_CELL, W_CELL_END, W_CELL_END_BAD, W_END, W_END_BAD };

  Writer : record
    active : boolean;
    queue  : Queue;
    cells  : 0..FRAME_MAX;
    first  : Cell;
    last   : Cell;
    excess : boolean;   -- a cell was refused at the port limit, so the frame is dropped
  end;

var
  -- TABLES
  next_cell   : array [Cell] of Cell;
  free_cell   : array [Cell] of boolean;
  head        : array [Queue] of Cell;
  tail        : array [Queue] of Cell;
  occupancy   : array [Queue] of Count;
  queue_xoff  : array [Queue] of boolean;

  -- CELL CONTENTS
  cell_queue  : array [Cell] of Queue;
  cell_parity : array [Cell] of boolean;
  cell_index  : array [Cell] of Index;
  cell_last   : array [Cell] of boolean;

  -- WRITE AND READ SIDES
  writer      : array [Port] of Writer;
  link_parity : array [Queue] of boolean;  -- parity of the next frame linked on the queue
  reading     : boolean;
  read_queue  : Queue;
  read_index  : Index;
  read_parity : array [Queue] of boolean;  -- parity of the next frame expected on the queue

function queue_of(p : Port; pr : Prio) : Queue;
begin
  return p * PRIOS + pr;
end;

function port_of(q : Queue) : Port;
begin
  return q / PRIOS;
end;

function port_cells(p : Port) : 0..2*CELLS;
var n : 0..2*CELLS;
begin
  n := 0;
  for pr : Prio do n := n + occupancy[queue_of(p, pr)]; endfor;
  if writer[p].active then n := n + writer[p].cells endif;
  return n;
end;

procedure release(c : Cell);
begin
  free_cell[c] := true;
  undefine next_cell[c];
  undefine cell_queue[c];
  undefine cell_parity[c];
  undefine cell_index[c];
  undefine cell_last[c];
end;

procedure idle_writer(p : Port);
begin
  writer[p].active := false;
  undefine writer[p].queue;
  writer[p].cells := 0;
  undefine writer[p].first;
  undefine writer[p].last;
  writer[p].excess := false;
end;

startstate "reset"
begin
  for c : Cell do
    release(c);
  endfor;
  for q : Queue do
    undefine head[q];
    undefine tail[q];
    occupancy[q] := 0;
    queue_xoff[q] := false;
    link_parity[q] := false;
    read_parity[q] := false;
  endfor;
  for p : Port do idle_writer(p); endfor;
  reading := false;
  undefine read_queue;
  undefine read_index;
end;

-- ONE CORE CYCLE
-- Every table is read at its registered value and written at the end of the cycle, as in the RTL.
ruleset w0 : Write; w1 : Write; pr0 : Prio; pr1 : Prio; read : 0..QUEUES do
  rule "cycle"
    (w0 = W_IDLE | w0 = W_CELL | w0 = W_CELL_END | w0 = W_CELL_END_BAD | writer[0].active)
    & (w1 = W_IDLE | w1 = W_CELL | w1 = W_CELL_END | w1 = W_CELL_END_BAD | writer[1].active)
    & ((w0 = W_IDLE | writer[0].active) -> pr0 = 0)
    & ((w1 = W_IDLE | writer[1].active) -> pr1 = 0)
    & ((w0 = W_CELL | w0 = W_CELL_END | w0 = W_CELL_END_BAD) -> writer[0].cells < FRAME_MAX)
    & ((w1 = W_CELL | w1 = W_CELL_END | w1 = W_CELL_END_BAD) -> writer[1].cells < FRAME_MAX)
    & ((w0 = W_END | w0 = W_END_BAD) -> writer[0].cells > 0)
    & ((w1 = W_END | w1 = W_END_BAD) -> writer[1].cells > 0)
    & (read < QUEUES -> ((reading & read = read_queue) | (!reading & occupancy[read] > 0)))
  ==>
  var action  : array [Port] of Write;
  var start   : array [Port] of Prio;
  var was_free: array [Cell] of boolean;
  var taken   : array [Cell] of boolean;   -- allocated this cycle
  var freed   : array [Cell] of boolean;
  var picked  : Cell;
  var found   : boolean;
  var ends    : boolean;
  var bad     : boolean;
  var enq     : array [Queue] of boolean;
  var enq_first : array [Queue] of Cell;
  var enq_last  : array [Queue] of Cell;
  var enq_cells : array [Queue] of 0..FRAME_MAX;
  var deq     : array [Queue] of boolean;
  var remain  : Count;
  var new_next: array [Cell] of Cell;
  var set_next: array [Cell] of boolean;
  var new_head: Cell;
  var c       : Cell;
  var q       : Queue;
  var level   : Count;
  begin
    action[0] := w0;
    action[1] := w1;
    start[0] := pr0;
    start[1] := pr1;
    for x : Cell do
      was_free[x] := free_cell[x];
      taken[x] := false;
      freed[x] := false;
      set_next[x] := false;
    endfor;
    for x : Queue do enq[x] := false; deq[x] := false; enq_cells[x] := 0; endfor;

    -- READ SIDE
    if read < QUEUES then
      q := read;
      c := head[q];
      if cell_queue[c] != q | cell_parity[c] != read_parity[q]
         | cell_index[c] != (reading ? read_index : 0) then
        error "frame out of order or lost";
      endif;
      deq[q] := true;
      freed[c] := true;
      if cell_last[c] then
        read_parity[q] := !read_parity[q];
        reading := false;
        undefine read_queue;
        undefine read_index;
      else
        reading := true;
        read_queue := q;
        read_index := cell_index[c] + 1;
      endif;
    endif;

    -- WRITE SIDE
    -- Port 0 takes the lowest free cell and port 1 the next, from the registered free list.
    for p : Port do
      if action[p] != W_IDLE then
        if !writer[p].active then
          writer[p].active := true;
          writer[p].queue := queue_of(p, start[p]);
          writer[p].cells := 0;
          writer[p].excess := false;
          if FAULT = 7 then link_parity[writer[p].queue] := !link_parity[writer[p].queue] endif;
        endif;

        if action[p] = W_CELL | action[p] = W_CELL_END | action[p] = W_CELL_END_BAD then
          if port_cells(p) - (FAULT = 6 ? writer[p].cells : 0) >= PORT_LIMIT then
            writer[p].excess := true;
          else
            found := false;
            for x : Cell do
              if !found & was_free[x] & (!taken[x] | FAULT = 2) then
                picked := x;
                found := true;
              endif;
            endfor;
            if !found then error "no free cell for a port within its limit" endif;
            taken[picked] := true;
            free_cell[picked] := false;
            cell_queue[picked] := writer[p].queue;
            cell_parity[picked] := link_parity[writer[p].queue];
            cell_index[picked] := writer[p].cells;
            cell_last[picked] := false;
            if writer[p].cells = 0 then
              writer[p].first := picked;
            else
              set_next[writer[p].last] := true;
              new_next[writer[p].last] := picked;
            endif;
            writer[p].last := picked;
            writer[p].cells := writer[p].cells + 1;
          endif;
        endif;

        ends := action[p] = W_CELL_END | action[p] = W_CELL_END_BAD
                | action[p] = W_END | action[p] = W_END_BAD;
        bad := action[p] = W_CELL_END_BAD | action[p] = W_END_BAD | writer[p].excess;
        if FAULT = 8 & writer[p].excess then ends := false endif;
        if ends then
          q := writer[p].queue;
          if writer[p].cells > 0 then
            if bad then
              freed[writer[p].first] := true;
              if FAULT != 4 then freed[writer[p].last] := true endif;
            else
              cell_last[writer[p].last] := true;
              enq[q] := true;
              enq_first[q] := writer[p].first;
              enq_last[q] := writer[p].last;
              enq_cells[q] := writer[p].cells;
              if FAULT != 7 then link_parity[q] := !link_parity[q] endif;
            endif;
          endif;
          idle_writer(p);
        endif;
      endif;
    endfor;

    -- QUEUE UPDATE
    -- A frame linked onto a queue whose last cell leaves in the same cycle becomes the new head.
    for x : Queue do
      remain := occupancy[x];
      if deq[x] then
        remain := remain - 1;
      endif;
      if occupancy[x] > 0 then new_head := head[x] endif;
      if deq[x] & remain > 0 then new_head := next_cell[head[x]] endif;
      if enq[x] then
        if (FAULT = 1 & occupancy[x] = 0) | (FAULT != 1 & remain = 0) then
          new_head := enq_first[x];
        else
          set_next[tail[x]] := true;
          new_next[tail[x]] := enq_first[x];
        endif;
        tail[x] := enq_last[x];
      endif;
      if remain + enq_cells[x] = 0 then
        undefine head[x];
        undefine tail[x];
      else
        head[x] := new_head;
      endif;

      level := remain + enq_cells[x];
      if FAULT = 3 then level := occupancy[x] endif;
      if level >= XOFF_CELLS then
        queue_xoff[x] := true;
      elsif level < XON_CELLS then
        queue_xoff[x] := false;
      endif;
      occupancy[x] := remain + enq_cells[x];
      if FAULT = 5 & enq[x] then occupancy[x] := occupancy[x] + (deq[x] ? 1 : 0) endif;
    endfor;

    -- TABLE WRITES
    for x : Cell do
      if set_next[x] then next_cell[x] := new_next[x] endif;
    endfor;
    for x : Cell do
      if freed[x] then release(x) endif;
    endfor;
  end;
endruleset;

-- CHECKS
function chain_length(q : Queue) : 0..CELLS+1;
var n : 0..CELLS+1;
var c : Cell;
begin
  if occupancy[q] = 0 then return 0 endif;
  c := head[q];
  n := 1;
  while c != tail[q] & n <= CELLS do
    c := next_cell[c];
    n := n + 1;
  endwhile;
  return n;
end;

function on_chain(q : Queue; target : Cell) : boolean;
var c : Cell;
var n : 0..CELLS+1;
begin
  if occupancy[q] = 0 then return false endif;
  c := head[q];
  n := 1;
  while n <= CELLS do
    if c = target then return true endif;
    if c = tail[q] then return false endif;
    c := next_cell[c];
    n := n + 1;
  endwhile;
  return false;
end;

function owners(target : Cell) : 0..QUEUES+PORTS+1;
var n : 0..QUEUES+PORTS+1;
begin
  n := 0;
  if free_cell[target] then n := n + 1 endif;
  for q : Queue do
    if on_chain(q, target) then n := n + 1 endif;
  endfor;
  for p : Port do
    if writer[p].active & writer[p].cells > 0 then
      if writer[p].first = target | writer[p].last = target then n := n + 1 endif;
    endif;
  endfor;
  return n;
end;

invariant "every cell has exactly one owner"
  forall c : Cell do owners(c) = 1 endforall;

invariant "occupancy counts the queue's cells"
  forall q : Queue do chain_length(q) = occupancy[q] endforall;

invariant "threshold follows the updated occupancy"
  forall q : Queue do
    (occupancy[q] >= XOFF_CELLS -> queue_xoff[q]) & (occupancy[q] < XON_CELLS -> !queue_xoff[q])
  endforall;

invariant "port within its cell limit"
  forall p : Port do port_cells(p) <= PORT_LIMIT endforall;

liveness "every cell returns to the free list"
  forall c : Cell do free_cell[c] endforall;
