Run r34: RTL and constraint repairs, both levels laid out again
===============================================================

This run lays out the RTL with the repairs below, on a new machine and from an empty build folder. The bank's RTL
did not change; the top's did. Every flow stage ran at eight threads.

RTL and constraint repairs
--------------------------

**AHB slave in reset.** The register that marks a transfer as taken had no reset, so that an access in the first
cycle after ``hresetn`` rises is caught. It loaded at every edge, so with ``hresetn`` low it could take a NONSEQ and
pull ``ahb_hreadyout`` low for a cycle, and at power-up it held a random value until the first edge. It is now
cleared asynchronously by ``hresetn`` itself and stays off the scan chains, like the synchronizers. The bench test
``ahb_in_reset`` (run 13, which starts from all ones) failed before at the first reset edge and at the second edge of
each of 16 pulses, and passes now.

**Resets into the other clock domain.** The slave read the core reset from a synchronizer that ``rst_n`` clears
asynchronously, so the reset changed the inputs of its one-hot state machine at any moment relative to ``hclk``. The
AHB core side read ``hresetn`` the same way in ``clk``. Each now goes through a reset crossing
(``bm_reset_crossing``): the reset synchronizer, which keeps a reset that came while the clock was stopped, then two
plain flops. The core side takes ``rst_n`` and ``hresetn`` together, so that its acknowledge toggle changes after the
slave's crossing has seen the core reset. ``make ahb-reset-race`` synthesizes the slave with the flow's recipe into
generic cells whose flops resolve a late input at random, and cuts reads with ``rst_n`` at 121 offsets around an
``hclk`` edge:

::

    AHB RESET RACE PASS: 363 reads cut by rst_n, 36 hresetn cases, 104 flop updates resolved at random
    AHB RESET RACE FAIL: hreadyout 0 hresp 0 at edge 2 of hresetn at 481000      (case 1 put back)

With the old core reset path put back it fails with ``hreadyout`` stuck low after ``rst_n`` fell 19 ps before an
edge (other seeds: OKAY with stale data).

**Allocator.** Each writer's queue of candidate buffers filled whether or not the writer had a packet, writer 0 (DMA
write) always picked first, and writer 1 jumped to the bank after the one writer 0 took. A waiting writer now gets
the other writer's spare held indices, one a cycle, while no bank has an index; when both want one bank the writer
with fewer unreserved entries takes it, a registered turn bit breaking ties; the loser keeps its place in the walk.

.. list-table::
   :header-rows: 1

   * - Bench test (run 13, seed 13)
     - Before
     - After
   * - starve: lnrx 16 beats after dmaw took 1,016 buffers, lntx stalled
     - 14 beats taken, FREE_COUNT 1 1 1 1, never out
     - out in 54 cycles
   * - rx_share: lowest port
     - 0.0000 (lnrx, dmar)
     - 0.9977
   * - half_rate, TX 23 / RX 3, outputs ready 1 in 3: lnrx, dmar
     - 0.0066, 0.0181
     - 0.2794, 0.2980
   * - one_beat: lowest port over RX 15 to 21 beats
     - 0.8898
     - 1.0000
   * - workload: port_rate_min
     - 0.9984
     - 0.9984

Sign-off's mutant run then left one new survivor, the waiting writer's demand inverted in the allocator's transfer
condition; the bench test ``last_free`` (a writer still waiting while FREE_COUNT is above zero) was added and fails
on that inversion in either writer.

**Scan enable.** Both levels' shift SDC held ``scan_en`` at 1 and the functional SDC at 0, so it was timed in
neither mode. The shift SDC now leaves it free (timed at 10 ns), and the bank's views keep its arcs. The bank's
sign-off then counts 20,693 timed endpoints against 17,074 and passes.

Bank
----

The bank's RTL and flow inputs are those of run r33 apart from its views, which now keep the scan enable's arcs.
``make final-bm_bank views-bm_bank`` from an empty build folder took about two hours (route, two ECO rounds, final,
views). ``signoff run signoff/bm_bank.toml`` first failed only its record check, on the endpoints that the shift mode
now times; run again with ``--record`` it gave:

::

    SIGNOFF PASS bm_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: synth_cells=16416 ... setup_slack_ns=0.017569 hold_slack_ns=0.004433 timed_endpoints=20693

Top
---

