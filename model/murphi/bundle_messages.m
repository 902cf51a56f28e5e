const
  BUNDLES : 3;
  PAGES : 4;                                -- 128 in the design
  PACKET_PAGES : 2;                         -- 512 bytes in 8 pages in the design
  RESERVE : BUNDLES + 1;                    -- BUNDLES + 8 in the design
  QUEUE_RULE : 1;                           -- 8 in the design
  OLD_RESERVE : 1;                          -- 8 in the design

  -- SWITCHES (the design is NEEDY_RULE false, RR_EVERY_GRANT true)
  NEEDY_RULE : false;
  TIMERS : true;
  RR_EVERY_GRANT : true;

type
  bundle_t : 0..BUNDLES-1;
  page_t : scalarset(PAGES);
  pages_t : 0..PAGES;
  packet_pages_t : 0..PACKET_PAGES;
  depth_t : 0..PAGES;
  kind_t : enum { SAME_PAGE, NEW_PAGE, FILLS };
  reason_t : enum { BY_SIZE, BY_POOL, BY_TIMER };

  packet_t : record
    first : page_t;
    pages : packet_pages_t;
    parity : boolean;
  end;

  open_t : record
    pages : packet_pages_t;                 -- 0: no open packet
    first : page_t;
    last : page_t;
    generation : boolean;
  end;

  minicell_t : record
    present : boolean;
    bundle : bundle_t;
    kind : kind_t;
    decided : boolean;
    need : 0..1;
  end;

  builder_t : record
    reading : boolean;
    bundle : bundle_t;
    page : page_t;
    left : packet_pages_t;
    parity : boolean;
  end;

var
  -- POOL
  free : array [page_t] of boolean;
  free_count : pages_t;
  queued_pages : pages_t;
  link : array [page_t] of page_t;

  -- BUNDLES AND TIMERS
  open : array [bundle_t] of open_t;
  armed : array [bundle_t] of boolean;
  expiry : boolean;                         -- the scan's expiry on its way
  expiry_bundle : bundle_t;
  expiry_generation : boolean;
  queue : array [bundle_t] of array [0..PAGES-1] of packet_t;
  depth : array [bundle_t] of depth_t;
  close_parity : array [bundle_t] of boolean;

  -- EXTRACTOR, BUILDER, REFERENCE
  minicell : minicell_t;
  builder : builder_t;
  last_granted : bundle_t;
  sent_parity : array [bundle_t] of boolean;
  granted_before : bundle_t;

-- HELPERS

function Fullest() : bundle_t;
var
  best : bundle_t;
begin
  best := 0;
  for b : bundle_t do
    if open[b].pages > open[best].pages then
      best := b;
    endif;
  endfor;
  return best;
end;

function AnyOpenPages() : boolean;
begin
  return exists b : bundle_t do open[b].pages > 0 endexists;
end;

function PoolCloseWanted() : boolean;
begin
  if NEEDY_RULE then
    return free_count < OLD_RESERVE & minicell.present & minicell.decided;
  endif;
  return free_count < RESERVE & queued_pages < QUEUE_RULE & AnyOpenPages();
end;

procedure Close(b : bundle_t; reason : reason_t);
var
  d : depth_t;
begin
  if open[b].pages = 0 then
    if reason = BY_TIMER then
      error "timer close of a bundle with no open packet";
    endif;
    return;
  endif;
  cover "a close by size" reason = BY_SIZE;
  cover "a close for pool pressure" reason = BY_POOL;
  cover "a close by timer" reason = BY_TIMER | !TIMERS;
  d := depth[b];
  if d = PAGES then
    error "closed queue overflows";
  endif;
  queue[b][d].first := open[b].first;
  queue[b][d].pages := open[b].pages;
  queue[b][d].parity := close_parity[b];
  close_parity[b] := !close_parity[b];
  depth[b] := d + 1;
  queued_pages := queued_pages + open[b].pages;
  open[b].pages := 0;
  undefine open[b].first;
  undefine open[b].last;
  armed[b] := false;
end;

procedure Take(p : page_t);
begin
  if !free[p] then
    error "page taken from the pool is not free";
  endif;
  free[p] := false;
  free_count := free_count - 1;
end;

procedure Accepted();
begin
  if minicell.kind = FILLS then
    Close(minicell.bundle, BY_SIZE);
  endif;
  minicell.present := false;
  undefine minicell.bundle;
  undefine minicell.kind;
  undefine minicell.decided;
  undefine minicell.need;
end;

procedure AppendWithoutPage();
begin
  if open[minicell.bundle].pages = 0 then
    error "minicell appended to a bundle with no page for it";
  endif;
  Accepted();
end;

