Protocol models
===============

The life of a buffer is the protocol that Burin-BM must get right: a buffer leaves the free list, is written by
one writer, is read by one reader and comes back, while reads, writes, link entries and frees of that buffer and
of others meet in the bank queues. We checked it with two small Murphi models before the RTL, using the explicit
state checker rumur. ``model/murphi/buffer_life.m`` follows the messages between the units.
``model/murphi/bank_pipeline.m`` follows one bank cycle by cycle. Both are run by ``make model``.

Message model
-------------

``buffer_life.m`` has two writers, the allocator, one bank with its write, read, link and free queues, the two
descriptor queues and two readers. Writer ``w`` feeds descriptor queue ``w`` and reader ``w``. Every unit is a
set of rules that each handle one message, and the checker tries every interleaving. A message that arrives in a
state that does not expect it fails an assertion, for example a write to a buffer that its writer does not hold,
a buffer that arrives from an owner that does not hold it, a full queue or an unwritten link entry.

The bank serves its queue heads in any order, which covers every arbiter. A read that matches a queued write is
forwarded from it. A free enters the free FIFO only when no queued write has its buffer. Data is tracked by use:
each buffer is written once per use, so a read must return the write of the current use, and a write left over
from an earlier use is marked stale when its buffer reaches the free list.

The sizes are the smallest at which two writers compete for the last buffer and a two-buffer packet can be
written while another packet is read.

.. list-table::
   :header-rows: 1

   * - Constant
     - Model
     - Design
   * - Buffers
     - 3, one bank
     - 1024 in four banks
   * - Buffers in a packet
     - 1 or 2
     - 1 to 64
   * - Beats in a buffer
     - 1
     - 2
   * - IDs in the descriptor, link distance
     - 1
     - 4
   * - Write, read and return FIFO depth
     - 1
     - ``QUEUE_DEPTH`` (4)
   * - Link write queue
     - 2
     - 2
   * - ``FREE_CREDITS``
     - 2
     - 2

It checks:

* every buffer has exactly one owner (free list, allocator, writer, queued packet, reader or free queue), checked
  at every move;
* every read returns the data of the current use;
* a read or a link read reaches only buffers of its own packet, in order (a sequence bit per packet);
* packets leave each direction in the order in which they were posted;
* at most one queued write has any buffer;
* no queue overflows;
* from every reachable state, every buffer can return to the free list (no deadlock).

Pipeline model
--------------

``bank_pipeline.m`` is one rule per clock edge. It holds both write queues, both read queues, the arbiter (reads
first, round robin between ports of one kind on one half), the registered grant, the read-after-write compare and
forward, the macro (a write lands at the edge after its grant, a read samples at the edge after its grant), the
two free queues with the free hold, and the top's return FIFOs, descriptor queues, write and read engines and free
credits. Each cycle the writers choose to idle, send the next beat or start a packet of one or two beats in any
free row. The readers are saturating: a reader with a read credit always sends a read.

Saturating reads need more buffers than a model can hold, so the readers may also read buffers outside the model
(background reads). These use a half and a read credit like any read, are never forwarded, and a one-beat or last
beat frees a background buffer through the free queue with a free credit. They stand for the other 254 rows of a
bank.

We ran it at three sizes.

.. list-table::
   :header-rows: 1

   * - Run
     - Rows
     - Halves
     - Queue depth
     - Background reads
   * - ``bank_pipeline``
     - 2
     - 1
     - 2
     - yes
   * - ``bank_pipeline_two_halves``
     - 2
     - 2
     - 2
     - no
   * - ``bank_pipeline_two_halves_saturated``
     - 2
     - 2
     - 1
     - yes

Two halves with a queue depth of 2 and background reads passed 5.6 million states without finishing in ten
minutes, so that case is split across the second and third runs.

It checks:

* every read returns the newest data written to its cell before the read was enqueued, whether from the macro or
  forwarded;
* at most one queued write matches a read at the compare;
* every row has exactly one owner, so no freed index is lost or doubled;
* no free queue, read queue or return FIFO overflows;
* from every reachable state, every row can return to the free list (no deadlock).

Results
-------

The models are run with ``make model``, which generates each verifier with ``rumur --pack-state off --threads 2``,
compiles it with ``gcc -O2 -mcx16`` and runs it with a limit of 300 s. A run that must fail is a copy of a model
with one switch changed, and it passes only when the verifier reports the expected error. The make target fails
on a missing tool, a time-out, an unexpected error or a missing expected error. The figures below come from one
run of ``make model``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Time (s)
   * - ``buffer_life``
     - no error
     - 1,314,432
     - 31
   * - ``buffer_life_no_free_credits``
     - free queue overflow, freed index lost
     - 49,207
     - 1
   * - ``buffer_life_no_free_hold``
     - at most one queued write per buffer
     - 10,961
     - 1
   * - ``buffer_life_free_before_link``
     - link entry read before it was written
     - 45,391
     - 0
   * - ``bank_pipeline``
     - no error
     - 23,256
     - 8
   * - ``bank_pipeline_two_halves``
     - no error
     - 6,152
     - 3
   * - ``bank_pipeline_two_halves_saturated``
     - no error
     - 88,961
     - 85
   * - ``bank_pipeline_no_free_credits``
     - free queue overflow, freed index lost
     - 474
     - 0
   * - ``bank_pipeline_no_free_hold``
     - more than one queued write matches a read
     - 478
     - 0

The state counts and trace lengths of failing runs vary from run to run, because two threads search in parallel
and stop at the first error. The whole target took 4 min 15 s, most of it in the liveness search of
``bank_pipeline_two_halves_saturated`` and in compiling the verifiers.

Decisions
---------

