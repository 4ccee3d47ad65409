Run r18: the top on an 80 um spine, placed in the placer's routability mode
===========================================================================

The top (RTL of commit d03ef27, as on main) was placed with ``make place-burin_bm`` at eight threads on the floorplan
that run r17 pointed to: an 80 um spine, 58 um columns (467.86 by 290.52 um of core), a target density of 0.55 and
the placer's routability mode on top of its timing mode. The bank's databases were rebuilt by ``make`` from the
current scripts before this run, and its ``final.odb`` came out identical to run r12's (the views' input hash did not
change, so the views were not written again).

Placement
---------

Global placement converged at iteration 2,197, of which 1,579 were in the routability mode, in about 45 minutes.
Both attempts below gave the same figures::

    [INFO GPL-1003] Available Free Area         59909.6866
    [INFO GPL-1004] Minimum Feasible Density        0.2200 (cell_area / free_area)
    [INFO GPL-1012] Total routability artificial inflation: 575.40 (+4.43%)

The first attempt was stopped after its first legalization had run for 35 minutes at the wide range of 2,000 by
400 um. The placement script asks for that range directly, so the top's legalization wrapper (default range first,
the wide range only on failure) moved from the back-end settings into ``flow/burin_bm.cfg.tcl``, where the placement
stage reads it too. In the second attempt both legalizations passed at the default range within seconds (average
displacement 2.1 um, at most 176.9 um).

The second attempt then failed the placement check::

    [WARNING DPL-0004] Placed in rows check failed (6).
     PHY_EDGE_ROW_296_2_Left_488
    [ERROR DPL-0033] detailed placement checks failed.

An 80 um spine is 296.3 rows of 0.27 um, so the banks' lower edge cut row 296 and left its end cells partly under
the banks. The spine is now 79.92 um, 296 whole rows, and the die is unchanged (the core's height is rounded up to
whole rows either way). The third attempt, on that floorplan, is the flow's placement for this commit. It took 79.5
minutes. Both of its legalizations failed at the default range on two or three long-wire buffers (``DPL-0036``) and
passed at the wide range. Its final report::

    worst slack max -2524.0
    tns max -1449723.5
    worst slack min -16.1
    Design area 80799 um^2 59% utilization.
    threshold voltage cells: L 71060 R 4640 SL 1236

Setup repair on the worst endpoint took it from -2,668.6 to -1,772.6 ps, and the second legalization and repair
left -2,524.0 ps. The picture is ``runs/burin_bm_place_r18.png``: the cells gather in the spine's upper half under
the banks' pins and in the columns, and the spine's lower half stays mostly free.

Timing at the legal placement
-----------------------------

Setup repair in the second attempt worked on the worst endpoint only and took it from -2,760.2 to -1,836.2 ps (TNS
-1,370 ns, 2,578 failing endpoints). We timed the legal placement on its own (SS, OCV, uncertainty, ideal clocks,
placement parasitics, before the second repair) and grouped the failing endpoints by register name. It reads
WNS -3,671.6 ps and TNS -2,067 ns over 2,605 endpoints. The worst families:

.. list-table::
   :header-rows: 1

   * - Family
     - Worst (ps)
     - Endpoints
     - Start
   * - RX ring counters, buffers in use
     - -3,671.6
     - 352
     - ``u_ring_usage_rx.lookahead_increment``
   * - allocator candidates (``candidate_id``, ``candidate_count``)
     - -1,855.7
     - 86
     - the same
   * - AHB core, engine word (``returned``)
     - -1,654.3
     - 46
     - ``u_ahb_core.direction``
   * - AHB core, status word (``direct_registered``)
     - -1,513.8
     - 19
     - ``status_ring[0]``
   * - RX write engine (descriptor, credits, link and write valid)
     - -1,612.1 to -1,253.7
     - about 60
     - ``u_ring_usage_rx.lookahead_increment``
   * - ``lntx_valid``, ``lnrx_ready``
     - -648.3, -638.5
     - 2
     - ``u_core_reset_sync.stage2``
   * - TX ring counters
     - -574.2
     - 640
     - ``u_ring_usage_tx.increment_ring[3]``

The same timing of r14's legal placement on the 39.96 um spine read -2,089.0 ps (AHB read data), and r14's setup
repair started from -1,209.7 ps where this one started from -2,760.2 ps. The worst path shows why the wider die costs so much.
It starts in the east column and crosses the die five times inside one cycle, each time through a chain of
long-wire buffers that dips into the spine::

     81.8 u_ring_usage_rx.lookahead_increment$_DFF_P_/QN   SDFHx3_ASAP7_75t_L (415, 206)
    302.1 wire33067/A                                      BUFx16f_ASAP7_75t_R (271, 78)
    848.3 _56719_/B                                        NOR2x1_ASAP7_75t_L (53, 205)
   1005.2 _56832_/Y                                        XOR2x2_ASAP7_75t_L (54, 209)
   1794.9 _56861_/A                                        INVx3_ASAP7_75t_L (415, 210)
   2599.8 _91559_/A                                        XOR2x2_ASAP7_75t_L (55, 210)
   3608.6 _92695_/A1                                       OA211x2_ASAP7_75t_L (421, 233)
   4550.1 u_ring_usage_rx.g_ring[8].in_use_count[6]$_SDFF_PN0_/D      (54, 232)

