const
  -- sizes
  MODULES : 3;
  FULL_MASK : 7;
  JOIN_MASK : 3;
  ROWS : 5;
  PERIOD : 2*(ROWS+1);
  TIME_SPAN : 2*PERIOD;
  BUFFER : 9;
  WINDOW : 5;
  MAX_DELAY : 7;
  AGE_LIMIT : BUFFER+3;
  RUNNING_AGE : BUFFER-1;
  DAMAGE : 2;
  SEQUENCE_DELAY : 4;

  -- rules as specified, 0 removes one
  OVERRUN_CHECK : 1;
  PAUSE_AT_JOIN : 1;
  PAUSE_WINDOW_FROM_DETECT : 1;
  FIRST_ANNOUNCED : 1;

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

  report_t : record
    valid : boolean;
    sequence : 0..1;
  end;

  partition_t : record
    detect : boolean;
    detect_mask : mask_t;
    detect_sequence : 0..1;
    reports : array [1..SEQUENCE_DELAY] of report_t;
    missed_pulse : boolean;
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
    first : module_t;
    timer : 0..WINDOW+1;
    seen : array [module_t] of boolean;
    seen_sequence : array [module_t] of 0..1;
    pending : array [module_t] of 0..SEQUENCE_DELAY;
    provisional : array [module_t] of boolean;
    missed : array [module_t] of boolean;
    phase : phase_t;
    next_mask : mask_t;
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
  withdrawn : 0..2;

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
    aligner.pending[m] := 0;
    aligner.provisional[m] := false;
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
  -- the marker row of a start whose beat 1 checks are still due is read
  -- from each module's own last marker and may mix periods; it is never
  -- delivered, and the data rows after it are checked
  if marker_read & exists m : module_t do has(receive_mask, m) & aligner.provisional[m] end then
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
    assert forall m : module_t do !has(receive_mask, m) | !aligner.provisional[m] end
      "row merged before the checks of its start";
  end;
  if !isundefined(last_row) then
    assert row = (last_row + 1) % (TIME_SPAN/2) "merged rows not consecutive";
  end;
  last_row := row;
  if marker_read then
    receive_mask := aligner.mask;
  end;
end;

-- aligner, from the registered detects, reports and errors of this cycle

-- a detect of a module in the mask being collected; its beat 1 is checked
-- SEQUENCE_DELAY cycles later
procedure note_detects();
begin
  for m : module_t do
    if part[m].detect & has(aligner.mask, m) then
      aligner.seen[m] := true;
      undefine aligner.seen_sequence[m];
      if SEQUENCE_CHECK = 1 then
        aligner.pending[m] := SEQUENCE_DELAY;
      end;
    end;
  end;
end;

procedure start_reads();
begin
  for m : module_t do
    aligner.request[m] := has(aligner.mask, m);
    aligner.provisional[m] := has(aligner.mask, m) & aligner.pending[m] > 0;
    aligner.seen[m] := false;
    aligner.missed[m] := false;
  end;
  aligner.state := RUNNING;
  aligner.phase := PERIOD - 3;
  undefine aligner.timer;
end;

-- the sequence number and checks of a detect's beat 1 arrive after it, so
-- a start or join decided on that detect is withdrawn if they fail, and
-- while collecting the detect no longer counts
procedure check_reports();
var good : boolean;
var withdraw : boolean;
begin
  withdraw := false;
  for m : module_t do
    if aligner.pending[m] > 0 & !withdraw then
      aligner.pending[m] := aligner.pending[m] - 1;
      if aligner.pending[m] = 0 then
        alias report : part[m].reports[SEQUENCE_DELAY] do
          good := report.valid;
          if good then
            aligner.seen_sequence[m] := report.sequence;
          end;
          -- the first marker of an alignment gives its number
          if !isundefined(aligner.first) & aligner.first = m then
            undefine aligner.first;
            if good then
              aligner.sequence := report.sequence;
            else
              withdraw := true;
            end;
          end;
          -- a joining module's number is compared when the join is decided
          if withdraw then
            undefine aligner.seen_sequence[m];
          elsif aligner.state = RUNNING & !aligner.provisional[m] then
            if !good & !has(aligner.mask, m) then
              aligner.seen[m] := false;
            end;
          else
            if good then
              good := aligner.seen_sequence[m] = aligner.sequence;
            end;
            -- a failed check abandons a collection or pause, and withdraws a start or join
            withdraw := !good;
            aligner.provisional[m] := false;
          end;
        end;
      end;
    end;
  end;
  if withdraw then
    if aligner.state = RUNNING & isundefined(last_row) then
      withdrawn := 1;
    elsif aligner.state = RUNNING then
      withdrawn := 2;
    end;
    clear_aligner();
  end;
