const
  -- sizes
  MODULES : 3;
  FULL_MASK : 7;
  JOIN_MASK : 3;
  ROWS : 5;
  PERIOD : 2*(ROWS+1);
  TIME_SPAN : 2*PERIOD;
  BUFFER : 8;
  WINDOW : 5;
  MAX_DELAY : 7;
  AGE_LIMIT : BUFFER+3;
  DAMAGE : 2;

  -- rules as specified, 0 removes one
  OVERRUN_CHECK : 1;
  PAUSE_AT_JOIN : 1;

  -- rules this model adds, 0 removes one
  SEQUENCE_CHECK : 1;
  ALL_MISSED_REALIGN : 1;

type
  module_t : 0..MODULES-1;
  mask_t : 0..FULL_MASK;
  time_t : 0..TIME_SPAN-1;
  phase_t : 0..PERIOD-1;
  age_t : 0..AGE_LIMIT;
  row_t : 0..TIME_SPAN/2-1;
  align_t : enum { UNALIGNED, WAITING, RUNNING, PAUSED };

  partition_t : record
    detect : boolean;
    detect_mask : mask_t;
    detect_sequence : 0..1;
    locked : boolean;
    missed : 0..1;
    age : age_t;
    fault : boolean;
    run : boolean;
    lag : age_t;
  end;

  aligner_t : record
    state : align_t;
    mask : mask_t;
    sequence : 0..1;
    timer : 0..WINDOW;
    seen : array [module_t] of boolean;
    seen_sequence : array [module_t] of 0..1;
    phase : phase_t;
    next_mask : mask_t;
    next_sequence : 0..1;
    request : array [module_t] of boolean;
    distribute : array [module_t] of boolean;
  end;

var
  time : time_t;
  period_mask : array [0..1] of mask_t;
  delay : array [module_t] of 0..MAX_DELAY;
  part : array [module_t] of partition_t;
  aligner : aligner_t;
  receive_mask : mask_t;
  last_row : row_t;
  damage_left : 0..DAMAGE;

function has(mask : mask_t; m : module_t) : boolean;
begin
  return (mask / (1 << m)) % 2 = 1;
end;

-- beat on module m's port in this cycle, as a transmit beat number
function port_beat(m : module_t) : time_t;
begin
  return (time + TIME_SPAN - delay[m]) % TIME_SPAN;
end;

-- beat read on module m in this cycle; the read lags the port by lag cycles
function read_beat(m : module_t) : time_t;
begin
  return (time + 2*TIME_SPAN - delay[m] - part[m].lag) % TIME_SPAN;
end;

-- a beat is written two cycles after its port cycle and overwritten BUFFER
-- beats later, and a read in the cycle of the overwrite is not trusted
function read_valid(m : module_t) : boolean;
begin
  return part[m].lag >= 3 & part[m].lag <= BUFFER + 1;
end;

function marker_mask(beat : time_t) : mask_t;
begin
  return period_mask[beat / PERIOD];
end;

procedure clear_aligner();
begin
  undefine aligner;
  aligner.state := UNALIGNED;
  for m : module_t do
    aligner.request[m] := false;
    aligner.distribute[m] := false;
  end;
  undefine receive_mask;
  undefine last_row;
end;

-- merge checks on the reads of this cycle

procedure merge_reads();
var beat : time_t;
var row : row_t;
var first : boolean;
var marker_read : boolean;
var second : boolean;
begin
  -- rows still read after a realignment are dropped
  if aligner.state = UNALIGNED | aligner.state = WAITING then
    return;
  end;
  if !exists m : module_t do has(aligner.mask, m) & part[m].run end then
    return;
  end;
  -- an error reported with the second beat of a row drops the row, because
  -- the overrun is reported one cycle after the read that it spoils
  if exists m : module_t do has(aligner.mask, m) & part[m].fault end then
    return;
  end;
  if isundefined(receive_mask) then
    receive_mask := aligner.mask;
  end;

  -- a row is judged with its second beat, when both halves are read and the
  -- lag of every module is the same for both; the marker row is not
  -- delivered, and a module leaving the mask stops reading at it
  marker_read := false;
  second := false;
  for m : module_t do
    if has(receive_mask, m) & part[m].run then
      marker_read := read_beat(m) % PERIOD < 2;
      second := read_beat(m) % 2 = 1;
    end;
  end;
  if !second then
    return;
  end;
  first := true;
  for m : module_t do
    if has(receive_mask, m) & (part[m].run | !marker_read) then
      assert part[m].run "module of the receive mask not read with the others";
      assert read_valid(m) "row delivered from an overwritten or unwritten beat";
      beat := read_beat(m);
      if first then
        row := beat / 2;
        first := false;
      else
        assert beat / 2 = row "modules of a merged row come from different transmit rows";
      end;
    end;
  end;
  if !marker_read then
    assert receive_mask = marker_mask(beat) "row merged under another mask than it was striped with";
  end;
  if !isundefined(last_row) then
    assert row = (last_row + 1) % (TIME_SPAN/2) "merged rows not consecutive";
  end;
  last_row := row;
  if marker_read then
    receive_mask := aligner.mask;
  end;