procedure AppendWithPage(p : page_t);
var
  b : bundle_t;
begin
  b := minicell.bundle;
  Take(p);
  if open[b].pages = 0 then
    open[b].pages := 1;
    open[b].first := p;
    open[b].last := p;
    open[b].generation := !open[b].generation;
    armed[b] := true;
  else
    if open[b].pages = PACKET_PAGES then
      error "page appended to a full packet";
    endif;
    link[open[b].last] := p;
    open[b].last := p;
    open[b].pages := open[b].pages + 1;
  endif;
  Accepted();
end;

startstate "reset"
begin
  for p : page_t do
    free[p] := true;
  endfor;
  free_count := PAGES;
  queued_pages := 0;
  undefine link;
  for b : bundle_t do
    open[b].pages := 0;
    undefine open[b].first;
    undefine open[b].last;
    open[b].generation := false;
    armed[b] := false;
    undefine queue[b];
    depth[b] := 0;
    close_parity[b] := false;
    sent_parity[b] := false;
  endfor;
  expiry := false;
  undefine expiry_bundle;
  undefine expiry_generation;
  minicell.present := false;
  undefine minicell.bundle;
  undefine minicell.kind;
  undefine minicell.decided;
  undefine minicell.need;
  builder.reading := false;
  undefine builder.bundle;
  undefine builder.page;
  undefine builder.left;
  undefine builder.parity;
  last_granted := BUNDLES - 1;
  granted_before := BUNDLES - 1;
end;

-- EXTRACTOR TO BUNDLE_MUX

ruleset b : bundle_t; kind : kind_t do
  rule "extractor presents a minicell header"
    !minicell.present
    & (open[b].pages > 0 | kind = NEW_PAGE)
    & (kind != FILLS | open[b].pages = PACKET_PAGES)
  ==>
  begin
    minicell.present := true;
    minicell.bundle := b;
    minicell.kind := kind;
    minicell.decided := false;
    undefine minicell.need;
  end;
endruleset;

function NeedAtHeader() : 0..1;
begin
  if open[minicell.bundle].pages = 0 | minicell.kind = NEW_PAGE then
    return 1;
  endif;
  return 0;
end;

procedure SizeCloseAtHeader();
begin
  if minicell.kind = NEW_PAGE & open[minicell.bundle].pages = PACKET_PAGES then
    Close(minicell.bundle, BY_SIZE);
  endif;
end;

rule "bundle_mux appends a minicell that needs no page"
  minicell.present & !minicell.decided & NeedAtHeader() = 0
==>
begin
  AppendWithoutPage();
end;

ruleset p : page_t do
  rule "bundle_mux appends a minicell on a new page"
    minicell.present & !minicell.decided & NeedAtHeader() = 1 & free[p]
  ==>
  begin
    SizeCloseAtHeader();
    AppendWithPage(p);
  end;
endruleset;

rule "bundle_mux holds a minicell that finds no free page"
  minicell.present & !minicell.decided & NeedAtHeader() = 1 & free_count = 0
==>
begin
  cover "a minicell waits for a page" true;
  SizeCloseAtHeader();
  minicell.decided := true;
  minicell.need := 1;
end;

ruleset p : page_t do
  rule "a waiting minicell gets a page"
    minicell.present & minicell.decided & free[p]
  ==>
  begin
    cover "a waiting minicell gets a page with the pool below the reserve" free_count < RESERVE;
    AppendWithPage(p);
  end;
endruleset;

-- TIMERS

-- The deadline registers are scanned one bundle a cycle, so one expiry at
-- most is on its way to bundle_mux. An expiry that meets a packet opened after
-- its own was closed is stale and is dropped, or it would close the new packet
-- early.
ruleset b : bundle_t do
  rule "timer scan finds a bundle expired"
    TIMERS & armed[b] & !expiry
  ==>
  begin
    armed[b] := false;
    expiry := true;
    expiry_bundle := b;
    expiry_generation := open[b].generation;
  end;
endruleset;

rule "bundle_mux takes a timer expiry"
  expiry
==>
var
  b : bundle_t;
begin
  b := expiry_bundle;
  if open[b].pages > 0 & open[b].generation = expiry_generation then
    Close(b, BY_TIMER);
  endif;
  expiry := false;
  undefine expiry_bundle;
  undefine expiry_generation;
end;

-- POOL PRESSURE

rule "bundle_mux closes for pool pressure"
  PoolCloseWanted()
==>
var
  b : bundle_t;
begin
  if NEEDY_RULE then
    b := minicell.bundle;
  else
    b := Fullest();
  endif;
  cover "the pool below the reserve while the needy bundle holds no page"
    minicell.present & minicell.decided & open[minicell.bundle].pages = 0;
  Close(b, BY_POOL);
