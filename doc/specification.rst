Burin-BM specification
======================

Burin-BM is the packet buffer manager of a USB4 host router. Both directions of the router store their packets in
one pool of 64 KB, held as 1024 buffers of 64 bytes and spread over four banks. Two writers store packets (host DMA
write and link receive) and two readers send them on (link transmit and host DMA read). A packet is kept as a chain of
buffers, and a 64-bit descriptor in one of two queues tells the reader where it starts. The block runs at 1.06 GHz
in ASAP7. It is built as one partition, ``bm_bank``, hardened once and placed four times under the top level
``burin_bm``.

What is seen at the block's ports and registers is specified in *Burin-BM interface*, and the bank's pins, credits and
bank pipeline in *Bank partition interface*.

Names
-----

The names below are used unchanged in the RTL, the constraints, the flow and the sign-off configurations.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level
     - ``burin_bm``
   * - Partition and its instances
     - ``bm_bank``, ``u_bank0`` to ``u_bank3``
   * - Core clock, 943 ps
     - ``clk``
   * - AHB-Lite clock, 1876 ps, asynchronous to ``clk``
     - ``hclk``
   * - Resets, active low
     - ``rst_n`` (core), ``hresetn`` (AHB)
   * - Modes
     - ``func``, ``shift`` (scan shift, every clock at 10 ns)
   * - Top port prefixes
     - ``dmaw_``, ``dmar_``, ``lnrx_``, ``lntx_``, ``ahb_``, ``scan_``
   * - Queue depth, in the bank's package
     - ``QUEUE_DEPTH``, 4 by default, 3 to 6 accepted
   * - Credits, in the same package
     - ``FREE_CREDITS`` (2), ``ALLOC_CREDITS`` (4)
   * - Revisions
     - ``a0`` (frozen), ``b0`` (write-priority ECO)

Data organisation
-----------------

* A buffer ID is 10 bits. Bits 9:8 are the bank and bits 7:0 the index, which is also the row of the buffer in both
  halves of its bank.
* A bank has two halves of 256 rows by 256 bits. Each half is two 256x128 macros side by side, bits 127:0 in the west
  one and 255:128 in the east one. Beat 0 of a buffer is in half 0 and beat 1 in half 1, at the same row. A half does
  one access a cycle, so a bank serves two accesses in a cycle when they fall in different halves.
* The link RAM (one 128x64 macro a bank) holds a 32-bit link entry for every buffer, two to a word, written with the
  word mask. Bits 9:0 of an entry hold the ID of the buffer four places further along the same packet, and the bits
  above are zero. Four IDs are in the descriptor, so a reader can fetch each link entry four buffers ahead of the data.
* The free FIFO (one 64x64 macro a bank) holds the bank's free indices in 16-bit slots, four to a word, 256 slots in
  all, with the index in bits 7:0 of its slot. A free writes one slot with the word mask. The prefetch register reads
  a whole word and hands the indices to the top's allocator one at a time. After a core reset the bank writes all 256
  indices, four a cycle, before it takes any request.

The descriptor is ``descriptor_t`` of the package.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0, 19:10, 29:20, 39:30
     - ``buffer0`` to ``buffer3``
     - IDs of the first four buffers of the packet
   * - 51:40
     - ``length_minus_one``
     - packet length in bytes less one, 1 to 4096 bytes
   * - 56:52
     - ``ring``
     - ring number
   * - 63:57
     - ``reserved``
     - written as zero

A packet of ``n`` beats takes ``ceil(n / 2)`` buffers, so the buffer fields past its last buffer are not read.

A ring-state table word is ``ring_state_t`` (46 bits). Each direction has its own table of 32 words.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``quota``
     - quota in buffers, 1024 or more meaning no limit
   * - 29:11
     - ``admitted``
     - packets admitted, wrapping
   * - 45:30
     - ``dropped``
     - packets dropped, wrapping

