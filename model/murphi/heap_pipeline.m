-- Left out to stay under five minutes: stamps are plain integers without wrap,
-- neuron 0 uses stamps 0..2 and at most one tagged entry (stamp 1), and neuron 1
-- uses stamp 3 only and holds at most two entries. Due picks are free choices, so the
-- timestep, due vector, arbiter, credits and egress are not modelled; an extract
-- may name any neuron, which covers stale picks. Weight and compartment are left
-- out. There is no liveness property: no stage ever stalls, and the reservation
-- invariant makes an insert to a heap that is not full issue at once.

const
  FULL: 7;

type
  Neuron: 0..1;
  Choice: 0..2;                                  -- 2 means no operation
  Stamp: 0..3;
  Tag: 0..1;
  Side: 0..1;
  Count: 0..3;
  Grand: 0..3;
  Slot: 0..4;                                    -- 4 means no candidate
  Size: 0..FULL;

  Entry: record
    stamp: Stamp;
    tag: Tag;
  end;

  Word: record                                   -- level 1 word
    entry: Entry;
    bits: array [Side] of boolean;
  end;

  InsertIssue: record                            -- ins0, issue edge i
    valid: boolean;
    neuron: Neuron;
    entry: Entry;
    root_target: boolean;
    side: Side;
    before: Count;
    root_valid: boolean;                         -- cache valid bit sampled at issue
  end;

  InsertRoot: record                             -- ins1, loaded at i+2
    valid: boolean;
    neuron: Neuron;
    root: Entry;
    goes: boolean;
    carried: Entry;
    side: Side;
    node_valid: boolean;
  end;

  InsertLevel1: record                           -- ins2, loaded at i+4
    valid: boolean;
    neuron: Neuron;
    side: Side;
    node: Word;
    carry: boolean;
    child: Side;
    carried: Entry;
  end;

  ExtractIssue: record                           -- ext0, issue edge x
    valid: boolean;
    neuron: Neuron;
  end;

  ExtractRoot: record                            -- ext1, loaded at x+2
    valid: boolean;
    neuron: Neuron;
    took: boolean;
    side: Side;
    took_carried: boolean;
    refill: boolean;
    bits: array [Side] of boolean;
    root: Entry;
  end;

  ExtractLevel1: record                          -- ext2, loaded at x+4
    valid: boolean;
    neuron: Neuron;
    side: Side;
    filled: boolean;
    node: Word;
  end;

  Ghost: array [Stamp] of array [Tag] of Size;

var
  insert_edge: boolean;

  cache_valid: array [Neuron] of boolean;
  cache_stamp: array [Neuron] of Stamp;
  root_reserved: array [Neuron] of boolean;
  count: array [Neuron] of array [Side] of Count;

  root_bank: array [Neuron] of Entry;
  level1_bank: array [Neuron] of array [Side] of Word;
  level2_bank: array [Neuron] of array [Grand] of Entry;

  root_out: Entry;                               -- macro output
  level1_out: array [Side] of Word;
  level2_out: array [Grand] of Entry;
  root_read: Entry;                              -- capture registers
  level1_read: array [Side] of Word;
  level2_read: array [Grand] of Entry;

  ins0: InsertIssue;
  ins1: InsertRoot;
  ins2: InsertLevel1;
  ext0: ExtractIssue;
  sample_valid: boolean;                         -- sampled at the insert edge after
  sample_count: array [Side] of Count;           -- an extract issue
  ext1: ExtractRoot;
  ext2: ExtractLevel1;

  ghost: array [Neuron] of Ghost;

-- HELPERS

function earlier(a: Entry; b: Entry): boolean;
begin
  return a.stamp < b.stamp;
end;

function ghost_size(n: Neuron): Size;
var total: 0..64;
begin
  total := 0;
  for s: Stamp do
    for t: Tag do
      total := total + ghost[n][s][t];
    end;
  end;
  return total;
end;

function ghost_tagged(n: Neuron): Size;
var total: 0..64;
begin
  total := 0;
  for s: Stamp do
    total := total + ghost[n][s][1];
  end;
  return total;
