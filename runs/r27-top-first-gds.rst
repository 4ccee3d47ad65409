Run r27: the top's first detailed route, GDS and whole sign-off run
===================================================================

Run r27 takes the top from run r26's global route (``build/burin_bm/5_grt.odb``, flow of commit c7ea6bf) through
``make final-burin_bm`` with the flow of commit 0baa8bc: a detailed route capped at iteration 3, no ECO round, fill,
extraction and GDS. The bank's GDS and views are those of r26. ``make`` was told to take the top's stitch, tree and
global-route databases and the bank's views as they were (``-o``), because their hashes predate commit c7ea6bf.
Everything ran at eight threads.

Detailed route
--------------

A scratch route of the same tree took about 40 minutes a pass, so the first pass to GDS stops after iteration 3 (the
fourth pass) with violations left. The top's ECO rounds are skipped (``eco_skip``), since each one routes every tile
again.

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
   * - Violations after it
     - 57,805
     - 23,073
     - 22,308
     - 2,781
   * - Minutes
     - 33.6
     - 41.4
     - 25.2
     - 15.0

The stage took 1 hour 55 minutes with pin access, at a peak of 29.2 GB, and left 1,715,247 um of wire. The 2,781
markers are 1,145 end-of-line keep-outs, 547 shorts, 489 metal spacings, 239 end-of-line spacings, 181 cut spacings,
156 rechecks and 24 cut shorts, 952 of them on M3, 734 on M2 and 628 on M4. All but 8 lie in the spine, below the
banks (``runs/burin_bm_route_markers_r27.png``, drawn from ``route_drc.rpt`` by ``flow/congestion_map.py
--markers`` at 2 um a pixel, yellow to red with the count).

The fourth pass cut the count by a factor of eight. A scratch route that continued from ``5_route.odb`` at six
threads read 406 violations at 20% of its first pass and was stopped there, to leave memory to the sign-off run. How
many passes a clean route needs is therefore not known yet.

Fill, extraction and GDS
------------------------

``flow/finish.tcl`` ran in 4 minutes and the GDS merge in 1::

    final: worst slack max SS -356.2
    final: worst slack min SS -58.0
    final: worst slack max FF 25.3
    final: worst slack min FF -68.1
    tns max -266716.8
    tns min -16134.3
    Design area 83705 um^2 62% utilization.

The picture is ``runs/burin_bm_final_r27.png``.

Sign-off
--------

``signoff run signoff/burin_bm.toml -j 6`` (out ``build/signoff/r27-burin_bm``), the top's first whole run, both
modes:

SIGNOFF_TABLE

Three of the failures came from the configuration and the RTL, and were mended in this run's commits:

- structure: 27 unread AHB inputs (``ahb_haddr[1:0]``, ``ahb_hsize``, ``ahb_htrans[0]``, ``ahb_hwdata[31:11]``) and
  8 constant read-data bits (``ahb_hrdata[31:24]``), which the register map calls for, are now listed with their
  reason;
- crossings: 74 crossings had no entry. The handshake toggles are listed as synchronizers, the request fields as
  qualified by the request toggle, the read data as ``other`` (taken on its reason) and both resets;
- gatesim: all 24 runs (12 on each netlist) stopped at the first clock edges with random and all-ones start states,
  on the bank's RTL checks, because the bank takes its reset from a spine register that holds its start value until
  the core reset reaches it. The checks are now simulation-only and start at the first reset (design review S15).

``signoff run signoff/burin_bm.toml --only structure,crossings,gatesim`` on the same layout with those commits
(out ``build/signoff/r27-burin_bm-logic``) passed all three: crossings 7 of 7, gatesim 24 of 24.

Own checks
----------

- Physical targets on ``final.odb``: PASS, utilization 61.6%, SLVT 2.8% of the top's cells and 2.1% with four banks,
  aspect 1.61, channels 9.97 um. The planted case (bank 3 moved 8 um east) failed as it should, on "channel between
  u_bank2 and u_bank3 is 17.97 um".
- Scan flush of ``final.v`` with the bank's netlist in each bank: PASS, 21 chains, 33,688 flops, 1,779 s in Icarus.
- Flat timing (both levels' final netlists and SPEF, one corner a session): FAIL. Setup at SS -356.2 ps (TNS
  -269 ns), hold -135.3 ps at SS and -128.8 ps at FF. Clock arrival spreads over 299.1 ps at SS across 33,684
  register and macro clock pins, and the banks' flops are clocked 30 to 60 ps ahead of the top's. The planted case
  (600 ps of setup uncertainty) failed on setup at -928.2 ps; as the design already misses, this shows only that
  the figure moves with the planted fault.

The worst flat hold paths run from the banks' read data registers to the spine's return FIFOs. The top, timed
through the bank's view, reads -58.0 ps there: the view's clock-to-output of ``u_bank2/rd1_rdata[135]`` is 336.5 ps
after the clock pin at SS, flat 267.5 ps (design review S13). The top's hold repair therefore does not see these
misses.

Global-route timing
-------------------

The worst paths after r26's global-route repair were traced on ``5_grt.odb`` at SS alone:

- ``u_ahb_core.word_moved[12]`` sits at (55.0, 270.3) um, in the west column's top corner, and its path goes through
  ``wire42657`` at (56.9, 290.0) to ``wire42656`` at (412.1, 290.2). That net's guides lie on M2 along the strip
  between the banks' top edge (290.52 um) and the die's (292.68 um), where no row lies and the bank's obstruction
  leaves its top 1 um free. The 355 um of M2 take about 430 ps. 21 nets use that strip on M2 to M5, 5 of them for
  more than 50 um.
- The allocator's clock-gate enables (-305 ps) lose about 200 ps on one net: ``_062699_`` (INVx11) at (90.7, 52.9)
  is 130 um west of the logic that drives and reads it, at x = 222 to 226 um.

A probe that barred M2 to M5 over the strip (region adjustment 1.0) on r26's tree made the global route worse,
before repair: -513.6 ps and TNS -358.9 ns, against -402.0 ps and -321.3 ns for the same probe without it (three and
four threads). It was not taken (design review S14).

Not done
--------

- No ECO ran at the top, and the detailed route is not clean, so timing, routing and the decks fail as listed.
- The port clock steps merged after this run (commit 48c50b5) and the bank check change (commit 87dcc44) are not in
  this layout. The bank's netlist changes with the RTL text (16,261 cells against 16,422), so both levels rebuild
  from synthesis at the next ``make``.