Each ring's buffers in use (11 bits) and packets queued (8 bits) are registers beside the table. The writer increments
them and the reader decrements them on separate inputs, because the table has only one read port. Both of the
reader's decrements pass two registers and are applied two cycles late, because the reader sits at the opposite edge
of the die from the counters. The writer's increments pass one register and are applied a cycle late. Each counter
steps by one on its own, and no adder is shared between the counters and the admission compare. The count that
admission compares is read a cycle ahead, for the ring of the beat entering the admission stage, and corrected by that
cycle's own increment and decrement and by the increment still in its register, so admission sees exactly the count
that the ring's buffers in use would give with every update applied. A status read gives each
direction's counters the ring number from a register of their own, loaded only for that direction's region, so that
synthesis keeps the two apart. The counters register the ring number again and then the selected counts, and the
register block registers the selected word, which adds four wait states. For an access through a write engine, each
engine gets the field asked for from a register of its own, loaded with the access. The field is taken from the
engine's word beside the engine and registered there, cleared unless that engine is done, each word is registered
once more on its way to the middle of the die, and the OR of the two is registered again, which adds three wait
states. The write engines register the credit returns
of the banks and the descriptor queue on arrival.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Job
   * - Port stages
     - top, edge columns
     - register every port signal at its pin, with skid buffers behind the registered ``ready``
   * - Write engines (2)
     - top
     - read the ring state, admit or drop a packet on its first beat, then take a buffer every two beats, form bank,
       half and row, issue link writes and post the descriptor
   * - Allocator
     - top
     - keeps the indices pushed by the banks, lets the writers walk the banks in turn starting two banks apart, and
       skips a bank with no free index
   * - Ring quotas
     - top
     - two 32x46 tables, each read and written only by its own write engine, with AHB accesses passed through it
   * - Descriptor queues
     - top
     - two 128x64 FIFOs, DMA to link and link to DMA
   * - Read engines (2)
     - top
     - pop a descriptor, walk the chain with link reads ahead of the data, issue beat reads in order, drain the return
       FIFOs in issue order and free each buffer after its last valid beat
   * - Crossbar
     - top, spine
     - fixed pipeline stages to every bank and a return FIFO of ``QUEUE_DEPTH`` beats for each reader under each bank
   * - AHB-Lite slave
     - top, ``hclk``
     - register map, and a request and acknowledge handshake to the core side
   * - Request queues
     - bank
     - one per port, ``QUEUE_DEPTH`` entries each, write entries with half, row and data, read entries with half and
       row
   * - Bank arbiter
     - bank
     - at most one access per half and one grant per queue head each cycle, reads first, round robin within a kind
   * - Read-after-write check
     - bank
     - compares each read with every valid entry of both write queues in the grant cycle and forwards the match
   * - Link and free ports
     - bank
     - link RAM writes and reads, free pushes with the free hold, prefetch of free indices

The pins between the units of the two levels, and the credit rules, are in *Bank partition interface*. Every
transfer between top and bank is sent within credits, so no ready crosses the partition boundary.

The read-after-write check is the single-cycle compare of one key against every stored entry that the member
operation of the hashing mode performs in *VLSI implementation of a systolic database machine for relational algebra
and hashing*, Section 6. Here the key is the read's half and row and the entries are the queued writes.

Pipeline
--------

The grant and bypass decision takes one cycle and is registered. The 256-bit data mux and the macro pins are driven
from that register in the next cycle, so the grant never drives the data width in its own cycle. The table gives the
clock edge at which each step of a read is held in a register, counting the issue edge as 1.

.. list-table::
   :header-rows: 1

   * - Edge
     - Read path
   * - 1
     - read request leaves the read engine
   * - 2
     - spine register
   * - 3
     - bank input register, read queue
   * - 4
     - grant and read-after-write decision
   * - 5
     - macro samples the address, or the forwarded data is registered
   * - 6
     - bank return register
   * - 7
     - return FIFO entry, and the drain decision for a beat that is next in order
   * - 8
     - output stage buffer
   * - 9
     - port output register

A read is at its port 8 cycles after issue. The limit is 9, so one spine stage may be added for distance, in one
direction and equally for every bank.

The write engine works in this order:

1. The first beat's ring number addresses the ring-state table, and the macro's output goes straight into a
   register.
2. The admission decision is registered. It takes the table word with every table update still in flight for the
   same ring forwarded over it, including an update written on the same edge as the read, and compares the ring's
   buffers in use with the quota.
3. Only then is a buffer allocated, for an admitted packet, and bank, half and row are formed.

From the allocation edge a write takes one edge to the spine register, one more to the bank's write queue, then the
grant, and the macro samples data and address on the edge after the grant. The writer therefore knows the edge at which
each of its writes is enqueued. A dropped packet allocates nothing and its beats are taken and discarded.

