-- SIZE AND VARIANTS
const
  SLOTS : 2;                  -- one source word and one destination word of two slots each
  MAX_COUNT : 2;
  QUEUE_DEPTH : 3;
  AGE_LIMIT : 2;              -- the design uses 8
  QUEUE_WAIT : AGE_LIMIT + 1;   -- longest wait of a reissued op for its bank
  COMMIT_WAIT : AGE_LIMIT + 5;  -- longest wait of a commit, queue room included
  LINK_WAIT : AGE_LIMIT + 3;    -- longest hold of the links
  AGE_BOUND : COMMIT_WAIT + LINK_WAIT;
  SOURCE_BANK : 0;

  -- 0 as specified, 1 commit pointer advanced when the commit reaches W (review case R5),
  -- 2 no bypass from the op two cycles ahead, 3 commit writes the destination count itself (review case R4),
  -- 4 no age limit (review case R14), 5 an aged internal op may split a same-cycle pair,
  -- 6 no queue room check, 7 updates may take the last place of the reissue queue,
  -- 8 held updates that have aged do not keep commits off their bank (review case T5)
  MUTANT : 0;

type
  BankId : 0..1;
  Slot : 0..SLOTS-1;
  Byte : 0..255;
  Count : 0..MAX_COUNT;
  Age : 0..AGE_BOUND;
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueLength : 0..QUEUE_DEPTH;
  Commits : 0..SLOTS;
  Input : 0..2*SLOTS+1;       -- 0 idle, increment and decrement per line, then an update for another context

  Word : array [Slot] of Byte;

  Target : enum { TO_SOURCE, TO_DEST, TO_OTHER };

  OpKind : enum { OP_NONE, OP_COUNT, OP_REDIRECT, OP_COMMIT, OP_ADD };

  Op : record
    kind : OpKind;
    dest : boolean;           -- word of the destination context, else of the source
    slot : Slot;
    delta : Byte;
  end;

  Item : record
    valid : boolean;
    target : Target;
    slot : Slot;
    delta : Byte;
  end;

  Entry : enum { ENTER_NONE, ENTER_LINK0, ENTER_LINK1, ENTER_COMMIT, ENTER_QUEUE };

  QueueEntry : record
    slot : Slot;
    delta : Byte;
  end;

var
  dest_bank : BankId;

  -- BANKS AND STAGES
  memory : array [boolean] of Word;        -- indexed by the dest flag
  stage_r : array [BankId] of Op;
  stage_m : array [BankId] of Op;
  read_data : array [BankId] of Word;       -- macro output seen by the op in M
  stage_w : array [BankId] of Op;
  result : array [BankId] of Word;          -- word that the op in W writes
  after_valid : array [BankId] of boolean;  -- word written one cycle ago, for the op two behind
  after_dest : array [BankId] of boolean;
  after_data : array [BankId] of Word;
  after_commit : Commits;                   -- slot of a commit written one cycle ago, SLOTS if none

  -- LINKS
  link : array [0..1] of Item;
  split : boolean;                          -- link 1 holds the second half of a same-cycle pair

  -- COMMIT AND REISSUE
  pointer : Commits;
  late_pointer : array [0..1] of boolean;   -- mutant 1 only: commits on their way to W
  issued : Commits;
  commit_valid : boolean;
  commit_age : Age;
  next_dslot : Commits;
  queue : array [QueueIndex] of QueueEntry;
  queue_length : QueueLength;
  queue_age : Age;

  accepting : boolean;                      -- both links enter this cycle, a function of the rest
  link_age : Age;

  -- MAPPING SIDE
  truth : array [Slot] of Count;
  acked : boolean;
  moved_to : array [Slot] of Commits;       -- destination slot of a moved line, SLOTS if none

-- ROUTING
function ItemBank(i : Item) : BankId;
begin
  if i.target = TO_SOURCE then
    return SOURCE_BANK;
  endif;
  return dest_bank;
end;

function Reissues(i : Item) : boolean;
begin
  return i.target = TO_SOURCE & i.slot < pointer;
end;

function OpReissues(o : Op) : boolean;
begin
  return o.kind = OP_REDIRECT | o.kind = OP_COMMIT;
