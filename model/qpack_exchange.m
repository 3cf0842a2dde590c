-- capacities count 32-byte units, so an entry of value 0 (an empty field)
-- takes one unit, value 1 (a 32-byte field) takes two, and MaxEntries equals
-- the peer maximum. Entry numbers wrap at 8 in place of 2^16.

const
  ENTRY_MODULUS : 8;
  HALF : 4;
  PREFIX_MODULUS : 8;
  PEER_MAXIMUM : 4;
  MAX_ENTRIES : 4;
  CAPACITY_HIGH : 3;
  CAPACITY_LOW : 2;
  SECTIONS : 2;
  LINES : 2;
  PREFIX_DEPTH : 1;
  ENCODER_DEPTH : 4;
  DECODER_DEPTH : 2;

type
  entry_t : 0..ENTRY_MODULUS-1;
  prefix_t : 0..PREFIX_MODULUS-1;
  value_t : 0..1;
  units_t : 0..PEER_MAXIMUM;
  used_t : 0..2*PEER_MAXIMUM;
  line_count : 0..LINES;
  line_index : 1..LINES;
  stream_t : 0..SECTIONS-1;

  line_kind : enum { INDEXED, NAME_REFERENCE, LITERAL_NAME };

  -- entry is the encoder's own record of the reference, and value is
  -- carried only by the literal forms
  line_t : record
    kind : line_kind;
    relative : entry_t;
    value : value_t;
    entry : entry_t;
  end;

  -- the prefix is kept as the Required Insert Count (undefined for 0) and the
  -- encoder's 2 MaxEntries, so that its encoding can be checked for every
  -- absolute entry number.
  section_t : record
    lines : line_count;
    line : array [line_index] of line_t;
    full_range : used_t;
    delta_base : entry_t;
    lowest : entry_t;
    number : prefix_t;
    stream : stream_t;
    ric : entry_t;
  end;

  instruction_kind : enum { SET_CAPACITY, INSERT_NAME_REFERENCE, INSERT_LITERAL_NAME };

  -- sent_at is the encoder's insert count when the instruction left
  instruction_t : record
    kind : instruction_kind;
    capacity : units_t;
    relative : entry_t;
    value : value_t;
    sent_at : entry_t;
  end;

  message_kind : enum { SECTION_ACKNOWLEDGMENT, INSERT_COUNT_INCREMENT };

  message_t : record
    kind : message_kind;
    stream : stream_t;
    increment : entry_t;
  end;

  beat_t : record
    section_start : boolean;
    section_end : boolean;
    value : value_t;
    known_received : entry_t;
    eviction_floor : entry_t;
    floor_sequence : prefix_t;
    stream : stream_t;
  end;

  value_table : array [entry_t] of value_t;
  history_table : array [prefix_t] of entry_t;

  pending_t : record
    lowest : entry_t;
    ric : entry_t;
  end;

var
  block : record
    insert_count : entry_t;
    oldest : entry_t;
    table : value_table;
    capacity : units_t;
    programmed : units_t;
    reduction_pending : boolean;
    restart_pending : boolean;
    prefixes : prefix_t;
    history : history_table;
    open : boolean;
    known_received : entry_t;
    eviction_floor : entry_t;
    own_floor : entry_t;
    lowest : entry_t;
    highest : entry_t;
    section : section_t;
  end;

  field_valid : boolean;
  field : beat_t;

  prefix_queue : array [0..PREFIX_DEPTH-1] of section_t;
  prefix_count : 0..PREFIX_DEPTH;

  framer : record
    known_received : entry_t;
    sequence : prefix_t;
    outstanding : array [stream_t] of pending_t;
    busy : array [stream_t] of boolean;
    in_section : boolean;
    fields : line_count;
  end;

  encoder_stream : array [0..ENCODER_DEPTH-1] of instruction_t;
  encoder_count : 0..ENCODER_DEPTH;
  request : array [0..SECTIONS-1] of section_t;
  request_count : 0..SECTIONS;
  decoder_stream : array [0..DECODER_DEPTH-1] of message_t;
  decoder_count : 0..DECODER_DEPTH;

  decoder : record
    insert_count : entry_t;
    oldest : entry_t;
    reported : entry_t;
    table : value_table;
    capacity : units_t;
  end;


