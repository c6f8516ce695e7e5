-- a 4-entry ring with two banks of two rows stands in for 512 entries
const
  ENTRIES: 4;
  ROWS: 2;
  RESULTS: 2;
  BUFFER: 2;
  LATENCY_BOUND: 7;

type
  entry: 0..ENTRIES-1;
  count: 0..ENTRIES;
  bank: 0..1;
  row: 0..ROWS-1;
  resultcount: 0..RESULTS;
  resultslot: 0..RESULTS-1;
  buffercount: 0..BUFFER;
  bufferslot: 0..BUFFER-1;
  kind: enum { READ, WRITE, CONFIG_READ, SWAP };
  age: 0..LATENCY_BOUND+1;

  tracked: record
    kind: kind;
    complete: boolean;
    awaiting: boolean;
    answered: boolean;
    written: boolean;
    location_bank: bank;
    location_row: row;
    token: boolean;
  end;

  stored: record
    used: boolean;
    owner: entry;
    token: boolean;
  end;

  answer: record
    owner: entry;
    data: boolean;
  end;

var
  ring: array [entry] of tracked;
  head: entry;
  used: count;
  issue: entry;
  issued: count;
  data: array [bank] of array [row] of stored;
  results: array [resultslot] of answer;
  results_used: resultcount;

  -- response pipeline registers
  receive_valid: boolean;
  receive_entry: entry;
  syndrome_valid: boolean;
  syndrome_entry: entry;

  -- retirement stages
  address_valid: boolean;
  address_entry: entry;
  output_valid: boolean;
  output: answer;
  buffer: array [bufferslot] of answer;
  buffer_used: buffercount;
  response_valid: boolean;
  response: answer;

  ingress_valid: boolean;
  ingress_kind: kind;
  alloc_token: array [entry] of boolean;
  next_answer: entry;

  -- latency watch on one in-order response
  watch_valid: boolean;
  watch_entry: entry;
  watch_age: age;

function slot(offset: count): entry;
begin
  return (head + offset) % ENTRIES;
end;

function rows_free(b: bank): 0..ROWS;
var n: 0..ROWS;
begin
  n := 0;
  for r: row do
    if !data[b][r].used then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function lowest_free(b: bank): row;
begin
  for r: row do
    if !data[b][r].used then
      return r;
    endif;
  endfor;
  error "no free row";
end;

-- every entry ahead of e is issued or has its response one or two stages ahead
function in_step(e: entry): boolean;
var i: entry;
begin
  if issued >= used then
    return false;
  endif;
  i := issue;
  while i != e do
    if !(receive_valid & receive_entry = i) & !(syndrome_valid & syndrome_entry = i) then
      return false;
    endif;
    i := (i + 1) % ENTRIES;
  endwhile;
  return true;
end;

function pipeline_empty(): boolean;
begin
  return used = 0 & !receive_valid & !syndrome_valid & !address_valid & !output_valid
    & buffer_used = 0 & !response_valid;
end;

procedure push_buffer(a: answer);
begin
  assert buffer_used < BUFFER "retire buffer overflow";
  buffer[buffer_used] := a;
  buffer_used := buffer_used + 1;
end;

procedure pop_buffer();
begin
  for i: bufferslot do
    if i + 1 < BUFFER then
      buffer[i] := buffer[i + 1];
    else
      undefine buffer[i];
    endif;
  endfor;
  buffer_used := buffer_used - 1;
end;

procedure pop_results();
begin
  for i: resultslot do
    if i + 1 < RESULTS then
      results[i] := results[i + 1];
    else
      undefine results[i];
    endif;
  endfor;
  results_used := results_used - 1;
end;

