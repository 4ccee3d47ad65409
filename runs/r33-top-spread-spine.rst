Run r33: the top placed at a lower density, with its banks clocked later
=========================================================================

Run r32 left the top with a spine whose repaired netlist overflowed, and with hold misses from the banks into the
spine. This run takes the top again from its synthesis (the configuration changed, the netlist did not) through
``make`` with two changes, each from a probe on run r29's layout. Every flow stage ran at eight threads; the probes
ran at two to eight threads in scratch folders.

Probes on r29
-------------

**Cell area by row band.** ``runs/r33-row-density.tcl`` sums the cell area in 10 um bands of rows, in the spine
(x 59 to 411 um) and in the two edge columns. On r29's tree the spine's bands read:

.. list-table::
   :header-rows: 1

   * - Rows (um up)
     - 0 to 40
     - 40 to 50
     - 50 to 60
     - 60 to 70
     - 70 to 80
   * - r29, after the tree
     - under 2%
     - 7%
     - 46%
     - 60%
     - 76%

The cells gather under the banks' pins (the banks' lower edge is at 81 um) and leave the spine's lower half empty.
The detailed route's violations lie in that band (r29's marker picture), and run r32's repair cells went into it.
The placer's target density was 0.55, and the band reached 1.38 times that after the tree.

**A route with the swaps alone.** Run r32's repaired database (without hold cells) changed 7,473 cells' thresholds
and added 2,432 cells. The swaps alone, put on r29's global route (``swapMaster`` on each instance), gave a first
router pass with 7,456 violations at 20% of its tiles, the same count as r29's own route. The probe was stopped
there. The threshold swaps therefore do not cause r32's sevenfold count; it comes with the new cells and the
incremental routes of their nets.

**The crossings, timed flat.** ``runs/r33-crossings.tcl`` counts endpoints by slack on the paths through the banks'
pins, on run r30's final top and bank (r29's route) timed flat.

.. list-table::
   :header-rows: 1

   * - Paths, endpoints below
     - 0 ps
     - 20 ps
     - 40 ps
     - 60 ps
     - 100 ps
   * - setup at SS, banks to top
     - 21
     - 39
     - 54
     - 73
     - 100
   * - setup at SS, top to banks
     - 1,217
     - 1,541
     - 1,832
     - 2,156
     - 2,858
   * - hold at SS, banks to top
     - 593
     - 1,617
     - 2,389
     - 2,840
     - 3,311
   * - hold at FF, banks to top
     - 1,261
     - 2,413
     - 2,963
     - 3,336
     - 4,634
   * - hold at FF, top to banks
     - 0
     - 0
     - 0
     - 1
     - 269

