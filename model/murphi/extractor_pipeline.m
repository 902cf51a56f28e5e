const
  WORDS : 3;                                -- payload words of a cell, 12 in the design

  -- SWITCHES (all true is the design)
  SERVE_FROM_SAVE_BUFFER : true;
  STATE_WORD_FIRST : true;
  DROP_SAVE_ON_INVALIDATE : true;
  DROP_READS_ON_RESET : true;
  CROSSING_RESETS : true;                   -- false leaves the crossing reset out

type
  conn_t : scalarset(2);
  buffer_t : scalarset(2);
  word_t : 1..WORDS;
  count_t : 0..WORDS;
  address_t : 0..WORDS;                     -- word 0 is the state word
  sequence_t : 0..3;
  value_t : enum { EMPTY, CURRENT, STALE, PENDING };  -- a copy against the connection's state
  source_t : enum { FROM_LIVE, FROM_SAVE, FROM_STORE };
  role_t : enum { FREE, FILL, DONE, RESERVED };
  event_t : enum { QUIET, FINISH, START, FINISH_START };
  words_t : array [word_t] of value_t;

  slot_t : record
    full : boolean;
    word : address_t;
  end;

  read_t : record
    full : boolean;
    conn : conn_t;
    address : address_t;
    buffer : buffer_t;
    value : value_t;
    held : count_t;
    dropped : boolean;
  end;

  header_t : record
    active : boolean;
    conn : conn_t;
    source : source_t;
    age : 0..2;
    state : value_t;
    held : count_t;
    buffer : buffer_t;                      -- reserved for the incoming partial minicell
  end;

  reload_t : record
    active : boolean;
    conn : conn_t;
    buffer : buffer_t;
    next : word_t;
  end;

  save_t : record
    busy : boolean;
    conn : conn_t;
    state : value_t;
    held : count_t;
    words : words_t;
    written : count_t;
  end;

  live_t : record
    present : boolean;
    conn : conn_t;
    state : value_t;
    held : count_t;
    dirty : boolean;                        -- the pending save
    in_cell : boolean;
    dropping : boolean;
    open : boolean;                         -- a minicell is being assembled
    reloaded : boolean;                     -- and it came with the saved state
    fill : buffer_t;
  end;

  assembly_t : record
    role : role_t;
    conn : conn_t;
    expect : count_t;                       -- reload words still accepted
    words : words_t;
    sequence : sequence_t;
  end;

var
  -- REFERENCE
  reference : array [conn_t] of value_t;
  next_done : sequence_t;
  next_sent : sequence_t;

  -- FIFO AND PIPELINE
  fifo_word : address_t;
  refill : 0..WORDS + 1;                    -- cycles before the FIFO can present a cell again
  slots : array [1..2] of slot_t;           -- 1 is the delay register, 2 the parser
  header : header_t;

  -- PARTIAL-MINICELL STORE
  valid : array [conn_t] of boolean;
  store_state : array [conn_t] of value_t;
  store_held : array [conn_t] of count_t;
  store_words : array [conn_t] of words_t;
  reads : array [1..2] of read_t;           -- port 1 read latency
  reload : reload_t;

  -- STATE REGISTERS AND BUFFERS
  save : save_t;
  live : live_t;
  assembly : array [buffer_t] of assembly_t;
  queue : array [0..1] of buffer_t;
  queue_count : 0..2;

  -- CYCLE INPUTS
  in_header : boolean;
  in_header_conn : conn_t;
  in_write : boolean;
  in_write_conn : conn_t;

-- HELPERS

function Correct(v : value_t; c : conn_t) : boolean;
begin
  if reference[c] = EMPTY then
    return v = EMPTY;
  endif;
  return v = CURRENT;
end;

procedure CheckWords(var words : words_t; held : count_t);
begin
  for k : word_t do
    if k <= held then
      if isundefined(words[k]) then
        error "data: partial minicell word missing";
      endif;
      if words[k] = PENDING then
        error "data: partial minicell word used before its reload arrived";
      endif;
      if words[k] != CURRENT then
        error "data: stale partial minicell word";
      endif;
    endif;
  endfor;
end;

procedure Age(var v : value_t);
begin
  if !isundefined(v) then
    if v = CURRENT | v = EMPTY then
      v := STALE;
    endif;
  endif;
end;

procedure Free(b : buffer_t);
begin
  assembly[b].role := FREE;
  undefine assembly[b].conn;
  undefine assembly[b].expect;
  undefine assembly[b].words;
  undefine assembly[b].sequence;
