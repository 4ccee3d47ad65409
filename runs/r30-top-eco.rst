Run r30: the top's first ECO round on run r29's route
======================================================

This run takes run r29's routed top (``5_route.odb``, 8,809 violations after four passes) into the ECO stage of
``make``, with the flow of commits 9fdc18e to ea717d7. Every flow stage ran at eight threads. Four attempts were
needed; the first three stopped on faults in the ECO scripts, which the commits named below mend (design review S17).
The probes named below ran at two threads in a scratch folder on copies of r29's routed database and of the ECO's
extracted parasitics.

Routed timing before the ECO
----------------------------

The ECO's first session extracts the routed wires and times them at SS and FF (parasitics of r29's route, scan enable
free as in the earlier stages).

.. list-table::
   :header-rows: 1

   * - Figure on r29's extracted route
     - Before the swaps
     - After the swaps
   * - Worst setup slack, SS and FF
     - -249.4 and +119.9 ps
     - -136.9 and +119.9 ps
   * - Worst hold slack, SS and FF
     - -10.9 and -29.4 ps
     - -10.9 and -29.4 ps
   * - Threshold swaps
     -
     - 5,088 cells to SLVT for setup, 858 to RVT for hold; SLVT share 7.4%

The worst setup path runs from a return FIFO's ``pop`` register in the spine to the DMA read output stage at the die's
west edge (``u_output_dmar.entry[55]``, 27.0 um across): a NOR2 with nine loads (172 ps of slew), two BUFx2, then an
AO221 that drives 32.6 fF of wire towards the output stage's OR5 (427 ps of slew at its output, 460 ps at the OR5).
The link transmit stage at the east edge has the same shape (``u_output_lntx.entry[331]``, -204.7 ps).

A probe with the same parasitics read the link transmit port budgets (design review S12): ``lntx_ready`` into the output
gate's enable misses by 18.0 ps, and the outputs meet (``lntx_valid`` +55.1 ps, ``lntx_data[6]`` +142.0 ps, ``lntx_sop``
+180.1 ps). The gate is clocked at 382.5 ps, 203 ps before the reference register of the port budgets (585.6 ps).

The ECO's repair list:

- 1,015 hold endpoints within the 6 ps margin, 995 with a delay cell; 20 left because their setup slack is under the
  60 ps room, all ``candidate_id`` registers (hold -21.8 to -5.3 ps).
- 1,330 nets over the 320 ps slew limit, split into 1,335 buffer groups. 740 of them are the return FIFOs'
  ``write_data`` nets behind the banks' read data, 384 wire-buffer nets and 120 other synthesized nets.
- 31 clock leaves with register clock pins over 60 ps of slew, each split in two.

ECO attempts
------------

.. list-table::
   :header-rows: 1

   * - Attempt (commit)
     - What stopped it
     - Mended by
   * - 1 (9fdc18e)
     - ``flow/eco.tcl``: the slew step looked up each net by the timer's name, and ``findNet`` returned NULL for the
       reset stages' nets, whose brackets the database keeps escaped
     - d8f5bef: the net is found through a load's pin
   * - 2 (d8f5bef)
     - the incremental global route's congestion loop: after two hours at iteration 39 of the default 50, about five
       minutes an iteration as the search window grew (stack samples, the iteration read from the maze router's
       argument); stopped
     - fce98a3: a cap of five iterations (``eco_grt_iterations``) and one router pass for the top
   * - 3 (fce98a3)
     - the cap was given only to ``-end_incremental``, and the router takes its settings when the incremental route
       starts: the loop passed iteration 21 (stack sample); stopped
     - ca14e98: both calls take the level's options
   * - 4 (ca14e98)
     - the global route ended in five iterations with congestion left, then the detailed route stopped ten minutes
       into its pass with DRT-1231 on two return FIFO registers' scan pins (``SE`` of
       ``g_spine[3].u_slice.g_return[0].u_fifo.entry[967]``, ``SI`` of ``g_spine[2]...entry[370]``), with 25,342
       violations counted at 30% of the pass
     - ea717d7: the route's log is kept, and on DRT-1231 the named pins' nets lose their wires and the route runs again
   * - 5 (ea717d7)
     - the route ran again twice in the same session after DRT-1231 (first on the two pins above, then on ``SE`` of
       ``g_spine[0].u_slice.write_data[404]``). Each new attempt went on from the failed one's wires in memory: it
       began at 25,342 violations (66,700 at 50% of its pass) and the next at 84,868, which stood at 94,819 at 20%;
       stopped
     - 280348b: the top skips the routed ECO again

