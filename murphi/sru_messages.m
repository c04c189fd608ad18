const
  -- sizes
  MODULES : 3;
  FULL_MASK : 7;
  ROW_POSITIONS : 2;
  MIN_ACTIVE : 2;
  ROWS : 3;
  SAMPLE_SLOT : 1;
  POOL : 3;
  SKEW : 1;
  BUFFER : SKEW+2;
  LANE_DEPTH : BUFFER+SKEW;
  ROW_QUEUE : 2;
  DATA_DIE : 0;

  -- rules as specified, 0 removes one
  FAR_OWN_FIELD : 1;
  IDLE_ROWS_COUNTED : 1;
  UNRELEASED_IN_POOL : 1;

  -- rules this model adds, 0 removes one
  ALIGNED_FLAG : 1;
  QUIET_SLOTS : SKEW;

  -- budgets of one run
  RESETS : 1;
  WRITES : 1;
  PATTERNS : 1;
  FABRIC : 1;

type
  die_t : 0..1;
  module_t : 0..MODULES-1;
  mask_t : 0..FULL_MASK;
  slot_t : 0..ROWS;
  position_t : 0..ROW_POSITIONS-1;
  count_t : 0..ROW_POSITIONS;
  credit_t : 0..POOL;
  depth_t : 0..LANE_DEPTH;
  queue_t : 0..ROW_QUEUE;
  kind_t : enum { IDLE, DATA, MARKER };
  color_t : enum { WHITE, RED, BLUE };
  track_t : enum { UNSENT, IN_FLIGHT, DELIVERED, LOST };
  align_t : enum { UNALIGNED, WAITING, ALIGNED };

  item_t : record
    kind : kind_t;
    color : color_t;
    mask : mask_t;
    own : mask_t;
    aligned : boolean;
    fresh : boolean;
  end;

  lane_t : record
    items : array [0..LANE_DEPTH-1] of item_t;
    length : depth_t;
    arrived : depth_t;
  end;

  row_entry_t : record
    mask : mask_t;
    count : count_t;
    color : array [position_t] of color_t;
  end;

  transmit_t : record
    in_reset : boolean;
    quiet : 0..QUIET_SLOTS;
    ready : boolean;
    handshake : boolean;
    credits : credit_t;
    slot : slot_t;
    mask : mask_t;
    next_mask : mask_t;
    sampled : boolean;
    sample_good : boolean;
    rows : array [0..ROW_QUEUE-1] of row_entry_t;
    queued : queue_t;
  end;

  receive_t : record
    state : align_t;
    mask : mask_t;
    row : slot_t;
    missed : 0..1;
    waited : 0..SKEW+1;
  end;

  die_state_t : record
    register : mask_t;
    copy : mask_t;
    far_own : mask_t;
    far_aligned : boolean;
    tx : transmit_t;
    rx : receive_t;
  end;

  -- ghost state of one direction, named by its sending die
  track_state_t : record
    red : track_t;
    blue : track_t;
    red_exempt : boolean;
    blue_exempt : boolean;
    unaware : boolean;
    far_reset : boolean;
  end;

var
  die : array [die_t] of die_state_t;
  lanes : array [die_t] of array [module_t] of lane_t;
  track : array [die_t] of track_state_t;
  delay : array [die_t] of array [module_t] of 0..SKEW;
  resets_left : 0..RESETS;
  writes_left : 0..WRITES;
  restored : boolean;

-- mask arithmetic

function has(mask : mask_t; m : module_t) : boolean;
begin
  return (mask / (1 << m)) % 2 = 1;
end;

function active(mask : mask_t) : 0..MODULES;
var n : 0..MODULES;
begin
  n := 0;
  for m : module_t do
    if has(mask, m) then
      n := n + 1;
    end;
  end;
  return n;
end;

function intersect(a : mask_t; b : mask_t) : mask_t;
var result : mask_t;
begin
  result := 0;
  for m : module_t do
    if has(a, m) & has(b, m) then
      result := result + (1 << m);
    end;
  end;
  return result;
