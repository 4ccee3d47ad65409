Run r14: the top past its clock tree, stopped in global routing
===============================================================

The top (RTL of commit d03ef27, as on main) went through floorplan and placement with ``make`` at eight threads on
the flow of commit a8bb786, and through scan stitching and the clock tree on the flow of commit d3f544c. The bank is
timed by the views of run r12's routed bank, written again one corner a session before the clock tree.

Placement
---------

Placement took 70 minutes, 33 of them in global placement (iteration 711, no divergence), and gave the same picture
as r11::

    worst slack max -1072.0
    tns max -633337.5
    worst slack min -13.2
    Design area 79937 um^2 79% utilization.
    threshold voltage cells: L 67604 R 2646 SL 1024

Legalization moved cells 1.3 um on average and up to 176.2 um. The worst endpoint after legalization was again the
AHB read data (``response_data[10]``, -1,209.7 ps).

Flow changes found on r13's database
------------------------------------

Before this run's placement ended we took r13's placed top through stitching and the clock tree in a scratch folder,
since the top had never passed its clock-tree stage (r11). Three things came out of that:

.. list-table::
   :header-rows: 1

   * - Finding
     - Figure
     - Change
   * - The legalizer's time follows its range, not the work
     - after 13,469 new buffers: 172 s at the default range, not finished after 15 minutes at 2,000 by 400 um
     - the top legalizes at the default range first and widens only if that fails
   * - Long wires split at 40 um flood the top with buffers
     - 25,308 buffers at 40 um, 13,469 at 60 um, 9,026 at 80 um (``repair_design`` on the stitched top)
     - 60 um, as in the bank
   * - A 20 ps hold margin after the tree covers most of the top
     - 25,024 endpoints within the margin; repair stopped at 25,298 buffers with the worst endpoint unchanged
     - 5 ps at the top's tree stage; the routed ECO takes the rest

In that scratch run the top's register clock arrivals at SS ran from 390 to 478 ps by unit, and the link input
registers in the east column were clocked up to 50 ps after the mean at FF. Their leaf buffers sit at the end of a
long branch (60 ps of wire delay at FF from the level above to one leaf buffer). The port inputs have a minimum input
delay of 0 from the mean arrival, so each of those registers misses hold by up to 86 ps at FF. At a margin of 20 ps,
hold repair worked on one of them for 2,490 of its iterations and left its slack unchanged. Two later trials on the
same tree, at a margin of 0 and a limit of 30% new buffers, took about 3.5 minutes each:

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold buffers
     - ``lnrx_data[210]`` input register (ps)
     - Worst hold, TNS (ps)
   * - repair only
     - 15,563
     - -82.5 to -30.3
     - -33.2, -6,425.1
   * - ``buffer_ports -inputs`` first, then repair
     - 15,382
     - -82.5 to -62.9, then +1.7
     - -33.2, -4,387.8

So repair does reach the port paths, and a buffer on each input helps it, but the late clock at the port registers
costs about 15,000 buffers in a spine that already overflows.

Stitching and scan flush
------------------------

Stitching gave four ``clk`` chains of 4,769 or 4,770 flops and one ``hclk`` chain of 66. The scan flush on the stitched
database (``scripts/scan_flush.tcl burin_bm -netlist`` on a copy of ``3_stitch.odb``, with r12's bank netlist in each
bank) passed::

    SCAN FLUSH PASS: 21 chains, lengths 896 897 897 897 896 897 897 897 896 897 897 897 896 897 897 897 4769 4769
    4769 4770 66, parity tiiitiiitiiitiiiiiitt (i inverted, t true), 33491 flops, 5026 cycles (1427 s)

Icarus took 24 minutes for it. It has not run on a routed top.

Clock tree
----------

The tree took about 20 minutes. The banks' clock pins were hung 140 ps ahead of the top's mean register arrival
(424.8 ps at SS), and landed within 10.8 to 29.0 ps of that aim::

    cts: u_bank0/clk clocked at 158.2 ps, aimed at 140.0 ps
    cts: u_bank3/clk clocked at 169.0 ps, aimed at 140.0 ps
    [INFO RSZ-0038] Inserted 11095 buffers in 5671 nets.
    [INFO RSZ-0046] Found 13093 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12865 hold buffers.
    tns max -724854.9
    Design area 83293 um^2 82% utilization.

