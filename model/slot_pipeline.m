-- table manager slot pipeline, one context, cycle by cycle

const
  CAPACITY : 176;
  ENTRY_OVERHEAD : 32;
  ROW_BYTES : 16;
  RING_ROWS : 11;
  ENTRY_NUMBERS : 8;
  BUCKETS : 2;
  TAGS : 2;
  SLOTS : 4;
  NAMES : 3;
  CONTENTS : 4;
  VALUES : 2;
  NAME_LENGTH : 2;
  SHORT_VALUE : 1;
  LONG_VALUE : 60;
  EVICTION_READS : 6;
  SEQUENCES : 4;
  SLOT_LIMIT : 1;
  DEAD : ENTRY_NUMBERS - 1;

type
  entry_t : 0..ENTRY_NUMBERS - 1;
  ring_t : 0..RING_ROWS - 1;
  bucket_t : 0..BUCKETS - 1;
  tag_t : 0..TAGS - 1;
  position_t : 0..SLOTS - 1;
  name_t : 0..NAMES - 1;
  value_t : 0..VALUES - 1;
  content_index_t : 0..CONTENTS - 1;
  part_t : 0..3;
  rows_t : 0..4;
  length_t : 0..NAME_LENGTH + LONG_VALUE;
  size_t : 0..ENTRY_OVERHEAD + NAME_LENGTH + LONG_VALUE;
  bytes_t : 0..CAPACITY;
  wide_t : -1024..1024;
  reads_t : 0..EVICTION_READS;
  read_index_t : 0..EVICTION_READS - 1;
  sequence_t : 0..SEQUENCES - 1;
  cycle_t : 0..3;
  macro_t : enum { NAME_BUCKETS, PAIR_BUCKETS, METADATA, TABLE };
  kind_t : enum { LITERAL, NAME_REFERENCE, INDEXED };

  slot_t : record
    entry : entry_t;
    tag : tag_t;
  end;

  bucket_row_t : array [position_t] of slot_t;

  hash_t : record
    bucket : bucket_t;
    tag : tag_t;
  end;

  field_t : record
    name : name_t;
    value : value_t;
    name_bucket : bucket_t;
    name_tag : tag_t;
    pair_bucket : bucket_t;
    pair_tag : tag_t;
    no_insert : boolean;
    sequence : sequence_t;
  end;

  meta_t : record
    row : ring_t;
    name_length : length_t;
    value_length : length_t;
  end;

  ring_row_t : record
    name : name_t;
    value : value_t;
    part : part_t;
  end;

  content_t : record
    name : name_t;
    value : value_t;
  end;

  candidate_t : record
    valid : boolean;
    entry : entry_t;
  end;

  decision_t : record
    kind : kind_t;
    entry : entry_t;
    insert : boolean;
    evictions : reads_t;
  end;

  lookup_t : record
    valid : boolean;
    field : field_t;
    waited : 0..SLOT_LIMIT;
    extra : boolean;
    extra_rows : boolean;
    extra_evict : boolean;
    name_copy : bucket_row_t;
    pair_copy : bucket_row_t;
    pair : candidate_t;
    name : candidate_t;
    pair_meta : meta_t;
    name_meta : meta_t;
    pair_rows : rows_t;
    pair_full : boolean;
    pair_name : boolean;
    name_checked : boolean;
    name_equal : boolean;
    evict_reads : reads_t;
    evict_entry : array [read_index_t] of entry_t;
    evict_size : array [read_index_t] of size_t;
  end;

  commit_t : record
    valid : boolean;
    fresh : boolean;
    field : field_t;
    entry : entry_t;
    start : ring_t;
    rows : rows_t;
    rows_written : rows_t;
    meta_written : boolean;
    name_row : bucket_row_t;
    pair_row : bucket_row_t;
  end;

  previous_t : record
    valid : boolean;
    entry : entry_t;
    field : field_t;
  end;

  busy_t : array [macro_t] of boolean;