end;

function FreeBuffer() : boolean;
begin
  return exists b : buffer_t do assembly[b].role = FREE endexists;
end;

function ReloadPending() : boolean;
begin
  if !live.open | !live.reloaded then
    return false;
  endif;
  return exists k : word_t do
    k <= live.held & assembly[live.fill].words[k] = PENDING
  endexists;
end;

function Parsing() : boolean;
begin
  return slots[2].full & slots[2].word != 0 & live.present & live.in_cell & !live.dropping;
end;

function Stalls(event : event_t) : boolean;
begin
  if !Parsing() then
    return false;
  endif;
  if (event = START | event = FINISH_START) & !FreeBuffer() then
    return true;
  endif;
  if (event = FINISH | event = FINISH_START) & ReloadPending() then
    return true;
  endif;
  return false;
end;

-- Every copy of a connection's state other than the live one becomes stale
-- when the live state changes or the connection is invalidated.
procedure Outdate(c : conn_t);
begin
  Age(store_state[c]);
  for k : word_t do
    Age(store_words[c][k]);
  endfor;
  if !isundefined(save.conn) then
    if save.conn = c then
      Age(save.state);
      for k : word_t do
        Age(save.words[k]);
      endfor;
    endif;
  endif;
  if header.active then
    if header.conn = c & header.source != FROM_LIVE then
      Age(header.state);
      for k : word_t do
        Age(assembly[header.buffer].words[k]);
      endfor;
    endif;
  endif;
  for i : 1..2 do
    if reads[i].full then
      if reads[i].conn = c then
        Age(reads[i].value);
      endif;
    endif;
  endfor;
end;

-- INVALIDATION

procedure Invalidate(c : conn_t; drop_reads : boolean);
begin
  Outdate(c);
  reference[c] := EMPTY;
  valid[c] := false;

  if live.present then
    if live.conn = c then
      live.state := EMPTY;
      live.held := 0;
      live.dirty := false;
      if live.open then
        Free(live.fill);
      endif;
      live.open := false;
      live.reloaded := false;
      undefine live.fill;
      live.dropping := live.in_cell;
    endif;
  endif;

  if header.active then
    if header.conn = c & header.source != FROM_LIVE then
      header.state := EMPTY;
      header.held := 0;
      assembly[header.buffer].expect := 0;
      undefine assembly[header.buffer].words;
    endif;
  endif;

  if drop_reads then
    for i : 1..2 do
      if reads[i].full then
        if reads[i].conn = c then
          reads[i].dropped := true;
        endif;
      endif;
    endfor;
    if reload.active then
      if reload.conn = c then
        reload.active := false;
        undefine reload.conn;
        undefine reload.buffer;
        undefine reload.next;
      endif;
    endif;
  endif;

  if save.busy & DROP_SAVE_ON_INVALIDATE then
    if save.conn = c then
      save.busy := false;
      undefine save.written;
    endif;
  endif;
end;

procedure CrossingReset();
begin
  refill := WORDS + 1;
  for c : conn_t do
    Invalidate(c, DROP_READS_ON_RESET);
  endfor;

  fifo_word := 0;
  for i : 1..2 do
    slots[i].full := false;
    undefine slots[i].word;
  endfor;
  if header.active then
    if header.source != FROM_LIVE then
      Free(header.buffer);
    endif;
  endif;
  header.active := false;
  undefine header.conn;
  undefine header.source;
  undefine header.age;
  undefine header.state;
  undefine header.held;
  undefine header.buffer;

  live.present := false;
  undefine live.conn;
  undefine live.state;
  undefine live.held;
  undefine live.dirty;
  undefine live.in_cell;
  undefine live.dropping;
  undefine live.open;
  undefine live.reloaded;
  undefine live.fill;
end;

-- PORT 1 DATA

procedure Deliver(r : read_t);
var
  b : buffer_t;
begin
  if r.dropped then
    return;
  endif;

  if r.address = 0 then
    if !header.active then
      error "state word arrives with no header waiting";
    endif;
    if header.conn != r.conn | header.source != FROM_STORE | header.state != PENDING then
      error "state word arrives with no header waiting";
    endif;
    header.state := r.value;
    header.held := r.held;
    b := header.buffer;
    assembly[b].expect := r.held;
    for k : word_t do
      if k <= r.held then
        assembly[b].words[k] := PENDING;
      endif;
    endfor;
    return;
  endif;

  -- Words past the saved length are read anyway and dropped here.
  b := r.buffer;
  if assembly[b].role = FREE | assembly[b].role = DONE then
    return;
  endif;
  if r.address > assembly[b].expect then
    return;
  endif;
  if assembly[b].conn != r.conn then
    error "reload word arrives for a buffer of another connection";
  endif;
  if assembly[b].words[r.address] != PENDING then
    error "reload word arrives twice";
  endif;
  assembly[b].words[r.address] := r.value;
