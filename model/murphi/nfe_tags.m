-- variants that reproduce the counterexamples (make model flips these)
const
  EP_ENDS_TAG : false;
  LATE_AFTER_RESET : false;
  ABORT_IDLE_IGNORED : false;

type
  Cmd : scalarset(2);
  Tag : scalarset(2);
  Slot : scalarset(2);
  Lane : scalarset(2);
  Units : 0..2;

  Kind : enum { READ, WRITE };
  Phase : enum { IDLE, CLAIM, FILL, BACKEND, XMIT, POST, POSTED };
  TagState : enum { FREE, BUSY, TIMEDOUT };
  BackendOp : enum { NONE, OP_READ, OP_WRITE };

  Command : record
    phase : Phase;
    kind : Kind;
    slot : Slot;
    holds_slot : boolean;
    holds_credit : boolean;
    parts : Units;
    err : boolean;
    be_open : boolean;
    abort_sent : boolean;
  end;

  TagEntry : record
    state : TagState;
    cmd : Cmd;
    slot : Slot;
    left : Units;
    age : 0..1;
    failed : boolean;
  end;

  Beat : record
    valid : boolean;
    slot : Slot;
    cmd : Cmd;
    units : Units;
  end;

  Backend : record
    op : BackendOp;
    slot : Slot;
    wrote : boolean;
  end;

var
  cc_en : boolean;
  rdy : boolean;

  cmds : array [Cmd] of Command;
  tags : array [Tag] of TagEntry;
  beats : array [Lane] of Beat;

  slot_busy : array [Slot] of boolean;
  slot_owner : array [Slot] of Cmd;
  slot_fill : array [Slot] of 0..4;
  slot_loaded : array [Slot] of boolean;

  credits : 0..1;
  credit_msgs : 0..1;
  be_credits : 0..1;

  -- back end and its links
  backend : array [Cmd] of Backend;
  to_be : array [Cmd] of BackendOp;
  to_be_slot : array [Cmd] of Slot;
  to_be_abort : array [Cmd] of boolean;
  sts_done : array [Cmd] of boolean;
  sts_ok : array [Cmd] of boolean;
  sts_aborted : array [Cmd] of boolean;

  -- host
  host_left : array [Tag] of Units;
  host_cmd : array [Tag] of Cmd;
  mwr_inflight : array [Cmd] of boolean;
  data_seen : array [Cmd] of boolean;
  irq_pending : boolean;
  unreported : 0..2;

function disabling() : boolean;
begin
  return !cc_en & rdy;
end;

function tags_aimed(s : Slot) : boolean;
begin
  return exists t : Tag do tags[t].state = BUSY & tags[t].slot = s endexists;
end;

function beats_pending(s : Slot) : boolean;
begin
  return exists l : Lane do beats[l].valid & beats[l].slot = s endexists;
end;

function backend_busy(c : Cmd) : boolean;
begin
  return backend[c].op != NONE;
end;

function credits_held() : 0..8;
var
  count : 0..8;
begin
  count := credits + credit_msgs + be_credits;
  for c : Cmd do
    if cmds[c].holds_credit then
      count := count + 1;
    endif;
    if to_be[c] != NONE then
      count := count + 1;
    endif;
    if backend[c].op != NONE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure clear_command(c : Cmd);
begin
  cmds[c].phase := IDLE;
  undefine cmds[c].kind;
  undefine cmds[c].slot;
  cmds[c].holds_slot := false;
  cmds[c].holds_credit := false;
  cmds[c].parts := 0;
  cmds[c].err := false;
  cmds[c].be_open := false;
  cmds[c].abort_sent := false;
end;

procedure clear_tag(t : Tag);
begin
  tags[t].state := FREE;
  undefine tags[t].cmd;
  undefine tags[t].slot;
  undefine tags[t].left;
  undefine tags[t].age;
  undefine tags[t].failed;
end;

procedure release_slot(c : Cmd);
begin
  assert cmds[c].holds_slot "slot released by a command that does not hold it";
  assert slot_busy[cmds[c].slot] & slot_owner[cmds[c].slot] = c "slot owned by another command";
  slot_busy[cmds[c].slot] := false;
  undefine slot_owner[cmds[c].slot];
  slot_fill[cmds[c].slot] := 0;
  slot_loaded[cmds[c].slot] := false;
  cmds[c].holds_slot := false;
end;

procedure send_backend(c : Cmd; op : BackendOp);
begin
  assert to_be[c] = NONE "back-end command link already holds a command for this id";
  to_be[c] := op;
  to_be_slot[c] := cmds[c].slot;
  cmds[c].be_open := true;
  cmds[c].holds_credit := false;
  cmds[c].phase := BACKEND;
end;

