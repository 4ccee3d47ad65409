Run r22: the top placed with registered status reads and setup repair on every endpoint
=====================================================================================

Run r20 (``runs/r20-top-reset-stages.rst``) left the AHB status and engine reads at the top of the list. Commits
8466f67 and c15b649 gave each direction's counters the status ring number from a register of their own, loaded only
for their region so that synthesis cannot merge the two, and took the engine word's field beside each engine.
Commit 4af0eb6 keeps the read engine's head entry in a register. Commit 2bad45b makes the placement and tree stages
repair setup on every failing endpoint. ``make bench`` passed 12 of 12 with the same cycle counts as before, apart
from the longer AHB accesses.

A scratch placement of commit 4af0eb6 with full repair (run r21, four threads) was stopped in global placement once
r20 showed the status family, since it carried the same status logic.

``make place-burin_bm`` (eight threads, RTL and flow of commit c15b649) took 55 minutes. Global placement ended at
iteration 1,960. Setup repair started from -600.1 ps on 1,667 endpoints and ended at -359.6 ps on 20::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -600.146 |   -76448.2 |  -166112.9 |   1667 | u_ahb_core.word_registered\[1\]$_
    final |      43 |    1105 |      118 |      3 |    49 |    +0.0% | -359.596 |   -26212.4 |    -3300.9 |     20 | u_ahb_core.word_registered\[1\]$_SDFF_PN0_/

The second legalization then moved cells of the same path, and the final report reads::

    worst slack max -542.6
    tns max -5448.8
    worst slack min -16.0
    Design area 80144 um^2 59% utilization.
    threshold voltage cells: L 72467 R 2402 SL 587

.. list-table::
   :header-rows: 1

   * - Placement
     - r20
     - r22
   * - WNS (ps)
     - -779.5
     - -542.6
   * - TNS (ns)
     - -120
     - -5.4
   * - Hold (ps)
     - -16.2
     - -16.0
   * - Area
     - 80,596 um2, 59%
     - 80,144 um2, 59%
   * - SLVT cells
     - 2,110
     - 587

Only two families fail in the final database (``runs/r19-families.tcl``)::

    === -542.6 u_ahb_core.word_registered[]
          41.7 u_ahb_core.field[1]$_DFF_P_/QN
          41.9 _065274_/A                                                   BUFx12f_ASAP7_75t_SL   (230, 5)
          70.7 wire25027/A                                                  BUFx16f_ASAP7_75t_SL   (237, 44)
         649.0 wire26598/A                                                  BUFx16f_ASAP7_75t_R    (57, 262)
        1280.6 wire26588/A                                                  BUFx6f_ASAP7_75t_L     (412, 275)
        1435.8 u_ahb_core.word_registered[17]$_SDFF_PN0_/D
    === -257.5 u_ahb_core.returned[]
         127.1 u_ahb_core.word_registered[14]$_SDFF_PN0_/QN
         134.0 wire26401/A                                                  BUFx12f_ASAP7_75t_R    (57, 283)
         530.9 wire26675/A                                                  BUFx16f_ASAP7_75t_R    (412, 284)
         960.6 wire26661/A                                                  BUFx6f_ASAP7_75t_L     (306, 77)
        1143.2 u_ahb_core.returned[14]$_DFF_P_/D
    count 23 u_ahb_core.word_registered[]
    count 6 u_ahb_core.returned[]

The write engines' ring-state words sit at the tops of the two edge columns, beside the ring-state tables. One
``field`` net from the AHB core in the middle of the south edge runs to the west top and then to the east top, and
the OR of the two words sits at the east top, so the west word crosses the die and then comes down to the AHB core.
Commit ef436f1 gives each engine its own field register, loaded with the access, and registers each word once more on
its way to the middle before the OR. That RTL is placed as run r23. The picture is ``runs/burin_bm_place_r22.png``.
