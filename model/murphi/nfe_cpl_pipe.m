-- make model also runs each variant flipped and expects the stale-read failure
const
  BYPASS : true;
  BYPASS_IN_EXTRA : true;
  REQUEST_UNITS : 3;

type
  Tag : scalarset(2);
  Slot : scalarset(2);
  Unit : 0..REQUEST_UNITS - 1;
  Count : 0..REQUEST_UNITS;

  BeatKind : enum { EMPTY, HEADER, DATA };
  SlotState : enum { FREE, FILLING, FULL };

  TagEntry : record
    busy : boolean;
    slot : Slot;
    left : Count;
    dest : Count;
  end;

  PortStage : record
    kind : BeatKind;
    tag : Tag;
    unit : Unit;
    last : boolean;
  end;

  Context : record
    valid : boolean;
    tag : Tag;
    slot : Slot;
    left : Count;
    dest : Count;
  end;

  RealignStage : record
    valid : boolean;
    tag : Tag;
    slot : Slot;
    dest : Count;
    unit : Unit;
    last : boolean;
    extra : boolean;
    next_left : Count;
    next_dest : Count;
  end;

  BankStage : record
    valid : boolean;
    slot : Slot;
    dest : Count;
    unit : Unit;
    done : boolean;
  end;

var
  tag_table : array [Tag] of TagEntry;
  port : PortStage;
  context : Context;
  realign : RealignStage;
  bank : BankStage;

  slot_state : array [Slot] of SlotState;
  written : array [Slot] of array [Unit] of boolean;

  -- host side of the link
  host_left : array [Tag] of Count;
  host_next : array [Tag] of Count;
  tlp_tag : Tag;
  tlp_beats : Count;
  tlp_unit : Count;

procedure clear_port();
begin
  port.kind := EMPTY;
  undefine port.tag;
  undefine port.unit;
  undefine port.last;
end;

procedure clear_context();
begin
  context.valid := false;
  undefine context.tag;
  undefine context.slot;
  undefine context.left;
  undefine context.dest;
end;

procedure clear_realign();
begin
  realign.valid := false;
  undefine realign.tag;
  undefine realign.slot;
  undefine realign.dest;
  undefine realign.unit;
  undefine realign.last;
  undefine realign.extra;
  undefine realign.next_left;
  undefine realign.next_dest;
end;

procedure clear_bank();
begin
  bank.valid := false;
  undefine bank.slot;
  undefine bank.dest;
  undefine bank.unit;
  undefine bank.done;
end;

procedure clear_tag(t : Tag);
begin
  tag_table[t].busy := false;
  undefine tag_table[t].slot;
  undefine tag_table[t].left;
  undefine tag_table[t].dest;
end;

function slot_complete(s : Slot) : boolean;
begin
  return forall u : Unit do written[s][u] endforall;
end;

startstate "reset"
begin
  for t : Tag do
    clear_tag(t);
    host_left[t] := 0;
    undefine host_next[t];
  endfor;
  for s : Slot do
    slot_state[s] := FREE;
    for u : Unit do
      written[s][u] := false;
    endfor;
  endfor;
  clear_port();
  clear_context();
  clear_realign();
  clear_bank();
  undefine tlp_tag;
  tlp_beats := 0;
  undefine tlp_unit;
end;

-- tag allocation by host_dma and slot read by R1

ruleset t : Tag; s : Slot do
  rule "MRd issued"
    !tag_table[t].busy & host_left[t] = 0 & slot_state[s] = FREE
  ==>
  begin
    tag_table[t].busy := true;
    tag_table[t].slot := s;
    tag_table[t].left := REQUEST_UNITS;
    tag_table[t].dest := 0;
    host_left[t] := REQUEST_UNITS;
    host_next[t] := 0;
    slot_state[s] := FILLING;
    for u : Unit do
      written[s][u] := false;
    endfor;
  end;
endruleset;

ruleset s : Slot do
  rule "slot read"
    slot_state[s] = FULL
  ==>
  begin
    assert slot_complete(s) "slot read before its last write";
    slot_state[s] := FREE;
    for u : Unit do
      written[s][u] := false;
    endfor;
  end;
endruleset;

-- one core clock edge