end;

procedure IssueRead(c : conn_t; address : address_t; b : buffer_t);
begin
  if reads[1].full then
    error "two reads on port 1 in one cycle";
  endif;
  reads[1].full := true;
  reads[1].conn := c;
  reads[1].address := address;
  reads[1].dropped := false;
  if address = 0 then
    undefine reads[1].buffer;
    if valid[c] then
      if isundefined(store_state[c]) then
        reads[1].value := STALE;
        reads[1].held := 0;
      else
        reads[1].value := store_state[c];
        reads[1].held := store_held[c];
      endif;
    else
      reads[1].value := EMPTY;
      reads[1].held := 0;
    endif;
  else
    reads[1].buffer := b;
    undefine reads[1].held;
    if isundefined(store_words[c][address]) then
      reads[1].value := STALE;
    else
      reads[1].value := store_words[c][address];
    endif;
  endif;
end;

-- ONE CYCLE

procedure Cycle(event : event_t; partial : count_t; drain : boolean; reset : boolean);
var
  advance : boolean;
  busy_at_start : boolean;
  save_conn_at_start : conn_t;
  live_present_at_start : boolean;
  live_conn_at_start : conn_t;
  queue_at_start : 0..2;
  writing : boolean;
  write_conn : conn_t;
  write_address : address_t;
  write_value : value_t;
  write_held : count_t;
  write_last : boolean;
  c : conn_t;
  b : buffer_t;
  source : source_t;
  popped : slot_t;