end;

function positions(mask : mask_t) : count_t;
begin
  if active(mask) < ROW_POSITIONS then
    return active(mask);
  end;
  return ROW_POSITIONS;
end;

-- position j of row r goes to the ((K*r + j) mod A)-th active module
function module_of(mask : mask_t; r : 0..ROWS-1; j : position_t) : module_t;
var index : 0..MODULES;
var seen : 0..MODULES;
var result : module_t;
begin
  index := (positions(mask) * r + j) % active(mask);
  seen := 0;
  result := 0;
  for m : module_t do
    if has(mask, m) then
      if seen = index then
        result := m;
      end;
      seen := seen + 1;
    end;
  end;
  return result;
end;

function has_position(mask : mask_t; r : 0..ROWS-1; m : module_t) : boolean;
begin
  for j : position_t do
    if j < positions(mask) then
      if module_of(mask, r, j) = m then
        return true;
      end;
    end;
  end;
  return false;
end;

-- die 0 marks module 2 out and die 1 module 0, so that together they leave
-- fewer than the fewest active modules
function out_mask(d : die_t) : mask_t;
begin
  if d = 0 then
    return 3;
  end;
  return 6;
end;

function other(d : die_t) : die_t;
begin
  return 1 - d;
end;

-- flit tracking

procedure accept_color(s : die_t; c : color_t);
begin
  if c = RED then
    track[s].red := IN_FLIGHT;
    track[s].red_exempt := track[s].unaware;
  elsif c = BLUE then
    track[s].blue := IN_FLIGHT;
    track[s].blue_exempt := track[s].unaware;
  end;
end;

procedure deliver(s : die_t; c : color_t);
begin
  if c = RED then
    assert track[s].red = IN_FLIGHT "flit delivered twice";
    track[s].red := DELIVERED;
  elsif c = BLUE then
    assert track[s].red = DELIVERED | track[s].red = LOST "flit delivered ahead of an older one";
    assert track[s].blue = IN_FLIGHT "flit delivered twice";
    track[s].blue := DELIVERED;
  end;
end;

procedure drop(s : die_t; c : color_t);
begin
  if c = RED then
    assert track[s].red_exempt "accepted flit lost";
    track[s].red := LOST;
  elsif c = BLUE then
    assert track[s].blue_exempt "accepted flit lost";
    track[s].blue := LOST;
  end;
end;

-- a core reset may lose every flit that is in flight in either direction
procedure exempt_in_flight(s : die_t);
begin
  if track[s].red = IN_FLIGHT then
    track[s].red_exempt := true;
  end;
  if track[s].blue = IN_FLIGHT then
    track[s].blue_exempt := true;
  end;
end;

-- lanes

procedure remove_item(s : die_t; m : module_t; index : 0..LANE_DEPTH-1);
begin
  alias lane : lanes[s][m] do
    if lane.items[index].kind = DATA then
      drop(s, lane.items[index].color);
    end;
    for i : 0..LANE_DEPTH-2 do
      if i >= index then
        lane.items[i] := lane.items[i + 1];
      end;
    end;
    undefine lane.items[LANE_DEPTH - 1];
    lane.length := lane.length - 1;
    if index < lane.arrived then
      lane.arrived := lane.arrived - 1;
    end;
  end;
end;

procedure pop(s : die_t; m : module_t);
begin
  remove_item(s, m, 0);
end;

procedure push(s : die_t; m : module_t; item : item_t);
begin
  alias lane : lanes[s][m] do
    lane.items[lane.length] := item;
    lane.length := lane.length + 1;
  end;
end;

function idle_item() : item_t;
var item : item_t;
begin
  undefine item;
  item.kind := IDLE;
  return item;
end;


function head_arrived(s : die_t; m : module_t) : boolean;
begin
  return lanes[s][m].arrived > 0;
end;