end;

-- queue room for every op in flight that might reissue, and one more
function Room() : boolean;
var pending : 0..QUEUE_DEPTH+2;
begin
  pending := queue_length;
  if OpReissues(stage_r[SOURCE_BANK]) then
    pending := pending + 1;
  endif;
  if OpReissues(stage_m[SOURCE_BANK]) then
    pending := pending + 1;
  endif;
  return pending < QUEUE_DEPTH | MUTANT = 6;
end;

-- Updates leave the last place of the queue to commits, which would otherwise starve.
function UpdateRoom() : boolean;
var pending : 0..QUEUE_DEPTH+2;
begin
  if MUTANT = 7 then
    return Room();
  endif;
  pending := queue_length;
  if OpReissues(stage_r[SOURCE_BANK]) then
    pending := pending + 1;
  endif;
  if OpReissues(stage_m[SOURCE_BANK]) then
    pending := pending + 1;
  endif;
  return pending + 1 < QUEUE_DEPTH | MUTANT = 6;
end;

-- An update held on the source bank for the wait limit keeps commits off that bank until it has
-- entered. Without this, commits keep the last place of the queue taken and the update waits for ever.
function LinksAged() : boolean;
begin
  if link_age < AGE_LIMIT | MUTANT = 8 then
    return false;
  endif;
  return (link[0].valid & ItemBank(link[0]) = SOURCE_BANK) | (link[1].valid & ItemBank(link[1]) = SOURCE_BANK);
end;

function LinkReady(l : 0..1; b : BankId) : boolean;
begin
  if !link[l].valid then
    return false;
  endif;
  if ItemBank(link[l]) != b then
    return false;
  endif;
  if !Reissues(link[l]) then
    return true;
  endif;
  return UpdateRoom();
end;

-- ARBITRATION
function EntryFor(b : BankId) : Entry;
var internal : Entry; age : Age; commit_here : boolean; queue_here : boolean;
begin
  commit_here := commit_valid & b = SOURCE_BANK & Room() & !LinksAged();
  queue_here := queue_length > 0 & b = dest_bank;
  internal := ENTER_NONE;
  age := 0;
  if commit_here & queue_here then
    if commit_age > queue_age then
      internal := ENTER_COMMIT;
      age := commit_age;
    else
      internal := ENTER_QUEUE;
      age := queue_age;
    endif;
  elsif commit_here then
    internal := ENTER_COMMIT;
    age := commit_age;
  elsif queue_here then
    internal := ENTER_QUEUE;
    age := queue_age;
  endif;

  -- the second half of a split pair is not preempted
  if internal != ENTER_NONE & age >= AGE_LIMIT & MUTANT != 4 then
    if !(split & LinkReady(1, b) & MUTANT != 5) then
      return internal;
    endif;
  endif;
  if LinkReady(0, b) then
    return ENTER_LINK0;
  endif;
  if LinkReady(1, b) then
    return ENTER_LINK1;
  endif;
  return internal;
end;

function LinkEnters(l : 0..1) : boolean;
begin
  if !link[l].valid then
    return true;
  endif;
  if l = 0 then
    return EntryFor(ItemBank(link[l])) = ENTER_LINK0;
  endif;
  return EntryFor(ItemBank(link[l])) = ENTER_LINK1;
end;

function Accepting() : boolean;
begin
  return LinkEnters(0) & LinkEnters(1);
end;

-- MAPPING SIDE INPUTS
function InputItem(k : Input) : Item;
var i : Item;
begin
  undefine i;
  i.valid := k != 0;
  if k = 0 then
    return i;
  endif;
  if k = 2*SLOTS + 1 then
    i.target := TO_OTHER;
    i.slot := 0;
    i.delta := 1;
    return i;
  endif;
  i.slot := (k - 1) / 2;
  if (k - 1) % 2 = 0 then
    i.delta := 1;
  else
    i.delta := 255;
  endif;
  i.target := TO_SOURCE;
  -- after the mapping table holds the moves a moved line is named at its new slot
  if acked & moved_to[i.slot] < SLOTS then
    i.target := TO_DEST;
    i.slot := moved_to[i.slot];
  endif;
  return i;
