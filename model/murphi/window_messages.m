-- Conflict window and hand-off messages

const
  LANES: 2;
  BANKS: 2;
  SLOTS: 2;
  ADDRESSES: 3;
  QUEUE: 1;
  CREDITS: 2;
  NUMBERS: 4;

  -- Take a held table request only once until it has been seen low
  TABLE_REQUEST_TAKEN_ONCE: true;

  -- Hold the table request low for a cycle between two requests
  REQUEST_LOW_ONE_CYCLE: true;

  -- Bypass the queue only when nothing is stored, buffered or being read
  BYPASS_WAITS_FOR_READ: true;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  address_t: 0..ADDRESSES-1;
  used_t: 0..SLOTS;
  pending_t: 0..LANES;
  number_t: 0..NUMBERS-1;
  queue_count_t: 0..QUEUE;
  credit_count_t: 0..CREDITS;
  kind_t: enum { LOOKUP, WRITE, PROBE };

  slot_state_t: record
    busy: boolean;
    parity: boolean;
    duplicate: boolean;
    pending: pending_t;
    outstanding: array [lane_t] of boolean;
    any_hit: boolean;
  end;

  -- A grant on its way to the SRAM, or a return or completion on its way back
  message_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    lane: lane_t;
    address: address_t;
    data: boolean;
    expect: boolean;
  end;

  word_t: record
    valid: boolean;
    number: number_t;
  end;

  table_request_t: record
    valid: boolean;
    kind: kind_t;
    address: address_t;
    data: boolean;
  end;

var
  -- Beat reader and issue
  reader_free: used_t;
  issue_parity: boolean;
  credit_messages: used_t;

  -- Reorder buffer and request store
  slots: array [slot_t] of slot_state_t;
  store: array [slot_t] of array [lane_t] of address_t;
  request: array [bank_t] of array [slot_t] of array [lane_t] of boolean;
  head: slot_t;
  used: used_t;
  retire_parity: boolean;

  -- Banks
  pending_table: array [bank_t] of message_t;
  grant: array [bank_t] of message_t;
  returned: array [bank_t] of message_t;
  table_bits: array [address_t] of boolean;
  granted_bits: array [address_t] of boolean;

  -- Register file side of the table port
  table_request: table_request_t;
  table_taken: boolean;

  -- Candidate queue and hand-off
  queue: array [0..QUEUE-1] of word_t;
  queue_count: queue_count_t;
  reading: word_t;
  read_stage: word_t;
  uncredited: credit_count_t;
  received: credit_count_t;
  credits_returning: credit_count_t;
  form_number: number_t;
  receive_number: number_t;

function bank_of(address: address_t): bank_t;
begin
  if address = 2 then
    return 1;
  end;
  return 0;
end;

procedure clear_message(var message: message_t);
begin
  undefine message;
  message.valid := false;
end;

procedure clear_word(var word: word_t);
begin
  undefine word;
  word.valid := false;
end;

function slot_referenced(slot: slot_t): boolean;
begin
  for bank: bank_t do
    for lane: lane_t do
      if request[bank][slot][lane] then
        return true;
      end;
    end;
    if grant[bank].valid & grant[bank].kind = LOOKUP & grant[bank].slot = slot then
      return true;
    end;
    if returned[bank].valid & returned[bank].kind = LOOKUP & returned[bank].slot = slot then
      return true;
    end;
  end;
  return false;
end;

function drained(): boolean;
begin
  if used != 0 | credit_messages != 0 | table_request.valid then
    return false;
  end;
  for bank: bank_t do
    if pending_table[bank].valid | grant[bank].valid | returned[bank].valid then
      return false;
    end;
  end;
  return queue_count = 0 & !reading.valid & !read_stage.valid &
    uncredited = 0 & received = 0 & credits_returning = 0;
end;

startstate "reset"
begin
  reader_free := SLOTS;
  issue_parity := false;
  credit_messages := 0;
  for slot: slot_t do
    undefine slots[slot];
    slots[slot].busy := false;
    undefine store[slot];
    for bank: bank_t do
      for lane: lane_t do
        request[bank][slot][lane] := false;
      end;
    end;
  end;
  head := 0;
  used := 0;
  retire_parity := false;
  for bank: bank_t do
    clear_message(pending_table[bank]);
    clear_message(grant[bank]);
    clear_message(returned[bank]);
  end;
  for address: address_t do
    table_bits[address] := false;
    granted_bits[address] := false;
  end;
  undefine table_request;
  table_request.valid := false;
  table_taken := false;
  for index: 0..QUEUE-1 do
    clear_word(queue[index]);
  end;
  queue_count := 0;
  clear_word(reading);
  clear_word(read_stage);
  uncredited := 0;
  received := 0;
  credits_returning := 0;
  form_number := 0;
  receive_number := 0;