-- entry arithmetic

function distance(x : entry_t; y : entry_t) : entry_t;
begin
  return (x + ENTRY_MODULUS - y) % ENTRY_MODULUS;
end;

function below(x : entry_t; y : entry_t; origin : entry_t) : boolean;
begin
  return distance(x, origin) < distance(y, origin);
end;

function earlier(x : entry_t; y : entry_t) : boolean;
begin
  return x != y & distance(y, x) < HALF;
end;

function block_used() : used_t;
var
  entry : entry_t;
  used : used_t;
begin
  used := 0;
  entry := block.oldest;
  while entry != block.insert_count do
    used := used + block.table[entry] + 1;
    entry := (entry + 1) % ENTRY_MODULUS;
  end;
  return used;
end;

function decoder_used() : used_t;
var
  entry : entry_t;
  used : used_t;
begin
  used := 0;
  entry := decoder.oldest;
  while entry != decoder.insert_count do
    used := used + decoder.table[entry] + 1;
    entry := (entry + 1) % ENTRY_MODULUS;
  end;
  return used;
end;

function block_lower(x : entry_t; y : entry_t) : entry_t;
begin
  if below(x, y, block.oldest) then
    return x;
  endif;
  return y;
end;

-- room for need units within limit, evicting only below bound
function evictable(need : units_t; limit : units_t; bound : entry_t) : boolean;
var
  entry : entry_t;
  used : used_t;
begin
  used := block_used();
  entry := block.oldest;
  while used + need > limit do
    if entry = block.insert_count then
      return false;
    endif;
    if !below(entry, bound, block.oldest) then
      return false;
    endif;
    used := used - block.table[entry] - 1;
    entry := (entry + 1) % ENTRY_MODULUS;
  end;
  return true;
end;

function referenced_in_flight(entry : entry_t) : boolean;
begin
  if block.open then
    for k : line_index do
      if k <= block.section.lines then
        if !isundefined(block.section.line[k].entry) then
          if block.section.line[k].entry = entry then
            return true;
          endif;
        endif;
      endif;
    end;
  endif;
  for q : 0..PREFIX_DEPTH-1 do
    if q < prefix_count then
      for k : line_index do
        if k <= prefix_queue[q].lines then
          if !isundefined(prefix_queue[q].line[k].entry) then
            if prefix_queue[q].line[k].entry = entry then
              return true;
            endif;
          endif;
        endif;
      end;
    endif;
  end;
  for q : 0..SECTIONS-1 do
    if q < request_count then
      for k : line_index do
        if k <= request[q].lines then
          if !isundefined(request[q].line[k].entry) then
            if request[q].line[k].entry = entry then
              return true;
            endif;
          endif;
        endif;
      end;
    endif;
  end;
  return false;
end;

-- RFC 9204 section 4.5.1.1, for every absolute number of the decoder's
-- oldest entry up to two wraps of the encoding
function ric_decodes(ric : entry_t; full_range : used_t) : boolean;
var
  required : 0..4*ENTRY_MODULUS;
  inserts : 0..4*ENTRY_MODULUS;
  encoded : 0..4*ENTRY_MODULUS;
  maximum : 0..4*ENTRY_MODULUS;
  decoded : 0..4*ENTRY_MODULUS;
begin
  for offset : 0..2*ENTRY_MODULUS-1 do
    required := distance(ric, decoder.oldest) + offset;
    inserts := distance(decoder.insert_count, decoder.oldest) + offset;
    encoded := required % full_range + 1;
    if encoded > 2 * MAX_ENTRIES then
      return false;
    endif;
    maximum := inserts + MAX_ENTRIES;
    decoded := maximum / (2 * MAX_ENTRIES) * (2 * MAX_ENTRIES) + encoded - 1;
    if decoded > maximum then
      if decoded <= 2 * MAX_ENTRIES then
        return false;
      endif;
      decoded := decoded - 2 * MAX_ENTRIES;
    endif;
    if decoded = 0 | decoded != required then
      return false;
    endif;
  end;
  return true;
end;

function framer_floor() : entry_t;
var
  floor : entry_t;
