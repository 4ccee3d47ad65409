Run r20: the top placed with a core-reset register per unit and registered counter increments
==============================================================================================

Commits 37c51e5 and 78cf11c changed the RTL for the families that run r19 left (``runs/r19-top-local-counters.rst``):

* Every unit takes the core reset from a distribution register of its own (``bm_reset_stage``), set by ``rst_n``
  and released a cycle after the synchronizer. Synthesis maps each to a kit cell, because Yosys merges equal
  registers of a flattened design (a small trial kept two of four flops, with ``keep`` on the wires and, in a second
  trial, on the cells).
* The ring counters take the writer's increments through a register. The admission lookahead adds the increment that
  is still in the register, so admission stays exact and the bench's cycle counts did not change.
* The AHB core merges the two engines' registered words by an OR of words cleared unless their engine is done.

``make bench`` passed 12 of 12. The top synthesized to 64,038 cells. ``make place-burin_bm`` (eight threads, flow of
commit 78cf11c) took about 60 minutes, and global placement ended at iteration 1,722 (r19: 2,566).

.. list-table::
   :header-rows: 1

   * - Placement
     - r19
     - r20
   * - WNS at the start of setup repair (ps)
     - -688.1
     - -1,184.2
   * - WNS of ``3_place.odb`` (ps)
     - -581.7
     - -779.5
   * - TNS of ``3_place.odb`` (ns)
     - -351
     - -120
   * - Failing endpoints after repair
     - 2,761
     - 1,698
   * - Hold (ps)
     - -16.0
     - -16.2
   * - Area
     - 80,380 um2, 59%
     - 80,596 um2, 59%
   * - Cells L / R / SL
     - 72,801 / 2,698 / 2,096
     - 71,667 / 3,587 / 2,110

TNS fell to a third, and the reset, counter and engine-word families of r19 are gone from the top of the list. The
worst figure got worse because a new family took the lead: the registered status counts that commit 24b3b46 added.
``runs/r19-families.tcl`` on the final database:

.. list-table::
   :header-rows: 1

   * - Family
     - Worst (ps)
     - Cause
   * - ``response_data`` (AHB read data)
     - -779.5
     - the engine word's field select sits beside the word's registers at a top corner of a column, so ``field``
       crosses there and the result crosses back
   * - ``status_in_use``, ``status_queued``, ``direct_registered``
     - -727.2, -699.0, -456.6
     - Yosys merged the two directions' decodes of the one status ring number, so the west counters' select runs
       through gates beside the east ones and back
   * - RX counters' lookahead, RX write engine
     - -313.5 to -130.9
     - the RX counters sit in the middle of the spine, away from their writer in the east column
   * - allocator candidates
     - -285.9
     - the same
   * - ``queue_level``
     - -186.4
     - the TX read engine's descriptor fetch against the descriptor queue in the spine

Commits 8466f67 and c15b649 answer the first two. Each direction's counters now get the ring number from a register
of their own, loaded only for their region so that synthesis cannot merge the two, and register it again before
their select. The engine word's field is taken beside each engine, before the OR. A status read now waits four more
cycles and an engine access two. These and the read engine's head register (commit 4af0eb6) are placed as run r22.

Two trials on r19's placement
-----------------------------

* Global placement with ``-timing_driven_net_weight_max 5`` (scratch folder, four threads) followed r19's placement
  exactly: the same overflow and HPWL at every logged iteration and the same 2,893 failing endpoints. The placer's
  timing-driven step reports a worst slack of -938 ps at every run since r13, which is the net slack that the
  resizer gives the ``scan_in[20]`` port net (its input delay, -938 ps, with the scan path off), followed by the AHB
  inputs at -840 ps. We have not found why the net weights leave no trace, and the setting is not used.
* Setup repair on every failing endpoint (``repair_timing -repair_tns 100``) of r19's ``3_place.odb`` took 459 s at
  four threads and, after legalization, left WNS -373.0 ps and TNS -202 ns (from -581.7 ps and -351 ns). The flow now
  repairs every endpoint in the placement and tree stages (commit 2bad45b).

The picture is ``runs/burin_bm_place_r20.png``.

Clock tree in a scratch folder
------------------------------

r20's ``3_place.odb`` went through ``flow/stitch.tcl`` and ``flow/cts.tcl`` of commit 2bad45b in a scratch folder at
six threads, outside ``make``, since the RTL on main had moved on. This tree stage is the first with two changes from
a study of run r18's tree (commits 00ad4e5, 040f574 and dafe753, for the top only): after the tree is built the top's
chains are cut again so that each walks one clock leaf after another, and the buffers that split long wires are
placed by detailed improvement before timing repair. On r18's tree, 9,114 of the 15,131 chain links between leaves
had taken a hold buffer, against 3 of the 4,007 links within a leaf. The stage took 17 minutes::

    cts: scan chains by clock leaf, lengths 4810 4811 4811 4811 66, links between leaves 15101 before and 1281 after, 140 link buffers removed
    [INFO RSZ-0038] Inserted 12038 buffers in 5939 nets.
    [INFO RSZ-0046] Found 2446 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8566 hold buffers.
    worst slack max SS -529.0
    worst slack min SS 5.5
    worst slack max FF -243.7
    worst slack min FF -5.7
    tns max -181933.3
    Design area 83734 um^2 62% utilization.

The same five-iteration probe as in r18 (``runs/r16-spine-probe.tcl`` with ``PROBE_FROM=4_cts``, clock nets without
their rule, six threads) then read::

    M2             1480646        551305           37.23%             9 /  1 / 21448
    M3             2481274        984955           39.70%             1 /  8 / 16795
    M4             1898889        690651           36.37%            12 /  1 / 29517
    M5             1825185        577941           31.66%             1 /  7 / 6641
    M6             1658376        470802           28.39%            13 /  1 / 32181
    M7             2379866        416391           17.50%             1 /  6 / 7040
    Total         11724236       3692045           31.49%            37 / 24 / 113622
    [INFO GRT-0018] Total wirelength: 2367334 um

.. list-table::
   :header-rows: 1

   * - After the tree stage
     - r18 (scratch, 80 um spine)
     - r20 (scratch)
   * - Long-wire buffers
     - 15,410
     - 12,038
   * - Hold buffers
     - 11,712
     - 8,566
   * - Setup at SS (ps)
     - -2,047.2
     - -529.0
   * - Hold at SS / FF (ps)
     - -73.0 / -84.5
     - +5.5 / -5.7
   * - Area
     - 84,682 um2
     - 83,734 um2
   * - Probe overflow
     - 321,818
     - 113,622
   * - Probe wire length
     - 3.01 m
     - 2.37 m

The overflow that remains lies in the spine along the banks' lower edge, where their pins are
(``runs/burin_bm_congestion_r20.png``, ``flow/congestion_map.py`` with 2 um bins, of the 20,000 bins the report
lists). ``scripts/scan_flush.tcl`` on this tree's database, with the bank's final netlist in each bank and Verilator
as the simulator, passed::

    SCAN FLUSH PASS: 21 chains, lengths 896 897 897 897 896 897 897 897 896 897 897 897 896 897 897 897 4810 4811 4811 4811 66, parity tiiitiiitiiitiiitiiit (i inverted, t true), 33657 flops, 33915 cycles (191 s)

The flow's global route (50 congestion iterations, ``flow/grt.tcl``, six threads) was started on this database.
It reached its 19th extra iteration in about 95 minutes, sharing the machine with runs r22 and r23, and was stopped
unfinished to free the machine at the end of the session. The router does not print the overflow between its
iterations, so its state when stopped is not known.
