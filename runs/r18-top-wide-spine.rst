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
the banks. The spine is now 79.92 um, 296 whole rows. The third attempt, on that floorplan, is the flow's placement
for this commit.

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

Not run in the flow
-------------------

The third attempt's placement, its stitching, clock tree and global route in the flow are not part of this record
unless listed in the section below. Detailed routing was not started, since setup misses by more than 1.8 ns.
