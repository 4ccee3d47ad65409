Run r32: the top's repairs on its global routes, and two detailed routes that were stopped
==========================================================================================

The closing note of run r30 asked for the top's slew, clock-leaf and hold repairs to move ahead of its detailed route,
so that the top is routed once. This run adds that stage (``flow/grt_repair.tcl``, commit 1dbf6ef) and starts it from
run r29's global route (``5_grt.odb``, unchanged since r29). Every flow stage ran at eight threads. The calibration
probes ran at four threads in a scratch folder on r29's global route, its routed database and its extracted SPEF.

Calibration of the global-route estimate
----------------------------------------

On r29, timing on global routes read -61.5 ps of setup at SS with 944 slew misses, and the extracted route -249.4 ps
with 1,497 pins over the slew limit. The probes compared the two on the same nets (design review S18).

.. list-table::
   :header-rows: 1

   * - Nets (extracted over estimated)
     - Routed over global length
     - Wire capacitance
     - Resistance
   * - 117 nets of the 30 worst setup paths
     - 0.931
     - 1.254
     - 1.32
   * - 50 worst slew nets
     - 0.952
     - 1.171
     - 1.03
   * - 892 sampled nets over 20 um
     - 0.930
     - 1.142
     - 1.12

The routed wires are shorter than the global ones (1,658,035 um against 1,853,478 um), so detours are not the cause.
A fit of wire capacitance and resistance against routed length by layer, over 2,169 nets, gave capacitance factors of
1.27, 1.29 and 1.44 on the horizontal layers M2, M4 and M6 and about 1.0 on the vertical ones, and resistance factors of
0.92, 0.92, 1.51, 0.76, 1.72 and 0.63 on M2 to M7. The routed vias (1,316,857 against 951,513 in the global route)
account for part of the resistance. With the factors on the platform's values, the global route read -221.2 ps
(TNS -162.2 ns) and 1,694 slew misses. A setup margin of 20 ps then covered 99.9% of the endpoints that fail once
extracted, and a slew margin of 20% covered 99.6% of the slew misses. The factors are fitted and tested on the same
layout.

The stage
---------

The stage times the calibrated estimate, swaps thresholds for setup, inserts slew buffers and clock-leaf splits, then
hold delay cells, in batches. Each batch goes in on placement parasitics, is legalized with every other cell locked,
and is routed by one incremental global route capped at five congestion iterations. The first attempt stopped on
EST-0104: ``insert_buffer`` refuses parasitics that the swaps had left stale, and on global-route parasitics it
would have rerouted its nets at once. The cells connected directly (tie cells, clock leaves) go last in each batch
for the same reason.

.. list-table::
   :header-rows: 1

   * - Step (final attempt)
     - Cells
     - Setup at SS (ps)
     - Hold at SS and FF (ps)
   * - before
     -
     - -221.2
     - -14.8 and -49.2
   * - setup swaps
     - 6,823 to SLVT
     -
     -
   * - slew and clock leaves (1,866 nets over 256 ps, 54 leaves over 48 ps)
     - 1,946
     - -167.4
     - -24.1 and -61.9
   * - second slew step (450 nets)
     - 486
     - -167.4
     - -24.1 and -61.9
   * - hold swaps, then hold round 1 (1,321 endpoints within 16 ps, 43 mended on the path)
     - 1,430 to RVT, 1,295
     - -167.4
     - -4.2 and -40.3
   * - hold round 2 (1,003 endpoints, 78 left for want of setup room)
     - 901
     - -167.4
     - +13.2 and -33.2

The stage ended with 48 slew and capacitance misses against the Liberty limit, with no overflow reported, in about 25
minutes. On an earlier attempt's database, whose setup stood at the same -167.4 ps, the worst setup path left is the allocator's ``bank_count`` into a clock gate's enable (-167.5 ps): about 800 ps of
SLVT logic, with the gate clocked 237 ps before the launching register. 1,377 endpoints fail, 705 of them from the
spine into the DMA read output stage and 260 into the link transmit output stage.

The detailed routes
-------------------

Both routes started from the stage's database with the top's settings and were stopped in their first pass.

.. list-table::
   :header-rows: 1

   * - First router pass, violations at
     - r29 (no repair)
     - r32, with hold cells (4,682 cells)
     - r32, hold rounds left out (2,486 cells)
   * - 20% of tiles
     - 7,456
     - 55,471
     - 54,202
   * - 30% of tiles
     - 18,264
     - 135,739
     - 135,988
   * - 70% of tiles
     -
     - 277,725 (43 minutes)
     -

The new cells lie next to their loads (hold cells 0.3 um from theirs at the median, slew buffers 46.8 um from their
farthest load), and most of them sit in the spine's band (86% of the 4,140 cells of an earlier attempt lie between
50 and 100 um up, where each 50 um square already holds 5,000 to 6,000 cells). The guides of nets that the stage did
not touch are unchanged. The hold cells are not the cause, since the route without them counted the same. What in
the slew buffers and clock leaves, or in the incremental global route of their nets, makes the router's first pass
seven times worse was not found.

A third probe ran the stage in a scratch folder with one full global route at its end (``grt_repair_reroute``), to
see whether the incremental routes had hidden overflow. The full route of the repaired netlist needed 23 extra
iterations to clear its overflow, against 9 for r29's netlist. It then ended without overflow, but with setup at
-785.6 ps at SS and -393.1 ps at FF and hold at -47.5 ps at FF on the calibrated estimate. The new cells therefore
overflow the spine, and the incremental routes, which reported no overflow, did not show it. This probe's database was
not detail-routed.

Outcome
-------

The top's configuration turns the stage off (``grt_cell_repair 0``, commit 3637472), so the stage copies the global
route and r29's route stands for the committed flow. The calibration and the stage stay for the next attempt, which
needs more routing room in the spine first. The bank's ECO ran again on the new shared procedures, in a copy of
the bank's build folder, and its ``5_eco1.odb`` and ``5_eco.odb`` came out byte for byte as before.