The worst paths: setup -205.0 ps from ``bank_link_wr_index[7]`` into ``u_bank3``'s link queue, -40.7 ps from
``u_bank1``'s ``rd1_rvalid`` into the link read engine; hold -26.1 ps at SS (``u_bank2``'s read data into a return
FIFO) and -35.6 ps at FF (``u_bank1``'s free count). Flat timing of the same layout (r30) puts the banks' registers
at a mean clock arrival of 524.2 to 546.7 ps at SS against the top's 562.3 ps, 25.7 ps ahead on average.

The two changes
---------------

- ``place_density`` 0.55 to 0.40 (``flow/burin_bm.cfg.tcl``), so that the band's peak after the tree comes nearer
  0.55.
- ``block_clock_advance`` 264 to 224 ps (``flow/burin_bm.backend.cfg.tcl``): 26 ps to balance the banks' registers
  with the top's, and 14 ps more towards the crossings that miss more.

Placement
---------

Global placement converged in its routability mode after 3,023 iterations (inflation +2.73%, against a minimum
feasible density of 0.23). The stage took 50 minutes (r29: 84).

.. list-table::
   :header-rows: 1

   * - Figure
     - r29
     - r33
   * - Worst setup slack at SS, placed
     - -46.7 ps
     - +0.2 ps
   * - TNS, placed
     - -2,165.5 ps
     - 0
   * - Worst hold slack, placed
     - -15.4 ps
     - -15.8 ps
   * - Cell area, placed
     - 80,186 um2, 59%
     - 80,135 um2, 59%
   * - Cells by threshold voltage, placed
     - L 73,957, R 2,272, SL 1,071
     - L 74,277, R 2,136, SL 552

The spine's bands on the legal placement read 19%, 32%, 35%, 37% and 41% from 30 to 80 um up.

Scan chains and clock tree
--------------------------

The stitch stage gave the same five chain lengths as r29 (4,818, 4,819, 4,818, 4,819 and 66).

.. list-table::
   :header-rows: 1

   * - Figure after the tree
     - r29
     - r33
   * - Worst setup slack at SS
     - -56.6 ps
     - -52.5 ps
   * - TNS at SS
     - -2.65 ns
     - -1.17 ns
   * - Worst hold slack, SS and FF
     - +7.4 and +4.7 ps
     - +5.2 and +4.7 ps
   * - Hold buffers
     - 7,841
     - 5,387
   * - Cell area
     - 82,837 um2, 61%
     - 82,670 um2, 61%
   * - Mean register clock arrival, SS and FF
     - 517.5 and 276.2 ps
     - 437.7 and 233.2 ps
   * - Link transmit gate, enable and output slack at SS
     - -74.6 and -63.1 ps
     - -112.7 and -95.0 ps
   * - Spine bands 50 to 60, 60 to 70 and 70 to 80 um up
     - 46%, 60%, 76%
     - 43%, 48%, 62%

The banks' clock pins were clocked at 228.0, 222.1, 221.9 and 206.2 ps, aimed at 221.9 ps. The band under the banks
still reads 62%: the placer's target grew by 1.55 times there, more than the 1.38 of r29.

Global route and its repairs
----------------------------

The global route ended without overflow after eight extra congestion iterations (r29: nine), in 20 minutes.

.. list-table::
   :header-rows: 1

   * - Figure on global-route parasitics (platform values), before repair
     - r29
     - r33
   * - Worst setup slack at SS
     - -61.5 ps
     - -62.4 ps
   * - TNS at SS
     - -12.1 ns
     - -17.2 ns
   * - Worst hold slack at SS and FF
     - -16.4 and -18.6 ps
     - -0.8 and -22.2 ps
   * - Slew and capacitance misses
     - 944
     - 733
   * - Wire length
     - 1,853,478 um
     - 1,842,175 um

The repairs on global routes (``grt_cell_repair`` 1 again, calibrated estimate) took four minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Setup at SS (ps)
     - Hold at SS and FF (ps)
   * - before
     -
     - -238.9
     - -17.8 and -66.8
   * - setup swaps
     - 5,498 to SLVT
     -
     -
   * - slew and clock leaves (1,779 nets over 256 ps, 103 leaves over 48 ps)
     - 1,916
     - -176.9
     - -25.3 and -61.3
   * - second slew step (319 nets)
     - 374
     - -176.9
     - -25.3 and -61.3
   * - hold swaps, then round 1 (1,141 endpoints within 16 ps, 35 mended on the path, 111 left for want of setup
       room)
     - 906 to RVT, 1,006
     - -176.9
     - +16.1 and -22.3
   * - hold round 2 (1,000 endpoints, 146 left)
     - 830
     - -176.9
     - +16.1 and -15.9

It left 35 slew and capacitance misses and an SLVT share of 7.2%. The hold endpoints left without a delay cell are
the link receive port's ``pin_beat`` registers, whose setup slack (34 to 60 ps) is below the 60 ps that a delay cell
needs (``eco_hold_setup_room``); the second round listed them at up to -7.9 ps. Which endpoint holds the -15.9 ps at
FF left after it was not looked up.

The bank from a clean checkout
------------------------------

The clean clone that run r30 started (its synthesis through its detailed route, commits 9fdc18e and d8f5bef) was
pulled to commit 168faf1, and ``make final-bm_bank views-bm_bank`` ran in an empty environment (``env -i``, its own
``build/``). The route stage's script had changed since (it reads the new ``5_grt_repair.odb``, which at the bank is
a copy of the global route), so the bank was routed again (0 violations), then took its two ECO rounds, fill,
extraction, GDS and its routed views, at eight threads beside the top's placement.

