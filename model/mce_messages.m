-- Media-cache engine messages

const
  SECTORS: 3;
  SLOTS: 2;
  ADDRESSES: 3;
  TAGS: 4;
  WINDOW: 2;
  OUTSTANDING: 2;
  CLEANS: 2;
  SIZE_CHANGES: 0;

  -- firmware rule from the interface
  TRIM_EVICTED: true;

  -- rules that the model adds
  PIN_ADDRESSES: true;
  REBUILD_AFTER_RESET: true;
  START_AFTER_FLUSH: true;
  DRAIN_BEFORE_REQUESTS: true;

type
  sector_t: 0..SECTORS-1;
  band_t: 0..1;
  position_t: 0..1;
  bound_t: 0..2;
  size_t: 1..2;
  slot_t: 0..SLOTS-1;
  address_t: scalarset(ADDRESSES);
  tag_t: 0..TAGS-1;
  window_t: 0..WINDOW-1;
  window_count_t: 0..WINDOW;
  outstanding_t: 0..OUTSTANDING-1;
  outstanding_count_t: 0..OUTSTANDING;

  -- A tag is kept as the number of commits since it was issued, modulo TAGS, so that the
  -- counter itself drops out of the state and equal tags still compare equal.
  entry_t: record
    valid: boolean;
    sector: sector_t;
    address: address_t;
    tag: tag_t;
  end;

  -- ghost flag, true while the copy holds the newest host data of its sector
  copy_t: record
    sector: sector_t;
    newest: boolean;
  end;

  kind_t: enum { COMMIT, LOOKUP, CLEAN, SET_SIZE, RESUME };

  descriptor_t: record
    full: boolean;
    kind: kind_t;
    sector: sector_t;
    address: address_t;
    band: band_t;
    size: size_t;
  end;

  completion_t: record
    full: boolean;
    kind: kind_t;
    evicted: boolean;
    sector: sector_t;
    address: address_t;
  end;

  issued_t: record
    kind: kind_t;
    sector: sector_t;
    address: address_t;
  end;

  extent_t: record
    sector: sector_t;
    address: address_t;
  end;

  job_t: record
    sector: sector_t;
    address: address_t;
    stale: boolean;
  end;

  fetch_beat_t: record
    full: boolean;
    sector: sector_t;
    data: copy_t;
    crc_ok: boolean;
    stale: boolean;
  end;

  formatter_t: record
    busy: boolean;
    band: band_t;
    next_read: bound_t;
    next_write: bound_t;
    stop: size_t;
    stale: boolean;
  end;

  receive_t: record
    full: boolean;
    status: boolean;
    position: position_t;
    data: copy_t;
    ok: boolean;
    stale: boolean;
  end;

  phase_t: enum { IDLE, SCAN, READ_REQUEST, FETCH_REQUEST, MERGE, STATUS, RETIRE,
                  DONE, ABORTED, SEND_CANCEL, WAIT_RESUME };

  window_entry_t: record
    entry: entry_t;
    crc_ok: boolean;
  end;

  pass_t: record
    band: band_t;
    size: size_t;
    window: array [window_t] of window_entry_t;
    count: window_count_t;
    requests: window_count_t;
    position: position_t;
    rewrite_ok: boolean;
    retire: window_t;
  end;

  pending_t: record
    full: boolean;
    band: band_t;
    size: size_t;
  end;

var
  -- host data
  media: array [address_t] of copy_t;
  disk: array [sector_t] of boolean;

  -- firmware, with its copy of each slot built from completions
  issued: array [outstanding_t] of issued_t;
  issued_count: outstanding_count_t;
  held: array [sector_t] of address_t;
  mirror: array [slot_t] of extent_t;
  cleans: 0..CLEANS;
  configs: 0..1;
  firmware_size: size_t;
  pinned: array [address_t] of boolean;
  stopped: boolean;
  size_changes: 0..SIZE_CHANGES;

  -- buffer manager and formatter
  cancel_seen: boolean;
  jobs: array [window_t] of job_t;
  job_count: window_count_t;
  fetch: fetch_beat_t;
  formatter: formatter_t;

  -- engine
  command: descriptor_t;
  completion: completion_t;
  map: array [slot_t] of entry_t;
  band_size: size_t;
  pending: pending_t;
  phase: phase_t;
  pass: pass_t;
  receive: receive_t;
  abort: boolean;