end;

-- aligner, from the registered detects and errors of this cycle

-- only the sequence number separates a marker from the one a period later
function same_marker(m : module_t) : boolean;
begin
  return part[m].detect & (SEQUENCE_CHECK = 0 | part[m].detect_sequence = aligner.sequence);
end;

procedure start_reads();
begin
  for m : module_t do
    aligner.request[m] := has(aligner.mask, m);
  end;
  aligner.state := RUNNING;
  aligner.phase := PERIOD - 3;
  undefine aligner.timer;
  undefine aligner.sequence;
  for m : module_t do
    aligner.seen[m] := false;
  end;
end;

procedure align_step();
var late : boolean;
var new : mask_t;
begin
  if aligner.state != UNALIGNED then
    if exists m : module_t do has(aligner.mask, m) & part[m].fault end then
      clear_aligner();
      return;
    end;
  end;

  switch aligner.state
  case UNALIGNED:
    for m : module_t do
      if part[m].detect & aligner.state = UNALIGNED then
        aligner.state := WAITING;
        aligner.mask := part[m].detect_mask;
        aligner.sequence := part[m].detect_sequence;
        aligner.timer := 0;
        for k : module_t do
          aligner.seen[k] := false;
        end;
      end;
    end;
    if aligner.state = WAITING then
      for m : module_t do
        if same_marker(m) & has(aligner.mask, m) then
          aligner.seen[m] := true;
        end;
      end;
      if forall m : module_t do !has(aligner.mask, m) | aligner.seen[m] end then
        start_reads();
      end;
    end;

  case WAITING, PAUSED:
    for m : module_t do
      if same_marker(m) & has(aligner.mask, m) then
        aligner.seen[m] := true;
      end;
    end;
    aligner.timer := aligner.timer + 1;
    if forall m : module_t do !has(aligner.mask, m) | aligner.seen[m] end then
      start_reads();
    elsif aligner.timer = WINDOW then
      clear_aligner();
    end;

  case RUNNING:
    aligner.phase := (aligner.phase + 1) % PERIOD;
    -- a detect older than the buffer depth before the marker's read belongs
    -- to the marker before it
    if aligner.phase = PERIOD - BUFFER then
      for m : module_t do
        aligner.seen[m] := false;
        undefine aligner.seen_sequence[m];
      end;
      undefine aligner.next_mask;
      undefine aligner.next_sequence;
    end;
    for m : module_t do
      if part[m].detect then
        aligner.seen[m] := true;
        aligner.seen_sequence[m] := part[m].detect_sequence;
        if has(aligner.mask, m) then
          aligner.next_mask := part[m].detect_mask;
          aligner.next_sequence := part[m].detect_sequence;
        end;
      end;
    end;
    -- three cycles before the reads reach the marker, the last module of
    -- the mask has reported it, and the added modules either have or pause
    -- every read
    if aligner.phase = PERIOD - 3 then
      new := aligner.mask;
      if exists m : module_t do has(aligner.mask, m) & aligner.seen[m] end then
        new := aligner.next_mask;
      elsif ALL_MISSED_REALIGN = 1 then
        clear_aligner();
        return;
      end;
      for m : module_t do
        if has(new, m) & !has(aligner.mask, m) then
          if aligner.seen[m] & SEQUENCE_CHECK = 1 then
            aligner.seen[m] := aligner.seen_sequence[m] = aligner.next_sequence;
          end;
        end;
      end;
      late := exists m : module_t do has(new, m) & !has(aligner.mask, m) & !aligner.seen[m] end;
      aligner.mask := new;
      if late & PAUSE_AT_JOIN = 1 then
        for m : module_t do
          aligner.request[m] := false;
          aligner.seen[m] := aligner.seen[m] & has(new, m);
        end;
        aligner.state := PAUSED;
        aligner.sequence := aligner.next_sequence;
        aligner.timer := 0;
      else
        for m : module_t do
          aligner.request[m] := has(new, m);
        end;
      end;
    end;
  endswitch;
