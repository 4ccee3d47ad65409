Run r02: bank through placement
===============================

The bank was taken through synthesis, floorplan, scan flop swap, power grid and placement with ``make place-bm_bank``
(8 threads, commit b044303 RTL). The flow took about six minutes. Timing is at SS with ideal clocks, 5% OCV on cells
and nets, 10% on the macros and 28 ps of setup uncertainty.

Sizing. The two macro stacks and the south band fix the height at 205.26 um, rounded up to 768 rows (207.36 um). At
52% of cells, taps and macros over the core the width came out at 78.30 um, which leaves a central column of
44.86 um between the 16.72 um stacks.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Core (um)
     - Utilization
     - WNS / TNS (ps)
     - Hold, ideal clock (ps)
   * - stand-in netlist, 21,086 cells
     - 81.92 x 207.36
     - 52.9%
     - +94.1 / 0
     - -16.9
   * - real RTL, first cut
     - 76.95 x 207.36
     - 52.9%
     - +30.7 / 0
     - -17.6
   * - real RTL, widened
     - 78.30 x 207.36
     - 51.9%
     - +30.4 / 0
     - -11.0

The first cut was 0.9 points over the target because the taps and end caps (183 um2) had not been counted, so the
core was widened. Lines from the last run::

    floorplan: core 78.30 x 207.36 um, cells 2300 um2, macros 6133 um2, utilization 51.9%
    scan: 3587 flops swapped, 32 clock gates opened to scan_en, 0 plain flops left
    [INFO PSM-0040] All shapes on net VDD are connected.
    worst slack max 30.4
    worst slack min -11.0
    Design area 8715 um^2 54% utilization.
    threshold voltage cells: L 18042 R 89
    check_floorplan: PASS

The worst setup path starts at ``rst_n`` (566 ps of input delay, the top's share of the cycle) and fans out through
three buffers to the synchronous resets. No SLVT cell is used. The picture (``bm_bank_place.png``) shows the logic
packed into the band and the lower half of the column. Half 1's write data sits lower than the plan intended, which
the clock tree and routing runs must judge.

Not checked: hold after a clock tree, routing, extraction. Scan chains are not stitched yet.