end;

function reserved(n: Neuron): 0..7;
begin
  return (root_reserved[n] ? 1 : 0) + count[n][0] + count[n][1];
end;

procedure clear_ins0();
begin
  undefine ins0;
  ins0.valid := false;
end;

procedure clear_ins1();
begin
  undefine ins1;
  ins1.valid := false;
end;

procedure clear_ins2();
begin
  undefine ins2;
  ins2.valid := false;
end;

procedure clear_ext0();
begin
  undefine ext0;
  ext0.valid := false;
end;

procedure clear_ext1();
begin
  undefine ext1;
  ext1.valid := false;
end;

procedure clear_ext2();
begin
  undefine ext2;
  ext2.valid := false;
end;

-- LEVEL 1 NODE SEEN BY AN EXTRACT AT STAGE 0
-- Pending writes: ins2 (I x-3, written at x+1), then ext2 (E x-4, written at x).
procedure extract_level1_word(n: Neuron; c: Side; var word: Word;
                              o_ins2: InsertLevel1; o_ext2: ExtractLevel1; o_read: Word);
begin
  if o_ins2.valid & o_ins2.neuron = n & o_ins2.side = c then
    word := o_ins2.node;
  elsif o_ext2.valid & o_ext2.neuron = n & o_ext2.side = c then
    if o_ext2.filled then
      word := o_ext2.node;
    else
      undefine word;
    end;
  else
    word := o_read;
  end;
end;

-- CANDIDATES OF AN EXTRACT AT STAGE 1
-- Level 2 read data of side ext1.side with the child that an insert one cycle
-- older carries into it (ins2) put in place.
procedure refill_set(var data: array [Side] of Entry; var valid: array [Side] of boolean;
                     o_ext1: ExtractRoot; o_ins2: InsertLevel1; o_read: array [Grand] of Entry);
var c: Side;
begin
  c := o_ext1.side;
  for j: Side do
    if o_ins2.valid & o_ins2.neuron = o_ext1.neuron & o_ins2.side = c & o_ins2.carry & o_ins2.child = j then
      assert !o_ext1.bits[j] "carried into a full child";
      valid[j] := true;
      data[j] := o_ins2.carried;
    else
      valid[j] := o_ext1.bits[j];
      data[j] := o_read[2 * c + j];
    end;
  end;
end;

-- CYCLE

procedure cycle(insert_choice: Choice; new_entry: Entry; extract_choice: Choice; due: boolean);
var
  o_cache_valid: array [Neuron] of boolean;
  o_count: array [Neuron] of array [Side] of Count;
  o_ins0: InsertIssue;
  o_ins1: InsertRoot;
  o_ins2: InsertLevel1;
  o_ext0: ExtractIssue;
  o_ext1: ExtractRoot;
  o_ext2: ExtractLevel1;
  o_root_out: Entry;
  o_level1_out: array [Side] of Word;
  o_level2_out: array [Grand] of Entry;
  o_root_read: Entry;
  o_level1_read: array [Side] of Word;
  o_level2_read: array [Grand] of Entry;
  n: Neuron;
  c: Side;
  s: Side;
  k: Side;
  root: Entry;
  word: Word;
  node: Word;
  cand: array [Slot] of Entry;
  cand_valid: array [Slot] of boolean;
  cand_word: array [Side] of Word;
  data: array [Side] of Entry;
  valid: array [Side] of boolean;
  refill_valid: array [Side] of boolean;
  best: Slot;
  refill_pending: boolean;
  root_valid: boolean;
  new_count: array [Side] of 0..4;
  new_root_reserved: boolean;
  other: Side;
  removal: 0..2;
  shadow: Ghost;
  found: boolean;
  root_write: boolean;
  root_write_neuron: Neuron;
  level1_write: boolean;
  level1_write_neuron: Neuron;
  level1_write_side: Side;
  level2_write: boolean;
  level2_write_neuron: Neuron;
  level2_write_grand: Grand;
