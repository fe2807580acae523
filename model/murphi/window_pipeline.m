-- Conflict window pipeline

const
  LANES: 2;
  BANKS: 2;
  SLOTS: 3;
  ADDRESSES: 3;

  -- Table writes go to addresses 0 to TABLE_WRITES-1, the rest stay zero
  TABLE_WRITES: 1;

  -- Take a held table request only once until it has been seen low
  TABLE_REQUEST_TAKEN_ONCE: true;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  address_t: 0..ADDRESSES-1;
  used_t: 0..SLOTS;
  pending_t: 0..LANES;
  stage_t: 1..2;

  slot_state_t: record
    busy: boolean;
    parity: boolean;
    live: array [lane_t] of boolean;
    duplicate: boolean;
    pending: pending_t;
    hit: array [lane_t] of boolean;
    outstanding: array [lane_t] of boolean;
  end;

  operation_t: record
    valid: boolean;
    write: boolean;
    slot: slot_t;
    lane: lane_t;
    address: address_t;
    data: boolean;
    expect: boolean;
  end;

  table_request_t: record
    valid: boolean;
    address: address_t;
    data: boolean;
  end;

var
  reader: array [stage_t] of boolean;
  parity: array [stage_t] of boolean;
  read_parity: boolean;
  retire_parity: boolean;

  slots: array [slot_t] of slot_state_t;
  store: array [slot_t] of array [lane_t] of address_t;
  request: array [bank_t] of array [slot_t] of array [lane_t] of boolean;
  head: slot_t;
  used: used_t;

  pending_table: array [bank_t] of operation_t;
  grant: array [bank_t] of operation_t;
  sram: array [bank_t] of operation_t;
  hit_register: array [bank_t] of operation_t;

  table_bits: array [address_t] of boolean;
  granted_bits: array [address_t] of boolean;
  table_request: table_request_t;
  table_taken: boolean;

-- Bank 0 holds addresses 0 and 1, bank 1 holds address 2
function bank_of(address: address_t): bank_t;
begin
  if address = 2 then
    return 1;
  end;
  return 0;
end;

procedure clear_operation(var operation: operation_t);
begin
  undefine operation;
  operation.valid := false;
end;

procedure clear_slot(slot: slot_t);
begin
  undefine slots[slot];
  slots[slot].busy := false;
  undefine store[slot];
end;

-- The hash register passes its beat on, or is empty
function hash_ready(): boolean;
begin
  return !reader[2] | used < SLOTS;
end;

function busy_slots(): used_t;
var
  count: used_t;
begin
  count := 0;
  for slot: slot_t do
    if slots[slot].busy then count := count + 1; end;
  end;
  return count;
end;

function slot_referenced(slot: slot_t): boolean;
begin
  for bank: bank_t do
    for lane: lane_t do
      if request[bank][slot][lane] then
        return true;
      end;
    end;
    if grant[bank].valid & !grant[bank].write & grant[bank].slot = slot then
      return true;
    end;
    if sram[bank].valid & !sram[bank].write & sram[bank].slot = slot then
      return true;
    end;
    if hit_register[bank].valid & !hit_register[bank].write & hit_register[bank].slot = slot then
      return true;
    end;
  end;
  return false;
end;

function window_empty(): boolean;
begin
  if used != 0 | reader[1] | reader[2] | table_request.valid then
    return false;
  end;
  for bank: bank_t do
    if pending_table[bank].valid | grant[bank].valid | sram[bank].valid | hit_register[bank].valid then
      return false;
    end;
  end;
  return true;
end;

function retire_possible(): boolean;
begin
  return used > 0 & slots[head].pending = 0;
end;

startstate "reset"
begin
  for stage: stage_t do
    reader[stage] := false;
    undefine parity[stage];
  end;
  read_parity := false;
  retire_parity := false;
  for slot: slot_t do
    clear_slot(slot);
    for bank: bank_t do
      for lane: lane_t do
        request[bank][slot][lane] := false;
      end;
    end;
  end;
  head := 0;
  used := 0;
  for bank: bank_t do
    clear_operation(pending_table[bank]);
    clear_operation(grant[bank]);
    clear_operation(sram[bank]);
    clear_operation(hit_register[bank]);
  end;
  for address: address_t do
    table_bits[address] := false;
    granted_bits[address] := false;
  end;
  undefine table_request;
  table_request.valid := false;
  table_taken := false;
end;

-- One pclk cycle. Lane codes 0 to 2 are addresses and 3 is a masked lane. The
-- beat's addresses are chosen at issue, because the hash is a function of data
-- that is itself free.
ruleset arrive: boolean; lanes: 0..15; table_code: 0..TABLE_WRITES; ready: boolean do
rule "pclk cycle"
  (!arrive | !reader[1] | hash_ready()) &
  (lanes = 0 | reader[2] & used < SLOTS) &
  (table_code = 0 | !table_request.valid) &
  (ready | retire_possible())
==>
var
  free_at_start: used_t;
  reading: boolean;
  advance: boolean;
  slot: slot_t;
  found: boolean;
  issuing: pending_t;
  code: array [lane_t] of 0..3;
  done_now: boolean;
