Run r24: the routing demand that the top's clock-tree stage adds
================================================================

On the 80 um spine, run r18's five-iteration probe read an overflow of 5,147 on the top's placement and 321,818 on
the clock-tree database of that placement. We split the added demand by net before changing anything, and then
changed the tree stage for the largest causes. Every trial below started from r18's stitched placement
(``3_stitch.odb`` of its scratch folder, 80 um spine, RTL of commit d03ef27) with the views of run r12's bank, and ran
``flow/cts.tcl`` and then ``runs/r16-spine-probe.tcl`` with ``PROBE_FROM=4_cts``, at four threads and outside
``make``. ``runs/r24-net-families.tcl`` gives the family figures below. The overflow shares, the places of the
buffers and the chain links were counted by scratch scripts that are not kept.

Where the demand comes from
---------------------------

The same probe on ``3_stitch.odb`` itself, so that both sides have stitched chains, reads 10,534 of overflow and
2,356,772 um of wire. The 5,147 of r18 was read on the placement before stitching and its repair. Against this
probe, r18's clock-tree database adds 650,506 um of wire and 311,284 of overflow.

We put each net of the clock-tree database in the family of the driver that it had before the stage, through every
buffer that the stage inserted, and summed each family's global-route guides by layer. A guide box counts as its
longer side less its shorter one, so these totals fall below the router's. The same drivers' nets in the probe of
``3_stitch.odb`` give the figures before the tree, each taking the class that its driver's family has after it. The overflow share divides each bin's overflow equally among the
nets that the congestion report names in it. The report lists only the worst 10,000 bins of each direction, 81,526
of the 321,818.

.. list-table::
   :header-rows: 1

   * - Family
     - Families
     - Guides before (um)
     - Guides after (um)
     - Added (um)
     - Share of listed overflow (H, V)
   * - nets split by long-wire buffers
     - 7,256
     - 1,457,959
     - 1,805,904
     - +347,946
     - 74.8%, 71.5%
   * - scan links given hold buffers
     - 9,741
     - 38,270
     - 75,011
     - +36,742
     - 2.5%, 5.0%
   * - other nets given hold buffers
     - 1,352
     - 22,641
     - 29,949
     - +7,308
     - 1.1%, 0.6%
   * - scan links without buffers
     - 9,260
     - 58,240
     - 64,767
     - +6,526
     - 1.1%, 1.8%
   * - clock (237 nets before the tree, 2,143 after)
     - 237
     - 58,662
     - 89,215
     - +30,554
     - 2.5%, 2.4%
   * - other signal nets
     - 44,461
     - 499,209
     - 549,522
     - +50,313
     - 17.9%, 18.7%
   * - all
     -
     - 2,134,980
     - 2,614,369
     - +479,388
     -

The nets that ``repair_design -max_wire_length 60`` split carry 73% of the added wire and about the same share of
the overflow, and 80% of their added wire is vertical (M3 +164,007 um, M5 +8,940, M7 +106,599, against M6 -21,576).
Of the 14,164 buffers in those nets, 7,649 stand outside the box of their net's original pins, by 70,111 um
vertically and 6,744 um horizontally in all, and each pulls its wire out and back. None stands over the banks:
10,261 are in the spine and 3,903 in the columns. The farthest belong to nets that cross the die above the banks,
such as these from OR3 gates in the east column to the west column, whose buffers were put in the spine about
150 um below the route::

    wire36227 at (252,63) net _00073_ driver _96710_ OR3x1_ASAP7_75t_L pins (420,230) (417,226) (47,224)
    wire36242 at (267,79) net _00081_ driver _96654_ OR3x1_ASAP7_75t_L pins (440,232) (421,226) (46,224)

The stage's legalization moved no register (17 flops, by at most 0.54 um) and 13,099 of the 43,454 older logic
cells, by 39,951 um in all and at most 78 um. Its cost lies in where the new buffers end up. The stage's legal
placement has 1,655,655 um of HPWL against 1,485,679 um before it, and ``improve_placement`` on r18's ``4_cts.odb``
took 8.3% of it back (14.8% of the vertical part) in three minutes.

The hold buffers sit on chain links between clock leaves. Such a link sees the two leaves' skew and the derate on
both branches below their common buffer, and 9,114 of the 15,131 links between leaves took a hold buffer (9,818
buffers in all), against 3 of the 4,007 links within a leaf. The links within a leaf kept 17.1 ps of hold slack on
average at the worse corner without a buffer.

The clock nets' layer range is not a cause. The router keeps the 949 clock nets above the leaves on M6 and M7
(15,496 um and 22,486 um), but the 1,334 leaf nets already route on the signal layers (20,719 um on M2, 22,233 um on
M3, 8,565 um on M4 and under 1,200 um above), so a lower clock range would change nothing.

Changes
-------

* Once the tree is built, ``flow/cts.tcl`` cuts the top's chains again so that each walks one clock leaf after
  another. Leaves go in strips of the cluster diameter, and within a leaf each next flop is the nearest one. The
  chain lengths (4,769 to 4,770 and 66) and the synchronizer pairs are kept. On r18's tree the links between leaves
  fall from 15,131 to 1,332. The scan flush on trial c's ``4_cts.odb``, with the bank's final netlist of run r12,
  passed in Icarus with r14's lengths and parities::

      SCAN FLUSH PASS: 21 chains, lengths 896 897 897 897 896 897 897 897 896 897 897 897 896 897 897 897 4769 4769
      4769 4770 66, parity tiiitiiitiiitiiiiiitt (i inverted, t true), 33491 flops, 5026 cycles (1343 s)