begin
  advance := !Stalls(event);
  cover "the parser waits for a free assembly buffer"
    Parsing() & (event = START | event = FINISH_START) & !FreeBuffer();
  cover "the parser waits for a reload"
    Parsing() & (event = FINISH | event = FINISH_START) & ReloadPending();
  busy_at_start := save.busy;
  if save.busy then
    save_conn_at_start := save.conn;
  endif;
  live_present_at_start := live.present;
  if live.present then
    live_conn_at_start := live.conn;
  endif;
  queue_at_start := queue_count;

  -- SAVE WRITE ON PORT 0
  writing := save.busy;
  if writing then
    write_conn := save.conn;
    write_held := save.held;
    write_last := save.written = save.held;
    if STATE_WORD_FIRST then
      write_address := save.written;
    elsif write_last then
      write_address := 0;
    else
      write_address := save.written + 1;
    endif;
    if write_address = 0 then
      write_value := save.state;
    else
      write_value := save.words[write_address];
    endif;
    if write_last then
      save.busy := false;
      undefine save.written;
    else
      save.written := save.written + 1;
    endif;
  endif;

  -- PORT 1 DATA AND SAVE BUFFER SERVICE
  if reads[2].full then
    Deliver(reads[2]);
  endif;
  reads[2] := reads[1];
  reads[1].full := false;
  undefine reads[1].conn;
  undefine reads[1].address;
  undefine reads[1].buffer;
  undefine reads[1].value;
  undefine reads[1].held;
  undefine reads[1].dropped;

  if header.active then
    if header.source = FROM_SAVE & header.age = 2 & header.state = PENDING then
      if isundefined(save.conn) then
        error "save buffer emptied before the header took its copy";
      endif;
      if save.conn != header.conn then
        error "save buffer holds another connection";
      endif;
      cover "a header is served from the save buffer" true;
      cover "a save buffer copy after the save has finished" !save.busy;
      header.state := save.state;
      header.held := save.held;
      b := header.buffer;
      assembly[b].expect := 0;
      for k : word_t do
        if k <= save.held then
          assembly[b].words[k] := save.words[k];
        endif;
      endfor;
    endif;
  endif;

  -- PARSER STAGE
  if advance & slots[2].full then
    if slots[2].word = 0 then
      -- header: the cell's state is loaded here
      if !header.active then
        error "header in the parser with no state selected";
      endif;
      c := header.conn;
      cover "a header reaches the parser two cycles after leaving the FIFO" header.age = 2;
      if header.source = FROM_LIVE then
        if !live.present then
          error "live state missing for a bypassed header";
        endif;
        if live.conn != c then
          error "live state belongs to another connection";
        endif;
        if !Correct(live.state, c) then
          error "data: cell starts from a stale live state";
        endif;
        cover "a header is served from the live state" true;
        live.in_cell := true;
        live.dropping := false;
      else
        if header.state = PENDING then
          error "header in the parser before its state arrived";
        endif;
        if live.present then
          if live.dirty then
            if save.busy then
              error "eviction while the save buffer is busy";
            endif;
            if live.open then
              CheckWords(assembly[live.fill].words, live.held);
            endif;
            cover "an eviction in the cycle of the last save write" writing;
            save.busy := true;
            save.conn := live.conn;
            save.state := live.state;
            save.held := live.held;
            save.written := 0;
            undefine save.words;
            if live.open then
              for k : word_t do
                if k <= live.held then
                  save.words[k] := assembly[live.fill].words[k];
                endif;
              endfor;
            endif;
          elsif live.open then
            error "open minicell with no pending save";
          endif;
          if live.open then
            Free(live.fill);
          endif;
        endif;
        if !Correct(header.state, c) then
          error "data: cell starts from a stale stored state";
        endif;
        live.present := true;
        live.conn := c;
        live.state := header.state;
        live.held := header.held;
        live.dirty := false;
        live.in_cell := true;
        live.dropping := false;
        if header.held > 0 then
          live.open := true;
          live.reloaded := true;
          live.fill := header.buffer;
          assembly[header.buffer].role := FILL;
        else
          live.open := false;
          live.reloaded := false;
          undefine live.fill;
          Free(header.buffer);
        endif;
      endif;
      header.active := false;
      undefine header.conn;
      undefine header.source;
      undefine header.age;
      undefine header.state;
      undefine header.held;
      undefine header.buffer;
    else
      -- payload word
      if !live.present then
        error "payload word with no cell in the parser";
      endif;
      if !live.in_cell then
        error "payload word with no cell in the parser";
      endif;
      c := live.conn;
      if !live.dropping then
        if event = FINISH | event = FINISH_START then
          if live.reloaded then
            CheckWords(assembly[live.fill].words, live.held);
          endif;
          b := live.fill;
          assembly[b].role := DONE;
          undefine assembly[b].expect;
          undefine assembly[b].words;
          assembly[b].sequence := next_done;
          next_done := (next_done + 1) % 4;
          queue[queue_count] := b;
          queue_count := queue_count + 1;
          live.open := false;
          live.reloaded := false;
          undefine live.fill;
        endif;
        if event = START | event = FINISH_START then
          for f : buffer_t do
            if assembly[f].role = FREE & !live.open then
              assembly[f].role := FILL;
              assembly[f].conn := c;
              assembly[f].expect := 0;
              undefine assembly[f].words;
              live.open := true;
              live.reloaded := false;
              live.fill := f;
            endif;
          endfor;
        endif;
      endif;
      if slots[2].word = WORDS then
        -- end of the cell: the live state is the connection's new state
        if live.dropping then
          live.dropping := false;
        else
          Outdate(c);
          reference[c] := CURRENT;
          live.state := CURRENT;
          live.dirty := true;
          if live.open then
            for k : word_t do
              if k <= partial then
                if !live.reloaded | k > live.held then
                  assembly[live.fill].words[k] := CURRENT;
                endif;
              endif;
            endfor;
            live.held := partial;
          else
            live.held := 0;
          endif;
        endif;
        live.in_cell := false;
      endif;
    endif;
  endif;

  -- FIFO POP AND STATE READ
  popped.full := false;
  undefine popped.word;
  if advance then
    if fifo_word = 0 then
      if in_header then
        c := in_header_conn;
        if live_present_at_start & live_conn_at_start = c then
          source := FROM_LIVE;
        elsif SERVE_FROM_SAVE_BUFFER & busy_at_start & save_conn_at_start = c then
          source := FROM_SAVE;
        else
          source := FROM_STORE;
        endif;
        cover "a header waits for a free assembly buffer" source != FROM_LIVE & !FreeBuffer();
        if source = FROM_LIVE | FreeBuffer() then
          if header.active then
            error "header leaves the FIFO while the last one is still selecting its state";
          endif;
          header.active := true;
          header.conn := c;
          header.source := source;
          header.age := 0;
          if source = FROM_LIVE then
            undefine header.state;
            undefine header.held;
            undefine header.buffer;
          else
            header.state := PENDING;
            undefine header.held;
            undefine header.buffer;
            for f : buffer_t do
              if assembly[f].role = FREE & isundefined(header.buffer) then
                header.buffer := f;
              endif;
            endfor;
            b := header.buffer;
            assembly[b].role := RESERVED;
            assembly[b].conn := c;
            assembly[b].expect := 0;
            undefine assembly[b].words;
          endif;
          if source = FROM_STORE then
            if writing & write_conn = c & write_address = 0 then
              error "read and write of one store address in one cycle";
            endif;
            IssueRead(c, 0, header.buffer);
          endif;
          popped.full := true;
          popped.word := 0;
          fifo_word := 1;
        endif;
      endif;
    else
      popped.full := true;
      popped.word := fifo_word;
      if fifo_word = WORDS then
        fifo_word := 0;
      else
        fifo_word := fifo_word + 1;
      endif;
    endif;
  endif;

  -- RELOAD READS, ONE WORD A CYCLE AFTER THE STATE WORD
  if reload.active then
    if writing & write_conn = reload.conn & write_address = reload.next then
      error "read and write of one store address in one cycle";
    endif;
    IssueRead(reload.conn, reload.next, reload.buffer);
    if reload.next = WORDS then
      reload.active := false;
      undefine reload.conn;
      undefine reload.buffer;
      undefine reload.next;
    else
      reload.next := reload.next + 1;
    endif;
  endif;
  if popped.full & popped.word = 0 & header.source = FROM_STORE then
    reload.active := true;
    reload.conn := header.conn;
    reload.buffer := header.buffer;
    reload.next := 1;
  endif;

  -- SAVE WRITE LANDS
  if writing then
    if write_address = 0 then
      store_state[write_conn] := write_value;
      store_held[write_conn] := write_held;
    else
      store_words[write_conn][write_address] := write_value;
    endif;
    if write_last then
      valid[write_conn] := true;
      for k : word_t do
        if k > write_held then
          undefine store_words[write_conn][k];
        endif;
      endfor;
    endif;
  endif;

  -- PIPELINE SHIFT
  if advance then
    slots[2] := slots[1];
    slots[1] := popped;
  endif;

  -- MINICELL OUTPUT
  if drain & queue_at_start > 0 then
    b := queue[0];
    if assembly[b].role != DONE then
      error "output takes a buffer that holds no finished minicell";
    endif;
    if assembly[b].sequence != next_sent then
      error "order: minicells leave out of order";
    endif;
    next_sent := (next_sent + 1) % 4;
    Free(b);
    if queue_count = 2 then
      queue[0] := queue[1];
    else
      undefine queue[0];
    endif;
    undefine queue[1];
    queue_count := queue_count - 1;
  endif;

  -- INVALIDATION, AFTER EVERY OTHER EVENT OF THE CYCLE
  if in_write then
    cover "a CONN_CFG write during a save of that connection"
      save.busy & save.conn = in_write_conn;
    cover "a CONN_CFG write to the connection in the parser"
      live.present & live.conn = in_write_conn & live.in_cell;
    cover "a CONN_CFG write while its state read is in flight"
      header.active & header.conn = in_write_conn & header.source != FROM_LIVE
      & header.state = PENDING;
    Invalidate(in_write_conn, true);
  endif;
  if reset then
    cover "a crossing reset with a store read in flight"
      reads[1].full | reads[2].full | reload.active;
    cover "a crossing reset during a save" save.busy;
    CrossingReset();
  endif;

  -- TIDY
  if refill > 0 & !reset then
    refill := refill - 1;
  endif;
  if header.active then
    if header.age < 2 then
      header.age := header.age + 1;
    endif;
  endif;
  if !save.busy then
    if !(header.active & header.source = FROM_SAVE) then
      undefine save;
      save.busy := false;
    elsif header.state != PENDING then
      undefine save;
      save.busy := false;
    endif;
  endif;
  for c2 : conn_t do
    if !valid[c2] & !(save.busy & save.conn = c2) then
      undefine store_state[c2];
      undefine store_held[c2];
      undefine store_words[c2];
    endif;
  endfor;
  undefine in_header;
  undefine in_header_conn;
  undefine in_write;
  undefine in_write_conn;
