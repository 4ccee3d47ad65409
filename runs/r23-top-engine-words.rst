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
