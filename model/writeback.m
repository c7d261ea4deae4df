-- Write-back and bypass pipeline

const
  BANKS: 2;
  ENTRIES: 2;
  REGS: 4;
  LANES: 2;
  PORTS: 2;
  SLOTS: 3;
  BANK_WRITES: 2;

  -- Only register 0 carries data. The datapath never looks at data, so a
  -- stale or misrouted value on any register shows up as the same fault on
  -- register 0, and the other registers are written with zeros.
  TRACKED: 0;
  SAME_INDEX: 1;
  SAME_BANK: 2;

  -- Result menu: 0 idle, 1 and 2 registers 1 and 2, 3 register 2
  -- withdrawn, 4 to 7 register 0 with enables 01, 10, 00 and 11, 8 to 11
  -- the same four marked, 12 register 0 withdrawn and marked.
  FIRST_MARKED: 8;
  HELD_CHOICE: 11;

type
  RegNum: 0..REGS-1;
  BankNum: 0..BANKS-1;
  IndexNum: 0..ENTRIES-1;
  Lane: 0..LANES-1;
  Port: 0..PORTS-1;
  Slot: 0..SLOTS-1;
  Depth: 0..2;
  SlotCount: 0..SLOTS;
  Choice: 0..12;
  Step: enum { CLOCK, READS, SLOT0, SLOT1, SLOT2 };

  Lanes: array [Lane] of boolean;

  Value: record
    bytes: Lanes;
    nat: boolean;
  end;

  Result: record
    valid: boolean;
    num: RegNum;
    be: Lanes;
    value: Value;
  end;

  Input: record
    valid: boolean;
    pred: boolean;
    result: Result;
  end;

  Tag: record
    valid: boolean;
    num: RegNum;
  end;

  BankAddress: record
    enable: boolean;
    index: IndexNum;
  end;

  BankData: record
    enable: boolean;
    index: IndexNum;
    value: Value;
  end;

  Operand: record
    valid: boolean;
    num: RegNum;
    value: Value;
  end;

  BankWrite: record
    enable: boolean;
    slot: Slot;
    index: IndexNum;
    be: Lanes;
    value: Value;
  end;

  WritePorts: array [0..BANK_WRITES-1] of BankWrite;
  Results: array [Slot] of Result;
  Tags: array [Port] of Tag;

var
  step: Step;
  rst_n: boolean;
  issue: boolean;
  mark_free: boolean;

  -- design
  rst_q: boolean;
  stall: boolean;
  storage: array [BankNum] of array [IndexNum] of Value;
  wb1: Results;
  r1: Tags;
  select2: Tags;
  select3: Tags;
  r2: array [BankNum] of array [Port] of BankAddress;
  r3: array [BankNum] of array [Port] of BankData;
  r4: array [Port] of Operand;

  -- reference
  written: array [RegNum] of Value;
  queue: Results;
  in_flight: array [Depth] of Tags;
  due: Tags;
  reset_last: boolean;
  reset_before: boolean;
  router_stalls: SlotCount;
  stall_run: 0..3;

function BankOf(n: RegNum): BankNum;
begin
  return n % BANKS;
end;

function IndexOf(n: RegNum): IndexNum;
begin
  return n / BANKS;
end;

function Apply(v: Value; be: Lanes; w: Value): Value;
var r: Value;
begin
  r := v;
  for l: Lane do
    if be[l] then r.bytes[l] := w.bytes[l]; end;
  end;
  r.nat := w.nat;
  return r;
end;

procedure ClearResult(var r: Result);
begin
  r.valid := false;
  undefine r.num;
  undefine r.be;
  undefine r.value;
end;

procedure ClearTag(var t: Tag);
begin
  t.valid := false;
  undefine t.num;
end;

procedure ClearOperand(var o: Operand);
begin
  o.valid := false;
  undefine o.num;
  undefine o.value;
end;

-- Result inputs
function Decode(choice: Choice): Input;
var
  i: Input;
  marked: boolean;