The RX ring counters take increments from the link receive writer in the east column and decrements from the DMA
reader in the west, and the placer split the counters' own adder logic between the two columns. Registers at the
unit's inputs cannot help while the unit's logic lies on both sides. The unit must be held in one place (a region,
now that the free area is there; run r15 failed for lack of area outside its regions) and each crossing into it
registered.

Global route before the clock tree
----------------------------------

The r16 probe (``PROBE_FROM=3_place``, five congestion iterations, four threads, 10.4 minutes of routing) on the
second attempt's legal placement, against the same probe on r14's placement:

.. list-table::
   :header-rows: 1

   * - Layer
     - r14, 39.96 um spine (overflow)
     - r18, 80 um spine (overflow)
     - r18 usage
   * - M2
     - 110,129
     - 1,899
     - 36.2%
   * - M3
     - 213
     - 29
     - 35.7%
   * - M4
     - 89,009
     - 1,324
     - 36.6%
   * - M5
     - 176
     - 30
     - 34.4%
   * - M6
     - 71,256
     - 1,842
     - 35.5%
   * - M7
     - 776
     - 23
     - 9.4%
   * - Total
     - 271,559
     - 5,147
     - 30.3%

The total wirelength was 2,233,294 um against 1,586,524 um. The overflow left after five iterations is 2% of r14's.
This probe has no clock tree and no hold buffers, which more than doubled r14's overflow.

What follows
------------

* Hold each unit in one place. Run r15's regions (``runs/r15-top-regions.patch``) derive their boxes from the old
  26 um columns and the column macros' place; applied to this floorplan in a scratch folder they gave inverted and
  negative boxes (``output_dmar box: 1.08 203.58 -10.80 291.60``), so they must be derived again before a trial.
  The free area that r15 lacked is now there.
* Register the ring counters' increments and decrements at the counters, so that each crossing has a cycle of its
  own, and keep the AHB core's engine and status words from being pulled to the edges.

Clock tree and global route in a scratch folder
-----------------------------------------------

To see what the tree stage adds on the wider spine, the second attempt's legal placement (the 80 um spine, before
its second repair, with the ten end cells of row 296 removed) went through ``flow/stitch.tcl``, ``flow/cts.tcl`` and
``flow/grt.tcl`` in a scratch folder at six threads, outside ``make``. Stitching gave the same five top chains as r14
(4,769 to 4,770 flops on ``clk``, 66 on ``hclk``). The tree stage took 26 minutes::

    cts: u_bank3/clk clocked at 203.5 ps, aimed at 182.9 ps
    [INFO RSZ-0038] Inserted 15410 buffers in 7377 nets.
    [INFO RSZ-0046] Found 11739 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11712 hold buffers.
    worst slack max SS -2047.2
    worst slack min SS -73.0
    worst slack min FF -84.5
    cts: register clock arrival late min 133.8 mean 458.6 max 522.2 ps, skew 388.4 ps
    Design area 84682 um^2 62% utilization.

In r14's tree, 10,218 of the 12,865 hold buffers drove a scan flop's ``SI`` pin. A chain link is a bare ``QN`` to
``SI`` wire, and the flop's clock-to-output at FF (about 27 ps) barely covers the 10 ps hold uncertainty, the 5 ps
margin and ``SI``'s own hold (up to 12 ps), so any skew between two neighbours in a chain costs a buffer. Ordering
the chains by clock leaf should save most of them, but that has not been tried.

The flow's global route (50 congestion iterations) had done 7 iterations in 18 minutes when it was stopped, to make
room for the same probe as r14's on this clock tree (clock nets without their non-default rule, five iterations).
It took 13.7 minutes of routing::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1480998        665006           44.90%            10 /  2 / 36704
    M3             2477957       1235476           49.86%             2 / 20 / 80619
    M4             1898460        792796           41.76%            14 /  1 / 50007
    M5             1825185        731659           40.09%             2 / 11 / 39335
    M6             1658376        589344           35.54%            15 /  1 / 62935
    M7             2379866        573721           24.11%             2 / 10 / 52218
    Total         11720842       4588002           39.14%            45 / 45 / 321818
    [INFO GRT-0018] Total wirelength: 3007278 um

.. list-table::
   :header-rows: 1

   * - Five-iteration probe
     - r14, 39.96 um spine
     - r18, 80 um spine
   * - before the tree
     - 271,559 (1.59 m)
     - 5,147 (2.23 m)
   * - after the tree
     - 596,664 (2.24 m)
     - 321,818 (3.01 m)

The wider spine removed the placement's own overflow, but the tree stage still adds about 300,000 in both runs, and
0.77 m of wire here. Half of it is now on the vertical layers (M3, M5, M7), which r14's placement had left almost
free. The stage adds the clock tree (2,283 clock nets, routed on M6 and M7 only), 15,410 long-wire buffers and
11,712 hold buffers. We have not yet split that demand by driver as r14 did, so the cause is open. The candidates
are the clock nets' layer range (every clock net, leaf nets included, is routed on M6 and M7 only), the hold buffers
on the scan links and the long-wire buffers.

Detailed routing was not started, since the global route does not converge and setup misses by about 2 ns.
