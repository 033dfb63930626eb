-- Broken selects one deliberately wrong rule, 0 for the design:
--   1 the core does not record a request that falls during a command
--   2 a core reset clears the read data register
--   3 the core takes the request level again without waiting for it to fall
--   4 issue holds no verdict credit
--   5 ops leave the pipeline in any order
--   6 the verdict ready is registered, so one word can be taken twice
--   7 the verdict is queued at issue, ahead of the receive-state write
--   8 a host op never returns its event credits
-- Strict selects a rule of the specification that the design does not keep:
--   1 every commit transferred before a command was first seen is applied first
--   2 a window event is always followed by its range event, even across a core reset
--   3 the request synchronizer may miss a low level of any length
const
  Commits : 2;
  Decodes : 1;
  Commands : 2;
  Sends : 2;
  QueueDepth : 2;
  DecodeDepth : 2;
  PipeDepth : 2;
  VerdictDepth : 1;
  EventDepth : 4;
  CoreResets : 1;
  PortResets : 1;
  Broken : 0;
  Strict : 0;

type
  CommitId : 0..Commits-1;
  CommitCount : 0..Commits;
  DecodeId : 0..Decodes-1;
  DecodeCount : 0..Decodes;
  CommandId : 0..Commands-1;
  CommandCount : 0..Commands;
  SendNumber : 0..Sends-1;
  SendCount : 0..Sends;
  Send : 0..Commands*Sends-1;

  CommitStatus : enum { Unsent, Queued, Issued, Verdict, Delivered, Dropped };
  DecodeStatus : enum { DecodeUnsent, DecodeQueued, DecodeAnswered, DecodeDelivered, DecodeDropped };
  OpKind : enum { CommitOp, HostOp };
  Op : record
    kind : OpKind;
    commit : CommitId;
    first : boolean;
    last : boolean;
  end;
  Event : record
    commit : CommitId;
    range : boolean;
  end;

  HostState : enum { HostIdle, HostRequest, HostRelease };
  FrontState : enum { FrontReset, FrontIdle, FrontBusy, FrontAcked };
  EngineState : enum { EngineIdle, EngineBusy, EngineDone };

var
  -- crypto engine and commits
  status : array [CommitId] of CommitStatus;
  split : array [CommitId] of boolean;
  eventful : array [CommitId] of boolean;
  written : array [CommitId] of boolean;
  sent : CommitCount;

  -- decodes
  decode_status : array [DecodeId] of DecodeStatus;
  decode_need : array [DecodeId] of CommitCount;
  decodes_sent : DecodeCount;
  decode_queue : array [0..DecodeDepth-1] of DecodeId;
  decode_count : 0..DecodeDepth;
  response : DecodeId;
  response_full : boolean;
  delivered_upto : CommitCount;

  -- core
  core_running : boolean;
  core_resets : 0..CoreResets;
  queue : array [0..QueueDepth-1] of CommitId;
  queue_count : 0..QueueDepth;
  pipe : array [0..PipeDepth-1] of Op;
  pipe_count : 0..PipeDepth;
  last_host : boolean;
  verdicts : array [0..VerdictDepth-1] of CommitId;
  verdict_count : 0..VerdictDepth;
  verdict_reserved : 0..VerdictDepth;
  events : array [0..EventDepth-1] of Event;
  event_count : 0..EventDepth;
  event_reserved : 0..EventDepth;

  -- transport engine
  pair_open : boolean;
  pair_commit : CommitId;
  last_event_commit : CommitCount;

  -- host and register-port front end
  host_state : HostState;
  host_command : CommandCount;
  host_sends : SendCount;
  reg_req : boolean;
  reg_ack : boolean;
  reg_rdata : Send;
  port_resets : 0..PortResets;
  front_state : FrontState;
  front_data : Send;
  request_level : boolean;
  request_sync : boolean;
  ack_level : boolean;
  ack_sync : boolean;

  -- core side of the register port
  engine_state : EngineState;
  engine_send : Send;
  engine_fell : boolean;
  engine_issued : boolean;
  engine_snapshot : CommitCount;
  read_data : Send;
  executed : array [Send] of boolean;
  ran : array [Send] of boolean;