begin
  i.valid := choice != 0;
  i.pred := choice != 3 & choice != 12;
  if !i.valid then
    i.pred := false;
    ClearResult(i.result);
    return i;
  end;

  i.result.valid := true;
  i.result.num := TRACKED;
  i.result.be[0] := true;
  i.result.be[1] := true;
  switch choice
    case 1: i.result.num := SAME_INDEX;
    case 2, 3: i.result.num := SAME_BANK;
    case 4, 8: i.result.be[1] := false;
    case 5, 9: i.result.be[0] := false;
    case 6, 10: i.result.be[0] := false; i.result.be[1] := false;
  else
  end;

  marked := choice >= FIRST_MARKED;
  for l: Lane do
    i.result.value.bytes[l] := marked & i.result.be[l];
  end;
  i.result.value.nat := marked;
  return i;
end;

-- Marked data
function Marked(v: Value): boolean;
begin
  return v.nat | exists l: Lane do v.bytes[l] end;
end;

function MarkedResults(rs: Results): boolean;
begin
  return exists j: Slot do rs[j].valid & Marked(rs[j].value) end;
end;

-- A new mark is allowed only while no copy of an older one remains, so
-- every set bit in a run comes from one write.
function MarkFree(): boolean;
begin
  if MarkedResults(wb1) | MarkedResults(queue) then return false; end;
  if exists n: RegNum do Marked(written[n]) end then return false; end;
  if exists b: BankNum do exists x: IndexNum do Marked(storage[b][x]) end end then
    return false;
  end;
  if exists b: BankNum do exists p: Port do r3[b][p].enable & Marked(r3[b][p].value) end end then
    return false;
  end;
  return !exists p: Port do r4[p].valid & Marked(r4[p].value) end;
end;

-- Router
function Ports(rs: Results; b: BankNum): WritePorts;
var
  ports: WritePorts;
  k: 0..BANK_WRITES;
begin
  for q: 0..BANK_WRITES-1 do
    ports[q].enable := false;
    undefine ports[q].slot;
    undefine ports[q].index;
    undefine ports[q].be;
    undefine ports[q].value;
  end;
  k := 0;
  for j: Slot do
    if k < BANK_WRITES & rs[j].valid & BankOf(rs[j].num) = b then
      ports[k].enable := true;
      ports[k].slot := j;
      ports[k].index := IndexOf(rs[j].num);
      ports[k].be := rs[j].be;
      ports[k].value := rs[j].value;
      k := k + 1;
    end;
  end;
  return ports;
end;

function WriteThrough(v: Value; x: IndexNum; ports: WritePorts): Value;
var r: Value;
begin
  r := v;
  for q: 0..BANK_WRITES-1 do
    if ports[q].enable & ports[q].index = x then
      r := Apply(r, ports[q].be, ports[q].value);
    end;
  end;
  return r;
end;

function Held(rs: Results): boolean;
var count: SlotCount;
begin
  for b: BankNum do
    count := 0;
    for j: Slot do
      if rs[j].valid & BankOf(rs[j].num) = b then count := count + 1; end;
    end;
    if count > BANK_WRITES then return true; end;
  end;
  return false;
end;

function Forward(v: Value; n: RegNum; rs: Results): Value;
var r: Value;
begin
  r := v;
  for j: Slot do
    if rs[j].valid & rs[j].num = n then
      r := Apply(r, rs[j].be, rs[j].value);
    end;
  end;
  return r;
end;

function Architectural(n: RegNum): Value;
begin
  return Forward(written[n], n, queue);
end;

procedure ClearPipeline();
begin
  for p: Port do
    ClearTag(r1[p]);
    ClearTag(select2[p]);
    ClearTag(select3[p]);
    ClearOperand(r4[p]);
    for b: BankNum do
      r2[b][p].enable := false;
      undefine r2[b][p].index;
      r3[b][p].enable := false;
      undefine r3[b][p].index;
      undefine r3[b][p].value;
    end;
  end;
  for j: Slot do ClearResult(wb1[j]); end;
end;