startstate
begin
  undefine ring;
  undefine data;
  undefine results;
  undefine buffer;
  undefine output;
  undefine response;
  undefine receive_entry;
  undefine syndrome_entry;
  undefine address_entry;
  undefine ingress_kind;
  undefine watch_entry;
  undefine watch_age;
  for b: bank do
    for r: row do
      data[b][r].used := false;
    endfor;
  endfor;
  for e: entry do
    alloc_token[e] := false;
  endfor;
  head := 0;
  used := 0;
  issue := 0;
  issued := 0;
  results_used := 0;
  receive_valid := false;
  syndrome_valid := false;
  address_valid := false;
  output_valid := false;
  buffer_used := 0;
  response_valid := false;
  ingress_valid := false;
  next_answer := 0;
  watch_valid := false;
end;

-- one firing is one core clock edge, with the environment's choices as parameters
ruleset arrival: 0..ENTRIES; ready: boolean; request: 0..4 do
  rule "core clock edge"
    (arrival = ENTRIES
     | !isundefined(ring[arrival].kind) & ring[arrival].awaiting
       & !(receive_valid & receive_entry = arrival)
       & !(syndrome_valid & syndrome_entry = arrival))
    & (request = 4 | !ingress_valid)
  ==>
  var
    read_bank: bank;
    read_blocks: boolean;
    write_bank: bank;
    write_row: row;
    read_done: boolean;
    buffer_after: buffercount;
    in_flight: 0..2;
    head_complete: boolean;
    a: answer;
    e: entry;
    watch_new: boolean;
  begin
    watch_new := arrival < ENTRIES & ready & !watch_valid & in_step(arrival);

    -- latency watch
    if watch_valid then
      if !ready then
        watch_valid := false;
        undefine watch_entry;
        undefine watch_age;
      else
        watch_age := watch_age + 1;
        assert watch_age <= LATENCY_BOUND "response at the head answered late";
      endif;
    endif;

    -- response register and transfer
    if response_valid & ready then
      assert response.owner = next_answer "response out of order";
      next_answer := (next_answer + 1) % ENTRIES;
      response_valid := false;
      undefine response;
    endif;
    if !response_valid & buffer_used > 0 then
      response := buffer[0];
      response_valid := true;
      pop_buffer();
      if watch_valid & response.owner = watch_entry then
        watch_valid := false;
        undefine watch_entry;
        undefine watch_age;
      endif;
    endif;

    -- retire buffer load from the read output
    if output_valid then
      push_buffer(output);
      output_valid := false;
      undefine output;
    endif;

    -- data write and the read that it can push back
    read_blocks := false;
    if syndrome_valid & ring[syndrome_entry].kind = READ then
      if address_valid & ring[address_entry].kind = READ then
        read_bank := ring[address_entry].location_bank;
        write_bank := 1 - read_bank;
        if rows_free(write_bank) = 0 then
          write_bank := read_bank;
          read_blocks := true;
        endif;
      else
        write_bank := rows_free(0) > 0 ? 0 : 1;
      endif;
      assert rows_free(write_bank) > 0 "no free row for a response";
      write_row := lowest_free(write_bank);
      assert !data[write_bank][write_row].used "row used twice";
      data[write_bank][write_row].used := true;
      data[write_bank][write_row].owner := syndrome_entry;
      data[write_bank][write_row].token := ring[syndrome_entry].token;
      ring[syndrome_entry].written := true;
      ring[syndrome_entry].location_bank := write_bank;
      ring[syndrome_entry].location_row := write_row;
    endif;

    -- the bound excludes a read pushed back by a write to a full bank
    if read_blocks & watch_valid then
      watch_valid := false;
      undefine watch_entry;
      undefine watch_age;
    endif;

    -- data and metadata read of the issued entry
    read_done := false;
    if address_valid & !read_blocks then
      e := address_entry;
      a.owner := e;
      assert !(syndrome_valid & ring[syndrome_entry].kind = READ & ring[e].kind = READ
               & ring[e].location_bank = write_bank) "bank read and written in one cycle";
      switch ring[e].kind
      case READ:
        assert ring[e].written "read of a row never written";
        assert data[ring[e].location_bank][ring[e].location_row].owner = e "row holds another entry";
        a.data := data[ring[e].location_bank][ring[e].location_row].token;
        data[ring[e].location_bank][ring[e].location_row].used := false;
        undefine data[ring[e].location_bank][ring[e].location_row].owner;
        undefine data[ring[e].location_bank][ring[e].location_row].token;
      case CONFIG_READ:
        assert results_used > 0 & results[0].owner = e "local result out of order";
        a.data := results[0].data;
        pop_results();
      else
        a.data := ring[e].token;
      endswitch;
      assert a.data = ring[e].token "response with the wrong data";
      ring[e].answered := true;
      output := a;
      output_valid := true;
      address_valid := false;
      undefine address_entry;
      read_done := true;
    endif;

    -- head check, which also sees the entry written in this cycle
    buffer_after := buffer_used;
    in_flight := (output_valid ? 1 : 0) + (address_valid ? 1 : 0);
    head_complete := issued < used
      & (ring[issue].complete | syndrome_valid & syndrome_entry = issue);
    if head_complete & !address_valid & buffer_after + in_flight < BUFFER then
      address_valid := true;
      address_entry := issue;
      issue := (issue + 1) % ENTRIES;
      issued := issued + 1;
    endif;

    -- free retired entries in order
    while used > 0 & ring[head].answered & !(address_valid & address_entry = head)
          & !(output_valid & output.owner = head) do
      undefine ring[head];
      head := (head + 1) % ENTRIES;
      used := used - 1;
      issued := issued - 1;
    endwhile;

    -- completion set with the write
    if syndrome_valid then
      ring[syndrome_entry].complete := true;
      ring[syndrome_entry].awaiting := false;
    endif;

    -- receive and syndrome registers
    syndrome_valid := receive_valid;
    if receive_valid then
      syndrome_entry := receive_entry;
    else
      undefine syndrome_entry;
    endif;
    if arrival < ENTRIES then
      receive_valid := true;
      receive_entry := arrival;
      if watch_new then
        watch_valid := true;
        watch_entry := arrival;
        watch_age := 0;
      endif;
    else
      receive_valid := false;
      undefine receive_entry;
    endif;

    -- admission and allocation
    if ingress_valid & used < ENTRIES
       & (ingress_kind != CONFIG_READ | results_used < RESULTS)
       & (ingress_kind != SWAP | pipeline_empty()) then
      e := slot(used);
      alloc_token[e] := !alloc_token[e];
      ring[e].kind := ingress_kind;
      ring[e].token := alloc_token[e];
      ring[e].answered := false;
      ring[e].written := false;
      undefine ring[e].location_bank;
      undefine ring[e].location_row;
      if ingress_kind = READ | ingress_kind = WRITE then
        ring[e].complete := false;
        ring[e].awaiting := true;
      else
        ring[e].complete := true;
        ring[e].awaiting := false;
      endif;
      if ingress_kind = CONFIG_READ then
        results[results_used].owner := e;
        results[results_used].data := alloc_token[e];
        results_used := results_used + 1;
      endif;
      used := used + 1;
      ingress_valid := false;
      undefine ingress_kind;
    endif;
    if request < 4 & !ingress_valid then
      ingress_valid := true;
      switch request
      case 0: ingress_kind := READ;
      case 1: ingress_kind := WRITE;
      case 2: ingress_kind := CONFIG_READ;
      else ingress_kind := SWAP;
      endswitch;
    endif;
  end;
endruleset;

invariant "rows in use match written reads"
  forall b: bank do forall r: row do
    data[b][r].used -> (ring[data[b][r].owner].kind = READ & ring[data[b][r].owner].written
                        & ring[data[b][r].owner].location_bank = b
                        & ring[data[b][r].owner].location_row = r)
  endforall endforall;

invariant "every written read holds its row"
  forall e: entry do
    (!isundefined(ring[e].kind) & ring[e].written & !ring[e].answered)
      -> data[ring[e].location_bank][ring[e].location_row].used
  endforall;

liveness "tracker drains"
  pipeline_empty();
