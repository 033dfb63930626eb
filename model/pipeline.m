-- Broken selects one deliberately wrong rule, 0 for the design:
--   1 forwarding matches on the index alone and ignores the quarter masks
--   2 issue does not refuse an AC read four cycles behind an AC write
--   3 issue does not hold an op whose frame slot crosses the op one ahead
--   4 the fold does not take the merged ranges of the op one ahead
--   5 the farthest forwarding source wins instead of the nearest
--   6 the two ops of a split commit are reserved and issued separately
--   7 issue does not check a read against the write slots
--   8 issue holds no credits for the verdict and event FIFOs
--   9 an op offered behind a waiting op may issue ahead of it
const
  Connections : 2;
  Slots : 2;
  Tags : 2;
  Stale : 3;
  VerdictDepth : 3;
  EventDepth : 6;
  HazardLimit : 6;
  TransportStalls : 0;
  Duplicates : 0;
  Broken : 0;

type
  Tag : 0..Tags-1;
  Age : 0..Stale;
  Connection : 0..Connections-1;
  Slot : 0..Slots-1;
  Stage : 1..6;
  Quarter : enum { QuarterRx, QuarterCredit, QuarterRanges, QuarterStreamA, QuarterStreamB };
  Shape : 0..7;

  Op : record
    connection : Connection;
    has_rx : boolean;
    has_ac : boolean;
    has_a : boolean;
    has_b : boolean;
    slot_a : Slot;
    slot_b : Slot;
    modifies : boolean;
    first : boolean;
    second : boolean;
    verdict : boolean;
    events : boolean;
    sequence : Tag;
    read : array [Quarter] of Age;
    result : array [Quarter] of Age;
    ranges : Age;
  end;

var
  stage : array [Stage] of Op;
  busy : array [Stage] of boolean;
  head : Op;
  head_valid : boolean;
  pending : Op;
  pending_valid : boolean;
  hazard_wait : 0..HazardLimit;

  rx_memory : array [Connection] of Age;
  credit_memory : array [Connection] of Age;
  ranges_memory : array [Connection] of Age;
  stream_memory : array [Slot] of Age;

  next_sequence : Tag;
  expected_verdict : Tag;
  verdict_count : 0..VerdictDepth;
  event_count : 0..EventDepth;

function Uses(o : Op; q : Quarter) : boolean;
begin
  switch q
  case QuarterRx:
    return o.has_rx;
  case QuarterCredit, QuarterRanges:
    return o.has_ac;
  case QuarterStreamA:
    return o.has_a;
  else
    return o.has_b;
  end;
end;

function UsesStream(o : Op) : boolean;
begin
  return o.has_a | o.has_b;
end;

-- the older op holds the word that quarter q of the younger op reads
function Holds(older : Op; younger : Op; q : Quarter; from_fd : boolean) : boolean;
begin
  if Broken = 1 then
    switch q
    case QuarterRx, QuarterCredit, QuarterRanges:
      return older.connection = younger.connection;
    case QuarterStreamA:
      return older.slot_a = younger.slot_a | older.slot_b = younger.slot_a;
    else
      return older.slot_a = younger.slot_b | older.slot_b = younger.slot_b;
    end;
  end;
  switch q
  case QuarterRx:
    return older.has_rx & older.connection = younger.connection;
  case QuarterCredit, QuarterRanges:
    return older.has_ac & older.connection = younger.connection;
  case QuarterStreamA:
    if from_fd then
      return older.has_a & older.slot_a = younger.slot_a;
    end;
    return (older.has_a & older.slot_a = younger.slot_a) | (older.has_b & older.slot_b = younger.slot_a);
  else
    if from_fd then
      return older.has_b & older.slot_b = younger.slot_b;
    end;
    return (older.has_a & older.slot_a = younger.slot_b) | (older.has_b & older.slot_b = younger.slot_b);
  end;
end;

-- the stream quarter of the older op that holds slot s
function StreamResult(older : Op; s : Slot) : Age;
begin
  if older.has_a & older.slot_a = s then
    return older.result[QuarterStreamA];
  end;
  if older.has_b & older.slot_b = s then
    return older.result[QuarterStreamB];
  end;
  return Stale;
end;

-- age of quarter q seen by the op in MD: FD, WR, WB, else RR
function Forward(q : Quarter) : Age;
var young : Op;
var value : Age;
var found : boolean;
begin
  young := stage[3];
  value := young.read[q];
  found := false;
  for k : 4..6 do
    if busy[k] & Holds(stage[k], young, q, k = 4) & (!found | Broken = 5) then
      found := true;
      switch q
      case QuarterRx, QuarterCredit:
        if Uses(stage[k], q) then
          value := stage[k].result[q];
        else
          value := Stale;
        end;
      case QuarterStreamA:
        value := StreamResult(stage[k], young.slot_a);
      else
        value := StreamResult(stage[k], young.slot_b);
      end;
    end;
  end;
  return value;