* After ``repair_design`` the stage legalizes and runs ``improve_placement`` before timing repair.
* The top splits long wires at 80 um instead of 60 um.

Trials
------

Trial a has the first two changes, trial b only the second (a scratch copy of ``flow/cts.tcl`` without the chain
section), and trial c all three. Each column comes from that trial's ``4_cts.odb`` (the stage's own lines, with hold
buffers also counted in the database) and the probe of it. r18's stage ran at six threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - a: chains by leaf, improvement
     - b: improvement only
     - c: a and 80 um
   * - Overflow M2, M3, M4
     - 36,704, 80,619, 50,007
     - 26,103, 28,547, 34,996
     - 27,593, 28,784, 35,662
     - 16,160, 15,627, 31,925
   * - Overflow M5, M6, M7
     - 39,335, 62,935, 52,218
     - 11,800, 40,580, 13,681
     - 11,416, 39,901, 13,757
     - 5,844, 29,533, 7,262
   * - Overflow, total
     - 321,818
     - 155,707
     - 157,113
     - 106,351
   * - Wire (um)
     - 3,007,278
     - 2,713,227
     - 2,720,286
     - 2,713,716
   * - Long-wire buffers (nets)
     - 15,410 (7,377)
     - 15,253 (7,290)
     - 15,410 (7,377)
     - 10,482 (5,600)
   * - Hold buffers (the stage's count)
     - 11,712 (11,712)
     - 5,123 (440)
     - 11,138 (11,138)
     - 4,751 (265)
   * - Buffers on scan links
     - 9,835
     - 1,158
     - 9,372
     - 1,124
   * - Setup WNS, TNS at SS (ps)
     - -2,047.2, -1,583,247
     - -1,930.3, -1,603,461
     - -2,051.7, -1,580,166
     - -1,861.9, -1,545,852
   * - Hold at SS, FF (ps)
     - -73.0, -84.5
     - -55.3, -53.1
     - -104.6, -87.5
     - -53.4, -52.6
   * - Setup WNS at FF (ps)
     - -1,370.2
     - -1,344.5
     - -1,491.8
     - -1,323.9
   * - Area (um2)
     - 84,682
     - 84,145
     - 84,642
     - 83,954
   * - Stage; probe's global route (minutes)
     - 26 at six threads; 13.7
     - 26.8; 9.7
     - 23.2; 9.1
     - 30.6; 9.5

Detailed improvement does almost all of the overflow reduction. Alone (trial b) it halves the overflow and takes
287,000 um off the wire, most of it vertical (M3 from 80,619 to 28,784, M7 from 52,218 to 13,757). It took 6.8% off
the HPWL there, 13.3% of the vertical part. Of the long-wire buffers 6,867 still stand off their nets, but
by 39,804 um vertically in all against 70,111 um. Setup and hold at the end of the stage stay within the noise of a
repair that works on the worst endpoint only (setup WNS -2,051.7 against -2,047.2 ps, TNS 0.2% better), except that
the worst hold at SS ends 31.6 ps lower. Hold repair there stopped on a scan input
(``bank_link_wr_next[7]$_DFF_P_/SI``, -107.9 ps) with 85.8 ns of hold TNS left.

Cutting the chains by leaf (trial a against b) takes the buffers on scan links from 9,372 to 1,158 and the stage's
hold buffers from 11,138 to 5,123 (the stage's own line counts 440, and the database holds 5,123 buffers named by
hold repair, 2,414 of them driving another buffer). Repair now stops on the link input registers, whose clock is
late (run r14), at -55.9 ps with 19.6 ns of hold TNS left (r18: -84.8 ps on a scan input and 56.0 ns). The new
links are longer (guides on scan links and their hold buffers 136,540 um against 115,551 um), so the overflow moves
only from 157,113 to 155,707. Setup WNS at SS ends 121 ps better, and TNS 1.5% worse.

With 80 um splits (trial c against a) the stage inserts 10,482 long-wire buffers in 5,600 nets, against 15,253 in
7,290. Of those left in the database 4,034 stand off their nets, by 22,204 um vertically. The overflow falls by 32% to
106,351 at the same wire length, on every layer and least on M4, and setup at SS improves to -1,861.9 ps and TNS to
-1,546 ns, 2.4% better than r18. The stage takes 4 minutes longer.

After the three changes the stage adds 303,826 um of guides over ``3_stitch.odb`` against r18's 479,388 um. The
nets split by long-wire buffers still carry 62% of the listed horizontal overflow and 58% of the vertical, the other
signal nets most of the rest. The listed horizontal overflow now lies mostly over the banks above their lowest 19 um
(74.5%), where only M6 crosses, and the vertical in the spine (84.6%). Those are the die crossings of r18's timing
families, and they belong to the floorplan and the RTL (run r19 made the ring counters local) rather than to the tree
stage.

What was not done
-----------------

* The flow's own global route (``flow/grt.tcl``, 50 iterations), detailed routing and extraction were not run on
  any trial. Every overflow figure above is from the five-iteration probe.
* The slew of the 80 um wires was not measured after routing. The stage repairs slew at its estimate, and the
  global-route repair with its 30% slew margin is meant to catch the rest.
* The trials ran on r18's placement, not on the placement of the current RTL (run r19).
* The chain re-cut and the detailed improvement apply to every level that runs ``flow/cts.tcl``. The bank's tree
  stage was not run with them.
* Detailed improvement after hold repair, and a limit on its displacement, were not tried.
