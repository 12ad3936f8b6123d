-- -----------------------------------------------------------------------------
-- framing.m
-- Device framer, host parser and resynchronization after a close
-- -----------------------------------------------------------------------------

-- -----------------------------------------------------------------------------
-- Sizes and fault budget
-- -----------------------------------------------------------------------------
const
  PACKETS     : 4;
  MAX_PAYLOAD : 2;
  FIFO_DEPTH  : 3;
  CLOSES      : 3;

-- Longest packet is sync, three header words, payload and payload CRC
  LONGEST     : 4 + MAX_PAYLOAD + 1;
  RUN_LENGTH  : LONGEST + 1;

-- Design choices. Each fault variant of the makefile turns one of them off.
  FLUSH_RUN   : true;
  OPEN_COUNT  : true;
  EVERY_CLOSE : true;
  EVENT_KEPT  : true;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------
type
  -- packets 0 to PACKETS-1 are answers, PACKETS is the EVENT
  packet_t  : 0..PACKETS;
  count_t   : 0..PACKETS;
  length_t  : 0..MAX_PAYLOAD;
  index_t   : 0..MAX_PAYLOAD-1;
  run_t     : 0..RUN_LENGTH;
  depth_t   : 0..FIFO_DEPTH;
  closes_t  : 0..CLOSES;

  -- A word carries the packet it belongs to in place of its bits. A CRC
  -- check passes only on the real words of one packet, in order, and a
  -- filler word is no sync word and passes no CRC check. Both hold for
  -- the device's filler value by the filler check of the specification.
  kind_t : enum { SYNC, HEADER, INFO, HEADER_CRC, PAYLOAD, PAYLOAD_CRC, FILLER };

  word_t : record
    kind   : kind_t;
    packet : packet_t;
    value  : length_t;
  end;

  framer_t : enum { F_IDLE, F_HEADER, F_INFO, F_HEADER_CRC, F_PAYLOAD, F_PAYLOAD_CRC };
  parser_t : enum { HUNT, WORD_1, WORD_2, WORD_3, DATA, DATA_CRC };

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------
var
  -- link and bridge FIFO
  link_open    : boolean;
  core_reset   : boolean;
  fifo         : array [0..FIFO_DEPTH-1] of word_t;
  fifo_count   : depth_t;

  -- framer
  framer       : framer_t;
  packet       : packet_t;
  length       : length_t;
  index        : index_t;
  run_left     : run_t;
  next_packet  : count_t;

  -- retained block
  event_owed   : boolean;

  -- host parser
  parser       : parser_t;
  host_match   : boolean;
  host_packet  : packet_t;
  host_length  : length_t;
  host_count   : length_t;

  -- fault budget left
  closes       : closes_t;

  -- auxiliary state for the checks
  sent_whole   : array [packet_t] of boolean;
  event_due    : boolean;
  event_framed : boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------
function last_word(word : word_t) : boolean;
begin
  return word.kind = PAYLOAD_CRC | (word.kind = HEADER_CRC & word.value = 0);
end;

function framer_word() : word_t;
var word : word_t;
begin
  undefine word;
  word.packet := packet;
  switch framer
  case F_HEADER:
    word.kind := HEADER;
    word.value := length;
  case F_INFO:
    word.kind := INFO;
  case F_HEADER_CRC:
    word.kind := HEADER_CRC;
    word.value := length;
  case F_PAYLOAD:
    word.kind := PAYLOAD;
    word.value := index;
  case F_PAYLOAD_CRC:
    word.kind := PAYLOAD_CRC;
  endswitch;
  return word;
end;

procedure push(word : word_t);
begin
  fifo[fifo_count] := word;
  fifo_count := fifo_count + 1;
end;

procedure pop();
begin
  for i : 0..FIFO_DEPTH-2 do
    fifo[i] := fifo[i+1];
  endfor;
  undefine fifo[FIFO_DEPTH-1];
  fifo_count := fifo_count - 1;
end;

procedure framer_idle();
begin
  framer := F_IDLE;
  undefine packet;
  undefine length;
  undefine index;
end;

procedure host_hunt();
begin
  parser := HUNT;
  undefine host_match;
  undefine host_packet;
  undefine host_length;
  undefine host_count;
end;

-- Both kinds of close empty the bridge FIFO and cut the framer's packet.
-- The EVENT check ends at a close once the framer has taken the event.
procedure close_link();
begin
  link_open := false;
  undefine fifo;
  fifo_count := 0;
  framer_idle();
  closes := closes - 1;
  if event_framed then
    event_due := false;
    event_framed := false;
  endif;
end;

procedure accept(p : packet_t);
begin
  assert sent_whole[p] "the host accepts a packet that was not sent whole";
  if event_due then
    assert p = PACKETS "a packet overtakes the owed EVENT";
    event_due := false;
    event_framed := false;
  endif;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------
startstate "power-up"
begin
  link_open := true;
  core_reset := false;
  undefine fifo;
  fifo_count := 0;

  framer_idle();
  run_left := 0;
  next_packet := 0;

  event_owed := false;

  host_hunt();

  closes := CLOSES;

  for p : packet_t do
    sent_whole[p] := false;
  endfor;
  event_due := false;
  event_framed := false;
end;