-- finish a command that ends without a completion entry or with one
procedure finish(c : Cmd);
begin
  if disabling() then
    clear_command(c);
  else
    cmds[c].phase := POST;
  endif;
end;

startstate "reset"
begin
  cc_en := false;
  rdy := false;
  for c : Cmd do
    clear_command(c);
    backend[c].op := NONE;
    undefine backend[c].slot;
    backend[c].wrote := false;
    to_be[c] := NONE;
    undefine to_be_slot[c];
    to_be_abort[c] := false;
    sts_done[c] := false;
    undefine sts_ok[c];
    sts_aborted[c] := false;
    mwr_inflight[c] := false;
    data_seen[c] := false;
  endfor;
  for t : Tag do
    clear_tag(t);
    host_left[t] := 0;
    undefine host_cmd[t];
  endfor;
  for l : Lane do
    beats[l].valid := false;
    undefine beats[l].slot;
    undefine beats[l].cmd;
    undefine beats[l].units;
  endfor;
  for s : Slot do
    slot_busy[s] := false;
    undefine slot_owner[s];
    slot_fill[s] := 0;
    slot_loaded[s] := false;
  endfor;
  credits := 0;
  credit_msgs := 0;
  be_credits := 1;
  irq_pending := false;
  unreported := 0;
end;

-- controller enable and disable

rule "host sets CC.EN"
  !cc_en & !rdy
==>
begin
  cc_en := true;
  rdy := true;
end;

rule "host clears CC.EN"
  cc_en & rdy
==>
begin
  cc_en := false;
end;

rule "RDY falls"
  disabling()
  & (forall t : Tag do tags[t].state != BUSY endforall)
  & (forall c : Cmd do !cmds[c].be_open & !mwr_inflight[c] & cmds[c].phase != POSTED endforall)
  & (forall s : Slot do !slot_busy[s] endforall)
==>
begin
  rdy := false;
  for t : Tag do
    if tags[t].state = TIMEDOUT then
      clear_tag(t);
      -- the host is assumed to send nothing for a timed-out tag after the controller reset
      if !LATE_AFTER_RESET then
        host_left[t] := 0;
        undefine host_cmd[t];
      endif;
    endif;
  endfor;
  for c : Cmd do
    if cmds[c].phase = CLAIM | cmds[c].phase = POST then
      clear_command(c);
    endif;
  endfor;
  irq_pending := false;
  unreported := 0;
end;

-- command start

ruleset c : Cmd; k : Kind do
  rule "host submits command"
    cc_en & rdy & cmds[c].phase = IDLE
  ==>
  begin
    cmds[c].phase := CLAIM;
    cmds[c].kind := k;
    data_seen[c] := false;
  end;
endruleset;

ruleset c : Cmd; s : Slot do
  rule "slot claim"
    cmds[c].phase = CLAIM & !disabling() & credits > 0 & !slot_busy[s]
  ==>
  begin
    slot_busy[s] := true;
    slot_owner[s] := c;
    slot_fill[s] := 0;
    slot_loaded[s] := false;
    credits := credits - 1;
    cmds[c].slot := s;
    cmds[c].holds_slot := true;
    cmds[c].holds_credit := true;
    if cmds[c].kind = READ then
      send_backend(c, OP_READ);
    else
      cmds[c].phase := FILL;
    endif;
  end;
endruleset;

-- host data reads for a write command

ruleset c : Cmd; t : Tag do
  rule "issue MRd"
    cmds[c].phase = FILL & !disabling() & !cmds[c].err & cmds[c].parts < 2
    & tags[t].state = FREE
  ==>
  begin
    assert host_left[t] = 0 "tag reused while the host still owes completions for it";
    tags[t].state := BUSY;
    tags[t].cmd := c;
    tags[t].slot := cmds[c].slot;
    tags[t].left := 2;
    tags[t].age := 0;
    tags[t].failed := false;
    host_left[t] := 2;
    host_cmd[t] := c;
    cmds[c].parts := cmds[c].parts + 1;
  end;
endruleset;

ruleset t : Tag; k : 1..2; l : Lane do
  rule "host sends successful completion"
    host_left[t] >= k & !beats[l].valid
  ==>
  begin
    host_left[t] := host_left[t] - k;
    switch tags[t].state
    case FREE, TIMEDOUT:
    case BUSY:
      assert tags[t].cmd = host_cmd[t] "completion meant for another request";
      assert tags[t].left >= k "more bytes than the tag expects";
      tags[t].left := tags[t].left - k;
      if !tags[t].failed then
        beats[l].valid := true;
        beats[l].slot := tags[t].slot;
        beats[l].cmd := tags[t].cmd;
        beats[l].units := k;
      endif;
      if tags[t].left = 0 then
        clear_tag(t);
      endif;
    endswitch;
    if host_left[t] = 0 then
      undefine host_cmd[t];
    endif;
  end;