Against ``build/bm_bank`` (run r26's sign-off, the same stages): the final DEF, the final netlist, the three SPEF
files (headers aside), the LEF and the three Liberty views are byte for byte the same, and the GDS differs only in the
date stamps of its library and structure records (126 records). The ECO logs read the same figures.

``signoff run signoff/bm_bank.toml -j 4`` then ran on that build from a second clean clone placed beside the
working copy (commit 98073e3, the same bank inputs), where the command finds the lock that it compares. Run from the
first clone's folder, its lock check found no lock and read N/A, so that attempt was stopped. The run gave SIGNOFF PASS, 28 checks, setup +17.6 ps and
hold +4.4 ps, as r26.

The second clone then built the top with ``make grt-burin_bm`` (commit 619dc65) in an empty environment. Its
synthesized netlist, stitched, tree and global-route databases came out byte for byte as those of ``build/`` in
this run, although the bank's placed Liberty views, which the top reads up to its placement, differ from
``build/``'s in a few values (a clock pin's capacitance 4,320.2124 against 4,320.2095 fF, and some delays), as the
bank's placed database differs in two cells' orientation (run r30). Its repairs, detailed route, GDS and sign-off
runs are still to come.

Detailed routes
---------------

The first detailed route started from the repaired database with the top's settings. Its first pass counted 43,696
violations at 20% of its tiles, 108,123 at 30% and 152,427 at 40%, against 7,456 and 18,264 for r29 at 20% and 30%,
as in run r32. It was stopped after 16 minutes, the top's configuration turned the repairs off again (commit 619dc65,
``grt_cell_repair 0``), and ``make route-burin_bm`` routed the unrepaired global route:

