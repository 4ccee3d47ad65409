-- SIZES AND SWITCHES

const
  ROWS             : 2;
  HALVES           : 1;
  QUEUE_DEPTH      : 2;
  FREE_CREDITS     : 2;
  FREE_FLOW        : true;  -- a reader drains the last beat of a buffer only with a free credit
  FREE_HOLD        : true;  -- a free waits while a queued write has its row
  BACKGROUND_READS : true;  -- readers also read buffers outside the model
  BACKGROUND       : ROWS;  -- row tag of a buffer outside the model

-- TYPES

type
  row_t       : 0 .. ROWS - 1;
  half_t      : 0 .. HALVES - 1;
  beats_t     : 1 .. HALVES;
  port_t      : 0 .. 1;
  depth_t     : 0 .. QUEUE_DEPTH;
  slot_t      : 0 .. QUEUE_DEPTH - 1;
  free_t      : 0 .. FREE_CREDITS;
  free_slot_t : 0 .. FREE_CREDITS - 1;
  rows_t      : 0 .. ROWS;
  row_slot_t  : 0 .. ROWS - 1;
  tag_t       : 0 .. ROWS;
  write_choice_t : 0 .. HALVES * ROWS + 1;  -- idle, next beat, then start per row and length
  read_choice_t  : 0 .. HALVES + 2;          -- none, next beat, then a background beat per half, or a one-beat packet

  -- Data is tracked by generation. Every cell is written once for each use of its buffer, so the newest write
  -- before a read is the one of the current use, and a write left over from an earlier use is stale.
  content_t : enum { Current, Stale };

  write_entry_t : record
    half  : half_t;
    row   : tag_t;
    stale : boolean;  -- its buffer went back to the free list while it waited
  end;

  read_entry_t : record
    half : half_t;
    row  : tag_t;
    last : boolean;  -- last valid beat of its buffer
  end;

  write_queue_t : record
    count : depth_t;
    entry : array [slot_t] of write_entry_t;
  end;

  read_queue_t : record
    count : depth_t;
    entry : array [slot_t] of read_entry_t;
  end;

  -- write granted, macro samples it at the next edge
  landing_t : record
    valid   : boolean;
    row     : tag_t;
    content : content_t;
  end;

  -- read granted, macro samples it or the forwarded entry is taken at the next edge
  sample_t : record
    valid   : boolean;
    forward : boolean;
    half    : half_t;
    row     : tag_t;
    last    : boolean;
    content : content_t;
  end;

  return_entry_t : record
    row  : tag_t;
    last : boolean;
  end;

  return_fifo_t : record
    count : depth_t;
    entry : array [slot_t] of return_entry_t;
  end;

  free_queue_t : record
    count : free_t;
    entry : array [free_slot_t] of tag_t;
  end;

  descriptor_t : record
    row   : row_t;
    beats : beats_t;
  end;

  descriptor_queue_t : record
    count : rows_t;
    entry : array [row_slot_t] of descriptor_t;
  end;

  packet_t : record
    valid : boolean;
    row   : row_t;
    beats : beats_t;
    next  : half_t;
  end;

  bank_t : record
    write_queue    : array [port_t] of write_queue_t;
    read_queue     : array [port_t] of read_queue_t;
    landing        : array [half_t] of landing_t;
    sample         : array [port_t] of sample_t;
    free_queue     : array [port_t] of free_queue_t;
    free           : array [row_t] of boolean;  -- free FIFO, prefetch and allocator
    macro          : array [half_t] of array [row_t] of content_t;
    read_priority  : port_t;
    write_priority : port_t;
    free_priority  : port_t;
  end;

  top_t : record
    writer      : array [port_t] of packet_t;
    reader      : array [port_t] of packet_t;
    descriptors : array [port_t] of descriptor_queue_t;
    returns     : array [port_t] of return_fifo_t;
    free_credit : array [port_t] of free_t;
  end;

-- STATE

var
  bank : bank_t;
  top  : top_t;

-- FUNCTIONS

function write_matches(b : bank_t; half : half_t; row : tag_t) : 0 .. 2 * QUEUE_DEPTH;
var count : 0 .. 2 * QUEUE_DEPTH;
begin
  count := 0;
  for w : port_t do
    for i : slot_t do
      if row != BACKGROUND & i < b.write_queue[w].count & b.write_queue[w].entry[i].half = half &
         b.write_queue[w].entry[i].row = row then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

function row_queued(b : bank_t; row : tag_t) : boolean;
begin
  return exists h : half_t do write_matches(b, h, row) > 0 endexists;