-- sectors, bands and slots

-- Each band and group holds one sector. Sectors 0 and 1 are groups 0 and 1 of band 0, and
-- sector 2 is group 0 of band 1, which shares slot 1 with sector 1.

function position_of(s: sector_t): position_t;
begin
  if s = 1 then return 1; else return 0; endif;
end;

function sector_at(band: band_t; position: position_t): sector_t;
begin
  if band = 1 then return 2; else return position; endif;
end;

function slot_of(s: sector_t): slot_t;
begin
  if s = 0 then return 0; else return 1; endif;
end;

function band_length(band: band_t): size_t;
begin
  if band = 0 then return 2; else return 1; endif;
end;

function newest_at(a: address_t; s: sector_t): boolean;
begin
  if isundefined(media[a].sector) then return false; endif;
  return media[a].sector = s & media[a].newest;
end;

function map_holds(s: sector_t): boolean;
begin
  return map[slot_of(s)].valid & map[slot_of(s)].sector = s;
end;

function issued_covers(s: sector_t): boolean;
begin
  for i: outstanding_t do
    if i < issued_count & issued[i].kind = COMMIT & issued[i].sector = s then return true; endif;
  end;
  return false;
end;

function address_referenced(a: address_t): boolean;
begin
  for s: sector_t do
    if !isundefined(held[s]) & held[s] = a then return true; endif;
  end;
  for slot: slot_t do
    if !isundefined(mirror[slot].address) & mirror[slot].address = a then return true; endif;
  end;
  for i: outstanding_t do
    if i < issued_count & issued[i].kind = COMMIT & issued[i].address = a then return true; endif;
  end;
  return false;
end;

function pass_running(): boolean;
begin
  return phase = SCAN | phase = READ_REQUEST | phase = FETCH_REQUEST | phase = MERGE
       | phase = STATUS | phase = RETIRE;
end;

function expects_data(): boolean;
begin
  return phase = FETCH_REQUEST | phase = MERGE | phase = STATUS;
end;

-- forget media content that nothing refers to

function address_live(a: address_t): boolean;
begin
  if address_referenced(a) then return true; endif;
  for slot: slot_t do
    if map[slot].valid & map[slot].address = a then return true; endif;
  end;
  if command.full & command.kind = COMMIT & command.address = a then return true; endif;
  if completion.full & completion.evicted & completion.address = a then return true; endif;
  if pass_running() & !isundefined(pass.count) then
    for k: window_t do
      if k < pass.count & pass.window[k].entry.address = a then return true; endif;
    end;
  endif;
  for j: window_t do
    if j < job_count & jobs[j].address = a then return true; endif;
  end;
  return false;
end;

procedure collect();
begin
  for a: address_t do
    if !address_live(a) then
      assert isundefined(media[a].sector) | !media[a].newest | disk[media[a].sector]
        "newest copy of a sector dropped";
      undefine media[a];
    endif;
  end;
end;

-- pin addresses freed while a clean is outstanding

function address_free(a: address_t): boolean;
begin
  return !address_referenced(a) & !(PIN_ADDRESSES & pinned[a]);
end;

procedure pin_freed(var before: array [address_t] of boolean);
begin
  for a: address_t do
    if before[a] & !address_referenced(a) & cleans > 0 then pinned[a] := true; endif;
  end;
end;

-- newest copy of a sector, wherever it is

function newest_somewhere(s: sector_t): boolean;
begin
  if disk[s] then return true; endif;
  if !isundefined(held[s]) & newest_at(held[s], s) then return true; endif;
  if map_holds(s) & newest_at(map[slot_of(s)].address, s) then return true; endif;
  if command.full & command.kind = COMMIT & command.sector = s & newest_at(command.address, s) then
    return true;
  endif;
  if completion.full & completion.evicted & completion.sector = s & newest_at(completion.address, s) then
    return true;
  endif;
  return false;
