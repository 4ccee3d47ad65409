Bank partition interface
========================

The bank ``bm_bank`` is hardened once and placed four times (``u_bank0`` to ``u_bank3``). The top reaches it only
through the pins below. Every pin is driven from a register on its source side and, for inputs, goes straight into
the bank's request queues or input registers, so a pin carries one cycle of wire on each side of the boundary. No
ready crosses the boundary. Flow control is by credits, and the bank never refuses a request that arrives within its
credits.

Buffer and row
--------------

A buffer ID is 10 bits. Bits 9:8 select the bank and bits 7:0 are the index, which is also the row in both halves.
Beat 0 of a buffer is in half 0 and beat 1 in half 1, each half being two 256x128 macros side by side (bits 127:0 in
the west macro, 255:128 in the east macro).

Pins
----

.. list-table::
   :header-rows: 1

   * - Pins
     - Direction
     - Rule
   * - ``wrW_valid``, ``wrW_half``, ``wrW_row[7:0]``, ``wrW_data[255:0]``
     - in
     - writes a beat from writer ``W`` (0 DMA write, 1 link receive) into write queue ``W``
   * - ``wrW_credit``
     - out
     - one pulse for each write granted from queue ``W``; the top starts with ``QUEUE_DEPTH`` credits a writer
   * - ``rdR_valid``, ``rdR_half``, ``rdR_row[7:0]``
     - in
     - reads a beat for reader ``R`` (0 DMA read, 1 link transmit) into read queue ``R``
   * - ``rdR_rvalid``, ``rdR_rdata[255:0]``
     - out
     - one returned beat, in the order of the reads of queue ``R``; the top has a place for every beat
   * - ``link_wrW_valid``, ``link_wrW_index[7:0]``, ``link_wrW_next[9:0]``
     - in
     - sets the link entry of buffer ``index`` to ``next``
   * - ``link_rdR_valid``, ``link_rdR_index[7:0]``, ``link_rdR_tag[2:0]``
     - in
     - reads the link entry of buffer ``index``
   * - ``link_rdR_rvalid``, ``link_rdR_rnext[9:0]``, ``link_rdR_rtag[2:0]``
     - out
     - the entry read, with the tag of its request
   * - ``free_rdR_valid``, ``free_rdR_index[7:0]``
     - in
     - returns buffer ``index`` to the free list
   * - ``free_rdR_credit``
     - out
     - one pulse when a free of reader ``R`` enters the free FIFO; the top starts with ``FREE_CREDITS`` (2)
   * - ``alloc_valid``, ``alloc_index[7:0]``
     - out
     - pushes one free index to the top's allocator
   * - ``alloc_credit``
     - in
     - one pulse when the top hands a pushed index to a writer; the bank starts with ``ALLOC_CREDITS`` (4)
   * - ``stat_ready``
     - out
     - high once the free list has been filled after reset; nothing may be sent to the bank before
   * - ``stat_free_count[8:0]``
     - out
     - indices in the free FIFO and its prefetch register, not counting those pushed to the top
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - four scan chains; ``scan_out`` is held low before scan insertion
   * - ``rst_n``
     - in
     - the top's synchronized core reset, registered at the top and used as a synchronous reset

Credits and rates
-----------------

* Write credits belong to a writer and a bank. One is spent for each write sent and returned by ``wrW_credit``.
* Read credits are the top's return FIFO slots, ``QUEUE_DEPTH`` for each reader and bank. One is spent for each
  read sent and returned when the beat leaves the return FIFO, so a bank never holds more than ``QUEUE_DEPTH`` reads of
  one reader.
* Link reads are limited to two outstanding for each reader and bank. The returned entry is the credit.
* Link writes carry no credit. The bank drains its two-entry link write queue once a cycle, and the top sends each bank
  at most one link write from each writer in any two consecutive cycles.
* Free credits belong to a reader and a bank, ``FREE_CREDITS`` each.

Bank pipeline
-------------

Counting the edge at which a request is in the bank's queue as edge 1:

.. list-table::
   :header-rows: 1

   * - Edge
     - Read
     - Write
   * - 1
     - in the read queue
     - in the write queue
   * - 2
     - grant and read-after-write decision registered
     - grant registered, ``wrW_credit`` high
   * - 3
     - macro samples the address, or the matched write's data is registered
     - macro samples data and address
   * - 4
     - ``rdR_rvalid`` and ``rdR_rdata`` from the bank return register
     -

Each cycle the arbiter grants at most one access to each half and at most one request from each queue head. Reads
come first, with round robin between the two readers when both want one half. Writes take the halves left, with round
robin between the two writers. A read whose half and row match a valid entry of either write queue is forwarded from
that entry and does not use the half. At most one entry can match, because of the free hold below.

A freed index enters the free FIFO only when no valid entry of either write queue has its row, in either half, so a
buffer is never handed out again while an old write to it waits.

Free FIFO and link RAM
----------------------

The free FIFO (a 64x64 register file) holds 256 slots of 16 bits, four to a word, each slot holding an index in bits
7:0. A free writes one slot with the word mask. The prefetch register reads a word and holds the slots from the read
pointer to the end of the word, or to the write pointer if that comes first, and pushes them to the top one at a time.
After reset the bank writes all 256 indices, four a cycle, before ``stat_ready`` rises.

The link RAM (a 128x64 register file) holds one 32-bit entry for each buffer, two to a word, written with the word mask.
An entry holds in bits 9:0 the ID of the buffer four places further along the same packet, and zero above.