end;

function InputLine(k : Input) : Slot;
begin
  return (k - 1) / 2;
end;

function InputStep(k : Input) : -1..1;
begin
  if (k - 1) % 2 = 0 then
    return 1;
  endif;
  return -1;
end;

-- a dead line gets no update, and a count never leaves 0..MAX_COUNT
function InputsAllowed(a : Input; b : Input) : boolean;
var total : -2..MAX_COUNT+2;
begin
  for l : Slot do
    total := truth[l];
    if a >= 1 & a <= 2*SLOTS then
      if InputLine(a) = l then
        if truth[l] = 0 then
          return false;
        endif;
        total := total + InputStep(a);
      endif;
    endif;
    if b >= 1 & b <= 2*SLOTS then
      if InputLine(b) = l then
        if truth[l] = 0 then
          return false;
        endif;
        total := total + InputStep(b);
      endif;
    endif;
    if total < 0 | total > MAX_COUNT then
      return false;
    endif;
  endfor;
  return true;
end;

-- The links are handled in a fixed order only when both go to one bank, so both orders of a pair
-- are tried for two updates to source lines and one order otherwise. An update for another context
-- goes to the destination bank, and only when that is not the source bank.
function PairOrder(a : Input; b : Input) : boolean;
begin
  if (a = 2*SLOTS + 1 | b = 2*SLOTS + 1) & dest_bank = SOURCE_BANK then
    return false;
  endif;
  return a <= b | (a <= 2*SLOTS & b >= 1 & !acked);
end;

-- STAGE HELPERS
function Writes(o : Op) : boolean;
begin
  return o.kind = OP_COUNT | o.kind = OP_COMMIT | o.kind = OP_ADD;
end;

function Idle() : Op;
var o : Op;
begin
  undefine o;
  o.kind := OP_NONE;
  return o;
end;

procedure Push(slot : Slot; delta : Byte);
begin
  assert queue_length < QUEUE_DEPTH "reissue queue overflow";
  queue[queue_length].slot := slot;
  queue[queue_length].delta := delta;
  queue_length := queue_length + 1;
end;

function PipelineEmpty() : boolean;
begin
  for b : BankId do
    if stage_r[b].kind != OP_NONE | stage_m[b].kind != OP_NONE | stage_w[b].kind != OP_NONE then
      return false;
    endif;
  endfor;
  return !link[0].valid & !link[1].valid & queue_length = 0 & !commit_valid;
end;

function LineValue(l : Slot) : Byte;
var field : Byte;
begin
  field := memory[false][l];
  if field >= 128 then
    return memory[true][field - 128];
  endif;
  return field;
end;