Setup repair on the worst endpoint took ``response_data[10]`` from -1,188.4 to -546.6 ps. Hold repair left -75.6 ps
(TNS -43.5 ns) on the link input registers, as in the scratch run. The stage's per-corner lines (``worst slack max SS
797.4``) are wrong at the top: they took the first path group's worst path, which at the top is the ``hclk`` group.
The stages now sort the paths by slack first.

Global route
------------

Pin access stopped on the first west pin (``DRT-0074`` on every ``dmar_`` pin). The floorplan gave the west and east
pins a shape 0.024 um wide and 0.096 um tall on their horizontal layers, standing across three tracks. The floorplan
now turns them along the layer. The clock-tree database of this run was placed before that fix, so its 1,080 west and
east pins were turned in place by ``runs/r14-pin-shapes.tcl``; nothing else was changed, and the later stages ran on
the committed scripts but outside ``make``, whose input hashes now differ.

With the pins turned, pin access passed, and global routing then ran its 50 congestion iterations for 45 minutes
without removing the overflow. It started a second round, in which it takes the non-default rules off clock nets
(``GRT-0273``), and we stopped it. The top has no global route, and so no detailed route, GDS or sign-off run.

To see where, we took the clock-tree database once more through pin access and global routing with five congestion
iterations, overflow allowed and the clock nets' non-default rules removed (a probe in a scratch session, not a flow
stage). It took 6.4 minutes of routing::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              740613        486438           65.68%            13 /  2 / 144070
    M3             1269909        742670           58.48%             3 / 13 / 40515
    M4              973065        614848           63.19%            13 /  2 / 151721
    M5              932484        482612           51.76%             2 / 12 / 42791
    M6             1091121        541836           49.66%            24 /  2 / 146423
    M7             1775148        432338           24.36%             3 / 13 / 71144
    Total          6782340       3300742           48.67%            58 / 44 / 596664
    [INFO GRT-0018] Total wirelength: 2244622 um

``runs/burin_bm_congestion_r14.png`` (``flow/congestion_map.py``, 2 um bins) draws the 20,000 bins that the report
lists. Of their overflow, 46% lies in the spine, 35% over the banks' lowest 19 um and 19% higher over the banks. None
is in the edge columns. The spine was planned for a bus of about 1,300 bits and a top of half the size that
synthesis gave (62,000 cells). It now holds most of those cells and about 24,000 buffers from repair (11,095 for
long wires and 12,865 for hold after the tree), and the horizontal layers overflow along its length. Over the banks only M6 and M7
are free, and they carry what the spine cannot.

We summed the probe's route guides by the net's driver (the longer side of each guide box, so the total of 2.90 m
exceeds the router's 2.24 m). Nets driven by the buffers that split long wires carry the most::

    driver                             nets    guide length
    long-wire buffers (wire*)        14,531    1,321,722 um   45.6%
    other top cells (no unit name)   45,275      794,858 um   27.4%
    banks' outputs                    2,276      202,571 um    7.0%
    spine slices (g_spine)            9,023      148,387 um    5.1%
    clock nets                        2,118      140,600 um    4.8%
    hold buffers (tree stage)        12,865      115,631 um    4.0%

Most of the synthesized gates carry no unit name, so the second row mixes every unit. The first row is the clearest:
nearly half of the demand is in wires that were long enough to be split every 60 um, which are the die crossings of
r11's and r13's timing families and the spine bus.

What follows
------------

* The top's floor plan needs more horizontal tracks along the spine: a taller spine, which changes the outline that
  the specification derives, or fewer cells in it. The return FIFOs hold 8,192 of the top's 18,987 flops.
* The link and DMA input registers need a clock no later than the mean. Delay on their inputs works (the trials
  above), but costs cells where the spine has no room, and the routed ECO's one delay cell a round is not enough
  for 86 ps.
* Global routing should be judged on a short probe like the one above before a 50-iteration run is started.
