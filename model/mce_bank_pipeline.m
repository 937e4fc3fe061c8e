-- Map bank pipeline

const
  SLOTS: 2;
  VERSIONS: 3;
  WAIT_LIMIT: 10;

  -- stall from the plan
  SAME_SLOT_WAIT: true;

  -- rules that the model adds
  HOLD_PORT_FOR_SCAN: true;
  ALTERNATE_RETIREMENT: true;

type
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  version_t: 0..VERSIONS-1;
  wait_t: 0..WAIT_LIMIT;

  -- an extent is a version of its slot, or undefined for an invalid entry
  value_t: record
    valid: boolean;
    version: version_t;
  end;

  kind_t: enum { COMMIT, LOOKUP, RETIRE };

  request_t: record
    full: boolean;
    kind: kind_t;
    slot: slot_t;
    value: value_t;
    expected: value_t;
    clears: boolean;
    data: value_t;
    age: 0..3;
  end;

  phase_t: enum { IDLE, WAIT, SCAN, PASS, RETIRING };

var
  memory: array [slot_t] of value_t;
  shadow: array [slot_t] of value_t;

  port: request_t;
  request: request_t;
  read: request_t;
  data: request_t;

  phase: phase_t;
  scanned: slot_count_t;
  window: array [slot_t] of value_t;
  snapshot: array [slot_t] of value_t;
  retire_next: slot_count_t;
  retire_last: boolean;
  scan_wait: wait_t;
  retire_wait: wait_t;
  port_wait: wait_t;

function same(a: value_t; b: value_t): boolean;
begin
  if !a.valid | !b.valid then return a.valid = b.valid; endif;
  return a.version = b.version;
end;

-- next retirement candidate, or SLOTS when none is left
function retire_slot(): slot_count_t;
begin
  for i: slot_t do
    if i >= retire_next & window[i].valid then return i; endif;
  end;
  return SLOTS;
end;

function retire_ready(): boolean;
begin
  return phase = RETIRING & retire_slot() < SLOTS;
end;

function bank_busy(): boolean;
begin
  return request.full | read.full | data.full;
end;

-- same-slot hazard against every request between E1 and E4
function slot_in_flight(slot: slot_t): boolean;
begin
  return SAME_SLOT_WAIT & ((read.full & read.slot = slot) | (data.full & data.slot = slot));
end;

function writes(r: request_t): boolean;
begin
  return r.full & (r.kind = COMMIT | r.kind = RETIRE);
end;

-- order point of a request: its entry into the request register
procedure order(var r: request_t);
begin
  switch r.kind
  case COMMIT:
    r.expected := shadow[r.slot];
    undefine r.value;
    r.value.valid := true;
    if shadow[r.slot].valid then
      r.value.version := (shadow[r.slot].version + 1) % VERSIONS;
    else
      r.value.version := 0;
    endif;
    shadow[r.slot] := r.value;
  case LOOKUP:
    r.expected := shadow[r.slot];
  case RETIRE:
    r.clears := same(shadow[r.slot], r.value);
    if r.clears then
      undefine shadow[r.slot];
      shadow[r.slot].valid := false;
    endif;
  endswitch;
end;

procedure empty(var r: request_t);
begin
  undefine r;
  r.full := false;
end;

startstate "swept"
begin
  undefine memory;
  undefine shadow;
  for i: slot_t do
    memory[i].valid := false;
    shadow[i].valid := false;
  end;
  empty(port);
  empty(request);
  empty(read);
  empty(data);
  phase := IDLE;
  undefine scanned;
  undefine window;
  undefine snapshot;
  undefine retire_next;
  retire_last := false;
  scan_wait := 0;
  retire_wait := 0;
  port_wait := 0;
end;