function head_is_marker(s : die_t; m : module_t) : boolean;
begin
  return lanes[s][m].arrived > 0 & lanes[s][m].items[0].kind = MARKER;
end;

-- transmit

function unreleased(d : die_t) : 0..ROW_QUEUE*ROW_POSITIONS;
var n : 0..ROW_QUEUE*ROW_POSITIONS;
begin
  n := 0;
  for q : 0..ROW_QUEUE-1 do
    if q < die[d].tx.queued then
      n := n + die[d].tx.rows[q].count;
    end;
  end;
  return n;
end;

-- at up to three credits a cycle the pool is refilled within one slot
procedure return_credits(d : die_t);
begin
  if die[d].tx.ready then
    if UNRELEASED_IN_POOL = 1 then
      die[d].tx.credits := POOL - unreleased(d);
    else
      die[d].tx.credits := POOL;
    end;
  end;
end;

procedure update_ready(d : die_t);
begin
  if die[d].tx.handshake & (ALIGNED_FLAG = 0 | die[d].far_aligned) then
    die[d].tx.ready := true;
  end;
  return_credits(d);
end;

procedure sample_mask(d : die_t);
var combined : mask_t;
begin
  combined := intersect(die[d].copy, die[d].far_own);
  if active(combined) >= MIN_ACTIVE then
    die[d].tx.next_mask := combined;
    die[d].tx.sample_good := true;
  else
    die[d].tx.next_mask := die[d].tx.mask;
    die[d].tx.sample_good := false;
  end;
  die[d].tx.sampled := true;
end;

-- mask of the row that would open at queue position q
function open_mask(d : die_t; q : queue_t) : mask_t;
var slot : slot_t;
var crossed : boolean;
begin
  slot := die[d].tx.slot;
  crossed := false;
  for i : queue_t do
    if i <= q then
      if slot = ROWS then
        crossed := true;
        slot := 0;
      end;
      if i < q then
        slot := slot + 1;
      end;
    end;
  end;
  if crossed & die[d].tx.sampled then
    return die[d].tx.next_mask;
  end;
  return die[d].tx.mask;
end;

procedure send_row(d : die_t; r : 0..ROWS-1);
var item : item_t;
var j : count_t;
begin
  alias row : die[d].tx.rows[0] do
    assert row.mask = die[d].tx.mask "row striped under a mask other than the one in use";
    for m : module_t do
      item := idle_item();
      for p : position_t do
        if p < row.count & module_of(row.mask, r, p) = m then
          item.kind := DATA;
          item.color := row.color[p];
        end;
      end;
      push(d, m, item);
    end;
  end;
  for q : 0..ROW_QUEUE-2 do
    die[d].tx.rows[q] := die[d].tx.rows[q + 1];
  end;
  undefine die[d].tx.rows[ROW_QUEUE - 1];
  die[d].tx.queued := die[d].tx.queued - 1;
end;

procedure send_marker(d : die_t);
var item : item_t;
begin
  undefine item;
  item.kind := MARKER;
  item.mask := die[d].tx.next_mask;
  item.own := die[d].copy;
  item.aligned := die[d].rx.state = ALIGNED;
  item.fresh := true;
  for m : module_t do
    push(d, m, item);
  end;
  die[d].tx.mask := die[d].tx.next_mask;
  if die[d].tx.sample_good then
    die[d].tx.handshake := true;
  end;
  update_ready(d);
  die[d].tx.sampled := false;
  die[d].tx.slot := 0;
end;

-- receive

-- alignment starts again from the next marker to land, so everything
-- already in the skew buffers is skipped
procedure clear_buffers(r : die_t);
begin
  for m : module_t do
    while lanes[other(r)][m].arrived > 0 do
      pop(other(r), m);
    end;
  end;
end;

-- the far receive state is clear while this receive path is not aligned
procedure far_state_clear(r : die_t);
begin
  die[r].far_aligned := false;
  if ALIGNED_FLAG = 1 & die[r].tx.ready then
    die[r].tx.ready := false;
    die[r].tx.credits := 0;
  end;