end;

-- what a host read of a settled sector returns

function read_is_newest(s: sector_t): boolean;
begin
  if map_holds(s) then return newest_at(map[slot_of(s)].address, s); endif;
  if completion.full & completion.evicted & completion.sector = s then
    return newest_at(completion.address, s);
  endif;
  if !isundefined(held[s]) then return newest_at(held[s], s); endif;
  return disk[s];
end;

-- host write of one sector

procedure overwrite(s: sector_t);
begin
  for a: address_t do
    if !isundefined(media[a].sector) & media[a].sector = s then media[a].newest := false; endif;
  end;
  disk[s] := false;
  if receive.full & !receive.status & receive.data.sector = s then receive.data.newest := false; endif;
  if fetch.full & fetch.data.sector = s then fetch.data.newest := false; endif;
end;

procedure complete(kind: kind_t);
begin
  completion.full := true;
  completion.kind := kind;
  completion.evicted := false;
end;

procedure issue(kind: kind_t; s: sector_t; a: address_t);
begin
  issued[issued_count].kind := kind;
  issued[issued_count].sector := s;
  issued[issued_count].address := a;
  issued_count := issued_count + 1;
end;

procedure retire_issued();
begin
  for i: outstanding_t do
    if i + 1 < issued_count then issued[i] := issued[i + 1]; endif;
  end;
  issued_count := issued_count - 1;
  undefine issued[issued_count];
end;

-- mark data of an aborted pass

procedure mark_stale();
begin
  if fetch.full then fetch.stale := true; endif;
  for j: window_t do
    if j < job_count then jobs[j].stale := true; endif;
  end;
  if formatter.busy then formatter.stale := true; endif;
end;

procedure flush_fifos();
begin
  undefine receive;
  receive.full := false;
  abort := true;
end;

function window_index(position: position_t): window_count_t;
begin
  for k: window_t do
    if k < pass.count & pass.window[k].entry.sector = sector_at(pass.band, position) then
      return k;
    endif;
  end;
  return WINDOW;
end;

function fetch_ahead(): boolean;
begin
  if phase = MERGE then
    for k: window_t do
      if k < pass.count & position_of(pass.window[k].entry.sector) >= pass.position then
        return true;
      endif;
    end;
    return false;
  endif;
  return phase = FETCH_REQUEST;
end;

-- The firmware sends no bank traffic during abort recovery, which keeps the state count down.
-- The bank behaves then as at any other time.

function recovering(): boolean;
begin
  return phase = ABORTED | phase = SEND_CANCEL | phase = WAIT_RESUME | abort
       | (formatter.busy & formatter.stale) | (fetch.full & fetch.stale) | (receive.full & receive.stale)
       | (job_count > 0 & jobs[0].stale);
end;

function quiet(): boolean;
begin
  return !command.full & !completion.full & issued_count = 0 & cleans = 0 & configs = 0
       & phase = IDLE & !pending.full & job_count = 0 & !fetch.full
       & !receive.full & !formatter.busy & !abort;
end;

-- requests, taken by the buffer manager as they are sent

procedure send_band_read(band: band_t; first: position_t; count: size_t);
begin
  if formatter.busy then error "band read while the formatter is busy"; endif;
  if first + count > band_length(band) then error "band read past the end of the band"; endif;
  formatter.busy := true;
  formatter.band := band;
  formatter.next_read := first;
  formatter.next_write := first;
  formatter.stop := first + count;
  formatter.stale := false;
end;

procedure send_cache_fetch(s: sector_t; a: address_t);
begin
  if job_count = WINDOW then error "too many cache fetches"; endif;
  jobs[job_count].sector := s;
  jobs[job_count].address := a;
  jobs[job_count].stale := false;
  job_count := job_count + 1;
