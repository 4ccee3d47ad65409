-- SIZES AND SWITCHES

const
  BUFFERS         : 3;
  MAX_LENGTH      : 2;     -- buffers in a packet
  QUEUE_DEPTH     : 1;
  LINK_DEPTH      : 2;
  FREE_CREDITS    : 2;
  FREE_FLOW       : true;  -- a reader frees only with a free credit
  FREE_HOLD       : true;  -- a free waits while a queued write has its buffer
  FREE_AFTER_LINK : true;  -- a buffer is freed only after its own link entry has been read

-- TYPES

type
  buffer_t    : 0 .. BUFFERS - 1;
  port_t      : 0 .. 1;
  length_t    : 1 .. MAX_LENGTH;
  count_t     : 0 .. MAX_LENGTH;
  depth_t     : 0 .. QUEUE_DEPTH;
  slot_t      : 0 .. QUEUE_DEPTH - 1;
  link_t      : 0 .. LINK_DEPTH;
  link_slot_t : 0 .. LINK_DEPTH - 1;
  free_t      : 0 .. FREE_CREDITS;
  free_slot_t : 0 .. FREE_CREDITS - 1;
  packets_t   : 0 .. BUFFERS;
  packet_slot_t : 0 .. BUFFERS - 1;

  -- Every buffer is written once for each use, so data is tracked by use: a write left over from an
  -- earlier use of the buffer is stale.
  content_t : enum { Current, Stale };

  place_t : enum { FreeList, Allocator, Writer, Packet, Returned };

  owner_t : record
    place : place_t;
    port  : port_t;  -- writer or direction
  end;

  write_entry_t : record
    buffer : buffer_t;
    stale  : boolean;
  end;

  write_queue_t : record
    count : depth_t;
    entry : array [slot_t] of write_entry_t;
  end;

  link_entry_t : record
    writer : port_t;
    buffer : buffer_t;
    next   : buffer_t;
  end;

  link_queue_t : record
    count : link_t;
    entry : array [link_slot_t] of link_entry_t;
  end;

  read_queue_t : record
    count : depth_t;
    entry : array [slot_t] of buffer_t;
  end;

  return_entry_t : record
    buffer  : buffer_t;
    content : content_t;
  end;

  return_fifo_t : record
    count : depth_t;
    entry : array [slot_t] of return_entry_t;
  end;

  free_queue_t : record
    count : free_t;
    entry : array [free_slot_t] of buffer_t;
  end;

  descriptor_t : record
    first    : buffer_t;
    length   : length_t;
    sequence : boolean;
  end;

  descriptor_queue_t : record
    count : packets_t;
    entry : array [packet_slot_t] of descriptor_t;
  end;

  writer_t : record
    active   : boolean;
    length   : length_t;
    written  : count_t;
    holding  : boolean;   -- has a buffer from the allocator, not yet written
    current  : buffer_t;
    previous : buffer_t;
    first    : buffer_t;
    sequence : boolean;
  end;

  link_state_t : enum { NoLink, LinkPending, LinkDone };

  reader_t : record
    active   : boolean;
    packet   : descriptor_t;
    second   : buffer_t;
    link     : link_state_t;
    issued   : count_t;
    drained  : count_t;
    sequence : boolean;   -- sequence expected of the next packet
  end;

-- STATE

var
  owner        : array [buffer_t] of owner_t;
  sequence_of  : array [buffer_t] of boolean;  -- packet sequence of the buffer's current use
  memory       : array [buffer_t] of content_t;
  link_ram     : array [buffer_t] of buffer_t;
  write_queue  : array [port_t] of write_queue_t;
  link_queue   : link_queue_t;
  read_queue   : array [port_t] of read_queue_t;
  link_read    : array [port_t] of boolean;
  returns      : array [port_t] of return_fifo_t;
  free_queue   : array [port_t] of free_queue_t;
  free_credit  : array [port_t] of free_t;
  descriptors  : array [port_t] of descriptor_queue_t;
  writer       : array [port_t] of writer_t;
  reader       : array [port_t] of reader_t;

-- FUNCTIONS

function write_matches(k : buffer_t) : 0 .. 2 * QUEUE_DEPTH;
var count : 0 .. 2 * QUEUE_DEPTH;
begin
  count := 0;
  for w : port_t do
    for i : slot_t do
      if i < write_queue[w].count & write_queue[w].entry[i].buffer = k then
        count := count + 1;
      endif;
    endfor;
  endfor;
  return count;
end;

function link_pending(w : port_t) : boolean;
begin
  return exists i : link_slot_t do i < link_queue.count & link_queue.entry[i].writer = w endexists;
end;

function place_is(k : buffer_t; place : place_t; port : port_t) : boolean;
begin
  return owner[k].place = place & (place = FreeList | place = Allocator | owner[k].port = port);
end;

procedure move(k : buffer_t; source : place_t; target : place_t; port : port_t);
begin
  assert owner[k].place = source "buffer arrives from an owner that does not hold it";
  owner[k].place := target;
  if target = FreeList | target = Allocator then
    undefine owner[k].port;
  else
    owner[k].port := port;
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