end;

procedure align_lost(r : die_t);
begin
  assert track[other(r)].far_reset "realignment without a reset of the far die";
  clear_buffers(r);
  far_state_clear(r);
  die[r].rx.state := UNALIGNED;
  undefine die[r].rx.mask;
  undefine die[r].rx.row;
  die[r].rx.missed := 0;
end;

-- far_reset stays set until the receiver aligns on a marker sent after the reset
procedure aligned_now(r : die_t; fresh : boolean);
begin
  if fresh then
    track[other(r)].far_reset := false;
  end;
  track[other(r)].unaware := false;
end;

-- the own field comes from any module, bit 160 only from the receive mask
procedure far_marker(r : die_t; m : module_t; item : item_t);
begin
  if FAR_OWN_FIELD = 1 then
    die[r].far_own := item.own;
  else
    die[r].far_own := item.mask;
  end;
  if die[r].rx.state = ALIGNED & has(die[r].rx.mask, m) then
    die[r].far_aligned := item.aligned;
    if !item.aligned then
      if item.fresh then
        track[r].unaware := false;
      end;
      far_state_clear(r);
    end;
  end;
  update_ready(r);
end;

procedure read_marker_row(r : die_t);
var s : die_t;
var old : mask_t;
var new : mask_t;
begin
  s := other(r);
  old := die[r].rx.mask;
  if forall m : module_t do !has(old, m) | head_is_marker(s, m) end then
    new := 0;
    for m : module_t do
      if has(old, m) then
        new := lanes[s][m].items[0].mask;
      end;
    end;
    for m : module_t do
      if has(old, m) | has(new, m) then
        assert lanes[s][m].items[0].mask = new "markers disagree on the mask";
        pop(s, m);
      end;
    end;
    die[r].rx.mask := new;
    die[r].rx.missed := 0;
  elsif exists m : module_t do has(old, m) & head_is_marker(s, m) end then
    align_lost(r);
    return;
  else
    if die[r].rx.missed = 1 then
      align_lost(r);
      return;
    end;
    assert track[s].far_reset "marker missing without a reset of the far die";
    die[r].rx.missed := 1;
    for m : module_t do
      if has(old, m) then
        pop(s, m);
      end;
    end;
  end;
  die[r].rx.row := 0;
end;

procedure read_data_row(r : die_t);
var s : die_t;
var mask : mask_t;
var row : 0..ROWS-1;
var m : module_t;
begin
  s := other(r);
  mask := die[r].rx.mask;
  row := die[r].rx.row;
  if exists k : module_t do has(mask, k) & head_is_marker(s, k) end then
    align_lost(r);
    return;
  end;
  for k : module_t do
    if has(mask, k) & lanes[s][k].items[0].kind = DATA then
      assert has_position(mask, row, k) "data on a module without a position in the row";
    end;
  end;
  for j : position_t do
    if j < positions(mask) then
      m := module_of(mask, row, j);
      if lanes[s][m].items[0].kind = DATA then
        deliver(s, lanes[s][m].items[0].color);
      end;
    end;
  end;
  if IDLE_ROWS_COUNTED = 1 | exists k : module_t do has(mask, k) & lanes[s][k].items[0].kind = DATA end then
    die[r].rx.row := row + 1;
  end;
  for k : module_t do
    if has(mask, k) then
      lanes[s][k].items[0].kind := IDLE;
      undefine lanes[s][k].items[0].color;
      pop(s, k);
    end;
  end;
end;

-- a module outside the receive mask keeps only a marker that adds it
function discard_head(r : die_t; m : module_t) : boolean;
var s : die_t;
var in_mask : boolean;
begin
  s := other(r);
  if !head_arrived(s, m) then
    return false;
  end;
  if die[r].rx.state = UNALIGNED then
    return !head_is_marker(s, m);
  end;
  in_mask := has(die[r].rx.mask, m);
  if die[r].rx.state = WAITING & in_mask then
    return !head_is_marker(s, m);
  end;
  if in_mask then
    return false;
  end;
  if head_is_marker(s, m) then
    return !has(lanes[s][m].items[0].mask, m);
  end;
  return true;
