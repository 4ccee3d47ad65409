Run r29: the top again from its floorplan, with the placement fix, buffered scan ports and a global route by wire resistance
===========================================================================================================================

This run takes the flow of commits 72015d0, 893289c, 5e24cae and 1233e1b through ``make`` from the top's floorplan
into its detailed route. Every flow stage ran at eight threads. The probes named below ran at four threads in a scratch
folder on run r28's clock tree database.

Bank
----

``flow/pdn.tcl``, ``flow/place.tcl`` and ``flow/grt.tcl`` changed text but not the bank's commands. ``make`` ran the
bank's grid, placement and global route stages again: its placed database and its global route came out byte for byte
as before, so no later bank stage ran, and run r26's sign-off of the bank stands.

Top floorplan
-------------

``buffer_ports`` skips inputs held by case analysis. In r28 that left ``scan_mode`` driving 22 gates across the die
from its pin, and on r28's tree its slew at the reset stages read 1.29 ns at SS, since the repairs leave alone a net
that a port drives. The floorplan now gives every non-clock input that ``buffer_ports`` left a buffer of its own (two:
``scan_mode`` and ``scan_en``). The floorplan's utilization stayed at 57.3%.

Placement
---------

Placement took 84 minutes. After global placement, 31 cells stood over the banks, above the spine. The new step
(``stranded_cell_ceiling``) moved them down below 81.00 um before legalization.

.. list-table::
   :header-rows: 1

   * - Figure after placement
     - r28
     - r29
   * - Worst setup slack at SS
     - -299.9 ps (the AHB engine words)
     - -46.7 ps
   * - TNS
     - -328.1 ps
     - -2,165.5 ps
   * - Worst hold slack
     - -17.3 ps
     - -15.4 ps
   * - Cell area
     - 80,180 um2, 59%
     - 80,186 um2, 59%
   * - Cells by threshold voltage
     - L 74,418, R 2,147, SL 708
     - L 73,957, R 2,272, SL 1,071

The placement is in ``runs/burin_bm_place_r29.png``. The AHB engine words no longer miss. The worst path now runs from ``bank_wr_data[229]``, whose inverter
(CKINVDCx9p33) drives the write data pin of all four banks: 158.6 fF, 2,257.6 ps of slew and 753.4 ps of wire to
``u_bank3``. The tree stage's repair splits such wires (it is not among the misses after the tree).

Scan chains and clock tree
--------------------------

The stitch stage gave five chains of 4,818, 4,819, 4,818, 4,819 and 66 flops (7 minutes). The tree stage took 27
minutes.

.. list-table::
   :header-rows: 1

   * - Figure after the tree
     - r28
     - r29
   * - Worst setup slack at SS
     - -369.4 ps (AHB engine words)
     - -56.6 ps (an allocator clock gate's enable)
   * - TNS
     - -10.1 ns
     - -2.65 ns
   * - Worst hold slack, SS and FF
     - +5.5 and +4.8 ps
     - +7.4 and +4.7 ps
   * - Hold buffers
     - 7,005
     - 7,841
   * - Cell area
     - 82,752 um2, 61%
     - 82,837 um2, 61%
   * - Link transmit gate (``u_output_lntx.u_output_gate``), enable and output slack at SS
     - -157.7 and -156.9 ps
     - -74.6 and -63.1 ps
   * - DMA read gate, enable and output slack at SS
     - +91.3 and +96.4 ps
     - +190.8 and +198.6 ps
   * - Mean register clock arrival, SS and FF
     -
     - 517.5 and 276.2 ps

With the new pin order the link transmit gate's enable misses by half as much as in r28, but it still misses
(design review S12).

Probes: global route on r28's tree
----------------------------------

r28's global route stage had run for over two hours in its repairs without finishing. Three probes on r28's
``4_cts.odb`` looked at why.

.. list-table::
   :header-rows: 1

   * - Figure at SS, global-route parasitics, before repair
     - the flow's route
     - with ``-resistance_aware``
   * - Worst setup slack
     - -535.9 ps
     - -91.2 ps (``lntx_ready`` to the link transmit gate)
   * - TNS
     - -520.0 ns
     - -18.0 ns
   * - Slew misses
     - 1,905
     - 867
   * - Overflow
     - 0
     - 0 (after 8 extra iterations)
   * - Time of the route itself
     - about 2 minutes
     - 28 minutes

With placement parasitics the same database read TNS -72.0 ns. On the flow's route, the bank's read data nets into
the spine's return FIFOs ran about four times their bounding box (for example 285 um of guides for a 67 um box, on M2
to M7) and reached 547 ps of slew at the FIFO registers. The 30 worst wire buffers were r28's stranded AHB engine
words, whose nets ran 357 um on M2 along the strip above the banks.