procedure ClearReference();
begin
  for j: Slot do ClearResult(queue[j]); end;
  for d: Depth do
    for p: Port do ClearTag(in_flight[d][p]); end;
  end;
  for p: Port do ClearTag(due[p]); end;
end;

-- Latch one result input
procedure Latch(j: Slot; choice: Choice);
var i: Input;
begin
  i := Decode(choice);
  if choice >= FIRST_MARKED then mark_free := false; end;

  -- bypass into R4, younger slots last
  for p: Port do
    if r4[p].valid & issue & i.valid & i.pred & i.result.num = r4[p].num then
      r4[p].value := Apply(r4[p].value, i.result.be, i.result.value);
    end;
  end;

  -- WB1 with predicate applied
  if issue & i.valid & i.pred then
    wb1[j] := i.result;
  end;

  -- reference accepts
  if issue & i.valid & i.pred then
    queue[j] := i.result;
  end;
end;

function SlotLegal(j: Slot; choice: Choice): boolean;
begin
  if choice >= FIRST_MARKED & !mark_free then return false; end;
  if issue then return true; end;
  return choice = 0 | (j = 0 & choice = HELD_CHOICE);
end;

startstate "power on"
begin
  step := CLOCK;
  undefine rst_n;
  undefine issue;
  undefine mark_free;
  rst_q := false;
  stall := true;
  reset_last := true;
  reset_before := true;
  router_stalls := 0;
  stall_run := 0;
  for b: BankNum do
    for x: IndexNum do
      for l: Lane do storage[b][x].bytes[l] := false; end;
      storage[b][x].nat := false;
    end;
  end;
  for n: RegNum do written[n] := storage[BankOf(n)][IndexOf(n)]; end;
  ClearPipeline();
  ClearReference();
end;

ruleset pin: boolean do
rule "clock"
  step = CLOCK
==>
var
  ports: array [BankNum] of WritePorts;
  r3_next: array [BankNum] of array [Port] of BankData;
  n: RegNum;
begin
  rst_n := pin;
  issue := !stall & rst_n;

  -- check operands against reference
  for p: Port do
    assert r4[p].valid = due[p].valid "operand valid out of turn";
    if due[p].valid then
      assert r4[p].value = Architectural(due[p].num) "operand differs from reference";
    end;
  end;

  -- check stall owner
  assert stall = (reset_last | reset_before | Held(queue)) "stall differs from reference";
  if stall & !reset_last & !reset_before then
    router_stalls := router_stalls + 1;
    assert router_stalls <= (SLOTS + 1) / BANK_WRITES - 1 "router stall too long";
  else
    router_stalls := 0;
  end;

  -- Bound the stall seen with rst_n high. Every read leaves after three
  -- issue cycles, so this bound also bounds its latency.
  if stall & rst_n then
    stall_run := stall_run + 1;
    assert stall_run <= 2 "stall held without end";
  else
    stall_run := 0;
  end;

  -- route WB1 to the bank write ports
  for b: BankNum do ports[b] := Ports(wb1, b); end;

  -- R4 from bank select and WB1 bypass
  for p: Port do
    if issue & select3[p].valid then
      r4[p].valid := true;
      r4[p].num := select3[p].num;
      r4[p].value := Forward(r3[BankOf(select3[p].num)][p].value, select3[p].num, wb1);
    else
      ClearOperand(r4[p]);
    end;
  end;

  -- R3 read with write-through, merge while held
  for b: BankNum do
    for p: Port do
      r3_next[b][p] := r3[b][p];
      if issue then
        if r2[b][p].enable then
          r3_next[b][p].enable := true;
          r3_next[b][p].index := r2[b][p].index;
          r3_next[b][p].value := WriteThrough(storage[b][r2[b][p].index], r2[b][p].index, ports[b]);
        else
          r3_next[b][p].enable := false;
          undefine r3_next[b][p].index;
          undefine r3_next[b][p].value;
        end;
      elsif r3[b][p].enable then
        r3_next[b][p].value := WriteThrough(r3[b][p].value, r3[b][p].index, ports[b]);
      end;
    end;
  end;
  r3 := r3_next;

  -- R2 index and bank enable
  if issue then
    for b: BankNum do
      for p: Port do
        r2[b][p].enable := r1[p].valid & BankOf(r1[p].num) = b;
        if r2[b][p].enable then
          r2[b][p].index := IndexOf(r1[p].num);
        else
          undefine r2[b][p].index;
        end;
      end;
    end;
  end;

  -- spine tags
  if issue then
    select3 := select2;
    select2 := r1;
  end;

  -- write banks and retire from WB1
  for b: BankNum do
    for x: IndexNum do
      storage[b][x] := WriteThrough(storage[b][x], x, ports[b]);
    end;
    for q: 0..BANK_WRITES-1 do
      if ports[b][q].enable then ClearResult(wb1[ports[b][q].slot]); end;
    end;
  end;

  stall := !rst_n | !rst_q;
  rst_q := rst_n;

  -- reference writes, two per bank, lowest slots first
  for b: BankNum do
    ports[b] := Ports(queue, b);
    for q: 0..BANK_WRITES-1 do
      if ports[b][q].enable then
        n := queue[ports[b][q].slot].num;
        written[n] := Apply(written[n], ports[b][q].be, ports[b][q].value);
        ClearResult(queue[ports[b][q].slot]);
      end;
    end;
  end;

  -- reference reads by issue cycle
  if issue then
    due := in_flight[2];
    in_flight[2] := in_flight[1];
    in_flight[1] := in_flight[0];
  else
    for p: Port do ClearTag(due[p]); end;
  end;

  -- drop everything in flight
  if !rst_n then
    ClearPipeline();
    ClearReference();
  end;
  reset_before := reset_last;
  reset_last := !rst_n;

  mark_free := MarkFree();
  step := READS;