procedure pop_link(var q : link_queue_t);
begin
  for i : link_slot_t do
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
  for i : packet_slot_t do
    if i + 1 < q.count then
      q.entry[i] := q.entry[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.entry[q.count];
end;

-- RESET

startstate
begin
  undefine owner;
  undefine sequence_of;
  undefine memory;
  undefine link_ram;
  undefine write_queue;
  undefine link_queue;
  undefine read_queue;
  undefine returns;
  undefine free_queue;
  undefine descriptors;
  undefine writer;
  undefine reader;

  for k : buffer_t do
    owner[k].place := FreeList;
  endfor;
  for p : port_t do
    write_queue[p].count := 0;
    read_queue[p].count := 0;
    link_read[p] := false;
    returns[p].count := 0;
    free_queue[p].count := 0;
    free_credit[p] := FREE_CREDITS;
    descriptors[p].count := 0;
    writer[p].active := false;
    writer[p].sequence := false;
    reader[p].active := false;
    reader[p].sequence := false;
  endfor;
  link_queue.count := 0;
end;

-- ALLOCATOR

ruleset k : buffer_t do
  rule "bank pushes a free index to the allocator"
    owner[k].place = FreeList
  ==>
  begin
    move(k, FreeList, Allocator, 0);
  end;
endruleset;

-- WRITE ENGINES

ruleset w : port_t do

  ruleset length : length_t do
    rule "writer admits a packet"
      !writer[w].active
    ==>
    begin
      writer[w].active := true;
      writer[w].length := length;
      writer[w].written := 0;
      writer[w].holding := false;
    end;
  endruleset;

  -- Both writers may wait for the same index, so either can be served first.
  ruleset k : buffer_t do
    rule "allocator hands an index to the writer"
      writer[w].active & !writer[w].holding & writer[w].written < writer[w].length & owner[k].place = Allocator
    ==>
    begin
      move(k, Allocator, Writer, w);
      writer[w].holding := true;
      writer[w].current := k;
      sequence_of[k] := writer[w].sequence;
    end;
  endruleset;

  -- One link write of each writer waits at a time, which stands for the rate of one link write in two cycles.
  rule "writer sends the data and link writes of a buffer"
    writer[w].active & writer[w].holding & write_queue[w].count < QUEUE_DEPTH & (writer[w].written = 0 | !link_pending(w))
  ==>
  var k : buffer_t;
  begin
    k := writer[w].current;
    assert place_is(k, Writer, w) "write to a buffer that the writer does not hold";
    write_queue[w].entry[write_queue[w].count].buffer := k;
    write_queue[w].entry[write_queue[w].count].stale := false;
    write_queue[w].count := write_queue[w].count + 1;
    if writer[w].written = 0 then
      writer[w].first := k;
    else
      assert link_queue.count < LINK_DEPTH "link write queue overflow";
      link_queue.entry[link_queue.count].writer := w;
      link_queue.entry[link_queue.count].buffer := writer[w].previous;
      link_queue.entry[link_queue.count].next := k;
      link_queue.count := link_queue.count + 1;
    endif;
    writer[w].previous := k;
    writer[w].written := writer[w].written + 1;
    writer[w].holding := false;
    undefine writer[w].current;
  end;

  -- The descriptor waits for the packet's link writes to reach the link RAM. In the RTL this is timing:
  -- the link write queue empties within two cycles, and a link read reaches the bank three or more
  -- cycles after the descriptor is posted.
  rule "writer posts the descriptor"
    writer[w].active & writer[w].written = writer[w].length & !link_pending(w)
  ==>
  var d : descriptor_t;
  begin
    assert descriptors[w].count < BUFFERS "descriptor queue overflow";
    d.first := writer[w].first;
    d.length := writer[w].length;
    d.sequence := writer[w].sequence;
    descriptors[w].entry[descriptors[w].count] := d;
    descriptors[w].count := descriptors[w].count + 1;
    move(writer[w].first, Writer, Packet, w);
    if writer[w].length = 2 then
      move(writer[w].previous, Writer, Packet, w);
    endif;
    writer[w].sequence := !writer[w].sequence;
    writer[w].active := false;
    undefine writer[w].length;
    undefine writer[w].written;
    undefine writer[w].holding;
    undefine writer[w].previous;
    undefine writer[w].first;
  end;

endruleset;

-- BANK

ruleset w : port_t do
  rule "bank grants a write"
    write_queue[w].count > 0
  ==>
  begin
    memory[write_queue[w].entry[0].buffer] := write_queue[w].entry[0].stale ? Stale : Current;
    pop_write(write_queue[w]);
  end;
endruleset;

rule "bank writes a link entry"
  link_queue.count > 0
==>
begin
  link_ram[link_queue.entry[0].buffer] := link_queue.entry[0].next;
  pop_link(link_queue);
end;

ruleset r : port_t do

  rule "bank serves a read"
    read_queue[r].count > 0
  ==>
  var
    k       : buffer_t;
    content : content_t;
  begin
    k := read_queue[r].entry[0];
    assert write_matches(k) <= 1 "more than one queued write matches a read";
    if write_matches(k) = 1 then
      for w : port_t do
        for i : slot_t do
          if i < write_queue[w].count & write_queue[w].entry[i].buffer = k then
            content := write_queue[w].entry[i].stale ? Stale : Current;
          endif;
        endfor;
      endfor;
    else
      assert !isundefined(memory[k]) "read of a buffer not yet written";
      content := memory[k];
    endif;
    assert returns[r].count < QUEUE_DEPTH "return FIFO overflow";
    returns[r].entry[returns[r].count].buffer := k;
    returns[r].entry[returns[r].count].content := content;
    returns[r].count := returns[r].count + 1;
    pop_read(read_queue[r]);
  end;

  rule "bank answers a link read"
    link_read[r]
  ==>
  begin
    assert !isundefined(link_ram[reader[r].packet.first]) "link entry read before it was written";
    reader[r].second := link_ram[reader[r].packet.first];
    reader[r].link := LinkDone;
    link_read[r] := false;
  end;

  rule "bank moves a free into the free FIFO"
    free_queue[r].count > 0 & (!FREE_HOLD | write_matches(free_queue[r].entry[0]) = 0)
  ==>
  var k : buffer_t;
  begin
    k := free_queue[r].entry[0];
    pop_free(free_queue[r]);
    move(k, Returned, FreeList, r);
    undefine memory[k];
    undefine link_ram[k];
    undefine sequence_of[k];
    for w : port_t do
      for i : slot_t do
        if i < write_queue[w].count & write_queue[w].entry[i].buffer = k then
          write_queue[w].entry[i].stale := true;
        endif;
      endfor;
    endfor;
    if FREE_FLOW then
      assert free_credit[r] < FREE_CREDITS "free credit returned twice";
      free_credit[r] := free_credit[r] + 1;
    endif;
  end;

endruleset;

-- READ ENGINES

ruleset r : port_t do

  rule "reader takes a descriptor"
    !reader[r].active & descriptors[r].count > 0
  ==>
  begin
    assert descriptors[r].entry[0].sequence = reader[r].sequence "packet out of order";
    reader[r].active := true;
    reader[r].packet := descriptors[r].entry[0];
    reader[r].link := NoLink;
    reader[r].issued := 0;
    reader[r].drained := 0;
    pop_descriptor(descriptors[r]);
  end;

  rule "reader sends a link read"
    reader[r].active & reader[r].packet.length = 2 & reader[r].link = NoLink
  ==>
  begin
    reader[r].link := LinkPending;
    link_read[r] := true;
  end;

  rule "reader sends a read"
    reader[r].active & reader[r].issued < reader[r].packet.length &
    (reader[r].issued = 0 | reader[r].link = LinkDone) &
    read_queue[r].count + returns[r].count < QUEUE_DEPTH
  ==>
  var k : buffer_t;
  begin
    if reader[r].issued = 0 then
      k := reader[r].packet.first;
    else
      k := reader[r].second;
    endif;
    assert place_is(k, Packet, r) "read of a buffer that the direction does not hold";
    assert sequence_of[k] = reader[r].packet.sequence "link leads to another packet";
    read_queue[r].entry[read_queue[r].count] := k;
    read_queue[r].count := read_queue[r].count + 1;
    reader[r].issued := reader[r].issued + 1;
  end;

  -- A buffer is freed once its beat has left, and only after its own link entry has been read, because a
  -- new user of the buffer rewrites that entry.
  rule "reader drains a beat and frees its buffer"
    returns[r].count > 0 & (!FREE_FLOW | free_credit[r] > 0) &
    (!FREE_AFTER_LINK | reader[r].packet.length = 1 | reader[r].link = LinkDone)
  ==>
  var k : buffer_t;
  begin
    k := returns[r].entry[0].buffer;
    assert returns[r].entry[0].content = Current "read returns data other than the newest write";
    pop_return(returns[r]);
    if FREE_FLOW then
      free_credit[r] := free_credit[r] - 1;
    endif;
    assert free_queue[r].count < FREE_CREDITS "free queue overflow, freed index lost";
    free_queue[r].entry[free_queue[r].count] := k;
    free_queue[r].count := free_queue[r].count + 1;
    move(k, Packet, Returned, r);
    reader[r].drained := reader[r].drained + 1;
    if reader[r].drained = reader[r].packet.length then
      reader[r].active := false;
      reader[r].sequence := !reader[r].sequence;
      undefine reader[r].packet;
      undefine reader[r].second;
      undefine reader[r].link;
      undefine reader[r].issued;
      undefine reader[r].drained;
    endif;
  end;

endruleset;

-- PROPERTIES

invariant "at most one queued write per buffer"
  forall k : buffer_t do write_matches(k) <= 1 endforall;

liveness "every buffer can return to the free list"
  forall k : buffer_t do owner[k].place = FreeList endforall;