begin
  floor := framer.known_received;
  for n : stream_t do
    if !isundefined(framer.outstanding[n].lowest) then
      if distance(framer.known_received, framer.outstanding[n].lowest) > distance(framer.known_received, floor) then
        floor := framer.outstanding[n].lowest;
      endif;
    endif;
  end;
  return floor;
end;

-- normal form

procedure shift_entry(var x : entry_t; offset : entry_t);
begin
  if !isundefined(x) then
    x := (x + ENTRY_MODULUS - offset) % ENTRY_MODULUS;
  endif;
end;

procedure shift_prefix(var x : prefix_t; offset : prefix_t);
begin
  if !isundefined(x) then
    x := (x + PREFIX_MODULUS - offset) % PREFIX_MODULUS;
  endif;
end;

procedure shift_table(var table : value_table; offset : entry_t);
var
  old : value_table;
begin
  old := table;
  for k : entry_t do
    if isundefined(old[(k + offset) % ENTRY_MODULUS]) then
      undefine table[k];
    else
      table[k] := old[(k + offset) % ENTRY_MODULUS];
    endif;
  end;
end;

procedure shift_section(var section : section_t; offset : entry_t; sequence : prefix_t);
begin
  for k : line_index do
    shift_entry(section.line[k].entry, offset);
  end;
  shift_entry(section.lowest, offset);
  shift_entry(section.ric, offset);
  shift_prefix(section.number, sequence);
end;

-- every comparison in the exchange is modular, so the state is kept with
-- the decoder's oldest entry at 0 and the framer's prefix count at 0.
procedure normalize();
var
  offset : entry_t;
  sequence : prefix_t;
  history : history_table;
begin
  offset := decoder.oldest;
  sequence := framer.sequence;

  shift_table(block.table, offset);
  shift_table(decoder.table, offset);
  shift_entry(block.insert_count, offset);
  shift_entry(block.oldest, offset);
  shift_entry(block.known_received, offset);
  shift_entry(block.eviction_floor, offset);
  shift_entry(block.own_floor, offset);
  shift_entry(block.lowest, offset);
  shift_entry(block.highest, offset);
  shift_prefix(block.prefixes, sequence);
  shift_section(block.section, offset, sequence);
  history := block.history;
  for n : prefix_t do
    if isundefined(history[(n + sequence) % PREFIX_MODULUS]) then
      undefine block.history[n];
    else
      block.history[n] := history[(n + sequence) % PREFIX_MODULUS];
      shift_entry(block.history[n], offset);
    endif;
  end;

  shift_entry(field.known_received, offset);
  shift_entry(field.eviction_floor, offset);
  shift_prefix(field.floor_sequence, sequence);

  for q : 0..PREFIX_DEPTH-1 do
    shift_section(prefix_queue[q], offset, sequence);
  end;
  for q : 0..SECTIONS-1 do
    shift_section(request[q], offset, sequence);
  end;
  for q : 0..ENCODER_DEPTH-1 do
    shift_entry(encoder_stream[q].sent_at, offset);
  end;

  shift_entry(framer.known_received, offset);
  shift_prefix(framer.sequence, sequence);
  for n : stream_t do
    shift_entry(framer.outstanding[n].lowest, offset);
    shift_entry(framer.outstanding[n].ric, offset);
  end;

  shift_entry(decoder.insert_count, offset);
  shift_entry(decoder.oldest, offset);
  shift_entry(decoder.reported, offset);
end;

-- block

procedure send_instruction(instruction : instruction_t);
begin
  assert encoder_count < ENCODER_DEPTH "encoder stream overflow";
  encoder_stream[encoder_count] := instruction;
  encoder_count := encoder_count + 1;
end;

procedure block_make_room(need : units_t; limit : units_t);
begin
  while block_used() + need > limit do
    undefine block.table[block.oldest];
    block.oldest := (block.oldest + 1) % ENTRY_MODULUS;
  end;
end;

procedure note_reference(entry : entry_t);
begin
  assert earlier(entry, framer.known_received) "encoder references an entry at or above the Known Received Count";
  if isundefined(block.lowest) then
    block.lowest := entry;
    block.highest := entry;
  else
    block.lowest := block_lower(entry, block.lowest);
    if below(block.highest, entry, block.oldest) then
      block.highest := entry;
    endif;
  endif;