endruleset;

ruleset t : Tag do
  rule "host sends UR or CA completion"
    host_left[t] > 0
  ==>
  begin
    host_left[t] := 0;
    undefine host_cmd[t];
    switch tags[t].state
    case FREE, TIMEDOUT:
    case BUSY:
      cmds[tags[t].cmd].err := true;
      clear_tag(t);
    endswitch;
  end;
endruleset;

ruleset t : Tag; k : 1..2 do
  rule "host sends poisoned completion"
    host_left[t] >= k
  ==>
  begin
    host_left[t] := host_left[t] - k;
    switch tags[t].state
    case FREE, TIMEDOUT:
    case BUSY:
      assert tags[t].cmd = host_cmd[t] "completion meant for another request";
      cmds[tags[t].cmd].err := true;
      tags[t].failed := true;
      tags[t].left := tags[t].left - k;
      if tags[t].left = 0 | EP_ENDS_TAG then
        clear_tag(t);
      endif;
    endswitch;
    if host_left[t] = 0 then
      undefine host_cmd[t];
    endif;
  end;
endruleset;

ruleset t : Tag do
  rule "host loses request"
    host_left[t] > 0
  ==>
  begin
    host_left[t] := 0;
    undefine host_cmd[t];
  end;
endruleset;

rule "timeout epoch"
  exists t : Tag do tags[t].state = BUSY endexists
==>
begin
  for t : Tag do
    if tags[t].state = BUSY then
      if tags[t].age = 1 then
        cmds[tags[t].cmd].err := true;
        clear_tag(t);
        tags[t].state := TIMEDOUT;
      else
        tags[t].age := 1;
      endif;
    endif;
  endfor;
end;

ruleset l : Lane do
  rule "beat written into bank"
    beats[l].valid
  ==>
  begin
    alias b : beats[l] do
      assert slot_busy[b.slot] & slot_owner[b.slot] = b.cmd "beat lands in a slot its command does not hold";
      assert cmds[b.cmd].phase = FILL "beat lands after its command left the fill phase";
      slot_fill[b.slot] := slot_fill[b.slot] + b.units;
      b.valid := false;
      undefine b.slot;
      undefine b.cmd;
      undefine b.units;
    endalias;
  end;
endruleset;

ruleset c : Cmd do
  rule "fill ends"
    cmds[c].phase = FILL
    & (cmds[c].parts = 2 | cmds[c].err | disabling())
    & !tags_aimed(cmds[c].slot) & !beats_pending(cmds[c].slot)
  ==>
  begin
    if !cmds[c].err & !disabling() then
      assert slot_fill[cmds[c].slot] = 4 "slot sent to the back end before its last write";
      send_backend(c, OP_WRITE);
    else
      release_slot(c);
      cmds[c].holds_credit := false;
      credits := credits + 1;
      finish(c);
    endif;
  end;
endruleset;

-- back end

ruleset c : Cmd do
  rule "back end takes command"
    to_be[c] != NONE
  ==>
  begin
    assert backend[c].op = NONE "back end got a command for a busy id";
    backend[c].op := to_be[c];
    backend[c].slot := to_be_slot[c];
    backend[c].wrote := false;
    to_be[c] := NONE;
    undefine to_be_slot[c];
  end;

  rule "back end writes slot"
    backend[c].op = OP_READ & !backend[c].wrote
  ==>
  begin
    assert slot_busy[backend[c].slot] & slot_owner[backend[c].slot] = c "be_rd data into a slot its command does not hold";
    slot_loaded[backend[c].slot] := true;
    backend[c].wrote := true;
  end;
endruleset;

ruleset c : Cmd; ok : boolean do
  rule "back end sends DONE"
    (backend[c].op = OP_WRITE | (backend[c].op = OP_READ & backend[c].wrote))
    & !sts_done[c] & !sts_aborted[c]
  ==>
  begin
    sts_done[c] := true;
    sts_ok[c] := ok;
    backend[c].op := NONE;
    undefine backend[c].slot;
    backend[c].wrote := false;
    be_credits := be_credits + 1;
  end;
endruleset;

ruleset c : Cmd do
  rule "back end takes ABORT"
    to_be_abort[c] & to_be[c] = NONE & !sts_aborted[c]
  ==>
  begin
    to_be_abort[c] := false;
    if backend[c].op != NONE then
      backend[c].op := NONE;
      undefine backend[c].slot;
      backend[c].wrote := false;
      be_credits := be_credits + 1;
      sts_aborted[c] := true;
    elsif !ABORT_IDLE_IGNORED then
      sts_aborted[c] := true;
    endif;
  end;
endruleset;

rule "back end returns credit"
  be_credits > 0 & credit_msgs = 0