var
  cycle : cycle_t;

  -- macros
  name_bucket : array [bucket_t] of bucket_row_t;
  pair_bucket : array [bucket_t] of bucket_row_t;
  meta : array [entry_t] of meta_t;
  ring : array [ring_t] of ring_row_t;

  -- context state
  insert_count : entry_t;
  oldest : entry_t;
  table_bytes : bytes_t;
  ring_head : ring_t;

  -- pipeline
  lookup : lookup_t;
  commit : commit_t;
  next_sequence : sequence_t;
  decided_sequence : sequence_t;
  previous : previous_t;

  -- reference, one field at a time
  ref_name_bucket : array [bucket_t] of bucket_row_t;
  ref_pair_bucket : array [bucket_t] of bucket_row_t;
  content : array [entry_t] of content_t;
  ref_insert_count : entry_t;
  ref_oldest : entry_t;
  ref_bytes : bytes_t;

  -- hashing, fixed for a run
  name_hash : array [name_t] of hash_t;
  pair_hash : array [content_index_t] of hash_t;

-- sizes

function value_length(value : value_t) : length_t;
begin
  if value = 0 then
    return SHORT_VALUE;
  endif;
  return LONG_VALUE;
end;

function field_length(value : value_t) : length_t;
begin
  return NAME_LENGTH + value_length(value);
end;

function entry_size(value : value_t) : size_t;
begin
  return field_length(value) + ENTRY_OVERHEAD;
end;

function rows_of(length : wide_t) : rows_t;
begin
  return (length + ROW_BYTES - 1) / ROW_BYTES;
end;

function field_rows(value : value_t) : rows_t;
begin
  return rows_of(field_length(value));
end;

-- entry numbers

function distance(entry : entry_t; base : entry_t) : entry_t;
begin
  return (entry - base + ENTRY_NUMBERS) % ENTRY_NUMBERS;
end;

function step(entry : entry_t; count : wide_t) : entry_t;
begin
  return (entry + count) % ENTRY_NUMBERS;
end;

function live(entry : entry_t) : boolean;
begin
  return distance(entry, oldest) < distance(insert_count, oldest);
end;

function ref_live(entry : entry_t) : boolean;
begin
  return distance(entry, ref_oldest) < distance(ref_insert_count, ref_oldest);
end;

function ring_row(start : ring_t; part : wide_t) : ring_t;
begin
  return (start + part) % RING_ROWS;
end;

-- buckets

function shifted(row : bucket_row_t; entry : entry_t; tag : tag_t) : bucket_row_t;
var result : bucket_row_t;
begin
  for position : position_t do
    if position = 0 then
      result[0].entry := entry;
      result[0].tag := tag;
    else
      result[position] := row[position - 1];
    endif;
  endfor;
  return result;
end;

-- the shift of a same-row insert drops slot 3, so the copy ignores it
function select(row : bucket_row_t; tag : tag_t; same_row : boolean) : candidate_t;
var result : candidate_t;
begin
  result.valid := false;
  result.entry := 0;
  for position : position_t do
    if !result.valid & !(same_row & position = SLOTS - 1) & row[position].tag = tag & live(row[position].entry) then
      result.valid := true;
      result.entry := row[position].entry;
    endif;
  endfor;
  return result;
end;

-- macro ports

procedure use(var busy : busy_t; macro : macro_t);
begin
  assert !busy[macro] "ownership: two accesses to one macro in a cycle";
  busy[macro] := true;
end;

function pending_row(row : ring_t) : boolean;
var pending : boolean;
begin
  pending := false;
  if commit.valid then
    for part : part_t do
      if part >= commit.rows_written & part < commit.rows & ring_row(commit.start, part) = row then
        pending := true;
      endif;
    endfor;
  endif;
  return pending;
end;

function read_ring(var busy : busy_t; row : ring_t) : ring_row_t;
begin
  use(busy, TABLE);
  assert !pending_row(row) "ownership: table row read before its insert write";
  return ring[row];
end;

function read_meta(var busy : busy_t; entry : entry_t) : meta_t;
begin
  use(busy, METADATA);
  assert !(commit.valid & !commit.meta_written & commit.entry = entry) "ownership: record read before its write";
  return meta[entry];
end;

