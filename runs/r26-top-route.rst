Run r26: the top through ``make`` to global route, and the bank rebuilt
=======================================================================

Run r26 is the first pass of the committed flow on the top since the placement stage gained its second repair
(commit f8ffb0f). Every stage ran in ``make`` at eight threads, on the RTL of commit ef436f1.

Bank
----

``make`` placed the bank again, because ``flow/place.tcl`` had changed. The new ``3_place.odb`` differs from the old
one in its bytes, but the scan stitch and the clock tree gave a ``4_cts.odb`` with the same contents, so ``make``
skipped the bank's global route. The global-route, routing and ECO scripts changed afterwards for the top (commit
b27d254), so the bank's stages from global route on ran again (flow of commit b27d254): 0 detailed-route violations,
two ECO rounds with 2 threshold swaps and 10 delay cells each, and views that are byte for byte those of run r12.
``signoff run signoff/bm_bank.toml`` on this database gave SIGNOFF PASS (28 checks passed, setup +17.6 ps, hold
+4.4 ps, in ``build/signoff/r26-bm_bank``). Commit c7ea6bf changed ``flow/grt.tcl`` once more, in a step that the bank
does not take, and the bank's stages from global route on have not been run again since.

Placement and clock tree
------------------------

``make place-burin_bm`` took 48 minutes. Setup repair started from the same -442.609 ps as r23, and the stage ended
on the figures of r25, which applied the same last steps outside ``make``::

    worst slack max -8.2
    tns max -49.5
    worst slack min -15.7
    Design area 80098 um^2 59% utilization.
    threshold voltage cells: L 73164 R 2113 SL 960

The picture is ``runs/burin_bm_place_r26.png``.

``make cts-burin_bm`` stitched five chains (4,818, 4,819, 4,818, 4,819 and 66 flops) and built the trees in 15
minutes::

    [INFO RSZ-0038] Inserted 6708 buffers in 3540 nets.
    [INFO RSZ-0032] Inserted 7678 hold buffers.
    worst slack max SS -144.1
    worst slack min SS 5.1
    worst slack max FF 30.1
    worst slack min FF -3.6
    tns max -429.7
    Design area 82709 um^2 61% utilization.

The worst setup path runs from ``lntx_ready`` to the enable of the link transmit output's clock gate. Timed at SS
alone on the same database, the link transmit outputs miss their budget by more (see below).

Global route
------------

A five-iteration probe on r23's tree (``runs/r16-spine-probe.tcl``, clock nets at the default rule) read 7,197 of
overflow with 10% of the tracks above M2 held back, against 31,039 with 25%, and each congestion iteration took about a
minute instead of five. About 3,000 nets cross the spine under the middle banks (global-route guides across
x = 300 um: 1,032 on M2, 1,217 on M4 and 729 on M6), which filled its horizontal tracks at the 25% reserve. The rest
of the overflow lay where the router took nets over the banks on M6.

The flow's route with the clock rules kept (50 iterations, on r23's tree) still had overflow after its 49th
iteration. The router then dropped the non-default rule of one congested clock net and started its iterations again
from the first, as it had done on r20's tree, where the route never ended. With the rules taken off the 512 clock nets
that had them (commit c7ea6bf), the flow's route of r26's tree reached no overflow after nine congestion iterations,
in 11 minutes 51 seconds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1480388        471852           31.87%             0 /  0 /  0
    M3             2915093        837111           28.72%             0 /  0 /  0
    M4             2135586        655643           30.70%             0 /  0 /  0
    M5             2060485        448492           21.77%             0 /  0 /  0
    M6             2004059        366033           18.26%             0 /  0 /  0
    M7             3109758        242389            7.79%             0 /  0 /  0
    Total         13705369       3021520           22.05%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1935633 um

This is the top's first global route without overflow. Timed on the global routes, before repair, the worst slacks
were -402.0 ps (setup) and -84.5 ps (hold), both corners loaded in one session.

The repair on the global routes then took most of the stage's 2 hours 11 minutes: ``repair_design`` about 40 minutes
(2,461 slew violations, 4,384 buffers in 2,386 nets) and ``repair_timing`` about 70 minutes on 2,460 failing
endpoints, which left the worst at the enables of clock gates::

    final |       0 |    1649 |      193 |     10 |   148 |    +0.0% | -305.269 |   -41729.1 |  -107744.2 |   1810 | _102253_/ENA
    global route: overflow after repair 0
    global route: worst slack max SS -370.4
    global route: worst slack min SS -56.6
    global route: worst slack max FF -119.5
    global route: worst slack min FF -75.9
    tns max -131492.7