begin
  o_cache_valid := cache_valid;
  o_count := count;
  o_ins0 := ins0;
  o_ins1 := ins1;
  o_ins2 := ins2;
  o_ext0 := ext0;
  o_ext1 := ext1;
  o_ext2 := ext2;
  o_root_out := root_out;
  o_level1_out := level1_out;
  o_level2_out := level2_out;
  o_root_read := root_read;
  o_level1_read := level1_read;
  o_level2_read := level2_read;
  root_write := false;
  level1_write := false;
  level2_write := false;

  -- CAPTURE REGISTERS
  root_read := o_root_out;
  level1_read := o_level1_out;
  level2_read := o_level2_out;
  undefine root_out;
  undefine level1_out;
  undefine level2_out;

  if insert_edge then

    -- INSERT STAGE 1 (level 1 step of the insert issued 4 edges ago)
    clear_ins2();
    if o_ins1.valid & o_ins1.goes & !(o_ext1.valid & o_ext1.took_carried) then
      n := o_ins1.neuron;
      s := o_ins1.side;
      -- pending writes: ext2 (E i-1, at i+3), ins2 (I i-2, at i+2)
      if o_ext2.valid & o_ext2.neuron = n & o_ext2.side = s then
        if o_ext2.filled then
          word := o_ext2.node;
        else
          undefine word;
        end;
      elsif o_ins2.valid & o_ins2.neuron = n & o_ins2.side = s then
        word := o_ins2.node;
      else
        word := o_level1_read[s];
      end;
      ins2.valid := true;
      ins2.neuron := n;
      ins2.side := s;
      if !o_ins1.node_valid then
        node.entry := o_ins1.carried;
        node.bits[0] := false;
        node.bits[1] := false;
        ins2.carry := false;
      else
        if earlier(o_ins1.carried, word.entry) then
          node.entry := o_ins1.carried;
          ins2.carried := word.entry;
        else
          node.entry := word.entry;
          ins2.carried := o_ins1.carried;
        end;
        assert !(word.bits[0] & word.bits[1]) "insert into a node with two children";
        k := (word.bits[0] ? 1 : 0);
        node.bits := word.bits;
        node.bits[k] := true;
        ins2.carry := true;
        ins2.child := k;
        level2_write := true;
        level2_write_neuron := n;
        level2_write_grand := 2 * s + k;
      end;
      ins2.node := node;
      level1_write := true;
      level1_write_neuron := n;
      level1_write_side := s;
    end;

    -- INSERT STAGE 0 (root step of the insert issued 2 edges ago)
    clear_ins1();
    if o_ins0.valid then
      n := o_ins0.neuron;
      ins1.valid := true;
      ins1.neuron := n;
      if o_ext1.valid & o_ext1.neuron = n then
        root_valid := o_ext1.took;
      else
        root_valid := (o_ins1.valid & o_ins1.neuron = n) | o_ins0.root_valid;
      end;
      assert root_valid = cache_valid[n] "sampled root valid differs from cache";
      if root_valid then
        ins1.side := o_ins0.side;
        -- pending root writes: ext1 (E i-1, at i+1), ins1 (I i-2, at i)
        if o_ext1.valid & o_ext1.neuron = n then
          assert o_ext1.took "root valid after an emptying extract";
          root := o_ext1.root;
        elsif o_ins1.valid & o_ins1.neuron = n then
          root := o_ins1.root;
        else
          root := o_root_read;
        end;
        assert root.stamp = cache_stamp[n] "cache differs from root";
        assert !o_ins0.root_target "root reserved twice";
        if earlier(o_ins0.entry, root) then
          ins1.root := o_ins0.entry;
          ins1.carried := root;
        else
          ins1.root := root;
          ins1.carried := o_ins0.entry;
        end;
        ins1.goes := true;
        if o_ext1.valid & o_ext1.neuron = n & o_ext1.took & o_ext1.side = o_ins0.side then
          assert o_ins0.before > 0 "subtree count underflow at insert";
          ins1.node_valid := o_ins0.before > 1;
        else
          ins1.node_valid := o_ins0.before > 0;
        end;
      else
        assert o_ins0.root_target | (o_ext1.valid & o_ext1.neuron = n & !o_ext1.took)
          "empty root without reservation";
        ins1.root := o_ins0.entry;
        ins1.goes := false;
      end;
      root_write := true;
      root_write_neuron := n;
      cache_valid[n] := true;
      cache_stamp[n] := ins1.root.stamp;
    end;

    -- OCCUPANCY SAMPLE OF THE EXTRACT IN STAGE 0
    if o_ext0.valid then
      sample_valid := o_cache_valid[o_ext0.neuron];
      sample_count := o_count[o_ext0.neuron];
    else
      undefine sample_valid;
      undefine sample_count;
    end;

    -- INSERT ISSUE
    clear_ins0();
    if insert_choice != 2 then
      n := insert_choice;
      ins0.root_valid := o_cache_valid[n];
      assert reserved(n) < FULL "insert issued to a full heap";
      ins0.valid := true;
      ins0.neuron := n;
      ins0.entry := new_entry;
      if !root_reserved[n] then
        ins0.root_target := true;
        root_reserved[n] := true;
      else
        ins0.root_target := false;
        s := (count[n][1] < count[n][0] ? 1 : 0);
        ins0.side := s;
        ins0.before := count[n][s];
        count[n][s] := count[n][s] + 1;
      end;
      ghost[n][new_entry.stamp][new_entry.tag] := ghost[n][new_entry.stamp][new_entry.tag] + 1;
      root_out := root_bank[n];
    end;

    -- level 1 read of the insert entering stage 1
    if o_ins0.valid & !o_ins0.root_target then
      level1_out[o_ins0.side] := level1_bank[o_ins0.neuron][o_ins0.side];
      if level1_write & level1_write_neuron = o_ins0.neuron & level1_write_side = o_ins0.side then
        undefine level1_out[o_ins0.side];
      end;
    end;

  else

    -- EXTRACT STAGE 1 (level 1 step of the extract issued 4 edges ago)
    clear_ext2();
    if o_ext1.valid & o_ext1.refill then
      n := o_ext1.neuron;
      c := o_ext1.side;
      refill_set(data, valid, o_ext1, o_ins2, o_level2_read);
      if o_ins2.valid & o_ins2.neuron = n & o_ins2.side = c then
        assert o_ins2.carry "insert wrote a refilled node without carrying";
      end;
      ext2.valid := true;
      ext2.neuron := n;
      ext2.side := c;
      if valid[0] | valid[1] then
        if valid[0] & !(valid[1] & earlier(data[1], data[0])) then
          k := 0;
        else
          k := 1;
        end;
        ext2.filled := true;
        ext2.node.entry := data[k];
        ext2.node.bits := valid;
        ext2.node.bits[k] := false;
        level1_write := true;
        level1_write_neuron := n;
        level1_write_side := c;
        undefine level2_bank[n][2 * c + k];
      else
        ext2.filled := false;
        undefine level1_bank[n][c];
      end;
    end;

    -- EXTRACT STAGE 0 (root step of the extract issued 2 edges ago)
    clear_ext1();
    if o_ext0.valid then
      root_valid := sample_valid | (o_ins1.valid & o_ins1.neuron = o_ext0.neuron);
      assert root_valid = cache_valid[o_ext0.neuron] "sampled root valid differs from cache";
    end;
    if o_ext0.valid & due & root_valid then
      n := o_ext0.neuron;
      -- pending root writes: ins1 (I x-1, at x+1), ext1 (E x-2, at x)
      if o_ins1.valid & o_ins1.neuron = n then
        root := o_ins1.root;
      elsif o_ext1.valid & o_ext1.neuron = n then
        assert o_ext1.took "root valid after an emptying extract";
        root := o_ext1.root;
      else
        root := o_root_read;
      end;
      assert root.stamp = cache_stamp[n] "cache differs from root";

      -- candidates: slots 0 and 1 hold subtree c2 of a refill in flight
      -- (E x-2) or both level 1 nodes, slot 2 the other node, slot 3 the
      -- entry carried by the insert one cycle older (I x-1)
      refill_pending := o_ext1.valid & o_ext1.neuron = n & o_ext1.refill;
      for j: Slot do
        cand_valid[j] := false;
        undefine cand[j];
      end;
      for j: Side do
        extract_level1_word(n, j, cand_word[j], o_ins2, o_ext2, o_level1_read[j]);
      end;
      if o_ins1.valid & o_ins1.neuron = n & o_ins1.goes then
        cand_valid[3] := true;
        cand[3] := o_ins1.carried;
      end;
      for j: Side do
        removal := 0;
        if o_ins0.valid & o_ins0.neuron = n & !o_ins0.root_target & o_ins0.side = j then
          removal := removal + 1;
        end;
        if cand_valid[3] & o_ins1.side = j then
          removal := removal + 1;
        end;
        valid[j] := count[n][j] > removal;
        assert valid[j] = (sample_count[j] > ((cand_valid[3] & o_ins1.side = j) ? 1 : 0))
          "sampled count gives another node validity";
      end;
      if refill_pending then
        c := o_ext1.side;
        other := 1 - c;
        refill_set(data, refill_valid, o_ext1, o_ins2, o_level2_read);
        for j: Side do
          cand_valid[j] := refill_valid[j];
          if refill_valid[j] then
            cand[j] := data[j];
          end;
        end;
        assert (cand_valid[0] | cand_valid[1]) = valid[c] "refill set differs from count";
        if valid[other] then
          cand_valid[2] := true;
          cand[2] := cand_word[other].entry;
        end;
      else
        for j: Side do
          if valid[j] then
            cand_valid[j] := true;
            cand[j] := cand_word[j].entry;
          end;
        end;
      end;
      best := 4;
      for j: Slot do
        if j < 4 then
          if cand_valid[j] then
            if best = 4 then
              best := j;
            elsif earlier(cand[j], cand[best]) then
              best := j;
            end;
          end;
        end;
      end;

      -- data and order against the ghost
      shadow := ghost[n];
      if o_ins0.valid & o_ins0.neuron = n then
        shadow[o_ins0.entry.stamp][o_ins0.entry.tag] := shadow[o_ins0.entry.stamp][o_ins0.entry.tag] - 1;
      end;
      assert shadow[root.stamp][root.tag] > 0 "extracted an event that is not pending";
      for t: Stamp do
        for g: Tag do
          if t < root.stamp then
            assert shadow[t][g] = 0 "extract out of order";
          end;
        end;
      end;
      shadow[root.stamp][root.tag] := shadow[root.stamp][root.tag] - 1;
      ghost[n][root.stamp][root.tag] := ghost[n][root.stamp][root.tag] - 1;
      found := false;
      for t: Stamp do
        for g: Tag do
          if shadow[t][g] > 0 then
            found := true;
          end;
        end;
      end;
      assert found = (best != 4) "last flag wrong";

      -- count update as sampled: the younger insert's reservation is added back
      new_root_reserved := (best != 4) | (o_ins0.valid & o_ins0.neuron = n);
      for j: Side do
        new_count[j] := sample_count[j];
      end;

      ext1.valid := true;
      ext1.neuron := n;
      if best != 4 then
        ext1.took := true;
        ext1.root := cand[best];
        if best = 3 then
          ext1.side := o_ins1.side;
          ext1.took_carried := true;
          ext1.refill := false;
        else
          ext1.took_carried := false;
          ext1.refill := true;
          if refill_pending & best < 2 then
            ext1.side := o_ext1.side;
            ext1.bits := refill_valid;
            ext1.bits[best] := false;
          elsif refill_pending then
            ext1.side := other;
            ext1.bits := cand_word[other].bits;
          else
            ext1.side := best;
            ext1.bits := cand_word[best].bits;
          end;
        end;
        assert count[n][ext1.side] > 0 "subtree count underflow at extract";
        count[n][ext1.side] := count[n][ext1.side] - 1;
        if o_ins0.valid & o_ins0.neuron = n then
          new_count[o_ins0.side] := new_count[o_ins0.side] + 1;
        end;
        assert new_count[ext1.side] > 0 "sampled count underflow";
        new_count[ext1.side] := new_count[ext1.side] - 1;
        root_write := true;
        root_write_neuron := n;
        cache_stamp[n] := ext1.root.stamp;
      else
        ext1.took := false;
        ext1.took_carried := false;
        ext1.refill := false;
        cache_valid[n] := false;
        undefine cache_stamp[n];
        undefine root_bank[n];
        if o_ins0.valid & o_ins0.neuron = n then
          -- an insert issued one cycle later takes over the root
          assert !o_ins0.root_target "root reserved twice";
          assert count[n][o_ins0.side] > 0 "released a missing reservation";
          count[n][o_ins0.side] := count[n][o_ins0.side] - 1;
        else
          root_reserved[n] := false;
        end;
      end;
      assert new_root_reserved = root_reserved[n] "sampled root reservation differs";
      for j: Side do
        assert new_count[j] = count[n][j] "sampled count update differs";
      end;
    end;

    -- EXTRACT ISSUE
    clear_ext0();
    if extract_choice != 2 then
      ext0.valid := true;
      ext0.neuron := extract_choice;
      root_out := root_bank[extract_choice];
      for j: Side do
        level1_out[j] := level1_bank[extract_choice][j];
        if level1_write & level1_write_neuron = extract_choice & level1_write_side = j then
          undefine level1_out[j];
        end;
      end;
    end;

    -- level 2 read of the extract entering stage 1
    if o_ext0.valid then
      for g: Grand do
        level2_out[g] := level2_bank[o_ext0.neuron][g];
      end;
    end;

  end;

  -- a read and a write of one address at one edge return unknown data
  if root_write then
    if insert_edge then
      if ins0.valid then
        if ins0.neuron = root_write_neuron then
          undefine root_out;
        end;
      end;
    else
      if ext0.valid then
        if ext0.neuron = root_write_neuron then
          undefine root_out;
        end;
      end;
    end;
  end;

  -- WRITES
  if root_write then
    if insert_edge then
      root_bank[root_write_neuron] := ins1.root;
    else
      root_bank[root_write_neuron] := ext1.root;
    end;
  end;
  if level1_write then
    if insert_edge then
      level1_bank[level1_write_neuron][level1_write_side] := ins2.node;
    else
      level1_bank[level1_write_neuron][level1_write_side] := ext2.node;
    end;
  end;
  if level2_write then
    level2_bank[level2_write_neuron][level2_write_grand] := ins2.carried;
  end;

  insert_edge := !insert_edge;
