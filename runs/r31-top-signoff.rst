Run r31: the whole top sign-off on r29's route, recorded
========================================================

``signoff run signoff/burin_bm.toml --record -j 6`` ran on the layout that run r30 took to GDS from r29's route
without ECO (flow of commit 8db9a48), copied to a folder of its own and named with ``-D top=``. Both modes ran at SS,
TT and FF. The first attempt was stopped after about 77 minutes by the kernel's out-of-memory killer, which took
the command's own process (13 GB) while a detailed route of the top (20 GB) ran beside it. The second attempt ran
whole in about 97 minutes beside smaller flow sessions.

The verdict was SIGNOFF FAIL. The two failed checks are ``macros`` and ``record``, whose pending rows matched nothing
("nothing fails under the pending row ...: remove the row"); both rows are removed. Every other miss is on the
pending list. The run wrote the top's first rows to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - r27 (first route)
     - r31 (r29's route, no ECO)
   * - structure, crossings, gatesim
     - fail
     - pass
   * - macros
     - fail (11 obstructions differ)
     - pass
   * - routing
     - 2,631 violations
     - 8,417 violations in 35 of 40 items, 1,856 shorts
   * - lvs
     - 255 shorts
     - 439 shorts
   * - drc (288 windows)
     - 13 rules
     - 14 of 17 rules, 1,199 markers (540 M4 horizontal spacings)
   * - slack, setup at SS
     - -356.2 ps
     - -249.4 ps, 1,884 of 41,754 endpoints, 133.7 ns in all
   * - slack, hold at SS, TT and FF
     - -58.0, -62.9 and -68.1 ps
     - -10.9, -11.4 and -29.4 ps (69, 306 and 1,306 endpoints)
   * - clocks
     - port skew 51.8 ps, clock-pin slew up to 322 ps at TT
     - port skew 31.3 ps (passes), clock-pin slew up to 142.8 ps at TT (115 of 19,366 pins)
   * - electrical, slew at SS
     - 18.4 ns at the reset pins
     - 1,497 pins over, worst 1.456 ns (``scan_mode`` into the reset stages)
   * - ir
     - 5.24% (VDD), 5.10% (VSS)
     - 1.58% (VDD), 2.68% (VSS), at ``u_bank1``
   * - mutants, size
     - open
     - open (25 of 30; 60,606 cells)

The timing figures equal those of r30's ``--only timing`` run on the same layout. Lock, design, bench, coverage,
equiv, rtl, grid, placement, power, corners, parasitics, sdc, constrained and exceptions pass. Setup in shift mode
passes at every corner (+365.7 ps at SS).

What was not run: the ``drc`` check draws 288 of the die's 1,440 windows, so the other windows were not checked.