end;

procedure start_section(beat : beat_t);
var
  uncounted : prefix_t;
  number : prefix_t;
  bound : entry_t;
  target : units_t;
  instruction : instruction_t;
begin
  -- restart
  if block.restart_pending then
    undefine block.table;
    undefine block.history;
    block.insert_count := 0;
    block.oldest := 0;
    block.prefixes := 0;
    block.capacity := 0;
    block.reduction_pending := false;
    block.restart_pending := false;
  endif;

  assert distance(beat.known_received, block.oldest) <= distance(block.insert_count, block.oldest) "known received count outside the table";
  assert distance(beat.eviction_floor, block.oldest) <= distance(beat.known_received, block.oldest) "eviction floor above the known received count";

  block.open := true;
  block.known_received := beat.known_received;
  block.eviction_floor := beat.eviction_floor;
  undefine block.own_floor;
  undefine block.lowest;
  undefine block.highest;
  undefine block.section;
  block.section.lines := 0;
  block.section.stream := beat.stream;

  -- own floor over the uncounted prefixes
  uncounted := (block.prefixes + PREFIX_MODULUS - beat.floor_sequence) % PREFIX_MODULUS;
  for k : prefix_t do
    number := (beat.floor_sequence + k) % PREFIX_MODULUS;
    if k < uncounted then
      assert !isundefined(block.history[number]) "floor_sequence moved back";
      if isundefined(block.own_floor) then
        block.own_floor := block.history[number];
      else
        block.own_floor := block_lower(block.history[number], block.own_floor);
      endif;
    else
      undefine block.history[number];
    endif;
  end;

  -- capacity change
  target := block.programmed;
  if target > PEER_MAXIMUM then
    target := PEER_MAXIMUM;
  endif;
  bound := block.eviction_floor;
  if !isundefined(block.own_floor) then
    bound := block_lower(block.own_floor, bound);
  endif;
  block.reduction_pending := target < block.capacity & !evictable(0, target, bound);
  if !block.reduction_pending & target != block.capacity then
    block_make_room(0, target);
    undefine instruction;
    instruction.kind := SET_CAPACITY;
    instruction.capacity := target;
    instruction.sent_at := block.insert_count;
    send_instruction(instruction);
    block.capacity := target;
  endif;
end;

procedure encode_field(value : value_t);
var
  entry : entry_t;
  full : entry_t;
  name : entry_t;
  bound : entry_t;
  found_full : boolean;
  found_name : boolean;
  insert : boolean;
  line : line_t;
  instruction : instruction_t;
begin
  -- newest matches below the known received count
  found_full := false;
  found_name := false;
  entry := block.oldest;
  while below(entry, block.known_received, block.oldest) & below(entry, block.insert_count, block.oldest) do
    found_name := true;
    name := entry;
    if block.table[entry] = value then
      found_full := true;
      full := entry;
    endif;
    entry := (entry + 1) % ENTRY_MODULUS;
  end;

  undefine line;
  if found_full then
    line.kind := INDEXED;
    line.relative := (block.known_received + ENTRY_MODULUS - 1 - full) % ENTRY_MODULUS;
    line.value := value;
    line.entry := full;
    note_reference(full);
  else
    -- eviction bound
    bound := block.eviction_floor;
    if !isundefined(block.own_floor) then
      bound := block_lower(block.own_floor, bound);
    endif;
    if !isundefined(block.lowest) then
      bound := block_lower(block.lowest, bound);
    endif;
    if found_name then
      bound := block_lower(name, bound);
    endif;

    insert := !block.reduction_pending & value + 1 <= block.capacity & evictable(value + 1, block.capacity, bound);

    if found_name then
      line.kind := NAME_REFERENCE;
      line.relative := (block.known_received + ENTRY_MODULUS - 1 - name) % ENTRY_MODULUS;
      line.entry := name;
      note_reference(name);
    else
      line.kind := LITERAL_NAME;
    endif;
    line.value := value;

    if insert then
      undefine instruction;
      if found_name then
        instruction.kind := INSERT_NAME_REFERENCE;
        instruction.relative := (block.insert_count + ENTRY_MODULUS - 1 - name) % ENTRY_MODULUS;
      else
        instruction.kind := INSERT_LITERAL_NAME;
      endif;
      instruction.value := value;
      instruction.sent_at := block.insert_count;
      send_instruction(instruction);
      block_make_room(value + 1, block.capacity);
      block.table[block.insert_count] := value;
      block.insert_count := (block.insert_count + 1) % ENTRY_MODULUS;
    endif;
  endif;

  block.section.lines := block.section.lines + 1;
  block.section.line[block.section.lines] := line;