begin
  free_at_start := SLOTS - used;
  advance := hash_ready();
  reading := arrive & (!reader[1] | advance);
  done_now := false;

  -- Retire the oldest slot once its lookups are back
  if retire_possible() & ready then
    assert slots[head].parity = retire_parity "candidate out of beat order";
    retire_parity := !retire_parity;
    clear_slot(head);
    head := (head + 1) % SLOTS;
    used := used - 1;
  end;

  -- Return hits to the reorder buffer
  for bank: bank_t do
    if hit_register[bank].valid then
      if hit_register[bank].write then
        done_now := true;
      else
        slot := hit_register[bank].slot;
        assert slots[slot].busy "return for a free slot";
        assert slots[slot].outstanding[hit_register[bank].lane] "return for a lane with no lookup";
        assert hit_register[bank].data = hit_register[bank].expect "hit differs from the table at grant";
        slots[slot].outstanding[hit_register[bank].lane] := false;
        slots[slot].hit[hit_register[bank].lane] := hit_register[bank].data;
        slots[slot].pending := slots[slot].pending - 1;
      end;
    end;
    hit_register[bank] := sram[bank];
  end;

  -- Grant to SRAM: read the row from the request store, one access a bank
  for bank: bank_t do
    if grant[bank].valid then
      if grant[bank].write then
        table_bits[grant[bank].address] := grant[bank].data;
      else
        grant[bank].address := store[grant[bank].slot][grant[bank].lane];
        undefine store[grant[bank].slot][grant[bank].lane];
        grant[bank].data := table_bits[grant[bank].address];
        undefine grant[bank].address;
      end;
    end;
    sram[bank] := grant[bank];
  end;

  -- Bank pick: a table write first, else the oldest slot's lowest lane
  for bank: bank_t do
    clear_operation(grant[bank]);
    if pending_table[bank].valid then
      grant[bank] := pending_table[bank];
      granted_bits[grant[bank].address] := grant[bank].data;
      clear_operation(pending_table[bank]);
    else
      found := false;
      for age: 0..SLOTS-1 do
        for lane: lane_t do
          if !found & request[bank][(head + age) % SLOTS][lane] then
            found := true;
            slot := (head + age) % SLOTS;
            request[bank][slot][lane] := false;
            grant[bank].valid := true;
            grant[bank].write := false;
            grant[bank].slot := slot;
            grant[bank].lane := lane;
            grant[bank].expect := granted_bits[store[slot][lane]];
          end;
        end;
      end;
      assert found | !exists slot: slot_t do exists lane: lane_t do request[bank][slot][lane] end end
        "bank left a request unserved";
    end;
  end;

  -- Latch a held table request into its bank
  if table_request.valid & !table_taken then
    assert !pending_table[bank_of(table_request.address)].valid "table request while one is pending";
    pending_table[bank_of(table_request.address)].valid := true;
    pending_table[bank_of(table_request.address)].write := true;
    pending_table[bank_of(table_request.address)].address := table_request.address;
    pending_table[bank_of(table_request.address)].data := table_request.data;
    if TABLE_REQUEST_TAKEN_ONCE then
      table_taken := true;
    end;
  end;

  -- Issue from the hash register in a cycle that starts with a free slot
  if reader[2] & free_at_start > 0 then
    slot := (head + used) % SLOTS;
    assert !slots[slot].busy & !slot_referenced(slot) "slot reused while it is owned";
    code[0] := lanes % 4;
    code[1] := lanes / 4;
    slots[slot].busy := true;
    slots[slot].parity := parity[2];
    slots[slot].duplicate := code[0] != 3 & code[0] = code[1];
    issuing := 0;
    for lane: lane_t do
      slots[slot].live[lane] := code[lane] != 3;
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

  -- Read and hash stages move on together, or the hash register holds and the
  -- read stage fills only when it is empty
  if advance then
    reader[2] := reader[1];
    if reader[1] then
      parity[2] := parity[1];
    else
      undefine parity[2];
    end;
    reader[1] := false;
    undefine parity[1];
  end;
  if reading then
    assert !reader[1] "read stage overwritten";
    reader[1] := true;
    parity[1] := read_parity;
    read_parity := !read_parity;
  end;

  -- Register file: drop the request after its completion, or raise a new one
  if done_now then
    assert table_request.valid "table completion with no request";
    undefine table_request;
    table_request.valid := false;
  elsif !table_request.valid then
    table_taken := false;
    if table_code != 0 then
      table_request.valid := true;
      table_request.address := table_code - 1;
      table_request.data := !granted_bits[table_code - 1];
    end;
  end;
end;
end;

invariant "slot count matches the busy slots"
  used = busy_slots();

-- Every piece of work in flight that the next idle cycle moves forward
function can_move(): boolean;
begin
  if reader[2] & used < SLOTS | reader[1] & hash_ready() | retire_possible() then
    return true;
  end;
  if table_request.valid & !table_taken | table_taken & !table_request.valid then
    return true;
  end;
  for bank: bank_t do
    if pending_table[bank].valid | grant[bank].valid | sram[bank].valid | hit_register[bank].valid then
      return true;
    end;
    if exists slot: slot_t do exists lane: lane_t do request[bank][slot][lane] end end then
      return true;
    end;
  end;
  return false;
end;

invariant "no deadlock: work in flight can always move"
  window_empty() | can_move();