Ordering rules
--------------

* A descriptor is posted only after every write of its packet, data and link, has entered its bank's queue.
* The spine has no stalls, so every read of a packet reaches its bank after that packet's writes.
* A read that finds its data still in a write queue gets it from the read-after-write check. A write leaves its
  queue at its grant and lands in the macro one edge later, before any read granted after it samples the macro, so
  the check needs only the queued entries.
* A buffer is freed only after its last valid beat has left its return FIFO, so a new write never passes an old read
  of the same buffer.
* A freed index enters the free FIFO only when no valid entry of either write queue has its row, in either half. This
  free hold keeps the buffer from being handed out while an old write to it waits, and it is why at most one queued
  write can match a read.
* Each reader holds ``FREE_CREDITS`` (2) free credits per bank, returned when the index enters the free FIFO. A
  reader without a credit for a bank stops draining that bank's return FIFO. It then runs out of read credits for the
  bank and stops issuing reads there, which frees halves for the waiting writes and so lets the free hold end.

The buffer life and the bank pipeline are checked against these rules by two Murphi models
(``model/murphi/buffer_life.m`` and ``model/murphi/bank_pipeline.m``), including that no freed index is lost and that
the loop above cannot deadlock. Their note gives the sizes, results and what they leave out.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 943 ps
     - 10 ns
     - everything but the AHB slave
   * - ``hclk``
     - 1876 ps
     - 10 ns
     - AHB slave and its side of the handshake

The two clocks are asynchronous. The only crossings are these:

* the AHB request and acknowledge toggles, each through a two-flop synchronizer (``bm_sync``), with the request fields
  and the read data held steady under them,
* the two resets, each asserted asynchronously and released through a reset synchronizer (``bm_reset_sync``) in its
  own domain, and brought into the other domain through a reset crossing (``bm_reset_crossing``).

A reset crossing is a reset synchronizer followed by two plain flops. The reset synchronizer keeps a reset that came
while the clock was stopped until the clock runs again, and the plain flops, which have no asynchronous clear, stop
its output from reaching running logic at any moment. The AHB slave takes ``rst_n`` through one in ``hclk``. The
core side of the handshake takes ``rst_n`` and ``hresetn`` together through one in ``clk``, so that its acknowledge
toggle, which either reset clears, changes at least one ``clk`` cycle after ``rst_n`` has reached the slave's
crossing. The slave therefore never sees that change before the reset itself.

ASAP7's scan flops have no reset pin. The flops with an asynchronous reset are those of the reset synchronizers, the
core reset's distribution registers below and the AHB slave's ``taken`` register. Every other control register uses a
synchronous reset from its domain's synchronizer, and wide data registers have none. The bank gets the top's
synchronized core reset through a spine register as an ordinary input.

The core reset's synchronizer sits in the middle of the spine, and its units lie across the whole die, up to the
port pins at both edges. Each unit therefore takes the reset from a distribution register of its own
(``bm_reset_stage``, eighteen in all), which is set asynchronously by ``rst_n`` and loads the synchronizer's output.
Every unit is released in the same cycle, one after the synchronizer, and the ports still fall with ``rst_n``
without waiting for a clock edge. Synthesis maps each register to a kit cell directly, so that the optimizer cannot
merge the copies into one. They are not on the scan chains, like the synchronizers.

Each level builds its own clock tree. The top sees a bank's clock insertion delay through the bank's Liberty view.

Reset rules:

* Every stream ``ready`` and ``valid`` output is forced low as soon as ``rst_n`` is asserted, not when the
  synchronized reset arrives, so no port completes a transfer while the logic behind it is in reset.
* ``ahb_hreadyout`` is high and ``ahb_hresp`` low while ``hresetn`` is low, as AHB-Lite requires. The register that
  marks a transfer as taken is cleared by ``hresetn`` itself, so nothing is taken in reset, and it loads again from
  the first edge after ``hresetn`` rises, so an access in that first cycle is taken and then served with wait states.
  It is off the scan chains, like the synchronizers.
* Each reset clears its side of the handshake in the other domain too. An access in flight when the core enters reset
  ends with ERROR, and an access while the core is in reset gets ERROR at once.
* After a core reset the banks refill their free FIFOs and the top writes both ring-state tables (quota 1024, counts
  zero) before any input ``ready`` rises. An AHB access taken during this initialization is held with wait states until
  both tables and all banks are initialized, so a quota written then is never overwritten.
