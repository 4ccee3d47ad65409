Burin-BM interface
==================

Burin-BM stores the packets of a USB4 host router in a shared buffer of 1024 buffers of 64 bytes. Packets enter on
two input streams and leave on two output streams:

* packets taken on ``dmaw_`` (host DMA write) leave on ``lntx_`` (link transmit), the TX direction;
* packets taken on ``lnrx_`` (link receive) leave on ``dmar_`` (host DMA read), the RX direction.

Each direction keeps its packets in order: packets leave in the order in which their first beats were admitted.
The directions are independent except that they share the buffer pool. An AHB-Lite slave on its own clock gives
access to per-ring quotas and counters.

This note gives everything that can be seen at the ports and registers. A testbench written from it needs nothing
from the RTL.

Clocks and ports
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 1876 ps, asynchronous to ``clk``. hclk may stop between AHB transfers; the core does not need it.
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB reset, active low
   * - ``dmaw_*``, ``lnrx_*``
     - in
     - stream
     - ``clk``
     - input streams, fields below
   * - ``dmar_*``, ``lntx_*``
     - out
     - stream
     - ``clk``
     - output streams, fields below
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable and scan mode, held low in functional use
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - in, out
     - 21
     - ``clk``, ``hclk``
     - scan chains, 16 in the banks, 4 on ``clk`` and 1 (bit 20) on ``hclk`` at the top

Streams
-------

Every stream has the fields below. The suffix names the signal, so the DMA write stream has ``dmaw_valid``,
``dmaw_ready`` and so on.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``valid``
     - 1
     - driven by the sender, a beat is offered
   * - ``ready``
     - 1
     - driven by the receiver, a beat can be taken
   * - ``data``
     - 256
     - 32 bytes of the packet, byte 0 in bits 7:0
   * - ``sop``
     - 1
     - first beat of a packet
   * - ``eop``
     - 1
     - last beat of a packet
   * - ``bytes``
     - 5
     - valid bytes in the last beat, 0 meaning 32; read only with ``eop``
   * - ``ring``
     - 5
     - ring number of the packet; read only with ``sop``

A beat is transferred at a rising edge of ``clk`` at which both ``valid`` and ``ready`` are high. A sender must
hold a beat and ``valid`` until it is transferred. ``ready`` may rise and fall at any time, and a receiver may
raise ``ready`` before ``valid``. A packet has 1 to 128 beats (1 to 4096 bytes). A packet of ``n`` beats whose last
beat carries ``bytes`` = ``k`` is ``32 (n - 1) + (k == 0 ? 32 : k)`` bytes long.

Input streams
~~~~~~~~~~~~~

Each input stream has a write engine behind it. The engine is either between packets or inside a packet.

* Between packets, a beat with ``sop`` high starts a packet. Its ``ring`` selects the ring (TX rings for ``dmaw_``,
  RX rings for ``lnrx_``). A beat with ``sop`` low is taken and discarded. It is not counted anywhere.
* Inside a packet, every beat is part of the packet whatever its ``sop``. The beat with ``eop`` high ends the packet.
* A packet that reaches 128 beats without ``eop`` is ended at its 128th beat as if that beat had ``eop`` high and
  ``bytes`` of 0. The beats that follow are taken and discarded up to the next beat with ``sop``.
* After a core reset the engine is between packets, so the tail of a packet cut by the reset is discarded.

Admission is decided on the first beat. A packet is admitted when its ring's quota is 1024 or more, or when the ring's
buffers in use are below its quota. An admitted packet is stored whole, even when it takes the ring past its quota.
A packet that is not admitted is taken from the port and discarded, and the ring's dropped count is incremented.
Once the drop is decided, its beats are taken at the normal rate. Before that they need free buffers like an admitted
packet's, so while the engine has none they wait.

An admitted packet of ``n`` beats takes ``ceil(n / 2)`` buffers. They are counted in the ring's buffers in use from
the cycle in which each buffer's first beat passes the admission stage, so the count seen by a packet's admission
includes every buffer of every earlier packet of its ring. The admitted count and the packets queued count are
incremented for each admitted packet.

