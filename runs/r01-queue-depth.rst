Run r01: first synthesis and the choice of QUEUE_DEPTH
======================================================

Both levels were synthesized with the project's flow (``make synth``, Yosys with LVT cells at SS, scan flops not yet
swapped) at three queue depths, from the RTL of commit 0039bc3 with the read engine's pointer fix that followed it.
The bench's workload run was repeated over eight seeds at depths 3 and 4.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - bank cells
     - top cells
     - all cells
     - ``port_rate_min`` over seeds 1 to 8
   * - 3
     - 15,162
     - 54,815
     - 115,463
     - 0.887 to 0.937, below 0.9 on seeds 5 and 6
   * - 4
     - 16,422
     - 61,698
     - 127,386
     - 0.998 to 0.999
   * - 5
     - 19,207
     - 66,648
     - 143,476
     - not run

Depth 3 comes nearest the 112,000 cells of the requirements but misses the throughput target of 0.9 beats per cycle on
two of eight seeds, so we keep depth 4, the smallest depth that meets it. The first attempt at depth 3 also showed a
fault: the read engine's issue-order FIFO holds ``4 x QUEUE_DEPTH`` entries and its pointers wrapped at a power of two,
so beats left out of order (``BENCH FAIL dmar data of beat 1 of packet 5`` in run raw). The pointers now wrap at the
depth.

Two thirds of the top's cells are flops and their inverters. ASAP7's scan flops (``SDFH*``) and the flops that
synthesis maps to (``DFFHQNx1``) have only an inverted output, so a register that feeds another register directly
costs an inverter (13,735 ``INVx1`` in the top). At depth 4 the top holds 18,987 flops, of which 8,192 are the return
FIFOs that the plan places under the banks.