end;

procedure send_cancel();
begin
  undefine jobs;
  job_count := 0;
  undefine formatter;
  formatter.busy := false;
  cancel_seen := true;
end;

-- rewrite one sector
procedure write_sector(position: position_t; data: copy_t);
var s: sector_t;
begin
  if !formatter.busy then error "rewrite with no band read"; endif;
  if position != formatter.next_write then error "rewrite out of order"; endif;
  s := sector_at(formatter.band, position);
  disk[s] := data.sector = s & data.newest;
  assert newest_somewhere(s) "rewrite overwrote the only newest copy";
  formatter.next_write := formatter.next_write + 1;
end;

startstate "reset"
begin
  undefine media;
  for s: sector_t do disk[s] := true; end;

  undefine issued;
  issued_count := 0;
  undefine held;
  undefine mirror;
  cleans := 0;
  configs := 0;
  firmware_size := 2;
  for a: address_t do pinned[a] := false; end;
  stopped := false;
  size_changes := 0;

  cancel_seen := false;
  undefine jobs;
  job_count := 0;
  undefine fetch;
  fetch.full := false;
  undefine formatter;
  formatter.busy := false;

  undefine command;
  command.full := false;
  undefine completion;
  completion.full := false;
  undefine map;
  for slot: slot_t do map[slot].valid := false; end;
  band_size := 2;
  undefine pending;
  pending.full := false;
  phase := IDLE;
  undefine pass;
  undefine receive;
  receive.full := false;
  abort := false;
end;

---------------------------------------------------------------- firmware

-- write host data and commit it
ruleset s: sector_t; a: address_t do
  rule "commit host write"
    !stopped & !recovering() & !command.full & issued_count < OUTSTANDING & address_free(a)
  ==>
  var before: array [address_t] of boolean;
  begin
    for b: address_t do before[b] := address_referenced(b); end;
    overwrite(s);
    undefine held[s];
    pin_freed(before);
    media[a].sector := s;
    media[a].newest := true;
    command.full := true;
    command.kind := COMMIT;
    command.sector := s;
    command.address := a;
    issue(COMMIT, s, a);
  end;
endruleset;

-- commit an evicted sector again
ruleset s: sector_t do
  rule "commit evicted sector"
    !stopped & !recovering() & !command.full & issued_count < OUTSTANDING & !isundefined(held[s])
  ==>
  begin
    assert newest_at(held[s], s) "firmware holds a stale evicted sector";
    command.full := true;
    command.kind := COMMIT;
    command.sector := s;
    command.address := held[s];
    issue(COMMIT, s, held[s]);
    undefine held[s];
  end;
endruleset;

-- look up the slot that two bands share
rule "look up"
  !stopped & !recovering() & !command.full & issued_count = 0
==>
begin
  command.full := true;
  command.kind := LOOKUP;
  command.sector := 1;
  issued[issued_count].kind := LOOKUP;
  issued[issued_count].sector := 1;
  issued_count := issued_count + 1;
end;

-- clean the band that owns both slots
rule "clean"
  !stopped & !command.full & cleans < CLEANS
==>
begin
  command.full := true;
  command.kind := CLEAN;
  command.band := 0;
  cleans := cleans + 1;
end;

-- shorten or restore the band size
rule "set band size"
  !stopped & !command.full & configs = 0 & size_changes < SIZE_CHANGES
==>
begin
  size_changes := size_changes + 1;
  command.full := true;
  command.kind := SET_SIZE;
  command.size := 3 - firmware_size;
  firmware_size := 3 - firmware_size;
  configs := 1;
end;

-- resume once the buffer manager has ended the cancelled requests
rule "resume"
  !command.full & configs = 0 & cancel_seen & !formatter.busy & job_count = 0
==>
begin
  command.full := true;
  command.kind := RESUME;
  cancel_seen := false;
  configs := 1;
end;

-- stop the firmware while a clean is outstanding, so that a pass that cannot finish shows as a deadlock
rule "stop firmware"
  !stopped & cleans > 0
