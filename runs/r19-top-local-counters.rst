Run r19: the top placed after the ring counters and the AHB core were made local
================================================================================

Run r18 left the RX ring counters' logic split between the two edge columns, with its worst path crossing the die
five times in one cycle (-3,672 ps at the legal placement). Commit 24b3b46 changed the RTL for the two worst
families:

* Each ring counter steps by one on its own. Before, every counter loaded one shared sum (the admission count plus
  one) or one shared difference (a 32-way select minus one), so the counters, the writer's compare and the reader's
  select were tied together by two adders. Both of the reader's decrements now pass two registers, as the buffer
  decrement already did, and the selected status counts are registered beside the counters.
* The AHB core registers each write engine's returned word on its own before one is chosen, and a status read waits
  one more cycle for the counters' registered counts.

``make bench`` passed 12 of 12 (``port_rate_min`` 0.9982) and the top's mutants stayed at 25 of 30. The top
synthesized to 65,490 cells. ``make place-burin_bm`` (eight threads, flow of commit 6805a3d) took about 60 minutes.
Global placement ran 2,566 iterations, 1,946 of them in the routability mode.

Results
-------

.. list-table::
   :header-rows: 1

   * - Placement
     - r18
     - r19
   * - WNS at the legal placement, before repair (ps)
     - -3,671.6 (second attempt, 80 um spine)
     - -1,673.7
   * - WNS at the start of setup repair (ps)
     - -2,668.6
     - -688.1
   * - WNS of ``3_place.odb`` (ps)
     - -2,524.0
     - -581.7
   * - TNS of ``3_place.odb`` (ns)
     - -1,450
     - -351
   * - Hold (ps)
     - -16.1
     - -16.0
   * - Area
     - 80,799 um2, 59%
     - 80,380 um2, 59%
   * - Cells L / R / SL
     - 71,060 / 4,640 / 1,236
     - 72,801 / 2,698 / 2,096

The final report::

    worst slack max -581.7
    tns max -351060.7
    worst slack min -16.0
    Design area 80380 um^2 59% utilization.

Setup repair on the worst endpoint ended at -279.6 ps on ``lntx_valid``. The second legalization then moved a buffer
of the AHB engine word's path to the top of the east column, which left the final figure of -581.7 ps on that path.

Families in the final database
------------------------------

``runs/r19-families.tcl`` times the database on its own (SS, OCV, uncertainty, ideal clocks, placement
parasitics) and groups the failing endpoints by register name. The ring counters no longer lead.

.. list-table::
   :header-rows: 1

   * - Family
     - Worst (ps)
     - Cause
   * - ``u_ahb_core.returned``
     - -581.7
     - ``direction`` selects between the two engines' words, and the select's gates sit beside the east engine
   * - ``lntx_valid``, ``lnrx_ready``, ``dmar_valid``
     - -279.3 to -264.9
     - the core reset's synchronizer in the middle of the spine gates the ports at both edges
   * - ``u_read_engine_dmar.output_credit``, ``sequence_read``
     - -271.2, -230.9
     - the drain decision reads the sequence head, the return FIFOs' state and the output credit in one cycle
   * - ``queue_level``, ``queue_regfile_read_address``
     - -269.1, -192.0
     - the TX read engine's issue logic in the west column against the descriptor queue in the spine
   * - ring counters, both directions
     - -262.2 to -238.5
     - the writer's ring number drives the counters' decode and the write engine's own logic
   * - ``u_write_engine_tx.current_bank``, ``beat_count``
     - -239.1, -226.7
     - the input stage's skid register against the write engine's take logic

What followed
-------------

Commits 37c51e5 and 78cf11c, placed as run r20, give every unit a core-reset register of its own, take the writer's
increments into the counters through a register (the admission lookahead adds the pending increment, so the bench's
cycle counts did not change), and merge the two engine words by an OR of words that are cleared unless their engine
is done, so that ``direction`` no longer reaches the engines. The drain decision, the TX read engine's issue logic
and the write engine's take logic are not changed yet.