end;

-- INPUT CHOICES
-- One rule firing is one clk_core cycle. The parser's event for a word is
-- chosen again after a stall, which only adds behaviours.

function Admissible(event : event_t; partial : count_t; drain : boolean; reset : boolean) : boolean;
var
  open_after : boolean;
begin
  if drain & queue_count = 0 then
    return false;
  endif;
  if !CROSSING_RESETS & reset then
    return false;
  endif;
  if !Parsing() then
    return event = QUIET & partial = 0;
  endif;
  if (event = FINISH | event = FINISH_START) & !live.open then
    return false;
  endif;
  if event = START & live.open then
    return false;
  endif;
  if slots[2].word != WORDS | Stalls(event) then
    return partial = 0;
  endif;
  open_after := event = START | event = FINISH_START | (event = QUIET & live.open);
  if !open_after then
    return partial = 0;
  endif;
  if event = QUIET & live.reloaded then
    return partial >= live.held;
  endif;
  return partial >= 1;
end;

startstate "reset"
begin
  undefine reference;
  for c : conn_t do
    reference[c] := EMPTY;
    valid[c] := false;
  endfor;
  next_done := 0;
  next_sent := 0;
  fifo_word := 0;
  refill := 0;
  undefine slots;
  slots[1].full := false;
  slots[2].full := false;
  undefine header;
  header.active := false;
  undefine store_state;
  undefine store_held;
  undefine store_words;
  undefine reads;
  reads[1].full := false;
  reads[2].full := false;
  undefine reload;
  reload.active := false;
  undefine save;
  save.busy := false;
  undefine live;
  live.present := false;
  undefine assembly;
  for b : buffer_t do
    assembly[b].role := FREE;
  endfor;
  undefine queue;
  queue_count := 0;
  undefine in_header;
  undefine in_header_conn;
  undefine in_write;
  undefine in_write_conn;