==>
begin
  stopped := true;
end;

rule "quiet"
  stopped & quiet()
==>
begin
end;

-- take one completion
rule "receive completion"
  completion.full
==>
var before: array [address_t] of boolean;
begin
  for b: address_t do before[b] := address_referenced(b); end;
  alias c: completion do
    switch c.kind
    case COMMIT:
      if issued_count = 0 | issued[0].kind != COMMIT then error "unexpected commit completion"; endif;
      mirror[slot_of(issued[0].sector)].sector := issued[0].sector;
      mirror[slot_of(issued[0].sector)].address := issued[0].address;
      retire_issued();
      if c.evicted & !(TRIM_EVICTED & issued_covers(c.sector)) then held[c.sector] := c.address; endif;
    case LOOKUP:
      if issued_count = 0 | issued[0].kind != LOOKUP then error "unexpected lookup completion"; endif;
      retire_issued();
    case CLEAN:
      if cleans = 0 then error "unexpected clean completion"; endif;
      cleans := cleans - 1;
      if cleans = 0 then
        for a: address_t do pinned[a] := false; end;
      endif;
    else
      if configs = 0 then error "unexpected config completion"; endif;
      configs := 0;
    endswitch;
  end;
  undefine completion;
  completion.full := false;
  pin_freed(before);
  collect();
end;

-- reset the core domain alone
rule "core reset"
  !stopped
==>
begin
  if pass_running() then cover "core reset in a pass" true; endif;

  -- rebuild the firmware's list from its own records
  if REBUILD_AFTER_RESET then
    for s: sector_t do
      if !isundefined(mirror[slot_of(s)].sector) & mirror[slot_of(s)].sector = s then
        held[s] := mirror[slot_of(s)].address;
      endif;
    end;
    for i: outstanding_t do
      if i < issued_count & issued[i].kind = COMMIT then held[issued[i].sector] := issued[i].address; endif;
    end;
  endif;
  undefine mirror;
  undefine issued;
  issued_count := 0;
  cleans := 0;
  configs := 0;
  firmware_size := 2;
  for a: address_t do pinned[a] := false; end;
  cancel_seen := false;

  -- reset and sweep the engine
  mark_stale();
  flush_fifos();
  undefine command;
  command.full := false;
  undefine completion;
  completion.full := false;
  undefine map;
  for slot: slot_t do map[slot].valid := false; end;
  band_size := 2;
  undefine pending;
  pending.full := false;
  undefine pass;
  phase := SEND_CANCEL;
  collect();
end;

-- reset the channel domain alone
rule "channel reset"
  !stopped
==>
begin
  flush_fifos();
  if pass_running() then
    mark_stale();
    cover "channel reset aborts a pass" true;
    if phase = MERGE then cover "channel reset in the merge" true; endif;
    undefine pass;
    phase := ABORTED;
  endif;
  collect();
end;

---------------------------------------------------------------- buffer manager and formatter

ruleset crc_ok: boolean do
  rule "send fetch beat"
    job_count > 0 & !fetch.full
  ==>
  begin
    fetch.full := true;
    fetch.sector := jobs[0].sector;
    fetch.data := media[jobs[0].address];
    fetch.data.newest := fetch.data.newest & crc_ok;
    fetch.crc_ok := crc_ok;
    fetch.stale := jobs[0].stale;
    for j: window_t do
      if j + 1 < job_count then jobs[j] := jobs[j + 1]; endif;
    end;
    job_count := job_count - 1;
    undefine jobs[job_count];
    collect();
  end;
endruleset;

rule "formatter reads sector"
  formatter.busy & formatter.next_read < formatter.stop & !receive.full & !abort
==>
var s: sector_t;
begin
  s := sector_at(formatter.band, formatter.next_read);
  receive.full := true;
  receive.status := false;
  receive.position := formatter.next_read;
  receive.data.sector := s;
  receive.data.newest := disk[s];
  receive.stale := formatter.stale;
  formatter.next_read := formatter.next_read + 1;