end;

function Older(a : Age) : Age;
begin
  return a = Stale ? Stale : a + 1;
end;

-- quarter q of op o is the word that quarter p of the writer changed
function SameWord(o : Op; q : Quarter; writer : Op; p : Quarter) : boolean;
begin
  switch p
  case QuarterRx, QuarterCredit, QuarterRanges:
    return q = p & o.connection = writer.connection;
  case QuarterStreamA:
    return (q = QuarterStreamA & o.slot_a = writer.slot_a) | (q = QuarterStreamB & o.slot_b = writer.slot_a);
  else
    return (q = QuarterStreamA & o.slot_a = writer.slot_b) | (q = QuarterStreamB & o.slot_b = writer.slot_b);
  end;
end;

-- A new result for quarter p of the writer makes every other copy of that
-- word one write older, in the pipeline and in the macro.
procedure MakeOlder(writer : Op; p : Quarter);
begin
  for k : Stage do
    if busy[k] then
      for q : Quarter do
        if Uses(stage[k], q) & SameWord(stage[k], q, writer, p) then
          if !isundefined(stage[k].read[q]) then
            stage[k].read[q] := Older(stage[k].read[q]);
          end;
          if !isundefined(stage[k].result[q]) then
            stage[k].result[q] := Older(stage[k].result[q]);
          end;
          if q = QuarterRanges & !isundefined(stage[k].ranges) then
            stage[k].ranges := Older(stage[k].ranges);
          end;
        end;
      end;
    end;
  end;
  switch p
  case QuarterRx:
    rx_memory[writer.connection] := Older(rx_memory[writer.connection]);
  case QuarterCredit:
    credit_memory[writer.connection] := Older(credit_memory[writer.connection]);
  case QuarterRanges:
    ranges_memory[writer.connection] := Older(ranges_memory[writer.connection]);
  case QuarterStreamA:
    stream_memory[writer.slot_a] := Older(stream_memory[writer.slot_a]);
  else
    if !(writer.has_a & writer.slot_a = writer.slot_b) then
      stream_memory[writer.slot_b] := Older(stream_memory[writer.slot_b]);
    end;
  end;
end;

-- the op's ranges follow the op in WB while it passes MD, FD and WR
procedure TakeRanges(k : Stage);
begin
  if busy[k] & busy[6] & stage[6].has_ac & stage[k].has_ac
     & stage[6].connection = stage[k].connection
     & !(Broken = 4 & k = 5) then
    stage[k].ranges := stage[6].result[QuarterRanges];
  end;
end;