-- ONE CLOCK CYCLE
ruleset a : Input; b : Input; offer : boolean do
  rule "cycle"
    (accepting | (a = 0 & b = 0)) & InputsAllowed(a, b) & PairOrder(a, b)
    & (!offer | (!commit_valid & issued < SLOTS))
  ==>
  var
    entry : array [BankId] of Entry;
    incoming : array [BankId] of Op;
    new_w : array [BankId] of Op;
    new_result : array [BankId] of Word;
    new_read : array [BankId] of Word;
    base : Word;
    o : Op;
    item : Item;
    field : Byte;
    writes : array [BankId] of 0..2;
    accept : boolean;
    commit_entered : boolean;
    queue_entered : boolean;
    new_split : boolean;
    total : -2..MAX_COUNT+2;
  begin
    accept := accepting;
    commit_entered := false;
    queue_entered := false;
    for k : BankId do
      entry[k] := EntryFor(k);
      writes[k] := 0;
    endfor;
    new_split := false;
    if link[0].valid & link[1].valid & ItemBank(link[0]) = ItemBank(link[1]) & entry[ItemBank(link[0])] = ENTER_LINK0 then
      new_split := true;
    endif;
    if split & link[1].valid & entry[ItemBank(link[1])] != ENTER_LINK1 then
      new_split := true;
    endif;

    -- macro read of the op in R (read during write returns the old word)
    for k : BankId do
      undefine new_read[k];
      if stage_r[k].kind != OP_NONE then
        new_read[k] := memory[stage_r[k].dest];
      endif;
    endfor;

    -- M: modify with bypass from the ops one and two cycles ahead
    for k : BankId do
      o := stage_m[k];
      new_w[k] := o;
      undefine new_result[k];
      if o.kind != OP_NONE then
        base := read_data[k];
        if Writes(stage_w[k]) & stage_w[k].dest = o.dest then
          base := result[k];
        elsif after_valid[k] & after_dest[k] = o.dest & MUTANT != 2 then
          base := after_data[k];
        endif;

        if o.kind = OP_COUNT | o.kind = OP_ADD then
          base[o.slot] := (base[o.slot] + o.delta) % 256;
        elsif o.kind = OP_COMMIT then
          field := base[o.slot];
          assert field < 128 "commit finds a redirect";
          if field != 0 then
            base[o.slot] := 128 + next_dslot;
            moved_to[o.slot] := next_dslot;
            if MUTANT = 3 then
              memory[true][next_dslot] := (memory[true][next_dslot] + field) % 256;
              writes[dest_bank] := writes[dest_bank] + 1;
            else
              Push(next_dslot, field);
            endif;
            next_dslot := next_dslot + 1;
          endif;
        elsif o.kind = OP_REDIRECT then
          field := base[o.slot];
          if field >= 128 then
            Push(field - 128, o.delta);
          else
            assert truth[o.slot] = 0 "redirected update to a live line dropped";
          endif;
        endif;
        if Writes(o) then
          new_result[k] := base;
        endif;
      endif;
    endfor;

    -- W: macro write
    after_commit := SLOTS;
    if stage_w[SOURCE_BANK].kind = OP_COMMIT then
      after_commit := stage_w[SOURCE_BANK].slot;
    endif;
    for k : BankId do
      after_valid[k] := Writes(stage_w[k]);
      if Writes(stage_w[k]) then
        memory[stage_w[k].dest] := result[k];
        writes[k] := writes[k] + 1;
        after_dest[k] := stage_w[k].dest;
        after_data[k] := result[k];
      else
        undefine after_dest[k];
        undefine after_data[k];
      endif;
      assert writes[k] <= 1 "two writes to one bank in a cycle";
    endfor;

    -- R: one op enters each bank
    for k : BankId do
      incoming[k] := Idle();
      switch entry[k]
      case ENTER_LINK0, ENTER_LINK1:
        if entry[k] = ENTER_LINK0 then
          item := link[0];
          undefine link[0];
          link[0].valid := false;
        else
          item := link[1];
          undefine link[1];
          link[1].valid := false;
        endif;
        -- an update for another context takes the bank cycle and touches neither word
        if item.target = TO_OTHER then
          incoming[k].kind := OP_NONE;
        else
          incoming[k].dest := item.target = TO_DEST;
          incoming[k].slot := item.slot;
          incoming[k].delta := item.delta;
          if Reissues(item) then
            incoming[k].kind := OP_REDIRECT;
          else
            incoming[k].kind := OP_COUNT;
          endif;
        endif;
      case ENTER_COMMIT:
        incoming[k].kind := OP_COMMIT;
        incoming[k].dest := false;
        incoming[k].slot := issued;
        incoming[k].delta := 0;
        commit_entered := true;
      case ENTER_QUEUE:
        incoming[k].kind := OP_ADD;
        incoming[k].dest := true;
        incoming[k].slot := queue[0].slot;
        incoming[k].delta := queue[0].delta;
        queue_entered := true;
      else
      endswitch;
    endfor;

    -- commit pointer moves as the commit enters R (mutant 1: as it reaches W)
    if MUTANT = 1 then
      if late_pointer[1] then
        pointer := pointer + 1;
      endif;
      late_pointer[1] := late_pointer[0];
      late_pointer[0] := commit_entered;
    elsif commit_entered then
      pointer := pointer + 1;
    endif;

    -- queue pops after the pushes above, so its head is the entry that was read
    if queue_entered then
      for q : QueueIndex do
        if q + 1 < queue_length then
          queue[q] := queue[q + 1];
        endif;
      endfor;
      queue_length := queue_length - 1;
      undefine queue[queue_length];
      queue_age := 0;
    elsif queue_length > 0 then
      assert queue_age < QUEUE_WAIT "reissued op starved";
      queue_age := queue_age + 1;
    else
      queue_age := 0;
    endif;

    if commit_entered then
      issued := issued + 1;
      commit_valid := false;
      commit_age := 0;
    elsif commit_valid then
      assert commit_age < COMMIT_WAIT "commit starved";
      commit_age := commit_age + 1;
    endif;
    if offer then
      commit_valid := true;
      commit_age := 0;
    endif;

    -- pipeline registers
    for k : BankId do
      stage_w[k] := new_w[k];
      result[k] := new_result[k];
      stage_m[k] := stage_r[k];
      read_data[k] := new_read[k];
      stage_r[k] := incoming[k];
    endfor;

    -- links take the next pair only when both have entered
    split := new_split;
    if accept then
      link_age := 0;
    else
      assert link_age < LINK_WAIT "links held too long";
      link_age := link_age + 1;
    endif;
    if accept then
      link[0] := InputItem(a);
      link[1] := InputItem(b);
      for l : Slot do
        total := truth[l];
        if a >= 1 & a <= 2*SLOTS then
          if InputLine(a) = l then
            total := total + InputStep(a);
          endif;
        endif;
        if b >= 1 & b <= 2*SLOTS then
          if InputLine(b) = l then
            total := total + InputStep(b);
          endif;
        endif;
        truth[l] := total;
      endfor;
    endif;
    accepting := Accepting();
  end;
