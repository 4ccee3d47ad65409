Runs r35 and r36: the top's tree stage on calibrated wire estimates
===================================================================

Run r34's top met setup within 65 ps at global route on the platform's estimate, and then missed by 221.5 ps once
extracted. Its hold misses at FF (-24.7 ps) came almost all from ``u_bank1``'s read data into the return FIFOs of
the spine slice below it, while the tree stage had read +4.4 ps. These runs take the top again from r34's placement
(``3_stitch.odb`` of commit fc7e54d, the same RTL and bank) with the tree stage changed. Every stage ran at eight
threads, started by hand in a scratch build folder, since the change to ``flow/cts.tcl`` makes ``make`` rebuild the
bank as well.

Probes on r34
-------------

**The calibrated estimate at global route.** ``runs/r35-calibrated-route.tcl`` reads a level's ``5_grt.odb``, times
it on the global routes with the platform's layer values and then with the calibrated ones of
``flow/burin_bm.grt.cfg.tcl``. It counts failing endpoints and slew misses, and groups the failing endpoints by
start and end unit, setup at SS and hold at FF. On r34 the calibrated estimate matched the extracted route:

.. list-table::
   :header-rows: 1

   * - r34
     - platform estimate, global route
     - calibrated estimate, global route
     - extracted (final stage)
   * - setup at SS (TNS)
     - -64.6 ps (-7.7 ns)
     - -211.2 ps (-161.9 ns)
     - -221.5 ps (-147.8 ns)
   * - failing setup endpoints
     - 431
     - 2,000
     - 1,721
   * - hold at SS, FF
     - -4.0, -13.7 ps
     - -9.4, -25.1 ps
     - -7.8, -24.7 ps
   * - worst hold endpoint at FF
     - another
     - ``g_spine[1].u_slice.g_return[0].u_fifo.entry[419]``
     - the same

Of the extracted route's 1,721 failing setup endpoints, 1,439 run from the spine's return FIFOs into the two output
stages. Of its 508 failing hold endpoints at FF, timed as the final stage times them, 290 start at ``u_bank1/rd0_rdata``. The tree stage thus
repaired on wires that were too light, and balanced the clock on wires that were too fast: the clock routes on M6
across and M7 up and down, and the calibration reads M6 at 1.72 times the platform's resistance, while the tree was
estimated on M7's platform value everywhere.

**Clock arrivals at FF on r34's extracted route.** ``u_bank1``'s clock pin is the earliest of the four (113.9 ps,
against 116.3 to 127.6 ps), and spine slice 1's registers are the latest (mean 296.7 ps, against 281.8 to 287.8
ps), so that path loses about 20 ps of hold against the other banks'.

**The placement estimate.** ``runs/r35-wire-estimate.tcl`` times r34's ``4_cts.odb`` on placement estimates with
heavier signal wires. At 0.208 and 0.234 fF/um (the platform: 0.173) it read 1,650 and 2,023 failing endpoints (TNS
-94.7 and -171.1 ns), against 1,721 (TNS -147.8 ns) extracted.

Changes
-------

- Clock wires are estimated with the calibrated values of M6 (across) and M7 (up and down), ``clock_wire_rc`` in
  ``flow/burin_bm.backend.cfg.tcl``.
- The tree stage's slew repair and setup repair run at SS on signal wires of 0.225 fF/um (``tree_setup_wire_rc``).
  Hold repair and every report keep the platform's value.
- r36 only: ``scan_mode`` is released from its case analysis for the slew repair. Sign-off on r34 read 1.44 ns of
  slew at the reset stages on its net, which repair had skipped as a constant.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - r34
     - r35
     - r36
   * - tree: wire buffers; setup repair at 0.225 fF/um, endpoints left (TNS)
     - 6,592; not run
     - 7,058; 1,571 (-48.2 ns)
     - 7,068; 935 (-24.0 ns)
   * - tree, platform estimate: setup; hold SS / FF; hold buffers
     - -68.1; +6.5 / +4.4; 5,773
     - -84.3; +7.3 / +4.8; 5,952
     - -88.4; +6.4 / +4.9; 6,161
   * - global route, platform estimate: overflow; setup; hold SS / FF; slew misses
     - 0; -64.6; -4.0 / -13.7; 541
     - 0; -58.0; -14.8 / -19.3; 463
     - 0; -39.2; -10.8 / -10.6; 396
   * - global route, calibrated: setup (TNS); failing endpoints
     - -211.2 (-161.9 ns); 2,000
     - -194.0 (-123.6 ns); 1,913
     - -159.1 (-80.5 ns); 1,607
   * - global route, calibrated: hold SS / FF (TNS); slew misses
     - -9.4 / -25.1 (-4.3 ns); 1,292
     - -18.7 / -28.7 (-9.9 ns); 993
     - +1.9 / -18.5 (-1.9 ns); 979