end;

function reads_outstanding(b : bank_t; t : top_t; r : port_t) : 0 .. 2 * QUEUE_DEPTH + 1;
var count : 0 .. 2 * QUEUE_DEPTH + 1;
begin
  count := b.read_queue[r].count + t.returns[r].count;
  if b.sample[r].valid then
    count := count + 1;
  endif;
  return count;
end;

function reader_holds(b : bank_t; t : top_t; r : port_t; row : row_t) : boolean;
begin
  return (t.reader[r].valid & t.reader[r].row = row)
    | (exists i : slot_t do i < b.read_queue[r].count & b.read_queue[r].entry[i].row = row endexists)
    | (b.sample[r].valid & b.sample[r].row = row)
    | (exists i : slot_t do i < t.returns[r].count & t.returns[r].entry[i].row = row endexists)
    | (exists i : row_slot_t do i < t.descriptors[r].count & t.descriptors[r].entry[i].row = row endexists);
end;

function owners(b : bank_t; t : top_t; row : row_t) : 0 .. 3 + 2 * FREE_CREDITS;
var count : 0 .. 3 + 2 * FREE_CREDITS;
begin
  count := 0;
  if b.free[row] then
    count := count + 1;
  endif;
  for p : port_t do
    if t.writer[p].valid & t.writer[p].row = row then
      count := count + 1;
    endif;
    if reader_holds(b, t, p, row) then
      count := count + 1;
    endif;
    for i : free_slot_t do
      if i < b.free_queue[p].count & b.free_queue[p].entry[i] = row then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

-- engine choices
function write_allowed(w : port_t; choice : write_choice_t) : boolean;
begin
  if choice = 0 then
    return true;
  elsif bank.write_queue[w].count = QUEUE_DEPTH then
    return false;
  elsif choice = 1 then
    return top.writer[w].valid;
  else
    return !top.writer[w].valid & bank.free[(choice - 2) / HALVES];
  endif;
end;

-- Reads are saturating, so a reader with a credit always sends one.
function read_allowed(r : port_t; choice : read_choice_t) : boolean;
begin
  if reads_outstanding(bank, top, r) = QUEUE_DEPTH then
    return choice = 0;
  elsif choice = 0 then
    return !BACKGROUND_READS & !top.reader[r].valid & top.descriptors[r].count = 0;
  elsif choice = 1 then
    return top.reader[r].valid | top.descriptors[r].count > 0;
  else
    return BACKGROUND_READS;
  endif;
end;

procedure pop_write(var q : write_queue_t);
begin
  for i : slot_t do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure pop_read(var q : read_queue_t);
begin
  for i : slot_t do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure pop_return(var q : return_fifo_t);
begin
  for i : slot_t do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure pop_free(var q : free_queue_t);
begin
  for i : free_slot_t do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure pop_descriptor(var q : descriptor_queue_t);
begin
  for i : row_slot_t do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