end;

rule "mapping table holds the moves"
  !acked & issued = SLOTS & pointer = SLOTS & PipelineEmpty()
==>
begin
  acked := true;
  accepting := Accepting();
end;

ruleset bank : BankId do
  startstate "destination bank"
  begin
    dest_bank := bank;
    for d : boolean do
      for s : Slot do
        memory[d][s] := 0;
      endfor;
    endfor;
    for s : Slot do
      memory[false][s] := 1;
      truth[s] := 1;
      moved_to[s] := SLOTS;
    endfor;
    for k : BankId do
      stage_r[k] := Idle();
      stage_m[k] := Idle();
      stage_w[k] := Idle();
      undefine read_data[k];
      undefine result[k];
      after_valid[k] := false;
      undefine after_dest[k];
      undefine after_data[k];
    endfor;
    for l : 0..1 do
      undefine link[l];
      link[l].valid := false;
      late_pointer[l] := false;
    endfor;
    after_commit := SLOTS;
    split := false;
    pointer := 0;
    issued := 0;
    commit_valid := false;
    commit_age := 0;
    next_dslot := 0;
    undefine queue;
    queue_length := 0;
    queue_age := 0;
    acked := false;
    accepting := true;
    link_age := 0;
  end;
end;

-- PROPERTIES
invariant "every line reads its true count once the pipeline is empty"
  PipelineEmpty() -> forall l : Slot do LineValue(l) = truth[l] end;

invariant "a committed field holds a redirect or zero"
  forall l : Slot do
    (l < pointer & PipelineEmpty()) -> (memory[false][l] = 0 | (memory[false][l] >= 128 & memory[false][l] < 128 + SLOTS))
  end;

-- the cases the properties are meant for
function Behind(r : Op; c : Op) : boolean;
begin
  return r.kind = OP_REDIRECT & c.kind = OP_COMMIT & r.slot = c.slot;
end;

cover "update one cycle behind a commit"
  Behind(stage_m[SOURCE_BANK], stage_w[SOURCE_BANK]);

cover "update two cycles behind a commit"
  Behind(stage_r[SOURCE_BANK], stage_w[SOURCE_BANK]);

cover "update three cycles behind a commit"
  stage_r[SOURCE_BANK].kind = OP_REDIRECT & stage_r[SOURCE_BANK].slot = after_commit;

cover "reissue queue full"
  queue_length = QUEUE_DEPTH;

cover "same-cycle pair split around an aged commit"
  split & commit_valid & commit_age >= AGE_LIMIT;

cover "destination count of 2 moved and then redirected"
  acked & memory[true][0] = 2;