procedure write_ring(var busy : busy_t; part : part_t);
var row : ring_t;
begin
  use(busy, TABLE);
  row := ring_row(commit.start, part);
  for entry : entry_t do
    if live(entry) & entry != commit.entry & !isundefined(meta[entry].row) then
      for other : part_t do
        if other < rows_of(meta[entry].name_length + meta[entry].value_length) then
          assert ring_row(meta[entry].row, other) != row "ownership: insert writes a live entry's row";
        endif;
      endfor;
    endif;
  endfor;
  ring[row].name := commit.field.name;
  ring[row].value := commit.field.value;
  ring[row].part := part;
  commit.rows_written := part + 1;
end;

-- lookup results

function lengths_equal() : boolean;
begin
  return lookup.pair.valid & lookup.pair_meta.name_length = NAME_LENGTH & lookup.pair_meta.value_length = value_length(lookup.field.value);
end;

function full_match() : boolean;
begin
  return lengths_equal() & lookup.pair_full & lookup.pair_rows = field_rows(lookup.field.value);
end;

function rows_pending() : boolean;
begin
  return lengths_equal() & lookup.pair_full & lookup.pair_rows < field_rows(lookup.field.value);
end;

function freed_bytes() : wide_t;
var freed : wide_t;
begin
  freed := 0;
  for index : read_index_t do
    if index < lookup.evict_reads then
      freed := freed + lookup.evict_size[index];
    endif;
  endfor;
  return freed;
end;

function evictions_needed() : wide_t;
var freed : wide_t;
var count : wide_t;
begin
  freed := 0;
  count := 0;
  for index : read_index_t do
    if table_bytes - freed + entry_size(lookup.field.value) > CAPACITY & index < lookup.evict_reads then
      freed := freed + lookup.evict_size[index];
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function evict_pending() : boolean;
begin
  return !full_match() & !lookup.field.no_insert & entry_size(lookup.field.value) <= CAPACITY
       & table_bytes - freed_bytes() + entry_size(lookup.field.value) > CAPACITY
       & lookup.evict_reads < distance(insert_count, oldest);
end;

function extra_needed() : boolean;
begin
  return lookup.valid & (rows_pending() | evict_pending());
end;

function decides_now() : boolean;
begin
  return lookup.valid & !commit.valid & !extra_needed();
end;

-- reference decision

function ref_select(row : bucket_row_t; tag : tag_t) : candidate_t;
var result : candidate_t;
begin
  result.valid := false;
  result.entry := 0;
  for position : position_t do
    if !result.valid & row[position].tag = tag & ref_live(row[position].entry) then
      result.valid := true;
      result.entry := row[position].entry;
    endif;
  endfor;
  return result;
end;

function ref_decide(field : field_t) : decision_t;
var result : decision_t;
var pair : candidate_t;
var name : candidate_t;
var freed : wide_t;
begin
  result.kind := LITERAL;
  result.entry := 0;
  pair := ref_select(ref_pair_bucket[field.pair_bucket], field.pair_tag);
  if pair.valid & content[pair.entry].name = field.name & content[pair.entry].value = field.value then
    result.kind := INDEXED;
    result.entry := pair.entry;
  elsif pair.valid & content[pair.entry].name = field.name then
    result.kind := NAME_REFERENCE;
    result.entry := pair.entry;
  elsif !pair.valid then
    name := ref_select(ref_name_bucket[field.name_bucket], field.name_tag);
    if name.valid & content[name.entry].name = field.name then
      result.kind := NAME_REFERENCE;
      result.entry := name.entry;
    endif;
  endif;
  result.insert := result.kind != INDEXED & !field.no_insert & entry_size(field.value) <= CAPACITY;
  result.evictions := 0;
  freed := 0;
  if result.insert then
    while ref_bytes - freed + entry_size(field.value) > CAPACITY do
      freed := freed + entry_size(content[step(ref_oldest, result.evictions)].value);
      result.evictions := result.evictions + 1;
    endwhile;
  endif;
  return result;
end;