ruleset source : BeatKind; t : Tag; size : 1..REQUEST_UNITS; extra : boolean do
  rule "clock"
    (extra -> (port.kind = DATA & port.last))
    & ((source = EMPTY & size = 1)
       | (source = DATA & tlp_beats > 0 & size = 1 & t = tlp_tag)
       | (source = HEADER & tlp_beats = 0 & host_left[t] >= size))
  ==>
  var
    read : Context;
    write_back : boolean;
  begin
    -- bank write
    if bank.valid then
      assert slot_state[bank.slot] = FILLING "beat written into a slot that is not being filled";
      assert bank.dest = bank.unit "beat written at another offset";
      assert !written[bank.slot][bank.dest] "beat overwrites an earlier beat";
      written[bank.slot][bank.dest] := true;
      if bank.done then
        assert slot_complete(bank.slot) "done mark ahead of a beat";
        slot_state[bank.slot] := FULL;
      endif;
    endif;

    -- header read, taken before this edge's table write
    read.valid := false;
    if port.kind = HEADER then
      assert tag_table[port.tag].busy "completion for a free tag";
      read.valid := true;
      read.tag := port.tag;
      read.slot := tag_table[port.tag].slot;
      if BYPASS & realign.valid & realign.last & realign.tag = port.tag
         & (BYPASS_IN_EXTRA | !realign.extra) then
        read.left := realign.next_left;
        read.dest := realign.next_dest;
      else
        read.left := tag_table[port.tag].left;
        read.dest := tag_table[port.tag].dest;
      endif;
    endif;

    -- realign register to bank register, table write at the last beat
    write_back := false;
    if realign.valid & realign.extra then
      realign.extra := false;
      clear_bank();
    elsif realign.valid then
      bank.valid := true;
      bank.slot := realign.slot;
      bank.dest := realign.dest;
      bank.unit := realign.unit;
      bank.done := realign.last & realign.next_left = 0;
      if realign.last then
        if realign.next_left = 0 then
          clear_tag(realign.tag);
        else
          tag_table[realign.tag].left := realign.next_left;
          tag_table[realign.tag].dest := realign.next_dest;
        endif;
      endif;
      write_back := true;
    else
      clear_bank();
    endif;

    -- port register to realign register
    if port.kind = DATA then
      assert !realign.valid | write_back "data beat while the realign register is held";
      assert context.valid & context.tag = port.tag "data beat without its header";
      assert context.left > 0 "more data than the tag expects";
      realign.valid := true;
      realign.tag := port.tag;
      realign.slot := context.slot;
      realign.dest := context.dest;
      realign.unit := port.unit;
      realign.last := port.last;
      realign.extra := port.last & extra;
      realign.next_left := context.left - 1;
      realign.next_dest := context.dest + 1;
      if port.last then
        clear_context();
      else
        context.left := context.left - 1;
        context.dest := context.dest + 1;
      endif;
    elsif write_back then
      clear_realign();
    endif;
    if read.valid then
      context := read;
    endif;

    -- link into port register
    switch source
    case EMPTY:
      clear_port();
    case DATA:
      port.kind := DATA;
      port.tag := tlp_tag;
      port.unit := tlp_unit;
      port.last := tlp_beats = 1;
      tlp_beats := tlp_beats - 1;
      if tlp_beats = 0 then
        undefine tlp_tag;
        undefine tlp_unit;
      else
        tlp_unit := tlp_unit + 1;
      endif;
    case HEADER:
      port.kind := HEADER;
      port.tag := t;
      undefine port.unit;
      undefine port.last;
      tlp_tag := t;
      tlp_beats := size;
      tlp_unit := host_next[t];
      host_left[t] := host_left[t] - size;
      if host_left[t] = 0 then
        undefine host_next[t];
      else
        host_next[t] := host_next[t] + size;
      endif;
    endswitch;
  end;
endruleset;

invariant "slot filled by one tag at a time"
  forall t : Tag do forall u : Tag do
    (t != u & tag_table[t].busy & tag_table[u].busy) -> tag_table[t].slot != tag_table[u].slot
  endforall endforall;

liveness "every request ends"
  forall t : Tag do !tag_table[t].busy endforall;