Setup at SS read -144.1 ps and TNS -0.43 ns after the tree, and -370.4 ps and -131 ns on the global routes. Timed on
``5_grt.odb`` at SS alone, the worst path is still the AHB engine word on its way to the middle of the die
(``u_ahb_core.word_moved[12]`` to ``returned[12]``). One wire of that path, from ``wire42657`` to ``wire42656``, takes
640.3 ps on the global routes. The next endpoints are clock gate enables (-305 ps) and the allocator's slots for bank
3 (-286 ps). Whether the router puts such long wires on the lower layers, and why the clock gate enables lose
about 300 ps, has not been traced.

.. list-table::
   :header-rows: 1

   * - Global route after the tree
     - r18
     - r20
     - r23
     - r26
   * - Overflow
     - 321,818 (probe)
     - 113,622 (probe), flow's route stopped in its 19th iteration
     - 31,039 (probe)
     - 0 (flow's route)
   * - Wire length
     - 3.01 m
     - 2.37 m
     - 2.09 m
     - 1.94 m

Link transmit port clocking
---------------------------

Timed at SS alone on r26's ``4_cts.odb`` with placement parasitics, the link transmit outputs miss their budget::

    lntx_valid (output)      required 855.0  arrival 1007.9  slack -152.9
    lntx_data[6] (output)    slack -92.8
    lntx_ready -> u_output_lntx.u_output_gate.icg/ENA (clock gating check)  slack -27.1

The output registers sit behind the clock gate ``u_output_lntx.u_output_gate.icg``. Its clock comes from a leaf
buffer of the tree through two buffers that the tree builder added on the clock net (``-repair_clock_nets``), the
second of which reads 218.9 ps, so the output registers are clocked at about 745 ps while the budget counts from the
register nearest the mean (about 553 ps). The DMA read port's gate has no such wire, and its outputs meet with about
250 ps to spare. The clock tree stage needs a step for such gates. It is open.

The tree builder puts every clock gate on its macro tree ("Clock net clk for macros has 235 sinks") and clusters up
to four gates within 419 um. ``clkbuf_leaf_24_clk`` at (243.6, 75.3) um serves the link transmit output gate at
(445.2, 179.6), another gate at (426.9, 170.1) and two ring-usage gates at the west edge. Placement had left the
output gate at (448.0, 106.9) beside its enable OR3. Of the 238 gates, 13 stand more than 50 um from their leaf
buffer and 7 more than 100 um.

A trial step in the clock tree stage (``runs/r26-port-clock-gates.patch``, on commit c7ea6bf, not merged) moves each
listed output gate beside the root of its own tree with the cell that drives its enable, feeds it from a buffer of
its own on the ungated tree, and aims its arrival between the enable check and the outputs. Run on r26's
``3_stitch.odb`` at four threads in a scratch folder, timed at SS alone with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - r26
     - trial
   * - ``lntx_valid``
     - -152.9
     - -32.4
   * - ``lntx_data[6]``
     - -92.8
     - +1.6
   * - ``lntx_ready`` to the gate's enable
     - -27.1
     - -22.4
   * - ``dmar_valid``
     - +115.6
     - +68.2
   * - Stage, setup at SS / hold at FF
     - -144.1 / -3.6
     - -23.0 / -3.7
   * - Stage, TNS
     - -429.7
     - -81.8

The enable check and the outputs cannot both meet from one gate edge while the control register and the enable OR3
stand about 180 um from ``lntx_ready`` and ``lntx_valid``, so the rest is for placement. At FF alone the reference
register for the mean arrival changed in the trial, and the DMA write inputs then read -74.1 ps of hold (r26: -11.3).
The trial was not routed.

Scan flush
----------

``tclsh scripts/scan_flush.tcl burin_bm -netlist build/burin_bm/4_cts.odb -simulator verilator`` on r26's tree::

    SCAN FLUSH PASS: 21 chains, lengths 896 897 897 897 896 897 897 897 896 897 897 897 896 897 897 897 4818 4819 4818 4819 66, parity tiiitiiitiiitiiititit (i inverted, t true), 33688 flops, 33946 cycles (225 s)

Detailed route in a scratch folder
----------------------------------

Because the repair on the global routes took over two hours, r26's tree was also routed globally in a scratch folder
(/var/cache/burin-bm/p_r26) with the stage's own commands up to the global route and without the repair after it
(six threads, no overflow after the same route, 10 minutes 44 seconds), and then detailed-routed there with
``flow/route.tcl`` at six threads, capped at 20 iterations (``route_end_iteration``). The first pass took 39 minutes
40 seconds and 24.4 GB, and left 48,698 violations. The second took 46 minutes 24 seconds and left 16,248. The
route was still in its third pass when the session ended, so it has no result, and no GDS or sign-off run followed.

.. list-table::
   :header-rows: 1

   * - Detailed route pass
     - Violations
     - Time
   * - 0
     - 48,698
     - 39 min 40 s
   * - 1
     - 16,248
     - 46 min 24 s

The flow's own detailed route, on ``5_grt.odb`` with the repair, was not started, because two detailed routes of the
top at about 25 GB each do not fit this machine's 47 GB together.