procedure ref_apply(field : field_t; decision : decision_t);
var freed : wide_t;
begin
  freed := 0;
  for index : read_index_t do
    if index < decision.evictions then
      freed := freed + entry_size(content[ref_oldest].value);
      undefine content[ref_oldest];
      ref_oldest := step(ref_oldest, 1);
    endif;
  endfor;
  if decision.insert then
    content[ref_insert_count].name := field.name;
    content[ref_insert_count].value := field.value;
    ref_name_bucket[field.name_bucket] := shifted(ref_name_bucket[field.name_bucket], ref_insert_count, field.name_tag);
    ref_pair_bucket[field.pair_bucket] := shifted(ref_pair_bucket[field.pair_bucket], ref_insert_count, field.pair_tag);
    ref_insert_count := step(ref_insert_count, 1);
    ref_bytes := ref_bytes - freed + entry_size(field.value);
  else
    ref_bytes := ref_bytes - freed;
  endif;
end;

-- settled state at a slot boundary

procedure check_settled();
var bytes : wide_t;
var row : ring_row_t;
begin
  assert insert_count = ref_insert_count & oldest = ref_oldest "order: entry numbers differ from the reference";
  assert table_bytes = ref_bytes "data: table bytes differ from the reference";
  for bucket : bucket_t do
    assert name_bucket[bucket] = ref_name_bucket[bucket] "data: name bucket row lost or gained a slot";
    assert pair_bucket[bucket] = ref_pair_bucket[bucket] "data: pair bucket row lost or gained a slot";
  endfor;
  bytes := 0;
  for entry : entry_t do
    if ref_live(entry) then
      bytes := bytes + entry_size(content[entry].value);
      if !(commit.valid & commit.entry = entry) then
        assert meta[entry].name_length = NAME_LENGTH & meta[entry].value_length = value_length(content[entry].value) "data: record lengths of a live entry";
        for part : part_t do
          if part < field_rows(content[entry].value) then
            row := ring[ring_row(meta[entry].row, part)];
            assert row.name = content[entry].name & row.value = content[entry].value & row.part = part "data: ring row of a live entry";
          endif;
        endfor;
      endif;
    endif;
  endfor;
  assert bytes = ref_bytes "data: table bytes differ from the live entries";
end;

-- insert decision, slot cycle 0

procedure decide();
var decision : decision_t;
var expected : decision_t;
var freed : wide_t;
var field : field_t;
begin
  field := lookup.field;
  assert field.sequence = decided_sequence "order: decision out of field order";
  decided_sequence := (decided_sequence + 1) % SEQUENCES;

  if full_match() then
    decision.kind := INDEXED;
    decision.entry := lookup.pair.entry;
  elsif lookup.pair.valid & lookup.pair_name then
    decision.kind := NAME_REFERENCE;
    decision.entry := lookup.pair.entry;
  elsif lookup.name_checked & lookup.name_equal then
    decision.kind := NAME_REFERENCE;
    decision.entry := lookup.name.entry;
  else
    decision.kind := LITERAL;
    decision.entry := 0;
  endif;
  decision.insert := decision.kind != INDEXED & !field.no_insert & entry_size(field.value) <= CAPACITY;
  decision.evictions := 0;
  if decision.insert then
    decision.evictions := evictions_needed();
  endif;

  -- capacity and eviction order
  freed := 0;
  for index : read_index_t do
    if index < decision.evictions then
      assert lookup.evict_entry[index] = step(oldest, index) "order: eviction not oldest first";
      freed := freed + lookup.evict_size[index];
    endif;
  endfor;
  assert !decision.insert | table_bytes - freed + entry_size(field.value) <= CAPACITY "data: table bytes exceed the capacity";

  -- against the reference
  if previous.valid & previous.field.name = field.name & previous.field.value = field.value
     & previous.field.pair_bucket = field.pair_bucket & previous.field.pair_tag = field.pair_tag then
    assert decision.kind = INDEXED & decision.entry = previous.entry "data: a field missed the entry inserted just before it";
  endif;
  expected := ref_decide(field);
  assert decision.kind = expected.kind "data: representation differs from the reference";
  assert decision.kind = LITERAL | decision.entry = expected.entry "data: referenced entry differs from the reference";
  assert decision.insert = expected.insert "data: insertion differs from the reference";
  assert decision.evictions = expected.evictions "data: eviction count differs from the reference";
  cover "field finds the insert just before it" previous.valid & decision.kind = INDEXED & decision.entry = previous.entry;

  -- eviction
  for index : read_index_t do
    if index < decision.evictions then
      for part : part_t do
        if part < rows_of(meta[oldest].name_length + meta[oldest].value_length) then
          undefine ring[ring_row(meta[oldest].row, part)];
        endif;
      endfor;
      undefine meta[oldest];
      oldest := step(oldest, 1);
    endif;
  endfor;
  cover "three evictions" decision.evictions = 3;
  assert !decision.insert | insert_count = ref_insert_count "order: entry numbered out of insertion order";
  ref_apply(field, decision);

  -- insert
  if decision.insert then
    table_bytes := table_bytes - freed + entry_size(field.value);
    commit.valid := true;
    commit.fresh := true;
    commit.field := field;
    commit.entry := insert_count;
    commit.start := ring_head;
    commit.rows := field_rows(field.value);
    commit.rows_written := 0;
    commit.meta_written := false;
    commit.name_row := shifted(lookup.name_copy, insert_count, field.name_tag);
    commit.pair_row := shifted(lookup.pair_copy, insert_count, field.pair_tag);
    ring_head := ring_row(ring_head, commit.rows);
    insert_count := step(insert_count, 1);
    cover "five live entries" distance(insert_count, oldest) = 5;
    previous.valid := true;
    previous.entry := commit.entry;
    previous.field := field;
  else
    table_bytes := table_bytes - freed;
    undefine previous;
    previous.valid := false;
  endif;

  undefine lookup;
  lookup.valid := false;