end;

procedure start_reads(d : die_t);
var fresh : boolean;
begin
  fresh := true;
  for m : module_t do
    if has(die[d].rx.mask, m) then
      fresh := fresh & lanes[other(d)][m].items[0].fresh;
      pop(other(d), m);
    end;
  end;
  die[d].rx.state := ALIGNED;
  undefine die[d].rx.waited;
  die[d].rx.row := 0;
  die[d].rx.missed := 0;
  aligned_now(d, fresh);
end;

function can_start(d : die_t) : boolean;
begin
  return die[d].rx.state = WAITING
    & forall m : module_t do !has(die[d].rx.mask, m) | head_is_marker(other(d), m) end;
end;

-- a marker row waits for the markers of the modules that it adds
function can_read(d : die_t) : boolean;
var s : die_t;
begin
  s := other(d);
  if die[d].rx.state != ALIGNED then
    return false;
  end;
  if !forall m : module_t do !has(die[d].rx.mask, m) | head_arrived(s, m) end then
    return false;
  end;
  if die[d].rx.row < ROWS then
    return true;
  end;
  return forall m : module_t do
      !has(die[d].rx.mask, m)
      | !head_is_marker(s, m)
      | forall k : module_t do
          !has(lanes[s][m].items[0].mask, k) | has(die[d].rx.mask, k) | head_is_marker(s, k)
        end
    end;
end;

-- the receiver keeps up with the link, so it does all it can after each arrival
procedure receive(d : die_t);
var s : die_t;
var busy : boolean;
begin
  s := other(d);
  busy := !die[d].tx.in_reset;
  while busy do
    busy := false;
    for m : module_t do
      while discard_head(d, m) do
        pop(s, m);
        busy := true;
      end;
    end;
    if die[d].rx.state = UNALIGNED then
      for m : module_t do
        if die[d].rx.state = UNALIGNED & head_is_marker(s, m) then
          die[d].rx.state := WAITING;
          die[d].rx.mask := lanes[s][m].items[0].mask;
          die[d].rx.waited := 0;
          busy := true;
        end;
      end;
    elsif can_start(d) then
      start_reads(d);
      busy := true;
    elsif can_read(d) then
      if die[d].rx.row = ROWS then
        read_marker_row(d);
      else
        read_data_row(d);
      end;
      busy := true;
    end;
  end;
end;

-- the last marker of the mask has not landed within the window of the first
procedure restart_alignment(r : die_t);
begin
  clear_buffers(r);
  die[r].rx.state := UNALIGNED;
  undefine die[r].rx.mask;
  undefine die[r].rx.waited;
end;

procedure arrive(s : die_t);
var r : die_t;
var item : item_t;
begin
  r := other(s);
  if die[r].rx.state = WAITING then
    die[r].rx.waited := die[r].rx.waited + 1;
    if die[r].rx.waited > SKEW then
      restart_alignment(r);
    end;
  end;
  for m : module_t do
    alias lane : lanes[s][m] do
      while lane.length - lane.arrived > delay[s][m] do
        item := lane.items[lane.arrived];
        if die[r].tx.in_reset then
          remove_item(s, m, lane.arrived);
        else
          assert lane.arrived < BUFFER "skew buffer overrun";
          lane.arrived := lane.arrived + 1;
          if item.kind = MARKER then
            far_marker(r, m, item);
          end;
        end;
      end;
    end;
  end;
  receive(r);
end;