function CarriedCount(first : Stage; last : Stage) : 0..6;
var n : 0..6;
begin
  n := 0;
  for k : Stage do
    if k >= first & k <= last & busy[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

function VerdictsOwed() : 0..6;
var n : 0..6;
begin
  n := 0;
  for k : Stage do
    if k <= 4 & busy[k] & stage[k].verdict then
      n := n + 1;
    end;
  end;
  if pending_valid & pending.verdict then
    n := n + 1;
  end;
  return n;
end;

-- Read at t+1 against the RX and ST writes (t+5) and the AC write (t+6) of
-- older ops, with ahead the number of cycles until the op issues.
function SlotsFree(o : Op; ahead : 0..1) : boolean;
var writer_rx : Stage;
var writer_ac : Stage;
begin
  writer_rx := 4 - ahead;
  writer_ac := 5 - ahead;
  if Broken != 7 then
    if o.has_rx & busy[writer_rx] & stage[writer_rx].has_rx then
      return false;
    end;
    if UsesStream(o) & busy[writer_rx] & UsesStream(stage[writer_rx]) then
      return false;
    end;
    if o.has_ac & busy[writer_ac] & stage[writer_ac].has_ac then
      return false;
    end;
  end;
  if Broken != 2 then
    if o.has_ac & busy[writer_rx] & stage[writer_rx].has_ac
       & stage[writer_rx].connection = o.connection then
      return false;
    end;
  end;
  return true;
end;

function SlotWait(o : Op) : boolean;
begin
  if Broken = 3 | !busy[1] then
    return false;
  end;
  return (o.has_a & stage[1].has_b & o.slot_a = stage[1].slot_b)
       | (o.has_b & stage[1].has_a & o.slot_b = stage[1].slot_a);
end;

function CreditsFree(ops : 0..2) : boolean;
begin
  if Broken = 8 then
    return true;
  end;
  return event_count + 2 * (CarriedCount(1, 4) + (pending_valid ? 1 : 0) + ops) <= EventDepth;
end;

procedure Write(o : Op);
begin
  if o.has_rx then
    rx_memory[o.connection] := o.result[QuarterRx];
  end;
  if o.has_a then
    stream_memory[o.slot_a] := o.result[QuarterStreamA];
  end;
  if o.has_b then
    stream_memory[o.slot_b] := o.result[QuarterStreamB];
  end;
end;

-- each rule is one clock cycle, in which the crypto engine or the host may
-- offer an op at IS and the transport engine may stall
ruleset shape : Shape; connection : Connection; rejected : 0..Duplicates; stall : 0..TransportStalls do
  rule "clock"
    (shape = 0 | !head_valid | Broken = 9) & (shape != 0 | (connection = 0 & rejected = 0))
  ==>
  var o : Op;
  var issue : Op;
  var issued : boolean;
  var waiting : Op;
  var waiting_valid : boolean;
  begin
    waiting_valid := false;
    if shape != 0 & head_valid then
      waiting := head;
      waiting_valid := true;
    end;
    if shape != 0 then
      undefine o;
      o.connection := connection;
      o.modifies := rejected = 0;
      o.first := false;
      o.second := false;
      o.has_a := false;
      o.has_b := false;
      o.slot_a := 0;
      o.slot_b := 0;
      if shape <= 4 then
        o.has_rx := true;
        o.has_ac := true;
        o.verdict := true;
        o.events := true;
        o.sequence := next_sequence;
        next_sequence := (next_sequence + 1) % Tags;
        o.has_a := true;
        switch shape
        case 2:
          o.has_b := true;
        case 3, 4:
          o.slot_a := shape - 3;
          o.has_b := true;
          o.slot_b := 4 - shape;
          o.first := true;
        end;
      else
        o.verdict := false;
        o.events := false;
        undefine o.sequence;
        o.has_rx := shape = 6;
        o.has_ac := shape = 5 | shape = 6;
        if shape = 7 then
          o.has_a := true;
          o.slot_a := 1;
        end;
      end;
      head := o;
      head_valid := true;
    end;

    -- one access a macro a cycle
    if (busy[1] & stage[1].has_rx ? 1 : 0) + (busy[5] & stage[5].has_rx ? 1 : 0) > 1 then
      error "RX macro read and written in one cycle";
    end;
    if (busy[1] & stage[1].has_ac ? 1 : 0) + (busy[6] & stage[6].has_ac ? 1 : 0) > 1 then
      error "AC macro read and written in one cycle";
    end;
    if (busy[1] & UsesStream(stage[1]) ? 1 : 0) + (busy[5] & UsesStream(stage[5]) ? 1 : 0) > 1 then
      error "ST macro read and written in one cycle";
    end;

    -- MD
    if busy[3] then
      o := stage[3];
      if o.second then
        if !busy[4] then
          error "split second op is not one behind its first op";
        elsif !stage[4].first then
          error "split second op is not one behind its first op";
        elsif stage[4].sequence != o.sequence then
          error "split second op is not one behind its first op";
        end;
        o.modifies := stage[4].modifies;
      end;
      for q : Quarter do
        if q != QuarterRanges & Uses(o, q) then
          if Forward(q) != 0 then
            error "op read a quarter that is not the latest write";
          end;
        end;
      end;
      stage[3] := o;
      if o.modifies then
        for q : Quarter do
          if q != QuarterRanges & Uses(o, q) then
            MakeOlder(o, q);
          end;
        end;
      end;
      o := stage[3];
      for q : Quarter do
        if q != QuarterRanges & Uses(o, q) then
          o.result[q] := 0;
        end;
      end;
      stage[3] := o;
    end;

    -- ranges forwarding into MD, FD and WR
    TakeRanges(3);
    TakeRanges(4);
    TakeRanges(5);

    -- WR: merge, RX and ST writes, verdict and events
    if busy[5] then
      o := stage[5];
      if o.has_ac then
        if o.ranges != 0 then
          error "fold merged ranges that are not the latest";
        end;
        if o.modifies & o.has_rx then
          stage[5] := o;
          MakeOlder(o, QuarterRanges);
          o := stage[5];
        end;
        o.result[QuarterRanges] := 0;
      end;
      Write(o);
      if o.verdict then
        if verdict_count = VerdictDepth then
          error "verdict queued into a full verdict FIFO";
        end;
        if o.sequence != expected_verdict then
          error "verdict out of commit order";
        end;
        expected_verdict := (expected_verdict + 1) % Tags;
        verdict_count := verdict_count + 1;
      end;
      if o.events & !o.second then
        if event_count + 2 > EventDepth then
          error "events queued into a full event FIFO";
        end;
        event_count := event_count + 2;
      end;
      stage[5] := o;
    end;

    -- WB: AC write
    if busy[6] & stage[6].has_ac then
      credit_memory[stage[6].connection] := stage[6].result[QuarterCredit];
      ranges_memory[stage[6].connection] := stage[6].result[QuarterRanges];
    end;

    -- AD: macros sample the read address
    if busy[1] then
      o := stage[1];
      for q : Quarter do
        undefine o.read[q];
      end;
      if o.has_rx then
        o.read[QuarterRx] := rx_memory[o.connection];
      end;
      if o.has_ac then
        o.read[QuarterCredit] := credit_memory[o.connection];
        o.read[QuarterRanges] := ranges_memory[o.connection];
        o.ranges := ranges_memory[o.connection];
      end;
      if o.has_a then
        o.read[QuarterStreamA] := stream_memory[o.slot_a];
      end;
      if o.has_b then
        o.read[QuarterStreamB] := stream_memory[o.slot_b];
      end;
      stage[1] := o;
    end;

    -- transport engine
    if stall = 0 then
      if verdict_count > 0 then
        verdict_count := verdict_count - 1;
      end;
      if event_count > 0 then
        event_count := event_count - 1;
      end;
    end;

    -- IS: a split second op goes first, reserved a cycle ago
    issued := false;
    if pending_valid & (Broken != 6 | (SlotsFree(pending, 0) & !SlotWait(pending) & CreditsFree(0))) then
      issue := pending;
      issued := true;
      undefine pending;
      pending_valid := false;
    elsif head_valid & !(pending_valid & head.first) then
      o := head;
      if o.first then
        undefine pending;
        pending.connection := o.connection;
        pending.has_rx := false;
        pending.has_ac := true;
        pending.has_a := false;
        pending.has_b := true;
        pending.slot_b := o.slot_b;
        pending.modifies := o.modifies;
        pending.first := false;
        pending.second := true;
        pending.verdict := true;
        pending.events := true;
        pending.sequence := o.sequence;
        o.has_b := false;
        o.slot_b := 0;
        o.verdict := false;
      end;
      if SlotsFree(o, 0) & !SlotWait(o) & CreditsFree(o.first ? 2 : 1)
         & (!o.first | Broken = 6 | SlotsFree(pending, 1))
         & (Broken = 8 | verdict_count + VerdictsOwed() + (o.verdict ? 1 : 0) + (o.first ? 1 : 0) <= VerdictDepth) then
        issue := o;
        issued := true;
        undefine head;
        head_valid := false;
        if o.first then
          pending_valid := true;
        end;
        hazard_wait := 0;
      else
        if SlotsFree(o, 0) & !SlotWait(o) & (!o.first | Broken = 6 | SlotsFree(pending, 1)) then
          hazard_wait := 0;
        elsif hazard_wait = HazardLimit then
          error "op held at issue by reservations for too long";
        else
          hazard_wait := hazard_wait + 1;
        end;
        if o.first then
          undefine pending;
        end;
      end;
    end;
    if waiting_valid then
      if !issued & head.verdict then
        next_sequence := (next_sequence + Tags - 1) % Tags;
      end;
      head := waiting;
      head_valid := true;
    end;

    -- pipeline advances
    for k : 2..6 do
      if busy[7 - k] then
        stage[8 - k] := stage[7 - k];
      else
        undefine stage[8 - k];
      end;
      busy[8 - k] := busy[7 - k];
    end;
    if issued then
      undefine issue.ranges;
      for q : Quarter do
        undefine issue.read[q];
        undefine issue.result[q];
      end;
      stage[1] := issue;
      busy[1] := true;
    else
      undefine stage[1];
      busy[1] := false;
    end;
  end;
end;

startstate
begin
  for k : Stage do
    undefine stage[k];
    busy[k] := false;
  end;
  undefine head;
  head_valid := false;
  undefine pending;
  pending_valid := false;
  hazard_wait := 0;
  for c : Connection do
    rx_memory[c] := 0;
    credit_memory[c] := 0;
    ranges_memory[c] := 0;
  end;
  for s : Slot do
    stream_memory[s] := 0;
  end;
  next_sequence := 0;
  expected_verdict := 0;
  verdict_count := 0;
  event_count := 0;
end;

invariant "the macros hold the reference state when the pipeline is empty"
  (exists k : Stage do busy[k] end) | pending_valid
  | ((forall c : Connection do
        rx_memory[c] = 0 & credit_memory[c] = 0 & ranges_memory[c] = 0 end)
     & (forall s : Slot do stream_memory[s] = 0 end));