.. list-table::
   :header-rows: 1

   * - Violations after pass (the router's count at 100% of each pass)
     - r29
     - r33
   * - first pass (iteration 0); at 20% and 30% of its tiles
     - 50,082; 7,456 and 18,264
     - 48,546 (32 min 51 s); 6,738 and 15,653
   * - 2
     - 31,620
     - 18,015 (41 min 44 s)
   * - 3
     - 32,060
     - 17,516 (24 min 51 s)
   * - 4
     - 8,809
     - 1,658 (9 min 51 s)

The route took 1 h 49 min at eight threads (r29: 2 h 17 min), with a peak of 28.3 GB. Of its 1,658 markers, 623 are
end-of-line keep-outs, 364 shorts, 279 metal spacings, 153 cut spacings and 125 end-of-line spacings; 501 lie on M4,
453 on M2 and 449 on M3. All but 14 lie between 40 and 80 um up, in the spine's band under the banks, and 1,289 of
them in two stretches, x 150 to 200 um and 300 to 350 um (``runs/burin_bm_route_markers_r33.png``, 2 um a pixel).
Wire length is 1,645,820 um with 1,288,213 vias (r29: 1,658,035 um and 1,316,857).

``make final-burin_bm`` (the ECO skipped, as in r30) then took the route through fill, extraction and GDS
(``runs/burin_bm_final_r33.png``). The final stage's own timing, without any repair after the tree:

.. list-table::
   :header-rows: 1

   * - Figure, extracted
     - r29 (r30's final)
     - r33
   * - Worst setup slack at SS
     - -249.4 ps
     - -250.7 ps (a return FIFO's pop register to the DMA read output stage)
   * - TNS at SS
     - -133.7 ns
     - -182.4 ns
   * - Worst hold slack at SS and FF
     - -10.9 and -29.4 ps
     - -17.0 and -35.5 ps
   * - Hold TNS
     - -7.7 ns
     - -3.5 ns
   * - Cell area
     - 82,837 um2, 61%
     - 82,670 um2, 61%

The worst hold path at FF runs from ``u_bank2``'s ``link_rd0_rnext[9]`` into a spine register whose clock leaf
(``clkbuf_leaf_256_clk_regs``, 49.5 ps behind a 47.5 fF wire buffer) reaches it at 338.4 ps, about 105 ps after the
top's mean register arrival at FF; the bank's pin is clocked at 124.0 ps. So that miss comes from a late leaf, not
from the banks' advance. No sign-off run has been made on this layout.

Timed flat (``scripts/flat_timing.tcl`` on both levels' final netlists and SPEF), the route reads setup -250.7 ps at
SS (TNS -197.2 ns), hold -17.0 ps at SS (TNS -0.3 ns) and -41.5 ps at FF (TNS -5.2 ns), against -249.4, -26.1 and
-35.6 ps on r29's route (hold TNS -4.7 and -15.4 ns). The top's registers reach a mean clock arrival of 484.6 ps at
SS, the banks' 477.4 to 500.0 ps (487.8 ps on average, 3.2 ps behind the top's; on r29's route 25.7 ps ahead).

Why the repaired database routes so badly
-----------------------------------------

Two probes ran on the repaired database in scratch folders while the route above ran.

- **A full global route of the repaired netlist** (``grt_repair_reroute``'s commands on the stage's output, four
  threads). It ended without overflow after nine extra congestion iterations, against 23 for r32's repaired netlist
  on r29's placement, with setup at -173.8 ps at SS, hold +5.2 ps at SS and -17.5 ps at FF on the calibrated
  estimate, and 1,928,793 um of wire (1,842,175 um before the repairs). On the spread placement the repaired netlist
  therefore fits the spine once it is routed as a whole.
- **The incremental route.** ``global_route -start_incremental`` in a session that read the global route from the
  database initializes the router's grid and nets but, as far as OpenROAD's source (``GlobalRouter::startIncremental``
  and ``initFastRoute``) shows, loads no usage from the saved guides. The new cells' nets are then routed as on an
  empty grid, which would explain why every incremental route reported no overflow. A probe that routed every net
  again in the repair session before the repairs (so that the incremental routes see the others' usage) was stopped
  for memory before its repairs ended; its own full route ended after eight extra iterations with setup at -208.2 ps
  (calibrated), against -238.9 ps read from the loaded guides.

**A detailed route of the fully rerouted database.** The router's first pass on the probe's full route above
counted 8,765 violations at 20% of its tiles and 20,782 at 30%, against 6,738 and 15,653 for r33's route without
repairs and 43,696 and 108,123 on the incremental guides. It was stopped there to keep memory for the other runs.
With the full route, the repaired netlist therefore routes about as the unrepaired one does (a third more first-pass
violations for 4,126 more cells and 4.7% more wire). The top now takes the repairs and a full global route after them
(``grt_cell_repair`` 1 and ``grt_repair_reroute`` 1, committed with this record).

**The stage with its full route.** ``make build/burin_bm/5_grt_repair.odb`` then ran that stage at eight threads (34
minutes). Its repairs came out as above (4,126 cells, hold +16.1 ps at SS and -15.9 ps at FF before the full route),
and its full route ended without overflow after nine extra iterations, with 1,933,992 um of wire (the probe's:
1,928,793 um). But it read setup -352.7 ps at SS on the calibrated estimate, against the probe's -173.8 ps, with
hold +12.1 ps at SS and -12.1 ps at FF and 379 slew and capacitance misses. Its route put less wire on M6 and M7
(465,616 and 266,032 against the probe's 497,731 and 292,912 of demand). The probe ran at four threads in a fresh
session that had timed the incremental guides just before; the stage at eight, after its hold rounds. Why the two
routes differ was not found. The database is kept in ``build/``; no detailed route has run on it.