Times are in ps. r35 and r36 differ only by the ``scan_mode`` release, yet r36's setup repair went much further
(2,021 cells resized against 1,348). The cause was not traced. The tree placed ``u_bank1``'s clock pin 23 ps ahead
of its aim in both runs, against 1 ps in r34. In r36 the bank's read data into the spine still leads the hold misses
(267 of 395 endpoints at FF on the calibrated estimate, worst -18.5 ps), and the return FIFOs into the output stages
still lead setup (1,159 of 1,607 endpoints).

r36 to GDS
----------

r36 went on through the detailed route (no repairs on the global routes, no routed ECO, as r34), fill, extraction
and GDS.

.. list-table::
   :header-rows: 1

   * - Stage
     - r34
     - r36
   * - detailed route, violations after each pass
     - 49,542, 17,122, 17,891, 1,666
     - 49,467, 18,578, 18,786, 1,877
   * - detailed route, time and peak memory
     - 1 h 28 min, 27.9 GB
     - 1 h 27 min, 28.7 GB
   * - extracted (final stage): setup at SS (TNS)
     - -221.5 ps (-147.8 ns)
     - -181.5 ps (-71.0 ns)
   * - extracted: hold SS / FF (hold TNS)
     - -7.8 / -24.7 ps (-3.1 ns)
     - -19.9 / -23.4 ps (-1.9 ns)

The worst setup path is again a return FIFO's pop register into ``u_output_lntx``. The calibrated estimate at global
route read it 22 ps too well. The worst hold path at both corners is now a top register pair (``lntx_ring[1]`` into
``sent_ring[6]``), which the calibrated estimate did not show. ``lntx_ring`` sits behind the lntx output gate, whose clock the tree stage
feeds for the port's budget, and it is clocked 52 ps ahead of ``sent_ring`` at FF. The layout picture is ``runs/burin_bm_final_r36.png``.

Timed flat with both levels' final netlists and SPEF, and held to the physical targets:

::

    FLAT TIMING FAIL: SS misses; FF misses; SS setup WNS -181.5 TNS -76732.4, hold WNS -19.9 TNS -339.8, clk spread 171.4, hclk spread 7.3; FF hold WNS -24.3 TNS -4147.4, clk spread 105.1, hclk spread 2.6
    PHYSICAL TARGETS PASS: burin_bm, utilization 61.0%, SLVT 2.4%, design SLVT 1.9%, aspect 1.61, channels 9.97 9.97 9.97 um, 1210 pins

The top's registers now arrive at SS where the tree stage aimed them (mean 437.0 ps flat, 441.8 ps estimated), but
the banks' registers sit 28.6 ps behind them on average (18.1 to 37.7 ps bank by bank), against 8.5 ps in r34.
The banks' clock advance (224 ps) was set on r34's lighter clock estimate and is the next thing to set again.

``signoff run signoff/burin_bm.toml --only slack,electrical,clocks`` on r36:

.. list-table::
   :header-rows: 1

   * - Item
     - r34 (whole run)
     - r36
   * - setup at SS (func)
     - -221.5 ps, 1,721 endpoints (TNS -147.8 ns)
     - -181.5 ps, 1,341 endpoints (TNS -72.1 ns)
   * - output budgets at SS (func)
     - pass
     - -8.4 ps at one of 587, ``u_bank2/scan_out[3]`` to ``scan_out[11]``
   * - hold at SS, TT, FF (func)
     - -7.8, -16.0, -24.7 ps (11, 96, 483 endpoints)
     - -19.9, -21.2, -23.4 ps (12, 39, 449 endpoints)
   * - shift mode setup
     - pass
     - pass
   * - slew at SS, TT, FF
     - 1,120, 390, 261 pins, worst 1.44 ns (``scan_mode``)
     - 947, 327, 236 pins, worst 0.92 ns (a long wire's buffer); none on ``scan_mode``
   * - clock-pin slew at TT
     - 191.2 ps, 146 of 19,371 pins
     - 177.1 ps, 115 pins, the worst again in the spine under ``u_bank1``
   * - port skew at SS
     - 53.1 ps at 1 of 1,091 port registers
     - 50.1 ps, 43 port registers over 47.2 ps, the worst ``lntx_data[65]`` (behind the lntx output gate)

The run took 49 minutes at six jobs.

Not run
-------

r35 was not routed. On r36 only sign-off's slack, electrical and clocks checks ran. Routing, DRC, LVS, IR drop and
the other checks were not run on its route, nor the scan flush on its netlist. Both runs used r34's bank and its
views, since the bank's configuration sets none of the new values.

Next
----

- Set the banks' clock advance again on the calibrated clock estimate (the banks sit 28.6 ps behind the top flat).
- The lntx output gate's registers are clocked ahead of the rest, which now leads hold at every corner and port skew.
- The return FIFOs into the output stages still lead setup (1,159 of 1,607 failing endpoints on the calibrated
  estimate at global route).