* Between packets, and so after a core reset, a write engine discards beats until one has ``sop``. It allocates
  nothing for them and counts no drop.
* The clock-gate wrapper opens its gate during reset, so that registers behind a closed gate still see the synchronous
  reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The synchronizers of the handshake have no reset. A toggle still inside one when a side leaves its reset would look
like a new request or acknowledge to that side, so each toggle must have settled before the side that reads it leaves
reset. A reset crossing acts on the second or third edge after its reset falls, and on the fourth or fifth after it
rises.

* ``hresetn`` alone. The core side's reset acts within 4 ``clk`` cycles of ``hresetn`` falling. The core side may
  answer a request until then and holds its acknowledge toggle at zero afterwards. The acknowledge crosses the two
  ``hclk`` flops within 3 ``hclk`` cycles, and the slave reads it no earlier than 2 ``hclk`` cycles after ``hresetn``
  rises, when the first access after the reset waits. This needs 4 ``clk`` cycles and 1 ``hclk`` cycle. The slave's
  request toggle is cleared within 2 ``hclk`` cycles, far sooner than the core side reads it again.
* ``rst_n`` alone. The slave may take an access until the reset acts on its side, within 3 ``hclk`` cycles, and then
  withdraws the request toggle. The withdrawal crosses the two ``clk`` flops within 3 ``clk`` cycles, and the core
  side reads the toggle again no earlier than 3 ``clk`` cycles after ``rst_n`` rises. This needs 3 ``hclk`` cycles.
  The acknowledge toggle is cleared within 4 ``clk`` cycles and has settled long before the slave leaves its own view
  of the reset, at least 3 ``hclk`` cycles after ``rst_n`` rises.

At the nominal periods the larger need is 4 ``clk`` and 1 ``hclk`` cycles, 5,648 ps. It is at most 8 ``clk`` cycles
when ``hclk`` is at most 4 ``clk`` cycles, and less than 2 ``hclk`` cycles otherwise, so the larger of 8 ``clk``
cycles (7,544 ps) and 4 ``hclk`` cycles (7,504 ps) covers both needs for any ratio of the two clocks. Each reset must
therefore be held low for at least 8 ``clk`` and 4 ``hclk`` cycles, whichever is longer. The same length gives the
core's reset its two edges to reach the bank's registers through the spine register.

Scan and clock gating
---------------------

Scan is full scan. Each bank has four chains on ``clk``, and the top has five, four on ``clk`` and one on ``hclk``,
21 in all. No chain crosses a clock domain or ends on a synchronizer's first stage, because that stage can capture a
metastable value in functional use. ``scan_mode`` holds every reset synchronizer and reset crossing released so that
capture is not disturbed by the resets. The chain order at the pins is in *Burin-BM interface*, Section Scan.

Clock gates are the kit's ICG cells behind the ``bm_clock_gate`` wrapper, with the test enable tied to ``scan_en``.
Enables of wide registers become clock gates in synthesis, and because a synchronous reset changes a register, its
term is part of the gate's enable. An incoming ``ready`` drives only its own register and the enable of the output
register's clock gate, because of the port budgets below.

Floorplan
---------

Utilization here is the area of standard cells and macros over the core area, as OpenROAD's floorplan and the sign-off
report count it, on the synthesized netlist before scan. Every bank starts at 52%.

Bank
~~~~

The four data macros (16.72 by 84 um each) stand in two stacks of two, half 0 at the bottom and half 1 above. The west
stack is mirrored so that its pins face east, and the east stack faces west. Between them runs a central column that
holds each half's write-queue data and macro drive at the height of that half. A band along the south edge holds the
bank's input and return registers, the read queues, the arbiter and the read-after-write check, with the link RAM at
its west end and the free FIFO at its east end, under the stacks and with their pins facing the middle. Each write
queue's occupancy is kept in registers beside the arbiter for the ECO.

* Two stacks of 16.72 um and a 46 um column give a width of about 80 um.
* Two macros of 84 um and a band of about 37 um, which is the link RAM's 33.6 um height plus its halo, give a height
  of about 207 um with the core margin.