-- -----------------------------------------------------------------------------
-- Closes and reopen
-- -----------------------------------------------------------------------------
-- pauses: the reset pauses a busy sweep, which owes the host an EVENT
ruleset pauses : boolean do
  rule "core reset"
    closes > 0
  ==>
  begin
    close_link();
    core_reset := true;
    if FLUSH_RUN then
      run_left := RUN_LENGTH;
    else
      run_left := 0;
    endif;
    if pauses then
      event_due := true;
      event_framed := false;
      if EVENT_KEPT then
        event_owed := true;
      endif;
    endif;
  end;
end;

rule "bridge-side reset"
  closes > 0
==>
begin
  close_link();
  if FLUSH_RUN & EVERY_CLOSE then
    run_left := RUN_LENGTH;
  endif;
end;

rule "core leaves reset"
  core_reset
==>
begin
  core_reset := false;
end;

rule "link reopens"
  !link_open & !core_reset
==>
begin
  link_open := true;
end;

-- Fault variant only: filler framed while the link is closed is counted
-- although the bridge discards it.
rule "filler framed while closed"
  !OPEN_COUNT & !link_open & !core_reset & run_left > 0
==>
begin
  run_left := run_left - 1;
end;

-- -----------------------------------------------------------------------------
-- Framer, one word into the bridge FIFO
-- -----------------------------------------------------------------------------
rule "bridge takes a filler"
  link_open & !core_reset & fifo_count < FIFO_DEPTH & run_left > 0
==>
var word : word_t;
begin
  undefine word;
  word.kind := FILLER;
  push(word);
  run_left := run_left - 1;
end;

-- An owed EVENT goes first and carries no payload.
ruleset payload : length_t do
  rule "bridge takes a sync word"
    link_open & !core_reset & fifo_count < FIFO_DEPTH & run_left = 0 & framer = F_IDLE
    & (event_owed -> payload = 0) & (!event_owed -> next_packet < PACKETS)
  ==>
  var word : word_t;
  begin
    if event_owed then
      packet := PACKETS;
      event_owed := false;
      event_framed := true;
    else
      packet := next_packet;
      next_packet := next_packet + 1;
    endif;
    sent_whole[packet] := false;
    length := payload;
    framer := F_HEADER;

    undefine word;
    word.kind := SYNC;
    word.packet := packet;
    push(word);
  end;
end;

rule "bridge takes a packet word"
  link_open & !core_reset & fifo_count < FIFO_DEPTH & framer != F_IDLE
==>
var word : word_t;
begin
  word := framer_word();
  push(word);
  if last_word(word) then
    sent_whole[packet] := true;
  endif;

  switch framer
  case F_HEADER:
    framer := F_INFO;
  case F_INFO:
    framer := F_HEADER_CRC;
  case F_HEADER_CRC:
    if length = 0 then
      framer_idle();
    else
      framer := F_PAYLOAD;
      index := 0;
    endif;
  case F_PAYLOAD:
    if index + 1 = length then
      framer := F_PAYLOAD_CRC;
      undefine index;
    else
      index := index + 1;
    endif;
  case F_PAYLOAD_CRC:
    framer_idle();
  endswitch;
end;

-- -----------------------------------------------------------------------------
-- Host parser
-- -----------------------------------------------------------------------------
-- A host that stalls simply leaves this rule unfired.
rule "host takes a word"
  fifo_count > 0
==>
var word     : word_t;
var accepted : boolean;
begin
  word := fifo[0];
  pop();
  accepted := false;

  switch parser
  case HUNT:
    if word.kind = SYNC then
      parser := WORD_1;
    endif;

  case WORD_1:
    host_match := word.kind = HEADER;
    if host_match then
      host_packet := word.packet;
      host_length := word.value;
    endif;
    parser := WORD_2;

  case WORD_2:
    if host_match then
      host_match := word.kind = INFO & word.packet = host_packet;
    endif;
    parser := WORD_3;

  case WORD_3:
    if host_match then
      host_match := word.kind = HEADER_CRC & word.packet = host_packet;
    endif;
    if !host_match then
      host_hunt();
    elsif host_length = 0 then
      accept(host_packet);
      accepted := true;
      host_hunt();
    else
      parser := DATA;
      host_count := 0;
    endif;

  case DATA:
    if host_match then
      host_match := word.kind = PAYLOAD & word.packet = host_packet & word.value = host_count;
    endif;
    host_count := host_count + 1;
    if host_count = host_length then
      parser := DATA_CRC;
    endif;

  case DATA_CRC:
    if host_match & word.kind = PAYLOAD_CRC & word.packet = host_packet then
      accept(host_packet);
      accepted := true;
    endif;
    host_hunt();
  endswitch;

  -- Every word since the last close reaches the host in order, so a packet
  -- whose last word the host takes was sent whole after the last close.
  if last_word(word) then
    assert accepted "a packet sent whole after the last close is lost";
  endif;
end;

-- The 100 us drop. The host may drop a packet that has stopped while the
-- device sends nothing, whether or not it has counted its timer.
rule "host drops a stopped packet"
  parser != HUNT & fifo_count = 0
  & (!link_open | (framer = F_IDLE & run_left = 0))
==>
begin
  host_hunt();
end;

rule "device finished"
  link_open & !core_reset & fifo_count = 0 & framer = F_IDLE & run_left = 0
  & !event_owed & next_packet = PACKETS & parser = HUNT
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------
invariant "the owed EVENT is accepted when no close follows it"
  (link_open & !core_reset & fifo_count = 0 & framer = F_IDLE & run_left = 0
   & !event_owed & next_packet = PACKETS & parser = HUNT) -> !event_due;