function HostSend() : Send;
begin
  return host_command * Sends + host_sends;
end;

-- The core samples the request level about ten times as often as the front
-- end can change it, so it reacts to a fall in the cycle that the level
-- crosses and the front end never moves while a change is still crossing.
function Settled() : boolean;
begin
  return request_sync = request_level | Strict = 3;
end;

function HostWaiting() : boolean;
begin
  return engine_state = EngineBusy & !engine_issued;
end;

function CommitWaiting() : boolean;
begin
  return queue_count > 0;
end;

function EventCredits() : 0..2;
begin
  return 2;
end;

procedure PushEvent(c : CommitId; r : boolean);
begin
  if event_count = EventDepth then
    error "event queued into a full event FIFO";
  end;
  events[event_count].commit := c;
  events[event_count].range := r;
  event_count := event_count + 1;
end;

procedure PushVerdict(c : CommitId);
begin
  if verdict_count = VerdictDepth then
    error "verdict queued into a full verdict FIFO";
  end;
  verdicts[verdict_count] := c;
  verdict_count := verdict_count + 1;
  status[c] := Verdict;
end;

procedure ClearPipe();
begin
  for i : 0..PipeDepth-1 do
    undefine pipe[i];
  end;
  pipe_count := 0;
end;

-- crypto engine
ruleset s : boolean; e : boolean do
  rule "commit transfer"
    core_running & sent < Commits & queue_count < QueueDepth
  ==>
  begin
    status[sent] := Queued;
    split[sent] := s;
    eventful[sent] := e;
    queue[queue_count] := sent;
    queue_count := queue_count + 1;
    sent := sent + 1;
  end;
end;

rule "decode request transfer"
  core_running & decodes_sent < Decodes & decode_count < DecodeDepth
==>
begin
  decode_status[decodes_sent] := DecodeQueued;
  decode_need[decodes_sent] := delivered_upto;
  decode_queue[decode_count] := decodes_sent;
  decode_count := decode_count + 1;
  decodes_sent := decodes_sent + 1;
end;

-- decode read and response
rule "decode read"
  core_running & decode_count > 0 & !response_full
==>
var d : DecodeId;
begin
  d := decode_queue[0];
  for c : CommitId do
    if c < decode_need[d] & status[c] != Dropped & !written[c] then
      error "decode missed a commit whose verdict left before the request";
    end;
  end;
  response := d;
  response_full := true;
  decode_status[d] := DecodeAnswered;
  for i : 0..DecodeDepth-1 do
    if i + 1 < decode_count then
      decode_queue[i] := decode_queue[i+1];
    else
      undefine decode_queue[i];
    end;
  end;
  decode_count := decode_count - 1;
end;

rule "decode response transfer"
  core_running & response_full
==>
begin
  if decode_status[response] != DecodeAnswered then
    error "decode response for no outstanding request";
  end;
  for d : DecodeId do
    if d < response & decode_status[d] != DecodeDelivered & decode_status[d] != DecodeDropped then
      error "decode responses out of request order";
    end;
  end;
  decode_status[response] := DecodeDelivered;
  undefine response;
  response_full := false;
end;

-- issue
rule "issue commit"
  core_running & CommitWaiting() & !(HostWaiting() & !last_host)
  & pipe_count + (split[queue[0]] ? 2 : 1) <= PipeDepth
  & event_count + event_reserved + (split[queue[0]] ? 2 : 1) * EventCredits() <= EventDepth
  & (verdict_count + verdict_reserved < VerdictDepth | Broken = 4)
==>
var c : CommitId;
begin
  c := queue[0];
  pipe[pipe_count].kind := CommitOp;
  pipe[pipe_count].commit := c;
  pipe[pipe_count].first := true;
  pipe[pipe_count].last := !split[c];
  pipe_count := pipe_count + 1;
  if split[c] then
    pipe[pipe_count].kind := CommitOp;
    pipe[pipe_count].commit := c;
    pipe[pipe_count].first := false;
    pipe[pipe_count].last := true;
    pipe_count := pipe_count + 1;
  end;
  event_reserved := event_reserved + (split[c] ? 2 : 1) * EventCredits();
  if Broken != 4 then
    verdict_reserved := verdict_reserved + 1;
  end;
  status[c] := Issued;
  if Broken = 7 then
    verdict_reserved := verdict_reserved - 1;
    PushVerdict(c);
  end;
  for i : 0..QueueDepth-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i+1];
    else
      undefine queue[i];
    end;
  end;
  queue_count := queue_count - 1;
  last_host := false;
