Run r38: the FREE_COUNT repair as an ECO on run r34's clocked top
=================================================================

Run r37 laid the top out again from synthesis for a change of four adder inputs, and its sign-off run read worse
than r34's in hold (-54.4 ps at SS against -7.8 ps), port skew (83.8 ps against 53.1 ps), size, routing markers, LVS
shorts and slew pins. Synthesis had mapped the whole top anew (65,062 cells against 63,035), and the tree stage of
the current flow fed the RX write engine's clock gate from a leaf about 250 um away. This run keeps r34's placement
and clock tree and makes the change there.

The ECO
-------

``eco/free_count.tcl`` reads r34's database, takes out its wires and fill, and edits the netlist:

- **Push into the free count.** The status path adds each bank's registered free count (``bank_free_count``) to the
  4-bit count of indices held at the top, and the change adds the bank's push (``alloc_push``) to that count. The ECO
  adds the push to the registered free count instead, as it leaves its register, where the path to
  ``u_ahb_core.direct_registered`` had 290 to 650 ps of setup slack on r34's route. The count registers have only
  an inverted output, so each bank gets an OR ripple for the inverted carry and an XNOR per inverted sum bit.
  Scan inputs stay on the registers' own outputs; 55 other loads move to the sums.
- **The held count's wrap.** The RTL adds the push inside the 4-bit held count, which wraps to 0 when it is already
  15. A first version without this term failed sign-off's equivalence check on ``direct_registered[4]`` to ``[8]``
  (5 of 19,371 registers). The held count is 15 only with a bank count of 7 and all four candidates of both writers
  in that bank, so those registers give a wrap term (47 gates for the four banks), and the sum's upper five bits take
  16 off through a borrow ripple. With it, ``signoff run --only equiv`` on the edited netlist passed (6 of 6 items,
  30 s) against the current RTL's synthesis.
- **Port skew.** r34's only port register over the skew limit was the reset stage of unit 12, which feeds
  ``lntx_valid``, clocked 53.1 ps ahead of the mean at SS (limit 47.2 ps). A BUFx2 in front of its clock pin delays
  it. Its path to ``lntx_valid`` met the output budget by 22.3 ps on r34's parasitics, so the NOR2 and the output
  buffer after its reset gate take the SLVT flavour.

The new cells (4 push taps, 36 XNOR, 32 OR, 20 XOR, 16 AND, 47 wrap gates and the clock buffer) are legalized with
every cell of r34 locked. The flow's own global route, detailed route and final stages then run on the result
(``make eco-burin_bm``, ``eco/eco.mk``), at fourteen threads.

Why the route is redone
-----------------------

The first attempt kept r34's wires and routed only the changed nets. Its incremental global route took seconds, but
the detailed router computed access for only 4,606 pins and stopped 14 minutes in with DRT-1231 on a return FIFO
register's ``D`` pin in the spine, about 200 um from any new cell, as in run r30. The route was therefore redone from
the global route on r34's placement and tree.

The route and the final stage
-----------------------------

``make eco-burin_bm ECO_BASE=<r34's final.odb>`` ran the ECO and the flow's stages of commit 338250d on a kept copy of
r34's finished database (the sign-off copy, checksum that of r34's ``final.odb``), at fourteen threads. The base
tree of ``eco/eco.mk``, which rebuilds r34's clocked database at commit fc7e54d, was not run in this session.

.. list-table::
   :header-rows: 1

   * - Stage
     - r34
     - r38
   * - global route: overflow; setup; hold SS / FF; slew and capacitance misses
     - 0; -64.6; -4.0 / -13.7 ps; 541
     - 0; -91.5; -8.9 / -13.0 ps; 551
   * - detailed route, violations after each pass
     - 49,542, 17,122, 17,891, 1,666
     - 51,071, 18,875, 19,343, 2,150
   * - detailed route, time and peak memory
     - 1 h 28 min at 8 threads, 27.9 GB
     - 1 h 01 min at 14 threads, 31.0 GB
   * - extracted (final stage): setup at SS (TNS); hold SS / FF (TNS at SS)
     - -221.5 ps (-147.8 ns); -7.8 / -24.7 ps
     - -214.9 ps (-148.5 ns); -9.1 / -19.0 ps (-2.0 ns)
   * - timed flat (``scripts/flat_timing.tcl``): setup; hold SS / FF
     - -221.5 ps; -25.2 / -32.5 ps
     - -214.9 ps (TNS -153.3 ns); -18.0 / -26.9 ps
   * - ``scripts/physical_targets.tcl``
     - PASS, 60.8%, SLVT 1.5%
     - PASS, 60.8%, SLVT 1.5%, aspect 1.61, channels 9.97 um