The specification left the points below open. The models take them as follows, and the specification should
state them.

* Each reader has a free queue of ``FREE_CREDITS`` entries in the bank. Only its head is compared, so a held
  free also holds the frees behind it.
* The free compare has its own row comparators against every write-queue entry of both halves, evaluated every
  cycle. If it shared the read comparators, saturating reads would keep frees out of the compare.
* The compare uses the queues as they were before the edge, so a write granted in a cycle still holds a free of
  its row in that cycle.
* At most one free enters the free FIFO per cycle, because the FIFO has one write port. When both heads may
  enter, they alternate.
* Each round robin (reads on one half, writes on one half, frees) has one pointer that changes only when two
  requests meet, giving the loser priority next time.
* A forwarded read uses its queue's grant for the cycle but not the half, so the other reader or a write may use
  the half, and the matched write itself may be granted in the same cycle. The forward registers the matched slot
  at the grant and takes its data at the next edge. A returned write credit cannot refill that slot before then,
  so a queue whose entries do not move is safe. A queue that shifts its entries must take the forwarded data in
  the grant cycle instead.
* A read engine frees a buffer only after the link entry of that buffer has come back, whenever the packet goes
  on past it. Otherwise the buffer can be reused and its link entry rewritten before the engine reads it
  (``buffer_life_free_before_link``).
* A link write must be in the link RAM before any read engine can ask for it. The model posts a descriptor only
  after the link writes of its packet have left the link write queue. In the RTL this rests on timing: the link
  write queue empties within two cycles, and a link read reaches the bank at least three cycles after its
  descriptor was posted (descriptor queue write and read, read engine, spine). The specification should state
  both figures as rules.
* A reader with no free credit stops draining that bank's return FIFO, and with it every return FIFO that comes
  after it in the order of its reads. The stall ends when the write that holds the free is granted.

Reads first can hold a write back for as long as reads keep both halves busy. The models show that every buffer
can still return once the reads pause, but they do not show progress under reads that never pause. That is the
starvation that the ``b0`` write-priority rule addresses.

What the models leave out
-------------------------

``buffer_life.m`` leaves out:

* more than one bank, so the bank walk of the allocator and the read engine's order across return FIFOs;
* the second beat of a buffer and the four-buffer link distance (scaled to one);
* the allocator credits, since four credits exceed three buffers;
* admission, quotas, drops, resets and the AHB path;
* timing, since every message can be delayed without bound, apart from the link write rule above.

``bank_pipeline.m`` leaves out:

* the link RAM and link write queue, which are in the message model;
* the spine stages and the top's registers (a request sent by the top is in the bank queue at the next edge, and a
  credit is usable at the edge after its return), which makes reuse faster than in the design;
* the bank return register (read data enters the return FIFO at the edge after the macro samples);
* the order of the free FIFO and its prefetch register (any free row may be handed to a writer at the edge after
  it enters the free list);
* output port stalls, as readers drain whenever their free credits allow;
* the ``b0`` write-priority rule;
* two halves together with a queue depth of 2 and saturating reads, which ran past the time limit.

Counterexamples
---------------

Each counterexample below shows why a rule is in the specification. They are written as traffic at the ports so
that the testbench can replay them. With the rule in place, every packet must leave exactly as written, and the
four ``FREE_COUNT`` registers must add up to 1024 once the block is idle.

**Lost free without free credits** (``bank_pipeline_no_free_credits``, 16 to 19 cycles). Both read ports read one-beat
packets of one bank, so the half is busy with reads and the bank receives close to one free per cycle. ``lnrx_``
sends a one-beat packet A whose write waits behind the reads, and ``dmar_`` reads A from the write queue and frees
its buffer. That free is held while A's write waits, and two more frees of ``dmar_`` arrive behind it before the
write is granted. The third one has no place and its index is lost. At the ports: hold
``lntx_ready`` and ``dmar_ready`` high, fill both directions with one-beat packets at full rate for a long run,
and add one-beat packets on ``lnrx_`` and ``dmaw_`` while the readers are busy. Without credits ``FREE_COUNT``
sums to less than 1024 at the end. With credits the readers slow down and nothing is lost.

**Stale write after reuse** (``bank_pipeline_no_free_hold``, about 20 cycles, design review fault R5). Both read ports keep
the half busy. ``lnrx_`` writes one-beat packet A into buffer X, and its write waits in write queue 1. ``dmar_``
reads A by forwarding and frees X. Without the free hold X goes straight back to the allocator and is given to
``dmaw_`` for one-beat packet B, whose write enters write queue 0 while A's write still waits. When ``lntx_``
reads B, both queued writes match. We also ran a copy of this model edited by hand to drop that
assertion and forward either match. It reached a data error in 21 cycles: the forward takes A's entry, so
``lntx_`` sends A's data as B. At the ports: hold both output ports
ready and keep them busy with queued packets, then send one-beat packets on ``lnrx_`` and, a few cycles after
each has left ``dmar_``, a one-beat packet on ``dmaw_`` with different data. Repeat with the
roles of the directions exchanged.

**Free before the link read** (``buffer_life_free_before_link``). A read engine that frees a buffer before reading
its link entry lets a writer reuse the buffer and rewrite the entry, so the engine follows the chain into another
packet or reads an entry not yet written. At the ports: send packets of 9 to 16 beats (5 to 8 buffers, so that the
link entries are used) on one direction, and one-beat packets at full rate on the other, with bursts of
``ready`` low on the long packets' output port so that their early buffers drain and free while the engine walks
the chain. Every beat must carry its own packet's data.

**Two queued writes for one buffer** (``buffer_life_no_free_hold``) is the message-level form of the stale write
above and needs no test of its own.
