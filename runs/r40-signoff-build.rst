Run r40: make signoff from a clean checkout, the top included
=============================================================

Run r39 rebuilt the bank and the ECO base's tree from an empty build folder, but the top's global route was stopped
unfinished, so ``make signoff`` had never produced the top's GDS, sign-off run or own checks. The top's figures in
the README and ``signoff/pending`` were run r38's, whose ECO had started from r34's finished database, and the top's
rows in ``runs/signoff.csv`` were run r37's. This run lays the top out once more by ``make eco-burin_bm``, with two
changes aimed at r38's misses, and runs the whole target.

Changes (commit 5f053f0)
------------------------

- **Register taps for the wrap term.** ``eco/free_count.tcl`` now reads each register of the held count's wrap term
  (``bank_count``, ``candidate_count[2]`` and ``[5]``, the bank bits of ``candidate_id``) through a BUFx2 placed
  beside it and shared by the four banks' terms: 30 buffers, 186 ECO cells in all. In r38 the extra loads slowed
  the first stage of ``candidate_count[2]`` and ``[5]`` (QN 130.3 ps) and the paths into
  ``u_ahb_core.direct_registered``.
- **Two more detailed-route passes.** The top's route stopped after its fourth pass with violations left (1,666 on
  r34, 2,150 on r38). ``flow/burin_bm.route.cfg.tcl`` now ends at iteration 5; the two added passes work only
  around the markers.
- **make signoff.** The bank's sign-off runs beside the top's build, and the top's beside the own checks, each into
  a log in ``build/signoff/logs``; ``SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv``. Run one after the other,
  the steps after the route would not have fitted in the session.

The run
-------

``git clone`` of commit 5f053f0 into a new folder, ``build`` linked to the kept build folder of run r39, then
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from 20:40. Make found the bank, the ECO base's tree and the
top's synthesis unchanged and started at the top's ECO stage:

::

    build/burin_bm_eco/eco.hash: inputs changed
    eco: base 4_cts.odb, wires of 0 nets removed
    eco: free count sums on 4 banks, 55 loads moved to the sums, 77 gates for the wrap, 30 of them register taps
    global route: overflow 0
    route: 46 detailed route violations
    final: worst slack max SS -230.0
    final: worst slack min SS -3.5
    final: worst slack max FF 106.9
    final: worst slack min FF -16.9
    gds: 202 cells, 22 via cells

The 186 new cells were legalized with every cell of the base locked (largest move 6.9 um). The global route took
34 minutes (eight congestion iterations), the detailed route 1 h 50 min at fourteen threads (peak 30.3 GB), and the
final stage and GDS were written at 23:27. The bank's sign-off run finished during the global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - r34
     - r38
     - r40
   * - global route: overflow; setup; hold SS / FF; slew and capacitance misses
     - 0; -64.6; -4.0 / -13.7 ps; 541
     - 0; -91.5; -8.9 / -13.0 ps; 551
     - 0; -70.4; -1.9 / -11.9 ps; 561
   * - detailed route, violations after each pass
     - 49,542, 17,122, 17,891, 1,666
     - 51,071, 18,875, 19,343, 2,150
     - 38,603, 16,582, 16,743, 1,311, 278, 46
   * - detailed route, time
     - 1 h 28 min at 8 threads
     - 1 h 01 min at 14 threads
     - 1 h 50 min at 14 threads (the last two passes 6.5 min)
   * - extracted (final stage): setup at SS (TNS); hold SS / FF
     - -221.5 ps (-147.8 ns); -7.8 / -24.7 ps
     - -214.9 ps (-148.5 ns); -9.1 / -19.0 ps
     - -230.0 ps (-161.5 ns); -3.5 / -16.9 ps

The 46 violations left are 22 end-of-line keep-outs, 10 metal spacings, 9 shorts, 3 end-of-line spacings and 2 cut
spacings, all in the spine's band under the banks (y from 62 to 79 um).

The worst setup path is r34's: a spine return FIFO's ``pop`` register into ``u_output_lntx.entry[728]``. Its AO221x1
drives 18.5 fF (181.7 ps of slew) on this route, and the path reads 8.5 ps worse than on r34's route. It is not in
the ECO's cone.

The register taps
-----------------