end;

procedure finish_commit();
begin
  undefine commit;
  commit.valid := false;
end;

-- slot cycle 0

procedure cycle_zero(arrive : boolean; incoming : field_t);
var busy : busy_t;
begin
  for macro : macro_t do
    busy[macro] := false;
  endfor;
  check_settled();

  -- decide, or hold the field another slot
  if decides_now() then
    decide();
  elsif lookup.valid then
    cover "extra slot for verify rows 2 and 3" rows_pending();
    cover "extra slot for evictions" evict_pending();
    cover "field waits for an insert's rows 2 and 3" commit.valid & !extra_needed();
    lookup.extra := true;
    lookup.extra_rows := rows_pending();
    lookup.extra_evict := evict_pending();
    assert lookup.waited < SLOT_LIMIT "deadlock: a field was not decided";
    lookup.waited := lookup.waited + 1;
  endif;

  -- record and row 0 of a new insert, or row 2 of a long one
  if commit.valid then
    if commit.fresh then
      use(busy, METADATA);
      meta[commit.entry].row := commit.start;
      meta[commit.entry].name_length := NAME_LENGTH;
      meta[commit.entry].value_length := value_length(commit.field.value);
      commit.meta_written := true;
      write_ring(busy, 0);
    else
      write_ring(busy, 2);
    endif;
  endif;

  -- bucket read of the next field
  if arrive then
    assert !lookup.valid "ownership: a field entered a busy lookup stage";
    lookup.valid := true;
    lookup.field := incoming;
    lookup.field.sequence := next_sequence;
    next_sequence := (next_sequence + 1) % SEQUENCES;
    lookup.waited := 0;
    lookup.extra := false;
    lookup.extra_rows := false;
    lookup.extra_evict := false;
    use(busy, NAME_BUCKETS);
    use(busy, PAIR_BUCKETS);
    -- the fresh insert writes these rows in cycles 2 and 3: covered by compare and forwarding
    lookup.name_copy := name_bucket[incoming.name_bucket];
    lookup.pair_copy := pair_bucket[incoming.pair_bucket];
    lookup.pair_rows := 0;
    lookup.pair_full := false;
    lookup.pair_name := false;
    lookup.name_checked := false;
    lookup.name_equal := false;
    lookup.evict_reads := 0;
  endif;
  cycle := 1;
end;

-- slot cycle 1

