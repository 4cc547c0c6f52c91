-- bank 0 of one BNK at three cells, with a free list of two-slot words
const
  CELLS: 3;
  WR_STAGE_DEPTH: 3;
  CACHE_DEPTH: 1;
  WORD_SLOTS: 2;
  LIST_SLOTS: 2 * CELLS;
  WORDS: LIST_SLOTS / WORD_SLOTS;

  NO_READ: CELLS;
  NO_FREE: 2 * CELLS;

type
  index_t: 0..CELLS-1;
  data_t: 0..1;
  credit_t: 0..WR_STAGE_DEPTH;
  stage_count_t: 0..WR_STAGE_DEPTH;
  list_slot_t: 0..LIST_SLOTS-1;
  word_t: 0..WORDS-1;
  tally_t: 0..7;

  write_r: record
    valid: boolean;
    index: index_t;
    data: data_t;
  end;

  pointer_r: record
    valid: boolean;
    index: index_t;
  end;

  free_r: record
    valid: boolean;
    index: index_t;
    bad: boolean;
  end;

var
  -- SCH: credit counter, chain pointer, pointer cache
  credit: credit_t;
  holder: pointer_r;
  cache_count: 0..CACHE_DEPTH;
  cache: array[0..CACHE_DEPTH-1] of index_t;
  asked: 0..CACHE_DEPTH;
  request_out: boolean;
  pointer_in: pointer_r;
  write_out: write_r;

  -- BNK: edge registers
  request_in: boolean;
  write_in: write_r;
  read_in: pointer_r;
  free_in: free_r;

  -- BNK: bank, staging, credit register
  sram: array[index_t] of data_t;
  stage_count: stage_count_t;
  stage: array[0..WR_STAGE_DEPTH-1] of write_r;
  credit_out: boolean;

  -- BNK: free list, allocated bits, reset counter, pointer register
  free_stage: free_r;
  free_write: pointer_r;
  counter: 0..CELLS;
  list: array[list_slot_t] of index_t;
  list_head: list_slot_t;
  list_count: 0..LIST_SLOTS;
  allocated: array[index_t] of boolean;
  pending: 0..CACHE_DEPTH;
  pointer_out: pointer_r;

  -- egress, and the data of the last write that reached the bank
  delivered: array[index_t] of boolean;
  latest: array[index_t] of data_t;

procedure clear_write(var w: write_r);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_pointer(var p: pointer_r);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_free(var f: free_r);
begin
  undefine f;
  f.valid := false;
end;

function list_word(n: list_slot_t): word_t;
begin
  return n / WORD_SLOTS;
end;

function list_tail(): list_slot_t;
begin
  return (list_head + list_count) % LIST_SLOTS;
end;

function in_list(i: index_t): boolean;
begin
  for n := 0 to LIST_SLOTS - 1 do
    if n < list_count then
      if list[(list_head + n) % LIST_SLOTS] = i then
        return true;
      end;
    end;
  end;
  return false;
end;

function is_free(i: index_t): boolean;
begin
  return i >= counter | in_list(i) | (free_write.valid & free_write.index = i);
end;

-- newest staged write of an index, or none
function stage_hit(i: index_t): 0..WR_STAGE_DEPTH;
var
  hit: 0..WR_STAGE_DEPTH;
begin
  hit := WR_STAGE_DEPTH;
  for n := 0 to WR_STAGE_DEPTH - 1 do
    if n < stage_count then
      if stage[n].index = i then
        hit := n;
      end;
    end;
  end;
  return hit;
end;

startstate "reset"
begin
  credit := WR_STAGE_DEPTH - 1;
  holder.valid := true;
  holder.index := 0;
  undefine cache;
  for n := 0 to CACHE_DEPTH - 1 do
    cache[n] := n + 1;
  end;
  cache_count := CACHE_DEPTH;
  asked := 0;
  request_out := false;
  clear_pointer(pointer_in);
  clear_write(write_out);

  request_in := false;
  clear_write(write_in);
  clear_pointer(read_in);
  clear_free(free_in);

  undefine sram;
  stage_count := 0;
  for n := 0 to WR_STAGE_DEPTH - 1 do
    clear_write(stage[n]);
  end;
  credit_out := false;

  clear_free(free_stage);
  clear_pointer(free_write);
  counter := CACHE_DEPTH + 1;
  undefine list;
  list_head := 0;
  list_count := 0;
  for i: index_t do
    allocated[i] := i <= CACHE_DEPTH;
    delivered[i] := false;
  end;
  pending := 0;
  clear_pointer(pointer_out);
  undefine latest;