end;

ruleset ok: boolean do
  rule "formatter sends status"
    formatter.busy & formatter.next_read = formatter.stop & formatter.next_write = formatter.stop
    & !receive.full & !abort
  ==>
  begin
    receive.full := true;
    receive.status := true;
    receive.ok := ok;
    receive.stale := formatter.stale;
    undefine formatter;
    formatter.busy := false;
  end;
endruleset;

rule "formatter ends on abort"
  abort & formatter.busy
==>
begin
  undefine formatter;
  formatter.busy := false;
end;

rule "flush done"
  abort
==>
begin
  abort := false;
end;

---------------------------------------------------------------- engine

-- apply a commit and age every stored sequence tag by one
rule "apply commit"
  command.full & command.kind = COMMIT & !completion.full
==>
begin
  for slot: slot_t do
    if map[slot].valid then map[slot].tag := (map[slot].tag + 1) % TAGS; endif;
  end;
  if pass_running() & !isundefined(pass.count) then
    for k: window_t do
      if k < pass.count then
        pass.window[k].entry.tag := (pass.window[k].entry.tag + 1) % TAGS;
      endif;
    end;
  endif;
  alias old: map[slot_of(command.sector)] do
    completion.full := true;
    completion.kind := COMMIT;
    completion.evicted := old.valid & old.sector != command.sector;
    if completion.evicted & phase = RETIRE then cover "commit evicts an entry during retirement" true; endif;
    if completion.evicted then
      completion.sector := old.sector;
      completion.address := old.address;
    endif;
    old.valid := true;
    old.sector := command.sector;
    old.address := command.address;
    old.tag := 0;
  end;
  undefine command;
  command.full := false;
  collect();
end;

rule "apply lookup"
  command.full & command.kind = LOOKUP & !completion.full
==>
begin
  complete(LOOKUP);
  undefine command;
  command.full := false;
end;

rule "accept clean"
  command.full & command.kind = CLEAN & !completion.full & !(phase = IDLE & pending.full)
==>
begin
  if pending.full then
    complete(CLEAN);
    cover "clean completes busy" true;
  else
    pending.full := true;
    pending.band := command.band;
    pending.size := band_size;
  endif;
  undefine command;
  command.full := false;
end;

rule "accept config"
  command.full & (command.kind = SET_SIZE | command.kind = RESUME) & !completion.full
==>
begin
  if command.kind = SET_SIZE then
    band_size := command.size;
  elsif phase = WAIT_RESUME then
    phase := IDLE;
  endif;
  complete(command.kind);
  undefine command;
  command.full := false;
end;

-- start no pass while the channel side is in reset or flushing
rule "start pass"
  phase = IDLE & pending.full & !(START_AFTER_FLUSH & abort)
==>
begin
  undefine pass;
  pass.band := pending.band;
  pass.size := pending.size;
  undefine pending;
  pending.full := false;
  phase := SCAN;
end;

-- scan the bank once the port register holds nothing for it
rule "scan bank"
  phase = SCAN & !(command.full & (command.kind = COMMIT | command.kind = LOOKUP))
==>
var s: sector_t;
begin
  pass.count := 0;
  for position: position_t do
    if position < pass.size then
      s := sector_at(pass.band, position);
      if map_holds(s) then
        pass.window[pass.count].entry := map[slot_of(s)];
        pass.window[pass.count].crc_ok := true;
        pass.count := pass.count + 1;
      endif;
    endif;
  end;
  if pass.count = 0 then
    phase := DONE;
  else
    pass.requests := 0;
    phase := READ_REQUEST;
  endif;
end;

-- drop what is left of an earlier pass before the first request
rule "send band read"
  phase = READ_REQUEST & !(DRAIN_BEFORE_REQUESTS & (receive.full | fetch.full))
==>
var first: position_t;
begin
  first := position_of(pass.window[0].entry.sector);
  send_band_read(pass.band, first, pass.size - first);
  pass.position := first;
  phase := FETCH_REQUEST;