end;

-- Retire message: a freed slot reaches the reader's count
rule "slot freed"
  credit_messages > 0
==>
begin
  credit_messages := credit_messages - 1;
  reader_free := reader_free + 1;
end;

-- Read and issue a beat while the reader sees a free slot. Lane codes 0 to 2
-- are addresses and 3 is a masked lane.
ruleset lanes: 0..15 do
rule "issue"
  reader_free > 0
==>
var
  slot: slot_t;
  code: array [lane_t] of 0..3;
  issuing: pending_t;
begin
  assert used < SLOTS "issue found no free slot";
  slot := (head + used) % SLOTS;
  assert !slots[slot].busy & !slot_referenced(slot) "slot reused while it is owned";
  reader_free := reader_free - 1;
  code[0] := lanes % 4;
  code[1] := lanes / 4;
  slots[slot].busy := true;
  slots[slot].parity := issue_parity;
  issue_parity := !issue_parity;
  slots[slot].duplicate := code[0] != 3 & code[0] = code[1];
  slots[slot].any_hit := false;
  issuing := 0;
  for lane: lane_t do
    slots[slot].outstanding[lane] := false;
    if code[lane] != 3 & !(lane = 1 & slots[slot].duplicate) then
      store[slot][lane] := code[lane];
      request[bank_of(code[lane])][slot][lane] := true;
      slots[slot].outstanding[lane] := true;
      issuing := issuing + 1;
    end;
  end;
  slots[slot].pending := issuing;
  used := used + 1;
end;
end;

-- Bank pick: a table operation first, else the oldest slot's lowest lane
ruleset bank: bank_t do
rule "pick"
  !grant[bank].valid &
  (pending_table[bank].valid |
   exists slot: slot_t do exists lane: lane_t do request[bank][slot][lane] end end)
==>
var
  found: boolean;
  slot: slot_t;
begin
  if pending_table[bank].valid then
    grant[bank] := pending_table[bank];
    if grant[bank].kind = WRITE then
      granted_bits[grant[bank].address] := grant[bank].data;
    else
      grant[bank].expect := granted_bits[grant[bank].address];
    end;
    clear_message(pending_table[bank]);
  else
    found := false;
    for age: 0..SLOTS-1 do
      for lane: lane_t do
        if !found & request[bank][(head + age) % SLOTS][lane] then
          found := true;
          slot := (head + age) % SLOTS;
          request[bank][slot][lane] := false;
          grant[bank].valid := true;
          grant[bank].kind := LOOKUP;
          grant[bank].slot := slot;
          grant[bank].lane := lane;
          grant[bank].address := store[slot][lane];
          grant[bank].expect := granted_bits[store[slot][lane]];
          undefine store[slot][lane];
        end;
      end;
    end;
    assert found "bank left a request unserved";
  end;
end;

-- SRAM access: the grant reads or writes and its answer is sent back
rule "sram"
  grant[bank].valid & !returned[bank].valid
==>
begin
  returned[bank] := grant[bank];
  if grant[bank].kind = WRITE then
    table_bits[grant[bank].address] := grant[bank].data;
  else
    returned[bank].data := table_bits[grant[bank].address];
  end;
  if grant[bank].kind = LOOKUP then
    undefine returned[bank].address;
  end;
  clear_message(grant[bank]);
end;

-- Return to the reorder buffer, or completion to the register file
rule "return"
  returned[bank].valid
==>
var
  slot: slot_t;
  lane: lane_t;
begin
  if returned[bank].kind = LOOKUP then
    slot := returned[bank].slot;
    lane := returned[bank].lane;
    assert slots[slot].busy "return for a free slot";
    assert slots[slot].outstanding[lane] "return for a lane with no lookup";
    assert returned[bank].data = returned[bank].expect "hit differs from the table at grant";
    slots[slot].outstanding[lane] := false;
    slots[slot].any_hit := slots[slot].any_hit | returned[bank].data;
    slots[slot].pending := slots[slot].pending - 1;
  else
    assert table_request.valid "table completion with no request";
    assert table_request.kind = returned[bank].kind & table_request.address = returned[bank].address
      "table completion for another request";
    if returned[bank].kind = PROBE then
      assert returned[bank].data = returned[bank].expect "probe differs from the table at grant";
    end;
    undefine table_request;
    table_request.valid := false;
  end;
  clear_message(returned[bank]);
end;
end;