end;

rule "issue host op"
  core_running & HostWaiting() & !(CommitWaiting() & last_host)
  & pipe_count < PipeDepth
  & event_count + event_reserved + EventCredits() <= EventDepth
==>
begin
  if Strict = 1 then
    for c : CommitId do
      if c < engine_snapshot & (status[c] = Queued) then
        error "host op applied ahead of a commit transferred before the command was seen";
      end;
    end;
  end;
  pipe[pipe_count].kind := HostOp;
  undefine pipe[pipe_count].commit;
  pipe[pipe_count].first := true;
  pipe[pipe_count].last := true;
  pipe_count := pipe_count + 1;
  event_reserved := event_reserved + EventCredits();
  engine_issued := true;
  last_host := true;
end;

-- pipeline completion, oldest first
ruleset slot : 0..PipeDepth-1 do
  rule "op completes"
    core_running & slot < pipe_count & (slot = 0 | Broken = 5)
  ==>
  var op : Op;
  begin
    op := pipe[slot];
    for i : 0..PipeDepth-1 do
      if i >= slot then
        if i + 1 < pipe_count then
          pipe[i] := pipe[i+1];
        else
          undefine pipe[i];
        end;
      end;
    end;
    pipe_count := pipe_count - 1;

    if op.kind = HostOp then
      if Broken != 8 then
        event_reserved := event_reserved - EventCredits();
      end;
      if engine_state != EngineBusy | !engine_issued then
        error "host op done with no command in progress";
      end;
      if executed[engine_send] then
        error "command executed twice without being sent again";
      end;
      executed[engine_send] := true;
      ran[engine_send] := true;
      read_data := engine_send;
      if engine_fell & Broken != 1 then
        engine_state := EngineIdle;
        undefine engine_send;
        engine_fell := false;
        engine_issued := false;
        undefine engine_snapshot;
      elsif Broken = 3 then
        ack_level := true;
        engine_state := EngineIdle;
        undefine engine_send;
        engine_issued := false;
        undefine engine_snapshot;
      else
        ack_level := true;
        engine_state := EngineDone;
      end;
    else
      event_reserved := event_reserved - EventCredits();
      if op.first then
        written[op.commit] := true;
        if eventful[op.commit] then
          PushEvent(op.commit, false);
          PushEvent(op.commit, true);
        end;
      end;
      if op.last & Broken != 7 then
        if Broken != 4 then
          verdict_reserved := verdict_reserved - 1;
        end;
        PushVerdict(op.commit);
      end;
    end;
  end;
end;

-- transport engine
rule "verdict transfer"
  core_running & verdict_count > 0
==>
var c : CommitId;
begin
  c := verdicts[0];
  if status[c] != Verdict then
    error "verdict sent for a commit that has none pending";
  end;
  for d : CommitId do
    if d < c & status[d] != Delivered & status[d] != Dropped then
      error "verdict overtook an earlier commit";
    end;
  end;
  status[c] := Delivered;
  delivered_upto := c + 1;
  for i : 0..VerdictDepth-1 do
    if i + 1 < verdict_count then
      verdicts[i] := verdicts[i+1];
    else
      undefine verdicts[i];
    end;
  end;
  verdict_count := verdict_count - 1;
end;

rule "verdict taken twice"
  Broken = 6 & core_running & verdict_count > 0 & status[verdicts[0]] = Verdict
==>
begin
  status[verdicts[0]] := Delivered;
  delivered_upto := verdicts[0] + 1;
end;

rule "event transfer"
  core_running & event_count > 0