end;

rule "send cache fetch"
  phase = FETCH_REQUEST
==>
begin
  send_cache_fetch(pass.window[pass.requests].entry.sector, pass.window[pass.requests].entry.address);
  pass.requests := pass.requests + 1;
  if pass.requests = pass.count then phase := MERGE; endif;
end;

-- merge one sector
rule "merge sector"
  phase = MERGE & receive.full & !abort
  & (window_index(pass.position) = WINDOW | fetch.full)
==>
var k: window_count_t;
begin
  if receive.status then error "status word during the band read"; endif;
  if receive.stale then error "band word of an aborted pass merged"; endif;
  if receive.position != pass.position then error "band word out of order"; endif;
  k := window_index(pass.position);
  if k = WINDOW then
    write_sector(pass.position, receive.data);
  else
    if fetch.stale then error "fetch beat of an aborted pass merged"; endif;
    if fetch.sector != sector_at(pass.band, pass.position) then error "fetch beat out of order"; endif;
    write_sector(pass.position, fetch.data);
    if !fetch.crc_ok then cover "fetched sector with a bad CRC merged" true; endif;
    if !fetch.crc_ok then pass.window[k].crc_ok := false; endif;
    undefine fetch;
    fetch.full := false;
  endif;
  undefine receive;
  receive.full := false;
  if pass.position + 1 = pass.size then
    undefine pass.position;
    phase := STATUS;
  else
    pass.position := pass.position + 1;
  endif;
end;

rule "unexpected fetch beat"
  fetch.full & expects_data() & !fetch_ahead()
==>
begin
  error "fetch beat that no window extent expects";
end;

rule "unexpected band word"
  receive.full & !receive.status & phase = STATUS
==>
begin
  error "band word after the band read";
end;

rule "drop band data"
  receive.full & !abort & !expects_data()
==>
begin
  if receive.stale then cover "band word of an aborted pass dropped" true; endif;
  undefine receive;
  receive.full := false;
end;

rule "drop fetch beat"
  fetch.full & !expects_data()
==>
begin
  if fetch.stale then cover "fetch beat of an aborted pass dropped" true; endif;
  undefine fetch;
  fetch.full := false;
end;

rule "take status word"
  phase = STATUS & receive.full & receive.status & !abort
==>
begin
  if receive.stale then error "status word of an aborted pass taken"; endif;
  pass.rewrite_ok := receive.ok;
  if !receive.ok then cover "rewrite failed" true; endif;
  undefine receive;
  receive.full := false;
  pass.retire := 0;
  phase := RETIRE;
end;

-- retire one window extent through the request register
rule "retire extent"
  phase = RETIRE
==>
begin
  alias w: pass.window[pass.retire] do
    alias slot: map[slot_of(w.entry.sector)] do
      if pass.rewrite_ok & w.crc_ok & slot.valid & slot.sector = w.entry.sector
         & slot.address = w.entry.address & slot.tag = w.entry.tag then
        assert disk[slot.sector] | (command.full & command.kind = COMMIT & command.sector = slot.sector)
          "retirement of a sector that is not on the disk";
        undefine slot;
        slot.valid := false;
        cover "retirement clears a slot" true;
      endif;
    end;
  end;
  if pass.retire + 1 = pass.count then
    phase := DONE;
  else
    pass.retire := pass.retire + 1;
  endif;
  collect();
end;

rule "complete pass"
  (phase = DONE | phase = ABORTED) & !completion.full
==>
begin
  complete(CLEAN);
  undefine pass;
  if phase = DONE then phase := IDLE; else phase := SEND_CANCEL; endif;
  collect();
end;

rule "send cancel"
  phase = SEND_CANCEL
==>
begin
  send_cancel();
  phase := WAIT_RESUME;
end;

---------------------------------------------------------------- properties

invariant "no host data lost"
  forall s: sector_t do newest_somewhere(s) end;

invariant "host read returns the newest data"
  forall s: sector_t do issued_covers(s) | read_is_newest(s) end;