procedure hit_select();
var same_row : boolean;
begin
  same_row := commit.valid & commit.fresh & commit.field.pair_bucket = lookup.field.pair_bucket;
  if same_row & commit.field.pair_tag = lookup.field.pair_tag then
    lookup.pair.valid := true;
    lookup.pair.entry := commit.entry;
  else
    lookup.pair := select(lookup.pair_copy, lookup.field.pair_tag, same_row);
  endif;
  cover "pair candidate is the insert just before" same_row & commit.field.pair_tag = lookup.field.pair_tag;
  cover "slot 3 ignored behind a same-row insert" same_row & lookup.pair_copy[SLOTS - 1].tag = lookup.field.pair_tag & live(lookup.pair_copy[SLOTS - 1].entry);

  same_row := commit.valid & commit.fresh & commit.field.name_bucket = lookup.field.name_bucket;
  if same_row & commit.field.name_tag = lookup.field.name_tag then
    lookup.name.valid := true;
    lookup.name.entry := commit.entry;
  else
    lookup.name := select(lookup.name_copy, lookup.field.name_tag, same_row);
  endif;
end;

procedure cycle_one();
var busy : busy_t;
begin
  for macro : macro_t do
    busy[macro] := false;
  endfor;

  if commit.valid then
    if commit.fresh then
      if commit.rows >= 2 then
        write_ring(busy, 1);
      endif;
    else
      if commit.rows >= 4 then
        write_ring(busy, 3);
      endif;
      finish_commit();
    endif;
  endif;

  if lookup.valid then
    if !lookup.extra then
      hit_select();
      if lookup.pair.valid then
        lookup.pair_meta := read_meta(busy, lookup.pair.entry);
        lookup.pair_full := lengths_equal();
      elsif lookup.name.valid then
        lookup.name_meta := read_meta(busy, lookup.name.entry);
      endif;
    endif;
  endif;
  cycle := 2;
end;

-- entry numbers, ring rows and sequence numbers are only compared modulo their
-- ranges, so each slot ends rotated to oldest = 0, ring_head = 0 and
-- decided_sequence = 0 to keep one state for each rotation

function rotated(entry : entry_t; offset : entry_t) : entry_t;
begin
  return (entry - offset + ENTRY_NUMBERS) % ENTRY_NUMBERS;
end;

procedure rotate_row(var row : bucket_row_t; offset : entry_t);
begin
  for position : position_t do
    row[position].entry := rotated(row[position].entry, offset);
  endfor;
end;

procedure mark_dead(var row : bucket_row_t);
begin
  for position : position_t do
    if !live(row[position].entry) then
      row[position].entry := DEAD;
      row[position].tag := 0;
    endif;
  endfor;
end;

function moved_row(row : ring_t; head : ring_t) : ring_t;
begin
  return (row - head + RING_ROWS) % RING_ROWS;
end;

procedure canonical();
var offset : entry_t;
var head : ring_t;
var first : sequence_t;
var meta_copy : array [entry_t] of meta_t;
var content_copy : array [entry_t] of content_t;
var ring_copy : array [ring_t] of ring_row_t;
begin
  offset := oldest;
  head := ring_head;
  first := decided_sequence;

  for bucket : bucket_t do
    rotate_row(name_bucket[bucket], offset);
    rotate_row(pair_bucket[bucket], offset);
    rotate_row(ref_name_bucket[bucket], offset);
    rotate_row(ref_pair_bucket[bucket], offset);
  endfor;
  for entry : entry_t do
    meta_copy[entry] := meta[step(entry, offset)];
    content_copy[entry] := content[step(entry, offset)];
  endfor;
  meta := meta_copy;
  content := content_copy;
  for entry : entry_t do
    if !isundefined(meta[entry].row) then
      meta[entry].row := moved_row(meta[entry].row, head);
    endif;
  endfor;
  for row : ring_t do
    ring_copy[row] := ring[ring_row(row, head)];
  endfor;
  ring := ring_copy;

  insert_count := rotated(insert_count, offset);
  oldest := 0;
  ref_insert_count := rotated(ref_insert_count, offset);
  ref_oldest := rotated(ref_oldest, offset);
  ring_head := 0;
  next_sequence := (next_sequence - first + SEQUENCES) % SEQUENCES;
  decided_sequence := 0;

  if lookup.valid then
    lookup.field.sequence := (lookup.field.sequence - first + SEQUENCES) % SEQUENCES;
    rotate_row(lookup.name_copy, offset);
    rotate_row(lookup.pair_copy, offset);
    if !isundefined(lookup.pair.valid) then
      lookup.pair.entry := rotated(lookup.pair.entry, offset);
      lookup.name.entry := rotated(lookup.name.entry, offset);
    endif;
    if !isundefined(lookup.pair_meta.row) then
      lookup.pair_meta.row := moved_row(lookup.pair_meta.row, head);
    endif;
    if !isundefined(lookup.name_meta.row) then
      lookup.name_meta.row := moved_row(lookup.name_meta.row, head);
    endif;
    for index : read_index_t do
      if index < lookup.evict_reads then
        lookup.evict_entry[index] := rotated(lookup.evict_entry[index], offset);
      endif;
    endfor;
  endif;
  if commit.valid then
    commit.entry := rotated(commit.entry, offset);
    commit.start := moved_row(commit.start, head);
    rotate_row(commit.name_row, offset);
    rotate_row(commit.pair_row, offset);
  endif;
  if previous.valid then
    previous.entry := rotated(previous.entry, offset);
  endif;

  for bucket : bucket_t do
    mark_dead(name_bucket[bucket]);
    mark_dead(pair_bucket[bucket]);
    mark_dead(ref_name_bucket[bucket]);
    mark_dead(ref_pair_bucket[bucket]);
  endfor;
  if lookup.valid then
    mark_dead(lookup.name_copy);
    mark_dead(lookup.pair_copy);
  endif;
  if commit.valid then
    mark_dead(commit.name_row);
    mark_dead(commit.pair_row);
  endif;