end;

procedure close_section();
var
  section : section_t;
  ric : entry_t;
begin
  section := block.section;
  if isundefined(block.lowest) then
    section.delta_base := 0;
    section.lowest := block.insert_count;
  else
    ric := (block.highest + 1) % ENTRY_MODULUS;
    assert distance(block.known_received, ric) < HALF "negative Delta Base";
    section.ric := ric;
    section.full_range := 2 * MAX_ENTRIES;
    section.delta_base := distance(block.known_received, ric);
    section.lowest := block.lowest;
  endif;
  section.number := block.prefixes;
  block.history[block.prefixes] := section.lowest;
  block.prefixes := (block.prefixes + 1) % PREFIX_MODULUS;

  prefix_queue[prefix_count] := section;
  prefix_count := prefix_count + 1;

  block.open := false;
  undefine block.known_received;
  undefine block.eviction_floor;
  undefine block.own_floor;
  undefine block.lowest;
  undefine block.highest;
  undefine block.section;
end;

rule "block takes a field beat"
  field_valid & (prefix_count < PREFIX_DEPTH | !field.section_end) & encoder_count + 2 <= ENCODER_DEPTH
==>
begin
  if field.section_start then
    if block.open then
      error "section start inside an open section";
    endif;
    start_section(field);
  elsif !block.open then
    error "field outside a section";
  endif;
  encode_field(field.value);
  if field.section_end then
    close_section();
  endif;
  field_valid := false;
  undefine field;
end;

-- framer

ruleset value : value_t; last : boolean do
  rule "framer sends a field"
    !field_valid & (framer.in_section | exists n : stream_t do !framer.busy[n] end) & (last | framer.fields + 1 < LINES)
  ==>
  begin
    undefine field;
    field.section_start := !framer.in_section;
    field.section_end := last;
    field.value := value;
    if !framer.in_section then
      field.known_received := framer.known_received;
      field.eviction_floor := framer_floor();
      field.floor_sequence := framer.sequence;
      for n : stream_t do
        if isundefined(field.stream) & !framer.busy[n] then
          field.stream := n;
        endif;
      end;
      framer.busy[field.stream] := true;
    endif;
    framer.in_section := !last;
    if last then
      framer.fields := 0;
    else
      framer.fields := framer.fields + 1;
    endif;
    field_valid := true;
  end;
end;

rule "framer takes a section prefix"
  prefix_count > 0
==>
var
  section : section_t;
begin
  section := prefix_queue[0];
  for q : 0..PREFIX_DEPTH-1 do
    if q + 1 < PREFIX_DEPTH then
      prefix_queue[q] := prefix_queue[q + 1];
    endif;
  end;
  undefine prefix_queue[PREFIX_DEPTH-1];
  prefix_count := prefix_count - 1;

  assert section.number = framer.sequence "prefix out of order";
  framer.sequence := (framer.sequence + 1) % PREFIX_MODULUS;
  if !isundefined(section.ric) then
    framer.outstanding[section.stream].lowest := section.lowest;
    framer.outstanding[section.stream].ric := section.ric;
  endif;

  assert request_count < SECTIONS "request streams overflow";
  request[request_count] := section;
  request_count := request_count + 1;

  normalize();
end;

rule "framer reads the decoder stream"
  decoder_count > 0
==>
var
  message : message_t;
  raised : entry_t;