end;

ruleset event : event_t; partial : count_t; drain : boolean; reset : boolean do

  rule "cycle"
    Admissible(event, partial, drain, reset)
  ==>
  begin
    in_header := false;
    in_write := false;
    Cycle(event, partial, drain, reset);
  end;

  ruleset c : conn_t do

    rule "cycle with a header"
      fifo_word = 0 & refill = 0 & Admissible(event, partial, drain, reset)
    ==>
    begin
      in_header := true;
      in_header_conn := c;
      in_write := false;
      Cycle(event, partial, drain, reset);
    end;

    rule "cycle with a CONN_CFG write"
      Admissible(event, partial, drain, reset)
    ==>
    begin
      in_header := false;
      in_write := true;
      in_write_conn := c;
      Cycle(event, partial, drain, reset);
    end;

    ruleset d : conn_t do
      rule "cycle with a header and a CONN_CFG write"
        fifo_word = 0 & refill = 0 & Admissible(event, partial, drain, reset)
      ==>
      begin
        in_header := true;
        in_header_conn := c;
        in_write := true;
        in_write_conn := d;
        Cycle(event, partial, drain, reset);
      end;
    endruleset;

  endruleset;

endruleset;

-- PROPERTIES

invariant "ownership: a live connection has no save in flight"
  !(live.present & save.busy & live.conn = save.conn);

invariant "ownership: every buffer has one user"
  forall b : buffer_t do
    (assembly[b].role = FILL -> live.present & live.open & live.fill = b)
    & (assembly[b].role = RESERVED -> header.active & header.source != FROM_LIVE & header.buffer = b)
  endforall;

function OwnerCorrect(c : conn_t) : boolean;
begin
  if live.present then
    if live.conn = c then
      return Correct(live.state, c);
    endif;
  endif;
  if save.busy then
    if save.conn = c then
      if !Correct(save.state, c) then
        return false;
      endif;
      return forall k : word_t do k > save.held | save.words[k] = CURRENT endforall;
    endif;
  endif;
  if valid[c] then
    if isundefined(store_state[c]) | isundefined(store_held[c]) then
      return false;
    endif;
    if !Correct(store_state[c], c) then
      return false;
    endif;
    return forall k : word_t do
      k > store_held[c] | (!isundefined(store_words[c][k]) & store_words[c][k] = CURRENT)
    endforall;
  endif;
  return reference[c] = EMPTY;
end;

invariant "ownership and data: the owner of each state holds its current value"
  forall c : conn_t do OwnerCorrect(c) endforall;

liveness "deadlock: the pipeline can always drain"
  fifo_word = 0 & !slots[1].full & !slots[2].full & !header.active & !save.busy
  & !reads[1].full & !reads[2].full & !reload.active & queue_count = 0;