``ready`` is low while the core is in reset or initializing. In normal operation it falls when the engine has no
free buffer or no room in the bank queues, and when the descriptor queue of the direction is full. A writer waits
only while no free buffer is left for it, and writers that wait are served in turn. No buffer is ever given to both.

Output streams
~~~~~~~~~~~~~~

Each output stream has a read engine behind it. It takes the next packet of its direction and sends its beats in
order. Every beat carries the packet's data exactly as it was received, all 256 bits, with ``ring`` set to the
packet's ring on every beat, ``sop`` on the first beat, ``eop`` on the last and ``bytes`` on the last beat as
received (0 on the other beats). A packet ended at 128 beats leaves with ``eop`` on beat 128 and ``bytes`` of 0.

``valid`` may fall between beats of a packet. A beat is held until it is taken. The ring's buffers in use are
decremented two cycles after the last beat of each buffer is transferred at the port. The buffer itself returns to its
bank's free list when that beat leaves the bank's return FIFO for the output stage, so while an output is stalled
``FREE_COUNT`` can run up to four beats ahead of the port. The ring's packets queued count is decremented two cycles
after the read engine takes the packet from the descriptor queue, before its first beat is sent. How many packets a
read engine takes ahead of a stalled output is not specified.

Ports in reset
~~~~~~~~~~~~~~

``dmaw_ready``, ``lnrx_ready``, ``dmar_valid`` and ``lntx_valid`` fall as soon as ``rst_n`` falls, without waiting for
a clock edge, and stay low until the core has been initialized after ``rst_n`` rises. No beat is transferred on any
stream while ``rst_n`` is low. An output packet cut by a core reset is not completed. The first beat after the reset
is the ``sop`` of a new packet.

Rates and latency
~~~~~~~~~~~~~~~~~

Each stream moves one beat per cycle. With every input valid and every output ready held high, every port moves at
least 0.9 beats per cycle, averaged over 20,000 cycles, for any packet lengths, fixed or mixed. Read data reaches its
output port at most 9 cycles after the read engine issues the read, when no other request contends for the bank. The
latency from the first beat of a packet at an idle input to its first beat at the output is reported by the testbench
as the figure ``idle_latency_cycles``.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:2]``. Every access acts on the whole 32-bit word, and ``ahb_hsize`` and
``ahb_haddr[1:0]`` are not looked at. A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high (``NONSEQ`` or ``SEQ``), and ``BUSY`` is treated as ``IDLE``. Every transfer reaches the
core through a handshake, so it takes wait states. An access never waits for traffic: one through a write engine
takes that engine's next cycle, ahead of any beat. The number of wait states is not otherwise specified. Bits not
listed read as zero. Writes to read-only registers and
accesses to addresses that are not listed are ignored and complete with an OKAY response, reading zero.

``r`` is a ring number (0 to 31) and ``b`` a bank number (0 to 3).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - ``0x000 + 4r``
     - ``TX_QUOTA[r]``
     - RW
     - 10:0
     - 1024
     - quota of TX ring ``r`` in buffers, 1024 or more for no limit
   * - ``0x080 + 4r``
     - ``RX_QUOTA[r]``
     - RW
     - 10:0
     - 1024
     - quota of RX ring ``r``
   * - ``0x100 + 4r``
     - ``TX_ADMITTED[r]``
     - RO
     - 18:0
     - 0
     - packets admitted on TX ring ``r``, wrapping
   * - ``0x180 + 4r``
     - ``RX_ADMITTED[r]``
     - RO
     - 18:0
     - 0
     - packets admitted on RX ring ``r``, wrapping
   * - ``0x200 + 4r``
     - ``TX_DROPPED[r]``
     - RO
     - 15:0
     - 0
     - packets dropped on TX ring ``r``, wrapping
   * - ``0x280 + 4r``
     - ``RX_DROPPED[r]``
     - RO
     - 15:0
     - 0
     - packets dropped on RX ring ``r``, wrapping
   * - ``0x300 + 4r``
     - ``TX_USAGE[r]``
     - RO
     - 10:0, 23:16
     - 0
     - buffers in use (10:0) and packets queued (23:16) of TX ring ``r``
   * - ``0x380 + 4r``
     - ``RX_USAGE[r]``
     - RO
     - 10:0, 23:16
     - 0
     - the same for RX ring ``r``
   * - ``0x400 + 4b``
     - ``FREE_COUNT[b]``
     - RO
     - 8:0
     - 256
     - free buffers of bank ``b``, where indices on their way from the bank to the top and those that the top holds
       for a writer count as free
   * - ``0x410``
     - ``QUEUE_LEVEL``
     - RO
     - 7:0, 23:16
     - 0
     - descriptors waiting in the TX (7:0) and RX (23:16) queues