begin
  message := decoder_stream[0];
  for q : 0..DECODER_DEPTH-2 do
    decoder_stream[q] := decoder_stream[q + 1];
  end;
  undefine decoder_stream[DECODER_DEPTH-1];
  decoder_count := decoder_count - 1;

  if message.kind = SECTION_ACKNOWLEDGMENT then
    if isundefined(framer.outstanding[message.stream].lowest) then
      error "acknowledgment of a section that is not outstanding";
    endif;
    if earlier(framer.known_received, framer.outstanding[message.stream].ric) then
      framer.known_received := framer.outstanding[message.stream].ric;
    endif;
    undefine framer.outstanding[message.stream];
    framer.busy[message.stream] := false;
  else
    raised := (framer.known_received + message.increment) % ENTRY_MODULUS;
    if message.increment = 0 | earlier(block.insert_count, raised) then
      error "insert count increment beyond the entries sent";
    endif;
    framer.known_received := raised;
  endif;
end;

-- decoder

rule "decoder applies an encoder instruction"
  encoder_count > 0
==>
var
  instruction : instruction_t;
  name : entry_t;
  limit : used_t;
begin
  instruction := encoder_stream[0];
  for q : 0..ENCODER_DEPTH-2 do
    encoder_stream[q] := encoder_stream[q + 1];
  end;
  undefine encoder_stream[ENCODER_DEPTH-1];
  encoder_count := encoder_count - 1;

  assert instruction.sent_at = decoder.insert_count "encoder instruction applied out of order";

  if instruction.kind = SET_CAPACITY then
    if instruction.capacity > PEER_MAXIMUM then
      error "capacity above the peer maximum";
    endif;
    decoder.capacity := instruction.capacity;
    limit := decoder.capacity;
  else
    if instruction.kind = INSERT_NAME_REFERENCE then
      name := (decoder.insert_count + ENTRY_MODULUS - 1 - instruction.relative) % ENTRY_MODULUS;
      if !below(name, decoder.insert_count, decoder.oldest) then
        error "insert names an entry that the decoder does not hold";
      endif;
    endif;
    if instruction.value + 1 > decoder.capacity then
      error "insert larger than the decoder capacity";
    endif;
    limit := decoder.capacity - instruction.value - 1;
  endif;

  -- eviction
  while decoder_used() > limit do
    if referenced_in_flight(decoder.oldest) then
      error "decoder evicts an entry that a section in flight references";
    endif;
    undefine decoder.table[decoder.oldest];
    decoder.oldest := (decoder.oldest + 1) % ENTRY_MODULUS;
  end;

  if instruction.kind != SET_CAPACITY then
    decoder.table[decoder.insert_count] := instruction.value;
    decoder.insert_count := (decoder.insert_count + 1) % ENTRY_MODULUS;
  endif;

  normalize();
end;

ruleset q : 0..SECTIONS-1 do
  rule "decoder decodes a section"
    q < request_count & decoder_count < DECODER_DEPTH
  ==>
  var
    section : section_t;
    ric : entry_t;
    base : entry_t;
    entry : entry_t;
  begin
    section := request[q];
    for k : 0..SECTIONS-1 do
      if k >= q & k + 1 < SECTIONS then
        request[k] := request[k + 1];
      endif;
    end;
    undefine request[SECTIONS-1];
    request_count := request_count - 1;

    -- required insert count and base
    if !isundefined(section.ric) then
      ric := section.ric;
      if !ric_decodes(ric, section.full_range) then
        error "Required Insert Count decodes to a wrong value";
      endif;
      if earlier(decoder.insert_count, ric) then
        error "section would block";
      endif;
      base := (ric + section.delta_base) % ENTRY_MODULUS;
    endif;

    -- field lines
    for k : line_index do
      if k <= section.lines then
        if section.line[k].kind != LITERAL_NAME then
          if isundefined(section.ric) then
            error "dynamic reference in a section with Required Insert Count 0";
          endif;
          entry := (base + ENTRY_MODULUS - 1 - section.line[k].relative) % ENTRY_MODULUS;
          if entry != section.line[k].entry then
            error "field line decodes to another entry than the encoder referenced";
          endif;
          if !below(entry, decoder.insert_count, decoder.oldest) then
            if distance(entry, decoder.insert_count) < HALF then
              error "reference to an entry that the decoder has not inserted";
            else
              error "reference to an entry that the decoder has evicted";
            endif;
          endif;
          if section.line[k].kind = INDEXED & decoder.table[entry] != section.line[k].value then
            error "decoded field differs from the encoded one";
          endif;
        endif;
      endif;
    end;

    -- acknowledgment
    if isundefined(section.ric) then
      framer.busy[section.stream] := false;
    else
      decoder_stream[decoder_count].kind := SECTION_ACKNOWLEDGMENT;
      decoder_stream[decoder_count].stream := section.stream;
      decoder_count := decoder_count + 1;
      if earlier(decoder.reported, ric) then
        decoder.reported := ric;
      endif;
    endif;
  end;