procedure clear_sample(var s : sample_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_landing(var l : landing_t);
begin
  undefine l;
  l.valid := false;
end;

procedure clear_packet(var p : packet_t);
begin
  undefine p;
  p.valid := false;
end;

-- RESET

startstate
begin
  undefine bank;
  undefine top;

  for p : port_t do
    bank.write_queue[p].count := 0;
    bank.read_queue[p].count := 0;
    bank.free_queue[p].count := 0;
    clear_sample(bank.sample[p]);
    clear_packet(top.writer[p]);
    clear_packet(top.reader[p]);
    top.descriptors[p].count := 0;
    top.returns[p].count := 0;
    top.free_credit[p] := FREE_CREDITS;
  endfor;
  for h : half_t do
    clear_landing(bank.landing[h]);
  endfor;
  for k : row_t do
    bank.free[k] := true;
  endfor;
  bank.read_priority := 0;
  bank.write_priority := 0;
  bank.free_priority := 0;
end;

-- CLOCK EDGE

-- One rule is one clock edge. Every value on the right of an assignment is taken from b and t, the state
-- before the edge, so the order of the steps below does not matter except within one queue.

ruleset write0 : write_choice_t; write1 : write_choice_t; read0 : read_choice_t; read1 : read_choice_t do
  rule "clock"
    write_allowed(0, write0) & write_allowed(1, write1) & read_allowed(0, read0) & read_allowed(1, read1) &
    !(write0 >= 2 & write1 >= 2 & (write0 - 2) / HALVES = (write1 - 2) / HALVES)
  ==>
  var
    b         : bank_t;
    t         : top_t;
    write     : array [port_t] of write_choice_t;
    read      : array [port_t] of read_choice_t;
    content   : content_t;
    matches   : 0 .. 2 * QUEUE_DEPTH;
    forwarded : array [port_t] of boolean;
    wants     : array [port_t] of boolean;
    granted   : array [port_t] of boolean;
    busy      : array [half_t] of boolean;
    eligible  : array [port_t] of boolean;
    head      : read_entry_t;
    winner    : port_t;
    row       : tag_t;
    half      : half_t;
  begin
    b := bank;
    t := top;
    write[0] := write0;
    write[1] := write1;
    read[0] := read0;
    read[1] := read1;

    -- macro writes
    for h : half_t do
      if b.landing[h].valid then
        bank.macro[h][b.landing[h].row] := b.landing[h].content;
        clear_landing(bank.landing[h]);
      endif;
    endfor;

    -- free queue into free list
    for r : port_t do
      eligible[r] := b.free_queue[r].count > 0;
      if eligible[r] & FREE_HOLD then
        eligible[r] := !row_queued(b, b.free_queue[r].entry[0]);
      endif;
    endfor;
    if eligible[0] | eligible[1] then
      if eligible[0] & eligible[1] then
        winner := b.free_priority;
        bank.free_priority := 1 - winner;
      elsif eligible[0] then
        winner := 0;
      else
        winner := 1;
      endif;
      row := b.free_queue[winner].entry[0];
      pop_free(bank.free_queue[winner]);
      if FREE_FLOW then
        top.free_credit[winner] := top.free_credit[winner] + 1;
      endif;
    endif;
    if (eligible[0] | eligible[1]) & row != BACKGROUND then
      assert !b.free[row] "index freed twice";
      bank.free[row] := true;
      for h : half_t do
        undefine bank.macro[h][row];
        if bank.landing[h].valid & bank.landing[h].row = row then
          bank.landing[h].content := Stale;
        endif;
      endfor;
      for w : port_t do
        for i : slot_t do
          if i < bank.write_queue[w].count & bank.write_queue[w].entry[i].row = row then
            bank.write_queue[w].entry[i].stale := true;
          endif;
        endfor;
      endfor;
    endif;

    -- reader drains return FIFO and frees
    for r : port_t do
      if t.returns[r].count > 0 then
        if !t.returns[r].entry[0].last then
          pop_return(top.returns[r]);
        elsif !FREE_FLOW | t.free_credit[r] > 0 then
          row := t.returns[r].entry[0].row;
          pop_return(top.returns[r]);
          if FREE_FLOW then
            top.free_credit[r] := top.free_credit[r] - 1;
          endif;
          assert bank.free_queue[r].count < FREE_CREDITS "free queue overflow, freed index lost";
          bank.free_queue[r].entry[bank.free_queue[r].count] := row;
          bank.free_queue[r].count := bank.free_queue[r].count + 1;
        endif;
      endif;
    endfor;

    -- macro read or forward into return FIFO
    for r : port_t do
      if b.sample[r].valid then
        if b.sample[r].row = BACKGROUND then
          content := Current;
        elsif b.sample[r].forward then
          content := b.sample[r].content;
        else
          assert !isundefined(b.macro[b.sample[r].half][b.sample[r].row]) "read of a cell not yet written";
          content := b.macro[b.sample[r].half][b.sample[r].row];
        endif;
        assert content = Current "read returns data other than the newest write";
        assert top.returns[r].count < QUEUE_DEPTH "return FIFO overflow";
        top.returns[r].entry[top.returns[r].count].row := b.sample[r].row;
        top.returns[r].entry[top.returns[r].count].last := b.sample[r].last;
        top.returns[r].count := top.returns[r].count + 1;
        clear_sample(bank.sample[r]);
      endif;
    endfor;

    -- read-after-write compare
    for h : half_t do
      busy[h] := false;
    endfor;
    for r : port_t do
      forwarded[r] := false;
      wants[r] := false;
      granted[r] := false;
      if b.read_queue[r].count > 0 then
        head := b.read_queue[r].entry[0];
        matches := write_matches(b, head.half, head.row);
        assert matches <= 1 "more than one queued write matches a read";
        forwarded[r] := matches = 1;
        wants[r] := matches = 0;
      endif;
    endfor;

    -- read grant, round robin on one half
    if wants[0] & wants[1] & b.read_queue[0].entry[0].half = b.read_queue[1].entry[0].half then
      winner := b.read_priority;
      bank.read_priority := 1 - winner;
      granted[winner] := true;
    else
      granted[0] := wants[0];
      granted[1] := wants[1];
    endif;

    for r : port_t do
      if forwarded[r] | granted[r] then
        head := b.read_queue[r].entry[0];
        bank.sample[r].valid := true;
        bank.sample[r].forward := forwarded[r];
        bank.sample[r].half := head.half;
        bank.sample[r].row := head.row;
        bank.sample[r].last := head.last;
        if forwarded[r] then
          for w : port_t do
            for i : slot_t do
              if i < b.write_queue[w].count & b.write_queue[w].entry[i].half = head.half &
                 b.write_queue[w].entry[i].row = head.row then
                bank.sample[r].content := b.write_queue[w].entry[i].stale ? Stale : Current;
              endif;
            endfor;
          endfor;
        else
          busy[head.half] := true;
        endif;
        pop_read(bank.read_queue[r]);
      endif;
    endfor;

    -- write grant on halves left
    for w : port_t do
      wants[w] := b.write_queue[w].count > 0;
      if wants[w] then
        wants[w] := !busy[b.write_queue[w].entry[0].half];
      endif;
      granted[w] := false;
    endfor;
    if wants[0] & wants[1] & b.write_queue[0].entry[0].half = b.write_queue[1].entry[0].half then
      winner := b.write_priority;
      bank.write_priority := 1 - winner;
      granted[winner] := true;
    else
      granted[0] := wants[0];
      granted[1] := wants[1];
    endif;
    for w : port_t do
      if granted[w] then
        half := b.write_queue[w].entry[0].half;
        bank.landing[half].valid := true;
        bank.landing[half].row := b.write_queue[w].entry[0].row;
        bank.landing[half].content := bank.write_queue[w].entry[0].stale ? Stale : Current;
        pop_write(bank.write_queue[w]);
      endif;
    endfor;

    -- read engines send
    for r : port_t do
      if read[r] = 1 & !t.reader[r].valid then
        top.reader[r].valid := true;
        top.reader[r].row := t.descriptors[r].entry[0].row;
        top.reader[r].beats := t.descriptors[r].entry[0].beats;
        top.reader[r].next := 0;
        pop_descriptor(top.descriptors[r]);
      endif;
      if read[r] != 0 then
        assert bank.read_queue[r].count < QUEUE_DEPTH "read queue overflow";
        if read[r] = 1 then
          head.half := top.reader[r].next;
          head.row := top.reader[r].row;
          head.last := head.half + 1 = top.reader[r].beats;
          if head.last then
            clear_packet(top.reader[r]);
          else
            top.reader[r].next := head.half + 1;
          endif;
        elsif read[r] < HALVES + 2 then
          head.half := read[r] - 2;
          head.row := BACKGROUND;
          head.last := head.half = HALVES - 1;
        else
          head.half := 0;
          head.row := BACKGROUND;
          head.last := true;
        endif;
        bank.read_queue[r].entry[bank.read_queue[r].count] := head;
        bank.read_queue[r].count := bank.read_queue[r].count + 1;
      endif;
    endfor;

    -- write engines send
    for w : port_t do
      if write[w] >= 2 then
        row := (write[w] - 2) / HALVES;
        assert b.free[row] "allocated index not in the free list";
        bank.free[row] := false;
        top.writer[w].valid := true;
        top.writer[w].row := row;
        top.writer[w].beats := (write[w] - 2) % HALVES + 1;
        top.writer[w].next := 0;
      endif;
      if write[w] != 0 then
        assert bank.write_queue[w].count < QUEUE_DEPTH "write queue overflow";
        half := top.writer[w].next;
        row := top.writer[w].row;
        if half + 1 = top.writer[w].beats then
          top.descriptors[w].entry[top.descriptors[w].count].row := row;
          top.descriptors[w].entry[top.descriptors[w].count].beats := top.writer[w].beats;
          top.descriptors[w].count := top.descriptors[w].count + 1;
          clear_packet(top.writer[w]);
        else
          top.writer[w].next := half + 1;
        endif;
        bank.write_queue[w].entry[bank.write_queue[w].count].half := half;
        bank.write_queue[w].entry[bank.write_queue[w].count].row := row;
        bank.write_queue[w].entry[bank.write_queue[w].count].stale := false;
        bank.write_queue[w].count := bank.write_queue[w].count + 1;
      endif;
    endfor;
  end;
endruleset;

-- PROPERTIES

invariant "every row has exactly one owner"
  forall k : row_t do owners(bank, top, k) = 1 endforall;

liveness "every buffer can return to the free list"
  forall k : row_t do bank.free[k] endforall;
