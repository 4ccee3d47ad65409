Run r15: placement regions for the top's units (placement not finished)
=======================================================================

Runs r11 and r13 left the top's worst families crossing the die in one cycle, because the placer pulled single
units apart between the two edge columns and the spine. In this run ``flow/burin_bm.floorplan.tcl`` gives thirteen
units of the top twelve placement regions beside the logic that they talk to. The netlist is main's synthesis and
the bank views are the placed ones, both copied from the main build folder. Every stage ran with
``FLOW_THREADS=6``. Timing-driven global placement did not converge with the regions in three attempts, so no legal
placement was reached in the flow and the families could not be compared with r11. The floorplan and scan-stage
changes are not on main; their diff against commit a8bb786 is kept as ``runs/r15-top-regions.patch`` (written with
``git diff``).

Regions
-------

A unit's registers keep its name in the flat netlist, but most of its gates do not. The floorplan script takes the
named cells of each unit by prefix and then lets every unnamed gate join the unit that owns most of the named cells
on its nets, unless a bank, a macro or a spine slice is among them. Each region is sized from its unit's area, with
flops counted at the size of their scan flops and every cell padded by one site on each side, as the placer pads
them. The script's own listing of the final floorplan::

    unit                    named    cells   area um2
    u_input_dmaw              813     2034      472.1
    u_write_engine_tx         986     3044      651.9
    u_ring_usage_tx           701     5782      878.2
    u_read_engine_dmar        793     3642      659.9
    u_output_dmar             827     5708     1046.5
    u_allocator               144     1249      210.6
    u_ahb_core                 88      814      147.2
    u_ahb_slave                19       75       16.2
    regions: 11431 cells outside the units

The east units mirror the west ones within 8% (``u_output_lntx`` has 5,140 cells and 970.2 um2).

.. list-table::
   :header-rows: 1

   * - Region (west, east)
     - Place
     - Padded fill
   * - ``input_dmaw``, ``input_lnrx``
     - strip along the input pins, 6.1 um wide, lower half of the column
     - 0.62
   * - ``write_engine_tx``, ``write_engine_rx``
     - beside the input strip, from the south edge up to 56 um
     - 0.62
   * - ``read_engine_dmar``, ``read_engine_lntx``
     - under the column macros and beside the descriptor queue
     - 0.62
   * - ``output_dmar``, ``output_lntx``
     - along the output pins, beside and above the column macros
     - 0.62
   * - ``ring_usage_tx``, ``ring_usage_rx``
     - strip along the south edge of the spine from the write engine, 14 um high and 121 um long
     - 0.52
   * - ``ahb``
     - south edge at the AHB pins, 31 by 10 um
     - 0.52
   * - ``allocator``
     - middle of the spine above the AHB region, 20 by 20 um
     - 0.52

All regions are ``INCLUSIVE``. OpenROAD's global placer and legalizer both keep every cell outside a group out of
every region, whatever its type (we read this in their sources), so the regions behave as fences, and the floorplan
leaves gaps between them for other cells and repair buffers. The column regions are filled to 0.62 because the
25 um column has no more room. The placer widened the ring counters' cells by about 18% for their pin count, so the
spine regions take 0.52 to stay under the placement density of 0.70.

Problems met on the way
-----------------------

Three tool behaviours had to be dealt with before global placement would start:

* The scan stage replaces each flop by a new instance, which belongs to no group, so every flop left its region.
  ``flow/scan_swap.tcl`` now puts the scan flop into the group of the flop that it replaces. The bank has no groups,
  so its result does not change, but its scan stage is hashed again.
