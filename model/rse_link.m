-- Register stack engine and cache link

const
  CAPACITY: 4;
  ROOM: 2;
  COLLECTION: 3;
  MAX_COUNT: 2;
  MAX_BSP: 6;
  BASES: 2;
  WORDS: 9;
  REQUEST_DEPTH: 2;
  RESPONSE_DEPTH: 2;

  -- Commands finish within this many link and engine steps. The worst case
  -- is a fill of two from memory behind a posted write, whose first refill
  -- reads its collection. Ten fails.
  WORK_LIMIT: 11;

type
  SlotNum: 0..MAX_BSP-1;
  Pointer: 0..MAX_BSP;
  DiePos: 0..CAPACITY-1;
  DieCount: 0..CAPACITY;
  Bit: 0..COLLECTION-1;
  Address: 0..WORDS-1;
  BaseNum: 0..BASES-1;
  Count: 0..MAX_COUNT;
  Work: 0..WORK_LIMIT;

  Op: enum { SPILL, FILL, LOAD_BASE };
  Transfer: enum { IDLE, COLLECTION_WRITE, COLLECTION_READ, SLOT_READ_NEXT, SLOT_READ };

  Slot: record
    data: boolean;
    nat: boolean;
  end;

  Nats: array [Bit] of boolean;

  Word: record
    valid: boolean;
    data: boolean;
    nats: Nats;
  end;

  Request: record
    write: boolean;
    address: Address;
    word: Word;
    stale: boolean;
  end;

  Response: record
    address: Address;
    word: Word;
    stale: boolean;
  end;

  Command: record
    valid: boolean;
    op: Op;
    count: Count;
    base: BaseNum;
  end;

var
  -- engine
  bsp: Pointer;
  ondie: DieCount;
  base: BaseNum;
  die: array [DiePos] of Slot;
  rnat: Nats;
  transfer: Transfer;
  read_address: Address;
  command: Command;

  -- link
  requests: array [0..REQUEST_DEPTH-1] of Request;
  request_count: 0..REQUEST_DEPTH;
  responses: array [0..RESPONSE_DEPTH-1] of Response;
  response_count: 0..RESPONSE_DEPTH;

  -- cache
  memory: array [Address] of Word;

  -- reference
  spilled: array [SlotNum] of Slot;
  work: Work;

function Boundary(): Pointer;
begin
  return bsp - ondie;
end;

function SlotAddress(s: SlotNum): Address;
begin
  return base + s + s / COLLECTION;
end;

function CollectionAddress(c: 0..MAX_BSP / COLLECTION - 1): Address;
begin
  return base + (COLLECTION + 1) * c + COLLECTION;
end;

function FillCount(): Count;
begin
  if command.count > bsp then return bsp; end;
  return command.count;
end;

-- Words that no correct read can reach are cleared, so stale memory does
-- not multiply the states. A read of a cleared word is reported.
function Live(a: Address): boolean;
begin
  if exists s: SlotNum do s < Boundary() & SlotAddress(s) = a end then
    return true;
  end;
  return exists c: 0..MAX_BSP / COLLECTION - 1 do
    COLLECTION * (c + 1) <= Boundary() & CollectionAddress(c) = a
  end;
end;

procedure Scrub();
begin
  for a: Address do
    if !Live(a) then
      memory[a].valid := false;
      undefine memory[a].data;
      for i: Bit do undefine memory[a].nats[i]; end;
    end;
  end;
end;

procedure ClearNats(var n: Nats);
begin
  for i: Bit do undefine n[i]; end;
end;

procedure Push(write: boolean; a: Address; w: Word);
begin
  assert request_count < REQUEST_DEPTH "request channel overrun";
  requests[request_count].write := write;
  requests[request_count].address := a;
  requests[request_count].word := w;
  requests[request_count].stale := false;
  request_count := request_count + 1;
end;

procedure PopRequest();
begin
  for i: 0..REQUEST_DEPTH-2 do requests[i] := requests[i + 1]; end;
  undefine requests[REQUEST_DEPTH-1];
  request_count := request_count - 1;
end;

procedure PopResponse();
begin
  for i: 0..RESPONSE_DEPTH-2 do responses[i] := responses[i + 1]; end;
  undefine responses[RESPONSE_DEPTH-1];
  response_count := response_count - 1;
end;

procedure Step();
begin
  if command.valid then
    assert work < WORK_LIMIT "command does not finish";
    work := work + 1;
  end;
end;

procedure Finish();
begin
  command.valid := false;
  undefine command.op;
  undefine command.count;
  undefine command.base;
  work := 0;
end;