end;

-- START

startstate
begin
  insert_edge := true;
  for n: Neuron do
    cache_valid[n] := false;
    undefine cache_stamp[n];
    root_reserved[n] := false;
    for c: Side do
      count[n][c] := 0;
    end;
    undefine root_bank[n];
    undefine level1_bank[n];
    undefine level2_bank[n];
    for s: Stamp do
      for t: Tag do
        ghost[n][s][t] := 0;
      end;
    end;
  end;
  undefine root_out;
  undefine level1_out;
  undefine level2_out;
  undefine root_read;
  undefine level1_read;
  undefine level2_read;
  clear_ins0();
  clear_ins1();
  clear_ins2();
  clear_ext0();
  clear_ext1();
  clear_ext2();
  undefine sample_valid;
  undefine sample_count;
end;

-- ONE RULE PER EDGE

ruleset insert_choice: Choice; stamp: Stamp; tag: Tag do
  rule "insert edge"
    insert_edge
    & (insert_choice = 2 -> (stamp = 0 & tag = 0))
    & (insert_choice != 2 -> reserved(insert_choice) < FULL)
    & (insert_choice = 1 -> (stamp = 3 & tag = 0 & reserved(1) < 2))
    & (insert_choice = 0 -> stamp < 3)
    & (tag = 1 -> (stamp = 1 & ghost_tagged(insert_choice) = 0))
  ==>
  var entry: Entry;
  begin
    entry.stamp := stamp;
    entry.tag := tag;
    cycle(insert_choice, entry, 2, true);
  end;