-- Register file: one table write or probe, held until its completion. The
-- request stays low for a cycle between two requests, and the window samples
-- it every cycle, so it has cleared its taken flag before the next one.
ruleset code: 0..1 do
rule "table request"
  !table_request.valid & (!REQUEST_LOW_ONE_CYCLE | !table_taken)
==>
begin
  table_request.valid := true;
  table_request.address := 0;
  if code = 0 then
    table_request.kind := WRITE;
    table_request.data := !granted_bits[0];
  else
    table_request.kind := PROBE;
  end;
end;
end;

-- Conflict window takes the held request into its bank
rule "table latch"
  table_request.valid & !table_taken & !pending_table[bank_of(table_request.address)].valid
==>
begin
  pending_table[bank_of(table_request.address)].valid := true;
  pending_table[bank_of(table_request.address)].kind := table_request.kind;
  pending_table[bank_of(table_request.address)].address := table_request.address;
  if table_request.kind = WRITE then
    pending_table[bank_of(table_request.address)].data := table_request.data;
  end;
  if TABLE_REQUEST_TAKEN_ONCE then
    table_taken := true;
  end;
end;

rule "table request seen low"
  !table_request.valid & table_taken
==>
begin
  table_taken := false;
end;

-- Retire the oldest slot and form its candidate
rule "retire"
  used > 0 & slots[head].pending = 0 &
  (!slots[head].any_hit | queue_count < QUEUE)
==>
var
  bypass: boolean;
begin
  assert slots[head].parity = retire_parity "beat retired out of order";
  retire_parity := !retire_parity;
  if slots[head].any_hit then
    bypass := queue_count = 0 & !read_stage.valid;
    if BYPASS_WAITS_FOR_READ then
      bypass := bypass & !reading.valid;
    end;
    if bypass then
      read_stage.valid := true;
      read_stage.number := form_number;
    else
      queue[queue_count].valid := true;
      queue[queue_count].number := form_number;
      queue_count := queue_count + 1;
    end;
    form_number := (form_number + 1) % NUMBERS;
  end;
  undefine slots[head];
  slots[head].busy := false;
  undefine store[head];
  head := (head + 1) % SLOTS;
  used := used - 1;
  credit_messages := credit_messages + 1;
end;

-- Queue read: start an SRAM read, then load the read stage
rule "queue read"
  queue_count > 0 & !reading.valid
==>
begin
  reading := queue[0];
  for index: 0..QUEUE-1 do
    if index < QUEUE-1 then
      queue[index] := queue[index + 1];
    end;
  end;
  clear_word(queue[QUEUE-1]);
  queue_count := queue_count - 1;
end;

rule "queue read data"
  reading.valid & !read_stage.valid
==>
begin
  read_stage := reading;
  clear_word(reading);
end;

-- Hand-off: send only while the uncredited count is below the limit
rule "send"
  read_stage.valid & uncredited < CREDITS
==>
begin
  assert received < CREDITS "receiver staging buffer overrun";
  assert read_stage.number = receive_number "candidate out of beat order";
  receive_number := (receive_number + 1) % NUMBERS;
  received := received + 1;
  uncredited := uncredited + 1;
  clear_word(read_stage);
end;

rule "consume"
  received > 0
==>
begin
  received := received - 1;
  credits_returning := credits_returning + 1;
end;

rule "credit"
  credits_returning > 0
==>
begin
  assert uncredited > 0 "credit with no word uncredited";
  credits_returning := credits_returning - 1;
  uncredited := uncredited - 1;
end;

invariant "uncredited words are staged or credited back"
  uncredited = received + credits_returning;

invariant "free slots seen by the reader"
  reader_free = SLOTS - used - credit_messages;

-- Every rule that moves work forward, as opposed to one that brings new work
function can_move(): boolean;
begin
  if credit_messages > 0 | table_taken & !table_request.valid then
    return true;
  end;
  if table_request.valid & !table_taken & !pending_table[bank_of(table_request.address)].valid then
    return true;
  end;
  for bank: bank_t do
    if !grant[bank].valid &
       (pending_table[bank].valid |
        exists slot: slot_t do exists lane: lane_t do request[bank][slot][lane] end end) then
      return true;
    end;
    if grant[bank].valid & !returned[bank].valid | returned[bank].valid then
      return true;
    end;
  end;
  if used > 0 & slots[head].pending = 0 & (!slots[head].any_hit | queue_count < QUEUE) then
    return true;
  end;
  return queue_count > 0 & !reading.valid | reading.valid & !read_stage.valid |
    read_stage.valid & uncredited < CREDITS | received > 0 | credits_returning > 0;
end;

invariant "no deadlock: work in flight can always move"
  drained() | can_move();