end;

-- slot cycles 2 and 3

procedure verify_row(var busy : busy_t; part : part_t);
var row : ring_row_t;
begin
  if lookup.pair.valid then
    if part < rows_of(lookup.pair_meta.name_length + lookup.pair_meta.value_length) & part = lookup.pair_rows then
      row := read_ring(busy, ring_row(lookup.pair_meta.row, part));
      if part = 0 then
        lookup.pair_name := lookup.pair_meta.name_length = NAME_LENGTH & row.name = lookup.field.name & row.part = 0;
      endif;
      lookup.pair_full := lookup.pair_full & row.name = lookup.field.name & row.value = lookup.field.value & row.part = part;
      lookup.pair_rows := part + 1;
    endif;
  elsif lookup.name.valid & part = 0 then
    row := read_ring(busy, ring_row(lookup.name_meta.row, 0));
    lookup.name_equal := lookup.name_meta.name_length = NAME_LENGTH & row.name = lookup.field.name & row.part = 0;
    lookup.name_checked := true;
  endif;
end;

procedure eviction_read(var busy : busy_t);
var entry : entry_t;
var found : meta_t;
begin
  entry := step(oldest, lookup.evict_reads);
  if lookup.evict_reads < EVICTION_READS & live(entry) & (!lookup.extra | lookup.extra_evict) then
    found := read_meta(busy, entry);
    lookup.evict_entry[lookup.evict_reads] := entry;
    lookup.evict_size[lookup.evict_reads] := found.name_length + found.value_length + ENTRY_OVERHEAD;
    lookup.evict_reads := lookup.evict_reads + 1;
  endif;
end;

procedure forward(name_side : boolean);
begin
  if lookup.valid & !lookup.extra then
    if name_side & lookup.field.name_bucket = commit.field.name_bucket then
      lookup.name_copy := commit.name_row;
      cover "name bucket row forwarded" true;
    endif;
    if !name_side & lookup.field.pair_bucket = commit.field.pair_bucket then
      lookup.pair_copy := commit.pair_row;
      cover "pair bucket row forwarded" true;
    endif;
  endif;
end;

procedure cycle_two();
var busy : busy_t;
begin
  for macro : macro_t do
    busy[macro] := false;
  endfor;

  if commit.valid & commit.fresh then
    use(busy, NAME_BUCKETS);
    name_bucket[commit.field.name_bucket] := commit.name_row;
    forward(true);
  endif;

  if lookup.valid then
    if !lookup.extra then
      verify_row(busy, 0);
    elsif lookup.extra_rows then
      verify_row(busy, 2);
    endif;
    eviction_read(busy);
  endif;
  cycle := 3;
