Run r04: top level through placement
====================================

``make place-burin_bm`` (12 threads) took the top from synthesis (62,047 cells, RTL of commit 039e594) through
floorplan, scan flop swap, power grid and timing-driven placement in about 45 minutes, with the four banks as
abstracts from run r02. Timing is at SS with ideal clocks, OCV and uncertainty.

Two earlier attempts failed in legalization. With the plan's 33.21 um spine and 20 um columns the placer could not
legalize 397 cells (``DPL-0036``) after repair had added about 9,000 buffers, because the top is about twice the
plan's size (run r01). With a 39.96 um spine and 26 um columns (die 406.03 by 252.72 um, 1.61:1) 192 cells still
failed until the legalizer's displacement limit was lifted, and then ``check_placement`` failed on 4,680 end caps in
row pieces inside the plain channels between banks. The floorplan now deletes the rows inside keep-outs before the
taps go in, and this run legalized every cell::

    [INFO DPL-0023] HPWL delta               -0.7 %
    worst slack max -437.1
    tns max -377028.3
    worst slack min -16.0
    Design area 79504 um^2 79% utilization.
    threshold voltage cells: L 70613 R 664 SL 0

.. list-table::
   :header-rows: 1

   * - Attempt
     - Die (um)
     - Result
   * - spine 33.21, columns 20
     - 394.04 x 245.97
     - legalization failed, 397 cells
   * - spine 39.96, columns 26
     - 406.03 x 252.72
     - legalization failed, 192 cells, then end caps outside rows
   * - same, rows cleared in keep-outs
     - 406.03 x 252.72
     - placed, WNS -437.1 ps, TNS -377 ns

The placement misses the target of about -47 ps by far. The timing-driven placer reported -938 ps throughout, both
before and after the AHB request capture change, so the AHB crossing was not the worst path. The picture
(``burin_bm_place.png``) shows the top's logic packed into the spine and the two edge columns at 79% of the free area,
so the engines in the columns are 300 um or more from the far banks' spine registers. No ``repair_timing`` has been
run yet. A separate timing report on the placed database gives the worst groups:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``u_ahb_core.field[1]``
     - ``response_data[12]``
     - -437.1
   * - ``sent_ring[0]`` (read engine, freed buffer's ring)
     - ``u_ring_usage_rx.g_ring[26].in_use_count[10]``
     - -377.8
   * - AHB crossings (``request_address`` to ``held_address``, toggles)
     - synchronizer and capture registers
     - +809.7 or better

Both failing groups are RTL paths. The response register selects among the engines' returned words and the usage
counters in one cycle, and each ring's in-use counter decodes the freed buffer's ring and adds in the same cycle. The
next fix is to register the ring decode ahead of the 64 counters and to split the response select over two cycles;
the AHB access already takes wait states, so the second costs no rate.

Not checked: hold after a clock tree, global routing (R11), extraction.