procedure send_slot(d : die_t);
var slot : slot_t;
begin
  if die[d].tx.in_reset | die[d].tx.quiet > 0 then
    for m : module_t do
      push(d, m, idle_item());
    end;
    if die[d].tx.quiet > 0 then
      die[d].tx.quiet := die[d].tx.quiet - 1;
    end;
  elsif die[d].tx.slot = ROWS then
    send_marker(d);
  else
    slot := die[d].tx.slot;
    if slot = SAMPLE_SLOT then
      sample_mask(d);
    end;
    if die[d].tx.queued > 0 then
      send_row(d, slot);
    else
      for m : module_t do
        push(d, m, idle_item());
      end;
    end;
    die[d].tx.slot := slot + 1;
  end;
  return_credits(d);
end;

-- rules

-- skew of the data direction: module 2 late, module 2 early, module 1 late
ruleset pattern : 0..PATTERNS-1 do
startstate
begin
  for m : module_t do
    delay[0][m] := 0;
  end;
  if pattern = 0 then
    delay[0][2] := SKEW;
  elsif pattern = 1 then
    delay[0][0] := SKEW;
    delay[0][1] := SKEW;
  else
    delay[0][1] := SKEW;
  end;
  -- arrivals of one slot are taken in module order, so the late module of
  -- the other direction is the last, where a stale marker does most harm
  delay[1][0] := 0;
  delay[1][1] := 0;
  delay[1][2] := SKEW;
  for d : die_t do
    undefine die[d];
    die[d].register := FULL_MASK;
    die[d].copy := 0;
    die[d].far_own := 0;
    die[d].far_aligned := false;
    die[d].tx.in_reset := true;
    die[d].tx.quiet := 0;
    die[d].tx.ready := false;
    die[d].tx.handshake := false;
    die[d].tx.credits := 0;
    die[d].tx.queued := 0;
    die[d].rx.state := UNALIGNED;
    die[d].rx.missed := 0;
    for m : module_t do
      undefine lanes[d][m];
      lanes[d][m].length := 0;
      lanes[d][m].arrived := 0;
    end;
    track[d].red := UNSENT;
    track[d].blue := UNSENT;
    track[d].red_exempt := false;
    track[d].blue_exempt := false;
    track[d].unaware := false;
    track[d].far_reset := true;
  end;
  resets_left := RESETS;
  writes_left := WRITES;
  restored := false;
end;
end;

ruleset d : die_t do

  rule "core reset starts"
    !die[d].tx.in_reset & !restored & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    exempt_in_flight(d);
    exempt_in_flight(other(d));
    track[other(d)].unaware := true;
    track[d].far_reset := true;
    for q : 0..ROW_QUEUE-1 do
      if q < die[d].tx.queued then
        for p : position_t do
          if p < die[d].tx.rows[q].count then
            drop(d, die[d].tx.rows[q].color[p]);
          end;
        end;
      end;
    end;
    undefine die[d].tx;
    die[d].tx.in_reset := true;
    die[d].tx.quiet := 0;
    die[d].tx.ready := false;
    die[d].tx.handshake := false;
    die[d].tx.credits := 0;
    die[d].tx.queued := 0;
    die[d].copy := 0;
    die[d].far_own := 0;
    die[d].far_aligned := false;
    die[d].rx.state := UNALIGNED;
    undefine die[d].rx.mask;
    undefine die[d].rx.row;
    undefine die[d].rx.waited;
    die[d].rx.missed := 0;
    clear_buffers(d);
    for m : module_t do
      for i : 0..LANE_DEPTH-1 do
        if i < lanes[d][m].length then
          if lanes[d][m].items[i].kind = MARKER then
            lanes[d][m].items[i].fresh := false;
          end;
        end;
      end;
    end;
  end;

  rule "core reset ends"
    die[d].tx.in_reset
  ==>
  begin
    die[d].tx.in_reset := false;
    die[d].tx.quiet := QUIET_SLOTS;
    die[d].tx.slot := ROWS;
    die[d].tx.mask := FULL_MASK;
    die[d].tx.next_mask := FULL_MASK;
    die[d].tx.sampled := true;
    die[d].tx.sample_good := false;
  end;

  ruleset c : color_t do
    rule "fabric sends a flit"
      FABRIC = 1 & d = DATA_DIE & die[d].tx.ready & die[d].tx.credits > 0
      & (c = WHITE
         | (c = RED & track[d].red = UNSENT)
         | (c = BLUE & track[d].red != UNSENT & track[d].blue = UNSENT))
    ==>
    var q : queue_t;
    begin
      q := die[d].tx.queued;
      if q >= 2 & die[d].tx.rows[q - 1].count < positions(die[d].tx.rows[q - 1].mask) then
        q := q - 1;
      else
        assert q < ROW_QUEUE "no row free for an accepted flit";
        undefine die[d].tx.rows[q];
        die[d].tx.rows[q].mask := open_mask(d, q);
        die[d].tx.rows[q].count := 0;
        die[d].tx.queued := q + 1;
      end;
      alias row : die[d].tx.rows[q] do
        row.color[row.count] := c;
        row.count := row.count + 1;
      end;
      die[d].tx.credits := die[d].tx.credits - 1;
      accept_color(d, c);
    end;
  end;

  -- the handshake delay of a write only moves it in time, and a write may
  -- come at any time, so it reaches a loaded core copy at once
  rule "software writes the mask register"
    !restored & writes_left > 0
  ==>
  begin
    writes_left := writes_left - 1;
    if die[d].register = FULL_MASK then
      die[d].register := out_mask(d);
    else
      die[d].register := FULL_MASK;
    end;
    if die[d].copy != 0 then
      die[d].copy := die[d].register;
    end;
  end;

  rule "mask register reaches the core after a reset"
    !die[d].tx.in_reset & die[d].copy = 0
  ==>
  begin
    die[d].copy := die[d].register;
  end;