-- advance one core_clk edge
ruleset arrival: 0..2*SLOTS; clean: boolean; retire_start: boolean do
  rule "clock edge"
    (!clean | phase = IDLE) & (!retire_start | phase = PASS)
  ==>
  var sram_busy: boolean;
      port_moves: boolean;
      retire_moves: boolean;
      retire_turn: boolean;
      issued: boolean;
      next_read: request_t;
      next_data: request_t;
      next_request: request_t;
      head_waits: boolean;
  begin
    sram_busy := false;

    -- write back at E4 and register the completion
    if data.full then
      switch data.kind
      case COMMIT:
        assert same(memory[data.slot], data.data) "slot written between the read and the write-back";
        assert same(data.data, data.expected) "commit read an entry out of acceptance order";
        memory[data.slot] := data.value;
      case LOOKUP:
        assert same(data.data, data.expected) "lookup returned an entry out of acceptance order";
      case RETIRE:
        assert same(data.data, data.value) = data.clears "retirement decided on a stale entry";
        if same(data.data, data.value) then
          cover "retirement clears a slot" true;
          assert same(memory[data.slot], data.value) "retirement cleared an entry that is not the scanned one";
          undefine memory[data.slot];
          memory[data.slot].valid := false;
        else
          cover "retirement finds its entry replaced" true;
        endif;
      endswitch;
      if data.kind = COMMIT & !isundefined(data.age) then
        assert data.age = 3 "commit with no other request in flight completed after E4";
      endif;
      sram_busy := writes(data);
    endif;

    -- register the read data at E3
    next_data := read;
    if next_data.full & !isundefined(next_data.age) then next_data.age := 3; endif;

    -- read the slot at E2 unless it is in flight, the SRAM writes or the scan owns the bank
    issued := false;
    if request.full & !sram_busy & !slot_in_flight(request.slot) & phase != SCAN then
      next_read := request;
      next_read.data := memory[request.slot];
      if !isundefined(next_read.age) then next_read.age := 2; endif;
      sram_busy := true;
      issued := true;
    else
      empty(next_read);
      if request.full then
        if slot_in_flight(request.slot) then cover "request waits for its slot" true; endif;
        if phase = SCAN then cover "request waits for the scan" true; endif;
        assert read.full | data.full | phase = SCAN "request waited with no other request of its bank in flight";
        undefine request.age;
      endif;
    endif;

    -- scan one slot while the bank is owned
    if phase = SCAN then
      assert !sram_busy "scan read while the SRAM is busy";
      assert same(memory[scanned], snapshot[scanned]) "scan saw a commit accepted after it started, or missed one";
      window[scanned] := memory[scanned];
      sram_busy := true;
      if scanned + 1 = SLOTS then
        undefine scanned;
        undefine snapshot;
        phase := PASS;
      else
        scanned := scanned + 1;
      endif;
    endif;

    -- start the scan once the bank is empty
    if phase = WAIT & !bank_busy() & !(HOLD_PORT_FOR_SCAN & port.full) then
      assert !port.full "scan started with an accepted descriptor not yet in the bank";
      snapshot := shadow;
      scanned := 0;
      phase := SCAN;
    endif;

    -- fill the request register from the port or the retirement
    port_moves := false;
    retire_moves := false;
    if !request.full | issued then
      if port.full & retire_ready() then cover "descriptor and retirement meet" true; endif;
      retire_turn := ALTERNATE_RETIREMENT & retire_last = false;
      if port.full & !(retire_ready() & retire_turn) then
        port_moves := true;
      elsif retire_ready() then
        retire_moves := true;
      endif;
    endif;

    head_waits := port.full & !port_moves;
    if head_waits then undefine port.age; endif;

    if port_moves then
      next_request := port;
      order(next_request);
      if !isundefined(next_request.age) then next_request.age := 1; endif;
      retire_last := false;
      empty(port);
    elsif retire_moves then
      next_request.full := true;
      next_request.kind := RETIRE;
      next_request.slot := retire_slot();
      next_request.value := window[retire_slot()];
      undefine next_request.age;
      order(next_request);
      retire_next := retire_slot() + 1;
      retire_last := true;
    elsif issued then
      empty(next_request);
    else
      next_request := request;
    endif;

    -- end the pass once every retirement has left the pipeline
    if phase = RETIRING & retire_slot() = SLOTS & !retire_moves then
      if !(request.full & request.kind = RETIRE) & !(read.full & read.kind = RETIRE)
         & !(data.full & data.kind = RETIRE) then
        undefine window;
        undefine retire_next;
        phase := IDLE;
      endif;
    endif;

    request := next_request;
    read := next_read;
    data := next_data;

    -- accept a descriptor unless the ingress is held for a scan
    if arrival > 0 & !port.full & !(HOLD_PORT_FOR_SCAN & phase = WAIT) then
      port.full := true;
      port.age := 0;
      if arrival <= SLOTS then
        port.kind := COMMIT;
        port.slot := arrival - 1;
      else
        port.kind := LOOKUP;
        port.slot := arrival - SLOTS - 1;
      endif;
    endif;

    -- request a scan or start retiring
    if clean then
      phase := WAIT;
    endif;
    if retire_start then
      retire_next := 0;
      phase := RETIRING;
    endif;

    -- bound every wait
    if phase = WAIT then scan_wait := scan_wait + 1; else scan_wait := 0; endif;
    if retire_ready() & !retire_moves then retire_wait := retire_wait + 1; else retire_wait := 0; endif;
    if head_waits then port_wait := port_wait + 1; else port_wait := 0; endif;
    assert scan_wait < WAIT_LIMIT "scan never starts";
    assert retire_wait < WAIT_LIMIT "retirement never enters the bank";
    assert port_wait < WAIT_LIMIT "descriptor never enters the bank";
  end;
endruleset;