end;

-- one clock cycle: SCH chooses whether the chain writes and preallocates,
-- egress chooses the read and the free that enter the BNK edge registers
ruleset write: boolean; preallocate: boolean; read: 0..NO_READ; free: 0..NO_FREE do
  rule "cycle"
    (!write | holder.valid)
    & (!preallocate | ((!holder.valid | write) & cache_count > 0 & credit > 0))
    & (read = NO_READ | delivered[read] | (write_out.valid & write_out.index = read))
    & (free = NO_FREE
       | (free < CELLS & delivered[free])
       | (free >= CELLS & !allocated[free - CELLS] & !free_in.valid))
  ==>
  var
    read_index: index_t;
    value: data_t;
    hit: 0..WR_STAGE_DEPTH;
    bank_read: boolean;
    sram_write: boolean;
    staged: stage_count_t;
    list_write: boolean;
    list_write_word: word_t;
    requests: 0..CACHE_DEPTH + 1;
    popped: pointer_r;
    i: index_t;
  begin
    -- read port: staged data is forwarded, the incoming write first
    bank_read := read_in.valid;
    if bank_read then
      read_index := read_in.index;
      hit := stage_hit(read_index);
      if write_in.valid & write_in.index = read_index then
        value := write_in.data;
      elsif hit < WR_STAGE_DEPTH then
        value := stage[hit].data;
      else
        assert !isundefined(sram[read_index]) "read of a cell that was never written";
        value := sram[read_index];
      end;
      assert value = latest[read_index] "read data differs from the last write";
    end;

    -- the oldest staged write goes to the SRAM when the bank is not read,
    -- and a write goes straight in only past an empty FIFO
    sram_write := false;
    staged := stage_count;
    if !bank_read & staged > 0 then
      sram[stage[0].index] := stage[0].data;
      for n := 0 to WR_STAGE_DEPTH - 1 do
        if n > 0 then
          stage[n - 1] := stage[n];
        end;
      end;
      clear_write(stage[WR_STAGE_DEPTH - 1]);
      stage_count := stage_count - 1;
      sram_write := true;
    end;
    if write_in.valid then
      if !bank_read & staged = 0 then
        sram[write_in.index] := write_in.data;
        sram_write := true;
      else
        assert stage_count < WR_STAGE_DEPTH "staging overflow";
        stage[stage_count] := write_in;
        stage_count := stage_count + 1;
      end;
    end;

    -- credit return: BNK register, then the bank table
    if credit_out then
      credit := credit + 1;
    end;
    credit_out := sram_write;

    -- free list write, through the word mask, a cycle after the check
    list_write := free_write.valid;
    if list_write then
      assert list_count < LIST_SLOTS "free list overflow";
      list_write_word := list_word(list_tail());
      list[list_tail()] := free_write.index;
      list_count := list_count + 1;
    end;
    clear_pointer(free_write);
    if free_stage.valid then
      i := free_stage.index;
      if allocated[i] then
        assert !free_stage.bad "a double or stale free was taken";
        allocated[i] := false;
        free_write.valid := true;
        free_write.index := i;
      end;
    end;
    free_stage := free_in;

    -- pointer requests: the counter first, then the list, never from a word
    -- that is written in this cycle
    requests := pending + (request_in ? 1 : 0);
    clear_pointer(popped);
    if requests > 0 then
      if counter < CELLS then
        popped.valid := true;
        popped.index := counter;
        counter := counter + 1;
      elsif list_count > (list_write ? 1 : 0) then
        if !list_write | list_word(list_head) != list_write_word then
          popped.valid := true;
          popped.index := list[list_head];
          undefine list[list_head];
          list_head := (list_head + 1) % LIST_SLOTS;
          list_count := list_count - 1;
        end;
      end;
    end;
    if popped.valid then
      assert !allocated[popped.index] "an allocated index leaves the free list";
      allocated[popped.index] := true;
      requests := requests - 1;
    end;
    assert requests <= CACHE_DEPTH "pointer requests beyond the cache";
    pending := requests;
    request_in := request_out;

    -- pointers back to the cache
    if pointer_in.valid then
      assert cache_count < CACHE_DEPTH "pointer cache overflow";
      assert asked > 0 "pointer that the cache did not ask for";
      cache[cache_count] := pointer_in.index;
      cache_count := cache_count + 1;
      asked := asked - 1;
    end;
    pointer_in := pointer_out;
    pointer_out := popped;

    -- SCH: the chain writes at its pointer and preallocates the next
    if preallocate then
      credit := credit - 1;
    end;
    write_in := write_out;
    if write_in.valid then
      latest[write_in.index] := write_in.data;
      delivered[write_in.index] := true;
    end;
    clear_write(write_out);
    if write then
      write_out.valid := true;
      write_out.index := holder.index;
      write_out.data := (isundefined(latest[holder.index]) ? 0 : 1 - latest[holder.index]);
      clear_pointer(holder);
    end;
    if preallocate then
      holder.valid := true;
      holder.index := cache[0];
      for n := 0 to CACHE_DEPTH - 1 do
        if n > 0 then
          cache[n - 1] := cache[n];
        end;
      end;
      undefine cache[CACHE_DEPTH - 1];
      cache_count := cache_count - 1;
    end;
    request_out := cache_count + asked < CACHE_DEPTH;
    if request_out then
      asked := asked + 1;
    end;

    -- egress: the next read and free at the BNK edge
    clear_pointer(read_in);
    if read != NO_READ then
      read_in.valid := true;
      read_in.index := read;
    end;
    clear_free(free_in);
    if free < CELLS then
      free_in.valid := true;
      free_in.index := free;
      free_in.bad := false;
      delivered[free] := false;
    elsif free != NO_FREE then
      -- a double or stale free reaches the free list while its index is free
      if !allocated[free - CELLS] then
        free_stage.valid := true;
        free_stage.index := free - CELLS;
        free_stage.bad := true;
      end;
    end;
  end;