* Global placement counts every keep-out of the core (bank halos, channels) against the free area of each region,
  which left every region negative room::

      [INFO GPL-0019] Utilization:                    -0.562 %
      [WARNING GPL-0302] Target density 0.7000 is too low for the available free area.
      [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

  The floorplan gives the keep-outs a maximum density of 100%, which the global placer takes as free. The rows under
  them are removed as before and the legalizer treats them as hard, so the top level still sees them as blocked.
* In a first trial with a non-timing-driven placement to 50% overflow and a legalization (scratch session, not a
  flow run), the regions held their cells and ``check_placement`` passed, but two spine regions were filled above
  0.70 by the placer's own count, which set the spine fill of 0.52.

Placement attempts
------------------

Each attempt ran ``make place-burin_bm`` and was stopped in global placement. The placer's overflow at the top level
(cells outside the regions) is given at its two timing-driven reweightings and after them.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Top level overflow
     - ``GPL-0106`` worst slack
   * - 1
     - gates join a unit only when all their named neighbours belong to it; ring counters 66 by 24 um in the spine
     - 0.17 at iteration 510, 0.42 after the second reweighting at 568, and still 0.42 at iteration 2,300 with the
       density penalty grown by twelve orders of magnitude and HPWL at 7.9 m
     - -1,045 ps, -938 ps
   * - 2
     - gates between units join the one with most neighbours; ring counters 70 by 24 um
     - 0.16 at 510, 0.74 at 600
     - -1,042 ps
   * - 3
     - ring counters in a strip 14 um high
     - 0.15 at 530, 0.41 at 580 and 0.72 at 710
     - -938 ps, -958 ps

In every attempt the regions themselves converged (the AHB region first, near iteration 550, then the others at
10% overflow), while the top level reached its lowest overflow of 15 to 19% and then rose. Run r05 diverged at about
the same overflow without regions, before ``-max_phi_coef 1.03`` and virtual repairs were set. The runs do not show
whether the rise comes from the regions converging or from the same instability as r05, and the placer reported no
divergence (``GPL-0307``). HPWL was 2.8 to 3.1 m when the rise began, against 1.05 m at the end of r11's global
placement.

Results against r11
-------------------

.. list-table::
   :header-rows: 1

   * - Point
     - r11
     - r15
   * - Global placement, ``GPL-0106``
     - -938 ps at both reweightings, converged at iteration 712
     - -938 and -958 ps (attempt 3), not converged
   * - Legal placement, timed alone
     - -1,781.5 ps (``response_data``)
     - not reached
   * - ``3_place.odb``
     - -1,100.0 ps, TNS -688,182 ps
     - not reached

The families at ``3_place_legal.odb`` could not be grouped, since no legal placement was written. No placement
picture was made, because the flow draws it from ``3_place.def``.

To get a legal placement in the time left, a scratch session on the same ``2_pdn.odb`` ran global placement without
timing to 20% overflow, ``repair_design`` and the flow's legalization. Global placement finished in about a minute
and ``repair_design`` took 27 minutes, but the legalization was still running after 26 minutes and was stopped, so
this gave no figure either. A first copy of that session, without ``repair_design``, was legalized and timed
(-5,868 ps on unbuffered spine wires), which is not comparable with r11 and is not used here.

Afterwards we applied the patch to commit 6d43f4b and placed the same floorplan once more with
``runs/r16-spine-probe.tcl``, wirelength-driven and without reweighting. The regions converged one after another by
iteration 419, while the overflow of the cells outside them stayed near 0.60 from iteration 500 to 3,380, with the
density penalty growing from 1.4e-3 to 8.4e+32, and the placer then stopped::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

So the stall does not come from the timing-driven reweighting. The likelier cause is that the cells outside the
regions do not fit the area that the regions leave them at a density of 0.70.

What was not run or checked
---------------------------

* Legalization, repair, the final placement report, scan stitching and every later stage of this floorplan.
* Whether a region-only design reaches timing closure at all is open: the worst families of r11 and r13 lie inside
  units, and the regions should shorten them, but this run measured no path.
* Whether the regions fit the repair buffers: ungrouped buffers must leave every region, and the legalizer's
  displacement with the regions was seen only in the scratch trial (6.0 um on average, 98 um at most, HPWL +19%
  after a placement at 50% overflow).
* The bank's scan stage with the patch's ``scan_swap.tcl``.

Next steps, none tried yet:

* Keep the regions for global placement only and remove them before legalization, so that repair buffers and the
  legalizer are free, as the unit cells then start from compact positions.
* Give the columns more room (a wider column or fewer units in it); the read engine and the output stage fill the
  column at 0.62 with no space left for repair buffers.