Both probes then ran ``repair_design`` on global-route parasitics, and neither had finished its first reporting
interval after 25 and 40 minutes. Stack samples of the process showed each new repeater rerouting its nets through
``GlobalRouter::updateDirtyRoutes`` and ``FastRouteCore::run``, which scans the whole routing grid. The top's global
route stage therefore now routes by wire resistance and skips these repairs (design review S16); its slew misses are
left to the ECO on the routed database.

Global route
------------

The stage took 38 minutes: pin access, the route by wire resistance (27 min 25 s, nine extra congestion iterations)
and its reports. It ended without overflow and wrote ``5_grt.odb`` without repairs.

.. list-table::
   :header-rows: 1

   * - Figure on global-route parasitics
     - r28 (before repair)
     - r29
   * - Worst setup slack at SS
     - -535.9 ps
     - -61.5 ps
   * - TNS at SS
     - -520 ns (probe)
     - -12.1 ns
   * - Worst hold slack at SS and FF
     - -128.1 ps at SS
     - -16.4 and -18.6 ps
   * - Slew and capacitance misses
     - 1,905 slew misses (probe)
     - 944
   * - Wire length
     -
     - 1,853,478 um, 951,513 vias

Of the 944 misses, 564 are wire buffers' inputs (nets of 80 to 160 um in the spine that run longer than their box)
and 142 the return FIFO registers' data pins behind the banks' read data. The worst, 1.89 ns, are the 18 reset stages'
``scan_mode`` pins: the new input buffer drives all 22 loads, and the repairs after placement and the tree leave the
net alone because case analysis holds it constant. The floorplan's comment on the new buffers names the port as the
reason, which this run shows is not the whole cause. The ECO's slew step on the routed database is meant to mend
these; the top does not run it yet.

After this stage ``make`` found the stitch stage's inputs changed: the two global-route settings went into
``flow/burin_bm.backend.cfg.tcl`` after the stitch stage had hashed it. Only ``flow/grt.tcl`` reads them, so the
stitched and tree databases were kept and their dates touched, instead of running both stages again for the same
result. The tree stage's hash was already that of the present inputs.

Detailed route
--------------

``make route-burin_bm`` ran the route stage with r27's cap (``route_end_iteration`` 3, four passes) in 2 h 17 min at
eight threads; the bank's route and ECO ran beside it for the first 80 minutes.

.. list-table::
   :header-rows: 1

   * - Violations after pass (r29: the router's count at 100% of each pass)
     - r27 (as recorded in its run record)
     - r29
   * - 1 (iteration 0)
     - 57,805
     - 50,082 (40 min 53 s)
   * - 2
     - 23,073
     - 31,620 (46 min 17 s)
   * - 3
     - 22,308
     - 32,060 (29 min 37 s)
   * - 4
     - 2,781
     - 8,809 (20 min 51 s)

The route left 8,809 violations, three times r27's: 3,792 end-of-line keep-outs, 1,988 shorts, 967 metal spacings,
840 end-of-line spacings and 726 cut spacings. ``runs/burin_bm_route_markers_r29.png`` draws them from
``route_drc.rpt`` by ``flow/congestion_map.py --markers`` (2 um a pixel). Wire length is 1,658,035 um with
1,316,857 vias, 147,763 um of it on M7 and 246,654 um on M6. The route by wire resistance puts more wire on the upper
layers, where the router now has more to clear. The ECO on this database, with its own router passes, is the next
step; no ECO, extraction or sign-off ran on it in this run.