A probe on the final database (``report_checks`` at SS with the final stage's SPEF, not kept in the tree) reads the
paths into ``u_ahb_core.direct_registered``:

::

    direct_registered[8] setup -141.8 from u_allocator.bank_count[0][0]/QN
    direct_registered[7] setup -115.9 from g_spine[3].u_slice.alloc_push/QN
    direct_registered[6] setup -94.9 from u_allocator.bank_count[0][0]/QN
    direct_registered[5] setup -64.2 from u_allocator.bank_count[0][0]/QN
    direct_registered[4] setup -49.8 from candidate_count[5]/QN
    candidate_count[5]/QN slew 85.8, candidate_count[2]/QN slew 93.9

The taps did what they were for on ``candidate_count``: its paths into ``direct_registered[4]`` read -49.8 ps,
against -76.8 ps on r34 and -91.5 ps on r38's global route. The wrap term itself is now the slow part. Its last AND
gate stands at the centre of the registers that it reads and drives the borrow to the count registers of bits 4 to 8
over 32.5 fF (217 ps of slew), and the tap adds a BUFx2 (64.8 ps) in front of it, so the upper bits miss by up to
141.8 ps. r38 was not read at these endpoints once extracted (-28.3 and -31.2 ps into ``[7]`` and ``[8]`` at its
global route). A buffer on the borrow net, or the last gate of the wrap term at the count registers, would shorten
this; it is not in the layout.

Sign-off
--------

The bank's run (``signoff run signoff/bm_bank.toml -j 8 --record``, 15 minutes) and the top's (``-j 8 --record``,
23:27 to about 01:45) gave:

::

    SIGNOFF PASS bm_bank: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN burin_bm (not signed off): 20 passed; open: size, routing, ir, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check had nothing to compare from the clone's folder, and the record check wrote the figures to
``runs/signoff.csv`` (committed with this record) instead of comparing them. Own checks (``make own-checks``):

::

    XCHECK PASS 562 cycles
    SCAN FLUSH PASS: 21 chains, ... 33692 flops, 5076 cycles (2029 s)
    PHYSICAL TARGETS PASS: burin_bm, utilization 60.8%, SLVT 1.5%, design SLVT 1.5%, aspect 1.61, channels 9.97 9.97 9.97 um, 1210 pins
    FLAT TIMING FAIL: SS misses; FF misses; SS setup WNS -230.0 TNS -166502.1, hold WNS -16.9 TNS -254.8, clk spread 150.3, hclk spread 7.1; FF hold WNS -23.0 TNS -4182.2, clk spread 107.2, hclk spread 2.3

Against r34's whole run:

.. list-table::
   :header-rows: 1

   * - Check
     - r34
     - r40
   * - setup at SS
     - -221.5 ps (1,721 endpoints)
     - -230.0 ps (1,807 endpoints, TNS -161.5 ns), worse
   * - hold at SS, TT, FF
     - -7.8, -16.0, -24.7 ps
     - -3.5, -9.2, -16.9 ps (1, 26, 417 endpoints)
   * - outputs
     - all within budget
     - all within budget
   * - port skew
     - 53.1 ps at SS, over 47.2
     - passes
   * - clock-pin slew at TT (limit 60 ps)
     - 191.2 ps, 146 pins
     - 232.5 ps, 135 pins (``link_return_next[1]``, spine slice 1), worse
   * - slew pins at SS, TT, FF
     - 1,120, 390, 261
     - 1,160, 352, 236; SS worse, none on an ECO cell
   * - routing markers, LVS shorts, DRC markers
     - 1,507; 159; 307
     - 46; 8; 3
   * - IR drop
     - 2.68%
     - 2.68%
   * - size (cells counted)
     - 59,223
     - 61,100 (the check counts the current RTL's synthesis)

Misses left
-----------

- Setup at SS is 8.5 ps worse than r34's, on r34's own worst path (a route difference), and the ECO's wrap term
  misses at ``direct_registered[5]`` to ``[8]``.
- Clock-pin slew at TT is worse than r34's (232.5 against 191.2 ps), on the new route of r34's tree's leaves.
- SS slew counts 40 pins more than r34's, on wire buffers and return FIFO data nets.
- The size count is the current RTL's synthesis (61,100 against r34's netlist's 59,223); the layout holds r34's
  netlist with 186 ECO cells.
- The current flow's tree stage still feeds gated branches from distant leaves; it is not mended and was not run.
- The routed ECO on the top is still skipped (run r30).

The layout picture is ``runs/burin_bm_final_r40.png``.