The global route's worst path is the one that r34 had at ``direct_registered``: ``candidate_count[5]`` into
``u_ahb_core.direct_registered[4]``, -91.5 ps against r34's -76.8 ps extracted. The wrap term taps the inverted
outputs of ``candidate_count[2]`` and ``[5]``, which lead these paths, and their first stage slowed (QN 130.3 ps, its
inverter 123.4 ps). Paths through the new gates into ``direct_registered[7]`` and ``[8]`` read -28.3 and -31.2 ps at
global route. A buffer at each tapped register would take that load off; it was found after the detailed route had
started and is not in this layout. The worst setup path of the top, a return FIFO's ``pop`` register into an output
stage, is not in the ECO's cone.

The detailed route ends with 484 more violations than r34's, although it routes the same placement and tree with
156 more cells. The router's passes differ from the first pass on (51,071 against 49,542), so the difference was not
traced to the new cells.

Sign-off
--------

``signoff run signoff/burin_bm.toml -j 10 --only slack,clocks,electrical,equiv,structure,placement,gatesim --out
build/signoff/top-s21`` (signoff 1.6d) ran on r38's final database beside the project's own checks. The other checks
(size, routing, DRC, LVS, IR drop, power, crossings, the RTL comparison and the bench on RTL) were not run on r38:
a whole run takes about 1 h 45 min and did not fit in the session after the route.

::

    PASS  equiv        6 of 6 items passed, 67 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  placement    4 of 4 items passed, 186 s
    PASS  gatesim      24 of 24 items passed, 776 s
    OPEN  electrical   7 of 13 items passed, 1830 s
    OPEN  slack        34 of 42 items passed, 1831 s
    OPEN  clocks       14 of 16 items passed, 3743 s

.. list-table::
   :header-rows: 1

   * - Check
     - r34 (whole run)
     - r37 (whole run)
     - r38
   * - setup at SS (func)
     - -221.5 ps, 1,721 endpoints (TNS -147.8 ns)
     - -182.8 ps, 1,213 endpoints (TNS -61.7 ns)
     - -214.9 ps, 1,784 endpoints (TNS -148.5 ns)
   * - hold at SS, TT, FF (func)
     - -7.8, -16.0, -24.7 ps (11, 96, 483 endpoints)
     - -54.4, -45.3, -42.4 ps (84, 115, 347)
     - -9.1, -9.6, -19.0 ps (5, 44, 411)
   * - output setup at SS
     - passes (+19.6 ps, ``scan_out[18]``)
     - -2.3 ps (``scan_out[15]``)
     - -0.4 ps (``scan_out[18]``)
   * - slew pins at SS, TT, FF
     - 1,120, 390, 261
     - 1,209, 406, 250
     - 1,121, 377, 257
   * - port skew at SS, TT, FF (limit 47.2 ps)
     - 53.1, 39.3, 31.9 ps (1 register over at SS)
     - 83.8 ps at SS, 58.5 ps at TT
     - 36.8, 28.3, 23.7 ps, every port register within the limit
   * - clock-pin slew at TT (limit 60 ps)
     - 191.2 ps, 146 pins
     - 84.2 ps, 274 pins
     - 214.7 ps, 162 pins (``link_return_next[1]`` in spine slice 1)
   * - size, routing markers, LVS shorts, DRC markers
     - 59,223; 1,507; 159; 307
     - 61,100; 1,898; 189; 316
     - not run

Port skew is within its limit at every corner. Clock-pin slew at TT reads worse than r34's (214.7 ps on 162
pins against 191.2 ps on 146); the tree is r34's, so the difference comes from the new route of its leaves.
Hold at SS misses by 1.3 ps more than r34's and slew at SS counts one pin more; the new worst hold path at SS and TT
runs from ``status_in_use[13]`` into a return FIFO register's scan input, a route difference, and FF hold and every TT
figure are better than r34's. The output budget of ``scan_out[18]`` is missed by 0.4 ps, where r34 met it by 19.6 ps.

Own checks on r38:

::

    PHYSICAL TARGETS PASS: burin_bm, utilization 60.8%, SLVT 1.5%, design SLVT 1.5%, aspect 1.61, channels 9.97 9.97 9.97 um, 1210 pins
    FLAT TIMING FAIL: SS misses; FF misses; SS setup WNS -214.9 TNS -153341.2, hold WNS -18.0 TNS -361.4, clk spread 149.0, hclk spread 7.1; FF hold WNS -26.9 TNS -4562.8, clk spread 100.0, hclk spread 2.2
    SCAN FLUSH PASS: 21 chains, ... 33692 flops, 5076 cycles (1635 s)

What is left
------------

- The taps of the wrap term want a buffer at each register, to give the ``direct_registered`` paths back their
  r34 slack.
- Hold at SS (-9.1 ps), the SS slew count (1,121), clock-pin slew at TT (214.7 ps) and the route's 2,150 violations
  are not within r34's figures, and ``scan_out[18]`` misses its
  output budget by 0.4 ps. A hold and slew ECO on the routed top is still skipped (run r30).
- The current flow's tree stage still feeds gated branches from distant leaves (run r37); a layout from synthesis
  with it would repeat r37's hold misses.

The layout picture is ``runs/burin_bm_final_r38.png``.