==>
var ev : Event;
begin
  ev := events[0];
  if ev.range then
    if !pair_open | pair_commit != ev.commit then
      error "range event without its window event";
    end;
    pair_open := false;
    undefine pair_commit;
  else
    if pair_open then
      error "window event while a pair is open";
    end;
    if last_event_commit != Commits & ev.commit <= last_event_commit then
      error "events out of commit order";
    end;
    pair_open := true;
    pair_commit := ev.commit;
    last_event_commit := ev.commit;
  end;
  for i : 0..EventDepth-1 do
    if i + 1 < event_count then
      events[i] := events[i+1];
    else
      undefine events[i];
    end;
  end;
  event_count := event_count - 1;
end;

-- host
rule "host raises request"
  host_state = HostIdle & host_command < Commands & host_sends < Sends & !reg_ack
==>
begin
  reg_req := true;
  host_state := HostRequest;
end;

rule "host sees acknowledge"
  host_state = HostRequest & reg_ack
==>
begin
  if isundefined(reg_rdata) then
    error "acknowledge carries no command's completion";
  end;
  if reg_rdata != HostSend() then
    error "acknowledge carries another command's completion";
  end;
  if !ran[HostSend()] then
    error "acknowledge for a command that did not run";
  end;
  reg_req := false;
  host_state := HostRelease;
end;

rule "host sees acknowledge fall"
  host_state = HostRelease & !reg_ack
==>
begin
  host_state := HostIdle;
  host_command := host_command + 1;
  host_sends := 0;
end;

-- register-port front end
rule "front end forwards request"
  front_state = FrontIdle & reg_req & !reg_ack & !ack_sync & Settled()
==>
begin
  front_data := HostSend();
  request_level := true;
  front_state := FrontBusy;
end;

rule "front end sees core acknowledge"
  front_state = FrontBusy & ack_sync & Settled()
==>
begin
  if isundefined(read_data) then
    undefine reg_rdata;
  else
    reg_rdata := read_data;
  end;
  reg_ack := true;
  request_level := false;
  front_state := FrontAcked;
end;

rule "front end sees request fall"
  front_state = FrontAcked & !reg_req & Settled()
==>
begin
  reg_ack := false;
  undefine reg_rdata;
  front_state := FrontIdle;
end;

-- synchronizers
rule "request crosses"
  request_sync != request_level
==>
begin
  request_sync := request_level;
  if core_running & !request_sync then
    if engine_state = EngineBusy & Broken != 1 then
      engine_fell := true;
    end;
    if ack_level & (engine_state = EngineDone | Broken = 3) then
      ack_level := false;
      if engine_state = EngineDone then
        engine_state := EngineIdle;
        undefine engine_send;
        engine_fell := false;
        engine_issued := false;
        undefine engine_snapshot;
      end;
    end;
  end;
end;

rule "acknowledge crosses"
  ack_sync != ack_level
==>
begin
  ack_sync := ack_level;
end;

-- core side of the register port
rule "core takes request"
  core_running & engine_state = EngineIdle & request_sync & (!ack_level | Broken = 3)
==>
begin
  if isundefined(front_data) then
    error "core took a request that the front end never forwarded";
  end;
  engine_send := front_data;
  engine_state := EngineBusy;
  engine_fell := false;
  engine_issued := false;
  engine_snapshot := sent;
end;

rule "core sees request low during command"
  Strict = 3 & core_running & engine_state = EngineBusy & !request_sync & !engine_fell & Broken != 1
==>
begin
  engine_fell := true;
end;

rule "core drops acknowledge"
  core_running & ack_level & !request_sync & (engine_state = EngineDone | Broken = 3)
  & Settled()
==>
begin
  ack_level := false;
  if engine_state = EngineDone then
    engine_state := EngineIdle;
    undefine engine_send;
    engine_fell := false;
    engine_issued := false;
    undefine engine_snapshot;
  end;
end;

-- resets
rule "core reset"
  core_resets < CoreResets
