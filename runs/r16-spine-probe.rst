Run r16: three top outlines judged by global-route overflow after placement
===========================================================================

Run r14's global route overflowed along the spine and over the banks' lower edge. To see how much a taller spine
gives, we placed the top three times with ``runs/r16-spine-probe.tcl`` (wirelength-driven global placement, repair,
legalization, then global routing with five congestion iterations and overflow allowed), each on its own floorplan
from ``flow/floorplan.tcl`` of commit 15b88ed with the spine and column sizes changed in ``flow/burin_bm.cfg.tcl``.
Each ran at four threads in a scratch folder, on main's synthesis and the placed bank views. There is no scan
stitching and no clock tree in this probe, so ``clk`` (5,329 terminals behind its clock gates) and ``scan_en``
(19,383 terminals) are routed as single nets. The figures compare the outlines with one another, not with r14.

.. list-table::
   :header-rows: 1

   * - Spine, column (um)
     - Core (um)
     - Utilization at floorplan
     - Global placement
     - WNS after repair (ps)
     - Overflow in the 20,000 listed bins (horizontal)
   * - 39.96, 26 (as r14)
     - 403.87 by 250.56
     - 76.6%
     - diverged, reverted to 22% overflow (``GPL-0999``)
     - -1,462.0
     - 106,810 (62,397)
   * - 60, 42
     - 435.89 by 270.54
     - 65.8%
     - converged at iteration 412
     - -1,048.1
     - 62,856 (35,671)
   * - 80, 58
     - 467.86 by 290.52
     - 57.1%
     - converged at iteration 415
     - -1,681.7
     - 56,826 (27,509)

All three outlines keep 1.61:1. The router's report lists at most 20,000 overflowing bins, and every variant filled
it, so the sums above cover those bins only and the true totals are larger. The probe ran without ``-verbose``, so
the router's per-layer table was not printed.

A 60 um spine cuts the overflow that the report lists by about 40%, and 80 um by about 47%, but no outline here
comes near a clean route.
The base outline's placement diverged in this probe, so its figures overstate the difference to the other two. The
WNS figures come from a wirelength-driven placement and say little about timing.

The same probe from r14's own timing-driven placement (``PROBE_FROM=3_place``, the 39.96 um spine, pins turned by
``runs/r14-pin-shapes.tcl``) shows how much the clock-tree stage adds. Before the tree the overflow is 271,559, and
almost all of it is on the horizontal layers; after the tree r14's probe read 596,664::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              742383        410965           55.36%            16 /  1 / 110129
    M3             1269909        571826           45.03%             2 /  3 / 213
    M4              973065        527689           54.23%            33 /  1 / 89009
    M5              932484        319629           34.28%             2 /  2 / 176
    M6             1091121        515111           47.21%            27 /  2 / 71256
    M7             1775148        112222            6.32%             2 /  5 / 776
    Total          6784110       2457442           36.22%            82 / 14 / 271559
    [INFO GRT-0018] Total wirelength: 1586524 um

We also ran the flow's own timing-driven placement (``flow/place.tcl``) on the 60 um spine and 42 um columns. Global
placement converged at iteration 712, as in r14, and legalization moved cells 1.0 um on average and up to 177.1 um.
Timed alone at the legal placement, before setup repair::

    worst slack max -2028.3
    tns max -902304.0
    worst slack min -16.1
    END u_ahb_core.returned[26]$_DFF_P_/D -2028.3

r14 read -1,209.7 ps (``response_data[10]``) at the same point. The wider outline adds distance to the paths that
already cross the die, here the AHB core's engine words from both edge columns. The rest of that placement, its
global-route probe and every later stage were not run before the session ended.

What follows: the spine's routing demand has to come down as well as its capacity go up. The candidates are the
return FIFOs' 8,192 flops, the 24,000 repair buffers that r14 added after the
tree, and the clock and scan nets, whose share of the demand this probe did not separate. A larger outline alone
also costs timing, so the die crossings need registers in the RTL whatever the outline.