end;

procedure align_step();
var late : boolean;
var new : mask_t;
var in_time : array [module_t] of boolean;
var expected : 0..1;
begin
  if aligner.state != UNALIGNED then
    if exists m : module_t do has(aligner.mask, m) & part[m].fault end then
      clear_aligner();
      return;
    end;
  end;

  if SEQUENCE_CHECK = 1 then
    check_reports();
  end;

  switch aligner.state
  case UNALIGNED:
    -- only a module that its own marker announces opens an alignment
    for m : module_t do
      if part[m].detect & aligner.state = UNALIGNED & (FIRST_ANNOUNCED = 0 | has(part[m].detect_mask, m)) then
        aligner.state := WAITING;
        aligner.mask := part[m].detect_mask;
        undefine aligner.sequence;
        if SEQUENCE_CHECK = 1 then
          aligner.first := m;
          aligner.pending[m] := SEQUENCE_DELAY;
        end;
        aligner.timer := 0;
        for k : module_t do
          aligner.seen[k] := false;
        end;
      end;
    end;
    if aligner.state = WAITING then
      note_detects();
      if forall m : module_t do !has(aligner.mask, m) | aligner.seen[m] end then
        start_reads();
      end;
    end;

  -- the window counts from the first detect, also while the reads run, and a
  -- pause whose window has passed realigns in its first cycle
  case WAITING, PAUSED:
    note_detects();
    if aligner.timer <= WINDOW then
      aligner.timer := aligner.timer + 1;
    end;
    if aligner.timer <= WINDOW & forall m : module_t do !has(aligner.mask, m) | aligner.seen[m] end then
      start_reads();
    elsif aligner.timer >= WINDOW then
      clear_aligner();
    end;

  case RUNNING:
    aligner.phase := (aligner.phase + 1) % PERIOD;
    -- a detect as old as the buffer depth before the marker's read belongs
    -- to the marker before it
    if aligner.phase = PERIOD - RUNNING_AGE then
      for m : module_t do
        if has(aligner.mask, m) then
          aligner.seen[m] := false;
          aligner.missed[m] := false;
        end;
      end;
      undefine aligner.next_mask;
      undefine aligner.timer;
    end;
    if aligner.phase = PERIOD - BUFFER + 1 then
      for m : module_t do
        if !has(aligner.mask, m) then
          aligner.seen[m] := false;
          aligner.missed[m] := false;
          undefine aligner.seen_sequence[m];
        end;
      end;
    end;
    if !isundefined(aligner.timer) & aligner.timer <= WINDOW then
      aligner.timer := aligner.timer + 1;
    end;
    for m : module_t do
      if part[m].detect then
        aligner.seen[m] := true;
        undefine aligner.seen_sequence[m];
        if has(aligner.mask, m) then
          aligner.next_mask := part[m].detect_mask;
          if isundefined(aligner.timer) then
            aligner.timer := 0;
          end;
        elsif SEQUENCE_CHECK = 1 then
          aligner.pending[m] := SEQUENCE_DELAY;
        end;
      end;
      if part[m].missed_pulse then
        aligner.missed[m] := true;
      end;
    end;
    -- three cycles before the reads reach the marker, the last module of
    -- the mask has reported it, and the added modules either have or pause
    -- every read
    if aligner.phase = PERIOD - 3 then
      new := aligner.mask;
      if exists m : module_t do has(aligner.mask, m) & aligner.seen[m] end then
        new := aligner.next_mask;
      elsif ALL_MISSED_REALIGN = 1 & forall m : module_t do !has(aligner.mask, m) | aligner.missed[m] end then
        clear_aligner();
        return;
      end;
      for m : module_t do
        in_time[m] := aligner.seen[m];
      end;
      if SEQUENCE_CHECK = 1 then
        expected := (aligner.sequence + 1) % 2;
        for m : module_t do
          if has(new, m) & !has(aligner.mask, m) & aligner.pending[m] = 0 then
            in_time[m] := aligner.seen[m] & !isundefined(aligner.seen_sequence[m]);
            if in_time[m] then
              in_time[m] := aligner.seen_sequence[m] = expected;
            end;
          end;
        end;
        aligner.sequence := expected;
      end;
      late := exists m : module_t do has(new, m) & !has(aligner.mask, m) & !in_time[m] end;
      if late & PAUSE_AT_JOIN = 1 then
        for m : module_t do
          aligner.request[m] := false;
          aligner.seen[m] := aligner.seen[m] & has(new, m) & (has(aligner.mask, m) | in_time[m]);
          if !aligner.seen[m] then
            aligner.pending[m] := 0;
          end;
        end;
        aligner.mask := new;
        aligner.state := PAUSED;
        if PAUSE_WINDOW_FROM_DETECT = 0 then
          aligner.timer := 0;
        end;
      else
        for m : module_t do
          aligner.request[m] := has(new, m);
          aligner.provisional[m] := has(new, m) & !has(aligner.mask, m) & aligner.pending[m] > 0;
        end;
        aligner.mask := new;
      end;
    end;
  endswitch;