What the attempts show
----------------------

- At the top the ECO's detailed route is not incremental in cost. Its first pass covers every tile, as the route's
  own first pass does, and it counted violations in the same way: 9,949 at 20% and 25,342 at 30% of the pass (r29's
  own first pass: 7,456 and 18,264), against the 8,809 that the route had left. One ECO pass would therefore leave
  the route far worse than its input, and four passes cost as much as the route itself (2 h 17 min in r29).
- DRT-1231 fell on the scan pins (``SE``, ``SI``) of spine registers beside the ECO's new cells, in three places over
  two attempts. Running the route again in the same session does not start from the database but from the failed
  pass's wires, so this remedy does not serve at the top.
- The ECO's slew list is dominated by the banks' read data into the return FIFOs (740 of 1,330 nets), which the global
  route already counted (142 of its 944 misses at the FIFO pins, run r29).

The top therefore skips the routed ECO again (``eco_skip`` in ``flow/burin_bm.eco.cfg.tcl``). The next step is to make
the top's hold, slew and clock-leaf repairs on its global route, before the detailed route, so that the top is routed
once; the settings that r30 used stay in the configuration.

The bank
--------

The ECO scripts are inputs of the bank's ECO too, so ``make`` ran the bank's ECO again after each change (the bank sets
none of the new options). The run of commit d8f5bef gave a ``5_eco.odb`` byte for byte the one of r26's flow
(``19 cells inserted, 0 violations`` and ``8 cells inserted, 0 violations`` in its two rounds), so the bank's final
database, GDS and views were not rebuilt and r26's sign-off of the bank stands.

A clean clone (commit 9fdc18e, pulled to d8f5bef during its global route; the two differ only in the ECO scripts) built the bank with ``make final-bm_bank views-bm_bank`` in an empty
environment (``env -i``) beside these runs. Its synthesized netlist and its clock tree database came out byte for byte
as in ``build/``; its placed database differs in the orientation of two cells (``_25643_`` FS against S, one forward
mux register N against FN), its global route database in 36 bytes and its routed database in 184 bytes; its route
ended with 0 violations. The clone's build was stopped before its ECO, which the later commits changed.

r29's route to GDS
------------------

With the ECO skipped, ``make final-burin_bm`` (commit 280348b) took r29's routed database through fill, extraction and
GDS in about five minutes. The final stage read the same figures as the ECO's extraction: setup -249.4 ps at SS (TNS
-133.7 ns), hold -10.9 ps at SS and -29.4 ps at FF (TNS -7.7 ns), 82,837 um2 at 61%. Its slew report lists 1,497
pins over the limit, the worst the 18 reset stages' ``scan_mode`` pins at 1.46 ns.

The project's own checks on this layout:

- ``scripts/physical_targets.tcl``: PASS, utilization 60.9%, SLVT 2.2% of the top's cells (1.8% with four banks),
  aspect 1.61, channels 9.97 um, 1,210 pins.
- ``scripts/flat_timing.tcl``: FAIL, setup -249.4 ps at SS (TNS -189.7 ns), hold -26.1 ps at SS and -35.6 ps at FF,
  clock arrival spread 169.7 ps at SS and 116.2 ps at FF, every driver with a load annotated. As in run r27 (design
  review S13), flat hold reads a few picoseconds worse than the top's own timing through the bank's views.

Sign-off's timing checks on this layout
---------------------------------------

``signoff run signoff/burin_bm.toml --only timing -j 8 --out build/signoff/r30-burin_bm-timing`` (signoff 1.6d) ran
beside the flat timing. Its own extraction and the corners, parasitics, slack and electrical checks finished after
about 20 minutes; clocks, sdc, constrained and exceptions had not finished after 41 minutes and the run was stopped at
the session's end, so they have no figure from this layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - corners, parasitics
     - pass
   * - slack (open)
     - setup -249.4 ps at SS in func, 1,884 of 41,754 endpoints, 133.7 ns in all (a return FIFO's ``pop`` register to
       ``u_output_dmar.entry[55]``); hold -10.9, -11.4 and -29.4 ps at SS, TT and FF in both modes (69, 306 and 1,306
       endpoints; the banks' read data into the return FIFOs at SS and TT, a bank's free count into
       ``bank_free_count[12]`` at FF)
   * - electrical (open)
     - 1,497, 655 and 433 pins over the 320 ps slew limit at SS, TT and FF in both modes, the worst the reset stages'
       ``scan_mode`` pins (1.456 ns at SS)

These agree with the final stage's own figures to the tenth of a picosecond.