==>
begin
  core_resets := core_resets + 1;
  core_running := false;

  for c : CommitId do
    if status[c] = Queued | status[c] = Issued | status[c] = Verdict then
      status[c] := Dropped;
    end;
  end;
  for d : DecodeId do
    if decode_status[d] = DecodeQueued | decode_status[d] = DecodeAnswered then
      decode_status[d] := DecodeDropped;
    end;
  end;
  for i : 0..QueueDepth-1 do
    undefine queue[i];
  end;
  queue_count := 0;
  for i : 0..DecodeDepth-1 do
    undefine decode_queue[i];
  end;
  decode_count := 0;
  undefine response;
  response_full := false;
  ClearPipe();
  for i : 0..VerdictDepth-1 do
    undefine verdicts[i];
  end;
  verdict_count := 0;
  verdict_reserved := 0;
  for i : 0..EventDepth-1 do
    undefine events[i];
  end;
  event_count := 0;
  event_reserved := 0;
  last_host := false;

  engine_state := EngineIdle;
  undefine engine_send;
  engine_fell := false;
  engine_issued := false;
  undefine engine_snapshot;
  ack_level := false;
  if Broken = 2 then
    undefine read_data;
  end;
  for k : Send do
    executed[k] := false;
  end;

  -- the transport engine learns of the reset from the long gap in valid
  if Strict != 2 then
    pair_open := false;
    undefine pair_commit;
  end;
end;

rule "core sweep ends"
  !core_running & Settled()
==>
begin
  core_running := true;
end;

ruleset resend : boolean do
  rule "register-port reset"
    port_resets < PortResets
  ==>
  begin
    port_resets := port_resets + 1;

    if host_state = HostRequest then
      if resend then
        host_sends := host_sends + 1;
      else
        host_command := host_command + 1;
        host_sends := 0;
      end;
    elsif host_state = HostRelease then
      host_command := host_command + 1;
      host_sends := 0;
    end;
    host_state := HostIdle;
    reg_req := false;

    reg_ack := false;
    undefine reg_rdata;
    request_level := false;
    front_state := FrontReset;
  end;
end;

-- The port reset holds the front end for two reg_clk edges at least, about
-- 20 clk cycles, so the core has seen the request fall, dropped any
-- acknowledge and the acknowledge synchronizer has flushed before it ends.
rule "register-port reset ends"
  front_state = FrontReset
  & (Strict = 3 | (Settled() & ack_sync = ack_level))
==>
begin
  front_state := FrontIdle;
end;

-- end of the run
rule "all transfers done"
  core_running & sent = Commits & decodes_sent = Decodes
  & queue_count = 0 & pipe_count = 0 & verdict_count = 0 & event_count = 0
  & decode_count = 0 & !response_full
  & host_command = Commands & host_state = HostIdle & front_state = FrontIdle
  & engine_state = EngineIdle & !ack_level & !request_level
==>
begin
end;

startstate
begin
  for c : CommitId do
    status[c] := Unsent;
    undefine split[c];
    undefine eventful[c];
    written[c] := false;
  end;
  sent := 0;

  for d : DecodeId do
    decode_status[d] := DecodeUnsent;
    undefine decode_need[d];
  end;
  decodes_sent := 0;
  for i : 0..DecodeDepth-1 do
    undefine decode_queue[i];
  end;
  decode_count := 0;
  undefine response;
  response_full := false;
  delivered_upto := 0;

  core_running := true;
  core_resets := 0;
  for i : 0..QueueDepth-1 do
    undefine queue[i];
  end;
  queue_count := 0;
  ClearPipe();
  last_host := false;
  for i : 0..VerdictDepth-1 do
    undefine verdicts[i];
  end;
  verdict_count := 0;
  verdict_reserved := 0;
  for i : 0..EventDepth-1 do
    undefine events[i];
  end;
  event_count := 0;
  event_reserved := 0;

  pair_open := false;
  undefine pair_commit;
  last_event_commit := Commits;

  host_state := HostIdle;
  host_command := 0;
  host_sends := 0;
  reg_req := false;
  reg_ack := false;
  undefine reg_rdata;
  port_resets := 0;
  front_state := FrontIdle;
  undefine front_data;
  request_level := false;
  request_sync := false;
  ack_level := false;
  ack_sync := false;

  engine_state := EngineIdle;
  undefine engine_send;
  engine_fell := false;
  engine_issued := false;
  undefine engine_snapshot;
  undefine read_data;
  for k : Send do
    executed[k] := false;
    ran[k] := false;
  end;
end;

invariant "every transfer taken while the core runs"
  core_running | (queue_count = 0 & pipe_count = 0 & verdict_count = 0 & event_count = 0 & !ack_level);
