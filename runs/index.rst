Runs
====

Timing is at SS with 5% OCV on cells and nets, 10% on the macros and 28 ps of setup uncertainty, with ideal clocks
until a clock tree is built. Hold is the worst hold slack at that stage. Overflow and DRC counts come from global and
detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - both
     - synthesis at three queue depths
     -
     -
     -
     -
     -
     - 16,422 and 61,698 cells at depth 4
     - ``r01-queue-depth.rst``
   * - r02
     - ``bm_bank``
     - placement
     - +30.4
     - 0
     - -11.0
     - not run
     - not run
     - 8,715 um2, 54%
     - ``r02-bank-place.rst``
   * - r03
     - both
     - RTL: bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - ``r03-function.rst``
   * - r04
     - ``burin_bm``
     - placement
     - -437.1
     - -377,028
     - -16.0
     - not run
     - not run
     - 79,504 um2, 79%
     - ``r04-top-place.rst``
   * - r05
     - ``burin_bm``
     - placement, four attempts
     - not reached
     -
     -
     - not run
     - not run
     -
     - ``r05-top-timing.rst``
   * - r06
     - ``bm_bank``
     - detailed route and extraction, no hold ECO
     - -34.1
     - -59.2
     - -16.5 (FF)
     - 0
     - 2
     - 9,496 um2, 58%
     - ``r06-bank-route.rst``
   * - r07
     - ``bm_bank``
     - first sign-off run (r06's database)
     - -34.1
     - -264.4
     - +5.8
     - 0
     - 2
     - 16,858 um2 die
     - ``r07-bank-signoff.rst``
   * - r08
     - ``bm_bank``
     - GDS, with the threshold-swap ECO
     - +3.1
     - 0
     - -2.4 (FF)
     - 0
     - 0
     - 9,533 um2, 59%
     - ``r08-bank-second-route.rst``
   * - r09
     - ``bm_bank``
     - sign-off run (r08's database)
     - +10.3
     - 0
     - -2.4
     - 0
     - 0
     - 16,858 um2 die
     - ``r08-bank-second-route.rst``
   * - r10
     - ``bm_bank``
     - global route, stopped on overflow
     - +7.9 (clock tree)
     -
     - +19.5 (FF)
     - not cleared
     - not run
     - 8,800 um2 placed
     - ``r10-bank-wire-length.rst``
   * - r11
     - ``burin_bm``
     - placement and scan stitching
     - -1,100.0
     - -688,182
     - -13.1
     - not run
     - not run
     - 80,053 um2, 79%
     - ``r11-top-place-cts.rst``
   * - r12
     - ``bm_bank``
     - GDS and sign-off run, two-round cell ECO
     - +17.6
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 9,981 um2, 61%
     - ``r12-bank-clean-build.rst``
   * - r13
     - ``burin_bm``
     - placement, RTL of a side branch (not merged)
     - -2,550.0
     - -919,015
     - -16.2
     - not run
     - not run
     - 81,150 um2, 80%
     - ``r13-top-timing-rtl.rst``
   * - r14
     - ``burin_bm``
     - clock tree; global route stopped (overflow)
     - -1,072.0 (placed)
     - -633,337 (placed)
     - -75.6 (after the tree)
     - 596,664 (probe)
     - not run
     - 83,293 um2, 82%
     - ``r14-top-first-pass.rst``
   * - r15
     - ``burin_bm``
     - global placement with placement regions, stopped unconverged (not merged)
     - not reached
     -
     -
     - not run
     - not run
     -
     - ``r15-top-regions.rst``
   * - r16
     - ``burin_bm``
     - placement and global-route probe, three outlines
     - -1,048.1 to -1,681.7 (wirelength-driven)
     -
     - not timed
     - 56,826 to 106,810 (listed bins)
     - not run
     - 57% to 77% at floorplan
     - ``r16-spine-probe.rst``
   * - r17
     - ``burin_bm``
     - placement and global-route probe, 80 um spine, routability mode
     - not timed (wirelength-driven)
     -
     - not timed
     - 82,882 (probe, no clock tree)
     - not run
     - 22% of the free core at placement
     - ``r17-routability-probe.rst``
   * - r18
     - ``burin_bm``
     - placement on the 79.92 um spine; clock tree and global-route probes on the 80 um spine (scratch)
     - -2,524.0 (placed)
     - -1,449,724 (placed)
     - -84.5 (FF, after the tree)
     - 5,147 before the tree, 321,818 after it (probes)
     - not run
     - 80,799 um2, 59%
     - ``r18-top-wide-spine.rst``
   * - r19
     - ``burin_bm``
     - placement, counters and AHB core made local (RTL of commit 24b3b46)
     - -581.7
     - -351,061
     - -16.0
     - not run
     - not run
     - 80,380 um2, 59%
     - ``r19-top-local-counters.rst``
   * - r20
     - ``burin_bm``
     - placement (RTL of commit 78cf11c); clock tree and global-route probe in a scratch folder
     - -779.5 (placed), -529.0 (after the tree)
     - -119,740 (placed)
     - +5.5 (SS), -5.7 (FF), after the tree
     - 113,622 (probe after the tree)
     - not run
     - 80,596 um2, 59% (placed); 83,734 um2 after the tree
     - ``r20-top-reset-stages.rst``
   * - r21
     - ``burin_bm``
     - placement of commit 4af0eb6 with full setup repair (scratch), stopped in global placement, superseded by r22
     - not reached
     -
     -
     - not run
     - not run
     -
     - ``r22-top-status-registers.rst``
   * - r22
     - ``burin_bm``
     - placement, status reads registered per direction, setup repair on every endpoint (commit c15b649)
     - -542.6
     - -5,449
     - -16.0
     - not run
     - not run
     - 80,144 um2, 59%
     - ``r22-top-status-registers.rst``
   * - r24
     - ``burin_bm``
     - clock tree and global-route probe on r18's stitched placement, three trials (scratch)
     - -1,861.9 (after the tree)
     - -1,545,852 (after the tree)
     - -53.4 (SS, after the tree)
     - 106,351 (probe, r18: 321,818)
     - not run
     - 83,954 um2, 62%
     - ``r24-cts-demand.rst``
   * - r23
     - ``burin_bm``
     - placement, engine words registered on their way to the middle (commit ef436f1); clock tree and probe in a
       scratch folder
     - -257.3 (placed), -143.4 (after the tree)
     - -5,412 (placed), -283 (after the tree)
     - +5.8 (SS), +0.2 (FF), after the tree
     - 31,039 (probe after the tree)
     - not run
     - 80,095 um2, 59%
     - ``r23-top-engine-words.rst``
   * - r25
     - ``burin_bm``
     - second repair and legalization on r23's placement (the committed placement stage's last steps, outside
       ``make``)
     - -8.2
     - -49.5
     - -15.7
     - not run
     - not run
     - 80,098 um2, 59%
     - ``r23-top-engine-words.rst``
   * - r26
     - both
     - bank rebuilt by ``make`` to its views and signed off again; top through ``make`` from synthesis to global route
       (flow of commit c7ea6bf), detailed route in a scratch folder
     - -8.2 (placed), -144.1 (after the tree), -370.4 (global route, after its repair)
     - -49.5 (placed), -429.7 (after the tree), -131,493 (global route)
     - +5.1 (SS), -3.6 (FF), after the tree
     - 0 (flow's global route)
     - 16,248 after the second of 20 passes (scratch, unfinished)
     - 82,709 um2, 61% (after the tree)
     - ``r26-top-route.rst``
   * - r27
     - top
     - detailed route capped at four passes, no ECO, fill and GDS (``make``, flow of commit 0baa8bc); whole sign-off
       run; flat timing, scan flush and physical targets
     - -356.2 (routed, through the bank's views)
     - -266,717
     - -58.0 (SS), -68.1 (FF); flat -68.4 (SS), -74.5 (FF), first read as -135.3 and -128.8 without the banks'
       parasitics on boundary nets
     - 0 (r26's global route)
     - 2,781
     - 83,705 um2, 62%
     - ``r27-top-first-gds.rst``
   * - r28
     - both
     - bank rebuilt by ``make`` (final netlist as r26's); top through ``make`` from its floorplan into the global-route
       stage, stopped during its setup repair (flow of commits 46138f8 and d660dc4); placement probe with cells moved
       off the banks
     - -299.9 (placed; probe -0.7), -369.4 (after the tree), -535.9 (global route, before repair)
     - -328.1 (placed; probe -1.3), -10,066 (after the tree), -372,316 (global route, after slew repair)
     - +5.5 (SS), +4.8 (FF), after the tree
     - 0 (global route)
     - not run
     - 82,752 um2, 61% (after the tree)
     - ``r28-top-grid-ports.rst``
   * - r29
     - both
     - bank's grid, placement and global route stages again by ``make`` (same databases); top through ``make`` from
       its floorplan to its detailed route, four passes (flow of commits 72015d0, 893289c, 5e24cae and 1233e1b);
       global-route probes on r28's tree
     - -46.7 (placed), -56.6 (after the tree), -61.5 (global route, no repair)
     - -2,166 (placed), -2,649 (after the tree), -12,135 (global route)
     - +7.4 (SS), +4.7 (FF) after the tree; -16.4 (SS), -18.6 (FF) at global route
     - 0 (global route)
     - 8,809 (detailed route after four passes)
     - 82,837 um2, 61% (after the tree)
     - ``r29-top-resistance-route.rst``
   * - r30
     - both
     - top's ECO on r29's route, four attempts stopped (flow of commits 9fdc18e to ea717d7), then ``make`` from r29's
       route to GDS without ECO (commit 280348b); bank's ECO again by ``make`` (same database); bank from a clean clone
       through its detailed route
     - -249.4 (r29's route extracted, before repair)
     -
     - -10.9 (SS), -29.4 (FF) on r29's extracted route
     -
     - 25,342 at 30% of the ECO's first router pass (stopped)
     -
     - ``r30-top-eco.rst``
   * - r31
     - top
     - whole sign-off run with ``--record`` on r29's route without ECO (the GDS of r30, flow of commit 8db9a48)
     - -249.4 (sign-off, SS)
     - -133,700 (sign-off, SS)
     - -10.9 (SS), -29.4 (FF)
     -
     - 8,417 (sign-off's routing check), 1,199 drc markers in 288 windows
     - 82,837 um2, 61%
     - ``r31-top-signoff.rst``
   * - r32
     - top
     - repairs on r29's global route (commit 1dbf6ef), two detailed routes stopped in their first pass; calibration
       probes of the global-route estimate
     - -221.2 (calibrated global route), -167.4 after repair
     -
     - +13.2 (SS), -33.2 (FF) after repair, calibrated
     - none reported
     - 135,739 at 30% of the first pass (stopped)
     -
     - ``r32-top-grt-repair.rst``
   * - r33
     - both
     - top again from synthesis at placement density 0.40 with the banks clocked 40 ps later (flow of commit 619dc65)
       through a detailed route without repairs, fill and GDS; repairs on global routes stopped in the router's
       first pass; probes of a full global route after the repairs; the bank from a clean checkout with its sign-off
       run
     - +0.2 (placed), -52.5 (after the tree), -62.4 (global route), -250.7 (extracted)
     - 0 (placed), -1,165 (after the tree), -17,186 (global route), -182,423 (extracted)
     - -17.0 (SS), -35.5 (FF) extracted
     - 0 (global route)
     - 1,658 (detailed route after four passes)
     - 82,670 um2, 61%
     - ``r33-top-spread-spine.rst``
   * - r34
     - both
     - RTL repairs (AHB slave in reset, reset crossings, allocator sharing and turns) and scan enable timed in the
       shift mode; both levels from an empty build folder (flow of commit fc7e54d); the bank's sign-off run; the top
       through a detailed route without repairs, fill and GDS, and its sign-off run (SIGNOFF OPEN, 21 checks pass)
     - -43.7 (placed), -68.1 (after the tree), -64.6 (global route), -221.5 (extracted)
     - -458 (placed), -1,445 (after the tree), -7,705 (global route), -147,811 (extracted)
     - -7.8 (SS), -24.7 (FF) extracted
     - 0 (global route)
     - 1,666 (detailed route after four passes), 1,507 router markers and 307 DRC markers in 288 windows (sign-off)
     - 82,618 um2, 61%
     - ``r34-repairs-layout.rst``
   * - r35
     - ``burin_bm``
     - r34's placement; the tree stage on calibrated clock wires and heavier signal wires for setup; global route
     - -84.3 (after the tree), -58.0 (global route), -194.0 (global route, calibrated)
     - -123,590 (global route, calibrated)
     - -18.7 (SS), -28.7 (FF), global route, calibrated
     - 0 (global route)
     - not run
     - 82,859 um2, 61% (after the tree)
     - ``r35-calibrated-tree.rst``
   * - r36
     - ``burin_bm``
     - as r35, with the ``scan_mode`` net repaired for slew; detailed route without repairs, fill and GDS; sign-off's slack, electrical and clocks checks
     - -88.4 (after the tree), -39.2 (global route), -159.1 (global route, calibrated), -181.5 (extracted)
     - -80,489 (global route, calibrated), -71,010 (extracted)
     - +1.9 (SS), -18.5 (FF), global route, calibrated; -19.9 (SS), -23.4 (FF) extracted
     - 0 (global route)
     - 1,877 (detailed route after four passes)
     - 82,897 um2, 61% (after the tree)
     - ``r35-calibrated-tree.rst``
   * - r37
     - ``burin_bm``
     - RTL of commit e79e672 (``FREE_COUNT`` counts an index at the allocator's input); synthesis to GDS by ``make`` with the flow of commit bedba1d, the bank as r34; the top's sign-off run
     - +0.1 (placed), -85.4 (after the tree), -38.0 (global route), -146.1 (global route, calibrated), -182.8 (extracted)
     - 0 (placed), -66,750 (global route, calibrated), -61,729 (extracted)
     - -54.4 (SS), -42.4 (FF) extracted
     - 0 (global route)
     - 2,073 (detailed route after four passes)
     - 83,320 um2, 61% (after the tree)
     - ``r37-free-count.rst``
   * - r38
     - ``burin_bm``
     - the ``FREE_COUNT`` repair as an ECO on r34's clocked top (``eco/free_count.tcl``, 156 cells), then the flow's global route, detailed route and final stages of commit 338250d at fourteen threads; the top's hand-off layout
     - -91.5 (global route), -214.9 (extracted)
     - -148,538 (extracted)
     - -9.1 (SS), -19.0 (FF) extracted
     - 0 (global route)
     - 2,150 (detailed route after four passes)
     - 82,638 um2, 61% (final)
     - ``r38-free-count-eco.rst``
   * - r39
     - both
     - from an empty build folder (commit caae734): the bank to GDS and views with its sign-off run; the ECO base's tree at commit fc7e54d to the top's clock tree; the ``FREE_COUNT`` ECO on it; the global route stopped unfinished
     - bank +17.6 (final); top -68.1 (after the tree)
     - top -1,444.5 (after the tree)
     - bank +41.2 (SS), +6.0 (FF) final; top +6.5 (SS), +4.4 (FF) after the tree
     - global route stopped in its congestion iterations
     -
     - 82,618 um2, 61% (top after the tree)
     - ``r39-clean-build.rst``
   * - r40
     - both
     - ``make signoff`` from a clean checkout of commit 5f053f0 with r39's build kept: the ECO with register taps for its wrap term, six detailed-route passes, both sign-off runs and the own checks; the top's hand-off layout
     - bank +17.6 (final); top -70.4 (global route), -230.0 (extracted)
     - top -161,534 (extracted)
     - top -3.5 (SS), -9.2 (TT), -16.9 (FF) extracted
     - 0 (global route)
     - 46 (detailed route after six passes); 3 DRC markers, 8 LVS shorts
     - 82,640 um2, 61% (final)
     - ``r40-signoff-build.rst``