end;

ruleset extract_choice: Choice; due: boolean do
  rule "extract edge"
    !insert_edge
    & (!due -> (ext0.valid & cache_valid[ext0.neuron]))
  ==>
  var entry: Entry;
  begin
    undefine entry;
    cycle(2, entry, extract_choice, due);
  end;
end;

-- PROPERTIES

invariant "reservations match pending events"
  forall n: Neuron do reserved(n) = ghost_size(n) end;

function idle(n: Neuron): boolean;
begin
  return !(ins0.valid & ins0.neuron = n) & !(ins1.valid & ins1.neuron = n)
       & !(ins2.valid & ins2.neuron = n) & !(ext0.valid & ext0.neuron = n)
       & !(ext1.valid & ext1.neuron = n) & !(ext2.valid & ext2.neuron = n);
end;

function heap_consistent(n: Neuron): boolean;
var
  content: Ghost;
  children: 0..2;
begin
  if root_reserved[n] != cache_valid[n] then
    return false;
  end;
  for s: Stamp do
    for t: Tag do
      content[s][t] := 0;
    end;
  end;
  if cache_valid[n] then
    if isundefined(root_bank[n].stamp) then
      return false;
    end;
    if root_bank[n].stamp != cache_stamp[n] then
      return false;
    end;
    content[root_bank[n].stamp][root_bank[n].tag] := 1;
  end;
  for c: Side do
    if count[n][c] > 0 then
      if !cache_valid[n] then
        return false;
      end;
      if isundefined(level1_bank[n][c].entry.stamp) then
        return false;
      end;
      if earlier(level1_bank[n][c].entry, root_bank[n]) then
        return false;
      end;
      content[level1_bank[n][c].entry.stamp][level1_bank[n][c].entry.tag] :=
        content[level1_bank[n][c].entry.stamp][level1_bank[n][c].entry.tag] + 1;
      children := 0;
      for j: Side do
        if level1_bank[n][c].bits[j] then
          children := children + 1;
          if isundefined(level2_bank[n][2 * c + j].stamp) then
            return false;
          end;
          if earlier(level2_bank[n][2 * c + j], level1_bank[n][c].entry) then
            return false;
          end;
          content[level2_bank[n][2 * c + j].stamp][level2_bank[n][2 * c + j].tag] :=
            content[level2_bank[n][2 * c + j].stamp][level2_bank[n][2 * c + j].tag] + 1;
        end;
      end;
      if count[n][c] != children + 1 then
        return false;
      end;
    end;
  end;
  return content = ghost[n];
end;

invariant "idle heap is a valid heap holding the pending events"
  forall n: Neuron do idle(n) -> heap_consistent(n) end;


-- SEQUENCES THAT MUST BE REACHED

-- DR-1: insert at i, extract at i+1 that promotes the node the insert goes
-- into, extract at i+3 comparing against the refill set with the carried entry.
cover "insert, extract, extract on one neuron"
  !insert_edge & ext0.valid & ext1.valid & ext1.neuron = ext0.neuron & ext1.refill
  & ins2.valid & ins2.neuron = ext0.neuron & ins2.side = ext1.side & ins2.carry
  & cache_valid[ext0.neuron];

-- DR-2: an insert took the seventh place one edge ago, so the next insert
-- to that neuron two cycles after it is refused.
cover "second insert refused on a heap that held six"
  insert_edge & ins0.valid & reserved(ins0.neuron) = FULL & ghost_size(ins0.neuron) = FULL;

-- an extract empties the root while an insert issued one cycle later holds a
-- subtree reservation
cover "insert one cycle after an extract of the last event"
  !insert_edge & ext0.valid & cache_valid[ext0.neuron] & ins0.valid & ins0.neuron = ext0.neuron
  & !ins0.root_target & reserved(ext0.neuron) = 2;