end;

-- BUILDER

rule "builder grants a bundle and pops its oldest packet"
  !builder.reading & exists b : bundle_t do depth[b] > 0 endexists
==>
var
  b : bundle_t;
  found : boolean;
  requests : 0..BUNDLES;
begin
  found := false;
  requests := 0;
  for step : 1..BUNDLES do
    b := (last_granted + step) % BUNDLES;
    if depth[b] > 0 then
      requests := requests + 1;
    endif;
  endfor;
  for step : 1..BUNDLES do
    if !found then
      b := (last_granted + step) % BUNDLES;
      if depth[b] > 0 then
        found := true;
      endif;
    endif;
  endfor;

  if b = granted_before & requests > 1 then
    error "round robin grants one bundle twice in a row while another waits";
  endif;
  granted_before := b;
  if RR_EVERY_GRANT | requests > 1 then
    last_granted := b;
  endif;

  builder.reading := true;
  builder.bundle := b;
  builder.page := queue[b][0].first;
  builder.left := queue[b][0].pages;
  builder.parity := queue[b][0].parity;
  for i : 0..PAGES-2 do
    if i + 1 < depth[b] then
      queue[b][i] := queue[b][i + 1];
    endif;
  endfor;
  undefine queue[b][depth[b] - 1];
  depth[b] := depth[b] - 1;
end;

-- The MAC takes the page's words, then the builder frees the page.
rule "MAC accepts a page and the builder frees it"
  builder.reading
==>
var
  p : page_t;
begin
  p := builder.page;
  if free[p] then
    error "page free of a page already free";
  endif;
  free[p] := true;
  free_count := free_count + 1;
  if queued_pages = 0 then
    error "page free with no queued page";
  endif;
  queued_pages := queued_pages - 1;
  builder.left := builder.left - 1;
  if builder.left > 0 then
    if isundefined(link[p]) then
      error "packet link lost";
    endif;
    builder.page := link[p];
    undefine link[p];
  else
    if builder.parity != sent_parity[builder.bundle] then
      error "order: packet of a bundle lost or sent out of order";
    endif;
    sent_parity[builder.bundle] := !sent_parity[builder.bundle];
    builder.reading := false;
    undefine builder.bundle;
    undefine builder.page;
    undefine builder.left;
    undefine builder.parity;
  endif;
end;

-- PROPERTIES

function InList(p : page_t; first : page_t; pages : packet_pages_t) : 0..PACKET_PAGES;
var
  q : page_t;
  hits : 0..PACKET_PAGES;
begin
  hits := 0;
  q := first;
  for i : 1..PACKET_PAGES do
    if i <= pages then
      if q = p then
        hits := hits + 1;
      endif;
      if i < pages then
        q := link[q];
      endif;
    endif;
  endfor;
  return hits;
end;

function Holders(p : page_t) : 0..PAGES + 2;
var
  n : 0..PAGES + 2;
begin
  n := 0;
  if free[p] then
    n := n + 1;
  endif;
  for b : bundle_t do
    if open[b].pages > 0 then
      n := n + InList(p, open[b].first, open[b].pages);
    endif;
    for i : 0..PAGES-1 do
      if i < depth[b] then
        n := n + InList(p, queue[b][i].first, queue[b][i].pages);
      endif;
    endfor;
  endfor;
  if builder.reading then
    n := n + InList(p, builder.page, builder.left);
  endif;
  return n;
end;

invariant "ownership: every page is free, in one open bundle or in one closed packet"
  forall p : page_t do Holders(p) = 1 endforall;

function CountsMatch() : boolean;
var
  free_pages : 0..PAGES;
  closed_pages : 0..PAGES * PACKET_PAGES;
begin
  free_pages := 0;
  closed_pages := 0;
  for p : page_t do
    if free[p] then
      free_pages := free_pages + 1;
    endif;
  endfor;
  for b : bundle_t do
    for i : 0..PAGES-1 do
      if i < depth[b] then
        closed_pages := closed_pages + queue[b][i].pages;
      endif;
    endfor;
  endfor;
  if builder.reading then
    closed_pages := closed_pages + builder.left;
  endif;
  return free_count = free_pages & queued_pages = closed_pages;
end;

invariant "ownership: the free count and queued pages match the pages"
  CountsMatch();

cover "a stale timer expiry on its way"
  !TIMERS | (expiry & (open[expiry_bundle].pages = 0 | open[expiry_bundle].generation != expiry_generation));

cover "every bundle queues a packet while the builder reads"
  !TIMERS | (builder.reading & forall b : bundle_t do depth[b] > 0 endforall);

liveness "deadlock: a waiting minicell is always accepted in the end"
  !minicell.present;