-- A spill needs room and a fill needs slots on die. Without a command the
-- engine keeps ROOM free slots and ROOM slots on die where it can.
function NeedEvict(): boolean;
begin
  if ondie = 0 then return false; end;
  if command.valid then
    return command.op = SPILL & CAPACITY - ondie < command.count;
  end;
  return CAPACITY - ondie < ROOM;
end;

function NeedRefill(): boolean;
begin
  if Boundary() = 0 | ondie = CAPACITY then return false; end;
  if command.valid then
    return command.op = FILL & ondie < FillCount();
  end;
  return ondie < ROOM;
end;

procedure Reset();
begin
  bsp := 0;
  ondie := 0;
  base := 0;
  for p: DiePos do undefine die[p]; end;
  ClearNats(rnat);
  transfer := IDLE;
  undefine read_address;
  Finish();
  for s: SlotNum do undefine spilled[s]; end;
  Scrub();
end;

procedure DropLink();
begin
  for i: 0..REQUEST_DEPTH-1 do undefine requests[i]; end;
  request_count := 0;
  for i: 0..RESPONSE_DEPTH-1 do undefine responses[i]; end;
  response_count := 0;
end;

startstate "power on"
begin
  for a: Address do
    memory[a].valid := false;
    undefine memory[a].data;
    ClearNats(memory[a].nats);
  end;
  DropLink();
  Reset();
end;

-- Reset both ends of the link together
rule "rst_n low"
  true
==>
begin
  DropLink();
  Reset();
end;

-- Commands from the core
ruleset n: Count do
rule "accept spill"
  !command.valid & bsp + n <= MAX_BSP
==>
begin
  command.valid := true;
  command.op := SPILL;
  command.count := n;
  work := 0;
end;
end;

ruleset n: Count do
rule "accept fill"
  !command.valid
==>
begin
  command.valid := true;
  command.op := FILL;
  command.count := n;
  work := 0;
end;
end;

ruleset b: BaseNum do
rule "accept load base"
  !command.valid
==>
begin
  command.valid := true;
  command.op := LOAD_BASE;
  command.base := b;
  work := 0;
end;
end;

-- Guards
function CanRunSpill(): boolean;
begin
  return command.valid & command.op = SPILL & transfer = IDLE &
         CAPACITY - ondie >= command.count;
end;

function CanRunFill(): boolean;
begin
  return command.valid & command.op = FILL & transfer = IDLE & ondie >= FillCount();
end;

function CanRunLoadBase(): boolean;
begin
  return command.valid & command.op = LOAD_BASE & transfer = IDLE;
end;

function CanEvict(): boolean;
begin
  return transfer = IDLE & request_count < REQUEST_DEPTH & NeedEvict();
end;

function CanRefill(): boolean;
begin
  return transfer = IDLE & request_count < REQUEST_DEPTH & NeedRefill();
end;

function CanRequest(t: Transfer): boolean;
begin
  return transfer = t & request_count < REQUEST_DEPTH;
end;

function CanPerform(): boolean;
begin
  return request_count > 0 & (requests[0].write | response_count < RESPONSE_DEPTH);
end;

function CanProgress(): boolean;
begin
  return CanRunSpill() | CanRunFill() | CanRunLoadBase() | CanEvict() | CanRefill() |
         CanRequest(COLLECTION_WRITE) | CanRequest(SLOT_READ_NEXT) |
         response_count > 0 | CanPerform();
end;

-- Commands, one thing at a time
ruleset data0: boolean; nat0: boolean; data1: boolean; nat1: boolean do
rule "run spill"
  CanRunSpill() &
  (command.count >= 1 | (!data0 & !nat0)) & (command.count = 2 | (!data1 & !nat1))
==>
var
  s: SlotNum;
  v: Slot;
begin
  for i: 0..MAX_COUNT-1 do
    if i < command.count then
      s := bsp + i;
      v.data := (i = 0 & data0) | (i = 1 & data1);
      v.nat := (i = 0 & nat0) | (i = 1 & nat1);
      assert isundefined(die[s % CAPACITY].data) "spill overwrites a slot on die";
      die[s % CAPACITY] := v;
      spilled[s] := v;
    end;
  end;
  bsp := bsp + command.count;
  ondie := ondie + command.count;
  Finish();
end;
end;

rule "run fill"
  CanRunFill()
==>
var
  s: SlotNum;
  n: Count;
begin
  n := FillCount();
  for i: 0..MAX_COUNT-1 do
    if i < n then
      s := bsp - 1 - i;
      assert die[s % CAPACITY] = spilled[s] "filled slot differs from spilled";
      undefine die[s % CAPACITY];
      undefine spilled[s];
    end;
  end;
  bsp := bsp - n;
  ondie := ondie - n;
  Finish();