* 80 by 207 um is 16,560 um2 of core. The macros take 6,133 um2 (37%), which leaves 2,478 um2 of standard cells at
  52%. We estimate about 20,000 cells for a bank, and 2,478 um2 holds them at an average of 0.124 um2 a cell. At
  0.167 um2 a cell (about 4,000 um2 for 24,000 cells, a rough estimate of ours), the bank would start at 57%.

About 1,300 nets (an estimate) cross from the band into the column, which is the bank's congestion risk. They run on
M3 and M5 in the column and on M5 over the macros between the power straps. The column alone has 1,278 M3 tracks and
958 M5 tracks, and M5 over the stacks adds part of its 697 tracks, about 2,400 tracks in all.

The bank's port list has 1,209 pins, all on the south edge on M3 and M5. At every other track, the 80 um edge gives
1,111 M3 and 833 M5 sites, 1,944 in all, so the pins fill 62% of them. They are grouped by prefix (``wr0_``, ``wr1_``,
``rd0_``, ``rd1_``, ``link_``, ``alloc_``, ``free_``, ``stat_``, ``scan_``) and ordered to face the top's spine.

Top
~~~

The four banks stand in a row at R0 with 10 um plain channels, pins down onto a spine along the south edge. A column
on the west edge holds the DMA port stages and engines, the DMA-to-link descriptor queue and that direction's
ring-state table. The east column holds the link ones likewise. The spine holds the crossbar, the return FIFOs under
each bank, the allocator and the AHB slave, which sits near the south pins. No macro stands in the spine. DMA pins are
on the west edge, link pins on the east, and AHB and scan pins on the south.

* Four banks of 80 um, three channels of 10 um and two columns of 20 um give a width of 390 um. A column holds its
  8.36 um wide descriptor queue and 6.08 um wide table beside the port stages.
* The bus along the spine is about 1,300 bits (an estimate). A 33 um spine gives 687 M4 tracks and 515 M6 tracks.
  The rest of the bus takes M2 between the spine's cells and M6 over the banks' lower edge, which the banks leave free
  because they route only to M5.
* 207 um of bank, 33 um of spine and about 4 um of margin give a height of 244 um, and 390 by 244 um is 1.6:1.

A link input bound for bank 0 travels about 300 um after its edge register, so that path has its own full cycle in a
spine register.

The bank's size is fixed by its utilization, and the spine height and the column widths then set the top's shape. Both
levels are sized again from the first synthesis. If a bank grows, its band deepens (80 um2 of core for each um), and
the columns widen to keep the top at 1.6:1.

Sizes from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis (run r01) gave 16,422 cells a bank and 61,698 at the top at ``QUEUE_DEPTH`` 4, 127,386 in all.
Depth 3 would come nearer the 112,000 of the requirements (115,463 cells) but held the sustained workload to 0.887
beats a cycle on two of eight seeds, so the depth stays at 4. The top is twice the plan's size because its 18,987
flops each map to a cell with only an inverted output and cost an inverter, and 8,192 of them are the return FIFOs.

The bank's height is fixed by the two stacks and the band at 205.26 um, rounded to 768 rows (207.36 um). At 52% of
cells, taps and macros over the core its width is 78.30 um, which leaves a column of 44.86 um (run r02, 51.9% at the
floorplan). The planned sizes are now 16,500 cells a bank, 62,000 at the top and a bank core of 78.30 by 207.36 um.
The top's spine was raised to 39.96 um and its columns to 26 um to legalize the larger top (run r04). That left
25,241 um2 of free core to 13,001 um2 of placed cells (52%, and about 63% after the clock tree), and global routing
overflowed along the spine (run r14). The spine is now 79.92 um (296 rows) and the columns 58 um, which leaves about
59,900 um2, so the cells take 22% of it at placement (runs r17 and r18).

Die outline
~~~~~~~~~~~

Both outlines follow from the sizes above and a core margin of 1.08 um (four rows) on every side.

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Die (um)
     - Die area (um2)
     - Derivation
   * - ``bm_bank``
     - 78.30 by 207.36
     - 80.46 by 209.52
     - 16,858
     - width from 52% utilization of the first synthesis, height from two macros, the band and one gap of four
       rows between the stacked macros
   * - ``burin_bm``
     - 467.86 by 290.52
     - 470.02 by 292.68
     - 137,564
     - four banks, three 10 um channels and two 58 um columns across; the 79.92 um spine (296 rows), a bank and its
       1 um halo up, rounded to whole rows, 1.61:1