end;

rule "decoder sends an insert count increment"
  decoder.reported != decoder.insert_count & decoder_count < DECODER_DEPTH
==>
begin
  decoder_stream[decoder_count].kind := INSERT_COUNT_INCREMENT;
  decoder_stream[decoder_count].increment := distance(decoder.insert_count, decoder.reported);
  decoder_count := decoder_count + 1;
  decoder.reported := decoder.insert_count;
end;

-- register writes

rule "capacity reduction write"
  block.programmed = CAPACITY_HIGH & block.capacity = CAPACITY_HIGH & !block.restart_pending
==>
begin
  block.programmed := CAPACITY_LOW;
end;

-- the framer restarts a context only once the old connection has drained,
-- because nothing on m_enc marks where the new connection's instructions
-- begin. Writes also wait for the last change to apply, so that neither can
-- hide a stuck state from the liveness checks.
rule "restart write"
  !block.restart_pending & block.programmed = block.capacity & !block.open & prefix_count = 0 & encoder_count = 0 & !field_valid & !framer.in_section & forall n : stream_t do !framer.busy[n] & isundefined(framer.outstanding[n].lowest) end
==>
begin
  block.restart_pending := true;
  block.programmed := CAPACITY_HIGH;
  undefine request;
  request_count := 0;
  undefine decoder_stream;
  decoder_count := 0;
  undefine decoder.table;
  decoder.insert_count := 0;
  decoder.oldest := 0;
  decoder.reported := 0;
  decoder.capacity := 0;
  undefine framer.outstanding;
  framer.known_received := 0;
  framer.sequence := 0;
  for n : stream_t do
    framer.busy[n] := false;
  end;
end;

startstate "context starts in QPACK mode"
begin
  undefine block;
  block.insert_count := 0;
  block.oldest := 0;
  block.capacity := 0;
  block.programmed := CAPACITY_HIGH;
  block.reduction_pending := false;
  block.restart_pending := true;
  block.prefixes := 0;
  block.open := false;
  field_valid := false;
  undefine field;
  undefine prefix_queue;
  prefix_count := 0;
  undefine framer;
  framer.known_received := 0;
  framer.sequence := 0;
  framer.in_section := false;
  framer.fields := 0;
  for n : stream_t do
    framer.busy[n] := false;
  end;
  undefine encoder_stream;
  encoder_count := 0;
  undefine request;
  request_count := 0;
  undefine decoder_stream;
  decoder_count := 0;
  undefine decoder;
  decoder.insert_count := 0;
  decoder.oldest := 0;
  decoder.reported := 0;
  decoder.capacity := 0;
end;

-- properties

invariant "encoder table within its capacity"
  block_used() <= block.capacity;

invariant "decoder table within its capacity"
  decoder_used() <= decoder.capacity;

invariant "tables agree on the entries both hold"
  forall entry : entry_t do
    (below(entry, block.insert_count, block.oldest) & below(entry, decoder.insert_count, decoder.oldest))
      -> block.table[entry] = decoder.table[entry]
  end;

liveness "every section is decoded and acknowledged"
  forall n : stream_t do !framer.busy[n] & isundefined(framer.outstanding[n].lowest) end;

liveness "capacity change is applied"
  block.capacity = block.programmed & !block.restart_pending;

cover "prefix leaves while the next section start waits with an older floor_sequence"
  field_valid & field.section_start & field.floor_sequence != framer.sequence;

cover "capacity reduction pending"
  block.reduction_pending;

cover "insert with name reference in flight"
  exists q : 0..ENCODER_DEPTH-1 do q < encoder_count & encoder_stream[q].kind = INSERT_NAME_REFERENCE end;

cover "two sections with references outstanding"
  forall n : stream_t do !isundefined(framer.outstanding[n].lowest) end;