end;
end;

ruleset read0: boolean; read1: boolean do
rule "read inputs"
  step = READS & (issue | !read1)
==>
begin
  if issue then
    for p: Port do
      ClearTag(r1[p]);
      if (p = 0 & read0) | (p = 1 & read1) then
        r1[p].valid := true;
        r1[p].num := TRACKED;
      end;
    end;
    assert !exists j: Slot do wb1[j].valid end "write-back register overwritten";
    assert !exists j: Slot do queue[j].valid end "result accepted while held";
    in_flight[0] := r1;
  end;
  step := SLOT0;
end;
end;

ruleset choice: Choice do
rule "result input 0"
  step = SLOT0 & SlotLegal(0, choice)
==>
begin
  Latch(0, choice);
  step := SLOT1;
end;
end;

ruleset choice: Choice do
rule "result input 1"
  step = SLOT1 & SlotLegal(1, choice)
==>
begin
  Latch(1, choice);
  step := SLOT2;
end;
end;

ruleset choice: Choice do
rule "result input 2"
  step = SLOT2 & SlotLegal(2, choice)
==>
begin
  Latch(2, choice);
  stall := stall | Held(wb1);
  for p: Port do
    if r4[p].valid then undefine r4[p].num; end;
  end;
  undefine rst_n;
  undefine issue;
  undefine mark_free;
  step := CLOCK;
end;
end;

cover "router stall"
  step = CLOCK & stall & !reset_last & !reset_before;
cover "held result bypassed"
  step = CLOCK & !stall & router_stalls = 1 & exists p: Port do select3[p].valid end &
  exists j: Slot do wb1[j].valid & wb1[j].num = TRACKED end;
cover "R3 held over router stall"
  step = READS & !issue & rst_n & exists j: Slot do wb1[j].valid end &
  exists b: BankNum do exists p: Port do r3[b][p].enable end end;
cover "operand due in a stall cycle"
  step = CLOCK & stall & exists p: Port do due[p].valid end;
cover "marked operand"
  step = CLOCK & exists p: Port do r4[p].valid & Marked(r4[p].value) end;
cover "two results for register 0"
  step = CLOCK & wb1[0].valid & wb1[1].valid & wb1[0].num = TRACKED & wb1[1].num = TRACKED;