The die areas can be added to the limits as goals on ``die_area_um2``, one for each level. The bank's outline has
been through a sign-off run (run r12). The top's has not. Its first global route overflowed along the 39.96 um spine
(run r14). On the 80 um spine, with the placer's routability mode, a five-iteration global route before the clock
tree left an overflow of 5,147 against r14's 271,559 (run r18). After the tree the same probe still read 321,818,
and the wider die made the die crossings slower (at the start of setup repair, WNS -2,760 ps against r14's
-1,210 ps). Once every unit that talks to both edge columns was kept on one side with its crossings registered, the
top placed at -8.2 ps (runs r19 to r25). With the chains cut again by clock leaf after the tree and long wires split
every 80 um, the probe after the tree read 31,039 (run r23). With 10% of the tracks above M2 held back instead of
25% and the clock nets at the default rule, the flow's global route after the tree ended without overflow (run r26).
The top's outline is not final until its detailed route is clean, and RTL freeze waits for that and for the link
transmit port's budget (design review row S12).

Power
-----

The bank's grid uses M1 to M5. The rows have M1 rails, and straps on M5 run over the whole bank, passing over the
macros and joining their M4 rails. The top uses M6 and M7 and joins each bank on its M5 straps.

The static IR limit of 3% per rail is split, 1.5% for the bank and 1.5% for the top, because the drop inside a bank adds
to the drop of the top's grid at that bank's straps. For IR, a 256x128 macro draws 4 mW and a 1R1W macro 2 mW. A bank
therefore has 20 mW of macros and the top 8 mW of its own.

The top's IR analysis loads each bank's M5 straps with that bank's full power from its own run, 20 mW of macros plus
its cells under the sustained workload. The four banks then add 80 mW of macros plus their cells to the top's own load.
Without that load, both levels could pass while their drops add up to more than 3%.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Register to register at SS (0.63 V, 100 C)
     - 943 ps less 28 ps uncertainty, 915 ps, with 5% OCV on cells and nets and 10% on the macros, whose views are
       typical only
   * - Hold, at SS and FF
     - 10 ps uncertainty
   * - Macro read
     - 218 ps clock to output, 240 ps with the 10% derate, so every macro output goes straight into a register (an
       estimate, from the typical-only view)
   * - Link inputs and outputs
     - 943 less 613 less 28, 302 ps, so only a flop next to the pin can take an input and an output leaves a flop next
       to the pin
   * - DMA inputs and outputs
     - 943 less 380 less 28, 535 ps
   * - AHB inputs and outputs
     - 1876 less 840 less 28, 1008 ps
   * - Read latency
     - at most 9 cycles from issue to the port without contention, 8 in the RTL
   * - Throughput
     - 0.9 beats per cycle on every port in the sustained workload, short packets included
   * - Cells
     - 112,000 in all (estimate), expected near 20,000 a bank and 32,000 at the top because the return FIFOs move about
       2,000 registers a bank to the top
   * - Macros
     - 24 in the banks and 4 at the top, 28 in all
   * - Vt
     - SLVT at most 25% of cells, LVT unrestricted

The four ports need four data accesses a cycle, two writes and two reads, and the banks offer eight halves. The
allocator spreads each packet over the banks. A port loses beats mainly when two accesses meet on one half, when an AHB
access passes through its write engine and, with 1-beat packets, to one allocation, one table update and one
descriptor for every beat. The workload run of the testbench measures the rate as ``port_rate_min``.

Revision b0
-----------

Saturating link reads can starve DMA writes at a bank under reads-first arbitration. Revision ``b0`` adds a write
priority to the arbiter. A write queue that holds three entries raises write priority at its bank, and keeps it until
it has drained to one entry. While either queue keeps it, writes take the halves first and reads take what is left. A
read that matches a queued write is still forwarded.

* ``b0`` is a script on the ``a0`` routed database. Macro placement, partition pins and the clock tree are frozen.
* At most 300 cells per partition are added or moved. New flops join existing clock leaves and scan chains.
* The ``a0`` bank keeps each write queue's occupancy in registers beside the arbiter, which the write priority reads.
  It has no spare cells.
* The RTL change is a patch applied to a copy of the ``a0`` RTL, so the ``a0`` sources still rebuild their database.
  ``b0`` has its own sign-off configuration with the same limits.