The top ran ``make stitch-burin_bm`` and then ``make final-burin_bm`` with the flow of commit fc7e54d: placement
density 0.40, the banks' pins clocked 224 ps ahead of the registers (as r33), and no cell repairs on the global
routes (``grt_cell_repair`` 0, run r33's unrepaired route having left the fewest violations).

.. list-table::
   :header-rows: 1

   * - Stage
     - r33 (earlier RTL)
     - r34
   * - synthesis, top cells
     - 64,741
     - 63,035
   * - placement, setup at SS (TNS)
     - +0.2 ps (0)
     - -43.7 ps (-458.5 ps)
   * - tree, setup at SS; hold SS / FF; hold buffers
     - -52.5 ps; not recorded; 5,387
     - -68.1 ps; +6.5 / +4.4 ps; 5,773
   * - global route: overflow, setup, hold SS / FF
     - 0, -62.4 ps
     - 0, -64.6 ps, -4.0 / -13.7 ps
   * - detailed route, violations after each pass
     - 48,546, 18,015, 17,516, 1,658
     - 49,542, 17,122, 17,891, 1,666
   * - detailed route, time and peak memory
     - 1 h 49 min, 28.3 GB
     - 1 h 28 min, 27.9 GB
   * - extracted (final stage): setup at SS (TNS); hold SS / FF
     - -250.7 ps (-182.4 ns); -17.0 / -35.5 ps
     - -221.5 ps (-147.8 ns); -7.8 / -24.7 ps

The placed design's worst path runs from the RX write engine's stage register (``b_buffer_start``) through the
allocator's waiting-writer logic to ``u_input_lnrx.ready``, 31 cells (design review S20). After routing the worst
setup path is again a spine return FIFO's pop register into an output stage (``u_output_lntx.entry[396]``), and the
worst hold the banks' read data into a return FIFO. ``scripts/physical_targets.tcl`` on the final database:

::

    PHYSICAL TARGETS PASS: burin_bm, utilization 60.8%, SLVT 1.5%, design SLVT 1.5%, aspect 1.61, channels 9.97 9.97 9.97 um, 1210 pins

Timed flat with both levels' final netlists and SPEF (``scripts/flat_timing.tcl``), the hold misses are larger than
through the bank's views, as in earlier runs; the banks' registers sit 8.5 ps behind the top's on average at SS
(between 1.1 ps ahead and 21.4 ps behind, bank by bank):

::

    FLAT TIMING FAIL: SS misses; FF misses; SS setup WNS -221.5 TNS -152721.6, hold WNS -25.2 TNS -806.7, clk spread 150.7, hclk spread 7.0; FF hold WNS -32.5 TNS -6083.9, clk spread 91.3, hclk spread 2.2

The layout picture is ``runs/burin_bm_final_r34.png``.

Top sign-off
------------

``signoff run signoff/burin_bm.toml -j 6 --record`` on the r34 layout took 99 minutes:

::

    SIGNOFF OPEN burin_bm (not signed off): 21 passed; open: size, routing, ir, drc, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - r31 (earlier RTL, r29's route)
     - r34
   * - size, top cells (buffers and ties aside)
     - 60,606
     - 59,223 (limit 48,000)
   * - routing, router markers listed
     - 8,417
     - 1,507 in 30 rules, 0 opens
   * - drc, rules failing in 288 of 1,440 windows
     - 14 of 17, 1,199 markers
     - 12 of 15, 307 markers, most of them M4 spacing and bends in the spine's band; 7 V6 spacing markers sit in clock
       leaf nets
   * - lvs, shorts
     - 439
     - 159
   * - setup at SS (func)
     - -249.4 ps
     - -221.5 ps, 1,721 of 41,764 endpoints (TNS -147.8 ns)
   * - hold at SS, TT, FF (func)
     - -29.4 ps at FF
     - -7.8, -16.0 and -24.7 ps; 11, 96 and 483 endpoints, all led by ``u_bank1/rd0_rdata`` into a return FIFO
   * - shift mode, setup at SS with ``scan_en`` timed
     - not timed
     - +801.8 ps; shift hold misses only on the functional paths above
   * - slew at SS, TT, FF
     - 1,497, 655, 433 pins
     - 1,120, 390, 261 pins; worst the ``scan_mode`` net into the reset stages (1.44 ns at SS), then the wire
       buffers of long nets (657 pins)
   * - clock-pin slew at TT; port skew
     - 142.8 ps (115 pins); 31.3 ps
     - 191.2 ps (146 of 19,371 pins, the spine under ``u_bank1``); 53.1 ps at one of 1,091 port registers
       (``g_unit_reset[12]``, limit 47.2 ps)
   * - static drop, VSS and VDD at ``u_bank1``
     - 2.68%, 1.58%
     - 2.68%, 1.58% (limit 1.5%)

Lock, design, bench, structure, equivalence, coverage, placement, crossings, gate-level simulation, mutants, grid,
power, parasitics, corners, RTL, exceptions, constraints, SDC, macros, levels and goals passed. The record check
wrote 20 figures to ``runs/signoff.csv``.

Before this run the crossings check alone (``--only crossings``) failed twice. In the shift mode the reset stages
feed nothing, since ``scan_mode`` holds them released, and the raw ``hresetn`` clears the slave's ``taken`` register,
which is no synchronizer. Both got entries of their own with their reasons in ``signoff/burin_bm.toml``, and the
check then passed, as it does in the whole run.

``scripts/scan_flush.tcl burin_bm`` on the final netlist passed in 1,385 s of Icarus:

::

    SCAN FLUSH PASS: 21 chains, lengths 896 897 897 897 896 897 897 897 896 897 897 897 896 897 897 897 4819 4819 4819 4820 67, parity tiiitiiitiiitiiiiiiti (i inverted, t true), 33692 flops, 5076 cycles (1385 s)

Not run
-------

The router marker picture and the Murphi models were not run on r34. The routed ECO stays skipped at the top.