end;

-- both dies run on one slot clock, and the phase between their marker
-- periods is set by when each leaves reset
rule "slot goes out"
  true
==>
begin
  send_slot(0);
  send_slot(1);
  arrive(0);
  arrive(1);
end;

rule "software restores both registers"
  !restored
==>
begin
  restored := true;
  for d : die_t do
    die[d].register := FULL_MASK;
    if die[d].copy != 0 then
      die[d].copy := FULL_MASK;
    end;
  end;
end;

invariant "credits never exceed the pool"
  forall d : die_t do die[d].tx.credits + unreleased(d) <= POOL end;

invariant "no credit is held while ready is low"
  forall d : die_t do die[d].tx.ready | die[d].tx.credits = 0 end;

cover "tracked flits delivered"
  FABRIC = 0 | track[0].blue = DELIVERED;

cover "flit lost at a core reset"
  FABRIC = 0 | RESETS = 0 | track[0].red = LOST | track[0].blue = LOST;

cover "rows striped over a reduced mask"
  FABRIC = 0 | WRITES = 0
  | (die[1].rx.state = ALIGNED & die[1].rx.mask != FULL_MASK
     & die[0].tx.queued > 0 & die[0].tx.rows[0].mask = die[1].rx.mask);

cover "combined mask below the fewest active modules"
  WRITES < 2
  | (die[0].copy != 0 & die[0].far_own != 0
     & active(intersect(die[0].copy, die[0].far_own)) < MIN_ACTIVE);

cover "receiver missed a marker"
  RESETS = 0 | die[1].rx.missed = 1;

cover "ready high again after a reset"
  RESETS = 0 | (resets_left < RESETS & die[0].tx.ready & die[1].tx.ready);

cover "far receiver holds ready low"
  ALIGNED_FLAG = 0 | RESETS = 0
  | (die[0].tx.handshake & !die[0].tx.ready & !die[0].tx.in_reset);

liveness "link returns to the full mask"
  restored
  & forall d : die_t do
      die[d].tx.ready
      & die[d].tx.mask = FULL_MASK
      & die[d].rx.state = ALIGNED
      & die[d].rx.mask = FULL_MASK
    end;