end;

rule "run load base"
  CanRunLoadBase()
==>
begin
  base := command.base;
  bsp := 0;
  ondie := 0;
  for p: DiePos do undefine die[p]; end;
  ClearNats(rnat);
  for s: SlotNum do undefine spilled[s]; end;
  Scrub();
  Finish();
end;

-- Evict the oldest slot
rule "evict slot"
  CanEvict()
==>
var
  s: SlotNum;
  w: Word;
begin
  Step();
  s := Boundary();
  w.valid := true;
  w.data := die[s % CAPACITY].data;
  ClearNats(w.nats);
  Push(true, SlotAddress(s), w);
  rnat[s % COLLECTION] := die[s % CAPACITY].nat;
  undefine die[s % CAPACITY];
  ondie := ondie - 1;
  if s % COLLECTION = COLLECTION - 1 then
    transfer := COLLECTION_WRITE;
  end;
end;

-- Write the collection right after its last slot
rule "write collection"
  CanRequest(COLLECTION_WRITE)
==>
var w: Word;
begin
  Step();
  w.valid := true;
  undefine w.data;
  w.nats := rnat;
  Push(true, CollectionAddress(Boundary() / COLLECTION - 1), w);
  ClearNats(rnat);
  transfer := IDLE;
end;

-- Refill the newest slot in memory, its collection first
rule "start refill"
  CanRefill()
==>
var
  s: SlotNum;
  w: Word;
begin
  Step();
  s := Boundary() - 1;
  undefine w;
  if s % COLLECTION = COLLECTION - 1 then
    read_address := CollectionAddress(s / COLLECTION);
    transfer := COLLECTION_READ;
  else
    read_address := SlotAddress(s);
    transfer := SLOT_READ;
  end;
  Push(false, read_address, w);
end;

rule "read slot"
  CanRequest(SLOT_READ_NEXT)
==>
var w: Word;
begin
  Step();
  undefine w;
  read_address := SlotAddress(Boundary() - 1);
  Push(false, read_address, w);
  transfer := SLOT_READ;
end;

rule "take response"
  response_count > 0
==>
var
  s: SlotNum;
  r: Response;
begin
  Step();
  r := responses[0];
  PopResponse();
  assert transfer = COLLECTION_READ | transfer = SLOT_READ "response with no read outstanding";
  assert !r.stale "response from before reset";
  assert r.address = read_address "response for another address";
  assert r.word.valid "read of a word never written";
  undefine read_address;

  s := Boundary() - 1;
  if transfer = COLLECTION_READ then
    rnat := r.word.nats;
    transfer := SLOT_READ_NEXT;
  else
    die[s % CAPACITY].data := r.word.data;
    die[s % CAPACITY].nat := rnat[s % COLLECTION];
    undefine rnat[s % COLLECTION];
    ondie := ondie + 1;
    transfer := IDLE;
    Scrub();
  end;
end;

-- Cache performs requests in order
rule "cache performs request"
  CanPerform()
==>
var r: Request;
begin
  Step();
  r := requests[0];
  PopRequest();
  if r.write then
    memory[r.address] := r.word;
    Scrub();
  else
    responses[response_count].address := r.address;
    responses[response_count].word := memory[r.address];
    responses[response_count].stale := r.stale;
    response_count := response_count + 1;
  end;
end;

function ReadsOutstanding(): 0..REQUEST_DEPTH + RESPONSE_DEPTH;
var n: 0..REQUEST_DEPTH + RESPONSE_DEPTH;
begin
  n := 0;
  for i: 0..REQUEST_DEPTH-1 do
    if i < request_count & !requests[i].write & !requests[i].stale then n := n + 1; end;
  end;
  for i: 0..RESPONSE_DEPTH-1 do
    if i < response_count & !responses[i].stale then n := n + 1; end;
  end;
  return n;
end;

invariant "at most one read outstanding"
  ReadsOutstanding() <= 1;

invariant "on-die count"
  ondie <= bsp;

invariant "command stuck"
  command.valid -> CanProgress();

cover "spill waits for room"
  command.valid & command.op = SPILL & CAPACITY - ondie < command.count;
cover "fill waits for refill"
  command.valid & command.op = FILL & ondie < FillCount();
cover "collection write"
  transfer = COLLECTION_WRITE;
cover "collection read"
  transfer = COLLECTION_READ;
cover "die position reused"
  bsp = MAX_BSP & Boundary() >= 2;
cover "read outstanding with command"
  command.valid & (transfer = COLLECTION_READ | transfer = SLOT_READ);
cover "load base behind posted writes"
  command.valid & command.op = LOAD_BASE & request_count > 0;