end;

-- ownership: free list, pointer register, cache, chain, write, egress, free
function one_owner(): boolean;
var
  place: array[index_t] of tally_t;
  n: list_slot_t;
begin
  for i: index_t do
    place[i] := (i >= counter ? 1 : 0);
  end;
  if free_write.valid then
    place[free_write.index] := place[free_write.index] + 1;
  end;
  for k := 0 to LIST_SLOTS - 1 do
    if k < list_count then
      n := (list_head + k) % LIST_SLOTS;
      place[list[n]] := place[list[n]] + 1;
    end;
  end;
  if pointer_out.valid then
    place[pointer_out.index] := place[pointer_out.index] + 1;
  end;
  if pointer_in.valid then
    place[pointer_in.index] := place[pointer_in.index] + 1;
  end;
  for k := 0 to CACHE_DEPTH - 1 do
    if k < cache_count then
      place[cache[k]] := place[cache[k]] + 1;
    end;
  end;
  if holder.valid then
    place[holder.index] := place[holder.index] + 1;
  end;
  if write_out.valid then
    place[write_out.index] := place[write_out.index] + 1;
  end;
  for i: index_t do
    if delivered[i] then
      place[i] := place[i] + 1;
    end;
  end;
  if free_in.valid & !free_in.bad then
    place[free_in.index] := place[free_in.index] + 1;
  end;
  if free_stage.valid & !free_stage.bad then
    place[free_stage.index] := place[free_stage.index] + 1;
  end;
  return forall i: index_t do place[i] = 1 endforall;
end;

invariant "an index has exactly one owner"
  one_owner();

invariant "allocated bits match the free list"
  forall i: index_t do allocated[i] != is_free(i) endforall;

invariant "staging credits are conserved"
  credit + (credit_out ? 1 : 0) + (holder.valid ? 1 : 0)
    + (write_out.valid ? 1 : 0) + (write_in.valid ? 1 : 0) + stage_count
  = WR_STAGE_DEPTH;

invariant "pointer requests are counted"
  asked = (request_out ? 1 : 0) + (request_in ? 1 : 0) + pending + (pointer_out.valid ? 1 : 0) + (pointer_in.valid ? 1 : 0)
  & cache_count + asked <= CACHE_DEPTH;

function stored(i: index_t): data_t;
var
  hit: 0..WR_STAGE_DEPTH;
begin
  if write_in.valid & write_in.index = i then
    return write_in.data;
  end;
  hit := stage_hit(i);
  if hit < WR_STAGE_DEPTH then
    return stage[hit].data;
  end;
  return sram[i];
end;

invariant "every delivered cell holds its last write"
  forall i: index_t do
    !delivered[i] | stored(i) = latest[i]
  endforall;

liveness "staging drains"
  stage_count = 0;

liveness "a pointer request is served"
  asked = 0;