==>
begin
  be_credits := be_credits - 1;
  credit_msgs := 1;
end;

rule "credit arrives"
  credit_msgs > 0
==>
begin
  credit_msgs := 0;
  assert credits = 0 "credit count above the back end's total";
  credits := 1;
end;

-- back-end status at the block

ruleset c : Cmd do
  rule "DONE arrives"
    sts_done[c]
  ==>
  begin
    if cmds[c].phase != BACKEND | !cmds[c].be_open | !cmds[c].holds_slot then
      error "unexpected DONE";
    endif;
    sts_done[c] := false;
    cmds[c].be_open := cmds[c].abort_sent;
    if !sts_ok[c] then
      cmds[c].err := true;
    endif;
    undefine sts_ok[c];
    if cmds[c].kind = READ & !cmds[c].err & !disabling() then
      assert slot_loaded[cmds[c].slot] "DONE passed on before the slot's last be_rd beat";
      cmds[c].phase := XMIT;
    else
      release_slot(c);
      if !cmds[c].be_open then
        finish(c);
      endif;
    endif;
  end;

  rule "ABORTED arrives"
    sts_aborted[c] & !sts_done[c]
  ==>
  begin
    if !cmds[c].be_open | !cmds[c].abort_sent then
      error "unexpected ABORTED";
    endif;
    sts_aborted[c] := false;
    if cmds[c].holds_slot then
      release_slot(c);
    endif;
    clear_command(c);
  end;

  rule "ABORT sent on disable"
    disabling() & cmds[c].be_open & !cmds[c].abort_sent
  ==>
  begin
    to_be_abort[c] := true;
    cmds[c].abort_sent := true;
  end;
endruleset;

-- host writes, completion entries and interrupts

ruleset c : Cmd do
  rule "MWr sent"
    cmds[c].phase = XMIT & !mwr_inflight[c] & !disabling()
  ==>
  begin
    assert slot_loaded[cmds[c].slot] & slot_owner[cmds[c].slot] = c "R0 reads a slot before its last write";
    mwr_inflight[c] := true;
  end;

  rule "read data dropped on disable"
    cmds[c].phase = XMIT & !mwr_inflight[c] & disabling()
  ==>
  begin
    release_slot(c);
    clear_command(c);
  end;

  rule "host accepts MWr"
    mwr_inflight[c]
  ==>
  begin
    if cmds[c].phase != XMIT then
      error "unexpected write end";
    endif;
    mwr_inflight[c] := false;
    data_seen[c] := true;
    release_slot(c);
    finish(c);
  end;

  rule "CQ entry sent"
    cmds[c].phase = POST & cc_en
  ==>
  begin
    cmds[c].phase := POSTED;
  end;

  rule "host accepts CQ entry"
    cmds[c].phase = POSTED
  ==>
  begin
    if cmds[c].kind = READ & !cmds[c].err then
      assert data_seen[c] "CQ entry ahead of its data";
    endif;
    assert !cmds[c].holds_slot & !cmds[c].be_open "CQ entry while the command still holds resources";
    if unreported < 2 then
      unreported := unreported + 1;
    endif;
    irq_pending := true;
    clear_command(c);
  end;
endruleset;

rule "interrupt"
  irq_pending & cc_en
==>
begin
  assert unreported > 0 "interrupt with no CQ entry behind it";
  unreported := 0;
  irq_pending := false;
end;

-- ownership

invariant "slot held by exactly its owner"
  forall s : Slot do
    slot_busy[s] ->
      (cmds[slot_owner[s]].holds_slot & cmds[slot_owner[s]].slot = s)
  endforall
  & forall c : Cmd do
    cmds[c].holds_slot -> (slot_busy[cmds[c].slot] & slot_owner[cmds[c].slot] = c)
  endforall;

invariant "busy tag belongs to a filling command"
  forall t : Tag do
    tags[t].state = BUSY ->
      (cmds[tags[t].cmd].phase = FILL & cmds[tags[t].cmd].slot = tags[t].slot
       & cmds[tags[t].cmd].holds_slot)
  endforall;

invariant "credit conserved"
  credits_held() = 1;

invariant "quiet after RDY falls"
  !rdy ->
    (forall c : Cmd do
       cmds[c].phase = IDLE & to_be[c] = NONE & !to_be_abort[c] & !sts_done[c]
       & !sts_aborted[c] & backend[c].op = NONE & !mwr_inflight[c]
     endforall
     & forall s : Slot do !slot_busy[s] endforall
     & forall l : Lane do !beats[l].valid endforall
     & forall t : Tag do tags[t].state = FREE endforall);

-- progress

liveness "RDY falls after CC.EN is cleared"
  cc_en | !rdy;

liveness "command table drains"
  forall c : Cmd do cmds[c].phase = IDLE endforall;