end;

-- one clock edge

ruleset hit : 0..MODULES; choice : 0..1 do
  rule "clock edge"
    (hit = MODULES
     | (damage_left > 0 & port_beat(hit) % PERIOD = 0))
    & (choice = 0 | (time + 1) % PERIOD = 0)
  ==>
  var request : array [module_t] of boolean;
  var distribute : array [module_t] of boolean;
  var beat : time_t;
  var detect : boolean;
  begin
    -- reads of this cycle
    for m : module_t do
      if part[m].run & isundefined(part[m].lag) then
        if isundefined(part[m].age) then
          part[m].lag := AGE_LIMIT;
        else
          part[m].lag := part[m].age;
        end;
      end;
    end;
    merge_reads();

    -- aligner, distribution and start registers
    request := aligner.request;
    distribute := aligner.distribute;
    align_step();
    aligner.distribute := request;

    -- partitions
    for m : module_t do
      alias pm : part[m] do
        beat := port_beat(m);
        detect := beat % PERIOD = 0 & hit != m;
        if OVERRUN_CHECK = 1 & pm.run & pm.lag > BUFFER + 1 then
          pm.fault := true;
        else
          pm.fault := false;
        end;
        if beat % PERIOD = 0 & pm.locked & !detect then
          if pm.missed = 1 then
            pm.fault := true;
            pm.missed := 0;
          else
            pm.missed := 1;
          end;
        end;
        if detect then
          pm.locked := true;
          pm.missed := 0;
          pm.age := 1;
          pm.detect_mask := marker_mask(beat);
          pm.detect_sequence := beat / PERIOD;
        else
          undefine pm.detect_mask;
          undefine pm.detect_sequence;
          if !isundefined(pm.age) & pm.age < AGE_LIMIT then
            pm.age := pm.age + 1;
          end;
        end;
        pm.detect := detect;
        pm.run := distribute[m];
        if !pm.run then
          undefine pm.lag;
        end;
      end;
    end;
    if hit != MODULES then
      damage_left := damage_left - 1;
    end;

    -- transmitter
    time := (time + 1) % TIME_SPAN;
    if time % PERIOD = 0 then
      if choice = 1 then
        period_mask[time / PERIOD] := JOIN_MASK;
      else
        period_mask[time / PERIOD] := FULL_MASK;
      end;
    end;
  end;
end;

ruleset late1 : 0..MAX_DELAY; late2 : 0..MAX_DELAY do
  startstate
  begin
    time := 0;
    period_mask[0] := FULL_MASK;
    period_mask[1] := FULL_MASK;
    delay[0] := 0;
    delay[1] := late1;
    delay[2] := late2;
    for m : module_t do
      undefine part[m];
      part[m].detect := false;
      part[m].locked := false;
      part[m].missed := 0;
      part[m].fault := false;
      part[m].run := false;
    end;
    clear_aligner();
    damage_left := DAMAGE;
  end;
end;

-- with skew inside the window and the buffer, and markers, reads resume
liveness "reads run again"
  delay[1] > WINDOW | delay[2] > WINDOW | aligner.state = RUNNING;

cover "reads run on every module"
  aligner.state = RUNNING & aligner.mask = FULL_MASK & !isundefined(last_row);

cover "reads run with module 2 out"
  aligner.state = RUNNING & aligner.mask = JOIN_MASK & !isundefined(last_row);

cover "module 2 joins in step"
  aligner.state = RUNNING & aligner.request[2] & !aligner.distribute[2] & aligner.distribute[0];

cover "reads pause for a late module"
  aligner.state = PAUSED;

cover "single missed marker tolerated"
  aligner.state = RUNNING & !isundefined(last_row)
  & exists m : module_t do has(aligner.mask, m) & part[m].missed = 1 end;

cover "two missed markers reported"
  exists m : module_t do part[m].fault & !part[m].run end;

cover "overrun reported"
  exists m : module_t do part[m].fault & part[m].run end;
