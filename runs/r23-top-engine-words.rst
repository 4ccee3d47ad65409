Run r23: the top placed with the engine words registered on their way to the middle
===================================================================================

Run r22 (``runs/r22-top-status-registers.rst``) left two families, both on the AHB engine reads. Commit ef436f1 gives
each write engine its own field register, loaded with the access, and registers each engine's word once more before
the OR of the two. An access through an engine now waits three cycles more than before this series. ``make bench``
passed 12 of 12 and ``make xcheck`` passed. The top synthesized to 64,741 cells.

``make place-burin_bm`` (eight threads, RTL and flow of commit ef436f1) took 47 minutes. Global placement ended at
iteration 1,787. Setup repair started from -442.6 ps on 1,747 endpoints and ended at -84.0 ps on 266::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -442.609 |   -56855.8 |  -204923.0 |   1747 | u_write_engine_rx.descriptor_credit\[5\]$_SDFF_PN0_/D
    final |      53 |    1062 |       59 |      1 |    38 |    +0.0% |  -84.011 |   -27230.9 |    -4225.0 |    266 | u_bank3/wr0_data[248]

The final report, after the second legalization::

    worst slack max -257.3
    tns max -5412.3
    worst slack min -15.7
    Design area 80095 um^2 59% utilization.
    threshold voltage cells: L 73254 R 2171 SL 855

.. list-table::
   :header-rows: 1

   * - Placement
     - r22
     - r23
   * - WNS (ps)
     - -542.6
     - -257.3
   * - WNS at the end of setup repair (ps)
     - -359.6
     - -84.0
   * - TNS (ns)
     - -5.4
     - -5.4
   * - Hold (ps)
     - -16.0
     - -15.7
   * - Area
     - 80,144 um2, 59%
     - 80,095 um2, 59%
   * - SLVT cells
     - 587
     - 855

The families in the final database (``runs/r19-families.tcl``), worst first:

.. list-table::
   :header-rows: 1

   * - Family
     - Worst (ps)
     - Cause
   * - ``u_ahb_core.returned``
     - -257.3
     - the west word's second register stayed beside the first at the top of the west column, and the OR sits at
       the top of the east one, so the word crosses the die and comes down in one cycle
   * - bank write data (``u_bank3/wr0_data``, ``u_bank0/wr1_data``)
     - -84.0, -59.7
     - the spine's write-data registers sit at the edge columns, about 300 um from the bank pins
   * - output stages, DMA read data
     - -36.2 to -22.4
     - return FIFO pop to the output stage's entries
   * - ``lntx_valid``, allocator, counters
     - -32.2 to -18.5
     -

A register with one input net and one output net costs the same wire length anywhere between its ends, so the placer
does not move the second register to the middle by itself, and its timing-driven weights did not do so either (run
r20). The engine words need their last register placed by a rule, or a two-cycle path with an assertion that the
word is steady, which is the next RTL or floorplan step. The second legalization took the worst path from -84.0 to
-257.3 ps. The picture is ``runs/burin_bm_place_r23.png``.

Run r25: a second repair after the second legalization
------------------------------------------------------

The second legalization undoes part of the setup repair before it. Run r25 applied the steps that commit f8ffb0f adds
to the top's placement stage (``repair_after_legalization``: estimate, repair every failing endpoint, legalize) to
r23's ``3_place.odb`` at eight threads, outside ``make``, with the rest of the stage's checks and reports. The
steps before it are r23's own, so this is the database that the committed placement stage should give, but a clean
``make place-burin_bm`` with these scripts has not been run. The pass took 429 s::

    worst slack max -8.2
    tns max -49.5
    worst slack min -15.7
    Design area 80098 um^2 59% utilization.
    threshold voltage cells: L 73164 R 2113 SL 960

The worst path is still the engine word, now at -8.2 ps: one unbuffered wire of about 355 um from the west top to
the east top takes 423 ps of it. The path from ``rst_n`` to the core-reset registers (a 943 ps bound) meets with
583.1 ps to spare. A first trial of the same pass at four threads on the same database gave the same figures. The top
is within the bound of about -47 ps set for placed timing (scan flops, clock gates, OCV and uncertainty in, ideal
clocks), as the bank has been since run r12 (+45.5 ps).

Clock tree of r23 in a scratch folder
-------------------------------------

r23's ``3_place.odb`` (before the second repair) went through ``flow/stitch.tcl`` and ``flow/cts.tcl`` of commit
a6d45fd (chains cut again by clock leaf, detailed improvement after the split, splits every 80 um, repair of every
endpoint) at six threads, outside ``make``, in 17 minutes::

    cts: scan chains by clock leaf, lengths 4818 4819 4818 4819 66, links between leaves 14803 before and 1283 after, 122 link buffers removed
    [INFO RSZ-0038] Inserted 6705 buffers in 3522 nets.
    [INFO RSZ-0046] Found 3459 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7479 hold buffers.
    worst slack max SS -143.4
    worst slack min SS 5.8
    worst slack max FF 30.8
    worst slack min FF 0.2
    tns max -283.4
    Design area 82684 um^2 61% utilization.

Hold is met at both corners after the tree for the first time at the top, and setup at SS misses by 143.4 ps with
TNS -283 ps.

The same five-iteration probe as in runs r18 and r20 then read::

    M2             1480426        496061           33.51%             3 /  2 / 1235
    M3             2481274        888094           35.79%             1 /  8 / 3834
    M4             1898889        623798           32.85%             9 /  1 / 11194
    M5             1825185        518566           28.41%             1 /  4 / 1477
    M6             1658376        379150           22.86%             8 /  1 / 12272
    M7             2379866        337053           14.16%             1 /  3 / 1027
    Total         11724016       3242722           27.66%            23 / 19 / 31039
    [INFO GRT-0018] Total wirelength: 2085216 um

.. list-table::
   :header-rows: 1

   * - Probe after the tree stage
     - r18
     - r20
     - r23
   * - Overflow
     - 321,818
     - 113,622
     - 31,039
   * - Wire length
     - 3.01 m
     - 2.37 m
     - 2.09 m
   * - Long-wire buffers
     - 15,410
     - 12,038
     - 6,705
   * - Hold buffers
     - 11,712
     - 8,566
     - 7,479

The overflow left lies along the banks' lower edge and in the spine below it (``runs/burin_bm_congestion_r23.png``,
2 um bins, 9,878 bins listed). The flow's global route (50 congestion iterations) was started on this database at
the end of the session and had not finished when this record was written.