A buffer ID is 10 bits, bits 9:8 its bank and bits 7:0 its index, so the free counts add up to 1024 when the block is
idle, and a bank that holds no packet reads 256 in every cycle once the core is initialized. An index stays counted as
free while its bank hands it to the top, and a writer can take it only from the cycle after it reaches the top's
allocator, so a writer may wait in a cycle in which ``FREE_COUNT`` counts that index.

Quota writes and reads against traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring-state tables are read and written by the write engines, and register accesses go through the engine of
their direction, so no update is lost:

* A quota write applies to every packet whose first beat is taken at the port after the write's OKAY response. For
  a packet taken while the write is served, either value may be used.
* Admitted and dropped counts read by software are a snapshot taken during the access. A packet admitted during the
  access may or may not be in it.
* Back-to-back packets of one ring, and a quota write followed at once by packets of that ring, count every packet and
  keep the written quota.

AHB responses and resets
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Situation
     - Response
   * - core running and initialized
     - wait states, then OKAY with the read data
   * - access taken while ``rst_n`` is low, as seen through the AHB side's synchronizer
     - ERROR after one wait state, and a write has no effect
   * - access in flight when ``rst_n`` falls
     - ERROR, or OKAY if the core's answer reached the AHB side first; a write may or may not have taken effect
   * - access taken while the core initializes after ``rst_n`` rises
     - wait states until both ring-state tables and all banks are initialized, then served
   * - access taken in the first cycle after ``hresetn`` rises
     - wait states, then served normally
   * - ``hresetn`` low
     - ``ahb_hreadyout`` high and ``ahb_hresp`` low, as AHB-Lite requires, and no transfer is taken

An ERROR response takes two cycles, ``ahb_hresp`` high with ``ahb_hreadyout`` low and then high. A master that keeps
the bus through ``hresetn`` must start with an IDLE transfer, as AHB-Lite requires, so a transfer whose address
phase is in the first cycle after ``hresetn`` rises is taken.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it keeps
   * - ``rst_n``
     - every buffer, packet and descriptor, the free lists, the ring-state tables (quota 1024, counts 0), the usage
       counters, the port stages and the core side of the AHB handshake
     - the AHB slave, which answers ERROR while the core is in reset
   * - ``hresetn``
     - the AHB slave and both sides of the AHB handshake; an access in flight is abandoned, and a write in flight may
       or may not take effect
     - all traffic, quotas and counters
   * - both
     - everything
     -

Each reset is asserted asynchronously and released through a synchronizer in its own clock domain, and is also
synchronized into the other domain. Each must be held low for at least 8 cycles of ``clk`` and 4 cycles of
``hclk``, whichever is longer. This covers the two-flop synchronizers in both domains and one handshake round trip. The
two resets may be asserted and released in any order and at any time.

After ``rst_n`` rises the banks refill their free lists and the top writes both ring-state tables. This takes at most
100 cycles of ``clk``, after which the input ``ready`` outputs rise. Software must reload the quotas after a core
reset. Quotas written while the core initializes are applied after the initialization.

Scan
----

``scan_mode`` high holds both reset synchronizers released, so that a scan test is not disturbed by the resets.
``scan_en`` high shifts every chain by one bit each clock. The chains of the banks start at ``scan_in[4b + c]`` and end
at ``scan_out[4b + c]`` for bank ``b`` and chain ``c``. ``scan_in[19:16]`` are the top's ``clk`` chains and
``scan_in[20]`` the ``hclk`` chain. In functional use ``scan_en`` and ``scan_mode`` are held low. In the RTL,
before scan insertion, ``scan_out`` is held low.