end;

-- one clock edge

-- hit damages beat 0 of a marker, so that its detect stays low, or beat 1,
-- so that its checks fail
ruleset hit : 0..MODULES; half : 0..1; choice : 0..1 do
  rule "clock edge"
    ((hit = MODULES & half = 0)
     | (hit < MODULES & damage_left > 0 & port_beat(hit) % PERIOD = half))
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
    withdrawn := 0;
    request := aligner.request;
    distribute := aligner.distribute;
    align_step();
    if withdrawn = 0 then
      aligner.distribute := request;
    end;

    -- partitions
    for m : module_t do
      alias pm : part[m] do
        beat := port_beat(m);
        detect := beat % PERIOD = 0 & !(hit = m & half = 0);
        for i : 1..SEQUENCE_DELAY do
          if i < SEQUENCE_DELAY then
            pm.reports[SEQUENCE_DELAY + 1 - i] := pm.reports[SEQUENCE_DELAY - i];
          end;
        end;
        pm.reports[1].valid := pm.detect & !(hit = m & half = 1);
        if pm.reports[1].valid then
          pm.reports[1].sequence := pm.detect_sequence;
        else
          undefine pm.reports[1].sequence;
        end;
        pm.missed_pulse := beat % PERIOD = 0 & pm.locked & !detect;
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
      part[m].missed_pulse := false;
      for i : 1..SEQUENCE_DELAY do
        part[m].reports[i].valid := false;
      end;
    end;
    clear_aligner();
    damage_left := DAMAGE;
    withdrawn := 0;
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

invariant "no read past the skew buffer"
  forall m : module_t do !part[m].run | isundefined(part[m].lag) | part[m].lag <= BUFFER + 1 end;

cover "start withdrawn on its beat 1"
  SEQUENCE_CHECK = 0 | withdrawn = 1;

cover "join withdrawn on its beat 1"
  SEQUENCE_CHECK = 0 | withdrawn = 2;

cover "marker missed on every module of the mask"
  aligner.state = RUNNING & aligner.phase = PERIOD - 4
  & forall m : module_t do !has(aligner.mask, m) | aligner.missed[m] end;