end;

procedure cycle_three();
var busy : busy_t;
begin
  for macro : macro_t do
    busy[macro] := false;
  endfor;

  if commit.valid & commit.fresh then
    use(busy, PAIR_BUCKETS);
    pair_bucket[commit.field.pair_bucket] := commit.pair_row;
    forward(false);
    if commit.rows <= 2 then
      finish_commit();
    else
      commit.fresh := false;
    endif;
  endif;

  if lookup.valid then
    if !lookup.extra then
      verify_row(busy, 1);
    elsif lookup.extra_rows then
      verify_row(busy, 3);
    endif;
    eviction_read(busy);
  endif;
  canonical();
  cycle := 0;
end;

-- reset: buckets swept to zero, table empty

procedure reset();
begin
  cycle := 0;
  for bucket : bucket_t do
    for position : position_t do
      name_bucket[bucket][position].entry := 0;
      name_bucket[bucket][position].tag := 0;
      pair_bucket[bucket][position].entry := 0;
      pair_bucket[bucket][position].tag := 0;
    endfor;
  endfor;
  ref_name_bucket := name_bucket;
  ref_pair_bucket := pair_bucket;
  undefine meta;
  undefine ring;
  undefine content;
  insert_count := 0;
  oldest := 0;
  table_bytes := 0;
  ring_head := 0;
  ref_insert_count := 0;
  ref_oldest := 0;
  ref_bytes := 0;
  undefine lookup;
  lookup.valid := false;
  undefine commit;
  commit.valid := false;
  undefine previous;
  previous.valid := false;
  next_sequence := 0;
  decided_sequence := 0;
end;

-- field contents: three names with the short value, the first name with the long one

function content_name(index : content_index_t) : name_t;
begin
  if index = CONTENTS - 1 then
    return 0;
  endif;
  return index;
end;

function content_value(index : content_index_t) : value_t;
begin
  if index = CONTENTS - 1 then
    return 1;
  endif;
  return 0;
end;

-- the first name and the first pair take bucket 0 and tag 0, which loses no case
ruleset second_name : 0..2; third_name : 0..3; pair_1 : 0..3; pair_2 : 0..3; pair_3 : 0..3 do
  startstate "core reset"
  begin
    reset();
    name_hash[0].bucket := 0;
    name_hash[0].tag := 0;
    name_hash[1].bucket := second_name / 2;
    name_hash[1].tag := second_name % 2;
    name_hash[2].bucket := third_name / 2;
    name_hash[2].tag := third_name % 2;
    pair_hash[0].bucket := 0;
    pair_hash[0].tag := 0;
    pair_hash[1].bucket := pair_1 / 2;
    pair_hash[1].tag := pair_1 % 2;
    pair_hash[2].bucket := pair_2 / 2;
    pair_hash[2].tag := pair_2 % 2;
    pair_hash[3].bucket := pair_3 / 2;
    pair_hash[3].tag := pair_3 % 2;
  end;
end;

-- field stream

ruleset index : content_index_t; no_insert : boolean do
  rule "slot start, field arrives"
    cycle = 0 & (!lookup.valid | decides_now())
  ==>
  var incoming : field_t;
  begin
    incoming.name := content_name(index);
    incoming.value := content_value(index);
    incoming.name_bucket := name_hash[incoming.name].bucket;
    incoming.name_tag := name_hash[incoming.name].tag;
    incoming.pair_bucket := pair_hash[index].bucket;
    incoming.pair_tag := pair_hash[index].tag;
    incoming.no_insert := no_insert;
    incoming.sequence := 0;
    cycle_zero(true, incoming);
  end;
end;

rule "slot start, no field"
  cycle = 0
==>
var incoming : field_t;
begin
  undefine incoming;
  cycle_zero(false, incoming);
end;

rule "slot cycle 1" cycle = 1 ==> begin cycle_one(); end;
rule "slot cycle 2" cycle = 2 ==> begin cycle_two(); end;
rule "slot cycle 3" cycle = 3 ==> begin cycle_three(); end;

invariant "data: table bytes within the capacity" table_bytes <= CAPACITY;
